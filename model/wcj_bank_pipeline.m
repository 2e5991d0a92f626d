-- Index bank pipeline model

const
  -- 0 is the design. Every other value seeds one fault:
  --  1 write-back presented from stage 2, in a read slot
  --  2 retire takes the SRAM data without forwarding
  --  3 no forwarding from the write register
  --  4 a stalled insert lets the requests behind it go on
  --  5 fixed alternating read and write slots
  --  6 a stalled insert keeps retires off the port
  --  7 as 2, with the live-count check off to show the data it loses
  VARIANT: 0;

  WAYS: 2;
  LBAS: 4;
  ORDERED: 5;
  RETIRES: 1;

type
  Lba: 0..LBAS-1;
  SetId: 0..1;
  Way: 0..WAYS-1;
  Version: 0..ORDERED;
  Index: 0..ORDERED-1;
  Count: 0..ORDERED;
  Distance: 1..5;
  Arrival: 0..7;
  RetireChoice: 0..2*WAYS;

  -- The version stands for the log place of a one-sector extent.
  Entry: record
    valid: boolean;
    lba: Lba;
    version: Version;
  end;

  Bucket: array[Way] of Entry;

  Kind: enum {INSERT, LOOKUP, RETIRE};

  Request: record
    kind: Kind;
    lba: Lba;
    version: Version;
    expected: Version;
  end;

  Operation: record
    kind: Kind;
    index: Index;
    set: SetId;
    lba: Lba;
    version: Version;
    expected: Version;
    sampled: Bucket;
    bucket: Bucket;
    writes: boolean;
  end;

  Retire: record
    lba: Lba;
    version: Version;
  end;

  Written: record
    set: SetId;
    bucket: Bucket;
  end;

var
  -- ordered stream, in command order
  program: array[Index] of Request;
  arrived: Count;
  next_ordered: Count;
  completed: Count;

  -- ghost data
  latest: array[Lba] of Version;
  backend: array[Lba] of Version;

  -- bank tables
  sram: array[SetId] of Bucket;
  stage: array[Distance] of Operation;
  write_register: Written;
  wrapper_writes: boolean;
  live: array[SetId] of -WAYS..2*WAYS;

  -- full-bucket stall
  stalled: boolean;
  stall_set: SetId;
  released: boolean;
  aside: Operation;

  -- retire port
  retire_port: Retire;
  retires_used: 0..RETIRES;

  -- cycle parity, used by the fixed-slot variant only
  odd_cycle: boolean;


function set_of(x: Lba): SetId;
begin
  if x = LBAS - 1 then
    return 1;
  end;
  return 0;
end;

function is_empty(d: Distance): boolean;
begin
  return isundefined(stage[d].kind);
end;

function is_writer(d: Distance): boolean;
begin
  if is_empty(d) then
    return false;
  end;
  return stage[d].kind != LOOKUP;
end;

function pipeline_empty(): boolean;
begin
  return forall d: Distance do is_empty(d) end & !wrapper_writes;
end;

function valid_ways(b: Bucket): 0..WAYS;
var
  count: 0..WAYS;
begin
  count := 0;
  for w: Way do
    if b[w].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_bucket(var b: Bucket);
begin
  for w: Way do
    undefine b[w];
    b[w].valid := false;
  end;
end;

-- Newest copy of a set as stage 1 sees it: the stage-2 register, else the
-- write register, else the data sampled from the SRAM.
function forward(s: SetId; sampled: Bucket; from_stage2: boolean; from_write: boolean): Bucket;
begin
  if from_stage2 & is_writer(5) then
    if stage[5].set = s & stage[5].writes then
      return stage[5].bucket;
    end;
  end;
  if from_write & !isundefined(write_register.set) then
    if write_register.set = s then
      return write_register.bucket;
    end;
  end;
  return sampled;
end;

function retire_choice_valid(retire: RetireChoice): boolean;
var
  source: Bucket;
begin
  if retire = 0 then
    return true;
  end;
  if retire <= WAYS then
    source := sram[0];
  else
    source := forward(0, sram[0], true, true);
  end;
  return source[(retire - 1) % WAYS].valid;
end;

function done(): boolean;
begin
  return arrived = ORDERED & completed = ORDERED & pipeline_empty()
    & isundefined(retire_port.lba) & !stalled;
end;

procedure start();
begin
  undefine program;
  arrived := 0;
  next_ordered := 0;
  completed := 0;
  for x: Lba do
    latest[x] := 0;
    backend[x] := 0;
  end;
  for s: SetId do
    clear_bucket(sram[s]);
    live[s] := 0;
  end;
  undefine stage;
  undefine write_register;
  wrapper_writes := false;
  stalled := false;
  undefine stall_set;
  released := false;
  undefine aside;
  undefine retire_port;
  retires_used := 0;
  if VARIANT = 5 then
    odd_cycle := false;
  else
    undefine odd_cycle;
  end;
end;

startstate "empty bank"
begin
  start();
end;

-- stage 1: forward, answer a lookup

procedure stage_one();
var
  op: Operation;
  x: Lba;
  covered: boolean;
begin
  op := stage[3];
  if (VARIANT = 2 | VARIANT = 7) & op.kind = RETIRE then
    op.bucket := op.sampled;
  else
    op.bucket := forward(op.set, op.sampled, true, VARIANT != 3);
  end;
  cover "stage 1 forwards from the stage-2 register"
    is_writer(5) & stage[5].set = op.set & stage[5].writes;
  cover "stage 1 forwards from the write register"
    !isundefined(write_register.set) & write_register.set = op.set
    & !(is_writer(5) & stage[5].set = op.set);
  cover "stage-2 register wins over the write register"
    !isundefined(write_register.set) & write_register.set = op.set
    & is_writer(5) & stage[5].set = op.set & stage[5].writes;
  undefine op.sampled;

  if op.kind = LOOKUP then
    x := op.lba;
    covered := false;
    for w: Way do
      if op.bucket[w].valid then
        if op.bucket[w].lba = x then
          covered := true;
          if op.bucket[w].version != op.expected then
            error "data: a lookup returns other than the newest write";
          end;
        end;
      end;
    end;
    if !covered & backend[x] != op.expected then
      error "data: a lookup misses a write that the backend does not hold";
    end;
    cover "a lookup finds the sector destaged" !covered & op.expected > 0;
    if op.index != completed then
      error "order: a lookup completes ahead of an earlier request";
    end;
    completed := completed + 1;
    undefine stage[3];
  else
    stage[3] := op;
  end;
end;

-- stage 2: build the bucket, or stall

procedure stage_two(var stall: boolean);
var
  op: Operation;
  before: 0..WAYS;
  found: boolean;
  placed: boolean;
begin
  op := stage[4];
  stall := false;
  before := valid_ways(op.bucket);
  op.writes := true;

  if op.kind = INSERT then
    found := false;
    for w: Way do
      if op.bucket[w].valid then
        if op.bucket[w].lba = op.lba then
          found := true;
          op.bucket[w].version := op.version;
        end;
      end;
    end;
    if !found then
      placed := false;
      for w: Way do
        if !placed & !op.bucket[w].valid then
          op.bucket[w].valid := true;
          op.bucket[w].lba := op.lba;
          op.bucket[w].version := op.version;
          placed := true;
        end;
      end;
      if !placed then
        stall := true;
        op.writes := false;
      end;
    end;
  elsif op.kind = RETIRE then
    cover "a retire finds its sector rewritten"
      !exists w: Way do op.bucket[w].valid & op.bucket[w].lba = op.lba & op.bucket[w].version = op.version end;
    for w: Way do
      if op.bucket[w].valid then
        if op.bucket[w].lba = op.lba & op.bucket[w].version = op.version then
          undefine op.bucket[w];
          op.bucket[w].valid := false;
        end;
      end;
    end;
  end;

  -- live count follows the difference from the stage-1 copy
  if op.writes & VARIANT != 7 then
    live[op.set] := live[op.set] + valid_ways(op.bucket) - before;
    if live[op.set] != valid_ways(op.bucket) then
      error "ownership: the live count disagrees with the bucket written back";
    end;
  end;

  if stall then
    undefine stage[4];
    stalled := true;
    stall_set := op.set;
    released := false;
    if VARIANT = 4 then
      aside := op;
      undefine aside.bucket;
    else
      next_ordered := op.index;
    end;
  else
    stage[4] := op;
  end;
end;

-- write-back presented to the wrappers

procedure write_back(d: Distance; var presented: Written);
begin
  presented.set := stage[d].set;
  presented.bucket := stage[d].bucket;
  if stage[d].kind = INSERT then
    if stage[d].index != completed then
      error "order: an insert is written back ahead of an earlier request";
    end;
    completed := completed + 1;
  end;
  if stage[d].kind = RETIRE & stalled then
    if stage[d].set = stall_set then
      released := true;
    end;
  end;
end;

procedure cycle(arrival: Arrival; retire: RetireChoice);
var
  stall: boolean;
  writing: boolean;
  presented: Written;
  reading: boolean;
  read: Operation;
  slot_free: boolean;
  idle: boolean;
  next: Request;
  source: Bucket;
  w: Way;
begin
  idle := pipeline_empty() & !stalled;

  -- take the environment's requests
  if arrival > 0 then
    if arrival <= LBAS then
      next.kind := INSERT;
      next.lba := arrival - 1;
      next.version := arrived + 1;
      latest[next.lba] := next.version;
    else
      next.kind := LOOKUP;
      next.lba := arrival - LBAS - 1;
      next.expected := latest[next.lba];
    end;
    program[arrived] := next;
    arrived := arrived + 1;
  end;
  if retire > 0 then
    w := (retire - 1) % WAYS;
    if retire <= WAYS then
      source := sram[0];
    else
      source := forward(0, sram[0], true, true);
    end;
    retire_port.lba := source[w].lba;
    retire_port.version := source[w].version;
    if backend[source[w].lba] < source[w].version then
      backend[source[w].lba] := source[w].version;
    end;
    if !stalled then
      retires_used := retires_used + 1;
    end;
  end;

  -- present the write-back of the stage-2 register
  writing := false;
  undefine presented;
  if VARIANT != 1 & is_writer(5) then
    if stage[5].writes then
      writing := true;
      write_back(5, presented);
    end;
  end;

  -- stage 2, whose write-back the fault presents at once
  stall := false;
  if !is_empty(4) then
    stage_two(stall);
  end;
  if VARIANT = 1 & is_writer(4) then
    if stage[4].writes then
      writing := true;
      write_back(4, presented);
    end;
  end;

  -- squash ordered requests behind a stalled insert
  if stall & VARIANT != 4 then
    for d: Distance do
      if d <= 2 & !is_empty(d) then
        if stage[d].kind != RETIRE then
          cover "a stalled insert cancels a request behind it" true;
          undefine stage[d];
        end;
      end;
    end;
  end;

  -- stage 1
  if !is_empty(3) then
    stage_one();
  end;

  -- choose a read
  slot_free := !is_writer(1) & !is_writer(3) & !is_writer(5);
  if VARIANT = 5 then
    slot_free := !odd_cycle;
  end;
  reading := false;
  undefine read;
  if slot_free & !stall & VARIANT = 4 & released & !isundefined(aside.kind) then
    read := aside;
    undefine aside;
    reading := true;
    stalled := false;
  elsif slot_free & !stall & next_ordered < arrived then
    if !stalled | released | VARIANT = 4 then
      read.kind := program[next_ordered].kind;
      read.index := next_ordered;
      read.lba := program[next_ordered].lba;
      read.set := set_of(read.lba);
      if read.kind = INSERT then
        read.version := program[next_ordered].version;
      else
        read.expected := program[next_ordered].expected;
      end;
      next_ordered := next_ordered + 1;
      reading := true;
      if VARIANT != 4 then
        stalled := false;
      end;
    end;
  end;
  if !reading & slot_free & !isundefined(retire_port.lba) & !(VARIANT = 6 & stalled) then
    read.kind := RETIRE;
    read.set := 0;
    read.lba := retire_port.lba;
    read.version := retire_port.version;
    undefine retire_port;
    reading := true;
  end;
  if reading then
    cover "a read starts in the other parity once no write is pending"
      forall d: Distance do !is_empty(d) -> (d % 2 = 0 | !is_writer(d)) end
      & exists d: Distance do d % 2 = 1 & !is_empty(d) end;
  end;

  -- an insert offered to an idle bank is read at once
  if idle & next_ordered < arrived & !reading then
    error "latency: an ordered request offered to an idle bank waits for a slot";
  end;

  -- one access on the single port
  if reading & writing then
    error "ownership: a read and a write meet on the single port";
  end;

  -- macro samples the read presented last cycle
  if !is_empty(1) then
    stage[1].sampled := sram[stage[1].set];
  end;

  -- macro writes the write presented last cycle
  if wrapper_writes then
    sram[write_register.set] := write_register.bucket;
  end;
  if writing then
    write_register := presented;
  end;
  wrapper_writes := writing;

  -- advance one cycle
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  if reading then
    stage[1] := read;
  else
    undefine stage[1];
  end;
  if VARIANT = 5 then
    odd_cycle := !odd_cycle;
  end;
end;

ruleset arrival: Arrival; retire: RetireChoice do
  rule "clock"
    (arrival > 0 -> arrived < ORDERED)
    & (retire > 0 -> (isundefined(retire_port.lba) & (retires_used < RETIRES | stalled)))
    & retire_choice_valid(retire)
  ==>
  begin
    cycle(arrival, retire);
  end;
end;

rule "finished bank starts again"
  done()
==>
begin
  start();
end;

invariant "data: at rest every sector's newest write is in the bank or at the backend"
  done() -> forall x: Lba do
    (exists w: Way do sram[set_of(x)][w].valid & sram[set_of(x)][w].lba = x
       & sram[set_of(x)][w].version = latest[x] end)
    | (backend[x] = latest[x]
       & !exists w: Way do sram[set_of(x)][w].valid & sram[set_of(x)][w].lba = x end)
  end;

invariant "ownership: two ways hold one sector"
  forall s: SetId do forall v: Way do forall w: Way do
    (v < w & sram[s][v].valid & sram[s][w].valid) -> sram[s][v].lba != sram[s][w].lba
  end end end;

cover "an insert stalls on a full bucket" stalled;
