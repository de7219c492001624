# Hold ECO on the routed block: delay cells at the ends that the last route
# leaves under the routed margin, and a route of their nets alone

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route cts detail} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)

read_db $::env(RPB_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_modes
source $kit_rc
set_layer_rc -layer M8 -resistance $kit_rc_m8
set_layer_rc -layer M9 -resistance $kit_rc_m9
set_dont_use $kit_dont_use
source $flow_dir/padding.tcl
if {[info exists ::env(RPB_TOOL_HOOKS)]} {
  source $::env(RPB_TOOL_HOOKS)
}
source $flow_dir/repair.tcl

foreach {layer ohms} $detail_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $kit_dir/$detail_rc_rules

proc time_extracted {rules out name} {
  if {[info procs tool_time_extracted] ne ""} {
    tool_time_extracted $rules
  } else {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$name.spef
    read_spef $out/$name.spef
  }
  port_references
}

# Ends under the margin on the routed wires
# The route stage mends hold before its last route, with the nets that it
# changed on estimates. The leaves that it splits are among them, and their
# registers launch earlier once routed: on the first layout of release 1.4 two
# scan inputs fed from split leaves fell from the 14 ps margin to 0.2 and
# 3.6 ps. Every clock net is routed here, so only the new cells' own nets are
# estimates.
time_extracted $rules $out before
set ends [hold_ends $hold_scenes $detail_routed_hold_margin]
puts "route eco: [dict size $ends] ends under $detail_routed_hold_margin ps"
dict for {name slack} $ends {
  puts [format "route eco:   %s %.1f ps" $name $slack]
}
set eco_report [open $out/route_eco.txt w]
puts $eco_report "Ends under the routed margin of $detail_routed_hold_margin ps before the ECO: [dict size $ends]"
dict for {name slack} $ends {
  puts $eco_report [format "  %-60s %6.1f ps" $name $slack]
}

if {[dict size $ends] > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  repair_hold $detail_routed_hold_margin

  # Only new and resized cells move, into the room that the fill leaves
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental

  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts $eco_report "Cells added: $added, resized: $resized"

  filler_placement $detail_fillers
  global_connect
  check_placement
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $detail_bottom_layer \
    -top_routing_layer $detail_top_layer -verbose 1
  check_antennas
}

write_db $out/rpb_top.odb
write_def $out/rpb_top.def
write_verilog $out/rpb_top.v
write_sdc $out/rpb_top.sdc

extract_parasitics -ext_model_file $rules
write_spef $out/rpb_top.spef
if {[info procs tool_time_extracted] ne ""} {
  tool_time_extracted $rules
} else {
  read_spef $out/rpb_top.spef
}
port_references
source $flow_dir/report.tcl
set after [hold_ends $hold_scenes $detail_routed_hold_margin]
puts $eco_report "Ends under the routed margin after the ECO: [dict size $after]"
dict for {name slack} $after {
  puts $eco_report [format "  %-60s %6.1f ps" $name $slack]
}
close $eco_report
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3 -digits 1 >> $out/hold.txt
}
report_worst_slack -min -digits 1 >> $out/hold.txt
report_clock_skew -digits 1 > $out/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Router violations fail the stage
if {[info procs tool_check_routes] ne ""} {
  tool_check_routes $out/drc.rpt
}
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "detailed route: $violations violations"
if {$violations > $detail_drc_limit} {
  exit 1
}
