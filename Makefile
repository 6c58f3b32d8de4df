DESIGN = floralarch_fpu
.DEFAULT_GOAL := all
THREADS = 8
BUILD = build/$(DESIGN)
LOGS = $(BUILD)/logs
EQUIVALENCE_DIR = $(BUILD)/equivalence
STAMPS = $(BUILD)/stamps

include tools/tools.mk

include flow/kit.mk

# The project's own checks of the layout, beside sign-off
-include scripts/checks.mk

# SOURCES
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/electrical.sdc
FLOW_FILES = flow/open.tcl flow/save.tcl flow/settings.tcl flow/kit.mk $(SDC_FILES) tools/tools.mk

export PLATFORM_DIR LEF_FILES LAYOUT_DONT_USE
export LIB_FILES = $(SLOW_LIBS)
export DESIGN_TOP = $(DESIGN)
export FLOW_SDC = constraints/func.sdc
export SYNTH_THREADS = $(THREADS)
export SYNTH_TOP = $(DESIGN)
export SYNTH_FILES = $(RTL_FILES)
export SYNTH_SDC = constraints/func.sdc
export SYNTH_RESET = rst_n
export SYNTH_LIBS = $(SLOW_LIBS)
export SYNTH_DONT_USE = $(DONT_USE)

.PHONY: all synth floorplan place picture ci ci-signoff ci-model model ci-flow ci-equivalence ci-early check-floorplan check-floorplan-selftest \
        cell-count versions clean-flow FORCE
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
	@grep -h "FLOW-040" $(LOGS)/1_synth.log || true

# FLOORPLAN
floorplan: $(BUILD)/2_3_scan_swap.odb

$(BUILD)/2_1_floorplan.odb: $(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan.py flow/layout_files.py $(FLOW_FILES))
	$(call step,2_1_plan,python3 flow/floorplan.py --netlist $(BUILD)/1_synth.v --top $(DESIGN) \
	    --settings flow/settings.tcl --lef $(LEF_FILES) --output $(BUILD)/2_1_floorplan.plan.tcl)
	@cat $(LOGS)/2_1_plan.log
	$(call layout,2_1_floorplan,$(BUILD)/1_synth.v,floorplan,FLOORPLAN_PLAN=$(BUILD)/2_1_floorplan.plan.tcl)

$(BUILD)/2_2_pdn.odb: $(call stamp,$(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_FILES))
	$(call layout,2_2_pdn,$(BUILD)/2_1_floorplan.odb,pdn)

$(BUILD)/2_3_scan_swap.odb: $(call stamp,$(BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_FILES))
	$(call layout,2_3_scan_swap,$(BUILD)/2_2_pdn.odb,scan_swap)

# PLACEMENT
$(BUILD)/3_1_global_place.odb: $(call stamp,$(BUILD)/2_3_scan_swap.odb flow/global_place.tcl $(FLOW_FILES))
	$(call layout,3_1_global_place,$(BUILD)/2_3_scan_swap.odb,global_place)

$(BUILD)/3_2_scan_stitch.odb: $(call stamp,$(BUILD)/3_1_global_place.odb flow/scan_chains.py flow/layout_files.py \
                                           flow/scan_stitch.tcl $(FLOW_FILES))
	$(call step,3_2_chains,python3 flow/scan_chains.py --def $(BUILD)/3_1_global_place.def \
	    --settings flow/settings.tcl --output $(BUILD)/3_2_scan_chains.tcl)
	@cat $(LOGS)/3_2_chains.log
	$(call layout,3_2_scan_stitch,$(BUILD)/3_1_global_place.odb,scan_stitch,SCAN_CHAIN_PLAN=$(BUILD)/3_2_scan_chains.tcl)

$(BUILD)/3_3_hold_tree.odb: $(call stamp,$(BUILD)/3_2_scan_stitch.odb flow/hold_tree.tcl $(FLOW_FILES))
	$(call layout,3_3_hold_tree,$(BUILD)/3_2_scan_stitch.odb,hold_tree)
	@grep "^hold trees" $(LOGS)/3_3_hold_tree.log

$(BUILD)/3_4_detail_place.odb: $(call stamp,$(BUILD)/3_3_hold_tree.odb flow/detail_place.tcl $(FLOW_FILES))
	$(call layout,3_4_detail_place,$(BUILD)/3_3_hold_tree.odb,detail_place)
	@grep -A1 "^worst slack\|^threshold" $(LOGS)/3_4_detail_place.log | grep -v -- "--"

place: $(BUILD)/3_4_detail_place.odb picture

# PICTURE
# The router draws no pictures, so the open tool renders the placed DEF.
PICTURE = doc/images/placed.png
picture: $(PICTURE)

$(PICTURE): $(call stamp,$(BUILD)/3_4_detail_place.odb flow/picture.tcl)
	@mkdir -p $(@D)
	$(call step,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_4_detail_place.def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=600 openroad -no_splash -exit flow/picture.tcl)

# CI
# The whole CI: sign-off of the sources and bench, the model's own tests, the flow through global
# placement with its checks, the equivalence proof and the early sign-off of the placed design.
SIGNOFF_CI_CHECKS = lock,design,bench,mutants

ci: ci-signoff ci-model ci-flow check-floorplan-selftest ci-equivalence ci-early

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS)

ci-model:
	python3 -m pytest -q tests

model:
	$(MAKE) -C murphi model

# The flow through global placement and scan stitching, held to its constraints, macro rules, supply pins
# and floorplan targets.
ci-flow: $(BUILD)/3_2_scan_stitch.odb
	$(call step,ci_func,env CHECK_DB=$(BUILD)/3_2_scan_stitch.odb CHECK_SDC=constraints/func.sdc CHECK_DIR=$(LOGS) \
	    $(LAYOUT) flow/check_design.tcl)
	@grep "^clean" $(LOGS)/ci_func.log
	$(call step,ci_shift,env CHECK_DB=$(BUILD)/3_2_scan_stitch.odb CHECK_SDC=constraints/shift.sdc CHECK_DIR=$(LOGS) \
	    $(LAYOUT) flow/check_design.tcl)
	@grep "^clean" $(LOGS)/ci_shift.log
	$(call step,ci_grid,env CHECK_DB=$(BUILD)/2_2_pdn.odb $(LAYOUT) flow/check_grid.tcl)
	@grep "^clean" $(LOGS)/ci_grid.log
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(LEF_FILES) \
	    --floorplan $(BUILD)/2_3_scan_swap.def --placed $(BUILD)/3_2_scan_stitch.def

# A hand-made placement with planted faults must fail, and each fault must be named.
FLOORPLAN_CASE = tests/cases/floorplan/bad_placed.def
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
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_scan_stitch.def

# CELL COUNT BY UNIT
# A second synthesis names each cell by its unit; the flat netlist gives the totals and the threshold mix.
cell-count: $(BUILD)/1_synth.v
	$(call step,1_units,env SYNTH_COUNT_UNITS=1 $(SYNTHESIS) $(BUILD)/1_units)
	python3 flow/unit_count.py --netlist $(BUILD)/1_units/synth.v --flat-netlist $(BUILD)/1_synth.v \
	    --top $(DESIGN) --rtl-top rtl/$(DESIGN).sv --lef $(LEF_FILES) --output runs/cell_count.rst

versions:
	@$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(EQUIVALENCE_VERSION); $(SIMULATOR_VERSION)

clean-flow:
	rm -rf $(BUILD)
