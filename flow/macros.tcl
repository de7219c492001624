# Macro placement from the data flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set banks [dict create]
set spine [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x256"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_half\\?\[(\d+)} $name -> bank half]} {
      error "macros: no bank index in $name"
    }
    dict set banks $bank $half $inst
  } elseif {$master in $kit_macros} {
    dict lappend spine $master $inst
  }
}
if {[dict size $banks] != 8} {
  error "macros: found [dict size $banks] banks, expected 8"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# A bank is two macros whose pin edges face a common channel: half 0 is
# mirrored so that its pins, on the left edge in the kit, face right.
proc place_bank {banks bank x y} {
  global macro_bank_channel
  set left [dict get $banks $bank 0]
  set right [dict get $banks $bank 1]
  lassign [macro_size $left] width height
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  set x_right [expr {$x + $width + $macro_bank_channel}]
  place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation R0
}

lassign [macro_size [dict get $banks 0 0]] bank_macro_width bank_height
set bank_width [expr {2 * $bank_macro_width + $macro_bank_channel}]
set edge [expr {$core_margin + $macro_edge_margin}]

# Lower leg under the notch: banks 0 to 3 as a 2 x 2 block
set leg_width [expr {$die_width - $edge - $notch_x}]
set column_gap [expr {($leg_width - 2 * $bank_width) / 2.0}]
set leg_height [expr {$notch_y - $edge}]
set free [expr {$leg_height - 2 * $bank_height}]
if {$column_gap < $macro_halo || $free < 0} {
  error "macros: the lower leg ($leg_width x $leg_height um) cannot hold the 2 x 2 banks"
}
lassign $macro_lower_gaps gap_bottom gap_middle gap_top
set x_near [expr {$notch_x + $column_gap}]
set x_far [expr {$x_near + $bank_width + $column_gap}]
set y_low [expr {$edge + $free * $gap_bottom}]
set y_high [expr {$y_low + $bank_height + $free * $gap_middle}]
place_bank $banks 0 $x_near $y_high
place_bank $banks 1 $x_far $y_high
place_bank $banks 2 $x_near $y_low
place_bank $banks 3 $x_far $y_low

# Upper-left leg: banks 4 to 6 in a row along the top edge, bank 6 nearest the
# spine. Neighbouring banks stand one halo apart each, which leaves no row piece
# between their backs too narrow for a tap and the mesh.
set row_step [expr {$bank_width + 2 * $macro_halo}]
set row_right [expr {$edge + 3 * $row_step - 2 * $macro_halo}]
if {$row_right > $notch_x - $macro_upper_right_gap} {
  error "macros: the upper-left leg cannot hold three banks in a row"
}
set y_row [expr {$die_height - $edge - $bank_height}]
foreach bank {4 5 6} {
  place_bank $banks $bank [expr {$edge + ($bank - 4) * $row_step}] $y_row
}

# Elbow: bank 7, clear of the left-edge pins
place_bank $banks 7 [expr {$core_margin + $macro_elbow_left}] [expr {($notch_y - $bank_height) / 2.0}]

# Spine: segment maps, QP context and read contexts left of the notch's inner
# corner, pins facing right to the match and placement logic. Drain copies go
# to the outer column.
set columns [list {} {}]
foreach master {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
  set keyed {}
  foreach inst [dict get $spine $master] {
    lappend keyed [list [regexp {drain|free} [$inst getName]] [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  foreach inst $ordered column {0 1} {
    lset columns $column [concat [lindex $columns $column] [list $inst]]
  }
}
set column_right [expr {$notch_x - $macro_spine_offset}]
foreach column $columns {
  set height [expr {$macro_spine_gap * ([llength $column] - 1)}]
  set width 0
  foreach inst $column {
    lassign [macro_size $inst] w h
    set height [expr {$height + $h}]
    set width [expr {max($width, $w)}]
  }
  set y [expr {$notch_y + $height / 2.0}]
  foreach inst $column {
    lassign [macro_size $inst] w h
    set y [expr {$y - $h}]
    place_macro -macro_name [$inst getName] -location [list [expr {$column_right - $w}] $y] -orientation MY
    set y [expr {$y - $macro_spine_gap}]
  }
  set column_right [expr {$column_right - $width - $macro_spine_channel}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-52s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  }
}
