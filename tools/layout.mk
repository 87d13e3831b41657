# =============================================================================
# layout.mk : laypnr and OpenROAD commands of the partition layout
# =============================================================================

BANK_THREADS  ?= 4
BANK_PNR      := laypnr -exit -no_splash -threads $(BANK_THREADS)
BANK_OPENROAD := openroad -exit -no_splash -threads $(BANK_THREADS)

BANK_FLOW   := build/flow/fse_bank
BANK_SCRIPT := flow/fse_bank/setup.tcl $(wildcard flow/common/*.tcl)

.PHONY: bank-floorplan bank-place bank-place-netlist bank-floorplan-check bank-floorplan-check-test bank-image bank-early

# ---- fse_bank stages --------------------------------------------------------

# Each stage fails the target on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
$(BANK_FLOW)/2_2_scan_swap.odb: flow/fse_bank/floorplan.tcl $(BANK_SCRIPT) \
		build/synth/fse_bank/synth.v constraints/fse_bank.sdc build/constraints/grade_values.tcl
	mkdir -p $(BANK_FLOW)
	$(BANK_PNR) -log $(BANK_FLOW)/floorplan.log flow/fse_bank/floorplan.tcl

$(BANK_FLOW)/3_place.def: $(BANK_FLOW)/2_2_scan_swap.odb flow/fse_bank/place.tcl
	$(BANK_PNR) -log $(BANK_FLOW)/place.log flow/fse_bank/place.tcl

$(BANK_FLOW)/3_place.odb: $(BANK_FLOW)/3_place.def

$(BANK_FLOW)/3_place.v: $(BANK_FLOW)/3_place.odb flow/fse_bank/netlist.tcl
	$(BANK_PNR) -log $(BANK_FLOW)/netlist.log flow/fse_bank/netlist.tcl

bank-floorplan: $(BANK_FLOW)/2_2_scan_swap.odb

bank-place: $(BANK_FLOW)/3_place.def

bank-place-netlist: $(BANK_FLOW)/3_place.v

# ---- fse_bank checks and picture --------------------------------------------

bank-floorplan-check: $(BANK_FLOW)/3_place.def
	DESIGN=fse_bank DEF=$< STAGE=placed $(BANK_OPENROAD) flow/checks/floorplan_targets.tcl \
		> $(BANK_FLOW)/reports/floorplan_targets.txt; status=$$?; \
		cat $(BANK_FLOW)/reports/floorplan_targets.txt; exit $$status

bank-floorplan-check-test: $(BANK_FLOW)/3_place.def
	tclsh flow/checks/test_floorplan_targets.tcl fse_bank $< $(BANK_THREADS)

$(BANK_FLOW)/3_place.png: $(BANK_FLOW)/3_place.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(BANK_OPENROAD) flow/common/image.tcl

bank-image: $(BANK_FLOW)/3_place.png

bank-early: $(BANK_FLOW)/3_place.def
	signoff run signoff/fse_bank.toml -j $(BANK_THREADS) --early $<
