# RELEASE 1.4 CHECKS
# The bench, the campaign and the update buffer's unit bench on the sources of the metal ECO, and the same
# masked write-stage cases on release 1.3's RTL, where they must fail.
METAL_ECO_GRADE = 1ghz_lp_metal_eco
METAL_ECO_BUILD = build/$(DESIGN)_$(METAL_ECO_GRADE)
METAL_ECO_SRC = $(METAL_ECO_BUILD)/src
METAL_ECO_CHECKS = $(METAL_ECO_BUILD)/checks
METAL_ECO_NETLIST ?= $(METAL_ECO_BUILD)/final.v
METAL_ECO_CELLS = $(METAL_ECO_CHECKS)/cells
RELEASE_1_3_SRC = build/$(DESIGN)_1ghz_lp/src
metal_eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: metal-eco-source release-1-3-source bench-metal-eco check-masked-write-on-1.3 campaign-metal-eco \
        campaign-metal-eco-short campaign-metal-eco-on-1.3 campaign-gates-metal-eco check-unit-update-buffer-metal-eco \
        check-unit-update-buffer-metal-eco-selftest

metal-eco-source:
	+$(metal_eco_make) GRADE=$(METAL_ECO_GRADE) grade-source

release-1-3-source:
	+$(metal_eco_make) lp-source

# $(call metal_eco_files,SOURCE FOLDER,FILE LIST): the RTL of the folder's design.json with the release 1.4
# bench's macro model and clock gate
define metal_eco_files
	@python3 -c "import json; print('\n'.join(json.load(open('$(1)/design.json'))['files']))" > $(2)
	@for file in $(METAL_ECO_SRC)/tb/models/fakeram_32x46.sv $(METAL_ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_R.sv; do \
	    echo $$file; done >> $(2)
endef

# BENCH
# Every sign-off run of the release's design.json, in the simulator. Sign-off runs the same plusargs in
# Verilator.
bench-metal-eco: metal-eco-source
	@rm -rf $(METAL_ECO_CHECKS)/bench
	@mkdir -p $(METAL_ECO_CHECKS)/bench
	$(call metal_eco_files,$(METAL_ECO_SRC),$(METAL_ECO_CHECKS)/bench/files.f)
	@echo $(METAL_ECO_SRC)/tb/floralarch_fpu_tb.sv >> $(METAL_ECO_CHECKS)/bench/files.f
	@python3 -c "import json; print('\n'.join(run.replace(' ', ',') for run in json.load(open('$(METAL_ECO_SRC)/design.json'))['bench']['plusargs']))" \
	    > $(METAL_ECO_CHECKS)/bench/runs.txt
	@grep -q "test=masked_write" $(METAL_ECO_CHECKS)/bench/runs.txt \
	    || { echo "FAIL $(METAL_ECO_SRC)/design.json has no masked_write run"; exit 1; }
	@for run in $$(cat $(METAL_ECO_CHECKS)/bench/runs.txt); do \
	    name=$$(echo $$run | tr -d + | tr =, _-); \
	    timeout 600 $(call simulate,$(METAL_ECO_CHECKS)/bench/files.f,floralarch_fpu_tb,1) $$(echo $$run | tr , ' ') \
	        > $(METAL_ECO_CHECKS)/bench/$$name.log 2>&1; \
	    if grep -q "^BENCH PASS" $(METAL_ECO_CHECKS)/bench/$$name.log && ! grep -q "BENCH FAIL" $(METAL_ECO_CHECKS)/bench/$$name.log; then \
	        echo "$$name: pass $$(grep '^FIGURE' $(METAL_ECO_CHECKS)/bench/$$name.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	    else \
	        grep "BENCH FAIL" $(METAL_ECO_CHECKS)/bench/$$name.log | head -8; echo "$$name: FAIL"; \
	    fi; \
	done | tee $(METAL_ECO_CHECKS)/bench/figures.txt
	@! grep -q ": FAIL$$" $(METAL_ECO_CHECKS)/bench/figures.txt || { echo "FAIL bench runs"; exit 1; }

# The release's bench on release 1.3's RTL. Cases 1 and 5 (the protocol model's trace A) must stop the unit
# where the buffer fills, and cases 2 and 6 (trace B) where the restore meets the failed load's entry, so
# the bench refuses all four.
MASKED_WRITE_ON_1_3 = $(METAL_ECO_CHECKS)/masked_write_on_1.3

check-masked-write-on-1.3: metal-eco-source release-1-3-source
	@rm -rf $(MASKED_WRITE_ON_1_3)
	@mkdir -p $(MASKED_WRITE_ON_1_3)
	$(call metal_eco_files,$(RELEASE_1_3_SRC),$(MASKED_WRITE_ON_1_3)/files.f)
	@echo $(METAL_ECO_SRC)/tb/floralarch_fpu_tb.sv >> $(MASKED_WRITE_ON_1_3)/files.f
	@for case in 1 2 5 6; do \
	    timeout 600 $(call simulate,$(MASKED_WRITE_ON_1_3)/files.f,floralarch_fpu_tb,1) +test=masked_write \
	        +masked_case=$$case +period_ns=1 > $(MASKED_WRITE_ON_1_3)/case_$$case.log 2>&1; \
	    if grep -q "^BENCH PASS" $(MASKED_WRITE_ON_1_3)/case_$$case.log; then \
	        echo "FAIL masked_write case $$case passed on release 1.3's RTL"; exit 1; fi; \
	    grep -q "masked write case $$case:" $(MASKED_WRITE_ON_1_3)/case_$$case.log \
	        || { echo "FAIL masked_write case $$case did not start on release 1.3's RTL"; exit 1; }; \
	    grep -m1 "checkstop 1, want 0" $(MASKED_WRITE_ON_1_3)/case_$$case.log | sed "s/^/case $$case: /" | grep . \
	        || { echo "FAIL masked_write case $$case failed on release 1.3's RTL without an unexpected checkstop"; exit 1; }; \
	done
	@echo "check-masked-write-on-1.3: cases 1, 2, 5 and 6 refused release 1.3's RTL"

# CAMPAIGN
# The release 1.1 outcome table with the release's own sites, and every seed's masked write-stage case through
# the ports. $(call masked_cases,FOLDER,VERDICT) wants that case in every log, each with the verdict.
METAL_ECO_OUTCOMES = $(METAL_ECO_CHECKS)/campaign/upset_outcomes.txt

define metal_eco_outcomes
	@mkdir -p $(dir $(METAL_ECO_OUTCOMES))
	@cat $(ECO_CAMPAIGN_OUTCOMES) tests/cases/campaign/upset_outcomes_metal_eco.txt > $(METAL_ECO_OUTCOMES)
endef

define masked_cases
	@for log in $(1)/seed_*.log; do \
	    grep -q "^MASKED .* verdict=" $$log || { echo "FAIL $$log has no masked write-stage case"; exit 1; }; done
	@grep -h "^MASKED" $(1)/seed_*.log
	@! grep -h "^MASKED" $(1)/seed_*.log | grep -v " verdict=$(2)$$" \
	    || { echo "FAIL a masked write-stage case ended otherwise than $(2)"; exit 1; }
endef

campaign-metal-eco: ECO_WORK = $(METAL_ECO_SRC)
campaign-metal-eco: metal-eco-source
	$(metal_eco_outcomes)
	$(call eco_campaign,$(ECO_SOURCES),$(METAL_ECO_CHECKS)/campaign/full,$(CAMPAIGN_SEEDS),+rounds=$(CAMPAIGN_ROUNDS) +upsets=$(CAMPAIGN_UPSETS))
	$(CAMPAIGN_REPORT) --outcomes $(METAL_ECO_OUTCOMES) --checkers 0-10,14 --output $(METAL_ECO_CHECKS)/campaign/full/summary.rst \
	    --injections 20 --upsets 6 --coverage $(METAL_ECO_CHECKS)/campaign/full/seed_*.log
	$(call masked_cases,$(METAL_ECO_CHECKS)/campaign/full,pass)

# Two seeds with one injection a checker and thread and one upset a site, for CI
campaign-metal-eco-short: ECO_WORK = $(METAL_ECO_SRC)
campaign-metal-eco-short: metal-eco-source
	$(metal_eco_outcomes)
	$(call eco_campaign,$(ECO_SOURCES),$(METAL_ECO_CHECKS)/campaign/short,$(CAMPAIGN_SHORT_SEEDS),+rounds=1 +upsets=1)
	$(CAMPAIGN_REPORT) --outcomes $(METAL_ECO_OUTCOMES) --checkers 0-10,14 --output $(METAL_ECO_CHECKS)/campaign/short/summary.rst \
	    --injections 4 --upsets 1 $(METAL_ECO_CHECKS)/campaign/short/seed_*.log
	$(call masked_cases,$(METAL_ECO_CHECKS)/campaign/short,pass)

# The release's campaign bench on release 1.3's RTL: the masked write-stage site must fail in every case and
# nothing else may, and the masked write-stage case through the ports must fail too.
METAL_ECO_ON_1_3 = $(METAL_ECO_CHECKS)/campaign/on_1.3
RELEASE_1_3_SOURCES = $(patsubst rtl/%,$(RELEASE_1_3_SRC)/rtl/%,$(RTL_FILES)) $(METAL_ECO_SRC)/tb/models/fakeram_32x46.sv \
                      $(METAL_ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_R.sv

campaign-metal-eco-on-1.3: ECO_WORK = $(METAL_ECO_SRC)
campaign-metal-eco-on-1.3: metal-eco-source release-1-3-source
	$(metal_eco_outcomes)
	$(call eco_campaign,$(RELEASE_1_3_SOURCES),$(METAL_ECO_ON_1_3)/upset,$(CAMPAIGN_SHORT_SEEDS),+part=upset +upsets=2 +site=port.write_masked)
	$(CAMPAIGN_REPORT) --outcomes $(METAL_ECO_OUTCOMES) --checkers 0-10,14 --output $(METAL_ECO_ON_1_3)/upset/summary.rst \
	    --injections 0 --upsets 0 --closed port.write_masked $(METAL_ECO_ON_1_3)/upset/seed_*.log \
	    > $(METAL_ECO_ON_1_3)/upset/report.log 2>&1 || { grep "^FAIL\|^closed sites" $(METAL_ECO_ON_1_3)/upset/report.log; exit 1; }
	@grep "^FAIL upset port.write_masked" $(METAL_ECO_ON_1_3)/upset/report.log
	$(call eco_campaign,$(RELEASE_1_3_SOURCES),$(METAL_ECO_ON_1_3)/masked,$(CAMPAIGN_SHORT_SEEDS),+part=masked)
	$(call masked_cases,$(METAL_ECO_ON_1_3)/masked,FAIL)
	@echo "campaign-metal-eco-on-1.3: release 1.3's RTL fails every masked write-stage case, and nothing else"

# GATE LEVEL
# The injections and the masked write-stage case on the ECO's netlist, with the release's bench and the cell
# models of every threshold. METAL_ECO_NETLIST names another netlist of the release, such as 1_synth.v.
METAL_ECO_GATES = $(METAL_ECO_CHECKS)/campaign/gates

campaign-gates-metal-eco: metal-eco-source
	@$(metal_eco_make) OWN_CELLS=$(METAL_ECO_CELLS) $(METAL_ECO_CELLS)/stamp
	@rm -rf $(METAL_ECO_GATES)
	@mkdir -p $(METAL_ECO_GATES)
	@test -f $(METAL_ECO_NETLIST) || { echo "FAIL no netlist $(METAL_ECO_NETLIST)"; exit 1; }
	@{ ls $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(METAL_ECO_CELLS)/*.v; \
	   echo $(METAL_ECO_SRC)/tb/models/fakeram_32x46.sv; echo $(METAL_ECO_NETLIST); \
	   for file in $(patsubst tb/%,$(METAL_ECO_SRC)/tb/%,$(CAMPAIGN_BENCH) tb/campaign/probe_gates.sv); do \
	   echo $$file; done; } > $(METAL_ECO_GATES)/files.f
	@timeout 1800 $(call simulate_netlist,$(METAL_ECO_GATES)/files.f,campaign_tb,1) +seed=1 +part=gates \
	    > $(METAL_ECO_GATES)/seed_1.log 2>&1; echo $$? > $(METAL_ECO_GATES)/seed_1.status
	@grep "^CAMPAIGN DONE seed=1 " $(METAL_ECO_GATES)/seed_1.log \
	    || { echo "FAIL the gate-level campaign did not finish"; exit 1; }
	$(CAMPAIGN_REPORT) --output $(METAL_ECO_GATES)/summary.rst --injections 1 --gates --checkers 0-10,14 \
	    $(METAL_ECO_GATES)/seed_1.log
	$(call masked_cases,$(METAL_ECO_GATES),pass)

# UPDATE BUFFER
# The unit bench with its dropped-retire cases, the release 1.1 selftests, and a copy whose dropped retire
# frees its entries under the hold in C2, which must fail with that case named.
METAL_ECO_DROP_FAULT = s/  assign freed       = in_commit \& {UB_DEPTH{~hold}};/  assign freed       = (in_commit \& {UB_DEPTH{~hold}}) | (c2_entry_q \& {UB_DEPTH{c2_valid_q \& ~c2_commit_q}});/
# Release 1.1's planted fault, a commit write that ignores the hold, on this release's commit register
METAL_ECO_COMMIT_FAULT = s/assign c2_write  = c2_commit_q \& ~hold;/assign c2_write  = c2_commit_q;/

check-unit-update-buffer-metal-eco: metal-eco-source
	+$(metal_eco_make) check-unit-update-buffer-eco ECO_WORK=$(METAL_ECO_SRC) ECO_CHECKS=$(METAL_ECO_CHECKS)

check-unit-update-buffer-metal-eco-selftest: ECO_WORK = $(METAL_ECO_SRC)
check-unit-update-buffer-metal-eco-selftest: ECO_CHECKS = $(METAL_ECO_CHECKS)
check-unit-update-buffer-metal-eco-selftest: metal-eco-source
	+$(metal_eco_make) check-unit-update-buffer-eco-selftest ECO_WORK=$(METAL_ECO_SRC) ECO_CHECKS=$(METAL_ECO_CHECKS) \
	    UPDATE_BUFFER_FAULT='$(METAL_ECO_COMMIT_FAULT)'
	$(call eco_unit_fault,drop_in_hold,$(METAL_ECO_DROP_FAULT),the hold in C2 keeps the poisoned entries)
