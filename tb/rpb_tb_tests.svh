// Runs of the top-level testbench, included into rpb_tb

  // ------------------------------------------------------------------
  // Shared steps

  task automatic settle();
    int waited;
    waited = 0;
    while (live_q.size() > 0 || desc_q.size() > 0 || desc_busy || pkt_q.size() > 0 || rsp_cur_valid
           || credits < READS) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("traffic did not settle: %0d live, %0d credits", live_q.size(), credits));
        dump_state();
        return;
      end
    end
    wait_cycles(32);
  endtask

  task automatic wait_drained(input int r);
    wait_state(r, ST_DRAINED, 20000);
  endtask

  task automatic wait_retired(input int r);
    wait_state(r, ST_RETIRED, 20000);
  endtask

  task automatic wait_packet_drained(input int r, input int p);
    int waited;
    waited = 0;
    while (pk_drain[r][p] < 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("read %0d packet %0d never drained", r, p));
        return;
      end
    end
  endtask

  function automatic void set_stream_traffic(input int qp_lo, input int qp_hi, input int len_lo, input int len_hi);
    auto_qp_lo = qp_lo;
    auto_qp_hi = qp_hi;
    auto_len_lo = len_lo;
    auto_len_hi = len_hi;
  endfunction

  // Packets of several reads in one random order
  task automatic send_mixed(input int reads [$]);
    int pair_read [$];
    int pair_packet [$];
    foreach (reads[i]) begin
      for (int p = 0; p < rd_pkts[reads[i]]; p++) begin
        pair_read.push_back(reads[i]);
        pair_packet.push_back(p);
      end
    end
    for (int i = pair_read.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j = rnd_range(0, i);
      keep = pair_read[i];
      pair_read[i] = pair_read[j];
      pair_read[j] = keep;
      keep = pair_packet[i];
      pair_packet[i] = pair_packet[j];
      pair_packet[j] = keep;
    end
    foreach (pair_read[i])
      send(pair_read[i], pair_packet[i]);
  endtask

  task automatic access_expect(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                               input int want_status, input string what);
    logic [31:0] data;
    int status;
    reg_access(addr, write, wdata, data, status);
    if (status != want_status)
      fail($sformatf("%s at 0x%03h: response %0d, expected %0d", what, addr, status, want_status));
  endtask

  // The fabric side sees the core leave reset through a synchronizer, so core registers
  // may still answer ERROR for a few fabric cycles after the core ports open.
  task automatic wait_core_registers();
    logic [31:0] data;
    int status;
    int lag;
    wait_open();
    forever begin
      lag = fab_cycle - core_open_fab;
      reg_access(A_CTRL, 1'b0, 32'h0, data, status);
      if (status == RESP_OKAY)
        break;
      if (status != RESP_ERROR) begin
        fail($sformatf("CTRL read after core reset got response %0d", status));
        return;
      end
      if (fab_cycle - core_open_fab > 16) begin
        fail($sformatf("core registers still answer ERROR %0d fabric cycles after the core ports opened",
                       fab_cycle - core_open_fab));
        return;
      end
    end
    if (lag > core_view_lag) begin
      core_view_lag = lag;
      $display("core registers answered an access started %0d fabric cycles after the core ports opened", lag);
    end
  endtask

  // Returns at the fabric edge that takes the next register transfer.
  task automatic wait_transfer_taken();
    forever begin
      @(posedge clk_fab);
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1)
        return;
    end
  endtask

  // ------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int land_start;
    int drain_start;
    int window_start;
    int window;
    watchdog_cycles = 40000;
    auto_qp_lo = 0;
    auto_qp_hi = 63;
    auto_len_lo = 512;
    auto_len_hi = 16384;
    auto_pmtu_lo = 0;
    auto_pmtu_hi = 4;
    auto_max_live = 48;
    net_min = 40;
    net_jitter = 24;
    p_interleave = 20;
    p_swap = 10;
    p_dup_permille = 8;
    ack_min = 2;
    ack_jitter = 16;
    p_ack_same = 10;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);
    auto_on = 1'b1;

    wait_cycles(2000);
    land_start = land_count;
    drain_start = drain_count;
    window_start = cycle;
    wait_cycles(16000);
    window = cycle - window_start;
    $display("FIGURE land_permille %0d", (land_count - land_start) * 1000 / window);
    $display("FIGURE drain_permille %0d", (drain_count - drain_start) * 1000 / window);
    if ((land_count - land_start) * 1000 / window < 950 || (drain_count - drain_start) * 1000 / window < 950)
      fail("sustained workload below 0.95 beats a cycle");

    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Uncontended placement latency

  task automatic test_latency();
    int lengths [8] = '{64, 256, 1000, 2048, 4096, 8192, 16384, 4096};
    int pmtus [8] = '{0, 0, 0, 1, 2, 3, 4, 0};
    watchdog_cycles = 20000;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);
    for (int i = 0; i < 8; i++) begin
      int r;
      publish_read(10 + i, lengths[i], pmtus[i], r);
      wait_cycles(8);
      for (int p = 0; p < rd_pkts[r]; p++) begin
        int latency;
        send(r, p);
        wait_packet_drained(r, p);
        latency = pk_drain[r][p] - pk_sent[r][p] - DRAIN_LATENCY;
        latency_packets++;
        if (latency > place_latency_max)
          place_latency_max = latency;
        while (rd_next_beat[r] < p * beats_per_packet(rd_pmtu[r]) + expected_beats(r, p))
          @(posedge clk_core);
        wait_cycles(4);
      end
      wait_retired(r);
    end
    $display("placement latency over %0d packets, taking the drain latency as %0d cycles",
             latency_packets, DRAIN_LATENCY);
    $display("FIGURE place_latency_cycles %0d", place_latency_max);
    if (place_latency_max > 8)
      fail($sformatf("placement latency %0d cycles, over the bound of 8", place_latency_max));
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Arrival order

  task automatic test_order();
    int a;
    int b;
    int c;
    int d;
    int group [$];
    watchdog_cycles = 30000;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);

    // 64 packets of one read in reverse and in random order
    publish_read(20, 16384, 0, a);
    send_reversed(a);
    publish_read(21, 16384, 0, b);
    send_shuffled(b);

    // a single byte, and one byte past a beat
    publish_read(22, 1, 0, c);
    publish_read(23, 65, 2, d);
    send(d, 0);
    send(c, 0);
    wait_drained(d);

    // reads on eight QPs, their packets mixed
    group.delete();
    for (int i = 0; i < 8; i++) begin
      int r;
      read_now(30 + i, rnd_range(300, 6000), rnd_range(0, 3), r);
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 2000);
    send_mixed(group);

    // four reads on one QP, their packets mixed
    group.delete();
    for (int i = 0; i < 4; i++) begin
      int r;
      read_now(40, rnd_range(1000, 9000), rnd_range(0, 2), r);
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 2000);
    send_mixed(group);
    wait_sent();

    // newest read lands first, so it must wait until it is among the four oldest
    group.delete();
    for (int i = 0; i < 7; i++) begin
      int r;
      read_now(50 + i, 512 * (1 + i), 1, r);
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 2000);
    for (int i = 6; i >= 0; i--) begin
      send_all(group[i]);
      wait_sent();
      wait_cycles(30);
    end
    settle();

    // the fourth oldest undrained read is active, so it drains while the three before it wait
    group.delete();
    for (int i = 0; i < 4; i++) begin
      int r;
      read_now(60 + i, 1024, 0, r);
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 2000);
    send_all(group[3]);
    wait_state(group[3], ST_DRAINED, 300);
    for (int i = 0; i < 3; i++)
      send_all(group[i]);

    // mixed traffic with reordering across reads and within them
    auto_qp_lo = 0;
    auto_qp_hi = 15;
    auto_len_lo = 1;
    auto_len_hi = 6000;
    auto_pmtu_lo = 0;
    auto_pmtu_hi = 4;
    net_min = 5;
    net_jitter = 60;
    p_interleave = 60;
    p_swap = 50;
    p_dup_permille = 0;
    p_rsp_gap = 10;
    auto_on = 1'b1;
    wait_cycles(3000);
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Duplicates and read-id reuse

  int stream_holders [$];
  int stream_read = -1;
  bit stream_on = 1'b0;
  bit stream_toggle = 1'b0;

  function automatic void stream_step();
    while (stream_on && pkt_q.size() < 2) begin
      if (stream_toggle || stream_read < 0)
        send_copy(stream_holders[rnd_range(0, stream_holders.size() - 1)], 0);
      else
        push_packet(make_packet(stream_read, 0, -1, -1, 1 + rnd_range(0, 1000), K_RACY));
      stream_toggle = !stream_toggle;
    end
  endfunction

  task automatic stream_cycles(input int n);
    repeat (n) begin
      @(negedge clk_core);
      stream_step();
    end
  endtask

  task automatic test_duplicate();
    int a;
    int b;
    int c;
    int current;
    watchdog_cycles = 40000;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);

    // a copy right behind each original
    publish_read(60, 2048, 0, a);
    for (int p = 0; p < rd_pkts[a]; p++) begin
      send(a, p);
      send_copy(a, p);
    end
    publish_read(61, 64, 0, b);
    send(b, 0);
    send_copy(b, 0);
    send_copy(b, 0);
    wait_sent();

    // copies after landing, before and after the drain
    ready_mode = READY_OFF;
    publish_read(62, 4096, 1, c);
    rd_hold[c] = 1'b1;
    send_all(c);
    wait_sent();
    wait_cycles(20);
    for (int p = rd_pkts[c] - 1; p >= 0; p--)
      send_copy(c, p);
    wait_sent();
    ready_mode = READY_ALWAYS;
    wait_drained(c);
    for (int p = 0; p < rd_pkts[c]; p++)
      send_copy(c, p);
    wait_sent();
    wait_cycles(SETTLE);
    release_hold(c);
    settle();

    // Hold all but one read id with one-beat reads, so that every read below reuses the last id.
    stream_holders.delete();
    for (int i = 0; i < READS - 1; i++) begin
      int r;
      read_now(100 + i, 64, 0, r);
      rd_hold[r] = 1'b1;
      stream_holders.push_back(r);
    end
    foreach (stream_holders[i])
      wait_state(stream_holders[i], ST_LIVE, 3000);
    foreach (stream_holders[i])
      send(stream_holders[i], 0);
    foreach (stream_holders[i])
      wait_drained(stream_holders[i]);

    // The releases of malformed packets clear only their own read's claims.
    begin
      int x;
      read_now(71, 2048, 0, x);
      wait_state(x, ST_LIVE, 2000);
      for (int p = 0; p < rd_pkts[x]; p++)
        push_packet(make_packet(x, p, -1, 3, 9, K_NORMAL));
      wait_sent();
      wait_cycles(SETTLE);
      foreach (stream_holders[i])
        send_copy(stream_holders[i], 0);
      send_all(x);
      wait_sent();
      wait_retired(x);
    end

    read_now(70, 64, 0, current);
    rd_hold[current] = 1'b1;
    wait_state(current, ST_LIVE, 2000);
    send(current, 0);
    wait_drained(current);
    stream_read = current;
    stream_on = 1'b1;
    stream_cycles(20);

    // Copies of the retired read keep arriving while its id goes to the next read on the QP.
    for (int k = 0; k < 6; k++) begin
      int next;
      int retired;
      retired = current;
      release_hold(retired);
      read_now(70, 64, 0, next);
      rd_hold[next] = 1'b1;
      while (rd_state[next] != ST_LIVE && rd_state[next] <= ST_RETIRED)
        stream_cycles(1);
      if (rd_state[retired] != ST_RETIRED)
        fail($sformatf("read %0d published before the read whose id it needs retired", next));
      send(next, 0);
      while (pk_sent[next][0] < 0)
        stream_cycles(1);
      stream_cycles(30);
      stream_read = next;
      stream_cycles(10);
      while (rd_state[next] != ST_DRAINED && rd_state[next] <= ST_RETIRED)
        stream_cycles(1);
      if (rd_handle[next] != rd_handle[retired])
        fail($sformatf("read %0d took handle %0d while only handle %0d was free",
                       next, rd_handle[next], rd_handle[retired]));
      current = next;
    end
    stream_cycles(20);
    stream_on = 1'b0;
    wait_sent();
    wait_cycles(SETTLE);
    release_all_holds();
    settle();

    // random traffic with copies
    auto_qp_lo = 0;
    auto_qp_hi = 31;
    auto_len_lo = 64;
    auto_len_hi = 4096;
    auto_pmtu_lo = 0;
    auto_pmtu_hi = 2;
    net_min = 10;
    net_jitter = 30;
    p_dup_permille = 150;
    p_rsp_gap = 10;
    auto_on = 1'b1;
    wait_cycles(2500);
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Malformed packets

  task automatic test_malformed();
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    packet_t pkt;
    watchdog_cycles = 30000;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);

    // short, long and bad-opcode copies of packet 0 after packet 1 has landed
    publish_read(80, 2048, 0, a);
    send(a, 1);
    push_packet(make_packet(a, 0, -1, 3, 9, K_NORMAL));
    push_packet(make_packet(a, 0, -1, 5, 9, K_NORMAL));
    push_packet(make_packet(a, 0, -1, 8, 9, K_NORMAL));
    push_packet(make_packet(a, 0, 'h0C, -1, 9, K_NORMAL));
    push_packet(make_packet(a, 0, 'h11, -1, 9, K_NORMAL));
    push_packet(make_packet(a, 0, 'h00, 1, 9, K_NORMAL));
    send(a, 0);
    for (int p = 2; p < 7; p++)
      send(a, p);

    // the last packet short and long, the long one reaching past the end of the read
    push_packet(make_packet(a, 7, -1, 3, 9, K_NORMAL));
    push_packet(make_packet(a, 7, -1, 8, 9, K_NORMAL));
    send(a, 7);

    // a last packet that is partly filled
    publish_read(81, 600, 0, b);
    send(b, 0);
    send(b, 1);
    push_packet(make_packet(b, 2, -1, 1, 9, K_NORMAL));
    push_packet(make_packet(b, 2, -1, 3, 9, K_NORMAL));
    push_packet(make_packet(b, 2, -1, 4, 9, K_NORMAL));
    send(b, 2);

    // A responder answering a partial retry restarts its opcodes at the retried PSN.
    publish_read(82, 4096, 2, c);
    push_packet(make_packet(c, 0, int'(OP_READ_FIRST), -1, 0, K_NORMAL));
    push_packet(make_packet(c, 1, int'(OP_READ_FIRST), -1, 0, K_NORMAL));
    push_packet(make_packet(c, 2, int'(OP_READ_ONLY), -1, 0, K_NORMAL));
    push_packet(make_packet(c, 3, int'(OP_READ_MIDDLE), -1, 0, K_NORMAL));
    publish_read(83, 3000, 1, d);
    push_packet(make_packet(d, 2, int'(OP_READ_FIRST), -1, 0, K_NORMAL));
    push_packet(make_packet(d, 0, int'(OP_READ_LAST), -1, 0, K_NORMAL));
    push_packet(make_packet(d, 1, int'(OP_READ_ONLY), -1, 0, K_NORMAL));
    for (int p = 3; p < rd_pkts[d]; p++)
      send(d, p);
    wait_sent();

    // A good copy right behind a malformed one may see the claim or its release,
    // so a second good copy follows and exactly one of the two is placed.
    publish_read(84, 2048, 0, e);
    push_packet(make_packet(e, 0, -1, 3, 9, K_NORMAL));
    push_packet(make_packet(e, 0, -1, -1, 0, K_PAIR));
    push_packet(make_packet(e, 3, -1, 6, 9, K_NORMAL));
    pkt = make_packet(e, 3, -1, -1, 0, K_PAIR);
    push_packet(pkt);
    wait_sent();
    wait_cycles(SETTLE + 4);
    push_packet(make_packet(e, 0, -1, -1, 0, K_PAIR));
    push_packet(make_packet(e, 3, -1, -1, 0, K_PAIR));

    // A good copy one to three cycles behind a malformed one also sees the release.
    // Single-beat packets on a QP with no read keep the gap.
    publish_read(85, 4096, 0, f);
    for (int gap = 0; gap < 4; gap++) begin
      push_packet(make_packet(f, gap, -1, 3, 9, K_NORMAL));
      for (int s = 0; s < gap; s++)
        send_raw(86, 1000 + s, int'(OP_READ_ONLY), 1);
      push_packet(make_packet(f, gap, -1, -1, 0, K_PAIR));
    end
    for (int gap = 0; gap < 3; gap++) begin
      push_packet(make_packet(f, 4 + gap, -1, 6, 9, K_NORMAL));
      for (int s = 0; s < gap; s++)
        send_raw(86, 2000 + s, int'(OP_READ_ONLY), 1);
      push_packet(make_packet(f, 4 + gap, -1, -1, 0, K_PAIR));
    end
    wait_sent();
    wait_cycles(SETTLE);
    for (int p = 0; p < 7; p++)
      send_copy(f, p);
    for (int p = 7; p < rd_pkts[f]; p++)
      send(f, p);
    wait_sent();

    // a malformed copy behind a good one is a duplicate
    send(e, 1);
    push_packet(make_packet(e, 1, -1, 2, 9, K_NORMAL));
    for (int p = 2; p < rd_pkts[e]; p++) begin
      if (p != 3)
        send(e, p);
    end
    wait_sent();

    // malformed copies in random traffic
    auto_qp_lo = 0;
    auto_qp_hi = 15;
    auto_len_lo = 64;
    auto_len_hi = 8192;
    auto_pmtu_lo = 0;
    auto_pmtu_hi = 3;
    net_min = 10;
    net_jitter = 20;
    p_dup_permille = 0;
    p_rsp_gap = 10;
    auto_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      wait_cycles(rnd_range(20, 80));
      if (live_q.size() > 0) begin
        int r;
        int p;
        r = live_q[rnd_range(0, live_q.size() - 1)];
        p = rnd_range(0, rd_pkts[r] - 1);
        if (rd_auto[r] && rd_order_pos[r] == 0 && rd_state[r] == ST_LIVE) begin
          int beats;
          beats = expected_beats(r, p) + (chance(50) ? -1 : 2);
          if (beats < 1)
            beats = expected_beats(r, p) + 2;
          push_packet(make_packet(r, p, -1, beats, 9, K_NORMAL));
        end
      end
    end
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Windows, PSN wrap, floor, credits and RNR

  task automatic test_window();
    int a;
    int b;
    int w;
    int anchor;
    int x;
    int y;
    int group [$];
    int credits_then;
    logic [31:0] status;
    watchdog_cycles = 40000;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);

    // no read on the QP
    send_raw(90, 123, int'(OP_READ_ONLY), 1);
    send_raw(90, 0, int'(OP_READ_FIRST), 4);

    // just outside a live read
    publish_read(91, 2048, 0, a);
    rd_hold[a] = 1'b1;
    send_raw(91, rd_psn[a] - 1, int'(OP_READ_LAST), 4);
    send_raw(91, rd_psn[a] + rd_pkts[a], int'(OP_READ_FIRST), 4);
    send_raw(91, rd_psn[a] + 100000, int'(OP_READ_ONLY), 2);
    send_raw(92, rd_psn[a], int'(OP_READ_FIRST), 4);
    send_raw(91, rd_psn[a] - 2, 'h00, 4);
    send_all(a);
    wait_drained(a);

    // after the read has retired
    wait_cycles(SETTLE);
    release_hold(a);
    wait_retired(a);
    for (int p = 0; p < rd_pkts[a]; p++)
      send(a, p);
    wait_sent();

    // a read that is taken but not yet published
    reg_write(A_CTRL, 32'h0);
    read_now(93, 1024, 0, b);
    wait_state(b, ST_SENT, 500);
    wait_cycles(30);
    for (int p = 0; p < rd_pkts[b]; p++)
      push_packet(make_packet(b, p, -1, -1, 9, K_NORMAL));
    wait_sent();
    if (rd_state[b] != ST_SENT)
      fail("read published while CTRL.ADMIT_EN was 0");
    wait_cycles(SETTLE);
    reg_write(A_CTRL, 32'h1);
    wait_state(b, ST_LIVE, 500);
    send_all(b);

    // PSN wrap across 2^24
    qp_next_psn[94] = 'hFFFFE0;
    publish_read(94, 16384, 0, w);
    send_shuffled(w);
    send_raw(94, 'h000020, int'(OP_READ_ONLY), 4);
    send_raw(94, 'hFFFFDF, int'(OP_READ_ONLY), 4);
    qp_next_psn[95] = 'hFFFFFF;
    publish_read(95, 1500, 0, x);
    send_reversed(x);
    settle();

    // Floor at 256: one held read keeps the free count below it, so every credit due is held.
    set_floor(256);
    wait_cycles(20);
    if (flow_rnr !== 1'b0)
      fail("flow_rnr high with 256 free segments and FLOOR at 256");
    publish_read(96, 64, 0, anchor);
    rd_hold[anchor] = 1'b1;
    send_all(anchor);
    wait_drained(anchor);
    wait_cycles(10);
    if (flow_rnr !== 1'b1)
      fail("flow_rnr low with 255 free segments and FLOOR at 256");
    reg_read(A_STATUS, status);
    if (status[8:0] != 9'd255 || status[24] != 1'b1)
      fail($sformatf("STATUS 0x%08h, expected 255 free segments and RNR", status));
    credits_then = credit_total;
    group.delete();
    for (int i = 0; i < 6; i++) begin
      int r;
      read_now(97 + i, 1024, 1, r);
      group.push_back(r);
    end
    foreach (group[i]) begin
      wait_state(group[i], ST_LIVE, 2000);
      send_all(group[i]);
    end
    foreach (group[i])
      wait_retired(group[i]);
    wait_cycles(80);
    if (credit_total != credits_then)
      fail($sformatf("%0d credits sent below the floor", credit_total - credits_then));
    exp_cnt[EV_CREDIT_HELD] += 6;
    expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");
    set_floor(0);
    wait_cycles(40);
    if (credit_total != credits_then + 6)
      fail($sformatf("%0d held credits sent after the floor was lowered, expected 6", credit_total - credits_then));
    release_hold(anchor);
    settle();

    // Floor at 250: the credit of a read freed below it is held until the next free lifts the count.
    set_floor(250);
    publish_read(103, 4096, 0, x);
    rd_hold[x] = 1'b1;
    publish_read(104, 4096, 0, y);
    rd_hold[y] = 1'b1;
    send_all(x);
    send_all(y);
    wait_drained(x);
    wait_drained(y);
    wait_cycles(SETTLE);
    if (flow_rnr !== 1'b1)
      fail("flow_rnr low with 240 free segments and FLOOR at 250");
    credits_then = credit_total;
    release_hold(y);
    wait_retired(y);
    wait_cycles(80);
    if (credit_total != credits_then)
      fail("credit sent with 248 free segments and FLOOR at 250");
    reg_read(A_STATUS, status);
    if (status[8:0] != 9'd248 || status[24] != 1'b1)
      fail($sformatf("STATUS 0x%08h, expected 248 free segments and RNR", status));
    exp_cnt[EV_CREDIT_HELD] += 1;
    release_hold(x);
    wait_retired(x);
    wait_cycles(80);
    if (credit_total != credits_then + 2)
      fail($sformatf("%0d credits after the free count reached the floor, expected 2", credit_total - credits_then));
    if (flow_rnr !== 1'b0)
      fail("flow_rnr high with 256 free segments and FLOOR at 250");
    set_floor(0);

    // Credits count read ids: with every id taken no credit comes until a read retires.
    group.delete();
    for (int i = 0; i < READS; i++) begin
      int r;
      read_now(i, 64, 0, r);
      rd_hold[r] = 1'b1;
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 3000);
    if (credits != 0)
      fail($sformatf("%0d credits left with every read id taken", credits));
    foreach (group[i])
      send(group[i], 0);
    foreach (group[i])
      wait_drained(group[i]);
    wait_cycles(40);
    if (credits != 0)
      fail("credit sent with every read id taken");
    release_all_holds();
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Admission

  task automatic test_admission();
    int group [$];
    int held [$];
    int fourth;
    int fifth;
    int behind;
    int big;
    int last_small;
    watchdog_cycles = 40000;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);

    // back-to-back descriptors on an idle QP
    group.delete();
    for (int i = 0; i < 4; i++) begin
      int r;
      read_now(110, 1024 * (i + 1), 1, r);
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 500);
    send_mixed(group);
    foreach (group[i])
      wait_drained(group[i]);

    // a QP with three reads gets two more back to back: the fourth fits and the fifth waits
    held.delete();
    for (int i = 0; i < 3; i++) begin
      int r;
      publish_read(111, 512, 0, r);
      rd_hold[r] = 1'b1;
      send_all(r);
      held.push_back(r);
    end
    read_now(111, 2048, 1, fourth);
    read_now(111, 1024, 0, fifth);
    rd_fifth[fifth] = 1'b1;
    read_now(112, 512, 0, behind);
    wait_state(fourth, ST_LIVE, 500);
    wait_state(behind, ST_SENT, 500);
    wait_cycles(200);
    if (rd_state[fifth] != ST_SENT)
      fail($sformatf("fifth read of QP 111 in state %0d while the QP had four reads", rd_state[fifth]));
    if (rd_state[behind] != ST_SENT)
      fail("descriptor behind a waiting head was published");
    send_all(fourth);
    wait_drained(fourth);
    release_hold(held[0]);
    wait_state(fifth, ST_LIVE, 500);
    wait_state(behind, ST_LIVE, 500);
    if (rd_pub_cycle[behind] < rd_pub_cycle[fifth])
      fail("descriptor behind the head published first");
    stall_min += int'(rd_pub_cycle[fifth] - rd_desc_cycle[fifth]) - 24;
    stall_max += int'(rd_pub_cycle[fifth] - rd_desc_cycle[fifth]) + 1;
    send_all(fifth);
    send_all(behind);
    release_all_holds();
    settle();

    // a read short of segments waits and loses nothing
    held.delete();
    for (int i = 0; i < 7; i++) begin
      int r;
      publish_read(113 + i, 16384, 4, r);
      rd_hold[r] = 1'b1;
      send_all(r);
      held.push_back(r);
    end
    publish_read(120, 8192, 3, last_small);
    rd_hold[last_small] = 1'b1;
    send_all(last_small);
    read_now(121, 16384, 2, big);
    wait_state(big, ST_SENT, 500);
    wait_cycles(300);
    if (rd_state[big] != ST_SENT)
      fail("16 KB read granted with 16 free segments");
    release_hold(last_small);
    wait_state(big, ST_LIVE, 5000);
    send_shuffled(big);
    release_all_holds();
    settle();

    // CTRL.ADMIT_EN at 0 holds the queue
    reg_write(A_CTRL, 32'h0);
    group.delete();
    for (int i = 0; i < 3; i++) begin
      int r;
      read_now(130 + i, 512, 0, r);
      group.push_back(r);
    end
    wait_cycles(100);
    if (rd_state[group[0]] != ST_SENT || rd_state[group[1]] != ST_SENT || rd_state[group[2]] != ST_QUEUED)
      fail($sformatf("with admission off, descriptor states %0d %0d %0d, expected two taken and one waiting",
                     rd_state[group[0]], rd_state[group[1]], rd_state[group[2]]));
    reg_write(A_CTRL, 32'h1);
    foreach (group[i]) begin
      wait_state(group[i], ST_LIVE, 500);
      send_all(group[i]);
    end

    // malformed descriptors between good ones
    begin
      int bad_lengths [6] = '{0, 16385, 32767, 1024, 1024, 1024};
      int bad_pmtus [6] = '{1, 1, 1, 5, 6, 7};
      group.delete();
      for (int i = 0; i < 6; i++) begin
        int r;
        submit(new_bad_read(140 + i, bad_lengths[i], bad_pmtus[i]));
        read_now(150 + i, 16384 - 77 * i, i % 5, r);
        if (i == 2)
          rd_reserved_bits[r] = 2'b11;
        group.push_back(r);
      end
      foreach (group[i]) begin
        wait_state(group[i], ST_LIVE, 2000);
        send_all(group[i]);
      end
    end
    settle();

    // Striping spreads the chains evenly over the banks, so reads of 7 and 4 segments
    // fill all 256 segments, and a read after them waits for a free.
    group.delete();
    for (int i = 0; i < 37; i++) begin
      int r;
      read_now(160 + i % 10, (i == 36) ? 2048 : 3584, i % 4, r);
      rd_hold[r] = 1'b1;
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 3000);
    expect_reg(A_STATUS, 32'h00250000, 32'h017F01FF, "STATUS with every segment reserved");
    read_now(170, 64, 0, behind);
    wait_state(behind, ST_SENT, 500);
    wait_cycles(100);
    if (rd_state[behind] != ST_SENT)
      fail("read granted with no free segment");
    foreach (group[i])
      send_all(group[i]);
    release_all_holds();
    wait_state(behind, ST_LIVE, 5000);
    send_all(behind);
    settle();

    // On every QP four reads take the four slots, and a fifth waits until one of them retires.
    for (int q = 0; q < QPS; q++) begin
      group.delete();
      for (int i = 0; i < SLOTS; i++) begin
        int r;
        read_now(q, 64, 0, r);
        rd_hold[r] = 1'b1;
        group.push_back(r);
      end
      read_now(q, 64, 0, fifth);
      rd_fifth[fifth] = 1'b1;
      foreach (group[i]) begin
        wait_state(group[i], ST_LIVE, 500);
        send(group[i], 0);
      end
      wait_state(fifth, ST_SENT, 500);
      wait_cycles(12);
      if (rd_state[fifth] != ST_SENT)
        fail($sformatf("fifth read of QP %0d granted while the QP had four reads", q));
      release_hold(group[q % SLOTS]);
      wait_state(fifth, ST_LIVE, 500);
      stall_min += int'(rd_pub_cycle[fifth] - rd_desc_cycle[fifth]) - 24;
      stall_max += int'(rd_pub_cycle[fifth] - rd_desc_cycle[fifth]) + 1;
      send(fifth, 0);
      release_all_holds();
    end
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Drain back-pressure and acknowledges

  int same_cycle_acks = 0;

  task automatic test_drain();
    int a;
    int unknown;
    int bad_acks;
    watchdog_cycles = 40000;
    wait_credits(READS, 300);

    // random back-pressure with stalls, and acknowledges in the last beat's cycle
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    auto_qp_lo = 0;
    auto_qp_hi = 15;
    auto_len_lo = 64;
    auto_len_hi = 8192;
    auto_pmtu_lo = 0;
    auto_pmtu_hi = 3;
    net_min = 10;
    net_jitter = 30;
    ack_min = 0;
    ack_jitter = 6;
    p_ack_same = 40;
    p_dup_permille = 5;
    p_rsp_gap = 10;
    auto_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(rnd_range(300, 600));
      ready_mode = READY_OFF;
      wait_cycles(150);
      ready_mode = READY_RANDOM;
      ready_pct = 20 + 15 * i;
    end
    auto_on = 1'b0;
    ready_mode = READY_ALWAYS;
    settle();

    // acknowledge before the last beat, an unknown handle, and a second acknowledge
    bad_acks = exp_cnt[EV_ACK_ERROR];
    ready_mode = READY_OFF;
    publish_read(140, 1024, 0, a);
    send_all(a);
    wait_sent();
    wait_cycles(20);
    ready_budget = 5;
    ready_mode = READY_BUDGET;
    wait_cycles(30);
    if (rd_next_beat[a] != 5)
      fail($sformatf("%0d beats drained with a budget of 5", rd_next_beat[a]));
    raw_ack_q.push_back(rd_handle[a]);
    unknown = (rd_handle[a] + 17) % READS;
    raw_ack_q.push_back(unknown);
    wait_cycles(4);
    ready_mode = READY_ALWAYS;
    wait_retired(a);
    @(negedge clk_core);
    raw_ack_q.push_back(rd_handle[a]);
    wait_cycles(4);
    if (exp_cnt[EV_ACK_ERROR] != bad_acks + 3)
      fail("bench expected three acknowledge errors");

    // every acknowledge in the last beat's cycle
    p_ack_same = 100;
    ack_min = 50;
    auto_qp_lo = 20;
    auto_qp_hi = 23;
    auto_len_lo = 64;
    auto_len_hi = 2048;
    auto_on = 1'b1;
    wait_cycles(600);
    auto_on = 1'b0;
    settle();
    for (int r = 0; r < num_reads; r++) begin
      if (rd_acking[r] && rd_state[r] == ST_RETIRED && rd_ack_cycle[r] == rd_last_beat_cycle[r])
        same_cycle_acks++;
    end
    if (same_cycle_acks == 0)
      fail("no acknowledge was given in its last beat's cycle");

    // the acknowledge error raises the interrupt through its mask
    check_irq_status();
    reg_write(A_IRQ_MASK, 32'h10);
    check_irq_line();
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with ACK_ERROR set and unmasked");
    reg_write(A_IRQ_STATUS, 32'h10);
    irq_must[IRQ_ACK_ERROR] = 1'b0;
    check_irq_line();
    reg_write(A_IRQ_MASK, 32'h0);
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Registers

  task automatic test_regs();
    logic [31:0] data;
    int status;
    int waits;
    int r;
    logic [11:0] bad_addr [10] = '{12'h006, 12'h001, 12'h01C, 12'h020, 12'h03C, 12'h070, 12'h080,
                                   12'h400, 12'h800, 12'hFFC};
    watchdog_cycles = 30000;
    ready_mode = READY_ALWAYS;
    wait_credits(READS, 300);

    // reset values
    u_ahb.transfer(A_ID, 1'b0, 3'd2, 32'h0, 2'b10, data, status, waits);
    if (status != RESP_OKAY || data != ID_VALUE || waits != 0)
      fail($sformatf("ID read 0x%08h, response %0d, %0d wait states", data, status, waits));
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL");
    expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR");
    expect_reg(A_STATUS, 32'h100, 32'h017F01FF, "STATUS");
    expect_reg(A_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS");
    expect_reg(A_IRQ_MASK, 32'h0, 32'h1F, "IRQ_MASK");
    expect_reg(A_CNT_CLEAR, 32'h0, 32'hFFFFFFFF, "CNT_CLEAR");
    for (int k = 0; k < EVENTS; k++)
      expect_reg(A_COUNTER + 12'(4 * k), 32'h0, 32'hFFFFFFFF, $sformatf("counter %0d", k));
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after reset");

    // read-write registers
    reg_write(A_CTRL, 32'h0);
    expect_reg(A_CTRL, 32'h0, 32'h1, "CTRL");
    reg_write(A_CTRL, 32'h1);
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL");
    floor_active = 1'b1;
    reg_write(A_FLOOR, 32'h0AA);
    expect_reg(A_FLOOR, 32'h0AA, 32'h1FF, "FLOOR");
    reg_write(A_FLOOR, 32'h100);
    expect_reg(A_FLOOR, 32'h100, 32'h1FF, "FLOOR");
    reg_write(A_FLOOR, 32'h055);
    expect_reg(A_FLOOR, 32'h055, 32'h1FF, "FLOOR");
    set_floor(0);
    expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR");
    reg_write(A_IRQ_MASK, 32'h15);
    expect_reg(A_IRQ_MASK, 32'h15, 32'h1F, "IRQ_MASK");
    reg_write(A_IRQ_MASK, 32'h0A);
    expect_reg(A_IRQ_MASK, 32'h0A, 32'h1F, "IRQ_MASK");
    reg_write(A_IRQ_MASK, 32'h0);
    expect_reg(A_IRQ_MASK, 32'h0, 32'h1F, "IRQ_MASK");

    // read-only and write-only registers
    reg_write(A_ID, 32'h0);
    expect_reg(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write(A_STATUS, 32'hFFFFFFFF);
    expect_reg(A_STATUS, 32'h100, 32'h017F01FF, "STATUS after a write");
    reg_write(A_COUNTER + 12'h8, 32'h1234);
    expect_reg(A_COUNTER + 12'h8, 32'h0, 32'hFFFFFFFF, "PKT_PLACED after a write");
    reg_write(A_CNT_CLEAR, 32'h0);
    expect_reg(A_CNT_CLEAR, 32'h0, 32'hFFFFFFFF, "CNT_CLEAR");

    // ERROR responses, with no effect
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        u_ahb.transfer(A_CTRL, 1'b1, 3'(s), 32'h0, 2'b10, data, status, waits);
        if (status != RESP_ERROR)
          fail($sformatf("write of size %0d got response %0d", s, status));
        u_ahb.transfer(A_ID, 1'b0, 3'(s), 32'h0, 2'b10, data, status, waits);
        if (status != RESP_ERROR)
          fail($sformatf("ID read of size %0d got response %0d", s, status));
      end
    end
    foreach (bad_addr[i]) begin
      access_expect(bad_addr[i], 1'b0, 32'h0, RESP_ERROR, "read of an address outside the map");
      access_expect(bad_addr[i], 1'b1, 32'h0, RESP_ERROR, "write of an address outside the map");
    end
    access_expect(12'h005, 1'b1, 32'h0, RESP_ERROR, "unaligned write");
    access_expect(12'h00A, 1'b1, 32'h1FF, RESP_ERROR, "unaligned write");
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after refused writes");
    expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after refused writes");

    // idle and busy transfers are not taken
    u_ahb.transfer(A_CTRL, 1'b1, 3'd2, 32'h0, 2'b00, data, status, waits);
    u_ahb.transfer(A_CTRL, 1'b1, 3'd2, 32'h0, 2'b01, data, status, waits);
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after idle and busy transfers");

    // each interrupt source, its mask and its clear
    submit(new_bad_read(5, 0, 0));
    wait_cycles(40);
    publish_read(6, 1024, 0, r);
    rd_hold[r] = 1'b1;
    send_all(r);
    wait_drained(r);
    send_copy(r, 1);
    send_raw(7, 5, int'(OP_READ_ONLY), 1);
    wait_sent();
    wait_cycles(SETTLE);
    release_hold(r);
    wait_retired(r);
    raw_ack_q.push_back(rd_handle[r]);
    begin
      int m;
      publish_read(8, 2048, 0, m);
      push_packet(make_packet(m, 0, -1, 2, 9, K_NORMAL));
      wait_sent();
      wait_cycles(SETTLE);
      send_all(m);
      wait_retired(m);
    end
    wait_cycles(40);
    check_irq_status();
    expect_reg(A_IRQ_STATUS, 32'h1F, 32'h1F, "IRQ_STATUS with every source");
    check_irq_line();
    for (int k = 0; k < 5; k++) begin
      reg_write(A_IRQ_MASK, 32'(1) << k);
      check_irq_line();
      if (ahb_irq !== 1'b1)
        fail($sformatf("ahb_irq low with IRQ_STATUS bit %0d set and unmasked", k));
      reg_write(A_IRQ_STATUS, 32'h0);
      expect_reg(A_IRQ_STATUS, (32'h1F >> k) << k, 32'h1F, "IRQ_STATUS after writing 0");
      reg_write(A_IRQ_STATUS, 32'(1) << k);
      irq_must[k] = 1'b0;
      check_irq_status();
      check_irq_line();
      if (ahb_irq !== 1'b0)
        fail($sformatf("ahb_irq high after IRQ_STATUS bit %0d was cleared", k));
    end
    reg_write(A_IRQ_MASK, 32'h0);
    check_counters();

    // clear one counter
    reg_write(A_CNT_CLEAR, 32'h1 << EV_PKT_PLACED);
    exp_cnt[EV_PKT_PLACED] = 0;
    check_counters();

    // counters read and cleared while they count
    auto_qp_lo = 0;
    auto_qp_hi = 31;
    auto_len_lo = 64;
    auto_len_hi = 1024;
    auto_pmtu_lo = 0;
    auto_pmtu_hi = 1;
    net_min = 8;
    net_jitter = 8;
    p_dup_permille = 0;
    auto_on = 1'b1;
    wait_cycles(400);
    begin
      int base;
      int lowest;
      int drained_before;
      int start;
      logic [31:0] last;
      last = 0;
      base = land_count - int'(exp_cnt[EV_BEAT_LANDED]);
      for (int i = 0; i < 10; i++) begin
        start = cycle;
        lowest = landed_history[10'(start - COUNT_LAG)] - base;
        drained_before = int'(exp_cnt[EV_BEAT_DRAINED]);
        reg_read(A_COUNTER + 12'(4 * EV_BEAT_LANDED), data);
        if (int'(data) < lowest || int'(data) > land_count - base)
          fail($sformatf("BEATS_LANDED read %0d while counting, outside %0d to %0d", data, lowest, land_count - base));
        if (data < last)
          fail("BEATS_LANDED went back");
        last = data;
        reg_read(A_COUNTER + 12'(4 * EV_BEAT_DRAINED), data);
        if (int'(data) < drained_before - 2 || int'(data) > int'(exp_cnt[EV_BEAT_DRAINED]))
          fail($sformatf("BEATS_DRAINED read %0d while counting, outside %0d to %0d", data, drained_before - 2,
                         exp_cnt[EV_BEAT_DRAINED]));
        wait_cycles(rnd_range(5, 60));
      end
      start = cycle;

      reg_write(A_CNT_CLEAR, 32'h1 << EV_BEAT_LANDED);
      reg_read(A_COUNTER + 12'(4 * EV_BEAT_LANDED), data);
      if (int'(data) > land_count - landed_history[10'(start - COUNT_LAG)] + 1)
        fail($sformatf("BEATS_LANDED read %0d after a clear, more than the %0d beats since", data,
                       land_count - landed_history[10'(start - COUNT_LAG)]));
    end
    auto_on = 1'b0;
    settle();
    reg_write(A_CNT_CLEAR, 32'hFFF);
    for (int k = 0; k < EVENTS; k++)
      exp_cnt[k] = 0;
    check_counters();

    // core registers while the core is in reset, and ID from the fabric side
    core_reset_assert();
    wait_fab(6);
    access_expect(A_CTRL, 1'b0, 32'h0, RESP_ERROR, "CTRL read in core reset");
    access_expect(A_FLOOR, 1'b1, 32'h77, RESP_ERROR, "FLOOR write in core reset");
    access_expect(A_COUNTER, 1'b0, 32'h0, RESP_ERROR, "counter read in core reset");
    access_expect(A_IRQ_STATUS, 1'b1, 32'h1F, RESP_ERROR, "IRQ_STATUS write in core reset");
    access_expect(12'h01C, 1'b0, 32'h0, RESP_ERROR, "read outside the map in core reset");
    u_ahb.transfer(A_ID, 1'b0, 3'd2, 32'h0, 2'b10, data, status, waits);
    if (status != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("ID read in core reset 0x%08h, response %0d", data, status));
    #(core_min_ns());
    core_reset_release();
    wait_core_registers();
    wait_credits(READS, 300);
    expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after core reset");
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after core reset");
    for (int k = 0; k < EVENTS; k++)
      expect_reg(A_COUNTER + 12'(4 * k), 32'h0, 32'hFFFFFFFF, $sformatf("counter %0d after core reset", k));

    // a little traffic, then every counter against the bench
    auto_on = 1'b1;
    p_dup_permille = 30;
    wait_cycles(500);
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Resets

  function automatic void background_traffic();
    auto_qp_lo = 0;
    auto_qp_hi = 31;
    auto_len_lo = 64;
    auto_len_hi = 8192;
    auto_pmtu_lo = 0;
    auto_pmtu_hi = 3;
    auto_max_live = 24;
    net_min = 10;
    net_jitter = 40;
    p_interleave = 30;
    p_swap = 20;
    p_dup_permille = 10;
    ack_min = 0;
    ack_jitter = 10;
    p_ack_same = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    p_rsp_gap = 5;
  endfunction

  // Old reads are remembered across a core reset and their packets sent again after it.
  int stale_reads [$];

  function automatic void remember_stale();
    stale_reads.delete();
    foreach (live_q[i]) begin
      if (stale_reads.size() < 8)
        stale_reads.push_back(live_q[i]);
    end
  endfunction

  function automatic void send_stale();
    foreach (stale_reads[i]) begin
      int r;
      r = stale_reads[i];
      send(r, rnd_range(0, rd_pkts[r] - 1));
      send(r, 0);
    end
  endfunction

  // First accesses after a core reset: a register, and packets of the old reads.
  // No old handle is acknowledged, since the back end must drop its unacknowledged reads.
  task automatic after_core_reset();
    logic [31:0] data;
    int status;
    fork
      begin
        reg_access(A_CTRL, 1'b0, 32'h0, data, status);
        if (status == RESP_OKAY && data[0] !== 1'b1)
          fail($sformatf("CTRL 0x%08h in the first access after core reset", data));
        else if (status != RESP_OKAY && status != RESP_ERROR)
          fail($sformatf("first CTRL access after core reset got response %0d", status));
      end
      begin
        send_stale();
        wait_open();
      end
    join
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int status;
    watchdog_cycles = 50000;
    wait_credits(READS, 300);
    background_traffic();

    // core reset in mid-traffic
    for (int i = 0; i < 5; i++) begin
      auto_on = 1'b1;
      wait_cycles(rnd_range(300, 700));
      remember_stale();
      #(real'(rnd_range(1, 97)) * period_ns / 100.0);
      core_reset_pulse(0.0);
      after_core_reset();

      // old packets again once new reads hold the old read ids
      wait_cycles(150);
      send_stale();
      wait_cycles(rnd_range(100, 300));
      quiesce_and_check();
    end

    // a core reset in each cycle of a register write crossing to the core
    for (int k = 0; k < 44; k++) begin
      fork
        begin
          reg_access(A_FLOOR, 1'b1, 32'h10 + 32'(k), data, status);
          if (status != RESP_OKAY && status != RESP_ERROR)
            fail($sformatf("FLOOR write with a core reset at step %0d got response %0d", k, status));
        end
        begin
          wait_transfer_taken();
          #(real'(k) * 0.55 * period_ns + 0.05);
          core_reset_pulse(0.0);
        end
      join
      wait_core_registers();
      expect_reg(A_FLOOR, 32'h0, 32'h1FF, $sformatf("FLOOR after a core reset at step %0d of its write", k));
      if (k % 5 == 0) begin
        reg_write(A_FLOOR, 32'h33);
        expect_reg(A_FLOOR, 32'h33, 32'h1FF, "FLOOR");
        reg_write(A_FLOOR, 32'h0);
      end
      wait_credits(READS, 300);
    end

    // A core reset while acknowledged reads wait for their free and a drained read waits for
    // its acknowledge. Afterwards every segment is free, and with every read id live again but
    // nothing drained, no handle can be acknowledged.
    ready_mode = READY_ALWAYS;
    settle();
    for (int k = 0; k < 3; k++) begin
      int group [$];
      int waiting;
      group.delete();
      for (int i = 0; i < 4; i++) begin
        int r;
        read_now(220 + i, 16384, 4, r);
        rd_hold[r] = 1'b1;
        group.push_back(r);
      end
      read_now(224, 512, 0, waiting);
      rd_hold[waiting] = 1'b1;
      foreach (group[i]) begin
        wait_state(group[i], ST_LIVE, 2000);
        send_all(group[i]);
      end
      wait_state(waiting, ST_LIVE, 2000);
      send_all(waiting);
      foreach (group[i])
        wait_drained(group[i]);
      wait_drained(waiting);
      wait_cycles(SETTLE);
      foreach (group[i])
        release_hold(group[i]);
      wait_state(group[3], ST_RETIRED, 200);
      wait_cycles(2 * k);
      #(0.3 * period_ns);
      core_reset_pulse(0.0);
      wait_core_registers();
      wait_credits(READS, 300);
      expect_reg(A_STATUS, 32'h100, 32'h017F01FF, "STATUS after a core reset during frees");

      group.delete();
      for (int i = 0; i < READS; i++) begin
        int r;
        read_now(i, 64, 0, r);
        group.push_back(r);
      end
      foreach (group[i])
        wait_state(group[i], ST_LIVE, 3000);
      for (int h = 0; h < READS; h++)
        raw_ack_q.push_back(h);
      wait_cycles(READS + 8);
      foreach (group[i])
        send(group[i], 0);
      quiesce_and_check();
    end

    auto_on = 1'b1;
    wait_cycles(800);
    quiesce_and_check();
  endtask

  task automatic test_reset_fab();
    logic [31:0] data;
    logic [31:0] mask_before;
    int status;
    watchdog_cycles = 40000;
    wait_credits(READS, 300);
    background_traffic();
    auto_on = 1'b1;
    // Neither the old nor the new mask is ever 0, which is what a master in reset drives.
    reg_write(A_IRQ_MASK, 32'h1F);
    mask_before = 32'h1F;

    // a fabric reset in each quarter cycle of a register access, with traffic running
    for (int k = 0; k < 40; k++) begin
      logic [31:0] value;
      value = 32'(1 + (k * 11) % 31);
      if (value == mask_before)
        value = 32'(1 + k % 30);
      fork
        begin
          if (k % 3 == 2)
            reg_access(A_STATUS, 1'b0, 32'h0, data, status);
          else
            reg_access(A_IRQ_MASK, 1'b1, value, data, status);
        end
        begin
          wait_transfer_taken();
          #(real'(k) * 0.25 * fab_period_ns + 0.05);
          fab_reset_pulse(0.0);
        end
      join

      // first access after the fabric reset ends
      reg_access(A_IRQ_MASK, 1'b0, 32'h0, data, status);
      if (status != RESP_OKAY)
        fail($sformatf("IRQ_MASK read in the first cycle after a fabric reset got response %0d", status));
      else if (data[4:0] != mask_before[4:0] && !(k % 3 != 2 && data[4:0] == value[4:0]))
        fail($sformatf("IRQ_MASK 0x%02h after an access cut by a fabric reset at step %0d, expected 0x%02h or the written 0x%02h",
                       data[4:0], k, mask_before[4:0], value[4:0]));
      mask_before = data;
      if (mask_before[4:0] == 5'd0) begin
        reg_write(A_IRQ_MASK, 32'h1F);
        mask_before = 32'h1F;
      end
      expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after a fabric reset");
      wait_cycles(rnd_range(20, 120));
    end
    reg_write(A_IRQ_MASK, 32'h0);

    // the interrupt still follows its status after the resets
    send_raw(200, 77, int'(OP_READ_ONLY), 1);
    wait_sent();
    wait_cycles(SETTLE);
    reg_write(A_IRQ_MASK, 32'h1 << IRQ_OUT_OF_WINDOW);
    check_irq_line();
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with OUT_OF_WINDOW set and unmasked after fabric resets");
    reg_write(A_IRQ_STATUS, 32'h1 << IRQ_OUT_OF_WINDOW);
    irq_must[IRQ_OUT_OF_WINDOW] = 1'b0;
    irq_may[IRQ_OUT_OF_WINDOW] = 1'b0;
    reg_write(A_IRQ_MASK, 32'h0);
    quiesce_and_check();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    int status;
    watchdog_cycles = 40000;
    wait_credits(READS, 300);
    background_traffic();

    // both resets together in mid-traffic, swept across a register write
    for (int k = 0; k < 16; k++) begin
      auto_on = 1'b1;
      wait_cycles(rnd_range(150, 400));
      remember_stale();
      fork
        begin
          reg_access(A_IRQ_MASK, 1'b1, 32'h1F, data, status);
        end
        begin
          wait_transfer_taken();
          #(real'(k) * 0.75 * period_ns + 0.13);
          both_reset_pulse(real'(rnd_range(0, 150)) / 100.0, k % 2 == 0);
        end
      join

      // first accesses after both resets end
      reg_access(A_IRQ_MASK, 1'b0, 32'h0, data, status);
      if (status == RESP_OKAY && data[4:0] != 5'd0)
        fail($sformatf("IRQ_MASK 0x%02h after a core reset", data[4:0]));
      else if (status != RESP_OKAY && status != RESP_ERROR)
        fail($sformatf("first access after both resets got response %0d", status));
      after_core_reset();
      wait_core_registers();
      expect_reg(A_IRQ_MASK, 32'h0, 32'h1F, "IRQ_MASK after both resets");
      expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after both resets");
      if (k % 4 == 3) begin
        wait_cycles(200);
        quiesce_and_check();
      end
    end
    auto_on = 1'b1;
    wait_cycles(600);
    quiesce_and_check();

    // In test mode the reset pins act on the logic directly, and the block otherwise runs as usual.
    scan_mode = 1'b1;
    wait_fab(4);
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL with scan_mode at 1");
    reg_write(A_FLOOR, 32'h21);
    expect_reg(A_FLOOR, 32'h21, 32'h1FF, "FLOOR with scan_mode at 1");
    #(0.4 * period_ns);
    core_reset_pulse(0.0);
    wait_core_registers();
    wait_credits(READS, 300);
    expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after a core reset with scan_mode at 1");
    fab_reset_pulse(0.0);
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after a fabric reset with scan_mode at 1");
    auto_on = 1'b1;
    wait_cycles(300);
    quiesce_and_check();
    scan_mode = 1'b0;
    wait_fab(4);
    quiesce_and_check();
  endtask
