# OWN CHECKS OF THE 1 GHZ GRADE
# The checks of release 1.1 on the grade's layout, views and sources.
GRADE_CHECKS_DIR = $(GRADE_BUILD)/checks
grade_checks_make = $(grade_make)
top_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# DEAD CELLS
# Standard cells that drive nothing, on the final netlist by default. Unused outputs of cells whose other
# outputs are used, macro pins and scan flops that only feed the chain are listed apart and not counted.
DEAD_OUTPUTS_MAX ?= 0

.PHONY: check-dead-outputs check-dead-outputs-selftest

check-dead-outputs:
	@mkdir -p $(OWN_DIR)
	python3 scripts/dead_outputs.py --netlist $(OWN_NETLIST) --top $(DESIGN) --lef $(LEF_FILES) --max $(DEAD_OUTPUTS_MAX) \
	    $(DEAD_OUTPUTS_OPTIONS) --list $(OWN_DIR)/dead_outputs.txt

# A netlist with two cells and a full adder's carry that drive nothing, and one with a cell that no LEF file defines
DEAD_OUTPUTS_CASES = tests/cases/dead_outputs
DEAD_OUTPUTS_FAULTS = "FAIL 2 dead cells, above 0" "dead output u_dead_or/Y (OR2x2_ASAP7_75t_R), net n_or" \
                      "unused output u_sum_only/CON (FAx1_ASAP7_75t_R), unconnected" \
                      "dead output u_dead_buf/Y (BUFx2_ASAP7_75t_R), net n_spare" \
                      "scan flops whose output reaches only the scan chain (not counted): 2"

check-dead-outputs-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@if python3 scripts/dead_outputs.py --netlist $(DEAD_OUTPUTS_CASES)/dead_gates.v --top dead_gates --lef $(LEF_FILES) \
	        --max 0 > $(OWN_DIR)/selftest/dead_outputs.log 2>&1; then \
	    echo "dead_outputs.py passed $(DEAD_OUTPUTS_CASES)/dead_gates.v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/dead_outputs.log,dead_gates.v,$(DEAD_OUTPUTS_FAULTS))
	@if python3 scripts/dead_outputs.py --netlist $(DEAD_OUTPUTS_CASES)/unknown_cell.v --top unknown_cell --lef $(LEF_FILES) \
	        --max 0 > $(OWN_DIR)/selftest/dead_outputs_unknown.log 2>&1; then \
	    echo "dead_outputs.py passed $(DEAD_OUTPUTS_CASES)/unknown_cell.v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/dead_outputs_unknown.log,unknown_cell.v,"FAIL 1 instances of MYSTERYx1_ASAP7_75t_R")

# LAYOUT CHECKS IN THE GRADE'S MAKE
# Scan shift, SLVT share, error-to-hold at 1.0 ns and dead outputs run on the grade's build folder, cells and
# constraints.
GRADE_LAYOUT_CHECKS = check-scan-shift check-slvt check-error-to-hold check-dead-outputs check-clock-transition

.PHONY: $(addprefix grade-,$(GRADE_LAYOUT_CHECKS)) grade-handoff-read-back

$(addprefix grade-,$(GRADE_LAYOUT_CHECKS)): grade-%: grade-source
	+$(grade_checks_make) $*

# The read-back takes the hand-off as it was built and never reruns a layout stage for it.
grade-handoff-read-back: grade-source
	@test -f $(GRADE_BUILD)/handoff/$(DESIGN).spef \
	    || { echo "FAIL no hand-off of the grade in $(GRADE_BUILD)/handoff (make grade-handoff)"; exit 1; }
	+$(grade_checks_make) handoff-read-back -o $(GRADE_BUILD)/6_1_fill.odb -o $(GRADE_BUILD)/final.gds

# SOURCE CHECKS
# The four-state reset and upset bench of release 1.1 take the grade's sources through ECO_WORK.
GRADE_SOURCE_CHECKS = check-four-state-eco check-upset-eco
GRADE_SOURCE_VARIABLES = ECO_WORK=$(GRADE_SRC) ECO_CHECKS=$(GRADE_CHECKS_DIR)

.PHONY: check-retire-in-rollback-1ghz campaign-gates-1ghz own-checks-1ghz

check-retire-in-rollback-1ghz: grade-source
	@mkdir -p $(GRADE_CHECKS_DIR)
	@sed -e "s#^rtl/#$(GRADE_SRC)/rtl/#" $(ROLLBACK_PROOF) > $(GRADE_CHECKS_DIR)/retire_in_rollback.sby
	@grep -q "^$(GRADE_SRC)/rtl/" $(GRADE_CHECKS_DIR)/retire_in_rollback.sby \
	    || { echo "FAIL $(ROLLBACK_PROOF) names no file of rtl/"; exit 1; }
	$(call prove_rollback,$(GRADE_CHECKS_DIR)/retire_in_rollback.sby,$(GRADE_CHECKS_DIR)/retire_in_rollback)

# GATE-LEVEL CAMPAIGN
# The injections of the campaign on the grade's routed netlist, with the grade's bench and cell models for
# every threshold.
GRADE_GATES = $(GRADE_CHECKS_DIR)/campaign/gates
GRADE_CELLS = $(GRADE_CHECKS_DIR)/cells

campaign-gates-1ghz: grade-source
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) OWN_CELLS=$(GRADE_CELLS) $(GRADE_CELLS)/stamp
	@rm -rf $(GRADE_GATES)
	@mkdir -p $(GRADE_GATES)
	@test -f $(GRADE_BUILD)/final.v || { echo "FAIL no netlist $(GRADE_BUILD)/final.v"; exit 1; }
	@{ ls $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(GRADE_CELLS)/*.v; echo $(GRADE_SRC)/tb/models/fakeram_32x46.sv; \
	   echo $(GRADE_BUILD)/final.v; for file in $(patsubst tb/%,$(GRADE_SRC)/tb/%,$(CAMPAIGN_BENCH) tb/campaign/probe_gates.sv); do \
	   echo $$file; done; } > $(GRADE_GATES)/files.f
	@timeout 1800 $(call simulate_netlist,$(GRADE_GATES)/files.f,campaign_tb,1) +seed=1 +part=gates \
	    > $(GRADE_GATES)/seed_1.log 2>&1; echo $$? > $(GRADE_GATES)/seed_1.status
	@grep "^CAMPAIGN DONE seed=1 " $(GRADE_GATES)/seed_1.log \
	    || { echo "FAIL the gate-level campaign did not finish"; exit 1; }
	$(CAMPAIGN_REPORT) --output $(GRADE_GATES)/summary.rst --injections 1 --gates --checkers 0-10,14 $(GRADE_GATES)/seed_1.log

# ALL OWN CHECKS
# Every check runs even when one fails, and the target fails if any of them did.
GRADE_OTHER_CHECKS_1ghz_lp = check-macro-model-lp check-leakage-lp
GRADE_OTHER_CHECKS_1ghz_lp_spares = check-leakage-lp
GRADE_OTHER_CHECKS_1ghz_lp_metal_eco = check-leakage-lp
GRADE_OTHER_CHECKS_1ghz_compact = check-leakage-lp
GRADE_COMMON_CHECKS = check-retire-in-rollback-1ghz campaign-gates-1ghz grade-handoff-read-back check-grade-lef
# The spare-cell base has no hand-off views of its own.
GRADE_COMMON_CHECKS_1ghz_lp_spares = check-retire-in-rollback-1ghz campaign-gates-1ghz
# The compact build's abstract has an outline of its own, and its gate-level injections are release 1.4's.
GRADE_COMMON_CHECKS_1ghz_compact = check-retire-in-rollback-1ghz grade-handoff-read-back check-compact-lef
GRADE_OTHER_CHECKS = $(or $(GRADE_COMMON_CHECKS_$(GRADE)),$(GRADE_COMMON_CHECKS)) $(GRADE_OTHER_CHECKS_$(GRADE))

own-checks-1ghz: grade-source
	@failed=""; for check in $(GRADE_LAYOUT_CHECKS); do \
	    $(grade_checks_make) $$check || failed="$$failed grade-$$check"; done; \
	for check in $(GRADE_SOURCE_CHECKS); do \
	    $(top_make) $$check $(GRADE_SOURCE_VARIABLES) || failed="$$failed $$check"; done; \
	for check in $(GRADE_OTHER_CHECKS); do \
	    $(top_make) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of the grade failed:$$failed"; exit 1; fi
	@echo "own checks of the grade passed"

# CI
# The grade through global placement with its checks, the proof of the stitched netlist and the early
# sign-off (grade-ci-flow, grade-ci-equivalence and grade-ci-early) in one make of the grade, which builds
# the flow once for all three.
.PHONY: ci-grade

ci-grade: grade-source
	+$(grade_make) ci-flow ci-equivalence ci-early

# PINS OF THE ABSTRACT
# The grade's abstract must keep release 1.0's outline, pins and pin order, since it takes the same slot.
GRADE_LEF_REFERENCE = views/$(DESIGN).lef

.PHONY: check-grade-lef check-grade-lef-selftest

check-grade-lef:
	python3 scripts/lef_pins.py --reference $(GRADE_LEF_REFERENCE) --lef $(GRADE_BUILD)/handoff/$(DESIGN).lef

# The grade's abstract with the first pin moved by 0.1 um must fail, with that pin named.
check-grade-lef-selftest:
	@mkdir -p $(GRADE_CHECKS_DIR)/selftest
	@sed -e '0,/RECT  143.472 98.628 143.496 98.82/s//RECT  143.572 98.628 143.596 98.82/' views/release_1_2/$(DESIGN).lef \
	    > $(GRADE_CHECKS_DIR)/selftest/moved_pin.lef
	@! cmp -s views/release_1_2/$(DESIGN).lef $(GRADE_CHECKS_DIR)/selftest/moved_pin.lef \
	    || { echo "FAIL the selftest's change matches no pin of views/release_1_2/$(DESIGN).lef"; exit 1; }
	@if python3 scripts/lef_pins.py --reference $(GRADE_LEF_REFERENCE) --lef $(GRADE_CHECKS_DIR)/selftest/moved_pin.lef \
	        > $(GRADE_CHECKS_DIR)/selftest/lef_pins.log 2>&1; then \
	    echo "lef_pins.py passed a moved pin"; exit 1; fi
	$(call refused,$(GRADE_CHECKS_DIR)/selftest/lef_pins.log,moved_pin.lef,"FAIL pin checkstop differs")
