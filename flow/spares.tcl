# Spare cells
# Clusters of spare gates sit on a regular grid over the rows, and more are
# added where a row point is still farther than the fill reach from every
# cluster (the channels between the banks and the rows along the notch).
# Every second grid point in x and y also holds spare flip-flops. Inputs are
# tied low by the cluster's own tie cell, and outputs are left open.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Row segments {xmin xmax y} in um
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [$row getOrient]]
}

proc nearest_row_point {x y} {
  global segments
  set best ""
  set best_distance 1e9
  foreach segment $segments {
    lassign $segment xmin xmax row_y orient
    set px [expr {min(max($x, $xmin), max($xmin, $xmax - 6.0))}]
    set distance [expr {hypot($px - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $row_y $orient]
    }
  }
  return [list $best_distance {*}$best]
}

# Grid points that fall on a macro or in the notch are dropped
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set lines [expr {int(ceil($core_height / $spare_pitch))}]
set x_step [expr {$core_width / $columns}]
set y_step [expr {$core_height / $lines}]
set clusters {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $x_step}]
    set y [expr {$core_y + ($line + 0.5) * $y_step}]
    lassign [nearest_row_point $x $y] distance px py orient
    if {$distance > $spare_pitch / 2.0} {
      continue
    }
    set flops [expr {$column % $spare_flop_every == 0 && $line % $spare_flop_every == 0}]
    lappend clusters [list $px $py $orient $flops]
  }
}
set grid_clusters [llength $clusters]

# Row points, one every sample_step um along every fourth row line
set samples {}
set sample_step 2.0
set sample_lines {}
set line_index 0
foreach row_y [lsort -real -unique [lmap segment $segments {lindex $segment 2}]] {
  if {$line_index % 4 == 0} {
    dict set sample_lines $row_y 1
  }
  incr line_index
}
foreach segment $segments {
  lassign $segment xmin xmax row_y
  if {![dict exists $sample_lines $row_y]} {
    continue
  }
  for {set x [expr {$xmin + 1.0}]} {$x < $xmax} {set x [expr {$x + $sample_step}]} {
    lappend samples [list $x $row_y]
  }
}

proc cluster_distances {clusters samples {flops_only 0}} {
  set distances {}
  foreach sample $samples {
    lassign $sample x y
    set best 1e9
    foreach cluster $clusters {
      if {$flops_only && ![lindex $cluster 3]} {
        continue
      }
      set best [expr {min($best, hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y))}]
    }
    lappend distances $best
  }
  return $distances
}

proc farthest {distances} {
  set worst 0
  set at -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set at $index
    }
    incr index
  }
  return [list $worst $at]
}

# Fill the gaps in gate reach
set distances [cluster_distances $clusters $samples]
while 1 {
  lassign [farthest $distances] worst at
  if {$worst <= $spare_fill_reach} {
    break
  }
  lassign [lindex $samples $at] x y
  lassign [nearest_row_point $x $y] distance px py orient
  lappend clusters [list $px $py $orient 0]
  set index 0
  foreach sample $samples {
    set new [expr {hypot($px - [lindex $sample 0], $py - [lindex $sample 1])}]
    if {$new < [lindex $distances $index]} {
      lset distances $index $new
    }
    incr index
  }
}

# Fill the gaps in flip-flop reach with the cluster nearest to the gap
set distances [cluster_distances $clusters $samples 1]
while 1 {
  lassign [farthest $distances] worst at
  if {$worst <= $spare_flop_fill_reach} {
    break
  }
  lassign [lindex $samples $at] x y
  set best 1e9
  set chosen -1
  set index 0
  foreach cluster $clusters {
    set distance [expr {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y)}]
    if {![lindex $cluster 3] && $distance < $best} {
      set best $distance
      set chosen $index
    }
    incr index
  }
  lset clusters $chosen 3 1
  set distances [cluster_distances $clusters $samples 1]
}

# Cells of each cluster, side by side from its point, in the row's orientation
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

set clusters [lsort -real -index 1 [lsort -real -index 0 $clusters]]
set number 0
set gate_cells 0
set flop_cells 0
set dont_touch_cells {}
set tie_nets {}
foreach cluster $clusters {
  lassign $cluster x y orient flops
  set prefix [format "spare_%03d" $number]
  set cells {}
  foreach {kind master count} $spare_gates {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells ${prefix}_${kind}_$k $master
    }
  }
  if {$flops} {
    for {set k 0} {$k < $spare_flops} {incr k} {
      lappend cells ${prefix}_dff_$k $spare_flop
    }
  }

  set tie [odb::dbInst_create $block [master_of $spare_tie] ${prefix}_tielo_0]
  set net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm [output_mterm [$tie getMaster]]] connect $net
  lappend tie_nets ${prefix}_tie
  lappend dont_touch_cells ${prefix}_tielo_0
  set place_x [expr {int($x * $micron)}]
  set place_y [expr {int($y * $micron)}]
  $tie setOrient $orient
  $tie setLocation $place_x $place_y
  $tie setPlacementStatus PLACED
  set place_x [expr {$place_x + [[$tie getMaster] getWidth]}]

  foreach {name master} $cells {
    set inst [odb::dbInst_create $block [master_of $master] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        $iterm connect $net
      }
    }
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
    if {$master eq $spare_flop} {
      incr flop_cells
    } else {
      incr gate_cells
      lappend dont_touch_cells $name
    }
  }
  incr number
}
global_connect

# Repair and the tree must leave them as they are. A flop under dont_touch
# stops the tree builder, so the flops are only fixed in place after
# legalization.
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets $tie_nets]
puts "spares: $number clusters ($grid_clusters on the grid), $gate_cells gates with [llength $tie_nets] tie cells, $flop_cells flip-flops"
