# =============================================================================
# handoff.mk : hand-off report on the final layouts, and its test
# =============================================================================

HANDOFF_DIR      ?= build/handoff
HANDOFF_BANK_DEF ?= build/flow/fse_bank/final.def
HANDOFF_TOP_DEF  ?= build/flow/fse_top/final.def
HANDOFF_BANK_LEF ?= build/flow/fse_bank/views/fse_bank.lef
HANDOFF_REPORT   ?= $(HANDOFF_DIR)/handoff.txt
HANDOFF_CASES    ?= tests/cases

# The report reads each layout on one thread.
HANDOFF_ENV := HANDOFF_BANK_DEF=$(HANDOFF_BANK_DEF) HANDOFF_TOP_DEF=$(HANDOFF_TOP_DEF) \
               HANDOFF_BANK_LEF=$(HANDOFF_BANK_LEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CASES=$(HANDOFF_CASES)

.PHONY: handoff handoff-test

handoff:
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_REPORT)
	$(HANDOFF_ENV) HANDOFF_REPORT=$(HANDOFF_REPORT) \
		openroad -exit -no_init -no_splash -threads 1 flow/checks/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1; \
		status=$$?; cat $(HANDOFF_REPORT) 2>/dev/null || tail -20 $(HANDOFF_DIR)/handoff.log; exit $$status

handoff-test:
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) tclsh flow/checks/test_handoff.tcl
