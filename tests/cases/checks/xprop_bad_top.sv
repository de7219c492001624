// A top with the block's ports whose credit pulse comes from a register without reset,
// so that it stays unknown after reset.
module rpb_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         rsp_tvalid,
  output logic         rsp_tready,
  input  logic [511:0] rsp_tdata,
  input  logic [63:0]  rsp_tkeep,
  input  logic         rsp_tlast,
  input  logic [39:0]  rsp_tuser,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic         flow_credit,
  output logic         flow_rnr,
  output logic         flow_pub_valid,
  output logic [11:0]  flow_pub_tag,
  output logic         flow_slot_free,
  output logic [7:0]   flow_slot_qp,
  output logic         drn_tvalid,
  input  logic         drn_tready,
  output logic [511:0] drn_tdata,
  output logic [63:0]  drn_tkeep,
  output logic         drn_tlast,
  output logic [5:0]   drn_tid,
  output logic [19:0]  drn_tuser,
  input  logic         ack_valid,
  input  logic [5:0]   ack_handle,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);
  logic ready;
  logic credit;

  always_ff @(posedge clk_core) begin
    ready <= rst_core_n;
    credit <= credit ^ desc_valid;
  end

  assign desc_ready = ready;
  assign rsp_tready = ready;
  assign flow_credit = credit;
  assign flow_rnr = !ready;
  assign flow_pub_valid = 1'b0;
  assign flow_pub_tag = '0;
  assign flow_slot_free = 1'b0;
  assign flow_slot_qp = '0;
  assign drn_tvalid = 1'b0;
  assign drn_tdata = '0;
  assign drn_tkeep = '0;
  assign drn_tlast = 1'b0;
  assign drn_tid = '0;
  assign drn_tuser = '0;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_irq = 1'b0;
  assign scan_out = '0;
endmodule
