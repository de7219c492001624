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

# Stacks with minimum-width cuts and pads keep the tracks under the straps
# open, where the router's grid builder can be told so. Without it every M9
# strap closes about 0.76 um of M3 at each rail.
set pdn_rails_stack_options {}
set pdn_macros_stack_options {}
if {[info procs tool_pdn_connect_options] ne ""} {
  set pdn_rails_stack_options [tool_pdn_connect_options $pdn_rails_narrow_layers]
  set pdn_macros_stack_options [tool_pdn_connect_options $pdn_macros_narrow_layers]
}

define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid rails -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid rails -layer M9 -width $pdn_m9_width -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -ongrid {M6 M7} {*}$pdn_rails_stack_options

# No M8 straps: M8 runs parallel to the rails, and a strap between two rails
# left its M8-M9 cuts too close to those of the rails' stacks (about 17,000
# V8 spacing markers at detailed routing). The stacks join the rails to M9
# directly, and the parent feeds the block on M9.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M9} -ongrid {M6 M7} {*}$pdn_macros_stack_options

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

# Each stack's M7-M8 cut sits at its rail or pin, and its M6-M7 cut on the
# nearest open M6 track. pdngen's M7-M8 via has no M7 enclosure, and the M7
# that joins the two cuts can end flush with the M7-M8 cut, so that piece is
# drawn again with the deck's enclosure beyond both cuts.
set tech [ord::get_db_tech]
set m7_layer [$tech findLayer M7]
set m7_half_width [expr {[$m7_layer getWidth] / 2}]
set cut_reach [expr {$m7_half_width + round($pdn_v7_enclosure * $micron)}]
set m7_min_length [expr {int(ceil([$m7_layer getArea] / [$m7_layer getWidth]))}]
set stack_reach [expr {round(0.3 * $micron)}]
set redrawn 0
set unmatched 0
foreach net_name [list $pdn_power_net $pdn_ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    set v6_cuts {}
    set v7_cuts [dict create]
    set m7_pieces [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        switch -glob -- [$via getName] {
          via6_7_* { lappend v6_cuts [list $x $y] }
          via7_8_* { dict lappend v7_cuts $x $y }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7" && [$box getWireShapeType] eq "DRCFILL"} {
        dict lappend m7_pieces [expr {([$box xMin] + [$box xMax]) / 2}] $box
      }
    }

    set gone [dict create]
    foreach cut $v6_cuts {
      lassign $cut x6 y6

      # The stack's M7-M8 cut, in the same column
      set y7 ""
      if {[dict exists $v7_cuts $x6]} {
        foreach y [dict get $v7_cuts $x6] {
          if {abs($y - $y6) <= $stack_reach && ($y7 eq "" || abs($y - $y6) < abs($y7 - $y6))} {
            set y7 $y
          }
        }
      }
      if {$y7 eq ""} {
        incr unmatched
        continue
      }

      set bottom [expr {min($y6, $y7) - $cut_reach}]
      set top [expr {max($y6, $y7) + $cut_reach}]
      set short [expr {$m7_min_length - ($top - $bottom)}]
      if {$short > 0} {
        set bottom [expr {$bottom - ($short + 1) / 2}]
        set top [expr {$top + ($short + 1) / 2}]
      }
      if {[dict exists $m7_pieces $x6]} {
        foreach piece [dict get $m7_pieces $x6] {
          if {![dict exists $gone $piece] && [$piece yMax] >= $bottom && [$piece yMin] <= $top} {
            set bottom [expr {min($bottom, [$piece yMin])}]
            set top [expr {max($top, [$piece yMax])}]
            odb::dbSBox_destroy $piece
            dict set gone $piece 1
          }
        }
      }
      odb::dbSBox_create $swire $m7_layer [expr {$x6 - $m7_half_width}] $bottom [expr {$x6 + $m7_half_width}] $top STRIPE
      incr redrawn
    }
  }
}
puts "pdn: drew $redrawn M7 pieces of stacks, $unmatched stacks without an M7-M8 cut"
if {$unmatched > 0} {
  error "pdn: $unmatched stacks without their M7-M8 cut"
}

# pdngen's M5-M6 via has 11 nm of M6 around its cut, and with its fill each
# stack gets a 54 nm M6 pad, which is wide metal and needs 72 nm to a wire on a
# reserved track. Each stack takes the kit's VIA56 instead, whose M6 is as
# tall as a wire, and a bar along the track over both cuts, long enough for
# M6's minimum area. The stack's M5 fill already covers the old via's M5.
set m6_layer [$tech findLayer M6]
set kit_via56 [$tech findVia VIA56]
set m6_half_width [expr {[$m6_layer getWidth] / 2}]
set m6_min_length [expr {int(ceil(double([$m6_layer getArea]) / [$m6_layer getWidth]))}]

# Reach of a via's M6 along the track from its centre
proc m6_reach {via} {
  set reach 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      set reach [expr {max($reach, [$box xMax])}]
    }
  }
  return $reach
}

set v5_reach [m6_reach $kit_via56]
set swapped 0
set unmatched 0
foreach net_name [list $pdn_power_net $pdn_ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    set v5_cuts {}
    set v6_cuts [dict create]
    set m6_fills [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        switch -glob -- [$via getName] {
          via5_6_* { lappend v5_cuts [list $box $x $y] }
          via6_7_* { dict lappend v6_cuts $y [list $x [m6_reach $via]] }
        }
      } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"} {
        dict lappend m6_fills [expr {([$box yMin] + [$box yMax]) / 2}] $box
      }
    }

    foreach cut $v5_cuts {
      lassign $cut box x5 y

      # The stack's M6-M7 cut, on the same track
      set x6 ""
      if {[dict exists $v6_cuts $y]} {
        foreach v6_cut [dict get $v6_cuts $y] {
          lassign $v6_cut x reach
          if {abs($x - $x5) <= $stack_reach && ($x6 eq "" || abs($x - $x5) < abs($x6 - $x5))} {
            set x6 $x
            set v6_reach $reach
          }
        }
      }
      if {$x6 eq ""} {
        incr unmatched
        continue
      }

      set left [expr {min($x5 - $v5_reach, $x6 - $v6_reach)}]
      set right [expr {max($x5 + $v5_reach, $x6 + $v6_reach)}]
      set short [expr {$m6_min_length - ($right - $left)}]
      if {$short > 0} {
        set left [expr {$left - ($short + 1) / 2}]
        set right [expr {$right + ($short + 1) / 2}]
      }
      if {[dict exists $m6_fills $y]} {
        set kept {}
        foreach fill [dict get $m6_fills $y] {
          if {[$fill xMax] >= $left && [$fill xMin] <= $right} {
            odb::dbSBox_destroy $fill
          } else {
            lappend kept $fill
          }
        }
        dict set m6_fills $y $kept
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $kit_via56 $x5 $y STRIPE
      odb::dbSBox_create $swire $m6_layer $left [expr {$y - $m6_half_width}] $right [expr {$y + $m6_half_width}] STRIPE
      incr swapped
    }
  }
}
puts "pdn: $swapped M5-M6 vias of stacks changed to VIA56 with M6 bars, $unmatched without an M6-M7 cut"
if {$unmatched > 0} {
  error "pdn: $unmatched stacks without their M6-M7 cut"
}

check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net
