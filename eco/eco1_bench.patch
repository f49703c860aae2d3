diff -u a/tb/rxe_agents.sv b/tb/rxe_agents.sv
--- a/tb/rxe_agents.sv
+++ b/tb/rxe_agents.sv
@@ -59,6 +59,7 @@
           model.packet_arrived(current, when);
           started = current;
         end
+        current.accepted[beat] = when;
         last_accept_cycle = when;
         if (beat == current.beats - 1)
           current = null;
@@ -225,8 +226,13 @@
                              burst.len, burst.addr));
       if (burst.completion)
         model.completion_beat(burst, data, strobes);
-      else
+      else begin
         model.data_beat(burst, beat, data, strobes);
+        if (burst.frame != null) begin
+          burst.frame.last_w_cycle = when;
+          burst.frame.w_beats++;
+        end
+      end
       burst.beats_done++;
       if (burst.beats_done == burst.len + 1) begin
         void'(address_order.pop_front());
@@ -372,6 +378,10 @@
     int latency_max;
     int error_socket;
     bit hold;
+    // no R beat is offered before this cycle, so it is accepted one cycle later at the earliest. With release_beats
+    // set, only that many beats go out before the hold returns
+    longint release_cycle;
+    int release_beats;
 
     rxe_read reads[$];
     bit arready;
@@ -399,6 +409,8 @@
       ar_waiting = 0;
       error_socket = -1;
       hold = 0;
+      release_cycle = 0;
+      release_beats = 0;
     endfunction
 
     function bit idle();
@@ -419,6 +431,11 @@
         if (read.rings != null)
           model.read_response(read.rings, read.data, read.error, when);
         rvalid = 0;
+        if (release_beats > 0) begin
+          release_beats--;
+          if (release_beats == 0)
+            release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+        end
       end
 
       if (arvalid === 1'b1 && arready) begin
@@ -442,7 +459,8 @@
       ar_waiting = arvalid === 1'b1 && !arready;
       ar_addr_held = araddr;
 
-      if (!rvalid && !hold && reads.size() != 0 && reads[0].ready_cycle <= when && rng.chance(r_valid_permille)) begin
+      if (!rvalid && !hold && when >= release_cycle && reads.size() != 0 && reads[0].ready_cycle <= when &&
+          rng.chance(r_valid_permille)) begin
         rvalid = 1;
         rdata = reads[0].data;
         rresp = reads[0].error ? (rng.chance(500) ? 2'b10 : 2'b11) : 2'b00;
diff -u a/tb/rxe_model.sv b/tb/rxe_model.sv
--- a/tb/rxe_model.sv
+++ b/tb/rxe_model.sv
@@ -10,6 +10,7 @@
   localparam int START_SPACING = 8;
   localparam int HEADER_TO_START = 3;
   localparam int START_TO_ADDRESS = 3;
+  localparam int STALL_BAND = 65;
   localparam bit [23:0] ID_TAG = 24'h525845;
 
   localparam bit [63:0] FILL_AREA = 64'h0000_0000;
@@ -170,6 +171,11 @@
     longint first_aw_cycle;
     bit pending_counted;
     rxe_error_token tokens[$];
+    // first and latest R beats carrying the frame's address, since a beat also returns stale entries of its group
+    longint refill_first;
+    longint refill_last;
+    longint last_w_cycle;
+    int w_beats;
   endclass
 
   class rxe_packet;
@@ -190,6 +196,9 @@
     bit keep_error_late;
     int lane;
     longint first_aw_cycle;
+    longint accepted[];
+    rxe_frame frames[$];
+    longint completion_cycle;
 
     function int placed_length();
       return length > MAX_LENGTH ? MAX_LENGTH : length;
@@ -207,6 +216,15 @@
     longint aw_cycle;
   endclass
 
+  // a truncated packet whose next frame was cached before its race band opened, so the frame must go to a packet
+  // that was already waiting then
+  class rxe_claim;
+    rxe_packet packet;
+    rxe_frame frame;
+    longint band_start;
+    longint band_end;
+  endclass
+
   class rxe_socket;
     int index;
     rxe_rings rings;
@@ -241,6 +259,7 @@
     longint doorbell_cycles[$];
     int doorbell_values[$];
     int frames_posted;
+    rxe_claim claims[$];
   endclass
 
   class rxe_burst;
@@ -484,6 +503,7 @@
       if (sock.entries.size() != 0)
         fail($sformatf("socket %0d recommitted with %0d completion entries not taken", socket,
                        sock.entries.size()));
+      judge_claims(sock);
       if (sock.rings != null)
         sock.rings.retired = 1;
       regions[rings.region >> REGION_SHIFT] = rings;
@@ -538,6 +558,10 @@
         frame.first_aw_cycle = -1;
         frame.pending_counted = 0;
         frame.tokens.delete();
+        frame.refill_first = -1;
+        frame.refill_last = -1;
+        frame.last_w_cycle = -1;
+        frame.w_beats = 0;
         sock.fill_order.push_back(frame);
         sock.produced++;
         if (sock.give_budget > 0)
@@ -598,6 +622,7 @@
       packet.beats = (length + 63) / 64;
       packet.keep_error = mode != KEEP_CLEAN;
       packet.data = new[packet.beats];
+      packet.accepted = new[packet.beats];
       packet.keep = new[packet.beats];
       packet.user = new[packet.beats];
 
@@ -973,6 +998,9 @@
       for (int i = 0; i < 8; i++) begin
         rxe_frame frame = find_frame(data[64 * i +: 64]);
         if (frame != null && frame.rings == rings && frame.state == FRAME_RING) begin
+          frame.refill_last = when;
+          if (!error && frame.refill_first < 0)
+            frame.refill_first = when;
           if (!error)
             frame.delivered = 1;
           else if (!frame.delivered)
@@ -1093,6 +1121,7 @@
           void'(sock.pending.pop_front());
       end
 
+      resolve_claims(sock, frame);
       sock.current_entries.push_back(entry);
       sock.current_frames.push_back(frame);
       if (sock.current_entries.size() > frames_needed(sock.current, rings)) begin
@@ -1164,8 +1193,11 @@
         post_order[entry.master][entry.write_serial] = packet.arrival;
       end
 
+      check_stall(sock, packet, cut);
       packet.state = PACKET_POSTED;
       packet.lane = lane;
+      packet.frames = sock.current_frames;
+      packet.completion_cycle = sock.current_entries[0].aw_cycle;
       packet.first_aw_cycle = sock.current_frames[0].first_aw_cycle;
       packet.frames_used = count;
       foreach (sock.current_frames[i])
@@ -1189,6 +1221,62 @@
       give_frames(sock.index);
     endfunction
 
+    // continuation stall at the ports. A refill accepted from the stream's acceptance of the last beat of frame n to
+    // STALL_BAND cycles after frame n's last data beat races the stall. One accepted before that band must be used,
+    // and the packet must not continue in one accepted after it
+    function longint band_start(rxe_packet packet, rxe_rings rings, int index);
+      int last_byte = frame_offset(packet, rings, index) + frame_length(packet, rings, index) - 1;
+      return packet.accepted[last_byte / 64];
+    endfunction
+
+    function void check_stall(rxe_socket sock, rxe_packet packet, bit cut);
+      int count = sock.current_frames.size();
+      rxe_frame last = sock.current_frames[count - 1];
+      for (int i = 1; i < count; i++) begin
+        rxe_frame frame = sock.current_frames[i];
+        longint limit = sock.current_frames[i - 1].last_w_cycle + longint'(STALL_BAND);
+        if (frame.refill_first > limit)
+          fail($sformatf("%s continued in frame %h refilled at cycle %0d, after the stall that ended by cycle %0d",
+                         describe(packet), frame.base, frame.refill_first, limit));
+      end
+      if (!cut)
+        return;
+      foreach (sock.fill_order[i]) begin
+        rxe_frame frame = sock.fill_order[i];
+        if (frame.state == FRAME_RING && frame.delivered && frame.fill_seq > last.fill_seq &&
+            frame.refill_last < band_start(packet, sock.rings, count - 1)) begin
+          rxe_claim claim = new();
+          claim.packet = packet;
+          claim.frame = frame;
+          claim.band_start = band_start(packet, sock.rings, count - 1);
+          claim.band_end = last.last_w_cycle + longint'(STALL_BAND);
+          sock.claims.push_back(claim);
+        end
+      end
+    endfunction
+
+    function void resolve_claims(rxe_socket sock, rxe_frame frame);
+      for (int i = sock.claims.size() - 1; i >= 0; i--)
+        if (sock.claims[i].frame == frame) begin
+          if (sock.current.arrival_cycle > sock.claims[i].band_end && frame.refill_last < sock.claims[i].band_start)
+            fail($sformatf("%s truncated while frame %h, refilled at cycle %0d before its band from cycle %0d, waited for %s",
+                           describe(sock.claims[i].packet), frame.base, frame.refill_last, sock.claims[i].band_start,
+                           describe(sock.current)));
+          sock.claims.delete(i);
+        end
+    endfunction
+
+    // at a quiet point, or when the ring is replaced, a claimed frame that no packet took shows a wrong truncation
+    function void judge_claims(rxe_socket sock);
+      foreach (sock.claims[i])
+        if (sock.claims[i].frame.state == FRAME_RING && sock.claims[i].frame.rings == sock.rings &&
+            sock.claims[i].frame.refill_last < sock.claims[i].band_start)
+          fail($sformatf("%s truncated although frame %h was refilled at cycle %0d, before its band from cycle %0d",
+                         describe(sock.claims[i].packet), sock.claims[i].frame.base, sock.claims[i].frame.refill_last,
+                         sock.claims[i].band_start));
+      sock.claims.delete();
+    endfunction
+
     function void check_written(rxe_packet packet, rxe_frame frame, bit [63:0] address, int length);
       bit [63:0] first = address - frame.base;
       bit [63:0] last = first + 64'(length);
@@ -1250,6 +1338,7 @@
     // a socket whose descriptors stopped matching has reported already, and its packets are not counted
     function void resolve_waiting();
       for (int s = 0; s < SOCKETS; s++) begin
+        judge_claims(sockets[s]);
         if (!sockets[s].out_of_step)
           foreach (sockets[s].pending[i])
             resolve_dropped(sockets[s].pending[i]);
@@ -1317,6 +1406,7 @@
         if (sock.current != null)
           sock.current.state = PACKET_ABANDONED;
         sock.pending.delete();
+        sock.claims.delete();
         sock.current = null;
         sock.current_entries.delete();
         sock.current_frames.delete();
diff -u a/tb/rxe_tb.sv b/tb/rxe_tb.sv
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -10,6 +10,10 @@
   localparam int APB_TIMEOUT = 200;
   localparam int QUIET_EDGES = 64;
   localparam int LATENCY_LIMIT = 7;
+  localparam int STALL_LENGTH = 812;
+  localparam int STALL_LAST = 63;
+  localparam int STALL_READY = -1;
+  localparam int STALL_NONE = -2;
 
   logic core_clk;
   logic pclk;
@@ -198,6 +202,10 @@
   bit [63:0] grant_addrs[$];
   int grant_beats[$];
 
+  int stall_reference;
+  int stall_base;
+  rxe_frame fed_frame;
+
   bit traffic_on;
   int traffic_sockets[$];
   int traffic_max_length;
@@ -434,6 +442,213 @@
     end
   end
 
+  // continuation stall on the allocator
+  // the state is sampled at the core clock edge, before the edge's updates, as the port monitors above sample it.
+  // A probe bound in by the project's own bench build copies the allocator state here and sets probe_on, so the
+  // bench itself stays at the ports and also runs on a netlist, with the exact checks off
+
+  bit probe_on = 1'b0;
+  logic probe_alloc_rst_n = 1'b0;
+  logic [7:0] probe_cont_req = '0;
+  logic [7:0] probe_cont_reply = '0;
+  logic [7:0] probe_cont_reply_ok = '0;
+  logic [55:0] probe_stall_count = '0;
+  logic probe_cont_service = 1'b0;
+  logic probe_pick_valid = 1'b0;
+  logic [2:0] probe_pick_lane = '0;
+  logic [5:0] probe_pick_socket = '0;
+  logic [63:0][4:0] probe_socket_count = '0;
+  logic probe_fill_done_valid = 1'b0;
+  logic [5:0] probe_fill_done_socket = '0;
+  logic probe_refill_urgent = 1'b0;
+  logic probe_hdr_ready = 1'b0;
+
+  typedef enum int {STALL_EARLY, STALL_GRANTED, STALL_REFUSED} stall_end;
+  typedef enum int {WAIT_NONE, WAIT_ANSWER, WAIT_PARKED, WAIT_WOKEN} stall_wait;
+
+  typedef struct {
+    int lane;
+    int socket;
+    longint start;
+    int first_refill;
+    int wake_refill;
+    int refill_service;
+    stall_end outcome;
+    longint answer;
+    bit delayed;
+  } stall_record;
+
+  localparam int STALL_BOUND = 64;
+
+  longint alloc_cycle;
+  stall_wait lane_wait[8];
+  bit lane_stalled[8];
+  longint lane_start[8];
+  int lane_socket[8];
+  longint lane_service[8];
+  longint lane_wake[8];
+  int lane_first_refill[8];
+  int lane_wake_refill[8];
+  int lane_refill_service[8];
+  bit lane_delayed[8];
+  longint lane_answer[8];
+  bit lane_grant[8];
+  bit headers_held;
+  int held_socket;
+  stall_record stall_records[$];
+  int stall_ends[3];
+  int stall_delays;
+  int header_holds;
+  int answers_checked;
+
+  function automatic void stall_clear();
+    for (int i = 0; i < 8; i++) begin
+      lane_wait[i] = WAIT_NONE;
+      lane_stalled[i] = 1'b0;
+    end
+    headers_held = 1'b0;
+  endfunction
+
+  function automatic void stall_finish(int i, bit granted);
+    stall_record record;
+    if (lane_stalled[i]) begin
+      record.lane = i;
+      record.socket = lane_socket[i];
+      record.start = lane_start[i];
+      record.first_refill = lane_first_refill[i];
+      record.wake_refill = lane_wake_refill[i];
+      record.refill_service = lane_refill_service[i];
+      record.outcome = !granted ? STALL_REFUSED : lane_wake_refill[i] < 2 ? STALL_EARLY : STALL_GRANTED;
+      record.answer = alloc_cycle;
+      record.delayed = lane_delayed[i];
+      stall_records.push_back(record);
+      stall_ends[record.outcome]++;
+      if (record.delayed)
+        stall_delays++;
+    end
+    lane_wait[i] = WAIT_NONE;
+    lane_stalled[i] = 1'b0;
+  endfunction
+
+  function automatic void stall_monitor();
+    logic [7:0] requests = probe_cont_req;
+    logic [7:0] replies = probe_cont_reply;
+    logic [7:0] grants = probe_cont_reply_ok;
+    logic [55:0] counters = probe_stall_count;
+    bit service = probe_cont_service === 1'b1;
+    bit picked = probe_pick_valid === 1'b1;
+    int pick_lane = int'(probe_pick_lane);
+    int pick_socket = int'(probe_pick_socket);
+    bit empty = probe_socket_count[pick_socket] == 5'd0;
+    bit refill = probe_fill_done_valid === 1'b1;
+    int refill_socket = int'(probe_fill_done_socket);
+    bit held = probe_refill_urgent === 1'b1;
+    longint now = alloc_cycle;
+
+    // headers wait in the cycle after a refusing service that saw its socket refilled
+    if (headers_held && probe_hdr_ready === 1'b1)
+      model.fail($sformatf("allocator took a header in cycle %0d, after a refusing service of socket %0d with its refill",
+                           now, held_socket));
+    if (headers_held)
+      header_holds++;
+    headers_held = service && empty && refill && refill_socket == pick_socket;
+    held_socket = pick_socket;
+
+    for (int i = 0; i < model.lanes; i++) begin
+      int counter = int'(counters[7 * i +: 7]);
+      int expected = 0;
+      bit served = service && pick_lane == i;
+
+      if (lane_stalled[i] && now > lane_start[i])
+        expected = now - lane_start[i] - 1 < STALL_BOUND ? int'(now - lane_start[i] - 1) : STALL_BOUND;
+      if (counter != expected)
+        model.fail($sformatf("lane %0d stall counter %0d %s, %0d expected", i, counter,
+                             lane_stalled[i] ? $sformatf("in cycle S + %0d", now - lane_start[i]) : "with no stall", expected));
+
+      if (lane_stalled[i] && refill && refill_socket == lane_socket[i] && lane_first_refill[i] < 0)
+        lane_first_refill[i] = int'(now - lane_start[i]);
+
+      // answer
+      if (lane_wait[i] == WAIT_NONE || lane_wait[i] == WAIT_WOKEN || lane_answer[i] != now) begin
+        if (replies[i])
+          model.fail($sformatf("lane %0d answered (%s) in cycle %0d with no answer due%s", i, grants[i] ? "grant" : "refusal",
+                               now, lane_stalled[i] ? $sformatf(", S + %0d of its stall", now - lane_start[i]) : ""));
+        if (replies[i])
+          stall_finish(i, grants[i]);
+      end else begin
+        answers_checked++;
+        if (!replies[i])
+          model.fail($sformatf("lane %0d not answered in cycle %0d%s, %s due", i, now,
+                               lane_stalled[i] ? $sformatf(" (S + %0d)", now - lane_start[i]) : "",
+                               lane_grant[i] ? "a grant" : "a refusal"));
+        else if (grants[i] != lane_grant[i])
+          model.fail($sformatf("lane %0d answered with a %s in cycle %0d%s, a %s expected", i, grants[i] ? "grant" : "refusal",
+                               now, lane_stalled[i] ? $sformatf(" (S + %0d)", now - lane_start[i]) : "",
+                               lane_grant[i] ? "grant" : "refusal"));
+        stall_finish(i, grants[i]);
+      end
+
+      if (lane_stalled[i] && !requests[i])
+        model.fail($sformatf("lane %0d dropped its continuation request in cycle S + %0d of its stall", i,
+                             now - lane_start[i]));
+
+      // service
+      if (served) begin
+        if (lane_wait[i] == WAIT_PARKED || lane_wait[i] == WAIT_ANSWER)
+          model.fail($sformatf("lane %0d served in cycle %0d while %s", i, now,
+                               lane_wait[i] == WAIT_PARKED ? "parked" : "its answer was due"));
+        if (lane_wait[i] == WAIT_WOKEN && now != lane_wake[i] + 1)
+          lane_delayed[i] = 1'b1;
+        if (!empty || (lane_stalled[i] && now >= lane_start[i] + STALL_BOUND)) begin
+          lane_wait[i] = WAIT_ANSWER;
+          lane_answer[i] = now + 1;
+          lane_grant[i] = !empty;
+        end else begin
+          if (!lane_stalled[i]) begin
+            lane_stalled[i] = 1'b1;
+            lane_start[i] = now;
+            lane_socket[i] = pick_socket;
+            lane_first_refill[i] = refill && refill_socket == pick_socket ? 0 : -1;
+            lane_wake_refill[i] = -1;
+            lane_refill_service[i] = -1;
+            lane_delayed[i] = 1'b0;
+          end
+          if (refill && refill_socket == pick_socket)
+            lane_refill_service[i] = int'(now - lane_start[i]);
+          lane_wait[i] = WAIT_PARKED;
+          lane_service[i] = now;
+          lane_answer[i] = lane_start[i] + STALL_BOUND + 1;
+          lane_grant[i] = 1'b0;
+        end
+      end
+
+      // a refill of the socket in stall cycles 0 to 63 wakes a parked request, not before the cycle after its
+      // service, so a refill counted in a refusing service in stall cycle 63 wakes it in stall cycle 64
+      if (lane_wait[i] == WAIT_PARKED && refill && refill_socket == lane_socket[i]) begin
+        longint wake = now > lane_service[i] ? now : lane_service[i] + 1;
+        if (now < lane_start[i] + STALL_BOUND) begin
+          lane_wait[i] = WAIT_WOKEN;
+          lane_wake[i] = wake;
+          lane_wake_refill[i] = int'(now - lane_start[i]);
+        end
+      end
+
+      // a woken request is picked in its wake cycle and served next, unless a refill hold or another lane's pick is
+      // in the way
+      if (lane_wait[i] == WAIT_WOKEN && now > lane_wake[i] && !served && !held && !(picked && pick_lane != i))
+        model.fail($sformatf("lane %0d woken in cycle S + %0d not served in cycle S + %0d, with nothing in its way", i,
+                             lane_wake[i] - lane_start[i], now - lane_start[i]));
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    alloc_cycle++;
+    if (probe_on && model != null && probe_alloc_rst_n === 1'b1)
+      stall_monitor();
+    else
+      stall_clear();
+  end
+
   // apb domain monitor
 
   always @(posedge pclk) begin
@@ -832,6 +1047,12 @@
              model.frames_posted, model.dropped, latency_checked);
     $display("lane rotation judged on %0d packets, least start spacing margin %0d cycles", model.rotation_checked,
              model.spacing_margin);
+    if (!probe_on)
+      $display("exact continuation stall checks off: no allocator probe, the stall cases are judged at the ports");
+    else
+      $display("continuation stalls ended: %0d granted from stall cycles 0 and 1, %0d from 2 to 63, %0d refused, %0d after a delayed service; %0d answers and %0d header holds checked",
+               stall_ends[STALL_EARLY], stall_ends[STALL_GRANTED], stall_ends[STALL_REFUSED], stall_delays, answers_checked,
+               header_holds);
     if (model.rotation_checked == 0)
       model.fail("no packet was judged for its lane");
     if (model.errors == 0)
@@ -916,6 +1137,7 @@
       wait_quiet(20000);
       retire_socket(s);
     end
+    case_stall_sockets();
     finish_test(32'h0);
   endtask
 
@@ -1146,6 +1368,528 @@
       model.sockets[s].strict = 1'b0;
   endtask
 
+  // continuation stall
+
+  // a packet of two 512-byte frames finds frame 1 cached at its service (STALL_READY), refilled by a beat accepted a
+  // given number of cycles after its first beat, or not refilled (STALL_NONE); nothing else runs meanwhile, so the
+  // service comes at the same offset after the first beat in every trial
+
+  function automatic int cached_frames(int socket);
+    int count = 0;
+    foreach (model.sockets[socket].fill_order[i])
+      if (model.sockets[socket].fill_order[i].state == FRAME_RING && model.sockets[socket].fill_order[i].delivered)
+        count++;
+    return count;
+  endfunction
+
+  task automatic feed(int socket, int frames, bit held);
+    rxe_socket sock = model.sockets[socket];
+    int reads_before = sock.read_count;
+    int cached = cached_frames(socket);
+    longint start = cycle;
+    if (held)
+      reads.release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+    sock.give_budget = frames;
+    model.give_frames(socket);
+    fed_frame = sock.fill_order[sock.fill_order.size() - 1];
+    while (sock.read_count == reads_before && cycle - start < 2000)
+      @(posedge core_clk);
+    if (sock.read_count == reads_before)
+      model.fail($sformatf("no refill read of socket %0d after its doorbell", socket));
+    while (!held && cached_frames(socket) < cached + frames && cycle - start < 2000)
+      @(posedge core_clk);
+    wait_cycles(20);
+  endtask
+
+  task automatic stall_send(int socket, output rxe_packet packet);
+    longint start = cycle;
+    packet = make(socket, STALL_LENGTH);
+    send(packet);
+    while (packet.arrival < 0 && cycle - start < 2000)
+      @(posedge core_clk);
+  endtask
+
+  task automatic stall_trial(int socket, int refill, output rxe_packet packet);
+    if (cached_frames(socket) == 0)
+      feed(socket, 1, 1'b0);
+    if (refill == STALL_READY && cached_frames(socket) == 1)
+      feed(socket, 1, 1'b0);
+    if (cached_frames(socket) != (refill == STALL_READY ? 2 : 1))
+      model.fail($sformatf("socket %0d holds %0d frames before a stall trial", socket, cached_frames(socket)));
+    if (refill >= 0)
+      feed(socket, 1, 1'b1);
+    stall_records.delete();
+    stall_send(socket, packet);
+    if (refill >= 0)
+      reads.release_cycle = packet.arrival_cycle + longint'(refill) - 1;
+    checkpoint($sformatf("stall trial of socket %0d", socket));
+    reads.release_cycle = 0;
+    if (refill == STALL_READY)
+      check_stall_end(socket, STALL_READY, "frame 1 cached");
+    else if (refill == STALL_NONE)
+      check_stall_end(socket, STALL_NONE, "no refill");
+  endtask
+
+  function automatic string stall_outcome(stall_end outcome);
+    case (outcome)
+      STALL_EARLY: return "granted from stall cycle 0 or 1";
+      STALL_GRANTED: return "granted from stall cycles 2 to 63";
+      default: return "refused";
+    endcase
+  endfunction
+
+  // the stalls of the socket that ended since the trial began, as the allocator monitor saw them
+  function automatic void check_stall_end(int socket, int stall_cycle, string what);
+    stall_record ended[$];
+    stall_end outcome = stall_cycle < 0 || stall_cycle >= STALL_BOUND ? STALL_REFUSED :
+                        stall_cycle < 2 ? STALL_EARLY : STALL_GRANTED;
+    int first = stall_cycle < 0 ? -1 : stall_cycle;
+    if (!probe_on)
+      return;
+    foreach (stall_records[i])
+      if (stall_records[i].socket == socket)
+        ended.push_back(stall_records[i]);
+    if (stall_cycle == STALL_READY) begin
+      if (ended.size() != 0)
+        model.fail($sformatf("%s: %0d stalls of socket %0d, none expected", what, ended.size(), socket));
+      return;
+    end
+    if (ended.size() != 1) begin
+      model.fail($sformatf("%s: %0d stalls of socket %0d ended, 1 expected", what, ended.size(), socket));
+      return;
+    end
+    if (ended[0].outcome != outcome)
+      model.fail($sformatf("%s: stall of lane %0d from cycle %0d %s, %s expected", what, ended[0].lane, ended[0].start,
+                           stall_outcome(ended[0].outcome), stall_outcome(outcome)));
+    if (ended[0].first_refill != first)
+      model.fail($sformatf("%s: first refill of socket %0d in stall cycle %0d, %0d intended (-1 for none)", what, socket,
+                           ended[0].first_refill, first));
+    if (outcome != STALL_REFUSED && ended[0].delayed)
+      model.fail($sformatf("%s: the grant of lane %0d came after a delayed service", what, ended[0].lane));
+  endfunction
+
+  function automatic int stalls_ended(int socket, stall_end outcome);
+    int count = 0;
+    foreach (stall_records[i])
+      if (stall_records[i].socket == socket && (stall_records[i].outcome == outcome ||
+                                                 (outcome == STALL_GRANTED && stall_records[i].outcome == STALL_EARLY)))
+        count++;
+    return count;
+  endfunction
+
+  // first write address of frame 1 after the first beat, -1 when the packet did not continue
+  function automatic int resumed_at(rxe_packet packet);
+    if (packet.state != PACKET_POSTED || packet.frames.size() < 2)
+      return -1;
+    return int'(packet.frames[1].first_aw_cycle - packet.arrival_cycle);
+  endfunction
+
+  function automatic string outcome(rxe_packet packet);
+    if (resumed_at(packet) < 0)
+      return $sformatf("was posted in %0d frames", packet.frames_used);
+    return $sformatf("continued %0d cycles late", resumed_at(packet) - stall_reference);
+  endfunction
+
+  // a refused packet posts after its answer, which comes 65 cycles after the service at the earliest, and the service
+  // comes at least two cycles after the stall cycle 0 refill offset
+  function automatic int refusal_floor();
+    return stall_base + 2 + STALL_LAST + 2;
+  endfunction
+
+  function automatic void check_refused(rxe_packet packet, string what);
+    int posted = int'(packet.completion_cycle - packet.arrival_cycle);
+    if (packet.state != PACKET_POSTED || packet.frames_used != 1)
+      model.fail($sformatf("%s: %s posted in %0d frames, 1 expected after a refusal", what, model.describe(packet),
+                           packet.frames_used));
+    else if (posted <= refusal_floor())
+      model.fail($sformatf("%s: %s posted %0d cycles after its first beat, before its stall could end (after %0d)",
+                           what, model.describe(packet), posted, refusal_floor()));
+  endfunction
+
+  // the allocator monitor gives the stall cycle of the calibration refill, which places stall cycle 0; the lane sees
+  // the grant k + 2 cycles after the service (3 for k of 0 or 1), one cycle after the grant that finds frame 1 cached.
+  // Without the probe, stall cycle k is taken from the grant's delay alone
+  task automatic stall_calibrate(int socket);
+    rxe_packet packet;
+    int refill;
+    int delay;
+    stall_trial(socket, STALL_READY, packet);
+    stall_reference = resumed_at(packet);
+    if (stall_reference < 0) begin
+      model.fail($sformatf("%s not placed in two frames with frame 1 cached", model.describe(packet)));
+      stall_reference = 20;
+    end
+    refill = stall_reference + 24;
+    stall_trial(socket, refill, packet);
+    delay = resumed_at(packet) - stall_reference;
+    if (!probe_on) begin
+      if (resumed_at(packet) < 0 || delay < 3) begin
+        model.fail($sformatf("%s: refill %0d cycles after the first beat, %s, a stall and 2 frames expected",
+                             model.describe(packet), refill, outcome(packet)));
+        stall_base = stall_reference - 8;
+      end else
+        stall_base = int'(fed_frame.refill_first - packet.arrival_cycle) - (delay - 1);
+    end else if (stall_records.size() != 1 || stall_records[0].outcome != STALL_GRANTED || stall_records[0].delayed) begin
+      model.fail($sformatf("%s: refill %0d cycles after the first beat, %0d stalls seen, one granted from stall cycles 2 to 63 expected",
+                           model.describe(packet), refill, stall_records.size()));
+      stall_base = stall_reference - 8;
+    end else begin
+      stall_base = int'(fed_frame.refill_first - packet.arrival_cycle) - stall_records[0].wake_refill;
+      if (delay != stall_records[0].wake_refill + 1)
+        model.fail($sformatf("%s %s, %0d cycles late expected from its refill in stall cycle %0d", model.describe(packet),
+                             outcome(packet), stall_records[0].wake_refill + 1, stall_records[0].wake_refill));
+    end
+    $display("continuation stall: frame 1 written from cycle %0d after the first beat when cached, stall cycle 0 is a refill at cycle %0d",
+             stall_reference, stall_base);
+  endtask
+
+  task automatic stall_expect(int socket, int stall_cycle, output rxe_packet packet);
+    int refill = stall_base + stall_cycle;
+    int actual;
+    int delay;
+    stall_trial(socket, refill, packet);
+    actual = int'(fed_frame.refill_first - packet.arrival_cycle);
+    delay = resumed_at(packet) - stall_reference;
+    if (actual != refill)
+      model.fail($sformatf("refill for stall cycle %0d accepted %0d cycles after the first beat, %0d intended", stall_cycle,
+                           actual, refill));
+    check_stall_end(socket, stall_cycle, $sformatf("refill in stall cycle %0d", stall_cycle));
+    if (stall_cycle > STALL_LAST)
+      check_refused(packet, $sformatf("refill in stall cycle %0d", stall_cycle));
+    else if (resumed_at(packet) < 0 || delay != (stall_cycle < 2 ? 2 : stall_cycle + 1))
+      model.fail($sformatf("refill in stall cycle %0d: %s %s, 2 frames %0d cycles late expected", stall_cycle,
+                           model.describe(packet), outcome(packet), stall_cycle < 2 ? 2 : stall_cycle + 1));
+  endtask
+
+  task automatic stall_socket(int socket);
+    configure(socket, model.random_config(0, 0, 6, 6, 16));
+    model.sockets[socket].give_budget = 0;
+    enable_socket(socket);
+  endtask
+
+  // a refill in stall cycles 0 to 63 is granted and one from stall cycle 64 on is refused and stays cached; every
+  // refusal comes in the same cycle after the service
+  task automatic case_stall_cycles(int socket);
+    int granted[5] = '{0, 1, 2, 62, 63};
+    int refused[$];
+    rxe_packet packet;
+    rxe_frame left;
+
+    stall_calibrate(socket);
+    foreach (granted[i])
+      stall_expect(socket, granted[i], packet);
+    stall_expect(socket, STALL_LAST + 1, packet);
+    left = fed_frame;
+    refused.push_back(int'(packet.completion_cycle - packet.arrival_cycle));
+    stall_expect(socket, STALL_LAST + 2, packet);
+    if (packet.frames.size() == 0 || packet.frames[0] != left)
+      model.fail($sformatf("%s did not start in frame %h, refilled too late for the packet before it", model.describe(packet),
+                           left.base));
+    refused.push_back(int'(packet.completion_cycle - packet.arrival_cycle));
+    stall_trial(socket, STALL_NONE, packet);
+    check_refused(packet, "no refill");
+    refused.push_back(int'(packet.completion_cycle - packet.arrival_cycle));
+    $display("continuation stall: refused packets posted %0d, %0d and %0d cycles after their first beat", refused[0],
+             refused[1], refused[2]);
+    if (refused[1] != refused[0] || refused[2] != refused[0])
+      model.fail($sformatf("refusals after refills in stall cycles 64 and 65 and without one posted %0d, %0d and %0d cycles after the first beat",
+                           refused[0], refused[1], refused[2]));
+  endtask
+
+  // the enable plays no part: a read in flight when the socket is disabled still ends the stall with a grant. The
+  // register write takes longer than a stall, so it starts just ahead of the packet and ends before the refill, and
+  // the packet being placed shows that the core took the write after the packet's first frame
+  task automatic case_stall_disabled(int socket);
+    rxe_packet packet;
+    int refill = stall_base + 60;
+    longint start;
+    longint done;
+    if (cached_frames(socket) == 0)
+      feed(socket, 1, 1'b0);
+    feed(socket, 1, 1'b1);
+    stall_records.delete();
+    start = cycle;
+    fork
+      begin
+        disable_socket(socket);
+        done = cycle;
+      end
+      begin
+        wait_cycles(36);
+        stall_send(socket, packet);
+        reads.release_cycle = packet.arrival_cycle + longint'(refill) - 1;
+      end
+    join
+    checkpoint("socket disabled in a stall");
+    reads.release_cycle = 0;
+    $display("continuation stall: socket %0d disabled from cycle %0d to %0d after the first beat, refill at %0d", socket,
+             start - packet.arrival_cycle, done - packet.arrival_cycle, refill);
+    if (done - packet.arrival_cycle >= longint'(refill))
+      model.fail($sformatf("socket %0d disabled %0d cycles after the first beat, not before the refill at %0d", socket,
+                           done - packet.arrival_cycle, refill));
+    if (packet.state == PACKET_DROPPED)
+      model.fail($sformatf("%s dropped, so socket %0d was disabled before its first frame", model.describe(packet), socket));
+    else if (resumed_at(packet) - stall_reference < 61)
+      model.fail($sformatf("socket disabled in a stall: %s %s, 2 frames at least 61 cycles late expected",
+                           model.describe(packet), outcome(packet)));
+    check_stall_end(socket, 60, "socket disabled in a stall");
+  endtask
+
+  task automatic stall_recover(int socket);
+    retire_socket(socket);
+    if (model.read_error_bits[socket]) begin
+      reg_write(socket < 32 ? REG_READ_ERROR_LO : REG_READ_ERROR_HI, 32'h1 << (socket % 32), 4'hF, 1'b0);
+      model.read_error_bits[socket] = 1'b0;
+    end
+    stall_socket(socket);
+  endtask
+
+  // a read that returns an error neither wakes nor ends the stall, and a second read in flight ends it
+  task automatic case_stall_read_error(int socket, bit second);
+    rxe_packet packet;
+    rxe_frame good;
+    longint start;
+    if (cached_frames(socket) == 0)
+      feed(socket, 1, 1'b0);
+    reads.error_socket = socket;
+    feed(socket, 1, 1'b1);
+    if (second) begin
+      feed(socket, 1, 1'b1);
+      good = fed_frame;
+    end
+    stall_records.delete();
+    stall_send(socket, packet);
+    reads.release_cycle = packet.arrival_cycle + longint'(stall_base + 10) - 1;
+    reads.release_beats = 1;
+    start = cycle;
+    while (!model.sockets[socket].read_error && cycle - start < 2000)
+      @(posedge core_clk);
+    if (!model.sockets[socket].read_error)
+      model.fail($sformatf("no refill read error of socket %0d", socket));
+    reads.release_cycle = packet.arrival_cycle + longint'(stall_base + 40) - 1;
+    checkpoint("read error in a stall");
+    reads.release_cycle = 0;
+    check_stall_end(socket, second ? 40 : STALL_NONE, "read error in a stall");
+    if (!second)
+      check_refused(packet, "read error in a stall");
+    else if (resumed_at(packet) - stall_reference != 41 || packet.frames[1] != good)
+      model.fail($sformatf("read error in a stall: %s %s, frame %h 41 cycles late expected", model.describe(packet),
+                           outcome(packet), good.base));
+  endtask
+
+  // two lanes stall on one socket; each refilled frame goes to one of them, and the other is refused. A packet of
+  // another socket holds the first lane on master 0, so the first packet waits in that lane's slot while the second
+  // stalls in the next lane, and it stalls once master 0 is let go
+  task automatic case_stall_two_lanes(int socket, int other, int frames);
+    rxe_packet first;
+    rxe_packet second;
+    rxe_frame head;
+    longint start;
+    longint refill_at;
+    int resumed;
+    while (cached_frames(other) < model.lanes)
+      feed(other, model.lanes - cached_frames(other), 1'b0);
+    while (cached_frames(socket) < 2)
+      feed(socket, 1, 1'b0);
+    head = model.sockets[socket].fill_order[0];
+    feed(socket, frames, 1'b1);
+    writes[0].aw_ready_permille = 0;
+    writes[0].w_ready_permille = 0;
+    stall_records.delete();
+    send(make(other, 512));
+    for (int i = 1; i < model.lanes; i++)
+      send(make(other, 64));
+    first = make(socket, STALL_LENGTH);
+    second = make(socket, STALL_LENGTH);
+    send(first);
+    send(second);
+    start = cycle;
+    while (second.arrival < 0 && cycle - start < 2000)
+      @(posedge core_clk);
+    while (cycle < second.arrival_cycle + longint'(stall_base + 4))
+      @(posedge core_clk);
+    writes[0].aw_ready_permille = 1000;
+    writes[0].w_ready_permille = 1000;
+    start = cycle;
+    while (head.w_beats < 8 && cycle - start < 500)
+      @(posedge core_clk);
+    refill_at = cycle + 10;
+    reads.release_cycle = refill_at - 1;
+    if (refill_at - second.arrival_cycle > longint'(stall_base + 50))
+      model.fail($sformatf("two lanes in a stall: the first packet filled its frame %0d cycles after the second one's first beat",
+                           cycle - second.arrival_cycle));
+    checkpoint("two lanes in a stall");
+    reads.release_cycle = 0;
+    resumed = int'(resumed_at(first) >= 0) + int'(resumed_at(second) >= 0);
+    $display("continuation stall: two lanes of socket %0d, refill %0d cycles after the second first beat, %0d of %0d continued",
+             socket, refill_at - second.arrival_cycle, resumed, 2);
+    if (resumed != frames || first.lane == second.lane || first.frames.size() == 0 || second.frames.size() == 0)
+      model.fail($sformatf("%s and %s stalled together in lanes %0d and %0d with %0d frames refilled: %0d continued",
+                           model.describe(first), model.describe(second), first.lane, second.lane, frames, resumed));
+    if (probe_on && (stalls_ended(socket, STALL_GRANTED) != frames || stalls_ended(socket, STALL_REFUSED) != 2 - frames))
+      model.fail($sformatf("two lanes in a stall with %0d frames refilled: %0d stalls of socket %0d granted and %0d refused",
+                           frames, stalls_ended(socket, STALL_GRANTED), socket, stalls_ended(socket, STALL_REFUSED)));
+    if (resumed_at(first) < 0)
+      check_refused(first, "two lanes in a stall");
+    if (resumed_at(second) < 0)
+      check_refused(second, "two lanes in a stall");
+  endtask
+
+  // two packets of the socket stall in lanes A and B, B next after A in the pick. The first packet waits in lane A
+  // behind a packet of the other socket until master 0 is let go lead cycles after the second first beat, while the
+  // second stalls in lane B at once. The two refills are reads of one frame each, held until both beats are let go
+  task automatic stall_pair(int socket, int other, int lead, output rxe_packet first, output rxe_packet second,
+                            output longint released, output rxe_frame refills[2]);
+    int turn = (model.lanes - model.rotation_count % model.lanes) % model.lanes;
+    longint start;
+    while (cached_frames(other) < model.lanes + turn)
+      feed(other, model.lanes + turn - cached_frames(other), 1'b0);
+    for (int i = 0; i < turn; i++)
+      send(make(other, 64));
+    checkpoint("lane rotation");
+    while (cached_frames(socket) < 2)
+      feed(socket, 1, 1'b0);
+    if (cached_frames(socket) != 2)
+      model.fail($sformatf("socket %0d holds %0d frames before a late wake trial, 2 expected", socket,
+                           cached_frames(socket)));
+    foreach (refills[i]) begin
+      feed(socket, 1, 1'b1);
+      refills[i] = fed_frame;
+    end
+    writes[0].aw_ready_permille = 0;
+    writes[0].w_ready_permille = 0;
+    stall_records.delete();
+    send(make(other, 512));
+    for (int i = 1; i < model.lanes; i++)
+      send(make(other, 64));
+    first = make(socket, STALL_LENGTH);
+    second = make(socket, STALL_LENGTH);
+    send(first);
+    send(second);
+    start = cycle;
+    while (second.arrival < 0 && cycle - start < 2000)
+      @(posedge core_clk);
+    released = second.arrival_cycle + longint'(lead);
+    while (cycle < released)
+      @(posedge core_clk);
+    writes[0].aw_ready_permille = 1000;
+    writes[0].w_ready_permille = 1000;
+  endtask
+
+  // the stall of a lane in the last trial
+  function automatic int stall_of(int lane);
+    foreach (stall_records[i])
+      if (stall_records[i].lane == lane)
+        return i;
+    return -1;
+  endfunction
+
+  task automatic release_refills(longint from);
+    reads.release_cycle = from;
+    reads.release_beats = 2;
+  endtask
+
+  // A is woken by a refill in its stall cycle 61, loses that frame to B, is served again in stall cycle 63 and finds
+  // the count at 0 in the cycle in which a second refill is counted. That refill came in time, so it wakes A in
+  // stall cycle 64 and A is granted in S + 66. The trials are placed from the monitor's stall records, so the case
+  // runs only with the probe
+  task automatic case_stall_late_wake(int socket, int other);
+    rxe_packet first;
+    rxe_packet second;
+    rxe_frame refills[2];
+    longint released;
+    longint start;
+    int lane_a;
+    int lane_b;
+    int a;
+    int b;
+    int lead;
+    int lag;
+    int gap;
+    bit placed = 1'b0;
+
+    // placing trial, refills near stall cycle 20
+    stall_pair(socket, other, stall_base + 4, first, second, released, refills);
+    lane_a = model.rotation_count % model.lanes;
+    lane_b = (lane_a + 1) % model.lanes;
+    start = cycle;
+    while (!lane_stalled[lane_a] && cycle - start < 2000)
+      @(posedge core_clk);
+    release_refills(lane_start[lane_a] + 20);
+    checkpoint("late wake, placing trial");
+    reads.release_cycle = 0;
+    a = stall_of(lane_a);
+    b = stall_of(lane_b);
+    if (a < 0 || b < 0 || stall_records[a].outcome != STALL_GRANTED || stall_records[b].outcome != STALL_GRANTED) begin
+      model.fail($sformatf("late wake, placing trial: lanes %0d and %0d did not both stall and continue", lane_a, lane_b));
+      return;
+    end
+    lead = int'(stall_records[b].start - second.arrival_cycle) + 2 - int'(stall_records[a].start - released);
+    lag = int'(stall_records[a].start) + stall_records[a].first_refill - int'(refills[0].refill_first);
+
+    // B must be served last before A's stall and still wake at A's stall cycle 61, so A's stall begins one or two
+    // cycles after B's. Near B's stall, A's moves with master 0 in steps of two cycles, so a trial that misses is
+    // ended with early refills and the next one moves master 0 by the error
+    for (int trial = 0; trial < 3 && !placed; trial++) begin
+      stall_pair(socket, other, lead, first, second, released, refills);
+      start = cycle;
+      while (!lane_stalled[lane_a] && cycle - start < 2000)
+        @(posedge core_clk);
+      gap = int'(lane_start[lane_a] - lane_start[lane_b]);
+      placed = lane_stalled[lane_a] && lane_stalled[lane_b] && (gap == 1 || gap == 2);
+      $display("continuation stall: late wake trial with master 0 let go %0d cycles after the second first beat, lane %0d stalled %0d cycles after lane %0d",
+               lead, lane_a, gap, lane_b);
+      release_refills(placed ? lane_start[lane_a] + 61 - longint'(lag) - 1 : lane_start[lane_a] + 20);
+      checkpoint("late wake in a stall");
+      reads.release_cycle = 0;
+      lead += 2 - gap;
+    end
+    if (!placed) begin
+      model.fail($sformatf("late wake: lane %0d did not stall one or two cycles after lane %0d in 3 trials", lane_a, lane_b));
+      return;
+    end
+
+    a = stall_of(lane_a);
+    b = stall_of(lane_b);
+    if (a < 0 || b < 0 || stall_records.size() != 2) begin
+      model.fail($sformatf("late wake: %0d stalls ended, lanes %0d and %0d expected", stall_records.size(), lane_a, lane_b));
+      return;
+    end
+    $display("continuation stall: late wake of lane %0d from cycle S = %0d, lane %0d from S - %0d, refills in stall cycles %0d and %0d, refusing service with a refill in stall cycle %0d, %s in S + %0d",
+             lane_a, stall_records[a].start, lane_b, stall_records[a].start - stall_records[b].start,
+             stall_records[a].first_refill, stall_records[a].wake_refill, stall_records[a].refill_service,
+             stall_records[a].outcome == STALL_REFUSED ? "refused" : "granted",
+             stall_records[a].answer - stall_records[a].start);
+    if (stall_records[a].first_refill != 61 || stall_records[a].refill_service != 63)
+      model.fail($sformatf("late wake: lane %0d saw its first refill in stall cycle %0d and a refusing service with a refill in stall cycle %0d, 61 and 63 intended",
+                           lane_a, stall_records[a].first_refill, stall_records[a].refill_service));
+    if (stall_records[a].outcome != STALL_GRANTED || stall_records[a].wake_refill != 63 ||
+        stall_records[a].answer != stall_records[a].start + 66)
+      model.fail($sformatf("late wake: lane %0d %s in S + %0d after the refill in stall cycle %0d, granted in S + 66 from stall cycle 63 expected",
+                           lane_a, stall_outcome(stall_records[a].outcome), stall_records[a].answer - stall_records[a].start,
+                           stall_records[a].wake_refill));
+    if (stall_records[b].outcome != STALL_GRANTED)
+      model.fail($sformatf("late wake: lane %0d %s, granted expected", lane_b, stall_outcome(stall_records[b].outcome)));
+    if (resumed_at(second) < 0 || second.frames[1] != refills[0] || resumed_at(first) < 0 || first.frames[1] != refills[1])
+      model.fail($sformatf("late wake: %s and %s did not continue in frames %h and %h", model.describe(second),
+                           model.describe(first), refills[0].base, refills[1].base));
+    if (cached_frames(socket) != 0)
+      model.fail($sformatf("late wake: %0d frames of socket %0d left in the cache", cached_frames(socket), socket));
+  endtask
+
+  // every socket, each in turn, is granted a refill in stall cycle 63
+  task automatic case_stall_sockets();
+    rxe_packet packet;
+    set_slaves(1000, 10, 10, 20, 20);
+    for (int s = 0; s < SOCKETS; s++) begin
+      stall_socket(s);
+      if (s == 0)
+        stall_calibrate(s);
+      stall_expect(s, STALL_LAST, packet);
+      retire_socket(s);
+    end
+  endtask
+
   // ring placement and wrap
 
   task automatic test_rings();
@@ -1307,6 +2051,21 @@
     if (refed.state != PACKET_POSTED || refed.frames_used != 2)
       model.fail($sformatf("%s posted in %0d frames after the refill", model.describe(refed), refed.frames_used));
 
+    // continuation stalls
+    set_slaves(1000, 10, 10, 20, 20);
+    stall_socket(32);
+    case_stall_cycles(32);
+    stall_socket(33);
+    case_stall_two_lanes(32, 33, 2);
+    case_stall_two_lanes(32, 33, 1);
+    if (probe_on)
+      case_stall_late_wake(32, 33);
+    case_stall_read_error(32, 1'b1);
+    stall_recover(32);
+    case_stall_read_error(32, 1'b0);
+    stall_recover(32);
+    case_stall_disabled(32);
+
     case_three_beats(per_packet);
     $display("FIGURE cycles_per_packet_three_beats %0.3f", per_packet);
     if (per_packet > 2.0005)
@@ -2170,6 +2929,8 @@
       end
     $display("core reset during an access: %0d ended OKAY, %0d with PSLVERR", okay, refused);
 
+    case_stall_reset(40);
+    set_slaves(900, 5, 80, 20, 60);
     case_reset_entry();
     setup_reset_traffic();
     wait_cycles(1500);
@@ -2177,6 +2938,43 @@
     finish_test(32'h0);
   endtask
 
+  // a core reset in a stall loses the packet and leaves no stall behind
+  task automatic case_stall_reset(int socket);
+    rxe_packet packet;
+    rxe_packet after;
+    int reference = -1;
+    set_slaves(1000, 10, 10, 20, 20);
+    stall_socket(socket);
+    stall_calibrate(socket);
+    feed(socket, 1, 1'b0);
+    stall_records.delete();
+    stall_send(socket, packet);
+    while (cycle < packet.arrival_cycle + longint'(stall_base + 2 + 40))
+      @(posedge core_clk);
+    if (packet.state == PACKET_POSTED)
+      model.fail($sformatf("%s posted %0d cycles after its first beat, within its stall", model.describe(packet),
+                           packet.completion_cycle - packet.arrival_cycle));
+    pulse_core_reset(RESET_LENGTH);
+    wait_core_ready(20);
+    wait_cycles(40);
+    model.resolve_waiting();
+    if (packet.state != PACKET_ABANDONED)
+      model.fail($sformatf("%s survived a core reset in its stall", model.describe(packet)));
+    if (probe_on && stall_records.size() != 0)
+      model.fail($sformatf("a stall of socket %0d ended %s before the core reset", socket,
+                           stall_outcome(stall_records[0].outcome)));
+
+    stall_socket(socket);
+    stall_trial(socket, STALL_READY, after);
+    if (resumed_at(after) != stall_reference)
+      model.fail($sformatf("after a core reset in a stall, %s wrote frame 1 from cycle %0d after its first beat, %0d before",
+                           model.describe(after), resumed_at(after), stall_reference));
+    stall_expect(socket, STALL_LAST, after);
+    stall_trial(socket, STALL_NONE, after);
+    check_refused(after, "no refill after a core reset in a stall");
+    retire_socket(socket);
+  endtask
+
   // readies and valids at the assertion of core reset
 
   function automatic string ports_not_low();
