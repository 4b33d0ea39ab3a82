Window-time assertion: bench case of the fix, applied by make to a copy of tb/ (flow/eco.mk).

+test=window_gap sends a window with a 1,600-cycle gap before beat 1,022 and one with a gap of 2,000 to 4,000
cycles at a random beat. Both must give their bursts, status and counters, within 4,096 cycles plus the gap.
+test=status_gap runs it, then +test=status_core and +test=status_ring, in one simulation.

--- a/tb/neiva_demod_tb.sv
+++ b/tb/neiva_demod_tb.sv
@@ -431,6 +431,14 @@
     return command;
   endfunction
 
+  function automatic send_t gapped_window(int window, int pause_beat, int pause_cycles);
+    send_t command;
+    command = good_window(window);
+    command.pause_beat = pause_beat;
+    command.pause_cycles = pause_cycles;
+    return command;
+  endfunction
+
   function automatic send_t late_window(int window, int extra_beats);
     send_t command;
     command = good_window(window);
@@ -2178,6 +2186,44 @@
              refresh_edge_min);
   endtask
 
+  // GAPS INSIDE A WINDOW
+  localparam int GAP_CYCLES = 1600;
+
+  // A gap holds up the partition by its own length only
+  task automatic check_gapped_time(int gap, string what);
+    if (window_cycles_max > WINDOW_CYCLES_MAX + gap) begin
+      error($sformatf("%s: burst TLAST %0d cycles after the first beat, over %0d plus the %0d-cycle gap", what,
+                      window_cycles_max, WINDOW_CYCLES_MAX, gap));
+    end
+    window_cycles_max = 0;
+  endtask
+
+  task automatic run_window_gap();
+    int base;
+    int count;
+    int pause_beat;
+    int pause_cycles;
+    load_case("workload", base, count);
+    power_on();
+
+    // Gap before the last two beats
+    send(gapped_window(base, BEATS - 2, GAP_CYCLES));
+    drain();
+    check_gapped_time(GAP_CYCLES, "gap before beat 1022");
+
+    // Gap at a random beat
+    pause_beat = rand_range(1, BEATS - 3);
+    pause_cycles = rand_range(2000, 4000);
+    $display("second window pauses %0d cycles before beat %0d", pause_cycles, pause_beat);
+    send(gapped_window(base + 1, pause_beat, pause_cycles));
+    drain();
+    check_gapped_time(pause_cycles, $sformatf("gap before beat %0d", pause_beat));
+
+    check_counters("gapped windows");
+    check_part_results_group(base, 2);
+    if (count_bursts != 2) error($sformatf("%0d of 2 gapped windows gave a burst", count_bursts));
+  endtask
+
   // CLOCKS
   initial begin : clock_core
     wait (clocks_on);
@@ -2257,6 +2303,12 @@
       "mixed": run_mixed();
       "status_core": run_status_core();
       "status_ring": run_status_ring();
+      "window_gap": run_window_gap();
+      "status_gap": begin
+        run_window_gap();
+        run_status_core();
+        run_status_ring();
+      end
       default: finish_fail($sformatf("unknown test %s", test_name));
     endcase
 
