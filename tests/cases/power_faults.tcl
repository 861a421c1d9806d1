# Fault for the power script, applied after the idle activity is read:
# the workload's activity in its place, as if idle frames kept every
# pipe busy
read_vcd -scope $scope $::env(WORKLOAD_VCD)
