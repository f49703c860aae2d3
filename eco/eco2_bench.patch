diff -u a/tb/rxe_agents.sv b/tb/rxe_agents.sv
--- a/tb/rxe_agents.sv
+++ b/tb/rxe_agents.sv
@@ -146,6 +146,8 @@
     int completion_error_permille;
     int forced_data_errors;
     bit hold_b;
+    // data responses of these sockets wait, and so does every later response of the same ID
+    bit [63:0] hold_sockets;
 
     rxe_burst address_order[$];
     rxe_burst responses[8][$];
@@ -205,6 +207,7 @@
       aw_waiting = 0;
       w_waiting = 0;
       hold_b = 0;
+      hold_sockets = '0;
       forced_data_errors = 0;
     endfunction
 
@@ -342,7 +345,8 @@
         int chosen = -1;
         int ready = 0;
         for (int i = 0; i < 8; i++)
-          if (responses[i].size() != 0 && responses[i][0].ready_cycle <= when) begin
+          if (responses[i].size() != 0 && responses[i][0].ready_cycle <= when &&
+              (responses[i][0].completion || !hold_sockets[responses[i][0].socket])) begin
             ready++;
             if (chosen < 0 || (reorder ? rng.below(ready) == 0 : responses[i][0].aw_cycle < responses[chosen][0].aw_cycle))
               chosen = i;
diff -u a/tb/rxe_tb.sv b/tb/rxe_tb.sv
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -955,6 +955,9 @@
     if (model.peak_pending < 384)
       model.fail($sformatf("only %0d descriptors pending at the peak, 384 expected", model.peak_pending));
     case_grant_order();
+    case_priority_window(383, 1'b0);
+    case_priority_window(384, 1'b1);
+    case_priority_window(385, 1'b1);
     finish_test(32'h0);
   endtask
 
@@ -1389,6 +1392,163 @@
     end
   endtask
 
+  // completion write priority
+
+  // checks the order of the transfers recorded on master 0 after its AWREADY rose. The transfers ahead of the first
+  // completion write were granted before, and each lane's next transfer after them was requested before, so that lane
+  // waits until it. The check ends with the last of those. A completion write is pending while one is to come, because
+  // the writer shows its next write in the cycle after a grant. Below 384 pending descriptors a completion yields after
+  // one grant made while a lane waited, at 384 and above after three in a row.
+  function automatic void check_priority_order(int run_limit, string what);
+    int first = -1;
+    int waited[int];
+    int last = -1;
+    int run;
+    int judged = 0;
+    foreach (grant_ids[j])
+      if (first < 0 && grant_ids[j] == 7)
+        first = j;
+    if (first < 0) begin
+      model.fail($sformatf("%s: no completion write on master 0", what));
+      return;
+    end
+    for (int j = first + 1; j < grant_ids.size(); j++)
+      if (grant_ids[j] != 7 && !waited.exists(grant_ids[j])) begin
+        waited[grant_ids[j]] = j;
+        last = j;
+      end
+
+    run = last > first ? 1 : 0;
+    for (int j = first + 1; j <= last; j++) begin
+      bit lane_later = 1'b0;
+      bit completion_later = 1'b0;
+      // the grant of transfer j came one cycle before it, so the yield looks at transfer j - 1 one cycle earlier
+      bit yield = grant_ids[j - 1] == 7 && grant_cycles[j] == grant_cycles[j - 1] + 1 && run >= run_limit;
+      foreach (waited[lane])
+        if (waited[lane] > j)
+          lane_later = 1'b1;
+      for (int k = j + 1; k < grant_ids.size(); k++)
+        if (grant_ids[k] == 7)
+          completion_later = 1'b1;
+      if (grant_ids[j] == 7) begin
+        if (lane_later && yield)
+          model.fail($sformatf("%s: completion write in cycle %0d after %0d in a row while a lane waited", what,
+                               grant_cycles[j], run));
+        run = lane_later ? (run < 3 ? run + 1 : 3) : 0;
+      end else begin
+        if (completion_later) begin
+          judged++;
+          if (!yield)
+            model.fail($sformatf("%s: lane %0d granted in cycle %0d after %0d completion writes in a row while one was pending",
+                                 what, grant_ids[j], grant_cycles[j], run));
+        end
+        run = 0;
+      end
+    end
+
+    foreach (waited[lane])
+      if (waited[lane] - first + 1 > (run_limit + 1) * model.lanes)
+        model.fail($sformatf("%s: lane %0d waited %0d transfers of master 0, at most %0d allowed", what, lane,
+                             waited[lane] - first + 1, (run_limit + 1) * model.lanes));
+    if (waited.size() != model.lanes || judged == 0)
+      model.fail($sformatf("%s: %0d lanes waited and %0d lane grants came with a completion write pending", what,
+                           waited.size(), judged));
+  endfunction
+
+  // writes the record of transfers, one letter each, for the log
+  function automatic string grant_pattern();
+    string pattern = "";
+    foreach (grant_ids[j])
+      pattern = {pattern, grant_ids[j] == 7 ? "C" : "L"};
+    return pattern;
+  endfunction
+
+  task automatic settle(int cycles);
+    int calm = 0;
+    longint start = cycle;
+    while (calm < cycles && cycle - start < 20000) begin
+      @(posedge core_clk);
+      calm = stream.idle() && awvalid[0] !== 1'b1 && awvalid[1] !== 1'b1 && wvalid[0] !== 1'b1 && wvalid[1] !== 1'b1 &&
+             !doorbell.valid && model.doorbell_queue.size() == 0 ? calm + 1 : 0;
+    end
+    if (calm < cycles)
+      model.fail("no settled state within 20000 cycles");
+  endtask
+
+  // sixteen one-frame packets wait to be posted through master 0 behind a burst of each lane, with write responses
+  // of other sockets held so that the pending count lies in a known range: from the count at the settled state, the
+  // sixteen completion reads can only lower it and the four lane packets only raise it. A count of limit is the
+  // highest the count reaches below the threshold, or the lowest above it.
+  task automatic case_priority_window(int limit, bit high);
+    bit [63:0] background = 64'hFF << 48;
+    bit [63:0] early = 64'h1 << 40;
+    int completions = 16;
+    int lane_frames = model.lanes;
+    int target = high ? limit + completions : limit - lane_frames;
+    int next = 48;
+    rxe_packet lead;
+
+    set_slaves(1000, 200, 200, 20, 40);
+    for (int s = 40; s < 45; s++)
+      if (!model.enable_bits[s]) begin
+        configure(s, model.random_config(s == 41 ? 1 : 0, 0, 6, 6, 16));
+        enable_socket(s);
+      end
+    for (int s = 48; s < 56; s++)
+      if (!model.enable_bits[s]) begin
+        configure(s, model.random_config(0, 0, 8, 8, 16));
+        enable_socket(s);
+      end
+    wait_cycles(400);
+    for (int m = 0; m < 2; m++)
+      writes[m].hold_sockets = background | early;
+
+    for (int i = 0; i < completions; i++)
+      send(make(40, 64));
+    settle(100);
+    while (model.pending_descriptors < target) begin
+      int batch = target - model.pending_descriptors;
+      for (int i = 0; i < (batch < 64 ? batch : 64); i++) begin
+        send(make(next, 64));
+        next = next == 55 ? 48 : next + 1;
+      end
+      settle(100);
+    end
+    if (model.pending_descriptors != target)
+      model.fail($sformatf("priority window: %0d descriptors pending, %0d intended", model.pending_descriptors, target));
+
+    // one burst of every lane waits at master 0
+    writes[0].aw_ready_permille = 0;
+    wait_cycles(4);
+    lead = make(41, 1024);
+    send(lead);
+    wait_stream(2000);
+    wait_cycles(100);
+    for (int i = 0; i < model.lanes - 1; i++) begin
+      send(make(42 + i, 384));
+      wait_stream(2000);
+      wait_cycles(60);
+    end
+    for (int m = 0; m < 2; m++)
+      writes[m].hold_sockets = background;
+    wait_cycles(300);
+
+    grant_cycles.delete();
+    grant_ids.delete();
+    grant_addrs.delete();
+    grant_beats.delete();
+    grant_watch = 1'b1;
+    writes[0].aw_ready_permille = 1000;
+    wait_cycles(100);
+    grant_watch = 1'b0;
+    $display("priority window at %0d pending descriptors: %s", limit, grant_pattern());
+    check_priority_order(high ? 3 : 1, $sformatf("priority window at %0d", limit));
+
+    for (int m = 0; m < 2; m++)
+      writes[m].hold_sockets = '0;
+    checkpoint($sformatf("priority window at %0d", limit));
+  endtask
+
   // ring placement and wrap
 
   task automatic test_rings();
