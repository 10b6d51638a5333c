# Partition budget constraints from the top's context

# Name the runs whose layouts the flat sessions read
BUDGET_TOP_RUN ?= e3
BUDGET_PARTITION_RUN ?= r16
BUDGET_SDC := constraints/budgets/acl_port.sdc

.PHONY: budget-sdc

# Write the budget SDC from the flat sessions and the partition's sign-off
budget-sdc: $(CHECKS)/flat/sessions.txt
	python3 -B scripts/budgets/write_budget_sdc.py --flat $(CHECKS)/flat \
		--modes "func=constraints/acl_port.func.sdc shift=constraints/acl_port.shift.sdc" \
		--partition-report $(CHECKS_PORT_RUN)/report.json \
		--partition-limits signoff/acl_port.limits.toml --top-limits signoff/groningen_acl.limits.toml \
		--top-run $(BUDGET_TOP_RUN) --partition-run $(BUDGET_PARTITION_RUN) --out $(BUDGET_SDC)

# Budget read-back on the routed partition
# Each mode is timed in a session of its own, setup at SS and hold at SS and
# FF, on the partition's final layout and extracted wires. Set
# BUDGET_READBACK_SDC to constraints/acl_port.MODE.sdc to time the partition's
# own constraints the same way.
BUDGET_CHECK := $(BUILD)/budget_check
BUDGET_READBACK_SDC ?= $(BUDGET_SDC)
BUDGET_READBACK_OUT ?= $(BUDGET_CHECK)/readback
BUDGET_READBACK_THREADS ?= 4

# Groups that no path reaches
# scan_en holds the scan outputs low in the functional mode.
BUDGET_UNTIMED := func:scan_out

BUDGET_READBACK_INPUTS = DESIGN_DB=$(PORT_RESULTS)/6_final.odb SPEF=$(PORT_FINAL)/acl_port.spef \
	DERATE_SDC=constraints/acl_port.derate.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 UNTIMED="$(BUDGET_UNTIMED)"

# One mode: $(call budget_session,MODE,SDC,OUT_DIR)
budget_session = rm -rf $(3) && mkdir -p $(3) && env $(BUDGET_READBACK_INPUTS) MODE=$(1) SDC=$(2) OUT_DIR=$(3) \
	$(LAYOUT) -threads $(BUDGET_READBACK_THREADS) -exit scripts/budgets/readback.tcl > $(3)/session.log 2>&1

# Read-back of one mode, which must pass: $(call budget_readback,MODE)
define budget_readback
	@echo "budget-readback: $(1) mode, session log in $(BUDGET_READBACK_OUT)/$(1)/session.log"
	@$(call budget_session,$(1),$(subst MODE,$(1),$(BUDGET_READBACK_SDC)),$(BUDGET_READBACK_OUT)/$(1)); status=$$?; \
		grep '^budget-readback:' $(BUDGET_READBACK_OUT)/$(1)/session.log || tail -20 $(BUDGET_READBACK_OUT)/$(1)/session.log; \
		test $$status -eq 0 && grep -q '^budget-readback: $(1) PASS' $(BUDGET_READBACK_OUT)/$(1)/session.log
endef

# Bad case, which must fail and say PHRASE: $(call budget_readback_bad,CASE,PHRASE)
# The case's sed script turns the budget file into the bad copy.
define budget_readback_bad
	@echo "budget-readback-bad: $(1), expected to fail"
	@mkdir -p $(BUDGET_CHECK)/bad
	@sed -f tests/cases/$(1)/edit.sed $(BUDGET_SDC) > $(BUDGET_CHECK)/bad/$(1).sdc
	@! cmp -s $(BUDGET_CHECK)/bad/$(1).sdc $(BUDGET_SDC) || { echo "budget-readback-bad: $(1) changes nothing"; exit 1; }
	@if $(call budget_session,func,$(BUDGET_CHECK)/bad/$(1).sdc,$(BUDGET_CHECK)/bad/$(1)); then \
		grep '^budget-readback:' $(BUDGET_CHECK)/bad/$(1)/session.log; echo "budget-readback-bad: $(1) passed"; exit 1; fi
	@grep '^budget-readback: FAIL' $(BUDGET_CHECK)/bad/$(1)/session.log | tee $(BUDGET_CHECK)/bad/$(1)/faults.txt
	@grep -qF "$(2)" $(BUDGET_CHECK)/bad/$(1)/faults.txt \
		|| { echo "budget-readback-bad: $(1) failed for another reason"; exit 1; }
	@echo "budget-readback-bad: $(1) failed, as it must"
endef

.PHONY: budget-readback budget-readback-bad

# Both modes of the budget file on the partition
budget-readback:
	$(call budget_readback,func)
	$(call budget_readback,shift)
	@echo "budget-readback: PASS in func and shift modes"

# The read-back on two bad copies of the budget file, each of which must fail
budget-readback-bad:
	$(call budget_readback_bad,budget_readback_tight,func desc_data: setup SS slack -)
	$(call budget_readback_bad,budget_readback_unmatched,port 'res_rdy' not found)
