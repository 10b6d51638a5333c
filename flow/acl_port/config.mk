# acl_port flow settings

export PLATFORM = asap7
export DESIGN_NAME = acl_port
export DESIGN_NICKNAME = acl_port
export PORT_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(PORT_FLOW_DIR)/../..)

# Netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/acl_port.flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Memories
MACROS = fakeram_256x64 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The SRAMs have one typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Outline
# Derived in the floorplan run record from the synthesized area at 62%
# utilization. The width is a multiple of 1.728 um, so the mirrored copies
# stay on every vertical track, and the height a multiple of the row.
export DIE_AREA = 0 0 177.984 222.75
export CORE_AREA = 1.728 1.08 176.256 221.67

# Floorplan
export MACRO_PLACEMENT_TCL = $(PORT_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(PORT_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(PORT_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(PORT_FLOW_DIR)/pdn.tcl

# Keep no placement halo round the macros
# The channels are narrow by design, and the taps' row cuts already keep
# cells a micron off the pin edges.
export MACRO_PLACE_HALO = 0 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Stage setup
# Every stage reads the wire values here, and the derates, which write_sdc
# leaves out of the constraints it passes between stages.
export LAYER_PARASITICS_FILE = $(PORT_FLOW_DIR)/stage.tcl

# Scan
# Every flop becomes a scan flop once the floorplan stands, and the eight
# chains are stitched by location after global placement. The pins are
# placed with the floorplan, so the placement without them is skipped and
# the stitch follows the placement with them.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PORT_FLOW_DIR)/place_post.tcl
export SCAN_REPORT = $(WORK_HOME)/scan_chains.txt

# Placement
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# Clock tree and routing
include $(PORT_FLOW_DIR)/margins.mk
include $(PORT_FLOW_DIR)/cts.mk
include $(PORT_FLOW_DIR)/route.mk
