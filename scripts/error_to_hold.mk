# ERROR TO HOLD
# The paths from the flag registers to each group of endpoints that the hold must reach, one session for
# each corner. The macro's view is typical only and serves every corner.
OWN_FAST_LIBS = $(or $(FAST_LIBS),$(subst _SS_,_FF_,$(SLOW_LIBS)))
OWN_TYP_LIBS = $(or $(TYP_LIBS),$(subst _SS_,_TT_,$(SLOW_LIBS)))
OWN_RULES = $(or $(EXTRACTION_RULES),$(PLATFORM_DIR)/rcx_patterns.rules)
ERROR_HOLD_CORNERS = ss tt ff
# 1 where each macro has a clock gate of its own, whose enable the hold must reach too
ERROR_HOLD_MACRO_GATES ?= 0
# A Tcl file that appends endpoint groups of a build's own, if any
ERROR_HOLD_EXTRA_GROUPS ?=
ERROR_HOLD_LIBS_ss = $(SLOW_LIBS)
ERROR_HOLD_LIBS_tt = $(OWN_TYP_LIBS)
ERROR_HOLD_LIBS_ff = $(OWN_FAST_LIBS)

# $(call error_to_hold,INPUT,SDC,CORNER,LIBS,REPORT,MORE VARIABLES)
error_to_hold = env LEF_FILES="$(LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) ERROR_HOLD_INPUT=$(1) ERROR_HOLD_SDC=$(2) \
                ERROR_HOLD_CORNER=$(3) ERROR_HOLD_LIBS="$(4)" ERROR_HOLD_REPORT=$(5) \
                ERROR_HOLD_START='u_flags.*' ERROR_HOLD_RULES=$(OWN_RULES) ERROR_HOLD_WORK=$(OWN_DIR)/error_to_hold \
                ERROR_HOLD_SPEF=$(OWN_SPEF) ERROR_HOLD_MACRO_GATES=$(ERROR_HOLD_MACRO_GATES) \
                ERROR_HOLD_EXTRA_GROUPS=$(ERROR_HOLD_EXTRA_GROUPS) $(6) timeout 1200 $(LAYOUT) \
                scripts/error_to_hold.tcl

# $(call error_to_hold_corner,CORNER): one corner of the check, its verdict shown; the shell collects the failures
define error_to_hold_corner
$(call error_to_hold,$(OWN_DEF),$(SIGNOFF_SDC_DIR)/func.sdc,$(1),$(ERROR_HOLD_LIBS_$(1)),$(OWN_REPORTS)/error_to_hold_$(1).rpt) \
    > $(LOGS)/error_to_hold_$(1).log 2>&1; status=$$?; \
grep -h "^error-to-hold at\|^FAIL" $(LOGS)/error_to_hold_$(1).log \
    || { tail -5 $(LOGS)/error_to_hold_$(1).log; echo "FAIL no verdict at $(1)"; status=1; }; \
[ $$status -eq 0 ] || failed="$$failed $(1)";
endef

check-error-to-hold:
	@mkdir -p $(LOGS)
	@test -f $(OWN_DEF) || { echo "FAIL no layout $(OWN_DEF)"; exit 1; }
	@failed=""; $(foreach corner,$(ERROR_HOLD_CORNERS),$(call error_to_hold_corner,$(corner))) \
	if [ -n "$$failed" ]; then echo "FAIL error-to-hold at:$$failed"; exit 1; fi
	@echo "error-to-hold reports in $(OWN_REPORTS)"

# A tiny netlist with a period that the hold gates cannot meet, a multicycle path and a false path, and a
# second one with every group in place but the vector ready, one entry valid bit, one entry clock gate, one
# FPR clock gate and one macro address bit outside the flags' fan-out. A third adds the macro clock gates of
# the low-power build, with the gate of t1 s3 outside that fan-out.
HOLD_CASE = tests/cases/error_to_hold
HOLD_GROUP_FAULTS = "FAIL group vec_ready: not in the fan-out of u_flags.\*" "FAIL group vec_ready setup: empty section" \
                    "FAIL group ub_free: 1 of 2 pins not in the fan-out of u_flags.\* .u_ub.valid_q\[1\]" \
                    "FAIL group ub_write: 1 of 2 pins not in the fan-out of u_flags.\* .u_ub.g_entry\[1\].u_gate.u_icg/ENA" \
                    "FAIL group fpr_gates: 1 of 2 pins not in the fan-out of u_flags.\* .u_fpr.g_bank\[1\].g_register\[3\].u_high_gate.u_icg/ENA" \
                    "FAIL group ram_t0_s2: 1 of 7 pins not in the fan-out of u_flags.\* .u_ckpt.u_ram_t0_s2.u_macro/addr_in\[4\]"

check-error-to-hold-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@if $(call error_to_hold,$(HOLD_CASE)/flags.v,$(HOLD_CASE)/flags.sdc,ss,$(SLOW_LIBS),$(OWN_DIR)/selftest/error_to_hold_ss.rpt,ERROR_HOLD_TOP=flags) \
	        > $(OWN_DIR)/selftest/error_to_hold.log 2>&1; then \
	    echo "error_to_hold.tcl passed $(HOLD_CASE)/flags.v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/error_to_hold.log,flags.v,"FAIL setup: negative slack" \
	    "FAIL setup: endpoints left untimed by an exception: 1 (u_pipe.valid_c/D)" \
	    "FAIL setup: paths under a multicycle or delay exception: 1")
	@if $(call error_to_hold,$(HOLD_CASE)/groups.v,$(HOLD_CASE)/groups.sdc,ss,$(SLOW_LIBS),$(OWN_DIR)/selftest/error_to_hold_groups.rpt,ERROR_HOLD_TOP=groups) \
	        > $(OWN_DIR)/selftest/error_to_hold_groups.log 2>&1; then \
	    echo "error_to_hold.tcl passed $(HOLD_CASE)/groups.v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/error_to_hold_groups.log,groups.v,$(HOLD_GROUP_FAULTS))
	@test "$$(grep -c '^FAIL' $(OWN_DIR)/selftest/error_to_hold_groups.log)" -eq 7 \
	    || { grep "^FAIL" $(OWN_DIR)/selftest/error_to_hold_groups.log; echo "groups.v: faults beyond the planted ones"; exit 1; }
	@if $(call error_to_hold,$(HOLD_CASE)/macro_gates.v,$(HOLD_CASE)/macro_gates.sdc,ss,$(SLOW_LIBS),$(OWN_DIR)/selftest/error_to_hold_macro_gates.rpt,\
	        ERROR_HOLD_TOP=macro_gates ERROR_HOLD_MACRO_GATES=1) > $(OWN_DIR)/selftest/error_to_hold_macro_gates.log 2>&1; then \
	    echo "error_to_hold.tcl passed $(HOLD_CASE)/macro_gates.v"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/error_to_hold_macro_gates.log,macro_gates.v,$(HOLD_GROUP_FAULTS) \
	    "FAIL group ram_t1_s3_gate: not in the fan-out of u_flags.\*" "FAIL group ram_t1_s3_gate setup: empty section")
	@test "$$(grep -c '^FAIL' $(OWN_DIR)/selftest/error_to_hold_macro_gates.log)" -eq 10 \
	    || { grep "^FAIL" $(OWN_DIR)/selftest/error_to_hold_macro_gates.log; echo "macro_gates.v: faults beyond the planted ones"; exit 1; }
