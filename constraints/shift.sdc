# Scan shift mode of rpb_top, in ps and fF

source /opt/signoff/sdc.tcl

# Shift clock
# The tester drives the same 100 MHz clock into both clock ports. Each port
# keeps its functional clock name, and the two are timed as one clock, so the
# chains can cross from fabric flops to core flops through a lockup latch.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds scan_mode at 1, which lets the reset ports act directly instead
# of through their synchronizers, and scan_en at 1, which selects the scan
# input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is held at the scan flops' SE pins alone, and reaches the clock gates'
# test enables as a tester input. Held at 1 on a gate's SE, the kit's clock gate
# keeps only its conditional arc for the falling output, so no rising edge would
# reach the registers below the gate and their chain hops would go untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# Tester drivers and loads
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

set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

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
