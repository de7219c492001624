# Metal-only ECO, first session: the change on spare cells, and the patched
# DEF whose own nets the scratch route takes

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route cts detail eco} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)
set started [clock seconds]

read_db $::env(RPB_IN)
source $flow_dir/eco_timing.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Wiring faults of the routed block, which the change must not add to
set start_faults 0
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
set new_nets {}
foreach change $changes {
  if {[llength [dict get $change outputs]] == 0} {
    error "eco: change [dict get $change name] has no output"
  }
  foreach output [dict get $change outputs] {
    lappend new_nets "eco_[dict get $change name]_[string tolower [lindex $output 0]]"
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

# Timing before the change at the pins that it names
set before [dict create]
time_extracted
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
    foreach load [lindex $output 1] {
      set iterm [find_pin $load]
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set before $pin [pin_slacks $pin]
    }
  }
}
set before_block [block_slacks]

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
# Each is kept as a step that the last session makes again on the start
# database: a new net, or a pin put on a net.
set edits {}
set lost {}
set used {}
set touched_nets [dict create]
set touched_pins {}

# Output nets of every change, before any input is joined
foreach net_name $new_nets {
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name is already in the block"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  lappend edits [list net $net_name]
  dict set touched_nets $net_name $net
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
    if {[$iterm getNet] ne $net} {
      lappend lost [list [[$iterm getNet] getName] $iterm]
      $iterm disconnect
      $iterm connect $net
      lappend edits [list connect $spare $pin [$net getName]]
    }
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
    set net_name "eco_${name}_[string tolower $pin]"
    set net [$block findNet $net_name]
    $iterm connect $net
    lappend edits [list connect $spare $pin $net_name]
    lappend touched_pins "$spare/$pin"
    foreach load $iterms {
      set old [$load getNet]
      if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
        lappend lost [list [$old getName] $load]
      }
      $load disconnect
      $load connect $net
      lappend edits [list connect [[$load getInst] getName] [[$load getMTerm] getName] $net_name]
      lappend touched_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  $best setDoNotTouch $held
  $tie setDoNotTouch $tie_held
  lappend used [list $name $kind $spare [[$best getMaster] getName] \
    [expr {[[$best getBBox] xMin] / double($micron)}] [expr {[[$best getBBox] yMin] / double($micron)}] $best_distance]
  puts [format "eco: change %s takes %s, %.1f um from its pins" $name $spare $best_distance]
}

# Patched DEF
# The patch's own nets keep their wires here. The scratch DEF takes from them
# what still serves, and routes the rest in a session in which every other
# net is held as a special net.
set patch_nets [lsort [dict keys $touched_nets]]
write_def $out/patched.def
set file [open $out/patch_nets.txt w]
puts $file [join $patch_nets "\n"]
close $file

# Pins of the patch nets: kept, new, or lost to another net
proc pin_line {net state iterm} {
  set mterm [$iterm getMTerm]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set box [$iterm getBBox]
  return [list pin $net $state [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    "[[$iterm getInst] getName]/[$mterm getName]"]
}
set new_pins [dict create]
foreach edit $edits {
  if {[lindex $edit 0] eq "connect"} {
    dict set new_pins [join [lrange $edit 1 3] /] 1
  }
}
set file [open $out/pins.txt w]
foreach name $patch_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/$name"
    puts $file [pin_line $name [expr {[dict exists $new_pins $key] ? "new" : "kept"}] $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [list pin $name kept [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$bterm getName]]
      }
    }
  }
}
foreach entry $lost {
  lassign $entry name iterm
  puts $file [pin_line $name lost $iterm]
}
close $file

# Default wire widths and via shapes, for the scratch DEF
set file [open $out/layers.txt w]
puts $file "top $eco_top_layer"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file "layer [$layer getName] [$layer getWidth]"
  }
}
foreach via [[ord::get_db_tech] getVias] {
  puts $file "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  foreach box [$via getBoxes] {
    puts $file "box [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file

# What the last session needs from this one
set file [open $out/edit.tcl w]
foreach name {started start_faults before before_block used touched_pins edits patch_nets} {
  puts $file [list set eco_$name [set $name]]
}
close $file
puts "eco: [llength $edits] edits on [llength $patch_nets] nets: $patch_nets"
