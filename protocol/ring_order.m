const
  SOCKETS: 2;
  LANES: 2;
  MASTERS: 2;
  FRAMES: 2;
  FILL_SIZE: 4;
  FILL_GROUP: 4;
  CACHE_SIZE: 8;
  WATERMARK: 4;
  READS_PER_SOCKET: 2;
  COMPL_SIZE: 2;
  COMPL_GROUP: 2;
  PACKET_FRAMES: 2;
  QUEUE_SIZE: 2;
  COMPL_WRITES: 2;

  -- only this socket is disabled, recommitted, sees read errors, gets packets of two frames or picks
  -- either master. The other one holds a single frame, writes through master 0 and only collides with
  -- it in the lanes, masters and read queue.
  RECONFIGURED: 0;
  COLLIDER_FRAMES: 1;

  -- indices wrap at twice the ring size, which keeps the occupancy and the phase bit of the 10-bit indices
  FILL_WRAP: 2 * FILL_SIZE;
  COMPL_WRAP: 2 * COMPL_SIZE;

type
  socket_t: 0..SOCKETS - 1;
  lane_t: 0..LANES - 1;
  master_t: 0..MASTERS - 1;
  frame_t: scalarset(FRAMES);
  fill_index_t: 0..FILL_WRAP - 1;
  compl_index_t: 0..COMPL_WRAP - 1;
  rank_t: 0..COMPL_SIZE - 1;
  frame_number_t: 0..PACKET_FRAMES - 1;

  place_t: enum { SOFTWARE, FILL_RING, CACHE, LANE, COMPLETION, STRANDED };

  owner_t: record
    place: place_t;
    socket: socket_t;
  end;

  descriptor_t: record
    frame: frame_t;
    socket: socket_t;
    packet: rank_t;
    number: frame_number_t;
    last: boolean;
    truncated: boolean;
    master: master_t;
    younger: 0..QUEUE_SIZE;
  end;

  compl_entry_t: record
    phase: 0..1;
    unread: boolean;
    frame: frame_t;
    packet: rank_t;
    number: frame_number_t;
    last: boolean;
    truncated: boolean;
  end;

  read_t: record
    socket: socket_t;
    start: fill_index_t;
    entries: 1..FILL_GROUP;
  end;

  socket_state_t: record
    enable: boolean;
    fill_producer: fill_index_t;
    fill_consumer: fill_index_t;
    cache: array [0..CACHE_SIZE - 1] of frame_t;
    count: 0..CACHE_SIZE;
    compl_producer: compl_index_t;
  end;

  software_t: record
    running: boolean;
    fill_producer: fill_index_t;
    compl_consumer: compl_index_t;
    outstanding: 0..COMPL_SIZE;
    next_number: frame_number_t;
  end;

  doorbell_t: record
    pending: boolean;
    value: fill_index_t;
  end;

  lane_state_t: record
    active: boolean;
    waiting: boolean;
    socket: socket_t;
    master: master_t;
    packet: rank_t;
    frames: 1..PACKET_FRAMES;
    number: frame_number_t;
    frame: frame_t;
  end;

  queue_t: record
    entries: array [0..QUEUE_SIZE - 1] of descriptor_t;
    count: 0..QUEUE_SIZE;
  end;

  burst_queue_t: record
    frames: array [0..QUEUE_SIZE - 1] of frame_t;
    count: 0..QUEUE_SIZE;
  end;

  compl_queue_t: record
    sockets: array [0..COMPL_WRITES - 1] of socket_t;
    count: 0..COMPL_WRITES;
  end;

var
  block: array [socket_t] of socket_state_t;
  software: array [socket_t] of software_t;
  fill_ring: array [socket_t] of array [0..FILL_SIZE - 1] of frame_t;
  compl_ring: array [socket_t] of array [0..COMPL_SIZE - 1] of compl_entry_t;
  doorbell: array [socket_t] of doorbell_t;
  arrivals: array [socket_t] of 0..COMPL_SIZE;

  reads: array [0..SOCKETS * READS_PER_SOCKET - 1] of read_t;
  read_count: 0..SOCKETS * READS_PER_SOCKET;

  lane: array [lane_t] of lane_state_t;
  next_lane: lane_t;
  queue: array [lane_t] of queue_t;
  post_lane: lane_t;

  bursts: array [master_t] of array [lane_t] of burst_queue_t;
  compl_writes: array [master_t] of compl_queue_t;

  owner: array [frame_t] of owner_t;
  data_done: array [frame_t] of boolean;

function phase_of(index: compl_index_t): 0..1;
begin
  -- the ring is cleared to phase 0 before the socket is enabled, so the first lap writes 1
  return (index / COMPL_SIZE + 1) % 2;
end;

function reads_of(s: socket_t): 0..SOCKETS * READS_PER_SOCKET;
var n: 0..SOCKETS * READS_PER_SOCKET;
begin
  n := 0;
  for i: 0..SOCKETS * READS_PER_SOCKET - 1 do
    if i < read_count then
      if reads[i].socket = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function entries_in_flight(s: socket_t): 0..CACHE_SIZE;
var n: 0..CACHE_SIZE;
begin
  n := 0;
  for i: 0..SOCKETS * READS_PER_SOCKET - 1 do
    if i < read_count then
      if reads[i].socket = s then n := n + reads[i].entries; end;
    end;
  end;
  return n;
end;

function busy(s: socket_t): boolean;
begin
  for l: lane_t do
    if lane[l].active & lane[l].socket = s then return true; end;
    for i: 0..QUEUE_SIZE - 1 do
      if i < queue[l].count then
        if queue[l].entries[i].socket = s then return true; end;
      end;
    end;
  end;
  if reads_of(s) > 0 then return true; end;
  for m: master_t do
    for i: 0..COMPL_WRITES - 1 do
      if i < compl_writes[m].count then
        if compl_writes[m].sockets[i] = s then return true; end;
      end;
    end;
  end;
  return false;
end;

function frames_held(s: socket_t): 0..FRAMES;
var n: 0..FRAMES;
begin
  n := 0;
  for f: frame_t do
    if owner[f].place != SOFTWARE & owner[f].socket = s then n := n + 1; end;
  end;
  return n;
end;

function owners_agree(): boolean;
var held: array [frame_t] of 0..FRAMES;
var f: frame_t;
begin
  for g: frame_t do held[g] := 0; end;

  for s: socket_t do
    for i: 0..FILL_SIZE - 1 do
      if !isundefined(fill_ring[s][i]) then
        f := fill_ring[s][i];
        if owner[f].place != FILL_RING | owner[f].socket != s | held[f] > 0 then return false; end;
        held[f] := 1;
      end;
    end;
    for i: 0..CACHE_SIZE - 1 do
      if i < block[s].count then
        f := block[s].cache[i];
        if owner[f].place != CACHE | owner[f].socket != s | held[f] > 0 then return false; end;
        held[f] := 1;
      end;
    end;
    for i: 0..COMPL_SIZE - 1 do
      if compl_ring[s][i].unread then
        f := compl_ring[s][i].frame;
        if owner[f].place != COMPLETION | owner[f].socket != s | held[f] > 0 then return false; end;
        held[f] := 1;
      end;
    end;
  end;

  for l: lane_t do
    if lane[l].active & !lane[l].waiting then
      f := lane[l].frame;
      if owner[f].place != LANE | owner[f].socket != lane[l].socket | held[f] > 0 then return false; end;
      held[f] := 1;
    end;
    for i: 0..QUEUE_SIZE - 1 do
      if i < queue[l].count then
        f := queue[l].entries[i].frame;
        if owner[f].place != LANE | owner[f].socket != queue[l].entries[i].socket | held[f] > 0 then
          return false;
        end;
        held[f] := 1;
      end;
    end;
  end;

  for g: frame_t do
    if (owner[g].place = SOFTWARE | owner[g].place = STRANDED) != (held[g] = 0) then return false; end;
  end;
  return true;
end;

procedure take_head(s: socket_t; var f: frame_t);
begin
  f := block[s].cache[0];
  for i: 0..CACHE_SIZE - 2 do
    if i + 1 < block[s].count then
      block[s].cache[i] := block[s].cache[i + 1];
    end;
  end;
  undefine block[s].cache[block[s].count - 1];
  block[s].count := block[s].count - 1;
end;

-- a disabled socket that is not busy holds an empty cache and zero indices
procedure settle();
begin
  for s: socket_t do
    if !block[s].enable & !busy(s) then
      for i: 0..CACHE_SIZE - 1 do
        if i < block[s].count then
          owner[block[s].cache[i]].place := STRANDED;
        end;
      end;
      undefine block[s].cache;
      block[s].count := 0;
      block[s].fill_producer := 0;
      block[s].fill_consumer := 0;
      block[s].compl_producer := 0;
    end;
  end;
end;

-- packet ranks count the socket's packets ahead that software has not finished reading
procedure retire_packet(s: socket_t);
begin
  arrivals[s] := arrivals[s] - 1;
  for l: lane_t do
    if lane[l].active & lane[l].socket = s then
      lane[l].packet := lane[l].packet - 1;
    end;
    for i: 0..QUEUE_SIZE - 1 do
      if i < queue[l].count then
        if queue[l].entries[i].socket = s then
          queue[l].entries[i].packet := queue[l].entries[i].packet - 1;
        end;
      end;
    end;
  end;
  for i: 0..COMPL_SIZE - 1 do
    if compl_ring[s][i].unread then
      compl_ring[s][i].packet := compl_ring[s][i].packet - 1;
    end;
  end;
end;

startstate "reset"
begin
  undefine block;
  undefine software;
  undefine fill_ring;
  undefine compl_ring;
  undefine doorbell;
  undefine reads;
  undefine lane;
  undefine queue;
  undefine bursts;
  undefine owner;
  undefine data_done;

  for s: socket_t do
    block[s].enable := true;
    block[s].fill_producer := 0;
    block[s].fill_consumer := 0;
    block[s].count := 0;
    block[s].compl_producer := 0;
    software[s].running := true;
    software[s].fill_producer := 0;
    software[s].compl_consumer := 0;
    software[s].outstanding := 0;
    software[s].next_number := 0;
    for i: 0..COMPL_SIZE - 1 do
      compl_ring[s][i].phase := 0;
      compl_ring[s][i].unread := false;
    end;
    doorbell[s].pending := false;
    arrivals[s] := 0;
  end;

  read_count := 0;
  for l: lane_t do
    lane[l].active := false;
    queue[l].count := 0;
  end;
  next_lane := 0;
  post_lane := 0;
  for m: master_t do
    for l: lane_t do
      bursts[m][l].count := 0;
    end;
    compl_writes[m].count := 0;
  end;
  for f: frame_t do
    owner[f].place := SOFTWARE;
  end;
end;

-- software

ruleset s: socket_t; f: frame_t do
  rule "software places a frame and rings the doorbell"
    software[s].running
    & owner[f].place = SOFTWARE
    & software[s].outstanding < COMPL_SIZE
    & (s != RECONFIGURED -> software[s].outstanding < COLLIDER_FRAMES)
  ==>
  var slot: 0..FILL_SIZE - 1;
  begin
    slot := software[s].fill_producer % FILL_SIZE;
    assert isundefined(fill_ring[s][slot]) "fill ring entry overwritten before it was read";
    fill_ring[s][slot] := f;
    owner[f].place := FILL_RING;
    owner[f].socket := s;
    software[s].fill_producer := (software[s].fill_producer + 1) % FILL_WRAP;
    software[s].outstanding := software[s].outstanding + 1;
    doorbell[s].pending := true;
    doorbell[s].value := software[s].fill_producer;
  end;
end;

ruleset s: socket_t do
  rule "software takes a completion"
    compl_ring[s][software[s].compl_consumer % COMPL_SIZE].phase
      = phase_of(software[s].compl_consumer)
  ==>
  var entry: compl_entry_t;
  begin
    entry := compl_ring[s][software[s].compl_consumer % COMPL_SIZE];
    assert entry.unread "software took a stale completion entry";
    assert entry.packet = 0 & entry.number = software[s].next_number
      "completion out of arrival order";
    assert owner[entry.frame].place = COMPLETION & owner[entry.frame].socket = s
      "completed frame not owned by the completion ring";

    owner[entry.frame].place := SOFTWARE;
    undefine owner[entry.frame].socket;
    software[s].outstanding := software[s].outstanding - 1;

    alias e: compl_ring[s][software[s].compl_consumer % COMPL_SIZE] do
      e.unread := false;
      undefine e.frame;
      undefine e.packet;
      undefine e.number;
      undefine e.last;
      undefine e.truncated;
    end;
    software[s].compl_consumer := (software[s].compl_consumer + 1) % COMPL_WRAP;

    if entry.last then
      software[s].next_number := 0;
      retire_packet(s);
    else
      software[s].next_number := software[s].next_number + 1;
    end;
  end;

  rule "software disables the socket"
    software[s].running
    & s = RECONFIGURED
  ==>
  begin
    software[s].running := false;
    block[s].enable := false;
    settle();
  end;

  -- the block refuses a commit while the socket is enabled or busy. The block cannot tell a late
  -- doorbell from a new one, so software commits only after its last doorbell was accepted.
  rule "software commits and enables"
    !software[s].running
    & !block[s].enable
    & !busy(s)
    & !doorbell[s].pending
  ==>
  begin
    assert block[s].count = 0 & block[s].fill_producer = 0 & block[s].fill_consumer = 0
      & block[s].compl_producer = 0 "idle disabled socket not cleared";

    for f: frame_t do
      if owner[f].place != SOFTWARE & owner[f].socket = s then
        assert owner[f].place = FILL_RING | owner[f].place = STRANDED | owner[f].place = COMPLETION
          "frame still inside the block at commit";
        owner[f].place := SOFTWARE;
        undefine owner[f].socket;
      end;
    end;

    undefine fill_ring[s];
    for i: 0..COMPL_SIZE - 1 do
      undefine compl_ring[s][i];
      compl_ring[s][i].phase := 0;
      compl_ring[s][i].unread := false;
    end;
    software[s].running := true;
    software[s].fill_producer := 0;
    software[s].compl_consumer := 0;
    software[s].outstanding := 0;
    software[s].next_number := 0;
    arrivals[s] := 0;
    block[s].enable := true;
  end;
end;

-- doorbell and refill

ruleset s: socket_t do
  rule "doorbell accepted"
    doorbell[s].pending
  ==>
  begin
    if block[s].enable then
      block[s].fill_producer := doorbell[s].value;
    end;
    doorbell[s].pending := false;
    undefine doorbell[s].value;
  end;

  rule "refill read issued"
    block[s].enable
    & block[s].count < WATERMARK
    & block[s].fill_producer != block[s].fill_consumer
    & reads_of(s) < READS_PER_SOCKET
    & block[s].count + entries_in_flight(s) + FILL_GROUP <= CACHE_SIZE
  ==>
  var available: 0..FILL_WRAP - 1;
  var to_group_end: 1..FILL_GROUP;
  begin
    available := (block[s].fill_producer + FILL_WRAP - block[s].fill_consumer) % FILL_WRAP;
    assert available <= FILL_SIZE - 1 "fill producer more than a ring ahead of the consumer";
    to_group_end := FILL_GROUP - block[s].fill_consumer % FILL_GROUP;

    reads[read_count].socket := s;
    reads[read_count].start := block[s].fill_consumer;
    if available < to_group_end then
      reads[read_count].entries := available;
    else
      reads[read_count].entries := to_group_end;
    end;
    block[s].fill_consumer := (block[s].fill_consumer + reads[read_count].entries) % FILL_WRAP;
    read_count := read_count + 1;
  end;
end;

ruleset failed: boolean do
  rule "refill data returned"
    read_count > 0
    & (failed -> reads[0].socket = RECONFIGURED)
  ==>
  var r: read_t;
  var slot: 0..FILL_SIZE - 1;
  var f: frame_t;
  begin
    r := reads[0];
    for i: 0..SOCKETS * READS_PER_SOCKET - 2 do
      if i + 1 < read_count then
        reads[i] := reads[i + 1];
      end;
    end;
    undefine reads[read_count - 1];
    read_count := read_count - 1;

    for i: 0..FILL_GROUP - 1 do
      if i < r.entries then
        slot := (r.start + i) % FILL_SIZE;
        assert !isundefined(fill_ring[r.socket][slot]) "refill read an entry software never wrote";
        f := fill_ring[r.socket][slot];
        assert owner[f].place = FILL_RING & owner[f].socket = r.socket "refill read a frame not on this fill ring";
        undefine fill_ring[r.socket][slot];
        if failed then
          owner[f].place := STRANDED;
        else
          owner[f].place := CACHE;
          block[r.socket].cache[block[r.socket].count] := f;
          block[r.socket].count := block[r.socket].count + 1;
        end;
      end;
    end;

    if failed then
      block[r.socket].enable := false;
    end;
    settle();
  end;
end;

-- allocator and lanes

ruleset s: socket_t; frames: 1..PACKET_FRAMES; m: master_t do
  rule "new packet granted"
    !lane[next_lane].active
    & (s != RECONFIGURED -> frames = 1 & m = 0)
    & block[s].enable
    & block[s].count > 0
  ==>
  var f: frame_t;
  begin
    take_head(s, f);
    owner[f].place := LANE;
    alias l: lane[next_lane] do
      l.active := true;
      l.waiting := false;
      l.socket := s;
      l.master := m;
      l.packet := arrivals[s];
      l.frames := frames;
      l.number := 0;
      l.frame := f;
    end;
    arrivals[s] := arrivals[s] + 1;
    next_lane := (next_lane + 1) % LANES;
  end;
end;

ruleset l: lane_t do
  rule "lane writes a frame"
    lane[l].active & !lane[l].waiting
    & queue[l].count < QUEUE_SIZE
  ==>
  var m: master_t;
  var last: boolean;
  begin
    m := lane[l].master;
    assert bursts[m][l].count < QUEUE_SIZE "more bursts without response than queue entries";
    bursts[m][l].frames[bursts[m][l].count] := lane[l].frame;
    bursts[m][l].count := bursts[m][l].count + 1;
    for i: 0..QUEUE_SIZE - 1 do
      if i < queue[l].count then
        if queue[l].entries[i].master = m then
          queue[l].entries[i].younger := queue[l].entries[i].younger + 1;
        end;
      end;
    end;
    data_done[lane[l].frame] := false;

    last := lane[l].number + 1 = lane[l].frames;
    alias d: queue[l].entries[queue[l].count] do
      d.frame := lane[l].frame;
      d.socket := lane[l].socket;
      d.packet := lane[l].packet;
      d.number := lane[l].number;
      d.last := last;
      d.truncated := false;
      d.master := m;
      d.younger := 0;
    end;
    queue[l].count := queue[l].count + 1;

    if last then
      undefine lane[l];
      lane[l].active := false;
    else
      lane[l].waiting := true;
      undefine lane[l].frame;
    end;
  end;

  -- continuation grants do not look at the enable, so a packet in progress at a disable still completes
  rule "continuation granted"
    lane[l].active & lane[l].waiting
    & block[lane[l].socket].count > 0
  ==>
  var f: frame_t;
  begin
    take_head(lane[l].socket, f);
    owner[f].place := LANE;
    lane[l].frame := f;
    lane[l].number := lane[l].number + 1;
    lane[l].waiting := false;
  end;

  rule "continuation finds the cache empty"
    lane[l].active & lane[l].waiting
    & block[lane[l].socket].count = 0
  ==>
  begin
    for i: 0..QUEUE_SIZE - 1 do
      if i < queue[l].count then
        if queue[l].entries[i].socket = lane[l].socket & queue[l].entries[i].packet = lane[l].packet then
          queue[l].entries[i].truncated := true;
        end;
      end;
    end;
    queue[l].entries[queue[l].count - 1].last := true;
    undefine lane[l];
    lane[l].active := false;
    settle();
  end;
end;

-- write responses

ruleset m: master_t; l: lane_t do
  rule "data write response"
    bursts[m][l].count > 0
  ==>
  begin
    data_done[bursts[m][l].frames[0]] := true;
    for i: 0..QUEUE_SIZE - 2 do
      if i + 1 < bursts[m][l].count then
        bursts[m][l].frames[i] := bursts[m][l].frames[i + 1];
      end;
    end;
    undefine bursts[m][l].frames[bursts[m][l].count - 1];
    bursts[m][l].count := bursts[m][l].count - 1;
  end;
end;

ruleset m: master_t do
  rule "completion write response"
    compl_writes[m].count > 0
  ==>
  begin
    for i: 0..COMPL_WRITES - 2 do
      if i + 1 < compl_writes[m].count then
        compl_writes[m].sockets[i] := compl_writes[m].sockets[i + 1];
      end;
    end;
    undefine compl_writes[m].sockets[compl_writes[m].count - 1];
    compl_writes[m].count := compl_writes[m].count - 1;
    settle();
  end;
end;

-- completion writer

function packet_length(l: lane_t): 0..QUEUE_SIZE;
begin
  for i: 0..QUEUE_SIZE - 1 do
    if i < queue[l].count then
      if queue[l].entries[i].last then return i + 1; end;
    end;
  end;
  return 0;
end;

function data_complete(l: lane_t; d: descriptor_t): boolean;
begin
  -- the packet's bursts are done once no more bursts are outstanding than were issued after its last one
  return bursts[d.master][l].count <= d.younger;
end;

function writes_needed(s: socket_t; n: 0..QUEUE_SIZE): 0..QUEUE_SIZE;
var writes: 0..QUEUE_SIZE;
var p: compl_index_t;
begin
  writes := 0;
  p := block[s].compl_producer;
  for i: 0..QUEUE_SIZE - 1 do
    if i < n then
      if i = 0 | p % COMPL_GROUP = 0 then writes := writes + 1; end;
      p := (p + 1) % COMPL_WRAP;
    end;
  end;
  return writes;
end;

-- completion writes go out on the packet's own data master
rule "completion writer posts a packet"
  packet_length(post_lane) > 0
  & data_complete(post_lane, queue[post_lane].entries[packet_length(post_lane) - 1])
  & compl_writes[queue[post_lane].entries[0].master].count
    + writes_needed(queue[post_lane].entries[0].socket, packet_length(post_lane)) <= COMPL_WRITES
==>
  var m: master_t;
  var n: 1..QUEUE_SIZE;
  var s: socket_t;
  var truncated: boolean;
  var p: compl_index_t;
  var d: descriptor_t;
  begin
    m := queue[post_lane].entries[0].master;
    n := packet_length(post_lane);
    s := queue[post_lane].entries[0].socket;
    truncated := queue[post_lane].entries[n - 1].truncated;

    for i: 0..QUEUE_SIZE - 1 do
      if i < n then
        d := queue[post_lane].entries[i];
        assert d.socket = s "packet spans two sockets";
        assert data_done[d.frame] "descriptor posted before its data's write response";
        p := block[s].compl_producer;
        if i = 0 | p % COMPL_GROUP = 0 then
          compl_writes[m].sockets[compl_writes[m].count] := s;
          compl_writes[m].count := compl_writes[m].count + 1;
        end;
        alias e: compl_ring[s][p % COMPL_SIZE] do
          assert !e.unread "completion entry overwritten before software read it";
          e.phase := phase_of(p);
          e.unread := true;
          e.frame := d.frame;
          e.packet := d.packet;
          e.number := d.number;
          e.last := i = n - 1;
          e.truncated := truncated;
        end;
        owner[d.frame].place := COMPLETION;
        undefine data_done[d.frame];
        block[s].compl_producer := (p + 1) % COMPL_WRAP;
      end;
    end;

    for i := 0 to QUEUE_SIZE - 1 do
      if i + n < queue[post_lane].count then
        queue[post_lane].entries[i] := queue[post_lane].entries[i + n];
      else
        undefine queue[post_lane].entries[i];
      end;
    end;
    queue[post_lane].count := queue[post_lane].count - n;
    post_lane := (post_lane + 1) % LANES;
    settle();
  end;

-- properties

invariant "every frame has exactly one owner"
  owners_agree();

invariant "software count matches the frames it gave out"
  forall s: socket_t do
    software[s].outstanding = frames_held(s)
  end;

invariant "cache count within bounds"
  forall s: socket_t do
    block[s].count + entries_in_flight(s) <= CACHE_SIZE
  end;

liveness "block drains and software reads every completion"
  read_count = 0
  & forall l: lane_t do !lane[l].active & queue[l].count = 0 end
  & forall m: master_t do compl_writes[m].count = 0 end
  & forall s: socket_t do
      !doorbell[s].pending
      & forall i: 0..COMPL_SIZE - 1 do !compl_ring[s][i].unread end
    end;
