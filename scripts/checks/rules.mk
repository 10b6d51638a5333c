# Project checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
CHECKS_JOBS ?= 4
CHECKS_TIMEOUT ?= 1800
CHECKS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Final netlists and parasitics, from a whole or timing sign-off run where one exists
CHECKS_PORT_RUN ?= $(BUILD)/signoff/acl_port
CHECKS_TOP_RUN ?= $(BUILD)/signoff/groningen_acl
CHECKS_PORT_NETLIST ?= $(firstword $(wildcard $(CHECKS_PORT_RUN)/layout/final.v) $(BUILD)/acl_port/final/acl_port.v)
CHECKS_TOP_NETLIST ?= $(firstword $(wildcard $(CHECKS_TOP_RUN)/layout/final.v) $(BUILD)/groningen_acl/final/groningen_acl.v)
CHECKS_PORT_SPEF ?= $(if $(wildcard $(CHECKS_PORT_RUN)/parasitics/SS.spef),$(CHECKS_PORT_RUN)/parasitics/CORNER.spef,$(BUILD)/acl_port/final/acl_port.spef)
CHECKS_TOP_SPEF ?= $(if $(wildcard $(CHECKS_TOP_RUN)/parasitics/SS.spef),$(CHECKS_TOP_RUN)/parasitics/CORNER.spef,$(BUILD)/groningen_acl/final/groningen_acl.spef)
CHECKS_MACROS := fakeram_256x64 fakeregfile_64x64 fakeram7_128x64
CHECKS_SESSIONS := func:SS func:TT func:FF shift:SS shift:FF
CHECKS_FLAT_INPUTS := $(wildcard $(CHECKS_PORT_NETLIST) $(CHECKS_TOP_NETLIST) $(subst CORNER,*,$(CHECKS_PORT_SPEF) $(CHECKS_TOP_SPEF)))

.PHONY: checks checks-bad check-flat check-clocks check-budgets check-slvt check-dont-use check-ir check-top-ir check-top-ir-bad check-utilization

# Every check; run with -k to see them all
checks: check-flat check-clocks check-budgets check-slvt check-dont-use check-ir check-top-ir check-utilization

# Flat sessions, one a mode and corner
$(CHECKS)/flat/sessions.txt: $(CHECKS_FLAT_INPUTS) $(wildcard constraints/groningen_acl.*.sdc) \
		scripts/checks/flat_session.tcl scripts/checks/flat_run.py
	python3 -B scripts/checks/flat_run.py --out $(CHECKS)/flat --sessions "$(CHECKS_SESSIONS)" \
		--top groningen_acl --partition acl_port --instances "u_port0 u_port1 u_port2 u_port3" \
		--top-netlist $(CHECKS_TOP_NETLIST) --partition-netlist $(CHECKS_PORT_NETLIST) \
		--top-spef $(CHECKS_TOP_SPEF) --partition-spef $(CHECKS_PORT_SPEF) --sdc constraints/groningen_acl.MODE.sdc \
		--macro-libs "$(foreach macro,$(CHECKS_MACROS),$(CHECKS_LIB_DIR)/$(macro).lib) views/acl_pll_corner.lib" \
		--typical-only "$(CHECKS_MACROS) acl_pll" --lib-dir $(CHECKS_LIB_DIR) --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT)

# Flat setup at SS, hold at SS and FF, both modes
check-flat: $(CHECKS)/flat/sessions.txt
	python3 -B scripts/checks/check_flat.py $(CHECKS)/flat --setup "func:SS shift:SS" --hold "func:SS func:FF shift:SS shift:FF"

# Core clock insertion from the PLL pin and skew across partitions
check-clocks: $(CHECKS)/flat/sessions.txt
	python3 -B scripts/checks/check_clocks.py $(CHECKS)/flat --sessions "func:SS func:TT func:FF" --insertion-ps 650 --skew-ps 120

# Partition port budgets against what the top leaves
check-budgets: $(CHECKS)/flat/sessions.txt
	python3 -B scripts/checks/check_budgets.py $(CHECKS)/flat --sdc constraints/acl_port.func.sdc --setup func:SS --hold "func:SS func:FF"

# SLVT share, four partitions and the top
check-slvt:
	python3 -B scripts/checks/check_slvt.py acl_port=$(CHECKS_PORT_NETLIST):4 groningen_acl=$(CHECKS_TOP_NETLIST):1 --limit-pct 32

# No cell of the flow's barred list in the final netlists
check-dont-use:
	python3 -B scripts/checks/check_dont_use.py acl_port=$(CHECKS_PORT_NETLIST) groningen_acl=$(CHECKS_TOP_NETLIST) --dont-use '$(DONT_USE)'

# Static IR drop of both levels added per rail
check-ir:
	python3 -B scripts/checks/check_ir.py acl_port=$(CHECKS_PORT_RUN) groningen_acl=$(CHECKS_TOP_RUN) \
		--rails "VDD VSS" --limit-pct 3.0 --pll-rail VDD_PLL --pll-level groningen_acl

# Top drop with each partition's current spread over its supply pins
# Sign-off's analysis feeds a hardened partition at the middle and the ends of
# each of its supply pins, so it stands in for the top's share and the sum.
CHECKS_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CHECKS_TOP_IR_ARGS = --layout $(LAYOUT) --db $(CHECKS_TOP_DB) --lib-dir $(CHECKS_LIB_DIR) \
	--macro-libs "$(BUILD)/acl_port/abstract/acl_port_tt.lib views/acl_pll_tt.lib" --macro-mw u_pll=2.8 \
	--nets "VDD VSS" --volts 0.7 --share-pct 2.0 --limit-pct 3.0
check-top-ir:
	python3 -B scripts/checks/check_top_ir.py $(CHECKS_TOP_IR_ARGS) --sources signoff/groningen_acl.power.toml \
		--top-power $(CHECKS_TOP_RUN)/power/instances.tsv --block "u_port?=$(CHECKS_PORT_RUN)/report.json" --out $(CHECKS)/top_ir

# The same on one bump a rail, which must fail
check-top-ir-bad:
	! python3 -B scripts/checks/check_top_ir.py $(CHECKS_TOP_IR_ARGS) --sources tests/cases/top_ir_one_bump/power.toml \
		--top-power tests/cases/top_ir_one_bump/instances.tsv --block "u_port?=tests/cases/top_ir_one_bump/acl_port.json" \
		--out $(CHECKS)/top_ir_bad > $(CHECKS)/top_ir_bad.log 2>&1
	grep -q "^check-top-ir: VDD: .* at the top, its share is 2%" $(CHECKS)/top_ir_bad.log
	@echo "check-top-ir-bad: the check failed on one bump a rail, as it must"

# Partition utilization, taken from the floorplan check of the placed partition
check-utilization:
	@mkdir -p $(CHECKS)
	-env CHECK_LEVEL=partition CHECK_DEF=$(BUILD)/acl_port/groute/acl_port.def CHECK_CONFIG=flow/acl_port/config.mk \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(IMAGE) -exit flow/check_floorplan.tcl > $(CHECKS)/floorplan_check.log 2>&1
	python3 -B scripts/checks/check_utilization.py $(CHECKS)/floorplan_check.log --target-pct 62 \
		--reports $(wildcard $(CHECKS_PORT_RUN)/report.json)

# The checks on bad inputs, each of which must fail
checks-bad:
	CHECKS_BUILD=$(CHECKS) DONT_USE='$(DONT_USE)' python3 -B scripts/checks/bad_cases.py

# Scan shift through every chain of the final netlists
.PHONY: scan-shift-acl_port scan-shift-groningen_acl scan-faults
scan-shift-acl_port:
	tests/scan/run_shift.sh acl_port $(BUILD)/acl_port/final/acl_port.v

scan-shift-groningen_acl:
	tests/scan/run_shift.sh groningen_acl $(BUILD)/groningen_acl/final/groningen_acl.v $(BUILD)/acl_port/final/acl_port.v

scan-faults:
	tests/scan/run_faults.sh acl_port $(BUILD)/acl_port/final/acl_port.v
