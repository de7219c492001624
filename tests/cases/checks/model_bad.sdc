# One clock, port budgets and derates, as the block's functional constraints set them
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_load 8 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_input_delay -clock clk_core -max 350 [get_ports {data_in data_bus*}]
set_input_delay -clock clk_core -min 0 [get_ports {data_in data_bus*}]
set_output_delay -clock clk_core -max 400 [get_ports {data_out bus_out}]
set_output_delay -clock clk_core -min 0 [get_ports {data_out bus_out}]
