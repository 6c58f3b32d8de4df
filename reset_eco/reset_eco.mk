# RELEASE 1.0.1: THE RESET MEND AS AN ECO ON THE 1.0 DATABASE
# Release 1.0's sources with the patches of reset_eco/, laid out on release 1.0's routed database by the
# rules of release 1.1 (eco/), each reset-eco-TARGET running eco-TARGET in a make of its own on this release's
# build folder, patches, sign-off configuration and views. The layout, the hand-off views and the own checks
# take the 850 MHz constraints with the checkpoint macros scaled to each corner (constraints/scaled_macro).
# Synthesis takes release 1.0's constraints, because its script reads no file outside the SDC's own folder.
RESET_ECO_DESIGN = $(DESIGN)_reset_eco
RESET_ECO_BUILD = build/$(RESET_ECO_DESIGN)
RESET_ECO_PATCHES = reset_eco/rtl.patch $(wildcard reset_eco/tb.patch)
RESET_ECO_SDC_DIR = constraints/scaled_macro
RESET_ECO_SDC_FILES = $(sort $(wildcard $(RESET_ECO_SDC_DIR)/*.sdc) constraints/func.sdc constraints/shift.sdc \
                        constraints/electrical.sdc constraints/1ghz/macro.sdc)
RESET_ECO_VIEWS = views/release_1_0_1
RESET_ECO_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# BENCH RUNS
# The run that the testbench patch adds, once that patch is in place. Sign-off takes at most 12 runs, so it
# takes the place of the reset test's second seed.
RESET_ECO_EXTRA_RUN = +test=reset_in_checkstop
RESET_ECO_DROPPED_RUN = +test=reset +seed=4
RESET_ECO_BENCH_OPTIONS = --period-ns $(RESET_ECO_PERIOD_NS) --sdc $(RESET_ECO_SDC_DIR)/func.sdc$(if $(wildcard reset_eco/tb.patch), \
                          --drop-run '$(RESET_ECO_DROPPED_RUN)' --extra-run '$(RESET_ECO_EXTRA_RUN)')

# EDIT
# The edit matches nets by their values and keeps no net's name. In release 1.0's routed netlist the net
# named error_hold carries the complement of the hold, because layout reordered the two inverters behind the
# flags' AND, so driving that name with the hold would rebuild every cone that reads it (about 2,600
# targets). Release 1.1's case files are not needed.
RESET_ECO_EDIT_VARIABLES = ECO_DELTA_CUT= ECO_DELTA_MATCH= ECO_PROOF_FORCE= ECO_WHOLE_TREES=

# The upset bench of release 1.0 has no write-back cases.
RESET_ECO_VARIABLES = ECO_DESIGN=$(RESET_ECO_DESIGN) ECO_PATCHES="$(RESET_ECO_PATCHES)" \
                      ECO_BENCH_OPTIONS="$(RESET_ECO_BENCH_OPTIONS)" $(RESET_ECO_EDIT_VARIABLES) \
                      ECO_VIEWS=$(RESET_ECO_VIEWS) ECO_UPSET_RUNS=planted,upset,$(UPSET_CASES) \
                      ECO_PICTURE=doc/images/reset_eco_cells.png SDC_DIR=$(RESET_ECO_SDC_DIR) \
                      SDC_FILES="$(RESET_ECO_SDC_FILES)" SYNTH_SDC=constraints/func.sdc
reset_eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RESET_ECO_VARIABLES)

.PHONY: own-checks-reset-eco signoff-reset-eco

# reset-eco-source, -synth, -edit, -proof, -final, -handoff, -handoff-read-back, -commit-views, -rerouted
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
# Sign-off of release 1.0.1's sources, bench, mutants and coverage, and its bench's new test on release
# 1.0's RTL, where it must fail
.PHONY: ci-reset-eco

ci-reset-eco:
	+$(reset_eco_make) eco-source
	signoff run signoff/$(RESET_ECO_DESIGN).toml --only $(SIGNOFF_CI_CHECKS)
	$(MAKE) --no-print-directory check-repairs-on-1.0
