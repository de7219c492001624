// Four-state run from an unknown start: no control output may be unknown once reset has acted
`timescale 1ns/1ps

module xprop_tb;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FAB_PERIOD = 2.0;
  localparam realtime FAB_PHASE = 0.3;

  // Both resets are held for their minimum length, 16 core and 8 fabric cycles
  localparam realtime RESET_LENGTH = 16.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int TAIL_CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic rsp_tvalid = 1'b0;
  wire rsp_tready;
  logic [511:0] rsp_tdata = '0;
  logic [63:0] rsp_tkeep = '0;
  logic rsp_tlast = 1'b0;
  logic [39:0] rsp_tuser = '0;
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [63:0] desc_data = '0;
  wire flow_credit;
  wire flow_rnr;
  wire flow_pub_valid;
  wire [11:0] flow_pub_tag;
  wire flow_slot_free;
  wire [7:0] flow_slot_qp;
  wire drn_tvalid;
  logic drn_tready = 1'b0;
  wire [511:0] drn_tdata;
  wire [63:0] drn_tkeep;
  wire drn_tlast;
  wire [5:0] drn_tid;
  wire [19:0] drn_tuser;
  logic ack_valid = 1'b0;
  logic [5:0] ack_handle = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hready;
  wire ahb_hresp;
  wire ahb_irq;
  wire [11:0] scan_out;

  rpb_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_fab(clk_fab), .rst_fab_n(rst_fab_n),
    .rsp_tvalid(rsp_tvalid), .rsp_tready(rsp_tready), .rsp_tdata(rsp_tdata), .rsp_tkeep(rsp_tkeep),
    .rsp_tlast(rsp_tlast), .rsp_tuser(rsp_tuser),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .flow_credit(flow_credit), .flow_rnr(flow_rnr), .flow_pub_valid(flow_pub_valid),
    .flow_pub_tag(flow_pub_tag), .flow_slot_free(flow_slot_free), .flow_slot_qp(flow_slot_qp),
    .drn_tvalid(drn_tvalid), .drn_tready(drn_tready), .drn_tdata(drn_tdata), .drn_tkeep(drn_tkeep),
    .drn_tlast(drn_tlast), .drn_tid(drn_tid), .drn_tuser(drn_tuser),
    .ack_valid(ack_valid), .ack_handle(ack_handle),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hready(ahb_hready), .ahb_hwdata(ahb_hwdata), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_irq(ahb_irq),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(12'h000), .scan_out(scan_out)
  );

  // Bus ready
  // The interconnect's HREADY follows the slave that owns the data phase, and
  // is its default slave's high ready until a transfer to this slave has been
  // taken. The slave's record of the data phase that it owes has no reset and
  // takes its value at the first fabric edge with HREADY high. With HREADY
  // wired to this slave's HREADYOUT alone, the record and the ERROR that
  // settles it in the first reset would stay unknown in four-state logic.
  logic data_phase_ours = 1'b0;
  assign ahb_hready = data_phase_ours ? ahb_hreadyout : 1'b1;
  always @(posedge clk_fab) begin
    if (ahb_hready) begin
      data_phase_ours <= ahb_hsel && ahb_htrans[1];
    end
  end

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #FAB_PHASE;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // Unknown control outputs
  // Outputs are sampled on the falling edge of their own clock, half a cycle
  // after they change, from the end of the minimum reset length on.
  bit checking = 1'b0;
  int core_samples = 0;
  int fab_samples = 0;
  int core_unknown = 0;
  int fab_unknown = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      logic [7:0] core_controls;
      core_controls = {desc_ready, rsp_tready, drn_tvalid, drn_tlast, flow_credit, flow_rnr, flow_pub_valid,
                       flow_slot_free};
      core_samples++;
      if ($isunknown(core_controls)) begin
        if (core_unknown < 10) begin
          $display("  %t: desc_ready %b rsp_tready %b drn_tvalid %b drn_tlast %b flow_credit %b flow_rnr %b flow_pub_valid %b flow_slot_free %b",
            $realtime, desc_ready, rsp_tready, drn_tvalid, drn_tlast, flow_credit, flow_rnr, flow_pub_valid,
            flow_slot_free);
        end
        core_unknown++;
      end
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      fab_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
        if (fab_unknown < 10) begin
          $display("  %t: ahb_hreadyout %b ahb_hresp %b ahb_irq %b", $realtime, ahb_hreadyout, ahb_hresp, ahb_irq);
        end
        fab_unknown++;
      end
    end
  end

  // Traffic
  int credits = 0;
  int published = 0;
  int drained = 0;
  int last_beats = 0;
  int failures = 0;
  logic [5:0] finished_handles [$];

  always @(posedge clk_core) begin
    if (checking) begin
      credits += (flow_credit === 1'b1);
      published += (flow_pub_valid === 1'b1);
      if (drn_tvalid === 1'b1 && drn_tready) begin
        drained++;
        if (drn_tlast === 1'b1) begin
          last_beats++;
          finished_handles.push_back(drn_tid);
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_core(string what, ref int counter, input int target);
    int waited;
    waited = 0;
    while (counter < target && waited < TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (counter < target) begin
      $display("FAIL traffic: %s, %0d of %0d after %0d cycles", what, counter, target, TIMEOUT_CYCLES);
      failures++;
    end
  endtask

  // A transfer is taken at the rising edge after a falling edge that saw ready high
  task automatic wait_handshake(bit descriptor);
    logic seen;
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      seen = descriptor ? desc_ready : rsp_tready;
      @(posedge clk_core);
      waited++;
    end while (seen !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (seen !== 1'b1) begin
      $display("FAIL traffic: no ready in %0d cycles", TIMEOUT_CYCLES);
      failures++;
    end
  endtask

  task automatic send_descriptor(logic [11:0] tag, logic [7:0] qp, logic [23:0] psn, logic [14:0] length);
    @(posedge clk_core);
    #0.1;
    desc_valid = 1'b1;
    desc_data = {2'b00, 3'd0, length, psn, qp, tag};
    wait_handshake(1'b1);
    #0.1;
    desc_valid = 1'b0;
  endtask

  task automatic send_packet(logic [7:0] qp, logic [23:0] psn, logic [7:0] opcode, int beats);
    @(posedge clk_core);
    for (int beat = 0; beat < beats; beat++) begin
      #0.1;
      rsp_tvalid = 1'b1;
      rsp_tdata = {16{psn[7:0], 8'(beat), 16'hA5C3}};
      rsp_tkeep = '1;
      rsp_tlast = beat == beats - 1;
      rsp_tuser = {opcode, psn, qp};
      wait_handshake(1'b0);
    end
    #0.1;
    rsp_tvalid = 1'b0;
    rsp_tlast = 1'b0;
  endtask

  task automatic acknowledge(logic [5:0] handle);
    @(posedge clk_core);
    #0.1;
    ack_valid = 1'b1;
    ack_handle = handle;
    @(posedge clk_core);
    #0.1;
    ack_valid = 1'b0;
  endtask

  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge clk_fab);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge clk_fab);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk_fab);
      #0.1;
      waited++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      $display("FAIL traffic: AHB access to 0x%03h never completed", address);
      failures++;
    end
  endtask

  initial begin
    // Resets from an unknown state
    #RESET_LENGTH;
    checking = 1'b1;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;

    // Idle
    core_cycles(IDLE_CYCLES);

    // A burst: two reads, their packets, the drain and acknowledges, and registers
    drn_tready = 1'b1;
    wait_core("credits after reset", credits, 2);
    fork
      begin
        send_descriptor(12'h011, 8'd3, 24'd100, 15'd512);
        send_descriptor(12'h022, 8'd5, 24'd2000, 15'd128);
        wait_core("publish reports", published, 2);
        send_packet(8'd3, 24'd101, 8'h0F, 4);
        send_packet(8'd5, 24'd2000, 8'h10, 2);
        send_packet(8'd3, 24'd100, 8'h0D, 4);
        send_packet(8'd3, 24'd100, 8'h0D, 4);
        send_packet(8'd9, 24'd7, 8'h10, 1);
        wait_core("reads drained", last_beats, 2);
        while (finished_handles.size() > 0) begin
          acknowledge(finished_handles.pop_front());
        end
        acknowledge(6'd63);
      end
      begin
        ahb_access(1'b0, 12'h000, 32'h0);
        ahb_access(1'b1, 12'h014, 32'h1F);
        ahb_access(1'b0, 12'h00C, 32'h0);
        ahb_access(1'b0, 12'h010, 32'h0);
        ahb_access(1'b0, 12'h03C, 32'h0);
      end
    join
    core_cycles(TAIL_CYCLES);

    // Verdict
    if (core_unknown == 0 && core_samples > 0) begin
      $display("PASS xprop core outputs: no unknown value in %0d core cycles", core_samples);
    end else begin
      $display("FAIL xprop core outputs: unknown in %0d of %0d core cycles", core_unknown, core_samples);
      failures++;
    end
    if (fab_unknown == 0 && fab_samples > 0) begin
      $display("PASS xprop fabric outputs: no unknown value in %0d fabric cycles", fab_samples);
    end else begin
      $display("FAIL xprop fabric outputs: unknown in %0d of %0d fabric cycles", fab_unknown, fab_samples);
      failures++;
    end
    $display("  traffic: %0d credits, %0d published, %0d beats drained, %0d reads finished", credits, published,
      drained, last_beats);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50us;
    $display("FAIL xprop: watchdog");
    $display("XPROP FAIL");
    $error("watchdog");
    $finish;
  end
endmodule
