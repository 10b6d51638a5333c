# acl_port stage setup

# Read the platform's wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Restore the derates that write_sdc drops between stages
source $::env(PROJECT_DIR)/constraints/acl_port.derate.sdc

# Price clock wires as M5
# The tree is routed on M4 and M5, whose resistance is well under the
# platform's clock wire value, so that value would overstate the latency.
set_wire_rc -clock -layer M5

# Keep the barred cells out of every repair
# The stock placement repair and the floorplan's sizing set no list of their
# own, so the list is set here, where every stage reads its setup.
set_dont_use $::env(DONT_USE_CELLS)
