# Soft placement blockages at the mouths of narrow gaps between macros
#
# Where two macros face each other across a gap too narrow for rows (the 4.1 um
# between the lower leg's bank rows, the 3 um between the spine's macros, the
# 4 um between the upper-left banks' backs), every route that uses the gap
# enters it at its two open ends, and global placement packed cells right up
# to them. A soft blockage keeps the global placer's cells out of a box at
# each open end, one mouth reach deep and as wide as the gap plus one reach on
# either side; repair and tree buffers may still be legalized there.
#
# On trial t3 (runs/closure_trials.rst) this cleared the congested gcells at
# the upper left corner of the QP context's upper macro before the tree, but
# not those at the lower end of bank 0's pin channel: with the cells kept out
# of the crossing, the channel's cells packed in below it, and the overflow
# moved down the channel to the blockage's edge. The floorplan has since
# widened the lower leg's middle gap to 8.24 um and the spine's gaps to 6 um,
# past the limit, which cleared both places (trials t4, t6 and t9); the two
# upper-left gaps of 4 um keep their blockages.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]

set mouth_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend mouth_macros [list [$inst getName] [expr {[$box xMin] / double($micron)}] \
      [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
      [expr {[$box yMax] / double($micron)}]]
  }
}

set die_left [expr {[$die_box xMin] / double($micron)}]
set die_bottom [expr {[$die_box yMin] / double($micron)}]
set die_right [expr {[$die_box xMax] / double($micron)}]
set die_top [expr {[$die_box yMax] / double($micron)}]

# Boxes clipped to the die; a box with no area is dropped
proc mouth_blockage {x1 y1 x2 y2 why} {
  global die_left die_bottom die_right die_top macro_mouth_reach
  set x1 [expr {max($x1, $die_left)}]
  set y1 [expr {max($y1, $die_bottom)}]
  set x2 [expr {min($x2, $die_right)}]
  set y2 [expr {min($y2, $die_top)}]
  if {$x2 - $x1 < 0.5 * $macro_mouth_reach || $y2 - $y1 < 0.5 * $macro_mouth_reach} {
    return 0
  }
  set blockage [create_blockage -region [list $x1 $y1 $x2 $y2] -soft]
  puts [format "mouth: %-40s %8.3f %8.3f %8.3f %8.3f" $why $x1 $y1 $x2 $y2]
  return 1
}

set mouth_count 0
set reach $macro_mouth_reach
foreach a $mouth_macros {
  lassign $a a_name a_x1 a_y1 a_x2 a_y2
  foreach b $mouth_macros {
    lassign $b b_name b_x1 b_y1 b_x2 b_y2
    if {$a_name eq $b_name} {
      continue
    }
    # b above a, across a narrow horizontal gap
    set gap [expr {$b_y1 - $a_y2}]
    set left [expr {max($a_x1, $b_x1)}]
    set right [expr {min($a_x2, $b_x2)}]
    if {$gap > 0 && $gap < $macro_mouth_gap && $right > $left} {
      set y1 [expr {$a_y2 - $reach}]
      set y2 [expr {$b_y1 + $reach}]
      incr mouth_count [mouth_blockage [expr {$left - $reach}] $y1 $left $y2 "$a_name left end"]
      incr mouth_count [mouth_blockage $right $y1 [expr {$right + $reach}] $y2 "$a_name right end"]
    }
    # b right of a, across a narrow vertical gap
    set gap [expr {$b_x1 - $a_x2}]
    set bottom [expr {max($a_y1, $b_y1)}]
    set top [expr {min($a_y2, $b_y2)}]
    if {$gap > 0 && $gap < $macro_mouth_gap && $top > $bottom} {
      set x1 [expr {$a_x2 - $reach}]
      set x2 [expr {$b_x1 + $reach}]
      incr mouth_count [mouth_blockage $x1 [expr {$bottom - $reach}] $x2 $bottom "$a_name lower end"]
      incr mouth_count [mouth_blockage $x1 $top $x2 [expr {$top + $reach}] "$a_name upper end"]
    }
  }
}
puts "mouth: $mouth_count soft blockages"
