# ==========================================================================
# Makefile : build, test and sign-off of Terebellum-FBWC
# ==========================================================================

SHELL     := /bin/bash
BUILD_DIR ?= build
SIGNOFF   ?= signoff
JOBS      ?= 4
TEST_JOBS ?= 8

include flow/hash.mk
include flow/synth/Makefile.inc
include flow/Makefile.inc
include flow/eco.mk
include flow/handoff.mk
include tb/probes.mk
include tb/faults.mk
include scripts/scan_shift.mk
include scripts/reset_x.mk
include scripts/flat_timing.mk
include scripts/layout_targets.mk

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

# RTL checks of the sign-off command: lock, design.json, every bench run,
# the mutants and coverage
test:
	$(SIGNOFF) run signoff/fbwc_top.toml --only lock,design,bench,mutants,coverage -j $(TEST_JOBS) --out $(BUILD_DIR)/signoff/test

mutants:
	$(SIGNOFF) run signoff/fbwc_top.toml --only mutants -j $(JOBS) --out $(BUILD_DIR)/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/fbwc_top.toml --only coverage -j $(JOBS) --out $(BUILD_DIR)/signoff/coverage

# Murphi models, outside CI
model:
	$(MAKE) -C model model

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Each level from a clean checkout to GDS, then the sign-off command, the
# partitions first since the top's levels check reads their runs. The
# project's own scripts follow, and every step runs even after a failure.
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(JOBS) --out $(BUILD_DIR)/signoff/$(1)

signoff-fbwc_slice: final-fbwc_slice abstract-fbwc_slice
	$(call signoff_level,fbwc_slice)

signoff-fbwc_ingress: final-fbwc_ingress abstract-fbwc_ingress
	$(call signoff_level,fbwc_ingress)

signoff-fbwc_top: final-fbwc_top
	$(call signoff_level,fbwc_top)

signoff_scripts: scan_shift reset_x flat_timing layout_targets

# Revisions: the changed partition, then the top with the revision's
# partitions. The top runs even when the partition fails, since its own
# checks stand apart from the levels check.
signoff_revision = status=0; \
	$(call signoff_level,$(rev_$(1)_LEVEL)_$(1)) || status=1; \
	$(call signoff_level,fbwc_top_$(1)) || status=1; \
	exit $$status

signoff-rev_b: revision-b
	$(call signoff_revision,b)

signoff-rev_c: revision-c
	$(call signoff_revision,c)

signoff:
	status=0; \
	for target in signoff-fbwc_slice signoff-fbwc_ingress signoff-fbwc_top signoff_scripts \
	    signoff-rev_b signoff-rev_c eco_count-b eco_count-c scan_shift-rev_b scan_shift-rev_c; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

.PHONY: signoff signoff_scripts signoff-fbwc_slice signoff-fbwc_ingress signoff-fbwc_top signoff-rev_b signoff-rev_c

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# floorplan and scan targets held on the globally placed slice
check_global-fbwc_slice: $(BUILD_DIR)/fbwc_slice/3_1_global.odb
	LEVEL=fbwc_slice INPUT_DB=$< openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl

ci: test early global_place-fbwc_slice check_global-fbwc_slice

.PHONY: test mutants coverage model ci check_global-fbwc_slice
