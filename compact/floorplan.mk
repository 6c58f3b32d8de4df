# FLOORPLAN CHECK
# The compact build is held to its own outline: at most 13,200 um2, the die less its margins on the site and
# row grid, and a starting utilization of about 61% in place of 54%. Every other target is release 1.0's.
COMPACT_FLOORPLAN_CHECK_OPTIONS = --max-die-area 13200 --utilization 0.59 0.63 --grid
GRADE_VARIABLES_1ghz_compact += FLOORPLAN_CHECK_OPTIONS="$(COMPACT_FLOORPLAN_CHECK_OPTIONS)"

# OUTLINE SELFTEST
# Copies of the build's floorplan and placed DEFs, each with a planted die, must fail with every fault named.
# The wide die (141.0 x 93.69 um) is off the site grid and over the area; the tall one (140.508 x 94.5 um)
# is three rows higher, on the grid but off 3:2 and over the area. The rows stay as laid out, so neither die
# is filled by them.
.PHONY: compact-check-floorplan-selftest check-floorplan-outline-selftest

FLOORPLAN_OUTLINE_DIR = $(BUILD)/selftest/floorplan
FLOORPLAN_OUTLINE_DIE = 140508 93690

define outline_case
	@mkdir -p $(FLOORPLAN_OUTLINE_DIR)/$(1)
	@for def in 2_3_scan_swap 3_2_scan_stitch; do \
	    sed 's/^DIEAREA ( 0 0 ) ( $(FLOORPLAN_OUTLINE_DIE) ) ;/DIEAREA ( 0 0 ) ( $(2) ) ;/' $(BUILD)/$$def.def \
	        > $(FLOORPLAN_OUTLINE_DIR)/$(1)/$$def.def || exit 1; \
	    grep -q "^DIEAREA ( 0 0 ) ( $(2) ) ;" $(FLOORPLAN_OUTLINE_DIR)/$(1)/$$def.def \
	        || { echo "$(BUILD)/$$def.def: no die of $(FLOORPLAN_OUTLINE_DIE) to plant the fault in"; exit 1; }; done
	@if python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --lef $(LEF_FILES) \
	        --floorplan $(FLOORPLAN_OUTLINE_DIR)/$(1)/2_3_scan_swap.def --placed $(FLOORPLAN_OUTLINE_DIR)/$(1)/3_2_scan_stitch.def \
	        $(FLOORPLAN_CHECK_OPTIONS) > $(FLOORPLAN_OUTLINE_DIR)/$(1)/check_floorplan.log 2>&1; then \
	    echo "check_floorplan.py passed $(FLOORPLAN_OUTLINE_DIR)/$(1)"; exit 1; fi
	$(call refused,$(FLOORPLAN_OUTLINE_DIR)/$(1)/check_floorplan.log,$(FLOORPLAN_OUTLINE_DIR)/$(1),$(3))
endef

compact-check-floorplan-selftest:
	+$(compact_make) grade-check-floorplan-outline-selftest

# In the compact build's own make only, where BUILD, FLOW_SETTINGS, LEF_FILES and the check options are its own
check-floorplan-outline-selftest:
	@test "$(BUILD)" = "$(COMPACT_BUILD)" -a -n "$(FLOORPLAN_CHECK_OPTIONS)" \
	    || { echo "$@ runs in the compact build's make: make compact-check-floorplan-selftest"; exit 1; }
	@rm -rf $(FLOORPLAN_OUTLINE_DIR)
	$(call outline_case,wide,141000 93690,"FAIL outline: die area 13210.3 um2" \
	    "FAIL grid: core 137.760 x 91.530 um (die less margins) is 2551.11 sites" "FAIL grid: rows fill the core")
	$(call outline_case,tall,140508 94500,"FAIL outline: die 140.508 x 94.500 um is 3:2" \
	    "FAIL outline: die area 13278.0 um2" "FAIL grid: rows fill the core")
