// Per-read table: each read's state, its QP slot and its claimed and landed
// packet bitmaps, all in flops so that every unit sees every read at once.
// A read goes from free to granted at admission, to live at publish, to
// retired at its good acknowledge and back to free when its id returns.
// The grant clears both bitmap rows, so a reused id starts with no packets.
module rpb_reads
  import rpb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // lifecycle
  input  logic                          grant_valid,
  input  logic [READ_ID_W-1:0]          grant_id,
  input  logic [QP_W-1:0]               grant_qp,
  input  logic [SLOT_W-1:0]             grant_slot,
  input  logic [PMTU_W-1:0]             grant_pmtu,
  input  logic [PKT_COUNT_W-1:0]        grant_count,
  input  logic                          publish_valid,
  input  logic [READ_ID_W-1:0]          publish_id,
  input  logic                          retire_valid,
  input  logic [READ_ID_W-1:0]          retire_id,
  input  logic                          id_return_valid,
  input  logic [READ_ID_W-1:0]          id_return_id,

  // packet bitmaps
  input  logic                          claim_set_valid,
  input  logic [READ_ID_W-1:0]          claim_set_id,
  input  logic [PKT_W-1:0]              claim_set_packet,
  input  logic                          claim_clear_valid,
  input  logic [READ_ID_W-1:0]          claim_clear_id,
  input  logic [PKT_W-1:0]              claim_clear_packet,
  input  logic                          land_valid,
  input  logic [READ_ID_W-1:0]          land_id,
  input  logic [PKT_W-1:0]              land_packet,

  output logic [READS-1:0]              read_free,
  output logic [READS-1:0]              read_live,
  output logic [READS*QP_W-1:0]         read_qp,
  output logic [READS*SLOT_W-1:0]       read_slot,
  output logic [READS*PMTU_W-1:0]       read_pmtu,
  output logic [READS*PKT_COUNT_W-1:0]  read_count,
  output logic [READS*MAX_PKTS-1:0]     read_claimed,
  output logic [READS*MAX_PKTS-1:0]     read_landed
);

  typedef enum logic [1:0] {
    READ_FREE,
    READ_GRANTED,
    READ_LIVE,
    READ_RETIRED
  } read_state_t;

  logic [MAX_PKTS-1:0] claim_set_mask;
  logic [MAX_PKTS-1:0] claim_clear_mask;
  logic [MAX_PKTS-1:0] land_mask;

  // packet decodes, shared by every row
  always_comb begin
    claim_set_mask = '0;
    claim_clear_mask = '0;
    land_mask = '0;
    claim_set_mask[claim_set_packet] = 1'b1;
    claim_clear_mask[claim_clear_packet] = 1'b1;
    land_mask[land_packet] = 1'b1;
  end

  for (genvar r = 0; r < READS; r++) begin : g_read
    read_state_t         state;
    logic                grant_hit;
    logic                set_hit;
    logic                clear_hit;
    logic                land_hit;
    logic                claimed_enable;
    logic                landed_enable;
    logic                claimed_clock;
    logic                landed_clock;
    logic [MAX_PKTS-1:0] claimed;
    logic [MAX_PKTS-1:0] landed;

    assign grant_hit = grant_valid && (grant_id == READ_ID_W'(r));
    assign set_hit = claim_set_valid && (claim_set_id == READ_ID_W'(r));
    assign clear_hit = claim_clear_valid && (claim_clear_id == READ_ID_W'(r));
    assign land_hit = land_valid && (land_id == READ_ID_W'(r));

    // lifecycle
    always_ff @(posedge clk) begin
      if (rst) begin
        state <= READ_FREE;
      end else if (grant_hit) begin
        state <= READ_GRANTED;
      end else if (publish_valid && (publish_id == READ_ID_W'(r))) begin
        state <= READ_LIVE;
      end else if (retire_valid && (retire_id == READ_ID_W'(r))) begin
        state <= READ_RETIRED;
      end else if (id_return_valid && (id_return_id == READ_ID_W'(r))) begin
        state <= READ_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_hit) begin
        read_qp[r*QP_W +: QP_W] <= grant_qp;
        read_slot[r*SLOT_W +: SLOT_W] <= grant_slot;
        read_pmtu[r*PMTU_W +: PMTU_W] <= grant_pmtu;
        read_count[r*PKT_COUNT_W +: PKT_COUNT_W] <= grant_count;
      end
    end

    // claimed row
    assign claimed_enable = rst || grant_hit || set_hit || clear_hit;

    rpb_clock_gate u_claimed_gate (
      .clk         (clk),
      .enable      (claimed_enable),
      .test_enable (scan_en),
      .gclk        (claimed_clock)
    );

    // A malformed first beat sets and releases its own claim in one cycle,
    // so the release is applied last.
    always_ff @(posedge claimed_clock) begin
      if (rst || grant_hit) begin
        claimed <= '0;
      end else begin
        claimed <= (claimed | (set_hit ? claim_set_mask : '0)) & ~(clear_hit ? claim_clear_mask : '0);
      end
    end

    // landed row
    assign landed_enable = rst || grant_hit || land_hit;

    rpb_clock_gate u_landed_gate (
      .clk         (clk),
      .enable      (landed_enable),
      .test_enable (scan_en),
      .gclk        (landed_clock)
    );

    always_ff @(posedge landed_clock) begin
      if (rst || grant_hit) begin
        landed <= '0;
      end else begin
        landed <= landed | land_mask;
      end
    end

    assign read_free[r] = (state == READ_FREE);
    assign read_live[r] = (state == READ_LIVE);
    assign read_claimed[r*MAX_PKTS +: MAX_PKTS] = claimed;
    assign read_landed[r*MAX_PKTS +: MAX_PKTS] = landed;

    // lifecycle checks
    assert property (@(posedge clk) disable iff (rst !== 1'b0) grant_hit |-> (state == READ_FREE));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (publish_valid && (publish_id == READ_ID_W'(r))) |-> (state == READ_GRANTED));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (set_hit || land_hit) |-> (state == READ_LIVE));
  end

endmodule
