// Drain output FIFO and the drn_ stream port.
//
// Beats arrive from the data buffer with their sideband and wait here until the back end
// takes them. The output register is the head of the FIFO and drives the port pins
// directly, with seven entries behind it, and a beat that finds those empty goes straight
// to the output register. Every entry is reserved by a credit at issue, so an arriving
// beat always finds room.
module rpb_drain_output
  import rpb_pkg::*;
#(
  localparam int BYTE_COUNT_W = $clog2(KEEP_W)
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          ports_en,
  input  logic                          scan_en,

  // beat from the data buffer
  input  logic                          arrive_valid,
  input  logic [BEAT_W-1:0]             arrive_data,
  input  logic [READ_ID_W-1:0]          arrive_id,
  input  logic [TAG_W-1:0]              arrive_tag,
  input  logic [BEAT_INDEX_W-1:0]       arrive_beat,
  input  logic                          arrive_last,
  input  logic [BYTE_COUNT_W-1:0]       arrive_count,

  // drain stream
  output logic                          drn_tvalid,
  input  logic                          drn_tready,
  output logic [BEAT_W-1:0]             drn_tdata,
  output logic [KEEP_W-1:0]             drn_tkeep,
  output logic                          drn_tlast,
  output logic [READ_ID_W-1:0]          drn_tid,
  output logic [BEAT_INDEX_W+TAG_W-1:0] drn_tuser,

  // beat taken on the port in this cycle
  output logic                          taken,
  output logic                          taken_last,
  output logic [READ_ID_W-1:0]          taken_id
);

  localparam int SPARE = DRAIN_FIFO_DEPTH - 1;
  localparam int POINTER_W = $clog2(SPARE);
  localparam int COUNT_W = $clog2(SPARE + 1);
  localparam int SIDE_W = READ_ID_W + TAG_W + BEAT_INDEX_W + 1 + BYTE_COUNT_W;
  localparam int PORT_SIDE_W = READ_ID_W + TAG_W + BEAT_INDEX_W + 1 + KEEP_W;

  logic [SIDE_W-1:0]    arrive_side;
  logic [BEAT_W-1:0]    spare_data [SPARE];
  logic [SIDE_W-1:0]    spare_side [SPARE];
  logic [POINTER_W-1:0] spare_write;
  logic [SPARE-1:0]     spare_select;
  logic [COUNT_W-1:0]   spare_count;
  logic                 spare_empty;
  logic [BEAT_W-1:0]    spare_head_data;
  logic [SIDE_W-1:0]    spare_head_side;
  logic                 push;

  logic                   head_valid;
  logic                   head_free;
  logic                   load_from_spare;
  logic                   load_from_arrival;
  logic                   head_load;
  logic                   head_clk;
  logic [BEAT_W-1:0]      head_data;
  logic [PORT_SIDE_W-1:0] head_side;
  logic [PORT_SIDE_W-1:0] arrive_port_side;
  logic [PORT_SIDE_W-1:0] spare_port_side;

  assign arrive_side = {arrive_id, arrive_tag, arrive_beat, arrive_last, arrive_count};

  // head and FIFO moves
  assign taken = head_valid & ports_en & drn_tready;
  assign head_free = ~head_valid | taken;
  assign spare_empty = spare_count == '0;
  assign load_from_spare = head_free & ~spare_empty;
  assign load_from_arrival = head_free & spare_empty & arrive_valid;
  assign head_load = load_from_spare | load_from_arrival;
  assign push = arrive_valid & ~load_from_arrival;

  // FIFO entries
  for (genvar i = 0; i < SPARE; i++) begin : g_spare
    logic              entry_clk;
    logic [BEAT_W-1:0] data;
    logic [SIDE_W-1:0] side;

    rpb_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && spare_write == POINTER_W'(i)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= arrive_data;
      side <= arrive_side;
    end

    assign spare_data[i] = data;
    assign spare_side[i] = side;
  end

  // FIFO pointers, the read side one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_write <= '0;
      spare_select <= SPARE'(1);
      spare_count <= '0;
    end else begin
      if (push) begin
        spare_write <= (spare_write == POINTER_W'(SPARE - 1)) ? '0 : spare_write + 1'b1;
      end
      if (load_from_spare) begin
        spare_select <= {spare_select[SPARE-2:0], spare_select[SPARE-1]};
      end
      spare_count <= spare_count + COUNT_W'(push) - COUNT_W'(load_from_spare);
    end
  end

  always_comb begin
    spare_head_data = '0;
    spare_head_side = '0;
    for (int i = 0; i < SPARE; i++) begin
      spare_head_data = spare_head_data | (spare_data[i] & {BEAT_W{spare_select[i]}});
      spare_head_side = spare_head_side | (spare_side[i] & {SIDE_W{spare_select[i]}});
    end
  end

  // The keep bits are decoded on the way into the output register, so the pins come from flops.
  function automatic logic [PORT_SIDE_W-1:0] port_side(logic [SIDE_W-1:0] side);
    logic [KEEP_W-1:0]       keep;
    logic                    last;
    logic [BYTE_COUNT_W-1:0] count;
    last = side[BYTE_COUNT_W];
    count = side[BYTE_COUNT_W-1:0];
    for (int i = 0; i < KEEP_W; i++) begin
      keep[i] = ~last | (BYTE_COUNT_W'(i) <= count);
    end
    return {side[SIDE_W-1:BYTE_COUNT_W], keep};
  endfunction

  assign arrive_port_side = port_side(arrive_side);
  assign spare_port_side = port_side(spare_head_side);

  // output register
  rpb_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load | rst),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  // The register is clocked only on a load, which takes the FIFO's head whenever the FIFO
  // holds a beat, so spare_empty picks the source and drn_tready stays off the wide select.
  always_ff @(posedge head_clk) begin
    head_data <= spare_empty ? arrive_data : spare_head_data;
  end

  // The sideband is reset so that drn_tlast, drn_tid and drn_tuser are known from reset on.
  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_side <= '0;
    end else begin
      head_side <= spare_empty ? arrive_port_side : spare_port_side;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (taken) begin
      head_valid <= 1'b0;
    end
  end

  // port
  assign drn_tvalid = head_valid & ports_en;
  assign drn_tdata = head_data;
  assign {drn_tid, drn_tuser[TAG_W-1:0], drn_tuser[TAG_W +: BEAT_INDEX_W], drn_tlast, drn_tkeep} = head_side;
  assign taken_last = taken & drn_tlast;
  assign taken_id = drn_tid;

  // credits keep arrivals within the storage
  a_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> (spare_count < COUNT_W'(SPARE) || load_from_spare));

endmodule
