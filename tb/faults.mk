# ==========================================================================
# faults.mk : bench runs on RTL with a known reset fault
# ==========================================================================
# Each patch in tb/faults leaves one register out of the core reset. The
# bench is built on a patched copy of the RTL and run test=resets must fail
# on it, while the same build of the unpatched RTL passes.
#
#   make bench_faults

FAULT_DIR     ?= $(BUILD_DIR)/bench_faults
FAULT_PATCHES := $(sort $(wildcard tb/faults/*.patch))
FAULT_NAMES   := $(basename $(notdir $(FAULT_PATCHES)))
FAULT_RUN     := +test=resets +seed=1 +period_ns=1
FAULT_TB      := model/fbwc_ref.sv tb/fbwc_tb_pkg.sv tb/fbwc_tb_quad_source.sv tb/fbwc_tb_axi_subordinate.sv \
	tb/fbwc_tb_ring_master.sv tb/fbwc_tb_scoreboard.sv tb/fbwc_tb_protocol_checker.sv tb/fbwc_tb.sv

# --------------------------------------------------------------------------
# Patched trees and benches
# --------------------------------------------------------------------------

# The benches are built and run again on every call, since their inputs
# are whole trees.
$(addprefix $(FAULT_DIR)/,$(addsuffix /bench.log,none $(FAULT_NAMES))): $(FAULT_DIR)/%/bench.log: FORCE
	rm -rf $(FAULT_DIR)/$* && mkdir -p $(FAULT_DIR)/$*/src
	cp -r rtl tb model $(FAULT_DIR)/$*/src/
	$(if $(filter none,$*),,patch -s -p1 -d $(FAULT_DIR)/$*/src < tb/faults/$*.patch)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module fbwc_tb -j 4 --Mdir $(FAULT_DIR)/$*/obj -o bench \
	  $(FAULT_DIR)/$*/src/rtl/*.v $(FAULT_DIR)/$*/src/rtl/macros/*.v $(addprefix $(FAULT_DIR)/$*/src/,$(FAULT_TB)) \
	  > $(FAULT_DIR)/$*/build.log 2>&1 || { tail -n 5 $(FAULT_DIR)/$*/build.log; exit 1; }
	timeout 600 $(FAULT_DIR)/$*/obj/bench $(FAULT_RUN) > $@ 2>&1; echo "exit $$?" >> $@

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

# A fault is caught when its run prints BENCH FAIL or no BENCH PASS, the
# watchdog and a crash included.
bench_faults: $(addprefix $(FAULT_DIR)/,$(addsuffix /bench.log,none $(FAULT_NAMES)))
	@status=0; \
	[ -n "$(FAULT_NAMES)" ] || { echo "FAIL  no fault patches in tb/faults"; status=1; }; \
	log=$(FAULT_DIR)/none/bench.log; \
	if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASS  unpatched RTL"; \
	else echo "FAIL  unpatched RTL ($$log)"; status=1; fi; \
	for name in $(FAULT_NAMES); do \
	  log=$(FAULT_DIR)/$$name/bench.log; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "FAIL  $$name not caught ($$log)"; status=1; \
	  else echo "PASS  $$name caught: $$(grep -m 1 -E '^ERROR|BENCH FAIL|watchdog' $$log | cut -c 1-120)"; fi; \
	done; \
	exit $$status

.PHONY: bench_faults FORCE

FORCE:
