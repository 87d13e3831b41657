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

HANDOFF_SCRIPTS := flow/handoff/views.tcl flow/handoff/sram_path.tcl flow/common/kit.tcl \
                   flow/common/scenes.tcl flow/common/checks.tcl constraints/grade.tcl $(HANDOFF_GRADE_FILE)

.PHONY: handoff-views

# ---- One session a mode and corner ------------------------------------------

# Each session loads one corner only, so that no view takes another corner's
# delays. A session takes about 10 s and under 1 GB. Run make -j 2 at most.
# The scene's name ends in the corner, and the mode is the rest.
handoff_scene = HANDOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
                HANDOFF_CORNER=$(lastword $(subst _, ,$*))

# $(1) level, $(2) its final layout's folder, $(3) more inputs,
# $(4) more outputs of each session
define handoff_session
$(HANDOFF_DIR)/$(1)/lib/$(1)_%.lib $(HANDOFF_DIR)/$(1)/sdc/$(1)_%.sdc \
$(HANDOFF_DIR)/$(1)/reports/$(1)_%_paths.txt $(4): \
		$(2)/6_final.odb $(2)/6_final.spef flow/$(1)/setup.tcl constraints/$(1).sdc $(HANDOFF_SCRIPTS) $(3)
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	$$(handoff_scene) HANDOFF_LEVEL=$(1) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) \
	HANDOFF_BANK_LIB=$(HANDOFF_DIR)/fse_bank/lib/fse_bank_$$*.lib \
	RESULTS_DIR=$(2) GRADE_FILE=$(HANDOFF_GRADE_FILE) \
		$(HANDOFF_PNR) flow/handoff/views.tcl > $(HANDOFF_DIR)/$(1)/logs/views_$$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/$(1)/logs/views_$$*.log; exit 1; }
	grep -E '^views: ($(1)|SRAM) ' $(HANDOFF_DIR)/$(1)/logs/views_$$*.log
	$(HANDOFF_STAMP) --source $(2)/6_final.odb --source $(2)/6_final.spef $(addprefix --source ,$(subst %,$$*,$(3))) \
		$(HANDOFF_DIR)/$(1)/lib/$(1)_$$*.lib $(HANDOFF_DIR)/$(1)/sdc/$(1)_$$*.sdc \
		$(HANDOFF_DIR)/$(1)/reports/$(1)_$$*_paths.txt $(subst %,$$*,$(4)) \
		$$(if $$(filter func_aged_SS,$$*),$(HANDOFF_DIR)/$(1)/$(1).lef)

# The abstract is written with the main mode at the slow corner.
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/lib/$(1)_func_aged_SS.lib
endef

$(eval $(call handoff_session,fse_bank,$(HANDOFF_BANK_RESULTS),,$(HANDOFF_DIR)/fse_bank/reports/fse_bank_%_sram.txt))

# The top reads the partition's view of the same mode and corner.
$(eval $(call handoff_session,fse_top,$(HANDOFF_TOP_RESULTS),$(HANDOFF_DIR)/fse_bank/lib/fse_bank_%.lib,))

handoff-views: $(filter $(HANDOFF_DIR)/%.lib $(HANDOFF_DIR)/%.lef,$(HANDOFF_FILES))
