# Power grid: M1 and M2 rails, M9 straps, macro pins joined from M9

add_global_connection -net $pdn_power_net -pin_pattern {^VDD$} -power
add_global_connection -net $pdn_ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $pdn_power_net -ground $pdn_ground_net

# Rails reach M9 by stacks on the M6 and M7 routing tracks, which hold no
# reserved track, so no power shape lands on one. Each M9 strap is centred on
# the middle one of the three open M7 tracks, because a stack whose nearest M7
# track is reserved jogs a full pitch and pdngen leaves that jog open.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
lassign [dict get $track_pattern M7] m7_origin m7_step
set open_phase [expr {($rules_reserved_phase + 2) % $rules_reserved_every}]
set m9_pitch [expr {$pdn_m9_pitch_tracks * $m7_step / double($micron)}]
set m9_centre [expr {($m7_origin + $open_phase * $m7_step) / double($micron)}]
set m9_period [expr {$rules_reserved_every * $m7_step / double($micron)}]
while {$m9_centre < $core_margin + $pdn_m9_width} {
  set m9_centre [expr {$m9_centre + $m9_period}]
}
set m9_offset [expr {$m9_centre - $core_margin}]

define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid rails -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid rails -layer M9 -width $pdn_m9_width -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -ongrid {M6 M7} -min_width_layers {M6 M7}

# No M8 straps: M8 runs parallel to the rails, and a strap between two rails
# left its M8-M9 cuts too close to those of the rails' stacks (about 17,000
# V8 spacing markers at detailed routing). The stacks join the rails to M9
# directly, and the parent feeds the block on M9.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M9} -ongrid {M6 M7} -min_width_layers {M6 M7}

pdngen

# Where an M9 strap overhangs the end of a macro's M4 pin, pdngen clips the
# stack to the pin. In some of the clipped stacks the M5-M6 and M6-M7 cuts no
# longer overlap, and the M6 pad between them breaks the rectangle and spacing
# rules. Those stacks go; the pin keeps the stacks under the other straps.
proc box_bucket {y micron} {
  return [expr {int($y / $micron)}]
}

# Region of a shape, if it lies in one
proc region_of {box regions micron} {
  set key [box_bucket [$box yMin] $micron]
  foreach bucket [list [expr {$key - 1}] $key [expr {$key + 1}]] {
    if {![dict exists $regions $bucket]} {
      continue
    }
    foreach region [dict get $regions $bucket] {
      lassign $region x0 y0 x1 y1 index
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        return $index
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strap_width [expr {round($pdn_m9_width * $micron)}]
set reach [expr {round(0.05 * $micron)}]
set removed 0
foreach net_name [list $pdn_power_net $pdn_ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    set regions [dict create]
    set index 0
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via8_9_* [[$box getBlockVia] getName]]
          && [$box xMax] - [$box xMin] < $strap_width} {
        set region [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}] $index]
        dict lappend regions [box_bucket [$box yMin] $micron] $region
        incr index
      }
    }
    if {$index == 0} {
      continue
    }

    set cuts [dict create]
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$box getBlockVia] getName]
      if {[string match via5_6_* $name] || [string match via6_7_* $name]} {
        set index [region_of $box $regions $micron]
        if {$index ne ""} {
          dict lappend cuts $index [list [$box xMin] [$box xMax]]
        }
      }
    }
    set broken [dict create]
    dict for {index spans} $cuts {
      if {[llength $spans] == 2} {
        lassign $spans first second
        if {[lindex $first 1] <= [lindex $second 0] || [lindex $second 1] <= [lindex $first 0]} {
          dict set broken $index 1
        }
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M9}} {
        continue
      }
      set index [region_of $box $regions $micron]
      if {$index ne "" && [dict exists $broken $index]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: removed $removed shapes of clipped macro stacks"

check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net
