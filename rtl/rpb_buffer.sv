// The 128 KB data buffer: eight banks, each two 256x256 macros side by side.
// Requests are registered in the spine, the macros are accessed in the next
// cycle, and each leg then folds its banks' read data into one bus with an
// AND-OR on a registered one-hot select before the hub register. Writes land
// at the end of the cycle after the request, and read data leaves three
// cycles after it.
module rpb_buffer
  import rpb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              wr_valid,
  input  logic [BANK_W-1:0] wr_bank,
  input  logic [ROW_W-1:0]  wr_row,
  input  logic [BEAT_W-1:0] wr_data,

  input  logic              rd_valid,
  input  logic [BANK_W-1:0] rd_bank,
  input  logic [ROW_W-1:0]  rd_row,

  output logic              rd_data_valid,
  output logic [BEAT_W-1:0] rd_data
);

  localparam int HALVES = 2;
  localparam int HALF_W = BEAT_W / HALVES;

  logic [BANKS-1:0]             write_select;
  logic [BANKS-1:0]             read_select;
  logic [BANKS-1:0]             leg_select;
  logic                         read_access;
  logic                         read_folded;
  logic [ROW_W-1:0]             write_row;
  logic [ROW_W-1:0]             read_row;
  logic [BEAT_W-1:0]            write_data;
  logic [BANKS-1:0][BEAT_W-1:0] bank_rdata;
  // Each leg's fold is kept as its own bus, so that synthesis can't regroup
  // the eight-bank OR across legs and pull one leg's read data through another.
  (* keep *) logic [BEAT_W-1:0] lower_leg;
  (* keep *) logic [BEAT_W-1:0] upper_leg;
  (* keep *) logic [BEAT_W-1:0] elbow_leg;
  logic [BEAT_W-1:0]            hub_data;

  // placement writes and the drain reads in one cycle only on different banks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_valid && rd_valid && (wr_bank == rd_bank)));

  // spine registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
      read_select <= '0;
      leg_select <= '0;
      read_access <= 1'b0;
      read_folded <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      write_select <= wr_valid ? (BANKS'(1) << wr_bank) : '0;
      read_select <= rd_valid ? (BANKS'(1) << rd_bank) : '0;
      leg_select <= read_select;
      read_access <= rd_valid;
      read_folded <= read_access;
      rd_data_valid <= read_folded;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= wr_row;
    read_row <= rd_row;
    write_data <= wr_data;
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             bank_enable;
    logic [ROW_W-1:0] bank_row;

    assign bank_enable = write_select[b] || read_select[b];
    assign bank_row = write_select[b] ? write_row : read_row;

    for (genvar h = 0; h < HALVES; h++) begin : g_half
      rpb_sram_256x256 u_ram (
        .clk   (clk),
        .ce    (bank_enable),
        .we    (write_select[b]),
        .addr  (bank_row),
        .wdata (write_data[h*HALF_W +: HALF_W]),
        .rdata (bank_rdata[b][h*HALF_W +: HALF_W])
      );
    end
  end

  // Fold each leg with AND-OR rather than a mux, because a macro that was
  // not enabled returns unknown data.
  always_comb begin
    lower_leg = '0;
    for (int b = 0; b < 4; b++) begin
      lower_leg = lower_leg | (bank_rdata[b] & {BEAT_W{leg_select[b]}});
    end
    upper_leg = '0;
    for (int b = 4; b < 7; b++) begin
      upper_leg = upper_leg | (bank_rdata[b] & {BEAT_W{leg_select[b]}});
    end
    elbow_leg = bank_rdata[7] & {BEAT_W{leg_select[7]}};
  end

  // hub register
  always_ff @(posedge clk) begin
    hub_data <= lower_leg | upper_leg | elbow_leg;
  end

  assign rd_data = hub_data;

endmodule
