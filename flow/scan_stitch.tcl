# Scan stitch by location into chains of near equal length. The fabric flops
# open chain 0 and hand over to the core flops through a lockup latch. SDFH has
# only QN, so the data inverts at each flop of a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc port_term {block name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan stitch: no port $name\[$index\]"
}

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [$inst getBlock]
    set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops are found by their pins, since placement may have resized them
set fab {}
set core {}
set fab_names [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" || [$master findMTerm QN] eq "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq $scan_fab_clock} {
    lappend fab [list $inst $x $y]
    dict set fab_names [$inst getName] 1
  } elseif {$root eq $scan_core_clock} {
    lappend core [list $inst $x $y]
  } else {
    error "scan stitch: [$inst getName] is clocked from '$root'"
  }
}

# Chain lengths differ by one flop at most
set total [expr {[llength $fab] + [llength $core]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
if {[llength $fab] > [lindex $lengths 0]} {
  error "scan stitch: [llength $fab] fabric flops do not fit one chain"
}

# Horizontal stripes, each walked out along its lower half and back along its
# upper half, so that every chain starts and ends near the scan ports on the
# left edge.
set core [lsort -integer -index 2 $core]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == 0} {
    set count [expr {$count - [llength $fab]}]
  }
  set stripe [lrange $core $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]
  set half [expr {[llength $stripe] / 2}]
  set outward [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set members {}
  if {$chain == 0} {
    foreach entry [lsort -integer -index 2 $fab] {
      lappend members [lindex $entry 0]
    }
  }
  foreach entry [concat $outward $back] {
    lappend members [lindex $entry 0]
  }

  # A chain must not end on a synchronizer's first stage
  if {[string match "*$scan_first_stage*" [[lindex $members end] getName]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match "*$scan_first_stage*" [[lindex $members $index] getName]]} {
        set end [lindex $members end]
        lset members end [lindex $members $index]
        lset members $index $end
        break
      }
    }
  }
  lappend chains $members
}

# Wiring
set lockup_master [$db findMaster "${scan_lockup}_ASAP7_75t_R"]
set buffer_master [$db findMaster "${scan_out_buffer}_ASAP7_75t_R"]
set report [open $::env(RPB_OUT)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set previous_net [[port_term $block $scan_in_port $chain] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_net_$chain"]
    [port_term $block $scan_in_port $chain] connect $previous_net
  }
  set previous_fab 0
  set previous ""
  foreach inst $members {
    set is_fab [dict exists $fab_names [$inst getName]]
    if {$previous_fab && !$is_fab} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      lassign [centre $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    set previous_fab $is_fab
    set previous $inst
  }

  # The chain's end drives its scan_out port through a buffer of its own. The
  # port leaves its old net, which may be a tie that drives other pins too.
  set out_term [port_term $block $scan_out_port $chain]
  set old_net [$out_term getNet]
  $out_term disconnect
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $out_term connect $out_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [$old_net getITermCount] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set unused 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
        set unused 0
      }
    }
    if {$unused} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  lassign [centre $previous] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  incr chain
}
close $report
global_connect
puts "scan stitch: $total flops in $scan_chains chains of [lindex $lengths end] to [lindex $lengths 0], [llength $fab] fabric flops open chain 0"
