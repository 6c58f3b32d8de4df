# ECO LAYOUT
# The edit file is applied to the 1.0 routed database with every 1.0 cell locked. The new logic is placed
# in the room of the removed fill, hung on its clock tree and scan chain, repaired and routed, and the
# block is filled again. ECO_EDIT may name another edit file, and ECO_BASE another routed database, whose
# DEF is then ECO_BASE_DEF.
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_BASE ?= $(BUILD)/final.odb
ECO_BASE_DEF ?= $(BUILD)/final.def
ECO_CONFIG ?= signoff/$(ECO_DESIGN).toml
ECO_EDIT ?= $(ECO_BUILD)/eco_edit.tcl
ECO_VIEWS ?= views/release_1_1
ECO_STAMPS = $(ECO_BUILD)/stamps

# Steps that write into the ECO folder keep their logs there.
$(ECO_BUILD)/%: LOGS = $(ECO_BUILD)/logs

eco_stamp = $(patsubst %,$(ECO_STAMPS)/%.sha256,$(1))

$(ECO_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

eco_layout = $(call step,$(1),env STAGE_INPUT=$(2) STAGE_OUTPUT=$(ECO_BUILD)/$(1) $(4) $(LAYOUT) flow/$(3).tcl)

.PHONY: eco-route eco-final

eco-route: $(ECO_BUILD)/7_1_eco.odb

eco-final: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/7_1_eco.odb: $(call eco_stamp,$(ECO_BASE) $(ECO_EDIT) flow/eco_apply.tcl $(LAYOUT_HOOKS) $(BACK_END_FILES))
	@mkdir -p $(@D)
	$(call eco_layout,7_1_eco,$(ECO_BASE),eco_apply,$(TREE_ENV) ECO_EDIT=$(ECO_EDIT))
	@grep "^eco\|^timing" $(LOGS)/7_1_eco.log

$(ECO_BUILD)/7_1_eco.def $(ECO_BUILD)/7_1_eco.v: $(ECO_BUILD)/7_1_eco.odb

# FILL AND FINAL VIEWS
$(ECO_BUILD)/7_2_fill.odb: $(call eco_stamp,$(ECO_BUILD)/7_1_eco.odb flow/fill.tcl $(BACK_END_FILES))
	$(call eco_layout,7_2_fill,$(ECO_BUILD)/7_1_eco.odb,fill,$(TREE_ENV))
	@for extension in odb def v; do cp $(ECO_BUILD)/7_2_fill.$$extension $(ECO_BUILD)/final.$$extension; done

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/7_2_fill.odb

$(ECO_BUILD)/final.gds: $(call eco_stamp,$(ECO_BUILD)/7_2_fill.odb flow/gds.py)
	$(call step,7_3_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def --top $(DESIGN) --tech $(LAYER_TECH) \
	    --lef $(LEF_FILES) --cells $(CELL_GDS) --empty $(GDS_EMPTY_CELLS) --output $@)
	@cat $(LOGS)/7_3_gds.log

# SELFTEST
# Bad edits must stop the stage, each with its fault named: a net that does not exist, a new register
# without scan pins, a 1.0 cell that is resized, and a clock leaf loaded beyond its limits.
ECO_CASES = tests/cases/eco
ECO_BAD_EDITS = missing_net plain_flop frozen_resized clock_fanout

.PHONY: eco-layout-selftest

eco-layout-selftest:
	@mkdir -p $(ECO_BUILD)/selftest
	@for case in $(ECO_BAD_EDITS); do \
	    if env STAGE_INPUT=$(ECO_BASE) STAGE_OUTPUT=$(ECO_BUILD)/selftest/$$case $(TREE_ENV) ECO_EDIT=$(ECO_CASES)/$$case.tcl \
	            $(LAYOUT) flow/eco_apply.tcl > $(ECO_BUILD)/selftest/$$case.log 2>&1; then \
	        echo "the ECO stage passed $(ECO_CASES)/$$case.tcl"; exit 1; fi; done
	$(call refused,$(ECO_BUILD)/selftest/missing_net.log,missing_net.tcl,"eco: no net eco_missing")
	$(call refused,$(ECO_BUILD)/selftest/plain_flop.log,plain_flop.tcl,"eco: eco_bad_flop is no SDFHx1")
	$(call refused,$(ECO_BUILD)/selftest/frozen_resized.log,frozen_resized.tcl,"eco: 1 1.0 cells moved" "removed: _79267_")
	$(call refused,$(ECO_BUILD)/selftest/clock_fanout.log,clock_fanout.tcl,"eco: electrical limits broken: slew at" "fanout at 1 pins")

# HAND-OFF VIEWS OF THE ECO
# The hand-off rules of release 1.0 run on the ECO folder. They take the filled database under the 1.0 stage
# name, and neither it nor the GDS is rebuilt by the 1.0 rules there. Those rules copy the netlist and the GDS
# by date, which the held files hide, so both are copied here by content.
.PHONY: eco-handoff eco-handoff-read-back eco-commit-views

eco-handoff: $(ECO_BUILD)/final.gds
	@cmp -s $(ECO_BUILD)/final.odb $(ECO_BUILD)/6_1_fill.odb || cp $(ECO_BUILD)/final.odb $(ECO_BUILD)/6_1_fill.odb
	@mkdir -p $(ECO_BUILD)/handoff
	@cmp -s $(ECO_BUILD)/final.v $(ECO_BUILD)/handoff/$(DESIGN).v || cp $(ECO_BUILD)/final.v $(ECO_BUILD)/handoff/$(DESIGN).v
	@cmp -s $(ECO_BUILD)/final.gds $(ECO_BUILD)/handoff/$(DESIGN).gds || cp $(ECO_BUILD)/final.gds $(ECO_BUILD)/handoff/$(DESIGN).gds
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_1_fill.odb -o $(ECO_BUILD)/final.gds

eco-handoff-read-back: eco-handoff
	$(MAKE) --no-print-directory handoff-read-back BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_1_fill.odb -o $(ECO_BUILD)/final.gds

eco-commit-views: eco-handoff
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_BUILD)/handoff/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_BUILD)/handoff/$(DESIGN)_$(corner).lib) \
	    $(ECO_VIEWS)/

# PICTURE OF THE ECO
# The cells that the ECO added, in a colour of their own over the grey 1.0 layout.
ECO_PICTURE = doc/images/eco_cells.png

.PHONY: eco-picture

eco-picture: $(ECO_BUILD)/final.gds
	python3 flow/new_cells.py --before $(ECO_BASE_DEF) --after $(ECO_BUILD)/final.def > $(ECO_BUILD)/eco_cells.txt
	@cmp -s $(ECO_BUILD)/final.odb $(ECO_BUILD)/6_1_fill.odb || cp $(ECO_BUILD)/final.odb $(ECO_BUILD)/6_1_fill.odb
	$(MAKE) --no-print-directory unit-picture BUILD=$(ECO_BUILD) PICTURE_INSTANCES=$(ECO_BUILD)/eco_cells.txt \
	    UNIT_PICTURE=$(ECO_PICTURE) -o $(ECO_BUILD)/6_1_fill.odb

# SIGN-OFF OF THE ECO
# The ECO layout and its views, the sign-off command on the ECO configuration, and the own checks on the
# ECO layout, its views and the patched RTL. All of them run even when one fails.
ECO_LAYOUT_CHECKS = check-scan-shift check-slvt check-error-to-hold check-clock-transition
ECO_OTHER_CHECKS = check-four-state-eco check-upset-eco check-retire-in-rollback-eco eco-proof-layout \
                   eco-handoff-read-back

.PHONY: signoff-eco own-checks-eco

signoff-eco: eco-handoff
	@status=0; signoff run $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# A check that fails with a row of its name in ECO_PENDING stays open, and a row under a check that passes
# fails, since it must then be removed. Only release 1.1 reads the project's list.
ECO_PENDING ?= signoff/pending

own-checks-eco: eco-final
	@failed=""; open=""; for check in $(ECO_LAYOUT_CHECKS) $(ECO_OTHER_CHECKS); do \
	    case " $(ECO_LAYOUT_CHECKS) " in *" $$check "*) build="BUILD=$(ECO_BUILD)";; *) build="";; esac; \
	    if $(MAKE) --no-print-directory $$check $$build; then passed=1; else passed=0; fi; \
	    row=""; if [ -n "$(ECO_PENDING)" ] && [ -f "$(ECO_PENDING)" ]; then \
	        row=$$(awk -v key=$$check '$$1 == key' $(ECO_PENDING)); fi; \
	    if [ -n "$$row" ] && [ $$passed = 0 ]; then open="$$open $$check"; \
	        echo "own check open: $$check, listed in $(ECO_PENDING)"; \
	    elif [ -n "$$row" ]; then failed="$$failed $$check"; \
	        echo "FAIL $$check passed, and its row in $(ECO_PENDING) must be removed"; \
	    elif [ $$passed = 0 ]; then failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "own checks of the ECO passed, but for the open$$open"; \
	else echo "own checks of the ECO passed"; fi

# NETS REROUTED
# The nets whose wires differ from 1.0, by cause: new nets, nets whose pins changed, and nets that the
# router moved aside.
.PHONY: eco-rerouted

eco-rerouted: $(ECO_BUILD)/final.gds
	python3 flow/rerouted_nets.py --before $(ECO_BASE_DEF) --after $(ECO_BUILD)/final.def
