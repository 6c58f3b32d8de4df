# METAL-ONLY ECO LAYOUT
# The edit file reconnects pins of spares and of existing cells on the filled database of the spare-cell
# base, and the router wires the changed nets again. No cell is added, removed, moved or resized, and the
# fill stays. METAL_ECO_EDIT may name another edit file.
METAL_ECO_BUILD = build/$(DESIGN)_1ghz_lp_metal_eco
METAL_ECO_BASE_BUILD = build/$(DESIGN)_1ghz_lp_spares
METAL_ECO_BASE = $(METAL_ECO_BASE_BUILD)/final.odb
METAL_ECO_EDIT ?= $(METAL_ECO_BUILD)/metal_eco_edit.txt
METAL_ECO_STAMPS = $(METAL_ECO_BUILD)/stamps
METAL_ECO_SETTINGS = flow/settings_1ghz_lp_metal_eco.tcl
METAL_ECO_SDC = constraints/1ghz/func.sdc
METAL_ECO_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp
METAL_ECO_FILES = flow/open.tcl flow/save.tcl flow/extract.tcl flow/report.tcl flow/settings.tcl flow/settings_1ghz.tcl \
                  flow/settings_1ghz_lp.tcl flow/settings_1ghz_lp_spares.tcl $(METAL_ECO_SETTINGS) $(METAL_ECO_SDC) \
                  flow/kit.mk tools/tools.mk

# The grade's cells include SLVT. The setting is private, so that no rule of the base takes it.
$(METAL_ECO_BUILD)/%: private THRESHOLDS = R L SL
metal-eco-selftest: private THRESHOLDS = R L SL
$(METAL_ECO_BUILD)/%: LOGS = $(METAL_ECO_BUILD)/logs
metal-eco-selftest metal-eco-masks: LOGS = $(METAL_ECO_BUILD)/logs

metal_eco_stamp = $(patsubst %,$(METAL_ECO_STAMPS)/%.sha256,$(1))

$(METAL_ECO_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

METAL_ECO_ENV = $(TREE_ENV) FLOW_SETTINGS=$(METAL_ECO_SETTINGS) FLOW_SDC=$(METAL_ECO_SDC)

.PHONY: metal-eco-route metal-eco-final metal-eco-masks metal-eco-selftest

metal-eco-route: $(METAL_ECO_BUILD)/7_1_metal_eco.odb

metal-eco-final: $(METAL_ECO_BUILD)/final.gds

$(METAL_ECO_BUILD)/7_1_metal_eco.odb: $(call metal_eco_stamp,$(METAL_ECO_BASE) $(METAL_ECO_EDIT) flow/metal_eco.tcl \
                                                             $(LAYOUT_HOOKS) $(METAL_ECO_FILES))
	@mkdir -p $(@D)
	$(call step,7_1_metal_eco,env STAGE_INPUT=$(METAL_ECO_BASE) STAGE_OUTPUT=$(METAL_ECO_BUILD)/7_1_metal_eco \
	    $(METAL_ECO_ENV) METAL_ECO_EDIT=$(METAL_ECO_EDIT) $(LAYOUT) flow/metal_eco.tcl)
	@grep "^metal eco\|^timing" $(LOGS)/7_1_metal_eco.log
	@for extension in odb def v; do cp $(METAL_ECO_BUILD)/7_1_metal_eco.$$extension $(METAL_ECO_BUILD)/final.$$extension; done

$(METAL_ECO_BUILD)/7_1_metal_eco.def $(METAL_ECO_BUILD)/7_1_metal_eco.v: $(METAL_ECO_BUILD)/7_1_metal_eco.odb

$(METAL_ECO_BUILD)/final.odb $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/final.v: $(METAL_ECO_BUILD)/7_1_metal_eco.odb

$(METAL_ECO_BUILD)/final.gds: $(call metal_eco_stamp,$(METAL_ECO_BUILD)/7_1_metal_eco.odb flow/gds.py)
	$(call step,7_2_gds,$(PYTHON_EXE) flow/gds.py --def $(METAL_ECO_BUILD)/final.def --top $(DESIGN) --tech $(LAYER_TECH) \
	    --lef $(LEF_FILES) --cells $(CELL_GDS) --empty $(GDS_EMPTY_CELLS) --output $@)
	@cat $(LOGS)/7_2_gds.log

# MASKS
# The ECO's GDS against the base's, layer by layer. Only metal and via layers from M1 up may differ, and
# no cell may be placed otherwise.
METAL_ECO_MASKS = $(METAL_ECO_BUILD)/reports/masks.rst

metal-eco-masks: $(METAL_ECO_BUILD)/final.gds
	$(call step,7_3_masks,$(PYTHON_EXE) scripts/gds_layers.py --base $(METAL_ECO_BASE_BUILD)/final.gds --eco $< \
	    --top $(DESIGN) --layers $(METAL_ECO_LAYERS) --report $(METAL_ECO_MASKS))
	@cat $(LOGS)/7_3_masks.log

# SELFTEST
# Bad edits must stop the stage, each with its fault named: a net that does not exist, and the output of a
# cell that is no spare put onto a net that has a driver. The mask check must refuse a copy of the base's
# GDS with one cell moved by four sites.
METAL_ECO_CASES = tests/cases/metal_eco
METAL_ECO_BAD_EDITS = unknown_net driven_net
METAL_ECO_SELFTEST = $(METAL_ECO_BUILD)/selftest

metal-eco-selftest:
	@mkdir -p $(METAL_ECO_SELFTEST)
	@for case in $(METAL_ECO_BAD_EDITS); do \
	    if env STAGE_INPUT=$(METAL_ECO_BASE) STAGE_OUTPUT=$(METAL_ECO_SELFTEST)/$$case $(METAL_ECO_ENV) \
	            METAL_ECO_EDIT=$(METAL_ECO_CASES)/$$case.txt $(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_SELFTEST)/$$case.log 2>&1; then \
	        echo "the metal ECO stage passed $(METAL_ECO_CASES)/$$case.txt"; exit 1; fi; done
	$(call refused,$(METAL_ECO_SELFTEST)/unknown_net.log,unknown_net.txt,"metal eco: line 2: no net metal_eco_missing")
	$(call refused,$(METAL_ECO_SELFTEST)/driven_net.log,driven_net.txt,\
	    "metal eco: line 2: _71367_/Y is the output of a cell that is no spare$(comma) and _35868_ has a driver (_71922_/Y)")
	@$(PYTHON_EXE) $(METAL_ECO_CASES)/move_cell.py --input $(METAL_ECO_BASE_BUILD)/final.gds --top $(DESIGN) \
	    --cell INVx1_ASAP7_75t_R --dx 0.216 --output $(METAL_ECO_SELFTEST)/moved_cell.gds
	@if $(PYTHON_EXE) scripts/gds_layers.py --base $(METAL_ECO_BASE_BUILD)/final.gds --eco $(METAL_ECO_SELFTEST)/moved_cell.gds \
	        --top $(DESIGN) --layers $(METAL_ECO_LAYERS) --report $(METAL_ECO_SELFTEST)/moved_cell.rst \
	        > $(METAL_ECO_SELFTEST)/moved_cell.log 2>&1; then \
	    echo "gds_layers.py passed a GDS with a cell moved"; exit 1; fi
	$(call refused,$(METAL_ECO_SELFTEST)/moved_cell.log,moved_cell.gds,"FAIL placed cell INVx1_ASAP7_75t_R at" \
	    "FAIL base layer Gate drawing (7/0) differs")
