DESIGN = floralarch_fpu
.DEFAULT_GOAL := all
THREADS = 8
BUILD = build/$(DESIGN)
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
LOGS = $(BUILD)/logs
EQUIVALENCE_DIR = $(BUILD)/equivalence
STAMPS = $(BUILD)/stamps

include tools/tools.mk

include flow/kit.mk

# The project's own checks of the layout, beside sign-off
include scripts/checks.mk

# Unit testbenches
include tb/unit/unit.mk

# SOURCES
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# A grade of the design (grade/grade.mk) names a constraint folder and a settings file of its own.
SDC_DIR = constraints
SDC_FILES = $(sort $(wildcard $(SDC_DIR)/*.sdc) constraints/shift.sdc constraints/electrical.sdc)
# The hand-off views, sign-off runs and own checks of the 850 MHz releases time the checkpoint macros
# scaled to each corner as the grade does (constraints/scaled_macro). Layout of releases 1.0 and 1.1 kept the
# 10% macro derate of constraints/electrical.sdc, and their layouts stay as signed off.
SIGNOFF_SDC_DIR = $(if $(filter constraints,$(SDC_DIR)),constraints/scaled_macro,$(SDC_DIR))
FLOW_SETTINGS = flow/settings.tcl
FLOW_FILES = flow/open.tcl flow/save.tcl flow/sweep.tcl $(sort flow/settings.tcl $(FLOW_SETTINGS)) flow/kit.mk $(SDC_FILES) tools/tools.mk
# FLOORPLAN_OPTIONS may hold the die of a given outline (floorplan.py --die), and FLOORPLAN_CHECK_OPTIONS
# the targets that check_floorplan.py holds that outline to
FLOORPLAN_OPTIONS =
FLOORPLAN_CHECK_OPTIONS =

export PLATFORM_DIR LEF_FILES LAYOUT_DONT_USE
export LIB_FILES = $(SLOW_LIBS)
export DESIGN_TOP = $(DESIGN)
export FLOW_SETTINGS
export FLOW_SDC = $(SDC_DIR)/func.sdc
export SYNTH_THREADS = $(THREADS)
export SYNTH_TOP = $(DESIGN)
export SYNTH_FILES = $(RTL_FILES)
export SYNTH_SDC = $(SDC_DIR)/func.sdc
export SYNTH_RESET = rst_n
export SYNTH_LIBS = $(SLOW_LIBS)
export SYNTH_DONT_USE = $(DONT_USE)

.PHONY: all synth floorplan place picture cts route final routed-picture pin-map hold-classes macro-clock handoff signoff ci ci-signoff ci-model model ci-flow ci-equivalence ci-early check-floorplan check-floorplan-selftest \
        cell-count cell-breakdown unit-picture versions clean-flow FORCE
all: place

# CONTENT STAMPS
# A step reruns when the content of an input changes, not its date: each input has a stamp that holds its
# hash and is rewritten only when the hash moves.
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# A step runs into its log, with time and peak memory; on failure the end of the log is shown.
define step
	@mkdir -p $(LOGS)
	@echo "[$(1)]"
	@/usr/bin/time -f "$(1) %e s %M KB" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
	    || { tail -25 $(LOGS)/$(1).log; cat $(LOGS)/$(1).time; exit 1; }
	@cat $(LOGS)/$(1).time
endef

layout = $(call step,$(1),env STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1) $(4) $(LAYOUT) flow/$(3).tcl)

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@rm -rf $(BUILD)/1_synth $(EQUIVALENCE_DIR)/stages
	$(call step,1_synth,$(SYNTHESIS) $(BUILD)/1_synth)
	@mkdir -p $(EQUIVALENCE_DIR)
	@mv $(BUILD)/1_synth/stages $(EQUIVALENCE_DIR)/stages
	@cp $(BUILD)/1_synth/synth.v $@
	@grep -h "$(SYNTHESIS_SUMMARY)" $(LOGS)/1_synth.log || true

# FLOORPLAN
floorplan: $(BUILD)/2_3_scan_swap.odb

$(BUILD)/2_1_floorplan.odb: $(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan.py flow/layout_files.py $(FLOW_FILES))
	$(call step,2_1_plan,python3 flow/floorplan.py --netlist $(BUILD)/1_synth.v --top $(DESIGN) \
	    --settings $(FLOW_SETTINGS) --lef $(LEF_FILES) --output $(BUILD)/2_1_floorplan.plan.tcl $(FLOORPLAN_OPTIONS))
	@cat $(LOGS)/2_1_plan.log
	$(call layout,2_1_floorplan,$(BUILD)/1_synth.v,floorplan,FLOORPLAN_PLAN=$(BUILD)/2_1_floorplan.plan.tcl)

$(BUILD)/2_2_pdn.odb: $(call stamp,$(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_FILES))
	$(call layout,2_2_pdn,$(BUILD)/2_1_floorplan.odb,pdn)

$(BUILD)/2_3_scan_swap.odb: $(call stamp,$(BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_FILES))
	$(call layout,2_3_scan_swap,$(BUILD)/2_2_pdn.odb,scan_swap)

# SPARES
# A build with spares designed in (PLACE_INPUT set to its 2_4_spares.odb) places its groups, fixed over the
# control registers of a first placement, before global placement.
$(BUILD)/2_4_spares.odb: $(call stamp,$(BUILD)/2_3_scan_swap.odb flow/spare_groups.py flow/spare_plan.py flow/layout_files.py \
                                     flow/spare_groups.tcl flow/planned_trees.tcl $(FLOW_FILES))
	$(call layout,2_4_spares,$(BUILD)/2_3_scan_swap.odb,spare_groups,SPARE_PLAN=$(BUILD)/2_4_plan.tcl)
	@grep "^spare" $(LOGS)/2_4_spares.log

# PLACEMENT
PLACE_INPUT = $(BUILD)/2_3_scan_swap.odb

$(BUILD)/3_1_global_place.odb: $(call stamp,$(PLACE_INPUT) flow/global_place.tcl $(FLOW_FILES))
	$(call layout,3_1_global_place,$(PLACE_INPUT),global_place)

$(BUILD)/3_2_scan_stitch.odb: $(call stamp,$(BUILD)/3_1_global_place.odb flow/scan_chains.py flow/layout_files.py \
                                           flow/scan_stitch.tcl $(FLOW_FILES))
	$(call step,3_2_chains,python3 flow/scan_chains.py --def $(BUILD)/3_1_global_place.def \
	    --settings $(FLOW_SETTINGS) --output $(BUILD)/3_2_scan_chains.tcl)
	@cat $(LOGS)/3_2_chains.log
	$(call layout,3_2_scan_stitch,$(BUILD)/3_1_global_place.odb,scan_stitch,SCAN_CHAIN_PLAN=$(BUILD)/3_2_scan_chains.tcl)

$(BUILD)/3_3_hold_tree.odb: $(call stamp,$(BUILD)/3_2_scan_stitch.odb flow/hold_tree.tcl $(FLOW_FILES))
	$(call layout,3_3_hold_tree,$(BUILD)/3_2_scan_stitch.odb,hold_tree)
	@grep "^hold trees" $(LOGS)/3_3_hold_tree.log

$(BUILD)/3_4_detail_place.odb: $(call stamp,$(BUILD)/3_3_hold_tree.odb flow/detail_place.tcl $(FLOW_FILES))
	$(call layout,3_4_detail_place,$(BUILD)/3_3_hold_tree.odb,detail_place)
	@grep -A1 "^worst slack\|^threshold" $(LOGS)/3_4_detail_place.log | grep -v -- "--"

place: $(BUILD)/3_4_detail_place.odb picture

# CLOCK TREE
# From the tree on, every stage times hold at the fast corner as well, and reads the port budgets from the
# built tree.
CORNER_ENV = FAST_LIB_FILES="$(FAST_LIBS)"
TREE_ENV = $(CORNER_ENV) CLOCK_TREE_BUILT=1
BACK_END_FILES = flow/report.tcl flow/extract.tcl $(FLOW_FILES)
export EXTRACTION_RULES
stage_summary = @grep "^timing\|^threshold\|^macro clock\|$(LAYOUT_SUMMARY)\|^eco" $(LOGS)/$(1).log || true

cts: $(BUILD)/4_1_cts.odb

$(BUILD)/4_1_cts.odb: $(call stamp,$(BUILD)/3_4_detail_place.odb flow/cts.tcl $(BACK_END_FILES))
	$(call layout,4_1_cts,$(BUILD)/3_4_detail_place.odb,cts,$(CORNER_ENV))
	$(call stage_summary,4_1_cts)

# ROUTING
route: $(BUILD)/5_3_eco.odb

$(BUILD)/5_1_grt.odb: $(call stamp,$(BUILD)/4_1_cts.odb flow/global_route.tcl $(BACK_END_FILES))
	$(call layout,5_1_grt,$(BUILD)/4_1_cts.odb,global_route,$(TREE_ENV))
	$(call stage_summary,5_1_grt)

$(BUILD)/5_2_route.odb: $(call stamp,$(BUILD)/5_1_grt.odb flow/detail_route.tcl $(BACK_END_FILES))
	$(call layout,5_2_route,$(BUILD)/5_1_grt.odb,detail_route,$(TREE_ENV))
	$(call stage_summary,5_2_route)

# A round of repair on the routed database, for what fails once the wires are extracted. It keeps the database
# as it is when nothing fails. ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's parasitics of this layout.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

$(BUILD)/5_3_eco.odb: $(call stamp,$(BUILD)/5_2_route.odb flow/eco.tcl $(BACK_END_FILES))
	$(call layout,5_3_eco,$(BUILD)/5_2_route.odb,eco,$(TREE_ENV) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST))
	$(call stage_summary,5_3_eco)

# Hold buffers and the worst hold slack by path class on the final layout
HOLD_CLASSES_REPORT = $(BUILD)/reports/hold_classes.rpt

hold-classes: $(BUILD)/6_1_fill.odb
	@mkdir -p $(dir $(HOLD_CLASSES_REPORT))
	$(call layout,hold_classes,$(BUILD)/6_1_fill.odb,hold_classes,$(TREE_ENV) HOLD_CLASSES_REPORT=$(HOLD_CLASSES_REPORT))
	@cat $(HOLD_CLASSES_REPORT)

# Latency and transition of each macro's clock pin at SS, against the registers that it exchanges data with
MACRO_CLOCK_REPORT = $(BUILD)/reports/macro_clock.rpt

macro-clock: $(BUILD)/6_1_fill.odb
	@mkdir -p $(dir $(MACRO_CLOCK_REPORT))
	$(call step,macro_clock,env MACRO_CLOCK_LIBS="$(SLOW_LIBS)" MACRO_CLOCK_DEF=$(BUILD)/final.def \
	    MACRO_CLOCK_SDC=$(SDC_DIR)/func.sdc MACRO_CLOCK_RULES=$(EXTRACTION_RULES) MACRO_CLOCK_REPORT=$(MACRO_CLOCK_REPORT) \
	    $(LAYOUT) flow/macro_clock.tcl)
	@cat $(MACRO_CLOCK_REPORT)

# FILL AND FINAL VIEWS
final: $(BUILD)/final.gds routed-picture pin-map

$(BUILD)/6_1_fill.odb: $(call stamp,$(BUILD)/5_3_eco.odb flow/fill.tcl $(BACK_END_FILES))
	$(call layout,6_1_fill,$(BUILD)/5_3_eco.odb,fill,$(TREE_ENV))
	@for extension in odb def v; do cp $(BUILD)/6_1_fill.$$extension $(BUILD)/final.$$extension; done

$(BUILD)/final.def: $(BUILD)/6_1_fill.odb

# The GDS is streamed by KLayout with the kit's layer map, and the cells stay instances of the kit's layouts.
PYTHON_EXE ?= python3

$(BUILD)/final.gds: $(call stamp,$(BUILD)/6_1_fill.odb flow/gds.py)
	$(call step,6_2_gds,$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --top $(DESIGN) --tech $(LAYER_TECH) \
	    --lef $(LEF_FILES) --cells $(CELL_GDS) --empty $(GDS_EMPTY_CELLS) --output $@)
	@cat $(LOGS)/6_2_gds.log

# HAND-OFF VIEWS
include flow/handoff.mk

# RELEASE 1.1: THE ECO ON THE 1.0 DATABASE
# The ECO's hand-off, checks and pictures run the rules above in a make of their own on the ECO folder, which
# then takes none of the ECO's rules, so that no rule is defined twice. Another release on these rules names
# its own ECO_DESIGN.
ifneq ($(BUILD),build/$(or $(ECO_DESIGN),$(DESIGN)_eco))
include eco/eco.mk
endif

# RELEASE 1.0.1: THE RESET AND INJECTION MENDS AS ECOS ON THE 1.0 DATABASE
include reset_eco/reset_eco.mk

# RELEASE 1.2: THE 1 GHZ GRADE
include grade/grade.mk

# RELEASE 1.3: THE LOW-POWER BUILD OF THE GRADE
include lp/lp.mk

# RELEASE 1.4: THE SPARE-CELL BASE AND ITS METAL-ONLY ECO
include spares/spares.mk
include metal_eco/metal_eco.mk

# RELEASE 1.5: THE COMPACT BUILD
include compact/compact.mk

# The pin map of the integration notes, from the final DEF.
PIN_MAP = doc/pin_map.rst
pin-map: $(PIN_MAP)

$(PIN_MAP): $(call stamp,$(BUILD)/6_1_fill.odb flow/pin_map.py flow/settings.tcl)
	python3 flow/pin_map.py --def $(BUILD)/final.def --settings flow/settings.tcl --output $@

# The routed picture, like the placed one, from the final DEF.
ROUTED_PICTURE = doc/images/routed.png
routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(call stamp,$(BUILD)/6_1_fill.odb flow/picture.tcl)
	@mkdir -p $(@D)
	$(call step,routed_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=600 openroad -no_splash -exit flow/picture.tcl)

# PICTURE
# The router draws no pictures, so the open tool renders the placed DEF.
PICTURE = doc/images/placed.png
picture: $(PICTURE)

$(PICTURE): $(call stamp,$(BUILD)/3_4_detail_place.odb flow/picture.tcl)
	@mkdir -p $(@D)
	$(call step,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_4_detail_place.def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=600 openroad -no_splash -exit flow/picture.tcl)

# UNIT PICTURE
# The final layout with the cells of each unit in a colour of their own. PICTURE_INSTANCES may name a file of
# instance names, one a line, which are then drawn alone over the grey layout, for example
# make unit-picture PICTURE_INSTANCES=eco_cells.txt UNIT_PICTURE=doc/images/eco_cells.png
UNIT_PICTURE = doc/images/placed_units.png
PICTURE_INSTANCES ?=
unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(call stamp,$(BUILD)/6_1_fill.odb flow/unit_picture.tcl $(PICTURE_INSTANCES))
	@mkdir -p $(@D)
	$(call step,unit_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def \
	    PICTURE_INSTANCES=$(PICTURE_INSTANCES) PICTURE_PNG=$@ PICTURE_WIDTH=900 \
	    openroad -gui -no_splash -exit flow/unit_picture.tcl)

# SIGN-OFF
# Every release from synthesis to its hand-off views, then its whole sign-off run and own checks, in three
# streams side by side: releases 1.0 and 1.1, releases 1.2, 1.5 and 1.0.1, and releases 1.3 and 1.4, whose
# layouts each start from the one before (release 1.0.1's two edits from release 1.0's). Each stream logs to its own
# file in build/logs. Every step runs even when another has failed, a missing target fails, and the target
# fails naming each stream and step that failed.
#
# The sign-off runs of releases 1.1, 1.2 and 1.3 hold their layouts to release 1.0's routed DEF, so every
# stream builds release 1.0's layout under a lock before its first sign-off run, and only the first to get the
# lock does the work. Release 1.4's runs hold theirs to the layouts before them in the same stream, and release
# 1.0.1's to its reset edit's.
#
# Each sign-off step (a whole sign-off run and its own checks) holds one of SIGNOFF_SLOTS slots, so at most
# two go at once: three at once took all 47 GB of the machine and two runs were killed for memory (run 025).
# Release 1.5's run is its release run, with the locked limits compared and nothing open. SIGNOFF_SERIAL=1
# runs one at a time. The memory in use on the machine is logged each minute. An own check that fails with
# a row in signoff/pending is printed as open at the end, and the target then passes.
SIGNOFF_LOGS = build/logs
SIGNOFF_THREADS = 8
SIGNOFF_CORES = 7
SIGNOFF_SERIAL =

signoff_make = $(MAKE) --no-print-directory -j 1 THREADS=$(SIGNOFF_THREADS)
signoff_layout_lock = flock $(SIGNOFF_LOGS)/signoff_layout_1_0.lock
SIGNOFF_SLOTS = $(if $(SIGNOFF_SERIAL),1,2)
signoff_slot = scripts/slot.sh $(SIGNOFF_SLOTS) $(SIGNOFF_LOGS)

# $(call signoff_step,NAME,COMMANDS): one step of a stream, which goes on when the step fails
signoff_step = echo "[$$(date +%T)] $(1)"; { $(2); } || { echo "signoff step failed: $(1)"; failed=1; };

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	while true; do echo "$$(date +%T) $$(free -m | awk '/^Mem:/ {print $$3}') MB"; sleep 60; done \
	    > $(SIGNOFF_LOGS)/signoff_memory.log & memory=$$!; \
	( failed=0; \
	  $(call signoff_step,release 1.0 layout,$(signoff_layout_lock) $(signoff_make) final handoff) \
	  $(call signoff_step,release 1.0 sign-off run,$(signoff_slot) signoff run -j $(SIGNOFF_CORES) \
	      --out build/signoff/$(DESIGN) $(SIGNOFF_CONFIG)) \
	  $(call signoff_step,release 1.0 own checks,$(signoff_slot) $(signoff_make) own-checks) \
	  $(call signoff_step,release 1.1 layout,$(signoff_make) eco-handoff) \
	  $(call signoff_step,release 1.1 sign-off,$(signoff_slot) $(signoff_make) signoff-eco) \
	  exit $$failed ) > $(SIGNOFF_LOGS)/signoff_1_0_1_1.log 2>&1 & stream_1_0=$$!; \
	( failed=0; \
	  $(call signoff_step,release 1.2 layout,$(signoff_make) grade-final && $(signoff_make) grade-handoff) \
	  $(call signoff_step,release 1.0 layout,$(signoff_layout_lock) $(signoff_make) final handoff) \
	  $(call signoff_step,release 1.2 sign-off,$(signoff_slot) $(signoff_make) signoff-1ghz) \
	  $(call signoff_step,release 1.5 layout,$(signoff_make) compact-final && $(signoff_make) compact-handoff) \
	  $(call signoff_step,release 1.5 release sign-off,$(signoff_slot) $(signoff_make) signoff-1ghz-compact \
	      COMPACT_SIGNOFF_OPTIONS=--release) \
	  $(call signoff_step,release 1.0.1 layout,$(signoff_make) reset-eco-base-final && $(signoff_make) reset-eco-handoff) \
	  $(call signoff_step,release 1.0.1 sign-off,$(signoff_slot) $(signoff_make) signoff-reset-eco) \
	  exit $$failed ) > $(SIGNOFF_LOGS)/signoff_1_2_1_5_1_0_1.log 2>&1 & stream_1_2=$$!; \
	( failed=0; \
	  $(call signoff_step,release 1.3 layout,$(signoff_make) lp-final && $(signoff_make) lp-handoff) \
	  $(call signoff_step,release 1.0 layout,$(signoff_layout_lock) $(signoff_make) final handoff) \
	  $(call signoff_step,release 1.3 sign-off,$(signoff_slot) $(signoff_make) signoff-1ghz-lp) \
	  $(call signoff_step,release 1.4 base sign-off,$(signoff_slot) $(signoff_make) signoff-1ghz-lp-spares) \
	  $(call signoff_step,release 1.4 ECO sign-off,$(signoff_slot) $(signoff_make) signoff-1ghz-lp-metal-eco) \
	  exit $$failed ) > $(SIGNOFF_LOGS)/signoff_1_3_1_4.log 2>&1 & stream_1_3=$$!; \
	failed=""; \
	for stream in 1_0_1_1:$$stream_1_0 1_2_1_5_1_0_1:$$stream_1_2 1_3_1_4:$$stream_1_3; do \
	    log=$(SIGNOFF_LOGS)/signoff_$${stream%%:*}.log; \
	    if wait $${stream#*:}; then echo "passed: $$log"; \
	    else echo "FAILED: $$log"; grep "^signoff step failed" $$log; failed="$$failed $$log"; fi; \
	done; \
	kill $$memory; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min, at most $$(sort -n -k2 $(SIGNOFF_LOGS)/signoff_memory.log \
	    | tail -1 | cut -d' ' -f2) MB of memory in use"; \
	grep -h "^own check open" $(foreach stream,1_0_1_1 1_2_1_5_1_0_1 1_3_1_4,$(SIGNOFF_LOGS)/signoff_$(stream).log) \
	    | sed 's/^/make signoff: OPEN, /'; \
	if [ -n "$$failed" ]; then echo "make signoff failed in$$failed"; exit 1; fi

# CI
# The whole CI: sign-off of the sources, bench, mutants and coverage, the model's own tests, the
# four-state reset, upset and retire-in-rollback checks of the RTL, the flow through global placement
# with its checks, the own checks' selftests, the equivalence proof and the early sign-off of the
# placed design, then release 1.1's sources and checks that need no layout, release 1.4's patched sources
# with theirs, release 1.5's flow through global placement with the same checks, and release 1.0.1's
# sources, bench, mutants and coverage. The layouts of
# releases 1.2 to 1.4 are frozen and signed off, and make signoff rebuilds them, so CI runs no flow of theirs.
#
# Under make -j the parts run side by side, and .WAIT splits them in two halves. Two sign-off runs that
# build mutants once failed side by side with "Text file busy", and ci-early shares its configuration's
# name with ci-signoff, so ci-eco and ci-early wait for ci-signoff.
SIGNOFF_CI_CHECKS = lock,design,bench,mutants,coverage

ci: ci-signoff ci-model check-four-state check-upset check-retire-in-rollback check-unit-update-buffer \
    check-unit-update-buffer-selftest campaign-short campaign-selftest ci-flow check-floorplan-selftest own-checks-selftest \
    check-dead-outputs-selftest check-grade-lef-selftest check-macro-model-lp-selftest check-leakage-lp-selftest ci-equivalence \
    check-dead-outputs-spares-selftest ci-compact .WAIT ci-eco ci-early ci-metal-eco ci-reset-eco

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)

ci-model:
	python3 -m pytest -q tests

model:
	$(MAKE) -C murphi model

# The flow through global placement and scan stitching, held to its constraints, macro rules, supply pins
# and floorplan targets.
ci-flow: $(BUILD)/3_2_scan_stitch.odb
	$(call step,ci_func,env CHECK_DB=$(BUILD)/3_2_scan_stitch.odb CHECK_SDC=$(SDC_DIR)/func.sdc CHECK_DIR=$(LOGS) \
	    $(LAYOUT) flow/check_design.tcl)
	@grep "^clean" $(LOGS)/ci_func.log
	$(call step,ci_shift,env CHECK_DB=$(BUILD)/3_2_scan_stitch.odb CHECK_SDC=$(SDC_DIR)/shift.sdc CHECK_DIR=$(LOGS) \
	    $(LAYOUT) flow/check_design.tcl)
	@grep "^clean" $(LOGS)/ci_shift.log
	$(call step,ci_grid,env CHECK_DB=$(BUILD)/2_2_pdn.odb $(LAYOUT) flow/check_grid.tcl)
	@grep "^clean" $(LOGS)/ci_grid.log
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --lef $(LEF_FILES) \
	    --floorplan $(BUILD)/2_3_scan_swap.def --placed $(BUILD)/3_2_scan_stitch.def$(if $(FLOORPLAN_CHECK_OPTIONS), $(FLOORPLAN_CHECK_OPTIONS))

# A hand-made placement with planted faults must fail, and each fault must be named.
FLOORPLAN_CASE = tests/cases/floorplan/bad_placed.def
# The same placement with the low-power build's macro clock gates, one of them 10 um from its macro
FLOORPLAN_GATE_CASE = tests/cases/floorplan/gates_placed.def
FLOORPLAN_CASE_FAULTS = "keep-out: centre" "keep-out: routing obstructions" "keep-out: no cell inside" \
                        "pins: every port" "u_ram_t1_s2.u_macro faces west" "chains: each runs" \
                        "chains: 8 of nearly equal length"

check-floorplan-selftest:
	@mkdir -p $(LOGS)
	@if python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(LEF_FILES) \
	        --placed $(FLOORPLAN_CASE) > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan.py passed $(FLOORPLAN_CASE)"; exit 1; fi
	@for fault in $(FLOORPLAN_CASE_FAULTS); do \
	    grep -q "^FAIL .*$$fault" $(LOGS)/check_floorplan_selftest.log \
	        || { echo "check_floorplan.py missed: $$fault"; exit 1; }; done
	@echo "check_floorplan.py refused $(FLOORPLAN_CASE) with every planted fault"
	@if python3 scripts/check_floorplan.py --settings flow/settings_1ghz_lp.tcl --lef $(LEF_FILES) \
	        --placed $(FLOORPLAN_GATE_CASE) > $(LOGS)/check_floorplan_gates_selftest.log 2>&1; then \
	    echo "check_floorplan.py passed $(FLOORPLAN_GATE_CASE)"; exit 1; fi
	$(call refused,$(LOGS)/check_floorplan_gates_selftest.log,$(FLOORPLAN_GATE_CASE),\
	    "FAIL macro clock gates: u_ckpt.u_ram_t0_s2.u_gate.u_icg on the pin edge of its macro$(comma) 13.42 um")

# The stitched netlist is proved equal to the RTL, with scan_en low and the scan outputs left out. The
# checker refuses paths through links and inputs in its own folder, so it runs in the real build folder.
ci-equivalence: $(BUILD)/3_2_scan_stitch.odb
	@mkdir -p $(EQUIVALENCE_DIR)/ref
	$(call step,eq_reference,$(call reference,$(DESIGN),$(SLOW_LIBS),scan_out,$(EQUIVALENCE_DIR)/ref/ref.v,$(RTL_FILES)))
	$(call step,eq_job,$(EQUIVALENCE_JOB) --netlist $(BUILD)/3_2_scan_stitch.v --folder $(EQUIVALENCE_DIR) \
	    --top $(DESIGN) --libs $(SLOW_LIBS) --budget $(EQUIVALENCE_BUDGET_S) --threads $(THREADS))
	$(call step,eq_proof,sh -c 'cd "$$(realpath $(EQUIVALENCE_DIR))" && $(EQUIVALENCE) job.yaml')
	@tail -3 $(LOGS)/eq_proof.log

ci-early: $(BUILD)/3_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_scan_stitch.def

# CELL COUNT BY UNIT
# A second synthesis names each cell by its unit; the flat netlist gives the totals and the threshold mix.
cell-count: $(BUILD)/1_synth.v
	$(call step,1_units,env SYNTH_COUNT_UNITS=1 $(SYNTHESIS) $(BUILD)/1_units)
	python3 flow/unit_count.py --netlist $(BUILD)/1_units/synth.v --flat-netlist $(BUILD)/1_synth.v \
	    --top $(DESIGN) --rtl-top rtl/$(DESIGN).sv --lef $(LEF_FILES) --output runs/cell_count.rst

# CELL BREAKDOWN
# The placed cells of the final layout by origin, from the synthesized netlist and the DEF of every stage. The
# hold buffers by class come from make hold-classes on the same layout.
BREAKDOWN_STAGES = 2_3_scan_swap $(if $(filter %/2_4_spares.odb,$(PLACE_INPUT)),2_4_spares) 3_1_global_place 3_2_scan_stitch 3_3_hold_tree 3_4_detail_place 4_1_cts 5_1_grt \
                   5_2_route 5_3_eco

CELL_BREAKDOWN = runs/cell_breakdown.rst

cell-breakdown: $(BUILD)/final.def
	python3 flow/cell_breakdown.py --netlist $(BUILD)/1_synth.v --top $(DESIGN) --lef $(LEF_FILES) \
	    --stages $(foreach stage,$(BREAKDOWN_STAGES),$(BUILD)/$(stage).def) $(BUILD)/final.def \
	    --hold-classes $(HOLD_CLASSES_REPORT) --output $(CELL_BREAKDOWN)

versions:
	@$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(EQUIVALENCE_VERSION); $(SIMULATOR_VERSION)

clean-flow:
	rm -rf $(BUILD)
