# RELEASE 1.1 CHECKS
# The top-level bench, the error-injection campaign, the upset bench, the four-state reset and the update
# buffer's unit bench on the patched sources. ECO_WORK is a patched copy of rtl/ and tb/.
ECO_WORK ?= $(ECO_SRC)
ECO_CHECKS ?= $(ECO_BUILD)/checks
ECO_READY = $(if $(filter $(ECO_SRC),$(ECO_WORK)),$(ECO_SRC)/design.json)
ECO_RTL = $(patsubst rtl/%,$(ECO_WORK)/rtl/%,$(RTL_FILES))
ECO_SOURCES = $(ECO_RTL) $(ECO_WORK)/tb/models/fakeram_32x46.sv $(ECO_WORK)/tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: bench-eco campaign-eco campaign-eco-short campaign-eco-on-1.0 campaign-eco-selftest check-upset-eco \
        check-four-state-eco check-unit-update-buffer-eco check-unit-update-buffer-eco-selftest

# BENCH
# The sign-off's runs of the top-level bench, in the simulator. Sign-off runs the same plusargs in Verilator.
ECO_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")

bench-eco: $(ECO_READY)
	@rm -rf $(ECO_CHECKS)/bench
	@mkdir -p $(ECO_CHECKS)/bench
	@test -n "$(ECO_BENCH_RUNS)" || { echo "FAIL design.json lists no bench runs"; exit 1; }
	@for file in $(ECO_SOURCES) $(ECO_WORK)/tb/floralarch_fpu_tb.sv; do echo $$file; done > $(ECO_CHECKS)/bench/files.f
	@for run in $(ECO_BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d + | tr =, _-); \
	    timeout 600 $(call simulate,$(ECO_CHECKS)/bench/files.f,floralarch_fpu_tb,1) $$(echo $$run | tr , ' ') \
	        > $(ECO_CHECKS)/bench/$$name.log 2>&1; \
	    if grep -q "^BENCH PASS" $(ECO_CHECKS)/bench/$$name.log && ! grep -q "BENCH FAIL" $(ECO_CHECKS)/bench/$$name.log; then \
	        echo "$$name: pass $$(grep '^FIGURE' $(ECO_CHECKS)/bench/$$name.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	    else \
	        grep "BENCH FAIL" $(ECO_CHECKS)/bench/$$name.log | head -8; echo "$$name: FAIL"; \
	    fi; \
	done | tee $(ECO_CHECKS)/bench/figures.txt
	@! grep -q ": FAIL$$" $(ECO_CHECKS)/bench/figures.txt || { echo "FAIL bench runs"; exit 1; }

# ERROR-INJECTION CAMPAIGN
# The RTL, the defines for the state that it has, and the patched campaign bench with the probe of the RTL.
# The bench runs on the 1.0 RTL too, without the sites of the write-back and write-stage checks.
ECO_CAMPAIGN_OUTCOMES = tests/cases/campaign/upset_outcomes_eco.txt
ECO_CAMPAIGN_REPORT = $(CAMPAIGN_REPORT) --outcomes $(ECO_CAMPAIGN_OUTCOMES) --checkers 0-10,14

define eco_campaign_files
	@{ for file in $(1); do echo $$file; done; \
	   if grep -qs entry_thread_copy_q $(filter %update_buffer.sv,$(1)) \
	        && grep -qs order_parity $(filter %pipe_control.sv,$(1)); then echo +define+CAMPAIGN_UPSET_RULES; fi; \
	   if grep -qs write_fire $(filter %pipe_control.sv,$(1)); then echo +define+CAMPAIGN_WRITE_CHECK; fi; \
	   for file in floralarch_fpu_tb.sv campaign/campaign_pkg.sv campaign_tb.sv campaign/probe_rtl.sv; do \
	       echo $(2)/$$file; done; } > $(3)
endef

# $(call eco_campaign,SOURCES,FOLDER,SEEDS,PLUSARGS): one simulation a seed, each into its log with its
# exit status beside it. The summary reads them.
define eco_campaign
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(1)" || { echo "FAIL no sources"; exit 1; }
	$(call eco_campaign_files,$(1),$(ECO_WORK)/tb,$(2)/files.f)
	@for seed in $(3); do \
	    timeout 900 $(call simulate,$(2)/files.f,campaign_tb,$$seed) +seed=$$seed $(4) > $(2)/seed_$$seed.log 2>&1; \
	    echo $$? > $(2)/seed_$$seed.status; \
	    grep "^CAMPAIGN DONE seed=$$seed " $(2)/seed_$$seed.log \
	        || { grep -v "warning" $(2)/seed_$$seed.log | tail -5; echo "FAIL the campaign bench did not finish seed $$seed"; }; \
	done
endef

campaign-eco: $(ECO_READY)
	$(call eco_campaign,$(ECO_SOURCES),$(ECO_CHECKS)/campaign/full,$(CAMPAIGN_SEEDS),+rounds=$(CAMPAIGN_ROUNDS) +upsets=$(CAMPAIGN_UPSETS))
	$(ECO_CAMPAIGN_REPORT) --output $(ECO_CHECKS)/campaign/full/summary.rst --injections 20 --upsets 6 --coverage \
	    $(ECO_CHECKS)/campaign/full/seed_*.log

# Two seeds with one injection a checker and thread and one upset a site, for CI
campaign-eco-short: $(ECO_READY)
	$(call eco_campaign,$(ECO_SOURCES),$(ECO_CHECKS)/campaign/short,$(CAMPAIGN_SHORT_SEEDS),+rounds=1 +upsets=1)
	$(ECO_CAMPAIGN_REPORT) --output $(ECO_CHECKS)/campaign/short/summary.rst --injections 4 --upsets 1 \
	    $(ECO_CHECKS)/campaign/short/seed_*.log

# FAILING CASES FIRST
# The release 1.1 outcome table against the 1.0 RTL, in the campaign's upset part. It must fail at every
# site that the change closes and at no other: the escapes of the WB and CK registers, the commit register,
# the west write stage and the port's load or vector bit, the write-stage tag upset that stopped the unit
# with bit 12, and the write-stage data upset whose entry a restore met, which stopped it with bit 11.
# State that 1.0 lacks has no sites there.
ECO_CLOSED_SITES = port.west_kind port.write_kind port.write_tag port.write_thread port.write_register \
                   port.write_restore commit.data commit.register commit.mask commit.thread dp.result dp.flags \
                   dp.cc ctl.wb.op ctl.wb.thread ctl.wb.target ctl.wb.tag ctl.wb.format ctl.wb.data ctl.wb.flags \
                   ctl.wb.cc order.target.wb order.thread.wb
ECO_NEW_SITES = port.west_kind_copy port.write_kind_copy port.write_thread_copy port.write_control_parity \
                commit.check commit.control_copy dp.result_parity dp.status_parity ctl.wb.data_parity \
                ctl.wb.status_parity ctl.wb.control_parity ctl.wb.record_thread ctl.wb.record_tag \
                port.write_record_thread port.write_record_tag order.reads.nr order.parity.nr

campaign-eco-on-1.0: $(ECO_READY)
	$(call eco_campaign,$(FOUR_STATE_SOURCES),$(ECO_CHECKS)/campaign/on_1.0,$(CAMPAIGN_SEEDS),+part=upset +upsets=$(CAMPAIGN_UPSETS))
	$(ECO_CAMPAIGN_REPORT) --output $(ECO_CHECKS)/campaign/on_1.0/summary.rst --injections 0 --upsets 6 \
	    --closed "$(strip $(ECO_CLOSED_SITES))" --absent "$(strip $(ECO_NEW_SITES))" \
	    $(ECO_CHECKS)/campaign/on_1.0/seed_*.log > $(ECO_CHECKS)/campaign/on_1.0/report.log 2>&1 \
	    || { grep "^FAIL\|^closed sites" $(ECO_CHECKS)/campaign/on_1.0/report.log; exit 1; }
	@sed -n '/^Closed sites/,$$p' $(ECO_CHECKS)/campaign/on_1.0/summary.rst
	@grep -c "^FAIL upset" $(ECO_CHECKS)/campaign/on_1.0/report.log | sed 's/^/failures at the closed sites on the 1.0 RTL: /'

# SELFTEST
# As the 1.0 campaign's: a copy of the patched RTL whose normalize checker raises no flag and whose restore
# writes thread 1's value into FPR 5 of thread 0, and a third change that takes the write-back check's data
# compare out. The short campaign must fail and name all three.
ECO_CAMPAIGN_CASE = $(ECO_CHECKS)/campaign/selftest/rtl
ECO_WRITE_UNFIX = s/assign wb_data_bad    = |wb_byte_bad;/assign wb_data_bad    = 1'b0;/

campaign-eco-selftest: $(ECO_READY)
	@rm -rf $(ECO_CHECKS)/campaign/selftest
	@mkdir -p $(ECO_CAMPAIGN_CASE)
	@cp $(ECO_RTL) $(ECO_CAMPAIGN_CASE)/
	@sed -e "$(CAMPAIGN_FLAG_UNFIX)" $(ECO_WORK)/rtl/pipe_control.sv > $(ECO_CAMPAIGN_CASE)/pipe_control.flag
	@sed -e "$(ECO_WRITE_UNFIX)" $(ECO_CAMPAIGN_CASE)/pipe_control.flag > $(ECO_CAMPAIGN_CASE)/pipe_control.sv
	@sed -i -e "$(CAMPAIGN_RESTORE_UNFIX)" $(ECO_CAMPAIGN_CASE)/recovery_control.sv
	@! cmp -s $(ECO_WORK)/rtl/pipe_control.sv $(ECO_CAMPAIGN_CASE)/pipe_control.flag \
	    || { echo "FAIL the selftest change '$(CAMPAIGN_FLAG_UNFIX)' matches nothing in pipe_control.sv"; exit 1; }
	@! cmp -s $(ECO_CAMPAIGN_CASE)/pipe_control.flag $(ECO_CAMPAIGN_CASE)/pipe_control.sv \
	    || { echo "FAIL the selftest change '$(ECO_WRITE_UNFIX)' matches nothing in pipe_control.sv"; exit 1; }
	@rm $(ECO_CAMPAIGN_CASE)/pipe_control.flag
	@! cmp -s $(ECO_WORK)/rtl/recovery_control.sv $(ECO_CAMPAIGN_CASE)/recovery_control.sv \
	    || { echo "FAIL the selftest change '$(CAMPAIGN_RESTORE_UNFIX)' matches nothing in recovery_control.sv"; exit 1; }
	$(call eco_campaign,$(patsubst $(ECO_WORK)/rtl/%,$(ECO_CAMPAIGN_CASE)/%,$(ECO_RTL)) \
	    $(ECO_WORK)/tb/models/fakeram_32x46.sv $(ECO_WORK)/tb/cells/ICGx1_ASAP7_75t_R.sv,$(ECO_CHECKS)/campaign/selftest/short,$(CAMPAIGN_SHORT_SEEDS),+rounds=1 +upsets=1)
	@if $(ECO_CAMPAIGN_REPORT) --output $(ECO_CHECKS)/campaign/selftest/short/summary.rst --injections 4 --upsets 1 \
	        $(ECO_CHECKS)/campaign/selftest/short/seed_*.log > $(ECO_CHECKS)/campaign/selftest/campaign.log 2>&1; then \
	    echo "campaign-eco-short passed the RTL without the normalize flag, with the wrong restore of F5 and without the WB data compare"; \
	    exit 1; fi
	@for fault in "FAIL checker 7" "FAIL upset dp.normalize_parity" "thread 0 F5 holds" "FAIL upset ctl.wb.data:"; do \
	    grep -q -- "$$fault" $(ECO_CHECKS)/campaign/selftest/campaign.log $(ECO_CHECKS)/campaign/selftest/short/seed_*.log \
	        || { echo "campaign-eco-selftest: the log does not name the fault '$$fault'"; exit 1; }; done
	@echo "campaign-eco-selftest: refused, with every planted fault named"

# UPSETS
# The upset bench on the patched RTL: its 50 planted upsets, then the write-back and write-stage cases,
# which go through the ports alone and run in the same form without UPSET_PLANT. Each run is the file
# list, the test and the number of cases.
ECO_UPSET_RUNS ?= planted,upset,$(UPSET_CASES) planted,write,16 ports,write,16

check-upset-eco: $(ECO_READY)
	@rm -rf $(ECO_CHECKS)/upset
	@mkdir -p $(ECO_CHECKS)/upset
	@{ echo +define+UPSET_PLANT; for file in $(ECO_SOURCES) $(ECO_WORK)/tb/upset_tb.sv; do echo $$file; done; } \
	    > $(ECO_CHECKS)/upset/planted.f
	@for file in $(ECO_SOURCES) $(ECO_WORK)/tb/upset_tb.sv; do echo $$file; done > $(ECO_CHECKS)/upset/ports.f
	@for run in $(ECO_UPSET_RUNS); do \
	    set -- $$(echo $$run | tr , ' '); \
	    timeout 300 $(call simulate,$(ECO_CHECKS)/upset/$$1.f,upset_tb,1) +test=$$2 > $(ECO_CHECKS)/upset/$$1_$$2.log 2>&1 \
	        || { grep "^cycle\|^FAIL\|^UPSET" $(ECO_CHECKS)/upset/$$1_$$2.log; echo "FAIL upset simulation $$1 $$2"; exit 1; }; \
	    grep "^UPSET DONE" $(ECO_CHECKS)/upset/$$1_$$2.log; \
	    grep -q "^UPSET DONE $$3 cases.*, 0 failed" $(ECO_CHECKS)/upset/$$1_$$2.log \
	        || { echo "FAIL the upset bench did not finish $$1 $$2"; exit 1; }; \
	done
	@echo "every planted upset and write-back case recovered or checkstopped as specified"

# FOUR-STATE RESET
check-four-state-eco: $(ECO_READY)
	@test -n "$(ECO_RTL)" || { echo "FAIL no sources"; exit 1; }
	$(call four_state,$(ECO_SOURCES),$(ECO_CHECKS)/four_state)

# UPDATE BUFFER
# The unit bench of the patched buffer, which encodes the commit register's check bits itself
check-unit-update-buffer-eco: $(ECO_READY)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-unit-update-buffer \
	    UPDATE_BUFFER_RTL="$(ECO_WORK)/rtl/secded_enc.sv $(ECO_WORK)/rtl/update_buffer.sv" \
	    UPDATE_BUFFER_BENCH=$(ECO_WORK)/tb/unit/update_buffer_tb.sv UNIT_DIR=$(ECO_CHECKS)/unit

# The copy whose commit write ignores the hold, as for 1.0, and copies whose west write ignores the poison
# and whose commit register takes its thread from one flop
ECO_POISON_FAULT = s/ ^ west_poison;/;/
ECO_VOTE_FAULT = s/assign c2_thread = c2_control\[9\];/assign c2_thread = c2_thread_q;/

define eco_unit_fault
	@rm -rf $(ECO_CHECKS)/unit_selftest/$(1)
	@mkdir -p $(ECO_CHECKS)/unit_selftest/$(1)
	@sed -e "$(2)" $(ECO_WORK)/rtl/update_buffer.sv > $(ECO_CHECKS)/unit_selftest/$(1)/update_buffer.sv
	@! cmp -s $(ECO_WORK)/rtl/update_buffer.sv $(ECO_CHECKS)/unit_selftest/$(1)/update_buffer.sv \
	    || { echo "FAIL the selftest change '$(2)' matches nothing in update_buffer.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-unit-update-buffer \
	        UPDATE_BUFFER_RTL="$(ECO_WORK)/rtl/secded_enc.sv $(ECO_CHECKS)/unit_selftest/$(1)/update_buffer.sv" \
	        UPDATE_BUFFER_BENCH=$(ECO_WORK)/tb/unit/update_buffer_tb.sv UNIT_DIR=$(ECO_CHECKS)/unit_selftest/$(1) \
	        > $(ECO_CHECKS)/unit_selftest/$(1).log 2>&1; then \
	    echo "check-unit-update-buffer-eco passed the copy with the fault $(1)"; exit 1; fi
	@grep -q "^FAIL at .*: $(3)" $(ECO_CHECKS)/unit_selftest/$(1).log \
	    || { tail -20 $(ECO_CHECKS)/unit_selftest/$(1).log; echo "FAIL the selftest log does not name the fault $(1)"; exit 1; }
	@echo "check-unit-update-buffer-eco: refused the copy with the fault $(1)"
endef

check-unit-update-buffer-eco-selftest: $(ECO_READY)
	$(call eco_unit_fault,hold,$(UPDATE_BUFFER_FAULT),$(UPDATE_BUFFER_FAULT_LINE))
	$(call eco_unit_fault,poison,$(ECO_POISON_FAULT),a poisoned west write is a bad entry of its thread)
	$(call eco_unit_fault,vote,$(ECO_VOTE_FAULT),the two copies outvote upsets of the first C2 control flops)
