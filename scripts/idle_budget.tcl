# Idle shares in percent of full load, as the specification's clock plan gives them
set idle_budget {
  leakage 1.0
  logic 4.0
  trees 6.0
  registers 4.0
}
