# =============================================================================
# handoff_views.mk : laypnr sessions of the hand-off views
# =============================================================================

# Needs HANDOFF_DIR, the results folders, HANDOFF_FILES and HANDOFF_STAMP
# from flow/checks/handoff.mk, included ahead of this file.
ifndef HANDOFF_STAMP
$(error tools/handoff_views.mk needs flow/checks/handoff.mk included ahead of it)
endif

HANDOFF_THREADS ?= 4
HANDOFF_PNR     := laypnr -exit -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_SCRIPTS := flow/handoff/scene.tcl flow/handoff/reports.tcl flow/handoff/views.tcl \
                   flow/handoff/sram_path.tcl flow/handoff/model_arcs.tcl flow/handoff/derate_liberty.py \
                   flow/handoff/derate_sdf.py flow/common/kit.tcl flow/common/scenes.tcl \
                   flow/common/checks.tcl constraints/grade.tcl $(HANDOFF_GRADE_FILE)

.PHONY: handoff-views

# ---- Two sessions a mode and corner -----------------------------------------

# Each session loads one corner only, so that no view takes another corner's
# delays. The first writes the SDC and path reports with the drivers that
# sign-off reads, the second the timing model without them, on derated
# Liberty copies. Together they take about 35 s and under 1.5 GB, and the
# second writes some 300 MB of copies, which it deletes. Run make -j 2 at most.
# The scene's name ends in the corner, and the mode is the rest.
handoff_scene = HANDOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
                HANDOFF_CORNER=$(lastword $(subst _, ,$*))

# $(1) level, $(2) its final layout's folder, $(3) more inputs,
# $(4) more outputs of each scene
define handoff_session
$(HANDOFF_DIR)/$(1)/lib/$(1)_%.lib $(HANDOFF_DIR)/$(1)/sdc/$(1)_%.sdc \
$(HANDOFF_DIR)/$(1)/reports/$(1)_%_paths.txt $(HANDOFF_DIR)/$(1)/reports/$(1)_%_model.txt $(4): \
		$(2)/6_final.odb $(2)/6_final.spef flow/$(1)/setup.tcl constraints/$(1).sdc $(HANDOFF_SCRIPTS) $(3)
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	for script in reports views; do \
	  $$(handoff_scene) HANDOFF_LEVEL=$(1) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_BANK_LIB=$(HANDOFF_DIR)/fse_bank/lib/fse_bank_$$*.lib \
	  RESULTS_DIR=$(2) GRADE_FILE=$(HANDOFF_GRADE_FILE) \
	    $(HANDOFF_PNR) flow/handoff/$$$$script.tcl > $(HANDOFF_DIR)/$(1)/logs/$$$${script}_$$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/$(1)/logs/$$$${script}_$$*.log; exit 1; }; \
	  grep -E '^views: ($(1)|SRAM|model) ' $(HANDOFF_DIR)/$(1)/logs/$$$${script}_$$*.log; \
	done
	$(HANDOFF_STAMP) --source $(2)/6_final.odb --source $(2)/6_final.spef $(addprefix --source ,$(subst %,$$*,$(3))) \
		$(HANDOFF_DIR)/$(1)/lib/$(1)_$$*.lib $(HANDOFF_DIR)/$(1)/sdc/$(1)_$$*.sdc \
		$(HANDOFF_DIR)/$(1)/reports/$(1)_$$*_paths.txt $(HANDOFF_DIR)/$(1)/reports/$(1)_$$*_model.txt \
		$(subst %,$$*,$(4)) $$(if $$(filter func_aged_SS,$$*),$(HANDOFF_DIR)/$(1)/$(1).lef)

# The abstract is written with the main mode at the slow corner.
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/lib/$(1)_func_aged_SS.lib
endef

$(eval $(call handoff_session,fse_bank,$(HANDOFF_BANK_RESULTS),,$(HANDOFF_DIR)/fse_bank/reports/fse_bank_%_sram.txt))

# The top reads the partition's view of the same mode and corner.
$(eval $(call handoff_session,fse_top,$(HANDOFF_TOP_RESULTS),$(HANDOFF_DIR)/fse_bank/lib/fse_bank_%.lib,))

handoff-views: $(filter $(HANDOFF_DIR)/%.lib $(HANDOFF_DIR)/%.lef,$(HANDOFF_FILES))
