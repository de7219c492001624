// The drain sends landed reads out in publish order and checks the acknowledges.
//
// Published reads wait in a queue, and the oldest four are loaded into active slots with
// their chain, tag and length, while a refresh pipeline turns each slot's landed bitmap
// into a count of beats that may go out. Every cycle we issue one buffer read for the
// oldest slot whose next beat has landed and whose bank is not being written, as long as
// a credit for the output FIFO is left. A good acknowledge retires the read and hands it
// to the free engine.
module rpb_drain
  import rpb_pkg::*;
#(
  localparam int CONTEXT_W = 1 + LEN_W + TAG_W
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          ports_en,
  input  logic                          scan_en,

  // publish order
  input  logic                          pub_valid,
  input  logic [READ_ID_W-1:0]          pub_id,

  // per-read flops of the read table
  input  logic [READS*MAX_PKTS-1:0]     read_landed,
  input  logic [READS*PMTU_W-1:0]       read_pmtu,

  // placement bank in the next cycle
  input  logic                          wr_next_valid,
  input  logic [BANK_W-1:0]             wr_next_bank,

  // admission writes to the drain copies
  input  logic                          dmap_wr_req,
  input  logic [READ_ID_W-1:0]          dmap_wr_id,
  input  logic [CHAIN_W-1:0]            dmap_wr_chain,
  output logic                          dmap_wr_ack,
  input  logic                          dctx_wr_req,
  input  logic [READ_ID_W-1:0]          dctx_wr_id,
  input  logic [CONTEXT_W-1:0]          dctx_wr_data,
  output logic                          dctx_wr_ack,

  // free engine reads of the drain copies
  input  logic                          free_read_req,
  input  logic [READ_ID_W-1:0]          free_read_id,
  output logic                          free_read_ack,
  output logic [CHAIN_W-1:0]            free_read_chain,
  output logic [LEN_W-1:0]              free_read_length,

  // data buffer read port
  output logic                          rd_valid,
  output logic [BANK_W-1:0]             rd_bank,
  output logic [ROW_W-1:0]              rd_row,
  input  logic                          rd_data_valid,
  input  logic [BEAT_W-1:0]             rd_data,

  // drain stream
  output logic                          drn_tvalid,
  input  logic                          drn_tready,
  output logic [BEAT_W-1:0]             drn_tdata,
  output logic [KEEP_W-1:0]             drn_tkeep,
  output logic                          drn_tlast,
  output logic [READ_ID_W-1:0]          drn_tid,
  output logic [BEAT_INDEX_W+TAG_W-1:0] drn_tuser,

  // acknowledge and retire
  input  logic                          ack_valid,
  input  logic [READ_ID_W-1:0]          ack_handle,
  output logic                          retire_valid,
  output logic [READ_ID_W-1:0]          retire_id,

  output logic [EVENTS-1:0]             events
);

  localparam int ACTIVE_W = $clog2(DRAIN_ACTIVE);
  localparam int LIMIT_W = BEAT_INDEX_W + 1;
  localparam int BYTE_COUNT_W = $clog2(KEEP_W);
  localparam int CREDIT_W = $clog2(DRAIN_FIFO_DEPTH + 1);
  localparam int PREFIX_W = $clog2(MAX_PKTS + 1);
  localparam int PACKET_SHIFT_W = $clog2(4096 / 64);
  localparam int BUFFER_LATENCY = 3;
  localparam int SIDE_W = READ_ID_W + TAG_W + BEAT_INDEX_W + 1 + BYTE_COUNT_W;
  localparam int SEGMENT_INDEX_W = $clog2(CHAIN_SEGS);

  // publish order
  logic                 queue_head_valid;
  logic [READ_ID_W-1:0] queue_head_id;
  logic                 activate;

  // activation
  logic                    free_slot_found;
  logic [ACTIVE_W-1:0]     free_slot;
  logic                    load_valid;
  logic [ACTIVE_W-1:0]     load_slot;
  logic [READ_ID_W-1:0]    load_id;
  logic                    load_advance;
  logic                    drain_read_ack;
  logic                    fill_valid;
  logic [ACTIVE_W-1:0]     fill_slot;
  logic [READ_ID_W-1:0]    fill_id;
  logic [CHAIN_W-1:0]      map_read_data;
  logic [CONTEXT_W-1:0]    context_read_data;
  logic                    context_unused;
  logic [LEN_W-1:0]        fill_length;
  logic [LEN_W-1:0]        fill_length_less;
  logic [TAG_W-1:0]        fill_tag;
  logic [BEAT_INDEX_W-1:0] fill_last_beat;
  logic [BYTE_COUNT_W-1:0] fill_last_count;

  // slots
  logic [DRAIN_ACTIVE-1:0]    slot_busy;
  logic [DRAIN_ACTIVE-1:0]    slot_active;
  logic [DRAIN_ACTIVE-1:0]    slot_fill;
  logic [DRAIN_ACTIVE-1:0]    older [DRAIN_ACTIVE];
  logic [READ_ID_W-1:0]       slot_id [DRAIN_ACTIVE];
  logic [TAG_W-1:0]           slot_tag [DRAIN_ACTIVE];
  logic [CHAIN_W-1:0]         slot_chain [DRAIN_ACTIVE];
  logic [BEAT_INDEX_W-1:0]    slot_last_beat [DRAIN_ACTIVE];
  logic [BYTE_COUNT_W-1:0]    slot_last_count [DRAIN_ACTIVE];
  logic [BEAT_INDEX_W-1:0]    slot_beat [DRAIN_ACTIVE];
  logic [LIMIT_W-1:0]         slot_limit [DRAIN_ACTIVE];
  logic [DRAIN_ACTIVE-1:0]    slot_landed;
  logic [DRAIN_ACTIVE-1:0]    slot_final;
  logic [SEG_W-1:0]           slot_segment [DRAIN_ACTIVE];
  logic [SEG_W-1:0]           slot_following [DRAIN_ACTIVE];
  logic [LIMIT_W-1:0]         slot_limit_next [DRAIN_ACTIVE];
  logic [BEAT_INDEX_W-1:0]    slot_beat_after [DRAIN_ACTIVE];
  logic [DRAIN_ACTIVE-1:0]    slot_landed_now;
  logic [DRAIN_ACTIVE-1:0]    slot_landed_after;
  logic [DRAIN_ACTIVE-1:0]    slot_final_after;
  logic [DRAIN_ACTIVE-1:0]    slot_advance;
  logic [SEGMENT_INDEX_W-1:0] slot_after_index [DRAIN_ACTIVE];
  logic [DRAIN_ACTIVE-1:0]    slot_needy;

  // refresh of landed beats
  logic                               refresh_pick_found;
  logic [ACTIVE_W-1:0]                refresh_pick;
  logic [ACTIVE_W-1:0]                refresh_turn;
  logic                               refresh_start;
  logic [ACTIVE_W-1:0]                refresh_start_slot;
  logic [READ_ID_W-1:0]               refresh_start_id;
  logic                               refresh1_valid;
  logic [ACTIVE_W-1:0]                refresh1_slot;
  logic [READ_ID_W-1:0]               refresh1_id;
  logic [READS-1:0]                   refresh1_select;
  logic [MAX_PKTS-1:0]                refresh1_row;
  logic [PMTU_W-1:0]                  refresh1_pmtu;
  logic                               refresh2_valid;
  logic [ACTIVE_W-1:0]                refresh2_slot;
  logic [READ_ID_W-1:0]               refresh2_id;
  logic [MAX_PKTS-1:0]                refresh2_row;
  logic [PMTU_W-1:0]                  refresh2_pmtu;
  logic [PREFIX_W-1:0]                refresh2_prefix;
  logic [PREFIX_W+PACKET_SHIFT_W-1:0] refresh2_beats;
  logic [LIMIT_W-1:0]                 refresh2_limit;
  logic                               refresh3_valid;
  logic [ACTIVE_W-1:0]                refresh3_slot;
  logic [READ_ID_W-1:0]               refresh3_id;
  logic [LIMIT_W-1:0]                 refresh3_limit;
  logic [DRAIN_ACTIVE-1:0]            refresh_apply;

  // scheduler
  logic [CREDIT_W-1:0]       credits;
  logic [CREDIT_W-1:0]       credits_issued;
  logic [CREDIT_W-1:0]       credits_next;
  logic                      credit_ok;
  logic [DRAIN_ACTIVE-1:0]   eligible;
  logic [DRAIN_ACTIVE-1:0]   grant;
  logic                      issue;
  logic [BANK_W-1:0]         issue_bank;
  logic [ROW_W-1:0]          issue_row;
  logic [SIDE_W-1:0]         issue_side;
  logic [SIDE_W-1:0]         request_side;
  logic [BUFFER_LATENCY-1:0] flight_valid;
  logic [SIDE_W-1:0]         flight_side [BUFFER_LATENCY];

  // output and acknowledge
  logic                    arrive_valid;
  logic [READ_ID_W-1:0]    arrive_id;
  logic [TAG_W-1:0]        arrive_tag;
  logic [BEAT_INDEX_W-1:0] arrive_beat;
  logic                    arrive_last;
  logic [BYTE_COUNT_W-1:0] arrive_count;
  logic                    taken;
  logic                    taken_last;
  logic [READ_ID_W-1:0]    taken_id;
  logic                    taken_last_q;
  logic [READ_ID_W-1:0]    taken_id_q;
  logic [READS-1:0]        drained;
  logic                    ack_valid_q;
  logic [READ_ID_W-1:0]    ack_handle_q;
  logic                    ack_drained;
  logic                    ack_good;
  logic                    beat_drained_event;
  logic                    ack_error_event;

  rpb_drain_queue u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (pub_valid),
    .push_id   (pub_id),
    .pop       (activate),
    .head_valid(queue_head_valid),
    .head_id   (queue_head_id)
  );

  // lowest free slot
  always_comb begin
    free_slot_found = 1'b0;
    free_slot = '0;
    for (int s = DRAIN_ACTIVE - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot_found = 1'b1;
        free_slot = ACTIVE_W'(s);
      end
    end
  end

  // activation: take the queue head, read both memories, fill the slot
  assign load_advance = load_valid & drain_read_ack;
  assign activate = queue_head_valid & free_slot_found & (~load_valid | load_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      load_valid <= activate | (load_valid & ~load_advance);
      fill_valid <= load_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      load_slot <= free_slot;
      load_id <= queue_head_id;
    end
    if (load_advance) begin
      fill_slot <= load_slot;
      fill_id <= load_id;
    end
  end

  rpb_drain_memory u_memory (
    .clk              (clk),
    .rst              (rst),
    .drain_read_req   (load_valid),
    .drain_read_id    (load_id),
    .drain_read_ack   (drain_read_ack),
    .free_read_req    (free_read_req),
    .free_read_id     (free_read_id),
    .free_read_ack    (free_read_ack),
    .map_read_data    (map_read_data),
    .context_read_data(context_read_data),
    .dmap_wr_req      (dmap_wr_req),
    .dmap_wr_id       (dmap_wr_id),
    .dmap_wr_chain    (dmap_wr_chain),
    .dmap_wr_ack      (dmap_wr_ack),
    .dctx_wr_req      (dctx_wr_req),
    .dctx_wr_id       (dctx_wr_id),
    .dctx_wr_data     (dctx_wr_data),
    .dctx_wr_ack      (dctx_wr_ack)
  );

  assign free_read_chain = map_read_data;
  assign free_read_length = context_read_data[TAG_W +: LEN_W];

  // length to last beat and its byte count
  assign fill_length = context_read_data[TAG_W +: LEN_W];
  assign fill_tag = context_read_data[TAG_W-1:0];
  assign context_unused = context_read_data[CONTEXT_W-1];
  assign fill_length_less = fill_length - 1'b1;
  assign fill_last_beat = BEAT_INDEX_W'(fill_length_less >> BYTE_COUNT_W);
  assign fill_last_count = fill_length_less[BYTE_COUNT_W-1:0];

  // slot registers loaded at fill
  for (genvar s = 0; s < DRAIN_ACTIVE; s++) begin : g_slot
    logic                    slot_clk;
    logic [READ_ID_W-1:0]    id;
    logic [TAG_W-1:0]        tag;
    logic [CHAIN_W-1:0]      chain;
    logic [BEAT_INDEX_W-1:0] last_beat;
    logic [BYTE_COUNT_W-1:0] last_count;

    assign slot_fill[s] = fill_valid && fill_slot == ACTIVE_W'(s);

    rpb_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_fill[s]),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id <= fill_id;
      tag <= fill_tag;
      chain <= map_read_data;
      last_beat <= fill_last_beat;
      last_count <= fill_last_count;
    end

    assign slot_id[s] = id;
    assign slot_tag[s] = tag;
    assign slot_chain[s] = chain;
    assign slot_last_beat[s] = last_beat;
    assign slot_last_count[s] = last_count;
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_active <= '0;
    end else begin
      for (int s = 0; s < DRAIN_ACTIVE; s++) begin
        if (activate && free_slot == ACTIVE_W'(s)) begin
          slot_busy[s] <= 1'b1;
        end
        if (slot_fill[s]) begin
          slot_active[s] <= 1'b1;
        end
        if (grant[s] && slot_final[s]) begin
          slot_busy[s] <= 1'b0;
          slot_active[s] <= 1'b0;
        end
      end
    end
  end

  // A filled slot is younger than every other slot, because fills follow publish order.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < DRAIN_ACTIVE; t++) begin
        older[t] <= '0;
      end
    end else if (fill_valid) begin
      for (int t = 0; t < DRAIN_ACTIVE; t++) begin
        if (ACTIVE_W'(t) != fill_slot) begin
          older[t][fill_slot] <= 1'b1;
          older[fill_slot][t] <= 1'b0;
        end
      end
    end
  end

  // Each slot keeps flags for its current beat (landed, final) and its next segment, so
  // that the issue decision needs only flops and the new values are picked by the grant.
  always_comb begin
    for (int s = 0; s < DRAIN_ACTIVE; s++) begin
      slot_limit_next[s] = refresh_apply[s] ? refresh3_limit : slot_limit[s];
      slot_beat_after[s] = slot_beat[s] + 1'b1;
      slot_landed_now[s] = {1'b0, slot_beat[s]} < slot_limit_next[s];
      slot_landed_after[s] = {1'b0, slot_beat_after[s]} < slot_limit_next[s];
      slot_final_after[s] = slot_beat_after[s] == slot_last_beat[s];
      slot_advance[s] = grant[s] && slot_beat[s][2:0] == 3'd7;
      slot_after_index[s] = SEGMENT_INDEX_W'(slot_beat[s] >> 3) + SEGMENT_INDEX_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DRAIN_ACTIVE; s++) begin
      if (slot_fill[s]) begin
        slot_beat[s] <= '0;
        slot_limit[s] <= '0;
        slot_landed[s] <= 1'b0;
        slot_final[s] <= fill_last_beat == '0;
        slot_segment[s] <= map_read_data[0 +: SEG_W];
        slot_following[s] <= map_read_data[SEG_W +: SEG_W];
      end else begin
        slot_limit[s] <= slot_limit_next[s];
        slot_landed[s] <= grant[s] ? slot_landed_after[s] : slot_landed_now[s];
        if (grant[s]) begin
          slot_beat[s] <= slot_beat_after[s];
          slot_final[s] <= slot_final_after[s];
        end
        if (slot_advance[s]) begin
          slot_segment[s] <= slot_following[s];
          slot_following[s] <= slot_chain[s][slot_after_index[s] * SEG_W +: SEG_W];
        end
      end
    end
  end

  // refresh: pick a slot that still waits for landed beats, a newly loaded one first
  always_comb begin
    for (int s = 0; s < DRAIN_ACTIVE; s++) begin
      slot_needy[s] = slot_active[s] & (slot_limit[s] <= {1'b0, slot_last_beat[s]});
    end
  end

  always_comb begin
    refresh_pick_found = 1'b0;
    refresh_pick = '0;
    for (int k = DRAIN_ACTIVE - 1; k >= 0; k--) begin
      if (slot_needy[refresh_turn + ACTIVE_W'(k)]) begin
        refresh_pick_found = 1'b1;
        refresh_pick = refresh_turn + ACTIVE_W'(k);
      end
    end
  end

  assign refresh_start = load_advance | refresh_pick_found;
  assign refresh_start_slot = load_advance ? load_slot : refresh_pick;
  assign refresh_start_id = load_advance ? load_id : slot_id[refresh_pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_turn <= '0;
      refresh1_valid <= 1'b0;
      refresh2_valid <= 1'b0;
      refresh3_valid <= 1'b0;
    end else begin
      if (!load_advance && refresh_pick_found) begin
        refresh_turn <= refresh_pick + 1'b1;
      end
      refresh1_valid <= refresh_start;
      refresh2_valid <= refresh1_valid;
      refresh3_valid <= refresh2_valid;
    end
  end

  always_ff @(posedge clk) begin
    refresh1_slot <= refresh_start_slot;
    refresh1_id <= refresh_start_id;
    refresh2_slot <= refresh1_slot;
    refresh2_id <= refresh1_id;
    refresh2_row <= refresh1_row;
    refresh2_pmtu <= refresh1_pmtu;
    refresh3_slot <= refresh2_slot;
    refresh3_id <= refresh2_id;
    refresh3_limit <= refresh2_limit;
  end

  // landed row and PMTU of the read
  always_comb begin
    refresh1_row = '0;
    refresh1_pmtu = '0;
    for (int r = 0; r < READS; r++) begin
      refresh1_select[r] = refresh1_id == READ_ID_W'(r);
      refresh1_row = refresh1_row | (read_landed[r*MAX_PKTS +: MAX_PKTS] & {MAX_PKTS{refresh1_select[r]}});
      refresh1_pmtu = refresh1_pmtu | (read_pmtu[r*PMTU_W +: PMTU_W] & {PMTU_W{refresh1_select[r]}});
    end
  end

  // landed prefix in packets, then in beats, at most one full read
  always_comb begin
    refresh2_prefix = PREFIX_W'(MAX_PKTS);
    for (int p = MAX_PKTS - 1; p >= 0; p--) begin
      if (!refresh2_row[p]) begin
        refresh2_prefix = PREFIX_W'(p);
      end
    end
  end

  assign refresh2_beats = {PACKET_SHIFT_W'(0), refresh2_prefix} << (refresh2_pmtu + 3'd2);
  assign refresh2_limit = (refresh2_beats > (PREFIX_W+PACKET_SHIFT_W)'(CHAIN_SEGS * BEATS_PER_SEG)) ? LIMIT_W'(CHAIN_SEGS * BEATS_PER_SEG) : LIMIT_W'(refresh2_beats);

  // A result is dropped if its slot has moved on to another read.
  always_comb begin
    for (int s = 0; s < DRAIN_ACTIVE; s++) begin
      refresh_apply[s] = refresh3_valid && refresh3_slot == ACTIVE_W'(s) && slot_active[s] && slot_id[s] == refresh3_id;
    end
  end

  // eligibility and the oldest eligible slot
  always_comb begin
    for (int s = 0; s < DRAIN_ACTIVE; s++) begin
      eligible[s] = slot_active[s] && slot_landed[s] && credit_ok && !(wr_next_valid && slot_segment[s][SEG_W-1 -: BANK_W] == wr_next_bank);
    end
  end

  always_comb begin
    for (int s = 0; s < DRAIN_ACTIVE; s++) begin
      grant[s] = eligible[s];
      for (int t = 0; t < DRAIN_ACTIVE; t++) begin
        if (t != s && eligible[t] && older[t][s]) begin
          grant[s] = 1'b0;
        end
      end
    end
  end

  assign issue = |grant;

  // request for the granted slot
  always_comb begin
    issue_bank = '0;
    issue_row = '0;
    issue_side = '0;
    for (int s = 0; s < DRAIN_ACTIVE; s++) begin
      issue_bank = issue_bank | (slot_segment[s][SEG_W-1 -: BANK_W] & {BANK_W{grant[s]}});
      issue_row = issue_row | ({slot_segment[s][SEG_INDEX_W-1:0], slot_beat[s][2:0]} & {ROW_W{grant[s]}});
      issue_side = issue_side | ({slot_id[s], slot_tag[s], slot_beat[s], slot_final[s], slot_last_count[s]} & {SIDE_W{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_bank <= '0;
      rd_row <= '0;
      flight_valid <= '0;
    end else begin
      rd_valid <= issue;
      rd_bank <= issue_bank;
      rd_row <= issue_row;
      flight_valid <= {flight_valid[BUFFER_LATENCY-2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_side <= issue_side;
    flight_side[0] <= request_side;
    for (int i = 1; i < BUFFER_LATENCY; i++) begin
      flight_side[i] <= flight_side[i-1];
    end
  end

  // Credits count free FIFO entries, taken at issue and returned when the port takes a beat.
  // taken comes late from drn_tready, so it only picks between two sums. A read issues only
  // with credit_ok, so credits never fall below issue and the count reaches zero only when
  // no beat is taken and the last credit is issued.
  assign credits_issued = credits - CREDIT_W'(issue);
  assign credits_next = taken ? credits_issued + 1'b1 : credits_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(DRAIN_FIFO_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= taken || (credits_issued != '0);
    end
  end

  // output FIFO and port
  assign arrive_valid = flight_valid[BUFFER_LATENCY-1];
  assign {arrive_id, arrive_tag, arrive_beat, arrive_last, arrive_count} = flight_side[BUFFER_LATENCY-1];

  rpb_drain_output u_output (
    .clk         (clk),
    .rst         (rst),
    .ports_en    (ports_en),
    .scan_en     (scan_en),
    .arrive_valid(arrive_valid),
    .arrive_data (rd_data),
    .arrive_id   (arrive_id),
    .arrive_tag  (arrive_tag),
    .arrive_beat (arrive_beat),
    .arrive_last (arrive_last),
    .arrive_count(arrive_count),
    .drn_tvalid  (drn_tvalid),
    .drn_tready  (drn_tready),
    .drn_tdata   (drn_tdata),
    .drn_tkeep   (drn_tkeep),
    .drn_tlast   (drn_tlast),
    .drn_tid     (drn_tid),
    .drn_tuser   (drn_tuser),
    .taken       (taken),
    .taken_last  (taken_last),
    .taken_id    (taken_id)
  );

  // acknowledge and last-beat port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_q <= 1'b0;
      ack_handle_q <= '0;
      taken_last_q <= 1'b0;
      taken_id_q <= '0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_handle_q <= ack_handle;
      taken_last_q <= taken_last;
      taken_id_q <= taken_id;
    end
  end

  // A read counts as drained from the cycle its last beat is taken until it retires. Both
  // the acknowledge and the last beat are seen a cycle after the port, and the bypass makes
  // an acknowledge in the last beat's own cycle good.
  always_comb begin
    ack_drained = taken_last_q && taken_id_q == ack_handle_q;
    for (int r = 0; r < READS; r++) begin
      if (ack_handle_q == READ_ID_W'(r) && drained[r]) begin
        ack_drained = 1'b1;
      end
    end
  end

  assign ack_good = ack_valid_q & ack_drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= '0;
    end else begin
      for (int r = 0; r < READS; r++) begin
        if (ack_good && ack_handle_q == READ_ID_W'(r)) begin
          drained[r] <= 1'b0;
        end else if (taken_last_q && taken_id_q == READ_ID_W'(r)) begin
          drained[r] <= 1'b1;
        end
      end
    end
  end

  // retire and events
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
      retire_id <= '0;
      beat_drained_event <= 1'b0;
      ack_error_event <= 1'b0;
    end else begin
      retire_valid <= ack_good;
      retire_id <= ack_handle_q;
      beat_drained_event <= taken;
      ack_error_event <= ack_valid_q & ~ack_good;
    end
  end

  always_comb begin
    events = '0;
    events[EV_BEAT_DRAINED] = beat_drained_event;
    events[EV_ACK_ERROR] = ack_error_event;
  end

  // buffer returns every read after its fixed latency
  a_buffer_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_data_valid == arrive_valid);
  a_credit_range : assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDIT_W'(DRAIN_FIFO_DEPTH));
  a_credit_ok : assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_ok == (credits != '0));
  a_one_grant : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant));

endmodule
