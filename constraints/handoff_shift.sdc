# rpb_top scan shift mode at its ports, in ps and fF
# make views-timing puts the dictionary rpb_insertion ahead of these lines.

# Corner, one of the keys of rpb_insertion
if {![info exists rpb_corner]} {
  set rpb_corner SS
}

# Shift clock
# The tester drives the same 100 MHz clock into both clock ports, and the
# two are timed as one clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# Budget clocks
# As in the functional mode, each budget counts from the clock edge at the
# block's registers. The insertion delays are the functional mode's, on the
# same tree.
create_clock -name clk_core_registers -period 10000
lassign [dict get $rpb_insertion $rpb_corner clk_core] early late
set_clock_latency -source -early $early [get_clocks clk_core_registers]
set_clock_latency -source -late $late [get_clocks clk_core_registers]
create_clock -name clk_fab_registers -period 10000
lassign [dict get $rpb_insertion $rpb_corner clk_fab] early late
set_clock_latency -source -early $early [get_clocks clk_fab_registers]
set_clock_latency -source -late $late [get_clocks clk_fab_registers]
set_clock_uncertainty -setup 60 [get_clocks {clk_core_registers clk_fab_registers}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core_registers clk_fab_registers}]

# Propagated clock ports, as in the functional mode
set_propagated_clock [get_clocks {clk_core clk_fab}]

# Shift holds scan_mode at 1, and scan_en at 1 at the scan flops' SE pins.
# The clock gates' test enables see scan_en as a tester input, because held at
# 1 there the kit's clock gate passes no rising edge to the registers below it.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# Loads
# As in the functional mode, 8 fF on every output and a BUFx4 on every input
# stood for the tester in the block's sign-off. The chip replaces both.
set_load 8 [all_outputs]

# On-chip variation, as in the functional mode
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core [list -clock clk_core_registers]
set fab [list -clock clk_fab_registers]

# Scan chains
set_input_delay {*}$core -max 2500 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Resets, driven by the tester on the shift clock
set_input_delay {*}$core -max 2500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab -max 2500 [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0 [get_ports rst_fab_n]

# Core-side functional ports
set_input_delay {*}$core -max 2500 [get_ports {rsp_tvalid rsp_tdata* rsp_tkeep* rsp_tlast rsp_tuser* desc_valid desc_data* drn_tready ack_*}]
set_input_delay {*}$core -min 0 [get_ports {rsp_tvalid rsp_tdata* rsp_tkeep* rsp_tlast rsp_tuser* desc_valid desc_data* drn_tready ack_*}]
set_output_delay {*}$core -max 2500 [get_ports {rsp_tready desc_ready flow_* drn_tvalid drn_tdata* drn_tkeep* drn_tlast drn_tid* drn_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_tready desc_ready flow_* drn_tvalid drn_tdata* drn_tkeep* drn_tlast drn_tid* drn_tuser*}]

# Fabric-side functional ports
set_input_delay {*}$fab -max 2500 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay {*}$fab -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_output_delay {*}$fab -max 2500 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fab -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
