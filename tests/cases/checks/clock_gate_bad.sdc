# Shift clock, with the scan enable at 1 and the closed gate's controls at 0
create_clock -name clk_core -period 10000 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports gate_enable]
set_case_analysis 0 [get_ports test_hold]
