# =============================================================================
# check_sram_derate.tcl : SRAM late derate on a timed path
# =============================================================================

# The SRAM's clock to output must show EXPECTED_DERATE in the mode and corner
# that SIGNOFF_MODE and SIGNOFF_CORNER name.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design   [setting DESIGN fse_bank]
set netlist  [setting NETLIST build/synth/$design/synth.v]
set expected [setting EXPECTED_DERATE 1.166]
set ::env(SIGNOFF_MODE)   [setting SIGNOFF_MODE func_aged]
set ::env(SIGNOFF_CORNER) [setting SIGNOFF_CORNER SS]
set corner $::env(SIGNOFF_CORNER)

# ---- Libraries and netlist --------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_verilog $netlist
link_design $design

# A final netlist comes with its parasitics and a built tree
set spef [setting SPEF ""]
if {$spef ne ""} {
    set ::clock_tree_built 1
    read_spef $spef
}
source constraints/$design.sdc

# ---- Path from the SRAM -----------------------------------------------------

set rams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *]
if {[llength $rams] != 1} {
    puts "check_sram_derate: FAIL, expected one SRAM in $design, found [llength $rams]"
    exit 1
}
set clock_pin [get_pins [get_full_name $rams]/clk]

proc sram_arc {from} {
    sta::redirect_string_begin
    report_checks -from $from -path_delay max -format full -digits 3 -unconstrained
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*([0-9.]+)\s+[0-9.]+\s+[v^]\s+\S+/rd_out\S*\s+\(fakeram7_64x256\)} $text -> delay]} {
        puts $text
        error "check_sram_derate: no SRAM output in the path"
    }
    return [list $delay $text]
}

lassign [sram_arc $clock_pin] derated report
puts "---- $::env(SIGNOFF_MODE) at $corner, derated"
puts $report

unset_timing_derate
lassign [sram_arc $clock_pin] plain report

# ---- Verdict ----------------------------------------------------------------

set factor [expr {$derated / $plain}]
puts [format "SRAM clock to output: %.3f ps derated, %.3f ps plain, factor %.4f (expected %s)" \
    $derated $plain $factor $expected]
if {abs($factor - $expected) > 0.001} {
    puts "check_sram_derate: FAIL"
    exit 1
}
puts "check_sram_derate: PASS"
exit 0
