// AHB-Lite master for the register bench, one transfer at a time
`timescale 1ns/1ps

module rpb_tb_ahb (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABANDONED = 2;
  localparam int RESP_TIMEOUT = 3;

  localparam int TIMEOUT_CYCLES = 400;

  int errors = 0;
  int transfers = 0;
  bit active = 1'b0;
  bit started = 1'b0;

  // Ready of another slave or of the default slave, which ends its data phase at once
  bit other_slave = 1'b0;

  assign hready = other_slave ? 1'b1 : hreadyout;

  task automatic idle();
    active = 1'b0;
    other_slave = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  endtask

  // A master in reset on a bus with this slave alone, so the decoder selects it and the
  // bus ready is its own from power-up. The first transfer or watch_idle deselects it.
  initial begin
    idle();
    hsel = 1'b1;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("[%0t] ERROR: AHB %s", $realtime, text);
  endtask

  // A fabric reset ends the transfer at once, as the master is reset with the slave.
  task automatic transfer(input logic [11:0] addr, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, input logic [1:0] trans,
                          output logic [31:0] rdata, output int status, output int waits);
    int cycles;
    bit error_first;

    rdata = 32'h0;
    waits = 0;
    status = RESP_ABANDONED;
    if (!rst_n) return;
    @(negedge clk);
    if (!rst_n) return;
    transfers++;

    // address phase
    active = 1'b1;
    hsel = 1'b1;
    htrans = trans;
    haddr = addr;
    hwrite = write;
    hsize = size;
    cycles = 0;
    forever begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) begin
        idle();
        return;
      end
      if (hresp !== 1'b0)
        report($sformatf("hresp not OKAY while the address phase at 0x%03h waits, with no data phase", addr));
      if (hreadyout === 1'b1)
        break;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("address phase at 0x%03h never accepted", addr));
        idle();
        status = RESP_TIMEOUT;
        return;
      end
    end

    // data phase
    @(negedge clk or negedge rst_n);
    if (!rst_n) begin
      idle();
      return;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    error_first = 1'b0;
    forever begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) begin
        idle();
        return;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          if (!error_first)
            report($sformatf("ERROR at 0x%03h without its first cycle", addr));
          status = RESP_ERROR;
        end else if (hresp === 1'b0) begin
          if (error_first)
            report($sformatf("ERROR at 0x%03h ended with OKAY", addr));
          status = RESP_OKAY;
        end else begin
          report($sformatf("hresp unknown at 0x%03h", addr));
          status = RESP_ERROR;
        end
        rdata = hrdata;
        break;
      end
      if (hreadyout !== 1'b0)
        report($sformatf("hreadyout unknown at 0x%03h", addr));
      if (hresp === 1'b1) begin
        if (error_first)
          report($sformatf("ERROR at 0x%03h held low for more than one cycle", addr));
        error_first = 1'b1;
      end else if (error_first) begin
        report($sformatf("ERROR at 0x%03h dropped hresp before its second cycle", addr));
        error_first = 1'b0;
      end
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        report($sformatf("data phase at 0x%03h never completed", addr));
        status = RESP_TIMEOUT;
        break;
      end
    end

    @(negedge clk or negedge rst_n);
    idle();
  endtask

  // Step-by-step transfer for a master that is not reset with the slave

  task automatic start_address(input logic [11:0] addr, input logic write, input logic [2:0] size,
                               input bit after_other_slave);
    @(negedge clk);
    transfers++;
    active = 1'b1;
    other_slave = after_other_slave;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  // Returns at the rising edge that ends the address phase.
  task automatic finish_address(output int status);
    int cycles;
    cycles = 0;
    status = RESP_OKAY;
    forever begin
      @(posedge clk);
      if (hresp !== 1'b0)
        report($sformatf("hresp not OKAY while the address phase at 0x%03h waits, with no data phase", haddr));
      if (hready === 1'b1)
        return;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        report($sformatf("address phase at 0x%03h never accepted", haddr));
        status = RESP_TIMEOUT;
        return;
      end
    end
  endtask

  // Data phase of the address phase that ended at the last rising edge. It is this
  // slave's, so the bus ready follows hreadyout, and it runs on through a fabric reset.
  // shape holds {hresp, hreadyout} of each cycle of the phase.
  task automatic owed_data_phase(input logic [31:0] wdata, input int limit, output logic [31:0] rdata,
                                 output int status, output int waits, output logic [1:0] shape [$]);
    logic [11:0] addr;
    bit error_first;

    addr = haddr;
    rdata = 32'h0;
    waits = 0;
    status = RESP_TIMEOUT;
    shape.delete();
    @(negedge clk);
    other_slave = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;

    error_first = 1'b0;
    forever begin
      @(posedge clk);
      shape.push_back({hresp, hreadyout});
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          if (!error_first)
            report($sformatf("ERROR at 0x%03h without its first cycle", addr));
          status = RESP_ERROR;
        end else if (hresp === 1'b0) begin
          if (error_first)
            report($sformatf("ERROR at 0x%03h ended with OKAY", addr));
          status = RESP_OKAY;
        end else begin
          report($sformatf("hresp unknown at 0x%03h", addr));
          status = RESP_ERROR;
        end
        rdata = hrdata;
        break;
      end
      if (hreadyout !== 1'b0)
        report($sformatf("hreadyout unknown at 0x%03h", addr));
      if (hresp === 1'b1) begin
        if (error_first)
          report($sformatf("ERROR at 0x%03h held low for more than one cycle", addr));
        error_first = 1'b1;
      end else if (error_first) begin
        report($sformatf("ERROR at 0x%03h dropped hresp before its second cycle", addr));
        error_first = 1'b0;
      end
      waits++;
      if (waits > limit) begin
        report($sformatf("data phase at 0x%03h never ended", addr));
        break;
      end
    end

    @(negedge clk);
    idle();
  endtask

  // Port state of the slave, from rst_n alone. The ports close at the third edge after the
  // fall and open at the fifth edge after the rise. CLOSING covers the cycles from the fall
  // until they close, in which the slave can still end the phase that the reset cut.
  localparam int PORTS_OPEN = 0;
  localparam int PORTS_CLOSING = 1;
  localparam int PORTS_CLOSED = 2;

  int ports = PORTS_CLOSED;
  int since_fall = 3;
  int since_rise = 0;
  logic [1:0] last_cycle = 2'b00;
  int closed_errors = 0;

  always @(posedge rst_n)
    started = 1'b1;

  // Bus rules with no transfer in progress. With the ports open the slave shows OKAY and
  // ready. In a fabric reset it may give a whole two-cycle ERROR, to an orphan phase that a
  // master reset with it ignores, and its ready is high only in the second cycle of one.
  always @(posedge clk) begin
    logic [1:0] now;
    int state;
    now = {hresp, hreadyout};
    state = (ports == PORTS_OPEN && !rst_n) ? PORTS_CLOSING : ports;

    if (started && state == PORTS_CLOSED && now === 2'b01)
      report("hreadyout high with the ports closed, outside an ERROR response");
    if (started && !active) begin
      if ($isunknown(now))
        report($sformatf("hresp/hreadyout %b/%b with no transfer in progress", now[1], now[0]));
      else if (state == PORTS_OPEN && now !== 2'b01)
        report($sformatf("hresp/hreadyout %b/%b with no transfer in progress and the ports open", now[1], now[0]));
      else if (last_cycle === 2'b10 && now !== 2'b11)
        report($sformatf("ERROR with no transfer in progress followed by %b/%b", now[1], now[0]));
      else if (now === 2'b11 && last_cycle !== 2'b10)
        report("ERROR second cycle with no transfer in progress and no first");
    end
    if (!active && state == PORTS_CLOSED && now === 2'b10)
      closed_errors++;
    last_cycle = now;

    if (!rst_n) begin
      since_fall++;
      since_rise = 0;
      ports = (since_fall < 3) ? PORTS_CLOSING : PORTS_CLOSED;
    end else begin
      since_rise++;
      since_fall = 0;
      ports = (since_rise >= 5) ? PORTS_OPEN : PORTS_CLOSED;
    end
  end

  // An idle master, selected by the decoder, watches the slave for `cycles` cycles after the
  // ports open. bad counts cycles that are not OKAY and ready, error those with hresp high.
  task automatic watch_idle(input int cycles, output int bad, output int error);
    bad = 0;
    error = 0;
    hsel = 1'b1;
    htrans = 2'b00;
    do
      @(negedge clk);
    while (ports != PORTS_OPEN || !rst_n);
    for (int i = 0; i < cycles; i++) begin
      if ({hresp, hreadyout} !== 2'b01)
        bad++;
      if (hresp !== 1'b0)
        error++;
      @(negedge clk);
    end
    idle();
  endtask

endmodule
