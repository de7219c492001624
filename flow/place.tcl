# Placement: timing-driven global placement, scan stitch, repair, legalization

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
set_routing_layers -signal $route_signal_layers -clock $rules_clock_layers
set_dont_use $kit_dont_use
source $flow_dir/padding.tcl
if {[info exists ::env(RPB_TOOL_HOOKS)]} {
  source $::env(RPB_TOOL_HOOKS)
}
source $flow_dir/repair.tcl

# Routability-driven placement runs its own global routes, so it gets the
# global-route stage's layer adjustments.
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
write_db $out/global.odb

# Reset synchronizers at their pins
# A reset's path into its synchronizer is bounded at 1 ns from the pin, and
# global placement leaves both stages by the logic that they reset. On release
# 1.5's first layout the first stage of rst_core_n's sat 146 um in, behind four
# repeaters and a hold delay cell, and set the worst setup at SS in sign-off
# (+32.3 ps). Both stages go to the pin's row, a few microns in, and the
# detailed placement below makes them legal.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach {port stages} $place_reset_synchronizers {
  set box [[$block findBTerm $port] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inward [expr {round($place_synchronizer_inset * $micron)}]
  if {$x <= [$die xMin]} {
    set x [expr {$x + $inward}]
  } elseif {$x >= [$die xMax]} {
    set x [expr {$x - $inward}]
  } elseif {$y <= [$die yMin]} {
    set y [expr {$y + $inward}]
  } else {
    set y [expr {$y - $inward}]
  }
  foreach stage $stages {
    set cells [get_cells $stage]
    if {[llength $cells] != 1} {
      error "place: synchronizer stage $stage matches [llength $cells] cells"
    }
    [$block findInst [get_full_name $cells]] setLocation $x $y
  }
}

source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

# Port buffers
# buffer_ports leaves out the inputs that case analysis holds (scan_en and
# scan_mode in this mode), so each of those gets its buffer by insert_buffer.
buffer_ports -buffer_cell $place_port_buffer
set block [ord::get_db_block]
foreach port [get_ports -quiet $place_case_ports] {
  set bterm [$block findBTerm [get_name $port]]
  set box [$bterm getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  insert_buffer -buffer_cell $place_port_buffer -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name [get_name $port]_port -net_name [get_name $port]_port
}

source $flow_dir/case_tree.tcl

estimate_parasitics -placement
repair_all_nets
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# Spares keep their legal places from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
source $flow_dir/report.tcl
source $flow_dir/ir.tcl

write_db $out/rpb_top.odb
write_def $out/rpb_top.def
write_verilog $out/rpb_top.v
write_sdc $out/rpb_top.sdc

# Gates: supplies, macros and endpoints
check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net

set block [ord::get_db_block]
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "place: macro [$inst getName] leaves the die"
  }
  foreach other $macro_boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "place: macro [$inst getName] overlaps another"
    }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
if {[file size $out/unconstrained.txt] > 0} {
  set report [open $out/unconstrained.txt]
  puts [read $report]
  close $report
  error "place: unconstrained endpoints"
}
