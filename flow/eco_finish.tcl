# Metal-only ECO, last session: the edits again on the start database, the
# scratch route's wires on the patch's own nets, checks, timing and outputs

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place route cts detail eco} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)

read_db $::env(RPB_IN)
source $flow_dir/eco_timing.tcl
source $out/edit.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Start placement
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edits
# Spares and tie nets are held with dont_touch, which refuses new
# connections, so it is lifted for each edit and set again.
foreach edit $eco_edits {
  switch -- [lindex $edit 0] {
    net {
      set net [odb::dbNet_create $block [lindex $edit 1]]
      $net setSigType SIGNAL
    }
    connect {
      lassign $edit word inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      set iterm [$inst findITerm $pin]
      set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
      }
      foreach {object state} $held {
        $object setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $net
      foreach {object state} $held {
        $object setDoNotTouch $state
      }
    }
  }
}

# Wires of the patch's own nets, as the scratch route wrote them. Their
# global route guides are the start's, which the new wires no longer follow,
# so they are dropped.
proc add_wire {net words} {
  global block tech
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set rule [$net getNonDefaultRule]
  set x ""
  set y ""
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    switch -regexp -- $word {
      {^(NEW|ROUTED)$} {
        set layer [$tech findLayer [lindex $words $index+1]]
        incr index 2
        if {[lindex $words $index] eq "TAPER" || $rule eq "NULL"} {
          $encoder newPath $layer ROUTED
          if {[lindex $words $index] eq "TAPER"} {
            incr index
          }
        } else {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
      }
      {^\($} {
        if {[lindex $words $index+3] ne ")"} {
          error "eco: [$net getName]: point with an extension: [lrange $words $index $index+4]"
        }
        lassign [lrange $words $index+1 $index+2] point_x point_y
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        $encoder addPoint $x $y
        incr index 4
      }
      {^RECT$} {
        $encoder addRect {*}[lrange $words $index+2 $index+5]
        incr index 7
      }
      {^(\+|;)$} {
        incr index
      }
      default {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $word]
          if {$via eq "NULL"} {
            error "eco: [$net getName]: unread routing word $word"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

set file [open $out/patch_wires.def]
set text [read $file]
close $file
set wired {}
foreach statement [regexp -all -inline {\s*-\s[^;]*;} $text] {
  set name [string map {\\ ""} [lindex $statement 1]]
  set net [$block findNet $name]
  if {$net eq "NULL" || $name ni $eco_patch_nets} {
    error "eco: the scratch route wrote $name, which is not a patch net"
  }
  set at [string first "+ ROUTED" $statement]
  if {$at < 0} {
    error "eco: the scratch route left $name without wires"
  }
  add_wire $net [regexp -all -inline {\S+} [string range $statement $at+2 end]]
  $net clearGuides
  lappend wired $name
}
if {[lsort $wired] ne [lsort $eco_patch_nets]} {
  error "eco: the scratch route wired [lsort $wired], not every patch net of $eco_patch_nets"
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

# Router violations of the whole block fail the stage
if {[info procs tool_check_routes] ne ""} {
  tool_check_routes $out/drc.rpt
}

# A kept wire above the patch's layers whose lower end went with a pin that
# left the net stays as it is, to hold the upper masks. The router check marks
# its open ends with a point on that wire and that net alone, and those marks
# are counted apart.
set held_shapes [dict create]
set file [open $out/held_shapes.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 6} {
    dict lappend held_shapes [lindex $line 0] [lrange $line 1 5]
  }
}
close $file
proc on_held_shape {net layer x1 y1 x2 y2} {
  global held_shapes micron
  if {![dict exists $held_shapes $net]} {
    return 0
  }
  foreach shape [dict get $held_shapes $net] {
    lassign $shape shape_layer left bottom right top
    if {$shape_layer eq $layer && $x1 * $micron >= $left - 1 && $y1 * $micron >= $bottom - 1
        && $x2 * $micron <= $right + 1 && $y2 * $micron <= $top + 1} {
      return 1
    }
  }
  return 0
}
set micron [$block getDbUnitsPerMicron]
set violations 0
set stub_ends 0
set nets {}
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    set nets {}
  } elseif {[string match "*srcs:*" $line]} {
    set nets [lmap {all name} [regexp -all -inline {net:(\S+)} $line] {set name}]
  } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
      $line all x1 y1 x2 y2 layer]} {
    if {$x1 == $x2 && $y1 == $y2 && [llength $nets] == 1
        && [on_held_shape [string map {\\ ""} [lindex $nets 0]] $layer $x1 $y1 $x2 $y2]} {
      incr stub_ends
    } else {
      incr violations
    }
  }
}
close $report
puts "eco: detailed route: $violations violations, and $stub_ends dead ends of kept wires above $eco_top_layer"
if {$violations > $detail_drc_limit} {
  error "eco: the block has $violations router violations ($out/drc.rpt)"
}

set faults 0
if {[info procs tool_check_wiring] ne ""} {
  set faults [tool_check_wiring]
  puts "eco: wiring: $faults faults, $eco_start_faults before the change, $stub_ends dead ends of kept upper wires"
  if {$faults > $eco_start_faults + $stub_ends} {
    error "eco: the change added [expr {$faults - $eco_start_faults}] wiring faults, with $stub_ends dead ends of kept upper wires"
  }
}

# Timing after the change
time_extracted $out/rpb_top.spef
set after_block [block_slacks]

# Report
set report [open $out/eco.txt w]
puts $report "Spare cells used"
puts $report [format "  %-20s %-6s %-22s %-22s %9s %9s %9s" change kind spare master x_um y_um from_pins]
foreach entry $eco_used {
  puts $report [format "  %-20s %-6s %-22s %-22s %9.3f %9.3f %9.1f" {*}$entry]
}
puts $report ""
puts $report "Patch nets, with the wire that each keeps and what was routed on $eco_bottom_layer to $eco_top_layer: [llength $eco_patch_nets]"
set file [open $out/kept.txt]
foreach line [split [string trim [read $file]] "\n"] {
  puts $report "  $line"
}
close $file
puts $report ""
puts $report "Slack of the paths through the touched pins, in ps: setup at the slow corner, hold at the fast one"
puts $report [format "  %-48s %14s %14s %14s %14s" pin setup_before setup_after hold_before hold_after]
foreach pin [lsort -unique $eco_touched_pins] {
  lassign [pin_slacks $pin] setup hold
  lassign {- -} setup_before hold_before
  if {[dict exists $eco_before $pin]} {
    lassign [dict get $eco_before $pin] setup_before hold_before
  }
  puts $report [format "  %-48s %14s %14s %14s %14s" $pin $setup_before $setup $hold_before $hold]
}
puts $report ""
puts $report "Block, in ps        setup slow   hold fast   setup all scenes   hold all scenes"
foreach {label figures} [list before $eco_before_block after $after_block] {
  puts $report [format "  %-16s %11.1f %11.1f %18.1f %17.1f" $label {*}$figures]
}
puts $report ""
puts $report "Router violations: $violations ($stub_ends dead ends of kept wires above $eco_top_layer apart)"
puts $report "Wiring faults: $faults ($eco_start_faults before the change)"
puts $report [format "Run time to the report: %d s" [expr {[clock seconds] - $eco_started}]]
close $report

set paths [open $out/eco_paths.txt w]
close $paths
foreach pin [lsort -unique $eco_touched_pins] {
  report_checks -through [timer_pin $pin] -path_delay max -scenes slow -fields {slew cap} -digits 1 >> $out/eco_paths.txt
  report_checks -through [timer_pin $pin] -path_delay min -scenes fast -fields {slew cap} -digits 1 >> $out/eco_paths.txt
}
report_checks -path_delay max -scenes slow -digits 2 > $out/worst_setup.txt
report_checks -path_delay min -scenes fast -digits 2 > $out/worst_hold.txt
