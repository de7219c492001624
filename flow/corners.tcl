# Liberty at the slow and fast corners, cells of every Vt and the macros

define_corners slow fast
foreach vt $kit_vts {
  foreach group $kit_lib_groups {
    read_liberty -corner slow $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
  foreach group $kit_fast_lib_groups {
    read_liberty -corner fast $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $kit_macros {
  read_liberty -corner slow $kit_macro_lib_dir/$macro.lib
  read_liberty -corner fast $kit_macro_lib_dir/$macro.lib
}
