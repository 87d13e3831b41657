# =============================================================================
# flat_timing.mk : laypnr runs of the flat timing and its test
# =============================================================================

# One laypnr session a mode and corner, in the functional and the shift
# modes. Run with make -j 2 at most, since each session takes FLAT_THREADS
# threads and about 1.6 GB. Each run takes about a minute.
FLAT_THREADS ?= 2
FLAT_PNR     ?= laypnr -exit -no_splash -threads $(FLAT_THREADS)
FLAT_DIR     ?= build/flat_timing
FLAT_SCRIPT  := flow/timing/flat_timing.tcl
FLAT_RUNS    ?= func_aged_SS func_aged_FF func_fresh_SS func_fresh_FF \
                shift_aged_SS shift_aged_FF shift_fresh_SS shift_fresh_FF

.PHONY: flat-timing flat-timing-test $(addprefix flat-timing-,$(FLAT_RUNS))

# ---- Runs -------------------------------------------------------------------

# The run name ends in the corner, and the mode is the rest.
define flat_run
flat-timing-$(1):
	mkdir -p $(FLAT_DIR)/$(1)
	FLAT_MODE=$(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1)) \
	FLAT_CORNER=$(lastword $(subst _, ,$(1))) \
	FLAT_REPORTS=$(FLAT_DIR)/$(1) \
	  $(FLAT_PNR) $(FLAT_SCRIPT) > $(FLAT_DIR)/$(1)/run.log 2>&1 \
	  || { tail -3 $(FLAT_DIR)/$(1)/run.log; exit 1; }
	grep -E '^(flat |clock transition |timing: )' $(FLAT_DIR)/$(1)/run.log
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(run))))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt)

# ---- Crosstalk bounds -------------------------------------------------------

# Setup at SS with every coupling capacitance counted 1.5 times, and hold at
# FF with none. An analysis outside make signoff, since no limit names it.
define coupling_run
flat-coupling-$(1):
	mkdir -p $(FLAT_DIR)/coupling_$(1)
	FLAT_MODE=func_aged FLAT_CORNER=$(1) FLAT_COUPLING=$(2) \
	FLAT_REPORTS=$(FLAT_DIR)/coupling_$(1) \
	  $(FLAT_PNR) $(FLAT_SCRIPT) > $(FLAT_DIR)/coupling_$(1)/run.log 2>&1 \
	  || { tail -3 $(FLAT_DIR)/coupling_$(1)/run.log; exit 1; }
	grep -E '^(flat |clock transition |timing: )' $(FLAT_DIR)/coupling_$(1)/run.log
endef
$(eval $(call coupling_run,SS,1.5))
$(eval $(call coupling_run,FF,0.0))

.PHONY: flat-timing-coupling flat-coupling-SS flat-coupling-FF
flat-timing-coupling: flat-coupling-SS flat-coupling-FF

# ---- Test -------------------------------------------------------------------

# The test runs two sessions at a time.
flat-timing-test:
	tclsh flow/timing/test_flat_timing.tcl $(FLAT_DIR)/test $(FLAT_PNR)
