-- Averaging pipeline and buffer rotation

const
  BUFFERS: 3;
  BINS: 1;
  FRAMES_PER_AVERAGE: 2;
  TAGS: 2;
  LATENCY: 2;

  -- Write each word back 2 x BINS + 1 cycles after its read, which is the
  -- 67-cycle period cut down to BINS bins.
  DELAY: 2 * BINS + 1 - LATENCY;

  AVERAGE: 0;
  MAXHOLD: 1;

type
  buffer_t: scalarset(BUFFERS);
  bin_t: 0..BINS-1;
  trace_t: AVERAGE..MAXHOLD;
  frames_t: 0..FRAMES_PER_AVERAGE;
  tag_t: 0..TAGS-1;
  stage_t: 1..LATENCY;
  delay_t: 1..DELAY;

  -- A word holds what went into it, not a power value. The sum and the
  -- maximum of the same frames differ only in value, so both traces use
  -- the same record, and the trace field names the one it belongs to.
  word_t: record
    frames: frames_t;
    tag: tag_t;
    saturated: boolean;
    trace: trace_t;
  end;

  header_t: record
    tag: tag_t;
    frames: frames_t;
    overloaded: boolean;
    complete: boolean;
  end;

  owner_t: enum { AVERAGING, HOST };
  access_kind_t: enum { READ, WRITE };

  -- Only channel 0 has its buffers modelled. Accesses of channel 1 keep
  -- their place on the bus but carry no address or data.
  -- For a write, data is the word to store. For a read, data is what the
  -- reader expects back (averaging: the word before this frame, host: the
  -- finished trace).
  access_t: record
    kind: access_kind_t;
    owner: owner_t;
    tracked: boolean;
    buffer: buffer_t;
    bin: bin_t;
    trace: trace_t;
    data: word_t;
    saturated: boolean;
    last: boolean;
  end;

  frame_t: record
    tracked: boolean;
    buffer: buffer_t;
    tag: tag_t;
    saturated: boolean;
    first: boolean;
    closing: boolean;
    frames_before: frames_t;
    overloaded_before: boolean;
    next_bin: bin_t;
    next_trace: trace_t;
  end;

  host_read_t: record
    tracked: boolean;
    buffer: buffer_t;
    bin: bin_t;
    trace: trace_t;
  end;

var
  -- external SRAM and average headers of channel 0
  sram: array[buffer_t] of array[bin_t] of array[trace_t] of word_t;
  header: array[buffer_t] of header_t;

  -- buffer roles, undefined when no buffer has the role
  accumulating: buffer_t;
  latest: buffer_t;
  held: buffer_t;

  -- averaging unit, bus pipeline, sum and delay line, host port
  frame: frame_t;
  bus: array[stage_t] of access_t;
  adder: array[delay_t] of access_t;
  host_read: host_read_t;

function is_accumulating(b: buffer_t): boolean;
begin
  return !isundefined(accumulating) & accumulating = b;
end;

function is_latest(b: buffer_t): boolean;
begin
  return !isundefined(latest) & latest = b;
end;

function is_held(b: buffer_t): boolean;
begin
  return !isundefined(held) & held = b;
end;

function is_free(b: buffer_t): boolean;
begin
  return !is_accumulating(b) & !is_latest(b) & !is_held(b);
end;

-- Position of a word in the order of a pass
function rank(n: bin_t; t: trace_t): 0..2*BINS-1;
begin
  return 2 * n + t;
end;

function targets(access: access_t; b: buffer_t): boolean;
begin
  return !isundefined(access.kind) & access.tracked & access.buffer = b;
end;

function targets_word(access: access_t; b: buffer_t; n: bin_t; t: trace_t): boolean;
begin
  return targets(access, b) & access.bin = n & access.trace = t;
end;

function in_flight(b: buffer_t): boolean;
begin
  return exists d: delay_t do targets(adder[d], b) endexists |
         exists s: stage_t do targets(bus[s], b) endexists |
         (!isundefined(host_read.tracked) & host_read.tracked & host_read.buffer = b);
end;

function averaging_busy(): boolean;
begin
  return exists d: delay_t do
           !isundefined(adder[d].kind) & adder[d].tracked
         endexists |
         exists s: stage_t do
           !isundefined(bus[s].kind) & bus[s].owner = AVERAGING & bus[s].tracked
         endexists;
end;

-- A read-modify-write on the bus counts as a pending write of its word.
function write_pending(b: buffer_t; n: bin_t; t: trace_t): boolean;
begin
  return exists d: delay_t do targets_word(adder[d], b, n, t) endexists |
         exists s: stage_t do
           targets_word(bus[s], b, n, t) &
           (bus[s].kind = WRITE | bus[s].owner = AVERAGING)
         endexists;
end;

function averaging_read_pending(b: buffer_t; n: bin_t; t: trace_t): boolean;
begin
  return exists s: stage_t do
    targets_word(bus[s], b, n, t) & bus[s].kind = READ & bus[s].owner = AVERAGING
  endexists;
end;

function earlier_write_behind(b: buffer_t; n: bin_t; t: trace_t): boolean;
begin
  return exists d: delay_t do
           targets(adder[d], b) & rank(adder[d].bin, adder[d].trace) < rank(n, t)
         endexists |
         exists s: stage_t do
           s < LATENCY & targets(bus[s], b) & bus[s].kind = WRITE &
           rank(bus[s].bin, bus[s].trace) < rank(n, t)
         endexists;
end;

function final_write_in_flight(): boolean;
begin
  return exists d: delay_t do
           !isundefined(adder[d].kind) & adder[d].tracked & adder[d].last
         endexists |
         exists s: stage_t do
           !isundefined(bus[s].kind) & bus[s].tracked & bus[s].owner = AVERAGING &
           bus[s].last
         endexists;
end;

function pipeline_empty(): boolean;
begin
  return forall d: delay_t do isundefined(adder[d].kind) endforall &
         forall s: stage_t do isundefined(bus[s].kind) endforall;
end;

function keeps_average(tag: tag_t): boolean;
begin
  return !isundefined(accumulating) & header[accumulating].tag = tag;
end;

-- Forget the contents of free buffers that nothing still addresses. The
-- SRAM keeps stale data there, but no reader may see it, and forgetting it
-- keeps the state space small. A read of a forgotten word is an error.
procedure forget_free_buffers();
begin
  for b: buffer_t do
    if is_free(b) & !in_flight(b) then
      undefine header[b];
      undefine sram[b];
    end;
  end;
end;

-- Step the frame to its next word
procedure advance_frame();
begin
  if frame.next_trace = AVERAGE then
    frame.next_trace := MAXHOLD;
  elsif frame.next_bin = BINS - 1 then
    undefine frame;
  else
    frame.next_bin := frame.next_bin + 1;
    frame.next_trace := AVERAGE;
  end;
end;

-- Bus data phase
procedure finish_access(access: access_t; var sum: access_t);
var word: word_t;
begin
  if !access.tracked then

    -- pass channel 1 through the adder
    if access.kind = READ & access.owner = AVERAGING then
      sum := access;
      sum.kind := WRITE;
    end;

  elsif access.kind = WRITE then

    -- land a write, then close the average on its final word
    assert !is_latest(access.buffer) & !is_held(access.buffer)
      "write lands in a finished average";
    if !is_accumulating(access.buffer) then
      cover "write lands in a dropped buffer" true;
      return;
    end;
    assert !earlier_write_behind(access.buffer, access.bin, access.trace)
      "words of a frame written out of order";
    sram[access.buffer][access.bin][access.trace] := access.data;
    if access.last then
      header[accumulating].complete := true;
      if !isundefined(latest) then
        cover "finished average replaces latest" true;
      end;
      latest := accumulating;
      undefine accumulating;
    end;

  elsif access.owner = AVERAGING then

    -- take the old sum or maximum into the adder
    sum := access;
    sum.kind := WRITE;
    if !is_accumulating(access.buffer) then
      cover "read returns after its average was dropped" true;
      undefine sum.data;
      return;
    end;
    assert !isundefined(sram[access.buffer][access.bin][access.trace].frames)
      "read-modify-write reads a word of an earlier average";
    word := sram[access.buffer][access.bin][access.trace];
    assert word = access.data "read-modify-write reads a wrong old word";
    sum.data.frames := word.frames + 1;
    sum.data.saturated := word.saturated | access.saturated;

  else

    -- check a host read against the average it was issued for
    word := sram[access.buffer][access.bin][access.trace];
    assert word = access.data "host read returns a wrong word";
    if !is_held(access.buffer) then
      cover "host read completes after release" true;
    end;

  end;
end;

startstate
begin
  undefine accumulating;
  undefine latest;
  undefine held;
  for b: buffer_t do
    undefine header[b];
    undefine sram[b];
  end;
  undefine frame;
  for s: stage_t do undefine bus[s]; end;
  for d: delay_t do undefine adder[d]; end;
  undefine host_read;
end;

-- FFT output, channel 0
-- A frame enters only when the averaging unit has nothing of its channel
-- in flight. Frames of one channel are thousands of cycles apart, far more
-- than the pipeline, so this is not a stall. The free buffer that opens a
-- new average is left open, so every choice is explored.
ruleset tag: tag_t; saturated: boolean; voided: boolean; choice: buffer_t do
  rule "frame arrives"
    isundefined(frame.tracked) & !averaging_busy() &
    (voided |
     (keeps_average(tag) & accumulating = choice) |
     (!keeps_average(tag) & (is_free(choice) | is_accumulating(choice))))
  ==>
  begin

    -- drop a void frame with the average it lands in
    if voided then
      if !isundefined(accumulating) then
        cover "void frame drops the average" true;
        undefine accumulating;
      end;
      forget_free_buffers();
      return;
    end;

    -- drop the average on a tag change
    if !isundefined(accumulating) & !keeps_average(tag) then
      cover "tag change drops the average" true;
      undefine accumulating;
    end;

    -- open a new average in a free buffer
    if isundefined(accumulating) then
      assert is_free(choice) "no free buffer for a new average";
      if in_flight(choice) then
        cover "average opens in a buffer under a host read" true;
      end;
      accumulating := choice;
      header[choice].tag := tag;
      header[choice].frames := 0;
      header[choice].overloaded := false;
      header[choice].complete := false;
    end;

    -- take the frame
    frame.tracked := true;
    frame.buffer := accumulating;
    frame.tag := tag;
    frame.saturated := saturated;
    frame.frames_before := header[accumulating].frames;
    frame.overloaded_before := header[accumulating].overloaded;
    frame.first := header[accumulating].frames = 0;
    frame.closing := header[accumulating].frames + 1 = FRAMES_PER_AVERAGE;
    frame.next_bin := 0;
    frame.next_trace := AVERAGE;
    header[accumulating].frames := header[accumulating].frames + 1;
    header[accumulating].overloaded := header[accumulating].overloaded | saturated;
    forget_free_buffers();
  end;
end;

-- FFT output, channel 1
ruleset first: boolean do
  rule "other frame arrives"
    isundefined(frame.tracked)
  ==>
  begin
    frame.tracked := false;
    frame.first := first;
    frame.next_bin := 0;
    frame.next_trace := AVERAGE;
  end;
end;

-- Clock
-- One access enters the bus each cycle: the write-back first, then the
-- next word of the frame, then the host port. A read is written back
-- exactly LATENCY + DELAY cycles after its issue.
ruleset bin_ready: boolean do
  rule "clock"
    true
  ==>
  var issue: access_t;
      sum: access_t;
      finished: access_t;
      delayed: array[delay_t] of access_t;
  begin
    undefine issue;
    undefine sum;

    -- finish the oldest access
    if !isundefined(bus[LATENCY].kind) then
      finished := bus[LATENCY];
      finish_access(finished, sum);
    end;

    -- write back from the end of the delay line
    if !isundefined(adder[DELAY].kind) then
      issue := adder[DELAY];
      if issue.tracked then
        assert !averaging_read_pending(issue.buffer, issue.bin, issue.trace)
          "write-back overtakes its own read";
      end;

    -- feed the next word of a channel 1 frame
    elsif bin_ready & !isundefined(frame.tracked) & !frame.tracked then
      issue.owner := AVERAGING;
      issue.tracked := false;
      if frame.first then
        issue.kind := WRITE;
      else
        issue.kind := READ;
      end;
      advance_frame();

    -- feed the next word of a channel 0 frame
    elsif bin_ready & !isundefined(frame.tracked) then
      issue.owner := AVERAGING;
      issue.tracked := true;
      issue.buffer := frame.buffer;
      issue.bin := frame.next_bin;
      issue.trace := frame.next_trace;
      issue.saturated := frame.saturated;
      issue.last := frame.closing & frame.next_bin = BINS - 1 &
                    frame.next_trace = MAXHOLD;
      issue.data.tag := frame.tag;
      issue.data.trace := frame.next_trace;
      if frame.first then
        issue.kind := WRITE;
        issue.data.frames := 1;
        issue.data.saturated := frame.saturated;
      else
        issue.kind := READ;
        issue.data.frames := frame.frames_before;
        issue.data.saturated := frame.overloaded_before;
        assert !write_pending(issue.buffer, issue.bin, issue.trace)
          "read overtakes a pending write of the same word";
      end;
      advance_frame();

    -- serve the host port
    elsif !isundefined(host_read.tracked) then
      issue.kind := READ;
      issue.owner := HOST;
      issue.tracked := host_read.tracked;
      if host_read.tracked then
        assert is_held(host_read.buffer) "host reads a buffer it does not hold";
        assert !write_pending(host_read.buffer, host_read.bin, host_read.trace)
          "host read overtakes a pending write";
        if host_read.trace = MAXHOLD & averaging_busy() then
          cover "max-hold read while a pass runs" true;
        end;
        issue.buffer := host_read.buffer;
        issue.bin := host_read.bin;
        issue.trace := host_read.trace;
        issue.data.frames := FRAMES_PER_AVERAGE;
        issue.data.tag := header[host_read.buffer].tag;
        issue.data.saturated := header[host_read.buffer].overloaded;
        issue.data.trace := host_read.trace;
      end;
      undefine host_read;
    end;

    if !isundefined(host_read.tracked) & !isundefined(issue.kind) then
      cover "host port waits behind averaging" true;
    end;

    -- advance the bus and the delay line
    for s := LATENCY to 2 by -1 do
      bus[s] := bus[s - 1];
    end;
    bus[1] := issue;
    delayed := adder;
    for d: delay_t do
      if d = 1 then
        adder[d] := sum;
      else
        adder[d] := delayed[d - 1];
      end;
    end;
    if !isundefined(adder[1].kind) & adder[1].tracked & isundefined(adder[1].data.frames) then
      undefine adder[1];
    end;
    forget_free_buffers();
  end;
end;

-- Clock loss
rule "fault"
  !isundefined(accumulating) | !isundefined(frame.tracked)
==>
begin
  if !isundefined(frame.tracked) then
    cover "fault cuts a frame" true;
  end;
  undefine frame;
  undefine accumulating;
  forget_free_buffers();
end;

-- Host port
rule "hold"
  true
==>
begin
  if isundefined(latest) then
    cover "hold refused with no latest" true;
    return;
  end;
  if final_write_in_flight() then
    cover "hold while the last max-hold write is in flight" true;
  end;
  if !isundefined(bus[LATENCY].kind) & bus[LATENCY].tracked &
     bus[LATENCY].kind = WRITE & bus[LATENCY].last then
    cover "hold just before a completion" true;
  end;
  if !isundefined(held) then
    cover "hold replaces held" true;
  end;
  if !isundefined(host_read.tracked) & host_read.tracked then
    cover "hold refuses a queued read" true;
    undefine host_read;
  end;
  held := latest;
  undefine latest;
  forget_free_buffers();
end;

rule "release"
  !isundefined(held)
==>
begin
  if !isundefined(host_read.tracked) & host_read.tracked then
    cover "release refuses a queued read" true;
    undefine host_read;
  end;
  if exists s: stage_t do targets(bus[s], held) & bus[s].owner = HOST endexists then
    cover "release with a host read on the bus" true;
  end;
  undefine held;
  forget_free_buffers();
end;

ruleset n: bin_t; t: trace_t do
  rule "host read"
    !isundefined(held) & isundefined(host_read.tracked)
  ==>
  begin
    host_read.tracked := true;
    host_read.buffer := held;
    host_read.bin := n;
    host_read.trace := t;
  end;
end;

rule "other host read"
  isundefined(host_read.tracked)
==>
begin
  host_read.tracked := false;
end;

-- Properties
invariant "buffer roles are distinct"
  (isundefined(accumulating) | isundefined(latest) | accumulating != latest) &
  (isundefined(accumulating) | isundefined(held) | accumulating != held) &
  (isundefined(latest) | isundefined(held) | latest != held);

invariant "finished averages match their headers"
  forall b: buffer_t do
    (is_latest(b) | is_held(b)) ->
    (header[b].complete & header[b].frames = FRAMES_PER_AVERAGE &
     forall n: bin_t do forall t: trace_t do
       sram[b][n][t].frames = FRAMES_PER_AVERAGE & sram[b][n][t].tag = header[b].tag &
       sram[b][n][t].saturated = header[b].overloaded & sram[b][n][t].trace = t
     endforall endforall)
  endforall;

invariant "a free buffer is always there for a new average"
  !isundefined(accumulating) | exists b: buffer_t do is_free(b) endexists;

invariant "the frame feeds its own average"
  (!isundefined(frame.tracked) & frame.tracked) -> is_accumulating(frame.buffer);

liveness "host read is served once frames stop"
  isundefined(host_read.tracked);

liveness "averaging unit drains"
  isundefined(frame.tracked) & pipeline_empty();

cover "every buffer in use"
  !isundefined(accumulating) & !isundefined(latest) & !isundefined(held);
