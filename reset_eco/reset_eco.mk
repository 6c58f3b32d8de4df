# RELEASE 1.0.1: THE RESET AND INJECTION MENDS AS ECOS ON THE 1.0 DATABASE
# Release 1.0's sources with the patches of reset_eco/, laid out by the rules of release 1.1 (eco/) in two
# edits, each on the routed database of the one before. The reset mend is edited into release 1.0's routed
# database in its own folder (reset-eco-base-TARGET), and the injection mend into that layout
# (reset-eco-TARGET), which is the release. Each TARGET runs eco-TARGET in a make of its own on the edit's
# build folder, patches, sign-off configuration and views. The layout, the hand-off views and the own checks
# take the 850 MHz constraints with the checkpoint macros scaled to each corner (constraints/scaled_macro).
# Synthesis takes release 1.0's constraints, because its script reads no file outside the SDC's own folder.
RESET_ECO_DESIGN = $(DESIGN)_reset_eco
RESET_ECO_BASE_BUILD = build/$(RESET_ECO_DESIGN)
RESET_ECO_BUILD = build/$(RESET_ECO_DESIGN)_inject
RESET_ECO_BASE_PATCHES = reset_eco/rtl.patch reset_eco/tb.patch
RESET_ECO_PATCHES = $(RESET_ECO_BASE_PATCHES) reset_eco/rtl_inject.patch $(wildcard reset_eco/tb_inject.patch)
RESET_ECO_SDC_DIR = constraints/scaled_macro
RESET_ECO_SDC_FILES = $(sort $(wildcard $(RESET_ECO_SDC_DIR)/*.sdc) constraints/func.sdc constraints/shift.sdc \
                        constraints/electrical.sdc constraints/1ghz/macro.sdc)
RESET_ECO_VIEWS = views/release_1_0_1
RESET_ECO_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# BENCH RUNS
# The runs that the testbench patches add. Sign-off takes at most 12, so the reset test in checkstop takes the
# place of the reset test's second seed, and the injection on a real error that of the injection test's.
RESET_ECO_BASE_BENCH_RUNS = --drop-run '+test=reset +seed=4' --extra-run '+test=reset_in_checkstop'
RESET_ECO_BENCH_RUNS = $(RESET_ECO_BASE_BENCH_RUNS)$(if $(wildcard reset_eco/tb_inject.patch), \
                       --drop-run '+test=inject +seed=3' --extra-run '+test=inject_on_error')
reset_eco_bench_options = --period-ns $(RESET_ECO_PERIOD_NS) --sdc $(RESET_ECO_SDC_DIR)/func.sdc $(1)

# EDIT
# The edit matches nets by their values and keeps no net's name. In release 1.0's routed netlist the net
# named error_hold carries the complement of the hold, because layout reordered the two inverters behind the
# flags' AND, so driving that name with the hold would rebuild every cone that reads it (about 2,600
# targets). Release 1.1's case files are not needed.
RESET_ECO_EDIT_VARIABLES = ECO_DELTA_CUT= ECO_DELTA_MATCH= ECO_PROOF_FORCE= ECO_WHOLE_TREES=

# The injection mend is edited gate by gate: each injection register of checkers 4 to 8 with its checker's
# flag register. Matched by values, the edit took nets for two flags and the MASKED counter that agree with
# the patched logic on random values, and the register-by-register proof found them different. The parity
# tree of ck_norm_parity[0], which synthesis of the patched RTL grouped otherwise and which sign-off's
# equivalence check left undecided, is copied whole, as in release 1.1.
RESET_ECO_FORCE_CHECKERS = u_fma.ck_inject[0]:u_flags.flags[4] u_fma.ck_inject[1]:u_flags.flags[5] \
                           u_fma.ck_inject[2]:u_flags.flags[6] u_fma.ck_inject[3]:u_flags.flags[7] \
                           u_fma.ck_inject[4]:u_flags.flags[8]

# The upset bench of release 1.0 has no write-back cases.
RESET_ECO_COMMON_VARIABLES = $(RESET_ECO_EDIT_VARIABLES) ECO_VIEWS=$(RESET_ECO_VIEWS) ECO_UPSET_RUNS=planted,upset,$(UPSET_CASES) \
                             SDC_DIR=$(RESET_ECO_SDC_DIR) SDC_FILES="$(RESET_ECO_SDC_FILES)" SYNTH_SDC=constraints/func.sdc \
                             ECO_CONFIG=signoff/$(RESET_ECO_DESIGN).toml ECO_PENDING=
RESET_ECO_BASE_VARIABLES = ECO_DESIGN=$(RESET_ECO_DESIGN) ECO_PATCHES="$(RESET_ECO_BASE_PATCHES)" \
                           ECO_BENCH_OPTIONS="$(call reset_eco_bench_options,$(RESET_ECO_BASE_BENCH_RUNS))" \
                           ECO_PICTURE=doc/images/reset_eco_cells.png $(RESET_ECO_COMMON_VARIABLES)
RESET_ECO_VARIABLES = ECO_DESIGN=$(RESET_ECO_DESIGN)_inject ECO_PATCHES="$(RESET_ECO_PATCHES)" \
                      ECO_BENCH_OPTIONS="$(call reset_eco_bench_options,$(RESET_ECO_BENCH_RUNS))" \
                      ECO_BASE=$(RESET_ECO_BASE_BUILD)/final.odb ECO_BASE_DEF=$(RESET_ECO_BASE_BUILD)/final.def \
                      ECO_ROUTED=$(RESET_ECO_BASE_BUILD)/final.v ECO_PICTURE=doc/images/reset_eco_inject_cells.png \
                      $(RESET_ECO_COMMON_VARIABLES) ECO_FORCE_CHECKERS="$(RESET_ECO_FORCE_CHECKERS)" \
                      ECO_WHOLE_TREES=tests/cases/reset_eco/whole_trees.txt ECO_PROOF_FORCE=tests/cases/reset_eco/proof_force.txt
reset_eco_base_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RESET_ECO_BASE_VARIABLES)
reset_eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RESET_ECO_VARIABLES)

.PHONY: own-checks-reset-eco signoff-reset-eco

# reset-eco-base-source, -synth, -edit, -proof, -final: the reset mend on release 1.0's database
reset-eco-base-%:
	+$(reset_eco_base_make) eco-$*

# reset-eco-source, -synth, -edit, -proof, -final, -handoff, -handoff-read-back, -commit-views, -rerouted,
# -picture: the injection mend on the reset mend's database. The layout targets need reset-eco-base-final.
reset-eco-%:
	+$(reset_eco_make) eco-$*

own-checks-reset-eco:
	+$(reset_eco_make) own-checks-eco

signoff-reset-eco:
	+$(reset_eco_make) signoff-eco

# SCALED MACRO VIEW
# Releases 1.0 and 1.1 as they stand, in both modes at SS and FF, with the checkpoint macros scaled as the
# 1 GHz grade scales them, on the router's extraction of each database. None of them is rebuilt here.
# SCALED_TIMING_RELEASES may add 1_0_1 once its layout is built.
SCALED_TIMING_DIR = build/$(DESIGN)_scaled_macro
SCALED_TIMING_REPORT = $(SCALED_TIMING_DIR)/scaled_macro_timing.rpt
SCALED_TIMING_RELEASES = 1_0 1_1
SCALED_TIMING_DB_1_0 = build/$(DESIGN)/final.odb
SCALED_TIMING_DB_1_1 = build/$(DESIGN)_eco/final.odb
SCALED_TIMING_DB_1_0_1 = $(RESET_ECO_BUILD)/final.odb
SCALED_TIMING_LIBS_ss = $(SLOW_LIBS)
SCALED_TIMING_LIBS_ff = $(FAST_LIBS)
SCALED_TIMING_CASES = $(foreach release,$(SCALED_TIMING_RELEASES),$(foreach mode,func shift,\
                        $(foreach corner,ss ff,$(release)_$(mode)_$(corner))))

# $(call scaled_timing,RELEASE,MODE,CORNER): one session into its log; the shell collects the failures
define scaled_timing
env LIB_FILES="$(SCALED_TIMING_LIBS_$(3))" EXTRACTION_RULES=$(EXTRACTION_RULES) TIMING_DB=$(SCALED_TIMING_DB_$(1)) \
    TIMING_SDC=$(RESET_ECO_SDC_DIR)/$(2).sdc TIMING_RELEASE=$(subst _,.,$(1)) TIMING_MODE=$(2) TIMING_CORNER=$(3) \
    TIMING_WORK=$(SCALED_TIMING_DIR)/work/$(1) TIMING_PATH=$(SCALED_TIMING_DIR)/path_$(1)_$(2)_$(3).rpt \
    $(LAYOUT) flow/scaled_macro_timing.tcl > $(SCALED_TIMING_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 \
    || failed="$$failed $(1)_$(2)_$(3)";
endef

.PHONY: scaled-macro-timing

scaled-macro-timing:
	@rm -rf $(SCALED_TIMING_DIR)
	@mkdir -p $(SCALED_TIMING_DIR)/logs
	@failed=""; \
	$(foreach release,$(SCALED_TIMING_RELEASES),$(foreach mode,func shift,$(foreach corner,ss ff,\
	    $(call scaled_timing,$(release),$(mode),$(corner))))) \
	for case in $(SCALED_TIMING_CASES); do \
	    grep -h "^scaled timing:" $(SCALED_TIMING_DIR)/logs/$$case.log || echo "FAIL no figures in $(SCALED_TIMING_DIR)/logs/$$case.log"; \
	done > $(SCALED_TIMING_DIR)/rows.txt; \
	if [ -n "$$failed" ] || grep -q "^FAIL" $(SCALED_TIMING_DIR)/rows.txt; then \
	    cat $(SCALED_TIMING_DIR)/rows.txt; for case in $$failed; do tail -3 $(SCALED_TIMING_DIR)/logs/$$case.log; done; \
	    echo "scaled macro timing failed:$$failed"; exit 1; fi
	@{ echo "Scaled macro view (constraints/scaled_macro), router's extraction, slack in ps"; \
	   printf "%-7s %-5s %-6s %8s %7s %8s %7s %10s %10s %11s %11s  %s\n" release mode corner setup failing hold failing \
	       "read setup" "read hold" "write setup" "write hold" "worst read endpoint"; \
	   sed 's/^scaled timing: //' $(SCALED_TIMING_DIR)/rows.txt; echo; \
	   for release in $(SCALED_TIMING_RELEASES); do cat $(SCALED_TIMING_DIR)/path_$${release}_func_ss.rpt; echo; done; \
	 } > $(SCALED_TIMING_REPORT)
	@sed -n '1,/^$$/p' $(SCALED_TIMING_REPORT)
	@echo "report in $(SCALED_TIMING_REPORT)"

# CI
# Sign-off of release 1.0.1's sources, bench, mutants and coverage, and its bench's new tests on release
# 1.0's RTL and on its own RTL before the injection mend, where they must fail
.PHONY: ci-reset-eco

ci-reset-eco:
	+$(reset_eco_make) eco-source
	signoff run signoff/$(RESET_ECO_DESIGN).toml --only $(SIGNOFF_CI_CHECKS)
	$(MAKE) --no-print-directory check-repairs-on-1.0 check-inject-before-mend-1.0.1
