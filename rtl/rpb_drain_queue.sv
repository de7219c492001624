// Read ids in publish order, waiting for an active drain slot
module rpb_drain_queue
  import rpb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 push,
  input  logic [READ_ID_W-1:0] push_id,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [READ_ID_W-1:0] head_id
);

  localparam int COUNT_W = READ_ID_W + 1;

  logic [READ_ID_W-1:0] entry [READS];
  logic [READ_ID_W-1:0] write_pointer;
  logic [READ_ID_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  assign head_valid = count != '0;
  assign head_id = entry[read_pointer];

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_id;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == READ_ID_W'(READS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == READ_ID_W'(READS - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Every queued id is a published, undrained read, so the queue never holds more than READS.
  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) push && !pop |-> count < COUNT_W'(READS));
  a_no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);

endmodule
