diff -u a/rtl/rxe.sv b/rtl/rxe.sv
--- a/rtl/rxe.sv
+++ b/rtl/rxe.sv
@@ -205,6 +205,7 @@
   logic [1:0]                   cmp_w_ready;
   logic [1:0]                   cmp_b_valid;
   logic [1:0]                   cmp_b_error;
+  logic                         cmp_priority;
   logic [LANES-1:0]             dq_valid;
   logic [LANES-1:0]             dq_ready;
   logic [LANES-1:0][127:0]      dq_data;
@@ -575,7 +576,8 @@
       .cmp_w_strb      (cmp_w_strb[j]),
       .cmp_w_ready     (cmp_w_ready[j]),
       .cmp_b_valid     (cmp_b_valid[j]),
-      .cmp_b_error     (cmp_b_error[j])
+      .cmp_b_error     (cmp_b_error[j]),
+      .cmp_priority    (cmp_priority)
     );
   end
 
@@ -606,6 +608,7 @@
     .cmp_w_ready      (cmp_w_ready),
     .cmp_b_valid      (cmp_b_valid),
     .cmp_b_error      (cmp_b_error),
+    .cmp_priority     (cmp_priority),
     .rs_cmp_req       (rs_cmp_req),
     .rs_cmp_socket    (rs_cmp_socket),
     .rs_cmp_gnt       (rs_cmp_gnt),
diff -u a/rtl/rxe_compl.sv b/rtl/rxe_compl.sv
--- a/rtl/rxe_compl.sv
+++ b/rtl/rxe_compl.sv
@@ -28,6 +28,7 @@
   input  logic [1:0]                 cmp_w_ready,
   input  logic [1:0]                 cmp_b_valid,
   input  logic [1:0]                 cmp_b_error,
+  output logic                       cmp_priority,
 
   output logic                       rs_cmp_req,
   output logic [5:0]                 rs_cmp_socket,
@@ -175,6 +176,42 @@
       end
     end
 
+  // descriptors written and not yet returned as credits, over all lanes
+  // the pairs take at most two descriptors a cycle and the engine returns at most one credit
+
+  logic [9:0] pending_count;
+  logic [9:0] pending_next;
+  logic [1:0] pending_added;
+
+  always_comb begin
+    pending_added = '0;
+    for (int i = 0; i < LANES; i++)
+      pending_added = pending_added + 2'(descriptor_push[i]);
+  end
+
+  // the pushes and the credit come late in the cycle, so they meet only the two low bits, whose carry or borrow
+  // chooses the upper bits among values taken from the register; the value below is written through the
+  // complement, or synthesis folds the three back into one adder after the step
+  logic [2:0] pending_step;
+  logic [3:0] pending_low;
+  logic [7:0] pending_up;
+  logic [7:0] pending_down;
+  assign pending_step = {1'b0, pending_added} - {2'd0, |dq_credit};
+  assign pending_low = {2'b00, pending_count[1:0]} + {pending_step[2], pending_step};
+  assign pending_up = pending_count[9:2] + 8'd1;
+  assign pending_down = ~(~pending_count[9:2] + 8'd1);
+  assign pending_next = {pending_low[3] ? pending_down : (pending_low[2] ? pending_up : pending_count[9:2]),
+                         pending_low[1:0]};
+
+  always_ff @(posedge gated_clk)
+    if (!rst_n)
+      pending_count <= '0;
+    else
+      pending_count <= pending_next;
+
+  // 384 and above
+  assign cmp_priority = pending_count[9] | (pending_count[8] & pending_count[7]);
+
   // complete packets, fetched in the lane rotation from their first entries
 
   logic [LANES-1:0][COUNT_BITS-1:0] complete;
diff -u a/rtl/rxe_wr_master.sv b/rtl/rxe_wr_master.sv
--- a/rtl/rxe_wr_master.sv
+++ b/rtl/rxe_wr_master.sv
@@ -34,6 +34,7 @@
   output logic                     cmp_w_ready,
   output logic                     cmp_b_valid,
   output logic                     cmp_b_error,
+  input  logic                     cmp_priority,
 
   output logic [2:0]               awid,
   output logic [63:0]              awaddr,
@@ -87,6 +88,9 @@
   logic [2:0]         aw_out_len;
   logic [2:0]         granted_source;
   logic [2:0]         granted_len;
+  logic               lane_waiting;
+  logic               cmp_yield;
+  logic [1:0]         cmp_run;
 
   // a lane drops its request at the edge after it sees the grant, so it is ignored for that cycle.
   // the completion writer already shows its next write in that cycle, so its request is not masked.
@@ -98,8 +102,13 @@
 
   // a completion write goes first, because its data is already waiting while a lane's data follows
   // its address by a few cycles, but not twice in a row while a lane waits
+  // while the descriptor store is three quarters full it also needs three in a row, so it never yields
+  // more often than below that mark, whatever the port back-pressure
+  assign lane_waiting = |request[LANES-1:0];
+  assign cmp_yield = lane_waiting & granted[LANES] & (~cmp_priority | (cmp_run == 2'd3));
+
   always_comb begin
-    if (request[LANES] & ~(granted[LANES] & (|request[LANES-1:0])))
+    if (request[LANES] & ~cmp_yield)
       candidate = {1'b1, {LANES{1'b0}}};
     else if (|(request[LANES-1:0] & above_last))
       candidate = {1'b0, request[LANES-1:0] & above_last};
@@ -131,12 +140,14 @@
     if (!rst_n) begin
       granted <= '0;
       above_last <= '0;
+      cmp_run <= '0;
     end
     else begin
       granted <= grant;
       if (|grant) begin
         granted_source <= pick_source;
         granted_len <= pick_len;
+        cmp_run <= (grant[LANES] & lane_waiting) ? cmp_run + 2'(cmp_run != 2'd3) : 2'd0;
       end
       if (|grant[LANES-1:0])
         for (int i = 0; i < LANES; i++)
