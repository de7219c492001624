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

# Flop origin in um
proc flop_place {block name} {
  set box [[$block findInst $name] getBBox]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

proc place_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops of one run from an end, each followed by the nearest one left. Both
# ends of the old order are tried, and the shorter path is kept.
proc run_path {block names} {
  set best {}
  set best_length -1
  foreach first [lsort -unique [list [lindex $names 0] [lindex $names end]]] {
    set path [list $first]
    set left [lsearch -all -inline -exact -not $names $first]
    set from [flop_place $block $first]
    set length 0.0
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_length -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        set distance [place_distance $from [flop_place $block [lindex $left $i]]]
        if {$nearest_length < 0 || $distance < $nearest_length} {
          set nearest $i
          set nearest_length $distance
        }
      }
      lappend path [lindex $left $nearest]
      set from [flop_place $block [lindex $left $nearest]]
      set left [lreplace $left $nearest $nearest]
      set length [expr {$length + $nearest_length}]
    }
    if {$best_length < 0 || $length < $best_length} {
      set best $path
      set best_length $length
    }
  }
  return $best
}

# Mean clock arrival of a run's flops on the placement estimate, in ps
proc run_clock {names} {
  set total 0.0
  foreach name $names {
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "scan order: no clock arrival at $name/CLK"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $names]}]
}

# Tour of the runs. Node 2r enters run r at its first flop and leaves at its
# last, node 2r + 1 goes the other way. A hop into a leaf clocked more than
# cts_scan_clock_window after the one that it leaves costs cts_scan_late_cost
# um per ps on top of its length, since the scan input's hold then needs a
# delay cell.
proc late_cost {from to} {
  global tour_leaf tour_clock cts_scan_clock_window cts_scan_late_cost
  set a [expr {$from / 2}]
  set b [expr {$to / 2}]
  if {$tour_leaf($a) eq $tour_leaf($b)} {
    return 0.0
  }
  return [expr {$cts_scan_late_cost * max(0.0, $tour_clock($b) - $tour_clock($a) - $cts_scan_clock_window)}]
}

proc hop_cost {from to} {
  global tour_exit tour_entry
  return [expr {[place_distance $tour_exit($from) $tour_entry($to)] + [late_cost $from $to]}]
}

proc tour_nearest {count start} {
  set left {}
  for {set run 0} {$run < $count} {incr run} {
    lappend left $run
  }
  set tour {}
  set from $start
  while {[llength $left] > 0} {
    set best ""
    foreach run $left {
      foreach node [list [expr {2 * $run}] [expr {2 * $run + 1}]] {
        set cost [hop_cost $from $node]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $node $cost]
        }
      }
    }
    set from [lindex $best 0]
    lappend tour $from
    set left [lsearch -all -inline -exact -not $left [expr {$from / 2}]]
  }
  return $tour
}

proc tour_length {tour start end} {
  set total 0.0
  set from $start
  foreach node [concat $tour $end] {
    set total [expr {$total + [hop_cost $from $node]}]
    set from $node
  }
  return $total
}

# Lateness summed along the tour, forwards and with every hop reversed, so
# that reversing a stretch is priced without walking it
proc tour_prefix {tour} {
  set forward {0.0}
  set backward {0.0}
  set f 0.0
  set b 0.0
  for {set i 1} {$i < [llength $tour]} {incr i} {
    set f [expr {$f + [late_cost [lindex $tour [expr {$i - 1}]] [lindex $tour $i]]}]
    set b [expr {$b + [late_cost [lindex $tour $i] [lindex $tour [expr {$i - 1}]]]}]
    lappend forward $f
    lappend backward $b
  }
  return [list $forward $backward]
}

proc flip_stretch {nodes} {
  return [lmap node [lreverse $nodes] {expr {$node ^ 1}}]
}

# 2-opt (a stretch of runs reversed) and Or-opt (one to three runs moved,
# either way round) until neither shortens the tour
proc tour_improve {tour start end} {
  set count [llength $tour]
  for {set round 0} {$round < 50} {incr round} {
    set moves 0

    # reversals
    lassign [tour_prefix $tour] forward backward
    for {set i 0} {$i < $count} {incr i} {
      set before [expr {$i == 0 ? $start : [lindex $tour [expr {$i - 1}]]}]
      for {set j $i} {$j < $count} {incr j} {
        set after [expr {$j == $count - 1 ? $end : [lindex $tour [expr {$j + 1}]]}]
        set first [lindex $tour $i]
        set last [lindex $tour $j]
        set old [expr {[hop_cost $before $first] + [hop_cost $last $after] + [lindex $forward $j] - [lindex $forward $i]}]
        set new [expr {[hop_cost $before [expr {$last ^ 1}]] + [hop_cost [expr {$first ^ 1}] $after] \
          + [lindex $backward $j] - [lindex $backward $i]}]
        if {$new < $old - 1e-6} {
          set tour [concat [lrange $tour 0 [expr {$i - 1}]] [flip_stretch [lrange $tour $i $j]] [lrange $tour [expr {$j + 1}] end]]
          lassign [tour_prefix $tour] forward backward
          incr moves
        }
      }
    }

    # moves of one to three runs
    foreach size {1 2 3} {
      set i 0
      while {$i + $size <= $count} {
        lassign [tour_prefix $tour] forward backward
        set first [lindex $tour $i]
        set last [lindex $tour [expr {$i + $size - 1}]]
        set before [expr {$i == 0 ? $start : [lindex $tour [expr {$i - 1}]]}]
        set after [expr {$i + $size == $count ? $end : [lindex $tour [expr {$i + $size}]]}]
        set inside [expr {[lindex $forward [expr {$i + $size - 1}]] - [lindex $forward $i]}]
        set inside_flipped [expr {[lindex $backward [expr {$i + $size - 1}]] - [lindex $backward $i]}]
        set gain [expr {[hop_cost $before $first] + [hop_cost $last $after] - [hop_cost $before $after]}]
        set best ""
        for {set k 0} {$k <= $count} {incr k} {
          if {$k >= $i && $k <= $i + $size} {
            continue
          }
          set a [expr {$k == 0 ? $start : [lindex $tour [expr {$k - 1}]]}]
          set b [expr {$k == $count ? $end : [lindex $tour $k]}]
          set base [hop_cost $a $b]
          set straight [expr {[hop_cost $a $first] + [hop_cost $last $b] - $base}]
          set flipped [expr {[hop_cost $a [expr {$last ^ 1}]] + [hop_cost [expr {$first ^ 1}] $b] - $base \
            + $inside_flipped - $inside}]
          foreach {cost flip} [list $straight 0 $flipped 1] {
            if {$gain - $cost > 1e-6 && ($best eq "" || $cost < [lindex $best 1])} {
              set best [list $k $cost $flip]
            }
          }
        }
        if {$best eq ""} {
          incr i
          continue
        }
        lassign $best k cost flip
        set stretch [lrange $tour $i [expr {$i + $size - 1}]]
        if {$flip} {
          set stretch [flip_stretch $stretch]
        }
        if {$k < $i} {
          set tour [concat [lrange $tour 0 [expr {$k - 1}]] $stretch [lrange $tour $k [expr {$i - 1}]] \
            [lrange $tour [expr {$i + $size}] end]]
        } else {
          set tour [concat [lrange $tour 0 [expr {$i - 1}]] [lrange $tour [expr {$i + $size}] [expr {$k - 1}]] \
            $stretch [lrange $tour $k end]]
        }
        incr moves
      }
    }

    if {$moves == 0} {
      break
    }
  }
  return $tour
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
  # stripe.
  set runs {}
  set open [dict create]
  foreach name $middle {
    set leaf [leaf_of $block $name]
    set box [[$block findInst $name] getBBox]
    set run -1
    if {[dict exists $open $leaf]} {
      set run [dict get $open $leaf]
      set last [[$block findInst [lindex $runs $run end]] getBBox]
      if {abs([$box xMin] - [$last xMin]) + abs([$box yMin] - [$last yMin]) > $cts_scan_reach * $micron} {
        set run -1
      }
    }
    if {$run < 0} {
      lappend runs {}
      set run [expr {[llength $runs] - 1}]
      dict set open $leaf $run
    }
    lset runs $run end+1 $name
  }

  # Runs as tour nodes
  array unset tour_exit
  array unset tour_entry
  array unset tour_leaf
  array unset tour_clock
  set paths {}
  set count [llength $runs]
  for {set run 0} {$run < $count} {incr run} {
    set path [run_path $block [lindex $runs $run]]
    lappend paths $path
    set front [flop_place $block [lindex $path 0]]
    set back [flop_place $block [lindex $path end]]
    set tour_exit([expr {2 * $run}]) $back
    set tour_entry([expr {2 * $run}]) $front
    set tour_exit([expr {2 * $run + 1}]) $front
    set tour_entry([expr {2 * $run + 1}]) $back
    set tour_leaf($run) [leaf_of $block [lindex $path 0]]
    set tour_clock($run) [run_clock $path]
  }
  set start [expr {2 * $count}]
  set tour_exit($start) [flop_place $block [lindex $head end]]
  set tour_leaf($count) [leaf_of $block [lindex $head end]]
  set tour_clock($count) [run_clock [list [lindex $head end]]]
  set end [expr {2 * $count + 2}]
  set tour_entry($end) [flop_place $block $tail]
  set tour_leaf([expr {$count + 1}]) [leaf_of $block $tail]
  set tour_clock([expr {$count + 1}]) [run_clock [list $tail]]

  set tour [tour_improve [tour_nearest $count $start] $start $end]
  set ordered $head
  foreach node $tour {
    set path [lindex $paths [expr {$node / 2}]]
    if {$node % 2} {
      set path [lreverse $path]
    }
    lappend ordered {*}$path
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
  set late 0
  set from $start
  foreach node [concat $tour $end] {
    if {[late_cost $from $node] > 0} {
      incr late
    }
    set from $node
  }
  puts $report [format "%d %d flops, leaf changes %d before, %d after, scan wire %.0f um before (longest hop %.1f), %.0f um after (%.1f), %d runs, %d hops into a later leaf" \
    $chain [llength $members] [leaf_changes $block $members] [leaf_changes $block $ordered] \
    $length_before $longest_before $length_after $longest_after $count $late]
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
