# Static drop with the macros' figures and the planned logic power
set logic_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $pdn_macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $pdn_macro_mw $master] * 1e-3}]
  } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* $master]} {
    lappend logic_cells $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
set cell_power [expr {$pdn_ir_logic_mw * 1e-3 / max(1, [llength $logic_cells])}]
foreach inst $logic_cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}

# The parent feeds the block over its M9 pins, so every M9 strap carries a
# source every few microns along its length.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach net_name [list $pdn_power_net $pdn_ground_net] voltage [list $pdn_ir_voltage 0.0] {
  set sources [open $out/ir_sources_$net_name.txt w]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      for {set y [expr {[$box yMin] / double($micron) + $pdn_ir_source_pitch / 2.0}]} {$y < [$box yMax] / double($micron)} {set y [expr {$y + $pdn_ir_source_pitch}]} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $pdn_m9_width $voltage]
      }
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $out/ir_sources_$net_name.txt -voltage_file $out/ir_$net_name.csv
}
