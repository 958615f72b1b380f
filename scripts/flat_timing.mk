# ==========================================================================
# flat_timing.mk : flat timing of the block through its partitions
# ==========================================================================
# Included from the top Makefile after flow/Makefile.inc.

STA                 ?= sta
OPENROAD            ?= openroad
BUILD_DIR           ?= build
FLAT_TIMING_DIR     ?= $(BUILD_DIR)/flat_timing
FLAT_TIMING_STAGE   ?= 6_final
FLAT_TIMING_NO_SPEF ?= 0
FLAT_TIMING_JOBS    ?= 2

fbwc_top_OUT     ?= $(BUILD_DIR)/fbwc_top
fbwc_ingress_OUT ?= $(BUILD_DIR)/fbwc_ingress
fbwc_slice_OUT   ?= $(BUILD_DIR)/fbwc_slice
FLAT_TIMING_TOP_DIR     ?= $(fbwc_top_OUT)
FLAT_TIMING_INGRESS_DIR ?= $(fbwc_ingress_OUT)
FLAT_TIMING_SLICE_DIR   ?= $(fbwc_slice_OUT)

FLAT_TIMING_SESSIONS := func-slow func-fast shift-slow shift-fast

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
# One sta session per mode and corner, each on one thread. A session is
# named MODE-CORNER; further environment settings follow in $(2).
flat_timing_session = MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) \
	STAGE=$(FLAT_TIMING_STAGE) NO_SPEF=$(FLAT_TIMING_NO_SPEF) \
	TOP_DIR=$(FLAT_TIMING_TOP_DIR) INGRESS_DIR=$(FLAT_TIMING_INGRESS_DIR) SLICE_DIR=$(FLAT_TIMING_SLICE_DIR) \
	OUTPUT_DIR=$(FLAT_TIMING_DIR)/$(1) $(2) \
	$(STA) -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl

flat_timing:
	rm -f $(addsuffix /summary.txt,$(addprefix $(FLAT_TIMING_DIR)/,$(FLAT_TIMING_SESSIONS)))
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(FLAT_TIMING_JOBS) $(addprefix flat_timing-,$(FLAT_TIMING_SESSIONS)) || status=1; \
	cat $(addsuffix /summary.txt,$(addprefix $(FLAT_TIMING_DIR)/,$(FLAT_TIMING_SESSIONS))); \
	exit $$status

$(addprefix flat_timing-,$(FLAT_TIMING_SESSIONS)): flat_timing-%:
	mkdir -p $(FLAT_TIMING_DIR)/$*
	$(call flat_timing_session,$*) > $(FLAT_TIMING_DIR)/$*/flat_timing.log 2>&1 \
	  || { tail -n 3 $(FLAT_TIMING_DIR)/$*/flat_timing.log; exit 1; }

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------
# Each case must fail, and for its own reason: the SPEF left out, a
# partition netlist swapped for the other, and the skew limit cut to 1 ps.
FLAT_TIMING_TEST_DIR := $(FLAT_TIMING_DIR)/selftest

flat_timing_expect = $(call flat_timing_session,$(1),$(2)) > $(FLAT_TIMING_DIR)/$(1)/flat_timing.log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(3) ] && grep -q '$(4)' $(FLAT_TIMING_DIR)/$(1)/flat_timing.log; then \
	  echo "flat_timing-selftest: $(5) fails as expected (exit $$status)"; \
	  grep -m 3 '$(4)' $(FLAT_TIMING_DIR)/$(1)/flat_timing.log; \
	else \
	  echo "flat_timing-selftest: $(5) gave exit $$status, expected $(3) with '$(4)'"; \
	  tail -n 5 $(FLAT_TIMING_DIR)/$(1)/flat_timing.log; \
	  exit 1; \
	fi

flat_timing-selftest:
	rm -rf $(FLAT_TIMING_TEST_DIR)
	mkdir -p $(FLAT_TIMING_TEST_DIR)/fbwc_top $(FLAT_TIMING_TEST_DIR)/fbwc_slice
	ln -s $(abspath $(FLAT_TIMING_TOP_DIR))/$(FLAT_TIMING_STAGE).v $(FLAT_TIMING_TEST_DIR)/fbwc_top/
	ln -s $(abspath $(FLAT_TIMING_INGRESS_DIR))/$(FLAT_TIMING_STAGE).v \
	  $(FLAT_TIMING_TEST_DIR)/fbwc_slice/$(FLAT_TIMING_STAGE).v
	for spef in $(abspath $(FLAT_TIMING_SLICE_DIR))/$(FLAT_TIMING_STAGE)_*.spef; do \
	  if [ -e $$spef ]; then ln -s $$spef $(FLAT_TIMING_TEST_DIR)/fbwc_slice/; fi; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat_timing_selftest_run FLAT_TIMING_DIR=$(FLAT_TIMING_TEST_DIR)

flat_timing_selftest_run:
	mkdir -p $(FLAT_TIMING_DIR)/shift-fast $(FLAT_TIMING_DIR)/func-fast $(FLAT_TIMING_DIR)/func-slow
	@$(call flat_timing_expect,shift-fast,NO_SPEF=0 TOP_DIR=$(FLAT_TIMING_DIR)/fbwc_top,2,missing .*fbwc_top/$(FLAT_TIMING_STAGE)_fast.spef,missing SPEF)
	@$(call flat_timing_expect,func-fast,SLICE_DIR=$(FLAT_TIMING_DIR)/fbwc_slice,2,u_slice0 is not linked,swapped partition netlist)
	@$(call flat_timing_expect,func-slow,LIMIT_SKEW_PS=1,1,FAIL  skew,skew limit of 1 ps)

# --------------------------------------------------------------------------
# Placed levels
# --------------------------------------------------------------------------
# Until the levels are routed, their placed databases stand in: netlists
# and estimated SPEF are written to FLAT_TIMING_PLACED_DIR, and the run
# reads no parasitics. The views are written afresh on every run, since a
# dependency on the databases would let make rerun the flow.
FLAT_TIMING_PLACED_DIR ?= $(FLAT_TIMING_DIR)/placed_views
FLAT_TIMING_PLACED := FLAT_TIMING_STAGE=3_place FLAT_TIMING_NO_SPEF=1 \
	FLAT_TIMING_TOP_DIR=$(FLAT_TIMING_PLACED_DIR)/fbwc_top \
	FLAT_TIMING_INGRESS_DIR=$(FLAT_TIMING_PLACED_DIR)/fbwc_ingress \
	FLAT_TIMING_SLICE_DIR=$(FLAT_TIMING_PLACED_DIR)/fbwc_slice
FLAT_TIMING_PLACED_VIEWS := $(addprefix flat_timing-placed_views-,fbwc_top fbwc_ingress fbwc_slice)

$(FLAT_TIMING_PLACED_VIEWS): flat_timing-placed_views-%:
	mkdir -p $(FLAT_TIMING_PLACED_DIR)/$*
	LEVEL=$* INPUT_DB=$($*_OUT)/3_place.odb OUTPUT_DIR=$(FLAT_TIMING_PLACED_DIR)/$* \
	  $(OPENROAD) -threads 1 -no_init -exit scripts/flat_timing/placed_views.tcl \
	  > $(FLAT_TIMING_PLACED_DIR)/$*/placed_views.log 2>&1 \
	  || { tail -n 5 $(FLAT_TIMING_PLACED_DIR)/$*/placed_views.log; exit 1; }

flat_timing-placed: $(FLAT_TIMING_PLACED_VIEWS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat_timing $(FLAT_TIMING_PLACED)

flat_timing-placed-selftest: $(FLAT_TIMING_PLACED_VIEWS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat_timing-selftest $(FLAT_TIMING_PLACED)

.PHONY: flat_timing $(addprefix flat_timing-,$(FLAT_TIMING_SESSIONS)) flat_timing-selftest \
	flat_timing_selftest_run flat_timing-placed flat_timing-placed-selftest $(FLAT_TIMING_PLACED_VIEWS)
