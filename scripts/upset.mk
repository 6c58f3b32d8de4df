# UPSETS
# $(call upset,SOURCES,FOLDER): single-event upsets planted in the update buffer and the checkpoint.
define upset
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ for file in $(1); do echo $$file; done; echo tb/upset_tb.sv; } > $(2)/files.f
	@timeout 120 $(call simulate,$(2)/files.f,upset_tb,1) > $(2)/upset.log 2>&1 \
	    || { grep "^cycle\|^FAIL\|^PASS\|^UPSET" $(2)/upset.log; echo "FAIL upset simulation"; exit 1; }
	@grep "^PASS\|^UPSET DONE" $(2)/upset.log
	@grep -q "^UPSET DONE 12 cases, 0 failed" $(2)/upset.log || { echo "FAIL the upset bench did not finish"; exit 1; }
	@echo "every planted upset recovered or checkstopped as specified"
endef

UPSET_SOURCES = $(FOUR_STATE_SOURCES)

check-upset:
	@test -n "$(UPSET_SOURCES)" || { echo "FAIL no sources"; exit 1; }
	$(call upset,$(UPSET_SOURCES),$(OWN_DIR)/upset)

# A copy of the RTL in which the port control no longer hears that an entry has bad control
# parity, so a retire that misses an upset entry is an unknown retire again.
UPSET_CASE = $(OWN_DIR)/selftest/upset_rtl
UPSET_UNFIX = s/\.c1_entry_bad\( *\)(c1_entry_bad)/.c1_entry_bad\1(1'b0)/

check-upset-selftest:
	@rm -rf $(UPSET_CASE)
	@mkdir -p $(UPSET_CASE)
	@cp $(filter rtl/%,$(UPSET_SOURCES)) $(UPSET_CASE)/
	@sed -i -e "$(UPSET_UNFIX)" $(UPSET_CASE)/$(DESIGN).sv
	@! cmp -s rtl/$(DESIGN).sv $(UPSET_CASE)/$(DESIGN).sv \
	    || { echo "FAIL the selftest change '$(UPSET_UNFIX)' matches nothing in rtl/$(DESIGN).sv"; exit 1; }
	@if $(MAKE) --no-print-directory check-upset \
	        UPSET_SOURCES="$(patsubst rtl/%,$(UPSET_CASE)/%,$(UPSET_SOURCES))" \
	        OWN_DIR=$(OWN_DIR)/selftest/upset > $(OWN_DIR)/selftest/upset.log 2>&1; then \
	    echo "check-upset passed the RTL without the entry parity input"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/upset.log,upset_rtl,"FAIL case 1 (update-buffer tag bit 0 of thread 0)" \
	    "FAIL case 1 (update-buffer tag bit 1 of thread 1)" "FAIL case 2 (update-buffer thread bit of thread 0)" \
	    "where a recovery from an error in cycle" "FIR 0x00001000 after the checkstop")
