# Routing: global route and repair with the built tree, detailed route on M1 to M7, fill

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route cts detail} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)

read_db $::env(RPB_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(RPB_SDC)
set_propagated_clock [all_clocks]
source $kit_rc
set_layer_rc -layer M8 -resistance $kit_rc_m8
set_layer_rc -layer M9 -resistance $kit_rc_m9
set_dont_use $kit_dont_use
source $flow_dir/padding.tcl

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

# Repair on routed parasitics, then route again
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $detail_hold_margin
detailed_placement
check_placement
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
write_guides $out/rpb_top.guide
estimate_parasitics -global_routing
source $flow_dir/report.tcl
file rename -force $out/timing.txt $out/timing_grt.txt

set congested 0
set report [open $out/congestion.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr congested
  }
}
close $report
puts "global route: $congested congested gcells"

# Antennas: the kit's LEF has no antenna rules, so this only confirms it
repair_antennas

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

# Timing on extracted parasitics, after the database is saved
extract_parasitics -ext_model_file $kit_dir/$detail_rc_rules
write_spef $out/rpb_top.spef
source $flow_dir/report.tcl
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 3 -digits 1 >> $out/hold.txt
}
report_clock_skew -digits 1 > $out/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Router violations fail the stage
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
