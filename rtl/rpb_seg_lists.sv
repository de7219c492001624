// Eight per-bank segment free lists. A grant reserves segments by dropping
// the counts, and the chain builder later takes the lowest free segment of
// each bank it needs from the bitmaps. Counts never exceed the bitmaps, so a
// reserved segment is always there to be taken.
module rpb_seg_lists
  import rpb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // reservation at grant
  input  logic                           reserve_valid,
  input  logic [BANKS*3-1:0]             reserve_need,
  input  logic [5:0]                     reserve_segments,

  // segments taken by the chain builder
  input  logic [BANKS-1:0]               take,
  output logic [BANKS*SEG_INDEX_W-1:0]   take_index,

  // segments freed by the free engine
  input  logic [BANKS-1:0]               seg_free_valid,
  input  logic [BANKS*SEG_INDEX_W-1:0]   seg_free_index,

  output logic [BANKS*6-1:0]             bank_free,
  output logic [SEG_COUNT_W-1:0]         total_free
);

  logic [BANKS-1:0]                      free_valid_q;
  logic [BANKS-1:0][SEG_INDEX_W-1:0]     free_index_q;
  logic [BANKS-1:0][SEGS_PER_BANK-1:0]   bitmap;
  logic [BANKS-1:0][SEGS_PER_BANK-1:0]   lowest;
  logic [3:0]                            freed;

  // freed segments, one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= seg_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= seg_free_index;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SEGS_PER_BANK-1:0] free_mask;
    logic [5:0]               count;

    // lowest free segment
    always_comb begin
      lowest[b] = '0;
      take_index[b*SEG_INDEX_W +: SEG_INDEX_W] = '0;
      for (int s = SEGS_PER_BANK - 1; s >= 0; s--) begin
        if (bitmap[b][s]) begin
          lowest[b] = '0;
          lowest[b][s] = 1'b1;
          take_index[b*SEG_INDEX_W +: SEG_INDEX_W] = SEG_INDEX_W'(s);
        end
      end
    end

    always_comb begin
      free_mask = '0;
      free_mask[free_index_q[b]] = free_valid_q[b];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bitmap[b] <= '1;
        count <= 6'(SEGS_PER_BANK);
      end else begin
        bitmap[b] <= (bitmap[b] & ~(take[b] ? lowest[b] : '0)) | free_mask;
        count <= count - (reserve_valid ? 6'(reserve_need[b*3 +: 3]) : 6'd0) + 6'(free_valid_q[b]);
      end
    end

    assign bank_free[b*6 +: 6] = count;

    assert property (@(posedge clk) disable iff (rst !== 1'b0) take[b] |-> (bitmap[b] != '0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) free_valid_q[b] |-> !bitmap[b][free_index_q[b]]);
  end

  // total for the floor and the status register
  always_comb begin
    freed = '0;
    for (int b = 0; b < BANKS; b++) begin
      freed = freed + 4'(free_valid_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_free <= SEG_COUNT_W'(SEGS);
    end else begin
      total_free <= total_free - (reserve_valid ? SEG_COUNT_W'(reserve_segments) : '0) + SEG_COUNT_W'(freed);
    end
  end

endmodule
