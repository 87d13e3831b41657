# =============================================================================
# names.tcl : net names kept apart from instance names
# =============================================================================

# Gives each net that shares its name with an instance a suffix. A Verilog
# reader cannot hold a cell and a wire of one name, and a SPEF file may
# annotate the wrong object of the two.
proc rename_clashing_nets {} {
  set block   [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "names: ${name}_net is taken, so net $name keeps the name of its instance"
    }
    $net rename ${name}_net
    incr renamed
  }
  puts "names: $renamed nets renamed apart from instances"
  return $renamed
}
