// Core and fabric resets, port enables and the core reset seen by the fabric
module rpb_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic scan_mode,
  output logic core_rst,
  output logic core_ports_en,
  output logic fab_rst,
  output logic fab_ports_en,
  output logic core_rst_fab
);

  logic core_logic_reset;
  logic core_ports_open;
  logic fab_logic_reset;
  logic fab_ports_open;
  logic core_open_fab;

  // sequencing per domain
  rpb_reset_domain u_core (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .logic_reset (core_logic_reset),
    .ports_open  (core_ports_open)
  );

  rpb_reset_domain u_fab (
    .clk         (clk_fab),
    .rst_n       (rst_fab_n),
    .logic_reset (fab_logic_reset),
    .ports_open  (fab_ports_open)
  );

  // The other side counts a domain as in reset from its ports closing to
  // their opening, which covers the whole logic reset of that domain.
  rpb_sync #(.W(1)) u_core_to_fab (
    .clk (clk_fab),
    .d   (core_ports_open),
    .q   (core_open_fab)
  );

  // Scan bypass: in test modes the reset pin also resets the logic directly.
  // It is an OR rather than a mux, because synthesis adds a consensus term to
  // a mux that leaves the pin timed to every reset flop and output port even
  // with scan_mode held at 0. The port enables stay on their flops.
  assign core_rst = (scan_mode && !rst_core_n) || core_logic_reset;
  assign core_ports_en = core_ports_open;
  assign fab_rst = (scan_mode && !rst_fab_n) || fab_logic_reset;
  assign fab_ports_en = fab_ports_open;
  assign core_rst_fab = (scan_mode && !rst_core_n) || !core_open_fab;

endmodule
