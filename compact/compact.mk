# RELEASE 1.5: THE COMPACT BUILD
# Release 1.4's function (release 1.3's sources with metal_eco/'s patches, and compact/'s bench patch on top)
# synthesized and laid out anew in an outline of 140.508 x 93.69 um, with spares designed in. The grade's
# rules run in a make of their own with GRADE=1ghz_compact, on its build folder, settings
# (flow/settings_1ghz_compact.tcl), configuration and views; compact-TARGET runs the grade's grade-TARGET there.
COMPACT_GRADE = 1ghz_compact
COMPACT_DESIGN = $(DESIGN)_$(COMPACT_GRADE)
COMPACT_BUILD = build/$(COMPACT_DESIGN)
COMPACT_SRC = $(COMPACT_BUILD)/src
COMPACT_CHECKS = $(COMPACT_BUILD)/checks
compact_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=$(COMPACT_GRADE)

.PHONY: compact-source signoff-1ghz-compact own-checks-1ghz-compact ci-compact

compact-source:
	+$(compact_make) grade-source

compact-%:
	+$(compact_make) grade-$*

-include compact/checks.mk
-include compact/campaign.mk
-include compact/floorplan.mk
-include compact/repairs.mk
