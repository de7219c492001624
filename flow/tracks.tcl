# Track grid with every fourth M6 and M7 track left to the chip

source $kit_tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set track_pattern [dict create]
foreach name $rules_reserved_layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]

  # The cross direction keeps the kit's pattern; the preferred one is split in three
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set cross $xs
    set preferred $ys
  } else {
    set cross $ys
    set preferred $xs
  }
  set origin [lindex $preferred 0]
  set step [expr {[lindex $preferred 1] - $origin}]
  set count [llength $preferred]
  dict set track_pattern $name [list $origin $step]
  set cross_origin [lindex $cross 0]
  set cross_step [expr {[lindex $cross 1] - $cross_origin}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $grid addGridPatternX $cross_origin [llength $cross] $cross_step
  } else {
    $grid addGridPatternY $cross_origin [llength $cross] $cross_step
  }
  for {set phase 0} {$phase < $rules_reserved_every} {incr phase} {
    if {$phase == $rules_reserved_phase} {
      continue
    }
    set tracks [expr {($count - $phase + $rules_reserved_every - 1) / $rules_reserved_every}]
    set start [expr {$origin + $phase * $step}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      $grid addGridPatternY $start $tracks [expr {$step * $rules_reserved_every}]
    } else {
      $grid addGridPatternX $start $tracks [expr {$step * $rules_reserved_every}]
    }
  }
  puts "tracks: $name keeps phases other than $rules_reserved_phase of $rules_reserved_every, origin $origin step $step"
}
