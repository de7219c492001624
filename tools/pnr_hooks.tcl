# Options of laypnr's own for the flow's stages

# The tree builder trades skew for slack unless it is bounded. Its leaves aim
# at a slew that it takes from the libraries unless one is given, and that aim,
# not the cluster size, bounds how many registers a leaf drives (LPN-0154).
proc tool_cts_options {} {
  global cts_max_skew cts_max_slew
  return [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
}

# Stacks with minimum-width cuts and pads on the given layers. Full arrays
# put a 0.76 um pad on M3 under every M9 strap at every rail.
proc tool_pdn_connect_options {layers} {
  return [list -min_width_layers $layers]
}

# Repair that also takes the nets behind inputs held by case analysis (the
# scan_en and scan_mode trees), which plain repair_design leaves alone
proc tool_repair_design {slew_margin} {
  repair_design -case_ports -slew_margin $slew_margin
}

# Evens out the register tree once the SRAMs hang on it
proc tool_balance_clock_tree {} {
  global cts_max_skew
  repair_clock_tree -max_skew $cts_max_skew
}

# Keeps the clock trunks on their layers in detailed routing too, where the
# global route's clock layers alone left short wires on M2 to M5
proc tool_keep_clock_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Repair on extracted wires, rerouting what it changes
proc tool_repair_routed {rules} {
  global detail_routed_repair_hold_margin
  repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $detail_routed_repair_hold_margin \
    -hold_args {-hold_missed_only}
}

# The timer takes the extraction directly; read_spef here keeps only each
# net's total load, which loses the wire's slew at far pins
proc tool_time_extracted {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Router violations of the finished layout, fill included
proc tool_check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Builds a trial clock tree with the given options, measures it with the given
# command on the placement estimate, and takes the tree back, wires and all
proc tool_tree_trial {options measure} {
  begin_trial
  set failed [catch {
    clock_tree_synthesis {*}$options
    estimate_parasitics -placement
    set result [uplevel #0 $measure]
  } message]
  end_trial -undo
  if {$failed} {
    error "tree trial: $message"
  }
  return $result
}

# Hold repair of the ends under the margin alone. Without -hold_missed_only
# the repair also pads every end that meets the margin narrowly (RSZ-9495),
# for coupling and variation that the margin already covers: on trial t13
# that took 2,598 buffers on global routes and 1,463 on extracted wires.
proc tool_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Opens, dead ends and rings in the wiring, found by metal alone; returns the
# count
proc tool_check_wiring {} {
  return [check_wiring -verbose]
}
