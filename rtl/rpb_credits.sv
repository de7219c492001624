// Read credits to the transport, held back below the free-space floor
module rpb_credits
  import rpb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ports_en,

  input  logic                   id_return,
  input  logic                   descriptor_dropped,
  input  logic [SEG_COUNT_W-1:0] total_free,
  input  logic [8:0]             floor,
  input  logic                   rnr_force,

  output logic                   flow_credit,
  output logic                   flow_rnr,
  output logic                   below_floor,
  output logic                   credit_held
);

  logic [6:0] due;
  logic [6:0] due_next;
  logic [6:0] counted;
  logic [6:0] held_pending;
  logic [1:0] arriving;
  logic       send;
  logic       credit_q;
  logic       below_next;

  assign arriving = 2'(id_return) + 2'(descriptor_dropped);
  // A credit goes out from a register, so we decide it against the floor
  // state that flow_rnr will show in the same cycle. RNR_FORCE acts as a
  // floor that no free count reaches.
  assign below_next = (total_free < SEG_COUNT_W'(floor)) || rnr_force;
  assign send = (due != '0) && !below_next && ports_en;
  assign due_next = due + 7'(arriving) - 7'(send);

  // After reset every read id is owed to the transport.
  always_ff @(posedge clk) begin
    if (rst) begin
      due <= 7'(READS);
      credit_q <= 1'b0;
      below_floor <= 1'b0;
    end else begin
      due <= due_next;
      credit_q <= send;
      below_floor <= below_next;
    end
  end

  // Every credit that is due while below the floor counts once as held.
  // The pulses go out one a cycle, so a burst of held credits is counted
  // over the following cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      counted <= '0;
      held_pending <= '0;
    end else begin
      if (below_next) begin
        counted <= due_next;
        held_pending <= held_pending + (due_next - counted) - 7'(held_pending != '0);
      end else begin
        counted <= (send && (counted != '0)) ? counted - 7'd1 : counted;
        held_pending <= held_pending - 7'(held_pending != '0);
      end
    end
  end

  assign credit_held = (held_pending != '0);
  assign flow_credit = credit_q && ports_en;
  assign flow_rnr = below_floor || !ports_en;

endmodule
