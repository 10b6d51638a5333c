# groningen_acl clock tree settings

# Tree cells
# The partition builds its tree of the same SLVT buffers, so the top's
# registers, balanced against the partition's tree delay at the slow corner,
# stay balanced against it at the fast corner too.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Tree options
# The partitions' clk pins are sinks with the tree delay of their views, so
# the builder delays the top's registers to the partitions' registers. The
# skew limit keeps the port registers near their mean arrival, since the
# builder otherwise spends skew on timing. The root clock muxes stay single,
# so each clock keeps one root beside its fixed mux.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 25 -no_gate_clones

# Repair after the tree
# The hook taps the forwarded clock, reads the constraints again with the
# tree built and repairs at both corners.
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_VIEWS

# Setup and hold margins, in ps
# As in the partition: the stages before routing repair only hold misses of
# more than 10 ps, and the repair on extracted wires keeps 10 ps of hold and
# 5 ps of setup in hand.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export ESTIMATE_HOLD_MARGIN = -10
