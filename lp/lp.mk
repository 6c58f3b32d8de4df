# RELEASE 1.3: THE LOW-POWER BUILD OF THE 1 GHZ GRADE
# The grade's rules (grade/grade.mk) in a make of their own with GRADE=1ghz_lp: release 1.1's sources with
# eco/'s patches and then lp/'s, a build folder, settings (flow/settings_1ghz_lp.tcl), configuration and views
# of its own, and the grade's constraints. lp-TARGET runs the grade's grade-TARGET there.
LP_GRADE = 1ghz_lp
lp_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=$(LP_GRADE)

.PHONY: signoff-1ghz-lp own-checks-1ghz-lp ci-lp

lp-%:
	+$(lp_make) grade-$*

signoff-1ghz-lp:
	+$(lp_make) signoff-1ghz

own-checks-1ghz-lp:
	+$(lp_make) own-checks-1ghz

ci-lp:
	+$(lp_make) ci-grade

# MACRO MODEL
# The upset bench's checkpoint flips on the build's RTL, as sign-off runs them, in the simulator: with the
# build's model they must all be caught and corrected, and with release 1.1's model, which counts the
# gated clock's edges, case 13 must fail.
LP_SRC = build/$(DESIGN)_$(LP_GRADE)/src
LP_CHECKS = build/$(DESIGN)_$(LP_GRADE)/checks/macro_model
LP_FLIPS = +test=ecc +period_ns=1 +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 \
           +fakeram_flip_count=46

# $(call macro_model,MODEL,NAME): the flips with MODEL, into NAME.log; the shell's status is the run's
define macro_model
	@mkdir -p $(LP_CHECKS)
	@{ python3 -c "import json; print('\n'.join(json.load(open('$(LP_SRC)/design.json'))['files']))"; echo $(1); \
	   echo $(LP_SRC)/tb/cells/ICGx1_ASAP7_75t_R.sv; echo $(LP_SRC)/tb/upset_tb.sv; } > $(LP_CHECKS)/$(2).f
	@timeout 600 $(call simulate,$(LP_CHECKS)/$(2).f,upset_tb,1) $(LP_FLIPS) > $(LP_CHECKS)/$(2).log 2>&1; \
	    echo $$? > $(LP_CHECKS)/$(2).status
	@grep -h "^PASS case\|^FAIL\|^UPSET DONE" $(LP_CHECKS)/$(2).log || true
endef

.PHONY: check-macro-model-lp check-macro-model-lp-selftest

check-macro-model-lp: lp-source
	$(call macro_model,$(LP_SRC)/tb/models/fakeram_32x46.sv,lp_model)
	@grep -q "^UPSET DONE 1 cases with upsets by the macro model, 0 failed" $(LP_CHECKS)/lp_model.log \
	    && [ "$$(cat $(LP_CHECKS)/lp_model.status)" = 0 ] || { echo "FAIL the macro model's flips on the build's RTL"; exit 1; }
	@echo "every flip of the macro model was corrected on the low-power build's RTL"

check-macro-model-lp-selftest: lp-source
	$(call macro_model,tb/models/fakeram_32x46.sv,release_1_1_model)
	@! grep -q "^UPSET DONE 1 cases with upsets by the macro model, 0 failed" $(LP_CHECKS)/release_1_1_model.log \
	    || { echo "FAIL release 1.1's macro model passed the flips on gated clocks"; exit 1; }
	$(call refused,$(LP_CHECKS)/release_1_1_model.log,release 1.1's macro model,"FAIL case 13")

# LEAKAGE
# The build's leakage at TT, from sign-off's power report of its whole run, may not exceed release 1.2's
# (run 013). Release 1.4's base and ECO and release 1.5 are held to the same bound, in the make of their own
# grade.
LP_LEAKAGE_MAX_MW = 1.094
LP_LEAKAGE_GRADE = $(or $(filter 1ghz_lp_spares 1ghz_lp_metal_eco 1ghz_compact,$(GRADE)),$(LP_GRADE))
LP_SIGNOFF_REPORT = build/signoff/$(DESIGN)_$(LP_LEAKAGE_GRADE)/report.json
LEAKAGE_CASES = tests/cases/leakage

.PHONY: check-leakage-lp check-leakage-lp-selftest

check-leakage-lp: $(LP_SIGNOFF_REPORT)
	python3 scripts/check_leakage.py --report $(LP_SIGNOFF_REPORT) --max-mw $(LP_LEAKAGE_MAX_MW)

# Only the whole sign-off run writes the report. A report that is missing or older than the layout stops the
# check here, since it would judge another layout.
$(LP_SIGNOFF_REPORT): build/$(DESIGN)_$(LP_LEAKAGE_GRADE)/final.def
	@echo "FAIL no sign-off report of $(DESIGN)_$(LP_LEAKAGE_GRADE) newer than its layout: its whole sign-off run writes $@"; exit 1

# A report with leakage above the bound and one without the power check must both fail.
check-leakage-lp-selftest:
	@mkdir -p $(LP_CHECKS)
	@for case in over no_power; do \
	    if python3 scripts/check_leakage.py --report $(LEAKAGE_CASES)/$$case.json --max-mw $(LP_LEAKAGE_MAX_MW) \
	            > $(LP_CHECKS)/leakage_$$case.log 2>&1; then echo "check_leakage.py passed $$case.json"; exit 1; fi; done
	$(call refused,$(LP_CHECKS)/leakage_over.log,over.json,"FAIL leakage 1.1270 mW of 37.900 mW$(comma) above 1.094 mW")
	$(call refused,$(LP_CHECKS)/leakage_no_power.log,no_power.json,"gives no leakage_power_mw")
