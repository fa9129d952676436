# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, on which the tree is routed
# The platform's clock value of 51 ohm/um is nearly three times the 19 ohm/um of M5, so the tree
# would otherwise be built for wires much slower than those it is routed on.
set_wire_rc -clock -layer M5
