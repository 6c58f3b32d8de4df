# RELEASE 1.4: THE METAL-ONLY ECO ON THE SPARE-CELL BASE
# The patched sources are release 1.3's with metal_eco/'s patches on top (make GRADE=1ghz_lp_metal_eco
# grade-source). The edit connects spares of the base and moves pins of its cells; the layout rules are in
# metal_eco/layout.mk and the checks of the change in metal_eco/checks.mk.
METAL_ECO_GRADE = 1ghz_lp_metal_eco
METAL_ECO_DESIGN = $(DESIGN)_$(METAL_ECO_GRADE)
METAL_ECO_FOLDER = build/$(METAL_ECO_DESIGN)
METAL_ECO_BASE_FOLDER = build/$(DESIGN)_1ghz_lp_spares
METAL_ECO_SYNTH = $(METAL_ECO_FOLDER)/1_synth.v
METAL_ECO_EDITED = $(METAL_ECO_FOLDER)/edited.v
METAL_ECO_EDIT_REPORT = $(METAL_ECO_FOLDER)/reports/edit.txt
# The error-to-hold groups that the change adds: the new commit flop and the commit selects
METAL_ECO_HOLD_GROUPS = $(METAL_ECO_FOLDER)/reports/error_hold_groups.tcl
METAL_ECO_LIBS = $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
                 $(LIB_DIR)/fakeram_32x46.lib
metal_eco_grade_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE=$(METAL_ECO_GRADE)

# The make of the ECO's folder (the grade's rules with GRADE=1ghz_lp_metal_eco) takes none of the layout
# rules, which would give its final views a second recipe.
ifneq ($(BUILD),$(METAL_ECO_FOLDER))
include metal_eco/layout.mk
endif
include metal_eco/checks.mk

.PHONY: metal-eco-synth metal-eco-edit metal-eco-edit-selftest metal-eco-proof metal-eco-proof-layout metal-eco-handoff \
        metal-eco-handoff-read-back signoff-1ghz-lp-metal-eco own-checks-1ghz-lp-metal-eco ci-metal-eco

# SYNTHESIS OF THE PATCHED RTL
metal-eco-synth:
	+$(metal_eco_grade_make) grade-synth

# EDIT FILE
# The nets that the change reads are found on the base's netlist by their values, the spares nearest to their
# readers are taken, and the edited netlist is simulated against the patched synthesis before it is written.
metal-eco-edit: metal-eco-synth
	+$(MAKE) --no-print-directory $(METAL_ECO_EDIT)

$(METAL_ECO_EDIT): $(call stamp,$(METAL_ECO_BASE_FOLDER)/final.v $(METAL_ECO_BASE_FOLDER)/final.def $(METAL_ECO_SYNTH) \
                                metal_eco/edit.py flow/eco_delta.py)
	@mkdir -p $(METAL_ECO_FOLDER)/reports $(METAL_ECO_FOLDER)/logs
	@echo "[metal_eco_edit]"
	@python3 metal_eco/edit.py --netlist $(METAL_ECO_BASE_FOLDER)/final.v --def $(METAL_ECO_BASE_FOLDER)/final.def \
	    --liberty $(METAL_ECO_LIBS) --golden $(METAL_ECO_SYNTH) --output $@.new --netlist-out $(METAL_ECO_EDITED) \
	    --summary $(METAL_ECO_EDIT_REPORT) --hold-groups $(METAL_ECO_HOLD_GROUPS) > $(METAL_ECO_FOLDER)/logs/metal_eco_edit.log 2>&1 \
	    || { tail -25 $(METAL_ECO_FOLDER)/logs/metal_eco_edit.log; exit 1; }
	@cat $(METAL_ECO_FOLDER)/logs/metal_eco_edit.log
	@mv $@.new $@

# Against release 1.3's synthesis the edited netlist must be refused, with the commit enables of the macros
# named, which the new commit write register drives.
metal-eco-edit-selftest:
	@mkdir -p $(METAL_ECO_FOLDER)/selftest
	@test -f build/$(DESIGN)_1ghz_lp/1_synth.v || { echo "FAIL no synthesis of release 1.3 (make lp-synth)"; exit 1; }
	@if python3 metal_eco/edit.py --netlist $(METAL_ECO_BASE_FOLDER)/final.v --def $(METAL_ECO_BASE_FOLDER)/final.def \
	        --liberty $(METAL_ECO_LIBS) --golden build/$(DESIGN)_1ghz_lp/1_synth.v --output $(METAL_ECO_FOLDER)/selftest/edit.txt \
	        --netlist-out $(METAL_ECO_FOLDER)/selftest/edited.v --summary $(METAL_ECO_FOLDER)/selftest/edit_summary.txt \
	        > $(METAL_ECO_FOLDER)/selftest/edit.log 2>&1; then \
	    echo "edit.py passed the edit against release 1.3's synthesis"; exit 1; fi
	$(call refused,$(METAL_ECO_FOLDER)/selftest/edit.log,release 1.3's synthesis,\
	    "register and macro inputs differ from the patched synthesis" "u_ckpt.u_ram_t0_s3.u_macro'$(comma) 'we_in'")

# PROOFS
# The edited netlist, and later the routed one, proved register by register against the patched synthesis.
# The unused spare flops drive only the scan chain, which the proof holds still, and the proof's copy of the
# netlist leaves their outputs open (metal_eco/proof_copy.py). The checker refuses paths through links and
# inputs in its own folder, so it runs in the real build folder.
# $(call metal_eco_proof,NETLIST,FOLDER,LOG)
define metal_eco_proof
	@rm -rf $(2)
	@mkdir -p $(2) $(METAL_ECO_FOLDER)/logs
	python3 metal_eco/proof_copy.py --netlist $(1) --output $(2).v
	$(EQUIVALENCE_JOB) --netlist $(2).v --golden-netlist $(METAL_ECO_SYNTH) --folder $(2) --top $(DESIGN) \
	    --libs $(METAL_ECO_LIBS) --budget $(EQUIVALENCE_BUDGET_S) --threads $(THREADS)
	@sh -c 'cd "$$(realpath $(2))" && $(EQUIVALENCE) job.yaml' > $(METAL_ECO_FOLDER)/logs/$(3).log 2>&1 \
	    || { tail -5 $(METAL_ECO_FOLDER)/logs/$(3).log; echo "FAIL $(1) is not proved equal to the patched synthesis"; exit 1; }
	@tail -1 $(METAL_ECO_FOLDER)/logs/$(3).log
endef

metal-eco-proof: $(METAL_ECO_EDIT)
	$(call metal_eco_proof,$(METAL_ECO_EDITED),$(METAL_ECO_FOLDER)/proof,metal_eco_proof)

metal-eco-proof-layout:
	@test -f $(METAL_ECO_FOLDER)/final.v || { echo "FAIL no routed ECO netlist (make metal-eco-final)"; exit 1; }
	$(call metal_eco_proof,$(METAL_ECO_FOLDER)/final.v,$(METAL_ECO_FOLDER)/proof_layout,metal_eco_proof_layout)

# HAND-OFF VIEWS
# The hand-off rules run in the grade's make on the ECO folder. They take the routed database under the
# filled stage's name, and neither it nor the GDS is rebuilt there.
metal-eco-handoff: metal-eco-final
	@test -f $(METAL_ECO_SYNTH) || { echo "FAIL no synthesis of the patched RTL (make metal-eco-synth)"; exit 1; }
	@cmp -s $(METAL_ECO_FOLDER)/final.odb $(METAL_ECO_FOLDER)/6_1_fill.odb \
	    || cp $(METAL_ECO_FOLDER)/final.odb $(METAL_ECO_FOLDER)/6_1_fill.odb
	+$(metal_eco_grade_make) grade-source
	+$(metal_eco_grade_make) metal-eco-grade-handoff

metal-eco-handoff-read-back: metal-eco-handoff
	+$(metal_eco_grade_make) grade-handoff-read-back

.PHONY: metal-eco-grade-handoff

metal-eco-grade-handoff:
	+$(grade_make) handoff -o $(GRADE_BUILD)/6_1_fill.odb -o $(GRADE_BUILD)/final.gds

# SIGN-OFF
# The layout, its hand-off views, the sign-off command and the own checks. All of them run even when one fails.
signoff-1ghz-lp-metal-eco:
	+$(MAKE) --no-print-directory metal-eco-synth
	+$(MAKE) --no-print-directory metal-eco-handoff
	@status=0; signoff run signoff/$(METAL_ECO_DESIGN).toml || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz-lp-metal-eco || status=1; \
	exit $$status

# OWN CHECKS
# The grade's own checks on the ECO's folder, with the campaign's masked case on the routed netlist, the
# routed netlist's proof and the masks that changed from the base's GDS.
METAL_ECO_OWN_CHECKS = metal-eco-proof-layout metal-eco-masks campaign-gates-metal-eco check-masked-write-on-1.3 \
                       check-unit-update-buffer-metal-eco metal-eco-selftest metal-eco-edit-selftest

own-checks-1ghz-lp-metal-eco:
	@failed=""; $(metal_eco_grade_make) own-checks-1ghz || failed="$$failed own-checks-1ghz"; \
	for check in $(METAL_ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of the metal-only ECO failed:$$failed"; exit 1; fi
	@echo "own checks of the metal-only ECO passed"

# CI
# Sign-off of the patched sources, bench, mutants and coverage, the bench's new case on release 1.3's sources,
# the unit bench of the update buffer and the selftests that need no layout.
METAL_ECO_SIGNOFF_CI_CHECKS = lock,design,bench,mutants,coverage

ci-metal-eco:
	+$(metal_eco_grade_make) grade-source
	signoff run signoff/$(METAL_ECO_DESIGN).toml --only $(METAL_ECO_SIGNOFF_CI_CHECKS) --out build/signoff/$(METAL_ECO_DESIGN)_ci
	$(MAKE) --no-print-directory check-masked-write-on-1.3 check-unit-update-buffer-metal-eco \
	    check-unit-update-buffer-metal-eco-selftest campaign-metal-eco-short check-dead-outputs-spares-selftest

# The ECO's LEF and Liberty into views/release_1_4/
.PHONY: metal-eco-commit-views

metal-eco-commit-views: metal-eco-handoff
	@mkdir -p views/release_1_4
	cp $(METAL_ECO_FOLDER)/handoff/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(METAL_ECO_FOLDER)/handoff/$(DESIGN)_$(corner).lib) \
	    views/release_1_4/

# PICTURES
# The routed ECO, and the spares that it uses drawn alone over the grey layout (their names from the edit file)
.PHONY: metal-eco-picture metal-eco-grade-picture

METAL_ECO_SPARES_USED = $(METAL_ECO_FOLDER)/reports/spares_used.txt

metal-eco-picture: metal-eco-handoff
	@awk '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(METAL_ECO_EDIT) | sort -u > $(METAL_ECO_SPARES_USED)
	+$(metal_eco_grade_make) metal-eco-grade-picture

metal-eco-grade-picture:
	+$(grade_make) routed-picture unit-picture PICTURE_INSTANCES=$(GRADE_BUILD)/reports/spares_used.txt \
	    UNIT_PICTURE=doc/images/$(GRADE)_spares_used.png -o $(GRADE_BUILD)/6_1_fill.odb -o $(GRADE_BUILD)/final.gds
