# Layout picture from a DEF, with the power mesh left out so that cells show

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef $kit_macro_lef_dir/$macro.lef
}
read_def $::env(RPB_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
set resolution 0.8
if {[info exists ::env(RPB_PICTURE_RESOLUTION)]} {
  set resolution $::env(RPB_PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(RPB_PICTURE)
