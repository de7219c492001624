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

  task automatic idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  endtask

  initial idle();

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

endmodule
