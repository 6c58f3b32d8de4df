BUILD ?= ../build/murphi
BUILD_1_1 ?= ../build/murphi_1_1
BUILD_1_4 ?= ../build/murphi_1_4
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
RUMURFLAGS = --deadlock-detection stuck --threads $(THREADS) --pack-state off --set-capacity 1073741824
CFLAGS = -O2 -mcx16

MODELS = messages pipeline

# Variants that break one rule on purpose, each expected to give a counterexample. Switches
# joined by + are set together, and the first names the variant.
VARIANTS = messages:ROLLBACK_KEEPS_ENTRIES messages:OLD_ORDER_CHECK \
           messages:OLD_ENTRY_MATCH+SINGLE_FAULT messages:OLD_RESTORE \
           pipeline:FREE_AT_C1 pipeline:HOLD_THROUGH_RECOVERY pipeline:FLAGS_IN_HOLD \
           pipeline:READERS_UNCOUNTED pipeline:OLD_ORDER_CHECK \
           pipeline:OLD_ENTRY_MATCH+SINGLE_FAULT pipeline:OLD_RESTORE

# Rules of release 1.1, broken on the 1.1 models only
VARIANTS_1_1 = messages:WRITE_STAGE_NO_ROLLBACK messages:WRITE_STAGE_FROM_TRANSFER \
               messages:WRITE_STAGE_GOOD_PARITY messages:OLD_COMMIT_REGISTER \
               pipeline:NO_WRITE_BACK_CHECK pipeline:READERS_AT_AD \
               pipeline:WRITE_STAGE_NO_ROLLBACK pipeline:WRITE_STAGE_GOOD_PARITY \
               pipeline:OLD_COMMIT_REGISTER

# Rules of release 1.4, whose models keep checker 10 masked
VARIANTS_1_4 = messages:DROP_LEAKS pipeline:DROP_LEAKS

.PHONY: model variants model-1.1 variants-1.1 model-1.4 variants-1.4 clean
.PRECIOUS: $(BUILD_1_1)/%.m $(BUILD_1_4)/%.m

# Generate, compile and run one model. The log is kept only when rumur finds no error.
define verify
	$(RUMUR) $(RUMURFLAGS) --output $(basename $@).c $<
	$(CC) $(CFLAGS) -o $(basename $@) $(basename $@).c -lpthread
	$(basename $@) > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	@grep "states, " $@.tmp
	@mv $@.tmp $@
endef

# Each variant must fail, so that the checks are seen to catch a broken rule. The third
# argument names switches set in every copy.
define variants
	@mkdir -p $(1)
	@set -e; for pair in $(2); do \
	  model=$${pair%%:*}; switches=$${pair#*:}; name=$$model-$${switches%%+*}; \
	  cp $$model.m $(1)/$$name.m; \
	  for switch in $(3) $$(echo $$switches | tr + ' '); do \
	    sed -i "s/^  $$switch: false;/  $$switch: true;/" $(1)/$$name.m; \
	    grep -q "^  $$switch: true;" $(1)/$$name.m; \
	  done; \
	  $(RUMUR) $(RUMURFLAGS) --output $(1)/$$name.c $(1)/$$name.m; \
	  $(CC) $(CFLAGS) -o $(1)/$$name $(1)/$$name.c -lpthread; \
	  if $(1)/$$name > $(1)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  grep -q "error trace" $(1)/$$name.log || { echo "$$name: checker did not finish"; exit 1; }; \
	  echo "$$name: $$(grep -A2 'error trace for' $(1)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
endef

# RELEASE 1.0
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.log: %.m
	@mkdir -p $(BUILD)
	$(verify)

variants:
	$(call variants,$(BUILD),$(VARIANTS),)

# RELEASE 1.1
model-1.1: $(MODELS:%=$(BUILD_1_1)/%.log)

$(BUILD_1_1)/%.m: %.m
	@mkdir -p $(BUILD_1_1)
	sed "s/^  RELEASE_1_1: false;/  RELEASE_1_1: true;/" $< > $@
	@grep -q "^  RELEASE_1_1: true;" $@

$(BUILD_1_1)/%.log: $(BUILD_1_1)/%.m
	$(verify)

variants-1.1:
	$(call variants,$(BUILD_1_1),$(VARIANTS) $(VARIANTS_1_1),RELEASE_1_1)

# RELEASE 1.4
model-1.4: $(MODELS:%=$(BUILD_1_4)/%.log)

$(BUILD_1_4)/%.m: %.m
	@mkdir -p $(BUILD_1_4)
	sed -e "s/^  RELEASE_1_1: false;/  RELEASE_1_1: true;/" -e "s/^  RELEASE_1_4: false;/  RELEASE_1_4: true;/" $< > $@
	@grep -q "^  RELEASE_1_1: true;" $@
	@grep -q "^  RELEASE_1_4: true;" $@

$(BUILD_1_4)/%.log: $(BUILD_1_4)/%.m
	$(verify)

variants-1.4:
	$(call variants,$(BUILD_1_4),$(VARIANTS_1_4),RELEASE_1_1 RELEASE_1_4)

clean:
	rm -rf $(BUILD) $(BUILD_1_1) $(BUILD_1_4)
