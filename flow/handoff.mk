# HAND-OFF VIEWS
# The kit has one set of extraction rules, so one SPEF serves every corner, and the SDC writer, the timing
# views and the error-to-hold reports all read it. The views that are committed lose the writer's stamp
# line, which names the tool and its build rather than the view. Each mode's SDC is written flat from the final layout,
# with the port budgets taken from its tree. Each corner's Liberty comes from a session with that corner
# alone loaded, and from the functional SDC without its port drivers.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_LIBS_ss = $(SLOW_LIBS)
HANDOFF_LIBS_tt = $(TYP_LIBS)
HANDOFF_LIBS_ff = $(FAST_LIBS)
HANDOFF_SPEF = $(HANDOFF)/$(DESIGN).spef
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_FILES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF_VIEWS) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN).$(mode).sdc) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/reports/error_to_hold_$(corner).rpt)
HANDOFF_INPUTS = $(call stamp,$(BUILD)/6_1_fill.odb $(FLOW_FILES))
HANDOFF_ENV = HANDOFF_DB=$(BUILD)/final.odb HANDOFF_SPEF=$(HANDOFF_SPEF)

.PHONY: handoff-spef handoff-read-back handoff-commit-views

handoff: $(HANDOFF_FILES)

handoff-spef: $(HANDOFF_SPEF)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/6_1_fill.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(HANDOFF_SPEF): $(HANDOFF_INPUTS) $(call stamp,flow/handoff_views.tcl)
	@mkdir -p $(@D)
	$(call step,handoff_spef,env $(HANDOFF_ENV) $(LAYOUT) flow/handoff_views.tcl)

# The abstract blocks every layer in use over the whole block, but for the keep-out, which stays open on
# the layers that the floorplan obstructs, so that the core's sensor can be placed and wired there.
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_INPUTS) $(call stamp,flow/handoff_lef.tcl)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call step,handoff_lef,env HANDOFF_DB=$(BUILD)/final.odb HANDOFF_LEF=$@ HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(LAYOUT) flow/handoff_lef.tcl)
	@sed -i '/generated-by:/d' $@
	@grep -h "^keep-out" $(LOGS)/handoff_lef.log

$(HANDOFF)/$(DESIGN).%.sdc: $(HANDOFF_SPEF) $(call stamp,$(SIGNOFF_SDC_DIR)/%.sdc constraints/1ghz/macro.sdc flow/handoff_sdc.tcl)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call step,handoff_$*_sdc,env $(HANDOFF_ENV) HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_MODE_SDC=$(SIGNOFF_SDC_DIR)/$*.sdc \
	    HANDOFF_SDC=$@ HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$*.views.sdc $(LAYOUT) flow/handoff_sdc.tcl)
	@grep -h "^carried" $(LOGS)/handoff_$*_sdc.log

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).func.sdc $(call stamp,flow/handoff_views.tcl)
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "no libraries for the corner $*"; exit 1; }
	$(call step,handoff_$*_lib,env $(HANDOFF_ENV) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_CORNER=$* \
	    HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/func.views.sdc HANDOFF_LIB=$@ $(LAYOUT) flow/handoff_views.tcl)
	@sed -i '/generated-by:/d' $@

# The error-to-hold reports of the own checks, timed on the hand-off's SPEF.
$(HANDOFF)/reports/error_to_hold_%.rpt: $(HANDOFF_SPEF) $(call stamp,scripts/error_to_hold.tcl $(SIGNOFF_SDC_DIR)/func.sdc)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@test -n "$(ERROR_HOLD_LIBS_$*)" || { echo "no libraries for the corner $*"; exit 1; }
	$(call step,handoff_error_to_hold_$*,$(call error_to_hold,$(BUILD)/final.def,$(SIGNOFF_SDC_DIR)/func.sdc,$*,$(ERROR_HOLD_LIBS_$*),$@,\
	    ERROR_HOLD_SPEF=$(HANDOFF_SPEF) ERROR_HOLD_WORK=$(HANDOFF_WORK)))
	@grep -h "^error-to-hold at" $(LOGS)/handoff_error_to_hold_$*.log

# READ-BACK
# Each view is read once by the tool that would use it. The abstract in the router against the final DEF's
# pins and keep-out, each Liberty view's port checks and clock-to-output delays against the routed block
# timed at that corner, and the netlist with each mode's SDC and the SPEF in a timing session of their own.
READ_BACK = env $(HANDOFF_ENV) HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

# $(call read_back,NAME,VARIABLES): one session into its log; the shell collects the failures
define read_back
$(READ_BACK) $(2) $(LAYOUT) scripts/read_back.tcl > $(LOGS)/$(1).log 2>&1 || failed="$$failed $(1)";
endef

READ_BACK_LOGS = read_back_lef $(foreach corner,$(HANDOFF_CORNERS),read_back_$(corner)_lib) \
                 $(foreach mode,$(HANDOFF_MODES),read_back_$(mode)_sdc)

handoff-read-back: $(HANDOFF_FILES) $(HANDOFF_SPEF)
	@mkdir -p $(LOGS) $(HANDOFF_WORK)
	@failed=""; \
	$(call read_back,read_back_lef,READ_BACK=lef READ_BACK_DEF=$(BUILD)/final.def LEF_FILES=$(firstword $(LEF_FILES))) \
	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call read_back,read_back_$(corner)_block,READ_BACK=block HANDOFF_CORNER=$(corner) \
	        HANDOFF_LIBS="$(HANDOFF_LIBS_$(corner))" HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/func.views.sdc) \
	    $(call read_back,read_back_$(corner)_lib,READ_BACK=lib HANDOFF_CORNER=$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),\
	    $(call read_back,read_back_$(mode)_sdc,READ_BACK=netlist HANDOFF_MODE=$(mode) HANDOFF_LIBS="$(SLOW_LIBS)")) \
	for log in $(READ_BACK_LOGS); do \
	    grep -h "^read-back\|^FAIL" $(LOGS)/$$log.log || echo "FAIL no verdict in $(LOGS)/$$log.log"; done \
	    | tee $(HANDOFF_WORK)/read_back.txt; \
	if [ -n "$$failed" ] || grep -q "^FAIL" $(HANDOFF_WORK)/read_back.txt; then \
	    echo "handoff read-back failed:$$failed"; exit 1; fi
	@echo "handoff read-back passed, summary in $(HANDOFF_WORK)/read_back.txt"

# COMMITTED VIEWS
# The abstract and the timing views are kept in the repository for the core, and sign-off holds them to the
# ones that the hand-off rebuilds.
VIEWS = views

handoff-commit-views: $(HANDOFF_VIEWS)
	@mkdir -p $(VIEWS)
	cp $(HANDOFF_VIEWS) $(VIEWS)/
