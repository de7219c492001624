// Response match. On a packet's first beat we read the QP's four slots and
// find the read that is live in each slot, take the lowest slot whose start
// PSN puts the packet inside the read, and look up the packet's claim. The
// decision falls in the fifth stage, where we also count the packet's beats
// against its expected length and tell placement which beats to write.
module rpb_match
  import rpb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          ports_en,

  // response port control
  input  logic                          rsp_tvalid,
  output logic                          rsp_tready,
  input  logic                          rsp_tlast,
  input  logic [39:0]                   rsp_tuser,
  input  logic                          rsp_hold,
  output logic [3:0]                    beat_valid,

  // read table
  input  logic [READS-1:0]              read_live,
  input  logic [READS*QP_W-1:0]         read_qp,
  input  logic [READS*SLOT_W-1:0]       read_slot,
  input  logic [READS*PKT_COUNT_W-1:0]  read_count,
  input  logic [READS*MAX_PKTS-1:0]     read_claimed,
  output logic                          claim_set_valid,
  output logic [READ_ID_W-1:0]          claim_set_id,
  output logic [PKT_W-1:0]              claim_set_packet,
  output logic                          claim_clear_valid,
  output logic [READ_ID_W-1:0]          claim_clear_id,
  output logic [PKT_W-1:0]              claim_clear_packet,

  // admission ports, served only when the match side leaves them free
  output logic                          qp_busy,
  output logic                          map_busy,
  output logic [2:0]                    map_busy_ahead,
  input  logic                          qp_access,
  input  logic                          qp_write,
  input  logic                          qp_half,
  input  logic [QP_W-1:0]               qp_addr,
  input  logic [63:0]                   qp_wdata,
  output logic [63:0]                   qp_rdata_low,
  output logic [63:0]                   qp_rdata_high,
  input  logic                          rctx_write,
  input  logic [READ_ID_W-1:0]          rctx_id,
  input  logic [27:0]                   rctx_data,

  // segment map read for placement
  output logic                          map_read,
  output logic [READ_ID_W-1:0]          map_read_id,

  // beat decision for placement
  output logic                          place_valid,
  output logic                          place_first,
  output logic [BEAT_INDEX_W-1:0]       place_beat,
  output logic                          place_land,
  output logic [READ_ID_W-1:0]          place_id,
  output logic [PKT_W-1:0]              place_packet,
  output logic [PKT_COUNT_W-1:0]        place_beats,

  output logic [EVENTS-1:0]             events
);

  // port register and first-beat tracking
  logic                                 ready_q;
  logic                                 beat_accept;
  logic                                 in_packet;
  logic                                 valid0;
  logic                                 first0;
  logic                                 last0;
  logic [QP_W-1:0]                      qp0;
  logic [PSN_W-1:0]                     psn0;
  logic                                 opcode_ok0;
  logic [OPCODE_W-1:0]                  opcode;

  // stage 1
  logic                                 valid1;
  logic                                 first1;
  logic                                 last1;
  logic [PSN_W-1:0]                     psn1;
  logic                                 opcode_ok1;
  logic [READS-1:0]                     qp_equal1;
  logic [63:0]                          row_low;
  logic [63:0]                          row_high;

  // stage 2
  logic                                 valid2;
  logic                                 first2;
  logic                                 last2;
  logic                                 opcode_ok2;
  logic [SLOTS-1:0]                     occupied2;
  logic [SLOTS-1:0]                     near2;
  logic [SLOTS-1:0][PKT_W-1:0]          packet2;
  logic [SLOTS-1:0][READ_ID_W-1:0]      id2;
  logic [SLOTS-1:0][PKT_COUNT_W-1:0]    count2;
  logic [SLOTS-1:0]                     within2;

  // stage 3
  logic                                 valid3;
  logic                                 first3;
  logic                                 last3;
  logic                                 opcode_ok3;
  logic                                 hit3;
  logic [READ_ID_W-1:0]                 id3;
  logic [PKT_W-1:0]                     packet3;
  logic                                 final3;

  // stage 4
  logic                                 valid4;
  logic                                 first4;
  logic                                 last4;
  logic                                 opcode_ok4;
  logic                                 hit4;
  logic [READ_ID_W-1:0]                 id4;
  logic [PKT_W-1:0]                     packet4;
  logic                                 final4;
  logic [MAX_PKTS-1:0]                  claimed_row4;
  logic [27:0]                          rctx_rdata;
  logic [PMTU_W-1:0]                    pmtu4;
  logic [5:0]                           beat_mask4;
  logic                                 claimed;
  logic                                 duplicate;
  logic                                 claim;
  logic                                 set_prev_valid;
  logic [READ_ID_W-1:0]                 set_prev_id;
  logic [PKT_W-1:0]                     set_prev_packet;
  logic                                 clear_prev_valid;
  logic [READ_ID_W-1:0]                 clear_prev_id;
  logic [PKT_W-1:0]                     clear_prev_packet;

  // packet in progress at stage 4
  logic                                 packet_good;
  logic [READ_ID_W-1:0]                 packet_id;
  logic [PKT_W-1:0]                     packet_index;
  logic [5:0]                           packet_beat;
  logic [5:0]                           packet_last_beat;
  logic [BEAT_INDEX_W-1:0]              packet_read_beat;
  logic                                 good;
  logic [5:0]                           beat;
  logic [5:0]                           last_beat;
  logic [BEAT_INDEX_W-1:0]              read_beat;
  logic                                 misfit;

  logic [EVENTS-1:0]                    events_q;

  // port register
  assign rsp_tready = ready_q && ports_en;
  assign beat_accept = rsp_tvalid && rsp_tready;
  assign opcode = rsp_tuser[RSP_OPCODE_LSB +: OPCODE_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      in_packet <= 1'b0;
      valid0 <= 1'b0;
    end else begin
      ready_q <= !rsp_hold;
      valid0 <= beat_accept;
      if (beat_accept) begin
        in_packet <= !rsp_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      first0 <= !in_packet;
      last0 <= rsp_tlast;
      qp0 <= rsp_tuser[RSP_QP_LSB +: QP_W];
      psn0 <= rsp_tuser[RSP_PSN_LSB +: PSN_W];
      opcode_ok0 <= (opcode >= OP_READ_FIRST) && (opcode <= OP_READ_ONLY);
    end
  end

  // stage 0: QP row read and QP compare against every read
  assign qp_busy = valid0 && first0;

  rpb_sram_256x64 u_qp_context_low (
    .clk   (clk),
    .ce    (qp_busy || (qp_access && !qp_half)),
    .we    (!qp_busy && qp_access && qp_write && !qp_half),
    .addr  (qp_busy ? qp0 : qp_addr),
    .wdata (qp_wdata),
    .rdata (row_low)
  );

  rpb_sram_256x64 u_qp_context_high (
    .clk   (clk),
    .ce    (qp_busy || (qp_access && qp_half)),
    .we    (!qp_busy && qp_access && qp_write && qp_half),
    .addr  (qp_busy ? qp0 : qp_addr),
    .wdata (qp_wdata),
    .rdata (row_high)
  );

  assign qp_rdata_low = row_low;
  assign qp_rdata_high = row_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid0) begin
      first1 <= first0;
      last1 <= last0;
      psn1 <= psn0;
      opcode_ok1 <= opcode_ok0;
      for (int r = 0; r < READS; r++) begin
        qp_equal1[r] <= (read_qp[r*QP_W +: QP_W] == qp0);
      end
    end
  end

  // stage 1: PSN offsets and the read live in each slot
  // At most one read is live in a QP slot, and it went live only after its
  // row was written, so the row's start PSN belongs to that read.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [READS-1:0]       owner;
    logic [PSN_W-1:0]       start;
    logic [PSN_W-1:0]       offset;
    logic [READ_ID_W-1:0]   owner_id;
    logic [PKT_COUNT_W-1:0] owner_count;

    assign start = (s < 2) ? row_low[(s % 2)*32 +: PSN_W] : row_high[(s % 2)*32 +: PSN_W];
    assign offset = psn1 - start;

    always_comb begin
      owner_id = '0;
      owner_count = '0;
      for (int r = 0; r < READS; r++) begin
        owner[r] = qp_equal1[r] && read_live[r] && (read_slot[r*SLOT_W +: SLOT_W] == SLOT_W'(s));
        owner_id = owner_id | (owner[r] ? READ_ID_W'(r) : '0);
        owner_count = owner_count | (owner[r] ? read_count[r*PKT_COUNT_W +: PKT_COUNT_W] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (valid1) begin
        occupied2[s] <= first1 && (|owner);
        near2[s] <= (offset[PSN_W-1:PKT_W] == '0);
        packet2[s] <= offset[PKT_W-1:0];
        id2[s] <= owner_id;
        count2[s] <= owner_count;
      end
    end

    // stage 2: window
    assign within2[s] = occupied2[s] && near2[s] && (PKT_COUNT_W'(packet2[s]) < count2[s]);
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      first2 <= first1;
      last2 <= last1;
      opcode_ok2 <= opcode_ok1;
    end
  end

  // stage 2: lowest matching slot
  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      first3 <= first2;
      last3 <= last2;
      opcode_ok3 <= opcode_ok2;
      hit3 <= |within2;
      id3 <= '0;
      packet3 <= '0;
      final3 <= 1'b0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (within2[s]) begin
          id3 <= id2[s];
          packet3 <= packet2[s];
          final3 <= (PKT_COUNT_W'(packet2[s]) == count2[s] - PKT_COUNT_W'(1));
        end
      end
    end
  end

  // stage 3: claimed row, chain and read context
  assign map_busy = valid3 && first3 && hit3;
  assign map_busy_ahead = {qp_busy, valid1 && first1, valid2 && first2};
  assign map_read = map_busy;
  assign map_read_id = id3;

  rpb_sram_64x28 u_read_context (
    .clk   (clk),
    .ce    (map_busy || rctx_write),
    .we    (!map_busy && rctx_write),
    .addr  (map_busy ? id3 : rctx_id),
    .wdata (rctx_data),
    .rdata (rctx_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      first4 <= first3;
      last4 <= last3;
      opcode_ok4 <= opcode_ok3;
      hit4 <= first3 && hit3;
      id4 <= id3;
      packet4 <= packet3;
      final4 <= final3;
      claimed_row4 <= read_claimed[id3*MAX_PKTS +: MAX_PKTS];
    end
  end

  // stage 4: claim decision
  // The row was read a cycle ago, and claim updates reach the flops one
  // cycle after they are requested, so the requests of the last two cycles
  // are applied here in order, oldest first.
  always_comb begin
    claimed = claimed_row4[packet4];
    if (set_prev_valid && (set_prev_id == id4) && (set_prev_packet == packet4)) begin
      claimed = 1'b1;
    end
    if (clear_prev_valid && (clear_prev_id == id4) && (clear_prev_packet == packet4)) begin
      claimed = 1'b0;
    end
    if (claim_set_valid && (claim_set_id == id4) && (claim_set_packet == packet4)) begin
      claimed = 1'b1;
    end
    if (claim_clear_valid && (claim_clear_id == id4) && (claim_clear_packet == packet4)) begin
      claimed = 1'b0;
    end
  end

  assign duplicate = valid4 && first4 && hit4 && claimed;
  assign claim = valid4 && first4 && hit4 && !claimed && opcode_ok4;

  // expected beats of the packet
  assign pmtu4 = rctx_rdata[LEN_W +: PMTU_W];

  always_comb begin
    case (pmtu4)
      3'd0: beat_mask4 = 6'h03;
      3'd1: beat_mask4 = 6'h07;
      3'd2: beat_mask4 = 6'h0F;
      3'd3: beat_mask4 = 6'h1F;
      default: beat_mask4 = 6'h3F;
    endcase
  end

  always_comb begin
    if (first4) begin
      good = claim;
      beat = '0;
      last_beat = final4 ? rctx_rdata[LEN_W + PMTU_W +: 6] : beat_mask4;
      read_beat = BEAT_INDEX_W'({2'b00, packet4} << (pmtu4 + 3'd2));
    end else begin
      good = valid4 && packet_good;
      beat = packet_beat;
      last_beat = packet_last_beat;
      read_beat = packet_read_beat;
    end
  end

  // A packet that ends early or runs past its expected beat count gives up
  // its claim, and its later beats are not written.
  assign misfit = good && (last4 ? (beat != last_beat) : (beat == last_beat));

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_good <= 1'b0;
    end else if (valid4) begin
      packet_good <= good && !misfit && !last4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid4) begin
      if (first4) begin
        packet_id <= id4;
        packet_index <= packet4;
        packet_last_beat <= last_beat;
      end
      packet_beat <= beat + 6'd1;
      packet_read_beat <= read_beat + BEAT_INDEX_W'(1);
    end
  end

  assign place_valid = good;
  assign place_first = valid4 && first4;
  assign place_beat = read_beat;
  assign place_land = good && last4 && (beat == last_beat);
  assign place_id = first4 ? id4 : packet_id;
  assign place_packet = first4 ? packet4 : packet_index;
  assign place_beats = PKT_COUNT_W'(last_beat) + PKT_COUNT_W'(1);

  // claim requests, one cycle after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_set_valid <= 1'b0;
      claim_clear_valid <= 1'b0;
      set_prev_valid <= 1'b0;
      clear_prev_valid <= 1'b0;
    end else begin
      claim_set_valid <= claim;
      claim_clear_valid <= misfit;
      set_prev_valid <= claim_set_valid;
      clear_prev_valid <= claim_clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    claim_set_id <= id4;
    claim_set_packet <= packet4;
    claim_clear_id <= place_id;
    claim_clear_packet <= place_packet;
    set_prev_id <= claim_set_id;
    set_prev_packet <= claim_set_packet;
    clear_prev_id <= claim_clear_id;
    clear_prev_packet <= claim_clear_packet;
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= '0;
      events_q[EV_PKT_DUPLICATE] <= duplicate;
      events_q[EV_PKT_OUT_OF_WINDOW] <= valid4 && first4 && !hit4;
      events_q[EV_PKT_MALFORMED] <= (valid4 && first4 && hit4 && !claimed && !opcode_ok4) || misfit;
    end
  end

  assign events = events_q;
  assign beat_valid = {valid3, valid2, valid1, valid0};

endmodule
