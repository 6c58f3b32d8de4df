# RELEASE 1.1 ECO
# The patched RTL and testbench are a copy of rtl/ and tb/ with the patches of eco/ applied. The 1.0
# sources stay as they are, so that the 1.0 database still rebuilds bit for bit.
ECO_DESIGN = $(DESIGN)_eco
ECO_BUILD = build/$(ECO_DESIGN)
ECO_SRC = $(ECO_BUILD)/src
ECO_LOGS = $(ECO_BUILD)/logs
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
TB_FILES := $(shell find tb -type f | sort)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
# Options of grade/design.py (period, constraints, bench runs added or left out) for another release
# that these rules build, if any
ECO_BENCH_OPTIONS ?=

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call stamp,$(RTL_FILES) $(TB_FILES) $(ECO_PATCHES) design.json eco/design.py \
                                     $(if $(ECO_BENCH_OPTIONS),grade/design.py))
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py --design design.json --source $(ECO_SRC) --output $@
	$(if $(ECO_BENCH_OPTIONS),python3 grade/design.py --design $@ $(ECO_BENCH_OPTIONS) --output $@)

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/design.json $(call stamp,$(SDC_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk)
	@rm -rf $(ECO_BUILD)/1_synth
	@mkdir -p $(ECO_LOGS)
	@echo "[eco_synth]"
	@/usr/bin/time -f "eco_synth %e s %M KB" -o $(ECO_LOGS)/1_synth.time env SYNTH_FILES="$(ECO_RTL_FILES)" \
	    $(SYNTHESIS) $(ECO_BUILD)/1_synth > $(ECO_LOGS)/1_synth.log 2>&1 \
	    || { tail -25 $(ECO_LOGS)/1_synth.log; exit 1; }
	@cat $(ECO_LOGS)/1_synth.time
	@cp $(ECO_BUILD)/1_synth/synth.v $@
	@grep -h "$(SYNTHESIS_SUMMARY)" $(ECO_LOGS)/1_synth.log || true

# EDIT FILE
# The logic that the patched synthesis adds to the 1.0 routed netlist, as edits for the layout. The script
# checks the edited netlist against the patched synthesis on a second set of random values, and fails if
# they differ.
ECO_EDIT_FILE = $(ECO_BUILD)/eco_edit.tcl

.PHONY: eco-edit ci-eco

eco-edit: $(ECO_EDIT_FILE)

# The routed netlist that the edit starts from, that of ECO_BASE
ECO_ROUTED ?= $(BUILD)/final.v

# The named nets that keep their names, how nets are matched (flow/eco_delta.py), the targets that the edit
# rebuilds whatever their values, and the registers whose parity trees it copies whole
ECO_DELTA_CUT ?= error_hold
ECO_DELTA_MATCH ?= --exact
ECO_PROOF_FORCE ?= tests/cases/eco/proof_force.txt
ECO_WHOLE_TREES ?= tests/cases/eco/whole_trees.txt
ECO_DELTA_CASES = $(if $(ECO_PROOF_FORCE),--force $(ECO_PROOF_FORCE)) $(if $(ECO_WHOLE_TREES),--whole-trees $(ECO_WHOLE_TREES))

# ECO_FORCE_CHECKERS may name pairs of an injection register and its checker's flag register, for which
# flow/eco_force_checkers.py writes the edit gate by gate. flow/eco_delta.py then adds what still differs
# from the patched synthesis, and the trees and targets of ECO_WHOLE_TREES and ECO_PROOF_FORCE.
ECO_FORCE_CHECKERS ?=
ECO_EDIT_SCRIPT = $(if $(ECO_FORCE_CHECKERS),flow/eco_force_checkers.py,flow/eco_delta.py)

$(ECO_EDIT_FILE): $(ECO_BUILD)/1_synth.v $(call stamp,$(ECO_ROUTED) $(ECO_EDIT_SCRIPT) flow/eco_delta.py flow/kit.mk \
                                                       $(ECO_PROOF_FORCE) $(ECO_WHOLE_TREES))
	@mkdir -p $(ECO_LOGS)
	@echo "[eco_delta]"
ifeq ($(ECO_FORCE_CHECKERS),)
	@python3 flow/eco_delta.py --routed $(ECO_ROUTED) --patched $(ECO_BUILD)/1_synth.v --liberty $(SLOW_LIBS) \
	    --cut $(ECO_DELTA_CUT) --scan-flop SDFHx1_ASAP7_75t_R --inverter INVx2_ASAP7_75t_R \
	    --tie-low TIELOx1_ASAP7_75t_R --tie-high TIEHIx1_ASAP7_75t_R $(ECO_DELTA_MATCH) $(ECO_DELTA_CASES) \
	    --output $@.new --summary $(ECO_BUILD)/eco_delta.txt --netlist-out $(ECO_BUILD)/eco_netlist.v \
	    > $(ECO_LOGS)/eco_delta.log 2>&1 \
	    || { tail -25 $(ECO_LOGS)/eco_delta.log; exit 1; }
	@grep "^eco delta" $(ECO_LOGS)/eco_delta.log
else
	@python3 flow/eco_force_checkers.py --routed $(ECO_ROUTED) --patched $(ECO_BUILD)/1_synth.v --liberty $(SLOW_LIBS) \
	    $(foreach pair,$(ECO_FORCE_CHECKERS),--checker '$(firstword $(subst :, ,$(pair)))' '$(lastword $(subst :, ,$(pair)))') \
	    --or-cell OR2x2_ASAP7_75t_R --and-cell AND2x2_ASAP7_75t_R --inverter INVx1_ASAP7_75t_R \
	    --output $@.force --summary $(ECO_BUILD)/eco_force.txt --netlist-out $(ECO_BUILD)/eco_netlist_force.v \
	    > $(ECO_LOGS)/eco_force.log 2>&1 \
	    || { tail -25 $(ECO_LOGS)/eco_force.log; exit 1; }
	@grep "^eco force" $(ECO_LOGS)/eco_force.log
	@python3 flow/eco_delta.py --routed $(ECO_BUILD)/eco_netlist_force.v --patched $(ECO_BUILD)/1_synth.v --liberty $(SLOW_LIBS) \
	    --cut $(ECO_DELTA_CUT) --scan-flop SDFHx1_ASAP7_75t_R --inverter INVx2_ASAP7_75t_R \
	    --tie-low TIELOx1_ASAP7_75t_R --tie-high TIEHIx1_ASAP7_75t_R $(ECO_DELTA_MATCH) $(ECO_DELTA_CASES) \
	    --output $@.trees --summary $(ECO_BUILD)/eco_delta.txt --netlist-out $(ECO_BUILD)/eco_netlist.v \
	    > $(ECO_LOGS)/eco_delta.log 2>&1 \
	    || { tail -25 $(ECO_LOGS)/eco_delta.log; exit 1; }
	@grep "^eco delta" $(ECO_LOGS)/eco_delta.log
	@cat $@.force $@.trees > $@.new
endif
	@mv $@.new $@

# The edited netlist is proved equal to the patched synthesis, register by register. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real build folder.
ECO_PROOF = $(ECO_BUILD)/proof

.PHONY: eco-proof

eco-proof: $(ECO_EDIT_FILE)
	@rm -rf $(ECO_PROOF)
	@mkdir -p $(ECO_PROOF) $(ECO_LOGS)
	$(EQUIVALENCE_JOB) --netlist $(ECO_BUILD)/eco_netlist.v --golden-netlist $(ECO_BUILD)/1_synth.v --folder $(ECO_PROOF) \
	    --top $(DESIGN) --libs $(SLOW_LIBS) --budget $(EQUIVALENCE_BUDGET_S) --threads $(THREADS)
	@sh -c 'cd "$$(realpath $(ECO_PROOF))" && $(EQUIVALENCE) job.yaml' > $(ECO_LOGS)/eco_proof.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/eco_proof.log; echo "FAIL the ECO netlist is not proved equal"; exit 1; }
	@tail -1 $(ECO_LOGS)/eco_proof.log

# The routed ECO netlist, with its buffers, clock tree and scan chains, proved against the patched synthesis
.PHONY: eco-proof-layout

eco-proof-layout: $(ECO_BUILD)/final.gds
	@rm -rf $(ECO_PROOF)_layout
	@mkdir -p $(ECO_PROOF)_layout $(ECO_LOGS)
	$(EQUIVALENCE_JOB) --netlist $(ECO_BUILD)/final.v --golden-netlist $(ECO_BUILD)/1_synth.v --folder $(ECO_PROOF)_layout \
	    --top $(DESIGN) --libs $(SLOW_LIBS) --budget $(EQUIVALENCE_BUDGET_S) --threads $(THREADS)
	@sh -c 'cd "$$(realpath $(ECO_PROOF)_layout)" && $(EQUIVALENCE) job.yaml' > $(ECO_LOGS)/eco_proof_layout.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/eco_proof_layout.log; echo "FAIL the routed ECO netlist is not proved equal"; exit 1; }
	@tail -1 $(ECO_LOGS)/eco_proof_layout.log

include eco/checks.mk
include eco/layout.mk

# CI
# Sign-off of the patched design's sources, bench, mutants and coverage, and its own short checks.
ECO_SIGNOFF_CI_CHECKS = lock,design,bench,mutants,coverage

ci-eco: eco-source
	signoff run $(ECO_CONFIG) --only $(ECO_SIGNOFF_CI_CHECKS)
	$(MAKE) --no-print-directory campaign-eco-short check-unit-update-buffer-eco check-unit-update-buffer-eco-selftest \
	    check-retire-in-rollback-eco

# The retire-in-rollback proof on the patched RTL
.PHONY: check-retire-in-rollback-eco

check-retire-in-rollback-eco: eco-source
	@mkdir -p $(ECO_BUILD)/checks
	@sed -e "s#^rtl/#$(ECO_SRC)/rtl/#" $(ROLLBACK_PROOF) > $(ECO_BUILD)/checks/retire_in_rollback.sby
	$(call prove_rollback,$(ECO_BUILD)/checks/retire_in_rollback.sby,$(ECO_BUILD)/checks/retire_in_rollback)

# The gate-level part of the campaign on the ECO netlist, with the patched bench
.PHONY: campaign-gates-eco

campaign-gates-eco: eco-source
	@$(MAKE) --no-print-directory OWN_CELLS=$(CAMPAIGN_CELLS) $(CAMPAIGN_CELLS)/stamp
	@rm -rf $(ECO_BUILD)/checks/campaign/gates
	@mkdir -p $(ECO_BUILD)/checks/campaign/gates
	@test -f $(ECO_BUILD)/final.v || { echo "FAIL no netlist $(ECO_BUILD)/final.v"; exit 1; }
	@{ ls $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(CAMPAIGN_CELLS)/*.v; echo $(ECO_SRC)/tb/models/fakeram_32x46.sv; \
	   echo $(ECO_BUILD)/final.v; for file in $(patsubst tb/%,$(ECO_SRC)/tb/%,$(CAMPAIGN_BENCH) tb/campaign/probe_gates.sv); do \
	   echo $$file; done; } > $(ECO_BUILD)/checks/campaign/gates/files.f
	@timeout 1800 $(call simulate_netlist,$(ECO_BUILD)/checks/campaign/gates/files.f,campaign_tb,1) +seed=1 +part=gates \
	    > $(ECO_BUILD)/checks/campaign/gates/seed_1.log 2>&1; echo $$? > $(ECO_BUILD)/checks/campaign/gates/seed_1.status
	@grep "^CAMPAIGN DONE seed=1 " $(ECO_BUILD)/checks/campaign/gates/seed_1.log \
	    || { echo "FAIL the gate-level campaign did not finish"; exit 1; }
	$(CAMPAIGN_REPORT) --output $(ECO_BUILD)/checks/campaign/gates/summary.rst --injections 1 --gates \
	    --checkers 0-10,14 $(ECO_BUILD)/checks/campaign/gates/seed_1.log
