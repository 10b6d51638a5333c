# Constraints that source a file

$a\
source /opt/signoff/sdc.tcl
