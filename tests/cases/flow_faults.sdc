# Constraints with faults for the flow check: a query that finds nothing
# and no delays at the ports, which leaves their endpoints unconstrained
create_clock -name core_clk -period 831.6 [get_ports core_clk]
set_false_path -from [get_pins no_such_register/CLK]
