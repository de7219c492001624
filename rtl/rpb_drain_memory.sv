// Drain copies of the segment map and read context, with their port arbitration
module rpb_drain_memory
  import rpb_pkg::*;
#(
  localparam int CONTEXT_W = 1 + LEN_W + TAG_W
)
(
  input  logic                 clk,
  input  logic                 rst,

  // activation reads
  input  logic                 drain_read_req,
  input  logic [READ_ID_W-1:0] drain_read_id,
  output logic                 drain_read_ack,

  // free engine reads
  input  logic                 free_read_req,
  input  logic [READ_ID_W-1:0] free_read_id,
  output logic                 free_read_ack,

  // read data, the cycle after an ack
  output logic [CHAIN_W-1:0]   map_read_data,
  output logic [CONTEXT_W-1:0] context_read_data,

  // admission writes
  input  logic                 dmap_wr_req,
  input  logic [READ_ID_W-1:0] dmap_wr_id,
  input  logic [CHAIN_W-1:0]   dmap_wr_chain,
  output logic                 dmap_wr_ack,
  input  logic                 dctx_wr_req,
  input  logic [READ_ID_W-1:0] dctx_wr_id,
  input  logic [CONTEXT_W-1:0] dctx_wr_data,
  output logic                 dctx_wr_ack
);

  logic [1:0]           map_wait;
  logic [1:0]           context_wait;
  logic                 write_force;
  logic                 read_grant;
  logic [READ_ID_W-1:0] read_id;
  logic                 map_enable;
  logic [READ_ID_W-1:0] map_address;
  logic                 context_enable;
  logic [READ_ID_W-1:0] context_address;

  // Reads take both macros in one cycle. A write that has lost three cycles in a row
  // holds off both readers for one cycle, so every write is served within four.
  assign write_force = (map_wait == 2'd3) | (context_wait == 2'd3);

  // priority: drain read, free read, admission write
  assign drain_read_ack = drain_read_req & ~write_force;
  assign free_read_ack = free_read_req & ~drain_read_req & ~write_force;
  assign read_grant = drain_read_ack | free_read_ack;
  assign read_id = drain_read_req ? drain_read_id : free_read_id;
  assign dmap_wr_ack = dmap_wr_req & ~read_grant;
  assign dctx_wr_ack = dctx_wr_req & ~read_grant;

  // write wait counters
  always_ff @(posedge clk) begin
    if (rst) begin
      map_wait <= '0;
      context_wait <= '0;
    end else begin
      if (!dmap_wr_req || dmap_wr_ack) begin
        map_wait <= '0;
      end else if (map_wait != 2'd3) begin
        map_wait <= map_wait + 2'd1;
      end
      if (!dctx_wr_req || dctx_wr_ack) begin
        context_wait <= '0;
      end else if (context_wait != 2'd3) begin
        context_wait <= context_wait + 2'd1;
      end
    end
  end

  // segment map, drain copy
  assign map_enable = read_grant | dmap_wr_ack;
  assign map_address = read_grant ? read_id : dmap_wr_id;

  rpb_sram_64x256 u_map (
    .clk  (clk),
    .ce   (map_enable),
    .we   (dmap_wr_ack),
    .addr (map_address),
    .wdata(dmap_wr_chain),
    .rdata(map_read_data)
  );

  // read context, drain copy
  assign context_enable = read_grant | dctx_wr_ack;
  assign context_address = read_grant ? read_id : dctx_wr_id;

  rpb_sram_64x28 u_context (
    .clk  (clk),
    .ce   (context_enable),
    .we   (dctx_wr_ack),
    .addr (context_address),
    .wdata(dctx_wr_data),
    .rdata(context_read_data)
  );

  // writes served within four cycles
  a_map_write_served : assert property (@(posedge clk) disable iff (rst !== 1'b0) dmap_wr_req && map_wait == 2'd3 |-> dmap_wr_ack);
  a_context_write_served : assert property (@(posedge clk) disable iff (rst !== 1'b0) dctx_wr_req && context_wait == 2'd3 |-> dctx_wr_ack);

endmodule
