# Electrical repair of every net, the case-analysis trees included where the
# router can be told to take them

proc repair_all_nets {{slew_margin 0}} {
  if {[info procs tool_repair_design] ne ""} {
    tool_repair_design $slew_margin
  } else {
    repair_design -slew_margin $slew_margin
  }
}

# Hold by delay cells
# The stock hold repair strings two or three buffers on an end where one
# delay cell does. Each end under the margin at the fast corner gets the
# smallest delay cell that takes it to the aim, in front of that one pin,
# unless the end's setup slack can't pay the cell's slow-corner delay. Cells
# are given as {master fast_ps slow_ps}, fastest first. The ends of each class
# in hold_class_extras count its extra less.
proc hold_ends {scenes margin} {
  global hold_class_extras
  set worst [dict create]
  set report [file tempfile path]
  close $report
  foreach scene $scenes {
    foreach {class extra} [concat all 0 $hold_class_extras] {
      report_checks -path_delay min -scenes $scene {*}[hold_class_paths $class] -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$margin + $extra}] > $path
      set report [open $path]
      foreach line [split [read $report] "\n"] {
        if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
          set slack [expr {$slack - $extra}]
          if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
            dict set worst $pin $slack
          }
        }
      }
      close $report
    }
  }
  file delete $path
  return $worst
}

# Path options that pick out a class of hold ends
proc hold_class_paths {class} {
  switch -- $class {
    all {
      return {}
    }
    macro_inputs {
      set pins {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      return [list -to [get_pins $pins]]
    }
    fabric_to_core {
      return [list -from [all_registers -clock clk_fab -clock_pins] -to [all_registers -clock clk_core -data_pins]]
    }
    core_to_fabric {
      return [list -from [all_registers -clock clk_core -clock_pins] -to [all_registers -clock clk_fab -data_pins]]
    }
  }
  error "hold: no class of ends named $class"
}

# The delay cell that drives this pin alone, or nothing
proc hold_delay_in_front {name} {
  set block [ord::get_db_block]
  set at [string last / $name]
  set inst_name [string range $name 0 [expr {$at - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm [string range $name [expr {$at + 1}] end]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match hold_delay* [$driver getName]]} {
      return $driver
    }
  }
  return ""
}

proc insert_hold_delays {scenes margin aim cells setup_reserve} {
  set added 0
  set skipped 0
  dict for {name slack} [hold_ends $scenes $margin] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "hold delays: no single pin $name"
      incr skipped
      continue
    }
    set need [expr {$aim - $slack}]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      set setup ""
    }

    # A delay cell that an earlier stage put in front of the pin is swapped
    # for a larger one where that suffices, since two small cells cost more
    # setup than one of their joint delay.
    set previous [hold_delay_in_front $name]
    set held_fast 0
    set held_slow 0
    if {$previous ne ""} {
      set index [lsearch -index 0 $cells [[$previous getMaster] getName]]
      if {$index < 0} {
        set previous ""
      } else {
        lassign [lindex $cells $index] - held_fast held_slow
      }
    }
    set choice ""
    set swap ""
    foreach cell $cells {
      lassign $cell master fast slow
      if {$previous ne "" && $fast > $held_fast && $fast >= $need + $held_fast} {
        if {$setup eq "" || $setup + $held_slow >= $slow + $setup_reserve} {
          set swap $master
        }
        break
      }
    }
    if {$swap ne ""} {
      replace_cell [get_cells [$previous getName]] $swap
      incr added
      continue
    }
    foreach cell $cells {
      lassign $cell master fast slow
      if {$setup ne "" && $setup < $slow + $setup_reserve} {
        break
      }
      set choice $master
      if {$fast >= $need} {
        break
      }
    }
    if {$choice eq ""} {
      puts [format "hold delays: %s misses by %.1f ps, setup slack %s, left to the repair" $name $need $setup]
      incr skipped
      continue
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins $pin \
      -buffer_name hold_delay -net_name hold_delay_net
    incr added
  }
  puts "hold delays: $added cells added, $skipped ends left to the repair"
  return $added
}

# Ends under the margin get delay cells that take them to the aim, and the
# stock repair then takes any that are left to the margin
proc repair_hold {margin {aim ""}} {
  global hold_scenes hold_delay_cells hold_delay_rounds hold_setup_reserve
  if {$aim eq ""} {
    set aim $margin
  }
  for {set round 1} {$round <= $hold_delay_rounds} {incr round} {
    if {[insert_hold_delays $hold_scenes $margin $aim $hold_delay_cells $hold_setup_reserve] == 0} {
      break
    }
  }
  if {[info procs tool_repair_hold] ne ""} {
    tool_repair_hold $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
}
