# groningen_acl flow settings

export PLATFORM = asap7
export DESIGN_NAME = groningen_acl
export DESIGN_NICKNAME = groningen_acl
export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Netlist and constraints
# The make include passes TOP_SDC and the partition's views (PARTITION_VIEWS).
export SDC_FILE = $(TOP_SDC)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Partition and PLL views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/acl_port.lef $(PROJECT_DIR)/views/acl_pll.lef
# The PLL and the SRAMs inside the partition have no GDS; the merge reads
# this as one regular expression.
export GDS_ALLOW_EMPTY = acl_pll|fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/acl_port_ss.lib $(PROJECT_DIR)/views/acl_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/acl_port_ff.lib $(PROJECT_DIR)/views/acl_pll_ff.lib

# Outline
# Derived from the partition's 177.984 x 222.75 um outline in the floorplan
# run record. Width: two partitions and a 110.592 um spine, a multiple of
# 1.728 um, so the mirrored copies stay on the vertical tracks. Height: two
# partitions, a 10.53 um channel and 4.32 um strips at the north and south
# edges, so every partition edge lies on a row and on the 48 nm M4 grid.
export DIE_AREA = 0 0 466.56 464.67
export CORE_AREA = 0 0.27 466.56 464.4

# Floorplan
# The floorplan script places the partitions, the PLL, its ring and the pins,
# so the flow's macro placer and pin placer find nothing left to do.
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Routing layers
# Signals stay on M2 to M7; M8 and M9 carry only the bump grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Stage setup
# Every stage reads the wire values here, and the derates, which write_sdc
# leaves out of the constraints it passes between stages.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/stage.tcl

# Scan
# The top's own eight chains are stitched by location after global placement.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl
export SCAN_REPORT = $(WORK_HOME)/scan_chains.txt

# Chains a clock domain, in bit order
# The constraints time scan_in[32] to [35] on core_clk, [36] to [38] on
# dma_clk and [39] on ref_clk, so the split is fixed rather than by flop count.
export SCAN_DOMAIN_CHAINS = u_core_clock_mux.u_mux 4 u_dma_clock_mux.u_mux 3 u_ref_clock_mux.u_mux 1

# Placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/clock_root.tcl
export PLACE_DENSITY = 0.50
export SKIP_REPORT_METRICS = 1

# Reports
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Clock tree and routing
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
