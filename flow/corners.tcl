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
# the scan_en and scan_mode trees, which both sign-off modes hold constant.
set case_free_sdc [file join [file dirname [file normalize [info script]]] case_free.sdc]
set mode_scenes {}
proc read_modes {{modes {func shift case_free}}} {
  global corner_files mode_scenes case_free_sdc
  set_mode func
  read_sdc -mode func $::env(RPB_SDC)
  if {"shift" in $modes && [info exists ::env(RPB_SHIFT_SDC)] && $::env(RPB_SHIFT_SDC) ne ""} {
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
  set_scene slow
}
