Settings reload fix of release 1.2, applied by make to a copy of rtl/ (flow/eco.mk).

Either reset now clears the handshake registers on both sides of settings_transfer, and each side leaves that
reset through a reset synchronizer of its own clock (u_ring_handshake_reset on ring_clk, u_core_handshake_reset on
clk, two registers each). Those are request_q, dirty_q, reload_q, ring_loaded_q and the acknowledge and loaded
synchronizers on ring_clk, and acknowledge_q, loaded_q, valid_q and the request and ring_loaded synchronizers on
clk. The master copy and hold_q keep ring_rst_n, and copy_q keeps rst_n. The next-state logic is unchanged. The
synchronizers are bypassed by test_mode, which the ring nodes now take from their level.

--- a/rtl/demod_part.sv
+++ b/rtl/demod_part.sv
@@ -85,6 +85,7 @@
     .ring_rst_n(ring_core_rst_n),
     .clk(clk),
     .rst_n(core_rst_n),
+    .test_mode(test_mode),
     .part_id(part_id),
     .ring_in_data(ring_in_data),
     .ring_in_frame(ring_in_frame),
--- a/rtl/neiva_demod.sv
+++ b/rtl/neiva_demod.sv
@@ -259,6 +259,7 @@
     .ring_rst_n(ring_rst_sync_n),
     .clk(clk),
     .rst_n(rst_sync_n),
+    .test_mode(test_mode),
     .ring_in_data(ring_in_data),
     .ring_in_frame(ring_in_frame),
     .node_out_data(node_out_data),
--- a/rtl/part_ring_node.sv
+++ b/rtl/part_ring_node.sv
@@ -4,6 +4,7 @@
   input  logic        ring_rst_n,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic [1:0]  part_id,
   input  logic [7:0]  ring_in_data,
   input  logic        ring_in_frame,
@@ -114,6 +115,7 @@
     .ring_rst_n(ring_rst_n),
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .settings({sync_threshold_q, burst_bits_q}),
     .write(settings_write),
     .settings_out({sync_threshold, burst_bits}),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -4,6 +4,7 @@
   input  logic        ring_rst_n,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic [7:0]  ring_in_data,
   input  logic        ring_in_frame,
   output logic [7:0]  node_out_data,
@@ -104,6 +105,7 @@
     .ring_rst_n(ring_rst_n),
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .settings(part_enable_q),
     .write(settings_write),
     .settings_out(part_enable),
--- a/rtl/settings_transfer.sv
+++ b/rtl/settings_transfer.sv
@@ -7,6 +7,7 @@
   input  logic             ring_rst_n,
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
   input  logic [WIDTH-1:0] settings,
   input  logic             write,
   output logic [WIDTH-1:0] settings_out,
@@ -29,32 +30,55 @@
   logic             ring_loaded_core;
   logic             handshake_idle;
   logic             start;
+  logic             both_rst_n;
+  logic             ring_handshake_rst_n;
+  logic             core_handshake_rst_n;
+
+  // HANDSHAKE RESETS
+  // Either reset clears the handshake on both sides, each side released through its own synchronizer. A side
+  // that saw the other's reset only through loaded or ring_loaded could miss a short one, or take a stale request
+  // or acknowledge for a new one. The master, holding and clk copies keep their own domain's reset.
+  assign both_rst_n = rst_n && ring_rst_n;
+
+  reset_sync u_ring_handshake_reset (
+    .clk(ring_clk),
+    .rst_n_in(both_rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(ring_handshake_rst_n)
+  );
+
+  reset_sync u_core_handshake_reset (
+    .clk(clk),
+    .rst_n_in(both_rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(core_handshake_rst_n)
+  );
 
   // SYNCHRONIZERS
   sync_2ff u_acknowledge_sync (
     .clk(ring_clk),
-    .rst_n(ring_rst_n),
+    .rst_n(ring_handshake_rst_n),
     .d(acknowledge_q),
     .q(acknowledge_ring)
   );
 
   sync_2ff u_loaded_sync (
     .clk(ring_clk),
-    .rst_n(ring_rst_n),
+    .rst_n(ring_handshake_rst_n),
     .d(loaded_q),
     .q(loaded_ring)
   );
 
   sync_2ff u_request_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_handshake_rst_n),
     .d(request_q),
     .q(request_core)
   );
 
   sync_2ff u_ring_loaded_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_handshake_rst_n),
     .d(ring_loaded_q),
     .q(ring_loaded_core)
   );
@@ -64,19 +88,17 @@
   assign handshake_idle = !request_q && !acknowledge_ring;
   assign start = handshake_idle && (dirty_q || reload_q || !loaded_ring);
 
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
-    if (!ring_rst_n) begin
+  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
+    if (!ring_handshake_rst_n) begin
       request_q <= 1'b0;
       dirty_q <= 1'b0;
       reload_q <= 1'b1;
       ring_loaded_q <= 1'b0;
-      hold_q <= RESET_VALUE;
     end else begin
       dirty_q <= write || (dirty_q && !start);
 
       if (start) begin
         reload_q <= 1'b0;
-        hold_q <= settings;
         request_q <= 1'b1;
       end else if (request_q && acknowledge_ring) begin
         request_q <= 1'b0;
@@ -85,16 +107,22 @@
     end
   end
 
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      hold_q <= RESET_VALUE;
+    end else if (start) begin
+      hold_q <= settings;
+    end
+  end
+
   // CORE SIDE
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge core_handshake_rst_n) begin
+    if (!core_handshake_rst_n) begin
       acknowledge_q <= 1'b0;
       loaded_q <= 1'b0;
-      copy_q <= RESET_VALUE;
       valid_q <= 1'b0;
     end else begin
       if (request_core && !acknowledge_q) begin
-        copy_q <= hold_q;
         acknowledge_q <= 1'b1;
         loaded_q <= 1'b1;
       end else if (!request_core && acknowledge_q) begin
@@ -105,6 +133,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_q <= RESET_VALUE;
+    end else if (request_core && !acknowledge_q) begin
+      copy_q <= hold_q;
+    end
+  end
+
   assign settings_out = copy_q;
   assign settings_valid = valid_q;
 
