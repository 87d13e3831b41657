# =============================================================================
# fse_bank.sdc : timing constraints of the bank partition
# =============================================================================

# ---- Mode and corner --------------------------------------------------------

set mode_name   func_aged
set corner_name SS
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode_name $::env(SIGNOFF_MODE)
}
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner_name [string map {WC SS TC TT BC FF} $::env(SIGNOFF_CORNER)]
}
if {$mode_name ni {func_aged func_fresh shift_aged shift_fresh}} {
    error "fse_bank.sdc: unknown mode $mode_name"
}
set shift_mode [string match shift_* $mode_name]

set_units -time ps -capacitance fF

# ---- Clock ------------------------------------------------------------------

# The test clock reaches the partition on its clk port
if {$shift_mode} {
    set clock_name tclk
    create_clock -name tclk -period 10000 [get_ports clk]
} else {
    set clock_name clk
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# Scan shift is off in the functional modes and on in the shift modes
set_case_analysis $shift_mode [get_ports scan_en]

# ---- Grade ------------------------------------------------------------------

source [file join [file dirname [info script]] grade.tcl]

# ---- Drivers and loads ------------------------------------------------------

# Timing views are written without a driver on the clock port, because the
# view would otherwise count that driver into every arc.
set driven_inputs [all_inputs]
if {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)} {
    set driven_inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 7 [all_outputs]

# ---- Port budgets -----------------------------------------------------------

# Every input comes from a top register over the spine, and every output goes
# to one, so all ports of a direction share one budget.
set input_budget  450
set output_budget 620

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

proc port_budget {direction patterns delay} {
    global outside shift_mode
    if {$shift_mode} {
        set delay 4000
    }
    set ports [get_ports -filter "direction == $direction" $patterns]
    set_${direction}_delay {*}$outside -max $delay $ports
    set_${direction}_delay {*}$outside -min 0      $ports
}

# intake bus
port_budget input  in_*   $input_budget

# request chain
port_budget input  rq_*   $input_budget
port_budget output rq_*   $output_budget

# grant bus
port_budget input  gnt_*  $input_budget

# write-out slot and chain, open string slots
port_budget input  slot_* $input_budget
port_budget output slot_* $output_budget
port_budget input  wo_*   $input_budget
port_budget output wo_*   $output_budget

# release
port_budget input  rel_*  $input_budget

# snoop
port_budget input  snp_*  $input_budget
port_budget output snp_*  $output_budget

# reset and scan chains
port_budget input  {rst_n scan_in} $input_budget
port_budget output scan_out        $output_budget
