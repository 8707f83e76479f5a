-- SIZES

const
  SLICES: 2;
  ENTRIES: 2;
  PROBES: 3;               -- per slice
  FIFO_PLACES: 2;
  SLOTS: 2;                -- slots per bucket, scaled down with the FIFO
  CHAIN_LIMIT: 2;
  ADDRESSES: 3;
  PAYLOADS: 6;
  FAULTS: 2;               -- error responses and core resets in one run
  RESET_DROPS_READS: true; -- the memory network is reset with the core

type
  slice_t: 0..SLICES-1;
  entry_t: 0..ENTRIES-1;
  probe_t: 0..PROBES-1;
  source_t: 0..PROBES;
  address_t: 0..ADDRESSES-1;
  slot_t: 0..SLOTS-1;
  payload_t: 1..PAYLOADS;
  count_t: 0..CHAIN_LIMIT;
  place_t: 0..FIFO_PLACES-1;
  fill_t: 0..FIFO_PLACES;
  key_t: enum { KEY_A, KEY_B };
  stage_t: enum { FREE, QUEUED, READING };
  progress_t: enum { WAITING, ACTIVE, FINISHED };

  entry_r: record
    busy: boolean;
    stage: stage_t;
    probe: probe_t;
    address: address_t;
    buckets: count_t;
  end;

  result_r: record
    probe: probe_t;
    payload: payload_t;
  end;

  read_r: record
    outstanding: boolean;
    address: address_t;
    owner: probe_t;        -- ghost: the probe that issued the read
  end;

  slice_r: record
    entries: array [entry_t] of entry_r;
    fifo: array [place_t] of result_r;
    fill: fill_t;
    next_probe: source_t;
  end;

var
  slices: array [slice_t] of slice_r;
  reads: array [slice_t] of array [entry_t] of read_r;
  turn: slice_t;
  faults_left: 0..FAULTS;

  -- ghost state of every probe
  progress: array [slice_t] of array [probe_t] of progress_t;
  expected_address: array [slice_t] of array [probe_t] of address_t;
  taken: array [slice_t] of array [probe_t] of count_t;
  owed: array [slice_t] of array [probe_t] of array [payload_t] of 0..2*SLOTS;

-- HASH TABLE

function probe_key(p: probe_t): key_t;
begin
  if p = 1 then return KEY_B; end;
  return KEY_A;
end;

function first_address(k: key_t): address_t;
begin
  if k = KEY_A then return 0; end;
  return 2;
end;

-- 0: (A, 1) (B, 2) next 1; 1: (A, 3) (A, 4) end; 2: (B, 5) (B, 6 invalid) next 2
function slot_valid(a: address_t; s: slot_t): boolean;
begin
  return !(a = 2 & s = 1);
end;

function slot_key(a: address_t; s: slot_t): key_t;
begin
  if a = 1 | (a = 0 & s = 0) then return KEY_A; end;
  return KEY_B;
end;

function slot_payload(a: address_t; s: slot_t): payload_t;
begin
  return 2 * a + s + 1;
end;

function has_next(a: address_t): boolean;
begin
  return a != 1;
end;

function next_address(a: address_t): address_t;
begin
  if a = 0 then return 1; end;
  return 2;
end;

-- HELPERS

function fifo_count(s: slice_t; p: probe_t; x: payload_t): 0..FIFO_PLACES;
var n: 0..FIFO_PLACES;
begin
  n := 0;
  for i: place_t do
    if i < slices[s].fill & slices[s].fifo[i].probe = p & slices[s].fifo[i].payload = x then
      n := n + 1;
    end;
  end;
  return n;
end;

function slice_waiting(s: slice_t): boolean;
begin
  return exists e: entry_t do slices[s].entries[e].stage = QUEUED endexists
       | (slices[s].next_probe < PROBES & exists e: entry_t do !slices[s].entries[e].busy endexists);
end;

function may_issue(s: slice_t): boolean;
begin
  return turn = s | !slice_waiting(SLICES - 1 - s);
end;

procedure free_entry(s: slice_t; e: entry_t);
begin
  slices[s].entries[e].busy := false;
  slices[s].entries[e].stage := FREE;
  undefine slices[s].entries[e].probe;
  undefine slices[s].entries[e].address;
  undefine slices[s].entries[e].buckets;
end;

procedure send_read(s: slice_t; e: entry_t);
begin
  assert !reads[s][e].outstanding "AR with an ID that is outstanding";
  reads[s][e].outstanding := true;
  reads[s][e].address := slices[s].entries[e].address;
  reads[s][e].owner := slices[s].entries[e].probe;
  slices[s].entries[e].stage := READING;
  turn := SLICES - 1 - s;
end;

procedure finish_if_done(s: slice_t; p: probe_t);
begin
  if progress[s][p] = ACTIVE
     & !exists e: entry_t do slices[s].entries[e].busy & slices[s].entries[e].probe = p endexists
     & forall x: payload_t do owed[s][p][x] = 0 endforall then
    progress[s][p] := FINISHED;
    undefine expected_address[s][p];
    undefine taken[s][p];
  end;
end;

-- START

-- One start for every fault budget, so that a run which has spent its budget
-- is checked for deadlock without an error response or reset as a way out.
ruleset budget: 0..FAULTS do
startstate
begin
  for s: slice_t do
    for e: entry_t do
      free_entry(s, e);
      reads[s][e].outstanding := false;
      undefine reads[s][e].address;
      undefine reads[s][e].owner;
    end;
    undefine slices[s].fifo;
    slices[s].fill := 0;
    slices[s].next_probe := 0;
    for p: probe_t do
      progress[s][p] := WAITING;
      undefine expected_address[s][p];
      undefine taken[s][p];
      for x: payload_t do owed[s][p][x] := 0; end;
    end;
  end;
  turn := 0;
  faults_left := budget;
end;
end;

-- NEW PROBE

ruleset s: slice_t; e: entry_t do
  rule "new probe takes a free entry"
    slices[s].next_probe < PROBES
    & !slices[s].entries[e].busy
    & !exists f: entry_t do slices[s].entries[f].stage = QUEUED endexists
    & may_issue(s)
  ==>
  var p: probe_t;
  begin
    p := slices[s].next_probe;
    slices[s].next_probe := slices[s].next_probe + 1;
    slices[s].entries[e].busy := true;
    slices[s].entries[e].probe := p;
    slices[s].entries[e].address := first_address(probe_key(p));
    slices[s].entries[e].buckets := 0;
    progress[s][p] := ACTIVE;
    expected_address[s][p] := first_address(probe_key(p));
    taken[s][p] := 0;
    send_read(s, e);
  end;
end;

-- RE-ISSUE

ruleset s: slice_t; e: entry_t do
  rule "re-issue a chained or replayed bucket"
    slices[s].entries[e].stage = QUEUED & may_issue(s)
  ==>
  begin
    send_read(s, e);
  end;
end;

-- R BEAT

ruleset s: slice_t; e: entry_t; failed: boolean do
  rule "memory returns a bucket"
    reads[s][e].outstanding & (!failed | faults_left > 0)
  ==>
  var a: address_t;
      owner: probe_t;
      p: probe_t;
      n: fill_t;
  begin
    a := reads[s][e].address;
    owner := reads[s][e].owner;
    reads[s][e].outstanding := false;
    undefine reads[s][e].address;
    undefine reads[s][e].owner;

    assert slices[s].entries[e].busy & slices[s].entries[e].stage = READING "R beat for an entry with no read outstanding";
    p := slices[s].entries[e].probe;
    assert p = owner "bucket compared with another probe's key";
    assert a = expected_address[s][p] "bucket read from the wrong address";

    if failed then
      faults_left := faults_left - 1;
      free_entry(s, e);
    elsif slices[s].fill + SLOTS <= FIFO_PLACES then
      n := slices[s].fill;
      for i: slot_t do
        if slot_valid(a, i) & slot_key(a, i) = probe_key(p) then
          slices[s].fifo[n].probe := p;
          slices[s].fifo[n].payload := slot_payload(a, i);
          n := n + 1;
        end;
        -- ghost results from the owner's own key
        if slot_valid(a, i) & slot_key(a, i) = probe_key(owner) then
          owed[s][owner][slot_payload(a, i)] := owed[s][owner][slot_payload(a, i)] + 1;
        end;
      end;
      slices[s].fill := n;
      taken[s][p] := taken[s][p] + 1;
      slices[s].entries[e].buckets := slices[s].entries[e].buckets + 1;

      if !has_next(a) then
        free_entry(s, e);
      elsif slices[s].entries[e].buckets = CHAIN_LIMIT then
        assert taken[s][p] = CHAIN_LIMIT "chain ended before its limit";
        free_entry(s, e);
      else
        slices[s].entries[e].address := next_address(a);
        expected_address[s][p] := next_address(a);
        slices[s].entries[e].stage := QUEUED;
      end;
    else
      -- replay: the entry keeps its address and reads it again
      slices[s].entries[e].stage := QUEUED;
    end;

    finish_if_done(s, p);
  end;
end;

-- RESULT OUTPUT

ruleset s: slice_t do
  rule "result leaves the slice"
    slices[s].fill > 0
  ==>
  var head: result_r;
  begin
    head := slices[s].fifo[0];
    assert owed[s][head.probe][head.payload] > 0 "result given twice";
    owed[s][head.probe][head.payload] := owed[s][head.probe][head.payload] - 1;
    for i: place_t do
      if i + 1 < slices[s].fill then
        slices[s].fifo[i] := slices[s].fifo[i + 1];
      end;
    end;
    slices[s].fill := slices[s].fill - 1;
    undefine slices[s].fifo[slices[s].fill];
    finish_if_done(s, head.probe);
  end;
end;

-- CORE RESET

rule "core reset"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  for s: slice_t do
    for e: entry_t do
      free_entry(s, e);
      if RESET_DROPS_READS then
        reads[s][e].outstanding := false;
        undefine reads[s][e].address;
        undefine reads[s][e].owner;
      end;
    end;
    undefine slices[s].fifo;
    slices[s].fill := 0;
    for p: probe_t do
      if progress[s][p] = ACTIVE then
        progress[s][p] := FINISHED;
        undefine expected_address[s][p];
        undefine taken[s][p];
      end;
      for x: payload_t do owed[s][p][x] := 0; end;
    end;
  end;
  turn := 0;
end;

-- OWNERSHIP

invariant "an entry is busy exactly while it reads or waits to re-issue"
  forall s: slice_t do forall e: entry_t do
    slices[s].entries[e].busy = (reads[s][e].outstanding | slices[s].entries[e].stage = QUEUED)
  endforall endforall;

invariant "a read is outstanding only for a reading entry"
  forall s: slice_t do forall e: entry_t do
    reads[s][e].outstanding = (slices[s].entries[e].stage = READING)
  endforall endforall;

invariant "a probe owns at most one entry"
  forall s: slice_t do forall e: entry_t do forall f: entry_t do
    (e != f & slices[s].entries[e].busy & slices[s].entries[f].busy)
      -> slices[s].entries[e].probe != slices[s].entries[f].probe
  endforall endforall endforall;

-- ORDER

invariant "every owed result waits in its slice's FIFO"
  forall s: slice_t do forall p: probe_t do forall x: payload_t do
    owed[s][p][x] = fifo_count(s, p, x)
  endforall endforall endforall;

-- DEADLOCK

liveness "every probe can finish"
  forall s: slice_t do
    slices[s].next_probe = PROBES
    & forall p: probe_t do progress[s][p] = FINISHED endforall
  endforall;

-- COLLISIONS REACHED

cover "both slices have every entry reading"
  forall s: slice_t do forall e: entry_t do reads[s][e].outstanding endforall endforall;

cover "entry waits to re-issue with the FIFO full"
  exists s: slice_t do slices[s].fill = FIFO_PLACES
    & exists e: entry_t do slices[s].entries[e].stage = QUEUED endexists endexists;
