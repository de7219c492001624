# Scan chains in clock-leaf order
# The chains were stitched by location before the tree was built, so a flop
# and the next one in its chain often hang on different leaves, and a later
# capture clock then costs hold cells on the scan input. Each chain keeps its
# flops, its lockup latch and both ends, and its other core flops are
# regrouped by the net that clocks them.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}

# The flop, latch or port that feeds a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || [[$inst getMaster] findMTerm D] ne "NULL"} {
      return [list inst [$inst getName]]
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Chains as stitched, from each scan input port
set next [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    error "scan order: no chain source for [$inst getName]"
  }
  dict set next [join $source :] [$inst getName]
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set key "port:$scan_in_port\[$chain\]"
  if {![dict exists $next $key]} {
    error "scan order: nothing follows $scan_in_port\[$chain\]"
  }
  set members {}
  while {[dict exists $next $key]} {
    set name [dict get $next $key]
    lappend members $name
    set key "inst:$name"
    set inst [$block findInst $name]
    # the lockup latch sits between the fabric and core parts of chain 0
    set qn_net [[$inst findITerm QN] getNet]
    foreach load [$qn_net getITerms] {
      set load_inst [$load getInst]
      if {![is_scan_flop $load_inst] && [[$load_inst getMaster] getName] eq "${scan_lockup}_ASAP7_75t_R"} {
        set key "inst:[$load_inst getName]"
      }
    }
  }
  lappend chains $members
}
set stitched 0
foreach members $chains {
  incr stitched [llength $members]
}
if {$stitched != [dict size $next]} {
  error "scan order: $stitched flops on chains, [dict size $next] scan flops"
}

proc leaf_of {block name} {
  return [[[[$block findInst $name] findITerm CLK] getNet] getName]
}

proc hop_length {block members} {
  set total 0
  set longest 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set a [[$block findInst [lindex $members [expr {$i - 1}]]] getBBox]
    set b [[$block findInst [lindex $members $i]] getBBox]
    set length [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    incr total $length
    set longest [expr {max($longest, $length)}]
  }
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {$total / $micron}] [expr {$longest / $micron}]]
}

proc leaf_changes {block members} {
  set changes 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    if {[leaf_of $block [lindex $members $i]] ne [leaf_of $block [lindex $members [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# New order and wiring
set report [open $::env(RPB_OUT)/scan_order.txt w]
set old_nets {}
set chain 0
foreach members $chains {
  # the fabric flops and the first core flop keep their places
  set first 0
  for {set i 0} {$i < [llength $members]} {incr i} {
    set inst [$block findInst [lindex $members $i]]
    set source [scan_source [$inst findITerm SI]]
    if {[lindex $source 0] eq "inst" && ![is_scan_flop [$block findInst [lindex $source 1]]]} {
      set first $i
    }
  }
  set head [lrange $members 0 $first]
  set middle [lrange $members [expr {$first + 1}] end-1]
  set tail [lindex $members end]

  # A leaf's flops form runs in the old order, which the stitch laid out by
  # location, and a flop farther than cts_scan_reach from the last of its
  # leaf's run opens a new run, so that no hop goes across the chain's
  # stripe. Runs follow the mean place of their flops in the old order.
  set runs {}
  set open [dict create]
  set index 0
  foreach name $middle {
    set leaf [leaf_of $block $name]
    set box [[$block findInst $name] getBBox]
    set run -1
    if {[dict exists $open $leaf]} {
      set run [dict get $open $leaf]
      set last [[$block findInst [lindex $runs $run end 1]] getBBox]
      if {abs([$box xMin] - [$last xMin]) + abs([$box yMin] - [$last yMin]) > $cts_scan_reach * $micron} {
        set run -1
      }
    }
    if {$run < 0} {
      lappend runs {}
      set run [expr {[llength $runs] - 1}]
      dict set open $leaf $run
    }
    lset runs $run end+1 [list $index $name]
    incr index
  }
  set ranked {}
  foreach entries $runs {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $entries]}] $entries]
  }

  # within a run, each flop is followed by the nearest one left
  set ordered $head
  foreach group [lsort -real -index 0 $ranked] {
    set left [lmap entry [lindex $group 1] {lindex $entry 1}]
    while {[llength $left] > 0} {
      set from [[$block findInst [lindex $ordered end]] getBBox]
      set best 0
      set best_length -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        set box [[$block findInst [lindex $left $i]] getBBox]
        set length [expr {abs([$box xMin] - [$from xMin]) + abs([$box yMin] - [$from yMin])}]
        if {$best_length < 0 || $length < $best_length} {
          set best $i
          set best_length $length
        }
      }
      lappend ordered [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  lappend ordered $tail

  for {set i [expr {$first + 1}]} {$i < [llength $ordered]} {incr i} {
    set si [[$block findInst [lindex $ordered $i]] findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect [[[$block findInst [lindex $ordered [expr {$i - 1}]]] findITerm QN] getNet]
  }
  lassign [hop_length $block $members] length_before longest_before
  lassign [hop_length $block $ordered] length_after longest_after
  puts $report [format "%d %d flops, leaf changes %d before, %d after, scan wire %.0f um before (longest hop %.1f), %.0f um after (%.1f)" \
    $chain [llength $members] [leaf_changes $block $members] [leaf_changes $block $ordered] \
    $length_before $longest_before $length_after $longest_after]
  incr chain
}

# Buffers left with no load once the scan inputs moved
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || [[$inst getMaster] findMTerm D] ne "NULL"} {
      break
    }
    set upstream "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
puts $report "removed $removed buffers left without a load"
close $report
puts "scan order: [llength $chains] chains in clock-leaf order, $removed idle buffers removed"
