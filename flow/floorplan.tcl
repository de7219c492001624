# Floorplan: outline, tracks, pins, macros, notch, taps, grid and scan swap

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit floorplan power rules place} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef $kit_macro_lef_dir/$macro.lef
}
source $flow_dir/libraries.tcl
read_verilog $::env(RPB_NETLIST)
link_design rpb_top
read_sdc $::env(RPB_SDC)

source $out/outline.tcl
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $flow_dir/tracks.tcl

source $out/pins.tcl
source $flow_dir/macros.tcl
source $flow_dir/notch.tcl
source $flow_dir/mouths.tcl

# Taps, with rows cut around the macros' halos
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/taps.tcl

if {[info exists ::env(RPB_TOOL_HOOKS)]} {
  source $::env(RPB_TOOL_HOOKS)
}
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

write_db $out/rpb_top.odb
write_def $out/rpb_top.def
write_verilog $out/rpb_top.v
