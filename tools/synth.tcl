# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

lassign $argv design out_dir
set files [lrange $argv 2 end]
if {$design ni {fse_bank fse_top} || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl fse_bank|fse_top OUT_DIR \[FILE ...\]"
}
file mkdir $out_dir

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ---- Libraries --------------------------------------------------------------

# Slow corner only. RVT and LVT are offered, SLVT is left to the layout's
# repair, which keeps its share under the budget of each level.
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir      $platform_dir/lib/NLDM
set flavours     [setting SYNTH_FLAVOURS {LVT RVT}]

set cell_libs {}
foreach flavour $flavours {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${part}_${flavour}_SS_nldm_2*.lib*]
        if {[llength $found] == 0} {
            error "synth.tcl: no $part $flavour SS Liberty in $lib_dir"
        }
        lappend cell_libs [lindex [lsort $found] 0]
    }
}
# The SRAM's view is in ns, so it is read after the cells, which set ps
set macro_libs [list $lib_dir/fakeram7_64x256.lib]
read_liberty {*}$cell_libs {*}$macro_libs

set listing [open $out_dir/liberty.txt w]
puts $listing [join [concat $cell_libs $macro_libs] \n]
close $listing

# ---- Cells ------------------------------------------------------------------

# Flip-flops are held to those with a scan twin of the same output (DFFHQNx1
# to x3), because the scan swap comes after synthesis. DFFHQx4 has no twin,
# and no scan flop has an asynchronous reset. Clock gates are instantiated in
# the RTL and never inferred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    DHL* DLL* SDF*
}
set_tie_cells -per_port
set_thread_count [setting NUM_CORES 4]

# ---- Sources ----------------------------------------------------------------

if {[llength $files] == 0} {
    set files [list rtl/fse_pkg.sv rtl/fse_clock_gate.sv rtl/fse_sram.sv {*}[lsort [glob rtl/fse_bank*.sv]]]
    if {$design eq "fse_top"} {
        set files [list rtl/fse_pkg.sv {*}[lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/fse_pkg.sv]]
    }
}

# Registers keep their names and values, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top takes the hardened partition as a box: its RTL is read, not built
if {$design eq "fse_top"} {
    read_rtl -top $design -blackbox fse_bank {*}$files
} else {
    read_rtl -top $design {*}$files
}
link_design

# Clock gates stay as placed, the always-enabled ones too. Every gate is the
# cell u_icg inside the wrapper fse_clock_gate.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

# ---- Constraints ------------------------------------------------------------

set grade_file [setting GRADE_FILE build/constraints/grade_values.tcl]
if {![file exists $grade_file]} {
    error "synth.tcl: $grade_file is missing; build the grade first"
}

# A failed SDC command is only a warning here, so the run is started with
# --run-record, whose exit code counts it, and the clock is checked as well.
read_sdc -read_dir /opt/signoff -read_dir [file dirname $grade_file] constraints/$design.sdc
if {[llength [all_clocks]] != 1} {
    error "synth.tcl: the constraints define [llength [all_clocks]] clocks, not one"
}

# ---- Synthesis --------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# ---- Results ----------------------------------------------------------------

write_netlist $out_dir/synth.v
write_reference -findings $out_dir/ref.findings $out_dir/ref.v
write_register_record $out_dir/registers.tsv
file copy -force constraints/$design.sdc $out_dir/synth.sdc
file copy -force constraints/grade.tcl $grade_file $out_dir

report_results                  > $out_dir/results.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_estimate                 > $out_dir/estimate.txt
report_check_types -violators   > $out_dir/limits.txt
report_cell_usage -flat         > $out_dir/cell_usage.txt

# Counts by kind and by threshold flavour
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    switch -glob -- $master {
        DFF* - SDF*  { dict incr counts flops }
        ICG*         { dict incr counts clock_gates }
        BUF*         { dict incr counts buffers }
        INV*         { dict incr counts inverters }
        fakeram*     { dict incr counts macros }
        fse_bank     { dict incr counts macros }
    }
    switch -glob -- $master {
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set total [dict get $counts total]
set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-12s %8s %7s" kind cells share]
dict for {kind count} $counts {
    puts $report [format "%-12s %8d %6.1f%%" $kind $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "%-12s %8.1f ps" setup_slack [worst_slack -max]]
close $report
