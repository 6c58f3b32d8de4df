# RELEASE 1.2: THE 1 GHZ GRADE OF RELEASE 1.1
# A new layout from synthesis of release 1.1's sources, in release 1.0's outline, pins and pin order, at a
# clock of 1.0 ns, with SLVT cells beside the RVT and LVT ones. The grade's sources are a copy of rtl/ and
# tb/ with eco/'s patches and then the grade's own (grade/*.patch, if any) applied; rtl/, tb/ and eco/ stay
# as they are, so that releases 1.0 and 1.1 still rebuild bit for bit.
#
# Each grade-TARGET runs the Makefile's TARGET in a make of its own, on the grade's build folder, sources,
# constraints (constraints/1ghz), settings (flow/settings_1ghz.tcl) and cells. The build folder thus has
# rules of its own, and no rule of another release is redefined.
#
# GRADE=1ghz_lp on make's command line gives release 1.3, the low-power build of the grade: the same rules
# on a build folder, settings and views of its own, with the patches of lp/ on top of the grade's sources.
GRADE = 1ghz
GRADE_DESIGN = $(DESIGN)_$(GRADE)
GRADE_BUILD = build/$(GRADE_DESIGN)
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCH_DIRS_1ghz = grade
GRADE_PATCH_DIRS_1ghz_lp = grade lp
GRADE_PATCH_DIRS_1ghz_lp_spares = grade lp
GRADE_PATCH_DIRS_1ghz_lp_metal_eco = grade lp metal_eco
GRADE_PATCH_DIRS_1ghz_compact = grade lp metal_eco compact
GRADE_PATCHES = $(foreach folder,$(GRADE_PATCH_DIRS_$(GRADE)),$(sort $(wildcard $(folder)/*.patch)))
GRADE_VIEWS_1ghz = views/release_1_2
GRADE_VIEWS_1ghz_lp = views/release_1_3
GRADE_VIEWS_1ghz_lp_metal_eco = views/release_1_4
GRADE_VIEWS_1ghz_compact = views/release_1_5
GRADE_VIEWS = $(GRADE_VIEWS_$(GRADE))
GRADE_SDC_DIR = constraints/1ghz
GRADE_RTL_FILES = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_SETTINGS = flow/settings_$(GRADE).tcl
GRADE_PERIOD_NS = 1.0
# Release 1.0's die in um, which the grade keeps, and the compact build's (release 1.5)
GRADE_DIE_1ghz_compact = 140.508 93.69
GRADE_DIE = $(or $(GRADE_DIE_$(GRADE)),148.284 98.82)

GRADE_VARIABLES = BUILD=$(GRADE_BUILD) SIGNOFF_CONFIG=signoff/$(GRADE_DESIGN).toml RTL_FILES="$(GRADE_RTL_FILES)" SDC_DIR=$(GRADE_SDC_DIR) \
                  FLOW_SETTINGS=$(GRADE_SETTINGS) THRESHOLDS="R L SL" FLOORPLAN_OPTIONS="--die $(GRADE_DIE)" \
                  PICTURE=doc/images/$(GRADE)_placed.png ROUTED_PICTURE=doc/images/$(GRADE)_routed.png \
                  UNIT_PICTURE=doc/images/$(GRADE)_placed_units.png PIN_MAP=$(GRADE_BUILD)/pin_map.rst \
                  HOLD_CLASSES_REPORT=$(GRADE_BUILD)/reports/hold_classes.rst CELL_BREAKDOWN=runs/cell_breakdown_$(GRADE).rst
GRADE_VARIABLES_1ghz_lp = ERROR_HOLD_MACRO_GATES=1
GRADE_VARIABLES_1ghz_lp_spares = ERROR_HOLD_MACRO_GATES=1 DEAD_OUTPUTS_OPTIONS="--spare-prefix spare_"
GRADE_VARIABLES_1ghz_lp_metal_eco = ERROR_HOLD_MACRO_GATES=1 DEAD_OUTPUTS_OPTIONS="--spare-prefix spare_" \
                                    ERROR_HOLD_EXTRA_GROUPS=$(GRADE_BUILD)/reports/error_hold_groups.tcl
GRADE_VARIABLES_1ghz_compact = ERROR_HOLD_MACRO_GATES=1 DEAD_OUTPUTS_OPTIONS="--spare-prefix spare_" PLACE_INPUT=$(GRADE_BUILD)/2_4_spares.odb \
                               ERROR_HOLD_EXTRA_GROUPS=compact/error_hold_groups.tcl
GRADE_VARIABLES += $(GRADE_VARIABLES_$(GRADE))
# Bench runs that a release adds to the sign-off's list. Sign-off takes at most 12, so release 1.4's masked
# checker-10 run takes the place of the reset test's second seed, and release 1.5's tests of a one-cycle
# reset in checkstop and of checker 10's injection at the west write stage take those of the second seeds
# of the west and configuration tests, and its test of an injection on a real error that of the injection
# test.
GRADE_DESIGN_OPTIONS_1ghz_lp_metal_eco = --drop-run '+test=reset +seed=4' --extra-run '+test=masked_write'
GRADE_DESIGN_OPTIONS_1ghz_compact = $(GRADE_DESIGN_OPTIONS_1ghz_lp_metal_eco) --drop-run '+test=west +seed=2' \
                                    --drop-run '+test=config +seed=5' --extra-run '+test=reset_in_checkstop' \
                                    --extra-run '+test=inject_west'$(if $(wildcard compact/tb_repairs_inject.patch), \
                                    --drop-run '+test=inject +seed=3' --extra-run '+test=inject_on_error')
GRADE_DESIGN_OPTIONS = $(GRADE_DESIGN_OPTIONS_$(GRADE))
grade_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_VARIABLES)

.PHONY: grade-source

grade-source: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(call stamp,$(RTL_FILES) $(TB_FILES) $(ECO_PATCHES) $(GRADE_PATCHES) design.json eco/design.py grade/grade.mk \
                                       grade/design.py)
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r rtl tb $(GRADE_SRC)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 eco/design.py --design design.json --source $(GRADE_SRC) --output $(GRADE_SRC)/design_1_1.json
	python3 grade/design.py --design $(GRADE_SRC)/design_1_1.json --period-ns $(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC_DIR)/func.sdc $(GRADE_DESIGN_OPTIONS) --output $@

# grade-synth, grade-floorplan, grade-place, grade-cts, grade-route, grade-final, grade-handoff and the rest
grade-%: grade-source
	+$(grade_make) $*

# STARTING POINT
include grade/start.mk

# OWN CHECKS AND CI
include grade/checks.mk

# HAND-OFF VIEWS
.PHONY: grade-commit-views

grade-commit-views: grade-handoff
	@mkdir -p $(GRADE_VIEWS)
	cp $(GRADE_BUILD)/handoff/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_BUILD)/handoff/$(DESIGN)_$(corner).lib) \
	    $(GRADE_VIEWS)/

# SIGN-OFF OF THE GRADE
# The layout, its hand-off views, the sign-off command on the grade's configuration, and the own checks on the
# grade's layout, views and sources. All of them run even when one fails.
.PHONY: signoff-1ghz

signoff-1ghz: grade-final grade-handoff
	@status=0; signoff run signoff/$(GRADE_DESIGN).toml || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz || status=1; \
	exit $$status
