# Top global route reports

source $::env(TOP_FLOW_DIR)/clock_figures.tcl
source $::env(PROJECT_DIR)/flow/acl_port/count.tcl
set reports $::env(REPORTS_DIR)

# Time the repaired global routes at both corners
report_stage_timing $reports 5

# Report the clock arrivals and the cells
report_clock_latency -digits 1 > $reports/5_clock_latency.txt
report_clock_skew -digits 1 >> $reports/5_clock_latency.txt
report_clock_figures $reports/5_clock_figures.txt $::env(PARTITION_VIEWS)
count_cells $reports/5_cells.txt "after global route and its repair"
