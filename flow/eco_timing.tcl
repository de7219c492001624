# Timing of the ECO's sessions, set up as the routed stage times its result

source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_modes
source $kit_rc
set_layer_rc -layer M8 -resistance $kit_rc_m8
set_layer_rc -layer M9 -resistance $kit_rc_m9

# Options and steps that only the router in use takes
if {[info exists ::env(RPB_TOOL_HOOKS)]} {
  source $::env(RPB_TOOL_HOOKS)
}

foreach {layer ohms} $detail_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $kit_dir/$detail_rc_rules

# Extracted timing, and the SPEF of the plain extraction if a file is given.
# The port delays count from a register that port_references picks on the
# wires of the moment, as at the end of the routed stage. Without it they keep
# the pick made when the SDC was read, which put the reset input 8 ps later.
proc time_extracted {{spef ""}} {
  global rules
  extract_parasitics -ext_model_file $rules
  if {$spef ne ""} {
    write_spef $spef
  }
  if {[info procs tool_time_extracted] ne ""} {
    tool_time_extracted $rules
  } else {
    if {$spef eq ""} {
      set spef $::out/extracted.spef
      write_spef $spef
    }
    read_spef $spef
  }
  port_references
}

# The timer reads brackets in a name as a pattern, as in a bus bit's flop
proc timer_pin {pin} {
  return [get_pins [string map {[ \\[ ] \\]} $pin]]
}

# Worst setup slack at the slow corner and hold slack at the fast one of the
# paths through a pin, in ps
proc pin_slacks {pin} {
  set figures {}
  foreach {scene delay} {slow max fast min} {
    set path [lindex [find_timing_paths -through [timer_pin $pin] -path_delay $delay -scenes $scene] 0]
    if {$path eq ""} {
      lappend figures untimed
    } else {
      lappend figures [format %.1f [get_property $path slack]]
    }
  }
  return $figures
}

# Worst setup and hold of the block in ps: functional mode at the slow and
# fast corners, then over every scene as the routed stage's timing.txt and
# hold.txt give them
proc block_slacks {} {
  return [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -max] [worst_slack -min]]
}
