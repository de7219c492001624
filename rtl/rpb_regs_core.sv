// Core-side register file: control, floor, status, interrupt status and mask,
// and the event counters. An access arrives as a synchronized request level,
// is captured in one cycle and carried out in the next, and is answered by
// raising acknowledge with the read data held until the request falls. After
// a reset we wait for the request to be seen low once, so a request that was
// raised before the reset is never carried out.
module rpb_regs_core
  import rpb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              request,
  input  logic              request_write,
  input  logic [4:0]        request_word,
  input  logic [11:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       response_rdata,

  input  logic [EVENTS-1:0] events,
  input  logic [8:0]        status_free,
  input  logic [6:0]        status_ids_used,
  input  logic              status_rnr,
  output logic              admit_enable,
  output logic              rnr_force,
  output logic [8:0]        floor,
  output logic              irq
);

  localparam int IRQ_BITS = 5;

  localparam logic [4:0] WORD_CTRL = 5'd1;
  localparam logic [4:0] WORD_FLOOR = 5'd2;
  localparam logic [4:0] WORD_STATUS = 5'd3;
  localparam logic [4:0] WORD_IRQ_STATUS = 5'd4;
  localparam logic [4:0] WORD_IRQ_MASK = 5'd5;
  localparam logic [4:0] WORD_CNT_CLEAR = 5'd6;
  localparam logic [4:0] WORD_COUNTER = 5'd16;

  logic                 armed;
  logic                 pending;
  logic                 start;
  logic                 access_write;
  logic [4:0]           access_word;
  logic [11:0]          access_wdata;
  logic                 write_strobe;
  logic [31:0]          read_value;
  logic [IRQ_BITS-1:0]  irq_status;
  logic [IRQ_BITS-1:0]  irq_mask;
  logic [IRQ_BITS-1:0]  irq_set;
  logic [IRQ_BITS-1:0]  irq_clear;
  logic [EVENTS-1:0]    counter_clear;
  logic [EVENTS*32-1:0] counter_values;

  // handshake
  assign start = request && armed && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      pending <= start;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_word <= request_word;
      access_wdata <= request_wdata;
    end
  end

  // read
  always_comb begin
    read_value = 32'd0;
    case (access_word)
      WORD_CTRL: read_value[1:0] = {rnr_force, admit_enable};
      WORD_FLOOR: read_value[8:0] = floor;
      WORD_STATUS: begin
        read_value[8:0] = status_free;
        read_value[22:16] = status_ids_used;
        read_value[24] = status_rnr;
      end
      WORD_IRQ_STATUS: read_value[IRQ_BITS-1:0] = irq_status;
      WORD_IRQ_MASK: read_value[IRQ_BITS-1:0] = irq_mask;
      default: begin
        for (int k = 0; k < EVENTS; k++) begin
          if (access_word == WORD_COUNTER + 5'(k)) begin
            read_value = counter_values[k*32 +: 32];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      response_rdata <= read_value;
    end
  end

  // control registers
  assign write_strobe = pending && access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_enable <= 1'b1;
      rnr_force <= 1'b0;
      floor <= 9'd0;
      irq_mask <= '0;
    end else if (write_strobe) begin
      case (access_word)
        WORD_CTRL: {rnr_force, admit_enable} <= access_wdata[1:0];
        WORD_FLOOR: floor <= access_wdata[8:0];
        WORD_IRQ_MASK: irq_mask <= access_wdata[IRQ_BITS-1:0];
        default: ;
      endcase
    end
  end

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_set = {events[EV_ACK_ERROR], events[EV_PKT_MALFORMED], events[EV_PKT_OUT_OF_WINDOW], events[EV_PKT_DUPLICATE], events[EV_DESC_DROPPED]};
  assign irq_clear = (write_strobe && (access_word == WORD_IRQ_STATUS)) ? access_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_mask);
    end
  end

  // event counters
  assign counter_clear = (write_strobe && (access_word == WORD_CNT_CLEAR)) ? access_wdata[EVENTS-1:0] : '0;

  for (genvar k = 0; k < EVENTS; k++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    // The gate opens only on an event, a clear or reset, so the counter
    // needs no enable of its own.
    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || events[k] || counter_clear[k]),
      .test_enable (test_enable),
      .gclk        (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst) begin
        count <= 32'd0;
      end else if (counter_clear[k]) begin
        count <= {31'd0, events[k]};
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_values[k*32 +: 32] = count;
  end

endmodule
