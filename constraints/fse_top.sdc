# =============================================================================
# fse_top.sdc : timing constraints of the top level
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
    error "fse_top.sdc: unknown mode $mode_name"
}
set shift_mode [string match shift_* $mode_name]

set_units -time ps -capacitance fF

# ---- Clock ------------------------------------------------------------------

if {$shift_mode} {
    set clock_name tclk
    create_clock -name tclk -period 10000 [get_ports tclk]
} else {
    set clock_name clk
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# The clock mux passes clk in the functional modes and tclk in the shift modes
set_case_analysis $shift_mode [get_ports test_mode]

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
set_load 5 [all_outputs]

# ---- Port budgets -----------------------------------------------------------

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

# core request, store data and response, west edge
port_budget input  {req_* sd_*}       400
port_budget output {req_* sd_* rsp_*} 400

# interrupt, west edge
port_budget input  intr_* 450
port_budget output intr_* 450

# L2 request, grant, write-out and link state, east edge
port_budget input  l2_* 500
port_budget output l2_* 500

# snoop, east edge
port_budget input  snp_* 550
port_budget output snp_* 450

# reset and scan chains, west edge
port_budget input  {rst_n scan_in} 400
port_budget output scan_out        400
