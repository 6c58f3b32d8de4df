# OWN CHECKS
# Checks of the targets that sign-off does not measure, on the final layout by default. Another layout can
# be named, for example OWN_DEF=$(BUILD)/3_4_detail_place.def OWN_NETLIST=$(BUILD)/3_2_scan_stitch.v.
OWN_DEF ?= $(BUILD)/final.def
OWN_NETLIST ?= $(BUILD)/final.v
OWN_SPEF ?=
OWN_DIR ?= $(BUILD)/own_checks
OWN_REPORTS ?= $(BUILD)/reports
OWN_CHECKS = check-scan-shift check-four-state check-upset check-retire-in-rollback check-slvt check-error-to-hold \
             check-clock-transition

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

# Every check runs, and the target fails if any of them did.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
	@echo "own checks passed"

own-checks-selftest:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check-selftest || failed="$$failed $$check-selftest"; done; \
	if [ -n "$$failed" ]; then echo "own selftests failed:$$failed"; exit 1; fi
	@echo "own selftests passed"

# $(call refused,LOG,WHAT,FAULTS): the check must have failed, and its log must name every planted fault.
define refused
	@for fault in $(3); do \
	    grep -q -- "$$fault" $(1) || { echo "$(2): the log does not name the fault '$$fault'"; exit 1; }; done
	@echo "$(2): refused, with every planted fault named"
endef

# SCAN SHIFT
# The kit has simulation models of its RVT cells only. The LVT and SLVT cells are the same logic, so
# copies under their names are made at run time, without the primitives that the RVT files define.
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
OWN_CELLS ?= $(OWN_DIR)/cells

$(OWN_CELLS)/stamp: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@test -n "$^" || { echo "no cell models in $(CELL_MODELS)"; exit 1; }
	@for model in $^; do for flavour in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e '/^primitive/,/^endprimitive/d' $$model \
	        > $(@D)/$$(basename $$model .v)_$$flavour.v || exit 1; done; done
	@touch $@

# $(call scan_shift,NETLIST,FOLDER): chains traced in the netlist, then shifted through in the simulator.
define scan_shift
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -f $(1) || { echo "FAIL no netlist $(1)"; exit 1; }
	@python3 scripts/scan_chains.py --netlist $(1) --top $(DESIGN) --plusargs $(2)/chains.args > $(2)/chains.log 2>&1; \
	    status=$$?; cat $(2)/chains.log; exit $$status
	@{ ls $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(OWN_CELLS)/*.v; \
	   echo tb/models/fakeram_32x46.sv; echo $(1); echo tb/scan_shift_tb.sv; cat $(2)/chains.args; } > $(2)/files.f
	@timeout 600 $(call simulate_netlist,$(2)/files.f,scan_shift_tb,1) > $(2)/shift.log 2>&1 \
	    || { grep -v "^chain .*, 0 wrong" $(2)/shift.log | tail -20; echo "FAIL scan shift simulation"; exit 1; }
	@grep "^chain .* bits checked" $(2)/shift.log
	@grep -q "^SCAN SHIFT DONE" $(2)/shift.log || { echo "FAIL the scan shift bench did not finish"; exit 1; }
	@echo "scan shift passed through every chain of $(1)"
endef

check-scan-shift: $(OWN_CELLS)/stamp
	$(call scan_shift,$(OWN_NETLIST),$(OWN_DIR)/scan_shift)

# One case with a chain link cut, found by the tracing, and one with a chain behind a clock gate whose
# test enable is tied low, which only the simulation finds.
SCAN_CASES = tests/cases/scan_shift

check-scan-shift-selftest: $(OWN_CELLS)/stamp
	@mkdir -p $(OWN_DIR)/selftest
	@if $(MAKE) --no-print-directory check-scan-shift OWN_NETLIST=$(SCAN_CASES)/cut_link.v OWN_CELLS=$(OWN_CELLS) \
	        OWN_DIR=$(OWN_DIR)/selftest/cut_link > $(OWN_DIR)/selftest/cut_link.log 2>&1; then \
	    echo "check-scan-shift passed $(SCAN_CASES)/cut_link.v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/cut_link.log,cut_link.v,"FAIL chain 5: 0 scan successors after 1 flops" "FAIL 1 flops in no chain")
	@if $(MAKE) --no-print-directory check-scan-shift OWN_NETLIST=$(SCAN_CASES)/gate_held.v OWN_CELLS=$(OWN_CELLS) \
	        OWN_DIR=$(OWN_DIR)/selftest/gate_held > $(OWN_DIR)/selftest/gate_held.log 2>&1; then \
	    echo "check-scan-shift passed $(SCAN_CASES)/gate_held.v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/gate_held.log,gate_held.v,"8 chains hold all 16 flops" "chain 2 does not shift its pattern")

# FOUR-STATE RESET
# $(call four_state,SOURCES,FOLDER): the RTL from X through reset, idle cycles and a few packets.
define four_state
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ for file in $(1); do echo $$file; done; echo tb/four_state_tb.sv; } > $(2)/files.f
	@timeout 300 $(call simulate,$(2)/files.f,four_state_tb,1) > $(2)/four_state.log 2>&1 \
	    || { tail -20 $(2)/four_state.log; echo "FAIL four-state simulation"; exit 1; }
	@grep "^cycles .* unknown control outputs" $(2)/four_state.log
	@grep -q "^FOUR STATE DONE" $(2)/four_state.log || { echo "FAIL the four-state bench did not finish"; exit 1; }
	@echo "no control output unknown after reset"
endef

FOUR_STATE_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
                     tb/models/fakeram_32x46.sv tb/cells/ICGx1_ASAP7_75t_R.sv

check-four-state:
	@test -n "$(FOUR_STATE_SOURCES)" || { echo "FAIL no sources"; exit 1; }
	$(call four_state,$(FOUR_STATE_SOURCES),$(OWN_DIR)/four_state)

FOUR_STATE_CASE = tests/cases/four_state/unreset_status.sv

check-four-state-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@if $(MAKE) --no-print-directory check-four-state FOUR_STATE_SOURCES=$(FOUR_STATE_CASE) \
	        OWN_DIR=$(OWN_DIR)/selftest/four_state > $(OWN_DIR)/selftest/four_state.log 2>&1; then \
	    echo "check-four-state passed $(FOUR_STATE_CASE)"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/four_state.log,unreset_status.sv,"status_thread is x")

# RETIRE DURING A ROLLBACK
# Proof that no retire is in C1 while a rollback acts, which makes the rollback term of the commit
# register's load enable redundant. The units outside the term's cone are cut out, and their outputs
# are free. The proof runs in the build folder, because the prover copies its sources there.
ROLLBACK_PROOF = scripts/retire_in_rollback.sby

# $(call prove_rollback,SBY FILE,FOLDER)
define prove_rollback
	@rm -rf $(2)
	@mkdir -p $(dir $(2))
	@timeout 300 sby -f -d $(abspath $(2)) $(1) > $(2).log 2>&1 \
	    || { grep "failed assertion\|ERROR\|summary" $(2).log | tail -8; echo "FAIL proof of $(1)"; exit 1; }
	@grep -q "successful proof by k-induction" $(2).log || { echo "FAIL no proof in $(2).log"; exit 1; }
	@echo "proved: no retire in C1 while a rollback acts"
endef

check-retire-in-rollback:
	$(call prove_rollback,$(ROLLBACK_PROOF),$(OWN_DIR)/retire_in_rollback)

# The selftest lets a retire accepted in E reach C1, so the proof must fail.
ROLLBACK_CASE = $(OWN_DIR)/selftest/retire_in_rollback_case
ROLLBACK_UNFIX = s/c1_valid <= compl_handshake \& ~discard;/c1_valid <= compl_handshake;/

check-retire-in-rollback-selftest:
	@rm -rf $(ROLLBACK_CASE)
	@mkdir -p $(ROLLBACK_CASE)
	@sed -e "$(ROLLBACK_UNFIX)" rtl/port_control.sv > $(ROLLBACK_CASE)/port_control.sv
	@! cmp -s rtl/port_control.sv $(ROLLBACK_CASE)/port_control.sv \
	    || { echo "FAIL the selftest change '$(ROLLBACK_UNFIX)' matches nothing in rtl/port_control.sv"; exit 1; }
	@sed -e "s#^rtl/port_control.sv#$(ROLLBACK_CASE)/port_control.sv#" $(ROLLBACK_PROOF) > $(ROLLBACK_CASE)/proof.sby
	@grep -q "^$(ROLLBACK_CASE)/port_control.sv" $(ROLLBACK_CASE)/proof.sby \
	    || { echo "FAIL $(ROLLBACK_PROOF) does not list rtl/port_control.sv"; exit 1; }
	@if $(MAKE) --no-print-directory check-retire-in-rollback ROLLBACK_PROOF=$(ROLLBACK_CASE)/proof.sby \
	        OWN_DIR=$(OWN_DIR)/selftest/rollback > $(OWN_DIR)/selftest/rollback.log 2>&1; then \
	    echo "check-retire-in-rollback proved the copy that lets a retire into C1 in E"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/rollback.log,retire_in_rollback_case,"failed assertion floralarch_fpu.a_no_retire_rollback")

# SLVT SHARE
check-slvt:
	python3 scripts/check_slvt.py --def $(OWN_DEF)

# CLOCK TRANSITION
# Every pin that the clock reaches, macros included, within the specification's clock transition at SS on
# the final layout. Sign-off's electrical check holds clock pins to the data limit only.
CLOCK_TRANSITION_LIMIT_PS = 70

# $(call clock_transition,INPUT,SDC,TOP,LOG)
define clock_transition
	@mkdir -p $(dir $(4))
	@env LEF_FILES="$(LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_CHECK_INPUT=$(1) CLOCK_CHECK_SDC=$(2) CLOCK_CHECK_TOP=$(3) \
	    CLOCK_CHECK_LIBS="$(SLOW_LIBS)" CLOCK_CHECK_RULES=$(OWN_RULES) CLOCK_CHECK_SPEF=$(OWN_SPEF) CLOCK_CHECK_WORK=$(dir $(4)) \
	    CLOCK_CHECK_LIMIT_PS=$(CLOCK_TRANSITION_LIMIT_PS) timeout 900 $(LAYOUT) scripts/clock_transition.tcl > $(4) 2>&1; \
	status=$$?; grep -h "^parasitics\|^clock\|^macro clock\|^FAIL" $(4) || { tail -5 $(4); echo "FAIL no verdict in $(4)"; status=1; }; \
	exit $$status
endef

check-clock-transition:
	@test -f $(OWN_DEF) || { echo "FAIL no layout $(OWN_DEF)"; exit 1; }
	$(call clock_transition,$(OWN_DEF),$(SIGNOFF_SDC_DIR)/func.sdc,$(DESIGN),$(OWN_DIR)/clock_transition.log)

# A macro clocked through a BUFx2 and a macro whose clock pin is tied off must both be named.
CLOCK_TRANSITION_CASE = tests/cases/clock_transition/weak_macro_clock

check-clock-transition-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@if $(MAKE) --no-print-directory check-clock-transition OWN_DEF=$(CLOCK_TRANSITION_CASE).v \
	        SDC_DIR=$(dir $(CLOCK_TRANSITION_CASE)) OWN_DIR=$(OWN_DIR)/selftest/clock_transition \
	        DESIGN=$(notdir $(CLOCK_TRANSITION_CASE)) > $(OWN_DIR)/selftest/clock_transition.log 2>&1; then \
	    echo "check-clock-transition passed $(CLOCK_TRANSITION_CASE).v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/clock_transition.log,weak_macro_clock.v,"FAIL u_slow_ram/clk at" \
	    "FAIL no clock reaches the macro clock pin u_tied_ram/clk")

SLVT_CASE = tests/cases/slvt/too_many_slvt.def

check-slvt-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@if python3 scripts/check_slvt.py --def $(SLVT_CASE) > $(OWN_DIR)/selftest/slvt.log 2>&1; then \
	    echo "check_slvt.py passed $(SLVT_CASE)"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/slvt.log,too_many_slvt.def,"FAIL SLVT share 40.0% is above 32%")

include scripts/upset.mk
include scripts/error_to_hold.mk

# ERROR-INJECTION CAMPAIGN
include scripts/campaign.mk
