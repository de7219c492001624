# Functional mode of rpb_top, in ps and fF

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fab
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test ports are held at 0 in functional mode, so the scan muxes, the clock
# gates' test enables and the reset synchronizer bypass take their functional arm.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have one timing view for every corner, so they get twice
# the derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# Responses from the transport
set_input_delay {*}$core -max 350 [get_ports {rsp_tvalid rsp_tdata* rsp_tkeep* rsp_tlast rsp_tuser*}]
set_input_delay {*}$core -min 0 [get_ports {rsp_tvalid rsp_tdata* rsp_tkeep* rsp_tlast rsp_tuser*}]
set_output_delay {*}$core -max 400 [get_ports rsp_tready]
set_output_delay {*}$core -min 0 [get_ports rsp_tready]

# Descriptors from the transport
set_input_delay {*}$core -max 450 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 400 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Credits, receiver-not-ready, publish and slot reports
set_output_delay {*}$core -max 400 [get_ports flow_*]
set_output_delay {*}$core -min 0 [get_ports flow_*]

# Drain stream to the back end
set_output_delay {*}$core -max 500 [get_ports {drn_tvalid drn_tdata* drn_tkeep* drn_tlast drn_tid* drn_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {drn_tvalid drn_tdata* drn_tkeep* drn_tlast drn_tid* drn_tuser*}]
set_input_delay {*}$core -max 500 [get_ports drn_tready]
set_input_delay {*}$core -min 0 [get_ports drn_tready]

# Drain acknowledge
set_input_delay {*}$core -max 500 [get_ports ack_*]
set_input_delay {*}$core -min 0 [get_ports ack_*]

# AHB-Lite slave and interrupt
set_input_delay {*}$fab -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay {*}$fab -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_output_delay {*}$fab -max 1000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fab -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]

# Scan chains, idle in this mode
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Every path between the two clocks passes a two-flop synchronizer, or carries
# handshake data that is held stable until the synchronized request arrives.
# The clocks are asynchronous, so the cycle check is replaced by a 1 ns bound
# and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Resets
# Each reset gets its own clock's port budget, so that the timer starts its
# paths at all. The bound below then replaces the cycle check.
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab -max 500 [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0 [get_ports rst_fab_n]

# The resets are asynchronous to the clocks and reach only the first stage of
# the reset synchronizers, so their paths are bounded at 1 ns and hold is not
# checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
