# groningen-acl build

BUILD := build

include tools/flow.mk
include $(wildcard flow/*/rules.mk)
include tools/equiv.mk
include scripts/checks/rules.mk
include scripts/budgets/rules.mk
include tools/sim.mk
