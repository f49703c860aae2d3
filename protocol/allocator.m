const
  SOCKETS: 2;
  CACHE_SIZE: 8;
  BANKS: 2;
  FILL_GROUP: 4;
  WATERMARK: 6;
  READS_PER_SOCKET: 2;
  READ_SLOTS: SOCKETS * READS_PER_SOCKET;

  -- entries carry their fill index modulo the cache size as a token, so a lost or repeated entry shows
  TOKEN_WRAP: CACHE_SIZE;

type
  socket_t: 0..SOCKETS - 1;
  request_t: 0..SOCKETS;
  slot_t: 0..CACHE_SIZE - 1;
  token_t: 0..TOKEN_WRAP - 1;
  count_t: 0..CACHE_SIZE;
  entries_t: 1..FILL_GROUP;

  read_t: record
    socket: socket_t;
    start: token_t;
    entries: entries_t;
  end;

  writer_t: record
    busy: boolean;
    socket: socket_t;
    slot: slot_t;
    start: token_t;
    entries: entries_t;
    written: array [0..FILL_GROUP - 1] of boolean;
  end;

var
  head: array [socket_t] of slot_t;
  count: array [socket_t] of count_t;
  cache: array [socket_t] of array [slot_t] of token_t;
  fill_consumer: array [socket_t] of token_t;
  next_grant: array [socket_t] of token_t;

  reads: array [0..READ_SLOTS - 1] of read_t;
  read_count: 0..READ_SLOTS;
  writer: writer_t;

  -- header register, SOCKETS means empty
  header: request_t;

function in_flight(s: socket_t): 0..2 * FILL_GROUP;
var n: 0..2 * FILL_GROUP;
begin
  n := 0;
  for i: 0..READ_SLOTS - 1 do
    if i < read_count then
      if reads[i].socket = s then n := n + reads[i].entries; end;
    end;
  end;
  if writer.busy & writer.socket = s then n := n + writer.entries; end;
  return n;
end;

function reads_of(s: socket_t): 0..READ_SLOTS;
var n: 0..READ_SLOTS;
begin
  n := 0;
  for i: 0..READ_SLOTS - 1 do
    if i < read_count then
      if reads[i].socket = s then n := n + 1; end;
    end;
  end;
  if writer.busy & writer.socket = s then n := n + 1; end;
  return n;
end;

function refill_wanted(s: socket_t): boolean;
begin
  return count[s] < WATERMARK
    & reads_of(s) < READS_PER_SOCKET
    & count[s] + in_flight(s) + FILL_GROUP <= CACHE_SIZE;
end;

startstate "reset"
begin
  undefine cache;
  undefine reads;
  undefine writer;
  for s: socket_t do
    head[s] := 0;
    count[s] := 0;
    fill_consumer[s] := 0;
    next_grant[s] := 0;
  end;
  read_count := 0;
  writer.busy := false;
  header := SOCKETS;
end;

-- one rule is one clock cycle. The rule parameters are the inputs of the cycle: a lane's continuation
-- request, a new header (registered for the next cycle), whether the R channel has a beat, which
-- socket the fetcher picks, and how many entries its read takes (limited by the producer index and
-- the group end). A continuation always wins the grant, so the lane's request is served in the cycle
-- it is raised.
ruleset continuation: request_t; new_header: request_t; r_valid: boolean;
        pick: request_t; available: entries_t do
  rule "cycle"
    (new_header = SOCKETS | header = SOCKETS)
    & (r_valid -> read_count > 0 & !writer.busy)
    & (pick != SOCKETS -> refill_wanted(pick)
                          & available <= FILL_GROUP - fill_consumer[pick] % FILL_GROUP)
    & (pick = SOCKETS -> available = 1)
  ==>
  var granted: request_t;
  var read_bank: 0..BANKS;
  var refilled: request_t;
  var refill_entries: 0..FILL_GROUP;
  var bank_used: array [0..BANKS - 1] of boolean;
  var slot: slot_t;
  var done: boolean;
  var next_count: 0..CACHE_SIZE + FILL_GROUP;
  begin
    granted := SOCKETS;
    read_bank := BANKS;
    refilled := SOCKETS;
    refill_entries := 0;
    for b: 0..BANKS - 1 do bank_used[b] := false; end;

    -- allocator, continuation first
    if continuation != SOCKETS then
      if count[continuation] > 0 then granted := continuation; end;
    elsif header != SOCKETS then
      if count[header] > 0 then granted := header; end;
      header := SOCKETS;
    end;

    if granted != SOCKETS then
      slot := head[granted];
      assert !isundefined(cache[granted][slot]) "grant reads an empty cache entry";
      assert cache[granted][slot] = next_grant[granted] "entry granted twice or skipped";
      read_bank := slot % BANKS;
      undefine cache[granted][slot];
      next_grant[granted] := (next_grant[granted] + 1) % TOKEN_WRAP;
    end;

    -- refill writer takes the R beat when idle
    if r_valid & !writer.busy then
      writer.busy := true;
      writer.socket := reads[0].socket;
      writer.slot := (head[reads[0].socket] + count[reads[0].socket]) % CACHE_SIZE;
      writer.start := reads[0].start;
      writer.entries := reads[0].entries;
      for i: 0..FILL_GROUP - 1 do writer.written[i] := false; end;
      for i: 0..READ_SLOTS - 2 do
        if i + 1 < read_count then reads[i] := reads[i + 1]; end;
      end;
      undefine reads[read_count - 1];
      read_count := read_count - 1;
    end;

    -- each bank takes one write a cycle. The grant's read keeps its bank, and the refill write
    -- of that bank waits a cycle, so a beat can take more than two cycles to land.
    if read_bank != BANKS then bank_used[read_bank] := true; end;
    if writer.busy then
      for i: 0..FILL_GROUP - 1 do
        if i < writer.entries & !writer.written[i] then
          slot := (writer.slot + i) % CACHE_SIZE;
          if !bank_used[slot % BANKS] then
            bank_used[slot % BANKS] := true;
            assert isundefined(cache[writer.socket][slot]) "refill write over a cached entry";
            cache[writer.socket][slot] := (writer.start + i) % TOKEN_WRAP;
            writer.written[i] := true;
          end;
        end;
      end;
      done := true;
      for i: 0..FILL_GROUP - 1 do
        if i < writer.entries & !writer.written[i] then done := false; end;
      end;
      if done then
        refilled := writer.socket;
        refill_entries := writer.entries;
        undefine writer;
        writer.busy := false;
      end;
    end;

    -- fetcher, deciding on the counts at the start of the cycle
    if pick != SOCKETS then
      assert read_count < READ_SLOTS "read queue overflow";
      reads[read_count].socket := pick;
      reads[read_count].start := fill_consumer[pick];
      reads[read_count].entries := available;
      fill_consumer[pick] := (fill_consumer[pick] + available) % TOKEN_WRAP;
      read_count := read_count + 1;
    end;

    -- combined count update
    for s: socket_t do
      next_count := count[s];
      if refilled = s then next_count := next_count + refill_entries; end;
      if granted = s then
        assert next_count > 0 "count below zero";
        next_count := next_count - 1;
        head[s] := (head[s] + 1) % CACHE_SIZE;
      end;
      assert next_count <= CACHE_SIZE "count above the cache size";
      count[s] := next_count;
    end;

    if new_header != SOCKETS then header := new_header; end;
  end;
end;

invariant "cached entries are contiguous from the head"
  forall s: socket_t do
    forall i: 0..CACHE_SIZE - 1 do
      i < count[s] ->
        (!isundefined(cache[s][(head[s] + i) % CACHE_SIZE])
         & cache[s][(head[s] + i) % CACHE_SIZE] = (next_grant[s] + i) % TOKEN_WRAP)
    end
  end;

invariant "no entry lost between the ring and the grants"
  forall s: socket_t do
    (next_grant[s] + count[s] + in_flight(s)) % TOKEN_WRAP = fill_consumer[s]
  end;

invariant "cache room covers the entries in flight"
  forall s: socket_t do
    count[s] + in_flight(s) <= CACHE_SIZE
  end;
