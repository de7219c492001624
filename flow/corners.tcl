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
set mode_scenes_defined 0
proc read_modes {{modes {func shift}}} {
  global corner_files mode_scenes_defined
  set_mode func
  read_sdc -mode func $::env(RPB_SDC)
  if {"shift" in $modes && [info exists ::env(RPB_SHIFT_SDC)] && $::env(RPB_SHIFT_SDC) ne ""} {
    read_sdc -mode shift $::env(RPB_SHIFT_SDC)
    if {!$mode_scenes_defined} {
      foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
      }
    }
  }
  set mode_scenes_defined 1
  set_scene slow
}
