# Buffer trees of the ports held by case analysis
#
# scan_en and scan_mode are constants in both sign-off modes, so no timer of
# the flow sees a slew on their nets, and repairs have left them as long
# chains (a 190 um net of two loads, 32 levels). We build each tree here from
# the loads' locations instead. Loads are split at the median of the longer
# side until a group has at most place_case_leaf_fanout pins within
# place_case_leaf_span um, and each group gets a buffer at the load nearest its
# centre. The buffers are grouped again the same way, with place_case_fanout
# and place_case_span, until one is left. A link longer than place_case_reach
# gets repeaters along it. Every cell of the tree is held with dont_touch,
# because the later repairs removed buffers from it and left nets of up to
# 166 um on trial t1. The sizes come from the slew limit at the slow corner
# (see Scan-enable distribution in the specification).

proc case_tree_groups {points fanout span} {
  if {[llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $fanout && $width + $height <= $span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [case_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [case_tree_groups [lrange $sorted $half end] $fanout $span]]
}

# Load nearest the group's centre, so that the buffer lands among its loads
proc case_tree_centre {points} {
  set count [llength $points]
  set cx [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]]] / $count}]
  set cy [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 2}]]] / $count}]
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [lrange $best 1 2]
}

# Nearest point on a row and off every macro and blockage, searched in rings.
# A link across the notch can put a repeater 80 um or more inside it.
proc case_tree_free_point {x y} {
  global case_tree_rows case_tree_keepouts
  for {set ring 0} {$ring <= 100} {incr ring} {
    set step [expr {$ring * 2.0}]
    set candidates [list [list $x $y]]
    if {$ring > 0} {
      set candidates [list [list [expr {$x - $step}] $y] [list [expr {$x + $step}] $y] \
        [list $x [expr {$y - $step}]] [list $x [expr {$y + $step}]]]
    }
    foreach candidate $candidates {
      lassign $candidate px py
      set on_row 0
      foreach row $case_tree_rows {
        lassign $row x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set on_row 1
          break
        }
      }
      if {!$on_row} {
        continue
      }
      set blocked 0
      foreach box $case_tree_keepouts {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        return $candidate
      }
    }
  }
  error "case tree: no free site near $x $y"
}

# Repeaters on a load pin, stepping from the load towards its driver. A step
# whose free site lies no nearer the driver, as where a link crosses the
# notch, goes along x or y alone instead, whichever gets nearer.
proc case_tree_reach {pin x y driver_x driver_y} {
  global place_case_reach place_case_buffer
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set added 0
  while {$distance > $place_case_reach} {
    set fraction [expr {double($place_case_reach) / $distance}]
    set dx [expr {$driver_x - $x}]
    set dy [expr {$driver_y - $y}]
    set steps [list [list [expr {$x + $dx * $fraction}] [expr {$y + $dy * $fraction}]]]
    set sign_x [expr {$dx < 0 ? -1 : 1}]
    set sign_y [expr {$dy < 0 ? -1 : 1}]
    lappend steps [list [expr {$x + $sign_x * min(abs($dx), $place_case_reach)}] $y]
    lappend steps [list $x [expr {$y + $sign_y * min(abs($dy), $place_case_reach)}]]
    set best ""
    set best_left $distance
    foreach step $steps {
      lassign [case_tree_free_point {*}$step] fx fy
      set left [expr {abs($driver_x - $fx) + abs($driver_y - $fy)}]
      if {$left < $best_left - 1.0} {
        set best [list $fx $fy]
        set best_left $left
      }
      if {$best ne "" && $step eq [lindex $steps 0]} {
        break
      }
    }
    if {$best eq ""} {
      error "case tree: no step nearer the driver at $driver_x $driver_y from $x $y"
    }
    lassign $best x y
    set buffer [insert_buffer -buffer_cell $place_case_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name case_tree_repeater -net_name case_tree_repeater]
    lappend ::case_tree_cells $buffer
    set pin [get_pins -of_objects $buffer -filter "direction==input"]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    incr added
  }
  return [list $pin $x $y $added]
}

# Loads behind the buffers and inverters on a net, each with the parity of
# the inverters on its way, and every cell and net between them destroyed.
# The loads all go back on the net.
proc case_tree_strip {net} {
  set leaves {}
  set cells {}
  set nets {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
            lappend nets [$output getNet]
          }
        }
        lappend cells $inst
      } else {
        lappend leaves [list $iterm $parity]
      }
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach old_net $nets {
    odb::dbNet_destroy $old_net
  }
  return [list $leaves [llength $cells]]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set case_tree_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend case_tree_rows [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
set case_tree_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend case_tree_keepouts [list [expr {[$box xMin] / double($micron) - $macro_halo}] \
      [expr {[$box yMin] / double($micron) - $macro_halo}] [expr {[$box xMax] / double($micron) + $macro_halo}] \
      [expr {[$box yMax] / double($micron) + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend case_tree_keepouts [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Tree on a net, from its loads, ending at the driver's location
proc case_tree_build {net root_x root_y} {
  global place_case_leaf_fanout place_case_leaf_span place_case_fanout place_case_span place_case_buffer micron
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # global placement leaves a few cells in the notch or a macro's halo
    # until legalization, so each load counts from its nearest free site
    lassign [$iterm getAvgXY] found x y
    lappend points [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      {*}[case_tree_free_point [expr {$x / double($micron)}] [expr {$y / double($micron)}]]]
  }
  set loads [llength $points]
  set level 0
  set buffers 0
  set repeaters 0
  set fanout $place_case_leaf_fanout
  set span $place_case_leaf_span
  while {[llength $points] > 1 || $level == 0} {
    set next {}
    foreach group [case_tree_groups $points $fanout $span] {
      if {[llength $group] == 1 && $level > 0} {
        lappend next [lindex $group 0]
        continue
      }
      lassign [case_tree_centre $group] x y
      set pins {}
      foreach point $group {
        lassign [case_tree_reach {*}$point $x $y] pin - - added
        lappend pins $pin
        incr repeaters $added
      }
      set buffer [insert_buffer -buffer_cell $place_case_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name case_tree_buffer -net_name case_tree_buffer]
      lappend ::case_tree_cells $buffer
      lappend next [list [get_pins -of_objects $buffer -filter "direction==input"] $x $y]
      incr buffers
    }

    # Above the leaves the span grows wherever fewer than half the points
    # found a partner, and repeaters carry the longer links.
    if {$level == 0} {
      set fanout $place_case_fanout
      set span $place_case_span
    } elseif {2 * [llength $next] > [llength $points]} {
      set span [expr {$span * 2}]
    }
    set points $next
    incr level
  }
  lassign [case_tree_reach {*}[lindex $points 0] $root_x $root_y] - - - added
  incr repeaters $added
  return "$loads loads, $level levels, $buffers buffers, $repeaters repeaters"
}

set case_tree_cells {}
foreach port $place_case_ports {
  set port_buffer NULL
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match ${port}_port* [[$iterm getInst] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || [llength [$port_net getITerms]] != 1} {
    error "case tree: $port does not drive its port buffer alone"
  }
  set output [$port_buffer findITerm Y]
  set net [$output getNet]
  lassign [$output getAvgXY] found x y
  set root_x [expr {$x / double($micron)}]
  set root_y [expr {$y / double($micron)}]

  # Placement's own repair has already buffered the port, so its tree is
  # taken out first. Loads that took the port inverted, through logic's own
  # inverter or the repair's, go behind one inverter at the root.
  lassign [case_tree_strip $net] leaves stripped
  set inverted [lmap leaf $leaves {expr {[lindex $leaf 1] ? [lindex $leaf 0] : [continue]}}]
  puts "case tree: $port, $stripped cells of the placement's tree removed, [llength $inverted] loads inverted"
  if {[llength $inverted] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $place_case_inverter] ${port}_case_inverter]
    set inverted_net [odb::dbNet_create $block ${port}_inverted]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted {
      $iterm disconnect
      $iterm connect $inverted_net
    }
    $inverter setLocation [expr {round($root_x * $micron)}] [expr {round($root_y * $micron)}]
    $inverter setPlacementStatus PLACED
    global_connect
    puts "case tree: $port inverted, [case_tree_build $inverted_net $root_x $root_y]"
  }
  puts "case tree: $port, [case_tree_build $net $root_x $root_y]"
}

# Held only once every tree stands, since a buffer cannot go in front of a
# held cell
set_dont_touch $case_tree_cells
