# groningen_acl routing settings

# Global route
# The hooks set the layers and report the repaired routes.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/groute_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/groute_post.tcl
