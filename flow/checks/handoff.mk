# =============================================================================
# handoff.mk : hand-off views, report, manifest and the report's test
# =============================================================================

PYTHON           ?= python3
HANDOFF_DIR      ?= build/handoff
HANDOFF_BANK_DEF ?= build/flow/fse_bank/final.def
HANDOFF_TOP_DEF  ?= build/flow/fse_top/final.def
HANDOFF_BANK_LEF ?= build/flow/fse_bank/views/fse_bank.lef
HANDOFF_REPORT   ?= $(HANDOFF_DIR)/handoff.txt
HANDOFF_CASES    ?= tests/cases

# The report reads each layout on one thread.
HANDOFF_ENV := HANDOFF_BANK_DEF=$(HANDOFF_BANK_DEF) HANDOFF_TOP_DEF=$(HANDOFF_TOP_DEF) \
               HANDOFF_BANK_LEF=$(HANDOFF_BANK_LEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CASES=$(HANDOFF_CASES)

.PHONY: handoff handoff-report handoff-manifest handoff-test handoff-derate-test

# ---- Views ------------------------------------------------------------------

# The final layouts and the grade values are named by their absolute paths,
# so that make takes them as they stand and never reruns the layout or the
# grade for them. A missing one stops the hand-off.
HANDOFF_BANK_RESULTS ?= $(abspath build/flow/fse_bank)
HANDOFF_TOP_RESULTS  ?= $(abspath build/flow/fse_top)
HANDOFF_GRADE_FILE   ?= $(abspath build/constraints/grade_values.tcl)

HANDOFF_MODES   ?= func_aged func_fresh shift_aged shift_fresh
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_SCENES  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_STAMP := $(PYTHON) flow/handoff/manifest.py --root $(HANDOFF_DIR) stamp

# Layout, netlist, parasitics, timing models, constraints and reports of one level
handoff_level_files = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/spef/$(1)_$(corner).spef) \
  $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/$(1)/lib/$(1)_$(scene).lib \
    $(HANDOFF_DIR)/$(1)/sdc/$(1)_$(scene).sdc $(HANDOFF_DIR)/$(1)/reports/$(1)_$(scene)_paths.txt \
    $(HANDOFF_DIR)/$(1)/reports/$(1)_$(scene)_model.txt)

HANDOFF_FILES := $(call handoff_level_files,fse_bank) $(call handoff_level_files,fse_top) \
                 $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/fse_bank/reports/fse_bank_$(scene)_sram.txt) \
                 $(HANDOFF_DIR)/grade/grade.tcl $(HANDOFF_DIR)/grade/grade_values.tcl

# ---- Copies -----------------------------------------------------------------

define handoff_copy
mkdir -p $(@D)
cp $< $@
$(HANDOFF_STAMP) --source $< $@
endef

$(HANDOFF_DIR)/fse_bank/fse_bank.gds: $(HANDOFF_BANK_RESULTS)/final.gds
	$(handoff_copy)

$(HANDOFF_DIR)/fse_bank/fse_bank.v: $(HANDOFF_BANK_RESULTS)/6_final.v
	$(handoff_copy)

$(HANDOFF_DIR)/fse_top/fse_top.gds: $(HANDOFF_TOP_RESULTS)/final.gds
	$(handoff_copy)

$(HANDOFF_DIR)/fse_top/fse_top.v: $(HANDOFF_TOP_RESULTS)/6_final.v
	$(handoff_copy)

# The kit's extraction rules hold a single RC corner, so every corner's
# parasitics are the one extraction of the final layout.
$(HANDOFF_DIR)/fse_bank/spef/fse_bank_%.spef: $(HANDOFF_BANK_RESULTS)/6_final.spef
	$(handoff_copy)

$(HANDOFF_DIR)/fse_top/spef/fse_top_%.spef: $(HANDOFF_TOP_RESULTS)/6_final.spef
	$(handoff_copy)

$(HANDOFF_DIR)/grade/grade.tcl: constraints/grade.tcl
	$(handoff_copy)

$(HANDOFF_DIR)/grade/grade_values.tcl: $(HANDOFF_GRADE_FILE)
	$(handoff_copy)

# ---- Report and manifest ----------------------------------------------------

# The report and its test read the timing models as well as the layouts.
HANDOFF_MODELS := $(filter %.lib,$(HANDOFF_FILES))

handoff-report: $(HANDOFF_MODELS)
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_REPORT)
	$(HANDOFF_ENV) HANDOFF_REPORT=$(HANDOFF_REPORT) \
		openroad -exit -no_init -no_splash -threads 1 flow/checks/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1; \
		status=$$?; cat $(HANDOFF_REPORT) 2>/dev/null || tail -20 $(HANDOFF_DIR)/handoff.log; \
		[ $$status -eq 0 ] && $(HANDOFF_STAMP) --source $(HANDOFF_BANK_DEF) --source $(HANDOFF_TOP_DEF) $(HANDOFF_REPORT)

handoff-manifest: handoff-report $(HANDOFF_FILES)
	$(PYTHON) flow/handoff/manifest.py --root $(HANDOFF_DIR) write --out $(HANDOFF_DIR)/MANIFEST.txt \
		$(HANDOFF_FILES) $(HANDOFF_REPORT)

handoff: handoff-manifest

# ---- Test of the report -----------------------------------------------------

handoff-test: handoff-derate-test $(HANDOFF_MODELS)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) tclsh flow/checks/test_handoff.tcl

handoff-derate-test:
	$(PYTHON) flow/handoff/test_derate.py
