# Partition budget constraints from the top's context

# Name the runs whose layouts the flat sessions read
BUDGET_TOP_RUN ?= t19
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
