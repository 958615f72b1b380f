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

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

# RTL checks of the sign-off command: lock, design.json, every bench run and
# the mutants
test:
	$(SIGNOFF) run signoff/fbwc_top.toml --only lock,design,bench,mutants -j $(TEST_JOBS) --out $(BUILD_DIR)/signoff/test

mutants:
	$(SIGNOFF) run signoff/fbwc_top.toml --only mutants -j $(JOBS) --out $(BUILD_DIR)/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/fbwc_top.toml --only coverage -j $(JOBS) --out $(BUILD_DIR)/signoff/coverage

# Murphi models, outside CI
model:
	$(MAKE) -C model model

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# floorplan and scan targets held on the globally placed slice
check_global-fbwc_slice: $(BUILD_DIR)/fbwc_slice/3_1_global.odb
	LEVEL=fbwc_slice INPUT_DB=$< openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl

ci: test early global_place-fbwc_slice check_global-fbwc_slice

.PHONY: test mutants coverage model ci check_global-fbwc_slice
