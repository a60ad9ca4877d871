-- ============================================================================
-- tracker.m
-- Tracker, arbiter and retry pipeline model
-- ============================================================================

-- Sizes
const
  ENGINES    : 3;
  ENTRIES    : 2;
  JOBS       : 5;
  JOB_CYCLES : 3;

-- Latest done bus write, in cycles after the last byte, before bus waits.
-- It lets a done event land after the last byte of the engine's next job.
  DONE_LATEST : JOB_CYCLES + 1;

-- Least cycles from a record's start to its record_done, that of an error
-- record's four header words with res_ready high
  RECORD_CYCLES : 7;

-- Planted faults, all false in the design as specified
const
  FAULT_ONE_PENDING_JOB           : false;
  FAULT_LOADED_JOB_BEFORE_RETRY   : false;
  FAULT_FIFO_FREED_AT_DONE        : false;
  FAULT_DISPATCHER_AHEAD_OF_RETRY : false;
  FAULT_HALF_FREE_FROM_WRITE_HALF : false;
  FAULT_PARITY_VERDICT_RETRIES    : false;
  FAULT_FREED_AT_RECORD_START     : false;

type
  Engine     : 0..ENGINES-1;
  Half       : 0..1;
  Entry      : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Job        : 1..JOBS;
  JobCount   : 0..JOBS;
  DoneAge    : 0..DONE_LATEST-1;
  RecordAge  : 1..RECORD_CYCLES;

  HalfState  : enum { HALF_FREE, HALF_LOADING, HALF_LOADED, HALF_RUNNING };
  FifoState  : enum { FIFO_FREE, FIFO_WRITING, FIFO_FULL, FIFO_RELEASING };
  EntryState : enum { ENTRY_FREE, FIRST_GRANTED, FIRST_RUNNING, RETRY_WAITING, RETRY_FEEDING,
                      RETRY_LOADED, RETRY_RUNNING, STREAM_READY, DECODING, RESOLVED,
                      RECORD_WAITING };
  Kind       : enum { KIND_DEFLATE, KIND_STORED, KIND_ERROR };
  Outcome    : enum { NORMAL, EXPANDED, REJECTED };
  Verdict    : enum { PASS, FAIL, PARITY };

  InputHalf : record
    state : HalfState;
    job   : Job;
    retry : boolean;
    entry : Entry;
  end;

  DoneEvent : record
    entry : Entry;
    half  : Half;
    age   : DoneAge;
  end;

  EngineState : record
    input      : array [Half] of InputHalf;
    running    : boolean;
    half       : Half;
    remaining  : 1..JOB_CYCLES;
    entry      : Entry;
    fifo_half  : Half;
    fifo       : array [Half] of FifoState;
    fifo_data  : array [Half] of Job;
    done       : array [Half] of DoneEvent;
    done_count : 0..2;
  end;

  EntryRecord : record
    state         : EntryState;
    engine        : Engine;
    fifo_half     : Half;
    attempt       : 1..2;
    failed_engine : Engine;
    kind          : Kind;
    poisoned      : boolean;
    job           : Job;
  end;

  Queue : record
    item  : array [Entry] of Entry;
    count : EntryCount;
  end;

  Grant : record
    engine : Engine;
    half   : Half;
  end;

  Sending : record
    entry  : Entry;
    job    : Job;
    kind   : Kind;
    engine : Engine;
    half   : Half;
  end;

var
  engine           : array [Engine] of EngineState;
  entry            : array [Entry] of EntryRecord;
  slot             : array [Entry] of Job;
  ready_queue      : Queue;
  retry_queue      : Queue;
  resolved_queue   : Queue;
  resolved_picked  : boolean;
  result_queue     : Queue;
  granted          : array [0..1] of Grant;
  granted_count    : 0..2;
  granted_last     : boolean;
  offered          : boolean;
  offer            : Sending;
  sending          : boolean;
  sent             : Sending;
  sent_age         : RecordAge;
  dispatcher_valid : boolean;
  dispatcher_job   : Job;
  arrived          : JobCount;

  -- Ghost state for the checks
  error_outcome    : array [Job] of boolean;
  emitted          : array [Job] of boolean;
  done_before      : array [Entry] of array [Entry] of boolean;
  failed_before    : array [Entry] of array [Entry] of boolean;

-- ============================================================================
-- Queues
-- ============================================================================

procedure push(var queue : Queue; item : Entry);
begin
  assert queue.count < ENTRIES "queue overflow";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : Queue);
begin
  for i : Entry do
    if i + 1 < queue.count then queue.item[i] := queue.item[i+1]; end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

-- ============================================================================
-- Engine port table
-- ============================================================================

function not_started(state : EngineState) : boolean;
begin
  for h : Half do
    if state.input[h].state = HALF_LOADED | state.input[h].state = HALF_LOADING then
      return true;
    end;
  end;
  return false;
end;

function waiting_first(state : EngineState) : boolean;
begin
  for h : Half do
    if (state.input[h].state = HALF_LOADED | state.input[h].state = HALF_LOADING)
       & !state.input[h].retry then
      return true;
    end;
  end;
  return false;
end;

function holds_retry(state : EngineState) : boolean;
begin
  for h : Half do
    if (state.input[h].state = HALF_LOADING | state.input[h].state = HALF_LOADED)
       & state.input[h].retry then
      return true;
    end;
  end;
  return false;
end;

function loaded_half(state : EngineState; retry : boolean) : 0..2;
begin
  for h : Half do
    if state.input[h].state = HALF_LOADED & state.input[h].retry = retry then
      return h;
    end;
  end;
  return 2;
end;

function free_half(state : EngineState) : 0..2;
begin
  for h : Half do
    if state.input[h].state = HALF_FREE then return h; end;
  end;
  return 2;
end;

function free_fifo(state : EngineState) : 0..2;
begin
  for h : Half do
    if state.fifo[h] = FIFO_FREE then return h; end;
  end;
  return 2;
end;

function load_ready(state : EngineState) : boolean;
begin
  return free_half(state) < 2 & !not_started(state);
end;

-- Low while a first attempt is still being loaded
function retry_ready(state : EngineState) : boolean;
begin
  return free_half(state) < 2 & !holds_retry(state)
         & !exists h : Half do state.input[h].state = HALF_LOADING & !state.input[h].retry end;
end;

-- The dispatcher loads one job or retry at a time
function loading() : boolean;
begin
  return exists i : Engine do exists h : Half do
           engine[i].input[h].state = HALF_LOADING
         end end;
end;

function loading_retry() : boolean;
begin
  return exists i : Engine do exists h : Half do
           engine[i].input[h].state = HALF_LOADING & engine[i].input[h].retry
         end end;
end;

-- ============================================================================
-- Releases
-- ============================================================================

procedure free_entry(i : Entry);
begin
  undefine entry[i];
  entry[i].state := ENTRY_FREE;
  undefine slot[i];
  for k : Entry do
    done_before[i][k] := false;
    done_before[k][i] := false;
    failed_before[i][k] := false;
    failed_before[k][i] := false;
  end;
end;

-- The release pulse is registered and the FIFO's ownership flag follows a
-- cycle later, so a half released in cycle c takes a job in cycle c+2
procedure release_stream(e : Engine; h : Half);
begin
  assert engine[e].fifo[h] = FIFO_WRITING | engine[e].fifo[h] = FIFO_FULL
    "release of a FIFO half that belongs to no job";
  engine[e].fifo[h] := FIFO_RELEASING;
  undefine engine[e].fifo_data[h];
end;

procedure free_input(e : Engine; h : Half);
begin
  undefine engine[e].input[h];
  engine[e].input[h].state := HALF_FREE;
end;

function all_emitted() : boolean;
begin
  for j : Job do
    if !emitted[j] then return false; end;
  end;
  return true;
end;

-- ============================================================================
-- Events
-- ============================================================================

-- Two events from outside the tracker a cycle at most: one engine's oldest
-- done event with its outcome (the done bus carries one a cycle), and one of
-- a job at the job port, a decoder grant, a verdict, the end of a load into
-- an engine or the end of the record at the result port. Everything else in
-- the cycle follows from the state.
const
  EVENT_NONE    : 0;
  EVENT_ARRIVAL : 1;
  EVENT_GRANT   : 2;
  EVENT_VERDICT : 3;
  EVENT_LOAD    : 6;
  EVENT_RECORD  : 8;
  EVENTS        : 10;

type
  Event      : 0..EVENTS-1;
  DoneChoice : 0..3*ENGINES;

function done_engine(done : DoneChoice) : Engine;
begin
  return (done - 1) / 3;
end;

function done_outcome(done : DoneChoice) : Outcome;
begin
  switch (done - 1) % 3
    case 0: return NORMAL;
    case 1: return EXPANDED;
  else
    return REJECTED;
  end;
end;

function verdict_of(event : Event) : Verdict;
begin
  switch event - EVENT_VERDICT
    case 0: return PASS;
    case 1: return FAIL;
  else
    return PARITY;
  end;
end;

-- An engine other than the failed one that takes the oldest retry
function takes_retry(i : Engine) : boolean;
begin
  return i != entry[retry_queue.item[0]].failed_engine & retry_ready(engine[i])
         & !(FAULT_ONE_PENDING_JOB & not_started(engine[i]));
end;

-- Retry target: the lowest such engine, ENGINES when the oldest retry is
-- not loaded in this cycle
function retry_target() : 0..ENGINES;
begin
  if retry_queue.count = 0 | loading() then return ENGINES; end;
  if FAULT_DISPATCHER_AHEAD_OF_RETRY & dispatcher_valid
     & exists i : Engine do load_ready(engine[i]) & !waiting_first(engine[i]) end then
    return ENGINES;
  end;
  for i : Engine do
    if takes_retry(i) then return i; end;
  end;
  return ENGINES;
end;

-- Dispatcher: one load a cycle, a retry ahead of a job from the job port,
-- none while a load runs, and a first attempt only where load_ready
-- is high and no first attempt waits for an entry
function dispatch_target() : 0..ENGINES;
begin
  if !dispatcher_valid | loading() then return ENGINES; end;
  if retry_target() < ENGINES then return ENGINES; end;
  for i : Engine do
    if load_ready(engine[i]) & !waiting_first(engine[i]) then return i; end;
  end;
  return ENGINES;
end;

-- A done event at its latest cycle takes the bus
function done_ok(done : DoneChoice) : boolean;
var
  i : Engine;
  k : Entry;
begin
  if exists m : Engine do
       engine[m].done_count > 0 & engine[m].done[0].age = DONE_LATEST - 1
     end then
    if done = 0 then return false; end;
    if engine[done_engine(done)].done_count = 0 then return false; end;
    if engine[done_engine(done)].done[0].age != DONE_LATEST - 1 then return false; end;
  end;

  if done = 0 then return true; end;
  i := done_engine(done);
  if engine[i].done_count = 0 then return false; end;
  k := engine[i].done[0].entry;
  if entry[k].attempt = 1 then return done_outcome(done) != REJECTED; end;
  return done_outcome(done) = NORMAL | (!entry[k].poisoned & done_outcome(done) = REJECTED);
end;

function event_ok(event : Event) : boolean;
begin
  if event = EVENT_NONE then
    return true;
  elsif event = EVENT_ARRIVAL then
    return arrived < JOBS & (!dispatcher_valid | dispatch_target() < ENGINES);
  elsif event = EVENT_GRANT then
    return !granted_last & granted_count < 2 & ready_queue.count > 0;
  elsif event < EVENT_LOAD then
    return granted_count > 0;
  elsif event = EVENT_LOAD then
    return loading();
  elsif event < EVENT_RECORD then
    return loading_retry();
  else
    return sending & sent_age = RECORD_CYCLES & (event = EVENT_RECORD | sent.kind = KIND_STORED);
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Every decision below is taken from the state at the start of the cycle
-- (the copies named previous), so the rule behaves as one clock edge.
ruleset done : DoneChoice; event : Event do
rule "core cycle"
  done_ok(done) & event_ok(event)
==>
var
  previous_engine   : array [Engine] of EngineState;
  previous_entry    : array [Entry] of EntryRecord;
  previous_ready    : Queue;
  previous_retry    : Queue;
  previous_resolved : Queue;
  previous_result   : Queue;
  previous_picked   : boolean;
  previous_sending  : boolean;
  previous_offered  : boolean;
  previous_loading  : boolean;
  offer_load        : boolean;
  offer_index       : Entry;
  head              : Entry;
  job               : Job;
  e                 : Engine;
  h                 : Half;
  k                 : Entry;
  found             : boolean;
  matches           : 0..ENTRIES;
  granted_now       : boolean;
  grant_entry       : 0..ENTRIES;
  verdict_pushed    : boolean;
  retry_engine      : 0..ENGINES;
  dispatch_engine   : 0..ENGINES;
  candidate         : 0..2;
  fifo_half         : 0..2;
  outcome           : Outcome;
  verdict           : Verdict;
begin
  retry_engine    := retry_target();
  dispatch_engine := dispatch_target();

  -- A waiting retry is loaded in the first cycle that an engine can take it
  -- and no load runs
  if retry_queue.count > 0 & !loading() then
    assert retry_engine < ENGINES | !exists i : Engine do takes_retry(i) end
      "a retry held back while an engine can take it";
  end;

  previous_engine   := engine;
  previous_entry    := entry;
  previous_ready    := ready_queue;
  previous_retry    := retry_queue;
  previous_resolved := resolved_queue;
  previous_result   := result_queue;
  previous_picked   := resolved_picked;
  previous_sending  := sending;
  previous_offered  := offered;
  previous_loading  := loading();

  -- FIFO halves released last cycle are free from the next
  for i : Engine do
    for f : Half do
      if previous_engine[i].fifo[f] = FIFO_RELEASING then
        engine[i].fifo[f] := FIFO_FREE;
      end;
    end;
  end;

  -- Result port: a record reads its own stream or slot in every cycle it is
  -- out, and may end once it has been out for RECORD_CYCLES cycles
  if sending then
    k := sent.entry;
    job := sent.job;
    if sent.kind = KIND_DEFLATE then
      found := engine[sent.engine].fifo[sent.half] = FIFO_FULL;
      if found then
        found := engine[sent.engine].fifo_data[sent.half] = job;
      end;
    else
      found := !isundefined(slot[k]);
      if found then
        found := slot[k] = job;
      end;
    end;
    assert found "record read from a FIFO half or slot after its release";
    if sent_age < RECORD_CYCLES then
      sent_age := sent_age + 1;
    end;
  end;

  if event >= EVENT_RECORD then
    k := sent.entry;
    job := sent.job;
    if event = EVENT_RECORD + 1 then
      error_outcome[job] := true;
    end;
    assert !emitted[job] "record sent twice";
    assert error_outcome[job] = (sent.kind = KIND_ERROR | event = EVENT_RECORD + 1)
      "record kind differs from the job's outcome";
    emitted[job] := true;
    undefine error_outcome[job];

    if !FAULT_FREED_AT_RECORD_START then
      if sent.kind = KIND_DEFLATE then
        release_stream(sent.engine, sent.half);
      end;
      free_entry(k);
    end;
    pop(result_queue);
    sending := false;
    undefine sent;
    undefine sent_age;
  end;

  -- Result port: result assembly takes the offered record once it is idle
  if !previous_sending & previous_offered then
    k := offer.entry;
    assert previous_result.count > 0 & previous_result.item[0] = k
      "offered record is not the queue head";
    assert previous_entry[k].state = RECORD_WAITING "record of an entry not waiting";
    sending := true;
    sent := offer;
    sent_age := 1;
    if FAULT_FREED_AT_RECORD_START then
      if previous_entry[k].kind = KIND_DEFLATE then
        release_stream(sent.engine, sent.half);
      end;
      free_entry(k);
    end;
  end;

  -- Record offer, loaded from the queue as it was at the start of the cycle,
  -- so a record pushed in cycle c is offered and taken from c+2. In the cycle
  -- of record_done the offer moves on to the second queued record.
  if event >= EVENT_RECORD then
    offer_index := 1;
    offer_load := previous_result.count > 1;
  else
    offer_index := 0;
    offer_load := !previous_offered & previous_result.count > 0;
  end;
  if offer_load then
    k := previous_result.item[offer_index];
    offered := true;
    offer.entry := k;
    offer.job := previous_entry[k].job;
    offer.kind := previous_entry[k].kind;
    if previous_entry[k].kind = KIND_DEFLATE then
      offer.engine := previous_entry[k].engine;
      offer.half := previous_entry[k].fifo_half;
    else
      undefine offer.engine;
      undefine offer.half;
    end;
  elsif event >= EVENT_RECORD then
    offered := false;
    undefine offer;
  end;

  -- Verdict of the oldest grant, found by engine and FIFO half
  verdict_pushed := false;
  if event >= EVENT_VERDICT & event < EVENT_LOAD then
    verdict := verdict_of(event);
    matches := 0;
    for m : Entry do
      if previous_entry[m].state = DECODING & previous_entry[m].engine = granted[0].engine
         & previous_entry[m].fifo_half = granted[0].half then
        matches := matches + 1;
        k := m;
      end;
    end;
    assert matches = 1 "verdict matches no entry or several";
    job := entry[k].job;
    e := entry[k].engine;
    h := entry[k].fifo_half;
    if verdict = PARITY then
      error_outcome[job] := true;
    end;

    if verdict = PASS then
      entry[k].state := RECORD_WAITING;
      entry[k].kind := KIND_DEFLATE;
      push(result_queue, k);
      verdict_pushed := true;
    elsif verdict = PARITY & !(FAULT_PARITY_VERDICT_RETRIES & entry[k].attempt = 1) then
      release_stream(e, h);
      entry[k].state := RECORD_WAITING;
      entry[k].kind := KIND_ERROR;
      undefine entry[k].engine;
      undefine entry[k].fifo_half;
      push(result_queue, k);
      verdict_pushed := true;
    elsif entry[k].attempt = 1 then
      assert !error_outcome[job] "a job with an error outcome is queued for a retry";
      release_stream(e, h);
      entry[k].state := RETRY_WAITING;
      entry[k].failed_engine := e;
      undefine entry[k].engine;
      undefine entry[k].fifo_half;
      for i : Entry do
        if entry[i].state = RETRY_WAITING & i != k then
          failed_before[i][k] := true;
        end;
      end;
      push(retry_queue, k);
    else
      release_stream(e, h);
      entry[k].state := RECORD_WAITING;
      entry[k].kind := KIND_STORED;
      undefine entry[k].engine;
      undefine entry[k].fifo_half;
      push(result_queue, k);
      verdict_pushed := true;
    end;

    granted[0] := granted[1];
    undefine granted[1];
    granted_count := granted_count - 1;
  end;

  -- Outcomes fixed at a done event, picked a cycle ahead of their push and
  -- queued behind a verdict of the same cycle
  if previous_picked & !verdict_pushed then
    k := previous_resolved.item[0];
    assert entry[k].state = RESOLVED "picked entry not resolved";
    entry[k].state := RECORD_WAITING;
    push(result_queue, k);
    pop(resolved_queue);
    resolved_picked := previous_resolved.count > 1;
  elsif !previous_picked then
    resolved_picked := previous_resolved.count > 0;
  end;

  -- Arbiter, oldest done first, a registered grant every other cycle at most
  granted_now := event = EVENT_GRANT;
  if granted_now then
    head := previous_ready.item[0];
    for i : Entry do
      assert !(previous_entry[i].state = STREAM_READY & done_before[i][head])
        "grant passes an older finished stream";
    end;
    for i : Entry do
      done_before[i][head] := false;
      done_before[head][i] := false;
    end;
    entry[head].state := DECODING;
    granted[granted_count].engine := previous_entry[head].engine;
    granted[granted_count].half := previous_entry[head].fifo_half;
    granted_count := granted_count + 1;
    pop(ready_queue);
  end;
  granted_last := granted_now;

  -- Done bus: one engine's oldest done event, selected by the engine's own
  -- entry number
  if done > 0 then
    e := done_engine(done);
    outcome := done_outcome(done);
    k := previous_engine[e].done[0].entry;
    h := previous_engine[e].done[0].half;
    assert (previous_entry[k].state = FIRST_RUNNING | previous_entry[k].state = RETRY_RUNNING)
           & previous_entry[k].engine = e & previous_entry[k].fifo_half = h
      "done event finds an entry not running on its engine and half";
    job := entry[k].job;
    for d : Half do
      if d + 1 < previous_engine[e].done_count then
        engine[e].done[d] := engine[e].done[d+1];
      end;
    end;
    engine[e].done_count := engine[e].done_count - 1;
    undefine engine[e].done[engine[e].done_count];

    if entry[k].attempt = 2 & (entry[k].poisoned | outcome = REJECTED) then
      error_outcome[job] := true;
      release_stream(e, h);
      entry[k].state := RESOLVED;
      entry[k].kind := KIND_ERROR;
      undefine entry[k].engine;
      undefine entry[k].fifo_half;
      push(resolved_queue, k);
    elsif outcome = EXPANDED then
      release_stream(e, h);
      entry[k].state := RESOLVED;
      entry[k].kind := KIND_STORED;
      undefine entry[k].engine;
      undefine entry[k].fifo_half;
      push(resolved_queue, k);
    else
      if FAULT_FIFO_FREED_AT_DONE then
        engine[e].fifo[h] := FIFO_FREE;
        undefine engine[e].fifo_data[h];
      else
        engine[e].fifo[h] := FIFO_FULL;
        engine[e].fifo_data[h] := job;
      end;
      entry[k].state := STREAM_READY;
      for m : Entry do
        if entry[m].state = STREAM_READY & m != k then
          done_before[m][k] := true;
        end;
      end;
      push(ready_queue, k);
    end;
  end;

  -- Engines: done events age, and the last byte queues one
  for i : Engine do
    for d : Half do
      if d < engine[i].done_count then
        if engine[i].done[d].age < DONE_LATEST - 1 then
          engine[i].done[d].age := engine[i].done[d].age + 1;
        end;
      end;
    end;

    if previous_engine[i].running then
      if previous_engine[i].remaining = 1 then
        k := previous_engine[i].entry;
        job := previous_engine[i].input[previous_engine[i].half].job;
        assert job = entry[k].job "engine ran another job's bytes";
        free_input(i, previous_engine[i].half);
        assert engine[i].done_count < 2 "a third open stream on one engine";
        engine[i].done[engine[i].done_count].entry := k;
        engine[i].done[engine[i].done_count].half := previous_engine[i].fifo_half;
        engine[i].done[engine[i].done_count].age := 0;
        engine[i].done_count := engine[i].done_count + 1;
        engine[i].running := false;
        undefine engine[i].half;
        undefine engine[i].remaining;
        undefine engine[i].entry;
        undefine engine[i].fifo_half;
      else
        engine[i].remaining := engine[i].remaining - 1;
      end;
    end;
  end;

  -- Entry grant: one a cycle, the lowest free entry to the lowest engine
  -- requesting in its last byte cycle or while idle
  found := false;
  grant_entry := ENTRIES;
  for i : Engine do
    candidate := loaded_half(previous_engine[i], false);
    if !found & candidate < 2
       & (!previous_engine[i].running | previous_engine[i].remaining = 1) then
      h := candidate;
      if isundefined(previous_engine[i].input[h].entry) then
        for m : Entry do
          if grant_entry = ENTRIES & previous_entry[m].state = ENTRY_FREE then
            grant_entry := m;
          end;
        end;
        if grant_entry < ENTRIES then
          k := grant_entry;
          found := true;
          job := previous_engine[i].input[h].job;
          assert entry[k].state = ENTRY_FREE "entry allocated twice";
          assert isundefined(slot[k]) "staging slot written while owned";
          entry[k].state := FIRST_GRANTED;
          entry[k].attempt := 1;
          entry[k].poisoned := false;
          entry[k].job := job;
          slot[k] := job;
          engine[i].input[h].entry := k;
        end;
      end;
    end;
  end;

  -- Engine starts: a loaded retry before the engine's own loaded job, and a
  -- first attempt once it holds its entry, a grant of this cycle included.
  -- The job owns the lowest FIFO half that belongs to no job from this cycle
  -- until its release.
  for i : Engine do
    fifo_half := free_fifo(previous_engine[i]);
    if FAULT_HALF_FREE_FROM_WRITE_HALF & previous_engine[i].done_count > 0 then
      fifo_half := 1 - previous_engine[i].done[0].half;
    end;
    if !previous_engine[i].running & fifo_half < 2 then
      if FAULT_LOADED_JOB_BEFORE_RETRY & loaded_half(previous_engine[i], false) < 2 then
        candidate := loaded_half(previous_engine[i], false);
      elsif loaded_half(previous_engine[i], true) < 2 then
        candidate := loaded_half(previous_engine[i], true);
      else
        candidate := loaded_half(previous_engine[i], false);
      end;

      if candidate < 2 then
        h := candidate;
        found := false;
        if !isundefined(engine[i].input[h].entry) then
          k := engine[i].input[h].entry;
          found := true;
          if previous_engine[i].input[h].retry then
            assert entry[k].state = RETRY_LOADED "retry starts for an entry not loaded";
            entry[k].state := RETRY_RUNNING;
            entry[k].attempt := 2;
          else
            assert entry[k].state = FIRST_GRANTED "first attempt starts without its entry";
            entry[k].state := FIRST_RUNNING;
          end;
        end;

        if found then
          assert previous_engine[i].fifo[fifo_half] = FIFO_FREE "FIFO half owned twice";
          engine[i].fifo[fifo_half] := FIFO_WRITING;
          engine[i].input[h].state := HALF_RUNNING;
          engine[i].running := true;
          engine[i].half := h;
          engine[i].remaining := JOB_CYCLES - 1;
          engine[i].entry := k;
          engine[i].fifo_half := fifo_half;
          entry[k].engine := i;
          entry[k].fifo_half := fifo_half;
        end;
      end;
    end;
  end;

  -- A load may end. A retry's words come from staging reader 1, and a parity
  -- error marks the entry in the cycle the half becomes loaded.
  if event >= EVENT_LOAD & event < EVENT_RECORD then
    for i : Engine do
      for f : Half do
        if previous_engine[i].input[f].state = HALF_LOADING then
          engine[i].input[f].state := HALF_LOADED;
          if previous_engine[i].input[f].retry then
            k := previous_engine[i].input[f].entry;
            entry[k].state := RETRY_LOADED;
            if event = EVENT_LOAD + 1 then
              entry[k].poisoned := true;
              error_outcome[entry[k].job] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Retry load and job load, chosen at the start of the cycle
  if retry_engine < ENGINES then
    head := previous_retry.item[0];
    for i : Entry do
      assert !(previous_entry[i].state = RETRY_WAITING & failed_before[i][head])
        "retry passes an older failure";
    end;
    for i : Entry do
      failed_before[i][head] := false;
      failed_before[head][i] := false;
    end;
    e := retry_engine;
    h := free_half(previous_engine[e]);
    assert engine[e].input[h].state = HALF_FREE "retry loaded into an owned half";
    engine[e].input[h].state := HALF_LOADING;
    engine[e].input[h].job := slot[head];
    engine[e].input[h].retry := true;
    engine[e].input[h].entry := head;
    entry[head].state := RETRY_FEEDING;
    pop(retry_queue);
  end;

  if dispatch_engine < ENGINES then
    e := dispatch_engine;
    h := free_half(previous_engine[e]);
    assert engine[e].input[h].state = HALF_FREE "job loaded into an owned half";
    engine[e].input[h].state := HALF_LOADING;
    engine[e].input[h].job := dispatcher_job;
    engine[e].input[h].retry := false;
    dispatcher_valid := false;
    undefine dispatcher_job;
  end;

  -- Job port, the next job presented in the cycle the dispatcher hands one on
  if event = EVENT_ARRIVAL & !dispatcher_valid then
    arrived := arrived + 1;
    dispatcher_valid := true;
    dispatcher_job := arrived;
    error_outcome[arrived] := false;
  end;

end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure reset_core();
begin
  undefine engine;
  for i : Engine do
    for h : Half do
      engine[i].input[h].state := HALF_FREE;
      engine[i].fifo[h] := FIFO_FREE;
    end;
    engine[i].running := false;
    engine[i].done_count := 0;
  end;
  undefine entry;
  undefine slot;
  for k : Entry do entry[k].state := ENTRY_FREE; end;
  undefine ready_queue;
  undefine retry_queue;
  undefine resolved_queue;
  undefine result_queue;
  ready_queue.count := 0;
  retry_queue.count := 0;
  resolved_queue.count := 0;
  result_queue.count := 0;
  resolved_picked := false;
  undefine granted;
  granted_count := 0;
  granted_last := false;
  offered := false;
  undefine offer;
  sending := false;
  undefine sent;
  undefine sent_age;
  dispatcher_valid := false;
  undefine dispatcher_job;
  arrived := 0;
  undefine error_outcome;
  for j : Job do emitted[j] := false; end;
  for i : Entry do
    for k : Entry do
      done_before[i][k] := false;
      failed_before[i][k] := false;
    end;
  end;
end;

startstate "reset"
begin
  reset_core();
end;

-- A run that has sent every record starts again, so that a state from
-- which no cycle changes anything is reported as a deadlock.
rule "all jobs out, next run"
  all_emitted()
==>
begin
  for k : Entry do
    assert entry[k].state = ENTRY_FREE "entry still held after every record has left";
  end;
  for i : Engine do
    for h : Half do
      assert engine[i].fifo[h] = FIFO_FREE | engine[i].fifo[h] = FIFO_RELEASING
        "FIFO half still held after every record has left";
    end;
  end;
  reset_core();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "an engine holds at most one first attempt that has not started"
  forall i : Engine do
    !((engine[i].input[0].state = HALF_LOADED | engine[i].input[0].state = HALF_LOADING)
      & !engine[i].input[0].retry
      & (engine[i].input[1].state = HALF_LOADED | engine[i].input[1].state = HALF_LOADING)
      & !engine[i].input[1].retry)
  end;

invariant "a job owns at most one entry"
  forall i : Entry do forall k : Entry do
    (i = k | entry[i].state = ENTRY_FREE | entry[k].state = ENTRY_FREE
     | entry[i].job != entry[k].job)
  end end;

invariant "a FIFO half belongs to one entry"
  forall i : Entry do forall k : Entry do
    (i = k | isundefined(entry[i].engine) | isundefined(entry[k].engine)
     | entry[i].engine != entry[k].engine | entry[i].fifo_half != entry[k].fifo_half)
  end end;

cover "every entry held by a retry while every engine holds a loaded job"
  forall k : Entry do
    entry[k].state = RETRY_WAITING | entry[k].state = RETRY_FEEDING
    | entry[k].state = RETRY_LOADED | entry[k].state = RETRY_RUNNING
    | ((entry[k].state = STREAM_READY | entry[k].state = DECODING) & entry[k].attempt = 2)
  end
  & forall i : Engine do loaded_half(engine[i], false) < 2 end;
