# =============================================================================
# tools.mk : gatesyn, laypnr, poppy and eqcheck rules
# =============================================================================

NUM_CORES  ?= 4
GATESYN    ?= gatesyn
LAYPNR     ?= laypnr
POPPY      ?= poppy
GRADE_FILE ?= build/constraints/grade_values.tcl
SYNTH_DIR  ?= build/synth

.PHONY: synth synth-fse_bank synth-fse_top eqcheck eqcheck-fse_bank eqcheck-fse_bank-placed eqcheck-fse_top
.PHONY: sim trace spread-trace grade-sram spine-crossing

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_RTL_fse_bank := rtl/fse_pkg.sv rtl/fse_clock_gate.sv rtl/fse_sram.sv $(wildcard rtl/fse_bank*.sv)
SYNTH_RTL_fse_top  := $(wildcard rtl/*.sv)

# --run-record makes a failed constraint command end the run with 2
define synth_rule
$(SYNTH_DIR)/$(1)/synth.v: tools/synth.tcl constraints/$(1).sdc constraints/grade.tcl $(GRADE_FILE) $(SYNTH_RTL_$(1))
	mkdir -p $$(@D)
	NUM_CORES=$(NUM_CORES) $(GATESYN) --run-record $$(@D)/run.json tools/synth.tcl $(1) $$(@D) \
	    > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	cat $$(@D)/cell_counts.txt

synth-$(1): $(SYNTH_DIR)/$(1)/synth.v
endef
$(foreach level,fse_bank fse_top,$(eval $(call synth_rule,$(level))))

synth: synth-fse_bank synth-fse_top

# =============================================================================
# Equivalence
# =============================================================================

eqcheck-fse_bank: $(SYNTH_DIR)/fse_bank/synth.v
	NUM_CORES=$(NUM_CORES) tools/eqcheck.sh fse_bank $(SYNTH_DIR)/fse_bank

# The top's clock mux is held on clk, and tclk is listed as its other clock
eqcheck-fse_top: $(SYNTH_DIR)/fse_top/synth.v
	NUM_CORES=$(NUM_CORES) EQCHECK_CLOCKS="clk tclk" EQCHECK_CONSTANTS="scan_en: 0, test_mode: 0" \
	    tools/eqcheck.sh fse_top $(SYNTH_DIR)/fse_top

# The placed partition against the same RTL. The scan outputs, tied off in
# the RTL and driven by the chains after placement, are taken off both sides,
# and the SLVT twins of the LVT libraries are added for the layout's repair.
BANK_PLACED_NETLIST := build/flow/fse_bank/3_place.v

eqcheck-fse_bank-placed: $(BANK_PLACED_NETLIST) $(SYNTH_DIR)/fse_bank/synth.v
	NUM_CORES=$(NUM_CORES) EQCHECK_NETLIST=$< EQCHECK_WORK=$(dir $<)eqcheck_placed \
	    EQCHECK_REMOVE_PORTS=scan_out EQCHECK_RTL="$(SYNTH_RTL_fse_bank)" \
	    EQCHECK_LIBERTY="$$(sed -n 's/_LVT_/_SLVT_/p' $(SYNTH_DIR)/fse_bank/liberty.txt)" \
	    tools/eqcheck.sh fse_bank $(SYNTH_DIR)/fse_bank

eqcheck: eqcheck-fse_bank eqcheck-fse_top

# Tool-neutral names for the rest of the build
.PHONY: equivalence-fse_bank equivalence-fse_bank-placed equivalence-fse_top
equivalence-fse_bank: eqcheck-fse_bank
equivalence-fse_bank-placed: eqcheck-fse_bank-placed
equivalence-fse_top: eqcheck-fse_top

# =============================================================================
# Timing checks of the grade
# =============================================================================

# The SRAM's clock to output must show the aged slow factor on the bank netlist
grade-sram: $(GRADE_FILE) $(SYNTH_DIR)/fse_bank/synth.v
	mkdir -p build/constraints
	NETLIST=$(SYNTH_DIR)/fse_bank/synth.v $(LAYPNR) -no_init -no_splash -exit flow/grade/check_sram_derate.tcl \
	    > build/constraints/sram_derate.log 2>&1 || { tail -3 build/constraints/sram_derate.log; exit 1; }
	tail -2 build/constraints/sram_derate.log

spine-crossing: $(GRADE_FILE)
	TIMER=$(LAYPNR) python3 constraints/spine_crossing.py

# =============================================================================
# Simulation
# =============================================================================

SIM_TOP   ?= fse_tb
SIM_TEST  ?= workload
SIM_SEED  ?= 1
SIM_FILES ?= rtl/fse_pkg.sv $(filter-out rtl/fse_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/*.sv) \
             tb/fse_model_pkg.sv tb/fse_tb.sv

sim:
	$(POPPY) sim $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(NUM_CORES) --build-threads $(NUM_CORES) \
	    +test=$(SIM_TEST) +seed=$(SIM_SEED)

# The throughput run with the per-line cycle trace of its measuring window
trace:
	$(POPPY) sim $(SIM_FILES) tb/fse_line_trace.sv --top $(SIM_TOP) --top fse_line_trace --seed $(SIM_SEED) --build-threads $(NUM_CORES) \
	    --threads $(NUM_CORES) +test=workload +seed=$(SIM_SEED)

# A spread run with every L2 request, grant and write-out printed by cycle.
# SIM_ARGS passes further plusargs to the bench, such as +fills=420.
SIM_ARGS ?=

spread-trace:
	$(POPPY) sim $(SIM_FILES) tb/fse_l2_trace.sv --top $(SIM_TOP) --top fse_l2_trace --seed $(SIM_SEED) --build-threads $(NUM_CORES) \
	    --threads $(NUM_CORES) +test=$(SIM_TEST) +seed=$(SIM_SEED) $(SIM_ARGS)
