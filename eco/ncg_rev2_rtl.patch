diff -ruN a/rtl/common/ncg_pkg.sv b/rtl/common/ncg_pkg.sv
--- a/rtl/common/ncg_pkg.sv	2026-12-21 03:10:52.797897646 +0000
+++ b/rtl/common/ncg_pkg.sv	2026-12-21 03:10:57.182136750 +0000
@@ -15,7 +15,7 @@
   localparam int FIFO_DEPTH = 8;
   localparam int PULL_LATENCY = 2;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_4701;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_4702;
 
   // page limits
   localparam int PAGE_ROWS = 255;
diff -ruN a/rtl/top/ncg.sv b/rtl/top/ncg.sv
--- a/rtl/top/ncg.sv	2026-12-21 03:10:52.798780359 +0000
+++ b/rtl/top/ncg.sv	2026-12-21 03:10:57.186441405 +0000
@@ -133,6 +133,7 @@
   logic       assembly_push;
   logic       assembly_pop;
   logic       queue_empty;
+  logic       queue_full;
   logic [7:0] column_enable;
   logic       beat_sent;
   logic       request_sent;
@@ -159,7 +160,8 @@
     .cmd_credit       (cmd_credit),
     .assembly_push    (assembly_push),
     .assembly_pop     (assembly_pop),
-    .queue_empty      (queue_empty)
+    .queue_empty      (queue_empty),
+    .queue_full       (queue_full)
   );
 
   ncg_page_steering steering (
@@ -230,6 +232,7 @@
     .slice_busy       (stat_busy),
     .slice_error      (stat_error),
     .queue_empty      (queue_empty),
+    .queue_full       (queue_full),
     .beat_sent        (beat_sent),
     .request_sent     (request_sent),
     .error_headers    (error_headers),
diff -ruN a/rtl/top/ncg_dispatcher.sv b/rtl/top/ncg_dispatcher.sv
--- a/rtl/top/ncg_dispatcher.sv	2026-12-21 03:10:52.798934313 +0000
+++ b/rtl/top/ncg_dispatcher.sv	2026-12-21 03:10:57.183292129 +0000
@@ -23,7 +23,8 @@
 
   output logic        assembly_push,
   input  logic        assembly_pop,
-  output logic        queue_empty
+  output logic        queue_empty,
+  output logic        queue_full
 );
 
   import ncg_pkg::*;
@@ -135,6 +136,7 @@
   end
 
   assign queue_empty = count == 0;
+  assign queue_full = count == 3'(DEPTH);
 
   // load counters
   for (genvar s = 0; s < 8; s++) begin : g_loads
diff -ruN a/rtl/top/ncg_register_port.sv b/rtl/top/ncg_register_port.sv
--- a/rtl/top/ncg_register_port.sv	2026-12-21 03:10:52.799081256 +0000
+++ b/rtl/top/ncg_register_port.sv	2026-12-21 03:10:57.185161782 +0000
@@ -16,6 +16,7 @@
   input  logic [7:0]  slice_busy,
   input  logic [7:0]  slice_error,
   input  logic        queue_empty,
+  input  logic        queue_full,
   input  logic        beat_sent,
   input  logic        request_sent,
   input  logic [2:0]  error_headers,
@@ -55,10 +56,10 @@
   end
 
   // status inputs
-  logic [24:0] status;
+  logic [25:0] status;
 
   always_ff @(posedge clk) begin
-    status <= {queue_empty, slice_error, slice_busy, slice_page_valid};
+    status <= {queue_full, queue_empty, slice_error, slice_busy, slice_page_valid};
   end
 
   // counters
@@ -95,7 +96,7 @@
   always_comb begin
     case (reg_addr)
       ADDR_ID:            read_value = ID_VALUE;
-      ADDR_STATUS:        read_value = {7'b0, status};
+      ADDR_STATUS:        read_value = {6'b0, status};
       ADDR_REQUESTS:      read_value = requests;
       ADDR_BEATS:         read_value = beats;
       ADDR_ERRORS:        read_value = errors;
