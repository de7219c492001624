# Netlists of the routed block for the hand-off

read_db $::env(RPB_IN)
set out $::env(RPB_OUT)

# Fill, decap and tap cells, by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $out/rpb_top.v
write_verilog -include_pwr_gnd $out/rpb_top.physical.v
