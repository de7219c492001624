// Molecule-RPB top-level self-checking testbench
`timescale 1ns/1ps

// Integer indices into sized tables leave their high bits unused, and the clock and reset
// delays are run-time values.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

module rpb_tb;
  import rpb_pkg::*;

  // Bench sizes and margins
  localparam int RECORDS = 2048;
  localparam int TAGS = 4096;
  localparam int BAD_TAG_BASE = 3840;
  localparam int PSN_MASK = 'hFFFFFF;

  // A packet is decided within the placement bound, so the bench keeps this margin around
  // every event whose order against a match decision it must know.
  localparam int SETTLE = 12;

  // Cycles from the bank write of a beat to drn_tvalid with the drain idle and ready
  localparam int DRAIN_LATENCY = 8;

  // a counter event may be counted this many core cycles after its port transfer
  localparam int COUNT_LAG = 80;

  // Register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_FLOOR = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_MASK = 12'h014;
  localparam logic [11:0] A_CNT_CLEAR = 12'h018;
  localparam logic [11:0] A_COUNTER = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h52504202;

  localparam logic [31:0] CTRL_ADMIT_EN = 32'h1;
  localparam logic [31:0] CTRL_RNR_FORCE = 32'h2;

  localparam int IRQ_DESC_DROPPED = 0;
  localparam int IRQ_DUPLICATE = 1;
  localparam int IRQ_OUT_OF_WINDOW = 2;
  localparam int IRQ_MALFORMED = 3;
  localparam int IRQ_ACK_ERROR = 4;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_TIMEOUT = 3;

  // Read states, in lifecycle order up to ST_RETIRED
  localparam int ST_NEW = 0;
  localparam int ST_QUEUED = 1;
  localparam int ST_SENT = 2;
  localparam int ST_LIVE = 3;
  localparam int ST_DRAINED = 4;
  localparam int ST_RETIRED = 5;
  localparam int ST_DEAD = 6;
  localparam int ST_DROPPED = 7;

  // Packet outcomes
  localparam int OUT_PLACED = 0;
  localparam int OUT_DUPLICATE = 1;
  localparam int OUT_WINDOW = 2;
  localparam int OUT_MALFORMED = 3;
  localparam int OUT_DUP_OR_WINDOW = 4;

  // Packet kinds
  localparam int K_NORMAL = 0;
  localparam int K_RACY = 1;
  localparam int K_PAIR = 2;

  // Drain ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_BUDGET = 3;

  typedef struct {
    int read;
    int index;
    int qp;
    int psn;
    int opcode;
    int beats;
    int first_beat;
    int serial;
    int salt;
    int kind;
  } packet_t;

  // Ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic         rsp_tvalid = 1'b0;
  logic         rsp_tready;
  logic [511:0] rsp_tdata = '0;
  logic [63:0]  rsp_tkeep = '0;
  logic         rsp_tlast = 1'b0;
  logic [39:0]  rsp_tuser = '0;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;

  logic         flow_credit;
  logic         flow_rnr;
  logic         flow_pub_valid;
  logic [11:0]  flow_pub_tag;
  logic         flow_slot_free;
  logic [7:0]   flow_slot_qp;

  logic         drn_tvalid;
  logic         drn_tready = 1'b0;
  logic [511:0] drn_tdata;
  logic [63:0]  drn_tkeep;
  logic         drn_tlast;
  logic [5:0]   drn_tid;
  logic [19:0]  drn_tuser;

  logic         ack_valid = 1'b0;
  logic [5:0]   ack_handle = '0;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  rpb_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tready     (rsp_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tkeep      (rsp_tkeep),
    .rsp_tlast      (rsp_tlast),
    .rsp_tuser      (rsp_tuser),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .flow_credit    (flow_credit),
    .flow_rnr       (flow_rnr),
    .flow_pub_valid (flow_pub_valid),
    .flow_pub_tag   (flow_pub_tag),
    .flow_slot_free (flow_slot_free),
    .flow_slot_qp   (flow_slot_qp),
    .drn_tvalid     (drn_tvalid),
    .drn_tready     (drn_tready),
    .drn_tdata      (drn_tdata),
    .drn_tkeep      (drn_tkeep),
    .drn_tlast      (drn_tlast),
    .drn_tid        (drn_tid),
    .drn_tuser      (drn_tuser),
    .ack_valid      (ack_valid),
    .ack_handle     (ack_handle),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rpb_tb_ahb u_ahb (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real fab_period_ns = 2.0;
  real fab_phase_ns = 0.0;
  int watchdog_cycles = 60000;
  bit clocks_on = 1'b0;

  int unsigned rng_state = 32'h1234_5678;
  int cycle = 0;
  int fab_cycle = 0;
  int errors = 0;

  // Reset tracking
  bit core_judge = 1'b0;
  bit core_open = 1'b0;
  bit core_in_reset = 1'b1;
  int core_assert_cycle = 0;
  int core_open_fab = 0;
  int core_view_lag = 0;
  int core_resets = 0;

  // Read records
  int rd_qp [RECORDS];
  int rd_psn [RECORDS];
  int rd_len [RECORDS];
  int rd_pmtu [RECORDS];
  int rd_tag [RECORDS];
  int rd_state [RECORDS];
  int rd_pkts [RECORDS];
  int rd_beats [RECORDS];
  int rd_segs [RECORDS];
  int rd_next_beat [RECORDS];
  int rd_handle [RECORDS];
  int rd_pending [RECORDS];
  int rd_order_pos [RECORDS];
  int rd_pub_cycle [RECORDS];
  int rd_desc_cycle [RECORDS];
  int rd_last_beat_cycle [RECORDS];
  int rd_ack_cycle [RECORDS];
  int rd_ack_due [RECORDS];
  int rd_last_rsp_cycle [RECORDS];
  int rd_ready_cycle [RECORDS];
  bit rd_hold [RECORDS];
  bit rd_fifth [RECORDS];
  bit rd_auto [RECORDS];
  bit rd_bad [RECORDS];
  bit rd_acking [RECORDS];
  logic [1:0] rd_reserved_bits [RECORDS];
  int rd_order [RECORDS][MAX_PKTS];
  int pk_sent [RECORDS][MAX_PKTS];
  int pk_release [RECORDS][MAX_PKTS];
  int pk_drain [RECORDS][MAX_PKTS];
  bit pk_claim [RECORDS][MAX_PKTS];
  int num_reads = 0;

  int tag_owner [TAGS];
  int handle_owner [64];
  int next_tag = 0;
  int next_bad_tag = 0;

  // Transport model
  int desc_q [$];
  int desc_cur = -1;
  bit desc_busy = 1'b0;
  int credits = 0;
  int credit_total = 0;
  int malformed_descs = 0;
  int good_acks = 0;
  int qp_out [QPS];
  int qp_plan [QPS];
  int qp_pend_free [QPS];
  int qp_next_psn [QPS];
  int seg_reserved = 0;
  int live_q [$];
  int pub_q [$];
  int ready_q [$];
  int auto_live = 0;

  packet_t pkt_q [$];
  packet_t rsp_cur;
  bit rsp_cur_valid = 1'b0;
  int rsp_beat = 0;
  int rsp_outcome = OUT_WINDOW;
  int rsp_match = -1;
  int rsp_rel = 0;
  bit rsp_low_last = 1'b0;

  // Back end model
  int ack_q [$];
  int raw_ack_q [$];
  int ready_mode = READY_ALWAYS;
  int ready_pct = 100;
  int ready_budget = 0;
  bit drn_hold_seen = 1'b0;
  logic [511:0] drn_hold_data;
  logic [63:0] drn_hold_keep;
  logic drn_hold_last;
  logic [5:0] drn_hold_tid;
  logic [19:0] drn_hold_user;

  // Traffic knobs
  bit auto_on = 1'b0;
  int auto_qp_lo = 0;
  int auto_qp_hi = 63;
  int auto_len_lo = 512;
  int auto_len_hi = 16384;
  int auto_pmtu_lo = 0;
  int auto_pmtu_hi = 4;
  int auto_max_live = 40;
  int net_min = 60;
  int net_jitter = 40;
  int p_interleave = 20;
  int p_swap = 10;
  int p_dup_permille = 10;
  int ack_min = 4;
  int ack_jitter = 20;
  int p_ack_same = 0;
  int p_rsp_gap = 0;

  // Expected counters and register model
  int exp_cnt [EVENTS];
  int amb_dup_window = 0;
  int stall_min = 0;
  int stall_max = 0;
  logic [4:0] irq_must = '0;
  logic [4:0] irq_may = '0;
  bit floor_active = 1'b0;
  bit force_active = 1'b0;
  bit force_on = 1'b0;

  // Receiver-not-ready edges and logged credits
  logic rnr_last = 1'b1;
  int rnr_rises = 0;
  int rnr_falls = 0;
  int rnr_rise_cycle = -1;
  int rnr_fall_cycle = -1;
  real rnr_rise_ns = 0.0;
  real rnr_fall_ns = 0.0;
  bit credit_logging = 1'b0;
  int credit_log [$];

  // Figures
  int land_count = 0;
  int drain_count = 0;
  int place_latency_max = -1000;
  int latency_packets = 0;
  int landed_history [1024];
  bit first_history [1024];

  // ------------------------------------------------------------------
  // Utilities

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rnd() % unsigned'(hi - lo + 1));
  endfunction

  // Index into the per-cycle histories. A size cast of a cycle number would stay signed.
  function automatic int history_slot(input int at);
    return at & 1023;
  endfunction

  function automatic bit chance(input int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("[cycle %0d] ERROR: %s", cycle, text);
    if (errors == 41)
      $display("[cycle %0d] further errors suppressed", cycle);
  endfunction

  function automatic logic [511:0] beat_data(input int serial, input int beat, input int salt);
    logic [511:0] data;
    logic [31:0] x;
    for (int w = 0; w < 16; w++) begin
      x = (32'(serial) * 32'h9E3779B1) ^ (32'(beat) * 32'h85EBCA77) ^ (32'(w) * 32'hC2B2AE3D)
          ^ (32'(salt) * 32'h27D4EB2F) ^ 32'h5BD1E995;
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 12);
      x = x * 32'h297A2D39;
      x = x ^ (x >> 15);
      data[w*32 +: 32] = x;
    end
    return data;
  endfunction

  function automatic logic [63:0] keep_mask(input int bytes);
    if (bytes >= 64)
      return {64{1'b1}};
    return (64'd1 << bytes) - 64'd1;
  endfunction

  function automatic int beats_per_packet(input int pmtu);
    return 4 << pmtu;
  endfunction

  function automatic int expected_beats(input int r, input int p);
    int per;
    per = beats_per_packet(rd_pmtu[r]);
    if (p < rd_pkts[r] - 1)
      return per;
    return (rd_len[r] - p * per * 64 + 63) / 64;
  endfunction

  function automatic int last_beat_bytes(input int r);
    return rd_len[r] - 64 * (rd_beats[r] - 1);
  endfunction

  function automatic int proper_opcode(input int r, input int p);
    if (rd_pkts[r] == 1)
      return int'(OP_READ_ONLY);
    if (p == 0)
      return int'(OP_READ_FIRST);
    if (p == rd_pkts[r] - 1)
      return int'(OP_READ_LAST);
    return int'(OP_READ_MIDDLE);
  endfunction

  function automatic bit opcode_ok(input int opcode);
    return opcode == int'(OP_READ_FIRST) || opcode == int'(OP_READ_MIDDLE)
        || opcode == int'(OP_READ_LAST) || opcode == int'(OP_READ_ONLY);
  endfunction

  function automatic bit is_live(input int r);
    return rd_state[r] == ST_LIVE || rd_state[r] == ST_DRAINED;
  endfunction

  function automatic void queue_remove(ref int q [$], input int value);
    for (int i = 0; i < q.size(); i++) begin
      if (q[i] == value) begin
        q.delete(i);
        return;
      end
    end
  endfunction

  function automatic void event_irq(input int bit_index);
    irq_must[bit_index] = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Read records

  function automatic int alloc_tag();
    for (int i = 0; i < BAD_TAG_BASE; i++) begin
      int t;
      t = (next_tag + i) % BAD_TAG_BASE;
      if (tag_owner[t] < 0) begin
        next_tag = (t + 1) % BAD_TAG_BASE;
        return t;
      end
    end
    fail("bench ran out of tags");
    return 0;
  endfunction

  function automatic int new_record();
    int r;
    if (num_reads >= RECORDS) begin
      fail("bench ran out of read records");
      return RECORDS - 1;
    end
    r = num_reads;
    num_reads++;
    rd_state[r] = ST_NEW;
    rd_next_beat[r] = 0;
    rd_handle[r] = -1;
    rd_pending[r] = 0;
    rd_order_pos[r] = 0;
    rd_pub_cycle[r] = -1;
    rd_desc_cycle[r] = -1;
    rd_last_beat_cycle[r] = -1;
    rd_ack_cycle[r] = -1;
    rd_ack_due[r] = 0;
    rd_last_rsp_cycle[r] = -1000;
    rd_ready_cycle[r] = 0;
    rd_hold[r] = 1'b0;
    rd_fifth[r] = 1'b0;
    rd_auto[r] = 1'b0;
    rd_bad[r] = 1'b0;
    rd_acking[r] = 1'b0;
    rd_reserved_bits[r] = 2'b00;
    for (int p = 0; p < MAX_PKTS; p++) begin
      rd_order[r][p] = p;
      pk_sent[r][p] = -1;
      pk_release[r][p] = 0;
      pk_drain[r][p] = -1;
      pk_claim[r][p] = 1'b0;
    end
    return r;
  endfunction

  function automatic int new_read(input int qp, input int length, input int pmtu);
    int r;
    int per;
    r = new_record();
    per = beats_per_packet(pmtu) * 64;
    rd_qp[r] = qp;
    rd_len[r] = length;
    rd_pmtu[r] = pmtu;
    rd_pkts[r] = (length + per - 1) / per;
    rd_beats[r] = (length + 63) / 64;
    rd_segs[r] = (length + 511) / 512;
    rd_psn[r] = qp_next_psn[qp];
    qp_next_psn[qp] = (qp_next_psn[qp] + rd_pkts[r]) & PSN_MASK;
    rd_tag[r] = alloc_tag();
    tag_owner[rd_tag[r]] = r;
    for (int p = 0; p + 1 < rd_pkts[r]; p++) begin
      if (chance(p_swap)) begin
        int keep;
        keep = rd_order[r][p];
        rd_order[r][p] = rd_order[r][p + 1];
        rd_order[r][p + 1] = keep;
        p++;
      end
    end
    return r;
  endfunction

  // A malformed descriptor takes a tag from a range that good reads never use.
  function automatic int new_bad_read(input int qp, input int length, input int pmtu);
    int r;
    r = new_record();
    rd_qp[r] = qp;
    rd_len[r] = length;
    rd_pmtu[r] = pmtu;
    rd_pkts[r] = 0;
    rd_beats[r] = 0;
    rd_segs[r] = 0;
    rd_psn[r] = rnd_range(0, PSN_MASK);
    rd_bad[r] = 1'b1;
    rd_tag[r] = BAD_TAG_BASE + next_bad_tag;
    next_bad_tag = (next_bad_tag + 1) % (TAGS - BAD_TAG_BASE);
    tag_owner[rd_tag[r]] = r;
    return r;
  endfunction

  function automatic void submit(input int r);
    rd_state[r] = ST_QUEUED;
    desc_q.push_back(r);
    if (!rd_bad[r])
      qp_plan[rd_qp[r]]++;
  endfunction

  function automatic logic [63:0] desc_word(input int r);
    logic [63:0] word;
    word = '0;
    word[DESC_TAG_LSB +: TAG_W] = TAG_W'(rd_tag[r]);
    word[DESC_QP_LSB +: QP_W] = QP_W'(rd_qp[r]);
    word[DESC_PSN_LSB +: PSN_W] = PSN_W'(rd_psn[r]);
    word[DESC_LEN_LSB +: LEN_W] = LEN_W'(rd_len[r]);
    word[DESC_PMTU_LSB +: PMTU_W] = PMTU_W'(rd_pmtu[r]);
    word[63:62] = rd_reserved_bits[r];
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Packets

  function automatic packet_t make_packet(input int r, input int p, input int opcode, input int beats,
                                          input int salt, input int kind);
    packet_t e;
    e.read = r;
    e.index = p;
    e.qp = rd_qp[r];
    e.psn = (rd_psn[r] + p) & PSN_MASK;
    e.opcode = (opcode < 0) ? proper_opcode(r, p) : opcode;
    e.beats = (beats < 0) ? expected_beats(r, p) : beats;
    e.first_beat = p * beats_per_packet(rd_pmtu[r]);
    e.serial = r;
    e.salt = salt;
    e.kind = kind;
    return e;
  endfunction

  // Racy copies are left out of the pending count, so the acknowledge can overtake them.
  function automatic void push_packet(input packet_t e);
    if (e.read >= 0 && e.kind != K_RACY)
      rd_pending[e.read]++;
    pkt_q.push_back(e);
  endfunction

  function automatic void send(input int r, input int p);
    push_packet(make_packet(r, p, -1, -1, 0, K_NORMAL));
  endfunction

  // Copies that the block must drop carry other data, so a copy that is wrongly written shows in the drain.
  function automatic void send_copy(input int r, input int p);
    push_packet(make_packet(r, p, -1, -1, 1 + rnd_range(0, 1000), K_NORMAL));
  endfunction

  function automatic void send_raw(input int qp, input int psn, input int opcode, input int beats);
    packet_t e;
    e.read = -1;
    e.index = -1;
    e.qp = qp;
    e.psn = psn & PSN_MASK;
    e.opcode = opcode;
    e.beats = beats;
    e.first_beat = 0;
    e.serial = 100000 + rnd_range(0, 1000000);
    e.salt = 7;
    e.kind = K_NORMAL;
    push_packet(e);
  endfunction

  function automatic int find_match(input int qp, input int psn, output int rel);
    rel = 0;
    foreach (live_q[i]) begin
      int r;
      int distance;
      r = live_q[i];
      if (rd_qp[r] == qp) begin
        distance = (psn - rd_psn[r]) & PSN_MASK;
        if (distance < rd_pkts[r]) begin
          rel = distance;
          return r;
        end
      end
    end
    return -1;
  endfunction

  // The ports do not show when an acknowledge retires its read, so a racy copy that arrives
  // shortly after the acknowledge may still be counted as a duplicate.
  function automatic int classify(input packet_t e);
    int m;
    int rel;
    if (e.kind == K_RACY && e.read >= 0 && rd_state[e.read] == ST_RETIRED && cycle <= rd_ack_cycle[e.read] + SETTLE) begin
      amb_dup_window++;
      irq_may[IRQ_DUPLICATE] = 1'b1;
      irq_may[IRQ_OUT_OF_WINDOW] = 1'b1;
      return OUT_DUP_OR_WINDOW;
    end
    m = find_match(e.qp, e.psn, rel);
    rsp_match = m;
    rsp_rel = rel;
    if (m < 0) begin
      exp_cnt[EV_PKT_OUT_OF_WINDOW]++;
      event_irq(IRQ_OUT_OF_WINDOW);
      return OUT_WINDOW;
    end
    if (pk_claim[m][rel]) begin
      if (e.kind == K_RACY) begin
        amb_dup_window++;
        irq_may[IRQ_DUPLICATE] = 1'b1;
        irq_may[IRQ_OUT_OF_WINDOW] = 1'b1;
        return OUT_DUP_OR_WINDOW;
      end
      exp_cnt[EV_PKT_DUPLICATE]++;
      event_irq(IRQ_DUPLICATE);
      return OUT_DUPLICATE;
    end
    if (!opcode_ok(e.opcode) || e.beats != expected_beats(m, rel)) begin
      exp_cnt[EV_PKT_MALFORMED]++;
      event_irq(IRQ_MALFORMED);
      return OUT_MALFORMED;
    end
    if (e.salt != 0 || e.serial != m)
      fail($sformatf("bench sent other data as the first good copy of read %0d packet %0d", m, rel));
    pk_claim[m][rel] = 1'b1;
    exp_cnt[EV_PKT_PLACED]++;
    return OUT_PLACED;
  endfunction

  // ------------------------------------------------------------------
  // Monitors on clk_core

  function automatic void on_credit();
    credits++;
    credit_total++;
    if (credit_logging)
      credit_log.push_back(cycle);
    if (credit_total > READS + malformed_descs + good_acks)
      fail($sformatf("credit %0d over-issued: %0d after reset, %0d malformed descriptors, %0d reads retired",
                     credit_total, READS, malformed_descs, good_acks));
  endfunction

  function automatic void on_publish(input int tag);
    int r;
    r = tag_owner[tag];
    if (r < 0 || rd_bad[r] || rd_state[r] != ST_SENT) begin
      fail($sformatf("publish of tag 0x%03h that has no descriptor waiting (read %0d, state %0d)",
                     tag, r, (r < 0) ? -1 : rd_state[r]));
      return;
    end
    rd_state[r] = ST_LIVE;
    rd_pub_cycle[r] = cycle;
    live_q.push_back(r);
    pub_q.push_back(r);
    exp_cnt[EV_DESC_ADMITTED]++;
    seg_reserved += rd_segs[r];
    if (seg_reserved > SEGS)
      fail($sformatf("read %0d published with %0d segments reserved by live reads", r, seg_reserved));
    if (live_q.size() > READS)
      fail($sformatf("read %0d published with %0d reads live", r, live_q.size()));
    if (rd_auto[r]) begin
      rd_ready_cycle[r] = cycle + net_min + rnd_range(0, net_jitter);
      ready_q.push_back(r);
    end
  endfunction

  function automatic void on_slot_free(input int qp);
    if (qp_pend_free[qp] <= 0) begin
      fail($sformatf("flow_slot_free for QP %0d without a retired read", qp));
      return;
    end
    qp_pend_free[qp]--;
    qp_out[qp]--;
    qp_plan[qp]--;
  endfunction

  function automatic void retire(input int r);
    rd_state[r] = ST_RETIRED;
    rd_ack_cycle[r] = cycle;
    queue_remove(live_q, r);
    if (rd_handle[r] >= 0)
      handle_owner[rd_handle[r]] = -1;
    good_acks++;
    qp_pend_free[rd_qp[r]]++;
    seg_reserved -= rd_segs[r];
    tag_owner[rd_tag[r]] = -1;
    exp_cnt[EV_READ_FREED]++;
    if (rd_auto[r])
      auto_live--;
  endfunction

  function automatic void drain_beat();
    int tag;
    int beat;
    int handle;
    int r;
    int packet;
    int position;
    logic [63:0] keep;
    logic [511:0] want;
    logic [511:0] mask;

    tag = int'(drn_tuser[DRN_TAG_LSB +: TAG_W]);
    beat = int'(drn_tuser[DRN_BEAT_LSB +: BEAT_INDEX_W]);
    handle = int'(drn_tid);
    drain_count++;
    exp_cnt[EV_BEAT_DRAINED]++;
    if (ready_mode == READY_BUDGET && ready_budget > 0)
      ready_budget--;

    r = tag_owner[tag];
    if (r < 0 || rd_bad[r] || !(rd_state[r] == ST_LIVE)) begin
      fail($sformatf("drained beat %0d with tag 0x%03h handle %0d that names no undrained live read",
                     beat, tag, handle));
      return;
    end

    if (handle >= READS)
      fail($sformatf("read %0d drains with handle %0d, outside the %0d read ids", r, handle, READS));
    if (rd_handle[r] < 0) begin
      if (handle_owner[handle] >= 0)
        fail($sformatf("read %0d drains with handle %0d, still held by live read %0d",
                       r, handle, handle_owner[handle]));
      rd_handle[r] = handle;
      handle_owner[handle] = r;
    end else if (rd_handle[r] != handle) begin
      fail($sformatf("read %0d changed handle from %0d to %0d", r, rd_handle[r], handle));
    end

    if (beat != rd_next_beat[r]) begin
      fail($sformatf("read %0d (tag 0x%03h) drained beat %0d, expected beat %0d",
                     r, tag, beat, rd_next_beat[r]));
      return;
    end

    position = -1;
    foreach (pub_q[i]) begin
      if (pub_q[i] == r)
        position = i;
    end
    if (position >= DRAIN_ACTIVE)
      fail($sformatf("read %0d drains with %0d older reads undrained", r, position));

    packet = beat / beats_per_packet(rd_pmtu[r]);
    if (pk_sent[r][packet] < 0 || pk_sent[r][packet] >= cycle)
      fail($sformatf("read %0d beat %0d drained before packet %0d was sent (sent at %0d)",
                     r, beat, packet, pk_sent[r][packet]));
    if (pk_drain[r][packet] < 0)
      pk_drain[r][packet] = cycle;

    keep = (beat == rd_beats[r] - 1) ? keep_mask(last_beat_bytes(r)) : {64{1'b1}};
    if (drn_tkeep !== keep)
      fail($sformatf("read %0d beat %0d tkeep %016h, expected %016h", r, beat, drn_tkeep, keep));
    if (drn_tlast !== (beat == rd_beats[r] - 1))
      fail($sformatf("read %0d beat %0d of %0d with tlast %b", r, beat, rd_beats[r], drn_tlast));
    for (int b = 0; b < 64; b++)
      mask[b*8 +: 8] = {8{keep[b]}};
    want = beat_data(r, beat, 0);
    if ((drn_tdata & mask) !== (want & mask))
      fail($sformatf("read %0d (QP %0d) beat %0d data differs from the data sent", r, rd_qp[r], beat));

    rd_next_beat[r]++;
    if (rd_next_beat[r] == rd_beats[r]) begin
      rd_state[r] = ST_DRAINED;
      rd_last_beat_cycle[r] = cycle;
      queue_remove(pub_q, r);
      if (!rd_acking[r]) begin
        rd_ack_due[r] = cycle + ack_min + rnd_range(0, ack_jitter);
        ack_q.push_back(r);
      end
    end
  endfunction

  function automatic void drain_monitor();
    bit fire;
    fire = (drn_tvalid === 1'b1) && (drn_tready === 1'b1);
    if (drn_hold_seen) begin
      if (drn_tvalid !== 1'b1)
        fail("drn_tvalid fell before its beat was taken");
      else if (drn_tdata !== drn_hold_data || drn_tkeep !== drn_hold_keep || drn_tlast !== drn_hold_last
               || drn_tid !== drn_hold_tid || drn_tuser !== drn_hold_user)
        fail("drain beat changed before it was taken");
    end
    drn_hold_seen = (drn_tvalid === 1'b1) && (drn_tready !== 1'b1);
    drn_hold_data = drn_tdata;
    drn_hold_keep = drn_tkeep;
    drn_hold_last = drn_tlast;
    drn_hold_tid = drn_tid;
    drn_hold_user = drn_tuser;
    if (fire)
      drain_beat();
  endfunction

  function automatic void ack_monitor();
    int handle;
    int r;
    if (ack_valid !== 1'b1)
      return;
    handle = int'(ack_handle);
    r = handle_owner[handle];
    if (r >= 0 && rd_state[r] == ST_DRAINED) begin
      retire(r);
    end else begin
      exp_cnt[EV_ACK_ERROR]++;
      event_irq(IRQ_ACK_ERROR);
    end
  endfunction

  function automatic void desc_monitor();
    int r;
    if (!(desc_busy && desc_valid === 1'b1 && desc_ready === 1'b1))
      return;
    r = desc_cur;
    desc_busy = 1'b0;
    desc_cur = -1;
    credits--;
    rd_desc_cycle[r] = cycle;
    if (rd_bad[r]) begin
      rd_state[r] = ST_DROPPED;
      malformed_descs++;
      exp_cnt[EV_DESC_DROPPED]++;
      event_irq(IRQ_DESC_DROPPED);
    end else begin
      rd_state[r] = ST_SENT;
      qp_out[rd_qp[r]]++;
    end
  endfunction

  function automatic void rsp_load();
    packet_t e;
    if (rsp_cur_valid || pkt_q.size() == 0)
      return;
    e = pkt_q[0];
    if (e.read >= 0 && e.index >= 0 && e.kind != K_PAIR && pk_release[e.read][e.index] > cycle)
      return;
    if (e.read >= 0 && e.kind != K_RACY && rd_state[e.read] == ST_RETIRED && cycle <= rd_ack_cycle[e.read] + SETTLE)
      return;
    void'(pkt_q.pop_front());
    rsp_cur = e;
    rsp_cur_valid = 1'b1;
    rsp_beat = 0;
  endfunction

  function automatic void rsp_monitor();
    if (rsp_cur_valid && rsp_tvalid === 1'b1 && rsp_tready === 1'b1) begin
      if (rsp_beat == 0) begin
        rsp_outcome = classify(rsp_cur);
        first_history[history_slot(cycle)] = 1'b1;
      end
      if (rsp_cur.read >= 0 && rsp_cur.kind != K_RACY)
        rd_last_rsp_cycle[rsp_cur.read] = cycle;
      if (rsp_outcome == OUT_PLACED)
        exp_cnt[EV_BEAT_LANDED]++;
      // A placed packet's beats are counted from its landing, so the bench's
      // history takes them all at the packet's last beat.
      if (rsp_beat == rsp_cur.beats - 1) begin
        if (rsp_outcome == OUT_PLACED) begin
          pk_sent[rsp_match][rsp_rel] = cycle;
          land_count += rsp_cur.beats;
        end
        else if (rsp_outcome == OUT_MALFORMED)
          pk_release[rsp_match][rsp_rel] = cycle + SETTLE;
        if (rsp_cur.read >= 0 && rsp_cur.kind != K_RACY)
          rd_pending[rsp_cur.read]--;
        rsp_cur_valid = 1'b0;
      end else begin
        rsp_beat++;
      end
    end
    rsp_load();
  endfunction

  function automatic void port_checks();
    if (!core_open) begin
      if (rsp_tready === 1'b1 && desc_ready === 1'b1) begin
        core_open = 1'b1;
        core_open_fab = fab_cycle;
      end
      return;
    end
    if ($isunknown({desc_ready, rsp_tready, drn_tvalid, flow_credit, flow_rnr, flow_pub_valid, flow_slot_free}))
      fail("a port control output is unknown");
    // Only first beats read the QP context and the segment map, and a bubble is planned a
    // cycle ahead of the port register, so every bubble follows two first beats taken back to back.
    if (rsp_tready !== 1'b1) begin
      if (rsp_low_last)
        fail("rsp_tready low for two cycles in a row");
      if (!first_history[history_slot(cycle - 2)] || !first_history[history_slot(cycle - 3)])
        fail($sformatf("rsp_tready bubble without first beats taken three and two cycles before (%b %b)",
                       first_history[history_slot(cycle - 3)], first_history[history_slot(cycle - 2)]));
      rsp_low_last = 1'b1;
    end else begin
      rsp_low_last = 1'b0;
    end
    if (!floor_active && !force_active && flow_rnr === 1'b1)
      fail("flow_rnr high with FLOOR at 0 and CTRL.RNR_FORCE clear");
    if (force_on && flow_rnr !== 1'b1)
      fail("flow_rnr low with CTRL.RNR_FORCE set");
    // A credit is decided against the floor state that flow_rnr shows in its cycle.
    if (flow_credit === 1'b1 && flow_rnr === 1'b1)
      fail("flow_credit pulse while flow_rnr is high");

    // receiver-not-ready edges
    if (flow_rnr === 1'b1 && rnr_last !== 1'b1) begin
      rnr_rises++;
      rnr_rise_cycle = cycle;
      rnr_rise_ns = $realtime;
    end
    if (flow_rnr === 1'b0 && rnr_last === 1'b1) begin
      rnr_falls++;
      rnr_fall_cycle = cycle;
      rnr_fall_ns = $realtime;
    end
    rnr_last = flow_rnr;
  endfunction

  function automatic void closed_checks();
    if (cycle < core_assert_cycle + 5)
      return;
    if (desc_ready !== 1'b0 || rsp_tready !== 1'b0 || drn_tvalid !== 1'b0 || flow_credit !== 1'b0
        || flow_pub_valid !== 1'b0 || flow_slot_free !== 1'b0 || flow_rnr !== 1'b1)
      fail($sformatf("port open in core reset: desc_ready %b rsp_tready %b drn_tvalid %b credit %b pub %b slot %b rnr %b",
                     desc_ready, rsp_tready, drn_tvalid, flow_credit, flow_pub_valid, flow_slot_free, flow_rnr));
    // IRQ_STATUS and IRQ_MASK are cleared, and the line has crossed to the fabric by now.
    if (cycle >= core_assert_cycle + 14 && ahb_irq !== 1'b0)
      fail("ahb_irq high with the core in reset");
  endfunction

  // ------------------------------------------------------------------
  // Generated traffic

  function automatic int pick_qp();
    for (int tries = 0; tries < 16; tries++) begin
      int qp;
      qp = rnd_range(auto_qp_lo, auto_qp_hi);
      if (qp_plan[qp] < SLOTS)
        return qp;
    end
    return -1;
  endfunction

  function automatic void auto_step();
    int spare;
    spare = credits - desc_q.size() - (desc_busy ? 1 : 0);
    if (auto_on && core_open && spare > 0 && desc_q.size() < 2 && auto_live < auto_max_live) begin
      int qp;
      qp = pick_qp();
      if (qp >= 0) begin
        int r;
        r = new_read(qp, rnd_range(auto_len_lo, auto_len_hi), rnd_range(auto_pmtu_lo, auto_pmtu_hi));
        rd_auto[r] = 1'b1;
        auto_live++;
        submit(r);
      end
    end

    while (pkt_q.size() < 2 && ready_q.size() > 0) begin
      int pick;
      int r;
      pick = (ready_q.size() > 1 && chance(p_interleave)) ? 1 : 0;
      if (rd_ready_cycle[ready_q[pick]] > cycle)
        pick = 0;
      r = ready_q[pick];
      if (rd_ready_cycle[r] > cycle)
        break;
      if (rd_order_pos[r] > 0 && int'(rnd() % 1000) < p_dup_permille) begin
        send_copy(r, rd_order[r][rnd_range(0, rd_order_pos[r] - 1)]);
      end else begin
        send(r, rd_order[r][rd_order_pos[r]]);
        rd_order_pos[r]++;
        if (rd_order_pos[r] == rd_pkts[r])
          ready_q.delete(pick);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Drivers on the falling edge of clk_core

  function automatic bit ack_eligible(input int r);
    return rd_state[r] == ST_DRAINED && !rd_hold[r] && rd_pending[r] == 0
        && cycle >= rd_last_rsp_cycle[r] + SETTLE;
  endfunction

  function automatic void drive_ack();
    ack_valid = 1'b0;
    ack_handle = 6'(rnd());
    if (raw_ack_q.size() > 0) begin
      ack_valid = 1'b1;
      ack_handle = 6'(raw_ack_q.pop_front());
      return;
    end
    if (p_ack_same > 0 && drn_tvalid === 1'b1 && drn_tready === 1'b1 && drn_tlast === 1'b1 && chance(p_ack_same)) begin
      int r;
      r = tag_owner[int'(drn_tuser[DRN_TAG_LSB +: TAG_W])];
      if (r >= 0 && rd_state[r] == ST_LIVE && rd_next_beat[r] == rd_beats[r] - 1 && !rd_hold[r]
          && rd_pending[r] == 0 && cycle >= rd_last_rsp_cycle[r] + SETTLE && !rd_acking[r]) begin
        rd_acking[r] = 1'b1;
        ack_valid = 1'b1;
        ack_handle = drn_tid;
        return;
      end
    end
    for (int i = 0; i < ack_q.size(); i++) begin
      int r;
      r = ack_q[i];
      if (rd_state[r] != ST_DRAINED) begin
        ack_q.delete(i);
        i--;
      end else if (ack_eligible(r) && cycle >= rd_ack_due[r]) begin
        ack_q.delete(i);
        ack_valid = 1'b1;
        ack_handle = 6'(rd_handle[r]);
        return;
      end
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_ALWAYS: drn_tready = 1'b1;
      READY_RANDOM: drn_tready = chance(ready_pct);
      READY_BUDGET: drn_tready = ready_budget > 0;
      default: drn_tready = 1'b0;
    endcase
  endfunction

  function automatic void drive_desc();
    if (!desc_busy && desc_q.size() > 0 && core_open) begin
      int r;
      r = desc_q[0];
      if (credits > 0 && (rd_bad[r] || rd_fifth[r] || qp_out[rd_qp[r]] < SLOTS)) begin
        void'(desc_q.pop_front());
        desc_cur = r;
        desc_busy = 1'b1;
      end
    end
    desc_valid = desc_busy;
    desc_data = desc_busy ? desc_word(desc_cur) : {rnd(), rnd()};
  endfunction

  // A gap knob of 0 draws nothing, so runs without gaps keep their random streams.
  function automatic void drive_rsp();
    bit gap;
    gap = p_rsp_gap > 0 && chance(p_rsp_gap);
    if (rsp_cur_valid && !gap) begin
      int beat;
      beat = rsp_cur.first_beat + rsp_beat;
      rsp_tvalid = 1'b1;
      rsp_tdata = beat_data(rsp_cur.serial, beat, rsp_cur.salt);
      rsp_tlast = (rsp_beat == rsp_cur.beats - 1);
      rsp_tuser = {OPCODE_W'(rsp_cur.opcode), PSN_W'(rsp_cur.psn), QP_W'(rsp_cur.qp)};
      rsp_tkeep = (rsp_cur.read >= 0 && beat == rd_beats[rsp_cur.read] - 1)
                  ? keep_mask(last_beat_bytes(rsp_cur.read)) : {64{1'b1}};
    end else begin
      rsp_tvalid = 1'b0;
      rsp_tdata = {16{rnd()}};
      rsp_tlast = rnd() % 2 == 0;
      rsp_tuser = {rnd(), 8'(rnd())};
      rsp_tkeep = {rnd(), rnd()};
    end
  endfunction

  // Inputs keep moving while the core is in reset, to show that no port takes them.
  // Acknowledges wait until the logic is surely in reset, because the back end never
  // acknowledges a read that the reset dropped.
  function automatic void drive_in_reset();
    desc_valid = 1'b1;
    desc_data = {rnd(), rnd()};
    rsp_tvalid = 1'b1;
    rsp_tdata = {16{rnd()}};
    rsp_tlast = rnd() % 2 == 0;
    rsp_tuser = {rnd(), 8'(rnd())};
    ack_valid = cycle >= core_assert_cycle + 5 && rnd() % 2 == 0;
    ack_handle = 6'(rnd());
    drn_tready = rnd() % 2 == 0;
  endfunction

  // ------------------------------------------------------------------
  // Resets

  function automatic void bench_core_reset();
    core_judge = 1'b0;
    core_open = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    core_resets++;
    for (int r = 0; r < num_reads; r++) begin
      if (rd_state[r] != ST_RETIRED && rd_state[r] != ST_DEAD && rd_state[r] != ST_DROPPED && rd_state[r] != ST_NEW) begin
        rd_state[r] = ST_DEAD;
        tag_owner[rd_tag[r]] = -1;
      end
      rd_pending[r] = 0;
      rd_acking[r] = 1'b0;
    end
    for (int h = 0; h < 64; h++)
      handle_owner[h] = -1;
    for (int q = 0; q < QPS; q++) begin
      qp_out[q] = 0;
      qp_plan[q] = 0;
      qp_pend_free[q] = 0;
    end
    desc_q.delete();
    desc_busy = 1'b0;
    desc_cur = -1;
    pkt_q.delete();
    rsp_cur_valid = 1'b0;
    rsp_low_last = 1'b0;
    ack_q.delete();
    raw_ack_q.delete();
    live_q.delete();
    pub_q.delete();
    ready_q.delete();
    auto_live = 0;
    credits = 0;
    credit_total = 0;
    malformed_descs = 0;
    good_acks = 0;
    seg_reserved = 0;
    drn_hold_seen = 1'b0;
    for (int k = 0; k < EVENTS; k++)
      exp_cnt[k] = 0;
    amb_dup_window = 0;
    stall_min = 0;
    stall_max = 0;
    irq_must = '0;
    irq_may = '0;
    floor_active = 1'b0;
    force_active = 1'b0;
    force_on = 1'b0;
    rnr_last = 1'b1;
  endfunction

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    bench_core_reset();
    drive_in_reset();
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    desc_valid = 1'b0;
    rsp_tvalid = 1'b0;
    ack_valid = 1'b0;
    drn_tready = 1'b0;
    core_judge = 1'b1;
  endtask

  function automatic real core_min_ns();
    real a;
    real b;
    a = 16.0 * period_ns;
    b = 8.0 * fab_period_ns;
    return ((a > b) ? a : b) + 0.011;
  endfunction

  function automatic real fab_min_ns();
    real a;
    real b;
    a = 8.0 * period_ns;
    b = 8.0 * fab_period_ns;
    return ((a > b) ? a : b) + 0.011;
  endfunction

  task automatic core_reset_pulse(input real extra_ns);
    core_reset_assert();
    #(core_min_ns() + extra_ns);
    core_reset_release();
  endtask

  task automatic fab_reset_pulse(input real extra_ns);
    rst_fab_n = 1'b0;
    #(fab_min_ns() + extra_ns);
    rst_fab_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real fab_delay_ns, input bit fab_first);
    fork
      begin
        core_reset_pulse(fab_first ? 1.3 : 0.0);
      end
      begin
        #(fab_delay_ns);
        fab_reset_pulse(fab_first ? 0.0 : 1.7);
      end
    join
  endtask

  // ------------------------------------------------------------------
  // Engines

  task automatic core_rise_engine();
    forever begin
      @(posedge clk_core);
      cycle++;
      landed_history[history_slot(cycle)] = land_count;
      first_history[history_slot(cycle)] = 1'b0;
      if (core_in_reset) begin
        closed_checks();
      end else if (core_judge) begin
        if (flow_credit === 1'b1)
          on_credit();
        if (flow_pub_valid === 1'b1)
          on_publish(int'(flow_pub_tag));
        if (flow_slot_free === 1'b1)
          on_slot_free(int'(flow_slot_qp));
        drain_monitor();
        ack_monitor();
        rsp_monitor();
        desc_monitor();
        port_checks();
        auto_step();
      end
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles));
        dump_state();
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
      if (errors > 200) begin
        $display("BENCH FAIL");
        $error("%0d errors", errors);
        $finish;
      end
    end
  endtask

  task automatic core_fall_engine();
    forever begin
      @(negedge clk_core);
      if (core_in_reset) begin
        drive_in_reset();
      end else if (core_judge) begin
        drive_desc();
        drive_rsp();
        drive_ready();
        drive_ack();
      end
    end
  endtask

  task automatic fab_engine();
    forever begin
      @(posedge clk_fab);
      fab_cycle++;
    end
  endtask

  // ------------------------------------------------------------------
  // Test helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_fab(input int n);
    repeat (n) @(posedge clk_fab);
  endtask

  task automatic wait_state(input int r, input int state, input int limit);
    int waited;
    waited = 0;
    while (!(rd_state[r] >= state && rd_state[r] <= ST_RETIRED)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("read %0d (QP %0d, tag 0x%03h, %0d bytes) stuck in state %0d, waiting for %0d",
                       r, rd_qp[r], rd_tag[r], rd_len[r], rd_state[r], state));
        return;
      end
    end
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (pkt_q.size() > 0 || rsp_cur_valid) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("packets never left the response port");
        return;
      end
    end
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (!core_open) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("core ports did not open after reset");
        return;
      end
    end
  endtask

  task automatic wait_credits(input int n, input int limit);
    int waited;
    waited = 0;
    while (credits < n) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d credits of %0d arrived", credits, n));
        return;
      end
    end
  endtask

  function automatic void send_all(input int r);
    for (int p = 0; p < rd_pkts[r]; p++)
      send(r, p);
  endfunction

  function automatic void send_reversed(input int r);
    for (int p = rd_pkts[r] - 1; p >= 0; p--)
      send(r, p);
  endfunction

  function automatic void send_shuffled(input int r);
    int order [MAX_PKTS];
    for (int p = 0; p < rd_pkts[r]; p++)
      order[p] = p;
    for (int p = rd_pkts[r] - 1; p > 0; p--) begin
      int j;
      int keep;
      j = rnd_range(0, p);
      keep = order[p];
      order[p] = order[j];
      order[j] = keep;
    end
    for (int p = 0; p < rd_pkts[r]; p++)
      send(r, order[p]);
  endfunction

  task automatic read_now(input int qp, input int length, input int pmtu, output int r);
    r = new_read(qp, length, pmtu);
    submit(r);
  endtask

  task automatic publish_read(input int qp, input int length, input int pmtu, output int r);
    read_now(qp, length, pmtu, r);
    wait_state(r, ST_LIVE, 2000);
  endtask

  function automatic void release_hold(input int r);
    rd_hold[r] = 1'b0;
    if (rd_state[r] == ST_DRAINED && !rd_acking[r]) begin
      rd_ack_due[r] = cycle;
      ack_q.push_back(r);
    end
  endfunction

  function automatic void release_all_holds();
    for (int r = 0; r < num_reads; r++) begin
      if (rd_hold[r])
        release_hold(r);
    end
  endfunction

  function automatic void dump_state();
    $display("bench state: cycle %0d, credits %0d, descriptors queued %0d, packets queued %0d, live %0d, undrained %0d",
             cycle, credits, desc_q.size(), pkt_q.size(), live_q.size(), pub_q.size());
    for (int r = 0; r < num_reads; r++) begin
      if (rd_state[r] >= ST_QUEUED && rd_state[r] <= ST_DRAINED)
        $display("  read %0d: QP %0d tag 0x%03h %0d bytes PMTU %0d state %0d beats %0d/%0d hold %0d pending %0d",
                 r, rd_qp[r], rd_tag[r], rd_len[r], rd_pmtu[r], rd_state[r], rd_next_beat[r], rd_beats[r],
                 rd_hold[r], rd_pending[r]);
    end
  endfunction

  // ------------------------------------------------------------------
  // Register access

  task automatic reg_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    int waits;
    u_ahb.transfer(addr, write, 3'd2, wdata, 2'b10, rdata, status, waits);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    reg_access(addr, 1'b0, 32'h0, data, status);
    if (status != RESP_OKAY)
      fail($sformatf("read of 0x%03h got response %0d", addr, status));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    reg_access(addr, 1'b1, data, unused, status);
    if (status != RESP_OKAY)
      fail($sformatf("write of 0x%03h got response %0d", addr, status));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, want, mask));
  endtask

  // A FLOOR above the free count raises flow_rnr before the write is answered, so the
  // watcher allows it from the start of the write.
  task automatic set_floor(input int value);
    if (value != 0)
      floor_active = 1'b1;
    reg_write(A_FLOOR, 32'(value));
    if (value == 0) begin
      wait_cycles(16);
      floor_active = 1'b0;
    end
  endtask

  // RNR_FORCE may act from the start of its write, and surely acts once the write is answered.
  task automatic write_ctrl(input logic [31:0] value);
    if (value[1])
      force_active = 1'b1;
    else
      force_on = 1'b0;
    reg_write(A_CTRL, value);
    if (value[1])
      force_on = 1'b1;
    else begin
      wait_cycles(16);
      force_active = 1'b0;
    end
  endtask

  // Checks that the logged credits are n pulses in consecutive cycles, and returns the cycle of the first.
  function automatic int logged_burst(input int n, input string what);
    if (credit_log.size() != n) begin
      fail($sformatf("%0d credits %s, expected %0d", credit_log.size(), what, n));
      return (credit_log.size() > 0) ? credit_log[0] : -1;
    end
    for (int i = 1; i < n; i++) begin
      if (credit_log[i] != credit_log[0] + i) begin
        fail($sformatf("credit %0d of %0d %s came %0d cycles after the first, not one per cycle",
                       i + 1, n, what, credit_log[i] - credit_log[0]));
        break;
      end
    end
    return (n > 0) ? credit_log[0] : -1;
  endfunction

  task automatic check_irq_line();
    logic [31:0] status;
    logic [31:0] mask;
    reg_read(A_IRQ_STATUS, status);
    reg_read(A_IRQ_MASK, mask);
    wait_fab(8);
    if (ahb_irq !== |(status[4:0] & mask[4:0]))
      fail($sformatf("ahb_irq %b with IRQ_STATUS 0x%02h and IRQ_MASK 0x%02h", ahb_irq, status[4:0], mask[4:0]));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    string names [EVENTS];
    names = '{"DESC_ADMITTED", "DESC_DROPPED", "PKT_PLACED", "PKT_DUPLICATE", "PKT_OUT_OF_WINDOW",
              "PKT_MALFORMED", "BEATS_LANDED", "BEATS_DRAINED", "READS_FREED", "ACK_ERRORS",
              "CREDITS_HELD", "SLOT_STALLS"};
    $display("expected counters: %0d admitted, %0d dropped, %0d placed, %0d duplicate, %0d out of window, %0d malformed, %0d either of those two, %0d landed, %0d drained, %0d freed, %0d ack errors, %0d held",
             exp_cnt[0], exp_cnt[1], exp_cnt[2], exp_cnt[3], exp_cnt[4], exp_cnt[5], amb_dup_window, exp_cnt[6],
             exp_cnt[7], exp_cnt[8], exp_cnt[9], exp_cnt[10]);
    for (int k = 0; k < EVENTS; k++) begin
      int got;
      reg_read(A_COUNTER + 12'(4 * k), value);
      got = int'(value);
      if (k == EV_PKT_DUPLICATE || k == EV_PKT_OUT_OF_WINDOW) begin
        if (got < exp_cnt[k] || got > exp_cnt[k] + amb_dup_window)
          fail($sformatf("counter %s is %0d, expected %0d to %0d", names[k], got, exp_cnt[k],
                         exp_cnt[k] + amb_dup_window));
      end else if (k == EV_SLOT_STALL) begin
        if (got < stall_min || got > stall_max)
          fail($sformatf("counter SLOT_STALLS is %0d, expected %0d to %0d", got, stall_min, stall_max));
      end else if (got != exp_cnt[k]) begin
        fail($sformatf("counter %s is %0d, expected %0d", names[k], got, exp_cnt[k]));
      end
    end
    begin
      logic [31:0] dup;
      logic [31:0] window;
      reg_read(A_COUNTER + 12'(4 * EV_PKT_DUPLICATE), dup);
      reg_read(A_COUNTER + 12'(4 * EV_PKT_OUT_OF_WINDOW), window);
      if (int'(dup) + int'(window) != exp_cnt[EV_PKT_DUPLICATE] + exp_cnt[EV_PKT_OUT_OF_WINDOW] + amb_dup_window)
        fail($sformatf("duplicates %0d and out-of-window packets %0d do not add up to %0d", dup, window,
                       exp_cnt[EV_PKT_DUPLICATE] + exp_cnt[EV_PKT_OUT_OF_WINDOW] + amb_dup_window));
    end
  endtask

  task automatic check_irq_status();
    logic [31:0] status;
    reg_read(A_IRQ_STATUS, status);
    if ((status[4:0] & irq_must) != irq_must || (status[4:0] & ~(irq_must | irq_may)) != 5'd0)
      fail($sformatf("IRQ_STATUS 0x%02h, expected 0x%02h (0x%02h may also be set)", status[4:0], irq_must, irq_may));
  endtask

  // Waits for every read to finish and every credit to come back, then compares the registers.
  task automatic quiesce_and_check();
    int waited;
    logic [31:0] status;
    auto_on = 1'b0;
    release_all_holds();
    waited = 0;
    forever begin
      bit busy;
      busy = desc_q.size() > 0 || desc_busy || pkt_q.size() > 0 || rsp_cur_valid || live_q.size() > 0;
      for (int r = 0; r < num_reads && !busy; r++) begin
        if (rd_state[r] == ST_SENT)
          busy = 1'b1;
      end
      if (!busy && credits == READS)
        break;
      @(posedge clk_core);
      waited++;
      if (waited > 30000) begin
        fail($sformatf("traffic did not finish: %0d credits of %0d back", credits, READS));
        dump_state();
        break;
      end
    end
    wait_cycles(64);
    if (credits != READS)
      fail($sformatf("%0d credits held by the transport at the end, expected %0d", credits, READS));
    for (int q = 0; q < QPS; q++) begin
      if (qp_pend_free[q] != 0)
        fail($sformatf("QP %0d: %0d retired reads without flow_slot_free", q, qp_pend_free[q]));
    end
    reg_read(A_STATUS, status);
    if (status[8:0] != 9'(SEGS) || status[22:16] != 7'd0 || status[24] != 1'b0)
      fail($sformatf("STATUS 0x%08h at rest, expected 256 free segments, no read ids used, no RNR", status));
    check_counters();
    check_irq_status();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (u_ahb.errors > 0)
      fail($sformatf("%0d AHB protocol errors", u_ahb.errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  `include "rpb_tb_tests.svh"

  // ------------------------------------------------------------------
  // Start

  initial begin
    int unsigned test_index;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    // The stream comes from +seed alone, so a run repeats in every simulator.
    rng_state = (32'(seed) * 32'h9E3779B9) ^ 32'h7F4A7C15;
    void'(rnd());
    test_index = 0;
    for (int i = 0; i < test_name.len(); i++)
      test_index = test_index * 31 + 32'(test_name[i]);
    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
      fab_period_ns = 2.0137 * period_ns;
    fab_phase_ns = fab_period_ns * real'((32'(seed) * 7919 + test_index) % 997) / 997.0;

    for (int t = 0; t < TAGS; t++)
      tag_owner[t] = -1;
    for (int h = 0; h < 64; h++)
      handle_owner[h] = -1;
    for (int q = 0; q < QPS; q++) begin
      qp_out[q] = 0;
      qp_plan[q] = 0;
      qp_pend_free[q] = 0;
      qp_next_psn[q] = rnd_range(0, PSN_MASK);
    end
    for (int k = 0; k < EVENTS; k++)
      exp_cnt[k] = 0;
    for (int i = 0; i < 1024; i++) begin
      landed_history[i] = 0;
      first_history[i] = 1'b0;
    end

    $display("run %s, seed %0d, clk_core %0.3f ns, clk_fab %0.4f ns from %0.3f ns",
             test_name, seed, period_ns, fab_period_ns, fab_phase_ns);
    clocks_on = 1'b1;

    fork
      core_rise_engine();
      core_fall_engine();
      fab_engine();
    join_none

    // power-on reset of both domains at the minimum length
    fork
      begin
        #(fab_phase_ns + core_min_ns());
        core_reset_release();
      end
      begin
        #(fab_phase_ns + fab_min_ns() + 0.31);
        rst_fab_n = 1'b1;
          end
    join
    check_power_up();
    wait_open();
    wait_fab(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "duplicate": test_duplicate();
      "malformed": test_malformed();
      "window": test_window();
      "admission": test_admission();
      "drain": test_drain();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_fab": begin
        test_reset_fab();
        test_ahb_reset();
      end
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // Clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_on);
    #(fab_phase_ns);
    forever begin
      #(fab_period_ns / 2.0);
      clk_fab = ~clk_fab;
    end
  end

endmodule
