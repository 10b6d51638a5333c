# Top stage setup

# Read the platform's wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Restore the derates that write_sdc drops between stages
source $::env(PROJECT_DIR)/constraints/groningen_acl.derate.sdc

# Keep the barred cells out of every repair
# The stock placement repair and the floorplan's sizing set no list of their
# own, so the list is set here, where every stage reads its setup.
set_dont_use $::env(DONT_USE_CELLS)
