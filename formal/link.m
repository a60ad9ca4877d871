-- ============================================================================
-- link.m
-- Host link job and result protocol model
-- ============================================================================

-- Sizes
const
  JOBS           : 3;
  SEQUENCE_RANGE : 8;
  SEQUENCE_START : 6;
  CHUNKS         : 2;
  BUFFERS        : 2;
  RING_UNITS     : 4;
  RECORD_MAX     : 2;
  FRAME_UNITS    : 2;
  CHANNEL        : 1;
  LINK_LOSSES    : 1;
  STREAM_MAX     : 6;

-- Planted faults, all false in the protocol as specified
const
  FAULT_CREDIT_WITHOUT_RING : false;
  FAULT_NO_REPLAY_ON_GAP    : false;
  FAULT_NO_REPLAY_TIMEOUT   : false;

type
  JobCount  : 0..JOBS;
  JobNumber : 1..JOBS;
  Sequence  : 0..SEQUENCE_RANGE-1;
  Chunk     : 0..CHUNKS-1;
  Offset    : 0..STREAM_MAX;
  Position  : 0..STREAM_MAX-1;
  Slot      : 0..RING_UNITS-1;
  Count     : 1..FRAME_UNITS;
  Lane      : 0..FRAME_UNITS-1;

  -- Unit value is job * 3 + part: part 0 and 1 of a result record, 2 of an
  -- error record.
  Unit      : 0..3*JOBS+2;

  HostKind   : enum { JOB_CHUNK, ACK };
  BoardKind  : enum { RESULT_DATA, STATUS };
  RecordKind : enum { SHORT_RECORD, LONG_RECORD, ABORTED_RECORD, ERROR_RECORD };
  JobState   : enum { AT_HOST, IN_BUFFER, IN_CORE, IN_WRITER, IN_RING };

  HostFrame : record
    kind     : HostKind;
    sequence : Sequence;
    chunk    : Chunk;
    job      : JobNumber;
    ack      : Offset;
    gap      : boolean;
  end;

  BoardFrame : record
    kind     : BoardKind;
    accepted : Sequence;
    credit   : Sequence;
    offset   : Offset;
    count    : Count;
    data     : array [Lane] of Unit;
  end;

var
  -- Link
  link_up         : boolean;
  link_losses     : 0..LINK_LOSSES;
  to_board        : array [0..CHANNEL-1] of HostFrame;
  to_board_count  : 0..CHANNEL;
  to_host         : array [0..CHANNEL-1] of BoardFrame;
  to_host_count   : 0..CHANNEL;

  -- Host
  host_next_job   : 1..JOBS+1;
  host_next_chunk : Chunk;
  host_accepted   : JobCount;
  host_credit     : JobCount;
  host_expected   : Offset;
  host_ack_due    : boolean;
  host_gap_due    : boolean;
  host_records    : array [JobNumber] of 0..2;

  -- Board receive
  accepted_sequence : Sequence;
  accepted          : JobCount;
  credit            : JobCount;
  assembling        : boolean;
  assembly_sequence : Sequence;
  assembly_chunk    : Chunk;
  assembly_job      : JobNumber;
  buffers_used      : 0..BUFFERS;
  status_due        : boolean;
  job_state         : array [JobNumber] of JobState;

  -- Ring writer and sender
  writer_busy     : boolean;
  writer_job      : JobNumber;
  write_pointer   : Offset;
  commit_pointer  : Offset;
  ack_pointer     : Offset;
  send_pointer    : Offset;
  sent_high       : Offset;
  ring            : array [Slot] of Unit;
  stream          : array [Position] of Unit;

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

function record_units(kind : RecordKind) : Count;
begin
  if kind = SHORT_RECORD | kind = ERROR_RECORD then
    return 1;
  end;
  return 2;
end;

function records_in_ring() : JobCount;
var n : JobCount;
begin
  n := 0;
  for j : JobNumber do
    if job_state[j] = IN_RING then n := n + 1; end;
  end;
  return n;
end;

function buffer_head(job : JobNumber) : boolean;
begin
  for j : JobNumber do
    if j < job & job_state[j] = IN_BUFFER then return false; end;
  end;
  return job_state[job] = IN_BUFFER;
end;

function all_delivered() : boolean;
begin
  for j : JobNumber do
    if job_state[j] != IN_RING | host_records[j] != 1 then return false; end;
  end;
  return host_expected = commit_pointer & ack_pointer = commit_pointer;
end;

procedure drop_assembly();
begin
  assembling := false;
  undefine assembly_sequence;
  undefine assembly_chunk;
  undefine assembly_job;
end;

procedure push_to_board(frame : HostFrame);
begin
  to_board[to_board_count] := frame;
  to_board_count := to_board_count + 1;
end;

procedure push_to_host(frame : BoardFrame);
begin
  to_host[to_host_count] := frame;
  to_host_count := to_host_count + 1;
end;

procedure pop_to_board(index : 0..CHANNEL-1);
begin
  for i : 0..CHANNEL-1 do
    if i >= index & i + 1 < CHANNEL then to_board[i] := to_board[i+1]; end;
  end;
  undefine to_board[CHANNEL-1];
  to_board_count := to_board_count - 1;
end;

procedure pop_to_host(index : 0..CHANNEL-1);
begin
  for i : 0..CHANNEL-1 do
    if i >= index & i + 1 < CHANNEL then to_host[i] := to_host[i+1]; end;
  end;
  undefine to_host[CHANNEL-1];
  to_host_count := to_host_count - 1;
end;

-- Host frames carry the host's expected offset and GAP flag
procedure host_send(kind : HostKind);
var frame : HostFrame;
begin
  undefine frame;
  frame.kind := kind;
  frame.ack  := host_expected;
  frame.gap  := host_gap_due;
  if kind = JOB_CHUNK then
    frame.sequence := sequence_of(host_next_job);
    frame.chunk    := host_next_chunk;
    frame.job      := host_next_job;
  end;
  push_to_board(frame);
  host_gap_due := false;
  host_ack_due := false;
end;

procedure board_send(count : 0..FRAME_UNITS);
var frame : BoardFrame;
begin
  undefine frame;
  frame.accepted := accepted_sequence;
  frame.credit   := sequence_of(credit);
  if count = 0 then
    frame.kind := STATUS;
  else
    frame.kind   := RESULT_DATA;
    frame.offset := send_pointer;
    frame.count  := count;
    for i : Lane do
      if i < count then
        frame.data[i] := ring[(send_pointer + i) % RING_UNITS];
      end;
    end;
    send_pointer := send_pointer + count;
    if send_pointer > sent_high then sent_high := send_pointer; end;
  end;
  push_to_host(frame);
  status_due := false;
end;

-- A record is written whole and committed, or voided by res_abort on its
-- last word, in which case the write pointer returns and the job's error
-- record follows.
procedure write_record(job : JobNumber; kind : RecordKind);
var
  value : Unit;
begin
  for part : 0..RECORD_MAX-1 do
    if part < record_units(kind) then
      assert write_pointer < ack_pointer + RING_UNITS "ring overflow over unacknowledged units";
      if kind = ERROR_RECORD then
        value := job * 3 + 2;
      else
        value := job * 3 + part;
      end;
      ring[write_pointer % RING_UNITS] := value;
      write_pointer := write_pointer + 1;
    end;
  end;

  if kind = ABORTED_RECORD then
    for o : Position do
      if o >= commit_pointer & o < write_pointer then
        undefine ring[o % RING_UNITS];
      end;
    end;
    write_pointer := commit_pointer;
    writer_busy := true;
    writer_job := job;
    job_state[job] := IN_WRITER;
  else
    for o : Position do
      if o >= commit_pointer & o < write_pointer then
        stream[o] := ring[o % RING_UNITS];
      end;
    end;
    commit_pointer := write_pointer;
    job_state[job] := IN_RING;
    writer_busy := false;
    undefine writer_job;
  end;
end;

procedure replay();
begin
  send_pointer := ack_pointer;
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

rule "link returns"
  !link_up
==>
begin
  link_up := true;
  replay();
  status_due := true;
  host_next_job := host_accepted + 1;
  host_next_chunk := 0;
  host_ack_due := true;
end;

ruleset i : 0..CHANNEL-1 do
  rule "frame to board lost"
    i < to_board_count
  ==>
  begin
    pop_to_board(i);
  end;

  rule "frame to host lost"
    i < to_host_count
  ==>
  begin
    pop_to_host(i);
  end;
end;

-- ============================================================================
-- Host
-- ============================================================================

rule "host sends chunk"
  link_up & to_board_count < CHANNEL
  & host_next_job <= JOBS & host_next_job <= host_credit
==>
begin
  host_send(JOB_CHUNK);
  if host_next_chunk = CHUNKS - 1 then
    host_next_chunk := 0;
    host_next_job := host_next_job + 1;
  else
    host_next_chunk := host_next_chunk + 1;
  end;
end;

rule "host sends ack"
  link_up & to_board_count < CHANNEL & (host_ack_due | host_gap_due)
==>
begin
  host_send(ACK);
end;

rule "host job timeout"
  host_next_job > host_accepted + 1 | host_next_chunk > 0
==>
begin
  host_next_job := host_accepted + 1;
  host_next_chunk := 0;
end;

ruleset keep : boolean do
rule "host receives frame"
  to_host_count > 0
==>
var
  frame      : BoardFrame;
  step       : Sequence;
  window     : Sequence;
  offset     : Offset;
  value      : Unit;
begin
  frame := to_host[0];
  if !keep then pop_to_host(0); end;

  -- Accepted number and credit, stale values ignored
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

  -- Result data, bytes below the expected offset discarded
  if frame.kind = RESULT_DATA then
    host_ack_due := true;
    if frame.offset > host_expected then
      host_gap_due := true;
    else
      for i : Lane do
        if i < frame.count then
          offset := frame.offset + i;
          if offset = host_expected then
            value := frame.data[i];
            assert offset < commit_pointer "host receives an uncommitted unit";
            assert value = stream[offset] "host receives wrong data";
            if value % 3 != 1 then
              host_records[value / 3] := host_records[value / 3] + 1;
              assert host_records[value / 3] = 1 "record delivered twice";
            end;
            undefine stream[offset];
            host_expected := host_expected + 1;
          end;
        end;
      end;
    end;
  end;
end;
end;

-- ============================================================================
-- Board receive
-- ============================================================================

ruleset keep : boolean do
rule "board receives frame"
  to_board_count > 0
==>
var
  frame : HostFrame;
begin
  frame := to_board[0];
  if !keep then pop_to_board(0); end;

  -- Acknowledgement
  assert frame.ack <= sent_high "acknowledgement of a unit never sent";
  if frame.ack > ack_pointer & frame.ack <= sent_high then
    for o : Position do
      if o >= ack_pointer & o < frame.ack then
        undefine ring[o % RING_UNITS];
      end;
    end;
    ack_pointer := frame.ack;
    if send_pointer < ack_pointer then
      replay();
    end;
  end;
  if frame.gap & !FAULT_NO_REPLAY_ON_GAP then
    replay();
  end;

  -- Job chunk
  if frame.kind = JOB_CHUNK then
    if behind(accepted_sequence, frame.sequence) < SEQUENCE_RANGE / 2 then
      status_due := true;
    elsif frame.sequence = (accepted_sequence + 1) % SEQUENCE_RANGE then
      if frame.chunk = 0 then
        drop_assembly();
        assembling := true;
        assembly_sequence := frame.sequence;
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
        assert assembly_job <= credit "job accepted beyond the credit limit";
        assert buffers_used < BUFFERS "job accepted with no free buffer";
        accepted := accepted + 1;
        accepted_sequence := assembly_sequence;
        job_state[assembly_job] := IN_BUFFER;
        buffers_used := buffers_used + 1;
        status_due := true;
        drop_assembly();
      end;
    else
      drop_assembly();
      status_due := true;
    end;
  end;
end;
end;

rule "credit limit advances"
  credit < JOBS
  & credit + 1 - accepted <= BUFFERS - buffers_used
  & (FAULT_CREDIT_WITHOUT_RING
     | RING_UNITS - (commit_pointer - ack_pointer)
       >= RECORD_MAX * (credit + 1 - records_in_ring()))
==>
begin
  credit := credit + 1;
  status_due := true;
end;

-- ============================================================================
-- Core and ring writer
-- ============================================================================

ruleset j : JobNumber do
  rule "core takes job"
    buffer_head(j)
  ==>
  begin
    job_state[j] := IN_CORE;
    buffers_used := buffers_used - 1;
  end;

  ruleset kind : RecordKind do
    rule "record written"
      !writer_busy & job_state[j] = IN_CORE & kind != ERROR_RECORD
    ==>
    begin
      write_record(j, kind);
    end;
  end;
end;

rule "error record written"
  writer_busy
==>
begin
  write_record(writer_job, ERROR_RECORD);
end;

-- ============================================================================
-- Board send
-- ============================================================================

ruleset count : Count do
  rule "board sends result data"
    link_up & to_host_count < CHANNEL & send_pointer + count <= commit_pointer
  ==>
  begin
    board_send(count);
  end;
end;

rule "board sends status"
  link_up & to_host_count < CHANNEL & status_due & send_pointer = commit_pointer
==>
begin
  board_send(0);
end;

rule "status timer"
  !status_due
==>
begin
  status_due := true;
end;

rule "replay timeout"
  !FAULT_NO_REPLAY_TIMEOUT & ack_pointer < send_pointer
==>
begin
  replay();
end;

rule "all results home"
  all_delivered()
==>
begin
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine to_board;
  undefine to_host;
  undefine ring;
  undefine stream;
  link_up := true;
  link_losses := 0;
  to_board_count := 0;
  to_host_count := 0;

  host_next_job := 1;
  host_next_chunk := 0;
  host_accepted := 0;
  host_credit := 0;
  host_expected := 0;
  host_ack_due := false;
  host_gap_due := false;
  for j : JobNumber do host_records[j] := 0; end;

  accepted_sequence := SEQUENCE_START;
  accepted := 0;
  credit := 0;
  drop_assembly();
  buffers_used := 0;
  status_due := false;
  for j : JobNumber do job_state[j] := AT_HOST; end;

  writer_busy := false;
  undefine writer_job;
  write_pointer := 0;
  commit_pointer := 0;
  ack_pointer := 0;
  send_pointer := 0;
  sent_high := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ring holds no more than it owns"
  write_pointer - ack_pointer <= RING_UNITS;

invariant "credit window within half the sequence range"
  credit - accepted < SEQUENCE_RANGE / 2 + 1;

invariant "acknowledged units were delivered"
  ack_pointer <= host_expected & host_expected <= commit_pointer;

liveness "every result reaches the host"
  all_delivered();
