# ==========================================================================
# probes.mk : probe bench runs of each revision
# ==========================================================================
# The probe bench reads inside the design (tile storage writes, the tag
# stage, the allocator), which the sign-off command's benches may not, so
# it is built and run here on the RTL of revision a, b or c. A run passes
# when it prints BENCH PASS and no BENCH FAIL.
#
#   make probes-a, probes-b, probes-c

PROBE_DIR    ?= $(BUILD_DIR)/probes
PROBE_TB     := model/fbwc_ref.sv tb/fbwc_tb_pkg.sv tb/fbwc_tb_quad_source.sv tb/fbwc_tb_axi_subordinate.sv \
	tb/fbwc_tb_ring_master.sv tb/fbwc_tb_scoreboard.sv tb/fbwc_tb_protocol_checker.sv tb/fbwc_tb_probes.sv tb/fbwc_tb.sv
probe_tree    = $(if $(filter a,$(1)),.,$(BUILD_DIR)/rev_$(1)/src)
probe_runs    = +test=latency,+seed=1 +test=workload +test=resident,+shared=1,+seed=3 \
	$(if $(filter a,$(1)),,+test=urgent,+seed=1 +test=urgent,+seed=2)

$(addprefix probes-,a b c): probes-%:
	$(if $(filter a,$*),,$(MAKE) --no-print-directory eco_src-$*)
	rm -rf $(PROBE_DIR)/$* && mkdir -p $(PROBE_DIR)/$*
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFBWC_TB_PROBES --top-module fbwc_tb -j 4 \
	  --Mdir $(PROBE_DIR)/$*/obj -o bench $(call probe_tree,$*)/rtl/*.v rtl/macros/*.v \
	  $(addprefix $(call probe_tree,$*)/,$(PROBE_TB)) > $(PROBE_DIR)/$*/build.log 2>&1 \
	  || { tail -n 5 $(PROBE_DIR)/$*/build.log; exit 1; }
	status=0; \
	for run in $(call probe_runs,$*); do \
	  log=$(PROBE_DIR)/$*/$$(echo $$run | tr -d '+' | tr ',' '_').log; \
	  $(PROBE_DIR)/$*/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=1 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$run"; else echo "FAIL  $$run ($$log)"; status=1; fi; \
	  grep '^FIGURE' $$log | grep -v '^FIGURE cycles ' | sed 's/^/      /'; \
	done; \
	exit $$status

.PHONY: $(addprefix probes-,a b c)
