# ==========================================================================
# reset_x.mk : gate-level reset X check of fbwc_top
# ==========================================================================
#
#   make reset_x                final netlists of every level
#   make reset_x-rtl            RTL variant
#   make reset_x-selftest       short ring reset and a cut flop reset must fail
#   make reset_x-placed         netlists written from the placed databases
#
# Netlists are set with RESET_X_TOP, RESET_X_INGRESS and RESET_X_SLICE, for
# example to the files written by reset_x-placed.

BUILD_DIR       ?= build
RESET_X_OUT     ?= $(BUILD_DIR)/reset_x
RESET_X_TOP     ?= $(BUILD_DIR)/fbwc_top/6_final.v
RESET_X_INGRESS ?= $(BUILD_DIR)/fbwc_ingress/6_final.v
RESET_X_SLICE   ?= $(BUILD_DIR)/fbwc_slice/6_final.v
RESET_X_NETLISTS = --top $(RESET_X_TOP) --ingress $(RESET_X_INGRESS) --slice $(RESET_X_SLICE)

# --------------------------------------------------------------------------
# Check and self-test
# --------------------------------------------------------------------------

reset_x:
	scripts/reset_x/run.sh --out $(RESET_X_OUT)/gate $(RESET_X_NETLISTS)

reset_x-rtl:
	scripts/reset_x/run.sh --rtl --out $(RESET_X_OUT)/rtl

reset_x-selftest:
	scripts/reset_x/selftest.sh --out $(RESET_X_OUT)/selftest $(RESET_X_NETLISTS)

# --------------------------------------------------------------------------
# Netlists of the placed databases
# --------------------------------------------------------------------------

RESET_X_PLACED_INGRESS ?= $(BUILD_DIR)/fbwc_ingress
RESET_X_PLACED_SLICE   ?= $(BUILD_DIR)/fbwc_slice
RESET_X_PLACED_TOP     ?= $(BUILD_DIR)/fbwc_top

reset_x-placed:
	mkdir -p $(RESET_X_OUT)/placed
	LEVEL=fbwc_ingress INPUT_DB=$(RESET_X_PLACED_INGRESS)/3_place.odb OUTPUT=$(RESET_X_OUT)/placed/fbwc_ingress.v \
	  openroad -threads 1 -no_init -exit scripts/write_netlist.tcl
	LEVEL=fbwc_slice INPUT_DB=$(RESET_X_PLACED_SLICE)/3_place.odb OUTPUT=$(RESET_X_OUT)/placed/fbwc_slice.v \
	  openroad -threads 1 -no_init -exit scripts/write_netlist.tcl
	LEVEL=fbwc_top INPUT_DB=$(RESET_X_PLACED_TOP)/3_place.odb OUTPUT=$(RESET_X_OUT)/placed/fbwc_top.v \
	  INGRESS_DIR=$(RESET_X_PLACED_INGRESS) SLICE_DIR=$(RESET_X_PLACED_SLICE) \
	  openroad -threads 1 -no_init -exit scripts/write_netlist.tcl

.PHONY: reset_x reset_x-rtl reset_x-selftest reset_x-placed
