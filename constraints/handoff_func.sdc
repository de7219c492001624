# rpb_top functional mode at its ports, with its timing model, in ps and fF
# make views-timing puts the dictionary rpb_insertion ahead of these lines.

# Corner, one of the keys of rpb_insertion
if {![info exists rpb_corner]} {
  set rpb_corner SS
}

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fab
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Budget clocks
# The block's budgets count from the clock edge at one of its registers, near
# the mean clock arrival, which comes the insertion delay after the edge at
# its clock port. Each virtual clock carries that register's early and late
# arrival, so that a budget below means what it meant in the block's own
# sign-off. Outputs come out up to 30 ps tighter at SS than there, because
# the block's own timing takes back the pessimism of the clock path that the
# launching register shares with that register.
create_clock -name clk_core_registers -period 1000
lassign [dict get $rpb_insertion $rpb_corner clk_core] early late
set_clock_latency -source -early $early [get_clocks clk_core_registers]
set_clock_latency -source -late $late [get_clocks clk_core_registers]
set_clock_uncertainty -setup 30 [get_clocks clk_core_registers]
set_clock_uncertainty -hold 8 [get_clocks clk_core_registers]
create_clock -name clk_fab_registers -period 2000
lassign [dict get $rpb_insertion $rpb_corner clk_fab] early late
set_clock_latency -source -early $early [get_clocks clk_fab_registers]
set_clock_latency -source -late $late [get_clocks clk_fab_registers]
set_clock_uncertainty -setup 60 [get_clocks clk_fab_registers]
set_clock_uncertainty -hold 8 [get_clocks clk_fab_registers]

# The clock ports are propagated, so that the model's arcs count from the
# edge at its pins. With ideal clocks the timer would move the model's edge
# back by its own insertion delay, which the budget clocks already carry.
set_propagated_clock [get_clocks {clk_core clk_fab}]

# The two clocks are asynchronous. Every crossing passes a synchronizer inside
# the block, which bounds the crossing itself.
set_clock_groups -asynchronous -group {clk_core clk_core_registers} -group {clk_fab clk_fab_registers}

# Test ports are held at 0 in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Loads
# The block was signed off with 8 fF on every output and a BUFx4 of the kit
# driving every input. The chip replaces both with its own nets, so no
# driver is named here.
set_load 8 [all_outputs]

# On-chip variation
# The model's clock-to-output arcs leave out the block's derates, so these
# apply to them, or the chip's own in their place. Setup and hold already
# carry the derated paths inside the block.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core [list -clock clk_core_registers]
set fab [list -clock clk_fab_registers]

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

# Resets
# Both resets are asynchronous and pass a two-flop synchronizer inside the
# block, so the chip may assert and release them at any time.
set_false_path -from [get_ports {rst_core_n rst_fab_n}]
