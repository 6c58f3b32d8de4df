# SIGN-OFF
# The layout, its hand-off views, the sign-off command and the own checks. All of them run even when one fails.
# COMPACT_SIGNOFF_OPTIONS=--release runs the release bars, which make signoff asks for.
COMPACT_SIGNOFF_OPTIONS =

signoff-1ghz-compact:
	+$(compact_make) grade-final
	+$(compact_make) grade-handoff
	@status=0; signoff run signoff/$(COMPACT_DESIGN).toml $(COMPACT_SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz-compact || status=1; \
	exit $$status

# OWN CHECKS
# The grade's own checks on the compact build's folder (scan shift, four-state reset, upsets, retire in
# rollback, SLVT share, error to hold, clock transition, dead cells with the spares apart, leakage, the
# hand-off read back and the abstract's pins), the gate-level injections with the masked write-stage case on
# its routed netlist, the spare report and the floorplan's outline selftest.
COMPACT_OWN_CHECKS = campaign-gates-compact compact-spare-report compact-check-floorplan-selftest check-compact-lef-selftest

own-checks-1ghz-compact:
	@failed=""; $(compact_make) own-checks-1ghz || failed="$$failed own-checks-1ghz"; \
	for check in $(COMPACT_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of the compact build failed:$$failed"; exit 1; fi
	@echo "own checks of the compact build passed"

# The injections and the masked write-stage case of release 1.4's gate-level campaign, on this netlist with
# this build's bench
.PHONY: campaign-gates-compact

campaign-gates-compact: compact-source
	+$(MAKE) --no-print-directory campaign-gates-metal-eco METAL_ECO_SRC=$(COMPACT_SRC) METAL_ECO_CHECKS=$(COMPACT_CHECKS) \
	    METAL_ECO_NETLIST=$(COMPACT_BUILD)/final.v

# PINS OF THE ABSTRACT
# The compact abstract has its own outline, and every pin of release 1.0 on the same edge and layer, in the
# same order.
COMPACT_LEF_OPTIONS = --outline 140.508 93.69

.PHONY: check-compact-lef check-compact-lef-selftest

check-compact-lef:
	python3 scripts/lef_pins.py --reference $(GRADE_LEF_REFERENCE) --lef $(COMPACT_BUILD)/handoff/$(DESIGN).lef \
	    $(COMPACT_LEF_OPTIONS)

# Release 1.0's abstract must fail against the compact outline, and the compact abstract with two pins swapped
# must fail on their order.
check-compact-lef-selftest:
	@mkdir -p $(COMPACT_CHECKS)/selftest
	@if python3 scripts/lef_pins.py --reference $(GRADE_LEF_REFERENCE) --lef $(GRADE_LEF_REFERENCE) $(COMPACT_LEF_OPTIONS) \
	        > $(COMPACT_CHECKS)/selftest/lef_outline.log 2>&1; then \
	    echo "lef_pins.py passed release 1.0's abstract as the compact outline"; exit 1; fi
	$(call refused,$(COMPACT_CHECKS)/selftest/lef_outline.log,release 1.0's abstract,"FAIL outline 148.284 x 98.82 um$(comma) not 140.508 x 93.69 um")
	@python3 -c "import re,sys; text=open(sys.argv[1]).read(); \
	    pins=re.findall(r'^  PIN \S+\n.*?^  END \S+\n', text, re.M | re.S); \
	    text=text.replace(pins[0]+pins[1], pins[1]+pins[0], 1) if len(pins) > 1 else text; open(sys.argv[2], 'w').write(text)" \
	    $(GRADE_LEF_REFERENCE) $(COMPACT_CHECKS)/selftest/swapped.lef
	@! cmp -s $(GRADE_LEF_REFERENCE) $(COMPACT_CHECKS)/selftest/swapped.lef \
	    || { echo "FAIL the selftest's swap matches no pin of $(GRADE_LEF_REFERENCE)"; exit 1; }
	@if python3 scripts/lef_pins.py --reference $(GRADE_LEF_REFERENCE) --lef $(COMPACT_CHECKS)/selftest/swapped.lef \
	        --outline 148.284 98.82 > $(COMPACT_CHECKS)/selftest/lef_order.log 2>&1; then \
	    echo "lef_pins.py passed two swapped pins"; exit 1; fi
	$(call refused,$(COMPACT_CHECKS)/selftest/lef_order.log,swapped.lef,"FAIL pin order differs")

# SPARES
# Groups, cells and the distance from every control register of the final layout to its nearest group
COMPACT_SPARE_REPORT = $(COMPACT_BUILD)/reports/spares.rst

.PHONY: compact-spare-report

compact-spare-report: THRESHOLDS = R L SL
compact-spare-report:
	@mkdir -p $(dir $(COMPACT_SPARE_REPORT))
	python3 flow/spare_groups.py --report --plan $(COMPACT_BUILD)/2_4_plan.json --final-def $(COMPACT_BUILD)/final.def \
	    --lef $(LEF_FILES) --settings flow/settings_$(COMPACT_GRADE).tcl --output $(COMPACT_SPARE_REPORT)

# HAND-OFF VIEWS
.PHONY: compact-commit-views

compact-commit-views:
	+$(compact_make) grade-commit-views

# CI
# The flow through global placement with its checks, the proof of the stitched netlist and the early
# sign-off, the short campaign of the build's bench patch and the selftests of its own checks that need no
# layout, and the tests of its repairs on release 1.4's RTL, where they must fail.
ci-compact:
	+$(compact_make) ci-grade
	$(MAKE) --no-print-directory campaign-compact-short check-compact-lef-selftest compact-check-floorplan-selftest \
	    check-repairs-on-1.4 check-inject-before-mend-1.5

# PIN MAP
# The pin map of the integration notes' Release 1.5 section, from the final DEF.
COMPACT_PIN_MAP = doc/pin_map_1_5.rst

.PHONY: compact-pin-map

compact-pin-map:
	python3 flow/pin_map.py --def $(COMPACT_BUILD)/final.def --settings flow/settings_$(COMPACT_GRADE).tcl --output $(COMPACT_PIN_MAP)
