// Placement. The payload runs through a fixed delay line while the header is
// matched, and each beat the match lets through is written to the bank and
// row of its segment in the read's chain. The chain row is read on the
// packet's first beat and held for the rest of the packet.
module rpb_place
  import rpb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // payload from the response port
  input  logic [BEAT_W-1:0]             rsp_tdata,
  input  logic [3:0]                    beat_valid,

  // segment map, match reads win over admission writes
  input  logic                          map_read,
  input  logic [READ_ID_W-1:0]          map_read_id,
  input  logic                          map_write,
  input  logic [READ_ID_W-1:0]          map_write_id,
  input  logic [CHAIN_W-1:0]            map_write_chain,

  // beat decision from the match
  input  logic                          place_valid,
  input  logic                          place_first,
  input  logic [BEAT_INDEX_W-1:0]       place_beat,
  input  logic                          place_land,
  input  logic [READ_ID_W-1:0]          place_id,
  input  logic [PKT_W-1:0]              place_packet,
  input  logic [PKT_COUNT_W-1:0]        place_beats,

  // data buffer write port
  output logic                          wr_next_valid,
  output logic [BANK_W-1:0]             wr_next_bank,
  output logic                          wr_valid,
  output logic [BANK_W-1:0]             wr_bank,
  output logic [ROW_W-1:0]              wr_row,
  output logic [BEAT_W-1:0]             wr_data,

  // landing
  output logic                          land_valid,
  output logic [READ_ID_W-1:0]          land_id,
  output logic [PKT_W-1:0]              land_packet,

  output logic [EVENTS-1:0]             events
);

  localparam int DELAY = 5;

  logic [DELAY-1:1]             stage_clock;
  logic [DELAY-1:0][BEAT_W-1:0] stage_data;
  logic                         next_clock;
  logic                         write_clock;
  logic [BEAT_W-1:0]            next_data;

  logic [CHAIN_W-1:0]           map_rdata;
  logic [CHAIN_W-1:0]           chain_q;
  logic [CHAIN_W-1:0]           chain;
  logic [SEG_W-1:0]             segment;

  logic                         next_land;
  logic [READ_ID_W-1:0]         next_land_id;
  logic [PKT_W-1:0]             next_land_packet;
  logic [PKT_COUNT_W-1:0]       next_land_beats;
  logic [ROW_W-1:0]             next_row;
  logic [PKT_COUNT_W-1:0]       land_beats;
  logic [PKT_COUNT_W-1:0]       beats_pending;

  // The port register is left ungated. The port carries a beat in most
  // cycles, and a gated input register would see the sender's data on a
  // later clock edge than the other port registers in simulation.
  always_ff @(posedge clk) begin
    stage_data[0] <= rsp_tdata;
  end

  // delay line, stage k holds the beat that the match has in stage k
  for (genvar k = 1; k < DELAY; k++) begin : g_stage
    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid[k-1]),
      .test_enable (scan_en),
      .gclk        (stage_clock[k])
    );

    always_ff @(posedge stage_clock[k]) begin
      stage_data[k] <= stage_data[k-1];
    end
  end

  // segment map
  rpb_sram_64x256 u_seg_map (
    .clk   (clk),
    .ce    (map_read || map_write),
    .we    (!map_read && map_write),
    .addr  (map_read ? map_read_id : map_write_id),
    .wdata (map_write_chain),
    .rdata (map_rdata)
  );

  always_ff @(posedge clk) begin
    if (place_valid && place_first) begin
      chain_q <= map_rdata;
    end
  end

  // bank and row of the beat
  assign chain = place_first ? map_rdata : chain_q;
  assign segment = chain[place_beat[BEAT_INDEX_W-1:3]*SEG_W +: SEG_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_next_valid <= 1'b0;
      next_land <= 1'b0;
    end else begin
      wr_next_valid <= place_valid;
      next_land <= place_land;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid) begin
      wr_next_bank <= segment[SEG_W-1 -: BANK_W];
      next_row <= {segment[SEG_INDEX_W-1:0], place_beat[2:0]};
    end
    if (place_land) begin
      next_land_id <= place_id;
      next_land_packet <= place_packet;
      next_land_beats <= place_beats;
    end
  end

  rpb_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (place_valid),
    .test_enable (scan_en),
    .gclk        (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_data <= stage_data[DELAY-1];
  end

  // write request to the buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      wr_valid <= wr_next_valid;
      land_valid <= next_land;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_next_valid) begin
      wr_bank <= wr_next_bank;
      wr_row <= next_row;
    end
    if (next_land) begin
      land_id <= next_land_id;
      land_packet <= next_land_packet;
      land_beats <= next_land_beats;
    end
  end

  rpb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_next_valid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_data <= next_data;
  end

  // The landed-beat counter counts only packets that were placed, which is
  // known at their last beat, so their beats are counted out one a cycle
  // after they land.
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_pending <= '0;
    end else begin
      beats_pending <= beats_pending - PKT_COUNT_W'(beats_pending != '0) + (land_valid ? land_beats : '0);
    end
  end

  always_comb begin
    events = '0;
    events[EV_PKT_PLACED] = land_valid;
    events[EV_BEAT_LANDED] = (beats_pending != '0);
  end

endmodule
