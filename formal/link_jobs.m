-- ============================================================================
-- link_jobs.m
-- Job direction of the host link, reordering channel
-- ============================================================================

-- Sizes
const
  JOBS           : 4;
  SEQUENCE_RANGE : 8;
  SEQUENCE_START : 6;
  CHUNKS         : 3;
  BUFFERS        : 2;
  CHANNEL        : 2;
  LINK_LOSSES    : 1;

-- Planted faults, all false in the protocol as specified
const
  FAULT_SKIPPED_SEQUENCE : false;

type
  JobCount  : 0..JOBS;
  JobNumber : 1..JOBS;
  Sequence  : 0..SEQUENCE_RANGE-1;
  Chunk     : 0..CHUNKS-1;
  Slot      : 0..CHANNEL-1;
  Fill      : 0..CHANNEL;
  Buffer    : 0..BUFFERS-1;

  -- The job number stands for the sequence number, the length and the
  -- identifier, which the host sends alike in every copy of a job
  ChunkFrame : record
    job   : JobNumber;
    chunk : Chunk;
  end;

  -- Every board frame carries these two numbers, whatever its type
  StatusFrame : record
    accepted : Sequence;
    credit   : Sequence;
  end;

var
  -- Link
  link_up        : boolean;
  link_losses    : 0..LINK_LOSSES;
  to_board       : array [Slot] of ChunkFrame;
  to_board_count : Fill;
  to_host        : array [Slot] of StatusFrame;
  to_host_count  : Fill;

  -- Host
  host_next_job   : 1..JOBS+1;
  host_next_chunk : Chunk;
  host_accepted   : JobCount;
  host_credit     : JobCount;

  -- Board receive
  accepted          : JobCount;
  accepted_sequence : Sequence;
  credit            : JobCount;
  assembling        : boolean;
  assembly_job      : JobNumber;
  assembly_chunk    : Chunk;
  status_due        : boolean;
  buffer            : array [Buffer] of JobNumber;
  buffers_used      : 0..BUFFERS;

  -- Core
  core_next : 1..JOBS+1;

-- ============================================================================
-- Helpers
-- ============================================================================

function sequence_of(job : JobCount) : Sequence;
begin
  return (SEQUENCE_START + job) % SEQUENCE_RANGE;
end;

function behind(reference : Sequence; value : Sequence) : Sequence;
begin
  return (reference - value + SEQUENCE_RANGE) % SEQUENCE_RANGE;
end;

-- Frames in flight are kept sorted, so that one set of frames is one state
-- whatever the order in which they were sent
function chunk_after(a : ChunkFrame; b : ChunkFrame) : boolean;
begin
  return a.job > b.job | (a.job = b.job & a.chunk > b.chunk);
end;

function status_after(a : StatusFrame; b : StatusFrame) : boolean;
begin
  return a.accepted > b.accepted | (a.accepted = b.accepted & a.credit > b.credit);
end;

procedure put_to_board(frame : ChunkFrame);
var i : Fill;
begin
  i := to_board_count;
  while i > 0 & chunk_after(to_board[i-1], frame) do
    to_board[i] := to_board[i-1];
    i := i - 1;
  end;
  to_board[i] := frame;
  to_board_count := to_board_count + 1;
end;

procedure put_to_host(frame : StatusFrame);
var i : Fill;
begin
  i := to_host_count;
  while i > 0 & status_after(to_host[i-1], frame) do
    to_host[i] := to_host[i-1];
    i := i - 1;
  end;
  to_host[i] := frame;
  to_host_count := to_host_count + 1;
end;

procedure take_to_board(index : Slot);
begin
  for i : Slot do
    if i >= index & i + 1 < to_board_count then to_board[i] := to_board[i+1]; end;
  end;
  undefine to_board[to_board_count-1];
  to_board_count := to_board_count - 1;
end;

procedure take_to_host(index : Slot);
begin
  for i : Slot do
    if i >= index & i + 1 < to_host_count then to_host[i] := to_host[i+1]; end;
  end;
  undefine to_host[to_host_count-1];
  to_host_count := to_host_count - 1;
end;

procedure drop_assembly();
begin
  assembling := false;
  undefine assembly_job;
  undefine assembly_chunk;
end;

function next_expected(sequence : Sequence) : boolean;
begin
  return sequence = (accepted_sequence + 1) % SEQUENCE_RANGE
         | (FAULT_SKIPPED_SEQUENCE & sequence = (accepted_sequence + 2) % SEQUENCE_RANGE);
end;

-- ============================================================================
-- Link
-- ============================================================================

rule "link lost"
  link_up & link_losses < LINK_LOSSES
==>
begin
  link_up := false;
  link_losses := link_losses + 1;
  undefine to_board;
  undefine to_host;
  to_board_count := 0;
  to_host_count := 0;
  drop_assembly();
end;

-- LINK_EVENT makes a STATUS frame due, and the host resends from the job
-- after the last one accepted
rule "link returns"
  !link_up
==>
begin
  link_up := true;
  status_due := true;
  host_next_job := host_accepted + 1;
  host_next_chunk := 0;
end;

ruleset i : Slot do
  rule "frame to board lost"
    i < to_board_count
  ==>
  begin
    take_to_board(i);
  end;

  -- A chunk 0 of the next expected job with a bad FCS has already written
  -- over the partial job's first chunk, so the partial job goes with it
  rule "frame to board damaged"
    i < to_board_count
    & to_board[i].chunk = 0 & next_expected(sequence_of(to_board[i].job))
    & credit != accepted & assembling
  ==>
  begin
    take_to_board(i);
    drop_assembly();
  end;

  rule "frame to host lost"
    i < to_host_count
  ==>
  begin
    take_to_host(i);
  end;
end;

-- ============================================================================
-- Host
-- ============================================================================

rule "host sends chunk"
  link_up & to_board_count < CHANNEL
  & host_next_job <= JOBS & host_next_job <= host_credit
==>
var frame : ChunkFrame;
begin
  frame.job := host_next_job;
  frame.chunk := host_next_chunk;
  put_to_board(frame);
  if host_next_chunk = CHUNKS - 1 then
    host_next_chunk := 0;
    host_next_job := host_next_job + 1;
  else
    host_next_chunk := host_next_chunk + 1;
  end;
end;

rule "host job timeout"
  host_next_job > host_accepted + 1 | host_next_chunk > 0
==>
begin
  host_next_job := host_accepted + 1;
  host_next_chunk := 0;
end;

-- Numbers more than half the range behind are stale and ignored
ruleset i : Slot do
  rule "host receives frame"
    i < to_host_count
  ==>
  var
    frame  : StatusFrame;
    step   : Sequence;
    window : Sequence;
  begin
    frame := to_host[i];
    take_to_host(i);

    step := behind(frame.accepted, sequence_of(host_accepted));
    window := behind(frame.credit, frame.accepted);
    if step < SEQUENCE_RANGE / 2 then
      assert host_accepted + step <= accepted "host unwraps an accepted number never reached";
      host_accepted := host_accepted + step;
      assert host_accepted + window <= credit "host unwraps a credit never granted";
      if host_accepted + window > host_credit then
        host_credit := host_accepted + window;
      end;
    end;
    if host_next_job <= host_accepted then
      host_next_job := host_accepted + 1;
      host_next_chunk := 0;
    end;
  end;
end;

-- ============================================================================
-- Board receive
-- ============================================================================

ruleset i : Slot do
  rule "board receives chunk"
    i < to_board_count
  ==>
  var
    frame    : ChunkFrame;
    sequence : Sequence;
  begin
    frame := to_board[i];
    take_to_board(i);
    sequence := sequence_of(frame.job);

    if behind(accepted_sequence, sequence) < SEQUENCE_RANGE / 2 then
      status_due := true;
    elsif next_expected(sequence) & credit != accepted then
      if frame.chunk = 0 then
        drop_assembly();
        assembling := true;
        assembly_job := frame.job;
        assembly_chunk := 0;
      elsif assembling & frame.chunk = assembly_chunk + 1 & frame.job = assembly_job then
        assembly_chunk := frame.chunk;
      else
        drop_assembly();
        status_due := true;
      end;
      if assembling & assembly_chunk = CHUNKS - 1 then
        assert assembly_job = accepted + 1 "job accepted out of order or twice";
        assert buffers_used < BUFFERS "job accepted with no free buffer";
        buffer[buffers_used] := assembly_job;
        buffers_used := buffers_used + 1;
        accepted := accepted + 1;
        accepted_sequence := sequence;
        status_due := true;
        drop_assembly();
      end;
    else
      drop_assembly();
      status_due := true;
    end;
  end;
end;

-- The ring side is left out here, so a credit may wait for ring room for
-- any time
rule "credit limit advances"
  credit < JOBS & credit - accepted < BUFFERS - buffers_used
==>
begin
  credit := credit + 1;
  status_due := true;
end;

rule "core takes job"
  buffers_used > 0
==>
begin
  assert buffer[0] = core_next "job reaches the core out of order or twice";
  core_next := core_next + 1;
  for b : Buffer do
    if b + 1 < buffers_used then buffer[b] := buffer[b+1]; end;
  end;
  undefine buffer[buffers_used-1];
  buffers_used := buffers_used - 1;
end;

-- ============================================================================
-- Board send
-- ============================================================================

rule "board sends status"
  link_up & to_host_count < CHANNEL & status_due
==>
var frame : StatusFrame;
begin
  frame.accepted := accepted_sequence;
  frame.credit := sequence_of(credit);
  put_to_host(frame);
  status_due := false;
end;

rule "status timer"
  !status_due
==>
begin
  status_due := true;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine to_board;
  undefine to_host;
  undefine buffer;
  link_up := true;
  link_losses := 0;
  to_board_count := 0;
  to_host_count := 0;

  host_next_job := 1;
  host_next_chunk := 0;
  host_accepted := 0;
  host_credit := 0;

  accepted := 0;
  accepted_sequence := SEQUENCE_START;
  credit := 0;
  drop_assembly();
  status_due := false;
  buffers_used := 0;

  core_next := 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit within the free job buffers"
  credit - accepted <= BUFFERS - buffers_used;

invariant "core never ahead of the accepted jobs"
  core_next = accepted - buffers_used + 1;

liveness "every job reaches the core and the host sees it accepted"
  core_next = JOBS + 1 & host_accepted = JOBS;
