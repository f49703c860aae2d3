diff -u a/rtl/rxe.sv b/rtl/rxe.sv
--- a/rtl/rxe.sv
+++ b/rtl/rxe.sv
@@ -147,8 +147,8 @@
   logic [63:0]           grant_frame;
   logic [LANES-1:0]      cont_req;
   logic [LANES-1:0][5:0] cont_socket;
-  logic [LANES-1:0]      cont_done;
-  logic                  cont_ok;
+  logic [LANES-1:0]      cont_reply;
+  logic [LANES-1:0]      cont_reply_ok;
   logic [LANES-1:0]      end_lane_valid;
   logic                  pkt_start_valid;
   logic [5:0]            pkt_start_socket;
@@ -328,8 +328,8 @@
     .grant_frame      (grant_frame),
     .cont_req         (cont_req),
     .cont_socket      (cont_socket),
-    .cont_done        (cont_done),
-    .cont_ok          (cont_ok),
+    .cont_reply       (cont_reply),
+    .cont_reply_ok    (cont_reply_ok),
     .end_lane_valid   (end_lane_valid),
     .pkt_start_valid  (pkt_start_valid),
     .pkt_start_socket (pkt_start_socket),
@@ -450,8 +450,8 @@
       .grant_frame      (grant_frame),
       .cont_req         (cont_req[i]),
       .cont_socket      (cont_socket[i]),
-      .cont_done        (cont_done[i]),
-      .cont_ok          (cont_ok),
+      .cont_done        (cont_reply[i]),
+      .cont_ok          (cont_reply_ok[i]),
       .end_lane_valid   (end_lane_valid[i]),
       .end_last         (end_last),
       .end_length       (end_length),
diff -u a/rtl/rxe_alloc.sv b/rtl/rxe_alloc.sv
--- a/rtl/rxe_alloc.sv
+++ b/rtl/rxe_alloc.sv
@@ -35,8 +35,8 @@
 
   input  logic [LANES-1:0]      cont_req,
   input  logic [LANES-1:0][5:0] cont_socket,
-  output logic [LANES-1:0]      cont_done,
-  output logic                  cont_ok,
+  output logic [LANES-1:0]      cont_reply,
+  output logic [LANES-1:0]      cont_reply_ok,
 
   output logic [LANES-1:0]      end_lane_valid,
 
@@ -96,6 +96,21 @@
   logic                      pick_load;
   logic                      pick_found;
   logic [LANE_BITS-1:0]      pick_winner;
+  logic [LANES-1:0]          cont_done;
+  logic                      cont_ok;
+
+  logic [LANES-1:0]          refused;
+  logic [LANES-1:0]          refill_seen;
+  logic [LANES-1:0]          stall_late;
+  logic [LANES-1:0]          woken;
+  logic [LANES-1:0]          stall_more;
+  logic [LANES-1:0]          parked;
+  logic [LANES-1:0][6:0]     stall_count;
+  logic                      refill_late;
+  logic                      refill_now;
+  logic                      urgent_next;
+  logic                      header_hold;
+  logic                      fill_done_next;
 
   logic [LANE_BITS-1:0]      next_lane;
   logic                      lane_ready;
@@ -177,10 +192,61 @@
   assign clear_needed = |(sock_clear & (count_nonzero | head_nonzero));
   assign sock_count = count;
 
+  // continuation stall
+  // a refusal is held back in the cycle it would reach the lane and the request parks until a refill of its
+  // socket or its 64th stall cycle, so the grant and the count update never see the stall
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      refused[i] = cont_done[i] & ~cont_ok;
+      // a refill counted in a refusing service wakes the request a cycle later, so that wake stays open
+      // through stall cycle 64
+      woken[i] = (~stall_late[i] & refill_seen[i] & (parked[i] | refused[i]))
+               | (refused[i] & refill_late & ~stall_count[i][6]);
+      stall_more[i] = refused[i] & ~stall_count[i][6];
+      cont_reply[i] = (cont_done[i] & cont_ok) | (stall_count[i][6] & (cont_done[i] | parked[i]));
+      cont_reply_ok[i] = cont_done[i] & cont_ok;
+    end
+  end
+
+  // a refill of the serviced request's socket counted in its service
+  assign refill_now = cont_service & fill_done_valid & (fill_done_socket == pick_socket);
+
+  // the counter runs from the first refusal to the reply and stops at 64
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      stall_count <= '0;
+      stall_late <= '0;
+      parked <= '0;
+      refill_late <= 1'b0;
+      header_hold <= 1'b0;
+      refill_seen <= '0;
+    end
+    else begin
+      for (int i = 0; i < LANES; i++) begin
+        if (cont_reply[i])
+          stall_count[i] <= '0;
+        else if (stall_more[i] | (stall_count[i] != 7'd0))
+          stall_count[i] <= stall_count[i] + {6'd0, ~stall_count[i][6]};
+        // a refill's own wake closes from stall cycle 64, when the counter reaches 63
+        stall_late[i] <= ~cont_reply[i] & (stall_late[i] | (stall_count[i] == 7'd62));
+        parked[i] <= (parked[i] | stall_more[i]) & ~woken[i] & ~cont_reply[i];
+      end
+      refill_late <= refill_now;
+      // a refill counted in a refusing service belongs to the refused request, so headers wait a cycle; the
+      // hold is registered with the refill's own hold of the grants, so that the header decision reads one flag
+      header_hold <= urgent_next | (refill_now & ~cont_grant);
+      // the socket compare is taken a cycle early, since the refill's socket and a waiting lane's socket
+      // both hold from the cycle before the refill is counted
+      for (int i = 0; i < LANES; i++)
+        refill_seen[i] <= fill_done_next & (fill_socket == cont_socket[i]);
+    end
+  end
+
   // continuation pick, one cycle ahead of its grant
   always_comb begin
     for (int i = 0; i < LANES; i++)
-      cont_candidate[i] = cont_req[i] & ~cont_done[i] & ~(pick_valid & (pick_lane == LANE_BITS'(i)));
+      cont_candidate[i] = cont_req[i] & ~(pick_valid & (pick_lane == LANE_BITS'(i)))
+                        & ((~cont_done[i] & ~parked[i]) | woken[i]);
   end
 
   always_comb begin
@@ -223,7 +289,8 @@
   // all grants hold for a cycle while a refill takes every bank, either for its last writes
   // or once it has waited four cycles
   assign cont_service = pick_valid & ~refill_urgent;
-  assign header_turn = hdr_valid & ~pick_valid & ~refill_urgent & decision_room;
+  // headers also wait in the cycle after a refusing service in which a refill was counted (header_hold)
+  assign header_turn = hdr_valid & ~pick_valid & ~header_hold & decision_room;
   assign lane_ready = lane_free[next_lane] & ~start_valid[next_lane];
   assign header_select = header_turn & lane_ready;
   assign header_grant = header_select & header_usable[hdr_socket];
@@ -437,6 +504,8 @@
   // a beat whose banks have one write left each finishes in the next cycle with the grants
   // held, and both the hold and the done pulse are registered from the bank counts
   assign last_after = (|bank_after) & ~(bank_after[0][1] | bank_after[1][1] | bank_after[2][1] | bank_after[3][1]);
+  assign fill_done_next = last_after | (fill_start & ~(|bank_remaining));
+  assign urgent_next = last_after | (age_after[2] & (|bank_after));
 
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
@@ -448,8 +517,8 @@
     else begin
       bank_left <= bank_after;
       refill_age <= age_after;
-      refill_urgent <= last_after | (age_after[2] & (|bank_after));
-      fill_done_valid <= last_after | (fill_start & ~(|bank_remaining));
+      refill_urgent <= urgent_next;
+      fill_done_valid <= fill_done_next;
     end
   end
 
