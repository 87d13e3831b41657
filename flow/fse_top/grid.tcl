# =============================================================================
# grid.tcl : fse_top power grid, partitions' supply pins and keep-out check
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---- Rails and straps -------------------------------------------------------

# The top is fed at bumps on its M9 straps, which are its supply pins.
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset

# M6 straps at the full pitch over the partitions, where they meet the
# partitions' supply pins. Across the spine the straps run evenly between two
# edge straps, each pair about 2 um off its row of partitions and the upper
# the mirror of the lower, at no more than twice the pitch. With the upper
# edge strap a full pitch below its partitions, the 10 um of spine under them
# was fed from one side only and dropped 1.73% (run 29).
set lower_straps [expr {int(($bank_height - $strap_m6_offset) / $strap_m6_pitch) + 1}]
set upper_straps [expr {int(ceil(($die_height - $upper_y) / $strap_m6_pitch))}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset -number_of_straps $lower_straps
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset [expr {$upper_y + $strap_m6_offset}] \
  -number_of_straps $upper_straps

set spine_low   [expr {$strap_m6_offset + $lower_straps * $strap_m6_pitch}]
set spine_high  [expr {$die_height - $spine_low - $strap_m6_width - $strap_m6_spacing}]
set spine_gaps  [expr {int(ceil(($spine_high - $spine_low) / (2 * $strap_m6_pitch) - 1e-9))}]
set spine_pitch [format %.3f [expr {($spine_high - $spine_low) / $spine_gaps}]]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $spine_pitch -offset [format %.3f $spine_low] -number_of_straps [expr {$spine_gaps + 1}]
puts [format "grid: %d M6 straps across the spine from %.3f um to %.3f um, %.3f um apart" \
  [expr {$spine_gaps + 1}] $spine_low $spine_high $spine_pitch]

add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
  -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch \
  -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch \
  -offset $strap_m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches hold V6 and V8 arrays to the spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Partitions -------------------------------------------------------------

# A partition's supply pins are its M6 straps. Over each partition M7 straps
# of its own, at half the core's pitch, land on every pin. A VDD strap lies on
# the partition's centre line with its VSS strap beside it: the static drop
# analysis draws each partition's current into its pins at that line.
set bank_centre [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu / 2.0}]
set strap_m7_bank_offset [expr {fmod($bank_centre, $strap_m7_bank_pitch)}]
define_pdn_grid -name bank -macro -cells $bank_master -starts_with POWER
add_pdn_stripe -grid bank -layer M7 -width $strap_m7_width -spacing $strap_m7_bank_spacing \
  -pitch $strap_m7_bank_pitch -offset $strap_m7_bank_offset
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid bank -layers {M7 M8}

pdngen
check_supplies 1

# No grid shape or via may touch the keep-out on its blocked layers.
set inside {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $keepout_layers &&
          [$shape xMin] < round($keepout_x2 * $dbu) && [$shape xMax] > round($keepout_x1 * $dbu) &&
          [$shape yMin] < round($keepout_y2 * $dbu) && [$shape yMax] > round($keepout_y1 * $dbu)} {
        lappend inside "$net $layer"
      }
    }
  }
}
if {[llength $inside]} {
  error "keep-out: [llength $inside] grid shapes inside, such as [lrange $inside 0 4]"
}
puts "keep-out: no grid shape on $keepout_layers inside it"

