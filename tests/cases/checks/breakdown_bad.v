module rpb_top (clk_core,
    enable,
    scan_en,
    scan_in,
    scan_out,
    count_out);
 input clk_core;
 input enable;
 input scan_en;
 input scan_in;
 output scan_out;
 output count_out;

 wire clknet_0_clk_core;
 wire gated_clk;
 wire count_0_n;
 wire count_0_held;
 wire count_1_n;

 BUFx4_ASAP7_75t_R clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clknet_0_clk_core),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_state.count[0]$_DFF_P_  (.CLK(gated_clk),
    .D(count_1_n),
    .SE(scan_en),
    .SI(scan_in),
    .QN(count_0_n));
 BUFx2_ASAP7_75t_R hold1 (.A(count_0_n),
    .Y(count_0_held));
 SDFHx1_ASAP7_75t_R \u_state.count[1]$_DFF_P_  (.CLK(gated_clk),
    .D(count_0_n),
    .SE(scan_en),
    .SI(count_0_held),
    .QN(count_1_n));
 INVx1_ASAP7_75t_R _000101_ (.A(count_1_n),
    .Y(count_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 DECAPx2_ASAP7_75t_R FILLER_0_1 ();
endmodule
