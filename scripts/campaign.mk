# ERROR-INJECTION CAMPAIGN
# Injections through INJECT at every recoverable checker and the three checkstop causes, then single
# upsets planted in the state each checker protects, all against the bench's reference model.
CAMPAIGN_DIR ?= $(BUILD)/campaign
CAMPAIGN_SEEDS ?= 1 2 3 4 5 6
CAMPAIGN_SHORT_SEEDS ?= 1 2
CAMPAIGN_ROUNDS ?= 2
CAMPAIGN_UPSETS ?= 2
CAMPAIGN_SOURCES ?= $(FOUR_STATE_SOURCES)
CAMPAIGN_NETLIST ?= $(BUILD)/final.v
CAMPAIGN_CELLS ?= $(CAMPAIGN_DIR)/cells
CAMPAIGN_BENCH = tb/floralarch_fpu_tb.sv tb/campaign/campaign_pkg.sv tb/campaign_tb.sv
CAMPAIGN_OUTCOMES = tests/cases/campaign/upset_outcomes.txt
CAMPAIGN_REPORT = python3 scripts/campaign_report.py

.PHONY: campaign campaign-short campaign-gates campaign-selftest

# $(call campaign_files,SOURCES,PROBE,FILE LIST): the probe reads and upsets the RTL's state, or nothing.
# The write-order parity and the voted entry thread, where the RTL has them, get upset sites of their own.
define campaign_files
	@{ for file in $(1); do echo $$file; done; \
	   if grep -qs entry_thread_copy_q $(filter %update_buffer.sv,$(1)) \
	        && grep -qs order_parity $(filter %pipe_control.sv,$(1)); then echo +define+CAMPAIGN_UPSET_RULES; fi; \
	   for file in $(CAMPAIGN_BENCH) $(2); do echo $$file; done; } > $(3)
endef

# $(call campaign,SOURCES,FOLDER,SEEDS,REPORT OPTIONS): one simulation a seed. Every seed runs and the
# summary is written, then the target fails if a seed did not finish or the summary found a fault. The
# summary also fails a simulation that exited with an error, unless every error is an RTL assertion
# broken by a planted upset, which it lists with the upset.
define campaign
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(1)" || { echo "FAIL no sources"; exit 1; }
	$(call campaign_files,$(1),tb/campaign/probe_rtl.sv,$(2)/files.f)
	@failed=""; for seed in $(3); do \
	    timeout 900 $(call simulate,$(2)/files.f,campaign_tb,$$seed) +seed=$$seed +rounds=$(CAMPAIGN_ROUNDS) \
	        +upsets=$(CAMPAIGN_UPSETS) > $(2)/seed_$$seed.log 2>&1; echo $$? > $(2)/seed_$$seed.status; \
	    grep "^CAMPAIGN DONE seed=$$seed " $(2)/seed_$$seed.log \
	        || { grep -v "warning" $(2)/seed_$$seed.log | tail -5; echo "FAIL the campaign bench did not finish seed $$seed"; \
	             failed="$$failed seed-$$seed"; }; \
	done; \
	$(CAMPAIGN_REPORT) --outcomes $(CAMPAIGN_OUTCOMES) --output $(2)/summary.rst $(4) $(2)/seed_*.log \
	    || failed="$$failed summary"; \
	if [ -n "$$failed" ]; then echo "FAIL campaign:$$failed"; exit 1; fi
endef

campaign:
	$(call campaign,$(CAMPAIGN_SOURCES),$(CAMPAIGN_DIR)/full,$(CAMPAIGN_SEEDS),--injections 20 --upsets 6 --coverage)

# Two seeds with one injection a checker and thread and one upset a site, for CI
campaign-short: CAMPAIGN_ROUNDS = 1
campaign-short: CAMPAIGN_UPSETS = 1
campaign-short:
	$(call campaign,$(CAMPAIGN_SOURCES),$(CAMPAIGN_DIR)/short,$(CAMPAIGN_SHORT_SEEDS),--injections 4 --upsets 1)

# GATE LEVEL
# One injection at every checker and one second failure on the routed netlist, with the cell models as
# the scan shift check takes them. Every check goes through the ports.
campaign-gates:
	@$(MAKE) --no-print-directory OWN_CELLS=$(CAMPAIGN_CELLS) $(CAMPAIGN_CELLS)/stamp
	@rm -rf $(CAMPAIGN_DIR)/gates
	@mkdir -p $(CAMPAIGN_DIR)/gates
	@test -f $(CAMPAIGN_NETLIST) || { echo "FAIL no netlist $(CAMPAIGN_NETLIST)"; exit 1; }
	@{ ls $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(CAMPAIGN_CELLS)/*.v; echo tb/models/fakeram_32x46.sv; \
	   echo $(CAMPAIGN_NETLIST); for file in $(CAMPAIGN_BENCH) tb/campaign/probe_gates.sv; do echo $$file; done; } \
	    > $(CAMPAIGN_DIR)/gates/files.f
	@timeout 1800 $(call simulate_netlist,$(CAMPAIGN_DIR)/gates/files.f,campaign_tb,1) +seed=1 +part=gates \
	    > $(CAMPAIGN_DIR)/gates/seed_1.log 2>&1; echo $$? > $(CAMPAIGN_DIR)/gates/seed_1.status
	@grep "^CAMPAIGN DONE seed=1 " $(CAMPAIGN_DIR)/gates/seed_1.log \
	    || { echo "FAIL the gate-level campaign did not finish"; exit 1; }
	$(CAMPAIGN_REPORT) --output $(CAMPAIGN_DIR)/gates/summary.rst --injections 1 --gates $(CAMPAIGN_DIR)/gates/seed_1.log

# SELFTEST
# A copy of the RTL whose normalize checker raises no flag and whose restore writes thread 1's value into
# FPR 5 of thread 0. The short campaign must fail, and name both.
CAMPAIGN_CASE = $(CAMPAIGN_DIR)/selftest/rtl
CAMPAIGN_FLAG_UNFIX = s/assign packet_fire\[5:2\] = \(.*\) \& ck_error\[4:1\];/assign packet_fire[5:2] = \1 \& {ck_error[4], 1'b0, ck_error[2:1]};/
CAMPAIGN_RESTORE_UNFIX = s/wr_data_t0 = {merged_parity\[0\], merged_data\[0\]};/wr_data_t0 = ovl_addr == 4'd5 ? {merged_parity[1], merged_data[1]} : {merged_parity[0], merged_data[0]};/

campaign-selftest:
	@rm -rf $(CAMPAIGN_CASE)
	@mkdir -p $(CAMPAIGN_CASE)
	@cp $(filter rtl/%,$(CAMPAIGN_SOURCES)) $(CAMPAIGN_CASE)/
	@sed -i -e "$(CAMPAIGN_FLAG_UNFIX)" $(CAMPAIGN_CASE)/pipe_control.sv
	@sed -i -e "$(CAMPAIGN_RESTORE_UNFIX)" $(CAMPAIGN_CASE)/recovery_control.sv
	@! cmp -s rtl/pipe_control.sv $(CAMPAIGN_CASE)/pipe_control.sv \
	    || { echo "FAIL the selftest change '$(CAMPAIGN_FLAG_UNFIX)' matches nothing in rtl/pipe_control.sv"; exit 1; }
	@! cmp -s rtl/recovery_control.sv $(CAMPAIGN_CASE)/recovery_control.sv \
	    || { echo "FAIL the selftest change '$(CAMPAIGN_RESTORE_UNFIX)' matches nothing in rtl/recovery_control.sv"; exit 1; }
	@if $(MAKE) --no-print-directory campaign-short \
	        CAMPAIGN_SOURCES="$(patsubst rtl/%,$(CAMPAIGN_CASE)/%,$(CAMPAIGN_SOURCES))" \
	        CAMPAIGN_DIR=$(CAMPAIGN_DIR)/selftest > $(CAMPAIGN_DIR)/selftest/campaign.log 2>&1; then \
	    echo "campaign-short passed the RTL without the normalize flag and with the wrong restore of F5"; exit 1; fi
	@for fault in "FAIL checker 7" "FAIL upset dp.normalize_parity" "thread 0 F5 holds"; do \
	    grep -q -- "$$fault" $(CAMPAIGN_DIR)/selftest/campaign.log $(CAMPAIGN_DIR)/selftest/short/seed_*.log \
	        || { echo "campaign-selftest: the log does not name the fault '$$fault'"; exit 1; }; done
	@echo "campaign-selftest: refused, with every planted fault named"
