# Liberty at the slow corner, cells of every Vt and the macros
foreach vt $kit_vts {
  foreach group $kit_lib_groups {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $kit_macros {
  read_liberty $kit_macro_lib_dir/$macro.lib
}
