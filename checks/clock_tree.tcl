# Clock tree skew, insertion delay and clock-path slew on the routed layout, one corner and mode a session

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set judged_corner $::env(CHECK_SLOW_CORNER)
set skew_limit 80.0
set insertion_limit 350.0
set failures 0
set items 0

proc item {passed text} {
  global failures items corner mode
  incr items
  if {$passed} {
    puts "PASS clock $mode $corner $text"
  } else {
    puts "FAIL clock $mode $corner $text"
    incr failures
  }
}

proc finish {} {
  global failures items corner mode
  if {$failures == 0 && $items > 0} {
    puts "CLOCK $mode $corner PASS"
    exit 0
  }
  puts "CLOCK $mode $corner FAIL"
  exit 1
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    item 0 "inputs: $name $::env($name) is missing"
    finish
  }
}

# Design and parasitics
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0]]} {
  item 0 "parasitics: no annotation summary"
  finish
}
set unannotated [dict create]
foreach line [lrange $annotation 1 end] {
  if {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}

# Tree pins
# Walk from each clock port through every cell that is not a register or a
# macro, and keep the register and macro clock pins as the sinks.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set tree_pins {}
  set sinks {}
  set seen [dict create]
  set nets [list [get_nets [[$bterm getNet] getName]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      lappend tree_pins $pin
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next eq "" || $next eq "NULL"} {
          continue
        }
        lappend tree_pins $output
        if {![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend nets $next
        }
      }
    }
  }
  return [list $tree_pins $sinks]
}

# Clock-path slew limit, as the SDC sets it
set limit ""
set sdc_file [open $::env(CHECK_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_transition\M} $line] && [regexp -- {-clock_path} $line]
      && [regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
    set limit $value
  }
}
close $sdc_file

foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_property $clock sources]
  if {[llength $ports] != 1} {
    item 0 "$name: expected one source port, found [llength $ports]"
    continue
  }
  set tree [walk_tree [get_name [lindex $ports 0]]]
  lassign $tree tree_pins sinks
  if {[llength $sinks] == 0} {
    item 0 "$name: no register or macro clock pin found below [get_name $ports]"
    continue
  }

  set missing {}
  foreach pin $tree_pins {
    if {[get_property $pin direction] eq "output" && [dict exists $unannotated [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  item [expr {[llength $missing] == 0}] \
    "$name parasitics: [llength $missing] tree drivers without parasitics in [file tail $::env(CHECK_SPEF)] [lrange $missing 0 4]"

  # Latency at the sinks
  # Skew is the spread of the late rising-edge arrivals over the sinks, and the
  # insertion delay is the latest of them, both with the SDC's derates.
  set earliest ""
  set latest ""
  set unclocked {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  # In scan shift the clock gates' test enable is held at 1 by case analysis, and
  # the timer then passes no clock edge through them, so their sinks are counted only.
  if {[llength $unclocked] > 0} {
    if {$mode eq "func"} {
      item 0 "$name: [llength $unclocked] sinks without a clock arrival, such as [lindex $unclocked 0]"
    } else {
      puts "INFO clock $mode $corner $name [llength $unclocked] sinks without a clock arrival in this mode"
    }
  }
  if {$earliest ne ""} {
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set text [format "%s skew %.1f ps (%s to %s), insertion %.1f ps, %d sinks" $name $skew \
      [lindex $earliest 1] [lindex $latest 1] [lindex $latest 0] [llength $sinks]]
    if {$name eq "clk_core" && $mode eq "func" && $corner eq $judged_corner} {
      item [expr {$skew <= $skew_limit}] "$name skew [format %.1f $skew] ps (limit $skew_limit)"
      item [expr {[lindex $latest 0] <= $insertion_limit}] \
        "$name insertion [format %.1f [lindex $latest 0]] ps (limit $insertion_limit)"
    }
    puts "INFO clock $mode $corner $text"
  }

  # Slew on every pin of the tree
  set worst ""
  set over {}
  foreach pin [concat $tree_pins $sinks] {
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over "[get_full_name $pin] [format %.1f $slew] ps"
    }
  }
  set count [expr {[llength $tree_pins] + [llength $sinks]}]
  if {$limit eq ""} {
    puts [format "INFO clock %s %s %s worst clock-path slew %.1f ps at %s, %d pins, and the SDC sets no clock-path limit" \
      $mode $corner $name [lindex $worst 0] [lindex $worst 1] $count]
  } else {
    item [expr {[llength $over] == 0}] [format "%s clock-path slew: %d of %d pins over %s ps, worst %.1f ps at %s" \
      $name [llength $over] $count $limit [lindex $worst 0] [lindex $worst 1]]
    foreach line [lrange $over 0 19] {
      puts "  over $line"
    }
  }
}

finish
