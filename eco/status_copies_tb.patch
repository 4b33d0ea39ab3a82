Status copies around resets: bench cases of the fix, applied by make to a copy of tb/ (flow/eco.mk).

+test=status_core asserts rst_n 2,000 to 8,000 cycles into four windows, six times, and reads the top and u_part0
counters and status 40 and 50 to 80 ring cycles into the reset: each must read its reset value. +test=status_ring
holds ring_rst_n for 600 ring cycles after a burst, six times, and reads BURSTS from the 4th ring_clk edge after
release: each read must return 0, up to 16 ring cycles after release, or a count of the 16 ring cycles before it.

--- a/tb/neiva_demod_tb.sv
+++ b/tb/neiva_demod_tb.sv
@@ -2010,6 +2010,174 @@
     test_mode = 1'b0;
   endtask
 
+  // STATUS ACROSS RST_N
+  localparam int STATUS_CORE_ROUNDS = 6;
+  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_000F;  // every partition idle, nothing valid
+
+  task automatic expect_reset_status(string what);
+    expect_register(0, REG_WINDOWS, 32'h0, {what, ": WINDOWS"});
+    expect_register(0, REG_BURSTS, 32'h0, {what, ": BURSTS"});
+    expect_register(0, REG_STATUS, STATUS_IN_RESET, {what, ": STATUS"});
+    expect_register(1, REG_PART_WINDOWS, 32'h0, {what, ": u_part0 WINDOWS"});
+    expect_register(1, REG_PART_STATUS, 32'h0000_0001, {what, ": u_part0 STATUS"});
+    expect_register(1, REG_LAST_PEAK, 32'h0, {what, ": u_part0 LAST_PEAK"});
+  endtask
+
+  task automatic run_status_core();
+    int base;
+    int count;
+    int next;
+    int started;
+    int done;
+    int asserts;
+    int delay;
+    load_case("workload", base, count);
+    power_on();
+    next = 0;
+    for (int round = 0; round < STATUS_CORE_ROUNDS; round++) begin
+      started = count_windows;
+      send_wrapped(base, count, next, 4);
+      next += 4;
+      while (count_windows == started) @(posedge clk);
+
+      delay = rand_range(2000, 8000);
+      wait_cycles(delay);
+      $display("rst_n round %0d: asserted %0d cycles after the first beat, windows %0d bursts %0d before it", round,
+               delay, count_windows, count_bursts);
+
+      // Hold rst_n until both sets of reads are done
+      asserts = core_asserts_done;
+      core_reset_length = 0;
+      core_reset_at = cycle;
+      wait_core_assert(asserts);
+      wait_ring_cycles(WAIT_RING_CYCLES);
+      expect_reset_status($sformatf("rst_n round %0d, %0d ring cycles into the reset", round, WAIT_RING_CYCLES));
+      delay = rand_range(10, 40);
+      wait_ring_cycles(delay);
+      expect_reset_status($sformatf("rst_n round %0d, later in the reset", round));
+
+      done = core_resets_done;
+      core_reset_length = int'(cycle - core_assert_cycle) + 1;
+      wait_core_reset_done(done);
+    end
+    traffic_check(base, count, next, 4, "traffic after rst_n rounds");
+  endtask
+
+  // STATUS ACROSS RING_RST_N
+  localparam int STATUS_RING_ROUNDS = 6;
+  localparam int STATUS_RING_HOLD = 600;
+  localparam int STATUS_RING_READS = 8;
+  localparam int STATUS_REFRESH_RING_CYCLES = 16;
+
+  task automatic run_status_ring();
+    int base;
+    int count;
+    int next;
+    int started;
+    int tries;
+    int done;
+    int asserted_count;
+    int first_edge;
+    int edge_number;
+    int first_refresh;
+    int zero_edge_max;
+    int refresh_edge_min;
+    int bursts_at [longint];
+    logic [31:0] value;
+    reply_t reply;
+    longint released;
+    longint byte_cycle;
+    load_case("workload", base, count);
+    power_on();
+    next = 0;
+    zero_edge_max = 0;
+    refresh_edge_min = 1000;
+    for (int round = 0; round < STATUS_RING_ROUNDS; round++) begin
+      started = count_bursts;
+      send_wrapped(base, count, next, 8);
+      next += 8;
+      while (count_bursts == started) @(posedge clk);
+
+      // Ring copy up to date before the reset
+      tries = 0;
+      do begin
+        ring_read(0, REG_BURSTS, value);
+        tries++;
+      end while (value != 32'(count_bursts) && tries < 3);
+      if (value != 32'(count_bursts)) begin
+        error($sformatf("BURSTS reads %0d before ring_rst_n, count is %0d", value, count_bursts));
+      end
+      wait_ring_cycles(rand_range(0, 5));
+
+      done = ring_resets_done;
+      ring_reset_length = STATUS_RING_HOLD;
+      ring_reset_at = ring_cycle + 1;
+      while (!ring_reset_low) begin
+        @(negedge ring_clk);
+        bursts_at[ring_cycle] = count_bursts;
+      end
+      asserted_count = count_bursts;
+
+      // Frames queued during the reset go out from the 4th edge after release in round 0. Later rounds start up to
+      // five edges later, so that together they time the refresh to one ring cycle.
+      first_edge = 4 + round % 6;
+      ring_first_edge = first_edge;
+      for (int read = 0; read < STATUS_RING_READS; read++) push_frame(1'b0, 0, REG_BURSTS, rand32(), 6);
+      while (ring_resets_done == done) begin
+        @(negedge ring_clk);
+        bursts_at[ring_cycle] = count_bursts;
+      end
+      ring_first_edge = 4;
+      released = ring_release_cycle;
+      $display("ring_rst_n round %0d held %0d ring cycles: bursts %0d at the assertion, %0d at the release", round,
+               STATUS_RING_HOLD, asserted_count, count_bursts);
+      if (count_bursts <= asserted_count) error("bench: no burst left while ring_rst_n was held");
+
+      while (reply_queue.size() < STATUS_RING_READS && ring_cycle < released + 6 * STATUS_RING_READS + 20) begin
+        @(negedge ring_clk);
+        bursts_at[ring_cycle] = count_bursts;
+      end
+      if (reply_queue.size() != STATUS_RING_READS) begin
+        error($sformatf("%0d replies to %0d BURSTS reads after ring_rst_n", reply_queue.size(), STATUS_RING_READS));
+      end
+
+      // Frame k has byte 1 at ring_in on edge first_edge + 1 + 6k after release, where node 0 samples it. A reply
+      // may hold any count of the 16 ring cycles before that edge, or 0 before the first refresh.
+      first_refresh = -1;
+      for (int read = 0; read < STATUS_RING_READS && reply_queue.size() > 0; read++) begin
+        reply = reply_queue.pop_front();
+        edge_number = first_edge + 1 + 6 * read;
+        byte_cycle = released + edge_number;
+        if (reply.data == 0) begin
+          if (edge_number > zero_edge_max) zero_edge_max = edge_number;
+          if (edge_number > STATUS_REFRESH_RING_CYCLES) begin
+            error($sformatf("round %0d: BURSTS read with byte 1 on ring edge %0d after release reads 0, count is %0d",
+                            round, edge_number, bursts_at[byte_cycle]));
+          end
+        end else if (reply.data > 32'(bursts_at[byte_cycle])
+                     || reply.data < 32'(bursts_at[byte_cycle - STATUS_REFRESH_RING_CYCLES - 1])) begin
+          error({$sformatf("round %0d: BURSTS read with byte 1 on ring edge %0d after release reads %0d", round,
+                           edge_number, reply.data),
+                 $sformatf(", count is %0d, was %0d at the assertion", bursts_at[byte_cycle], asserted_count)});
+        end else if (first_refresh < 0) begin
+          first_refresh = edge_number;
+          if (edge_number < refresh_edge_min) refresh_edge_min = edge_number;
+        end
+      end
+      if (first_refresh < 0) begin
+        error($sformatf("round %0d: no BURSTS read after ring_rst_n returned the count", round));
+      end else begin
+        $display("ring_rst_n round %0d: first refreshed BURSTS read has byte 1 on ring_clk edge %0d after release",
+                 round, first_refresh);
+      end
+
+      drain();
+      check_counters($sformatf("traffic across ring_rst_n, round %0d", round));
+    end
+    $display("BURSTS after ring_rst_n release: 0 up to ring_clk edge %0d, refreshed from edge %0d", zero_edge_max,
+             refresh_edge_min);
+  endtask
+
   // CLOCKS
   initial begin : clock_core
     wait (clocks_on);
@@ -2087,6 +2255,8 @@
       "reset_both": run_reset_both();
       "saturate": run_saturate();
       "mixed": run_mixed();
+      "status_core": run_status_core();
+      "status_ring": run_status_ring();
       default: finish_fail($sformatf("unknown test %s", test_name));
     endcase
 
