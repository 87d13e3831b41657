# =============================================================================
# reroute.tcl : fse_top routing of cells added on a routed database
# =============================================================================

# Only the new cells may move in legalization, and every net that they touch
# is routed again. The result is extracted into STAGE.spef for the next
# round. Call it inside global_route -start_incremental.
proc route_new_cells {names stage} {
  global reports_dir results_dir kit_dir min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  global_connect
  check_placement -verbose

  set drc_file $reports_dir/${stage}_drc.txt
  file delete -force $drc_file
  detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  check_route_report $drc_file
  extract_to_timer $kit_dir/rcx_patterns.rules $results_dir/$stage.spef
}
