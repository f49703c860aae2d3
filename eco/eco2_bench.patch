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
@@ -646,6 +646,137 @@
       stall_clear();
   end
 
+  // completion priority on the write masters
+
+  localparam int PRIORITY_MARK = 384;
+
+  logic probe_compl_rst_n = 1'b0;
+  logic [7:0] probe_dq_valid = '0;
+  logic [7:0] probe_dq_ready = '0;
+  logic [7:0] probe_dq_rewrite = '0;
+  logic [7:0] probe_dq_credit = '0;
+  logic [9:0] probe_pending_count = '0;
+  logic probe_cmp_priority = 1'b0;
+  logic [1:0] probe_wr_rst_n = '0;
+  logic [1:0][7:0] probe_aw_req = '0;
+  logic [1:0][7:0] probe_aw_master = '0;
+  logic [1:0] probe_cmp_aw_req = '0;
+  logic [1:0] probe_cmp_aw_master = '0;
+  logic [1:0][7:0] probe_grant = '0;
+  logic [1:0][1:0] probe_cmp_run = '0;
+
+  int pending_model;
+  int window_low;
+  int window_high;
+  int window_kept;
+  int window_yields;
+  int window_counts[$];
+  int contests_kept;
+  int contests_yielded;
+  int master_run[2];
+  int master_last[2];
+  logic [7:0] master_granted[2];
+
+  function automatic void priority_reset(int j);
+    master_run[j] = 0;
+    master_last[j] = 7;
+    master_granted[j] = '0;
+  endfunction
+
+  // a completion write goes first unless the previous grant was one while a lane waits, and with the flag high only
+  // after three such grants in a row; lanes take turns from above the last lane granted
+  function automatic void priority_master(int j, logic [7:0] aw_req, logic [7:0] aw_master, bit cmp_req, bit cmp_master,
+                                          logic [7:0] grant, int run);
+    int lanes = model.lanes;
+    logic [7:0] waiting = '0;
+    logic [7:0] expected = '0;
+    bit completion = cmp_req && cmp_master == 1'(j);
+    bit flag = pending_model >= PRIORITY_MARK;
+    bit yield;
+    int chosen = -1;
+
+    for (int i = 0; i < lanes; i++)
+      waiting[i] = aw_req[i] && aw_master[i] == 1'(j) && !master_granted[j][i];
+    yield = waiting != '0 && master_granted[j][lanes] && (!flag || master_run[j] == 3);
+    if (run != master_run[j])
+      model.fail($sformatf("master %0d completion run %0d, %0d expected", j, run, master_run[j]));
+
+    if (grant != '0) begin
+      if (completion && !yield)
+        expected[lanes] = 1'b1;
+      else begin
+        for (int i = 0; i < lanes; i++)
+          if (chosen < 0 && waiting[i] && i > master_last[j])
+            chosen = i;
+        for (int i = 0; i < lanes; i++)
+          if (chosen < 0 && waiting[i])
+            chosen = i;
+        if (chosen >= 0)
+          expected[chosen] = 1'b1;
+      end
+      if (grant != expected)
+        model.fail($sformatf("master %0d granted %b with lanes %b waiting, completion %0d, %0d pending, run %0d: %b expected",
+                             j, grant, waiting, completion, pending_model, master_run[j], expected));
+
+      if (completion && waiting != '0 && master_granted[j][lanes]) begin
+        if (grant[lanes])
+          contests_kept++;
+        else
+          contests_yielded++;
+        if (j == 0 && grant_watch && grant[lanes])
+          window_kept++;
+        else if (j == 0 && grant_watch)
+          window_yields++;
+        if (j == 0 && grant_watch)
+          window_counts.push_back(pending_model);
+      end
+
+      master_run[j] = !grant[lanes] || waiting == '0 ? 0 : master_run[j] < 3 ? master_run[j] + 1 : 3;
+      for (int i = 0; i < lanes; i++)
+        if (grant[i])
+          master_last[j] = i;
+    end
+    master_granted[j] = grant;
+  endfunction
+
+  // the pending count rises with descriptor writes and falls with credits, and the flag follows it in the same cycle
+  function automatic void priority_monitor();
+    logic [7:0] writes = probe_dq_valid & probe_dq_ready & ~probe_dq_rewrite;
+    logic [7:0] credits = probe_dq_credit;
+    int count = int'(probe_pending_count);
+
+    if (count != pending_model)
+      model.fail($sformatf("pending descriptor count %0d, %0d expected", count, pending_model));
+    if (probe_cmp_priority !== 1'(pending_model >= PRIORITY_MARK))
+      model.fail($sformatf("completion priority flag %b at %0d pending descriptors", probe_cmp_priority,
+                           pending_model));
+    if ($countones(credits) > 1 || $countones(writes) > 2)
+      model.fail($sformatf("%0d descriptor writes and %0d credits in one cycle", $countones(writes), $countones(credits)));
+    if (grant_watch) begin
+      window_low = pending_model < window_low ? pending_model : window_low;
+      window_high = pending_model > window_high ? pending_model : window_high;
+    end
+
+    for (int j = 0; j < 2; j++)
+      if (probe_wr_rst_n[j] === 1'b1)
+        priority_master(j, probe_aw_req[j], probe_aw_master[j], probe_cmp_aw_req[j], probe_cmp_aw_master[j],
+                        probe_grant[j], int'(probe_cmp_run[j]));
+      else
+        priority_reset(j);
+
+    pending_model += $countones(writes) - $countones(credits);
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (probe_on && model != null && model.lanes != 0 && probe_compl_rst_n === 1'b1)
+      priority_monitor();
+    else begin
+      pending_model = 0;
+      priority_reset(0);
+      priority_reset(1);
+    end
+  end
+
   // apb domain monitor
 
   always @(posedge pclk) begin
@@ -1045,11 +1176,14 @@
     $display("lane rotation judged on %0d packets, least start spacing margin %0d cycles", model.rotation_checked,
              model.spacing_margin);
     if (!probe_on)
-      $display("exact continuation stall checks off: no allocator probe, the stall cases are judged at the ports");
-    else
+      $display("exact continuation stall and completion priority checks off: no allocator or write master probe, the stall and priority cases are judged at the ports");
+    else begin
       $display("continuation stalls ended: %0d granted from stall cycles 0 and 1, %0d from 2 to 63, %0d refused, %0d after a delayed service; %0d answers and %0d header holds checked",
                stall_ends[STALL_EARLY], stall_ends[STALL_GRANTED], stall_ends[STALL_REFUSED], stall_delays, answers_checked,
                header_holds);
+      $display("completion priority: %0d completion writes kept and %0d yielded while a lane waited after one", contests_kept,
+               contests_yielded);
+    end
     if (model.rotation_checked == 0)
       model.fail("no packet was judged for its lane");
     if (model.errors == 0)
@@ -1238,6 +1372,9 @@
     if (model.peak_pending < 384)
       model.fail($sformatf("only %0d descriptors pending at the peak, 384 expected", model.peak_pending));
     case_grant_order();
+    case_priority_window(383, 1'b0);
+    case_priority_window(384, 1'b1);
+    case_priority_window(385, 1'b1);
     case_held_responses();
     finish_test(32'h0);
   endtask
@@ -1902,6 +2039,225 @@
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
+  function automatic string contest_counts();
+    string counts = "";
+    foreach (window_counts[i])
+      counts = {counts, i == 0 ? "" : " ", $sformatf("%0d", window_counts[i])};
+    return window_counts.size() == 0 ? "none" : counts;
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
+  // of other sockets held so that the pending count lies in a known range: from the count once master 1 is loaded,
+  // the sixteen completion reads can only lower it and the four lane packets only raise it. The first completion
+  // writes and lane bursts are granted before any of them changes the count, so with the probe that count is limit
+  // and the monitor on master 0 shows the contested grants at it. Without the probe the whole range is kept on the
+  // side of the threshold that limit is on, and only the order at the ports is judged.
+  //
+  // Master 1 is loaded first, so that every lane then takes master 0. A packet of six frames keeps its lane placing
+  // on master 0 while WREADY of master 0 is low, and a packet for each other lane goes to master 1 with WREADY low
+  // there and retires with four W beats still queued on it. The lead packet then takes the next lane, which has no
+  // beats for master 1, and each later lane sees four more on master 0, the last at equal loads and so on the tie.
+  // These packets belong to held sockets, and the fill stops short by their descriptors.
+  task automatic case_priority_window(int limit, bit high);
+    bit [63:0] background = 64'hFF << 48;
+    bit [63:0] early = 64'h1 << 40;
+    int completions = 16;
+    int target = probe_on ? limit : high ? limit + completions : limit - model.lanes;
+    int fill;
+    int next = 48;
+    rxe_packet loads[$];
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
+    loads.push_back(make(48, 5 * 512 + 100));
+    for (int i = 0; i < model.lanes - 1; i++)
+      loads.push_back(make(49, i == 0 ? 384 : 256));
+    fill = target;
+    foreach (loads[i])
+      fill -= model.frames_needed(loads[i], model.sockets[loads[i].socket].rings);
+
+    for (int i = 0; i < completions; i++)
+      send(make(40, 64));
+    settle(100);
+    while (model.pending_descriptors < fill) begin
+      int batch = fill - model.pending_descriptors;
+      for (int i = 0; i < (batch < 64 ? batch : 64); i++) begin
+        send(make(next, 64));
+        next = next == 55 ? 48 : next + 1;
+      end
+      settle(100);
+    end
+    if (model.pending_descriptors != fill)
+      model.fail($sformatf("priority window: %0d descriptors pending, %0d intended", model.pending_descriptors, fill));
+
+    // load on master 1
+    writes[0].w_ready_permille = 0;
+    send(loads[0]);
+    wait_stream(2000);
+    wait_cycles(200);
+    writes[1].w_ready_permille = 0;
+    for (int i = 1; i < loads.size(); i++) begin
+      send(loads[i]);
+      wait_stream(2000);
+      wait_cycles(60);
+    end
+    writes[0].w_ready_permille = 1000;
+    wait_cycles(200);
+    if (model.pending_descriptors != target)
+      model.fail($sformatf("priority window: %0d descriptors pending with master 1 loaded, %0d intended",
+                           model.pending_descriptors, target));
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
+    writes[1].w_ready_permille = 1000;
+    wait_cycles(100);
+    for (int m = 0; m < 2; m++)
+      writes[m].hold_sockets = background;
+    wait_cycles(300);
+
+    grant_cycles.delete();
+    grant_ids.delete();
+    grant_addrs.delete();
+    grant_beats.delete();
+    window_low = 2 * PRIORITY_MARK;
+    window_high = -1;
+    window_kept = 0;
+    window_yields = 0;
+    window_counts.delete();
+    grant_watch = 1'b1;
+    writes[0].aw_ready_permille = 1000;
+    wait_cycles(100);
+    grant_watch = 1'b0;
+    if (!probe_on)
+      $display("priority window at %0d pending descriptors, %0d at the start: %s", limit, target, grant_pattern());
+    else begin
+      $display("priority window at %0d pending descriptors: %s, %0d to %0d pending, %0d completions kept and %0d yielded at %s",
+               limit, grant_pattern(), window_low, window_high, window_kept, window_yields, contest_counts());
+      if (window_counts.size() == 0 || window_counts[0] != limit)
+        model.fail($sformatf("priority window at %0d: the first contested grant came at %s pending descriptors", limit,
+                             contest_counts()));
+      foreach (window_counts[i])
+        if ((window_counts[i] >= PRIORITY_MARK) != high)
+          model.fail($sformatf("priority window at %0d: a contested grant at %0d pending descriptors", limit,
+                               window_counts[i]));
+      if (window_yields == 0 || high && window_kept == 0)
+        model.fail($sformatf("priority window at %0d: %0d completion writes kept and %0d yielded after one while a lane waited",
+                             limit, window_kept, window_yields));
+    end
+    check_priority_order(high ? 3 : 1, $sformatf("priority window at %0d", limit));
+
+    for (int m = 0; m < 2; m++)
+      writes[m].hold_sockets = '0;
+    checkpoint($sformatf("priority window at %0d", limit));
+  endtask
+
   // ring placement and wrap
 
   task automatic test_rings();
