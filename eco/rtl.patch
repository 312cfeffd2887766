--- a/rtl/iba_heap_step.sv
+++ b/rtl/iba_heap_step.sv
@@ -31,7 +31,8 @@
   localparam int ORDER_LSB = ENTRY_BITS - 16;
 
   function automatic logic entry_before(input logic [ENTRY_BITS-1:0] a, input logic [ENTRY_BITS-1:0] b);
-    return key_before(a[ENTRY_BITS-1], a[ENTRY_BITS-2:ORDER_LSB], b[ENTRY_BITS-1], b[ENTRY_BITS-2:ORDER_LSB]);
+    return key_index_before(a[ENTRY_BITS-1], a[ENTRY_BITS-2:ORDER_LSB], VF_BITS'(a[ORDER_LSB-1:0]),
+                            b[ENTRY_BITS-1], b[ENTRY_BITS-2:ORDER_LSB], VF_BITS'(b[ORDER_LSB-1:0]));
   endfunction
 
   // the three compares run side by side
--- a/rtl/iba_pkg.sv
+++ b/rtl/iba_pkg.sv
@@ -84,6 +84,15 @@
     return (a_inprof & ~b_inprof) | ((a_inprof == b_inprof) & tag_older(a_tag, b_tag));
   endfunction
 
+  // the same order with equal keys going to the lower index
+  function automatic logic key_index_before(input logic a_inprof, input logic [TAG_BITS-1:0] a_tag,
+                                            input logic [VF_BITS-1:0] a_index,
+                                            input logic b_inprof, input logic [TAG_BITS-1:0] b_tag,
+                                            input logic [VF_BITS-1:0] b_index);
+    return key_before(a_inprof, a_tag, b_inprof, b_tag) |
+           ((a_inprof == b_inprof) & (a_tag == b_tag) & (a_index < b_index));
+  endfunction
+
   /* verilator lint_on UNUSEDPARAM */
 
 endpackage
--- a/rtl/iba_rmw.sv
+++ b/rtl/iba_rmw.sv
@@ -42,7 +42,7 @@
   input  logic [3:0]            sw_wmask,
   input  logic [15:0]           eng_inverse,
 
-  // a promotion key of the shard waits in the insertion queue, or the heap is full
+  // a promotion key of the shard waits in the insertion queue, or the queue holds three keys or more
   input  logic                  promotion_blocked,
 
   // operations in flight, for the interlock and the insertion reservation
--- a/rtl/iba_select.sv
+++ b/rtl/iba_select.sv
@@ -1,7 +1,8 @@
 module iba_select
   import iba_pkg::*;
 #(
-  parameter int SHARDS = 4
+  parameter int SHARDS = 4,
+  localparam int LOCAL_BITS = local_bits(SHARDS)
 ) (
   input  logic                               clk,
   input  logic                               rst,
@@ -11,6 +12,7 @@
   input  logic [SHARDS-1:0]                  head_valid,
   input  logic [SHARDS-1:0]                  head_inprof,
   input  logic [SHARDS-1:0][TAG_BITS-1:0]    head_tag,
+  input  logic [SHARDS-1:0][LOCAL_BITS-1:0]  head_vf,
   input  logic                               credit_available,
 
   output logic                               spend,
@@ -26,15 +28,16 @@
   assign eligible = head_valid & ~pick & {SHARDS{credit_available}};
   assign spend = |eligible;
 
-  // every pairwise compare in parallel: later[l][r] says head r goes before head l (l < r), so equal keys
-  // keep the lower shard
+  // every pairwise compare in parallel: later[l][r] says head r goes before head l (l < r). Equal keys go
+  // to the lower local index and then to the lower shard, which is the order of the global index.
   logic [SHARDS-1:0][SHARDS-1:0] later;
 
   always_comb begin
     later = '0;
     for (int l = 0; l < SHARDS; l++) begin
       for (int r = l + 1; r < SHARDS; r++) begin
-        later[l][r] = key_before(head_inprof[r], head_tag[r], head_inprof[l], head_tag[l]);
+        later[l][r] = key_index_before(head_inprof[r], head_tag[r], VF_BITS'(head_vf[r]),
+                                       head_inprof[l], head_tag[l], VF_BITS'(head_vf[l]));
       end
     end
   end
--- a/rtl/iba_shard.sv
+++ b/rtl/iba_shard.sv
@@ -64,6 +64,7 @@
   localparam int ENTRY_BITS = 16 + LOCAL_BITS;
   localparam int QUEUE_DEPTH = 8;
   localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;
+  localparam int PROMOTION_QUEUE_LIMIT = 3;
   localparam logic [1:0] SIFT = 2'd1;
   localparam logic [1:0] HOLE = 2'd2;
 
@@ -197,8 +198,9 @@
     end
   end
 
-  // a full heap takes no key of its own, and a promotion then would add one to the queue for good
-  assign promotion_blocked = promotion_waiting | heap_full;
+  // a promotion key that a removal carries in leaves the queue one key fuller while the VF stays paired, so
+  // promotions stop at three keys in the queue, which keeps the doorbell admission's count within the depth
+  assign promotion_blocked = promotion_waiting | (queue_count >= QUEUE_COUNT_BITS'(PROMOTION_QUEUE_LIMIT));
 
   // an insertion starts two cycles after the last step at the earliest, and the head is invalid while it runs
   logic                  insert_go_next;
@@ -420,7 +422,8 @@
   assert property (@(posedge clk) disable iff (rst || !port_rst_n) pick |-> !$past(pick));
 
   // promotion keys
-  assert property (@(posedge clk) disable iff (rst || !port_rst_n) key_valid && key_promotion |-> !promotion_waiting && !heap_full);
+  assert property (@(posedge clk) disable iff (rst || !port_rst_n) key_valid && key_promotion |->
+                   !promotion_waiting && queue_count < QUEUE_COUNT_BITS'(PROMOTION_QUEUE_LIMIT));
   assert property (@(posedge clk) disable iff (rst || !port_rst_n) key_promotion |-> key_valid && key[ENTRY_BITS-1]);
 
 endmodule
--- a/rtl/nosaxa_iba.sv
+++ b/rtl/nosaxa_iba.sv
@@ -101,6 +101,7 @@
   logic [SHARDS-1:0]                        head_valid;
   logic [SHARDS-1:0]                        head_inprof;
   logic [SHARDS-1:0][TAG_BITS-1:0]          head_tag;
+  logic [SHARDS-1:0][LOCAL_BITS-1:0]        head_vf;
   logic [SHARDS-1:0]                        pick;
   logic [SHARDS-1:0]                        gnt_valid;
   logic [SHARDS-1:0][LOCAL_BITS-1:0]        gnt_vf;
@@ -184,10 +185,7 @@
       .head_valid     (head_valid[s]),
       .head_inprof    (head_inprof[s]),
       .head_tag       (head_tag[s]),
-      // head index unused by the selector
-      /* verilator lint_off PINCONNECTEMPTY */
-      .head_vf        (),
-      /* verilator lint_on PINCONNECTEMPTY */
+      .head_vf        (head_vf[s]),
       .pick           (pick[s]),
       .gnt_valid      (gnt_valid[s]),
       .gnt_vf         (gnt_vf[s]),
@@ -228,6 +226,7 @@
     .head_valid       (head_valid),
     .head_inprof      (head_inprof),
     .head_tag         (head_tag),
+    .head_vf          (head_vf),
     .credit_available (credit_available),
     .spend            (spend),
     .pick             (pick),
