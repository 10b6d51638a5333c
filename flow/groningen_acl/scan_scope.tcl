# Scan ports in the repairs

# Leave the scan ports out of setup repair
# The flow times them at the functional clocks with scan_en free, where the
# chain ends lie far from the south pins and no repair meets 320 ps. Their
# data counts only in shift mode, which gives them 3 ns. Their hold stays
# timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
