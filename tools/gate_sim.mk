# =============================================================================
# gate_sim.mk : poppy scan flush and reset checks of final netlists
# =============================================================================

GATE_POPPY   ?= poppy
GATE_PYTHON  ?= python3 -B
GATE_THREADS ?= 2
GATE_DIR     ?= build/gate_sim
GATE_FLOW    ?= build/flow
GATE_FAULTS  ?= $(GATE_DIR)/faults

GATE_BANK_NETLIST ?= $(GATE_FLOW)/fse_bank/6_final.v
GATE_BANK_CHAINS  ?= $(GATE_FLOW)/fse_bank/reports/scan_chains.txt
GATE_TOP_NETLIST  ?= $(GATE_FLOW)/fse_top/6_final.v
GATE_TOP_CHAINS   ?= $(GATE_FLOW)/fse_top/reports/scan_chains.txt

# Reset lengths: the specification's one-cycle pulse at the top, the seven
# cycles that its pipeline then gives a partition, and a long hold for both
GATE_TOP_RESETS  ?= 1 16
GATE_BANK_RESETS ?= 7 16

.PHONY: scan-flush scan-flush-fse_bank scan-flush-fse_top scan-flush-test
.PHONY: reset-x reset-x-fse_bank reset-x-fse_top reset-x-test gate-inputs

# =============================================================================
# Cell models
# =============================================================================

# The kit models RVT cells only. The LVT and SLVT cells are run-time copies
# of them under their own names, since the flavours differ in timing alone.
GATE_KIT       ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_KIT_FILES := $(wildcard $(GATE_KIT)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(GATE_KIT)/empty.v)
GATE_FLAVOURS  := $(GATE_DIR)/cells/flavour_L.v $(GATE_DIR)/cells/flavour_SL.v
GATE_CELLS     := $(GATE_DIR)/cells/cells.f

gate-inputs:
	@test -n "$(FLOW_HOME)" || { echo "gate_sim: FLOW_HOME is not set"; exit 1; }
	@test "$(words $(GATE_KIT_FILES))" -ge 6 || { echo "gate_sim: no ASAP7 cell models in $(GATE_KIT)"; exit 1; }
	@for file in $(GATE_BANK_NETLIST) $(GATE_BANK_CHAINS) $(GATE_TOP_NETLIST) $(GATE_TOP_CHAINS); do \
	    test -s $$file || { echo "gate_sim: $$file is missing"; exit 1; }; \
	done

$(GATE_DIR)/cells/flavour_%.v: $(GATE_KIT_FILES)
	@test -n "$(GATE_KIT_FILES)"
	mkdir -p $(@D)
	@for file in $(GATE_KIT_FILES); do sed -n '/^module/,/^endmodule/p' $$file; done \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# The SRAM's model is the project's own, since the kit ships an empty module
$(GATE_CELLS): $(GATE_FLAVOURS)
	printf '%s\n' $(GATE_KIT_FILES) $(GATE_FLAVOURS) sim/fakeram7_64x256.sv > $@

GATE_SIM = $(GATE_POPPY) sim -nospecify -I tb/gate --seed 1 --threads $(GATE_THREADS) --build-threads $(GATE_THREADS)

# =============================================================================
# Scan flush
# =============================================================================

# $(call gate_scan,RUN,NETLIST,CHAINS[,BANK_NETLIST,BANK_CHAINS]) generates
# the bench and runs it, leaving sim.log in the run folder
define gate_scan
	rm -rf $(GATE_DIR)/$(1) && mkdir -p $(GATE_DIR)/$(1)
	$(GATE_PYTHON) tb/gate/scan_bench.py --netlist $(2) --chains $(3) \
	    $(if $(4),--bank-netlist $(4) --bank-chains $(5)) --models $(GATE_CELLS) \
	    --out $(GATE_DIR)/$(1)/scan_flush_tb.sv > $(GATE_DIR)/$(1)/bench.log
	printf '%s\n' "-f $(GATE_CELLS)" $(4) $(2) $(GATE_DIR)/$(1)/scan_flush_tb.sv > $(GATE_DIR)/$(1)/files.f
	start=$$(date +%s); \
	$(GATE_SIM) -f $(GATE_DIR)/$(1)/files.f --top scan_flush_tb > $(GATE_DIR)/$(1)/sim.log 2>&1; \
	echo $$? > $(GATE_DIR)/$(1)/status; \
	echo "$(1): $$(( $$(date +%s) - start )) s" >> $(GATE_DIR)/$(1)/bench.log
endef

# Passes on exit 0 with the bench's own pass line
define gate_scan_pass
	@grep -h 'links not as reported' $(GATE_DIR)/$(1)/bench.log
	@grep -h 'scan chain\|SCAN FLUSH' $(GATE_DIR)/$(1)/sim.log | sed 's/^ERROR: [^ ]* //'
	@tail -1 $(GATE_DIR)/$(1)/bench.log
	test "$$(cat $(GATE_DIR)/$(1)/status)" = 0 && grep -q 'SCAN FLUSH PASS' $(GATE_DIR)/$(1)/sim.log
endef

# $(call gate_scan_fail,RUN,CHAINS) passes when the bench fails and names
# every chain given
define gate_scan_fail
	@grep -h 'ERROR' $(GATE_DIR)/$(1)/sim.log | sed 's/^ERROR: [^ ]* //' | head -8
	test "$$(cat $(GATE_DIR)/$(1)/status)" != 0 && grep -q 'SCAN FLUSH FAIL' $(GATE_DIR)/$(1)/sim.log
	for chain in $(2); do \
	    grep -q "ERROR.*scan chain $$chain: " $(GATE_DIR)/$(1)/sim.log \
	        || { echo "$(1): chain $$chain is not named"; exit 1; }; \
	done
	@echo "$(1): failed as required"
endef

scan-flush-fse_bank: gate-inputs $(GATE_CELLS)
	$(call gate_scan,scan_fse_bank,$(GATE_BANK_NETLIST),$(GATE_BANK_CHAINS))
	$(call gate_scan_pass,scan_fse_bank)

scan-flush-fse_top: gate-inputs $(GATE_CELLS)
	$(call gate_scan,scan_fse_top,$(GATE_TOP_NETLIST),$(GATE_TOP_CHAINS),$(GATE_BANK_NETLIST),$(GATE_BANK_CHAINS))
	$(call gate_scan_pass,scan_fse_top)

scan-flush: scan-flush-fse_bank scan-flush-fse_top

# A cut chain in the partition, two of the top's own chains crossed, and two
# flops of one of them out of report order
GATE_CUT_CHAIN     ?= 1
GATE_CROSS_CHAINS  ?= 32 34
GATE_REORDER_CHAIN ?= 33

scan-flush-test: gate-inputs $(GATE_CELLS)
	mkdir -p $(GATE_FAULTS)
	$(GATE_PYTHON) tb/gate/break_netlist.py --netlist $(GATE_BANK_NETLIST) --chains $(GATE_BANK_CHAINS) \
	    --cut $(GATE_CUT_CHAIN) --out $(GATE_FAULTS)/bank_cut.v
	$(call gate_scan,scan_cut,$(GATE_FAULTS)/bank_cut.v,$(GATE_BANK_CHAINS))
	$(call gate_scan_fail,scan_cut,$(GATE_CUT_CHAIN))
	$(GATE_PYTHON) tb/gate/break_netlist.py --netlist $(GATE_TOP_NETLIST) --chains $(GATE_TOP_CHAINS) \
	    --cross $(GATE_CROSS_CHAINS) --out $(GATE_FAULTS)/top_cross.v
	$(call gate_scan,scan_cross,$(GATE_FAULTS)/top_cross.v,$(GATE_TOP_CHAINS),$(GATE_BANK_NETLIST),$(GATE_BANK_CHAINS))
	$(call gate_scan_fail,scan_cross,$(GATE_CROSS_CHAINS))
	$(GATE_PYTHON) tb/gate/break_netlist.py --netlist $(GATE_TOP_NETLIST) --chains $(GATE_TOP_CHAINS) \
	    --reorder $(GATE_REORDER_CHAIN) --out $(GATE_FAULTS)/top_reorder.v
	$(call gate_scan,scan_reorder,$(GATE_FAULTS)/top_reorder.v,$(GATE_TOP_CHAINS),$(GATE_BANK_NETLIST),$(GATE_BANK_CHAINS))
	$(call gate_scan_fail,scan_reorder,$(GATE_REORDER_CHAIN))

# =============================================================================
# Reset from unknown state
# =============================================================================

# $(call gate_reset,RUN,LEVEL,NETLISTS,CYCLES) runs each reset length given,
# leaving sim_N.log and status_N in the run folder
define gate_reset
	rm -rf $(GATE_DIR)/$(1) && mkdir -p $(GATE_DIR)/$(1)
	printf '%s\n' "-f $(GATE_CELLS)" $(3) tb/gate/reset_x_$(2)_tb.sv > $(GATE_DIR)/$(1)/files.f
	for cycles in $(4); do \
	    start=$$(date +%s); \
	    $(GATE_SIM) -f $(GATE_DIR)/$(1)/files.f --top reset_x_$(2)_tb +reset_cycles=$$cycles \
	        > $(GATE_DIR)/$(1)/sim_$$cycles.log 2>&1; \
	    echo $$? > $(GATE_DIR)/$(1)/status_$$cycles; \
	    grep -h 'reset X\|RESET X' $(GATE_DIR)/$(1)/sim_$$cycles.log | sed 's/^ERROR: [^ ]* //'; \
	    echo "$(1), rst_n low $$cycles cycles: $$(( $$(date +%s) - start )) s"; \
	done
endef

# Passes on exit 0 with the bench's own pass line, for every length
define gate_reset_pass
	for cycles in $(2); do \
	    test "$$(cat $(GATE_DIR)/$(1)/status_$$cycles)" = 0 \
	        && grep -q 'RESET X PASS' $(GATE_DIR)/$(1)/sim_$$cycles.log \
	        || { echo "$(1): rst_n low $$cycles cycles: FAIL"; exit 1; }; \
	done
endef

# Passes when the bench fails and names the port given
define gate_reset_fail
	test "$$(cat $(GATE_DIR)/$(1)/status_$(2))" != 0 && grep -q 'RESET X FAIL' $(GATE_DIR)/$(1)/sim_$(2).log
	grep -q "ERROR.*reset X: .*: $(3) is X or Z" $(GATE_DIR)/$(1)/sim_$(2).log \
	    || { echo "$(1): $(3) is not named"; exit 1; }
	@echo "$(1): failed as required"
endef

reset-x-fse_bank: gate-inputs $(GATE_CELLS)
	$(call gate_reset,reset_fse_bank,bank,$(GATE_BANK_NETLIST),$(GATE_BANK_RESETS))
	$(call gate_reset_pass,reset_fse_bank,$(GATE_BANK_RESETS))

reset-x-fse_top: gate-inputs $(GATE_CELLS)
	$(call gate_reset,reset_fse_top,top,$(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST),$(GATE_TOP_RESETS))
	$(call gate_reset_pass,reset_fse_top,$(GATE_TOP_RESETS))

reset-x: reset-x-fse_bank reset-x-fse_top

# A reset flop behind a control output that loses its reset, at each level
GATE_UNRESET_BANK ?= wo_valid
GATE_UNRESET_TOP  ?= intr_ack

reset-x-test: gate-inputs $(GATE_CELLS)
	mkdir -p $(GATE_FAULTS)
	$(GATE_PYTHON) tb/gate/break_netlist.py --netlist $(GATE_BANK_NETLIST) --models $(GATE_CELLS) \
	    --unreset $(GATE_UNRESET_BANK) --out $(GATE_FAULTS)/bank_unreset.v
	$(call gate_reset,reset_unreset_bank,bank,$(GATE_FAULTS)/bank_unreset.v,$(firstword $(GATE_BANK_RESETS)))
	$(call gate_reset_fail,reset_unreset_bank,$(firstword $(GATE_BANK_RESETS)),$(GATE_UNRESET_BANK))
	$(GATE_PYTHON) tb/gate/break_netlist.py --netlist $(GATE_TOP_NETLIST) --models $(GATE_CELLS) \
	    --bank-netlist $(GATE_BANK_NETLIST) --unreset $(GATE_UNRESET_TOP) --out $(GATE_FAULTS)/top_unreset.v
	$(call gate_reset,reset_unreset_top,top,$(GATE_BANK_NETLIST) $(GATE_FAULTS)/top_unreset.v,$(firstword $(GATE_TOP_RESETS)))
	$(call gate_reset_fail,reset_unreset_top,$(firstword $(GATE_TOP_RESETS)),$(GATE_UNRESET_TOP))
