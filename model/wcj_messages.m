-- Journal message model

const
  -- 0 is the design. Every other value seeds one fault:
  --  1 merge across a segment boundary
  --  2 window accepts an extent that the gather holds
  --  3 write takes effect from its header
  --  4 offer register misses the change broadcast
  --  5 lookup passes an earlier insert
  --  6 read guards its segment only from its AR
  --  7 core reset leaves the BIST select on
  --  8 disabled journal does not age its entries
  --  9 responses leave as soon as they are ready
  -- 10 runs leave as soon as they are gathered
  -- 11 journal counts as idle with a command in progress
  -- 12 retire by location and sequence, skipped once a change names it
  -- 13 gather member guards its log sectors only until its data arrives
  -- 14 tail moves only by whole segments
  VARIANT: 0;

  LBAS: 2;
  WAYS: 2;
  WINDOW: 2;
  SEGMENT_SECTORS: 2;
  LOG_SECTORS: 4;
  RING: 8;
  AGE_LIMIT: 2;
  GATHER_SECTORS: 2;
  START: 2;
  DEPTH: 2;
  RESPONSES: 2;

  MAX_WRITES: 3;
  MAX_READS: 2;
  MAX_SEQUENCE: 11;
  MAX_CORE_RESETS: 1;
  MAX_TAP_RESETS: 1;

type
  Lba: 0..LBAS-1;
  Length: 1..LBAS;
  Version: 0..MAX_WRITES;
  Pointer: 0..LOG_SECTORS-1;
  Position: 0..RING-1;
  Segment: 0..LOG_SECTORS/SEGMENT_SECTORS-1;
  Way: 0..WAYS-1;
  Sequence: 0..MAX_SEQUENCE;
  Number: 0..3;
  RunNumber: 0..3;
  Live: -LOG_SECTORS..2*LOG_SECTORS;
  Slot: 0..DEPTH-1;
  Offset: 0..LBAS-1;
  WindowSlot: 0..WINDOW-1;
  MemberSlot: 0..GATHER_SECTORS-1;
  ResponseSlot: 0..RESPONSES-1;

  Sector: record
    lba: Lba;
    version: Version;
  end;

  Entry: record
    valid: boolean;
    start: Lba;
    length: Length;
    pointer: Pointer;
    sequence: Sequence;
  end;

  Extent: record
    way: Way;
    sequence: Sequence;
    start: Lba;
    length: Length;
    pointer: Pointer;
  end;

  Response: record
    number: Number;
    index_wait: boolean;
    durable_wait: boolean;
    read_wait: boolean;
  end;

  Burst: record
    number: Number;
    start: Lba;
    length: Length;
    pointer: Pointer;
    version: Version;
  end;

  Request: record
    lookup: boolean;
    number: Number;
    start: Lba;
    length: Length;
    pointer: Pointer;
  end;

  Read: record
    number: Number;
    start: Lba;
    length: Length;
    looked_up: boolean;
    covered: array[Lba] of boolean;
    pointer: array[Lba] of Pointer;
    expected: array[Lba] of Version;
    received: array[Lba] of boolean;
    guarded: boolean;
  end;

  Member: record
    extent: Extent;
    marked: boolean;
    last: boolean;
    run: RunNumber;
    received: array[Offset] of boolean;
    data: array[Offset] of Sector;
    guarded: boolean;
  end;

  Retire: record
    extent: Extent;
    guarded: boolean;
  end;

  Changes: array[Way] of boolean;

var
  -- host
  issued: Number;
  writes: 0..MAX_WRITES;
  reads: 0..MAX_READS;
  host_enabled: boolean;
  latest: array[Lba] of Version;
  next_response: Number;

  -- response queue
  responses: array[ResponseSlot] of Response;
  response_count: 0..RESPONSES;
  enable: boolean;

  -- append and AXI write channel
  head: Position;
  bursts: array[Slot] of Burst;
  burst_count: 0..DEPTH;
  log: array[Pointer] of Sector;
  unindexed: array[Segment] of 0..DEPTH;

  -- index bank
  ways: array[Way] of Entry;
  next_sequence: Sequence;
  requests: array[Slot] of Request;
  request_count: 0..DEPTH;
  retires: array[Slot] of Retire;
  retire_count: 0..DEPTH;

  -- read engine
  reader: Read;

  -- age scanner and window
  offer: Extent;
  window: array[WindowSlot] of Extent;
  window_count: 0..WINDOW;

  -- gather
  members: array[MemberSlot] of Member;
  member_count: 0..GATHER_SECTORS;
  released_runs: RunNumber;
  sent_runs: RunNumber;

  -- backend
  backend: array[Lba] of Version;
  sent: array[Lba] of boolean;

  -- log space
  tail: Position;
  live: array[Segment] of Live;
  tail_waiting: boolean;

  -- test controller
  tap_run: boolean;
  march: boolean;
  bist_select: boolean;
  bist_busy: boolean;
  clearing: boolean;
  pattern: boolean;
  bist_attempted: boolean;
  bist_ran: boolean;
  core_resets: 0..MAX_CORE_RESETS;
  tap_resets: 0..MAX_TAP_RESETS;


-- log arithmetic

function segment_of(p: Pointer): Segment;
begin
  return p / SEGMENT_SECTORS;
end;

function ring_pointer(q: Position): Pointer;
begin
  return q % LOG_SECTORS;
end;

function used(): Live;
begin
  return (head - tail + RING) % RING;
end;

function holds_sector(pointer: Pointer; length: Length; p: Pointer): boolean;
begin
  return (p - pointer + LOG_SECTORS) % LOG_SECTORS < length;
end;

function is_durable(p: Pointer): boolean;
begin
  for i: Slot do
    if i < burst_count then
      if holds_sector(bursts[i].pointer, bursts[i].length, p) then
        return false;
      end;
    end;
  end;
  return true;
end;

function aged(e: Entry): boolean;
var
  behind: Live;
begin
  if !enable & VARIANT != 8 then
    return true;
  end;
  behind := (ring_pointer(head) - e.pointer + LOG_SECTORS) % LOG_SECTORS;
  if behind = 0 then
    behind := LOG_SECTORS;
  end;
  if behind > AGE_LIMIT then
    return true;
  end;
  if used() * 4 >= LOG_SECTORS * 3 & segment_of(e.pointer) = segment_of(ring_pointer(tail)) then
    return true;
  end;
  return false;
end;

-- ghost: every holder of a log sector

function log_in_use(p: Pointer): boolean;
begin
  for w: Way do
    if ways[w].valid then
      if holds_sector(ways[w].pointer, ways[w].length, p) then
        return true;
      end;
    end;
  end;
  if !isundefined(reader.number) then
    for x: Lba do
      if reader.covered[x] & !reader.received[x] then
        if reader.pointer[x] = p then
          return true;
        end;
      end;
    end;
  end;
  for m: MemberSlot do
    if m < member_count then
      for o: Offset do
        if o < members[m].extent.length & !members[m].received[o] then
          if (members[m].extent.pointer + o) % LOG_SECTORS = p then
            return true;
          end;
        end;
      end;
    end;
  end;
  for i: WindowSlot do
    if i < window_count then
      if holds_sector(window[i].pointer, window[i].length, p) then
        return true;
      end;
    end;
  end;
  if !isundefined(offer.way) then
    if holds_sector(offer.pointer, offer.length, p) then
      return true;
    end;
  end;
  for i: Slot do
    if i < retire_count then
      if holds_sector(retires[i].extent.pointer, retires[i].extent.length, p) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- test controller

function index_owned_by_bist(): boolean;
begin
  return bist_select | pattern;
end;

procedure check_index_owner();
begin
  if index_owned_by_bist() then
    error "ownership: the index is served while BIST owns it or holds its pattern";
  end;
end;

function journal_idle(): boolean;
begin
  if VARIANT != 11 then
    if response_count > 0 | request_count > 0 then
      return false;
    end;
  end;
  return (forall w: Way do !ways[w].valid end)
    & window_count = 0 & member_count = 0 & retire_count = 0
    & head = tail & burst_count = 0;
end;

function drained(): boolean;
begin
  return response_count = 0 & request_count = 0
    & isundefined(reader.number) & isundefined(offer.way)
    & !march & !bist_busy & !clearing & journal_idle();
end;

-- queues

procedure push_response(number: Number; index_wait: boolean; durable_wait: boolean; read_wait: boolean);
begin
  assert response_count < RESPONSES "response queue overflow";
  responses[response_count].number := number;
  responses[response_count].index_wait := index_wait;
  responses[response_count].durable_wait := durable_wait;
  responses[response_count].read_wait := read_wait;
  response_count := response_count + 1;
end;

procedure remove_response(i: ResponseSlot);
begin
  for j: ResponseSlot do
    if j >= i & j + 1 < response_count then
      responses[j] := responses[j + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

procedure remove_request(i: Slot);
begin
  if i = 0 & request_count = 2 then
    requests[0] := requests[1];
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_burst();
begin
  if burst_count = 2 then
    bursts[0] := bursts[1];
  end;
  burst_count := burst_count - 1;
  undefine bursts[burst_count];
end;

procedure pop_retire();
begin
  if retire_count = 2 then
    retires[0] := retires[1];
  end;
  retire_count := retire_count - 1;
  undefine retires[retire_count];
end;

procedure remove_window(i: WindowSlot);
begin
  if i = 0 & window_count = 2 then
    window[0] := window[1];
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

procedure pop_member();
begin
  for j: MemberSlot do
    if j + 1 < member_count then
      members[j] := members[j + 1];
    end;
  end;
  member_count := member_count - 1;
  undefine members[member_count];
end;

-- message arrivals

procedure insert_done(number: Number);
var
  found: boolean;
begin
  found := false;
  for i: ResponseSlot do
    if i < response_count & !found then
      if responses[i].number = number & responses[i].index_wait then
        responses[i].index_wait := false;
        found := true;
      end;
    end;
  end;
  if !found then
    error "unexpected message: insert_done for no write waiting on the index";
  end;
end;

procedure b_response(number: Number);
var
  found: boolean;
begin
  found := false;
  for i: ResponseSlot do
    if i < response_count & !found then
      if responses[i].number = number & responses[i].durable_wait then
        responses[i].durable_wait := false;
        found := true;
      end;
    end;
  end;
  if !found then
    error "unexpected message: B response for no write waiting on it";
  end;
end;

procedure read_complete();
var
  found: boolean;
begin
  found := false;
  for i: ResponseSlot do
    if i < response_count & !found then
      if responses[i].number = reader.number & responses[i].read_wait then
        responses[i].read_wait := false;
        found := true;
      end;
    end;
  end;
  if !found then
    error "unexpected message: read data for no read waiting on it";
  end;
  undefine reader;
end;

procedure broadcast(changed: Changes);
var
  i: 0..WINDOW;
begin
  -- drop offer in transit
  if !isundefined(offer.way) & VARIANT != 4 then
    cover "a change drops the offer in transit" changed[offer.way];
    if changed[offer.way] then
      undefine offer;
    end;
  end;

  -- drop window entries
  i := 0;
  while i < window_count do
    if changed[window[i].way] then
      remove_window(i);
    else
      i := i + 1;
    end;
  end;

  -- mark gather members, in the old design only
  if VARIANT = 12 then
    for m: MemberSlot do
      if m < member_count then
        if changed[members[m].extent.way] then
          members[m].marked := true;
        end;
      end;
    end;
  end;
end;

procedure apply_delta(before: Entry; after: Entry);
var
  count: Live;
begin
  if before.valid then
    count := live[segment_of(before.pointer)] - before.length;
    if count < 0 then
      error "ownership: a segment's live count drops below zero";
    end;
    live[segment_of(before.pointer)] := count;
  end;
  if after.valid then
    live[segment_of(after.pointer)] := live[segment_of(after.pointer)] + after.length;
  end;
end;

-- Sequence numbers matter only to the old design's retire. There they are
-- relabelled in order of value, so that states that differ only in the
-- history of the bank's counter are one state. Every holder of a sequence
-- is relabelled, so equality between holders is kept.
procedure compact_sequences();
var
  held: array[Sequence] of boolean;
  rank: array[Sequence] of Sequence;
  count: Live;
begin
  if VARIANT != 12 then
    return;
  end;
  for q: Sequence do
    held[q] := false;
  end;

  -- collect held numbers
  for w: Way do
    if ways[w].valid then
      held[ways[w].sequence] := true;
    end;
  end;
  if !isundefined(offer.way) then
    held[offer.sequence] := true;
  end;
  for i: WindowSlot do
    if i < window_count then
      held[window[i].sequence] := true;
    end;
  end;
  for m: MemberSlot do
    if m < member_count then
      held[members[m].extent.sequence] := true;
    end;
  end;
  for i: Slot do
    if i < retire_count then
      held[retires[i].extent.sequence] := true;
    end;
  end;

  -- rank them
  count := 0;
  for q: Sequence do
    if held[q] then
      rank[q] := count;
      count := count + 1;
    end;
  end;

  -- relabel every holder
  for w: Way do
    if ways[w].valid then
      ways[w].sequence := rank[ways[w].sequence];
    end;
  end;
  if !isundefined(offer.way) then
    offer.sequence := rank[offer.sequence];
  end;
  for i: WindowSlot do
    if i < window_count then
      window[i].sequence := rank[window[i].sequence];
    end;
  end;
  for m: MemberSlot do
    if m < member_count then
      members[m].extent.sequence := rank[members[m].extent.sequence];
    end;
  end;
  for i: Slot do
    if i < retire_count then
      retires[i].extent.sequence := rank[retires[i].extent.sequence];
    end;
  end;
  next_sequence := count;
end;

procedure new_sequence(var e: Entry);
begin
  if VARIANT != 12 then
    undefine e.sequence;
    return;
  end;
  assert next_sequence < MAX_SEQUENCE "sequence numbers exhausted";
  e.sequence := next_sequence;
  next_sequence := next_sequence + 1;
end;

procedure clear_way(w: Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

-- index bank operations

function mergeable(e: Entry; r: Request): boolean;
begin
  if e.start + e.length = r.start & (e.pointer + e.length) % LOG_SECTORS = r.pointer then
    return VARIANT = 1 | r.pointer % SEGMENT_SECTORS != 0;
  end;
  if r.start + r.length = e.start & (r.pointer + r.length) % LOG_SECTORS = e.pointer then
    return VARIANT = 1 | e.pointer % SEGMENT_SECTORS != 0;
  end;
  return false;
end;

procedure insert(r: Request);
var
  before: array[Way] of Entry;
  changed: Changes;
  merged: boolean;
  placed: boolean;
  cut: Live;
begin
  before := ways;
  merged := false;
  for w: Way do
    changed[w] := false;
  end;

  -- classify and rebuild each way
  for w: Way do
    if ways[w].valid then
      if ways[w].start < r.start + r.length & r.start < ways[w].start + ways[w].length then
        if r.start <= ways[w].start & ways[w].start + ways[w].length <= r.start + r.length then
          clear_way(w);
        elsif r.start <= ways[w].start then
          cover "an insert trims an extent" true;
          cut := r.start + r.length - ways[w].start;
          ways[w].start := ways[w].start + cut;
          ways[w].pointer := (ways[w].pointer + cut) % LOG_SECTORS;
          ways[w].length := ways[w].length - cut;
          new_sequence(ways[w]);
        else
          assert ways[w].start + ways[w].length <= r.start + r.length "split needs a third sector";
          ways[w].length := r.start - ways[w].start;
          new_sequence(ways[w]);
        end;
        changed[w] := true;
      elsif !merged & mergeable(ways[w], r) then
        if r.start < ways[w].start then
          ways[w].start := r.start;
          ways[w].pointer := r.pointer;
        end;
        ways[w].length := ways[w].length + r.length;
        cover "an insert merges with an abutting extent" true;
        new_sequence(ways[w]);
        changed[w] := true;
        merged := true;
      end;
    end;
  end;

  -- place the new extent
  if !merged then
    placed := false;
    for w: Way do
      if !placed & !ways[w].valid then
        ways[w].valid := true;
        ways[w].start := r.start;
        ways[w].length := r.length;
        ways[w].pointer := r.pointer;
        new_sequence(ways[w]);
        placed := true;
      end;
    end;
    assert placed "two ways hold every insert of two sectors";
  end;

  -- write-back effects
  for w: Way do
    apply_delta(before[w], ways[w]);
  end;
  unindexed[segment_of(r.pointer)] := unindexed[segment_of(r.pointer)] - 1;
  broadcast(changed);
  insert_done(r.number);
  compact_sequences();

  -- ghost: a newer write lets its sectors reach the backend again
  for x: Lba do
    if r.start <= x & x < r.start + r.length then
      sent[x] := false;
    end;
  end;
end;

procedure lookup(r: Request);
var
  any: boolean;
begin
  if isundefined(reader.number) then
    error "unexpected message: lookup response with no read waiting";
  end;
  if reader.number != r.number | reader.looked_up then
    error "unexpected message: lookup response for another read";
  end;
  any := false;
  for x: Lba do
    if r.start <= x & x < r.start + r.length then
      for w: Way do
        if ways[w].valid then
          if ways[w].start <= x & x < ways[w].start + ways[w].length then
            reader.covered[x] := true;
            if ways[w].pointer + x - ways[w].start >= LOG_SECTORS then
              error "data: a read address runs past the end of the log";
            end;
            reader.pointer[x] := ways[w].pointer + x - ways[w].start;
            any := true;
          end;
        end;
      end;
      if !reader.covered[x] & backend[x] != reader.expected[x] then
        error "data: a read misses a sector that the backend does not hold either";
      end;
    end;
  end;
  cover "a read hits the journal" any;
  reader.looked_up := true;
  if !any then
    read_complete();
  end;
end;

procedure serve(i: Slot);
var
  r: Request;
begin
  check_index_owner();
  r := requests[i];
  remove_request(i);
  if r.lookup then
    lookup(r);
  else
    insert(r);
  end;
end;

-- log space

procedure clear_guards();
begin
  if !isundefined(reader.number) then
    reader.guarded := false;
  end;
  for m: MemberSlot do
    if m < member_count then
      members[m].guarded := false;
    end;
  end;
  for i: Slot do
    if i < retire_count then
      retires[i].guarded := false;
    end;
  end;
end;

function fits(length: Length): boolean;
var
  offset: Live;
  skip: Live;
begin
  offset := head % SEGMENT_SECTORS;
  skip := 0;
  if offset + length > SEGMENT_SECTORS then
    skip := SEGMENT_SECTORS - offset;
  end;
  return used() + skip + length <= LOG_SECTORS;
end;

procedure allocate(length: Length; var pointer: Pointer);
var
  offset: Live;
begin
  offset := head % SEGMENT_SECTORS;
  if offset + length > SEGMENT_SECTORS then
    cover "a write skips to the next segment" true;
    head := (head + SEGMENT_SECTORS - offset) % RING;
  end;
  pointer := ring_pointer(head);
  cover "the head reuses the segment it started in" pointer = START & head != START;
  for o: Offset do
    if o < length then
      if log_in_use((pointer + o) % LOG_SECTORS) then
        error "ownership: a log sector is reused while something still uses it";
      end;
    end;
  end;
  head := (head + length) % RING;
  unindexed[segment_of(pointer)] := unindexed[segment_of(pointer)] + 1;
  if tail_waiting & segment_of(pointer) = segment_of(ring_pointer(tail)) then
    tail_waiting := false;
    clear_guards();
  end;
end;

function tail_segment_free(): boolean;
var
  s: Segment;
begin
  s := segment_of(ring_pointer(tail));
  return live[s] = 0 & unindexed[s] = 0;
end;

function guards_pending(): boolean;
begin
  if !isundefined(reader.number) then
    if reader.guarded then
      return true;
    end;
  end;
  return (exists m: MemberSlot do m < member_count & members[m].guarded end)
    | (exists i: Slot do i < retire_count & retires[i].guarded end);
end;

function reader_counted(): boolean;
begin
  if VARIANT = 6 then
    return exists x: Lba do reader.received[x] end;
  end;
  return reader.looked_up;
end;

-- resets

procedure reset_journal();
begin
  undefine responses;
  response_count := 0;
  enable := false;
  head := 0;
  undefine bursts;
  burst_count := 0;
  for s: Segment do
    unindexed[s] := 0;
    live[s] := 0;
  end;
  next_sequence := 0;
  undefine requests;
  request_count := 0;
  undefine retires;
  retire_count := 0;
  undefine reader;
  undefine offer;
  undefine window;
  window_count := 0;
  undefine members;
  member_count := 0;
  released_runs := 0;
  sent_runs := 0;
  tail := 0;
  tail_waiting := false;
end;

procedure start();
begin
  reset_journal();
  head := START;
  tail := START;
  enable := true;
  issued := 0;
  writes := 0;
  reads := 0;
  host_enabled := true;
  next_response := 0;
  for x: Lba do
    latest[x] := 0;
    backend[x] := 0;
    sent[x] := false;
  end;
  undefine log;
  for w: Way do
    clear_way(w);
  end;
  tap_run := false;
  march := false;
  bist_select := false;
  bist_busy := false;
  clearing := false;
  pattern := false;
  bist_attempted := false;
  bist_ran := false;
  core_resets := 0;
  tap_resets := 0;
end;

procedure end_bist();
begin
  march := false;
  bist_select := false;
  clearing := true;
end;

startstate "configured and enabled"
begin
  start();
end;


-- host commands, parsed and dispatched in command order

function host_may_send(): boolean;
begin
  return !bist_busy & !clearing & response_count < RESPONSES;
end;

ruleset first: Lba; length: Length do
  rule "host sends a WRITE"
    first + length <= LBAS & host_may_send() & host_enabled & writes < MAX_WRITES
    & burst_count < DEPTH & request_count < DEPTH & fits(length)
  ==>
  var
    p: Pointer;
  begin
    writes := writes + 1;
    for x: Lba do
      if first <= x & x < first + length then
        latest[x] := writes;
      end;
    end;
    allocate(length, p);
    bursts[burst_count].number := issued;
    bursts[burst_count].start := first;
    bursts[burst_count].length := length;
    bursts[burst_count].pointer := p;
    bursts[burst_count].version := writes;
    burst_count := burst_count + 1;
    requests[request_count].lookup := false;
    requests[request_count].number := issued;
    requests[request_count].start := first;
    requests[request_count].length := length;
    requests[request_count].pointer := p;
    request_count := request_count + 1;
    push_response(issued, true, true, false);
    issued := (issued + 1) % 4;
  end;
end;

-- A write whose length disagrees with its header changes nothing, because
-- the length is checked at the last beat, before anything is allocated.
ruleset first: Lba; length: Length do
  rule "host sends a WRITE with a framing error"
    first + length <= LBAS & host_may_send() & host_enabled & writes < MAX_WRITES
    & (VARIANT = 3 -> (request_count < DEPTH & fits(length)))
  ==>
  var
    p: Pointer;
  begin
    writes := writes + 1;
    if VARIANT = 3 then
      allocate(length, p);
      requests[request_count].lookup := false;
      requests[request_count].number := issued;
      requests[request_count].start := first;
      requests[request_count].length := length;
      requests[request_count].pointer := p;
      request_count := request_count + 1;
    end;
    push_response(issued, false, false, false);
    issued := (issued + 1) % 4;
  end;
end;

ruleset first: Lba; length: Length do
  rule "host sends a READ"
    first + length <= LBAS & host_may_send() & host_enabled & reads < MAX_READS
    & request_count < DEPTH & isundefined(reader.number)
  ==>
  begin
    reads := reads + 1;
    requests[request_count].lookup := true;
    requests[request_count].number := issued;
    requests[request_count].start := first;
    requests[request_count].length := length;
    request_count := request_count + 1;
    reader.number := issued;
    reader.start := first;
    reader.length := length;
    reader.looked_up := false;
    reader.guarded := false;
    for x: Lba do
      reader.covered[x] := false;
      reader.received[x] := false;
      reader.expected[x] := latest[x];
    end;
    push_response(issued, false, false, true);
    issued := (issued + 1) % 4;
  end;
end;

rule "host disables the journal"
  host_may_send() & host_enabled
==>
begin
  host_enabled := false;
  enable := false;
  push_response(issued, false, false, false);
  issued := (issued + 1) % 4;
end;

-- The host enables again only after an MBIST run. The test controller's
-- counts restart then, so that traffic after a test merges with traffic
-- before it. After a refused start the host stays disabled, so that a
-- journal that cannot drain ends in a state that the deadlock check sees.
rule "host enables the journal"
  host_may_send() & !host_enabled & bist_ran
==>
begin
  bist_attempted := false;
  bist_ran := false;
  tap_resets := 0;
  core_resets := 0;
  tap_run := false;
  host_enabled := true;
  enable := true;
  push_response(issued, false, false, false);
  issued := (issued + 1) % 4;
end;

-- AXI4 write channel

rule "memory returns a B response"
  burst_count > 0
==>
var
  b: Burst;
begin
  b := bursts[0];
  for o: Offset do
    if o < b.length then
      log[(b.pointer + o) % LOG_SECTORS].lba := b.start + o;
      log[(b.pointer + o) % LOG_SECTORS].version := b.version;
    end;
  end;
  pop_burst();
  b_response(b.number);
end;

-- index bank

rule "bank serves the ordered request"
  request_count > 0 & !clearing
==>
begin
  serve(0);
end;

rule "bank serves a lookup ahead of an insert"
  VARIANT = 5 & request_count = 2 & !clearing & !requests[0].lookup & requests[1].lookup
==>
begin
  serve(1);
end;

-- A retire takes the sectors that a member sent out of every way whose
-- log alignment (pointer minus start) is the member's, since those ways
-- hold the same data at the same log place.
procedure retire_by_place(r: Extent; var changed: Changes);
var
  cut: Live;
begin
  for w: Way do
    if ways[w].valid then
      if ways[w].pointer - ways[w].start = r.pointer - r.start
         & ways[w].start < r.start + r.length & r.start < ways[w].start + ways[w].length then
        changed[w] := true;
        if r.start <= ways[w].start & ways[w].start + ways[w].length <= r.start + r.length then
          clear_way(w);
        elsif ways[w].start < r.start & r.start + r.length < ways[w].start + ways[w].length then
          error "ownership: an aligned way reaches past a retire on both sides";
        elsif ways[w].start < r.start then
          ways[w].length := r.start - ways[w].start;
          new_sequence(ways[w]);
        else
          cover "a retire trims a way that grew after its run" true;
          cut := r.start + r.length - ways[w].start;
          ways[w].start := ways[w].start + cut;
          ways[w].pointer := (ways[w].pointer + cut) % LOG_SECTORS;
          ways[w].length := ways[w].length - cut;
          new_sequence(ways[w]);
        end;
      end;
    end;
  end;
end;

rule "bank serves a retire"
  retire_count > 0 & !clearing
==>
var
  r: Retire;
  before: array[Way] of Entry;
  changed: Changes;
begin
  check_index_owner();
  r := retires[0];
  pop_retire();
  before := ways;
  for w: Way do
    changed[w] := false;
  end;
  if VARIANT = 12 then
    if ways[r.extent.way].valid then
      if ways[r.extent.way].sequence = r.extent.sequence then
        clear_way(r.extent.way);
        changed[r.extent.way] := true;
      end;
    end;
  else
    retire_by_place(r.extent, changed);
  end;
  cover "a retire finds its sectors rewritten" forall w: Way do !changed[w] end;
  for w: Way do
    apply_delta(before[w], ways[w]);
  end;
  broadcast(changed);
  compact_sequences();
end;

-- age scanner and window

function overlaps(a: Extent; b: Extent): boolean;
begin
  return a.start < b.start + b.length & b.start < a.start + a.length;
end;

-- The old design refused by location, the design by shared sectors.
function held_by_gather(e: Extent): boolean;
begin
  if VARIANT = 12 then
    return (exists m: MemberSlot do m < member_count & members[m].extent.way = e.way end)
      | (exists i: Slot do i < retire_count & retires[i].extent.way = e.way end);
  end;
  return (exists m: MemberSlot do m < member_count & overlaps(members[m].extent, e) end)
    | (exists i: Slot do i < retire_count & overlaps(retires[i].extent, e) end);
end;

function window_has_room(w: Way): boolean;
begin
  return window_count < WINDOW
    & !(exists i: WindowSlot do i < window_count & window[i].way = w end);
end;

ruleset w: Way do
  rule "scanner offers an aged entry"
    isundefined(offer.way) & !clearing & ways[w].valid & aged(ways[w])
    & window_has_room(w)
  ==>
  begin
    check_index_owner();
    offer.way := w;
    if VARIANT = 12 then
      offer.sequence := ways[w].sequence;
    end;
    offer.start := ways[w].start;
    offer.length := ways[w].length;
    offer.pointer := ways[w].pointer;
  end;
end;

rule "window takes or drops the offer"
  !isundefined(offer.way)
==>
var
  refused: boolean;
begin
  refused := !window_has_room(offer.way) | (VARIANT != 2 & held_by_gather(offer));
  cover "the window refuses an extent that the gather holds" refused & window_has_room(offer.way);
  if !refused then
    if window_count = 1 & window[0].start > offer.start then
      window[1] := window[0];
      window[0] := offer;
    else
      window[window_count] := offer;
    end;
    window_count := window_count + 1;
  end;
  undefine offer;
  compact_sequences();
end;

function gathered_sectors(): Live;
var
  total: Live;
begin
  total := 0;
  for m: MemberSlot do
    if m < member_count then
      total := total + members[m].extent.length;
    end;
  end;
  return total;
end;

ruleset i: WindowSlot do
  rule "window releases a run"
    i < window_count
  ==>
  var
    count: 0..WINDOW;
    sectors: Live;
  begin
    count := 1;
    sectors := window[i].length;
    if i + 1 < window_count then
      if window[i + 1].start = window[i].start + window[i].length then
        count := 2;
        sectors := sectors + window[i + 1].length;
      end;
    end;
    if member_count + count <= GATHER_SECTORS & gathered_sectors() + sectors <= GATHER_SECTORS then
      cover "a run joins two extents" count = 2;
      for k: WindowSlot do
        if k < count then
          members[member_count].extent := window[i];
          members[member_count].marked := false;
          members[member_count].last := k + 1 = count;
          members[member_count].run := released_runs;
          members[member_count].guarded := false;
          for o: Offset do
            members[member_count].received[o] := false;
          end;
          member_count := member_count + 1;
          remove_window(i);
        end;
      end;
      released_runs := (released_runs + 1) % 4;
    end;
  end;
end;

-- read engine and gather reads, each one sector on its own ID

rule "read engine reads a sector"
  !isundefined(reader.number)
==>
var
  done: boolean;
  d: Sector;
begin
  if reader.looked_up then
    done := false;
    for x: Lba do
      if !done & reader.covered[x] & !reader.received[x] then
        done := true;
        cover "a read waits for a B response" !is_durable(reader.pointer[x]);
        if is_durable(reader.pointer[x]) then
          d := log[reader.pointer[x]];
          if isundefined(d.lba) then
            error "data: a read returns a log sector that was never written";
          end;
          if d.lba != x | d.version != reader.expected[x] then
            error "data: a read returns other than the newest write";
          end;
          reader.received[x] := true;
          if forall y: Lba do reader.covered[y] -> reader.received[y] end then
            read_complete();
          end;
        end;
      end;
    end;
  end;
end;

rule "gather reads a sector"
  member_count > 0
==>
var
  done: boolean;
begin
  done := false;
  for m: MemberSlot do
    for o: Offset do
      if !done & m < member_count then
        if o < members[m].extent.length & !members[m].received[o] then
          done := true;
          if members[m].extent.pointer + o >= LOG_SECTORS then
            error "data: a gather address runs past the end of the log";
          end;
          if is_durable(members[m].extent.pointer + o) then
            members[m].received[o] := true;
            members[m].data[o] := log[members[m].extent.pointer + o];
            if VARIANT = 13 & forall k: Offset do k < members[m].extent.length -> members[m].received[k] end then
              members[m].guarded := false;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function run_size(first: MemberSlot): 0..GATHER_SECTORS;
var
  m: Live;
begin
  m := first;
  while m < member_count do
    if members[m].last then
      return m - first + 1;
    end;
    m := m + 1;
  end;
  return 0;
end;

function run_gathered(first: MemberSlot; count: Live): boolean;
begin
  return forall m: MemberSlot do
    (first <= m & m < first + count) ->
      forall o: Offset do o < members[m].extent.length -> members[m].received[o] end
  end;
end;

procedure send_run(first: MemberSlot);
var
  count: Live;
  x: Lba;
  d: Sector;
  m: Live;
begin
  count := run_size(first);
  if members[first].run != sent_runs then
    error "order: a run leaves ahead of a run released before it";
  end;

  -- backend takes every sector
  for k: MemberSlot do
    if first <= k & k < first + count then
      for o: Offset do
        if o < members[k].extent.length then
          x := members[k].extent.start + o;
          d := members[k].data[o];
          if isundefined(d.lba) then
            error "data: a run carries a log sector that was never written";
          end;
          if d.lba != x then
            error "data: a run carries another sector's data";
          end;
          if d.version < backend[x] then
            error "data: the backend is overwritten with older data";
          end;
          if sent[x] & d.version = backend[x] then
            error "ownership: a sector reaches the backend twice without a newer write";
          end;
          backend[x] := d.version;
          sent[x] := true;
        end;
      end;
    end;
  end;

  -- retire the members, each keeping its hold on the log
  for k: MemberSlot do
    if first <= k & k < first + count & !(VARIANT = 12 & members[k].marked) then
      retires[retire_count].extent := members[k].extent;
      retires[retire_count].guarded := members[k].guarded & VARIANT != 13;
      retire_count := retire_count + 1;
    end;
  end;

  -- free the run
  m := 0;
  while m < count do
    if first = 0 then
      pop_member();
    else
      assert first = 1 & count = 1 "second run is one member";
      member_count := member_count - 1;
      undefine members[1];
    end;
    m := m + 1;
  end;
  sent_runs := (sent_runs + 1) % 4;
  if member_count = 0 then
    released_runs := 0;
    sent_runs := 0;
  end;
  compact_sequences();
end;

function retired_in_run(first: MemberSlot; count: Live): Live;
var
  total: Live;
begin
  total := 0;
  for k: MemberSlot do
    if first <= k & k < first + count & !(VARIANT = 12 & members[k].marked) then
      total := total + 1;
    end;
  end;
  return total;
end;

rule "backend takes the oldest run"
  member_count > 0
==>
var
  count: Live;
begin
  count := run_size(0);
  if run_gathered(0, count) & retire_count + retired_in_run(0, count) <= DEPTH then
    send_run(0);
  end;
end;

rule "backend takes a later run"
  VARIANT = 10 & member_count = 2
==>
begin
  if members[0].last then
    if run_gathered(1, 1) & retire_count + retired_in_run(1, 1) <= DEPTH then
      send_run(1);
    end;
  end;
end;

-- response queue

function response_ready(i: ResponseSlot): boolean;
begin
  return !responses[i].index_wait & !responses[i].durable_wait & !responses[i].read_wait;
end;

procedure send_response(i: ResponseSlot);
begin
  if responses[i].number != next_response then
    error "order: a response leaves out of command order";
  end;
  next_response := (next_response + 1) % 4;
  remove_response(i);

  -- restart numbering when nothing is outstanding
  if response_count = 0 then
    issued := 0;
    next_response := 0;
  end;
end;

rule "response leaves"
  response_count > 0
==>
begin
  if response_ready(0) then
    send_response(0);
  end;
end;

ruleset i: ResponseSlot do
  rule "ready response leaves early"
    VARIANT = 9 & i > 0 & i < response_count
  ==>
  begin
    if response_ready(i) then
      send_response(i);
    end;
  end;
end;

-- log space

rule "tail counts the reads and gathers in flight"
  !tail_waiting & head != tail & tail_segment_free()
==>
begin
  tail_waiting := true;
  if !isundefined(reader.number) then
    reader.guarded := reader_counted();
  end;
  for m: MemberSlot do
    if m < member_count then
      if VARIANT = 13 then
        members[m].guarded := exists o: Offset do
          o < members[m].extent.length & !members[m].received[o]
        end;
      else
        members[m].guarded := true;
      end;
    end;
  end;
  for i: Slot do
    if i < retire_count then
      retires[i].guarded := VARIANT != 13;
    end;
  end;
end;

rule "tail moves past a free segment"
  tail_waiting & head != tail & tail_segment_free() & !guards_pending()
==>
var
  target: Position;
begin
  if segment_of(ring_pointer(head)) = segment_of(ring_pointer(tail)) & used() < SEGMENT_SECTORS then
    if VARIANT = 14 then
      return;
    end;
    target := head;
  else
    target := (tail - tail % SEGMENT_SECTORS + SEGMENT_SECTORS) % RING;
  end;

  -- forget the data of freed sectors, so that a late read of them fails
  while tail != target do
    undefine log[ring_pointer(tail)];
    tail := (tail + 1) % RING;
  end;
  tail_waiting := false;
end;

-- test controller and resets

rule "TAP raises MBIST run"
  !tap_run & !bist_attempted & !host_enabled
==>
begin
  tap_run := true;
  bist_attempted := true;
  cover "an MBIST start is refused"
    !(!enable & !march & !bist_busy & !clearing & journal_idle());
  if !enable & !march & !bist_busy & !clearing & journal_idle() then
    bist_ran := true;
    march := true;
    bist_select := true;
    bist_busy := true;
  end;
end;

rule "March writes its pattern"
  march & !pattern
==>
begin
  pattern := true;
end;

rule "March completes"
  march & pattern
==>
begin
  cover "MBIST completes" true;
  end_bist();
end;

rule "TAP clears MBIST run"
  tap_run & march
==>
begin
  tap_run := false;
  end_bist();
end;

rule "TAP reset"
  tap_resets < MAX_TAP_RESETS & march
==>
begin
  tap_resets := tap_resets + 1;
  cover "a TAP reset aborts MBIST" true;
  tap_run := false;
  end_bist();
end;

rule "index clear finishes"
  clearing
==>
begin
  if !bist_select then
    for w: Way do
      clear_way(w);
    end;
    pattern := false;
  end;
  clearing := false;
  bist_busy := false;
  compact_sequences();
end;

rule "core reset during MBIST"
  core_resets < MAX_CORE_RESETS & (march | bist_busy)
==>
begin
  core_resets := core_resets + 1;
  cover "a core reset aborts MBIST" march;
  reset_journal();
  march := false;
  if VARIANT != 7 then
    bist_select := false;
  end;
  bist_busy := false;
  clearing := true;

  -- host loses what the journal held
  host_enabled := false;
  issued := 0;
  next_response := 0;
  undefine log;
  for x: Lba do
    latest[x] := backend[x];
  end;
end;

rule "drained journal starts again"
  drained()
==>
begin
  start();
end;

-- checks

invariant "ownership: two ways hold one sector"
  forall v: Way do forall w: Way do
    (v < w & ways[v].valid & ways[w].valid) ->
      (ways[v].start + ways[v].length <= ways[w].start | ways[w].start + ways[w].length <= ways[v].start)
  end end;

invariant "ownership: the window holds one location twice"
  window_count = 2 -> window[0].way != window[1].way;

invariant "data: the backend holds the newest data once the journal drains"
  drained() -> forall x: Lba do backend[x] = latest[x] end;

cover "the tail waits for a read that holds its segment"
  tail_waiting & !isundefined(reader.number) & reader.guarded;

cover "the tail waits for a gather member"
  tail_waiting & exists m: MemberSlot do m < member_count & members[m].guarded end;

cover "the tail waits for a retire to be written back"
  tail_waiting & exists i: Slot do i < retire_count & retires[i].guarded end;

cover "a write waits for log space"
  used() = LOG_SECTORS;
