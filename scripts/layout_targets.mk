# ==========================================================================
# layout_targets.mk : plan targets on the final layout of each level
# ==========================================================================
# Included from the top Makefile after flow/Makefile.inc.

OPENROAD               ?= openroad
BUILD_DIR              ?= build
LAYOUT_TARGETS_DIR     ?= $(BUILD_DIR)/layout_targets
LAYOUT_TARGETS_STAGE   ?= 6_final
LAYOUT_TARGETS_NO_SPEF ?= 0
LAYOUT_TARGETS_LEVELS  := fbwc_slice fbwc_ingress fbwc_top

fbwc_top_OUT     ?= $(BUILD_DIR)/fbwc_top
fbwc_ingress_OUT ?= $(BUILD_DIR)/fbwc_ingress
fbwc_slice_OUT   ?= $(BUILD_DIR)/fbwc_slice

# The top reads the partitions' LEF and Liberty from these folders
LAYOUT_TARGETS_INGRESS_VIEWS ?= $(fbwc_ingress_OUT)
LAYOUT_TARGETS_SLICE_VIEWS   ?= $(fbwc_slice_OUT)

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------
# One openroad session per level on one thread; further environment
# settings follow in $(2).
layout_targets_run = LEVEL=$(1) INPUT_DB=$($(1)_OUT)/$(LAYOUT_TARGETS_STAGE).odb \
	SPEF=$($(1)_OUT)/$(LAYOUT_TARGETS_STAGE)_slow.spef SDC=constraints/$(1)_func.sdc \
	NO_SPEF=$(LAYOUT_TARGETS_NO_SPEF) PLACED_DB=$($(1)_OUT)/3_place.odb \
	INGRESS_DIR=$(LAYOUT_TARGETS_INGRESS_VIEWS) SLICE_DIR=$(LAYOUT_TARGETS_SLICE_VIEWS) $(2) \
	$(OPENROAD) -threads 1 -no_init -exit scripts/layout_targets.tcl

layout_targets_lines := '^(PASS|FAIL|NOTE|ERROR| {8})|^layout_targets:'

$(addprefix layout_targets-,$(LAYOUT_TARGETS_LEVELS)): layout_targets-%:
	mkdir -p $(LAYOUT_TARGETS_DIR)
	$(call layout_targets_run,$*) > $(LAYOUT_TARGETS_DIR)/$*.log 2>&1; status=$$?; \
	grep -E $(layout_targets_lines) $(LAYOUT_TARGETS_DIR)/$*.log; exit $$status

layout_targets: $(addprefix layout_targets-,$(LAYOUT_TARGETS_LEVELS))

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------
# The slice must fail without its SPEF, and with the insertion limit cut
# to 1 ps.
layout_targets_expect = $(call layout_targets_run,fbwc_slice,$(1)) > $(LAYOUT_TARGETS_DIR)/selftest.log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(2) ] && grep -q '$(3)' $(LAYOUT_TARGETS_DIR)/selftest.log; then \
	  echo "layout_targets-selftest: $(4) fails as expected (exit $$status)"; \
	  grep -E $(layout_targets_lines) $(LAYOUT_TARGETS_DIR)/selftest.log | grep -v '^PASS\|^NOTE'; \
	else \
	  echo "layout_targets-selftest: $(4) gave exit $$status, expected $(2) with '$(3)'"; \
	  tail -n 5 $(LAYOUT_TARGETS_DIR)/selftest.log; \
	  exit 1; \
	fi

layout_targets-selftest:
	mkdir -p $(LAYOUT_TARGETS_DIR)
	@$(call layout_targets_expect,NO_SPEF=0 SPEF=$(LAYOUT_TARGETS_DIR)/absent.spef,2,missing .*absent.spef,missing SPEF)
	@$(call layout_targets_expect,LIMIT_PARTITION_INSERTION_PS=1,1,FAIL  insertion,insertion limit of 1 ps)

.PHONY: layout_targets $(addprefix layout_targets-,$(LAYOUT_TARGETS_LEVELS)) layout_targets-selftest
