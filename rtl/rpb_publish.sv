// Publish pipeline of a granted read. The first stage writes the chain and
// the read context into all four copies, the second updates the QP slot by
// read-modify-write, and a short delay then sets the read live. The match
// side has priority on the placement copies and the QP context, so a write
// that finds its port taken for too long asks for a bubble on rsp_tready.
module rpb_publish
  import rpb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // read from the chain builder
  input  logic                   load_valid,
  output logic                   load_ready,
  input  logic [READ_ID_W-1:0]   load_id,
  input  logic [QP_W-1:0]        load_qp,
  input  logic [SLOT_W-1:0]      load_slot,
  input  logic [PSN_W-1:0]       load_psn,
  input  logic [TAG_W-1:0]       load_tag,
  input  logic [LEN_W-1:0]       load_length,
  input  logic [PMTU_W-1:0]      load_pmtu,
  input  logic [5:0]             load_last_beat,
  input  logic [CHAIN_W-1:0]     load_chain,

  // match use of the shared ports
  input  logic                   qp_busy,
  input  logic                   map_busy,
  input  logic [2:0]             map_busy_ahead,
  output logic                   rsp_hold,

  // QP context
  output logic                   qp_access,
  output logic                   qp_write,
  output logic                   qp_half,
  output logic [QP_W-1:0]        qp_addr,
  output logic [63:0]            qp_wdata,
  input  logic [63:0]            qp_rdata_low,
  input  logic [63:0]            qp_rdata_high,

  // placement segment map and match read context
  output logic                   map_write,
  output logic [READ_ID_W-1:0]   map_id,
  output logic [CHAIN_W-1:0]     map_chain,
  output logic [27:0]            rctx_data,

  // drain copies
  output logic                   dmap_wr_req,
  output logic [READ_ID_W-1:0]   dmap_wr_id,
  output logic [CHAIN_W-1:0]     dmap_wr_chain,
  input  logic                   dmap_wr_ack,
  output logic                   dctx_wr_req,
  output logic [READ_ID_W-1:0]   dctx_wr_id,
  output logic [27:0]            dctx_wr_data,
  input  logic                   dctx_wr_ack,

  output logic                   publish_valid,
  output logic [READ_ID_W-1:0]   publish_id,
  output logic [TAG_W-1:0]       publish_tag
);

  // The match samples a read's live state one cycle after its QP row read,
  // so a read that went live in the cycle after its row write could still
  // be matched by a lookup that read the old row. Two stages keep live one
  // cycle clear of that.
  localparam int PUBLISH_DELAY = 2;

  logic                          copy_valid;
  logic [READ_ID_W-1:0]          copy_id;
  logic [QP_W-1:0]               copy_qp;
  logic [SLOT_W-1:0]             copy_slot;
  logic [PSN_W-1:0]              copy_psn;
  logic [TAG_W-1:0]              copy_tag;
  logic [LEN_W-1:0]              copy_length;
  logic [PMTU_W-1:0]             copy_pmtu;
  logic [5:0]                    copy_last_beat;
  logic [CHAIN_W-1:0]            copy_chain;
  logic                          map_done;
  logic                          dmap_done;
  logic                          dctx_done;
  logic                          copy_move;

  logic                          slot_valid;
  logic [READ_ID_W-1:0]          slot_id;
  logic [QP_W-1:0]               slot_qp;
  logic [SLOT_W-1:0]             slot_index;
  logic [PSN_W-1:0]              slot_psn;
  logic [TAG_W-1:0]              slot_tag;
  logic                          row_read;
  logic                          row_arriving;
  logic                          row_held;
  logic [63:0]                   row_q;
  logic [63:0]                   row_old;
  logic [31:0]                   slot_entry;
  logic                          slot_read_now;
  logic                          slot_write_now;
  logic                          slot_ready;

  logic                          hold_q;
  logic                          qp_blocked_q;
  logic                          qp_blocked;
  logic                          map_wanted;

  logic [PUBLISH_DELAY-1:0]                 delay_valid;
  logic [PUBLISH_DELAY-1:0][READ_ID_W-1:0]  delay_id;
  logic [PUBLISH_DELAY-1:0][TAG_W-1:0]      delay_tag;

  // copy stage
  assign copy_move = copy_valid && map_done && dmap_done && dctx_done && slot_ready;
  assign load_ready = !copy_valid || copy_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
      map_done <= 1'b0;
      dmap_done <= 1'b0;
      dctx_done <= 1'b0;
    end else if (load_valid && load_ready) begin
      copy_valid <= 1'b1;
      map_done <= 1'b0;
      dmap_done <= 1'b0;
      dctx_done <= 1'b0;
    end else begin
      if (copy_move) begin
        copy_valid <= 1'b0;
      end
      if (map_write) begin
        map_done <= 1'b1;
      end
      if (dmap_wr_ack) begin
        dmap_done <= 1'b1;
      end
      if (dctx_wr_ack) begin
        dctx_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_ready) begin
      copy_id <= load_id;
      copy_qp <= load_qp;
      copy_slot <= load_slot;
      copy_psn <= load_psn;
      copy_tag <= load_tag;
      copy_length <= load_length;
      copy_pmtu <= load_pmtu;
      copy_last_beat <= load_last_beat;
      copy_chain <= load_chain;
    end
  end

  assign map_write = copy_valid && !map_done && !map_busy;
  assign map_id = copy_id;
  assign map_chain = copy_chain;
  assign rctx_data = {4'd0, copy_last_beat, copy_pmtu, copy_length};

  assign dmap_wr_req = copy_valid && !dmap_done;
  assign dmap_wr_id = copy_id;
  assign dmap_wr_chain = copy_chain;
  assign dctx_wr_req = copy_valid && !dctx_done;
  assign dctx_wr_id = copy_id;
  assign dctx_wr_data = {1'b0, copy_length, copy_tag};

  // slot stage
  assign slot_read_now = slot_valid && !row_read && !qp_busy;
  assign slot_write_now = slot_valid && (row_arriving || row_held) && !qp_busy;
  assign slot_ready = !slot_valid || slot_write_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      row_read <= 1'b0;
      row_arriving <= 1'b0;
      row_held <= 1'b0;
    end else if (copy_move) begin
      slot_valid <= 1'b1;
      row_read <= 1'b0;
      row_arriving <= 1'b0;
      row_held <= 1'b0;
    end else begin
      if (slot_write_now) begin
        slot_valid <= 1'b0;
      end
      if (slot_read_now) begin
        row_read <= 1'b1;
      end
      row_arriving <= slot_read_now;
      if (row_arriving) begin
        row_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_move) begin
      slot_id <= copy_id;
      slot_qp <= copy_qp;
      slot_index <= copy_slot;
      slot_psn <= copy_psn;
      slot_tag <= copy_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (row_arriving) begin
      row_q <= slot_index[1] ? qp_rdata_high : qp_rdata_low;
    end
  end

  // Publishes go through one at a time and the next row read comes after
  // the previous write, so two publishes of one QP need no bypass.
  assign row_old = row_held ? row_q : (slot_index[1] ? qp_rdata_high : qp_rdata_low);
  assign slot_entry = {2'b00, slot_id, slot_psn};

  assign qp_access = slot_read_now || slot_write_now;
  assign qp_write = slot_write_now;
  assign qp_half = slot_index[1];
  assign qp_addr = slot_qp;
  assign qp_wdata = slot_index[0] ? {slot_entry, row_old[31:0]} : {row_old[63:32], slot_entry};

  // bubble requests
  // A copy write that will be waiting next cycle asks for a bubble when the
  // next four cycles of the segment map may all be taken, which bounds its
  // wait at four cycles. A QP access asks after two blocked cycles.
  assign map_wanted = (copy_valid && !map_done && map_busy) || (load_valid && load_ready);
  assign qp_blocked = slot_valid && !slot_write_now && !slot_read_now && qp_busy;
  assign rsp_hold = !hold_q && ((map_wanted && (&map_busy_ahead)) || (qp_blocked && qp_blocked_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      qp_blocked_q <= 1'b0;
    end else begin
      hold_q <= rsp_hold;
      qp_blocked_q <= qp_blocked;
    end
  end

  // live delay
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[PUBLISH_DELAY-2:0], slot_write_now};
    end
  end

  always_ff @(posedge clk) begin
    delay_id <= {delay_id[PUBLISH_DELAY-2:0], slot_id};
    delay_tag <= {delay_tag[PUBLISH_DELAY-2:0], slot_tag};
  end

  assign publish_valid = delay_valid[PUBLISH_DELAY-1];
  assign publish_id = delay_id[PUBLISH_DELAY-1];
  assign publish_tag = delay_tag[PUBLISH_DELAY-1];

endmodule
