# ERROR TO HOLD
# The worst paths from the flag registers through error_hold, one session for each corner, written to
# the reports that go with the hand-off.
OWN_FAST_LIBS = $(or $(FAST_LIBS),$(subst _SS_,_FF_,$(SLOW_LIBS)))
OWN_RULES = $(or $(EXTRACTION_RULES),$(PLATFORM_DIR)/rcx_patterns.rules)

# $(call error_to_hold,INPUT,SDC,CORNER,LIBS,REPORT,MORE VARIABLES)
error_to_hold = env LEF_FILES="$(LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) ERROR_HOLD_INPUT=$(1) ERROR_HOLD_SDC=$(2) \
                ERROR_HOLD_CORNER=$(3) ERROR_HOLD_LIBS="$(4)" ERROR_HOLD_REPORT=$(5) ERROR_HOLD_NET=error_hold \
                ERROR_HOLD_START='u_flags.*' ERROR_HOLD_RULES=$(OWN_RULES) ERROR_HOLD_WORK=$(OWN_DIR)/error_to_hold \
                ERROR_HOLD_SPEF=$(OWN_SPEF) $(6) timeout 1200 $(LAYOUT) scripts/error_to_hold.tcl

check-error-to-hold:
	@mkdir -p $(LOGS)
	@test -f $(OWN_DEF) || { echo "FAIL no layout $(OWN_DEF)"; exit 1; }
	@failed=""; for corner in ss ff; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = ff ] && libs="$(OWN_FAST_LIBS)"; \
	    $(call error_to_hold,$(OWN_DEF),constraints/func.sdc,$$corner,$$libs,$(OWN_REPORTS)/error_to_hold_$$corner.rpt) \
	        > $(LOGS)/error_to_hold_$$corner.log 2>&1; status=$$?; \
	    grep -h "^error-to-hold at\|^FAIL" $(LOGS)/error_to_hold_$$corner.log \
	        || { tail -5 $(LOGS)/error_to_hold_$$corner.log; echo "FAIL no verdict at $$corner"; status=1; }; \
	    [ $$status -eq 0 ] || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "FAIL error-to-hold at:$$failed"; exit 1; fi
	@echo "error-to-hold reports in $(OWN_REPORTS)"

# A tiny netlist with a period that the hold net cannot meet, a multicycle path and a false path.
HOLD_CASE = tests/cases/error_to_hold

check-error-to-hold-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	@if $(call error_to_hold,$(HOLD_CASE)/flags.v,$(HOLD_CASE)/flags.sdc,ss,$(SLOW_LIBS),$(OWN_DIR)/selftest/error_to_hold_ss.rpt,ERROR_HOLD_TOP=flags) \
	        > $(OWN_DIR)/selftest/error_to_hold.log 2>&1; then \
	    echo "error_to_hold.tcl passed $(HOLD_CASE)"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/error_to_hold.log,flags.v,"FAIL setup: negative slack" \
	    "FAIL setup: endpoints left untimed by an exception: 1 (u_pipe.valid_c/D)" \
	    "FAIL setup: paths under a multicycle or delay exception: 1")
