# ===========================================================================
# Makefile : build and check the Murphi models
# ===========================================================================

BUILD      ?= ../build/model
RUMUR      ?= rumur
CFLAGS     ?= -std=c11 -O2 -mcx16
THREADS    ?= 4
TIME_LIMIT ?= 300

MODELS     := fbwc_messages fbwc_slice_pipeline

.PHONY: model clean
.SECONDARY:

# A verifier exits non-zero on a failed property, a deadlock or a cover
# that was never reached; a run past TIME_LIMIT seconds fails as well.
model: $(MODELS:%=$(BUILD)/%)
	@set -e; for name in $(MODELS); do \
	  echo "$$name"; \
	  start=$$(date +%s); \
	  if ! timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    grep -v '^	 thread' $(BUILD)/$$name.log | head -60; \
	    echo "$$name: FAILED (log in $(BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -E '^	[0-9]+ states, ' $(BUILD)/$$name.log; \
	  echo "  $$(( $$(date +%s) - start )) s wall"; \
	done

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
