# =============================================================================
# model_arcs.tcl : clock-to-output arcs and checks read from a timing model
# =============================================================================

# First entry of each clock-to-output table, at the smallest clock transition
# and load, by output pin as {clock late_rise late_fall early_rise early_fall}.
# The model gives its early times in the groups that carry an sdf_cond.
proc model_arcs {file} {
  set arcs {}
  lassign {"" "" "" "" late} pin clock type table side
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trimleft $line]
    switch -glob -- $line {
      {pin(*} {
        regexp {^pin\("([^"]+)"\)} $line -> pin
      }
      {timing()*} {
        lassign {"" "" "" late} clock type table side
      }
      {related_pin :*} {
        regexp {"([^"]+)"} $line -> clock
      }
      {timing_type :*} {
        regexp {: (\w+)} $line -> type
      }
      {sdf_cond *} {
        set side early
      }
      {cell_rise(*} {
        set table rise
      }
      {cell_fall(*} {
        set table fall
      }
      {values(*} {
        if {$type eq "rising_edge" && $table ne "" && [regexp {^values\("\s*([-+0-9.eE]+)} $line -> value]} {
          if {![dict exists $arcs $pin]} {
            dict set arcs $pin [list $clock "" "" "" ""]
          }
          set index [expr {($side eq "late" ? 1 : 3) + ($table eq "fall")}]
          dict set arcs $pin [lreplace [dict get $arcs $pin] $index $index $value]
        }
        set table ""
      }
    }
  }
  close $stream
  if {![dict size $arcs]} {
    error "no clock-to-output arc in [file tail $file]"
  }
  dict for {pin values} $arcs {
    if {"" in $values} {
      error "[file tail $file]: $pin lacks a late or early, rise or fall clock-to-output table"
    }
  }
  return $arcs
}

# Every setup and hold table by {pin clock type rise|fall}, as its entries
# row by row and the clock and data transitions of its rows and columns.
proc model_checks {file} {
  set templates {}
  set tables {}
  lassign {"" "" "" "" ""} template pin clock type key
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trimleft $line]
    switch -glob -- $line {
      {lu_table_template(*} {
        regexp {^lu_table_template\((\w+)\)} $line -> template
      }
      {variable_[12] :*} - {index_[12](*} {
        if {$template ne ""} {
          regexp {^(\w+)\s*[:(]\s*"?([^";]*)} $line -> field value
          dict set templates $template $field [string map {, " "} [string trim $value]]
        }
      }
      {pin(*} {
        set template ""
        regexp {^pin\("([^"]+)"\)} $line -> pin
      }
      {timing()*} {
        lassign {"" "" ""} clock type key
      }
      {related_pin :*} {
        regexp {"([^"]+)"} $line -> clock
      }
      {timing_type :*} {
        regexp {: (\w+)} $line -> type
      }
      {rise_constraint(*} - {fall_constraint(*} {
        if {$type in {setup_rising hold_rising}} {
          set key [list $pin $clock $type [string range $line 0 3]]
          regexp {\((\w+)\)} $line -> name
          dict set tables $key template $name
          dict set tables $key values {}
        }
      }
      {values(*} - {"*} {
        if {$key ne ""} {
          dict set tables $key values [concat [dict get $tables $key values] \
            [regexp -all -inline {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?} $line]]
          if {[string match {*);*} $line]} {
            set key ""
          }
        }
      }
    }
  }
  close $stream
  if {![dict size $tables]} {
    error "no setup or hold table in [file tail $file]"
  }

  set checks {}
  dict for {key table} $tables {
    set axes [dict get $templates [dict get $table template]]
    if {[dict get $axes variable_1] ne "related_pin_transition"
        || [dict get $axes variable_2] ne "constrained_pin_transition"} {
      error "[file tail $file]: the table of [join $key] is not by clock and data transition"
    }
    set rows    [dict get $axes index_1]
    set columns [dict get $axes index_2]
    if {[llength $rows] * [llength $columns] != [llength [dict get $table values]]} {
      error "[file tail $file]: the table of [join $key] does not fit its template"
    }
    dict set checks $key [list [dict get $table values] $rows $columns]
  }
  return $checks
}
