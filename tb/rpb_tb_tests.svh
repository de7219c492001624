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

  // Waits until every read the transport has sent is retired, with no credit needed.
  task automatic quiesce_reads();
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = desc_q.size() > 0 || desc_busy || pkt_q.size() > 0 || rsp_cur_valid || live_q.size() > 0;
      for (int r = 0; r < num_reads && !busy; r++) begin
        if (rd_state[r] == ST_SENT)
          busy = 1'b1;
      end
      if (!busy)
        break;
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("reads did not finish");
        dump_state();
        return;
      end
    end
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

  // One packet at a time into an idle drain. Every other active read that still waits for
  // data may add a cycle, because the landed refresh serves the active reads in turn.
  task automatic send_timed(input int r, input int waiting);
    int bound;
    bound = DRAIN_LATENCY + 8 + waiting;
    for (int p = 0; p < rd_pkts[r]; p++) begin
      int waited;
      send(r, p);
      waited = 0;
      while (pk_drain[r][p] < 0 && waited <= 20 + bound) begin
        @(posedge clk_core);
        waited++;
      end
      if (pk_drain[r][p] < 0 || pk_drain[r][p] - pk_sent[r][p] > bound) begin
        fail($sformatf("read %0d packet %0d drained %0d cycles after its last beat, with %0d older reads waiting (bound %0d)",
                       r, p, (pk_drain[r][p] < 0) ? waited : pk_drain[r][p] - pk_sent[r][p], waiting, bound));
        return;
      end
      while (rd_next_beat[r] < p * beats_per_packet(rd_pmtu[r]) + expected_beats(r, p))
        @(posedge clk_core);
      wait_cycles(4);
    end
  endtask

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

    // The fourth oldest undrained read is active, so it drains while the three before it wait.
    // Then each older read gets its packets, newest first, while the reads before it still wait.
    group.delete();
    for (int i = 0; i < 4; i++) begin
      int r;
      read_now(60 + i, 1024, 0, r);
      group.push_back(r);
    end
    foreach (group[i])
      wait_state(group[i], ST_LIVE, 2000);
    for (int i = 3; i >= 0; i--)
      send_timed(group[i], i);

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

  // Writes FLOOR or CTRL, and returns the time from the fabric edge that takes the write
  // to the edge of flow_rnr that the write causes.
  task automatic rnr_write(input logic [11:0] addr, input logic [31:0] value, input bit rise, output real latency_ns);
    real taken_ns;
    int edges;
    edges = rise ? rnr_rises : rnr_falls;
    taken_ns = 0.0;
    fork
      begin
        if (addr == A_CTRL)
          write_ctrl(value);
        else
          set_floor(int'(value));
      end
      begin
        wait_transfer_taken();
        taken_ns = $realtime;
      end
    join
    wait_cycles(4);
    latency_ns = 0.0;
    if ((rise ? rnr_rises : rnr_falls) != edges + 1) begin
      fail($sformatf("flow_rnr made %0d %s edges on a write of 0x%03h, expected one",
                     (rise ? rnr_rises : rnr_falls) - edges, rise ? "rising" : "falling", addr));
      return;
    end
    latency_ns = (rise ? rnr_rise_ns : rnr_fall_ns) - taken_ns;
  endtask

  function automatic real spread(input real values [$]);
    real low;
    real high;
    low = values[0];
    high = values[0];
    foreach (values[i]) begin
      if (values[i] < low)
        low = values[i];
      if (values[i] > high)
        high = values[i];
    end
    return high - low;
  endfunction

  function automatic string list_ns(input real values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, $sformatf(" %0.2f", values[i])};
    return text;
  endfunction

  // Reads of one segment each, from QP 181 up, that retire one after another
  task automatic retire_reads(input int count);
    int group [$];
    for (int i = 0; i < count; i++) begin
      int r;
      read_now(181 + i, 512, 0, r);
      group.push_back(r);
    end
    foreach (group[i]) begin
      wait_state(group[i], ST_LIVE, 2000);
      send_all(group[i]);
    end
    foreach (group[i])
      wait_retired(group[i]);
    wait_cycles(80);
  endtask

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

    // A late copy of a retired read's only packet in each cycle around the publish of the next
    // read in the same QP slot. Whether its lookup reads the old row or the new one, the copy
    // is out of window. Every other step adds a second late copy right behind the first, so that
    // two first beats in a row hold the publish off the QP context.
    begin
      int old;
      publish_read(89, 64, 0, old);
      send_all(old);
      for (int k = 0; k < 24; k++) begin
        int next;
        wait_retired(old);
        while (qp_out[89] > 0)
          @(posedge clk_core);
        read_now(89, 64, 0, next);
        wait_state(next, ST_SENT, 500);
        wait_cycles(k);
        send_raw(89, rd_psn[old], int'(OP_READ_ONLY), 1);
        if (k % 2 == 1)
          send_raw(89, rd_psn[old] - 1, int'(OP_READ_ONLY), 1);
        wait_state(next, ST_LIVE, 500);
        if (k == 0)
          $display("publish of QP 89 reported %0d cycles after its descriptor", rd_pub_cycle[next] - rd_desc_cycle[next]);
        send_all(next);
        old = next;
      end
      wait_retired(old);
    end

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
    settle();

    // FLOOR and CTRL.RNR_FORCE in turn, with one read held so that a FLOOR of 256 is above the
    // free count. Both writes must move flow_rnr and release the held credits with one timing.
    begin
      real rise_ns [2][$];
      real fall_ns [2][$];
      real all_rise [$];
      real all_fall [$];
      int offsets [$];
      string names [2] = '{"FLOOR", "RNR_FORCE"};
      publish_read(180, 64, 0, anchor);
      rd_hold[anchor] = 1'b1;
      send_all(anchor);
      wait_drained(anchor);
      for (int k = 0; k < 12; k++) begin
        int by_force;
        int held;
        real latency;
        by_force = k % 2;
        held = 1 + k % 3;
        wait_cycles(20 + k);
        if (by_force == 1)
          rnr_write(A_CTRL, CTRL_ADMIT_EN | CTRL_RNR_FORCE, 1'b1, latency);
        else
          rnr_write(A_FLOOR, 32'd256, 1'b1, latency);
        rise_ns[by_force].push_back(latency);
        all_rise.push_back(latency);
        reg_read(A_STATUS, status);
        if (status[8:0] != 9'd255 || status[24] != 1'b1)
          fail($sformatf("STATUS 0x%08h with %s set, expected 255 free segments and RNR", status, names[by_force]));

        credits_then = credit_total;
        retire_reads(held);
        if (credit_total != credits_then)
          fail($sformatf("%0d credits sent while %s held them", credit_total - credits_then, names[by_force]));
        exp_cnt[EV_CREDIT_HELD] += held;
        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");

        credit_log.delete();
        credit_logging = 1'b1;
        wait_cycles(20);
        if (by_force == 1)
          rnr_write(A_CTRL, CTRL_ADMIT_EN, 1'b0, latency);
        else
          rnr_write(A_FLOOR, 32'd0, 1'b0, latency);
        fall_ns[by_force].push_back(latency);
        all_fall.push_back(latency);
        wait_cycles(20);
        credit_logging = 1'b0;
        offsets.push_back(logged_burst(held, $sformatf("after %s was cleared", names[by_force])) - rnr_fall_cycle);
      end

      // Both writes cross to the core the same way, so every latency lies within one core cycle.
      $display("flow_rnr rose after the write (ns): FLOOR%s, RNR_FORCE%s", list_ns(rise_ns[0]), list_ns(rise_ns[1]));
      $display("flow_rnr fell after the write (ns): FLOOR%s, RNR_FORCE%s", list_ns(fall_ns[0]), list_ns(fall_ns[1]));
      $display("first released credit %0d cycles after flow_rnr fell", offsets[0]);
      if (spread(all_rise) > period_ns + 0.05)
        fail($sformatf("flow_rnr rose%s ns after FLOOR writes and%s ns after RNR_FORCE writes",
                       list_ns(rise_ns[0]), list_ns(rise_ns[1])));
      if (spread(all_fall) > period_ns + 0.05)
        fail($sformatf("flow_rnr fell%s ns after FLOOR writes and%s ns after RNR_FORCE writes",
                       list_ns(fall_ns[0]), list_ns(fall_ns[1])));
      foreach (offsets[i]) begin
        if (offsets[i] != offsets[0])
          fail($sformatf("first released credit %0d cycles after flow_rnr fell on the %s write of step %0d, and %0d on step 0",
                         offsets[i], names[i % 2], i, offsets[0]));
      end
      release_hold(anchor);
      wait_retired(anchor);
      wait_cycles(80);

      // RNR_FORCE written while the free count is already below FLOOR. Clearing it releases
      // nothing, and a credit held under both counts once.
      begin
        int falls;
        int first;
        publish_read(180, 64, 0, anchor);
        rd_hold[anchor] = 1'b1;
        send_all(anchor);
        wait_drained(anchor);
        set_floor(256);
        wait_cycles(20);
        if (flow_rnr !== 1'b1)
          fail("flow_rnr low with 255 free segments and FLOOR at 256");
        falls = rnr_falls;
        credits_then = credit_total;
        write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
        expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL with RNR_FORCE set below FLOOR");
        retire_reads(2);
        write_ctrl(CTRL_ADMIT_EN);
        wait_cycles(80);
        if (credit_total != credits_then)
          fail($sformatf("%0d credits sent after RNR_FORCE was cleared below FLOOR", credit_total - credits_then));
        reg_read(A_STATUS, status);
        if (status[8:0] != 9'd255 || status[24] != 1'b1)
          fail($sformatf("STATUS 0x%08h after RNR_FORCE was cleared below FLOOR, expected 255 free segments and RNR", status));
        exp_cnt[EV_CREDIT_HELD] += 2;
        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");

        // set again, then the free count reaches FLOOR and FLOOR drops while RNR_FORCE holds
        write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
        release_hold(anchor);
        wait_retired(anchor);
        wait_cycles(80);
        reg_read(A_STATUS, status);
        if (status[8:0] != 9'd256 || status[24] != 1'b1)
          fail($sformatf("STATUS 0x%08h with RNR_FORCE set and FLOOR reached, expected 256 free segments and RNR", status));
        set_floor(0);
        wait_cycles(80);
        if (credit_total != credits_then)
          fail($sformatf("%0d credits sent with RNR_FORCE set", credit_total - credits_then));
        if (rnr_falls != falls)
          fail("flow_rnr fell while FLOOR or RNR_FORCE held it high");
        exp_cnt[EV_CREDIT_HELD] += 1;
        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");
        credit_log.delete();
        credit_logging = 1'b1;
        write_ctrl(CTRL_ADMIT_EN);
        wait_cycles(20);
        credit_logging = 1'b0;
        first = logged_burst(3, "after RNR_FORCE was cleared with FLOOR at 0");
        if (first != rnr_fall_cycle + offsets[0])
          fail($sformatf("first released credit %0d cycles after flow_rnr fell, expected %0d", first - rnr_fall_cycle, offsets[0]));

        // Cleared below FLOOR, the held credit waits for the free count to reach FLOOR.
        publish_read(180, 64, 0, anchor);
        rd_hold[anchor] = 1'b1;
        send_all(anchor);
        wait_drained(anchor);
        set_floor(256);
        write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
        credits_then = credit_total;
        retire_reads(1);
        write_ctrl(CTRL_ADMIT_EN);
        wait_cycles(80);
        if (credit_total != credits_then || flow_rnr !== 1'b1)
          fail($sformatf("%0d credits sent and flow_rnr %b after RNR_FORCE was cleared below FLOOR",
                         credit_total - credits_then, flow_rnr));
        exp_cnt[EV_CREDIT_HELD] += 1;
        falls = rnr_falls;
        credit_log.delete();
        credit_logging = 1'b1;
        release_hold(anchor);
        wait_retired(anchor);
        wait_cycles(80);
        credit_logging = 1'b0;
        if (rnr_falls != falls + 1)
          fail($sformatf("flow_rnr made %0d falling edges as the free count reached FLOOR", rnr_falls - falls));
        if (credit_log.size() != 2 || credit_log[0] != rnr_fall_cycle + offsets[0])
          fail($sformatf("%0d credits as the free count reached FLOOR, the first %0d cycles after flow_rnr fell; expected 2, the first after %0d",
                         credit_log.size(), (credit_log.size() > 0) ? credit_log[0] - rnr_fall_cycle : -1, offsets[0]));
        set_floor(0);
      end
    end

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

    // CTRL.RNR_FORCE with ADMIT_EN at 0 holds the queue as before, and with ADMIT_EN at 1 the
    // taken descriptors are granted, placed, drained and acknowledged while their credits are held.
    begin
      int credits_then;
      int acks_then;
      credits_then = credit_total;
      acks_then = good_acks;
      write_ctrl(CTRL_RNR_FORCE);
      expect_reg(A_CTRL, 32'h2, 32'h3, "CTRL with ADMIT_EN at 0 and RNR_FORCE at 1");
      group.delete();
      for (int i = 0; i < 3; i++) begin
        int r;
        read_now(171 + i, 1024 * (i + 1), i, r);
        group.push_back(r);
      end
      wait_cycles(100);
      if (rd_state[group[0]] != ST_SENT || rd_state[group[1]] != ST_SENT || rd_state[group[2]] != ST_QUEUED)
        fail($sformatf("with admission off and RNR_FORCE set, descriptor states %0d %0d %0d, expected two taken and one waiting",
                       rd_state[group[0]], rd_state[group[1]], rd_state[group[2]]));
      write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
      expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL with ADMIT_EN and RNR_FORCE at 1");
      foreach (group[i]) begin
        wait_state(group[i], ST_LIVE, 500);
        send_shuffled(group[i]);
      end
      foreach (group[i])
        wait_retired(group[i]);

      // the transport spends its credits on more reads while the new ones are held
      set_stream_traffic(172, 179, 64, 2048);
      auto_on = 1'b1;
      wait_cycles(1500);
      auto_on = 1'b0;
      quiesce_reads();
      wait_cycles(80);
      if (credit_total != credits_then)
        fail($sformatf("%0d credits sent with RNR_FORCE set", credit_total - credits_then));
      $display("%0d reads retired under RNR_FORCE", good_acks - acks_then);
      exp_cnt[EV_CREDIT_HELD] += good_acks - acks_then;
      expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");
      expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL with ADMIT_EN and RNR_FORCE at 1");

      // clearing RNR_FORCE alone leaves admission on
      credit_log.delete();
      credit_logging = 1'b1;
      write_ctrl(CTRL_ADMIT_EN);
      expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after RNR_FORCE was cleared");
      wait_cycles(20);
      credit_logging = 1'b0;
      void'(logged_burst(good_acks - acks_then, "after RNR_FORCE was cleared"));
      read_now(171, 512, 0, fourth);
      wait_state(fourth, ST_LIVE, 500);
      send_all(fourth);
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
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL");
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
    expect_reg(A_CTRL, 32'h0, 32'h3, "CTRL");
    reg_write(A_CTRL, 32'h1);
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL");
    write_ctrl(CTRL_RNR_FORCE);
    expect_reg(A_CTRL, 32'h2, 32'h3, "CTRL");
    expect_reg(A_STATUS, 32'h01000100, 32'h017F01FF, "STATUS with RNR_FORCE set");
    write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
    expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL");
    write_ctrl(32'h0);
    expect_reg(A_CTRL, 32'h0, 32'h3, "CTRL");
    expect_reg(A_STATUS, 32'h100, 32'h017F01FF, "STATUS with RNR_FORCE clear");
    write_ctrl(32'hFFFFFFFF);
    expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL after writing all ones");
    write_ctrl(32'hFFFFFFFD);
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL");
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
    access_expect(12'h006, 1'b1, 32'h2, RESP_ERROR, "unaligned write");
    u_ahb.transfer(A_CTRL, 1'b1, 3'd1, 32'h2, 2'b10, data, status, waits);
    if (status != RESP_ERROR)
      fail($sformatf("halfword write of CTRL got response %0d", status));
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after refused writes");
    expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after refused writes");

    // idle and busy transfers are not taken
    u_ahb.transfer(A_CTRL, 1'b1, 3'd2, 32'h0, 2'b00, data, status, waits);
    u_ahb.transfer(A_CTRL, 1'b1, 3'd2, 32'h0, 2'b01, data, status, waits);
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after idle and busy transfers");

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
        lowest = landed_history[history_slot(start - COUNT_LAG)] - base;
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
      if (int'(data) > land_count - landed_history[history_slot(start - COUNT_LAG)] + 1)
        fail($sformatf("BEATS_LANDED read %0d after a clear, more than the %0d beats since", data,
                       land_count - landed_history[history_slot(start - COUNT_LAG)]));
    end
    auto_on = 1'b0;
    settle();
    reg_write(A_CNT_CLEAR, 32'hFFF);
    for (int k = 0; k < EVENTS; k++)
      exp_cnt[k] = 0;
    check_counters();

    // core registers while the core is in reset, and ID from the fabric side
    write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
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
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after core reset");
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
        if (status == RESP_OKAY && data[1:0] !== 2'b01)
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

    // CTRL.RNR_FORCE set in mid-traffic and through a core reset. Afterwards the bit reads 0,
    // flow_rnr is low and the READS credits come one per cycle.
    auto_on = 1'b1;
    wait_cycles(rnd_range(300, 500));
    write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
    wait_cycles(rnd_range(200, 400));
    remember_stale();
    credit_log.delete();
    credit_logging = 1'b1;
    #(real'(rnd_range(1, 97)) * period_ns / 100.0);
    core_reset_pulse(0.0);
    after_core_reset();
    wait_core_registers();
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after a core reset with RNR_FORCE set");
    begin
      int waited;
      waited = 0;
      while (credit_log.size() < READS && waited < 300) begin
        @(posedge clk_core);
        waited++;
      end
      credit_logging = 1'b0;
      while (credit_log.size() > READS)
        void'(credit_log.pop_back());
      void'(logged_burst(READS, "after a core reset with RNR_FORCE set"));
    end
    wait_cycles(150);
    send_stale();
    wait_cycles(200);
    quiesce_and_check();

    // RNR_FORCE set while those credits go out, then cleared and set again while the held ones
    // go out. The write is repeated until the core registers answer it after the reset.
    auto_on = 1'b0;
    begin
      int held;
      int released;
      credit_log.delete();
      credit_logging = 1'b1;
      core_reset_pulse(0.0);
      wait_open();
      force_active = 1'b1;
      forever begin
        reg_access(A_CTRL, 1'b1, CTRL_ADMIT_EN | CTRL_RNR_FORCE, data, status);
        if (status == RESP_OKAY)
          break;
        if (status != RESP_ERROR) begin
          fail($sformatf("CTRL write after a core reset got response %0d", status));
          break;
        end
      end
      force_on = 1'b1;
      wait_cycles(80);
      held = READS - credit_log.size();
      $display("RNR_FORCE held %0d of the %0d credits after a core reset", held, READS);
      if (held <= 0)
        fail("RNR_FORCE was written after every credit had gone out");
      void'(logged_burst(READS - held, "after a core reset before RNR_FORCE was set"));
      exp_cnt[EV_CREDIT_HELD] = held;
      expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(held), 32'hFFFFFFFF, "CREDITS_HELD");

      // The clear and the set below reach the core about 20 cycles apart, so we spend the
      // remaining credits on reads whose credits are held too, to keep some held across the set.
      begin
        int extra;
        extra = (credits < 20) ? credits : 20;
        credit_log.delete();
        retire_reads(extra);
        if (credit_log.size() != 0)
          fail($sformatf("%0d credits sent with RNR_FORCE set after a core reset", credit_log.size()));
        held += extra;
        exp_cnt[EV_CREDIT_HELD] = held;
        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(held), 32'hFFFFFFFF, "CREDITS_HELD after reads retired");
      end

      credit_log.delete();
      force_on = 1'b0;
      reg_write(A_CTRL, CTRL_ADMIT_EN);
      reg_write(A_CTRL, CTRL_ADMIT_EN | CTRL_RNR_FORCE);
      force_on = 1'b1;
      wait_cycles(80);
      released = credit_log.size();
      $display("%0d held credits went out between the clear and the next set", released);
      if (released == 0 || released >= held)
        fail($sformatf("%0d of %0d held credits went out between a clear and a set of RNR_FORCE", released, held));
      void'(logged_burst(released, "between a clear and a set of RNR_FORCE"));
      expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(held), 32'hFFFFFFFF, "CREDITS_HELD after credits were held again");

      credit_log.delete();
      write_ctrl(CTRL_ADMIT_EN);
      wait_cycles(20);
      credit_logging = 1'b0;
      void'(logged_burst(held - released, "after RNR_FORCE was cleared again"));
      if (credits != READS)
        fail($sformatf("%0d credits after RNR_FORCE was cleared, expected %0d", credits, READS));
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

    // a core reset in each cycle of a CTRL write that sets RNR_FORCE and clears ADMIT_EN
    for (int k = 0; k < 22; k++) begin
      force_active = 1'b1;
      fork
        begin
          reg_access(A_CTRL, 1'b1, CTRL_RNR_FORCE, data, status);
          if (status != RESP_OKAY && status != RESP_ERROR)
            fail($sformatf("CTRL write with a core reset at step %0d got response %0d", k, status));
        end
        begin
          wait_transfer_taken();
          #(real'(k) * 1.1 * period_ns + 0.05);
          core_reset_pulse(0.0);
        end
      join
      wait_core_registers();
      expect_reg(A_CTRL, 32'h1, 32'h3, $sformatf("CTRL after a core reset at step %0d of its write", k));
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
      expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after a fabric reset");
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

    // Both resets at their minimum length in a data phase that waits, with the master reset
    // too. This gives the slave the start that a power-up with its owed record set gives.
    for (int k = 0; k < 6; k++) begin
      remember_stale();
      idle_after_reset(k % 2 == 1, 1 + k / 2, 1'b1);
      after_core_reset();
      wait_core_registers();
      expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after both resets in a data phase");
    end
    report_idle_resets();
    quiesce_and_check();

    // In test mode the reset pins act on the logic directly, and the block otherwise runs as usual.
    scan_mode = 1'b1;
    wait_fab(4);
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL with scan_mode at 1");
    reg_write(A_FLOOR, 32'h21);
    expect_reg(A_FLOOR, 32'h21, 32'h1FF, "FLOOR with scan_mode at 1");
    #(0.4 * period_ns);
    core_reset_pulse(0.0);
    wait_core_registers();
    wait_credits(READS, 300);
    expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after a core reset with scan_mode at 1");
    fab_reset_pulse(0.0);
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after a fabric reset with scan_mode at 1");
    auto_on = 1'b1;
    wait_cycles(300);
    quiesce_and_check();
    scan_mode = 1'b0;
    wait_fab(4);
    quiesce_and_check();
  endtask

  // ------------------------------------------------------------------
  // Register bus across fabric resets

  int owed_count = 0;
  int owed_okay = 0;
  int owed_error = 0;
  int owed_bad = 0;

  function automatic string access_kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Judges one data phase that the slave owed. OKAY must carry the access out, ERROR may
  // follow a write that reached the core or not.
  task automatic judge_owed(input string what, input bit write, input int status, input logic [31:0] rdata,
                            input int protocol_errors);
    logic [31:0] floor_value;
    bit malformed;
    string response;
    string effect;

    owed_count++;
    malformed = u_ahb.errors != protocol_errors;
    response = (status == RESP_OKAY) ? "OKAY" : (status == RESP_ERROR) ? "ERROR" : "no end";
    if (malformed)
      response = {response, " (malformed)"};

    reg_read(A_FLOOR, floor_value);
    if (write) begin
      effect = (floor_value[8:0] == 9'h033) ? "FLOOR changed" : "FLOOR unchanged";
      if (floor_value[8:0] != 9'h033 && floor_value[8:0] != 9'h040)
        effect = $sformatf("FLOOR 0x%03h", floor_value[8:0]);
    end else begin
      effect = $sformatf("read 0x%08h, FLOOR 0x%03h after", rdata, floor_value[8:0]);
    end
    $display("ahb_reset %s: %s, %s", what, response, effect);

    if (status == RESP_OKAY)
      owed_okay++;
    else if (status == RESP_ERROR)
      owed_error++;
    if (malformed || status == RESP_TIMEOUT) begin
      owed_bad++;
      fail($sformatf("%s: malformed response or none", what));
    end else if (status == RESP_OKAY && write && floor_value[8:0] != 9'h033) begin
      owed_bad++;
      fail($sformatf("%s: write answered OKAY without landing, FLOOR 0x%03h", what, floor_value[8:0]));
    end else if (status == RESP_OKAY && !write && rdata[8:0] != 9'h040) begin
      owed_bad++;
      fail($sformatf("%s: read answered OKAY with 0x%08h, FLOOR holds 0x040", what, rdata));
    end
    if (write ? (floor_value[8:0] != 9'h033 && floor_value[8:0] != 9'h040) : floor_value[8:0] != 9'h040)
      fail($sformatf("%s: FLOOR 0x%03h afterwards", what, floor_value[8:0]));
    if (floor_value[8:0] != 9'h040)
      reg_write(A_FLOOR, 32'h40);
  endtask

  // The address phase ends at the edge that ends fabric cycle `position`, counted from the
  // cycle in which rst_fab_n falls, so the slave is in reset or about to be. The data phase
  // before it belonged to another slave, so the bus ready is high whatever this slave drives.
  task automatic owed_through_reset(input bit write, input int position);
    logic [31:0] rdata;
    int status;
    int waits;
    int protocol_errors;
    bit closed;
    string what;
    logic [1:0] shape [$];

    if (!write)
      reg_read(A_ID, rdata);
    protocol_errors = u_ahb.errors;

    @(posedge clk_fab);
    fork
      begin
        #(0.25 * fab_period_ns);
        fab_reset_pulse(0.0);
      end
      begin
        repeat (position) @(posedge clk_fab);
        u_ahb.start_address(A_FLOOR, write, 3'd2, 1'b1);
        closed = ahb_hreadyout !== 1'b1;
        // In a fabric reset only the second cycle of an ERROR may show ready.
        if (position >= 3 && position < 8 && !closed && !(ahb_hresp === 1'b1 && u_ahb.last_cycle === 2'b10))
          fail($sformatf("ahb_hreadyout high in fabric cycle %0d of the fabric reset, outside an ERROR", position));
        @(posedge clk_fab);
        u_ahb.owed_data_phase(32'h33, 200, rdata, status, waits, shape);
      end
    join

    what = $sformatf("%s, address phase in fabric cycle %0d from the reset (rst_fab_n %0d, ahb_hreadyout %0d)",
                     access_kind(write), position, position < 8 ? 0 : 1, !closed);
    judge_owed(what, write, status, rdata, protocol_errors);
  endtask

  // The slave takes the access, and rst_fab_n falls `delay` fabric cycles into its data phase.
  task automatic reset_in_data_phase(input bit write, input int delay);
    logic [31:0] rdata;
    int status;
    int waits;
    int protocol_errors;
    logic [1:0] shape [$];

    if (!write)
      reg_read(A_ID, rdata);
    protocol_errors = u_ahb.errors;

    u_ahb.start_address(A_FLOOR, write, 3'd2, 1'b0);
    u_ahb.finish_address(status);
    fork
      begin
        repeat (delay) @(posedge clk_fab);
        #(0.25 * fab_period_ns);
        fab_reset_pulse(0.0);
      end
      begin
        if (status == RESP_OKAY)
          u_ahb.owed_data_phase(32'h33, 200, rdata, status, waits, shape);
      end
    join

    judge_owed($sformatf("%s, rst_fab_n falls %0d fabric cycles into the data phase", access_kind(write), delay),
               write, status, rdata, protocol_errors);
  endtask

  // An ERROR takes HRESP 1 with HREADYOUT 0 and then both 1. The phase ends at its first
  // ready cycle, so this also keeps every wait ahead of the ERROR.
  function automatic string error_fault(input logic [1:0] shape [$]);
    if (shape.size() == 0)
      return "no cycle";
    foreach (shape[i]) begin
      if ($isunknown(shape[i]))
        return "hresp or hreadyout unknown";
      if (shape[i] == 2'b10 && (i + 1 >= shape.size() || shape[i + 1] !== 2'b11))
        return "first ERROR cycle not followed by its second";
      if (shape[i] == 2'b11 && (i == 0 || shape[i - 1] !== 2'b10))
        return "second ERROR cycle without its first";
      if (shape[i] == 2'b01)
        return "ended with OKAY";
    end
    if (shape[shape.size() - 1] !== 2'b11)
      return "never ended";
    return "";
  endfunction

  // HRESP/HREADYOUT of each cycle, with repeats counted
  function automatic string shape_text(input logic [1:0] shape [$]);
    string text;
    int i;
    text = "";
    i = 0;
    while (i < shape.size()) begin
      int repeats;
      repeats = 1;
      while (i + repeats < shape.size() && shape[i + repeats] === shape[i])
        repeats++;
      if (i > 0)
        text = {text, ", "};
      text = {text, $sformatf("%b/%b", shape[i][1], shape[i][0])};
      if (repeats > 1)
        text = {text, $sformatf(" x%0d", repeats)};
      i += repeats;
    end
    return text;
  endfunction

  int error_count = 0;
  int error_ended = 0;
  int error_malformed = 0;

  // An access that gets ERROR, with its address phase ending at fabric edge e<edge_index>.
  // rst_fab_n falls a quarter cycle after e0, so the ports close at e3. The master is not
  // reset with the slave and waits in its data phase. kind: 0 read and 1 write of 0x020,
  // which is not in the table, 2 byte read and 3 byte write of FLOOR.
  task automatic error_through_reset(input int kind, input int edge_index);
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] rdata;
    logic [31:0] floor_value;
    logic [1:0] shape [$];
    bit write;
    int status;
    int waits;
    string what;
    string fault;

    write = kind[0];
    addr = (kind < 2) ? 12'h020 : A_FLOOR;
    size = (kind < 2) ? 3'd2 : 3'd0;
    if (kind < 2)
      what = {access_kind(write), " of 0x020"};
    else
      what = {"byte ", access_kind(write), " of FLOOR"};

    @(posedge clk_fab);
    fork
      begin
        @(posedge clk_fab);
        #(0.25 * fab_period_ns);
        fab_reset_pulse(0.0);
      end
      begin
        repeat (edge_index) @(posedge clk_fab);
        u_ahb.start_address(addr, write, size, 1'b1);
        @(posedge clk_fab);
        u_ahb.owed_data_phase(32'h33, 200, rdata, status, waits, shape);
      end
    join

    fault = error_fault(shape);
    reg_read(A_FLOOR, floor_value);
    if (fault == "" && floor_value[8:0] != 9'h040)
      fault = $sformatf("FLOOR 0x%03h afterwards", floor_value[8:0]);
    $display("ahb_error_reset %s, address phase at e%0d: %s, %s", what, edge_index, shape_text(shape),
             (fault == "") ? string'("ERROR") : {"malformed (", fault, ")"});

    error_count++;
    if (shape.size() > 0 && shape[shape.size() - 1] === 2'b11)
      error_ended++;
    if (fault != "") begin
      error_malformed++;
      fail($sformatf("%s with the address phase at e%0d: %s", what, edge_index, fault));
    end
    if (floor_value[8:0] != 9'h040)
      reg_write(A_FLOOR, 32'h40);
  endtask

  int idle_resets = 0;
  int idle_cycles = 0;
  int idle_bad = 0;
  int idle_errors = 0;

  // The master is reset with the slave `delay` fabric cycles into a data phase that waits,
  // and then drives IDLE with the decoder still selecting the slave. The bus ready is the
  // slave's own. Once the ports open the IDLE must get OKAY with no wait.
  task automatic idle_after_reset(input bit write, input int delay, input bit with_core);
    logic [31:0] rdata;
    int status;
    int waits;
    int bad;
    int error;
    int closed_before;
    string what;

    closed_before = u_ahb.closed_errors;
    fork
      begin
        u_ahb.transfer(A_FLOOR, write, 3'd2, 32'h33, 2'b10, rdata, status, waits);
        u_ahb.hsel = 1'b1;
      end
      begin
        wait_transfer_taken();
        repeat (delay) @(posedge clk_fab);
        #(0.25 * fab_period_ns);
        if (with_core) begin
          fork
            core_reset_pulse(0.0);
            fab_reset_pulse(0.0);
          join
        end else begin
          fab_reset_pulse(0.0);
        end
      end
    join
    u_ahb.watch_idle(16, bad, error);

    what = $sformatf("%s, %s %0d fabric cycles into the data phase", access_kind(write),
                     with_core ? string'("both resets fall") : string'("rst_fab_n falls"), delay);
    $display("ahb_idle_reset %s: %0d ERROR with the ports closed, 16 idle cycles after the ports opened, %0d not OKAY and ready, %0d ERROR",
             what, u_ahb.closed_errors - closed_before, bad, error);
    idle_resets++;
    idle_cycles += 16;
    idle_bad += bad;
    idle_errors += error;
    if (status != u_ahb.RESP_ABANDONED)
      fail($sformatf("%s: the data phase ended with response %0d before the reset", what, status));
    if (bad > 0)
      fail($sformatf("%s: %0d idle cycles not OKAY and ready after the ports opened", what, bad));
  endtask

  function automatic void report_idle_resets();
    $display("ahb_idle_reset: %0d resets of master and slave in a data phase, %0d idle cycles after the ports opened, %0d not OKAY and ready, %0d ERROR",
             idle_resets, idle_cycles, idle_bad, idle_errors);
  endfunction

  // Power-up with the master in reset and the bus ready this slave's own. The simulator
  // starts flops without reset at zero, so here the slave's owed record starts clear. The
  // bench may not reach into the design to set it, so idle_after_reset gives that start.
  task automatic check_power_up();
    int bad;
    int error;
    u_ahb.watch_idle(16, bad, error);
    $display("ahb_power_up: 16 idle cycles after the ports opened, %0d not OKAY and ready, %0d ERROR", bad, error);
    if (bad > 0)
      fail($sformatf("%0d idle cycles not OKAY and ready after the power-on reset", bad));
  endtask

  task automatic test_ahb_reset();
    logic [31:0] data;
    int status;
    int waits;
    int read_min = 1000;
    int read_max = 0;
    int write_min = 1000;
    int write_max = 0;
    watchdog_cycles = cycle + 20000;
    wait_credits(READS, 300);
    set_floor('h40);

    // wait states of core registers
    for (int i = 0; i < 8; i++) begin
      u_ahb.transfer(A_FLOOR, 1'b0, 3'd2, 32'h0, 2'b10, data, status, waits);
      if (status != RESP_OKAY || data[8:0] != 9'h040)
        fail($sformatf("FLOOR read 0x%08h, response %0d", data, status));
      read_min = (waits < read_min) ? waits : read_min;
      read_max = (waits > read_max) ? waits : read_max;
      wait_cycles(rnd_range(0, 3));
      u_ahb.transfer(A_FLOOR, 1'b1, 3'd2, 32'h40, 2'b10, data, status, waits);
      if (status != RESP_OKAY)
        fail($sformatf("FLOOR write got response %0d", status));
      write_min = (waits < write_min) ? waits : write_min;
      write_max = (waits > write_max) ? waits : write_max;
      wait_cycles(rnd_range(0, 3));
    end
    $display("core register read: ahb_hreadyout low for %0d to %0d fabric cycles", read_min, read_max);
    $display("core register write: ahb_hreadyout low for %0d to %0d fabric cycles", write_min, write_max);

    // address phase while the slave is closed
    for (int position = 0; position < 11; position++) begin
      owed_through_reset(1'b1, position);
      owed_through_reset(1'b0, position);
    end

    // fabric reset in a data phase that the slave took
    for (int delay = 0; delay < 8; delay++) begin
      reset_in_data_phase(1'b0, delay);
      reset_in_data_phase(1'b1, delay);
    end

    $display("ahb_reset: %0d owed data phases, %0d OKAY, %0d ERROR, %0d wrong", owed_count, owed_okay,
             owed_error, owed_bad);

    // ERROR responses that the closing ports meet
    for (int kind = 0; kind < 4; kind++) begin
      for (int edge_index = 0; edge_index < 6; edge_index++)
        error_through_reset(kind, edge_index);
    end
    $display("ahb_error_reset: %0d accesses, %0d ended with ERROR, %0d malformed", error_count, error_ended,
             error_malformed);

    // master and slave reset in a data phase
    for (int delay = 0; delay < 8; delay++) begin
      idle_after_reset(1'b0, delay, 1'b0);
      idle_after_reset(1'b1, delay, 1'b0);
      expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after a reset in a data phase");
      set_floor('h40);
    end
    report_idle_resets();

    expect_reg(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after the fabric resets");
    expect_reg(A_FLOOR, 32'h40, 32'h1FF, "FLOOR after the fabric resets");
    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after the fabric resets");
    set_floor(0);
    quiesce_and_check();
  endtask
