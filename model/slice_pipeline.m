-- SIZES

const
  ENTRIES: 2;
  PROBES: 4;
  SLOTS: 2;                      -- slots per bucket, scaled down with the FIFO
  FIFO_PLACES: 6;
  MATCH_PLACES: 4;               -- two buckets' results
  MATCH_WRITE_FREES: true;       -- a place written to the FIFO in this cycle counts as free
  CHAIN_LIMIT: 2;
  ADDRESSES: 3;
  FAULTS: 1;
  ALLOCATION_WRITE_DELAY: 1;     -- cycles from the pick to the key and row write
  CHAIN_STALLS_PICK: true;
  REPLAY_ONLY_UNDER_LOAD: true;

type
  entry_t: 0..ENTRIES-1;
  queue_fill_t: 0..ENTRIES;
  probe_t: 0..PROBES-1;
  source_t: 0..PROBES;
  key_word_t: 0..PROBES;         -- probe whose key and row ID are held, or POISON
  address_t: 0..ADDRESSES-1;
  address_word_t: 0..ADDRESSES;  -- bucket address, or POISON_ADDRESS
  slot_t: 0..SLOTS-1;
  count_t: 0..CHAIN_LIMIT;
  fifo_t: 0..FIFO_PLACES;
  match_t: 0..MATCH_PLACES;
  key_t: enum { KEY_A, KEY_B };
  bucket_kind_t: enum { TAKEN, REPLAYED, FAILED };

  read_r: record
    outstanding: boolean;
    address: address_t;
    owner: probe_t;              -- ghost
  end;

  beat_r: record                 -- R register, the key-read stage
    valid: boolean;
    entry: entry_t;
    address: address_t;
    owner: probe_t;
    failed: boolean;
  end;

  compare_r: record              -- compare stage
    valid: boolean;
    kind: bucket_kind_t;
    entry: entry_t;
    address: address_t;
    owner: probe_t;
    key_word: key_word_t;
    chained: boolean;
  end;

  allocation_r: record
    valid: boolean;
    entry: entry_t;
    probe: probe_t;
    address: address_t;
  end;

  reissue_r: record
    valid: boolean;
    entry: entry_t;
    address_word: address_word_t;
  end;

const
  POISON: PROBES;
  POISON_ADDRESS: ADDRESSES;

var
  next_probe: source_t;
  busy: array [entry_t] of boolean;
  buckets: array [entry_t] of count_t;
  key_ram: array [entry_t] of key_word_t;
  address_ram: array [entry_t] of address_word_t;
  allocation: allocation_r;
  queue: array [entry_t] of entry_t;
  queue_fill: queue_fill_t;
  reissue: reissue_r;
  reads: array [entry_t] of read_r;
  beat: beat_r;
  compare: compare_r;
  match_count: match_t;
  match_reserved: match_t;
  fifo_count: fifo_t;
  fifo_reserved: fifo_t;
  marked: array [entry_t] of boolean;
  stall: boolean;                -- no new probe, one cycle behind the marks
  faults_left: 0..FAULTS;

  -- ghost state of every probe
  owner: array [entry_t] of probe_t;
  expected_address: array [probe_t] of address_t;
  results_made: 0..16;
  backpressure_seen: boolean;    -- output stalled or a bucket with several matches
  results_out: 0..16;
  mark_age: array [entry_t] of 0..2;          -- cycles marked, saturating
  waiting: array [entry_t] of boolean;        -- from the drop to the take of its bucket
  overtaken: array [entry_t] of 0..PROBES-1;  -- later probes finished while waiting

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
function slot_matches(a: address_t; s: slot_t; k: key_t): boolean;
begin
  if a = 2 & s = 1 then return false; end;
  if a = 1 | (a = 0 & s = 0) then return k = KEY_A; end;
  return k = KEY_B;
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

function pipeline_empty(): boolean;
begin
  return !allocation.valid & queue_fill = 0 & !reissue.valid & !beat.valid & !compare.valid
       & match_count = 0 & fifo_count = 0 & !stall
       & forall e: entry_t do !marked[e] endforall
       & forall e: entry_t do !busy[e] & !reads[e].outstanding endforall;
end;

-- START

ruleset budget: 0..FAULTS do
startstate
begin
  next_probe := 0;
  for e: entry_t do
    busy[e] := false;
    undefine buckets[e];
    undefine key_ram[e];
    undefine address_ram[e];
    undefine owner[e];
    undefine queue[e];
    reads[e].outstanding := false;
    undefine reads[e].address;
    undefine reads[e].owner;
    marked[e] := false;
    undefine mark_age[e];
    waiting[e] := false;
    undefine overtaken[e];
  end;
  queue_fill := 0;
  undefine allocation;
  allocation.valid := false;
  undefine reissue;
  reissue.valid := false;
  undefine beat;
  beat.valid := false;
  undefine compare;
  compare.valid := false;
  match_count := 0;
  match_reserved := 0;
  fifo_count := 0;
  fifo_reserved := 0;
  stall := false;
  faults_left := budget;
  undefine expected_address;
  results_made := 0;
  results_out := 0;
  backpressure_seen := false;
end;
end;

-- CLOCK CYCLE

ruleset offered: boolean; ar_ready: boolean; returning: 0..ENTRIES; failed: boolean; res_ready: boolean do
  rule "clock"
    (returning = ENTRIES | reads[returning].outstanding)
    & (!failed | (returning != ENTRIES & faults_left > 0))
  ==>
  var released: array [entry_t] of boolean;
      chain_write: boolean;
      chain_entry: entry_t;
      chain_address: address_t;
      allocation_write: boolean;
      allocation_entry: entry_t;
      allocation_probe: probe_t;
      allocation_address: address_t;
      key_read: boolean;
      key_word: key_word_t;
      queue_read: boolean;
      queue_entry: entry_t;
      address_word: address_word_t;
      next_compare: compare_r;
      pick: boolean;
      picked: entry_t;
      p: probe_t;
      matches: 0..SLOTS;
      take: boolean;
      continues: boolean;
      mq_free: match_t;
      fifo_free: fifo_t;
      writing: boolean;
      any_marked: boolean;
  begin
    for e: entry_t do released[e] := false; end;
    chain_write := false;
    undefine chain_entry;
    undefine chain_address;
    key_read := false;
    queue_read := false;
    pick := false;
    undefine next_compare;
    next_compare.valid := false;
    any_marked := exists e: entry_t do marked[e] endexists;

    -- the bucket in compare still holds its reservation in this cycle
    mq_free := MATCH_PLACES - match_count - match_reserved;
    writing := match_count > 0;
    if MATCH_WRITE_FREES & writing then mq_free := mq_free + 1; end;
    fifo_free := FIFO_PLACES - fifo_count - fifo_reserved;
    take := mq_free >= SLOTS & fifo_free >= SLOTS;

    -- COMPARE STAGE
    if compare.valid then
      if compare.kind = TAKEN then
        assert compare.key_word != POISON "unknown key reached the compare";
        assert compare.key_word = compare.owner "bucket compared with another probe's key";
        p := compare.key_word;
        assert compare.address = expected_address[p] "bucket is not the probe's next bucket";
        matches := 0;
        for s: slot_t do
          if slot_matches(compare.address, s, probe_key(p)) then matches := matches + 1; end;
        end;
        if matches > 1 then backpressure_seen := true; end;
        assert match_count + matches <= MATCH_PLACES "match queue overflow";
        match_count := match_count + matches;
        match_reserved := match_reserved - SLOTS;
        fifo_reserved := fifo_reserved - (SLOTS - matches);
        results_made := results_made + matches;
        if compare.chained then
          chain_write := true;
          chain_entry := compare.entry;
          chain_address := next_address(compare.address);
          expected_address[p] := next_address(compare.address);
        end;
      end;
    end;

    -- MARKS
    for e: entry_t do
      if marked[e] & mark_age[e] < 2 then mark_age[e] := mark_age[e] + 1; end;
    end;
    if compare.valid then
      if compare.kind != REPLAYED then
        marked[compare.entry] := false;
        undefine mark_age[compare.entry];
      elsif !marked[compare.entry] then
        marked[compare.entry] := true;
        mark_age[compare.entry] := 0;
      end;
    end;

    -- KEY READ STAGE
    if beat.valid then
      key_read := true;
      next_compare.entry := beat.entry;

      -- an error response still goes to compare, where it clears the mark
      if beat.failed then
        released[beat.entry] := true;
        next_compare.valid := true;
        next_compare.kind := FAILED;
        next_compare.chained := false;
      elsif take then
        next_compare.address := beat.address;
        next_compare.owner := beat.owner;
        match_reserved := match_reserved + SLOTS;
        fifo_reserved := fifo_reserved + SLOTS;
        buckets[beat.entry] := buckets[beat.entry] + 1;
        continues := has_next(beat.address) & buckets[beat.entry] < CHAIN_LIMIT;
        if !continues then released[beat.entry] := true; end;
        next_compare.valid := true;
        next_compare.kind := TAKEN;
        next_compare.chained := continues;
      else
        if REPLAY_ONLY_UNDER_LOAD then
          assert backpressure_seen "bucket replayed while the output kept up";
        end;
        next_compare.address := beat.address;
        next_compare.owner := beat.owner;
        next_compare.valid := true;
        next_compare.kind := REPLAYED;
        next_compare.chained := false;
      end;

      -- ghost wait of a dropped bucket
      if released[beat.entry] then
        for e: entry_t do
          if waiting[e] & owner[e] < beat.owner then overtaken[e] := overtaken[e] + 1; end;
        end;
      end;
      if beat.failed | take then
        waiting[beat.entry] := false;
        undefine overtaken[beat.entry];
      elsif !waiting[beat.entry] then
        waiting[beat.entry] := true;
        overtaken[beat.entry] := 0;
      end;
    end;

    -- RE-ISSUE ADDRESS READ
    if queue_fill > 0 & (!reissue.valid | ar_ready) then
      queue_read := true;
      queue_entry := queue[0];
    end;

    -- ISSUE
    if ar_ready & reissue.valid then
      assert reissue.address_word != POISON_ADDRESS "unknown address reached the AR channel";
      assert !reads[reissue.entry].outstanding "AR with an ID that is outstanding";
      reads[reissue.entry].outstanding := true;
      reads[reissue.entry].address := reissue.address_word;
      reads[reissue.entry].owner := owner[reissue.entry];
      reissue.valid := false;
      undefine reissue.entry;
      undefine reissue.address_word;
    elsif ar_ready & offered & next_probe < PROBES & queue_fill = 0 & !stall
          & !(CHAIN_STALLS_PICK & ALLOCATION_WRITE_DELAY = 1 & next_compare.valid & next_compare.chained)
          & !(CHAIN_STALLS_PICK & ALLOCATION_WRITE_DELAY = 0 & compare.valid & compare.chained)
          & exists e: entry_t do !busy[e] | released[e] endexists then
      -- lowest free entry, including one released in this cycle
      pick := true;
      picked := ENTRIES - 1;
      for e := ENTRIES - 1 to 0 by -1 do
        if !busy[e] | released[e] then picked := e; end;
      end;
      p := next_probe;
      next_probe := next_probe + 1;
      assert !reads[picked].outstanding "AR with an ID that is outstanding";
      reads[picked].outstanding := true;
      reads[picked].address := first_address(probe_key(p));
      reads[picked].owner := p;
      expected_address[p] := first_address(probe_key(p));
    end;

    -- MACRO ACCESSES
    allocation_write := false;
    if ALLOCATION_WRITE_DELAY = 0 & pick then
      allocation_write := true;
      allocation_entry := picked;
      allocation_probe := p;
      allocation_address := first_address(probe_key(p));
    elsif ALLOCATION_WRITE_DELAY = 1 & allocation.valid then
      allocation_write := true;
      allocation_entry := allocation.entry;
      allocation_probe := allocation.probe;
      allocation_address := allocation.address;
    end;
    assert !(allocation_write & chain_write) "allocation and chain update meet on the bucket-address write port";

    if key_read then
      key_word := key_ram[beat.entry];
      if allocation_write & allocation_entry = beat.entry then key_word := POISON; end;
    end;
    if queue_read then
      address_word := address_ram[queue_entry];
      if allocation_write & allocation_entry = queue_entry then address_word := POISON_ADDRESS; end;
      if chain_write & chain_entry = queue_entry then address_word := POISON_ADDRESS; end;
    end;

    if allocation_write then
      key_ram[allocation_entry] := allocation_probe;
      address_ram[allocation_entry] := allocation_address;
    end;
    if chain_write then
      address_ram[chain_entry] := chain_address;
    end;

    -- RE-ISSUE QUEUE
    if queue_read then
      for i: entry_t do
        if i + 1 < queue_fill then queue[i] := queue[i + 1]; end;
      end;
      queue_fill := queue_fill - 1;
      undefine queue[queue_fill];
      reissue.valid := true;
      reissue.entry := queue_entry;
      reissue.address_word := address_word;
    end;
    if compare.valid & (compare.kind = REPLAYED | compare.chained) then
      assert queue_fill < ENTRIES "re-issue queue overflow";
      queue[queue_fill] := compare.entry;
      queue_fill := queue_fill + 1;
    end;

    -- RESULT FIFO
    if !res_ready & fifo_count > 0 then backpressure_seen := true; end;
    if res_ready & fifo_count > 0 then
      fifo_count := fifo_count - 1;
      results_out := results_out + 1;
    end;
    if writing then
      assert fifo_count < FIFO_PLACES "result FIFO overflow";
      match_count := match_count - 1;
      fifo_reserved := fifo_reserved - 1;
      fifo_count := fifo_count + 1;
    end;

    -- SCOREBOARD
    for e: entry_t do
      if released[e] then
        busy[e] := false;
        undefine buckets[e];
        undefine owner[e];
      end;
    end;
    if pick then
      busy[picked] := true;
      buckets[picked] := 0;
      owner[picked] := p;
    end;

    -- STAGE REGISTERS
    if ALLOCATION_WRITE_DELAY = 1 & pick then
      allocation.valid := true;
      allocation.entry := picked;
      allocation.probe := p;
      allocation.address := first_address(probe_key(p));
    else
      undefine allocation;
      allocation.valid := false;
    end;

    if key_read & next_compare.kind != FAILED then
      next_compare.key_word := key_word;
    end;
    compare := next_compare;
    stall := any_marked;

    undefine beat;
    beat.valid := false;
    if returning != ENTRIES then
      beat.valid := true;
      beat.entry := returning;
      beat.address := reads[returning].address;
      beat.owner := reads[returning].owner;
      beat.failed := failed;
      if failed then faults_left := faults_left - 1; end;
      reads[returning].outstanding := false;
      undefine reads[returning].address;
      undefine reads[returning].owner;
    end;
  end;
end;

-- OWNERSHIP

invariant "an entry is busy exactly while it reads or waits to re-issue"
  forall e: entry_t do
    busy[e] = (reads[e].outstanding
               | (beat.valid & beat.entry = e)
               | (compare.valid & compare.entry = e & (compare.kind = REPLAYED | compare.chained))
               | exists i: entry_t do i < queue_fill & queue[i] = e endexists
               | (reissue.valid & reissue.entry = e))
  endforall;

invariant "an entry is in at most one place of the re-issue path"
  forall e: entry_t do
    (reissue.valid & reissue.entry = e) -> !exists i: entry_t do i < queue_fill & queue[i] = e endexists
  endforall;

-- ORDER

invariant "no result lost or given twice"
  results_made = results_out + fifo_count + match_count;

invariant "reservations cover the queued results"
  match_reserved + match_count <= MATCH_PLACES & fifo_reserved + fifo_count <= FIFO_PLACES;

-- REPLAY ORDER

invariant "a mark follows its dropped bucket one cycle late"
  forall e: entry_t do
    (marked[e] -> waiting[e] | (compare.valid & compare.entry = e & compare.kind != REPLAYED))
    & (waiting[e] -> marked[e] | (compare.valid & compare.entry = e & compare.kind = REPLAYED))
  endforall;

-- A probe can still be picked in the two cycles after a drop, while the mark is
-- written and while the stall register follows it.
invariant "no new probe once an entry has been marked for two cycles"
  allocation.valid -> forall e: entry_t do marked[e] -> mark_age[e] < 2 endforall;

-- Three probes never reach this bound, because every drop then comes after the last pick.
invariant "at most ENTRIES later probes finish while a dropped bucket waits"
  forall e: entry_t do waiting[e] -> overtaken[e] <= ENTRIES endforall;

-- DEADLOCK

liveness "every probe can finish"
  next_probe = PROBES & pipeline_empty();

-- COLLISIONS REACHED

cover "entry picked in the cycle of its release"
  allocation.valid & compare.valid & compare.kind = TAKEN & compare.entry = allocation.entry;

cover "bucket behind a bucket in compare"
  beat.valid & compare.valid & compare.kind = TAKEN;

cover "bucket replayed"
  compare.valid & compare.kind = REPLAYED;

cover "chain update with a probe waiting"
  compare.valid & compare.chained & next_probe < PROBES;

cover "marked entry's bucket taken while another entry is busy"
  compare.valid & compare.kind = TAKEN & marked[compare.entry]
  & exists e: entry_t do e != compare.entry & busy[e] endexists;

cover "marked entry released by an error response"
  compare.valid & compare.kind = FAILED & marked[compare.entry];

cover "new probe picked behind a fresh mark"
  allocation.valid & exists e: entry_t do marked[e] endexists;

cover "two later probes finish while a dropped bucket waits"
  exists e: entry_t do waiting[e] & overtaken[e] = ENTRIES endexists;
