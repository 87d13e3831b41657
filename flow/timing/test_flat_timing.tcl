# =============================================================================
# test_flat_timing.tcl : flat timing run on good and broken inputs
# =============================================================================

set runner [lassign $argv work_dir]
if {$work_dir eq "" || ![llength $runner]} {
  puts stderr "usage: tclsh flow/timing/test_flat_timing.tcl WORK_DIR TIMER_COMMAND..."
  exit 2
}

set timing_dir  [file dirname [file normalize [info script]]]
set project_dir [file normalize $timing_dir/../..]
set script      $timing_dir/flat_timing.tcl
set work_dir    [file normalize $work_dir]
file mkdir $work_dir
source $project_dir/flow/common/kit.tcl

# The partition's files as the timing script finds them
set bank_flow    [setting FLAT_BANK_FLOW $project_dir/build/flow/fse_bank]
set bank_netlist [setting FLAT_BANK_NETLIST $bank_flow/6_final.v]
set bank_spef    [setting FLAT_BANK_SPEF $bank_flow/6_final.spef]
foreach file [list $bank_netlist $bank_spef] {
  if {![file isfile $file]} {
    puts "FAIL  missing input $file"
    exit 1
  }
}

# ---- Runs -------------------------------------------------------------------

# Each case is {name settings}. Cases run two at a time, each in its own
# timer session, with its log and reports in a folder of its own.
proc run_cases {cases} {
  global runner script work_dir
  set results {}
  foreach {first second} $cases {
    set started {}
    foreach case [list $first $second] {
      if {$case eq ""} continue
      lassign $case name settings
      set folder $work_dir/$name
      file delete -force $folder
      file mkdir $folder
      lappend settings FLAT_MODE=func_aged FLAT_CORNER=FF FLAT_REPORTS=$folder
      set channel [open [list | env {*}$settings {*}$runner $script >& $folder/run.log] w]
      lappend started $name $channel
    }
    foreach {name channel} $started {
      set status [catch {close $channel}]
      set handle [open $work_dir/$name/run.log]
      set log [read $handle]
      close $handle
      dict set results $name [list $status $log]
    }
  }
  return $results
}

proc error_line {log} {
  lindex [regexp -inline -line {^Error: .*$} $log] 0
}

set failures 0

proc report {passed text {log ""}} {
  global failures
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    if {$log ne ""} {
      puts [join [lrange [split [string trim $log] \n] end-10 end] \n]
    }
    incr failures
  }
}

# ---- Unchanged inputs and a missing file ------------------------------------

set results [run_cases [list \
  [list unchanged {}] \
  [list missing_spef [list FLAT_TOP_SPEF=$work_dir/no_such_file.spef]] \
  ]]

lassign [dict get $results unchanged] status log
report [expr {!$status && [regexp -line {^timing: \S+ met flat} $log]}] \
  "unchanged inputs pass: [lindex [regexp -inline -line {^flat .*$} $log] 0]" $log
if {$status} {
  puts "FLAT TIMING TEST FAIL: the unchanged inputs do not pass"
  exit 1
}

lassign [dict get $results missing_spef] status log
set line [error_line $log]
report [expr {$status && [string match "*files: missing *no_such_file.spef*" $line]}] \
  "missing top SPEF fails: $line" $log

# ---- Broken inputs ----------------------------------------------------------

# The worst hold path inside a partition, from the unchanged run
set handle [open $work_dir/unchanged/summary.txt]
set summary [read $handle]
close $handle
if {![regexp -line {^hold\s+inside a partition\s+\S+\s+\S+ -> (\S+)$} $summary -> endpoint]} {
  puts "FAIL  no hold path inside a partition in the unchanged run's summary"
  exit 1
}
set bank     [lindex [split $endpoint /] 0]
set register [join [lrange [split $endpoint /] 1 end-1] /]

# One cell of the partition netlist renamed to a master that no library has
set handle [open $bank_netlist]
set netlist [read $handle]
close $handle
set renamed [regsub {\n (BUFx2_ASAP7_75t)_R } $netlist "\n \\1_Q " broken]
if {!$renamed} {
  puts "FAIL  no BUFx2_ASAP7_75t_R in $bank_netlist to rename"
  exit 1
}
set handle [open $work_dir/renamed_cell.v w]
puts -nonewline $handle $broken
close $handle

# The clock net of that path's capture register, taken from the netlist
set at [string first "\\$register " $netlist]
if {$at < 0} {
  set at [string first " $register (" $netlist]
}
if {$at < 0 || ![regexp {\.CLK\(\s*\\?(\S+?)\s*\)} [string range $netlist $at [string first ";" $netlist $at]] -> clock_net]} {
  puts "FAIL  no clock pin of $register in $bank_netlist"
  exit 1
}
unset netlist broken

# A partition SPEF cut after its first net, which the SPEF grammar needs,
# and one with that clock net's capacitance scaled up, so that the register
# is clocked late
set clock_scale 20.0
set source [open $bank_spef]
set cut    [open $work_dir/first_net_only.spef w]
set scaled [open $work_dir/slow_clock_net.spef w]
set nets 0
set net_index ""
set section ""
set scaled_caps 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
  if {$nets < 2} {
    puts $cut $line
  }
  if {$net_index eq "" && [regexp {^\*(\d+) (\S+)$} $line -> index name] && $name eq $clock_net} {
    set net_index $index
  }
  if {[regexp {^\*D_NET \*(\d+) (\S+)$} $line -> index total]} {
    set section [expr {$index eq $net_index ? "net" : ""}]
    if {$section eq "net"} {
      set line "*D_NET *$index [expr {$total * $clock_scale}]"
    }
  } elseif {$section ne "" && [regexp {^\*(CONN|CAP|RES|END)} $line -> keyword]} {
    set section [expr {$keyword eq "CAP" ? "cap" : ($keyword eq "END" ? "" : "net")}]
  } elseif {$section eq "cap" && [llength $line] >= 3} {
    set line [lreplace $line end end [expr {[lindex $line end] * $clock_scale}]]
    incr scaled_caps
  }
  puts $scaled $line
}
close $source
close $cut
close $scaled
if {!$scaled_caps} {
  puts "FAIL  no capacitance of clock net $clock_net in $bank_spef"
  exit 1
}

set empty_sdc $work_dir/empty.sdc
close [open $empty_sdc w]

puts "      broken inputs: BUFx2 renamed in the partition netlist, $bank's SPEF\
  cut after its first net, an empty SDC, and $clock_net ($scaled_caps capacitances) times $clock_scale in $bank"

# Each case is {name settings pattern reason}. The run must fail, and its
# error must match the pattern.
set cases [list \
  [list renamed_cell    [list FLAT_BANK_NETLIST=$work_dir/renamed_cell.v] \
     {link: \d+ instances without a timing model, such as u_bank\d+/\S+ \(BUFx2_ASAP7_75t_Q\)} \
     "unlinked partition cell"] \
  [list spef_cut        [list FLAT_SPEF_$bank=$work_dir/first_net_only.spef] \
     "parasitics: drivers without parasitics, \\d+ in $bank " \
     "partition SPEF left out"] \
  [list empty_sdc       [list FLAT_SDC=$empty_sdc] \
     {constraints: no clock} \
     "constraints unread"] \
  [list slow_clock_net  [list FLAT_SPEF_$bank=$work_dir/slow_clock_net.spef] \
     {timing: func_aged_FF misses (setup \S+ ps, )?hold -\S+ ps, clock transition \S+ ps at } \
     "clock net capacitance scaled"] \
  ]

set results [run_cases [lmap case $cases { lrange $case 0 1 }]]
foreach case $cases {
  lassign $case name settings pattern reason
  lassign [dict get $results $name] status log
  set line [error_line $log]
  report [expr {$status && [regexp $pattern $line]}] "$reason fails: $line" $log
  if {$name eq "slow_clock_net"} {
    puts "      [lindex [regexp -inline -line {^flat .*$} $log] 0]"
  }
}

if {$failures} {
  puts "FLAT TIMING TEST FAIL: $failures"
  exit 1
}
puts "FLAT TIMING TEST PASS: unchanged inputs pass, [expr {[llength $cases] + 1}] broken inputs fail for their reason"
