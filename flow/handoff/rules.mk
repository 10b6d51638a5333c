# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_MODES := func shift
HANDOFF_FILES := $(addprefix flow/handoff/,rules.mk top_load.tcl top_views.tcl resolve_sdc.tcl manifest.py)
HANDOFF_SRAM_MODELS := $(sort $(wildcard views/sim/fake*.v))
HANDOFF_PLL := views/acl_pll.lef $(sort $(wildcard views/acl_pll_*.lib)) views/sim/acl_pll.v
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_JOBS ?= 4

# Threads of the hand-off's layout sessions
# The partition's floorplan stamp holds THREADS, so THREADS set on the command
# line rebuilds the partition from its floorplan. The hand-off sets its own.
HANDOFF_THREADS ?= 4
$(HANDOFF)/acl_port/manifest.txt $(HANDOFF)/groningen_acl/manifest.txt: THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-acl_port handoff-groningen_acl handoff-check handoff-check-bad

# Both levels
handoff: handoff-acl_port handoff-groningen_acl

# Partition: final layout, netlist and wires, its own views and each mode's constraints
# The abstract and the timing views are those that the top reads, written one
# corner a session from constraints without port drivers (port-abstract).
handoff-acl_port: $(HANDOFF)/acl_port/manifest.txt
$(eval $(call stamp,$(HANDOFF_STAMPS)/acl_port,$(PORT_STAMPS)/final $(PORT_STAMPS)/abstract $(HANDOFF_FILES) \
	$(PORT_CONSTRAINTS) $(HANDOFF_SRAM_MODELS),$(HANDOFF_MODES)))
$(HANDOFF)/acl_port/manifest.txt: $(HANDOFF_STAMPS)/acl_port | $(PORT_FINAL)/acl_port.gds $(PORT)/abstract/acl_port.lef
	@echo "handoff: acl_port"
	@rm -rf $(@D) $(HANDOFF_WORK)/acl_port
	@mkdir -p $(@D) $(HANDOFF_WORK)/acl_port
	cp $(addprefix $(PORT_FINAL)/,acl_port.gds acl_port.v acl_port.spef) $(@D)/
	cp $(addprefix $(PORT)/abstract/,acl_port.lef acl_port_ss.lib acl_port_tt.lib acl_port_ff.lib) $(@D)/
	@echo "handoff: acl_port constraints of $(HANDOFF_MODES)"
	$(foreach mode,$(HANDOFF_MODES),$(call layout_script,flow/handoff/resolve_sdc.tcl,$(HANDOFF_WORK)/acl_port/sdc_$(mode).log,\
		LOAD_SCRIPT=flow/acl_port/load.tcl PLATFORM_DIR=$(HANDOFF_PLATFORM) DESIGN_DB=$(PORT_RESULTS)/6_final.odb \
		SPEF=$(PORT_FINAL)/acl_port.spef CLOCK_TREE_BUILT=1 SDC=constraints/acl_port.$(mode).sdc OUT_SDC=$(@D)/acl_port.$(mode).sdc);)
	cp $(HANDOFF_SRAM_MODELS) $(@D)/
	python3 -B flow/handoff/manifest.py acl_port $(@D) --layout "layout (GDS); the SRAMs have no layout in the kit" \
		--views-from "the func constraints without port drivers and with scan_en free"

# Top: final layout, netlist and wires, its views, each mode's constraints and the PLL's views
# The shipped top is release 1.1's with the ECO; HANDOFF_TOP_RESULTS,
# HANDOFF_TOP_FINAL and HANDOFF_TOP_STAMP point at another top's layout.
HANDOFF_TOP_RESULTS ?= $(ECO_RESULTS)
HANDOFF_TOP_FINAL ?= $(ECO_FINAL)
HANDOFF_TOP_STAMP ?= $(ECO_STAMPS)/final
# The views' constraints leave out the port drivers, which would otherwise
# count into every arc. The kit has one extraction model, so the flow's slow
# and fast parasitics are the same file, and one copy is handed over.
HANDOFF_TOP_WORK := $(HANDOFF_WORK)/groningen_acl
HANDOFF_TOP_LOAD := PLATFORM_DIR=$(HANDOFF_PLATFORM) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
	DESIGN_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb SPEF=$(HANDOFF_TOP_FINAL)/groningen_acl_slow.spef
handoff-groningen_acl: $(HANDOFF)/groningen_acl/manifest.txt
$(eval $(call stamp,$(HANDOFF_STAMPS)/groningen_acl,$(HANDOFF_TOP_STAMP) $(HANDOFF_FILES) $(wildcard constraints/groningen_acl.*.sdc) \
	$(addprefix $(PARTITION_VIEWS)/,acl_port_ss.lib acl_port_tt.lib acl_port_ff.lib) $(HANDOFF_PLL) $(HANDOFF_SRAM_MODELS),$(HANDOFF_MODES)))
$(HANDOFF)/groningen_acl/manifest.txt: $(HANDOFF_STAMPS)/groningen_acl | $(HANDOFF_TOP_FINAL)/groningen_acl.gds
	@echo "handoff: groningen_acl"
	@rm -rf $(@D) $(HANDOFF_TOP_WORK)
	@mkdir -p $(@D) $(HANDOFF_TOP_WORK)
	cp $(addprefix $(HANDOFF_TOP_FINAL)/,groningen_acl.gds groningen_acl.v) $(@D)/
	cmp $(HANDOFF_TOP_FINAL)/groningen_acl_slow.spef $(HANDOFF_TOP_FINAL)/groningen_acl_fast.spef
	cp $(HANDOFF_TOP_FINAL)/groningen_acl_slow.spef $(@D)/groningen_acl.spef
	grep -v '^set_driving_cell' constraints/groningen_acl.func.sdc > $(HANDOFF_TOP_WORK)/views.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_TOP_WORK)/views.sdc
	cp constraints/groningen_acl.derate.sdc $(HANDOFF_TOP_WORK)/
	@echo "handoff: groningen_acl views at slow, typical and fast"
	$(foreach corner,slow typical fast,$(call layout_script,flow/handoff/top_views.tcl,$(HANDOFF_TOP_WORK)/views_$(corner).log,\
		$(HANDOFF_TOP_LOAD) SDC=$(HANDOFF_TOP_WORK)/views.sdc CORNER=$(corner) OUT_DIR=$(@D) WORK_DIR=$(HANDOFF_TOP_WORK));)
	@echo "handoff: groningen_acl constraints of $(HANDOFF_MODES)"
	$(foreach mode,$(HANDOFF_MODES),$(call layout_script,flow/handoff/resolve_sdc.tcl,$(HANDOFF_TOP_WORK)/sdc_$(mode).log,\
		LOAD_SCRIPT=flow/handoff/top_load.tcl $(HANDOFF_TOP_LOAD) SDC=constraints/groningen_acl.$(mode).sdc \
		OUT_SDC=$(@D)/groningen_acl.$(mode).sdc);)
	cp $(HANDOFF_PLL) $(HANDOFF_SRAM_MODELS) $(@D)/
	python3 -B flow/handoff/manifest.py groningen_acl $(@D) \
		--layout "layout (GDS) with the partition's merged in; the PLL and the SRAMs have no layout" \
		--views-from "the func constraints without port drivers" \
		--note "The links on core_clk, which the PLL makes inside, have no checks or arcs in the timing views, so you time them with the netlist, the parasitics and the func constraints."

# Read-back of every view, a fresh session each
HANDOFF_CHECK_ARGS = --modes "$(HANDOFF_MODES)" --blocks "acl_port acl_pll" \
	--kit-macros "fakeram_256x64 fakeregfile_64x64 fakeram7_128x64" --copied "views views/sim" \
	--lib-dir $(HANDOFF_PLATFORM)/lib/NLDM --tech-lef $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	--layout-reader $(IMAGE) --jobs $(HANDOFF_JOBS)
handoff-check:
	python3 -B flow/handoff/check.py --folder $(HANDOFF) --work $(HANDOFF_WORK)/check --levels "acl_port groningen_acl" \
		$(HANDOFF_CHECK_ARGS)

# Bad case: $(call handoff_bad,CASE,SOURCE,VIEW,PHRASE)
# The case's sed script turns SOURCE into VIEW in a copy of the partition's
# hand-off, whose other files are links. The check must then fail on VIEW
# alone, and say PHRASE.
define handoff_bad
	@echo "handoff-check-bad: $(1), expected to fail on $(3)"
	@rm -rf $(HANDOFF)/check_bad/$(1)
	@mkdir -p $(HANDOFF)/check_bad/$(1)/folder
	@cp -al $(HANDOFF)/acl_port $(HANDOFF)/check_bad/$(1)/folder/
	@sed -f tests/cases/$(1)/edit.sed $(2) > $(HANDOFF)/check_bad/$(1)/view.new
	@! cmp -s $(HANDOFF)/check_bad/$(1)/view.new $(HANDOFF)/acl_port/$(3) || { echo "handoff-check-bad: $(1) changes nothing"; exit 1; }
	@mv $(HANDOFF)/check_bad/$(1)/view.new $(HANDOFF)/check_bad/$(1)/folder/acl_port/$(3)
	@if python3 -B flow/handoff/check.py --folder $(HANDOFF)/check_bad/$(1)/folder --work $(HANDOFF)/check_bad/$(1)/work \
		--levels acl_port $(HANDOFF_CHECK_ARGS) > $(HANDOFF)/check_bad/$(1)/check.log 2>&1; then \
		tail -3 $(HANDOFF)/check_bad/$(1)/check.log; echo "handoff-check-bad: $(1) passed the check"; exit 1; fi
	@grep -q '^handoff-check: FAIL, 1 of' $(HANDOFF)/check_bad/$(1)/check.log \
		|| { grep 'FAIL' $(HANDOFF)/check_bad/$(1)/check.log; echo "handoff-check-bad: $(1) failed on other views too"; exit 1; }
	@grep '^handoff-check: acl_port/$(3): FAIL' $(HANDOFF)/check_bad/$(1)/check.log | grep -F '$(4)' \
		|| { grep 'FAIL' $(HANDOFF)/check_bad/$(1)/check.log; echo "handoff-check-bad: $(1) failed for another reason"; exit 1; }
	@echo "handoff-check-bad: $(1) failed on $(3), as it must"
endef

# The check on three bad copies of the partition's hand-off, each of which must fail
handoff-check-bad: $(HANDOFF)/acl_port/manifest.txt
	$(call handoff_bad,handoff_ff_slow_delays,$(HANDOFF)/acl_port/acl_port_ss.lib,acl_port_ff.lib,clock-to-output not below SS)
	$(call handoff_bad,handoff_pin_renamed,$(HANDOFF)/acl_port/acl_port_tt.lib,acl_port_tt.lib,beyond the netlist ports (res_valid_renamed))
	$(call handoff_bad,handoff_sdc_source,$(HANDOFF)/acl_port/acl_port.func.sdc,acl_port.func.sdc,sources another file)
