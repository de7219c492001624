// Two-entry descriptor queue with the head's sizes worked out a cycle ahead
module rpb_desc_queue
  import rpb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         ports_en,

  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [63:0]                  desc_data,

  input  logic                         pop,

  // head fields straight from the entry
  output logic [TAG_W-1:0]             head_tag,
  output logic [QP_W-1:0]              head_qp,
  output logic [PSN_W-1:0]             head_psn,
  output logic [LEN_W-1:0]             head_length,
  output logic [PMTU_W-1:0]            head_pmtu,

  // head sizes, valid while head_ready
  output logic                         head_ready,
  output logic                         head_malformed,
  output logic [5:0]                   head_segments,
  output logic [PKT_COUNT_W-1:0]       head_packets,
  output logic [5:0]                   head_last_beat,
  output logic [BANKS*3-1:0]           head_need
);

  localparam int ENTRY_W = TAG_W + QP_W + PSN_W + LEN_W + PMTU_W;

  logic [1:0]               entry_valid;
  logic [1:0][ENTRY_W-1:0]  entry;
  logic                     write_pointer;
  logic                     read_pointer;
  logic                     ready_q;
  logic                     push;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic [ENTRY_W-1:0]       head;
  logic                     head_valid;
  logic [LEN_W-1:0]         length_less_one;
  logic [5:0]               segments;
  logic [PKT_COUNT_W-1:0]   packets;
  logic [5:0]               beat_mask;

  assign push = desc_valid && desc_ready;
  assign desc_ready = ready_q && ports_en;

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {desc_data[DESC_PMTU_LSB +: PMTU_W],
                               desc_data[DESC_LEN_LSB +: LEN_W],
                               desc_data[DESC_PSN_LSB +: PSN_W],
                               desc_data[DESC_QP_LSB +: QP_W],
                               desc_data[DESC_TAG_LSB +: TAG_W]};
    end
  end

  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      ready_q <= (count_next != 2'd2);
    end
  end

  // head
  assign head = entry[read_pointer];
  assign head_valid = entry_valid[read_pointer];
  assign head_tag = head[0 +: TAG_W];
  assign head_qp = head[TAG_W +: QP_W];
  assign head_psn = head[TAG_W + QP_W +: PSN_W];
  assign head_length = head[TAG_W + QP_W + PSN_W +: LEN_W];
  assign head_pmtu = head[TAG_W + QP_W + PSN_W + LEN_W +: PMTU_W];

  // sizes from length - 1
  assign length_less_one = head_length - LEN_W'(1);
  assign segments = 6'(length_less_one[13:9]) + 6'd1;

  always_comb begin
    case (head_pmtu)
      3'd0: packets = PKT_COUNT_W'(length_less_one[13:8]) + PKT_COUNT_W'(1);
      3'd1: packets = PKT_COUNT_W'(length_less_one[13:9]) + PKT_COUNT_W'(1);
      3'd2: packets = PKT_COUNT_W'(length_less_one[13:10]) + PKT_COUNT_W'(1);
      3'd3: packets = PKT_COUNT_W'(length_less_one[13:11]) + PKT_COUNT_W'(1);
      default: packets = PKT_COUNT_W'(length_less_one[13:12]) + PKT_COUNT_W'(1);
    endcase
  end

  always_comb begin
    case (head_pmtu)
      3'd0: beat_mask = 6'h03;
      3'd1: beat_mask = 6'h07;
      3'd2: beat_mask = 6'h0F;
      3'd3: beat_mask = 6'h1F;
      default: beat_mask = 6'h3F;
    endcase
  end

  // The head may only be granted once these registers hold its own sizes,
  // which is one cycle after it became the head.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= head_valid && !pop;
    end
  end

  always_ff @(posedge clk) begin
    head_malformed <= (head_length == '0) || (head_length > LEN_W'(MAX_LENGTH)) || (head_pmtu > PMTU_CODE_MAX);
    head_segments <= segments;
    head_packets <= packets;
    head_last_beat <= length_less_one[11:6] & beat_mask;
    for (int b = 0; b < BANKS; b++) begin
      head_need[b*3 +: 3] <= 3'(segments[5:3]) + 3'(3'(b) < segments[2:0]);
    end
  end

endmodule
