BUILD ?= ../build/murphi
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

.PHONY: model variants clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.log: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	$(BUILD)/$* > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	@grep "states, " $@.tmp
	@mv $@.tmp $@

# Each variant must fail, so that the checks are seen to catch a broken rule
variants:
	@mkdir -p $(BUILD)
	@set -e; for pair in $(VARIANTS); do \
	  model=$${pair%%:*}; switches=$${pair#*:}; name=$$model-$${switches%%+*}; \
	  cp $$model.m $(BUILD)/$$name.m; \
	  for switch in $$(echo $$switches | tr + ' '); do \
	    sed -i "s/^  $$switch: false;/  $$switch: true;/" $(BUILD)/$$name.m; \
	    grep -q "^  $$switch: true;" $(BUILD)/$$name.m; \
	  done; \
	  $(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	  if $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  grep -q "error trace" $(BUILD)/$$name.log || { echo "$$name: checker did not finish"; exit 1; }; \
	  echo "$$name: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
