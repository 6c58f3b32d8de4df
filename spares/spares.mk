# RELEASE 1.4: THE SPARE-CELL BASE OF THE LOW-POWER BUILD
# Spare groups go onto free sites of release 1.3's routed layout before fill, with every 1.3 cell locked where
# it stands. Only the nets that the spares touch are routed again, then the block is filled and streamed.
# The layout rules run in the top-level make, with the low-power build's cells, constraints and settings.
SPARES_GRADE = 1ghz_lp_spares
SPARES_BUILD = build/$(DESIGN)_$(SPARES_GRADE)
SPARES_BASE = build/$(DESIGN)_1ghz_lp/5_3_eco
SPARES_SETTINGS = flow/settings_$(SPARES_GRADE).tcl
SPARES_SDC_DIR = constraints/1ghz
SPARES_STAMPS = $(SPARES_BUILD)/stamps
SPARES_REPORT = $(SPARES_BUILD)/reports/spares.rst
SPARES_FILES = flow/open.tcl flow/save.tcl flow/extract.tcl flow/report.tcl flow/settings.tcl flow/settings_1ghz.tcl \
               flow/settings_1ghz_lp.tcl $(SPARES_SETTINGS) $(wildcard $(SPARES_SDC_DIR)/*.sdc) constraints/shift.sdc \
               constraints/electrical.sdc flow/kit.mk tools/tools.mk $(LAYOUT_HOOKS)

.PHONY: spares-route spares-final spares-report

# The grade's make on the spare build folder sees none of these rules, which would give its stages a
# second recipe.
ifneq ($(BUILD),$(SPARES_BUILD))

$(SPARES_BUILD)/%: LOGS = $(SPARES_BUILD)/logs
$(SPARES_BUILD)/%: THRESHOLDS = R L SL
$(SPARES_BUILD)/%: FLOW_SETTINGS = $(SPARES_SETTINGS)
$(SPARES_BUILD)/%: FLOW_SDC = $(SPARES_SDC_DIR)/func.sdc

spares_stamp = $(patsubst %,$(SPARES_STAMPS)/%.sha256,$(1))

$(SPARES_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

spares_layout = $(call step,$(1),env STAGE_INPUT=$(2) STAGE_OUTPUT=$(SPARES_BUILD)/$(1) $(4) $(LAYOUT) flow/$(3).tcl)

spares-route: $(SPARES_BUILD)/5_4_spares.odb

spares-final: $(SPARES_BUILD)/final.gds $(SPARES_REPORT)

# SPARES
$(SPARES_BUILD)/5_4_spares.odb: $(call spares_stamp,$(SPARES_BASE).odb $(SPARES_BASE).def flow/spare_plan.py \
                                             flow/layout_files.py flow/spares.tcl $(SPARES_FILES))
	@mkdir -p $(@D)
	$(call step,5_4_plan,python3 flow/spare_plan.py --def $(SPARES_BASE).def --lef $(LEF_FILES) \
	    --settings $(SPARES_SETTINGS) --output $(SPARES_BUILD)/5_4_plan.tcl --json $(SPARES_BUILD)/5_4_plan.json)
	@grep -v "skipped" $(LOGS)/5_4_plan.log
	$(call spares_layout,5_4_spares,$(SPARES_BASE).odb,spares,$(TREE_ENV) SPARE_PLAN=$(SPARES_BUILD)/5_4_plan.tcl)
	@grep "^spares: [0-9]* cells\|^spares: incremental\|^spares: detailed\|^spares: extracted\|^spares: [0-9]* hold\|^timing" \
	    $(LOGS)/5_4_spares.log

$(SPARES_BUILD)/5_4_spares.def $(SPARES_BUILD)/5_4_spares.v $(SPARES_BUILD)/5_4_plan.json: $(SPARES_BUILD)/5_4_spares.odb

# FILL AND FINAL VIEWS
$(SPARES_BUILD)/6_1_fill.odb: $(call spares_stamp,$(SPARES_BUILD)/5_4_spares.odb flow/fill.tcl $(SPARES_FILES))
	$(call spares_layout,6_1_fill,$(SPARES_BUILD)/5_4_spares.odb,fill,$(TREE_ENV))
	@for extension in odb def v; do cp $(SPARES_BUILD)/6_1_fill.$$extension $(SPARES_BUILD)/final.$$extension; done

$(SPARES_BUILD)/final.odb $(SPARES_BUILD)/final.def $(SPARES_BUILD)/final.v: $(SPARES_BUILD)/6_1_fill.odb

$(SPARES_BUILD)/final.gds: $(call spares_stamp,$(SPARES_BUILD)/6_1_fill.odb flow/gds.py)
	$(call step,6_2_gds,$(PYTHON_EXE) flow/gds.py --def $(SPARES_BUILD)/final.def --top $(DESIGN) --tech $(LAYER_TECH) \
	    --lef $(LEF_FILES) --cells $(CELL_GDS) --empty $(GDS_EMPTY_CELLS) --output $@)
	@cat $(LOGS)/6_2_gds.log

# REPORT
# Spares by cell and by region, the utilization before and after, the distance from each control register
# to its nearest group, and a check that every 1.3 cell stands where it stood in the 1.3 DEF.
spares-report: $(SPARES_REPORT)

$(SPARES_REPORT): $(call spares_stamp,$(SPARES_BUILD)/5_4_spares.odb $(SPARES_BUILD)/6_1_fill.odb flow/spare_report.py)
	@mkdir -p $(@D)
	python3 flow/spare_report.py --before $(SPARES_BASE).def --after $(SPARES_BUILD)/5_4_spares.def \
	    --final $(SPARES_BUILD)/final.def --plan $(SPARES_BUILD)/5_4_plan.json --lef $(LEF_FILES) \
	    --settings $(SPARES_SETTINGS) --liberty $(filter-out %fakeram_32x46.lib,$(TYP_LIBS)) --output $@

# The report must refuse a layout in which a 1.3 cell stands elsewhere: the selftest moves one cell of the 1.3
# DEF by a site and gives that as the layout before the spares.
SPARES_SELFTEST = $(SPARES_BUILD)/selftest

.PHONY: spares-report-selftest

spares-report-selftest: THRESHOLDS = R L SL
spares-report-selftest: $(SPARES_REPORT)
	@mkdir -p $(SPARES_SELFTEST)
	@sed -e 's/^    - _45829_ INVx1_ASAP7_75t_R + PLACED ( 36828 70740 ) N ;/    - _45829_ INVx1_ASAP7_75t_R + PLACED ( 36882 70740 ) N ;/' \
	    $(SPARES_BASE).def > $(SPARES_SELFTEST)/moved.def
	@! cmp -s $(SPARES_BASE).def $(SPARES_SELFTEST)/moved.def \
	    || { echo "FAIL the selftest's change matches no cell of $(SPARES_BASE).def"; exit 1; }
	@if python3 flow/spare_report.py --before $(SPARES_SELFTEST)/moved.def --after $(SPARES_BUILD)/5_4_spares.def \
	        --final $(SPARES_BUILD)/final.def --plan $(SPARES_BUILD)/5_4_plan.json --lef $(LEF_FILES) \
	        --settings $(SPARES_SETTINGS) --liberty $(filter-out %fakeram_32x46.lib,$(TYP_LIBS)) \
	        --output $(SPARES_SELFTEST)/spares.rst > $(SPARES_SELFTEST)/moved.log 2>&1; then \
	    echo "spare_report.py passed a moved cell"; exit 1; fi
	$(call refused,$(SPARES_SELFTEST)/moved.log,moved.def,"FAIL 1 cells of $(SPARES_SELFTEST)/moved.def moved$(comma) resized or removed$(comma) first _45829_")

endif

# DEAD CELLS
# Spares drive nothing until an ECO connects them: the check lists them apart by their prefix and still fails
# on any other cell that drives nothing.
SPARES_CHECKS = $(SPARES_BUILD)/own_checks

.PHONY: check-dead-outputs-spares check-dead-outputs-spares-selftest

check-dead-outputs-spares: THRESHOLDS = R L SL
check-dead-outputs-spares:
	@mkdir -p $(SPARES_CHECKS)
	python3 scripts/dead_outputs.py --netlist $(SPARES_BUILD)/final.v --top $(DESIGN) --lef $(LEF_FILES) \
	    --max $(DEAD_OUTPUTS_MAX) --spare-prefix spare_ --list $(SPARES_CHECKS)/dead_outputs.txt

# A netlist with a spare gate and its tie cell, and one other cell that drives nothing: the other cell must
# fail and be named, and the spares must be listed.
check-dead-outputs-spares-selftest:
	@mkdir -p $(SPARES_CHECKS)/selftest
	@if python3 scripts/dead_outputs.py --netlist $(DEAD_OUTPUTS_CASES)/spare_and_dead.v --top spare_and_dead \
	        --lef $(LEF_FILES) --max 0 --spare-prefix spare_ > $(SPARES_CHECKS)/selftest/dead_outputs.log 2>&1; then \
	    echo "dead_outputs.py passed $(DEAD_OUTPUTS_CASES)/spare_and_dead.v"; exit 1; fi
	$(call refused,$(SPARES_CHECKS)/selftest/dead_outputs.log,spare_and_dead.v,"FAIL 1 dead cells$(comma) above 0" \
	    "dead output u_dead_nand/Y (NAND2x1_ASAP7_75t_R)$(comma) net n_dead" \
	    "spare cells (not counted): 2$(comma) 1 NOR2x1_ASAP7_75t_R$(comma) 1 TIELOx1_ASAP7_75t_R" \
	    "spare spare_g000_nor2_0 (NOR2x1_ASAP7_75t_R)")

# SIGN-OFF OF THE BASE
# The base, the sign-off command and the own checks. All of them run even when one fails.
.PHONY: signoff-1ghz-lp-spares own-checks-1ghz-lp-spares

signoff-1ghz-lp-spares: spares-final
	@status=0; signoff run signoff/$(DESIGN)_$(SPARES_GRADE).toml || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz-lp-spares || status=1; \
	exit $$status

# The grade's own checks on the base's folder, and the report that holds every 1.3 cell in its place
own-checks-1ghz-lp-spares:
	@failed=""; $(MAKE) --no-print-directory GRADE=$(SPARES_GRADE) own-checks-1ghz || failed="$$failed own-checks-1ghz"; \
	$(MAKE) --no-print-directory spares-report spares-report-selftest || failed="$$failed spares-report"; \
	if [ -n "$$failed" ]; then echo "own checks of the spare-cell base failed:$$failed"; exit 1; fi
	@echo "own checks of the spare-cell base passed"
