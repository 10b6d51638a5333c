# Tool settings and stage templates

FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
IMAGE := openroad
THREADS := 8
export TMPDIR := /tmp

# Cells the flow never uses
# Every stage that sizes or inserts cells sets this list. DFFHQx4 has no scan
# twin, and SDFL flops clock on the falling edge. The scan swap places SDFH
# flops and the clock gates are the kit's ICG cells, chosen by the scripts and
# the RTL, so neither is on the list and the repairs may size them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4*

.PHONY: FORCE
FORCE:

# Content stamp: $(call stamp,FILE,INPUTS,WORDS)
# The stamp is rewritten only when the inputs' content or the words change,
# so a stage is redone for content and never for a date. Each make writes
# its own temporary file, since side-by-side steps check the same stamps.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { echo '$(3)'; sha256sum $(2); } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $$@ changed"; fi
endef

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Layout flow: $(call layout,CONFIG,WORK_DIR,NETLIST,TARGETS)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	SYNTH_NETLIST_FILES=$(abspath $(3)) $(4)

# Own layout scripts: $(call layout_script,SCRIPT,LOG,VARIABLES)
layout_script = env $(3) $(LAYOUT) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Pictures: $(call picture,SCRIPT,LOG,VARIABLES)
picture = env QT_QPA_PLATFORM=offscreen $(3) $(IMAGE) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SLVT share of the synthesized cells, from the cell report
vt_share = awk '/_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	END { printf "cells %d slvt %d share %.1f%%\n", cells, slvt, 100 * slvt / cells }' $(1)
