// Register block: fabric-side AHB-Lite slave, core-side registers and counters
module rpb_regs
  import rpb_pkg::*;
(
  input  logic              clk_core,
  input  logic              core_rst,
  input  logic              clk_fab,
  input  logic              fab_rst,
  input  logic              fab_ports_en,
  input  logic              core_rst_fab,
  input  logic              scan_en,

  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic              ahb_hready,
  input  logic [31:0]       ahb_hwdata,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic              ahb_irq,

  input  logic [EVENTS-1:0] events,
  input  logic [8:0]        status_free,
  input  logic [6:0]        status_ids_used,
  input  logic              status_rnr,
  output logic              admit_enable,
  output logic              rnr_force,
  output logic [8:0]        floor
);

  logic        request;
  logic        request_core;
  logic        request_write;
  logic [4:0]  request_word;
  logic [11:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_fab;
  logic [31:0] response_rdata;
  logic        irq_core;

  rpb_ahb_slave u_slave (
    .clk            (clk_fab),
    .rst            (fab_rst),
    .ports_en       (fab_ports_en),
    .core_in_reset  (core_rst_fab),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge_fab),
    .response_rdata (response_rdata)
  );

  // handshake and interrupt crossings
  rpb_sync #(.W(1)) u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  rpb_sync #(.W(1)) u_acknowledge_sync (
    .clk (clk_fab),
    .d   (acknowledge),
    .q   (acknowledge_fab)
  );

  rpb_sync #(.W(1)) u_irq_sync (
    .clk (clk_fab),
    .d   (irq_core),
    .q   (ahb_irq)
  );

  rpb_regs_core u_core (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .request         (request_core),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .events          (events),
    .status_free     (status_free),
    .status_ids_used (status_ids_used),
    .status_rnr      (status_rnr),
    .admit_enable    (admit_enable),
    .rnr_force       (rnr_force),
    .floor           (floor),
    .irq             (irq_core)
  );

endmodule
