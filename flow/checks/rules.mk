# Sign-off and integration targets

SIGNOFF_JOBS ?= 4

# Run the synthesizer inside sign-off on one thread
# Its opt_clean pass on several threads now and then dropped a memory write
# port of the top (one port's result path) without a message, or crashed or
# hung; on one thread 100 of 100 reads agreed. See runs/groningen_acl_signoff.rst.
export YOSYS_MAX_THREADS := 1

LEVELS := acl_port groningen_acl
# Lanes run side by side: in a lane, groups joined by , run in turn and the steps of a group (joined by +) side by side
# No two steps of a group share a build folder. The layout lane is the
# longest: the partition's short checks run beside the top's layout, and the
# top's scan shift, the longest step, starts as soon as the top is laid out.
# The ECO's source copy is made first, once; its layout steps follow the
# release top's layout, beside its scan shift.
# The top's proofs run last, after the layout lane's largest group, with
# the synthesis stages as hints (tools/README.rst, Equivalence), and the
# check that stages of another netlist are refused after them. They run in
# turn, so that only the first writes the stages, into a folder that the
# others then read.
CI_LANES ?= bench-groningen_acl \
	eco-src,bench-acl_port,banks8+four-state-both+checks-bad+mutant-cases,bench-eco-ci+four-state-eco+four-state-eco-bad \
	port-layout,early-acl_port+abstract-compare-bad+scan-shift-acl_port+scan-faults+equiv-acl_port+top-layout,scan-shift-groningen_acl+layout-acl_port+early-groningen_acl+layout-groningen_acl+floorplan-check+top-check-bad+check-top-ir-bad+eco-ci,equiv-groningen_acl,equiv-groningen_acl-hints-bad,equiv-stages-bad

.PHONY: ci port-layout top-layout four-state-both $(addprefix layout-,$(LEVELS)) bench $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS)) signoff $(addprefix signoff-,$(LEVELS))

# Integration run: every step, then a count
ci:
	@flow/checks/ci.sh $(CI_LANES)

# Each level's flow to GDS, with the placed design for the early checks and the views for the top
port-layout:
	$(MAKE) --no-print-directory port-final
	$(MAKE) --no-print-directory port-groute
	$(MAKE) --no-print-directory port-abstract

top-layout:
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-groute

# The four-state check and its bad cases run in turn
four-state-both:
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory four-state-bad
	$(MAKE) --no-print-directory four-state-gate-bad

# The layout checks of sign-off on the routed design; items that signoff/pending lists leave the run open
LAYOUT_CHECKS := placement,macros,grid,routing,slack,sdc,constrained,exceptions
$(addprefix layout-,$(LEVELS)): layout-%:
	signoff run signoff/$*.toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/$*.layout -j $(SIGNOFF_JOBS)

# Lock, design, bench, coverage and mutants at one level
bench: $(addprefix bench-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.bench -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed design
early-acl_port: $(BUILD)/acl_port/groute/acl_port.def
	signoff run signoff/acl_port.toml --early $< --out $(BUILD)/signoff/acl_port.early -j $(SIGNOFF_JOBS)

early-groningen_acl: $(BUILD)/groningen_acl/groute/groningen_acl.def
	signoff run signoff/groningen_acl.toml --early $< --out $(BUILD)/signoff/groningen_acl.early -j $(SIGNOFF_JOBS)

# Whole sign-off from the sources: both levels to GDS, sign-off of each, scan, four-state and the own checks
signoff:
	@flow/checks/signoff.sh

# Sign-off of one level as it stands under build/
$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_JOBS)
