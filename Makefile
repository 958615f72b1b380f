# ==========================================================================
# Makefile : build, test and sign-off of Terebellum-FBWC
# ==========================================================================

SHELL     := /bin/bash
BUILD_DIR ?= build
SIGNOFF   ?= signoff
JOBS      ?= 4

include flow/synth/Makefile.inc
include flow/Makefile.inc

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

# RTL checks of the sign-off command: lock, design.json and every bench run
test:
	$(SIGNOFF) run signoff/fbwc_top.toml --only lock,design,bench -j $(JOBS) --out $(BUILD_DIR)/signoff/test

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

ci: test early global_place-fbwc_slice
	LEVEL=fbwc_slice INPUT_DB=$(BUILD_DIR)/fbwc_slice/3_1_global.odb \
	  openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl

.PHONY: test mutants coverage model ci
