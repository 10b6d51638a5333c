# Top stage setup

# Read the platform's wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Restore the derates that write_sdc drops between stages
source $::env(PROJECT_DIR)/constraints/groningen_acl.derate.sdc
