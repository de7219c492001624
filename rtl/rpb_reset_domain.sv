// Reset sequencing for one clock domain
module rpb_reset_domain (
  input  logic clk,
  input  logic rst_n,
  output logic logic_reset,
  output logic ports_open
);

  logic rst_n_sync;
  logic reset_request;
  logic reset_delayed;

  rpb_sync #(.W(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset_request = !rst_n_sync;

  // Ports close one cycle ahead of the logic reset and open one cycle after
  // it ends. Keeping reset_delayed in the close term holds the ports shut
  // through the whole logic reset even for a one-cycle request.
  always_ff @(posedge clk) begin
    reset_delayed <= reset_request;
    logic_reset <= reset_delayed;
    ports_open <= !(reset_request || reset_delayed || logic_reset);
  end

endmodule
