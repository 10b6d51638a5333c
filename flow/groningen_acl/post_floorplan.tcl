# Top floorplan follow-up

# Swap in scan flops, then fence the DMA stations
source $::env(PROJECT_DIR)/flow/scan/scan_swap.tcl
source $::env(TOP_FLOW_DIR)/stations.tcl
