# Metal-only ECO: a gate-level change on spare cells, and a new route of its nets alone

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route cts detail eco} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)
set started [clock seconds]

read_db $::env(RPB_IN)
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

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Start placement
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the routed block"

# Wiring faults of the routed block, which the change must not add to. The
# routed stage leaves a few loops of M1 on clock leaves, and the ECO's route
# opens them, so those nets' wires change too.
if {[info procs tool_check_wiring] ne ""} {
  set start_faults [tool_check_wiring]
}

# Change file
# A change names a spare kind, the net or driver pin that each of the
# spare's inputs joins, and the input pins that its output takes over. It may
# name the spare itself. Its output net is eco_NAME_PIN, which any change may
# name as an input, so that a loop through a new register can be written.
set changes {}
set change ""
set number 0
set file [open $::env(RPB_ECO_CHANGE)]
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    change {
      if {$change ne ""} {
        lappend changes $change
      }
      set change [dict create name [lindex $words 1] kind "" spare "" inputs {} outputs {}]
    }
    kind {
      dict set change kind [lindex $words 1]
    }
    spare {
      dict set change spare [lindex $words 1]
    }
    input {
      if {[llength $words] != 3} {
        error "eco: line $number: input wants a pin and one net or driver pin"
      }
      dict lappend change inputs [lrange $words 1 2]
    }
    output {
      if {[llength $words] < 2} {
        error "eco: line $number: output wants a pin, and the input pins that it takes over if any"
      }
      dict lappend change outputs [list [lindex $words 1] [lrange $words 2 end]]
    }
    default {
      error "eco: line $number: unknown word [lindex $words 0]"
    }
  }
  if {$change eq ""} {
    error "eco: line $number comes before the first change"
  }
}
close $file
if {$change ne ""} {
  lappend changes $change
}
if {[llength $changes] == 0} {
  error "eco: $::env(RPB_ECO_CHANGE) holds no change"
}
foreach change $changes {
  if {[llength [dict get $change outputs]] == 0} {
    error "eco: change [dict get $change name] has no output"
  }
}

proc find_pin {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "eco: no pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name"
  }
  return $iterm
}

# A source is a net, or the output pin that drives it
proc find_source {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set iterm [find_pin $name]
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    error "eco: $name is neither a net nor a driving pin"
  }
  return [$iterm getNet]
}

# A spare is free while every input is on its cluster's tie net and no
# output has a net. Returns the tie net, or NULL.
proc free_tie {inst} {
  global eco_tie_master
  set tie NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return NULL
      }
      continue
    }
    if {$net eq "NULL" || ($tie ne "NULL" && $net ne $tie)} {
      return NULL
    }
    set tie $net
  }
  if {$tie eq "NULL"} {
    return NULL
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $eco_tie_master} {
      return $tie
    }
  }
  return NULL
}

# Extracted timing, as the routed stage times it
foreach {layer ohms} $detail_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $kit_dir/$detail_rc_rules
proc time_extracted {} {
  global rules
  extract_parasitics -ext_model_file $rules
  if {[info procs tool_time_extracted] ne ""} {
    tool_time_extracted $rules
  } else {
    write_spef $::out/extracted.spef
    read_spef $::out/extracted.spef
  }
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

# Timing before the change at the pins that it names
set before [dict create]
time_extracted
set new_nets {}
foreach change $changes {
  foreach output [dict get $change outputs] {
    lappend new_nets "eco_[dict get $change name]_[string tolower [lindex $output 0]]"
  }
}
foreach change $changes {
  foreach input [dict get $change inputs] {
    if {[lindex $input 1] in $new_nets} {
      continue
    }
    set net [find_source [lindex $input 1]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set before $pin [pin_slacks $pin]
      }
    }
  }
  foreach output [dict get $change outputs] {
    foreach pin [lindex $output 1] {
      dict set before $pin [pin_slacks $pin]
    }
  }
}
set before_setup [worst_slack -max -scene slow]
set before_hold [worst_slack -min -scene fast]

# Spares by kind
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp $eco_spare_name [$inst getName] all cluster kind index]} {
    set master [[$inst getMaster] getName]
    if {[dict exists $eco_spare_masters $kind] && [dict get $eco_spare_masters $kind] ne $master} {
      error "eco: spare [$inst getName] is a $master, not a [dict get $eco_spare_masters $kind]"
    }
    if {[dict exists $eco_spare_masters $kind]} {
      dict lappend spares $kind $inst
    }
  }
}
dict for {kind insts} $spares {
  set free 0
  foreach inst $insts {
    if {[free_tie $inst] ne "NULL"} {
      incr free
    }
  }
  puts "eco: spare $kind: $free free of [llength $insts]"
}

# Edits
# The incremental session records every net that the edits touch, and the
# global route at its end gives those nets new guides.
set_routing_layers -signal $route_signal_layers -clock $rules_clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set used {}
set touched_nets [dict create]
set touched_pins {}

# Output nets of every change, before any input is joined
foreach change $changes {
  foreach output [dict get $change outputs] {
    set net_name "eco_[dict get $change name]_[string tolower [lindex $output 0]]"
    if {[$block findNet $net_name] ne "NULL"} {
      error "eco: change [dict get $change name]: net $net_name is already in the block"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set touched_nets $net_name $net
  }
}

foreach change $changes {
  set name [dict get $change name]
  set kind [dict get $change kind]
  if {![dict exists $spares $kind]} {
    error "eco: change $name: no spare of kind '$kind' in the block"
  }

  # Pins of the change, whose middle the spare must be near
  set sources {}
  set points {}
  foreach input [dict get $change inputs] {
    lassign $input pin source
    set net [find_source $source]
    lappend sources $pin $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
  }
  set loads {}
  foreach output [dict get $change outputs] {
    lassign $output pin names
    set iterms {}
    foreach load $names {
      set iterm [find_pin $load]
      if {![$iterm isInputSignal]} {
        error "eco: change $name: $load is not an input pin"
      }
      lappend iterms $iterm
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    lappend loads $pin $iterms
  }
  set mx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set my [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]

  # The named spare, or the nearest free one
  set best NULL
  set best_distance 0
  set candidates [dict get $spares $kind]
  if {[dict get $change spare] ne ""} {
    set named [$block findInst [dict get $change spare]]
    if {$named eq "NULL" || $named ni $candidates || [free_tie $named] eq "NULL"} {
      error "eco: change $name: [dict get $change spare] is not a free $kind spare"
    }
    set candidates [list $named]
  }
  foreach inst $candidates {
    if {[free_tie $inst] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $mx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $my)) / $micron}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL" || $best_distance > $eco_spare_reach} {
    error [format "eco: change %s: no free %s spare within %g um of (%.1f, %.1f) um" $name $kind $eco_spare_reach \
      [expr {$mx / $micron}] [expr {$my / $micron}]]
  }
  set tie [free_tie $best]
  set spare [$best getName]

  # Every input of the spare must be named, or it would stay tied low unseen
  set named [dict keys $sources]
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $named} {
      error "eco: change $name: input [[$iterm getMTerm] getName] of $spare is not given a net"
    }
  }

  # Reconnect. The spare is held with dont_touch, which refuses new
  # connections, so it is lifted for the edit and set again.
  set held [$best isDoNotTouch]
  set tie_held [$tie isDoNotTouch]
  $best setDoNotTouch 0
  $tie setDoNotTouch 0
  dict set touched_nets [$tie getName] $tie
  foreach {pin net} $sources {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "eco: change $name: $spare has no input $pin"
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched_nets [$net getName] $net
    lappend touched_pins "$spare/$pin"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend touched_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  foreach {pin iterms} $loads {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      error "eco: change $name: $spare has no output $pin"
    }
    set net [$block findNet "eco_${name}_[string tolower $pin]"]
    $iterm connect $net
    lappend touched_pins "$spare/$pin"
    foreach load $iterms {
      set old [$load getNet]
      if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
      }
      $load disconnect
      $load connect $net
      lappend touched_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  $best setDoNotTouch $held
  $tie setDoNotTouch $tie_held
  lappend used [list $name $kind $spare [[$best getMaster] getName] \
    [expr {[[$best getBBox] xMin] / double($micron)}] [expr {[[$best getBBox] yMin] / double($micron)}] $best_distance]
  puts [format "eco: change %s takes %s, %.1f um from its pins" $name $spare $best_distance]
}

# Wires of the touched nets
# The rest keep their wires, though the router may still move them a little
# to make way.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched_nets]
global_route -end_incremental

# Detailed route
# A pin that the router finds no access point for stops it. The nets of such
# pins lose their wires too and the route is run again.
set rerouted [dict keys $touched_nets]
set round 0
while 1 {
  incr round
  if {![catch {
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $detail_bottom_layer \
      -top_routing_layer $detail_top_layer -verbose 1
  } message]} {
    break
  }
  if {$round >= $eco_route_rounds || ![string match "*access point*" $message]} {
    error "eco: detailed route: $message"
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
    set word [string trimright $word .]
    set net [$block findNet $word]
    if {$net eq "NULL" && [catch {set net [[find_pin $word] getNet]}]} {
      continue
    }
    if {$net ne "NULL" && [$net getName] ni $rerouted} {
      lappend blocked $net
      lappend rerouted [$net getName]
    }
  }
  if {[llength $blocked] == 0} {
    error "eco: detailed route: $message"
  }
  puts "eco: round $round left [llength $blocked] nets without pin access, routed again: [lmap net $blocked {$net getName}]"
  global_route -start_incremental
  destroy_wires $blocked
  global_route -end_incremental
}

# No cell may move, change or go, and none may come
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend moved "$name added"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved "$name changed"
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  lappend moved "$name removed"
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] cells moved, changed, came or went: [lrange $moved 0 9]"
}

write_db $out/rpb_top.odb
write_def $out/rpb_top.def
write_verilog $out/rpb_top.v
write_sdc $out/rpb_top.sdc

# Router violations fail the stage
if {[info procs tool_check_routes] ne ""} {
  tool_check_routes $out/drc.rpt
}
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "eco: detailed route: $violations violations"
if {$violations > $detail_drc_limit} {
  error "eco: the router left $violations violations ($out/drc.rpt)"
}
if {[info procs tool_check_wiring] ne ""} {
  set faults [tool_check_wiring]
  puts "eco: wiring: $faults faults, $start_faults before the change"
  if {$faults > $start_faults} {
    error "eco: the change added [expr {$faults - $start_faults}] wiring faults"
  }
}

# Timing after the change
time_extracted
write_spef $out/rpb_top.spef

# Report
set report [open $out/eco.txt w]
puts $report "Spare cells used"
puts $report [format "  %-20s %-6s %-22s %-22s %9s %9s %9s" change kind spare master x_um y_um from_pins]
foreach entry $used {
  puts $report [format "  %-20s %-6s %-22s %-22s %9.3f %9.3f %9.1f" {*}$entry]
}
puts $report ""
puts $report "Nets whose wires were destroyed and routed again: [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
puts $report ""
puts $report "Slack of the paths through the touched pins, in ps: setup at the slow corner, hold at the fast one"
puts $report [format "  %-48s %14s %14s %14s %14s" pin setup_before setup_after hold_before hold_after]
foreach pin [lsort -unique $touched_pins] {
  lassign [pin_slacks $pin] setup hold
  lassign {- -} setup_before hold_before
  if {[dict exists $before $pin]} {
    lassign [dict get $before $pin] setup_before hold_before
  }
  puts $report [format "  %-48s %14s %14s %14s %14s" $pin $setup_before $setup $hold_before $hold]
}
puts $report ""
puts $report [format "Block: setup %.1f ps at the slow corner (%.1f before), hold %.1f ps at the fast corner (%.1f before)" \
  [worst_slack -max -scene slow] $before_setup [worst_slack -min -scene fast] $before_hold]
puts $report ""
puts $report "Router violations: $violations"
puts $report [format "Run time to the report: %d s" [expr {[clock seconds] - $started}]]
close $report

set paths [open $out/eco_paths.txt w]
close $paths
foreach pin [lsort -unique $touched_pins] {
  report_checks -through [timer_pin $pin] -path_delay max -scenes slow -fields {slew cap} -digits 1 >> $out/eco_paths.txt
  report_checks -through [timer_pin $pin] -path_delay min -scenes fast -fields {slew cap} -digits 1 >> $out/eco_paths.txt
}
