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
