diff --git a/rtl/rxe_alloc.sv b/rtl/rxe_alloc.sv
index 2085cc5..efbb1bd 100644
--- a/rtl/rxe_alloc.sv
+++ b/rtl/rxe_alloc.sv
@@ -96,6 +96,13 @@ module rxe_alloc #(
   logic                      pick_load;
   logic                      pick_found;
   logic [LANE_BITS-1:0]      pick_winner;
+  logic [LANES-1:0][6:0]     stall_count;
+  logic [LANES-1:0]          parked;
+  logic [LANES-1:0]          wake;
+  logic                      pick_expired;
+  logic                      pick_at_limit;
+  logic                      refill_same;
+  logic                      cont_park;
 
   logic [LANE_BITS-1:0]      next_lane;
   logic                      lane_ready;
@@ -178,9 +185,13 @@ module rxe_alloc #(
   assign sock_count = count;
 
   // continuation pick, one cycle ahead of its grant
+  // a parked request rejoins the pick on a refill of its socket or in its 64th stall cycle
   always_comb begin
-    for (int i = 0; i < LANES; i++)
-      cont_candidate[i] = cont_req[i] & ~cont_done[i] & ~(pick_valid & (pick_lane == LANE_BITS'(i)));
+    for (int i = 0; i < LANES; i++) begin
+      wake[i] = parked[i] & fill_done_valid & (fill_done_socket == cont_socket[i]);
+      cont_candidate[i] = cont_req[i] & ~cont_done[i] & ~(pick_valid & (pick_lane == LANE_BITS'(i)))
+                        & (~parked[i] | wake[i] | stall_count[i][6]);
+    end
   end
 
   always_comb begin
@@ -228,7 +239,7 @@ module rxe_alloc #(
   assign header_select = header_turn & lane_ready;
   assign header_grant = header_select & header_usable[hdr_socket];
   assign header_drop = header_turn & ~header_usable[hdr_socket];
-  assign cont_grant = cont_service & count_nonzero[pick_socket];
+  assign cont_grant = cont_service & count_nonzero[pick_socket] & ~pick_expired;
   assign any_grant = header_grant | cont_grant;
   assign hdr_ready = header_grant | header_drop;
 
@@ -236,10 +247,40 @@ module rxe_alloc #(
   assign selected_head = cont_service ? head[pick_socket] : head[hdr_socket];
   assign selected_fsize = cont_service ? sock_fsize[pick_socket] : sock_fsize[hdr_socket];
 
+  // stall of a continuation that finds the cache empty
+  // 65 is reached only by running out while parked, but 64 can also be a request woken in
+  // its last cycle, which takes whatever count it finds
+  assign pick_expired = stall_count[pick_lane][6] & stall_count[pick_lane][0];
+  assign pick_at_limit = stall_count[pick_lane][6];
+  assign cont_park = cont_service & ~count_nonzero[pick_socket] & ~pick_at_limit;
+  assign refill_same = fill_done_valid & (fill_done_socket == pick_socket);
+
+  // a refill counted in the parking cycle is already missed by the count, so that request
+  // is left unparked to be picked again
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      stall_count <= '0;
+      parked <= '0;
+    end
+    else begin
+      for (int i = 0; i < LANES; i++) begin
+        if (cont_service & (pick_lane == LANE_BITS'(i))) begin
+          stall_count[i] <= cont_park ? stall_count[i] + 7'd1 : 7'd0;
+          parked[i] <= cont_park & ~refill_same;
+        end
+        else if (parked[i]) begin
+          if (!wake[i])
+            stall_count[i] <= stall_count[i] + 7'd1;
+          parked[i] <= ~wake[i] & ~stall_count[i][6];
+        end
+      end
+    end
+  end
+
   // the grant side of the update comes through the selected socket's head and count
   always_comb begin
     for (int s = 0; s < 64; s++) begin
-      grant_hit[s] = (cont_service & (pick_socket == 6'(s)) & count_nonzero[s])
+      grant_hit[s] = (cont_service & ~pick_expired & (pick_socket == 6'(s)) & count_nonzero[s])
                    | (header_select & (hdr_socket == 6'(s)) & header_usable[s]);
       refill_hit[s] = fill_done_valid & (fill_done_socket == 6'(s));
     end
@@ -293,7 +334,7 @@ module rxe_alloc #(
     else begin
       for (int i = 0; i < LANES; i++) begin
         start_valid[i] <= header_grant & (next_lane == LANE_BITS'(i));
-        cont_done[i] <= cont_service & (pick_lane == LANE_BITS'(i));
+        cont_done[i] <= cont_service & ~cont_park & (pick_lane == LANE_BITS'(i));
       end
       cont_ok <= cont_grant;
       pkt_start_valid <= header_grant;
