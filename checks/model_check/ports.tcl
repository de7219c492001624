# Timing at the ports of the routed block, or of its timing model, at one corner

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(RPB_CORNER)

# Liberty: the model alone, or the kit's cells and macros at this corner
if {[info exists ::env(RPB_LIBS)] && $::env(RPB_LIBS) ne ""} {
  foreach lib $::env(RPB_LIBS) {
    read_liberty $lib
  }
} else {
  source $root/flow/settings/kit.tcl
  foreach vt $kit_vts {
    foreach group $kit_lib_groups {
      read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format [string map [list _SS_ _${corner}_] $group] $vt]
    }
  }
  foreach macro $kit_macros {
    read_liberty $kit_macro_lib_dir/$macro.lib
  }
}

if {[info exists ::env(RPB_DB)] && $::env(RPB_DB) ne ""} {
  read_db $::env(RPB_DB)
} else {
  read_verilog $::env(RPB_NETLIST)
  link_design $::env(RPB_TOP)
}
if {[info exists ::env(RPB_SPEF)] && $::env(RPB_SPEF) ne ""} {
  read_spef $::env(RPB_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(RPB_SDC)
report_worst_slack -max
report_worst_slack -min

set out [open $::env(RPB_OUT) w]

# Ports, supplies aside
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set role [expr {$name in $sources ? "clock" : "data"}]
  puts $out [join [list port $name $direction $role] \t]
  if {$role eq "data" && $direction in {input output}} {
    lappend ports $port
  }
}

# Worst path at each port, by side, edge and clock
# An input gives the arrival at the port that just meets the check (latest
# for setup, earliest for hold), an output its arrival. Paths that end on a
# set_max_delay are marked as bounds.
set count 0
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 4 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 4 -endpoint_path_count 4]
      }
      foreach end $ends {
        set points [get_property $end points]
        set launch [get_property $end startpoint_clock]
        set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
        set target [$end target_clk]
        set capture [expr {$target in {"" NULL} ? "-" : [get_name $target]}]
        set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
        set slack [get_property $end slack]
        if {$direction eq "input"} {
          set arrival [get_property [lindex $points 0] arrival]
          set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        } else {
          set value [get_property [lindex $points end] arrival]
        }
        puts $out [join [list item $name $direction $side $edge $launch $capture $kind $value] \t]
        incr count
      }
    }
  }
}

# Earliest and latest clock arrival at the registers
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock [get_name $clock] -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] > 0} {
    puts $out [join [list latency [get_name $clock] [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] \t]
  }
}

puts $out [join [list done $count] \t]
close $out
