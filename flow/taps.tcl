# Taps in row pieces too short for the tap pattern

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $kit_tap]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered && [$box dx] >= [$tap_master getWidth]} {
    set inst [odb::dbInst_create $block $tap_master "TAP_short_row_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "taps: $added added in short rows"
