# Routing: global route and repair with the built tree, detailed route on M1 to M7, fill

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

# Options and steps that only the router in use takes
if {[info exists ::env(RPB_TOOL_HOOKS)]} {
  source $::env(RPB_TOOL_HOOKS)
}
source $flow_dir/repair.tcl

# Clock nets from the root down to the last buffer level: every clock net
# that feeds a buffer, inverter or clock gate, found from the clock ports
proc clock_trunks {ports} {
  set block [ord::get_db_block]
  set trunks {}
  set seen [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq ""} {
        continue
      }
      if {[get_property $cell is_clock_gate]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
      } elseif {[get_property $cell is_sequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set feeds_tree 1
          set next [$output getNet]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
    if {$feeds_tree} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Global route; clock nets above the leaves keep to M6 and M7
set_routing_layers -signal $route_signal_layers -clock $rules_clock_layers
set trunks [clock_trunks {clk_core clk_fab}]
puts "route: [llength $trunks] clock trunk nets"
if {[info procs tool_keep_clock_layers] ne ""} {
  tool_keep_clock_layers $trunks $rules_clock_layers
}
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $out/congestion_first.rpt
estimate_parasitics -global_routing
port_references

# Repair on global routes, then route again
repair_all_nets
repair_hold $detail_hold_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $detail_hold_margin
detailed_placement
check_placement
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
write_guides $out/rpb_top.guide
estimate_parasitics -global_routing
source $flow_dir/report.tcl
file rename -force $out/timing.txt $out/timing_grt.txt

# The router writes the report only where some gcell is congested, and the
# stage's folder starts empty, so a missing report means none was
set congested 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr congested
    }
  }
  close $report
}
puts "global route: $congested congested gcells"

# Antennas: the kit's LEF has no antenna rules, so this only confirms it
repair_antennas

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $detail_bottom_layer \
  -top_routing_layer $detail_top_layer -verbose 1
check_antennas

# Via resistance of each cut layer, which the technology LEF leaves out. The
# kit's RC settings and sign-off's extraction give the same figures.
foreach {layer ohms} $detail_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $kit_dir/$detail_rc_rules

if {[info procs tool_time_extracted] ne ""} {
  tool_time_extracted $rules
} else {
  extract_parasitics -ext_model_file $rules
  write_spef $out/routed.spef
  read_spef $out/routed.spef
}
port_references

# Early SRAM clock pins
# The chains are aimed before routing, and once routed the macros' arrivals
# spread over about 60 ps, some well ahead of the registers. A macro whose
# clock pin is more than detail_macro_window ahead of the latest register
# gets delay buffers in front of it, one at a time, as long as the timer on
# the extracted wires finds it early. The new nets have no wire yet, so each
# buffer goes at the pin, and legalization puts it by the macro's halo.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set registers {}
set macro_pins {}
foreach pin [all_registers -clock_pins -clock $detail_macro_clock] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend registers $pin
  }
}
set latest [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin arrival_max_rise}]]
puts "route: latest register clock arrival $latest ps"
foreach pin $macro_pins {
  set arrival [get_property $pin arrival_max_rise]
  set added 0
  while {$latest - $arrival > $detail_macro_window && $added < $detail_macro_max_buffers} {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    insert_buffer -buffer_cell $detail_macro_delay_cell -load_pins $pin -location $location \
      -buffer_name macro_clock_delay -net_name macro_clock_delay
    set arrival [get_property $pin arrival_max_rise]
    incr added
  }
  if {$added > 0} {
    puts "route: [get_full_name $pin] at $arrival ps after $added delay buffers"
  }
}
detailed_placement

# A net between two delay buffers is a trunk net too
set trunks [clock_trunks {clk_core clk_fab}]
puts "route: [llength $trunks] clock trunk nets after the delay buffers"
if {[info procs tool_keep_clock_layers] ne ""} {
  tool_keep_clock_layers $trunks $rules_clock_layers
}

# Repair on extracted parasitics. The repairs on global routes leave slew
# misses on long nets and a few hold ends that only the extracted wires show.
if {[info procs tool_repair_routed] ne ""} {
  tool_repair_routed $rules
}

# Electrical repair on the extracted wires, with a margin for the difference
# between this timer and sign-off's at far pins. The router takes up the new
# buffers with the fill below.
if {[info procs tool_time_extracted] ne ""} {
  tool_time_extracted $rules
} else {
  extract_parasitics -ext_model_file $rules
  write_spef $out/repaired.spef
  read_spef $out/repaired.spef
}
# The nets that the repair makes, splits or moves get new global routes
# before the router takes them up: on trial t8 the repair put a buffer on an
# SRAM write-data net far from that net's old guides, and the router left the
# buffer's input open.
global_route -start_incremental

# Register clock-pin slew
# Sign-off holds every register clock pin to 60 ps at the typical corner. The
# tree builder clusters the registers under a gate by its estimate, and can
# leave a few far from the rest: on the layout of commit df39fab one leaf's
# BUFx12f drove 54 registers in a column beside it and 4 more 44 um away, whose
# wire took them to 64.8 ps at TT. Moving the driver to the middle of its
# registers (trial t10) left that wire as it was, since the legalizer put the
# driver back by the column. A leaf whose slowest register clock pin is over
# detail_leaf_slew at SS on the extracted wires gives the registers more than
# detail_leaf_reach from its driver to a new buffer of the same size, in the
# middle of them and fed from the leaf driver's own input, and its driver goes
# one size up in detail_leaf_sizes.
set leaf_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "route: no slew at [get_full_name $pin]"
  }
  if {$slew <= $detail_leaf_slew} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "route: no driver on [$net getName]"
  }
  set name [$driver getName]
  if {![dict exists $leaf_drivers $name] || $slew > [lindex [dict get $leaf_drivers $name] 1]} {
    dict set leaf_drivers $name [list $net $slew]
  }
}
set split_index 0
dict for {name entry} $leaf_drivers {
  lassign $entry net slew
  set driver [$block findInst $name]
  set master [$driver getMaster]
  set index [lsearch -exact $detail_leaf_sizes [$master getName]]
  if {$index < 0} {
    puts [format "route: leaf %s at %.1f ps has a driver of %s, left as it is" [$net getName] $slew [$master getName]]
    continue
  }
  lassign [[$driver findITerm Y] getAvgXY] found dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($micron) > $detail_leaf_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    set xs [lmap iterm $far {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $far {lindex [$iterm getAvgXY] 2}]
    set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set split [odb::dbInst_create $block $master "clkbuf_leaf_split_$split_index"]
    $split setLocation [expr {int($mx)}] [expr {int($my)}]
    $split setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block "clknet_leaf_split_$split_index"]
    $split_net setSigType CLOCK
    [$split findITerm A] connect [[$driver findITerm A] getNet]
    [$split findITerm Y] connect $split_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split_net
    }
    puts [format "route: leaf %s: %d registers more than %g um from its driver moved to %s" \
      [$net getName] [llength $far] $detail_leaf_reach [$split getName]]
    incr split_index
  }
  set size [$master getName]
  if {$index < [llength $detail_leaf_sizes] - 1} {
    set size [lindex $detail_leaf_sizes [expr {$index + 1}]]
    replace_cell [get_cells $name] $size
  }
  puts [format "route: leaf %s at %.1f ps: driver %s now %s" [$net getName] $slew $name $size]
}
puts "route: [dict size $leaf_drivers] leaves over $detail_leaf_slew ps at SS, $split_index split"

repair_all_nets $detail_slew_margin

# Hold on the extracted wires. The routed repair above mends only the ends
# that miss, and those under the margin get delay cells here, with the changed
# nets on estimates and the rest on the extracted wires. The treated leaves'
# registers launch earlier too: on trial t11 a stray register's path into the
# next stage read +0.9 ps of hold at FF in sign-off.
repair_hold $detail_routed_hold_margin

detailed_placement
check_placement
global_route -end_incremental

# Fill goes in once the repairs are done, and the router then clears the
# decaps' M1 of any wire that it meets.
filler_placement $detail_fillers
global_connect
check_placement
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $detail_bottom_layer \
  -top_routing_layer $detail_top_layer -verbose 1
check_antennas

write_db $out/rpb_top.odb
write_def $out/rpb_top.def
write_verilog $out/rpb_top.v
write_sdc $out/rpb_top.sdc

# Timing on extracted parasitics, after the database is saved. The timer must
# read the extraction itself, or it keeps the estimates of the global routes.
extract_parasitics -ext_model_file $rules
write_spef $out/rpb_top.spef
if {[info procs tool_time_extracted] ne ""} {
  tool_time_extracted $rules
} else {
  read_spef $out/rpb_top.spef
}
port_references
source $flow_dir/report.tcl
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3 -digits 1 >> $out/hold.txt
}
report_worst_slack -min -digits 1 >> $out/hold.txt
report_clock_skew -digits 1 > $out/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_check_types -max_slew -scenes case_free_slow > $out/case_trees.txt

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
