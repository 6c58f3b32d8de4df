# STARTING POINT OF THE 1 GHZ GRADE
# The routed databases of releases 1.0 and 1.1 are timed as they stand, and none is rebuilt here, so
# `make final eco-final` must have run first.
GRADE_START_BUILD = build/$(DESIGN)_$(GRADE)_start
GRADE_START_SDC = $(GRADE_SDC_DIR)/func.sdc
GRADE_START_1_0 = build/$(DESIGN)/5_3_eco
GRADE_START_1_1 = build/$(DESIGN)_eco/7_1_eco

# $(call time_at_period,NAME,DATABASE WITHOUT EXTENSION,REPORT)
define time_at_period
	$(call step,$(1),env LIB_FILES="$(SLOW_LIBS)" TIMING_DB=$(2).odb TIMING_SPEF=$(2).spef TIMING_SDC=$(GRADE_START_SDC) \
	    TIMING_REPORT=$(3) $(LAYOUT) flow/time_at_period.tcl)
	@grep "^at period" $(LOGS)/$(1).log
endef

.PHONY: grade-start grade-start-selftest

grade-start: LOGS = $(GRADE_START_BUILD)/logs
grade-start:
	@mkdir -p $(GRADE_START_BUILD)
	$(call time_at_period,release_1_0,$(GRADE_START_1_0),$(GRADE_START_BUILD)/release_1_0.rpt)
	$(call time_at_period,release_1_1,$(GRADE_START_1_1),$(GRADE_START_BUILD)/release_1_1.rpt)

# SELFTEST
# A missing parasitics file, and the 1.0 extraction on the 1.1 database, must both stop the script.
GRADE_START_SELFTEST = $(GRADE_START_BUILD)/selftest

grade-start-selftest:
	@mkdir -p $(GRADE_START_SELFTEST)
	@rm -f $(GRADE_START_SELFTEST)/missing.spef
	@if env LIB_FILES="$(SLOW_LIBS)" TIMING_DB=$(GRADE_START_1_1).odb TIMING_SPEF=$(GRADE_START_SELFTEST)/missing.spef \
	        TIMING_SDC=$(GRADE_START_SDC) TIMING_REPORT=$(GRADE_START_SELFTEST)/missing.rpt \
	        $(LAYOUT) flow/time_at_period.tcl > $(GRADE_START_SELFTEST)/missing.log 2>&1; then \
	    echo "time_at_period.tcl passed without a SPEF file"; exit 1; fi
	$(call refused,$(GRADE_START_SELFTEST)/missing.log,missing SPEF,"time_at_period: no file")
	@if env LIB_FILES="$(SLOW_LIBS)" TIMING_DB=$(GRADE_START_1_1).odb TIMING_SPEF=$(GRADE_START_1_0).spef \
	        TIMING_SDC=$(GRADE_START_SDC) TIMING_REPORT=$(GRADE_START_SELFTEST)/other_spef.rpt \
	        $(LAYOUT) flow/time_at_period.tcl > $(GRADE_START_SELFTEST)/other_spef.log 2>&1; then \
	    echo "time_at_period.tcl passed with the SPEF of another database"; exit 1; fi
	$(call refused,$(GRADE_START_SELFTEST)/other_spef.log,SPEF of 1.0 on 1.1,"parasitics in part only")
