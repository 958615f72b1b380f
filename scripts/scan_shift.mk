# ==========================================================================
# scan_shift.mk : scan shift simulation of the final netlists
# ==========================================================================
#   make scan_shift-LEVEL             one level, the top with its partitions
#   make scan_shift                   every level, in turn
#   make scan_shift-selftest          faults planted in a copy of the slice netlist
#   make scan_shift-placed_netlists   netlists of the placed databases
# A level's netlist (SCAN_NETLIST) and scan_chains.txt are read from
# LEVEL_OUT (default build/LEVEL), or from SCAN_INPUT_ROOT/LEVEL when set.

BUILD_DIR          ?= build
SCAN_SHIFT_LEVELS  := fbwc_slice fbwc_ingress fbwc_top
SCAN_NETLIST       ?= 6_final.v
SCAN_INPUT_ROOT    ?=
SCAN_SHIFT_WORK    ?= $(BUILD_DIR)/scan_shift
SCAN_SHIFT_JOBS    ?= 4
SCAN_SHIFT_SEED    ?= 1
SCAN_SHIFT         := python3 scripts/scan_shift/scan_shift.py

$(foreach level,$(SCAN_SHIFT_LEVELS),$(eval $(level)_OUT ?= $(BUILD_DIR)/$(level)))

scan_shift_input = $(if $(SCAN_INPUT_ROOT),$(SCAN_INPUT_ROOT)/$(1),$($(1)_OUT))
scan_shift_run = $(SCAN_SHIFT) $(1) $(foreach level,$(SCAN_SHIFT_LEVELS),--input $(level)=$(call scan_shift_input,$(level))) \
	--netlist $(SCAN_NETLIST) --work $(SCAN_SHIFT_WORK)/$(2) --jobs $(SCAN_SHIFT_JOBS) --seed $(SCAN_SHIFT_SEED) $(3)

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

$(foreach level,$(SCAN_SHIFT_LEVELS),$(eval scan_shift-$(level): ; $$(call scan_shift_run,$(level),$(level))))

# One level at a time to hold the thread count, and every level is run
# even after a failure.
scan_shift:
	status=0; \
	$(foreach level,$(SCAN_SHIFT_LEVELS),$(call scan_shift_run,$(level),$(level)) || status=1;) \
	exit $$status

# The planted faults must fail exactly chains 1 to 3, so this target passes
# only when the check catches them.
scan_shift-selftest:
	$(call scan_shift_run,fbwc_slice,selftest,--selftest)

# --------------------------------------------------------------------------
# Netlists of the placed databases
# --------------------------------------------------------------------------
# Written to SCAN_SHIFT_WORK/placed/LEVEL/3_place.v with scan_chains.txt, for
# a run before the final netlists exist:
#   make scan_shift SCAN_INPUT_ROOT=$(SCAN_SHIFT_WORK)/placed SCAN_NETLIST=3_place.v

define scan_shift_placed
scan_shift-placed-$(1):
	mkdir -p $(SCAN_SHIFT_WORK)/placed/$(1)
	LEVEL=$(1) INPUT_DB=$($(1)_OUT)/3_place.odb OUTPUT=$(SCAN_SHIFT_WORK)/placed/$(1)/3_place.v \
	  INGRESS_DIR=$(fbwc_ingress_OUT) SLICE_DIR=$(fbwc_slice_OUT) \
	  openroad -threads 1 -no_init -exit scripts/write_netlist.tcl
	cp $($(1)_OUT)/scan_chains.txt $(SCAN_SHIFT_WORK)/placed/$(1)/

.PHONY: scan_shift-placed-$(1)
endef

$(foreach level,$(SCAN_SHIFT_LEVELS),$(eval $(call scan_shift_placed,$(level))))

scan_shift-placed_netlists: $(foreach level,$(SCAN_SHIFT_LEVELS),scan_shift-placed-$(level))

.PHONY: scan_shift scan_shift-selftest scan_shift-placed_netlists $(foreach level,$(SCAN_SHIFT_LEVELS),scan_shift-$(level))
