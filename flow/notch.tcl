# Notch: hard placement and routing blockage, no rows

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set notch_box [list $notch_x $notch_y $die_width $die_height]

create_blockage -region $notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $notch_box -layer [$layer getName]
  }
}

# Rows stop one core margin short of the notch, like at the die edges, so that
# the rails and their stacks keep clear of the pins on the notch's edges.
set notch_left [expr {round(($notch_x - $core_margin) * $micron)}]
set notch_bottom [expr {round(($notch_y - $core_margin) * $micron)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_bottom || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($notch_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
}
