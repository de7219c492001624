# Global route on M2 to M7 over the track grid with the reserved tracks out

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)

read_db $::env(RPB_IN)
source $flow_dir/libraries.tcl
read_sdc $::env(RPB_SDC)
source $kit_rc
set_layer_rc -layer M8 -resistance $kit_rc_m8
set_layer_rc -layer M9 -resistance $kit_rc_m9
set_dont_use $kit_dont_use

set_routing_layers -signal $route_signal_layers -clock $rules_clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $out/congestion_first.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/slack_first.txt

# Repair on routed parasitics, then route again from scratch. An incremental
# update of the first route only rips up around the new buffers and left more
# overflow and longer detours than a second full route.
repair_design
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
check_placement

# The router keeps the first route's congestion markers in the database and
# writes them into the next report when the next route stores none, so they
# are dropped here and the report holds the second route's alone.
set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
write_guides $out/rpb_top.guide

estimate_parasitics -global_routing
source $flow_dir/report.tcl

write_db $out/rpb_top.odb
write_def $out/rpb_top.def
write_verilog $out/rpb_top.v

# Overflow fails the stage once the database is saved for a look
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
if {$congested > 0} {
  exit 1
}
