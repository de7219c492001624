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

# Trees of every clock
set trees [dict create]
set reached [dict create]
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
  dict set trees $name $tree
  foreach pin $sinks {
    dict set reached [get_full_name $pin] 1
  }
}

# Register clock pins off every tree
# A clock pin driven only by a cell without inputs (a tie cell) belongs to a
# spare flop, which stays off the tree, and is left out.
proc tied_off {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return 0
  }
  foreach driver $drivers {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    if {$cell eq "" || [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]] > 0} {
      return 0
    }
  }
  return 1
}

set registers {}
set tied {}
foreach pin [all_registers -clock_pins] {
  if {[tied_off $pin]} {
    lappend tied [get_full_name $pin]
  } else {
    lappend registers $pin
  }
}
puts "INFO clock $mode $corner register clock pins tied off (spare flops), left out: [llength $tied]"
set outside {}
foreach pin $registers {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend outside [get_full_name $pin]
  }
}
item [expr {[llength $registers] > 0 && [llength $outside] == 0}] \
  "register clock pins: [llength $outside] of [llength $registers] reached from no clock port [lrange $outside 0 4]"

# Clock gates held open
# The case analysis on a port that holds a clock gate's test pin at 1 is
# released. For that state the kit's gate has a conditional CLK to GCLK arc
# with a falling output only, and the timer then drops the unconditional arc,
# so no rising edge would pass the gate. Logic that holds a test pin at 1
# can't be released, and fails.
proc gate_test_pins {files} {
  set found [dict create]
  foreach file $files {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    foreach match [regexp -all -indices -inline {clock_gate_test_pin\s*:\s*true} $text] {
      set at [lindex $match 0]
      set cell_at [string last "cell (" $text $at]
      set head [string range $text $cell_at [expr {$cell_at + 200}]]
      if {$cell_at < 0 || ![regexp {\Acell\s*\(\s*"?([^"\s)]+)} $head -> cell]} {
        continue
      }
      set pins [regexp -all -inline {[^_\w]pin\s*\(\s*"?(\w+)} [string range $text $cell_at $at]]
      if {[llength $pins] > 0} {
        dict set found $cell [lindex $pins end]
      }
    }
  }
  return $found
}

proc holding_port {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return $port
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

proc open_test_pins {trees test_pins} {
  set held {}
  set seen [dict create]
  dict for {name tree} $trees {
    foreach pin [lindex $tree 0] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $seen $cell_name] || ![dict exists $test_pins $master]} {
        continue
      }
      dict set seen $cell_name 1
      set test [get_pins $cell_name/[dict get $test_pins $master]]
      if {[sta::pin_sim_logic_value $test] eq "1"} {
        lappend held $test
      }
    }
  }
  return $held
}

set test_pins [gate_test_pins $::env(CHECK_LIBS)]
set released [dict create]
foreach pin [open_test_pins $trees $test_pins] {
  set port [holding_port $pin]
  if {$port ne ""} {
    dict incr released [get_name $port]
  }
}
dict for {port count} $released {
  unset_case_analysis [get_ports $port]
  puts "INFO clock $mode $corner case analysis on $port released, which held $count clock gates open"
}
set held [open_test_pins $trees $test_pins]
if {[llength $held] > 0} {
  item 0 "clock gates: [llength $held] test pins held at 1 by logic, such as [get_full_name [lindex $held 0]]"
}

dict for {name tree} $trees {
  lassign $tree tree_pins sinks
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
  item [expr {[llength $unclocked] == 0}] \
    "$name arrivals: [llength $unclocked] of [llength $sinks] sinks without a clock arrival [lrange $unclocked 0 4]"
  if {$earliest ne ""} {
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set text [format "%s skew %.1f ps (%s to %s), insertion %.1f ps, over %d of %d sinks" $name $skew \
      [lindex $earliest 1] [lindex $latest 1] [lindex $latest 0] \
      [expr {[llength $sinks] - [llength $unclocked]}] [llength $sinks]]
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
