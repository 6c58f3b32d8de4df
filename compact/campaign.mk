# RELEASE 1.5 CAMPAIGN
# Release 1.4's campaign and outcome table on the compact build's sources. Every port.write_restore case must
# report its injection on the FMADD that it names.
COMPACT_CAMPAIGN = $(COMPACT_CHECKS)/campaign
COMPACT_OUTCOMES = $(COMPACT_CAMPAIGN)/upset_outcomes.txt
RESTORE_CASES = python3 compact/restore_cases.py

.PHONY: campaign-compact campaign-compact-short campaign-compact-restore-case

campaign-compact campaign-compact-short campaign-compact-restore-case: METAL_ECO_OUTCOMES = $(COMPACT_OUTCOMES)
campaign-compact campaign-compact-short: ECO_WORK = $(COMPACT_SRC)

campaign-compact: compact-source
	$(metal_eco_outcomes)
	$(call eco_campaign,$(ECO_SOURCES),$(COMPACT_CAMPAIGN)/full,$(CAMPAIGN_SEEDS),+rounds=$(CAMPAIGN_ROUNDS) +upsets=$(CAMPAIGN_UPSETS))
	$(CAMPAIGN_REPORT) --outcomes $(COMPACT_OUTCOMES) --checkers 0-10,14 --output $(COMPACT_CAMPAIGN)/full/summary.rst \
	    --injections 20 --upsets 6 --coverage $(COMPACT_CAMPAIGN)/full/seed_*.log
	$(call masked_cases,$(COMPACT_CAMPAIGN)/full,pass)
	$(RESTORE_CASES) $(COMPACT_CAMPAIGN)/full/seed_*.log

# Two seeds with one injection a checker and thread and one upset a site, for CI
campaign-compact-short: compact-source
	$(metal_eco_outcomes)
	$(call eco_campaign,$(ECO_SOURCES),$(COMPACT_CAMPAIGN)/short,$(CAMPAIGN_SHORT_SEEDS),+rounds=1 +upsets=1)
	$(CAMPAIGN_REPORT) --outcomes $(COMPACT_OUTCOMES) --checkers 0-10,14 --output $(COMPACT_CAMPAIGN)/short/summary.rst \
	    --injections 4 --upsets 1 $(COMPACT_CAMPAIGN)/short/seed_*.log
	$(call masked_cases,$(COMPACT_CAMPAIGN)/short,pass)
	$(RESTORE_CASES) $(COMPACT_CAMPAIGN)/short/seed_*.log

# KEPT SEQUENCES
# Every seed of tests/cases/campaign/restore_case_sequences.txt as the run that the list names, first with
# the checkers that the bench now draws, where every port.write_restore case must recover (10r) with its
# injection on the named FMADD, then with release 1.4's draw (checkers 5 to 9), where each listed case must
# end in a second failure as listed and every other case must recover. COMPACT_RESTORE_WORK can name another
# patched source folder, whose RTL and bench then run.
COMPACT_RESTORE = $(COMPACT_CAMPAIGN)/restore_case
COMPACT_RESTORE_WORK = $(COMPACT_SRC)
COMPACT_RESTORE_CASES = tests/cases/campaign/restore_case_sequences.txt
COMPACT_RESTORE_PLUSARGS_full = +rounds=$(CAMPAIGN_ROUNDS) +upsets=$(CAMPAIGN_UPSETS)
COMPACT_RESTORE_PLUSARGS_site = +part=upset +site=port.write_restore +upsets=6
COMPACT_RESTORE_OUTCOMES = $(COMPACT_RESTORE)/upset_outcomes.txt
COMPACT_RESTORE_LIST = --cases $(COMPACT_RESTORE_CASES) --run
RELEASE_1_4_DRAW = +restore_last_checker=9
restore_seeds = $(shell awk '$$1 == "$(1)" {print $$2}' $(COMPACT_RESTORE_CASES) | sort -nu)

# $(call restore_runs,RUN,FOLDER,PLUSARGS,OUTCOMES,OPTIONS): the list's seeds of that run, their summary
# against the outcome table, and the site's cases checked with the options
define restore_runs
	@test -n "$(call restore_seeds,$(1))" || { echo "FAIL $(COMPACT_RESTORE_CASES) names no $(1) run"; exit 1; }
	$(call eco_campaign,$(ECO_SOURCES),$(2),$(call restore_seeds,$(1)),$(COMPACT_RESTORE_PLUSARGS_$(1)) $(3))
	@$(CAMPAIGN_REPORT) --outcomes $(4) --checkers 0-10,14 --output $(2)/summary.rst --injections 0 --upsets 0 \
	    $(2)/seed_*.log > $(2)/report.log 2>&1 || { grep "^FAIL" $(2)/report.log || tail -5 $(2)/report.log; exit 1; }
	@tail -1 $(2)/report.log
	$(RESTORE_CASES) $(5) $(2)/seed_*.log
endef

campaign-compact-restore-case: ECO_WORK = $(COMPACT_RESTORE_WORK)
campaign-compact-restore-case: compact-source
	$(metal_eco_outcomes)
	@rm -rf $(COMPACT_RESTORE)
	@mkdir -p $(COMPACT_RESTORE)
	@{ grep -v "^port\.write_restore " $(COMPACT_OUTCOMES); cat tests/cases/campaign/upset_outcomes_restore_case.txt; } \
	    > $(COMPACT_RESTORE_OUTCOMES)
	$(call restore_runs,full,$(COMPACT_RESTORE)/checkers_5_to_8/full,,$(COMPACT_OUTCOMES),)
	$(call restore_runs,site,$(COMPACT_RESTORE)/checkers_5_to_8/site,,$(COMPACT_OUTCOMES),)
	$(call restore_runs,full,$(COMPACT_RESTORE)/checkers_5_to_9/full,$(RELEASE_1_4_DRAW),$(COMPACT_RESTORE_OUTCOMES),$(COMPACT_RESTORE_LIST) full)
	$(call restore_runs,site,$(COMPACT_RESTORE)/checkers_5_to_9/site,$(RELEASE_1_4_DRAW),$(COMPACT_RESTORE_OUTCOMES),$(COMPACT_RESTORE_LIST) site)
	@echo "campaign-compact-restore-case: the kept sequences recover with checkers 5 to 8 and end as listed with 5 to 9"
