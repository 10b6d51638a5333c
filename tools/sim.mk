# Simulation targets

.PHONY: banks8 four-state four-state-bad four-state-gate-bad four-state-eco four-state-eco-bad mutant-cases power-counts

# Bench tests at NUM_BANKS = 8, in the simulator
banks8:
	tools/run_banks8.sh

# No control output unknown after reset, four-state simulator
four-state:
	tools/four_state.sh

# The same check on an RTL copy whose pll_lock is left unknown must fail on unknown samples
four-state-bad:
	@if tools/four_state.sh tests/cases/four_state/pll_lock_ungated.patch > $(BUILD)/four_state_bad.log 2>&1; then \
		echo "four state: the check passed on the bad case"; exit 1; fi
	@grep -q "unknown" $(BUILD)/four_state_bad.log || { tail -5 $(BUILD)/four_state_bad.log; echo "four state: the bad case failed for another reason"; exit 1; }
	@echo "four state: the bad case failed, as it must"

# Each mutant case must fail the bench run that its patch names
mutant-cases:
	@cases=$$(ls tests/cases/mutants/*.patch 2>/dev/null); \
	[ -n "$$cases" ] || { echo "mutant cases: no patch in tests/cases/mutants"; exit 1; }; \
	failed=0; \
	for case in $$cases; do \
		run=$$(sed -n 's/^Bench run: *//p' $$case | head -n 1); \
		if [ -z "$$run" ]; then echo "mutant cases: $$case names no bench run"; failed=1; continue; fi; \
		tools/run_mutant_case.sh $$case $$run || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant cases: FAIL"; exit 1; fi; \
	echo "mutant cases: PASS, every mutant caught"

# The shipped top with the ECO: control outputs known, and idle DMA data zero
four-state-eco:
	FOUR_STATE_WORK=$(BUILD)/four_state_eco tools/four_state.sh eco/rtl.patch +zero_idle_data

# Release 1.1's RTL holds the last word, so the same check must fail on it
four-state-eco-bad:
	@if FOUR_STATE_WORK=$(BUILD)/four_state_eco_bad tools/four_state.sh "" +zero_idle_data > $(BUILD)/four_state_eco_bad.log 2>&1; then \
		echo "four state: the zero check passed on release 1.1's RTL"; exit 1; fi
	@grep -q "dma_n_data not zero" $(BUILD)/four_state_eco_bad.log || { tail -5 $(BUILD)/four_state_eco_bad.log; echo "four state: release 1.1's RTL failed for another reason"; exit 1; }
	@echo "four state: release 1.1's RTL failed the zero check, as it must"

# SRAM accesses of port 0 in the workload run that gives sign-off's power
POWER_COUNTS_REPORT ?= $(wildcard $(BUILD)/signoff/acl_port/report.json)

power-counts:
	tools/count_accesses.sh $(if $(POWER_COUNTS_REPORT),--report $(POWER_COUNTS_REPORT))

# An SRAM clock gate whose enable is unknown when idle must fail the same check
four-state-gate-bad:
	@if FOUR_STATE_WORK=$(BUILD)/four_state_gate_bad tools/four_state.sh tests/cases/four_state/sram_gate_enable_unknown.patch > $(BUILD)/four_state_gate_bad.log 2>&1; then \
		echo "four state: the check passed on an unknown SRAM clock gate enable"; exit 1; fi
	@grep -q "SRAM clock gate unknown" $(BUILD)/four_state_gate_bad.log || { tail -5 $(BUILD)/four_state_gate_bad.log; echo "four state: the bad gate case failed for another reason"; exit 1; }
	@echo "four state: the unknown SRAM clock gate enable failed the check, as it must"
