# Clock tree for clk_core and clk_fab, with the SRAMs on the register tree

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route cts detail} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)

read_db $::env(RPB_IN)
source $flow_dir/corners.tcl
read_modes func
source $kit_rc
set_layer_rc -layer M8 -resistance $kit_rc_m8
set_layer_rc -layer M9 -resistance $kit_rc_m9
set_routing_layers -signal $route_signal_layers -clock $rules_clock_layers
set_dont_use $kit_dont_use
source $flow_dir/padding.tcl

# Options that only the router in use takes
if {[info exists ::env(RPB_TOOL_HOOKS)]} {
  source $::env(RPB_TOOL_HOOKS)
}
source $flow_dir/repair.tcl
set cts_tool_options {}
if {[info procs tool_cts_options] ne ""} {
  set cts_tool_options [tool_cts_options]
}

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins off the tree
# The tree builder would put the 22 macros on a tree of their own and clock
# them well ahead of the registers, which costs hundreds of hold buffers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $cts_macro_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend macro_pins [list $pin [$net getName]]
  $pin disconnect
}

# Trunk wires are priced on M6 and M7, where the rules put them
set_wire_rc -clock -layer M6

# The tree from each of the candidate settings in turn, where the router can
# take a tree back; the one whose registers are clocked earliest is built.
# Lateness is the latest rising arrival at a register clock pin of clk_core
# at SS, or the registers' mean arrival plus the SRAMs' lag, whichever is
# later, since the SRAM chains aim at that.
proc tree_lateness {} {
  global cts_macro_lag
  set latest 0.0
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "cts: no clock arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "cts: no register clock pin on clk_core"
  }
  set mean [expr {$total / $count}]
  return [list [expr {max($latest, $mean + $cts_macro_lag)}] $latest $mean]
}

set tree_base [dict merge [dict create -root_buf $cts_root_buffer -buf_list $cts_buffers] $cts_tool_options]
set tree_chosen [lindex $cts_tree_trials 0]
if {[info procs tool_tree_trial] ne "" && [llength $cts_tree_trials] > 2} {
  set trials [open $out/tree_trials.txt w]
  puts $trials "# Candidate trees at SS on the placement estimate, written by flow/cts.tcl (ps)"
  puts $trials [format "%-14s %9s %9s %9s  %s" trial lateness latest mean options]
  set best ""
  foreach {name options} $cts_tree_trials {
    set lateness [tool_tree_trial [dict merge $tree_base $options] tree_lateness]
    lassign $lateness score latest mean
    puts $trials [format "%-14s %9.1f %9.1f %9.1f  %s" $name $score $latest $mean $options]
    puts [format "cts: tree %s: lateness %.1f ps (latest %.1f, mean %.1f)" $name $score $latest $mean]
    if {$best eq "" || $score < [lindex $best 1]} {
      set best [list $name $score]
    }
  }
  set tree_chosen [lindex $best 0]
  puts $trials "chosen $tree_chosen"
  close $trials
}
puts "cts: building tree $tree_chosen"
clock_tree_synthesis {*}[dict merge $tree_base [dict get $cts_tree_trials $tree_chosen]]

# Register leaves of a tree: nets reached from the root through tree
# buffers alone, gated branches left out, that drive register clock pins
proc tree_leaves {root_name buffers} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set register_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $buffers} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
        incr register_sinks
      }
    }
    if {$register_sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_at {iterm} {
  set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# Buffer chain from a tree net to a macro clock pin, one buffer every
# spacing um along the path from the tree net's driver (tx, ty) to the pin
proc build_chain {pin tree_net tx ty spacing master prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set length [expr {abs($x - $tx) + abs($y - $ty)}]
  set count [expr {max(1, int(ceil($length / ($spacing * $micron))))}]
  set chain {}
  set input $tree_net
  for {set stage 0} {$stage < $count} {incr stage} {
    set along [expr {$length * $stage / double($count)}]
    set run_x [expr {abs($x - $tx)}]
    if {$along <= $run_x} {
      set bx [expr {$tx + ($x >= $tx ? 1 : -1) * $along}]
      set by $ty
    } else {
      set bx $x
      set by [expr {$ty + ($y >= $ty ? 1 : -1) * ($along - $run_x)}]
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_$stage"]
    $buffer setLocation [expr {int($bx)}] [expr {int($by)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_${stage}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lappend chain $buffer $net
    set input $net
  }
  $pin connect $input
  return $chain
}

proc remove_chain {pin chain} {
  $pin disconnect
  foreach {buffer net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# SRAMs onto the register tree
# Each macro hangs on a chain of buffers from a tree net: the parent net of
# the leaf driver nearest the macro, or one of its ancestors, whichever brings
# the macro's arrival nearest the mean arrival at the registers. The upper-left
# banks have few registers near them, so theirs start higher up the tree.
set tree_buffers [concat $cts_buffers $cts_root_buffer]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaves_by_root [dict create]
set target_by_root [dict create]
foreach entry $macro_pins {
  lassign $entry pin root
  if {[dict exists $leaves_by_root $root]} {
    continue
  }
  set leaves [tree_leaves $root $tree_buffers]
  set total 0.0
  set count 0
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set arrival [arrival_at $iterm]
        if {$arrival ne ""} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "cts: no clocked register under $root"
  }
  dict set leaves_by_root $root $leaves
  dict set target_by_root $root [expr {$total / $count}]
  puts [format "cts: %s registers arrive at %.1f ps on average, %d pins" $root [expr {$total / $count}] $count]
}

set buffer_master [$db findMaster $cts_macro_buffer]
set tap_master [$db findMaster $cts_macro_tap_buffer]
set micron [$block getDbUnitsPerMicron]

# Chains that start on one tree net share a tap buffer there. On closing run
# closure_e up to seven chains hung on one trunk net, and their inputs made
# the latest register 8.4 ps later on the placement estimate.
set macro_taps [dict create]
proc hang_chain {pin tree_net tx ty spacing master prefix} {
  global macro_taps tap_master
  set block [ord::get_db_block]
  if {[dict exists $macro_taps [$tree_net getName]]} {
    set tap_net [dict get $macro_taps [$tree_net getName]]
    return [build_chain $pin $tap_net $tx $ty $spacing $master $prefix]
  }
  set tap [odb::dbInst_create $block $tap_master "${prefix}_tap"]
  $tap setLocation [expr {int($tx)}] [expr {int($ty)}]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${prefix}_tap_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $tree_net
  [$tap findITerm Y] connect $tap_net
  return [concat [list $tap $tap_net] [build_chain $pin $tap_net $tx $ty $spacing $master $prefix]]
}

proc hang_macro {pin root index pass} {
  global target_by_root leaves_by_root tree_buffers buffer_master micron db macro_taps
  global cts_macro_lag cts_macro_levels cts_macro_spacing cts_macro_max_slew cts_macro_chain_buffers cts_macro_spacings
  set block [ord::get_db_block]
  set target [expr {[dict get $target_by_root $root] + $cts_macro_lag}]
  lassign [$pin getAvgXY] found x y
  set best_distance -1
  foreach leaf [dict get $leaves_by_root $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set nearest $driver
    }
  }
  if {$best_distance < 0} {
    error "cts: no buffered register leaf under $root"
  }

  set driver $nearest
  set best ""
  for {set level 1} {$level <= $cts_macro_levels} {incr level} {
    set tree_net [[[$driver getInst] findITerm A] getNet]
    set tree_driver [driver_of $tree_net]
    if {$tree_driver eq "NULL"} {
      break
    }
    lassign [$tree_driver getAvgXY] found tx ty
    set chain [hang_chain $pin $tree_net $tx $ty $cts_macro_spacing $buffer_master "clkmacro_${index}_try"]
    estimate_parasitics -placement
    set arrival [arrival_at $pin]
    set slew [get_property [get_pins [pin_name $pin]] slew_max]
    remove_chain $pin $chain
    if {$arrival ne "" && ($best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target))} {
      set best [list $arrival $tree_net $tx $ty $slew]
    }
    if {[[[$tree_driver getInst] getMaster] getName] ni $tree_buffers} {
      break
    }
    set driver $tree_driver
  }
  if {$best eq ""} {
    error "cts: no clock arrival for [[$pin getInst] getName]"
  }
  lassign $best arrival tree_net tx ty slew_aim

  # Buffer size and spacing from that net, since one buffer more or less in a
  # long chain moves the arrival by 30 ps or more. A trial may not give the
  # macro pin a slower edge than the aim or the first chain, whichever is more.
  set slew_aim [expr {max($slew_aim, $cts_macro_max_slew)}]
  set best_master $buffer_master
  set best_spacing $cts_macro_spacing
  foreach master_name $cts_macro_chain_buffers {
    set master [$db findMaster $master_name]
    foreach spacing $cts_macro_spacings {
      set chain [hang_chain $pin $tree_net $tx $ty $spacing $master "clkmacro_${index}_try"]
      estimate_parasitics -placement
      set trial [arrival_at $pin]
      set slew [get_property [get_pins [pin_name $pin]] slew_max]
      remove_chain $pin $chain
      if {$trial ne "" && $slew <= $slew_aim && abs($trial - $target) < abs($arrival - $target)} {
        set arrival $trial
        set best_master $master
        set best_spacing $spacing
      }
    }
  }
  set name "clkmacro_$index"
  if {$pass == 1} {
    set name "clkmacro_${index}_aim"
  }
  set chain [hang_chain $pin $tree_net $tx $ty $best_spacing $best_master $name]
  foreach {buffer net} $chain {
    set_dont_touch [get_cells [$buffer getName]]
  }
  if {[string match *_tap [[lindex $chain 0] getName]]} {
    dict set macro_taps [$tree_net getName] [lindex $chain 1]
    set chain [lrange $chain 2 end]
  }
  estimate_parasitics -placement
  puts [format "cts: pass %d: %s on %s through %d %s, %.1f um, arrives at %.1f ps against %.1f, slew %.1f ps" \
    $pass [[$pin getInst] getName] [$tree_net getName] [expr {[llength $chain] / 2}] [$best_master getName] \
    [expr {(abs($tx - $x) + abs($ty - $y)) / double($micron)}] $arrival $target \
    [get_property [get_pins [pin_name $pin]] slew_max]]
  return $chain
}

# The chains are aimed twice, the second time with every other chain and tap
# in place, since each chain loads the nets that the others start from.
set chains [dict create]
set index 0
foreach entry $macro_pins {
  lassign $entry pin root
  dict set chains $index [hang_macro $pin $root $index 1]
  incr index
}
set index 0
foreach entry $macro_pins {
  lassign $entry pin root
  foreach {buffer net} [dict get $chains $index] {
    unset_dont_touch [get_cells [$buffer getName]]
  }
  remove_chain $pin [dict get $chains $index]
  dict set chains $index [hang_macro $pin $root $index 2]
  incr index
}

# Taps that the second aim left without a chain
dict for {tree_net tap_net} $macro_taps {
  if {[llength [$tap_net getITerms]] < 2} {
    set tap [[driver_of $tap_net] getInst]
    unset_dont_touch [get_cells [$tap getName]]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
}
global_connect
detailed_placement

# The tree is evened out with the macros on it
if {[info procs tool_balance_clock_tree] ne ""} {
  tool_balance_clock_tree
}

# Reset synchronizers on an early leaf
# The reset's path into a synchronizer must take longer than the hold check
# at FF asks, where the pin's budget counts from the registers' mean clock,
# and stay inside its 1 ns bound at SS. Each delay cell costs two to three
# times at SS what it gives at FF. On release 1.5's first two layouts the
# first stage of rst_core_n's synchronizer hung on a leaf 10 to 15 ps past
# the mean at FF, and the cells that its hold took left +32.3 ps (sign-off)
# and +34.2 ps (flow) of setup at SS. Both stages move to the register leaf
# within reach of the pin whose arrival is nearest a set lead on the mean,
# and take their clock from it, so the wire from the pin pays for most of the
# hold. The earliest leaf in reach put them 48.7 ps ahead of the mean in
# sign-off, against its 50 ps port skew limit, and widened the tree's spread
# to 81.1 ps, so the lead is bounded. A tree buffer left without a sink goes.
proc net_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

estimate_parasitics -placement
set core_leaves [tree_leaves $cts_early_synchronizer_root $tree_buffers]
set total 0.0
set count 0
foreach leaf $core_leaves {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set arrival [arrival_at $iterm]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
}
set aim [expr {$total / $count - $cts_early_synchronizer_lead}]
foreach {port stages} $cts_early_synchronizers {
  set box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set chosen ""
  foreach leaf $core_leaves {
    set driver [driver_of $leaf]
    lassign [[$driver getInst] getLocation] x y
    set x [expr {$x / double($micron)}]
    set y [expr {$y / double($micron)}]
    if {abs($x - $port_x) + abs($y - $port_y) > $cts_early_synchronizer_reach} {
      continue
    }
    set arrival [arrival_at $driver]
    if {$arrival ne "" && ($chosen eq "" || abs($arrival - $aim) < abs([lindex $chosen 1] - $aim))} {
      set chosen [list $leaf $arrival $x $y]
    }
  }
  if {$chosen eq ""} {
    error "cts: no register leaf within $cts_early_synchronizer_reach um of $port"
  }
  lassign $chosen leaf arrival x y
  foreach stage $stages {
    set inst [$block findInst [get_full_name [get_cells $stage]]]
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    puts [format "cts: %s from %s (%.1f ps) to %s (%.1f ps, aim %.1f ps) at %.1f %.1f" [$inst getName] \
      [$old getName] [arrival_at [$old getFirstOutput]] [$leaf getName] $arrival $aim $x $y]
    $clock disconnect
    $clock connect $leaf
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    while {$old ne "NULL" && $old ne $leaf && [net_sinks $old] == 0} {
      set driver [[$old getFirstOutput] getInst]
      if {[[$driver getMaster] getName] ni $tree_buffers} {
        break
      }
      set above [[$driver findITerm A] getNet]
      puts "cts: [$driver getName] has no sink left and goes"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $above
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach entry $macro_pins {
  lassign $entry pin root
  puts [format "cts: %s clock arrives at %.1f ps" [[$pin getInst] getName] [arrival_at $pin]]
}

source $flow_dir/scan_order.tcl

# Port budgets follow the built tree
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
port_references
report_clock_skew -digits 1 > $out/skew_tree.txt
# Hold goes first too, since setup repair otherwise strings buffers on the
# ends that miss hold
repair_all_nets
repair_hold $cts_hold_margin $detail_hold_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin $detail_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source $flow_dir/report.tcl
report_clock_skew -digits 1 > $out/skew.txt
report_clock_skew -hold -digits 1 >> $out/skew.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 3 -digits 1 >> $out/hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_db $out/rpb_top.odb
write_def $out/rpb_top.def
write_verilog $out/rpb_top.v
write_sdc $out/rpb_top.sdc
