# =============================================================================
# layout_top.mk : laypnr and OpenROAD commands of the top layout
# =============================================================================

TOP_THREADS  ?= 4
TOP_PNR      := laypnr -exit -no_splash -threads $(TOP_THREADS)
TOP_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui -threads $(TOP_THREADS)
TOP_CHECK    := openroad -exit -no_splash -threads $(TOP_THREADS)

TOP_FLOW   := build/flow/fse_top
TOP_SCRIPT := flow/fse_top/setup.tcl $(wildcard flow/common/*.tcl)

# The top reads the views that the partition's back end writes. Views of the
# placed partition can stand in for them (TOP_VIEWS=$(TOP_PLACED_VIEWS)),
# but carry no clock tree, so every figure that rests on them is an
# estimate.
TOP_VIEWS        ?= build/flow/fse_bank/views
TOP_PLACED_VIEWS := build/flow_top/views
TOP_BANK_DB      ?= build/flow/fse_bank/3_place.odb
TOP_BANK_GDS     ?= build/flow/fse_bank/final.gds
TOP_BANK_LEF     := $(TOP_VIEWS)/fse_bank.lef
TOP_BANK_LIB     := $(TOP_VIEWS)/fse_bank_func_aged_SS.lib
TOP_BANK_LIBS    := $(foreach corner,SS FF TT,$(TOP_VIEWS)/fse_bank_func_aged_$(corner).lib)

# laypnr's repairs also buffer nets into and over the partitions against
# crosstalk, which sign-off does not time and no limit asks for. On the
# spine buses that took about 23,000 buffers at global route.
TOP_LAYOUT_SETTINGS ?= set_signoff_parts -noise_cures 0

TOP_STAGE        := VIEWS_DIR=$(TOP_VIEWS) LAYOUT_SETTINGS="$(TOP_LAYOUT_SETTINGS)" $(TOP_PNR)

.PHONY: top-placed-views top-floorplan top-place top-groute top-cts top-route top-eco top-hold top-finish top-images
.PHONY: top-floorplan-check top-place-check top-final-check top-floorplan-check-test

# ---- Partition views --------------------------------------------------------

# One session a corner, so that no view takes another corner's delays
$(TOP_PLACED_VIEWS)/fse_bank_func_aged_%.lib: $(TOP_BANK_DB) flow/fse_top/bank_views.tcl $(TOP_SCRIPT) \
		constraints/fse_bank.sdc constraints/grade.tcl
	mkdir -p $(TOP_PLACED_VIEWS)
	VIEWS_DIR=$(TOP_PLACED_VIEWS) BANK_DB=$(TOP_BANK_DB) SIGNOFF_CORNER=$* \
		$(TOP_PNR) -log $(TOP_PLACED_VIEWS)/bank_views_$*.log flow/fse_top/bank_views.tcl

$(TOP_PLACED_VIEWS)/fse_bank.lef: $(TOP_PLACED_VIEWS)/fse_bank_func_aged_SS.lib

top-placed-views: $(foreach corner,SS FF TT,$(TOP_PLACED_VIEWS)/fse_bank_func_aged_$(corner).lib)

# ---- fse_top stages ---------------------------------------------------------

# Each stage fails the target on an unconstrained endpoint, a constraint
# that matches nothing, an illegal partition placement or an unconnected
# supply, and the floorplan also on a grid shape inside the keep-out.
$(TOP_FLOW)/2_2_scan_swap.odb: flow/fse_top/floorplan.tcl flow/fse_top/grid.tcl $(TOP_SCRIPT) \
		build/synth/fse_top/synth.v constraints/fse_top.sdc build/constraints/grade_values.tcl \
		$(TOP_BANK_LEF) $(TOP_BANK_LIB)
	mkdir -p $(TOP_FLOW)
	$(TOP_STAGE) -log $(TOP_FLOW)/floorplan.log flow/fse_top/floorplan.tcl

$(TOP_FLOW)/2_2_scan_swap.def: $(TOP_FLOW)/2_2_scan_swap.odb

$(TOP_FLOW)/3_place.odb: $(TOP_FLOW)/2_2_scan_swap.odb flow/fse_top/place.tcl flow/fse_top/scan.tcl
	$(TOP_STAGE) -log $(TOP_FLOW)/place.log flow/fse_top/place.tcl

$(TOP_FLOW)/3_place.def: $(TOP_FLOW)/3_place.odb

$(TOP_FLOW)/5_1_groute.odb: $(TOP_FLOW)/3_place.odb flow/fse_top/groute.tcl
	$(TOP_STAGE) -log $(TOP_FLOW)/groute.log flow/fse_top/groute.tcl

# The tree and everything after it are timed at SS and FF, each corner with
# the partition's view of that corner. laypnr's tree builder aims its leaves
# at 60 ps, under the 70 ps limit, and copies no gate of the clock network.
TOP_CTS_OPTIONS ?= -max_slew 60 -no_gate_clones

$(TOP_FLOW)/4_cts.odb: $(TOP_FLOW)/3_place.odb flow/fse_top/clock.tcl flow/fse_top/timing.tcl $(TOP_BANK_LIBS)
	CTS_OPTIONS="$(TOP_CTS_OPTIONS)" $(TOP_STAGE) -log $(TOP_FLOW)/clock.log flow/fse_top/clock.tcl

$(TOP_FLOW)/5_3_route.odb: $(TOP_FLOW)/4_cts.odb flow/fse_top/route.tcl
	$(TOP_STAGE) -log $(TOP_FLOW)/route.log flow/fse_top/route.tcl

# The last slew misses are mended on the routed database by flavour swaps.
$(TOP_FLOW)/5_4_eco.odb: $(TOP_FLOW)/5_3_route.odb flow/fse_top/eco.tcl flow/fse_top/reroute.tcl
	$(TOP_STAGE) -log $(TOP_FLOW)/eco.log flow/fse_top/eco.tcl

# Hold is repaired once more on the extracted routes, in the finish's scenes.
$(TOP_FLOW)/5_5_hold.odb: $(TOP_FLOW)/5_4_eco.odb flow/fse_top/hold.tcl flow/fse_top/reroute.tcl
	$(TOP_STAGE) -log $(TOP_FLOW)/hold.log flow/fse_top/hold.tcl

# The GDS takes in the partition's own layout.
$(TOP_FLOW)/final.def: $(TOP_FLOW)/5_5_hold.odb flow/fse_top/finish.tcl $(TOP_BANK_GDS)
	BANK_GDS=$(TOP_BANK_GDS) $(TOP_STAGE) -log $(TOP_FLOW)/finish.log flow/fse_top/finish.tcl

$(TOP_FLOW)/final.gds: $(TOP_FLOW)/final.def

top-floorplan: $(TOP_FLOW)/2_2_scan_swap.odb

top-place: $(TOP_FLOW)/3_place.odb

top-groute: $(TOP_FLOW)/5_1_groute.odb

top-cts: $(TOP_FLOW)/4_cts.odb

top-route: $(TOP_FLOW)/5_3_route.odb

top-eco: $(TOP_FLOW)/5_4_eco.odb

top-hold: $(TOP_FLOW)/5_5_hold.odb

top-finish: $(TOP_FLOW)/final.def

# ---- fse_top checks ---------------------------------------------------------

# The floorplan is held to what exists before the chains are stitched, and
# the placed layout to every target.
define top_check
	mkdir -p $(TOP_FLOW)/reports
	VIEWS_DIR=$(TOP_VIEWS) DESIGN=fse_top DEF=$< STAGE=$(1) $(TOP_CHECK) flow/checks/floorplan_targets.tcl \
		> $(TOP_FLOW)/reports/floorplan_targets_$(1).txt; status=$$?; \
		cat $(TOP_FLOW)/reports/floorplan_targets_$(1).txt; exit $$status
endef

top-floorplan-check: $(TOP_FLOW)/2_2_scan_swap.def
	$(call top_check,floorplan)

top-place-check: $(TOP_FLOW)/3_place.def
	$(call top_check,placed)

top-final-check: $(TOP_FLOW)/final.def
	$(call top_check,final)

top-floorplan-check-test: $(TOP_FLOW)/3_place.def
	VIEWS_DIR=$(TOP_VIEWS) tclsh flow/checks/test_floorplan_targets.tcl fse_top $< $(TOP_THREADS)

# ---- Pictures ---------------------------------------------------------------

$(TOP_FLOW)/%.png: $(TOP_FLOW)/%.odb flow/fse_top/image.tcl
	VIEWS_DIR=$(TOP_VIEWS) STAGE=$* $(TOP_OPENROAD) flow/fse_top/image.tcl > $(TOP_FLOW)/image_$*.log

top-images: $(TOP_FLOW)/3_place.png $(TOP_FLOW)/5_1_groute.png
