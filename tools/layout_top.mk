# =============================================================================
# layout_top.mk : laypnr and OpenROAD commands of the top layout
# =============================================================================

TOP_THREADS  ?= 4
TOP_PNR      := laypnr -exit -no_splash -threads $(TOP_THREADS)
TOP_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui -threads $(TOP_THREADS)

TOP_FLOW   := build/flow/fse_top
TOP_VIEWS  := build/flow_top/views
TOP_SCRIPT := flow/fse_top/setup.tcl $(wildcard flow/common/*.tcl)

# The partition's views come from its placed layout until its flow writes
# its own, so every figure of the top that rests on them is an estimate.
TOP_BANK_DB  ?= build/flow/fse_bank/3_place.odb
TOP_BANK_LEF := $(TOP_VIEWS)/fse_bank.lef
TOP_BANK_LIB := $(TOP_VIEWS)/fse_bank_func_aged_SS.lib

.PHONY: top-bank-views top-floorplan top-place top-groute top-images

# ---- Partition views --------------------------------------------------------

$(TOP_BANK_LIB): $(TOP_BANK_DB) flow/fse_top/bank_views.tcl $(TOP_SCRIPT) \
		constraints/fse_bank.sdc constraints/grade.tcl
	mkdir -p $(TOP_VIEWS)
	BANK_DB=$(TOP_BANK_DB) $(TOP_PNR) -log $(TOP_VIEWS)/bank_views.log flow/fse_top/bank_views.tcl

$(TOP_BANK_LEF): $(TOP_BANK_LIB)

top-bank-views: $(TOP_BANK_LIB)

# ---- fse_top stages ---------------------------------------------------------

# Each stage fails the target on an unconstrained endpoint, a constraint
# that matches nothing, an illegal partition placement or an unconnected
# supply, and the floorplan also on a grid shape inside the keep-out.
$(TOP_FLOW)/2_floorplan.odb: flow/fse_top/floorplan.tcl $(TOP_SCRIPT) \
		build/synth/fse_top/synth.v constraints/fse_top.sdc build/constraints/grade_values.tcl \
		$(TOP_BANK_LEF) $(TOP_BANK_LIB)
	mkdir -p $(TOP_FLOW)
	$(TOP_PNR) -log $(TOP_FLOW)/floorplan.log flow/fse_top/floorplan.tcl

$(TOP_FLOW)/3_place.odb: $(TOP_FLOW)/2_floorplan.odb flow/fse_top/place.tcl
	$(TOP_PNR) -log $(TOP_FLOW)/place.log flow/fse_top/place.tcl

$(TOP_FLOW)/5_1_groute.odb: $(TOP_FLOW)/3_place.odb flow/fse_top/groute.tcl
	$(TOP_PNR) -log $(TOP_FLOW)/groute.log flow/fse_top/groute.tcl

top-floorplan: $(TOP_FLOW)/2_floorplan.odb

top-place: $(TOP_FLOW)/3_place.odb

top-groute: $(TOP_FLOW)/5_1_groute.odb

# ---- Pictures ---------------------------------------------------------------

$(TOP_FLOW)/%.png: $(TOP_FLOW)/%.odb flow/fse_top/image.tcl
	STAGE=$* $(TOP_OPENROAD) flow/fse_top/image.tcl > $(TOP_FLOW)/image_$*.log

top-images: $(TOP_FLOW)/3_place.png $(TOP_FLOW)/5_1_groute.png
