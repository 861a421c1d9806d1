# Wire values of the platform, with the clock wires of M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, where M5 has 19 and the
# partition routes its tree on M4 and M5. The stock value makes the tree
# builder split long nets it has no need to split.
set_wire_rc -clock -layer M5
