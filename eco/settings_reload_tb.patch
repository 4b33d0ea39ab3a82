Bench cases for the settings reload fix of release 1.2, applied by make to a copy of tb/ after the RTL patch
(flow/eco.mk).

Both benches now expect a write taken before the release of rst_n, and after the last release of ring_rst_n, in the
copy that settings_valid rises with, so the first window after the release uses it. The partition bench writes in
each phase of the reload, runs back-to-back broadcast writes through it, pulses ring_rst_n inside a held rst_n, and
meets the reload with a second 4-cycle rst_n in each of its ring cycles, with and without a write in that pulse. It
holds settings_valid to the 16 ring cycles of Interface, Reload time, and prints the longest rise it saw. The top bench
writes PART_ENABLE and a broadcast BURST_BITS during rst_n, and sends a write frame on the 3rd and the 4th ring_clk
edge after a ring_rst_n release while rst_n is held.

--- a/tb/demod_part_tb.sv
+++ b/tb/demod_part_tb.sv
@@ -19,7 +19,7 @@
   localparam int IDLE_FALL_CYCLES = 3;           // the input register, then two cycles
   localparam int IDLE_RISE_CYCLES = 8;
   localparam int VALID_FALL_CYCLES = 4;
-  localparam int VALID_RISE_RING_CYCLES = 32;
+  localparam int VALID_RISE_RING_CYCLES = 16;
   localparam int SETTLE_RING_CYCLES = 24;
   localparam int STATUS_AGE_RING_CYCLES = 16;
   localparam int RING_RESET_EITHER_CYCLES = 8;
@@ -254,6 +254,14 @@
     end
   endfunction
 
+  // A write taken before the release of rst_n is carried by the reload, so it has settled for every window that
+  // starts after the release. The node takes a write on the rising edge that samples byte 5.
+  realtime reload_from = 1.0e15;
+
+  function automatic bit carried_by_reload(change_t entry, realtime start);
+    return start >= reload_from && entry.old_before + ring_period_ns / 2.0 < reload_from;
+  endfunction
+
   function automatic void allowed_values(bit threshold, realtime start, ref logic [28:0] values [$]);
     change_t list [$];
     int first;
@@ -263,7 +271,7 @@
     first = 0;
     last = 0;
     foreach (list[i]) begin
-      if (list[i].new_from <= start) first = i;
+      if (list[i].new_from <= start || carried_by_reload(list[i], start)) first = i;
       if (list[i].old_before <= start) last = i;
     end
     for (int i = first; i <= last; i++) values.push_back(list[i].value);
@@ -503,7 +511,6 @@
 
   bit idle_reset_reported = 1'b0;
   bit chain_open = 1'b0;
-  realtime core_assert_time = 0;
 
   // Own-dest beats offered while the chain is still in reset
   longint stray_from = -1;
@@ -514,6 +521,8 @@
   logic previous_valid = 1'b0;
   realtime valid_deadline = 0;
   bit valid_deadline_on = 1'b0;
+  realtime release_time = 0;
+  real valid_rise_max = 0.0;
   int chain_errors = 0;
   longint idle_free_from = 0;
   longint ready_low_cycles = 0;
@@ -675,8 +684,12 @@
         if (settings_valid && !previous_valid) error("settings_valid rose during ring_rst_n");
       end else begin
         if (!settings_valid && previous_valid) error("settings_valid fell without a reset");
+        if (settings_valid && !previous_valid && ($realtime - release_time) / ring_period_ns > valid_rise_max) begin
+          valid_rise_max = ($realtime - release_time) / ring_period_ns;
+        end
         if (!settings_valid && valid_deadline_on && $realtime > valid_deadline) begin
-          error("settings_valid not risen 32 ring cycles after the last reset release");
+          error($sformatf("settings_valid not risen %0d ring cycles after the last reset release",
+                          VALID_RISE_RING_CYCLES));
           valid_deadline_on = 1'b0;
         end
       end
@@ -693,7 +706,6 @@
       idle_reset_reported = 1'b0;
       chain_open = 1'b0;
       core_assert_cycle = cycle;
-      core_assert_time = $realtime;
       core_reset_at = -1;
       results.delete();
       result_active = 1'b0;
@@ -707,18 +719,8 @@
       core_reset_length = 0;
       core_release_cycle = cycle;
       core_resets_done++;
-
-      // A write taken during rst_n can follow the reload in a transfer of its own
-      foreach (bits_changes[i]) begin
-        if (bits_changes[i].old_before >= core_assert_time) begin
-          bits_changes[i].new_from = $realtime + SETTLE_RING_CYCLES * ring_period_ns;
-        end
-      end
-      foreach (threshold_changes[i]) begin
-        if (threshold_changes[i].old_before >= core_assert_time) begin
-          threshold_changes[i].new_from = $realtime + SETTLE_RING_CYCLES * ring_period_ns;
-        end
-      end
+      reload_from = $realtime;
+      release_time = $realtime;
       valid_deadline = $realtime + VALID_RISE_RING_CYCLES * ring_period_ns;
       valid_deadline_on = ring_rst_n;
     end
@@ -989,6 +991,7 @@
       ring_release_ring_cycle = ring_cycle;
       ring_resets_done++;
       zero_until[zero_until.size() - 1] = $realtime + 8 * ring_period_ns;
+      release_time = $realtime;
       valid_deadline = $realtime + VALID_RISE_RING_CYCLES * ring_period_ns;
       valid_deadline_on = rst_n;
     end
@@ -1515,11 +1518,21 @@
     check_status_now("end of the settings run");
   endtask
 
+  // RESET SWEEPS
+  localparam int PAIR_STEPS = 14;
+  localparam int SWEEP_STEPS = 26;
+  localparam int SWEEP_HOLD_CYCLES = 40;
+  localparam int STREAM_HOLD_CYCLES = 100;
+  localparam int STREAM_FRAMES = 16;
+  localparam int STREAM_PHASES = 6;              // a frame every 6 ring cycles
+  int pulse_edges [0:5] = '{4, 0, 3, 5, 8, 4};   // 0 sends no frame
+
   // CORE RESET
   task automatic run_reset_core();
     int base;
     int count;
     int next;
+    int done;
     longint start;
     logic [31:0] value;
     load_case("mixed", base, count);
@@ -1549,28 +1562,73 @@
       drain();
     end
 
-    // rst_n in each cycle of a settings transfer, and so of the status transfer beside it
+    // rst_n in each cycle of a settings transfer, and so of the status transfer beside it. The first window starts
+    // in the first cycle of settings_valid.
     foreign_percent = 20;
     gap_percent = 0;
     ready_percent = 100;
     for (int offset = 0; offset < 56; offset++) begin
       write_last_byte(32'((offset % 2) ? 60 : 112));
-      core_reset(RESET_CYCLES_MIN, cycle + offset - 4);
+      if (trace) $display("[%0t] rst_n %0d cycles after a write", $time, offset - 4);
+      done = core_resets_done;
+      core_reset_length = RESET_CYCLES_MIN;
+      core_reset_at = cycle + offset - 4;
+      while (rst_n) @(negedge clk);
+      send(window_send(find_window(base, count, 1'b1, offset)));
+      while (core_resets_done == done) @(negedge clk);
       wait_settings_valid();
       ring_read(own_node_id(), REG_WINDOWS, value);
       ring_read(own_node_id(), REG_STATUS, value);
-      settle();
-      send(window_send(find_window(base, count, 1'b1, offset)));
       drain();
     end
+
+    // Two 4-cycle rst_n pulses, the second one k ring cycles after the first, so it meets the reload that the first
+    // one starts in each of its ring cycles. A frame is taken in the second pulse, a write or a read.
+    for (int k = 2; k < 2 + PAIR_STEPS; k++) begin
+      for (int write = 1; write >= 0; write--) begin
+        pulse_pair(k, k % RESET_CYCLES_MIN, write, 32'(16 * k + 8 * write), find_window(base, count, 1'b1, next));
+        next++;
+      end
+    end
     check_status_now("end of the core reset run");
   endtask
 
+  // Bytes queued at a rising edge leave from the next falling edge, one a ring cycle
+  task automatic pulse_pair(int k, int lead, bit write, logic [31:0] bits, int window);
+    realtime take;
+    int done;
+    @(posedge ring_clk);
+    take = $realtime + ring_period_ns / 2.0 + real'(k + 5) * ring_period_ns + ring_period_ns / 2.0;
+    push_idle(k);
+    push_frame(write, own_node_id(), REG_BURST_BITS, bits, 6);
+    push_idle(1);
+
+    // First pulse
+    @(negedge clk);
+    done = core_resets_done;
+    core_reset_length = RESET_CYCLES_MIN;
+    core_reset_at = cycle + longint'($floor((take - real'(k) * ring_period_ns - $realtime) / clk_period_ns));
+    while (core_resets_done == done) @(negedge clk);
+
+    // Second pulse, the frame's byte 5 taken in its cycle lead + 1
+    done = core_resets_done;
+    core_reset_length = RESET_CYCLES_MIN;
+    core_reset_at = cycle + longint'($floor((take - $realtime) / clk_period_ns)) - lead;
+    if (core_reset_at <= cycle) core_reset_at = cycle + 1;
+    if (trace) $display("[%0t] rst_n pulses %0d ring cycles apart, frame taken at %0t", $time, k, take);
+    while (rst_n) @(negedge clk);
+    send(window_send(window));
+    while (core_resets_done == done) @(negedge clk);
+    ring_flush();
+    drain();
+  endtask
+
   // RING RESET
   task automatic run_reset_ring();
     int base;
     int count;
     int next;
+    int done;
     longint start;
     logic [31:0] value;
     load_case("mixed", base, count);
@@ -1628,6 +1686,28 @@
       next++;
       drain();
     end
+
+    // Back-to-back broadcast writes from the 4th to the 9th edge after release
+    for (int phase = 0; phase < STREAM_PHASES; phase++) begin
+      done = ring_resets_done;
+      ring_reset_length = RESET_CYCLES_MIN;
+      ring_reset_at = ring_cycle + 2;
+      while (ring_rst_n) @(negedge ring_clk);
+      ring_send_from = 64'h7FFF_FFFF_FFFF_FFFF;
+      for (int i = 0; i < STREAM_FRAMES; i++) push_frame(1'b1, BROADCAST, REG_BURST_BITS, 32'(300 - 4 * i), 6);
+      push_idle(1);
+      wait_cycles(VALID_FALL_CYCLES + 1);
+      if (trace) $display("[%0t] back-to-back writes after ring_rst_n, phase %0d", $time, phase);
+      if (phase == 0) begin
+        send(window_send(find_window(base, count, 1'b1, next)));
+        next++;
+      end
+      while (ring_resets_done == done) @(negedge ring_clk);
+      ring_send_from = ring_release_ring_cycle + FIRST_FRAME_EDGE - 1 + phase;
+      ring_flush();
+      ring_send_from = 0;
+      drain();
+    end
     check_status_now("end of the ring reset run");
   endtask
 
@@ -1723,12 +1803,58 @@
       next++;
       drain();
     end
+
+    // ring_rst_n pulses while rst_n is held, after a write and before a write frame on a chosen edge
+    foreach (pulse_edges[i]) begin
+      ring_pulse_in_core_reset(pulse_edges[i], 32'(100 + 24 * i), find_window(base, count, 1'b1, next));
+      next++;
+    end
     check_status_now("end of the both resets run");
   endtask
 
+  // The frame on the 3rd edge may or may not be taken, so it is read back before rst_n is released
+  task automatic ring_pulse_in_core_reset(int edge_number, logic [31:0] bits, int window);
+    int core_done;
+    int ring_done;
+    logic [31:0] value;
+    core_done = core_resets_done;
+    ring_done = ring_resets_done;
+    core_reset_length = 0;
+    core_reset_at = cycle + 1;
+    while (rst_n) @(negedge clk);
+    if (trace) $display("[%0t] ring_rst_n pulse in rst_n, frame on edge %0d", $time, edge_number);
+    send(window_send(window));
+    ring_write(own_node_id(), REG_BURST_BITS, 32'd72);
+    ring_write(BROADCAST, REG_SYNC_THRESHOLD, 32'(vector_peak(window)) + 1);
+    ring_reset_length = RESET_CYCLES_MIN;
+    ring_reset_at = ring_cycle + 1;
+    while (ring_rst_n) @(negedge ring_clk);
+    ring_send_from = 64'h7FFF_FFFF_FFFF_FFFF;
+    if (edge_number > 0) begin
+      push_frame(1'b1, (edge_number % 2) ? BROADCAST : own_node_id(), REG_BURST_BITS, bits, 6);
+      push_idle(1);
+    end
+    while (ring_resets_done == ring_done) @(negedge ring_clk);
+    ring_send_from = ring_release_ring_cycle + edge_number - 1;
+    ring_flush();
+    ring_send_from = 0;
+    if (edge_number == FIRST_FRAME_EDGE - 1) begin
+      either_pending = 1'b1;
+      either_address = REG_BURST_BITS;
+      either_data = bits;
+      either_drive = ring_last_drive;
+      ring_read(own_node_id(), REG_BURST_BITS, value);
+    end
+    core_reset_length = int'(cycle - core_assert_cycle) + rand_range(1, 12);
+    while (core_resets_done == core_done) @(negedge clk);
+    drain();
+    ring_read(own_node_id(), REG_BURST_BITS, value);
+    $display("write frame at edge %0d after ring_rst_n release during rst_n: BURST_BITS reads %0d", edge_number, value);
+  endtask
+
   // RESET RELEASE
   // Own beats in the two cycles after rst_n release, which the chain drops, a write frame at the 3rd ring_clk edge
-  // after ring_rst_n release, and a write during rst_n, which follows the reload.
+  // after ring_rst_n release, and writes during rst_n, which the reload carries.
   task automatic run_reset_release();
     int base;
     int count;
@@ -1775,9 +1901,56 @@
     settle();
     send(window_send(base + 4));
     drain();
+
+    // A write in each phase of the reload
+    for (int step = 0; step < SWEEP_STEPS; step++) reload_write(step, find_window(base, count, 1'b1, step));
+
+    // Back-to-back broadcast writes through the reload, in each phase of the frames against the transfer
+    for (int phase = 0; phase < STREAM_PHASES; phase++) begin
+      core_reset_length = STREAM_HOLD_CYCLES;
+      core_reset_at = cycle + 1;
+      while (rst_n) @(negedge clk);
+      if (trace) $display("[%0t] back-to-back writes through a reload, phase %0d", $time, phase);
+      if (phase == 0) send(window_send(base + 5));
+      push_idle(phase + 1);
+      for (int i = 0; i < STREAM_FRAMES; i++) push_frame(1'b1, BROADCAST, REG_BURST_BITS, 32'(40 + 4 * i), 6);
+      push_idle(1);
+      ring_flush();
+      drain();
+    end
     check_status_now("end of the reset release run");
   endtask
 
+  // A 40-cycle rst_n, and a write frame whose byte 5 reaches ring_in about step - 1 ring cycles after its assertion.
+  // The steps run from a write in flight at the assertion, through the wait for the core and the handshake after
+  // the release, to after settings_valid has risen. The window starts in the first cycle of settings_valid.
+  task automatic reload_write(int step, int window);
+    longint anchor;
+    bit threshold;
+    threshold = (step % 3) == 2;
+    wait_ring_cycles(1);
+    anchor = ring_cycle;
+    ring_send_from = anchor + 1 + step;
+    if (threshold) begin
+      push_frame(1'b1, (step % 2) ? BROADCAST : own_node_id(), REG_SYNC_THRESHOLD, 32'(vector_peak(window)) + 1, 6);
+    end else begin
+      push_frame(1'b1, (step % 2) ? BROADCAST : own_node_id(), REG_BURST_BITS, 32'(12 + 16 * step), 6);
+    end
+    push_idle(1);
+    core_reset_length = SWEEP_HOLD_CYCLES;
+    core_reset_at = cycle + longint'(7.0 * ring_period_ns / clk_period_ns);
+    while (rst_n) @(negedge clk);
+    if (trace) $display("[%0t] write across a reload, step %0d", $time, step);
+    send(window_send(window));
+    ring_flush();
+    ring_send_from = 0;
+    drain();
+    if (threshold) begin
+      ring_write(own_node_id(), REG_SYNC_THRESHOLD, 32'(DEFAULT_THRESHOLD));
+      settle();
+    end
+  endtask
+
   // MAIN
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1836,6 +2009,7 @@
     if (ring_checked == 0) error("ring output never checked");
     $display("results %0d: %0d bursts, %0d without sync; soft_ready low in %0d cycles", results_done, bursts_done,
              empties_done, ready_low_cycles);
+    $display("settings_valid rose at most %0.1f ring cycles after a reset release", valid_rise_max);
     if (errors > 0) begin
       $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
     end else begin
--- a/tb/neiva_demod_tb.sv
+++ b/tb/neiva_demod_tb.sv
@@ -253,6 +253,9 @@
   logic [3:0] settle_enable = '0;
   realtime settle_until = 0;
 
+  // A write taken before the release of rst_n is carried by the reload, so the settle time ends at the release
+  realtime write_taken_at = 0;
+
   function automatic bit [127:0] model_lengths();
     bit [127:0] lengths;
     lengths = '0;
@@ -731,6 +734,7 @@
       core_release_cycle = cycle;
       core_first_window = 1'b1;
       core_resets_done++;
+      if (write_taken_at < $realtime && settle_until > $realtime) settle_until = $realtime;
     end
   end
 
@@ -754,6 +758,8 @@
   longint ring_tx_sent = 0;
   longint ring_tx_last = 0;
   longint ring_tx_from = 0;
+  realtime ring_tx_last_time = 0;
+  int ring_first_edge = 4;                     // first rising edge after release that takes a queued byte
   longint ring_reset_at = -1;
   int ring_reset_length = 0;
   longint ring_assert_cycle = 0;
@@ -862,7 +868,7 @@
       ring_rst_n <= 1'b1;
       ring_reset_length = 0;
       ring_release_cycle = n;
-      ring_tx_from = n + 3;
+      ring_tx_from = n + ring_first_edge - 1;
       ring_reset_low = 1'b0;
       ring_resets_done++;
     end
@@ -874,6 +880,7 @@
       void'(ring_tx_queue.pop_front());
       ring_tx_sent++;
       ring_tx_last = n;
+      ring_tx_last_time = $realtime;
     end else begin
       ring_in_data <= 8'(rand32());
       ring_in_frame <= 1'b0;
@@ -922,7 +929,13 @@
     while (ring_tx_sent < target) @(negedge ring_clk);
   endtask
 
+  // The node takes a write on the rising edge that samples byte 5
   function automatic void model_write(int node, logic [7:0] address, logic [31:0] data);
+    model_take(node, address, data, ring_tx_last_time + ring_period_ns / 2.0);
+  endfunction
+
+  function automatic void model_take(int node, logic [7:0] address, logic [31:0] data, realtime taken);
+    write_taken_at = taken;
     settings_will_change();
     if (node == 0 || node == BROADCAST) begin
       if (address == REG_PART_ENABLE && node == 0) model_enable = data[3:0];
@@ -1708,6 +1721,8 @@
   endtask
 
   // CORE RESET
+  localparam int HOLD_CYCLES = 200;
+
   task automatic run_reset_core();
     int base;
     int count;
@@ -1770,6 +1785,29 @@
       end
     end
     check_counters("rst_n sweep");
+
+    // Writes taken during a long rst_n, checked on the first window after its release
+    write_distinct_settings();
+    wait_ring_cycles(WAIT_RING_CYCLES);
+    for (int round = 0; round < 2; round++) begin
+      done = core_resets_done;
+      asserts = core_asserts_done;
+      core_reset_length = HOLD_CYCLES;
+      core_reset_at = cycle;
+      wait_core_assert(asserts);
+      if (round == 0) begin
+        ring_write(0, REG_PART_ENABLE, 32'h0000_000C);
+      end else begin
+        ring_write(BROADCAST, REG_BURST_BITS, 32'd124);
+      end
+      send_wrapped(base, count, next, 1);
+      next += 1;
+      clear_length_counts();
+      wait_core_reset_done(done);
+      drain();
+      check_counters($sformatf("write during rst_n, round %0d", round));
+    end
+    ring_write(0, REG_PART_ENABLE, 32'hF);
   endtask
 
   // RING RESET
@@ -1868,6 +1906,56 @@
       traffic_check(base, count, next, 4, $sformatf("both resets, round %0d", round));
       next += 4;
     end
+
+    // ring_rst_n released first, then a write frame on its 3rd or 4th edge and distinct partition settings, all
+    // while rst_n is held. A frame on the 3rd edge is either taken whole or has no effect.
+    input_gap_percent = 0;
+    output_ready_percent = 100;
+    for (int round = 0; round < 4; round++) begin
+      edge_write(3 + round % 2, round < 2 ? 0 : BROADCAST, round < 2 ? REG_PART_ENABLE : REG_BURST_BITS,
+                 round < 2 ? 32'h0000_000A : 32'd100);
+      send_wrapped(base, count, next, 1);
+      next += 1;
+      clear_length_counts();
+      core_done = core_resets_done;
+      core_reset_length = int'(cycle - core_assert_cycle) + rand_range(1, 40);
+      wait_core_reset_done(core_done);
+      drain();
+      check_counters($sformatf("write frame on edge %0d during rst_n", 3 + round % 2));
+    end
+  endtask
+
+  // Returns with rst_n still low
+  task automatic edge_write(int edge_number, int node, logic [7:0] address, logic [31:0] data);
+    int asserts;
+    logic [31:0] reset_value;
+    logic [31:0] value;
+    realtime taken;
+    asserts = core_asserts_done;
+    core_reset_length = 0;
+    core_reset_at = cycle;
+    wait_core_assert(asserts);
+    ring_first_edge = edge_number;
+    ring_reset(RESET_CYCLES_MIN);
+    ring_first_edge = 4;
+    reset_value = (node == 0) ? 32'(DEFAULT_ENABLE) : 32'(DEFAULT_BURST_BITS);
+    push_frame(1'b1, node, address, data, 6);
+    push_idle();
+    wait_ring_sent();
+    taken = ring_tx_last_time + ring_period_ns / 2.0;
+    if (edge_number >= 4) model_take(node, address, data, taken);
+    ring_read(node == BROADCAST ? 1 : node, address, value);
+    $display("write frame on edge %0d after ring_rst_n release: register 0x%02h of node %0d reads 0x%08h", edge_number,
+             address, node, value);
+    if (edge_number < 4 && value == data) begin
+      model_take(node, address, data, taken);
+    end else if (edge_number < 4 && value != reset_value) begin
+      error($sformatf("write frame on edge %0d partly taken: 0x%08h", edge_number, value));
+    end
+    if (node == 0) begin
+      for (int p = 0; p < 4; p++) ring_write(p + 1, REG_BURST_BITS, 32'(distinct_bits[(p + edge_number) % 4]));
+    end
+    check_settings($sformatf("write frame on edge %0d", edge_number));
   endtask
 
   // SATURATED RELIABILITY
