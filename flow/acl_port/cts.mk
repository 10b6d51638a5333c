# acl_port clock tree settings

# Tree cells
# SLVT buffers keep the partition's insertion delay inside its 400 ps budget,
# and the tree is a few hundred cells of the SLVT share.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# SRAM clocks and repair after the tree
# The hooks take the SRAM clock gates off the clock net before the tree is
# built and place each beside its SRAM clock pin, hang them on the register
# tree afterwards, read the constraints again with the tree built and repair.
export PRE_CTS_TCL = $(PORT_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PORT_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAM clock lead, in ps at the slow corner
# The SRAMs are clocked about this much ahead of the registers around them,
# which eases their 50 ps hold for as much setup time into them.
export SRAM_CLOCK_LEAD = 80

# Reach of a clock feed, in um
# The hooks move a clock gate or a leaf buffer up the tree only to a net
# whose driver stands within this distance of it.
export CLOCK_FEED_REACH = 40
