// Admission and allocation. The queue head is checked and granted in one
// cycle against the bank free counts, the read id pool, the QP's slot busy
// bits and ADMIT_EN, and the grant reserves all three at once so the next
// head sees them. The chain builder then takes the read's segments, eight a
// cycle, and the publish pipeline writes the copies and makes the read live.
module rpb_admit
  import rpb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          ports_en,

  // descriptors
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [63:0]                   desc_data,

  // credits and reports
  output logic                          flow_credit,
  output logic                          flow_rnr,
  output logic                          flow_pub_valid,
  output logic [TAG_W-1:0]              flow_pub_tag,
  output logic                          flow_slot_free,
  output logic [QP_W-1:0]               flow_slot_qp,

  // registers
  input  logic                          admit_enable,
  input  logic                          rnr_force,
  input  logic [8:0]                    floor,
  output logic [8:0]                    status_free,
  output logic [6:0]                    status_ids_used,
  output logic                          status_rnr,

  // read table
  input  logic [READS-1:0]              read_free,
  input  logic [READS*QP_W-1:0]         read_qp,
  input  logic [READS*SLOT_W-1:0]       read_slot,
  output logic                          grant_valid,
  output logic [READ_ID_W-1:0]          grant_id,
  output logic [QP_W-1:0]               grant_qp,
  output logic [SLOT_W-1:0]             grant_slot,
  output logic [PMTU_W-1:0]             grant_pmtu,
  output logic [PKT_COUNT_W-1:0]        grant_count,
  output logic                          publish_valid,
  output logic [READ_ID_W-1:0]          publish_id,

  // egress
  input  logic                          retire_valid,
  input  logic [READ_ID_W-1:0]          retire_id,
  input  logic [BANKS-1:0]              seg_free_valid,
  input  logic [BANKS*SEG_INDEX_W-1:0]  seg_free_index,
  input  logic                          id_return_valid,
  output logic                          dmap_wr_req,
  output logic [READ_ID_W-1:0]          dmap_wr_id,
  output logic [CHAIN_W-1:0]            dmap_wr_chain,
  input  logic                          dmap_wr_ack,
  output logic                          dctx_wr_req,
  output logic [READ_ID_W-1:0]          dctx_wr_id,
  output logic [27:0]                   dctx_wr_data,
  input  logic                          dctx_wr_ack,

  // match side ports
  input  logic                          qp_busy,
  input  logic                          map_busy,
  input  logic [2:0]                    map_busy_ahead,
  output logic                          rsp_hold,
  output logic                          qp_access,
  output logic                          qp_write,
  output logic                          qp_half,
  output logic [QP_W-1:0]               qp_addr,
  output logic [63:0]                   qp_wdata,
  input  logic [63:0]                   qp_rdata_low,
  input  logic [63:0]                   qp_rdata_high,
  output logic                          map_write,
  output logic [READ_ID_W-1:0]          map_id,
  output logic [CHAIN_W-1:0]            map_chain,
  output logic [27:0]                   rctx_data,

  output logic [EVENTS-1:0]             events
);

  logic [TAG_W-1:0]              head_tag;
  logic [QP_W-1:0]               head_qp;
  logic [PSN_W-1:0]              head_psn;
  logic [LEN_W-1:0]              head_length;
  logic [PMTU_W-1:0]             head_pmtu;
  logic                          head_ready;
  logic                          head_malformed;
  logic [5:0]                    head_segments;
  logic [PKT_COUNT_W-1:0]        head_packets;
  logic [5:0]                    head_last_beat;
  logic [BANKS*3-1:0]            head_need;

  logic [BANKS*6-1:0]            bank_free;
  logic [SEG_COUNT_W-1:0]        total_free;
  logic [BANKS*3-1:0]            need;
  logic [BANKS-1:0]              bank_fits;
  logic [BANK_W-1:0]             start_bank;

  logic [QPS-1:0][SLOTS-1:0]     busy;
  logic [SLOTS-1:0]              head_busy;
  logic                          slot_open;
  logic [SLOT_W-1:0]             slot_choice;

  logic [READ_ID_W-1:0]          id_next;
  logic                          id_open;
  logic [READ_ID_W-1:0]          lowest_free;

  logic                          admit;
  logic                          grant;
  logic                          drop;
  logic                          build_ready;

  logic                          build_valid;
  logic                          build_complete;
  logic [READ_ID_W-1:0]          build_id;
  logic [QP_W-1:0]               build_qp;
  logic [SLOT_W-1:0]             build_slot;
  logic [PSN_W-1:0]              build_psn;
  logic [TAG_W-1:0]              build_tag;
  logic [LEN_W-1:0]              build_length;
  logic [PMTU_W-1:0]             build_pmtu;
  logic [5:0]                    build_last_beat;
  logic [5:0]                    build_left;
  logic [1:0]                    build_group;
  logic [BANK_W-1:0]             build_bank;
  logic [CHAIN_W-1:0]            build_chain;
  logic [BANKS-1:0]              take;
  logic [BANKS*SEG_INDEX_W-1:0]  take_index;
  logic                          build_move;
  logic                          load_ready;

  logic                          retire_q;
  logic [QP_W-1:0]               retire_qp;
  logic [SLOT_W-1:0]             retire_slot;

  logic                          below_floor;
  logic                          credit_held;
  logic [TAG_W-1:0]              publish_tag;
  logic                          pub_report;
  logic [6:0]                    ids_used;

  // descriptor queue
  rpb_desc_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .ports_en       (ports_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .pop            (grant || drop),
    .head_tag       (head_tag),
    .head_qp        (head_qp),
    .head_psn       (head_psn),
    .head_length    (head_length),
    .head_pmtu      (head_pmtu),
    .head_ready     (head_ready),
    .head_malformed (head_malformed),
    .head_segments  (head_segments),
    .head_packets   (head_packets),
    .head_last_beat (head_last_beat),
    .head_need      (head_need)
  );

  // Grants are at least two cycles apart because a new head needs a cycle
  // to load its sizes, so the busy row and the free id registered from the
  // previous cycle already reflect the last grant.
  always_ff @(posedge clk) begin
    head_busy <= busy[head_qp];
  end

  always_comb begin
    lowest_free = '0;
    for (int r = READS - 1; r >= 0; r--) begin
      if (read_free[r]) begin
        lowest_free = READ_ID_W'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      id_open <= 1'b0;
    end else begin
      id_open <= |read_free;
    end
  end

  always_ff @(posedge clk) begin
    id_next <= lowest_free;
  end

  // grant check
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      need[b*3 +: 3] = head_need[3'(3'(b) - start_bank)*3 +: 3];
      bank_fits[b] = (bank_free[b*6 +: 6] >= 6'(need[b*3 +: 3]));
    end
  end

  always_comb begin
    slot_choice = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!head_busy[s]) begin
        slot_choice = SLOT_W'(s);
      end
    end
  end

  assign slot_open = !(&head_busy);
  assign admit = head_ready && admit_enable;
  assign grant = admit && !head_malformed && id_open && slot_open && (&bank_fits) && build_ready;
  assign drop = admit && head_malformed;

  // rotating start bank
  always_ff @(posedge clk) begin
    if (rst) begin
      start_bank <= '0;
    end else if (grant) begin
      start_bank <= start_bank + head_segments[2:0];
    end
  end

  // slot busy bits, set at grant and cleared a cycle after retire
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_qp <= read_qp[retire_id*QP_W +: QP_W];
    retire_slot <= read_slot[retire_id*SLOT_W +: SLOT_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      if (retire_q) begin
        busy[retire_qp][retire_slot] <= 1'b0;
      end
      if (grant) begin
        busy[head_qp][slot_choice] <= 1'b1;
      end
    end
  end

  assign grant_valid = grant;
  assign grant_id = id_next;
  assign grant_qp = head_qp;
  assign grant_slot = slot_choice;
  assign grant_pmtu = head_pmtu;
  assign grant_count = head_packets;

  // free lists
  rpb_seg_lists u_lists (
    .clk              (clk),
    .rst              (rst),
    .reserve_valid    (grant),
    .reserve_need     (need),
    .reserve_segments (head_segments),
    .take             (take),
    .take_index       (take_index),
    .seg_free_valid   (seg_free_valid),
    .seg_free_index   (seg_free_index),
    .bank_free        (bank_free),
    .total_free       (total_free)
  );

  // chain builder
  // Chain positions 8g to 8g+7 come from banks start, start+1, ... in
  // order, so one group takes at most one segment from every bank.
  assign build_ready = !build_valid || build_move;
  assign build_move = build_valid && build_complete && load_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = build_valid && !build_complete && (6'(3'(3'(b) - build_bank)) < build_left);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid <= 1'b0;
      build_complete <= 1'b0;
    end else if (grant) begin
      build_valid <= 1'b1;
      build_complete <= 1'b0;
    end else begin
      if (build_move) begin
        build_valid <= 1'b0;
      end
      if (build_valid && (build_left <= 6'd8)) begin
        build_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      build_id <= id_next;
      build_qp <= head_qp;
      build_slot <= slot_choice;
      build_psn <= head_psn;
      build_tag <= head_tag;
      build_length <= head_length;
      build_pmtu <= head_pmtu;
      build_last_beat <= head_last_beat;
      build_left <= head_segments;
      build_group <= '0;
      build_bank <= start_bank;
    end else if (build_valid && !build_complete) begin
      build_left <= build_left - 6'd8;
      build_group <= build_group + 2'd1;
    end
  end

  // Each group is written through a constant slice. With a variable base,
  // Yosys writes this as a select wider than its 8-bit operand, and Verilator
  // evaluates that with a truncated index and drops every segment but the first.
  always_ff @(posedge clk) begin
    if (build_valid && !build_complete) begin
      for (int g = 0; g < CHAIN_SEGS / BANKS; g++) begin
        if (build_group == 2'(g)) begin
          for (int i = 0; i < BANKS; i++) begin
            build_chain[(g*BANKS + i)*SEG_W +: SEG_W] <= {3'(build_bank + 3'(i)), take_index[3'(build_bank + 3'(i))*SEG_INDEX_W +: SEG_INDEX_W]};
          end
        end
      end
    end
  end

  // publish
  rpb_publish u_publish (
    .clk            (clk),
    .rst            (rst),
    .load_valid     (build_valid && build_complete),
    .load_ready     (load_ready),
    .load_id        (build_id),
    .load_qp        (build_qp),
    .load_slot      (build_slot),
    .load_psn       (build_psn),
    .load_tag       (build_tag),
    .load_length    (build_length),
    .load_pmtu      (build_pmtu),
    .load_last_beat (build_last_beat),
    .load_chain     (build_chain),
    .qp_busy        (qp_busy),
    .map_busy       (map_busy),
    .map_busy_ahead (map_busy_ahead),
    .rsp_hold       (rsp_hold),
    .qp_access      (qp_access),
    .qp_write       (qp_write),
    .qp_half        (qp_half),
    .qp_addr        (qp_addr),
    .qp_wdata       (qp_wdata),
    .qp_rdata_low   (qp_rdata_low),
    .qp_rdata_high  (qp_rdata_high),
    .map_write      (map_write),
    .map_id         (map_id),
    .map_chain      (map_chain),
    .rctx_data      (rctx_data),
    .dmap_wr_req    (dmap_wr_req),
    .dmap_wr_id     (dmap_wr_id),
    .dmap_wr_chain  (dmap_wr_chain),
    .dmap_wr_ack    (dmap_wr_ack),
    .dctx_wr_req    (dctx_wr_req),
    .dctx_wr_id     (dctx_wr_id),
    .dctx_wr_data   (dctx_wr_data),
    .dctx_wr_ack    (dctx_wr_ack),
    .publish_valid  (publish_valid),
    .publish_id     (publish_id),
    .publish_tag    (publish_tag)
  );

  // credits
  rpb_credits u_credits (
    .clk                (clk),
    .rst                (rst),
    .ports_en           (ports_en),
    .id_return          (id_return_valid),
    .descriptor_dropped (drop),
    .total_free         (total_free),
    .floor              (floor),
    .rnr_force          (rnr_force),
    .flow_credit        (flow_credit),
    .flow_rnr           (flow_rnr),
    .below_floor        (below_floor),
    .credit_held        (credit_held)
  );

  // transport reports
  always_ff @(posedge clk) begin
    if (rst) begin
      pub_report <= 1'b0;
    end else begin
      pub_report <= publish_valid;
    end
  end

  always_ff @(posedge clk) begin
    flow_pub_tag <= publish_tag;
  end

  assign flow_pub_valid = pub_report && ports_en;
  assign flow_slot_free = retire_q && ports_en;
  assign flow_slot_qp = retire_qp;

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      ids_used <= '0;
    end else begin
      ids_used <= ids_used + 7'(grant) - 7'(id_return_valid);
    end
  end

  assign status_free = total_free;
  assign status_ids_used = ids_used;
  assign status_rnr = below_floor;

  // events
  always_comb begin
    events = '0;
    events[EV_DESC_ADMITTED] = grant;
    events[EV_DESC_DROPPED] = drop;
    events[EV_CREDIT_HELD] = credit_held;
    events[EV_SLOT_STALL] = admit && !head_malformed && !slot_open;
  end

endmodule
