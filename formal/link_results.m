-- ============================================================================
-- link_results.m
-- Result direction of the host link, reordering channel
-- ============================================================================

-- Sizes
const
  JOBS        : 3;
  RING_UNITS  : 4;
  RECORD_MAX  : 2;
  FRAME_UNITS : 2;
  CHANNEL     : 2;
  STREAM_MAX  : 6;

-- Planted faults, all false in the protocol as specified
const
  FAULT_STALE_ACK           : false;
  FAULT_RESUME_AFTER_OLDEST : false;
  FAULT_ACK_ON_PROGRESS     : false;

type
  JobCount  : 0..JOBS;
  JobNumber : 1..JOBS;
  Offset    : 0..STREAM_MAX;
  Position  : 0..STREAM_MAX-1;
  RingSlot  : 0..RING_UNITS-1;
  Units     : 1..RECORD_MAX;
  Count     : 1..FRAME_UNITS;
  Lane      : 0..FRAME_UNITS-1;
  Slot      : 0..CHANNEL-1;
  Fill      : 0..CHANNEL;

  -- Unit value is job * 2 + part
  Unit      : 0..2*JOBS+1;

  JobState  : enum { AT_HOST, IN_CORE, IN_RING };

  -- Every host frame carries the acknowledgement offset and the GAP flag
  AckFrame : record
    ack : Offset;
    gap : boolean;
  end;

  ResultFrame : record
    offset : Offset;
    count  : Count;
    data   : array [Lane] of Unit;
  end;

var
  -- Link
  to_board       : array [Slot] of AckFrame;
  to_board_count : Fill;
  to_host        : array [Slot] of ResultFrame;
  to_host_count  : Fill;

  -- Host
  host_expected : Offset;
  host_ack_due  : boolean;
  host_gap_due  : boolean;
  host_records  : array [JobNumber] of 0..2;

  -- Board jobs and credits
  accepted  : JobCount;
  credit    : JobCount;
  job_state : array [JobNumber] of JobState;

  -- Ring writer and sender
  commit_pointer : Offset;
  ack_pointer    : Offset;
  send_pointer   : Offset;
  sent_high      : Offset;
  ring           : array [RingSlot] of Unit;
  stream         : array [Position] of Unit;

-- ============================================================================
-- Helpers
-- ============================================================================

function records_in_ring() : JobCount;
var n : JobCount;
begin
  n := 0;
  for j : JobNumber do
    if job_state[j] = IN_RING then n := n + 1; end;
  end;
  return n;
end;

function all_delivered() : boolean;
begin
  for j : JobNumber do
    if job_state[j] != IN_RING | host_records[j] != 1 then return false; end;
  end;
  return host_expected = commit_pointer & ack_pointer = commit_pointer;
end;

-- Frames in flight are kept sorted, so that one set of frames is one state
-- whatever the order in which they were sent
function ack_after(a : AckFrame; b : AckFrame) : boolean;
begin
  return a.ack > b.ack | (a.ack = b.ack & a.gap & !b.gap);
end;

function result_after(a : ResultFrame; b : ResultFrame) : boolean;
begin
  if a.offset != b.offset then return a.offset > b.offset; end;
  if a.count != b.count then return a.count > b.count; end;
  for i : Lane do
    if i < a.count & a.data[i] != b.data[i] then return a.data[i] > b.data[i]; end;
  end;
  return false;
end;

procedure put_to_board(frame : AckFrame);
var i : Fill;
begin
  i := to_board_count;
  while i > 0 & ack_after(to_board[i-1], frame) do
    to_board[i] := to_board[i-1];
    i := i - 1;
  end;
  to_board[i] := frame;
  to_board_count := to_board_count + 1;
end;

procedure put_to_host(frame : ResultFrame);
var i : Fill;
begin
  i := to_host_count;
  while i > 0 & result_after(to_host[i-1], frame) do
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

-- Records are written whole, in the order the core completes them
procedure write_record(job : JobNumber; units : Units);
begin
  for part : 0..RECORD_MAX-1 do
    if part < units then
      assert commit_pointer < ack_pointer + RING_UNITS "ring overflow over unacknowledged units";
      ring[commit_pointer % RING_UNITS] := job * 2 + part;
      stream[commit_pointer] := job * 2 + part;
      commit_pointer := commit_pointer + 1;
    end;
  end;
  job_state[job] := IN_RING;
end;

procedure replay();
begin
  if FAULT_RESUME_AFTER_OLDEST & ack_pointer < send_pointer then
    send_pointer := ack_pointer + 1;
  else
    send_pointer := ack_pointer;
  end;
end;

-- ============================================================================
-- Link
-- ============================================================================

ruleset i : Slot do
  rule "frame to board lost"
    i < to_board_count
  ==>
  begin
    take_to_board(i);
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

rule "host sends ack"
  to_board_count < CHANNEL & (host_ack_due | host_gap_due)
==>
var frame : AckFrame;
begin
  frame.ack := host_expected;
  frame.gap := host_gap_due;
  put_to_board(frame);
  host_ack_due := false;
  host_gap_due := false;
end;

-- Units below the expected offset are discarded, and a frame that starts
-- beyond it raises GAP. Every frame is answered, a duplicate too, because
-- the acknowledgement that answered its first copy may have been lost.
ruleset i : Slot do
  rule "host receives frame"
    i < to_host_count
  ==>
  var
    frame  : ResultFrame;
    offset : Offset;
    value  : Unit;
  begin
    frame := to_host[i];
    take_to_host(i);
    host_ack_due := host_ack_due | !FAULT_ACK_ON_PROGRESS;

    if frame.offset > host_expected then
      host_gap_due := true;
    else
      for lane : Lane do
        if lane < frame.count then
          offset := frame.offset + lane;
          if offset = host_expected then
            value := frame.data[lane];
            assert offset < commit_pointer "host receives an uncommitted unit";
            assert value = stream[offset] "host receives a unit out of ring order or wrong";
            if value % 2 = 0 then
              host_records[value / 2] := host_records[value / 2] + 1;
              assert host_records[value / 2] = 1 "record delivered twice";
            end;
            undefine stream[offset];
            host_expected := host_expected + 1;
            host_ack_due := true;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Board jobs and credits
-- ============================================================================

-- The job direction and the job buffers are left out here, so a credited
-- job may enter the core at any time
rule "job accepted"
  accepted < credit
==>
begin
  accepted := accepted + 1;
  job_state[accepted] := IN_CORE;
end;

-- Ring room is counted from the committed write pointer to the oldest
-- unacknowledged unit, with a maximum record for every credited job whose
-- record is not in the ring
rule "credit limit advances"
  credit < JOBS
  & RING_UNITS - (commit_pointer - ack_pointer) >= RECORD_MAX * (credit + 1 - records_in_ring())
==>
begin
  credit := credit + 1;
end;

-- ============================================================================
-- Ring writer
-- ============================================================================

ruleset j : JobNumber do
  ruleset units : Units do
    rule "record written"
      job_state[j] = IN_CORE
    ==>
    begin
      write_record(j, units);
    end;
  end;
end;

-- ============================================================================
-- Board send and acknowledgement
-- ============================================================================

ruleset count : Count do
  rule "board sends result data"
    to_host_count < CHANNEL & send_pointer + count <= commit_pointer
  ==>
  var frame : ResultFrame;
  begin
    undefine frame;
    frame.offset := send_pointer;
    frame.count := count;
    for lane : Lane do
      if lane < count then
        frame.data[lane] := ring[(send_pointer + lane) % RING_UNITS];
      end;
    end;
    put_to_host(frame);
    send_pointer := send_pointer + count;
    if send_pointer > sent_high then sent_high := send_pointer; end;
  end;
end;

-- An acknowledgement moves the pointer only forward and not past the
-- furthest unit sent. One past the next unit to send restarts the sender
-- from it, and GAP restarts the sender after it.
ruleset i : Slot do
  rule "board receives frame"
    i < to_board_count
  ==>
  var frame : AckFrame;
  begin
    frame := to_board[i];
    take_to_board(i);

    assert frame.ack <= sent_high "acknowledgement of a unit never sent";
    if frame.ack != ack_pointer & frame.ack <= sent_high
       & (frame.ack > ack_pointer | FAULT_STALE_ACK) then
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
    if frame.gap then
      replay();
    end;
  end;
end;

rule "replay timeout"
  ack_pointer < send_pointer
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
  to_board_count := 0;
  to_host_count := 0;

  host_expected := 0;
  host_ack_due := false;
  host_gap_due := false;
  for j : JobNumber do host_records[j] := 0; end;

  accepted := 0;
  credit := 0;
  for j : JobNumber do job_state[j] := AT_HOST; end;

  commit_pointer := 0;
  ack_pointer := 0;
  send_pointer := 0;
  sent_high := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ring holds no more than it owns"
  commit_pointer - ack_pointer <= RING_UNITS;

invariant "every unacknowledged unit is held in the ring"
  forall o : Position do
    (o >= ack_pointer & o < commit_pointer) -> !isundefined(ring[o % RING_UNITS])
  end;

invariant "acknowledged units were delivered"
  ack_pointer <= host_expected & host_expected <= commit_pointer;

liveness "every record reaches the host once and in ring order"
  all_delivered();
