Tests of RNR_FORCE at CTRL bit 1 and ID 0x52504202 for release 1.3, and the fabric period argument for a faster speed grade, applied by make to a copy of tb/

diff --git a/tb/rpb_tb.sv b/tb/rpb_tb.sv
index b3b04bc..504a8b4 100644
--- a/tb/rpb_tb.sv
+++ b/tb/rpb_tb.sv
@@ -34,7 +34,10 @@ module rpb_tb;
   localparam logic [11:0] A_IRQ_MASK = 12'h014;
   localparam logic [11:0] A_CNT_CLEAR = 12'h018;
   localparam logic [11:0] A_COUNTER = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h52504201;
+  localparam logic [31:0] ID_VALUE = 32'h52504202;
+
+  localparam logic [31:0] CTRL_ADMIT_EN = 32'h1;
+  localparam logic [31:0] CTRL_RNR_FORCE = 32'h2;
 
   localparam int IRQ_DESC_DROPPED = 0;
   localparam int IRQ_DUPLICATE = 1;
@@ -329,6 +332,19 @@ module rpb_tb;
   logic [4:0] irq_must = '0;
   logic [4:0] irq_may = '0;
   bit floor_active = 1'b0;
+  bit force_active = 1'b0;
+  bit force_on = 1'b0;
+
+  // Receiver-not-ready edges and logged credits
+  logic rnr_last = 1'b1;
+  int rnr_rises = 0;
+  int rnr_falls = 0;
+  int rnr_rise_cycle = -1;
+  int rnr_fall_cycle = -1;
+  real rnr_rise_ns = 0.0;
+  real rnr_fall_ns = 0.0;
+  bit credit_logging = 1'b0;
+  int credit_log [$];
 
   // Figures
   int land_count = 0;
@@ -672,6 +688,8 @@ module rpb_tb;
   function automatic void on_credit();
     credits++;
     credit_total++;
+    if (credit_logging)
+      credit_log.push_back(cycle);
     if (credit_total > READS + malformed_descs + good_acks)
       fail($sformatf("credit %0d over-issued: %0d after reset, %0d malformed descriptors, %0d reads retired",
                      credit_total, READS, malformed_descs, good_acks));
@@ -929,8 +947,26 @@ module rpb_tb;
     end else begin
       rsp_low_last = 1'b0;
     end
-    if (!floor_active && flow_rnr === 1'b1)
-      fail("flow_rnr high with FLOOR at 0");
+    if (!floor_active && !force_active && flow_rnr === 1'b1)
+      fail("flow_rnr high with FLOOR at 0 and CTRL.RNR_FORCE clear");
+    if (force_on && flow_rnr !== 1'b1)
+      fail("flow_rnr low with CTRL.RNR_FORCE set");
+    // A credit is decided against the floor state that flow_rnr shows in its cycle.
+    if (flow_credit === 1'b1 && flow_rnr === 1'b1)
+      fail("flow_credit pulse while flow_rnr is high");
+
+    // receiver-not-ready edges
+    if (flow_rnr === 1'b1 && rnr_last !== 1'b1) begin
+      rnr_rises++;
+      rnr_rise_cycle = cycle;
+      rnr_rise_ns = $realtime;
+    end
+    if (flow_rnr === 1'b0 && rnr_last === 1'b1) begin
+      rnr_falls++;
+      rnr_fall_cycle = cycle;
+      rnr_fall_ns = $realtime;
+    end
+    rnr_last = flow_rnr;
   endfunction
 
   function automatic void closed_checks();
@@ -1145,6 +1181,9 @@ module rpb_tb;
     irq_must = '0;
     irq_may = '0;
     floor_active = 1'b0;
+    force_active = 1'b0;
+    force_on = 1'b0;
+    rnr_last = 1'b1;
   endfunction
 
   task automatic core_reset_assert();
@@ -1422,16 +1461,49 @@ module rpb_tb;
       fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, want, mask));
   endtask
 
+  // A FLOOR above the free count raises flow_rnr before the write is answered, so the
+  // watcher allows it from the start of the write.
   task automatic set_floor(input int value);
-    reg_write(A_FLOOR, 32'(value));
     if (value != 0)
       floor_active = 1'b1;
-    else begin
+    reg_write(A_FLOOR, 32'(value));
+    if (value == 0) begin
       wait_cycles(16);
       floor_active = 1'b0;
     end
   endtask
 
+  // RNR_FORCE may act from the start of its write, and surely acts once the write is answered.
+  task automatic write_ctrl(input logic [31:0] value);
+    if (value[1])
+      force_active = 1'b1;
+    else
+      force_on = 1'b0;
+    reg_write(A_CTRL, value);
+    if (value[1])
+      force_on = 1'b1;
+    else begin
+      wait_cycles(16);
+      force_active = 1'b0;
+    end
+  endtask
+
+  // Checks that the logged credits are n pulses in consecutive cycles, and returns the cycle of the first.
+  function automatic int logged_burst(input int n, input string what);
+    if (credit_log.size() != n) begin
+      fail($sformatf("%0d credits %s, expected %0d", credit_log.size(), what, n));
+      return (credit_log.size() > 0) ? credit_log[0] : -1;
+    end
+    for (int i = 1; i < n; i++) begin
+      if (credit_log[i] != credit_log[0] + i) begin
+        fail($sformatf("credit %0d of %0d %s came %0d cycles after the first, not one per cycle",
+                       i + 1, n, what, credit_log[i] - credit_log[0]));
+        break;
+      end
+    end
+    return (n > 0) ? credit_log[0] : -1;
+  endfunction
+
   task automatic check_irq_line();
     logic [31:0] status;
     logic [31:0] mask;
@@ -1552,7 +1624,8 @@ module rpb_tb;
     test_index = 0;
     for (int i = 0; i < test_name.len(); i++)
       test_index = test_index * 31 + 32'(test_name[i]);
-    fab_period_ns = 2.0137 * period_ns;
+    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
+      fab_period_ns = 2.0137 * period_ns;
     fab_phase_ns = fab_period_ns * real'((32'(seed) * 7919 + test_index) % 997) / 997.0;
 
     for (int t = 0; t < TAGS; t++)
diff --git a/tb/rpb_tb_tests.svh b/tb/rpb_tb_tests.svh
index b99ac90..6414e8e 100644
--- a/tb/rpb_tb_tests.svh
+++ b/tb/rpb_tb_tests.svh
@@ -19,6 +19,29 @@
     wait_cycles(32);
   endtask
 
+  // Waits until every read the transport has sent is retired, with no credit needed.
+  task automatic quiesce_reads();
+    int waited;
+    waited = 0;
+    forever begin
+      bit busy;
+      busy = desc_q.size() > 0 || desc_busy || pkt_q.size() > 0 || rsp_cur_valid || live_q.size() > 0;
+      for (int r = 0; r < num_reads && !busy; r++) begin
+        if (rd_state[r] == ST_SENT)
+          busy = 1'b1;
+      end
+      if (!busy)
+        break;
+      @(posedge clk_core);
+      waited++;
+      if (waited > 20000) begin
+        fail("reads did not finish");
+        dump_state();
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_drained(input int r);
     wait_state(r, ST_DRAINED, 20000);
   endtask
@@ -603,6 +626,74 @@
   // ------------------------------------------------------------------
   // Windows, PSN wrap, floor, credits and RNR
 
+  // Writes FLOOR or CTRL, and returns the time from the fabric edge that takes the write
+  // to the edge of flow_rnr that the write causes.
+  task automatic rnr_write(input logic [11:0] addr, input logic [31:0] value, input bit rise, output real latency_ns);
+    real taken_ns;
+    int edges;
+    edges = rise ? rnr_rises : rnr_falls;
+    taken_ns = 0.0;
+    fork
+      begin
+        if (addr == A_CTRL)
+          write_ctrl(value);
+        else
+          set_floor(int'(value));
+      end
+      begin
+        wait_transfer_taken();
+        taken_ns = $realtime;
+      end
+    join
+    wait_cycles(4);
+    latency_ns = 0.0;
+    if ((rise ? rnr_rises : rnr_falls) != edges + 1) begin
+      fail($sformatf("flow_rnr made %0d %s edges on a write of 0x%03h, expected one",
+                     (rise ? rnr_rises : rnr_falls) - edges, rise ? "rising" : "falling", addr));
+      return;
+    end
+    latency_ns = (rise ? rnr_rise_ns : rnr_fall_ns) - taken_ns;
+  endtask
+
+  function automatic real spread(input real values [$]);
+    real low;
+    real high;
+    low = values[0];
+    high = values[0];
+    foreach (values[i]) begin
+      if (values[i] < low)
+        low = values[i];
+      if (values[i] > high)
+        high = values[i];
+    end
+    return high - low;
+  endfunction
+
+  function automatic string list_ns(input real values [$]);
+    string text;
+    text = "";
+    foreach (values[i])
+      text = {text, $sformatf(" %0.2f", values[i])};
+    return text;
+  endfunction
+
+  // Reads of one segment each, from QP 181 up, that retire one after another
+  task automatic retire_reads(input int count);
+    int group [$];
+    for (int i = 0; i < count; i++) begin
+      int r;
+      read_now(181 + i, 512, 0, r);
+      group.push_back(r);
+    end
+    foreach (group[i]) begin
+      wait_state(group[i], ST_LIVE, 2000);
+      send_all(group[i]);
+    end
+    foreach (group[i])
+      wait_retired(group[i]);
+    wait_cycles(80);
+  endtask
+
   task automatic test_window();
     int a;
     int b;
@@ -765,6 +856,161 @@
     if (flow_rnr !== 1'b0)
       fail("flow_rnr high with 256 free segments and FLOOR at 250");
     set_floor(0);
+    settle();
+
+    // FLOOR and CTRL.RNR_FORCE in turn, with one read held so that a FLOOR of 256 is above the
+    // free count. Both writes must move flow_rnr and release the held credits with one timing.
+    begin
+      real rise_ns [2][$];
+      real fall_ns [2][$];
+      real all_rise [$];
+      real all_fall [$];
+      int offsets [$];
+      string names [2] = '{"FLOOR", "RNR_FORCE"};
+      publish_read(180, 64, 0, anchor);
+      rd_hold[anchor] = 1'b1;
+      send_all(anchor);
+      wait_drained(anchor);
+      for (int k = 0; k < 12; k++) begin
+        int by_force;
+        int held;
+        real latency;
+        by_force = k % 2;
+        held = 1 + k % 3;
+        wait_cycles(20 + k);
+        if (by_force == 1)
+          rnr_write(A_CTRL, CTRL_ADMIT_EN | CTRL_RNR_FORCE, 1'b1, latency);
+        else
+          rnr_write(A_FLOOR, 32'd256, 1'b1, latency);
+        rise_ns[by_force].push_back(latency);
+        all_rise.push_back(latency);
+        reg_read(A_STATUS, status);
+        if (status[8:0] != 9'd255 || status[24] != 1'b1)
+          fail($sformatf("STATUS 0x%08h with %s set, expected 255 free segments and RNR", status, names[by_force]));
+
+        credits_then = credit_total;
+        retire_reads(held);
+        if (credit_total != credits_then)
+          fail($sformatf("%0d credits sent while %s held them", credit_total - credits_then, names[by_force]));
+        exp_cnt[EV_CREDIT_HELD] += held;
+        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");
+
+        credit_log.delete();
+        credit_logging = 1'b1;
+        wait_cycles(20);
+        if (by_force == 1)
+          rnr_write(A_CTRL, CTRL_ADMIT_EN, 1'b0, latency);
+        else
+          rnr_write(A_FLOOR, 32'd0, 1'b0, latency);
+        fall_ns[by_force].push_back(latency);
+        all_fall.push_back(latency);
+        wait_cycles(20);
+        credit_logging = 1'b0;
+        offsets.push_back(logged_burst(held, $sformatf("after %s was cleared", names[by_force])) - rnr_fall_cycle);
+      end
+
+      // Both writes cross to the core the same way, so every latency lies within one core cycle.
+      $display("flow_rnr rose after the write (ns): FLOOR%s, RNR_FORCE%s", list_ns(rise_ns[0]), list_ns(rise_ns[1]));
+      $display("flow_rnr fell after the write (ns): FLOOR%s, RNR_FORCE%s", list_ns(fall_ns[0]), list_ns(fall_ns[1]));
+      $display("first released credit %0d cycles after flow_rnr fell", offsets[0]);
+      if (spread(all_rise) > period_ns + 0.05)
+        fail($sformatf("flow_rnr rose%s ns after FLOOR writes and%s ns after RNR_FORCE writes",
+                       list_ns(rise_ns[0]), list_ns(rise_ns[1])));
+      if (spread(all_fall) > period_ns + 0.05)
+        fail($sformatf("flow_rnr fell%s ns after FLOOR writes and%s ns after RNR_FORCE writes",
+                       list_ns(fall_ns[0]), list_ns(fall_ns[1])));
+      foreach (offsets[i]) begin
+        if (offsets[i] != offsets[0])
+          fail($sformatf("first released credit %0d cycles after flow_rnr fell on the %s write of step %0d, and %0d on step 0",
+                         offsets[i], names[i % 2], i, offsets[0]));
+      end
+      release_hold(anchor);
+      wait_retired(anchor);
+      wait_cycles(80);
+
+      // RNR_FORCE written while the free count is already below FLOOR. Clearing it releases
+      // nothing, and a credit held under both counts once.
+      begin
+        int falls;
+        int first;
+        publish_read(180, 64, 0, anchor);
+        rd_hold[anchor] = 1'b1;
+        send_all(anchor);
+        wait_drained(anchor);
+        set_floor(256);
+        wait_cycles(20);
+        if (flow_rnr !== 1'b1)
+          fail("flow_rnr low with 255 free segments and FLOOR at 256");
+        falls = rnr_falls;
+        credits_then = credit_total;
+        write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
+        expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL with RNR_FORCE set below FLOOR");
+        retire_reads(2);
+        write_ctrl(CTRL_ADMIT_EN);
+        wait_cycles(80);
+        if (credit_total != credits_then)
+          fail($sformatf("%0d credits sent after RNR_FORCE was cleared below FLOOR", credit_total - credits_then));
+        reg_read(A_STATUS, status);
+        if (status[8:0] != 9'd255 || status[24] != 1'b1)
+          fail($sformatf("STATUS 0x%08h after RNR_FORCE was cleared below FLOOR, expected 255 free segments and RNR", status));
+        exp_cnt[EV_CREDIT_HELD] += 2;
+        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");
+
+        // set again, then the free count reaches FLOOR and FLOOR drops while RNR_FORCE holds
+        write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
+        release_hold(anchor);
+        wait_retired(anchor);
+        wait_cycles(80);
+        reg_read(A_STATUS, status);
+        if (status[8:0] != 9'd256 || status[24] != 1'b1)
+          fail($sformatf("STATUS 0x%08h with RNR_FORCE set and FLOOR reached, expected 256 free segments and RNR", status));
+        set_floor(0);
+        wait_cycles(80);
+        if (credit_total != credits_then)
+          fail($sformatf("%0d credits sent with RNR_FORCE set", credit_total - credits_then));
+        if (rnr_falls != falls)
+          fail("flow_rnr fell while FLOOR or RNR_FORCE held it high");
+        exp_cnt[EV_CREDIT_HELD] += 1;
+        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");
+        credit_log.delete();
+        credit_logging = 1'b1;
+        write_ctrl(CTRL_ADMIT_EN);
+        wait_cycles(20);
+        credit_logging = 1'b0;
+        first = logged_burst(3, "after RNR_FORCE was cleared with FLOOR at 0");
+        if (first != rnr_fall_cycle + offsets[0])
+          fail($sformatf("first released credit %0d cycles after flow_rnr fell, expected %0d", first - rnr_fall_cycle, offsets[0]));
+
+        // Cleared below FLOOR, the held credit waits for the free count to reach FLOOR.
+        publish_read(180, 64, 0, anchor);
+        rd_hold[anchor] = 1'b1;
+        send_all(anchor);
+        wait_drained(anchor);
+        set_floor(256);
+        write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
+        credits_then = credit_total;
+        retire_reads(1);
+        write_ctrl(CTRL_ADMIT_EN);
+        wait_cycles(80);
+        if (credit_total != credits_then || flow_rnr !== 1'b1)
+          fail($sformatf("%0d credits sent and flow_rnr %b after RNR_FORCE was cleared below FLOOR",
+                         credit_total - credits_then, flow_rnr));
+        exp_cnt[EV_CREDIT_HELD] += 1;
+        falls = rnr_falls;
+        credit_log.delete();
+        credit_logging = 1'b1;
+        release_hold(anchor);
+        wait_retired(anchor);
+        wait_cycles(80);
+        credit_logging = 1'b0;
+        if (rnr_falls != falls + 1)
+          fail($sformatf("flow_rnr made %0d falling edges as the free count reached FLOOR", rnr_falls - falls));
+        if (credit_log.size() != 2 || credit_log[0] != rnr_fall_cycle + offsets[0])
+          fail($sformatf("%0d credits as the free count reached FLOOR, the first %0d cycles after flow_rnr fell; expected 2, the first after %0d",
+                         credit_log.size(), (credit_log.size() > 0) ? credit_log[0] - rnr_fall_cycle : -1, offsets[0]));
+        set_floor(0);
+      end
+    end
 
     // Credits count read ids: with every id taken no credit comes until a read retires.
     group.delete();
@@ -912,6 +1158,62 @@
     end
     settle();
 
+    // CTRL.RNR_FORCE with ADMIT_EN at 0 holds the queue as before, and with ADMIT_EN at 1 the
+    // taken descriptors are granted, placed, drained and acknowledged while their credits are held.
+    begin
+      int credits_then;
+      int acks_then;
+      credits_then = credit_total;
+      acks_then = good_acks;
+      write_ctrl(CTRL_RNR_FORCE);
+      expect_reg(A_CTRL, 32'h2, 32'h3, "CTRL with ADMIT_EN at 0 and RNR_FORCE at 1");
+      group.delete();
+      for (int i = 0; i < 3; i++) begin
+        int r;
+        read_now(171 + i, 1024 * (i + 1), i, r);
+        group.push_back(r);
+      end
+      wait_cycles(100);
+      if (rd_state[group[0]] != ST_SENT || rd_state[group[1]] != ST_SENT || rd_state[group[2]] != ST_QUEUED)
+        fail($sformatf("with admission off and RNR_FORCE set, descriptor states %0d %0d %0d, expected two taken and one waiting",
+                       rd_state[group[0]], rd_state[group[1]], rd_state[group[2]]));
+      write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
+      expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL with ADMIT_EN and RNR_FORCE at 1");
+      foreach (group[i]) begin
+        wait_state(group[i], ST_LIVE, 500);
+        send_shuffled(group[i]);
+      end
+      foreach (group[i])
+        wait_retired(group[i]);
+
+      // the transport spends its credits on more reads while the new ones are held
+      set_stream_traffic(172, 179, 64, 2048);
+      auto_on = 1'b1;
+      wait_cycles(1500);
+      auto_on = 1'b0;
+      quiesce_reads();
+      wait_cycles(80);
+      if (credit_total != credits_then)
+        fail($sformatf("%0d credits sent with RNR_FORCE set", credit_total - credits_then));
+      $display("%0d reads retired under RNR_FORCE", good_acks - acks_then);
+      exp_cnt[EV_CREDIT_HELD] += good_acks - acks_then;
+      expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(exp_cnt[EV_CREDIT_HELD]), 32'hFFFFFFFF, "CREDITS_HELD");
+      expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL with ADMIT_EN and RNR_FORCE at 1");
+
+      // clearing RNR_FORCE alone leaves admission on
+      credit_log.delete();
+      credit_logging = 1'b1;
+      write_ctrl(CTRL_ADMIT_EN);
+      expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after RNR_FORCE was cleared");
+      wait_cycles(20);
+      credit_logging = 1'b0;
+      void'(logged_burst(good_acks - acks_then, "after RNR_FORCE was cleared"));
+      read_now(171, 512, 0, fourth);
+      wait_state(fourth, ST_LIVE, 500);
+      send_all(fourth);
+    end
+    settle();
+
     // Striping spreads the chains evenly over the banks, so reads of 7 and 4 segments
     // fill all 256 segments, and a read after them waits for a free.
     group.delete();
@@ -1078,7 +1380,7 @@
     u_ahb.transfer(A_ID, 1'b0, 3'd2, 32'h0, 2'b10, data, status, waits);
     if (status != RESP_OKAY || data != ID_VALUE || waits != 0)
       fail($sformatf("ID read 0x%08h, response %0d, %0d wait states", data, status, waits));
-    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL");
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL");
     expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR");
     expect_reg(A_STATUS, 32'h100, 32'h017F01FF, "STATUS");
     expect_reg(A_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS");
@@ -1091,9 +1393,21 @@
 
     // read-write registers
     reg_write(A_CTRL, 32'h0);
-    expect_reg(A_CTRL, 32'h0, 32'h1, "CTRL");
+    expect_reg(A_CTRL, 32'h0, 32'h3, "CTRL");
     reg_write(A_CTRL, 32'h1);
-    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL");
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL");
+    write_ctrl(CTRL_RNR_FORCE);
+    expect_reg(A_CTRL, 32'h2, 32'h3, "CTRL");
+    expect_reg(A_STATUS, 32'h01000100, 32'h017F01FF, "STATUS with RNR_FORCE set");
+    write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
+    expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL");
+    write_ctrl(32'h0);
+    expect_reg(A_CTRL, 32'h0, 32'h3, "CTRL");
+    expect_reg(A_STATUS, 32'h100, 32'h017F01FF, "STATUS with RNR_FORCE clear");
+    write_ctrl(32'hFFFFFFFF);
+    expect_reg(A_CTRL, 32'h3, 32'h3, "CTRL after writing all ones");
+    write_ctrl(32'hFFFFFFFD);
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL");
     floor_active = 1'b1;
     reg_write(A_FLOOR, 32'h0AA);
     expect_reg(A_FLOOR, 32'h0AA, 32'h1FF, "FLOOR");
@@ -1137,13 +1451,17 @@
     end
     access_expect(12'h005, 1'b1, 32'h0, RESP_ERROR, "unaligned write");
     access_expect(12'h00A, 1'b1, 32'h1FF, RESP_ERROR, "unaligned write");
-    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after refused writes");
+    access_expect(12'h006, 1'b1, 32'h2, RESP_ERROR, "unaligned write");
+    u_ahb.transfer(A_CTRL, 1'b1, 3'd1, 32'h2, 2'b10, data, status, waits);
+    if (status != RESP_ERROR)
+      fail($sformatf("halfword write of CTRL got response %0d", status));
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after refused writes");
     expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after refused writes");
 
     // idle and busy transfers are not taken
     u_ahb.transfer(A_CTRL, 1'b1, 3'd2, 32'h0, 2'b00, data, status, waits);
     u_ahb.transfer(A_CTRL, 1'b1, 3'd2, 32'h0, 2'b01, data, status, waits);
-    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after idle and busy transfers");
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after idle and busy transfers");
 
     // each interrupt source, its mask and its clear
     submit(new_bad_read(5, 0, 0));
@@ -1246,6 +1564,7 @@
     check_counters();
 
     // core registers while the core is in reset, and ID from the fabric side
+    write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
     core_reset_assert();
     wait_fab(6);
     access_expect(A_CTRL, 1'b0, 32'h0, RESP_ERROR, "CTRL read in core reset");
@@ -1261,7 +1580,7 @@
     wait_core_registers();
     wait_credits(READS, 300);
     expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after core reset");
-    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after core reset");
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after core reset");
     for (int k = 0; k < EVENTS; k++)
       expect_reg(A_COUNTER + 12'(4 * k), 32'h0, 32'hFFFFFFFF, $sformatf("counter %0d after core reset", k));
 
@@ -1324,7 +1643,7 @@
     fork
       begin
         reg_access(A_CTRL, 1'b0, 32'h0, data, status);
-        if (status == RESP_OKAY && data[0] !== 1'b1)
+        if (status == RESP_OKAY && data[1:0] !== 2'b01)
           fail($sformatf("CTRL 0x%08h in the first access after core reset", data));
         else if (status != RESP_OKAY && status != RESP_ERROR)
           fail($sformatf("first CTRL access after core reset got response %0d", status));
@@ -1359,6 +1678,104 @@
       quiesce_and_check();
     end
 
+    // CTRL.RNR_FORCE set in mid-traffic and through a core reset. Afterwards the bit reads 0,
+    // flow_rnr is low and the READS credits come one per cycle.
+    auto_on = 1'b1;
+    wait_cycles(rnd_range(300, 500));
+    write_ctrl(CTRL_ADMIT_EN | CTRL_RNR_FORCE);
+    wait_cycles(rnd_range(200, 400));
+    remember_stale();
+    credit_log.delete();
+    credit_logging = 1'b1;
+    #(real'(rnd_range(1, 97)) * period_ns / 100.0);
+    core_reset_pulse(0.0);
+    after_core_reset();
+    wait_core_registers();
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after a core reset with RNR_FORCE set");
+    begin
+      int waited;
+      waited = 0;
+      while (credit_log.size() < READS && waited < 300) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      credit_logging = 1'b0;
+      while (credit_log.size() > READS)
+        void'(credit_log.pop_back());
+      void'(logged_burst(READS, "after a core reset with RNR_FORCE set"));
+    end
+    wait_cycles(150);
+    send_stale();
+    wait_cycles(200);
+    quiesce_and_check();
+
+    // RNR_FORCE set while those credits go out, then cleared and set again while the held ones
+    // go out. The write is repeated until the core registers answer it after the reset.
+    auto_on = 1'b0;
+    begin
+      int held;
+      int released;
+      credit_log.delete();
+      credit_logging = 1'b1;
+      core_reset_pulse(0.0);
+      wait_open();
+      force_active = 1'b1;
+      forever begin
+        reg_access(A_CTRL, 1'b1, CTRL_ADMIT_EN | CTRL_RNR_FORCE, data, status);
+        if (status == RESP_OKAY)
+          break;
+        if (status != RESP_ERROR) begin
+          fail($sformatf("CTRL write after a core reset got response %0d", status));
+          break;
+        end
+      end
+      force_on = 1'b1;
+      wait_cycles(80);
+      held = READS - credit_log.size();
+      $display("RNR_FORCE held %0d of the %0d credits after a core reset", held, READS);
+      if (held <= 0)
+        fail("RNR_FORCE was written after every credit had gone out");
+      void'(logged_burst(READS - held, "after a core reset before RNR_FORCE was set"));
+      exp_cnt[EV_CREDIT_HELD] = held;
+      expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(held), 32'hFFFFFFFF, "CREDITS_HELD");
+
+      // The clear and the set below reach the core about 20 cycles apart, so we spend the
+      // remaining credits on reads whose credits are held too, to keep some held across the set.
+      begin
+        int extra;
+        extra = (credits < 20) ? credits : 20;
+        credit_log.delete();
+        retire_reads(extra);
+        if (credit_log.size() != 0)
+          fail($sformatf("%0d credits sent with RNR_FORCE set after a core reset", credit_log.size()));
+        held += extra;
+        exp_cnt[EV_CREDIT_HELD] = held;
+        expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(held), 32'hFFFFFFFF, "CREDITS_HELD after reads retired");
+      end
+
+      credit_log.delete();
+      force_on = 1'b0;
+      reg_write(A_CTRL, CTRL_ADMIT_EN);
+      reg_write(A_CTRL, CTRL_ADMIT_EN | CTRL_RNR_FORCE);
+      force_on = 1'b1;
+      wait_cycles(80);
+      released = credit_log.size();
+      $display("%0d held credits went out between the clear and the next set", released);
+      if (released == 0 || released >= held)
+        fail($sformatf("%0d of %0d held credits went out between a clear and a set of RNR_FORCE", released, held));
+      void'(logged_burst(released, "between a clear and a set of RNR_FORCE"));
+      expect_reg(A_COUNTER + 12'(4 * EV_CREDIT_HELD), 32'(held), 32'hFFFFFFFF, "CREDITS_HELD after credits were held again");
+
+      credit_log.delete();
+      write_ctrl(CTRL_ADMIT_EN);
+      wait_cycles(20);
+      credit_logging = 1'b0;
+      void'(logged_burst(held - released, "after RNR_FORCE was cleared again"));
+      if (credits != READS)
+        fail($sformatf("%0d credits after RNR_FORCE was cleared, expected %0d", credits, READS));
+      quiesce_and_check();
+    end
+
     // a core reset in each cycle of a register write crossing to the core
     for (int k = 0; k < 44; k++) begin
       fork
@@ -1383,6 +1800,26 @@
       wait_credits(READS, 300);
     end
 
+    // a core reset in each cycle of a CTRL write that sets RNR_FORCE and clears ADMIT_EN
+    for (int k = 0; k < 22; k++) begin
+      force_active = 1'b1;
+      fork
+        begin
+          reg_access(A_CTRL, 1'b1, CTRL_RNR_FORCE, data, status);
+          if (status != RESP_OKAY && status != RESP_ERROR)
+            fail($sformatf("CTRL write with a core reset at step %0d got response %0d", k, status));
+        end
+        begin
+          wait_transfer_taken();
+          #(real'(k) * 1.1 * period_ns + 0.05);
+          core_reset_pulse(0.0);
+        end
+      join
+      wait_core_registers();
+      expect_reg(A_CTRL, 32'h1, 32'h3, $sformatf("CTRL after a core reset at step %0d of its write", k));
+      wait_credits(READS, 300);
+    end
+
     // A core reset while acknowledged reads wait for their free and a drained read waits for
     // its acknowledge. Afterwards every segment is free, and with every read id live again but
     // nothing drained, no handle can be acknowledged.
@@ -1485,7 +1922,7 @@
         reg_write(A_IRQ_MASK, 32'h1F);
         mask_before = 32'h1F;
       end
-      expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after a fabric reset");
+      expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after a fabric reset");
       wait_cycles(rnd_range(20, 120));
     end
     reg_write(A_IRQ_MASK, 32'h0);
@@ -1550,7 +1987,7 @@
     // In test mode the reset pins act on the logic directly, and the block otherwise runs as usual.
     scan_mode = 1'b1;
     wait_fab(4);
-    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL with scan_mode at 1");
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL with scan_mode at 1");
     reg_write(A_FLOOR, 32'h21);
     expect_reg(A_FLOOR, 32'h21, 32'h1FF, "FLOOR with scan_mode at 1");
     #(0.4 * period_ns);
@@ -1559,7 +1996,7 @@
     wait_credits(READS, 300);
     expect_reg(A_FLOOR, 32'h0, 32'h1FF, "FLOOR after a core reset with scan_mode at 1");
     fab_reset_pulse(0.0);
-    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL after a fabric reset with scan_mode at 1");
+    expect_reg(A_CTRL, 32'h1, 32'h3, "CTRL after a fabric reset with scan_mode at 1");
     auto_on = 1'b1;
     wait_cycles(300);
     quiesce_and_check();
