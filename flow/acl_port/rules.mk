# acl_port build rules

PORT := $(BUILD)/acl_port
PORT_RTL ?= rtl/acl_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv))
PORT_SDC := constraints/acl_port.flow.sdc
PORT_SYNTH_SDC := constraints/acl_port.func.sdc
PORT_CONSTRAINTS := $(wildcard constraints/acl_port.*.sdc)
PORT_CONFIG := flow/acl_port/config.mk
PORT_HOOKS := flow/acl_port/macros.tcl flow/acl_port/pins.tcl flow/acl_port/tapcell.tcl flow/acl_port/pdn.tcl flow/acl_port/stage.tcl \
	flow/acl_port/place_post.tcl flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl
PORT_CTS_FILES := flow/acl_port/margins.mk flow/acl_port/cts.mk flow/acl_port/cts_pre.tcl flow/acl_port/cts_post.tcl flow/acl_port/count.tcl
PORT_ROUTE_FILES := flow/acl_port/route.mk flow/acl_port/groute_pre.tcl flow/acl_port/groute_post.tcl
PORT_NETLIST := $(PORT)/synth/acl_port.v
PORT_RESULTS := $(PORT)/flow/results/asap7/acl_port/base
PORT_STAMPS := $(PORT)/stamps
PORT_SETTINGS := $(DONT_USE) $(THREADS)

# Repair margins, shared with the flow's stages
include flow/acl_port/margins.mk

PORT_FINAL := $(PORT)/final
PORT_ECO := $(PORT)/eco
PORT_LOAD := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DERATE_SDC=constraints/acl_port.derate.sdc DONT_USE_CELLS='$(DONT_USE)'

.PHONY: port-synth port-floorplan port-place port-groute port-abstract port-picture port-cts port-grt port-route port-final port-picture-route

# Synthesis
port-synth: $(PORT_NETLIST)
$(eval $(call stamp,$(PORT_STAMPS)/synth,$(PORT_RTL) tools/synth.tcl $(PORT_CONSTRAINTS),$(PORT_RTL)))
$(PORT_NETLIST): $(PORT_STAMPS)/synth
	@mkdir -p $(@D)
	@echo "synth: acl_port from $(words $(PORT_RTL)) files"
	$(call synthesize,acl_port,$(@D),$(PORT_SYNTH_SDC),$(PORT_RTL))
	@$(call vt_share,$(@D)/cells.txt) | tee $(@D)/vt_share.txt

# Floorplan: outline, macros, pins, taps and power grid
port-floorplan: $(PORT_RESULTS)/2_floorplan.odb
$(eval $(call stamp,$(PORT_STAMPS)/floorplan,$(PORT_STAMPS)/synth $(PORT_CONFIG) $(PORT_HOOKS) $(PORT_CONSTRAINTS) tools/flow.mk,$(PORT_SETTINGS)))
$(PORT_RESULTS)/2_floorplan.odb: $(PORT_STAMPS)/floorplan | $(PORT_NETLIST)
	@echo "floorplan: acl_port"
	@rm -rf $(PORT)/flow
	$(call layout,$(PORT_CONFIG),$(PORT)/flow,$(PORT_NETLIST),do-yosys do-1_synth do-floorplan) > $(PORT)/floorplan.log 2>&1 \
		|| { tail -30 $(PORT)/floorplan.log; exit 1; }

# Placement: global placement, repair, legalization and timing repair
# The timing-repaired placement replaces the stock one, so the clock tree
# starts from it.
port-place: $(PORT_RESULTS)/3_place.odb
$(eval $(call stamp,$(PORT_STAMPS)/place,$(PORT_STAMPS)/floorplan,))
$(PORT_RESULTS)/3_place.odb: $(PORT_STAMPS)/place | $(PORT_RESULTS)/2_floorplan.odb
	@echo "place: acl_port"
	$(call layout,$(PORT_CONFIG),$(PORT)/flow,$(PORT_NETLIST),do-place do-3_6_place_repair_timing) > $(PORT)/place.log 2>&1 \
		|| { tail -30 $(PORT)/place.log; exit 1; }
	cp $(PORT_RESULTS)/3_6_place_repair_timing.odb $@

# Global route and placed timing
port-groute: $(PORT)/groute/acl_port.def
$(eval $(call stamp,$(PORT_STAMPS)/groute,$(PORT_STAMPS)/place flow/acl_port/groute.tcl flow/acl_port/load.tcl $(PORT_CONSTRAINTS),))
$(PORT)/groute/acl_port.def: $(PORT_STAMPS)/groute | $(PORT_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	@echo "groute: acl_port"
	$(call layout_script,flow/acl_port/groute.tcl,$(@D)/groute.log,DESIGN_DB=$(PORT_RESULTS)/3_place.odb SDC=$(PORT_SDC) DERATE_SDC=constraints/acl_port.derate.sdc OUT_DIR=$(@D) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)

# Layout picture
port-picture: runs/acl_port_place.png
runs/acl_port_place.png: $(PORT)/groute/acl_port.def flow/acl_port/picture.tcl
	$(call picture,flow/acl_port/picture.tcl,$(PORT)/groute/picture.log,DEF=$< PNG=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)

# Clock tree, SRAM clocks and repair at both corners
port-cts: $(PORT_RESULTS)/4_cts.odb
$(eval $(call stamp,$(PORT_STAMPS)/cts,$(PORT_STAMPS)/place $(PORT_CTS_FILES),))
$(PORT_RESULTS)/4_cts.odb: $(PORT_STAMPS)/cts | $(PORT_RESULTS)/3_place.odb
	@echo "cts: acl_port"
	$(call layout,$(PORT_CONFIG),$(PORT)/flow,$(PORT_NETLIST),do-cts) > $(PORT)/cts.log 2>&1 \
		|| { tail -30 $(PORT)/cts.log; exit 1; }

# Global route with repair
port-grt: $(PORT_RESULTS)/5_1_grt.odb
$(eval $(call stamp,$(PORT_STAMPS)/grt,$(PORT_STAMPS)/cts $(PORT_ROUTE_FILES),))
$(PORT_RESULTS)/5_1_grt.odb: $(PORT_STAMPS)/grt | $(PORT_RESULTS)/4_cts.odb
	@echo "grt: acl_port"
	$(call layout,$(PORT_CONFIG),$(PORT)/flow,$(PORT_NETLIST),do-5_1_grt) > $(PORT)/grt.log 2>&1 \
		|| { tail -30 $(PORT)/grt.log; exit 1; }

# Detailed route, repair on extracted wires and filler cells
# The repair reads the routed layout and writes it back in place of the
# router's, which is kept beside it.
port-route: $(PORT_RESULTS)/5_route.odb
$(eval $(call stamp,$(PORT_STAMPS)/route,$(PORT_STAMPS)/grt flow/acl_port/route_eco.tcl flow/acl_port/load.tcl flow/acl_port/count.tcl,))
$(PORT_RESULTS)/5_route.odb: $(PORT_STAMPS)/route | $(PORT_RESULTS)/5_1_grt.odb
	@mkdir -p $(PORT_ECO)
	@echo "route: acl_port"
	$(call layout,$(PORT_CONFIG),$(PORT)/flow,$(PORT_NETLIST),do-5_2_route) > $(PORT)/route.log 2>&1 \
		|| { tail -30 $(PORT)/route.log; exit 1; }
	cp $(PORT_RESULTS)/5_2_route.odb $(PORT_ECO)/5_2_route_router.odb
	$(call layout_script,flow/acl_port/route_eco.tcl,$(PORT_ECO)/route_eco.log,DESIGN_DB=$(PORT_ECO)/5_2_route_router.odb OUT_DB=$(PORT_RESULTS)/5_2_route.odb SDC=$(PORT_SDC) OUT_DIR=$(PORT_ECO) $(PORT_LOAD))
	$(call layout,$(PORT_CONFIG),$(PORT)/flow,$(PORT_NETLIST),do-5_3_fillcell do-5_route do-5_route.sdc) >> $(PORT)/route.log 2>&1 \
		|| { tail -30 $(PORT)/route.log; exit 1; }

# Final database, GDS, DEF, netlist and reports
# The DEF is written from the final database in a session of its own,
# before any extraction.
port-final: $(PORT_FINAL)/acl_port.gds
$(eval $(call stamp,$(PORT_STAMPS)/final,$(PORT_STAMPS)/route flow/acl_port/final.tcl flow/acl_port/load.tcl $(PORT_CONSTRAINTS),))
$(PORT_FINAL)/acl_port.gds: $(PORT_STAMPS)/final | $(PORT_RESULTS)/5_route.odb
	@mkdir -p $(@D)
	@echo "final: acl_port"
	$(call layout,$(PORT_CONFIG),$(PORT)/flow,$(PORT_NETLIST),do-finish do-gds) > $(PORT)/final.log 2>&1 \
		|| { tail -30 $(PORT)/final.log; exit 1; }
	$(call layout_script,flow/acl_port/final.tcl,$(@D)/final.log,DESIGN_DB=$(PORT_RESULTS)/6_final.odb SDC=$(PORT_SDC) OUT_DIR=$(@D) $(PORT_LOAD))
	cp $(PORT_RESULTS)/6_final.gds $@

# Routed picture
port-picture-route: runs/acl_port_route.png
runs/acl_port_route.png: $(PORT_FINAL)/acl_port.gds flow/acl_port/picture.tcl
	$(call picture,flow/acl_port/picture.tcl,$(PORT_FINAL)/picture.log,DEF=$(PORT_FINAL)/acl_port.def PNG=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)

# Abstract and timing views of the routed partition, one corner a session
# The views' constraints leave out the port drivers, which would otherwise
# count into every arc, and leave scan_en free, so the top's shift mode finds
# the arcs through the gates at the scan outputs.
port-abstract: $(PORT)/abstract/acl_port.lef
$(eval $(call stamp,$(PORT_STAMPS)/abstract,$(PORT_STAMPS)/final flow/acl_port/abstract.tcl flow/acl_port/rules.mk $(PORT_CONSTRAINTS),))
$(PORT)/abstract/acl_port.lef: $(PORT_STAMPS)/abstract | $(PORT_FINAL)/acl_port.gds
	@mkdir -p $(@D)
	@echo "abstract: acl_port"
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]' constraints/acl_port.func.sdc > $(@D)/views.sdc
	cp constraints/acl_port.derate.sdc $(@D)
	$(foreach corner,slow typical fast,$(call layout_script,flow/acl_port/abstract.tcl,$(@D)/$(corner).log,DESIGN_DB=$(PORT_RESULTS)/6_final.odb SDC=$(@D)/views.sdc CORNER=$(corner) OUT_DIR=$(@D) $(PORT_LOAD) CLOCK_TREE_BUILT=1 SPEF=$(PORT_FINAL)/acl_port.spef);)

# Abstract against release 1.2's
# The top's floorplan, grid and budgets rest on the partition's outline and
# pins, so the abstract must keep release 1.2's exactly. That abstract is
# built afresh from the release commit, in a tree of its own.
PORT_REFERENCE_COMMIT := 3823b8427865931e7d15c57735cfeb78d64f7908
PORT_REFERENCE := $(BUILD)/release_1.2
PORT_REFERENCE_LEF := $(PORT_REFERENCE)/build/acl_port/abstract/acl_port.lef

.PHONY: abstract-compare abstract-compare-bad
$(PORT_REFERENCE_LEF):
	rm -rf $(PORT_REFERENCE)
	mkdir -p $(PORT_REFERENCE)
	git archive $(PORT_REFERENCE_COMMIT) | tar -x -C $(PORT_REFERENCE)
	$(MAKE) --no-print-directory -C $(PORT_REFERENCE) port-abstract > $(PORT_REFERENCE).log 2>&1 \
		|| { tail -30 $(PORT_REFERENCE).log; exit 1; }

abstract-compare: $(PORT)/abstract/acl_port.lef $(PORT_REFERENCE_LEF)
	python3 -B scripts/checks/compare_abstract.py $(PORT_REFERENCE_LEF) $(PORT)/abstract/acl_port.lef

# Move one pin by one track in a copy, which must fail
abstract-compare-bad: $(PORT)/abstract/acl_port.lef
	@mkdir -p $(BUILD)/checks
	awk '/^  PIN desc_valid/ { pin = 1 } pin && /RECT/ { $$3 += 0.096; $$5 += 0.096; pin = 0 } { print }' $< > $(BUILD)/checks/moved_pin.lef
	@if python3 -B scripts/checks/compare_abstract.py $< $(BUILD)/checks/moved_pin.lef > $(BUILD)/checks/moved_pin.log; then \
		echo "compare-abstract: the moved pin passed"; exit 1; fi
	@grep -q "pin desc_valid" $(BUILD)/checks/moved_pin.log || { cat $(BUILD)/checks/moved_pin.log; exit 1; }
	@echo "compare-abstract: the copy with a moved pin failed, as it must"

# Timing of the SRAM clock gates on the routed partition, with the flow's
# extraction: each gate's enable setup at the slow corner and the hold at
# its SRAM's inputs at the fast corner (design review, section "Review of
# the SRAM clock gates")
.PHONY: port-gate-timing
port-gate-timing: $(PORT_FINAL)/acl_port.spef
	@mkdir -p $(PORT)/analysis
	$(foreach corner,slow fast,$(call layout_script,scripts/analysis/gate_timing.tcl,$(PORT)/analysis/gate_timing_$(corner).log,DESIGN_DB=$(PORT_RESULTS)/6_final.odb SDC=$(PORT_SYNTH_SDC) CORNER=$(corner) SPEF=$< CLOCK_TREE_BUILT=1 OUT=$(PORT)/analysis/gate_timing_$(corner).txt $(PORT_LOAD));)
	@tail -n 1 $(PORT)/analysis/gate_timing_slow.txt $(PORT)/analysis/gate_timing_fast.txt
