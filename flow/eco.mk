# ==========================================================================
# eco.mk : functional ECO revisions on the routed levels
# ==========================================================================
# Included from the top Makefile after flow/Makefile.inc. A revision is the
# base tree with its patches from eco/ applied in order, in a copy under
# build/rev_X/src. Only the changed level is synthesized again, and its
# netlist is brought into that level's routed database by a patch that
# scripts/eco_patch.py computes.
#
#   make eco_src-X        build/rev_X/src, the patched tree
#   make eco_synth-X      build/rev_X/LEVEL/LEVEL.synth.v
#   make eco_patch-X      build/rev_X/LEVEL/eco_edits.tcl and eco_patch.rpt
#   make eco_function-X   build/rev_X/LEVEL/5_3_eco.odb

FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
ECO_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_REVISIONS  := b c

# --------------------------------------------------------------------------
# Revisions
# --------------------------------------------------------------------------
rev_b_LEVEL    := fbwc_ingress
rev_b_PATCHES  := eco/urgent_grant.patch eco/urgent_grant_tb.patch
rev_c_LEVEL    := fbwc_slice
rev_c_PATCHES  := eco/urgent_grant.patch eco/urgent_grant_tb.patch eco/early_evict.patch eco/early_evict_tb.patch

# --------------------------------------------------------------------------
# Patch settings
# --------------------------------------------------------------------------
# The slow-corner Liberty of both flavours gives the cell functions, and
# the register files' views give their pin directions.
ECO_LIBERTY    := $(foreach group,SEQ INVBUF AO OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_[RL]VT_SS_*.lib*)) \
                  $(wildcard $(ECO_LIB_DIR)/fakeregfile_*.lib)

# Scan is compared in functional mode, and the scan outputs are rewired by
# the flow, so they are no compare points.
ECO_PATCH_ARGS ?= --hold scan_en=0 --ignore-port 'scan_out*'
ECO_SOURCES    := $(sort $(wildcard rtl/*.v model/* tb/* designs/*)) $(SYNTH_FILES)
ECO_COPIED     := rtl model tb designs flow/synth flow/common

# The routed netlist is written with the final database.
$(foreach level,fbwc_ingress fbwc_slice,$(eval $$($(level)_OUT)/6_final.v: $$($(level)_OUT)/6_final.odb ;))

define eco_revision
rev_$(1)_DIR   := $(BUILD_DIR)/rev_$(1)
rev_$(1)_SRC   := $$(rev_$(1)_DIR)/src
rev_$(1)_OUT   := $$(rev_$(1)_DIR)/$$(rev_$(1)_LEVEL)
rev_$(1)_BASE  := $$($$(rev_$(1)_LEVEL)_OUT)
rev_$(1)_RTL   := $$(sort $$(addprefix $$(rev_$(1)_SRC)/,$(SYNTH_RTL)) $$(wildcard $$(rev_$(1)_SRC)/rtl/*.v))

# patched tree
$$(rev_$(1)_SRC)/.patched: $$(call hashed,$(ECO_SOURCES) $$(rev_$(1)_PATCHES))
	rm -rf $$(rev_$(1)_SRC)
	mkdir -p $$(rev_$(1)_SRC)/flow
	cp -r rtl model tb designs $$(rev_$(1)_SRC)/
	cp -r flow/synth flow/common $$(rev_$(1)_SRC)/flow/
	for file in $$(rev_$(1)_PATCHES); do patch -p1 --no-backup-if-mismatch -d $$(rev_$(1)_SRC) < $$$$file || exit 1; done
	touch $$@

$$(rev_$(1)_SRC)/rtl/%.v: $$(rev_$(1)_SRC)/.patched ;
.PRECIOUS: $$(rev_$(1)_SRC)/rtl/%.v

# changed level, synthesized from the patched tree
$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v: $$(call hashed,$$(rev_$(1)_RTL) $(SYNTH_FILES))
	$$(rev_$(1)_SRC)/flow/synth/synth.sh $$(rev_$(1)_LEVEL) $$(@D)

# functional patch against the routed base level
$$(rev_$(1)_OUT)/eco_edits.tcl: $$(call hashed,$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v \
    $$(rev_$(1)_BASE)/6_final.v scripts/eco_patch.py)
	set -o pipefail; $(PYTHON) scripts/eco_patch.py --routed $$(rev_$(1)_BASE)/6_final.v \
	  --synth $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v --liberty $(ECO_LIBERTY) \
	  --tag rev_$(1) $(ECO_PATCH_ARGS) --edits $$@.tmp --report $$(@D)/eco_patch.rpt \
	  --netlist $$(@D)/eco_patched.v --trace $$(@D)/eco_patch.trace | tee $$(@D)/eco_patch.log
	mv $$@.tmp $$@

# edits, legalization and routing on a copy of the routed database
$$(rev_$(1)_OUT)/5_3_eco.odb: $$(rev_$(1)_BASE)/6_final.odb $$(call hashed,$$(rev_$(1)_OUT)/eco_edits.tcl \
    $$($$(rev_$(1)_LEVEL)_SDC) $$($$(rev_$(1)_LEVEL)_FILES) flow/pnr/eco_function.tcl \
    $$(wildcard flow/pnr/eco_route.tcl))
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),INPUT_DB=$$< OUTPUT_DB=$$@ \
	  ECO_EDITS=$$(rev_$(1)_OUT)/eco_edits.tcl,eco_function.tcl)

eco_src-$(1): $$(rev_$(1)_SRC)/.patched
eco_synth-$(1): $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v
eco_patch-$(1): $$(rev_$(1)_OUT)/eco_edits.tcl
eco_function-$(1): $$(rev_$(1)_OUT)/5_3_eco.odb

.PHONY: eco_src-$(1) eco_synth-$(1) eco_patch-$(1) eco_function-$(1)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))
