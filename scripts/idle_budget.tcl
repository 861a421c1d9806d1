# Idle shares in percent of full load, as the specification's clock plan gives them
set idle_budget {
  leakage 2.0
  logic 4.0
  trees 4.0
  registers 5.0
}
