Status copies around resets, applied by make to a copy of rtl/ after the settings reload fix (flow/eco.mk).

The clk side of status_transfer (request_q, hold_q and the acknowledge synchronizer) is reset by ring_rst_n,
released through a reset synchronizer on clk (u_core_handshake_reset, two registers bypassed by test_mode), and no
longer by rst_n. During rst_n the transfers go on and carry the status's reset values; during ring_rst_n both sides
are cleared, so the first copy after release is taken after it. The ring side keeps ring_rst_n.

--- a/rtl/part_ring_node.sv
+++ b/rtl/part_ring_node.sv
@@ -137,9 +137,9 @@
     .WIDTH(STATUS_WIDTH)
   ) u_status (
     .clk(clk),
-    .rst_n(rst_n),
     .ring_clk(ring_clk),
     .ring_rst_n(ring_rst_n),
+    .test_mode(test_mode),
     .status(status_core),
     .status_out(status_ring)
   );
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -142,9 +142,9 @@
     .WIDTH(STATUS_WIDTH)
   ) u_status (
     .clk(clk),
-    .rst_n(rst_n),
     .ring_clk(ring_clk),
     .ring_rst_n(ring_rst_n),
+    .test_mode(test_mode),
     .status(status_core),
     .status_out(status_ring)
   );
--- a/rtl/status_transfer.sv
+++ b/rtl/status_transfer.sv
@@ -3,9 +3,9 @@
   parameter int WIDTH = 8
 ) (
   input  logic             clk,
-  input  logic             rst_n,
   input  logic             ring_clk,
   input  logic             ring_rst_n,
+  input  logic             test_mode,
   input  logic [WIDTH-1:0] status,
   output logic [WIDTH-1:0] status_out
 );
@@ -17,11 +17,23 @@
 
   logic             acknowledge_core;
   logic             request_ring;
+  logic             core_handshake_rst_n;
+
+  // HANDSHAKE RESET
+  // The clk side is reset by ring_rst_n, released through a synchronizer on clk, and not by rst_n. During rst_n it
+  // keeps copying the status, which then holds its reset values, so reads stay whole and fresh. During ring_rst_n
+  // both sides are cleared, and the first copy after release is taken after it.
+  reset_sync u_core_handshake_reset (
+    .clk(clk),
+    .rst_n_in(ring_rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(core_handshake_rst_n)
+  );
 
   // SYNCHRONIZERS
   sync_2ff u_acknowledge_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_handshake_rst_n),
     .d(acknowledge_q),
     .q(acknowledge_core)
   );
@@ -34,8 +46,8 @@
   );
 
   // CORE SIDE
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge core_handshake_rst_n) begin
+    if (!core_handshake_rst_n) begin
       request_q <= 1'b0;
       hold_q <= '0;
     end else if (!request_q && !acknowledge_core) begin
