# UPSETS
# $(call upset,SOURCES,FOLDER): single-event upsets planted in the update buffer, the pipeline's
# write-order fields and the checkpoint.
UPSET_CASES = 50
UPSET_DEFINES = +define+UPSET_PLANT

define upset
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ for define in $(UPSET_DEFINES); do echo $$define; done; for file in $(1); do echo $$file; done; \
	   echo tb/upset_tb.sv; } > $(2)/files.f
	@timeout 300 $(call simulate,$(2)/files.f,upset_tb,1) > $(2)/upset.log 2>&1 \
	    || { grep "^cycle\|^FAIL\|^PASS\|^UPSET" $(2)/upset.log; echo "FAIL upset simulation"; exit 1; }
	@grep "^PASS\|^UPSET DONE" $(2)/upset.log
	@grep -q "^UPSET DONE $(UPSET_CASES) cases, 0 failed" $(2)/upset.log || { echo "FAIL the upset bench did not finish"; exit 1; }
	@echo "every planted upset recovered or checkstopped as specified"
endef

UPSET_SOURCES = $(FOUR_STATE_SOURCES)

check-upset:
	@test -n "$(UPSET_SOURCES)" || { echo "FAIL no sources"; exit 1; }
	$(call upset,$(UPSET_SOURCES),$(OWN_DIR)/upset)

# SELFTEST
# Five copies of the RTL with one change each: a retire that misses an upset entry is an
# unknown retire again, the write-order mask is never in doubt, an entry's thread is read
# from one flop, a retire matches entries with bad control parity, and a bad entry is left
# to the restore overlay.
comma := ,
UPSET_ENTRY_FAULT   = s/\.c1_entry_bad\( *\)(c1_entry_bad)/.c1_entry_bad\1(1'b0)/
UPSET_DOUBT_FAULT   = s/assign order_doubt = .*;/assign order_doubt = 1'b0;/
UPSET_VOTE_FAULT    = s/\(assign thread_q\[entry\] *= \).*/\1entry_thread_q;/;/^ *| (entry_thread_copy_q\[0\] & entry_thread_copy_q\[1\]);/d
UPSET_MATCH_FAULT   = s/ & ~control_bad\[entry\]//
UPSET_RESTORE_FAULT = s/assign restore_rollback\( *\)= .*;/assign restore_rollback\1= 1'b0;/

# $(call upset_fault,NAME,FILE,CHANGE,FAULTS): check-upset must refuse the copy and name every fault
define upset_fault
	@rm -rf $(OWN_DIR)/selftest/upset_$(1)
	@mkdir -p $(OWN_DIR)/selftest/upset_$(1)/rtl
	@cp $(filter rtl/%,$(UPSET_SOURCES)) $(OWN_DIR)/selftest/upset_$(1)/rtl/
	@sed -i -e "$(3)" $(OWN_DIR)/selftest/upset_$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(OWN_DIR)/selftest/upset_$(1)/rtl/$(2) \
	    || { echo "FAIL the selftest change '$(3)' matches nothing in rtl/$(2)"; exit 1; }
	@if $(MAKE) --no-print-directory check-upset \
	        UPSET_SOURCES="$(patsubst rtl/%,$(OWN_DIR)/selftest/upset_$(1)/rtl/%,$(UPSET_SOURCES))" \
	        OWN_DIR=$(OWN_DIR)/selftest/upset_$(1) > $(OWN_DIR)/selftest/upset_$(1).log 2>&1; then \
	    echo "check-upset passed the RTL with the fault $(1)"; exit 1; fi
	$(call refused,$(OWN_DIR)/selftest/upset_$(1).log,upset_$(1),$(4))
endef

check-upset-selftest:
	$(call upset_fault,entry_parity,$(DESIGN).sv,$(UPSET_ENTRY_FAULT),"FAIL case 1 (update-buffer tag bit 0 of thread 0)" \
	    "FAIL case 1 (update-buffer tag bit 1 of thread 1)" "where a recovery from an error in cycle" \
	    "FIR 0x00001000 after the checkstop")
	$(call upset_fault,doubt,pipe_control.sv,$(UPSET_DOUBT_FAULT),"FAIL case 5 (target bit 3 in M2$(comma) load$(comma) thread 0)" \
	    "FAIL case 6 (read bit 0 in AD$(comma) load$(comma) thread 1)" "FAIL case 7 (mask bit of FPR 10$(comma) vector result$(comma) thread 1)" \
	    "FAIL case 8 (read bit 13 in M2$(comma) load$(comma) checker 2 masked$(comma) thread 0)")
	$(call upset_fault,vote,update_buffer.sv,$(UPSET_VOTE_FAULT), \
	    "FAIL case 2 (update-buffer thread copy 0 of thread 0$(comma) tag shared with the other thread)" \
	    "FAIL case 2 (update-buffer thread copy 0 of thread 1$(comma) tag shared with the other thread)")
	$(call upset_fault,match,update_buffer.sv,$(UPSET_MATCH_FAULT), \
	    "FAIL case 9 (update-buffer tag of thread 0 equal to an older entry's)" "FIR 0x30009400 after the checkstop")
	$(call upset_fault,restore,recovery_control.sv,$(UPSET_RESTORE_FAULT), \
	    "FAIL case 10 (VR bit 2 of an entry of thread 0 met by a restore)" \
	    "FAIL case 10 (mask bit 2 of an entry of thread 1 met by a restore)" "FIR 0x50018820 after the checkstop")
