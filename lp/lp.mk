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
