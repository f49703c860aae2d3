diff -u a/protocol/allocator.m b/protocol/allocator.m
--- a/protocol/allocator.m
+++ b/protocol/allocator.m
@@ -1,22 +1,31 @@
 const
   SOCKETS: 2;
-  CACHE_SIZE: 8;
+  LANES: 3;
+  LANE_SETS: 8;
+  CACHE_SIZE: 4;
   BANKS: 2;
-  FILL_GROUP: 4;
-  WATERMARK: 6;
-  READS_PER_SOCKET: 2;
+  FILL_GROUP: 2;
+  WATERMARK: 3;
+  READS_PER_SOCKET: 1;
   READ_SLOTS: SOCKETS * READS_PER_SOCKET;
 
   -- entries carry their fill index modulo the cache size as a token, so a lost or repeated entry shows
   TOKEN_WRAP: CACHE_SIZE;
 
+  -- the stall counter stops here, 64 in the RTL
+  STALL_LIMIT: 4;
+
 type
   socket_t: 0..SOCKETS - 1;
   request_t: 0..SOCKETS;
+  lane_t: 0..LANES - 1;
+  lane_set_t: 0..LANE_SETS - 1;
   slot_t: 0..CACHE_SIZE - 1;
   token_t: 0..TOKEN_WRAP - 1;
   count_t: 0..CACHE_SIZE;
   entries_t: 1..FILL_GROUP;
+  stall_t: 0..STALL_LIMIT;
+  stall_cycle_t: 0..STALL_LIMIT + 1;
 
   read_t: record
     socket: socket_t;
@@ -43,10 +52,51 @@
   reads: array [0..READ_SLOTS - 1] of read_t;
   read_count: 0..READ_SLOTS;
   writer: writer_t;
+  fill_done: boolean;
+  refill_urgent: boolean;
 
   -- header register, SOCKETS means empty
   header: request_t;
 
+  -- lanes
+  cont_req: array [lane_t] of boolean;
+  answered: array [lane_t] of boolean;
+
+  -- continuation pick and answer
+  pick_valid: boolean;
+  pick_lane: lane_t;
+  cont_last: lane_t;
+  cont_done: array [lane_t] of boolean;
+  cont_ok: boolean;
+
+  -- continuation stall
+  parked: array [lane_t] of boolean;
+  stall_count: array [lane_t] of stall_t;
+  refill_late: boolean;
+
+  -- checker state, from the stall rules of the specification
+  stalled: array [lane_t] of boolean;
+  stall_cycle: array [lane_t] of stall_cycle_t;
+  woken_in_time: array [lane_t] of boolean;
+  owed: array [lane_t] of count_t;
+  found_entry: array [lane_t] of boolean;
+
+function lane_socket(i: lane_t): socket_t;
+begin
+  if i < LANES - 1 then return 0; end;
+  return 1;
+end;
+
+function lane_in(set: lane_set_t; i: lane_t): boolean;
+var rest: lane_set_t;
+begin
+  rest := set;
+  for j: lane_t do
+    if j < i then rest := rest / 2; end;
+  end;
+  return rest % 2 = 1;
+end;
+
 function in_flight(s: socket_t): 0..2 * FILL_GROUP;
 var n: 0..2 * FILL_GROUP;
 begin
@@ -93,42 +143,129 @@
   end;
   read_count := 0;
   writer.busy := false;
+  fill_done := false;
+  refill_urgent := false;
   header := SOCKETS;
+  pick_valid := false;
+  pick_lane := 0;
+  cont_last := 0;
+  cont_ok := false;
+  refill_late := false;
+  for i: lane_t do
+    cont_req[i] := false;
+    answered[i] := false;
+    cont_done[i] := false;
+    parked[i] := false;
+    stall_count[i] := 0;
+    stalled[i] := false;
+    stall_cycle[i] := 0;
+    woken_in_time[i] := false;
+    owed[i] := 0;
+    found_entry[i] := false;
+  end;
 end;
 
--- one rule is one clock cycle. The rule parameters are the inputs of the cycle: a lane's continuation
--- request, a new header (registered for the next cycle), whether the R channel has a beat, which
--- socket the fetcher picks, and how many entries its read takes (limited by the producer index and
--- the group end). A continuation always wins the grant, so the lane's request is served in the cycle
--- it is raised.
-ruleset continuation: request_t; new_header: request_t; r_valid: boolean;
+-- one rule is one clock cycle. The rule parameters are the inputs of the cycle: the lanes that raise a
+-- continuation request (seen from the next cycle), a new header (registered for the next cycle), whether
+-- the R channel has a beat, which socket the fetcher picks, and how many entries its read takes (limited
+-- by the producer index and the group end). Lanes 0 to LANES - 2 ask for socket 0 and the last lane for
+-- socket 1. A lane holds its request until answered and can raise the next one a cycle after the answer.
+-- Headers come for socket 0 only, the socket on which they compete with two lanes.
+ruleset raise: lane_set_t; new_header: request_t; r_valid: boolean;
         pick: request_t; available: entries_t do
   rule "cycle"
     (new_header = SOCKETS | header = SOCKETS)
+    & (new_header = 0 | new_header = SOCKETS)
     & (r_valid -> read_count > 0 & !writer.busy)
     & (pick != SOCKETS -> refill_wanted(pick)
                           & available <= FILL_GROUP - fill_consumer[pick] % FILL_GROUP)
     & (pick = SOCKETS -> available = 1)
+    & (forall i: lane_t do lane_in(raise, i) -> !cont_req[i] & !answered[i] end)
   ==>
+  var service: boolean;
+  var header_turn: boolean;
+  var pick_socket: socket_t;
   var granted: request_t;
   var read_bank: 0..BANKS;
   var refilled: request_t;
   var refill_entries: 0..FILL_GROUP;
   var bank_used: array [0..BANKS - 1] of boolean;
   var slot: slot_t;
-  var done: boolean;
+  var left: boolean;
   var next_count: 0..CACHE_SIZE + FILL_GROUP;
+  var refused: array [lane_t] of boolean;
+  var woken: array [lane_t] of boolean;
+  var stall_more: array [lane_t] of boolean;
+  var reply: array [lane_t] of boolean;
+  var reply_ok: array [lane_t] of boolean;
+  var candidate: array [lane_t] of boolean;
+  var found: boolean;
+  var winner: lane_t;
+  var empty_service: boolean;
+  var refill_in_time: array [lane_t] of boolean;
   begin
     granted := SOCKETS;
     read_bank := BANKS;
-    refilled := SOCKETS;
     refill_entries := 0;
     for b: 0..BANKS - 1 do bank_used[b] := false; end;
+    pick_socket := lane_socket(pick_lane);
+    refilled := SOCKETS;
+    if fill_done then refilled := writer.socket; end;
+
+    -- stall terms
+    for i: lane_t do
+      refused[i] := cont_done[i] & !cont_ok;
+      woken[i] := (stall_count[i] < STALL_LIMIT - 1 & refilled = lane_socket(i) & (parked[i] | refused[i]))
+                | (refused[i] & refill_late & stall_count[i] < STALL_LIMIT);
+      stall_more[i] := refused[i] & stall_count[i] < STALL_LIMIT;
+      reply[i] := (cont_done[i] & cont_ok) | (stall_count[i] = STALL_LIMIT & (cont_done[i] | parked[i]));
+      reply_ok[i] := cont_done[i] & cont_ok;
+    end;
+
+    -- grant decision
+    service := pick_valid & !refill_urgent;
+    header_turn := header != SOCKETS & !pick_valid & !refill_urgent & !(refill_late & !cont_ok);
+
+    -- answers against the stall rules
+    for i: lane_t do
+      if reply[i] & !reply_ok[i] then
+        assert stalled[i] & stall_cycle[i] = STALL_LIMIT + 1 "refusal before stall cycle 65";
+        assert owed[i] = 0 "refill in stall cycles 0 to 63 ends in a refusal";
+      end;
+      if reply_ok[i] then
+        assert found_entry[i] "grant answer from a service that found no entry";
+      end;
+      if stalled[i] & stall_cycle[i] = STALL_LIMIT + 1 & !reply[i] then
+        assert woken_in_time[i] & !cont_done[i] "stalled request not answered in time";
+      end;
+    end;
+
+    if header_turn & count[header] > 0 then
+      for i: lane_t do
+        if lane_socket(i) = header then
+          assert !woken_in_time[i] "header takes the frame of a woken request";
+        end;
+      end;
+    end;
 
-    -- allocator, continuation first
-    if continuation != SOCKETS then
-      if count[continuation] > 0 then granted := continuation; end;
-    elsif header != SOCKETS then
+    -- continuation pick
+    for i: lane_t do
+      candidate[i] := cont_req[i] & !(pick_valid & pick_lane = i)
+                    & ((!cont_done[i] & !parked[i]) | woken[i]);
+    end;
+    found := false;
+    winner := 0;
+    for i: lane_t do
+      if !found & candidate[i] & i > cont_last then found := true; winner := i; end;
+    end;
+    for i: lane_t do
+      if !found & candidate[i] & i <= cont_last then found := true; winner := i; end;
+    end;
+
+    -- allocator
+    if service then
+      if count[pick_socket] > 0 then granted := pick_socket; end;
+    elsif header_turn then
       if count[header] > 0 then granted := header; end;
       header := SOCKETS;
     end;
@@ -143,7 +280,7 @@
     end;
 
     -- refill writer takes the R beat when idle
-    if r_valid & !writer.busy then
+    if r_valid then
       writer.busy := true;
       writer.socket := reads[0].socket;
       writer.slot := (head[reads[0].socket] + count[reads[0].socket]) % CACHE_SIZE;
@@ -157,8 +294,9 @@
       read_count := read_count - 1;
     end;
 
-    -- each bank takes one write a cycle. The grant's read keeps its bank, and the refill write
-    -- of that bank waits a cycle, so a beat can take more than two cycles to land.
+    -- each bank takes one write a cycle and the grant's read keeps its bank. A beat written whole in
+    -- its first cycle is counted in the next one. Otherwise the next cycle holds every grant, writes
+    -- the rest and is counted.
     if read_bank != BANKS then bank_used[read_bank] := true; end;
     if writer.busy then
       for i: 0..FILL_GROUP - 1 do
@@ -172,15 +310,20 @@
           end;
         end;
       end;
-      done := true;
+      left := false;
       for i: 0..FILL_GROUP - 1 do
-        if i < writer.entries & !writer.written[i] then done := false; end;
+        if i < writer.entries & !writer.written[i] then left := true; end;
       end;
-      if done then
-        refilled := writer.socket;
+      if fill_done then
+        assert !left "refill counted before its last write";
         refill_entries := writer.entries;
         undefine writer;
         writer.busy := false;
+        fill_done := false;
+        refill_urgent := false;
+      else
+        fill_done := true;
+        refill_urgent := left;
       end;
     end;
 
@@ -194,6 +337,20 @@
       read_count := read_count + 1;
     end;
 
+    -- checker state before the count update
+    for i: lane_t do
+      empty_service := service & pick_lane = i & count[lane_socket(i)] = 0;
+      found_entry[i] := service & pick_lane = i & count[lane_socket(i)] > 0;
+      if service & pick_lane = i then woken_in_time[i] := false; end;
+      refill_in_time[i] := (stalled[i] | empty_service) & !found_entry[i] & refilled = lane_socket(i)
+                           & stall_cycle[i] < STALL_LIMIT;
+      if refill_in_time[i] then woken_in_time[i] := true; end;
+      if stalled[i] | empty_service then
+        stalled[i] := true;
+        if stall_cycle[i] < STALL_LIMIT + 1 then stall_cycle[i] := stall_cycle[i] + 1; end;
+      end;
+    end;
+
     -- combined count update
     for s: socket_t do
       next_count := count[s];
@@ -207,6 +364,55 @@
       count[s] := next_count;
     end;
 
+    -- every entry cached during stall cycles 0 to 63 is one the stalled request may take
+    for i: lane_t do
+      if refill_in_time[i] then
+        owed[i] := count[lane_socket(i)];
+      elsif granted = lane_socket(i) & owed[i] > 0 then
+        owed[i] := owed[i] - 1;
+      end;
+    end;
+
+    -- stall counter and parking
+    for i: lane_t do
+      if reply[i] then
+        stall_count[i] := 0;
+      elsif stall_more[i] | stall_count[i] != 0 then
+        if stall_count[i] < STALL_LIMIT then stall_count[i] := stall_count[i] + 1; end;
+      end;
+      parked[i] := (parked[i] | stall_more[i]) & !woken[i] & !reply[i];
+    end;
+    refill_late := service & refilled = pick_socket;
+
+    -- answer and pick registers
+    for i: lane_t do
+      cont_done[i] := service & pick_lane = i;
+    end;
+    cont_ok := service & granted != SOCKETS;
+    if !pick_valid | service then
+      pick_valid := found;
+      -- the lane of an empty pick register is never read, so it is cleared to merge states
+      pick_lane := 0;
+      if found then
+        pick_lane := winner;
+        cont_last := winner;
+      end;
+    end;
+
+    -- lanes
+    for i: lane_t do
+      answered[i] := reply[i];
+      if reply[i] then
+        cont_req[i] := false;
+        stalled[i] := false;
+        stall_cycle[i] := 0;
+        woken_in_time[i] := false;
+        owed[i] := 0;
+      elsif lane_in(raise, i) then
+        cont_req[i] := true;
+      end;
+    end;
+
     if new_header != SOCKETS then header := new_header; end;
   end;
 end;
@@ -229,3 +435,8 @@
   forall s: socket_t do
     count[s] + in_flight(s) <= CACHE_SIZE
   end;
+
+invariant "a parked request is held by its lane"
+  forall i: lane_t do
+    parked[i] -> cont_req[i] & stalled[i]
+  end;
diff -u a/doc/protocol.rst b/doc/protocol.rst
--- a/doc/protocol.rst
+++ b/doc/protocol.rst
@@ -182,8 +182,140 @@
 
 The allocator model leaves out socket enables, read errors, the flush of a disabled socket, the
 doorbell (the producer index shows only as the size of each read), the lanes (a continuation request
-is an input of the cycle) and the fill cache read data after the grant. Neither model covers the two
-ECOs.
+is an input of the cycle) and the fill cache read data after the grant. The message model covers
+neither ECO. The allocator model of Revision B0 covers the continuation stall and is described below.
+
+Continuation stall model
+------------------------
+
+In Revision B0 the allocator model follows ``rxe_alloc`` with the continuation stall. Three lanes raise
+continuation requests (lanes 0 and 1 for socket 0, lane 2 for socket 1) and hold them until answered.
+The model keeps the RTL's round-robin pick register, the service one cycle after the pick, the
+registered answer (``cont_done``, ``cont_ok``), and the stall terms of the RTL as they are: the parked
+flags, the per-lane stall counter, the wake on ``fill_done_valid`` of the lane's socket, the
+``refill_late`` register and the header hold in the cycle after a refusing service. The refill writer
+follows the RTL's done pulse. A beat written whole in its first cycle is counted in the next cycle,
+and a beat that lost a bank to a grant is counted one cycle later with every grant held (the
+``refill_urgent`` hold). ``make model-b0`` builds the Revision B0 sources and runs the model.
+
+The stall counter stops at 4 instead of 64, so stall cycles 0 to 3 stand for 0 to 63 and the refusal
+comes in cycle S + 5. The counter starts, wakes and expires by the RTL's rules, with 63 and 64
+replaced by 3 and 4. The other sizes are cut down from the A0 allocator model as follows.
+
+.. list-table::
+   :header-rows: 1
+
+   * - parameter
+     - A0 allocator model
+     - stall model
+   * - lanes
+     - not modelled
+     - 3 (2 on socket 0, 1 on socket 1)
+   * - fill cache entries, banks, entries per read beat
+     - 8, 2, 4
+     - 4, 2, 2
+   * - refill rule
+     - count + in flight + 4 <= 8, at most 2 reads
+     - count + in flight + 2 <= 4, at most 1 read
+   * - watermark
+     - 6
+     - 3
+   * - headers
+     - both sockets
+     - socket 0 only
+   * - stall counter limit
+     - not modelled
+     - 4
+
+A beat holds at most one entry per bank, so the RTL's age hold after four cycles of pending writes
+never arises and is not modelled. One read per socket still lets a socket be refilled twice within
+the stall window, once by a read issued before the stall and once by a read issued after the first
+beat is counted.
+
+The checker follows each request from its first refusing service S with its own record of the stall
+cycle, separate from the RTL's counter, and checks the rules of the specification, Revision B0,
+Continuation stall.
+
+.. list-table::
+   :header-rows: 1
+
+   * - property
+     - how it is checked
+   * - refusal timing
+     - assert that a refusal comes no earlier than stall cycle 65
+   * - answer by stall cycle 65
+     - assert that a request still unanswered in stall cycle 65 or later has been woken in stall
+       cycles 0 to 63 and not yet served, and that a service then is answered in the next cycle
+   * - a refill in time ends with a grant
+     - the entries cached by a refill in stall cycles 0 to 63 are counted down by every grant of the
+       socket, and a refusal asserts that none of them is left
+   * - grant only from a non-empty socket
+     - assert that a grant answer follows a service that found the count above 0, and the A0 asserts
+       on the cache entry and the count
+   * - no header on a woken request's frame
+     - assert that a header grant never takes a frame of a socket with a request woken in stall cycles
+       0 to 63 and not yet served, which covers the cycle after ``refill_late``
+   * - fill-ring order, no entry used twice
+     - the A0 tokens and invariants, unchanged
+   * - no deadlock
+     - no reachable state without an enabled rule
+
+Each property was seen to fail on a broken copy of the model, run outside the repository: a refusal
+at stall cycle 63 (counter expiry at 3) fails the refusal timing, a counter that never expires fails
+the answer by stall cycle 65, a lane answer
+that ignores ``cont_ok`` fails the grant check, a model without the header hold fails the header
+check, a parked flag kept after the answer fails the invariant that a parked request is held by its
+lane, a rule disabled once a counter expires fails the deadlock check, and a head that is not
+advanced fails the A0 invariant on the cached entries.
+
+A liveness property that every request can be answered from every state was tried. Its pass did not
+finish within ten minutes at these sizes, so it is not part of the model. A request that stays
+parked past stall cycle 65 is still caught by the answer check, but a woken request that is never
+served again is not checked.
+
+The model found a counterexample against the first B0 RTL. A request that is woken, loses the
+refilled frame to another lane of its socket and is served again in stall cycle 63 parks again. If a
+refill of its socket is counted in that service cycle, ``refill_late`` woke the request only while
+the counter was below 63, and in the cycle after the service the counter is 63. The request was
+then refused in cycle S + 65 while the frame that came in stall cycle 63 stayed in the cache,
+although the specification grants a refill counted by stall cycle 63. The RTL now keeps the
+``refill_late`` wake open while the counter is below 64, and the specification says that such a
+request is woken in stall cycle 64 and answered one cycle after its next service. The bench case is
+given under Cases for the testbench.
+
+Results
+~~~~~~~
+
+.. list-table::
+   :header-rows: 1
+
+   * - model
+     - states
+     - rules fired
+     - time
+     - result
+   * - stall model, first B0 RTL
+     - 415,093 to 462,356
+     - 1,700,863 to 1,978,688
+     - 20 to 24 s
+     - refill in stall cycles 0 to 63 ends in a refusal
+   * - stall model, B0 RTL as patched
+     - 2,527,496
+     - 17,149,056
+     - 221 s
+     - no error
+
+The failing run stops at its first error, so its counts depend on the order in which the two threads
+reach it. The passing run takes most of the five minutes that a model may take.
+
+What the stall model leaves out
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Besides what the A0 allocator model leaves out, the stall model leaves out the lanes' packets (a lane
+asks for one fixed socket), the lane rotation, the decision queue and ``lane_ready`` (a header is
+taken whenever its turn comes), headers of socket 1, the fetcher's R beat registers (a read's beat
+is offered in any later cycle), the age hold of the refill writer, socket enables and ``sock_clear``,
+and stall counters longer than 4.
 
 Decisions
 ---------
@@ -266,3 +398,13 @@
   16 delays after the grant's packet. Since the fetcher has two R beat
   registers, ``rready`` no longer shows how long a beat is written, so the
   bench cannot see from the ports in which trials the collision occurred.
+
+Refill in the service cycle of a woken request at stall cycle 63
+  Lanes A and B (A with the lower number) carry packets of socket S0, whose cache is empty. A's
+  continuation is served in cycle S, finds the count at 0 and parks. A one-frame refill of S0 is
+  counted in S + 61 and wakes A. B's continuation request, which is pending by then, is picked ahead
+  of A, and B is served in S + 62 and takes the frame. A is picked in S + 62 and served in S + 63,
+  finds the count at 0 again and parks, while a second one-frame refill of S0 is counted in S + 63.
+  The specification grants that frame to A in S + 66. The first B0 RTL refused A in S + 65 and left
+  the frame in the cache. The model found the case with the counter stopping at 4, with the first refill counted
+  in S itself and the second in S + 3.
