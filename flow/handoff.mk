# ==========================================================================
# handoff.mk : views for chip integration by revision
# ==========================================================================
# Included from the top Makefile after flow/Makefile.inc.
#
#   make handoff                   every revision in HANDOFF_REVISIONS
#   make handoff-REVISION          HANDOFF_DIR/REVISION/ and its MANIFEST
#
# Views that the flow writes beside each database (GDS, netlist, SPEF,
# partition Liberty) are copied. The top's LEF, Liberty, SDC and pin order
# are written here from its database.

HANDOFF_DIR       ?= $(BUILD_DIR)/handoff
HANDOFF_REVISIONS ?= a b c
HANDOFF_STAGE     ?= 6_final
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_LEVELS    := fbwc_top fbwc_ingress fbwc_slice

# --------------------------------------------------------------------------
# Revisions
# --------------------------------------------------------------------------
# Folders of each revision's final databases. Revision a is the base
# build. Revision b changes the ingress (urgent grant), and c the slice as
# well (early eviction), as flow/eco.mk builds them. Each has its own top.
handoff_a_fbwc_top_DIR     ?= $(fbwc_top_OUT)
handoff_a_fbwc_ingress_DIR ?= $(fbwc_ingress_OUT)
handoff_a_fbwc_slice_DIR   ?= $(fbwc_slice_OUT)

$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval handoff_$(revision)_$(level)_DIR ?= $(rev_$(revision)_$(level)_DIR))))

# Database stage of each level, the same name for its .v and SPEF
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval handoff_$(revision)_$(level)_STAGE ?= $(HANDOFF_STAGE))))

handoff_spef_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

handoff_run = LEVEL=fbwc_top INPUT_DB=$(2) OUTPUT_DIR=$(3) $(4) \
	INGRESS_DIR=$(handoff_$(1)_fbwc_ingress_DIR) SLICE_DIR=$(handoff_$(1)_fbwc_slice_DIR) \
	$(OPENROAD) -threads $(PNR_THREADS) -no_init -exit -log $(5).log

define handoff_revision
handoff_$(1)_OUT    := $(HANDOFF_DIR)/$(1)
handoff_$(1)_TOP_DB := $$(handoff_$(1)_fbwc_top_DIR)/$$(handoff_$(1)_fbwc_top_STAGE).odb
handoff_$(1)_VIEWS  := \
  $$(addprefix $$(handoff_$(1)_OUT)/,fbwc_top.gds fbwc_top.lef fbwc_top.pins pin_order.rst \
    $$(foreach level,$(HANDOFF_LEVELS),$$(level).v \
      $$(foreach corner,$(HANDOFF_CORNERS),$$(level)_$$(corner).lib $$(level)_$$(corner).spef)) \
    $$(foreach mode,$(HANDOFF_MODES),fbwc_top_$$(mode).sdc))
# The top reads its partitions' LEF and Liberty from the revision's folders.
handoff_$(1)_PARTITION_VIEWS := $$(foreach level,fbwc_ingress fbwc_slice,$$(handoff_$(1)_$$(level)_DIR)/$$(level).lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$$(handoff_$(1)_$$(level)_DIR)/$$(level)_$$(corner).lib))
handoff_$(1)_SCRIPTS := $$(call hashed,flow/pnr/abstract.tcl $(PNR_OPEN) flow/fbwc_top/setup.tcl)

# Top views
$$(handoff_$(1)_OUT)/fbwc_top.lef: $$(handoff_$(1)_TOP_DB) $$(handoff_$(1)_PARTITION_VIEWS) $$(handoff_$(1)_SCRIPTS) \
    $$(call hashed,$(fbwc_top_SDC))
	mkdir -p $$(@D)
	$$(call handoff_run,$(1),$$<,$$(@D),VIEW=lef SDC=$(fbwc_top_SDC),$$(basename $$@)_lef) flow/pnr/abstract.tcl

$$(handoff_$(1)_OUT)/fbwc_top_%.lib: $$(handoff_$(1)_TOP_DB) $$(handoff_$(1)_PARTITION_VIEWS) $$(handoff_$(1)_SCRIPTS) \
    $$(call hashed,$(fbwc_top_SDC))
	mkdir -p $$(@D)
	$$(call handoff_run,$(1),$$<,$$(@D),VIEW=$$* TIMING_MODEL_VIEW=1 SDC=$(fbwc_top_SDC),$$(basename $$@)) \
	  flow/pnr/abstract.tcl

$$(handoff_$(1)_OUT)/fbwc_top_%.sdc: $$(handoff_$(1)_TOP_DB) $$(handoff_$(1)_PARTITION_VIEWS) $$(handoff_$(1)_SCRIPTS) \
    $$(call hashed,constraints/fbwc_top_func.sdc constraints/fbwc_top_shift.sdc)
	mkdir -p $$(@D)
	$$(call handoff_run,$(1),$$<,$$(@D),VIEW=sdc SDC=constraints/fbwc_top_$$*.sdc,$$(basename $$@)_sdc) \
	  flow/pnr/abstract.tcl

# The pin table in the integration notes must match the layout.
$$(handoff_$(1)_OUT)/fbwc_top.pins $$(handoff_$(1)_OUT)/pin_order.rst &: $$(handoff_$(1)_TOP_DB) \
    $$(call hashed,scripts/pin_order.tcl doc/integration.rst)
	mkdir -p $$(@D)
	INPUT_DB=$$< OUTPUT=$$(@D)/fbwc_top.pins TABLE=$$(@D)/pin_order.rst DOC=doc/integration.rst \
	  $(OPENROAD) -threads 1 -no_init -exit -log $$(@D)/pin_order.log scripts/pin_order.tcl

# Views written beside each database
$$(handoff_$(1)_OUT)/fbwc_top.gds: $$(handoff_$(1)_fbwc_top_DIR)/fbwc_top.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach level,$(HANDOFF_LEVELS),
$$(handoff_$(1)_OUT)/$(level).v: $$(handoff_$(1)_$(level)_DIR)/$$(handoff_$(1)_$(level)_STAGE).odb
	mkdir -p $$(@D)
	cp $$(basename $$<).v $$@

$$(handoff_$(1)_OUT)/$(level)_%.spef: $$(handoff_$(1)_$(level)_DIR)/$$(handoff_$(1)_$(level)_STAGE).odb
	mkdir -p $$(@D)
	cp -L $$(basename $$<)_$$(call handoff_spef_corner,$$*).spef $$@
)

$(foreach level,fbwc_ingress fbwc_slice,
$$(handoff_$(1)_OUT)/$(level)_%.lib: $$(handoff_$(1)_$(level)_DIR)/$(level)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@
)

# Every view non-empty, with its checksum
$$(handoff_$(1)_OUT)/MANIFEST: $$(handoff_$(1)_VIEWS)
	{ echo "# revision $(1), generated by make handoff (flow/handoff.mk)"; \
	  echo "# fbwc_top     $$(handoff_$(1)_fbwc_top_DIR)/$$(handoff_$(1)_fbwc_top_STAGE).odb"; \
	  echo "# fbwc_ingress $$(handoff_$(1)_fbwc_ingress_DIR)/$$(handoff_$(1)_fbwc_ingress_STAGE).odb"; \
	  echo "# fbwc_slice   $$(handoff_$(1)_fbwc_slice_DIR)/$$(handoff_$(1)_fbwc_slice_STAGE).odb"; \
	  echo "# md5sum, bytes, file"; } > $$@.tmp
	status=0; \
	for file in $$(notdir $$^); do \
	  if [ ! -s $$(@D)/$$$$file ]; then echo "handoff: $$(@D)/$$$$file is missing or empty"; status=1; continue; fi; \
	  printf "%s %12d %s\n" $$$$(md5sum < $$(@D)/$$$$file | cut -d' ' -f1) $$$$(stat -c %s $$(@D)/$$$$file) $$$$file >> $$@.tmp; \
	done; \
	[ $$$$status -eq 0 ] && mv $$@.tmp $$@

handoff-$(1): $$(handoff_$(1)_OUT)/MANIFEST

.PHONY: handoff-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

.PHONY: handoff
