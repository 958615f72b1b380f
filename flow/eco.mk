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
#   make eco_function-X   build/rev_X/LEVEL/5_3_eco.odb and scan_chains.txt
#   make eco_vt-X         build/rev_X/LEVEL/5_4_eco.odb, Vt swaps on the routed edits
#   make eco_repair-X     build/rev_X/LEVEL/5_5_eco.odb, a repair round on the extraction
#   make eco_close-X      build/rev_X/LEVEL/5_6_eco.odb, Vt swaps on the repaired route
#   make eco_wire-X       build/rev_X/LEVEL/5_7_wire.odb, buffers on routed nets over a limit
#   make revision-X       the level's final database, GDS and views, and the top
#   make revisions        every revision
#   make eco_count-X      cells added or moved against the base level
#   make scan_shift-rev_X scan shift of the changed level and the top
#   make signoff-rev_X    sign-off of the changed level, then of the top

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

# Revision B's urgent select sits behind the allocator's grant. Its RTL
# keeps the base grant, the round-robin choice, the new grant and the
# pointer enable of each slice as nets, so that the changed netlist has
# twins of the routed grant logic. The patch then adds 306 cells, against
# 554 from the RTL without the kept nets.
#
# New logic is copied from the revision synthesized with those nets cut, so
# that a copy reads the routed grant nets instead of rebuilding them from
# the pointers and requests. With the cut search's own fixes, the patch
# moves the loads of the 16 accept nets and adds 292 cells at every seed on
# the placed ingress, against 304 at seed 0 without the structure netlist
# (run X87).
rev_b_STRUCTURE   := yes
rev_b_PATCH_ARGS  := --collapse --absorb

# Revision C changes the next state of every recency register, so its
# patch is placed on the nets that its RTL keeps, in this order, and the
# earlier ones are placed again after each, since a move often gains only
# once another is in. No move may make a register differ in more patterns.
# New logic is copied from the revision synthesized with those nets cut.
# The recency registers are simulated as orders of the entries, and
# patterns in which an early eviction starts or an entry is dropped are
# added, since random values rarely raise either. The FIFO's take is cut
# too, so that the intake hold moves its 16 loads instead of copying their
# logic (403 cells without the cut, 366 with it).
rev_c_STRUCTURE   := yes
rev_c_BIT         := (\\\[[0-9]+\\\])?$$
rev_c_PATCH_ARGS  := --events 4096 --event-net '^early_start$$' --event-net '^u_tags\.entry_drop' \
  --cut-rounds 2 --cut-revisit --cut-strict --collapse --absorb \
  --order 'u_recency\.g_row\[(?P<row>[0-9]+)\]\.g_column\[(?P<column>[0-9]+)\]' \
  --cut '^changed_entry$(rev_c_BIT)' --cut '^victim$(rev_c_BIT)' --cut '^u_tags\.victim_recent$$' \
  --cut '^evict_start$$' --cut '^u_tags\.install_entry$(rev_c_BIT)' --cut '^touch_entry$(rev_c_BIT)' \
  --cut '^u_tags\.entry_drop$(rev_c_BIT)' \
  --cut '^(oldest|u_tags\.(lowest_free|flush_candidate|install_oldest|install_free|oldest_valid|decide_clear)|early_start|early_touch)$(rev_c_BIT)' \
  --cut '^take$$'

# Revision C's new nets did not fit the tracks that the base route leaves
# free (runs X47 and X62), so its edit stage takes the wires off every
# signal net and routes them again from a fresh global route (run X70).
rev_c_ROUTE_MODE  := room

# Its edit, repair and wire rounds route in passes of 24 iterations, and
# the nets of a pass's markers lose their wires for the next: run X76's
# first pass of seven iterations on the repair round ended at 160 markers
# while still falling, and its second began again at 162; run X77's pass of
# 64 reached 4 M2 shorts at iteration 22 and kept them to iteration 39; run
# X79's room route of the edit round held 8 markers from its 30th to its
# 44th iteration, over 4 hours, in a pass of 64.
rev_c_ROUTE_ITERATIONS := 24
rev_c_ROUTE_RIPUP      := yes

# The setup repair of its edit round resizes and swaps Vt but adds no
# buffers, since its buffers took the patch over the cell limit: run X47's
# repair added 20 buffers, run X62's 22 of its 30, and runs X84 and X85
# went from 391 cells in the patch to 411.
rev_c_REPAIR_SIZES_ONLY := yes

# Its Vt rounds hold the drive strength of every cell, since the swaps to
# another one that the routed copy leaves out took run X74's database to
# -34.6 ps at SS from the +0.3 ps that its session read.
rev_c_VT_KEEP_SIZES := yes

# Folders of each revision's levels. A partition that a revision leaves
# as it is comes from the revision before, and every revision has a top
# of its own, whose layout is revision A's merged with its partitions.
rev_b_fbwc_ingress_DIR := $(BUILD_DIR)/rev_b/fbwc_ingress
rev_b_fbwc_slice_DIR   := $(fbwc_slice_OUT)
rev_b_fbwc_top_DIR     := $(BUILD_DIR)/rev_b/fbwc_top
rev_c_fbwc_ingress_DIR := $(rev_b_fbwc_ingress_DIR)
rev_c_fbwc_slice_DIR   := $(BUILD_DIR)/rev_c/fbwc_slice
rev_c_fbwc_top_DIR     := $(BUILD_DIR)/rev_c/fbwc_top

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
ECO_SOURCES    := $(sort $(wildcard rtl/*.v model/* tb/*.sv tb/*.mk designs/*)) $(SYNTH_FILES) scripts/eco_designs.py
ECO_LIMIT      ?= 400

# The patch search visits sets in Python's hash order, so its result
# depends on the hash seed (revision B: 569, 306 and 467 cells added at
# seeds 0, 1 and 2). It runs at each of these seeds side by side, and the
# smallest verified patch is kept. Each run repeats exactly at its seed.
ECO_PATCH_SEEDS ?= 0 1 2 3
ECO_COPIED     := rtl model tb designs flow/synth flow/common

# The routed netlist is written with the final database.
$(foreach level,fbwc_ingress fbwc_slice,$(eval $$($(level)_OUT)/6_final.v: $$($(level)_OUT)/6_final.odb ;))

define eco_revision
rev_$(1)_DIR   := $(BUILD_DIR)/rev_$(1)
rev_$(1)_SRC   := $$(rev_$(1)_DIR)/src
rev_$(1)_OUT   := $$(rev_$(1)_DIR)/$$(rev_$(1)_LEVEL)
rev_$(1)_BASE  := $$($$(rev_$(1)_LEVEL)_OUT)
rev_$(1)_ITERATIONS_ARG := $$(if $$(rev_$(1)_ROUTE_ITERATIONS),ECO_ROUTE_ITERATIONS=$$(rev_$(1)_ROUTE_ITERATIONS)) \
  $$(if $$(rev_$(1)_ROUTE_RIPUP),ECO_ROUTE_RIPUP=1)
rev_$(1)_REPAIR_ARG := $$(if $$(rev_$(1)_REPAIR_SIZES_ONLY),ECO_REPAIR_SIZES_ONLY=1)
rev_$(1)_VT_ARG := $$(if $$(rev_$(1)_VT_KEEP_SIZES),ECO_VT_KEEP_SIZES=1)
rev_$(1)_RTL   := $$(sort $$(addprefix $$(rev_$(1)_SRC)/,$(SYNTH_RTL)) $$(wildcard $$(rev_$(1)_SRC)/rtl/*.v))

# patched tree
$$(rev_$(1)_SRC)/.patched: $$(call hashed,$(ECO_SOURCES) $$(rev_$(1)_PATCHES))
	rm -rf $$(rev_$(1)_SRC)
	mkdir -p $$(rev_$(1)_SRC)/flow
	cp -r rtl model tb designs $$(rev_$(1)_SRC)/
	cp -r flow/synth flow/common $$(rev_$(1)_SRC)/flow/
	for file in $$(rev_$(1)_PATCHES); do patch -p1 --no-backup-if-mismatch -d $$(rev_$(1)_SRC) < $$$$file || exit 1; done
	$(PYTHON) scripts/eco_designs.py $$(rev_$(1)_SRC)
	touch $$@

$$(rev_$(1)_SRC)/rtl/%.v: $$(rev_$(1)_SRC)/.patched ;
.PRECIOUS: $$(rev_$(1)_SRC)/rtl/%.v

# changed level, synthesized from the patched tree
$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v: $$(call hashed,$$(rev_$(1)_RTL) $(SYNTH_FILES))
	$$(rev_$(1)_SRC)/flow/synth/synth.sh $$(rev_$(1)_LEVEL) $$(@D)

# functional patch against the routed base level
rev_$(1)_STRUCTURE_V := $$(if $$(rev_$(1)_STRUCTURE),$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).structure.v)

$$(rev_$(1)_OUT)/eco_edits.tcl: $$(call hashed,$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v \
    $$(rev_$(1)_BASE)/6_final.v scripts/eco_patch.py $$(rev_$(1)_STRUCTURE_V))
	rm -rf $$(@D)/patch_seeds && mkdir -p $$(@D)/patch_seeds
	for seed in $(ECO_PATCH_SEEDS); do \
	  PYTHONHASHSEED=$$$$seed $(PYTHON) scripts/eco_patch.py --routed $$(rev_$(1)_BASE)/6_final.v \
	    --synth $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v --liberty $(ECO_LIBERTY) \
	    $$(addprefix --structure ,$$(rev_$(1)_STRUCTURE_V)) \
	    --tag rev_$(1) $(ECO_PATCH_ARGS) $$(rev_$(1)_PATCH_ARGS) --edits $$(@D)/patch_seeds/$$$$seed.tcl \
	    --report $$(@D)/patch_seeds/$$$$seed.rpt --netlist $$(@D)/patch_seeds/$$$$seed.v \
	    --trace $$(@D)/patch_seeds/$$$$seed.trace > $$(@D)/patch_seeds/$$$$seed.log 2>&1 & \
	done; wait
	for seed in $(ECO_PATCH_SEEDS); do \
	  sed -n -E "s/^eco_patch: ([0-9]+) cells added.*verification PASS.*/\1 $$$$seed/p" $$(@D)/patch_seeds/$$$$seed.log; \
	done | sort -n | head -n 1 > $$(@D)/patch_seeds/kept
	test -s $$(@D)/patch_seeds/kept || { tail -n 3 $$(@D)/patch_seeds/*.log; echo "eco_patch: no verified patch"; exit 1; }
	seed=$$$$(cut -d' ' -f2 $$(@D)/patch_seeds/kept); \
	for kind in rpt v trace log; do cp $$(@D)/patch_seeds/$$$$seed.$$$$kind $$(@D)/eco_patch.$$$$kind; done; \
	mv $$(@D)/eco_patch.v $$(@D)/eco_patched.v; \
	grep -h "cells added" $$(@D)/patch_seeds/*.log; echo "eco_patch: hash seed $$$$seed kept"; \
	cp $$(@D)/patch_seeds/$$$$seed.tcl $$@

# The same RTL with its kept nets cut, whose gates the patch copies in
# place of the changed netlist's, since those reach across the kept nets.
$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).structure.v: $$(call hashed,$$(rev_$(1)_RTL) $(SYNTH_FILES) \
    scripts/eco_structure.tcl)
	TMPDIR=/tmp OMP_NUM_THREADS=1 ECO_SOURCE=$$(rev_$(1)_SRC) ECO_LEVEL=$$(rev_$(1)_LEVEL) ECO_OUTPUT=$$@ \
	  yosys -q -l $$(basename $$@).log -c scripts/eco_structure.tcl

# edits, legalization and routing on a copy of the routed database
$$(rev_$(1)_OUT)/5_3_eco.odb: $$(rev_$(1)_BASE)/6_final.odb $$(call hashed,$$(rev_$(1)_OUT)/eco_edits.tcl \
    $$($$(rev_$(1)_LEVEL)_SDC) $$($$(rev_$(1)_LEVEL)_FILES) flow/pnr/eco_function.tcl \
    $$(wildcard flow/pnr/eco_route.tcl) $$(if $$(rev_$(1)_ROUTE_MODE),flow/pnr/eco_room.tcl))
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),INPUT_DB=$$< OUTPUT_DB=$$@ \
	  ECO_EDITS=$$(rev_$(1)_OUT)/eco_edits.tcl $$(if $$(rev_$(1)_ROUTE_MODE),ECO_ROUTE_MODE=$$(rev_$(1)_ROUTE_MODE)) \
	  $$(rev_$(1)_ITERATIONS_ARG) $$(rev_$(1)_REPAIR_ARG),eco_function.tcl)

# The new flops join the base level's chains in the same stage.
$$(rev_$(1)_OUT)/scan_chains.txt: $$(rev_$(1)_OUT)/5_3_eco.odb ;

# The repair of the edit stage works on placement estimates of the new
# nets, and rev B's routed level came out 91 ps short at SS. Vt swaps on
# its extracted parasitics follow, since they keep the routing.
$$(rev_$(1)_OUT)/5_4_eco.odb: $$(rev_$(1)_OUT)/5_3_eco.odb $$(call hashed,$$($$(rev_$(1)_LEVEL)_SDC) \
    $$($$(rev_$(1)_LEVEL)_FILES) flow/pnr/eco_vt.tcl flow/pnr/checks.tcl)
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),INPUT_DB=$$< OUTPUT_DB=$$@ $$(rev_$(1)_VT_ARG),eco_vt.tcl)

# A second round on that extraction sizes and buffers the ECO's own cells
# and swaps the Vt of routed ones, and routes again what it changed. A
# round without misses routes nothing.
$$(rev_$(1)_OUT)/5_5_eco.odb: $$(rev_$(1)_OUT)/5_4_eco.odb $$(call hashed,$$($$(rev_$(1)_LEVEL)_SDC) \
    $$($$(rev_$(1)_LEVEL)_FILES) flow/pnr/eco_function.tcl $$(wildcard flow/pnr/eco_route.tcl))
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),INPUT_DB=$$< OUTPUT_DB=$$@ \
	  BASE_DB=$$(rev_$(1)_BASE)/6_final.odb $$(rev_$(1)_ITERATIONS_ARG),eco_function.tcl)

# Vt swaps once more on the new extraction, which keep the route
$$(rev_$(1)_OUT)/5_6_eco.odb: $$(rev_$(1)_OUT)/5_5_eco.odb $$(call hashed,$$($$(rev_$(1)_LEVEL)_SDC) \
    $$($$(rev_$(1)_LEVEL)_FILES) flow/pnr/eco_vt.tcl flow/pnr/checks.tcl)
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),INPUT_DB=$$< OUTPUT_DB=$$@ $$(rev_$(1)_VT_ARG),eco_vt.tcl)

# Routed nets still over the slew or capacitance limit get a buffer along
# their route (run V31: a patch cell's AOI21x1 over its capacitance limit
# at FF), and the repair round's markers are the input's.
$$(rev_$(1)_OUT)/5_7_wire.odb: $$(rev_$(1)_OUT)/5_6_eco.odb $$(call hashed,$$($$(rev_$(1)_LEVEL)_SDC) \
    $$($$(rev_$(1)_LEVEL)_FILES) flow/pnr/eco_wire.tcl flow/pnr/wire_edits.tcl flow/pnr/spef_without.py flow/pnr/clock_slew.tcl \
    flow/pnr/eco_route.tcl flow/pnr/extract.tcl flow/pnr/checks.tcl)
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),INPUT_DB=$$< OUTPUT_DB=$$@ \
	  MARKERS_DB=$$(@D)/5_5_eco.odb $$(rev_$(1)_ITERATIONS_ARG),eco_wire.tcl)

# final database, netlist, DEF and SPEF
$$(rev_$(1)_OUT)/6_final.odb: $$(rev_$(1)_OUT)/5_7_wire.odb $$(call hashed,$$($$(rev_$(1)_LEVEL)_SDC) \
    $$($$(rev_$(1)_LEVEL)_FILES) flow/pnr/final.tcl flow/pnr/checks.tcl)
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),INPUT_DB=$$< OUTPUT_DB=$$@,final.tcl)

$$(rev_$(1)_OUT)/6_final.v: $$(rev_$(1)_OUT)/6_final.odb ;

$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).gds: $$(rev_$(1)_OUT)/6_final.odb $$(call hashed,flow/pnr/gds.py)
	$(KLAYOUT) -zz -r flow/pnr/gds.py -rd def_file=$$(rev_$(1)_OUT)/6_final.def -rd top=$$(rev_$(1)_LEVEL) \
	  -rd out=$$@ -rd lefs="" -rd block_gds="" > $$(basename $$@).gds.log

# partition views, each corner in a session of its own
$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).lef: $$(rev_$(1)_OUT)/6_final.odb $$(call hashed,flow/pnr/abstract.tcl)
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@)_lef,VIEW=lef INPUT_DB=$$< OUTPUT_DIR=$$(@D),abstract.tcl)

$$(foreach corner,SS TT FF,$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL)_$$(corner).lib): \
    $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL)_%.lib: $$(rev_$(1)_OUT)/6_final.odb $$(call hashed,flow/pnr/abstract.tcl)
	$$(call pnr_run,$$(rev_$(1)_LEVEL),$$(basename $$@),VIEW=$$* TIMING_MODEL_VIEW=1 INPUT_DB=$$< \
	  OUTPUT_DIR=$$(@D),abstract.tcl)

$$(foreach corner,SS TT FF,$$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL)_$$(corner).latency): \
    $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL)_%.latency: $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL)_%.lib ;

rev_$(1)_VIEWS := $$(addprefix $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL),.gds .lef _SS.lib _TT.lib _FF.lib)

# The top's own logic and layout stay revision A's, so its netlist, DEF,
# SPEF and chain list are linked. The database is read again from the DEF
# over the revision's partition LEFs: a copy of revision A's file is the
# [frozen] start itself, which sign-off refuses (run V21). The GDS is
# merged again with the revision's partitions.
rev_$(1)_TOP       := $$(rev_$(1)_fbwc_top_DIR)
rev_$(1)_TOP_LEFS  := $$(foreach level,fbwc_ingress fbwc_slice,$$(rev_$(1)_$$(level)_DIR)/$$(level).lef)
rev_$(1)_TOP_GDS   := $$(foreach level,fbwc_ingress fbwc_slice,$$(rev_$(1)_$$(level)_DIR)/$$(level).gds)
rev_$(1)_TOP_FILES := 6_final.v 6_final.def 6_final.spef 6_final_slow.spef 6_final_typical.spef \
  6_final_fast.spef scan_chains.txt

$$(rev_$(1)_TOP)/6_final.odb: $(fbwc_top_OUT)/6_final.odb $$(rev_$(1)_TOP_LEFS) $$(call hashed,flow/pnr/rev_top.tcl)
	mkdir -p $$(@D)
	for file in $$(rev_$(1)_TOP_FILES); do ln -sfn $$(abspath $(fbwc_top_OUT))/$$$$file $$(@D)/$$$$file; done
	rm -f $$@
	INGRESS_DIR=$$(rev_$(1)_fbwc_ingress_DIR) SLICE_DIR=$$(rev_$(1)_fbwc_slice_DIR) \
	  INPUT_DEF=$(fbwc_top_OUT)/6_final.def OUTPUT_DB=$$@ \
	  $(OPENROAD) -threads 1 -no_init -exit -log $$(basename $$@).log flow/pnr/rev_top.tcl

$$(addprefix $$(rev_$(1)_TOP)/,$$(rev_$(1)_TOP_FILES)): $$(rev_$(1)_TOP)/6_final.odb ;

$$(rev_$(1)_TOP)/fbwc_top.gds: $$(rev_$(1)_TOP)/6_final.odb $$(rev_$(1)_TOP_LEFS) $$(rev_$(1)_TOP_GDS) \
    $$(call hashed,flow/pnr/gds.py)
	$(KLAYOUT) -zz -r flow/pnr/gds.py -rd def_file=$$(rev_$(1)_TOP)/6_final.def -rd top=fbwc_top -rd out=$$@ \
	  -rd lefs="$$(rev_$(1)_TOP_LEFS)" -rd block_gds="$$(rev_$(1)_TOP_GDS)" > $$(basename $$@).gds.log

# --------------------------------------------------------------------------
# Checks of the revision
# --------------------------------------------------------------------------
eco_count-$(1): $$(rev_$(1)_OUT)/6_final.odb
	set -o pipefail; BEFORE_DB=$$(rev_$(1)_BASE)/6_final.odb AFTER_DB=$$< LIMIT=$(ECO_LIMIT) \
	  $(OPENROAD) -threads 1 -no_init -exit scripts/eco_count.tcl | tee $$(rev_$(1)_OUT)/eco_count.rpt

# The changed level, then the top with the revision's partitions
scan_shift-rev_$(1): $$(rev_$(1)_OUT)/6_final.v $$(rev_$(1)_OUT)/scan_chains.txt $$(rev_$(1)_TOP)/6_final.odb
	status=0; \
	for level in $$(rev_$(1)_LEVEL) fbwc_top; do \
	  $$(SCAN_SHIFT) $$$$level $$(foreach level,$$(SCAN_SHIFT_LEVELS),--input $$(level)=$$(rev_$(1)_$$(level)_DIR)) \
	    --netlist $$(SCAN_NETLIST) --work $$(SCAN_SHIFT_WORK)/rev_$(1)_$$$$level --jobs $$(SCAN_SHIFT_JOBS) \
	    --seed $$(SCAN_SHIFT_SEED) || status=1; \
	done; \
	exit $$$$status

# The patched tree holds the design files that sign-off reads.
revision-$(1): $$(rev_$(1)_SRC)/.patched $$(rev_$(1)_VIEWS) $$(rev_$(1)_OUT)/scan_chains.txt \
    $$(rev_$(1)_TOP)/fbwc_top.gds

eco_src-$(1): $$(rev_$(1)_SRC)/.patched
eco_synth-$(1): $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).synth.v
eco_patch-$(1): $$(rev_$(1)_OUT)/eco_edits.tcl
eco_function-$(1): $$(rev_$(1)_OUT)/5_3_eco.odb
eco_vt-$(1): $$(rev_$(1)_OUT)/5_4_eco.odb
eco_repair-$(1): $$(rev_$(1)_OUT)/5_5_eco.odb
eco_close-$(1): $$(rev_$(1)_OUT)/5_6_eco.odb
eco_wire-$(1): $$(rev_$(1)_OUT)/5_7_wire.odb
final-rev_$(1): $$(rev_$(1)_OUT)/6_final.odb $$(rev_$(1)_OUT)/$$(rev_$(1)_LEVEL).gds

.PHONY: eco_src-$(1) eco_synth-$(1) eco_patch-$(1) eco_function-$(1) eco_vt-$(1) eco_repair-$(1) eco_close-$(1) \
  eco_wire-$(1) final-rev_$(1) revision-$(1) eco_count-$(1) scan_shift-rev_$(1)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

revisions: $(addprefix revision-,$(ECO_REVISIONS))

.PHONY: revisions
