# groningen_acl build rules

TOP := $(BUILD)/groningen_acl
TOP_RTL ?= rtl/acl_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/groningen_acl.flow.sdc
TOP_CONFIG := flow/groningen_acl/config.mk
TOP_HOOKS := $(addprefix flow/groningen_acl/,floorplan.tcl post_floorplan.tcl global_place_post.tcl stations.tcl tapcell.tcl pdn.tcl clock_root.tcl \
	stage.tcl layer_rc.tcl) flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl constraints/groningen_acl.derate.sdc
TOP_NETLIST := $(TOP)/synth/groningen_acl.v
TOP_RESULTS := $(TOP)/flow/results/asap7/groningen_acl/base
TOP_STAMPS := $(TOP)/stamps

# Partition views: the partition's abstract, or another folder of the same files
# The views count by their content, not as prerequisites, so a top target
# never starts the partition's own build; make the abstract first.
PARTITION_VIEWS ?= $(BUILD)/acl_port/abstract
PARTITION_FILES := $(addprefix $(PARTITION_VIEWS)/,acl_port.lef acl_port_ss.lib acl_port_ff.lib)
PARTITION_HASH := $(firstword $(shell cat $(PARTITION_FILES) 2>/dev/null | sha256sum))

# The top runs beside the partition, which takes twice as many threads
TOP_THREADS := 4
TOP_SETTINGS := $(DONT_USE) $(TOP_THREADS) $(abspath $(PARTITION_VIEWS)) $(PARTITION_HASH)
TOP_FLOW_VARIABLES := TOP_SDC=$(abspath $(TOP_SDC)) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) NUM_CORES=$(TOP_THREADS)
TOP_SCRIPT_VARIABLES := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
	SDC=$(TOP_SDC) DERATE_SDC=constraints/groningen_acl.derate.sdc

.PHONY: top-synth top-floorplan top-place top-groute top-picture top-check top-check-bad floorplan-check
.PHONY: top-cts top-grt top-route top-final top-picture-route

# Synthesis, with the partition and the PLL as hardened blocks
top-synth: $(TOP_NETLIST)
$(eval $(call stamp,$(TOP_STAMPS)/synth,$(TOP_RTL) tools/top_synth.tcl $(TOP_SDC),$(TOP_RTL) $(PARTITION_HASH)))
$(TOP_NETLIST): $(TOP_STAMPS)/synth
	@mkdir -p $(@D)
	@echo "synth: groningen_acl from $(words $(TOP_RTL)) files"
	$(SYNTHESIS) tools/top_synth.tcl $(@D) $(TOP_SDC) $(TOP_THREADS) $(PARTITION_VIEWS)/acl_port_ss.lib \
		views/acl_pll_ss.lib $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call vt_share,$(@D)/cells.txt) | tee $(@D)/vt_share.txt

# Floorplan: partitions, PLL and ring, pins, station fences, taps and bump grid
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(eval $(call stamp,$(TOP_STAMPS)/floorplan,$(TOP_STAMPS)/synth $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_SDC) tools/flow.mk,$(TOP_SETTINGS)))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan | $(TOP_NETLIST)
	@echo "floorplan: groningen_acl"
	@rm -rf $(TOP)/flow
	$(call layout,$(TOP_CONFIG),$(TOP)/flow,$(TOP_NETLIST),$(TOP_FLOW_VARIABLES) do-yosys do-1_synth do-floorplan) \
		> $(TOP)/floorplan.log 2>&1 || { tail -30 $(TOP)/floorplan.log; exit 1; }

# Placement: clock root, global placement, repair and legalization
top-place: $(TOP_RESULTS)/3_place.odb
$(eval $(call stamp,$(TOP_STAMPS)/place,$(TOP_STAMPS)/floorplan,))
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place | $(TOP_RESULTS)/2_floorplan.odb
	@echo "place: groningen_acl"
	$(call layout,$(TOP_CONFIG),$(TOP)/flow,$(TOP_NETLIST),$(TOP_FLOW_VARIABLES) do-place) \
		> $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; exit 1; }

# Global route, placed timing and the congestion of the spine
top-groute: $(TOP)/groute/groningen_acl.def
$(eval $(call stamp,$(TOP_STAMPS)/groute,$(TOP_STAMPS)/place flow/groningen_acl/groute.tcl flow/groningen_acl/load.tcl,))
$(TOP)/groute/groningen_acl.def: $(TOP_STAMPS)/groute | $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	@echo "groute: groningen_acl"
	env $(TOP_SCRIPT_VARIABLES) DESIGN_DB=$(TOP_RESULTS)/3_place.odb OUT_DIR=$(@D) \
		$(LAYOUT) -threads $(TOP_THREADS) -exit flow/groningen_acl/groute.tcl > $(@D)/groute.log 2>&1 \
		|| { tail -20 $(@D)/groute.log; exit 1; }

# Clock trees and repair at both corners
# The tree, its repair and the routing run with more threads than the
# stages before them, which are short.
TOP_ROUTE_THREADS := 8
TOP_ROUTE_VARIABLES := $(TOP_FLOW_VARIABLES) NUM_CORES=$(TOP_ROUTE_THREADS)
TOP_CTS_FILES := $(addprefix flow/groningen_acl/,cts.mk cts_post.tcl clock_figures.tcl scan_scope.tcl) flow/acl_port/count.tcl
top-cts: $(TOP_RESULTS)/4_cts.odb
$(eval $(call stamp,$(TOP_STAMPS)/cts,$(TOP_STAMPS)/place $(TOP_CTS_FILES),$(TOP_ROUTE_THREADS)))
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts | $(TOP_RESULTS)/3_place.odb
	@echo "cts: groningen_acl"
	$(call layout,$(TOP_CONFIG),$(TOP)/flow,$(TOP_NETLIST),$(TOP_ROUTE_VARIABLES) do-cts) \
		> $(TOP)/cts.log 2>&1 || { tail -30 $(TOP)/cts.log; exit 1; }

# Global route with repair
# The router stops on overflow, so detailed routing never starts on it.
TOP_GRT_FILES := $(addprefix flow/groningen_acl/,route.mk route_layers.tcl groute_pre.tcl groute_post.tcl)
top-grt: $(TOP_RESULTS)/5_1_grt.odb
$(eval $(call stamp,$(TOP_STAMPS)/grt,$(TOP_STAMPS)/cts $(TOP_GRT_FILES),))
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt | $(TOP_RESULTS)/4_cts.odb
	@echo "grt: groningen_acl"
	$(call layout,$(TOP_CONFIG),$(TOP)/flow,$(TOP_NETLIST),$(TOP_ROUTE_VARIABLES) do-5_1_grt) \
		> $(TOP)/grt.log 2>&1 || { tail -30 $(TOP)/grt.log; exit 1; }

# Detailed route, repair on extracted wires and filler cells
# The repair reads the routed layout and writes it back in place of the
# router's, which is kept beside it.
TOP_ECO := $(TOP)/eco
# The repair on extracted wires keeps the margins of cts.mk.
TOP_LOAD := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
	DERATE_SDC=constraints/groningen_acl.derate.sdc SETUP_SLACK_MARGIN=5 HOLD_SLACK_MARGIN=10 DONT_USE_CELLS='$(DONT_USE)'
top-route: $(TOP_RESULTS)/5_route.odb
TOP_ECO_FILES := $(addprefix flow/groningen_acl/,route_eco.tcl load.tcl clock_figures.tcl scan_scope.tcl route_layers.tcl) flow/acl_port/count.tcl \
	constraints/groningen_acl.shift.sdc
$(eval $(call stamp,$(TOP_STAMPS)/route,$(TOP_STAMPS)/grt $(TOP_ECO_FILES),))
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route | $(TOP_RESULTS)/5_1_grt.odb
	@mkdir -p $(TOP_ECO)
	@echo "route: groningen_acl"
	$(call layout,$(TOP_CONFIG),$(TOP)/flow,$(TOP_NETLIST),$(TOP_ROUTE_VARIABLES) do-5_2_route) \
		> $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_ECO)/5_2_route_router.odb
	env $(TOP_LOAD) DESIGN_DB=$(TOP_ECO)/5_2_route_router.odb OUT_DB=$(TOP_RESULTS)/5_2_route.odb \
		SDC=$(TOP_SDC) OUT_DIR=$(TOP_ECO) $(LAYOUT) -threads $(TOP_ROUTE_THREADS) -exit flow/groningen_acl/route_eco.tcl \
		> $(TOP_ECO)/route_eco.log 2>&1 || { tail -20 $(TOP_ECO)/route_eco.log; exit 1; }
	$(call layout,$(TOP_CONFIG),$(TOP)/flow,$(TOP_NETLIST),$(TOP_ROUTE_VARIABLES) do-5_3_fillcell do-5_route do-5_route.sdc) \
		>> $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }

# Final database, GDS merged with the partition's, DEF, netlist, wires and reports
# The partition's GDS counts by its content, like its views. The PLL and the
# SRAMs inside the partition have no GDS.
PARTITION_GDS ?= $(BUILD)/acl_port/final/acl_port.gds
PARTITION_GDS_HASH := $(firstword $(shell cat $(PARTITION_GDS) 2>/dev/null | sha256sum))
TOP_FINAL := $(TOP)/final
top-final: $(TOP_FINAL)/groningen_acl.gds
$(eval $(call stamp,$(TOP_STAMPS)/final,$(TOP_STAMPS)/route flow/groningen_acl/final.tcl flow/groningen_acl/load.tcl \
	flow/groningen_acl/clock_figures.tcl flow/groningen_acl/power_sources.tcl constraints/groningen_acl.func.sdc constraints/groningen_acl.shift.sdc,$(PARTITION_GDS_HASH)))
$(TOP_FINAL)/groningen_acl.gds: $(TOP_STAMPS)/final | $(TOP_RESULTS)/5_route.odb
	@mkdir -p $(@D)
	@echo "final: groningen_acl"
	$(call layout,$(TOP_CONFIG),$(TOP)/flow,$(TOP_NETLIST),$(TOP_ROUTE_VARIABLES) ADDITIONAL_GDS=$(abspath $(PARTITION_GDS)) \
		do-finish do-gds) > $(TOP)/final.log 2>&1 || { tail -30 $(TOP)/final.log; exit 1; }
	$(foreach mode,func shift,env $(TOP_LOAD) DESIGN_DB=$(TOP_RESULTS)/6_final.odb SDC=constraints/groningen_acl.$(mode).sdc \
		MODE=$(mode) OUT_DIR=$(@D) $(LAYOUT) -threads $(TOP_ROUTE_THREADS) -exit flow/groningen_acl/final.tcl \
		> $(@D)/final_$(mode).log 2>&1 || { tail -20 $(@D)/final_$(mode).log; exit 1; };)
	cp $(TOP_RESULTS)/6_final.gds $@

# Routed picture, drawn from the merged GDS
top-picture-route: runs/groningen_acl_route.png
runs/groningen_acl_route.png: $(TOP_FINAL)/groningen_acl.gds flow/groningen_acl/picture_route.py
	klayout -zz -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@ \
		-r flow/groningen_acl/picture_route.py > $(TOP_FINAL)/picture.log 2>&1 || { tail -20 $(TOP_FINAL)/picture.log; exit 1; }

# Layout and congestion pictures
top-picture: runs/groningen_acl_place.png
runs/groningen_acl_place.png: $(TOP)/groute/groningen_acl.def flow/groningen_acl/picture.tcl
	$(call picture,flow/groningen_acl/picture.tcl,$(TOP)/groute/picture.log,$(TOP_SCRIPT_VARIABLES) \
		DEF=$< GUIDES=$(TOP)/groute/groningen_acl.guide PNG=$@ OUT_DIR=$(TOP)/groute)

# Floorplan and scan targets on the placed top
top-check: $(TOP)/groute/groningen_acl.def
	env CHECK_LEVEL=top CHECK_DEF=$< CHECK_GUIDES=$(TOP)/groute/groningen_acl.guide CHECK_CONFIG=$(TOP_CONFIG) \
		CHECK_LEFS="$(abspath $(PARTITION_VIEWS))/acl_port.lef views/acl_pll.lef" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(IMAGE) -exit flow/check_floorplan.tcl

# Both levels, the partition from its own global-route run
floorplan-check: top-check
	env CHECK_LEVEL=partition CHECK_DEF=$(BUILD)/acl_port/groute/acl_port.def CHECK_CONFIG=flow/acl_port/config.mk \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(IMAGE) -exit flow/check_floorplan.tcl

# The same check on a floorplan that breaks every target, which must fail
# It must run to its summary, so a crash counts as a failure of this target.
top-check-bad:
	@mkdir -p $(TOP)/check_bad
	@echo "check: tests/cases/floorplan_bad, expected to fail"
	@if env CHECK_LEVEL=top CHECK_DEF=tests/cases/floorplan_bad/groningen_acl.def \
		CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
		CHECK_LEFS="tests/cases/floorplan_bad/blocks.lef views/acl_pll.lef" \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(IMAGE) -exit flow/check_floorplan.tcl > $(TOP)/check_bad/check.log 2>&1; then \
		grep '^check' $(TOP)/check_bad/check.log; echo "check: the bad floorplan passed"; exit 1; \
	fi
	@grep '^check.*FAIL' $(TOP)/check_bad/check.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TOP)/check_bad/check.log \
		|| { tail -5 $(TOP)/check_bad/check.log; echo "check: the check stopped before its summary"; exit 1; }
	@echo "check: the bad floorplan failed, as it must"
