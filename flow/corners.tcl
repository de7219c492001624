# Liberty at the slow and fast corners, cells of every Vt and the macros

set corner_files [dict create slow {} fast {}]
foreach vt $kit_vts {
  foreach group $kit_lib_groups {
    dict lappend corner_files slow $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
  foreach group $kit_fast_lib_groups {
    dict lappend corner_files fast $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $kit_macros {
  dict lappend corner_files slow $kit_macro_lib_dir/$macro.lib
  dict lappend corner_files fast $kit_macro_lib_dir/$macro.lib
}

define_corners slow fast
foreach corner {slow fast} {
  foreach file [dict get $corner_files $corner] {
    read_liberty -corner $corner $file
  }
}

# Modes
# The functional mode owns the slow and fast corners. Scan shift gets scenes of
# its own at both corners, so that every repair also sees its hold paths: in
# shift the two clock ports carry one tester clock and the crossings between
# them are timed as one clock. Reading again after the tree updates both modes.
# The tree is built and balanced in the functional mode alone, because in shift
# the balancing tries to bring the fabric tree to the core tree's latency.
# A third mode, for the flow only, leaves the ports that case analysis holds
# free and has no clocks. Its one scene, at the slow corner, gives the slews of
# the scan_en and scan_mode trees, which both sign-off modes hold constant at
# the flops.
set case_free_sdc [file join [file dirname [file normalize [info script]]] case_free.sdc]
set mode_scenes {}
proc read_modes {{modes {func shift case_free}}} {
  global corner_files mode_scenes case_free_sdc port_delay_mode port_delay_calls
  set_mode func
  set port_delay_mode func
  dict unset port_delay_calls func
  read_sdc -mode func $::env(RPB_SDC)
  if {"shift" in $modes && [info exists ::env(RPB_SHIFT_SDC)] && $::env(RPB_SHIFT_SDC) ne ""} {
    set port_delay_mode shift
    dict unset port_delay_calls shift
    read_sdc -mode shift $::env(RPB_SHIFT_SDC)
    if {"shift" ni $mode_scenes} {
      foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
      }
      lappend mode_scenes shift
    }
  }
  if {"case_free" in $modes} {
    read_sdc -mode case_free $case_free_sdc
    if {"case_free" ni $mode_scenes} {
      define_scene case_free_slow -mode case_free -liberty [dict get $corner_files slow]
      lappend mode_scenes case_free
    }
  }
  set port_delay_mode ""
  set_scene slow
}

# Port budgets per corner
# After the tree the SDC counts each port delay from the register nearest the
# mean clock arrival. at_mean_arrival picks one register for every scene at
# once, and when the SDC is read, which in the routing stage is before any
# wire is known. On closing run closure_e its pick was clocked 18 ps after the mean at
# FF. Sign-off picks the register nearest the mean at each corner on the
# extracted wires. The calls that name a reference pin are kept as read, and
# port_references gives every min delay the pick of the mode's fast scene and
# every max delay that of its slow scene, on the parasitics of the moment.
set port_delay_mode ""
set port_delay_calls [dict create]
foreach command {set_input_delay set_output_delay} {
  if {[info commands sdc_$command] ne ""} {
    continue
  }
  rename $command sdc_$command
  proc $command {args} [format {
    global port_delay_mode port_delay_calls
    if {$port_delay_mode ne "" && "-reference_pin" in $args} {
      dict lappend port_delay_calls $port_delay_mode [list %1$s $args]
    }
    sdc_%1$s {*}$args
  } $command]
}

proc port_references {} {
  global port_delay_calls
  dict for {mode calls} $port_delay_calls {
    set_mode $mode
    set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
    set chosen [dict create]
    foreach call $calls {
      lassign $call command arguments
      set at [lsearch -exact $arguments -clock]
      if {$at < 0} {
        error "port references: $command $arguments names no clock"
      }
      set clock [lindex $arguments $at+1]
      if {![dict exists $chosen $clock]} {
        set sinks [::clock_arrival::sinks $clock]
        foreach {role corner} {min fast max slow} {
          set scene $prefix$corner
          if {![dict exists $sinks $scene]} {
            error "port references: no register arrival of $clock in scene $scene"
          }
          set pins [dict get $sinks $scene]
          set mean [::clock_arrival::mean $pins]
          set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
          lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
          dict set chosen $clock $role $pin
          puts [format "port references: %s %s %s at %.1f ps from the mean of %.1f ps" \
            $scene $clock $name $gap $mean]
        }
      }
      set roles {}
      foreach role {min max} {
        if {"-$role" in $arguments} {
          lappend roles $role
        }
      }
      if {[llength $roles] == 0} {
        set roles {min max}
      }
      set at [expr {[lsearch -exact $arguments -reference_pin] + 1}]
      foreach role $roles {
        set changed [lreplace $arguments $at $at [dict get $chosen $clock $role]]
        if {"-$role" ni $changed} {
          set changed [linsert $changed 0 -$role]
        }
        sdc_$command {*}$changed
      }
    }
  }
  set_scene slow
}
