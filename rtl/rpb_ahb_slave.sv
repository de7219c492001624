// AHB-Lite slave on clk_fab. ID is answered here with no wait state, and
// every other register is reached through a four-phase request and
// acknowledge with the core side, with the word, write flag and write data
// held in our flops until the acknowledge returns. A core that is in reset,
// or that goes into reset during the handshake, gets the two-cycle ERROR, and
// so does a data phase that the bus gave us while our own logic was in reset,
// which is answered while the ports are still closed.
module rpb_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_en,
  input  logic        core_in_reset,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic        request_write,
  output logic [4:0]  request_word,
  output logic [11:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5250_4202;

  // A fabric reset reaches this logic through its synchronizer a few cycles
  // after the pin falls, while the bus master is already in reset and drives
  // no valid write data. The request is therefore raised only after the write
  // data has been held for longer than that, so a fabric reset that began
  // before or during the data phase closes the ports first and abandons the
  // access instead of writing stale bus data.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  logic        transfer;
  logic [4:0]  word;
  logic        mapped;
  logic        legal;
  logic        is_id;
  logic        accepting;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [2:0]  settle;
  logic        owed;
  logic        taken;
  logic        orphan;
  logic        adopt;
  logic        closed_first;
  logic        closed_second;
  logic        closed_error;
  logic        finishing;

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && ports_en;
  assign word = ahb_haddr[6:2];
  assign mapped = (ahb_haddr[11:7] == 5'd0) && (ahb_haddr[1:0] == 2'd0) && ((word <= 5'd6) || ((word >= 5'd16) && (word <= 5'd27)));
  assign legal = mapped && (ahb_hsize == 3'd2);
  assign is_id = (word == 5'd0);
  assign accepting = (state == IDLE) || (state == ERROR_SECOND);

  // The bus hands us a data phase whenever it samples our address phase,
  // whatever our reset or port enable. owed follows the bus alone, so it has
  // no reset. taken is the same record kept by our logic, which a fabric reset
  // clears. A phase that is owed but not taken was either presented while we
  // were in reset or cut by the reset.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      owed <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign orphan = owed && !taken;

  // An orphan phase is answered with the two-cycle ERROR while the ports are
  // closed, by two flops without reset. A master that was reset with us
  // ignores it, and one that still waits gets its answer, so nothing is left
  // owed when the ports open. A power-up value of owed is settled the same
  // way in the first reset.
  always_ff @(posedge clk) begin
    closed_first <= !ports_en && orphan && !closed_first && !closed_second;
    closed_second <= closed_first;
  end

  assign closed_error = closed_first || closed_second;

  // The logic reset comes one cycle after the ports close, so an ERROR that
  // began while they were open still ends in its second cycle.
  assign finishing = (state == ERROR_SECOND) && !ports_en && !rst;

  // Once the ports are open, an orphan phase goes through the state machine,
  // after any ERROR that began while they were closed.
  assign adopt = accepting && orphan && ports_en && !closed_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else if (adopt) begin
      taken <= 1'b1;
    end else if (ahb_hready) begin
      taken <= transfer;
    end
  end

  // transfer state
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        state_next = IDLE;
        if (adopt) begin
          state_next = ERROR_FIRST;
        end else if (transfer) begin
          if (!legal || (!is_id && core_in_reset)) begin
            state_next = ERROR_FIRST;
          end else if (!is_id) begin
            state_next = START;
          end
        end
      end
      START: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (ports_en && !acknowledge && (settle == SETTLE_CYCLES)) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      state <= state_next;
      request <= (state_next == WAIT);
      hreadyout_q <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      hresp_q <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // settle count in START
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (state != START) begin
      settle <= '0;
    end else if (settle != SETTLE_CYCLES) begin
      settle <= settle + 3'd1;
    end
  end

  // held request for the core side
  always_ff @(posedge clk) begin
    if (accepting && (state_next == START)) begin
      request_word <= word;
      request_write <= ahb_hwrite;
    end
    if ((state == START) && (settle == '0)) begin
      request_wdata <= ahb_hwdata[11:0];
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (accepting && transfer) begin
      hrdata_q <= (is_id && legal && !ahb_hwrite) ? ID_VALUE : 32'd0;
    end else if ((state == WAIT) && (state_next == IDLE)) begin
      hrdata_q <= response_rdata;
    end
  end

  // outputs
  assign ahb_hreadyout = closed_error ? closed_second : (finishing || (hreadyout_q && ports_en && !orphan));
  assign ahb_hresp = closed_error || finishing || (hresp_q && ports_en);
  assign ahb_hrdata = hrdata_q;

endmodule
