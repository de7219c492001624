# Worst setup path of every endpoint under the given slack, point by point,
# for the speed trial's path classes (flow/speed_paths.py reads it). The
# fabric domain's own paths are left out, since its clock keeps its period.

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)
set stage $::env(RPB_STAGE)
set slack_max $::env(RPB_SLACK_MAX)

read_db $::env(RPB_IN)
source $flow_dir/libraries.tcl
if {$stage eq "cts"} {
  set ::clock_tree_built 1
}
read_sdc $::env(RPB_SDC)
source $kit_rc
set_layer_rc -layer M8 -resistance $kit_rc_m8
set_layer_rc -layer M9 -resistance $kit_rc_m9
set_routing_layers -signal $route_signal_layers -clock $rules_clock_layers

# The tree stage prices its trunks on M6, where the rules put them
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M6
}

# The global route is not kept in the database, so the stage's own guides
# are read back for its wire estimate.
if {$stage eq "grt"} {
  read_guides $::env(RPB_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc place_of {pin} {
  global block micron
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
  } else {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
  }
  return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc master_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# A bound path into a gate, such as a reset gating a ready, ends on no clock
proc clock_of {end property} {
  set clock [get_property $end $property]
  if {$clock eq ""} {
    return none
  }
  return [get_full_name $clock]
}

set table [open $out w]
puts $table "# stage $stage slack_max $slack_max"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set listed 0
foreach end $ends {
  set start_clock [clock_of $end startpoint_clock]
  set end_clock [clock_of $end endpoint_clock]
  if {$start_clock eq "clk_fab" && $end_clock eq "clk_fab"} {
    continue
  }
  incr listed
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $table [format "path\t%.1f\t%s\t%s\t%s\t%s\t%s\t%s" [get_property $end slack] \
    [get_full_name $start] [get_full_name $finish] $start_clock $end_clock [place_of $start] [place_of $finish]]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    puts $table [format "point\t%.1f\t%s\t%s\t%s" [get_property $point arrival] [get_property $pin direction] \
      [master_of $pin] [get_full_name $pin]]
  }
}

# Each macro's worst read path and worst path into its inputs, failing or not
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  set read [lindex [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set write [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$read eq "" || $write eq ""} {
    error "speed paths: no timed path from or into [$inst getName]"
  }
  puts $table [format "macro\t%s\t%s\t%.1f\t%s\t%.1f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [get_property $read slack] [get_full_name [get_property $read endpoint]] \
    [get_property $write slack] [get_full_name [get_property $write startpoint]]]
}
puts $table "# end $listed paths"
close $table
