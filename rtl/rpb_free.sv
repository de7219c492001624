// Free engine: returns a retired read's segments and, after its quarantine, its read id.
//
// A retired read waits in the pending-free bitmap until the engine reads its chain and
// length from the drain copies. The chain then goes back to the free lists eight segments a
// cycle, one per bank, because consecutive chain segments sit in consecutive banks. Each
// retire also enters a delay line, and the id returns to the pool only once its chain is
// free and the delay line has let it through.
module rpb_free
  import rpb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // retire from the drain
  input  logic                           retire_valid,
  input  logic [READ_ID_W-1:0]           retire_id,

  // chain and length reads through the drain
  output logic                           free_read_req,
  output logic [READ_ID_W-1:0]           free_read_id,
  input  logic                           free_read_ack,
  input  logic [CHAIN_W-1:0]             free_read_chain,
  input  logic [LEN_W-1:0]               free_read_length,

  // freed segments, one per bank
  output logic [BANKS-1:0]               seg_free_valid,
  output logic [BANKS*SEG_INDEX_W-1:0]   seg_free_index,

  // read id back to the pool
  output logic                           id_return_valid,
  output logic [READ_ID_W-1:0]           id_return_id,

  output logic [EVENTS-1:0]              events
);

  localparam int SEGMENT_INDEX_W = $clog2(CHAIN_SEGS);
  localparam int GROUPS = CHAIN_SEGS / BANKS;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int GROUP_BITS = BANKS * SEG_W;

  // pending and pick
  logic [READS-1:0]     pending;
  logic                 pending_found;
  logic [READ_ID_W-1:0] pending_first;
  logic                 pick_valid;
  logic [READ_ID_W-1:0] pick_id;
  logic                 pick_load;

  // chain read and release
  logic                         capture;
  logic [READ_ID_W-1:0]         capture_id;
  logic                         chain_clk;
  logic [CHAIN_W-1:0]           chain;
  logic                         busy;
  logic [READ_ID_W-1:0]         busy_id;
  logic [GROUP_W-1:0]           group;
  logic [SEGMENT_INDEX_W-1:0]   last_segment;
  logic [LEN_W-1:0]             length_less;
  logic                         group_last;
  logic [BANKS-1:0]             group_mask;
  logic                         release_active;
  logic                         release_last;
  logic [READ_ID_W-1:0]         release_id;
  logic [GROUP_BITS-1:0]        release_segments;
  logic [BANKS-1:0]             release_mask;
  logic [BANKS-1:0]             release_valid;
  logic [BANKS*SEG_INDEX_W-1:0] release_index;

  // quarantine and return
  logic [QUARANTINE_CYCLES-1:0] line_valid;
  logic [READ_ID_W-1:0]         line_id [QUARANTINE_CYCLES];
  logic [READS-1:0]             freed;
  logic [READS-1:0]             aged;
  logic [READS-1:0]             ready;
  logic                         ready_found;
  logic [READ_ID_W-1:0]         ready_first;

  // lowest pending read
  always_comb begin
    pending_found = 1'b0;
    pending_first = '0;
    for (int r = READS - 1; r >= 0; r--) begin
      if (pending[r]) begin
        pending_found = 1'b1;
        pending_first = READ_ID_W'(r);
      end
    end
  end

  assign pick_load = pending_found & (~pick_valid | free_read_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pick_valid <= 1'b0;
      pick_id <= '0;
    end else begin
      for (int r = 0; r < READS; r++) begin
        if (retire_valid && retire_id == READ_ID_W'(r)) begin
          pending[r] <= 1'b1;
        end else if (pick_load && pending_first == READ_ID_W'(r)) begin
          pending[r] <= 1'b0;
        end
      end
      if (pick_load) begin
        pick_valid <= 1'b1;
        pick_id <= pending_first;
      end else if (free_read_ack) begin
        pick_valid <= 1'b0;
      end
    end
  end

  // The next chain may be read during the last group of the current one, because it is
  // captured a cycle later, after that group has gone out.
  assign free_read_req = pick_valid & ~capture & (~busy | group_last);
  assign free_read_id = pick_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      capture_id <= '0;
    end else begin
      capture <= free_read_ack;
      capture_id <= pick_id;
    end
  end

  // chain register
  rpb_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gclk       (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= free_read_chain;
  end

  assign length_less = free_read_length - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      busy_id <= '0;
      group <= '0;
      last_segment <= '0;
    end else if (capture) begin
      busy <= 1'b1;
      busy_id <= capture_id;
      group <= '0;
      last_segment <= SEGMENT_INDEX_W'(length_less >> 9);
    end else if (busy) begin
      group <= group + 1'b1;
      if (group_last) begin
        busy <= 1'b0;
      end
    end
  end

  // next group of eight chain segments and which of them the read uses
  assign group_last = group == last_segment[SEGMENT_INDEX_W-1 -: GROUP_W];

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      group_mask[j] = !group_last || BANK_W'(j) <= last_segment[BANK_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_active <= 1'b0;
      release_last <= 1'b0;
    end else begin
      release_active <= busy;
      release_last <= busy & group_last;
    end
  end

  always_ff @(posedge clk) begin
    release_id <= busy_id;
    release_segments <= chain[group * GROUP_BITS +: GROUP_BITS];
    release_mask <= group_mask;
  end

  // steer each segment to its bank
  always_comb begin
    release_valid = '0;
    release_index = '0;
    for (int j = 0; j < BANKS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (release_active && release_mask[j] && release_segments[j*SEG_W + SEG_INDEX_W +: BANK_W] == BANK_W'(b)) begin
          release_valid[b] = 1'b1;
          release_index[b*SEG_INDEX_W +: SEG_INDEX_W] = release_segments[j*SEG_W +: SEG_INDEX_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_free_valid <= '0;
      seg_free_index <= '0;
    end else begin
      seg_free_valid <= release_valid;
      seg_free_index <= release_index;
    end
  end

  // quarantine delay line, started by the retire
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[QUARANTINE_CYCLES-2:0], retire_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_id[0] <= retire_id;
    for (int i = 1; i < QUARANTINE_CYCLES; i++) begin
      line_id[i] <= line_id[i-1];
    end
  end

  // id return once the chain is free and the quarantine has passed
  assign ready = freed & aged;

  always_comb begin
    ready_found = 1'b0;
    ready_first = '0;
    for (int r = READS - 1; r >= 0; r--) begin
      if (ready[r]) begin
        ready_found = 1'b1;
        ready_first = READ_ID_W'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freed <= '0;
      aged <= '0;
      id_return_valid <= 1'b0;
      id_return_id <= '0;
    end else begin
      for (int r = 0; r < READS; r++) begin
        if (release_last && release_id == READ_ID_W'(r)) begin
          freed[r] <= 1'b1;
        end else if (ready_found && ready_first == READ_ID_W'(r)) begin
          freed[r] <= 1'b0;
        end
        if (line_valid[QUARANTINE_CYCLES-1] && line_id[QUARANTINE_CYCLES-1] == READ_ID_W'(r)) begin
          aged[r] <= 1'b1;
        end else if (ready_found && ready_first == READ_ID_W'(r)) begin
          aged[r] <= 1'b0;
        end
      end
      id_return_valid <= ready_found;
      id_return_id <= ready_first;
    end
  end

  always_comb begin
    events = '0;
    events[EV_READ_FREED] = id_return_valid;
  end

  // a read is retired once per use of its id
  a_retire_once : assert property (@(posedge clk) disable iff (rst !== 1'b0) retire_valid |-> !(pending[retire_id] || freed[retire_id] || aged[retire_id]));

endmodule
