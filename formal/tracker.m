-- ============================================================================
-- tracker.m
-- Tracker, arbiter and retry pipeline model
-- ============================================================================

-- Sizes
const
  ENGINES       : 3;
  ENTRIES       : 3;
  JOBS          : 6;
  JOB_CYCLES    : 3;
  DECODE_CYCLES : 1;

-- Planted faults, all false in the design as specified
const
  FAULT_ONE_PENDING_JOB           : false;
  FAULT_LOADED_JOB_BEFORE_RETRY   : false;
  FAULT_FIFO_FREED_AT_DONE        : false;
  FAULT_DISPATCHER_AHEAD_OF_RETRY : false;
  FAULT_HALF_FREE_FROM_WRITE_HALF : false;

type
  Engine     : 0..ENGINES-1;
  Half       : 0..1;
  Entry      : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Job        : 1..JOBS;
  JobCount   : 0..JOBS;
  Choice     : 0..4;

  Fate       : enum { PASS, EXPANDED, RETRY_PASS, FALLBACK };
  HalfState  : enum { HALF_FREE, HALF_LOADED, HALF_RUNNING };
  FifoState  : enum { FIFO_FREE, FIFO_WRITING, FIFO_FULL };
  EntryState : enum { ENTRY_FREE, FIRST_GRANTED, FIRST_RUNNING, RETRY_WAITING, RETRY_LOADED,
                      RETRY_RUNNING, STREAM_READY, DECODING, RECORD_WAITING };
  Source     : enum { FROM_FIFO, FROM_STAGING };

  InputHalf : record
    state : HalfState;
    job   : Job;
    retry : boolean;
    entry : Entry;
  end;

  EngineState : record
    input      : array [Half] of InputHalf;
    running    : boolean;
    half       : Half;
    remaining  : 1..JOB_CYCLES;
    entry      : Entry;
    fifo_half  : Half;
    tail       : boolean;
    tail_entry : Entry;
    tail_half  : Half;
    fifo       : array [Half] of FifoState;
    fifo_data  : array [Half] of Job;
  end;

  EntryRecord : record
    state         : EntryState;
    engine        : Engine;
    fifo_half     : Half;
    attempt       : 1..2;
    failed_engine : Engine;
    source        : Source;
    job           : Job;
  end;

  Queue : record
    item  : array [Entry] of Entry;
    count : EntryCount;
  end;

var
  engine            : array [Engine] of EngineState;
  entry             : array [Entry] of EntryRecord;
  slot              : array [Entry] of Job;
  ready_queue       : Queue;
  retry_queue       : Queue;
  result_queue      : Queue;
  decoder_busy      : boolean;
  decoder_entry     : Entry;
  decoder_remaining : 1..DECODE_CYCLES;
  dispatcher_valid  : boolean;
  dispatcher_job    : Job;
  arrived           : JobCount;

  -- Ghost state for the checks
  fate              : array [Job] of Fate;
  emitted           : array [Job] of boolean;
  done_before       : array [Entry] of array [Entry] of boolean;
  failed_before     : array [Entry] of array [Entry] of boolean;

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

function not_started(state : EngineState) : boolean;
begin
  return state.input[0].state = HALF_LOADED | state.input[1].state = HALF_LOADED;
end;

function waiting_first(state : EngineState) : boolean;
begin
  for h : Half do
    if state.input[h].state = HALF_LOADED & !state.input[h].retry then return true; end;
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

function retry_ready(state : EngineState) : boolean;
begin
  return free_half(state) < 2 & loaded_half(state, true) = 2;
end;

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

procedure free_input(e : Engine; h : Half);
begin
  undefine engine[e].input[h];
  engine[e].input[h].state := HALF_FREE;
end;

procedure free_stream(e : Engine; h : Half);
begin
  assert engine[e].fifo[h] != FIFO_FREE "release of a FIFO half that belongs to no job";
  engine[e].fifo[h] := FIFO_FREE;
  undefine engine[e].fifo_data[h];
end;

function all_emitted() : boolean;
begin
  for j : Job do
    if !emitted[j] then return false; end;
  end;
  return true;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Every decision below is taken from the state at the start of the cycle
-- (the copies named previous), so the rule behaves as one clock edge.
ruleset arrival : Choice; stored_first : boolean do
rule "core cycle"
  arrival = 0 | arrived < JOBS
==>
var
  previous_engine  : array [Engine] of EngineState;
  previous_entry   : array [Entry] of EntryRecord;
  previous_ready   : Queue;
  previous_retry   : Queue;
  previous_result  : Queue;
  previous_busy    : boolean;
  head             : Entry;
  job              : Job;
  e                : Engine;
  h                : Half;
  k                : Entry;
  found            : boolean;
  matches          : 0..ENTRIES;
  granted          : boolean;
  grant_entry      : 0..ENTRIES;
  retry_engine     : 0..ENGINES;
  retry_half       : 0..2;
  dispatch_engine  : 0..ENGINES;
  dispatch_half    : 0..2;
  reader_for_retry : boolean;
  stored_waiting   : boolean;
  candidate        : 0..2;
  fifo_half        : 0..2;
begin
  previous_engine := engine;
  previous_entry  := entry;
  previous_ready  := ready_queue;
  previous_retry  := retry_queue;
  previous_result := result_queue;
  previous_busy   := decoder_busy;

  -- Retry target: lowest engine other than the failed one with retry_ready
  retry_engine := ENGINES;
  retry_half := 2;
  if previous_retry.count > 0 then
    head := previous_retry.item[0];
    for i : Engine do
      if retry_engine = ENGINES & i != previous_entry[head].failed_engine
         & retry_ready(previous_engine[i])
         & !(FAULT_ONE_PENDING_JOB & not_started(previous_engine[i])) then
        retry_engine := i;
        retry_half := free_half(previous_engine[i]);
      end;
    end;
  end;

  -- Reader 1: stored block at the head of the result order, or retry feed
  stored_waiting := previous_result.count > 0
                    & previous_entry[previous_result.item[0]].source = FROM_STAGING;
  reader_for_retry := retry_engine < ENGINES & (!stored_waiting | !stored_first);
  if FAULT_DISPATCHER_AHEAD_OF_RETRY & dispatcher_valid
     & exists i : Engine do
         load_ready(previous_engine[i]) & !waiting_first(previous_engine[i])
       end then
    reader_for_retry := false;
  end;

  -- Result port, one record leaves in verdict order
  if previous_result.count > 0 then
    head := previous_result.item[0];
    if previous_entry[head].source = FROM_FIFO | !reader_for_retry then
      job := previous_entry[head].job;
      if previous_entry[head].source = FROM_FIFO then
        e := previous_entry[head].engine;
        h := previous_entry[head].fifo_half;
        assert engine[e].fifo[h] = FIFO_FULL "record read from a FIFO half not full";
        assert engine[e].fifo_data[h] = job "record data from another job's stream";
        free_stream(e, h);
      else
        assert slot[head] = job "stored block from another job's slot";
      end;
      assert !emitted[job] "record sent twice";
      emitted[job] := true;
      undefine fate[job];
      free_entry(head);
      pop(result_queue);
    end;
  end;

  -- Decoder verdict
  if previous_busy then
    if decoder_remaining = 1 then
      k := decoder_entry;
      job := entry[k].job;
      e := entry[k].engine;
      h := entry[k].fifo_half;
      if fate[job] = PASS | (fate[job] = RETRY_PASS & entry[k].attempt = 2) then
        entry[k].state := RECORD_WAITING;
        entry[k].source := FROM_FIFO;
        push(result_queue, k);
      elsif entry[k].attempt = 1 then
        free_stream(e, h);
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
        free_stream(e, h);
        entry[k].state := RECORD_WAITING;
        entry[k].source := FROM_STAGING;
        undefine entry[k].engine;
        undefine entry[k].fifo_half;
        push(result_queue, k);
      end;
      decoder_busy := false;
      undefine decoder_entry;
      undefine decoder_remaining;
    else
      decoder_remaining := decoder_remaining - 1;
    end;
  end;

  -- Arbiter, oldest done first while the decoder is ready
  if !previous_busy & previous_ready.count > 0 then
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
    decoder_busy := true;
    decoder_entry := head;
    decoder_remaining := DECODE_CYCLES;
    pop(ready_queue);
  end;

  -- Engines: the done event comes in the cycle after the last byte, and is
  -- matched on engine and FIFO half. The next job can start in that cycle.
  for i : Engine do
    if previous_engine[i].tail then
      h := previous_engine[i].tail_half;
      matches := 0;
      for m : Entry do
        if (previous_entry[m].state = FIRST_RUNNING | previous_entry[m].state = RETRY_RUNNING)
           & previous_entry[m].engine = i & previous_entry[m].fifo_half = h then
          matches := matches + 1;
          k := m;
        end;
      end;
      assert matches = 1 "done event matches no entry or several";
      assert k = previous_engine[i].tail_entry "done event finds another entry";
      job := entry[k].job;
      engine[i].tail := false;
      undefine engine[i].tail_entry;
      undefine engine[i].tail_half;
      if fate[job] = EXPANDED then
        free_stream(i, h);
        entry[k].state := RECORD_WAITING;
        entry[k].source := FROM_STAGING;
        undefine entry[k].engine;
        undefine entry[k].fifo_half;
        push(result_queue, k);
      else
        if FAULT_FIFO_FREED_AT_DONE then
          engine[i].fifo[h] := FIFO_FREE;
        else
          engine[i].fifo[h] := FIFO_FULL;
        end;
        engine[i].fifo_data[h] := job;
        entry[k].state := STREAM_READY;
        for m : Entry do
          if entry[m].state = STREAM_READY & m != k then
            done_before[m][k] := true;
          end;
        end;
        push(ready_queue, k);
      end;
    end;

    -- Last byte frees the input half
    if previous_engine[i].running then
      if previous_engine[i].remaining = 1 then
        k := previous_engine[i].entry;
        job := previous_engine[i].input[previous_engine[i].half].job;
        assert job = entry[k].job "engine ran another job's bytes";
        free_input(i, previous_engine[i].half);
        engine[i].tail := true;
        engine[i].tail_entry := k;
        engine[i].tail_half := previous_engine[i].fifo_half;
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
  granted := false;
  grant_entry := ENTRIES;
  for i : Engine do
    candidate := loaded_half(previous_engine[i], false);
    if !granted & candidate < 2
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
          granted := true;
          job := previous_engine[i].input[h].job;
          assert entry[k].state = ENTRY_FREE "entry allocated twice";
          assert isundefined(slot[k]) "staging slot written while owned";
          entry[k].state := FIRST_GRANTED;
          entry[k].attempt := 1;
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
  -- until its release. A half released in this cycle is free in the next.
  for i : Engine do
    fifo_half := free_fifo(previous_engine[i]);
    if FAULT_HALF_FREE_FROM_WRITE_HALF & previous_engine[i].tail then
      fifo_half := 1 - previous_engine[i].tail_half;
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
          assert engine[i].fifo[fifo_half] = FIFO_FREE "FIFO half owned twice";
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

  -- Dispatcher: one load a cycle, a retry ahead of a job from the job port,
  -- and a first attempt only where load_ready is high and no first attempt
  -- waits for an entry
  dispatch_engine := ENGINES;
  dispatch_half := 2;
  if dispatcher_valid & !reader_for_retry then
    for i : Engine do
      if dispatch_engine = ENGINES & load_ready(previous_engine[i])
         & !waiting_first(previous_engine[i]) then
        dispatch_engine := i;
        dispatch_half := free_half(previous_engine[i]);
      end;
    end;
  end;

  -- Retry feed from staging through reader 1
  if reader_for_retry then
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
    h := retry_half;
    assert engine[e].input[h].state = HALF_FREE "retry loaded into an owned half";
    engine[e].input[h].state := HALF_LOADED;
    engine[e].input[h].job := slot[head];
    engine[e].input[h].retry := true;
    engine[e].input[h].entry := head;
    entry[head].state := RETRY_LOADED;
    pop(retry_queue);
  end;

  if dispatch_engine < ENGINES then
    e := dispatch_engine;
    h := dispatch_half;
    assert engine[e].input[h].state = HALF_FREE "job loaded into an owned half";
    engine[e].input[h].state := HALF_LOADED;
    engine[e].input[h].job := dispatcher_job;
    engine[e].input[h].retry := false;
    dispatcher_valid := false;
    undefine dispatcher_job;
  end;

  -- Job port, the next job presented in the cycle the dispatcher hands one on
  if arrival > 0 & !dispatcher_valid then
    arrived := arrived + 1;
    dispatcher_valid := true;
    dispatcher_job := arrived;
    switch arrival
      case 1: fate[arrived] := PASS;
      case 2: fate[arrived] := EXPANDED;
      case 3: fate[arrived] := RETRY_PASS;
      case 4: fate[arrived] := FALLBACK;
    end;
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
    engine[i].tail := false;
  end;
  undefine entry;
  undefine slot;
  for k : Entry do entry[k].state := ENTRY_FREE; end;
  undefine ready_queue;
  undefine retry_queue;
  undefine result_queue;
  ready_queue.count := 0;
  retry_queue.count := 0;
  result_queue.count := 0;
  decoder_busy := false;
  undefine decoder_entry;
  undefine decoder_remaining;
  dispatcher_valid := false;
  undefine dispatcher_job;
  arrived := 0;
  undefine fate;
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
  reset_core();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "an engine holds at most one first attempt that has not started"
  forall i : Engine do
    !(engine[i].input[0].state = HALF_LOADED & !engine[i].input[0].retry
      & engine[i].input[1].state = HALF_LOADED & !engine[i].input[1].retry)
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
    entry[k].state = RETRY_WAITING | entry[k].state = RETRY_LOADED
    | entry[k].state = RETRY_RUNNING
    | ((entry[k].state = STREAM_READY | entry[k].state = DECODING) & entry[k].attempt = 2)
  end
  & forall i : Engine do loaded_half(engine[i], false) < 2 end;
