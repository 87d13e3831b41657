# =============================================================================
# layout_backend.mk : laypnr commands from clock tree to partition views
# =============================================================================

# Needs BANK_PNR, BANK_OPENROAD, BANK_FLOW, BANK_SCRIPT and BANK_THREADS from
# tools/layout.mk, included ahead of this file.

BANK_VIEWS   := $(BANK_FLOW)/views
BANK_CORNERS := SS FF TT
BANK_LIBS    := $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/fse_bank_func_aged_$(corner).lib)

.PHONY: bank-cts bank-route bank-finish bank-views bank-final-image \
	bank-signoff-backend bank-signoff

# ---- fse_bank stages after placement ----------------------------------------

# Each stage fails the target on a constraint that matches nothing, an
# illegal placement, an unconnected supply, a router violation, a trunk off
# its layers, an open row, an SLVT share over its budget or, at the end, a
# missed setup or hold check.
$(BANK_FLOW)/4_cts.def: $(BANK_FLOW)/3_place.def flow/fse_bank/clock.tcl $(BANK_SCRIPT) \
		constraints/fse_bank.sdc constraints/grade.tcl
	$(BANK_PNR) -log $(BANK_FLOW)/clock.log flow/fse_bank/clock.tcl

$(BANK_FLOW)/4_cts.odb: $(BANK_FLOW)/4_cts.def

$(BANK_FLOW)/5_2_route.def: $(BANK_FLOW)/4_cts.def flow/fse_bank/route.tcl
	$(BANK_PNR) -log $(BANK_FLOW)/route.log flow/fse_bank/route.tcl

$(BANK_FLOW)/5_2_route.odb: $(BANK_FLOW)/5_2_route.def

$(BANK_FLOW)/final.def: $(BANK_FLOW)/5_2_route.def flow/fse_bank/finish.tcl
	$(BANK_PNR) -log $(BANK_FLOW)/finish.log flow/fse_bank/finish.tcl

$(BANK_FLOW)/final.gds $(BANK_FLOW)/6_final.odb $(BANK_FLOW)/6_final.v: $(BANK_FLOW)/final.def

bank-cts: $(BANK_FLOW)/4_cts.def

bank-route: $(BANK_FLOW)/5_2_route.def

bank-finish: $(BANK_FLOW)/final.def

# ---- Views for the top ------------------------------------------------------

# One session a corner, so that no view takes another corner's delays. The
# views read 6_final.odb, which the finish stage writes with final.def.
$(BANK_VIEWS)/fse_bank_func_aged_%.lib: $(BANK_FLOW)/final.def flow/fse_bank/views.tcl
	mkdir -p $(BANK_VIEWS)
	VIEW_CORNER=$* $(BANK_PNR) -log $(BANK_FLOW)/views_$*.log flow/fse_bank/views.tcl

$(BANK_VIEWS)/fse_bank.lef: $(BANK_VIEWS)/fse_bank_func_aged_SS.lib

bank-views: $(BANK_LIBS) $(BANK_VIEWS)/fse_bank.lef

# ---- Picture and sign-off ---------------------------------------------------

$(BANK_FLOW)/final.png: $(BANK_FLOW)/final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(BANK_OPENROAD) flow/common/image.tcl

bank-final-image: $(BANK_FLOW)/final.png

bank-signoff-backend: $(BANK_FLOW)/final.def
	signoff run signoff/fse_bank.toml -j $(BANK_THREADS) --only slack,electrical,clocks,routing \
		--out build/signoff/fse_bank_backend

bank-signoff: $(BANK_FLOW)/final.def
	signoff run signoff/fse_bank.toml -j $(BANK_THREADS) --out build/signoff/fse_bank_full
