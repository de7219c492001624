# One clock, ideal ports, and a clock-path slew limit
create_clock -name clk_core -period 1000 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_max_transition 60 -clock_path [all_clocks]
