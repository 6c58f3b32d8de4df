# HAND-OFF VIEWS
# Each mode's SDC is written flat from the final layout, with the port budgets taken from its tree. Each
# corner's Liberty and SPEF come from a session with that corner alone loaded, and from the functional SDC
# without its port drivers.
HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_FILES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN).$(mode).sdc) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_INPUTS = $(call stamp,$(BUILD)/6_1_fill.odb $(FLOW_FILES))

handoff: $(HANDOFF_FILES)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/6_1_fill.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN).func.sdc

$(HANDOFF)/$(DESIGN).%.sdc: $(HANDOFF_INPUTS) $(call stamp,constraints/%.sdc flow/handoff_sdc.tcl)
	@mkdir -p $(@D)
	$(call step,handoff_$*,env LIB_FILES="$(SLOW_LIBS)" HANDOFF_DB=$(BUILD)/final.odb HANDOFF_MODE_SDC=constraints/$*.sdc \
	    HANDOFF_SDC=$@ HANDOFF_VIEW_SDC=$(BUILD)/handoff_$*.views.sdc \
	    $(if $(filter func,$*),HANDOFF_LEF=$(HANDOFF)/$(DESIGN).lef) $(LAYOUT) flow/handoff_sdc.tcl)

$(HANDOFF)/$(DESIGN)_slow.lib: CORNER_LIBS = $(SLOW_LIBS)
$(HANDOFF)/$(DESIGN)_fast.lib: CORNER_LIBS = $(FAST_LIBS)

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).func.sdc $(call stamp,flow/handoff_views.tcl)
	$(call step,handoff_$*,env LIB_FILES="$(CORNER_LIBS)" HANDOFF_DB=$(BUILD)/final.odb HANDOFF_CORNER=$* \
	    HANDOFF_STEM=$(HANDOFF)/$(DESIGN)_$* HANDOFF_VIEW_SDC=$(BUILD)/handoff_func.views.sdc \
	    $(LAYOUT) flow/handoff_views.tcl)
