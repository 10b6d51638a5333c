# Equivalence targets

EQUIV := $(BUILD)/equiv
EQUIV_THREADS := 6
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Give up on a proof after 20 minutes
# Each level proves in under a minute, so a run this long has gone wrong.
EQUIV_WALL := 1200

# Prove another netlist in place of the flow's last one
EQUIV_NETLIST ?=

# Cells and memories, by function only
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)

# Proof of one level: $(call prove,TOP,WORK_DIR,OPTIONS)
# The scan outputs are driven by the chains only after the stitch, so they
# are taken off both designs; scan_en is held low by the job.
prove = python3 tools/equiv/prove.py --top $(1) --template tools/equiv/$(1).job --work $(2) \
	--layout $(LAYOUT) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --remove-port scan_out $(3)

# Inputs of each level
# The partition's RTL gives the top only the ports of its black box.
PORT_EQUIV_INPUTS = --synth $(PORT_NETLIST) --results $(PORT_RESULTS) --final $(PORT_FINAL)/acl_port.v \
	$(addprefix --lib ,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS)) $(PORT_RTL)
TOP_EQUIV_INPUTS = --synth $(TOP_NETLIST) --results $(TOP_RESULTS) $(if $(TOP_FINAL),--final $(TOP_FINAL)/groningen_acl.v) \
	$(addprefix --lib ,$(EQUIV_CELL_LIBS)) --blackbox acl_port $(filter-out rtl/port/acl_port.sv,$(TOP_RTL)) rtl/port/acl_port.sv

.PHONY: equiv equiv-acl_port equiv-groningen_acl equiv-check-bad equiv-groningen_acl-hints-bad

equiv: equiv-acl_port equiv-groningen_acl

# Partition, with the memories compared at their pins
equiv-acl_port:
	@$(call prove,acl_port,$(EQUIV)/acl_port,$(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST)) $(PORT_EQUIV_INPUTS))

# Inner stages of a top synthesis, as hints for its proofs
# The synthesis runs again with the layout's own script, only writing its
# stages beside the netlist, and prove.py checks that this netlist equals the
# one the layout started from. 15 s. $(call top_stages,FOLDER,RTL,NETLIST)
top_stages = rm -rf $(1) && mkdir -p $(1) && \
	$(SYNTHESIS) tools/equiv/stages.tcl $(abspath $(1))/stages $(1)/synth $(TOP_SDC) $(TOP_THREADS) $(PARTITION_VIEWS)/acl_port_ss.lib \
		views/acl_pll_ss.lib $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
TOP_STAGES := $(EQUIV)/stages/groningen_acl
ECO_STAGES := $(EQUIV)/stages/groningen_acl_eco
TOP_STAGE_HINTS = --stages $(TOP_STAGES)/stages --stages-netlist $(TOP_STAGES)/synth/groningen_acl.v
ECO_STAGE_HINTS = --stages $(ECO_STAGES)/stages --stages-netlist $(ECO_STAGES)/synth/groningen_acl.v

# The stages are written once a synthesis, and again when its inputs' content changes
.PHONY: equiv-stages-groningen_acl equiv-stages-groningen_acl_eco
equiv-stages-groningen_acl: $(TOP_STAGES)/synth/groningen_acl.v
$(eval $(call stamp,$(EQUIV)/stamps/top_stages,$(TOP_STAMPS)/synth tools/equiv/stages.tcl,))
$(TOP_STAGES)/synth/groningen_acl.v: $(EQUIV)/stamps/top_stages | $(TOP_NETLIST)
	@echo "equiv: writing the stages of the top's synthesis"
	@$(call top_stages,$(TOP_STAGES),$(TOP_RTL))
equiv-stages-groningen_acl_eco: $(ECO_STAGES)/synth/groningen_acl.v
$(eval $(call stamp,$(EQUIV)/stamps/eco_stages,$(ECO_STAMPS)/synth tools/equiv/stages.tcl,))
$(ECO_STAGES)/synth/groningen_acl.v: $(EQUIV)/stamps/eco_stages | $(ECO_NETLIST)
	@echo "equiv: writing the stages of the synthesis of the top with the ECO"
	@$(call top_stages,$(ECO_STAGES),$(ECO_RTL))

# Stages whose synthesis gave another netlist must be refused
.PHONY: equiv-stages-bad
equiv-stages-bad: equiv-stages-groningen_acl
	@mkdir -p $(EQUIV)/stages_bad
	{ cat $(TOP_STAGES)/synth/groningen_acl.v; echo "// changed"; } > $(EQUIV)/stages_bad/groningen_acl.v
	@if $(call prove,groningen_acl,$(EQUIV)/stages_bad/work,--stages $(TOP_STAGES)/stages --stages-netlist $(EQUIV)/stages_bad/groningen_acl.v $(TOP_EQUIV_INPUTS)) \
		> $(EQUIV)/stages_bad/prove.log 2>&1; then echo "equiv: the stages of another netlist were taken"; exit 1; fi
	@grep -q "gave another netlist" $(EQUIV)/stages_bad/prove.log || { tail -5 $(EQUIV)/stages_bad/prove.log; echo "equiv: the proof failed for another reason"; exit 1; }
	@echo "equiv: the stages of another netlist were refused, as they must be"

# Top, with the partitions and the PLL compared at their pins
# The search takes the stages of the top's synthesis as hints. On the top
# rebuilt with release 1.3's partition views, eqcheck 0.14.0 found no
# relation between the registers of the final netlist alone, and gave exit 2
# after 554 to 707 s; with the stages as hints the same netlist passed in
# 6 s. The hints guide the search and are not believed, so the claim is the
# same.
equiv-groningen_acl: equiv-stages-groningen_acl
	@$(call prove,groningen_acl,$(EQUIV)/groningen_acl,$(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST)) $(TOP_STAGE_HINTS) $(TOP_EQUIV_INPUTS))

# The top's final netlist with one AND gate turned into an OR, proved with
# the hints, which must fail: the hints must not hide a difference
equiv-groningen_acl-hints-bad: equiv-stages-groningen_acl
	@mkdir -p $(EQUIV)/hints_bad
	sed '0,/^\( *\)AND2x2_ASAP7_75t_\([A-Z]*\) /s//\1OR2x2_ASAP7_75t_\2 /' $(TOP_FINAL)/groningen_acl.v > $(EQUIV)/hints_bad/groningen_acl.v
	@if cmp -s $(TOP_FINAL)/groningen_acl.v $(EQUIV)/hints_bad/groningen_acl.v; then echo "equiv: no AND gate to change"; exit 1; fi
	@echo "equiv: the top with one gate changed, proved with the hints, expected to fail"
	@$(call prove,groningen_acl,$(EQUIV)/hints_bad/work,--netlist $(EQUIV)/hints_bad/groningen_acl.v $(TOP_STAGE_HINTS) $(TOP_EQUIV_INPUTS)); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv: the changed netlist failed with the hints, as it must"; \
	else echo "equiv: the changed netlist gave exit $$status with the hints, not a difference"; exit 1; fi

# The partition's netlist with one AND gate turned into an OR, which must fail
# Only exit 1, a difference, counts as caught; a refused or undecided job does not.
equiv-check-bad:
	@mkdir -p $(EQUIV)/bad
	sed '0,/^\( *\)AND2x2_ASAP7_75t_\([A-Z]*\) /s//\1OR2x2_ASAP7_75t_\2 /' $(PORT_NETLIST) > $(EQUIV)/bad/acl_port.v
	@if cmp -s $(PORT_NETLIST) $(EQUIV)/bad/acl_port.v; then echo "equiv: no AND gate to change"; exit 1; fi
	@echo "equiv: acl_port with one gate changed, expected to fail"
	@$(call prove,acl_port,$(EQUIV)/bad/work,--netlist $(EQUIV)/bad/acl_port.v $(PORT_EQUIV_INPUTS)); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv: the changed netlist failed, as it must"; \
	else echo "equiv: the changed netlist gave exit $$status, not a difference"; exit 1; fi

# Top with the ECO, against the patched RTL
ECO_EQUIV_INPUTS = --synth $(ECO_NETLIST) --results $(ECO_RESULTS) --final $(ECO_FINAL)/groningen_acl.v \
	$(addprefix --lib ,$(EQUIV_CELL_LIBS)) --blackbox acl_port $(ECO_RTL) $(ECO_SRC)/rtl/port/acl_port.sv

.PHONY: equiv-groningen_acl_eco equiv-groningen_acl_eco-bad
equiv-groningen_acl_eco: equiv-stages-groningen_acl_eco
	@$(call prove,groningen_acl,$(EQUIV)/groningen_acl_eco,$(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST)) $(ECO_STAGE_HINTS) $(ECO_EQUIV_INPUTS))

# The release's final netlist, without the ECO, against the patched RTL, which must fail
equiv-groningen_acl_eco-bad: equiv-stages-groningen_acl_eco
	@echo "equiv: release 1.1's top against the patched RTL, expected to fail"
	@$(call prove,groningen_acl,$(EQUIV)/groningen_acl_eco_bad,--netlist $(TOP_FINAL)/groningen_acl.v $(ECO_STAGE_HINTS) $(ECO_EQUIV_INPUTS)); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv: release 1.1's top failed against the patched RTL, as it must"; \
	else echo "equiv: release 1.1's top gave exit $$status, not a difference"; exit 1; fi
