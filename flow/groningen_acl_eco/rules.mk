# groningen_acl ECO build rules

ECO := $(BUILD)/groningen_acl_eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model
ECO_TREE_FILES := $(sort $(foreach tree,$(ECO_TREES),$(shell find $(tree) -type f)))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-src

# Patched copy of the RTL, bench and model
eco-src: $(ECO_SRC)/patched
$(eval $(call stamp,$(ECO_STAMPS)/src,$(ECO_TREE_FILES) $(ECO_PATCHES),$(ECO_PATCHES)))
$(ECO_SRC)/patched: $(ECO_STAMPS)/src
	@echo "eco: patching a copy of $(ECO_TREES)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL, by the release's script
ECO_NETLIST := $(ECO)/synth/groningen_acl.v
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(eval $(call stamp,$(ECO_STAMPS)/synth,eco/rtl.patch $(TOP_RTL) tools/top_synth.tcl $(TOP_SDC),$(PARTITION_HASH)))
$(ECO_NETLIST): $(ECO_STAMPS)/synth | $(ECO_SRC)/patched
	@mkdir -p $(@D)
	@echo "synth: groningen_acl with the ECO from $(words $(ECO_RTL)) files"
	$(SYNTHESIS) tools/top_synth.tcl $(@D) $(TOP_SDC) $(TOP_THREADS) $(PARTITION_VIEWS)/acl_port_ss.lib \
		views/acl_pll_ss.lib $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Functional patch from the release's netlist to the patched RTL's
# The cells' functions come from the same slow-corner Liberty as synthesis.
ECO_PATCH := $(ECO)/patch/patch.tcl
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(PARTITION_VIEWS)/acl_port_ss.lib views/acl_pll_ss.lib
.PHONY: eco-patch
eco-patch: $(ECO_PATCH)
# The patch reuses only gates that the routed netlist still holds, so it
# follows the release's layout too: with the final stage's stamp left out,
# a top routed again kept the patch of the earlier layout, which reused a
# gate that the new layout's repair had removed.
$(eval $(call stamp,$(ECO_STAMPS)/patch,$(ECO_STAMPS)/synth $(TOP_STAMPS)/synth $(TOP_STAMPS)/final scripts/eco/netlist_patch.py,$(PARTITION_HASH)))
$(ECO_PATCH): $(ECO_STAMPS)/patch | $(ECO_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(@D)
	@echo "eco: patch from the release's netlist"
	python3 scripts/eco/netlist_patch.py $(TOP_NETLIST) $(ECO_NETLIST) $(TOP_RESULTS)/6_final.v $@ $(@D)/report.txt $(ECO_LIBERTY) \
		> $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@cat $(@D)/report.txt

# The patch on the release's routed database
# Only the release flow's inputs after routing are copied: its constraints,
# netlist and objects. The start is the routed database before fill.
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/groningen_acl/base
ECO_WORK := $(ECO)/eco
ECO_SCRIPTS := flow/groningen_acl_eco/eco.tcl $(addprefix flow/groningen_acl/,load.tcl route_layers.tcl) flow/acl_port/count.tcl
.PHONY: eco-route eco-final
eco-route: $(ECO_RESULTS)/5_2_route.odb
$(eval $(call stamp,$(ECO_STAMPS)/route,$(ECO_STAMPS)/patch $(TOP_STAMPS)/route $(ECO_SCRIPTS),$(TOP_ROUTE_THREADS)))
$(ECO_RESULTS)/5_2_route.odb: $(ECO_STAMPS)/route | $(ECO_PATCH) $(TOP_RESULTS)/5_route.odb
	@echo "eco: patching the release's routed top"
	@rm -rf $(ECO_FLOW) $(ECO_WORK)
	@mkdir -p $(ECO_RESULTS) $(ECO_WORK) $(ECO_FLOW)/logs/asap7/groningen_acl/base $(ECO_FLOW)/reports/asap7/groningen_acl/base
	@cp -r $(TOP)/flow/objects $(ECO_FLOW)/
	@cp $(TOP_RESULTS)/*.sdc $(TOP_RESULTS)/*.v $(TOP_RESULTS)/clock_period.txt $(TOP_RESULTS)/route.guide $(ECO_RESULTS)/
	env $(TOP_LOAD) DESIGN_DB=$(TOP_RESULTS)/5_2_route.odb OUT_DB=$(ECO_RESULTS)/5_2_route.odb SDC=$(TOP_SDC) \
		PATCH=$(ECO_PATCH) OUT_DIR=$(ECO_WORK) $(LAYOUT) -threads $(TOP_ROUTE_THREADS) -exit flow/groningen_acl_eco/eco.tcl \
		> $(ECO_WORK)/eco.log 2>&1 || { tail -20 $(ECO_WORK)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_WORK)/eco.log | grep -v sweeping

# The release flow's fill, final database and GDS, then the final views
ECO_FINAL := $(ECO)/final
eco-final: $(ECO_FINAL)/groningen_acl.gds
$(eval $(call stamp,$(ECO_STAMPS)/final,$(ECO_STAMPS)/route $(TOP_STAMPS)/final,$(PARTITION_GDS_HASH)))
$(ECO_FINAL)/groningen_acl.gds: $(ECO_STAMPS)/final | $(ECO_RESULTS)/5_2_route.odb
	@mkdir -p $(@D)
	@echo "final: groningen_acl with the ECO"
	$(call layout,$(TOP_CONFIG),$(ECO_FLOW),$(ECO_NETLIST),$(TOP_ROUTE_VARIABLES) do-5_3_fillcell do-5_route do-5_route.sdc) \
		> $(ECO)/final.log 2>&1 || { tail -30 $(ECO)/final.log; exit 1; }
	$(call layout,$(TOP_CONFIG),$(ECO_FLOW),$(ECO_NETLIST),$(TOP_ROUTE_VARIABLES) ADDITIONAL_GDS=$(abspath $(PARTITION_GDS)) \
		do-finish do-gds) >> $(ECO)/final.log 2>&1 || { tail -30 $(ECO)/final.log; exit 1; }
	$(foreach mode,func shift,env $(TOP_LOAD) DESIGN_DB=$(ECO_RESULTS)/6_final.odb SDC=constraints/groningen_acl.$(mode).sdc \
		MODE=$(mode) OUT_DIR=$(@D) $(LAYOUT) -threads $(TOP_ROUTE_THREADS) -exit flow/groningen_acl/final.tcl \
		> $(@D)/final_$(mode).log 2>&1 || { tail -20 $(@D)/final_$(mode).log; exit 1; };)
	cp $(ECO_RESULTS)/6_final.gds $@

# Sign-off of the shipped top, with the ECO
.PHONY: eco-layout layout-groningen_acl_eco bench-eco-ci bench-groningen_acl_eco signoff-groningen_acl_eco scan-shift-groningen_acl_eco \
	four-state-eco eco-ci
eco-layout: eco-final

# Layout checks and the frozen comparison with release 1.1
layout-groningen_acl_eco: eco-src
	signoff run signoff/groningen_acl_eco.toml --only $(LAYOUT_CHECKS),frozen --out $(BUILD)/signoff/groningen_acl_eco.layout -j $(SIGNOFF_JOBS)

# Lock, design and bench on the patched RTL and bench, for CI
bench-eco-ci: eco-src
	signoff run signoff/groningen_acl_eco.toml --only lock,design,bench --out $(BUILD)/signoff/groningen_acl_eco.bench_ci -j $(SIGNOFF_JOBS)

# Lock, design, bench, coverage and mutants on the patched RTL and bench
bench-groningen_acl_eco: eco-src
	signoff run signoff/groningen_acl_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/groningen_acl_eco.bench -j $(SIGNOFF_JOBS)

signoff-groningen_acl_eco: eco-src
	signoff run signoff/groningen_acl_eco.toml --out $(BUILD)/signoff/groningen_acl_eco -j $(SIGNOFF_JOBS)

# Scan shift through every chain of the shipped top
scan-shift-groningen_acl_eco:
	SCAN_SHIFT_WORK=$(BUILD)/scan_shift/groningen_acl_eco tests/scan/run_shift.sh groningen_acl $(ECO_FINAL)/groningen_acl.v \
		$(BUILD)/acl_port/final/acl_port.v

# The ECO in CI: the stage, the layout checks and the proofs, in turn
eco-ci:
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory layout-groningen_acl_eco
	$(MAKE) --no-print-directory equiv-groningen_acl_eco
	$(MAKE) --no-print-directory equiv-groningen_acl_eco-bad

# Floorplan picture of the shipped top, drawn from its merged GDS and DEF
.PHONY: eco-picture-floorplan
eco-picture-floorplan: runs/groningen_acl_floorplan.png
ECO_PICTURE_LEFS := $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	views/acl_pll.lef
runs/groningen_acl_floorplan.png: $(ECO_FINAL)/groningen_acl.gds flow/groningen_acl_eco/picture_floorplan.py
	klayout -zz -rd gds=$< -rd def_file=$(ECO_FINAL)/groningen_acl.def -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd "lefs=$(ECO_PICTURE_LEFS)" -rd png=$@ -r flow/groningen_acl_eco/picture_floorplan.py \
		> $(ECO_FINAL)/picture_floorplan.log 2>&1 || { tail -20 $(ECO_FINAL)/picture_floorplan.log; exit 1; }
	@grep '^picture:' $(ECO_FINAL)/picture_floorplan.log
