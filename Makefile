# ======================================================================
# Makefile : build targets for the tile and top levels
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# Flow runs use exactly eight threads. The top's detailed route runs
# alone and takes fourteen, and so does its ECO, which routes the whole
# top again.
NUM_CORES := 8
ROUTE_CORES_ptc_tile := 8
ROUTE_CORES_ptc      := 14
ECO_CORES_ptc_tile   := 8
ECO_CORES_ptc        := 14

# The final stage's Vt swaps leave out a cell with a pin below this
# hold slack (ps) at any corner: a swap speeds a cell by a few
# picoseconds at the fast corner, and no hold repair follows it.
FINAL_HOLD_GUARD_PS := 10

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4
# has no scan twin and must never be mapped.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

results = build/flow/$(1)/results/asap7/$(1)/base

ABSTRACT_SOURCE ?= 3_5_detail_place

# run_stage level, script, output stem
run_stage = $(call orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
	RUN_LOG_NAME_STEM=$(3) \
	STAGE_OUTPUT=$(3)

.PHONY: all tile top clean-tile clean-top FORCE
FORCE:
all: tile

# ----------------------------------------------------------------------
# Stage rules for one level
# ----------------------------------------------------------------------

# The ECO sources the clock repair only where the level's config.mk sets
# ECO_CLOCK_REPAIR, so only that level's ECO depends on it.
ECO_CLOCK_SCRIPT_ptc := flow/scripts/eco_clock.tcl

# The top's final stage ends with a session that mends its last hold
# and slew misses by Vt swap (eco_final_repair.tcl); the tile's final
# stage has had none to mend (T11 signed off without it). A hold swap
# leaves a cell with at least FINAL_REPAIR_SETUP_GUARD_PS of setup
# slack, and the repair aims at FINAL_REPAIR_HOLD_TARGET_PS of hold; a
# hold miss that no data-path swap mends gets an earlier capture clock
# from up to FINAL_REPAIR_CLOCK_LEVELS of its clock buffers.
FINAL_REPAIR_SCRIPT_ptc     := flow/scripts/eco_final_repair.tcl
FINAL_REPAIR_SETUP_GUARD_PS := 30
FINAL_REPAIR_HOLD_TARGET_PS := 2
FINAL_REPAIR_CLOCK_LEVELS   := 3

define level_rules
$(2)_RESULTS := $(call results,$(1))

.PHONY: $(2)-synth $(2)-floorplan $(2)-scan $(2)-pdn $(2)-place \
        $(2)-clone $(2)-stitch $(2)-resize $(2)-detail $(2)-report \
        $(2)-check $(2)-check-global $(2)-early \
        $(2)-cts $(2)-grt $(2)-route $(2)-eco-grt $(2)-eco $(2)-final $(2)-fill $(2)-gds $(2)-report-final

$(2)-synth: $$($(2)_RESULTS)/1_synth.odb

# The flow's own make decides whether synthesis is out of date.
$$($(2)_RESULTS)/1_synth.odb: FORCE
	$$(call orfs,$(1)) synth

$$($(2)_RESULTS)/2_1_floorplan.odb: $$($(2)_RESULTS)/1_synth.odb \
		flow/scripts/floorplan.tcl flow/scripts/load.tcl flow/$(1)/config.mk \
		flow/$(1)/pin_order.tcl constraints/$(1).sdc
	$$(call run_stage,$(1),floorplan,2_1_floorplan)

$$($(2)_RESULTS)/2_2_scan.odb: $$($(2)_RESULTS)/2_1_floorplan.odb flow/scripts/scan_swap.tcl
	$$(call run_stage,$(1),scan_swap,2_2_scan)

$$($(2)_RESULTS)/2_3_pdn.odb: $$($(2)_RESULTS)/2_2_scan.odb flow/scripts/pdn.tcl flow/$(1)/pdn.tcl
	$$(call run_stage,$(1),pdn,2_3_pdn)

$$($(2)_RESULTS)/3_1_global_place.odb: $$($(2)_RESULTS)/2_3_pdn.odb flow/scripts/global_place.tcl \
		$(wildcard flow/$(1)/unit_placement.tcl)
	$$(call run_stage,$(1),global_place,3_1_global_place)

$$($(2)_RESULTS)/3_2_clone.odb: $$($(2)_RESULTS)/3_1_global_place.odb flow/scripts/clone.tcl flow/scripts/fanout.tcl
	$$(call run_stage,$(1),clone,3_2_clone)

$$($(2)_RESULTS)/3_3_stitch.odb: $$($(2)_RESULTS)/3_2_clone.odb flow/scripts/scan_stitch.tcl flow/scripts/fanout.tcl
	$$(call run_stage,$(1),scan_stitch,3_3_stitch)

$$($(2)_RESULTS)/3_4_resize.odb: $$($(2)_RESULTS)/3_3_stitch.odb flow/scripts/resize.tcl flow/scripts/fanout.tcl
	$$(call run_stage,$(1),resize,3_4_resize)

$$($(2)_RESULTS)/3_5_detail_place.odb: $$($(2)_RESULTS)/3_4_resize.odb flow/scripts/detail_place.tcl
	$$(call run_stage,$(1),detail_place,3_5_detail_place)

$$($(2)_RESULTS)/4_1_cts.odb: $$($(2)_RESULTS)/3_5_detail_place.odb flow/scripts/clock_tree.tcl \
		$(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/clock_arrivals.tcl flow/$(1)/clock_reach.tcl)
	$$(call run_stage,$(1),clock_tree,4_1_cts)

$$($(2)_RESULTS)/5_1_grt.odb: $$($(2)_RESULTS)/4_1_cts.odb flow/scripts/global_route.tcl \
		$(wildcard flow/$(1)/route_prepare.tcl flow/$(1)/route_balance.tcl flow/$(1)/clock_arrivals.tcl)
	$$(call run_stage,$(1),global_route,5_1_grt)

$$($(2)_RESULTS)/5_2_route.odb: $$($(2)_RESULTS)/5_1_grt.odb flow/scripts/detail_route.tcl
	$$(call run_stage,$(1),detail_route,5_2_route) NUM_CORES=$$(ROUTE_CORES_$(1))

# The ECO's repairs and global route (eco.tcl), then its detailed route
# in a stage of its own (eco_route.tcl), so that a stopped route starts
# again from the ECO's guides.
$$($(2)_RESULTS)/5_3_eco_grt.odb: $$($(2)_RESULTS)/5_2_route.odb flow/scripts/eco_swaps.tcl flow/scripts/eco.tcl \
		$$(ECO_CLOCK_SCRIPT_$(1)) flow/scripts/load_extracted.tcl
	$$(call run_stage,$(1),eco_swaps,5_3_eco_swaps)
	$$(call run_stage,$(1),eco,5_3_eco_grt) NUM_CORES=$$(ECO_CORES_$(1))

$$($(2)_RESULTS)/5_3_eco.odb: $$($(2)_RESULTS)/5_3_eco_grt.odb flow/scripts/eco_route.tcl
	$$(call run_stage,$(1),eco_route,5_3_eco) NUM_CORES=$$(ECO_CORES_$(1))

# The last Vt swaps, timed on the ECO's own route (eco_final.tcl)
$$($(2)_RESULTS)/5_4_final.odb: $$($(2)_RESULTS)/5_3_eco.odb flow/scripts/eco_swaps.tcl \
		flow/scripts/eco_final.tcl flow/scripts/load_extracted.tcl $$(ECO_CLOCK_SCRIPT_$(1)) \
		$$(FINAL_REPAIR_SCRIPT_$(1))
	$$(call run_stage,$(1),eco_swaps,5_4_final_swaps) ECO_SWAP_SOURCE=5_3_eco.odb \
		ECO_SWAP_STEM=5_4_final ECO_SWAP_HOLD_GUARD_PS=$$(FINAL_HOLD_GUARD_PS)
	$$(call run_stage,$(1),eco_final,5_4_final)
	$$(if $$(FINAL_REPAIR_SCRIPT_$(1)),$$(call orfs,$(1)) run \
		RUN_SCRIPT=$(CURDIR)/$$(FINAL_REPAIR_SCRIPT_$(1)) RUN_LOG_NAME_STEM=5_4_final_repair \
		STAGE_OUTPUT=5_4_final ECO_SWAP_HOLD_GUARD_PS=$$(FINAL_HOLD_GUARD_PS) \
		ECO_REPAIR_SETUP_GUARD_PS=$$(FINAL_REPAIR_SETUP_GUARD_PS) \
		ECO_REPAIR_HOLD_TARGET_PS=$$(FINAL_REPAIR_HOLD_TARGET_PS) \
		ECO_REPAIR_CLOCK_LEVELS=$$(FINAL_REPAIR_CLOCK_LEVELS) || { rm -f $$@; exit 1; })

$$($(2)_RESULTS)/6_1_fill.odb: $$($(2)_RESULTS)/5_4_final.odb flow/scripts/fill.tcl
	$$(call run_stage,$(1),fill,6_1_fill)

# The flow's own final report and GDS merge run on the filled database.
$$($(2)_RESULTS)/6_final.gds: $$($(2)_RESULTS)/6_1_fill.odb
	$$(call orfs,$(1)) do-6_report do-gds SKIP_REPORT_METRICS=1

$$($(2)_RESULTS)/6_final.odb $$($(2)_RESULTS)/6_final.v $$($(2)_RESULTS)/6_final.spef: $$($(2)_RESULTS)/6_final.gds
	@:

$(2)-cts:       $$($(2)_RESULTS)/4_1_cts.odb
$(2)-grt:       $$($(2)_RESULTS)/5_1_grt.odb
$(2)-route:     $$($(2)_RESULTS)/5_2_route.odb
$(2)-eco-grt:   $$($(2)_RESULTS)/5_3_eco_grt.odb
$(2)-eco:       $$($(2)_RESULTS)/5_3_eco.odb
$(2)-final:     $$($(2)_RESULTS)/5_4_final.odb
$(2)-fill:      $$($(2)_RESULTS)/6_1_fill.odb
$(2)-gds:       $$($(2)_RESULTS)/6_final.gds

$(2)-floorplan: $$($(2)_RESULTS)/2_1_floorplan.odb
$(2)-scan:      $$($(2)_RESULTS)/2_2_scan.odb
$(2)-pdn:       $$($(2)_RESULTS)/2_3_pdn.odb
$(2)-place:     $$($(2)_RESULTS)/3_5_detail_place.odb
$(2)-clone:     $$($(2)_RESULTS)/3_2_clone.odb
$(2)-stitch:    $$($(2)_RESULTS)/3_3_stitch.odb
$(2)-resize:    $$($(2)_RESULTS)/3_4_resize.odb
$(2)-detail:    $$($(2)_RESULTS)/3_5_detail_place.odb

$(2)-report: $$($(2)_RESULTS)/3_5_detail_place.odb flow/scripts/report_place.tcl
	$$(call run_stage,$(1),report_place,3_6_report)

$(2)-report-final: $$($(2)_RESULTS)/6_final.odb flow/scripts/report_place.tcl
	$$(call run_stage,$(1),report_place,6_report_final) REPORT_SOURCE=6_final

$(2)-check: $$($(2)_RESULTS)/3_5_detail_place.odb
	LEVEL=$(1) DATABASE=$$($(2)_RESULTS)/3_5_detail_place.odb CONFIG=flow/$(1)/config.mk \
		TILE_DATABASE=$(CURDIR)/$$(tile_RESULTS)/$(VIEW_SOURCE) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same check on the stitched global placement, for CI.
$(2)-check-global: $$($(2)_RESULTS)/3_3_stitch.odb
	LEVEL=$(1) DATABASE=$$($(2)_RESULTS)/3_3_stitch.odb CONFIG=flow/$(1)/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

$(2)-early: $$($(2)_RESULTS)/3_5_detail_place.odb
	signoff run signoff/$(1).toml --early $$($(2)_RESULTS)/3_5_detail_place.odb

clean-$(2):
	rm -rf build/flow/$(1)
endef

$(eval $(call level_rules,ptc_tile,tile))
$(eval $(call level_rules,ptc,top))

# ----------------------------------------------------------------------
# Tile views for the top, one session a corner
# ----------------------------------------------------------------------

TILE_VIEWS  := build/flow/ptc/views
VIEW_SOURCE ?= 6_final.odb

# views LEVEL, source stage, folder: abstract and timing views
views = for corner in slow typical fast; do \
		$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' LOG_DIR=$(CURDIR)/$(3) \
			RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
			VIEW_SOURCE=$(2) VIEW_FOLDER=$(CURDIR)/$(3) || exit 1; \
	done

$(TILE_VIEWS)/ptc_tile.lef: $(tile_RESULTS)/$(VIEW_SOURCE) flow/scripts/views.tcl \
		flow/scripts/view_arcs.tcl
	$(call views,ptc_tile,$(VIEW_SOURCE),$(TILE_VIEWS))

.PHONY: top-views top-groute
top-views: $(TILE_VIEWS)/ptc_tile.lef

# Synthesis needs the views only as a black box, so a new timing view
# reruns the top from its clock tree on.
$(top_RESULTS)/1_synth.odb: | $(TILE_VIEWS)/ptc_tile.lef
$(top_RESULTS)/4_1_cts.odb: $(TILE_VIEWS)/ptc_tile.lef

top-groute: $(top_RESULTS)/3_5_detail_place.odb flow/scripts/top_global_route.tcl
	$(call run_stage,ptc,top_global_route,top_global_route)

# ----------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
# ----------------------------------------------------------------------

HANDOFF       := build/handoff
HANDOFF_CORES := 4

# handoff_run level, script, log stem, variables: one session with the
# level's flow settings. Logs and scratch go to the hand-off folder, so
# nothing is written under build/flow.
handoff_run = $(call orfs,$(1)) run NUM_CORES=$(HANDOFF_CORES) \
	RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) \
	LOG_DIR=$(CURDIR)/$(HANDOFF)/$(1)/logs \
	OBJECTS_DIR=$(CURDIR)/$(HANDOFF)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(HANDOFF)/$(1)/logs \
	HANDOFF_FOLDER=$(CURDIR)/$(HANDOFF)/$(1) $(4)

# The SDC check runs in OpenSTA through the same target, for the
# level's Liberty lists.
handoff_sta = $(call handoff_run,$(1),scripts/handoff_sdc_check.tcl,sdc_$(2)_$(3), \
	OPENROAD_CMD='sta -no_init -exit' CHECK_CORNER=$(3) \
	CHECK_SDC=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	CHECK_NETLIST=$(CURDIR)/$(HANDOFF)/$(1)/$(1).v \
	CHECK_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$(3).spef)

# handoff_rules level, prefix, abstract options, keep-out left free
define handoff_rules
$(2)_HANDOFF  := $(HANDOFF)/$(1)
$(2)_DATABASE := $(CURDIR)/$$($(2)_RESULTS)/6_final.odb

# Layout and netlists
$$($(2)_HANDOFF)/$(1).gds: $$($(2)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$($(2)_HANDOFF)/$(1).v: $$($(2)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(2)_RESULTS)/6_final.v $$@

$$($(2)_HANDOFF)/$(1)_synth.v: $$($(2)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(2)_RESULTS)/1_2_yosys.v $$@

# Timing models, SPEF and LEF, one session a corner. The fast model is
# written last and stands for the set.
$$($(2)_HANDOFF)/$(1)_fast.lib: $$($(2)_RESULTS)/6_final.gds flow/scripts/handoff_views.tcl flow/scripts/view_arcs.tcl \
		constraints/$(1).sdc
	$$(call handoff_run,$(1),flow/scripts/handoff_views.tcl,views_slow, \
		HANDOFF_CORNER=slow HANDOFF_DATABASE=$$($(2)_DATABASE) HANDOFF_ABSTRACT_ARGS='$(3)' \
		HANDOFF_FREE_KEEPOUT=$(4))
	$$(call handoff_run,$(1),flow/scripts/handoff_views.tcl,views_fast, \
		HANDOFF_CORNER=fast HANDOFF_DATABASE=$$($(2)_DATABASE))

# Stand-alone SDC of each mode, read back in OpenSTA with the final
# netlist and SPEF at both corners. A file that fails is removed.
$$($(2)_HANDOFF)/$(1)_func.sdc: $$($(2)_HANDOFF)/$(1)_fast.lib $$($(2)_HANDOFF)/$(1).v \
		scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl constraints/$(1).sdc
	$$(call handoff_run,$(1),scripts/handoff_sdc.tcl,sdc,HANDOFF_DATABASE=$$($(2)_DATABASE))
	for mode in func shift; do for corner in slow fast; do \
		$$(call handoff_sta,$(1),$$$${mode},$$$${corner}) || \
			{ rm -f $$($(2)_HANDOFF)/$(1)_func.sdc $$($(2)_HANDOFF)/$(1)_shift.sdc; exit 1; }; \
	done; done

$$($(2)_HANDOFF)/$(1)_pins.txt: $$($(2)_RESULTS)/6_final.gds scripts/pin_table.tcl
	$$(call handoff_run,$(1),scripts/pin_table.tcl,pins, \
		HANDOFF_DATABASE=$$($(2)_DATABASE) HANDOFF_PIN_TABLE=$(CURDIR)/$$@)

.PHONY: $(2)-handoff $(2)-handoff-readback
$(2)-handoff: $$(addprefix $$($(2)_HANDOFF)/$(1),.gds .v _synth.v _fast.lib _func.sdc _pins.txt)

# LEF and Liberty read back in a fresh session, outside CI
$(2)-handoff-readback: $$($(2)_HANDOFF)/$(1)_fast.lib
	$$(call handoff_run,$(1),scripts/handoff_readback.tcl,readback)
endef

# The tile's abstract is filled on every layer that it uses. The top's
# follows its shapes and leaves out the keep-out's obstructions, so that
# the keep-out stays free in its LEF.
$(eval $(call handoff_rules,ptc_tile,tile,-bloat_occupied_layers,0))
$(eval $(call handoff_rules,ptc,top,,1))

.PHONY: handoff clean-handoff
handoff: tile-handoff top-handoff

clean-handoff:
	rm -rf $(HANDOFF)

# ----------------------------------------------------------------------
# Project checks: scan shift through every chain, four-state reset,
# floorplan and scan targets on the final databases
# ----------------------------------------------------------------------

SCAN_SOURCE ?= 6_final

.PHONY: tile-scan-shift top-scan-shift four-state tile-check-final top-check-final

tile-scan-shift: $(tile_RESULTS)/$(SCAN_SOURCE).odb
	OUT=build/checks/scan_shift_ptc_tile scripts/scan_shift.sh ptc_tile $<

top-scan-shift: $(top_RESULTS)/$(SCAN_SOURCE).odb $(tile_RESULTS)/$(SCAN_SOURCE).odb
	OUT=build/checks/scan_shift_ptc scripts/scan_shift.sh ptc $^

four-state:
	scripts/four_state.sh

tile-check-final: $(tile_RESULTS)/6_final.odb
	FINAL=1 LEVEL=ptc_tile DATABASE=$< CONFIG=flow/ptc_tile/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The block's Vt mix counts the tile's final cells eight times.
top-check-final: $(top_RESULTS)/6_final.odb $(tile_RESULTS)/6_final.odb
	FINAL=1 LEVEL=ptc DATABASE=$< CONFIG=flow/ptc/config.mk TILE_DATABASE=$(word 2,$^) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The top's setup false path from scan_in[0:15] to the tiles' scan inputs
# in functional mode rests on this trace of the tile's netlist.
.PHONY: scan-input-proof
scan-input-proof: $(tile_RESULTS)/6_final.odb
	DATABASE=$< openroad -no_init -no_splash -exit scripts/scan_input_proof.tcl

# ----------------------------------------------------------------------
# Flat and shift timing on both levels' sign-off runs
# ----------------------------------------------------------------------

.PHONY: flat-timing shift-timing

flat-timing:
	JOBS=4 scripts/flat_timing.sh

# The tile is checked alone, the top with the tile's views.
shift-timing:
	status=0; \
	for corner in SS FF; do \
		view=slow; [ $$corner = FF ] && view=fast; \
		LEVEL=ptc_tile CORNER=$$corner NETLIST=build/signoff/ptc_tile/layout/final.v \
			SPEF=build/signoff/ptc_tile/parasitics/$$corner.spef \
			sta -no_init -exit scripts/shift_timing.tcl || status=1; \
		LEVEL=ptc CORNER=$$corner NETLIST=build/signoff/ptc/layout/final.v \
			SPEF=build/signoff/ptc/parasitics/$$corner.spef \
			TILE_LIB=$(TILE_VIEWS)/ptc_tile_$$view.lib \
			sta -no_init -exit scripts/shift_timing.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_JOBS  := 8
SIGNOFF_FLAGS :=

# A level counts as signed off only on SIGNOFF PASS. OPEN exits 0 as
# well, so the verdict is read from the run's report.
signoff_verdict = python3 -c 'import json, sys; \
	verdict = json.load(open(sys.argv[1]))["verdict"]; \
	print("make signoff: $(1) verdict SIGNOFF %s" % verdict); \
	sys.exit(verdict != "PASS")' build/signoff/$(1)/report.json

.PHONY: tile-signoff top-signoff signoff signoff-tile-checks
tile-signoff: $(tile_RESULTS)/6_final.gds
	signoff run signoff/ptc_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ptc_tile
	$(call signoff_verdict,ptc_tile)

top-signoff: $(top_RESULTS)/6_final.gds $(tile_RESULTS)/6_final.gds
	signoff run signoff/ptc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ptc
	$(call signoff_verdict,ptc)

# Every level and every check runs, and the target fails at the end if
# any of them failed. The tile's runs start beside the top's flow once
# the tile's GDS exists. Flat and shift timing read both sign-off runs,
# so they come last. Three targets run at a time, which keeps the top's
# sign-off, its hand-off views and a scan simulation within memory.
SIGNOFF_PARALLEL := 3
SIGNOFF_TILE     := tile-signoff tile-handoff tile-report-final tile-check-final tile-scan-shift \
                    scan-input-proof four-state
SIGNOFF_TOP      := top-signoff top-handoff top-report-final top-check-final top-scan-shift
SIGNOFF_LAST     := flat-timing shift-timing

# signoff_group targets, summary file: each target into its own log
signoff_group = for target in $(1); do echo $$target; done | \
	xargs -P $(SIGNOFF_PARALLEL) -I{} sh -c \
		'$(MAKE) --no-print-directory -j 1 {} > build/signoff_{}.log 2>&1; \
		 status=$$?; echo "make signoff: {} exit $$status"; exit 0' \
	> $(2); \
	cat $(2)

signoff-tile-checks: $(tile_RESULTS)/6_final.gds
	mkdir -p build
	$(call signoff_group,$(SIGNOFF_TILE),build/signoff_tile.txt)

signoff:
	mkdir -p build
	rm -f build/signoff_tile.txt build/signoff_top.txt
	$(MAKE) --no-print-directory -j 2 signoff-tile-checks $(top_RESULTS)/6_final.gds
	$(call signoff_group,$(SIGNOFF_TOP),build/signoff_top.txt)
	failed=$$(cat build/signoff_tile.txt build/signoff_top.txt | grep -c -v " exit 0$$"); \
	started=$$(cat build/signoff_tile.txt build/signoff_top.txt | grep -c " exit "); \
	if [ $$started -ne $(words $(SIGNOFF_TILE) $(SIGNOFF_TOP)) ]; then \
		echo "make signoff: $(words $(SIGNOFF_TILE) $(SIGNOFF_TOP)) targets started, $$started ended"; \
		failed=$$((failed + 1)); \
	fi; \
	for target in $(SIGNOFF_LAST); do \
		$(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	cat build/signoff_tile.txt build/signoff_top.txt | grep -v " exit 0$$" || true; \
	echo "make signoff: $$failed target(s) failed"; \
	[ $$failed -eq 0 ]

tile: tile-report tile-check
top: top-place
