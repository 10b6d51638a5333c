# acl_port global route reports

source $::env(PORT_FLOW_DIR)/count.tcl
set reports $::env(REPORTS_DIR)

# Time the repaired global routes at both corners
report_stage_timing $reports 5
report_clock_latency -digits 1 > $reports/5_clock_latency.txt
report_clock_skew -digits 1 >> $reports/5_clock_latency.txt
count_cells $reports/5_cells.txt "after global route and its repair"
