# THE REPAIRS' TESTS ON THE RTL BEFORE THE REPAIRS
# Release 1.5's tests of its repairs run on release 1.4's RTL, and release 1.0.1's on release 1.0's, where
# each must fail as the faults give: the FADD of a one-cycle reset in checkstop is taken in X+1, during the
# reset sequence, and a load alone after an INJECT of checker 10 starts no recovery in a+4.
REPAIRS_ON_1_4 = $(COMPACT_CHECKS)/repairs_on_1.4
REPAIRS_ON_1_0 = $(RESET_ECO_BUILD)/checks/repairs_on_1.0
REPAIRS_FAULT_reset_in_checkstop = FADD taken in X+1, during the reset sequence
REPAIRS_FAULT_inject_west = status_recovery 0 in [0-9]*, want 1 from

# $(call repairs_refused,FOLDER,PERIOD,TESTS,SOURCES): each test must fail with its fault's line
define repairs_refused
	@for test in $(3); do \
	    timeout 600 $(call simulate,$(1)/files.f,floralarch_fpu_tb,1) +test=$$test +period_ns=$(2) > $(1)/$$test.log 2>&1; \
	    if grep -q "^BENCH PASS" $(1)/$$test.log; then echo "FAIL $$test passed on $(4)"; exit 1; fi; \
	    case $$test in \
	        reset_in_checkstop) fault="$(REPAIRS_FAULT_reset_in_checkstop)";; \
	        inject_west) fault="$(REPAIRS_FAULT_inject_west)";; \
	        inject_on_error) fault="$(REPAIRS_FAULT_inject_on_error)";; \
	        *) echo "FAIL no fault line for $$test"; exit 1;; \
	    esac; \
	    grep -m1 "$$fault" $(1)/$$test.log | sed "s/^/$$test: /" | grep . \
	        || { echo "FAIL $$test failed on $(4) without its fault's line"; exit 1; }; \
	done
	@echo "$(3) refused $(4)"
endef

.PHONY: check-repairs-on-1.4 check-repairs-on-1.0

check-repairs-on-1.4: compact-source metal-eco-source
	@rm -rf $(REPAIRS_ON_1_4)
	@mkdir -p $(REPAIRS_ON_1_4)
	$(call metal_eco_files,$(METAL_ECO_SRC),$(REPAIRS_ON_1_4)/files.f)
	@echo $(COMPACT_SRC)/tb/floralarch_fpu_tb.sv >> $(REPAIRS_ON_1_4)/files.f
	$(call repairs_refused,$(REPAIRS_ON_1_4),1,reset_in_checkstop inject_west,release 1.4's RTL)

check-repairs-on-1.0: reset-eco-source
	@rm -rf $(REPAIRS_ON_1_0)
	@mkdir -p $(REPAIRS_ON_1_0)
	@for file in $(RTL_FILES) tb/models/fakeram_32x46.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
	    $(RESET_ECO_BUILD)/src/tb/floralarch_fpu_tb.sv; do echo $$file; done > $(REPAIRS_ON_1_0)/files.f
	$(call repairs_refused,$(REPAIRS_ON_1_0),1.1765,reset_in_checkstop,release 1.0's RTL)

# THE INJECTION MEND'S TEST ON THE RTL BEFORE IT
# The injection test runs on a copy of each release's sources with its injection patch taken back out, where
# an injection of checker 4 on a packet with a bad operand must start no recovery.
INJECT_BEFORE_1_5 = $(COMPACT_CHECKS)/inject_before_mend
INJECT_BEFORE_1_0_1 = $(RESET_ECO_BUILD)/checks/inject_before_mend
REPAIRS_FAULT_inject_on_error = INJECT of checker 4 on a bad operand: status_recovery 0 in

# $(call unpatched_sources,SOURCES,PATCH,FOLDER): the sources without the patch, and their file list
define unpatched_sources
	@rm -rf $(3)
	@mkdir -p $(3)
	@cp -r $(1)/rtl $(1)/tb $(3)/
	@patch -s -R -p1 -d $(3) < $(2)
	@for file in $(patsubst $(1)/%,$(3)/%,$(filter $(1)/rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))"))) \
	    $(3)/tb/models/fakeram_32x46.sv $(3)/tb/cells/ICGx1_ASAP7_75t_R.sv $(3)/tb/floralarch_fpu_tb.sv; do echo $$file; done > $(3)/files.f
endef

.PHONY: check-inject-before-mend-1.5 check-inject-before-mend-1.0.1

check-inject-before-mend-1.5: compact-source
	$(call unpatched_sources,$(COMPACT_SRC),compact/rtl_inject.patch,$(INJECT_BEFORE_1_5))
	$(call repairs_refused,$(INJECT_BEFORE_1_5),1,inject_on_error,release 1.5's RTL before the injection mend)

check-inject-before-mend-1.0.1: reset-eco-source
	$(call unpatched_sources,$(RESET_ECO_BUILD)/src,reset_eco/rtl_inject.patch,$(INJECT_BEFORE_1_0_1))
	$(call repairs_refused,$(INJECT_BEFORE_1_0_1),1.1765,inject_on_error,release 1.0.1's RTL before the injection mend)
