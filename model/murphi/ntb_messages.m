-- SIZES

const
  LOG_SIZE: 2;
  HOST_TAGS: 2;                 -- fabric tags for host reads, per engine
  POSTED_CREDITS: 2;            -- fabric credits that each engine grants
  READ_CREDITS: 1;
  FLUSH_CREDITS: 1;
  COMPLETION_CREDITS: 2;
  EGRESS_DEPTH: 1;              -- posted and completions of one host, in host order
  EGRESS_READ_DEPTH: 1;         -- reads of one host waiting for a tag or credit
  ENGINE_COMPLETION_DEPTH: 2;
  QUEUE_DEPTH: 2;
  MAX_OPS: 4;
  MAX_SEQUENCE: 7;
  MAX_COUNT: 7;
  SCENARIOS: 4;

-- PROTOCOL RULES

-- Every switch is true in the checked protocol. run.sh sets one false at a
-- time to bring back a rule that the review or the model replaced, and
-- expects the verifier to fail.
  FLUSH_CLASS: true;            -- zero-length reads use the fabric flush class
  ENGINE_ANSWERS_FLUSH: true;   -- the engine answers zero-length reads itself
  PER_DESTINATION_RETIRE: true;
  ARRIVAL_STAMPS: true;
  REPLAY_HOLD: true;
  CAPTURE_KEEPS_TAGS: true;     -- captured reads keep their tags until the completion
  FLUSH_SC_WHEN_DOWN: true;     -- zero-length read to a side out of service gets SC

type
  EngineId: 0..1;
  SideId: 0..1;                 -- 0 host A, 1 host B
  HostId: 0..3;                 -- 2 * engine + side
  OpIndex: 0..MAX_OPS - 1;
  OpId: 0..4 * MAX_OPS - 1;
  Sequence: 0..MAX_SEQUENCE;
  Count: 0..MAX_COUNT;
  HostTag: 0..HOST_TAGS - 1;
  LogSlot: 0..LOG_SIZE - 1;
  Slot: 0..QUEUE_DEPTH - 1;
  Scenario: 0..SCENARIOS - 1;

  OpKind: enum { WRITE, READ, ZERO_READ };
  TlpKind: enum { MWR, MRD, ZRD, CPL };
  Step: enum { IDLE, DRAIN, REPLAY };

  Op: record
    kind: OpKind;
    target: HostId;
  end;

  Tlp: record
    kind: TlpKind;
    op: OpId;                   -- host write or read carried, none for engine flushes
    target: HostId;             -- host addressed; for a completion the host that asked
    tag: HostTag;
    engineFlush: boolean;
    success: boolean;
    replay: boolean;
    fence: Count;               -- posted sent before it on the link to the same host
    ahead: Count;               -- arrival stamp, posted still queued ahead of it
  end;

  Queue: record
    entry: array[Slot] of Tlp;
    count: 0..QUEUE_DEPTH;
  end;

  TagEntry: record
    busy: boolean;
    op: OpId;
    remote: HostId;
    issue: Sequence;
    flush: boolean;
    drop: boolean;
  end;

  OpState: record
    sent: boolean;
    logged: boolean;
    retired: boolean;
    landed: boolean;
    dropped: boolean;
    replayed: boolean;
    replayLanded: boolean;
    afterReplay: boolean;
    done: boolean;
  end;

-- State is kept flat, per host or per engine, because the verifier's code
-- grows steeply with the nesting depth of a field.
var
  scenario: Scenario;
  failoverEnabled: boolean;
  logCapacity: 1..LOG_SIZE;
  program: array[HostId] of array[OpIndex] of Op;
  programLength: array[HostId] of 0..MAX_OPS;
  waitsForFailover: array[HostId] of boolean;
  pc: array[HostId] of 0..MAX_OPS;

  -- per engine
  active: array[EngineId] of SideId;
  step: array[EngineId] of Step;
  failedOver: array[EngineId] of boolean;
  replayPointer: array[EngineId] of Sequence;
  writePointer: array[EngineId] of Sequence;
  retirePointer: array[EngineId] of Sequence;
  log: array[EngineId] of array[LogSlot] of OpId;
  hostTag: array[EngineId] of array[HostTag] of TagEntry;
  engineCompletion: array[EngineId] of Queue;

  -- per far host, kept by the engine that writes to it
  newest: array[HostId] of Sequence;      -- sequence + 1 of the newest write to it
  covered: array[HostId] of Sequence;     -- write pointer at its newest completed flush
  flushIssue: array[HostId] of Sequence;  -- engine flush outstanding, undefined when none

  -- per host side of an engine
  inService: array[HostId] of boolean;
  egressOrdered: array[HostId] of Queue;
  egressRead: array[HostId] of Queue;
  ingressPosted: array[HostId] of Queue;
  ingressRead: array[HostId] of Queue;
  ingressFlush: array[HostId] of Queue;
  ingressCompletion: array[HostId] of Queue;
  openRead: array[HostId] of Tlp;         -- read held by the host, undefined when none
  postedSent: array[HostId] of Count;
  postedGone: array[HostId] of Count;

  ops: array[OpId] of OpState;

-- NAMES

function EngineOf(h: HostId): EngineId; begin return h / 2; end;
function SideOf(h: HostId): SideId; begin return h % 2; end;
function HostOf(e: EngineId; s: SideId): HostId; begin return 2 * e + s; end;
function Other(e: EngineId): EngineId; begin return 1 - e; end;
function ActiveHost(e: EngineId): HostId; begin return HostOf(e, active[e]); end;
function OpOf(h: HostId; i: OpIndex): OpId; begin return h * MAX_OPS + i; end;
function OpHost(op: OpId): HostId; begin return op / MAX_OPS; end;
function OpTarget(op: OpId): HostId; begin return program[OpHost(op)][op % MAX_OPS].target; end;
function Busy(t: Tlp): boolean; begin return !isundefined(t.kind); end;

-- QUEUES

procedure Push(var q: Queue; t: Tlp);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.entry[q.count] := t;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: Slot do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure PassPosted(var q: Queue);
begin
  for i: Slot do
    if i < q.count then
      if q.entry[i].ahead > 0 then
        q.entry[i].ahead := q.entry[i].ahead - 1;
      end;
    end;
  end;
end;

function PostedWrites(q: Queue): Count;
var n: Count;
begin
  n := 0;
  for i: Slot do
    if i < q.count then
      if q.entry[i].kind = MWR then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- CREDITS

-- Credits are granted per engine, so both sides of an engine share them.
function PostedRoom(e: EngineId): boolean;
begin
  return ingressPosted[HostOf(e, 0)].count + ingressPosted[HostOf(e, 1)].count < POSTED_CREDITS;
end;

function ReadRoom(e: EngineId): boolean;
begin
  return ingressRead[HostOf(e, 0)].count + ingressRead[HostOf(e, 1)].count < READ_CREDITS;
end;

function FlushRoom(e: EngineId): boolean;
begin
  if FLUSH_CLASS then
    return ingressFlush[HostOf(e, 0)].count + ingressFlush[HostOf(e, 1)].count < FLUSH_CREDITS;
  end;
  return ReadRoom(e);
end;

function CompletionRoom(e: EngineId): boolean;
begin
  return ingressCompletion[HostOf(e, 0)].count + ingressCompletion[HostOf(e, 1)].count < COMPLETION_CREDITS;
end;

function Room(e: EngineId; t: Tlp): boolean;
begin
  if t.kind = MWR then return PostedRoom(e); end;
  if t.kind = MRD then return ReadRoom(e); end;
  if t.kind = ZRD then return FlushRoom(e); end;
  return CompletionRoom(e);
end;

function EngineCompletionRoom(e: EngineId): boolean;
begin
  return engineCompletion[e].count < ENGINE_COMPLETION_DEPTH;
end;

-- REPLAY LOG

function LogRoom(e: EngineId): boolean;
begin
  return writePointer[e] - retirePointer[e] < logCapacity;
end;

procedure LogWrite(e: EngineId; op: OpId);
begin
  assert writePointer[e] < MAX_SEQUENCE "sequence range";
  log[e][writePointer[e] % LOG_SIZE] := op;
  newest[OpTarget(op)] := writePointer[e] + 1;
  writePointer[e] := writePointer[e] + 1;
  ops[op].logged := true;
end;

procedure Advance(e: EngineId; target: Sequence);
begin
  while retirePointer[e] < target do
    ops[log[e][retirePointer[e] % LOG_SIZE]].retired := true;
    -- The replay still reads retired slots while a failover runs.
    if step[e] = IDLE then
      undefine log[e][retirePointer[e] % LOG_SIZE];
    end;
    retirePointer[e] := retirePointer[e] + 1;
  end;
end;

procedure Retire(e: EngineId);
var target: Sequence;
    d: HostId;
begin
  target := writePointer[e];
  for s: SideId do
    d := HostOf(Other(e), s);
    if newest[d] > covered[d] & covered[d] < target then
      target := covered[d];
    end;
  end;
  Advance(e, target);
end;

procedure FlushDone(e: EngineId; d: HostId; issue: Sequence);
begin
  if PER_DESTINATION_RETIRE then
    if issue > covered[d] then
      covered[d] := issue;
    end;
    Retire(e);
  else
    Advance(e, issue);
  end;
end;

-- FABRIC

procedure Complete(e: EngineId; t: Tlp);
var entry: TagEntry;
    issue: Sequence;
    m: Tlp;
begin
  if t.engineFlush then
    assert !isundefined(flushIssue[t.target]) "engine flush completion with no flush outstanding";
    issue := flushIssue[t.target];
    undefine flushIssue[t.target];
    if t.success then
      FlushDone(e, t.target, issue);
    end;
  else
    entry := hostTag[e][t.tag];
    assert entry.busy "completion for a tag that is not open";
    assert entry.op = t.op "completion matched another read";
    undefine hostTag[e][t.tag];
    hostTag[e][t.tag].busy := false;
    if entry.drop then
      ops[t.op].done := true;
    else
      if t.success & entry.flush then
        FlushDone(e, entry.remote, entry.issue);
      end;
      m := t;
      m.fence := postedSent[t.target];
      if ARRIVAL_STAMPS then
        m.ahead := ingressPosted[t.target].count;
      else
        m.ahead := 0;
      end;
      Push(ingressCompletion[t.target], m);
    end;
  end;
end;

-- The crossbar is a direct link. A TLP sent by one engine is in the other
-- engine's ingress queues in the same step.
procedure Transmit(e: EngineId; t: Tlp);
var m: Tlp;
begin
  if t.kind = CPL then
    Complete(Other(e), t);
  else
    m := t;
    if t.kind = MWR then
      postedSent[t.target] := postedSent[t.target] + 1;
      Push(ingressPosted[t.target], m);
    else
      m.fence := postedSent[t.target];
      if ARRIVAL_STAMPS then
        m.ahead := ingressPosted[t.target].count;
      else
        m.ahead := 0;
      end;
      if t.kind = ZRD & FLUSH_CLASS then
        Push(ingressFlush[t.target], m);
      else
        Push(ingressRead[t.target], m);
      end;
    end;
  end;
end;

-- Completion made by the engine: flush answers, and UR for a side out of
-- service. An engine flush completion names the host that was flushed.
procedure Answer(e: EngineId; t: Tlp; success: boolean);
var m: Tlp;
begin
  m := t;
  m.kind := CPL;
  m.success := success;
  if !t.engineFlush then
    m.target := OpHost(t.op);
  end;
  undefine m.fence;
  undefine m.ahead;
  Push(engineCompletion[e], m);
end;

-- POLICY

function Held(h: HostId): boolean;
begin
  return REPLAY_HOLD & step[EngineOf(h)] != IDLE & h != ActiveHost(EngineOf(h));
end;

function MayIssue(h: HostId): boolean;
var e: EngineId;
begin
  e := EngineOf(h);
  return inService[h] & (!waitsForFailover[h] | step[e] != IDLE | failedOver[e]);
end;

function NewActive(h: HostId): boolean;
var e: EngineId;
begin
  e := EngineOf(h);
  return (step[e] != IDLE & h != ActiveHost(e)) | (failedOver[e] & h = ActiveHost(e));
end;

function FreeTag(e: EngineId): boolean;
begin
  return exists t: HostTag do !hostTag[e][t].busy end;
end;

function EarlierWritesSent(op: OpId): boolean;
var h: HostId;
begin
  h := OpHost(op);
  for i: OpIndex do
    if i < op % MAX_OPS then
      if program[h][i].kind = WRITE & !ops[OpOf(h, i)].sent then
        return false;
      end;
    end;
  end;
  return true;
end;

function Quiescent(): boolean;
begin
  for h: HostId do
    if pc[h] < programLength[h] & inService[h] then
      return false;
    end;
    if egressOrdered[h].count + egressRead[h].count + ingressPosted[h].count
       + ingressRead[h].count + ingressFlush[h].count + ingressCompletion[h].count != 0
       | Busy(openRead[h]) | !isundefined(flushIssue[h]) then
      return false;
    end;
  end;
  for e: EngineId do
    if step[e] != IDLE | retirePointer[e] != writePointer[e] | engineCompletion[e].count != 0 then
      return false;
    end;
    for t: HostTag do
      if hostTag[e][t].busy then
        return false;
      end;
    end;
  end;
  return true;
end;

-- HOSTS

function HostReady(h: HostId): boolean;
begin
  if pc[h] >= programLength[h] | !MayIssue(h) then
    return false;
  end;
  if program[h][pc[h]].kind = WRITE then
    return egressOrdered[h].count < EGRESS_DEPTH;
  end;
  return egressRead[h].count < EGRESS_READ_DEPTH;
end;

ruleset h: HostId do

  rule "host sends"
    HostReady(h)
  ==>
  var t: Tlp;
  begin
    undefine t;
    t.op := OpOf(h, pc[h]);
    t.target := program[h][pc[h]].target;
    t.engineFlush := false;
    t.replay := false;
    if program[h][pc[h]].kind = WRITE then
      t.kind := MWR;
      Push(egressOrdered[h], t);
    else
      if program[h][pc[h]].kind = READ then
        t.kind := MRD;
      else
        t.kind := ZRD;
      end;
      t.ahead := PostedWrites(egressOrdered[h]);
      Push(egressRead[h], t);
    end;
    pc[h] := pc[h] + 1;
  end;

  rule "host completes read"
    Busy(openRead[h]) & inService[h] & egressOrdered[h].count < EGRESS_DEPTH
  ==>
  var t: Tlp;
  begin
    t := openRead[h];
    t.kind := CPL;
    t.success := true;
    if !t.engineFlush then
      t.target := OpHost(t.op);
    end;
    Push(egressOrdered[h], t);
    undefine openRead[h];
  end;

  rule "read open at a host out of service"
    Busy(openRead[h]) & !inService[h] & EngineCompletionRoom(EngineOf(h))
  ==>
  begin
    Answer(EngineOf(h), openRead[h], openRead[h].kind = ZRD & FLUSH_SC_WHEN_DOWN);
    undefine openRead[h];
  end;

end;

-- MERGE

function OrderedReady(h: HostId): boolean;
var e: EngineId;
begin
  e := EngineOf(h);
  if egressOrdered[h].count = 0 | Held(h) then
    return false;
  end;
  if !Room(Other(e), egressOrdered[h].entry[0]) then
    return false;
  end;
  return egressOrdered[h].entry[0].kind != MWR | h != ActiveHost(e) | LogRoom(e);
end;

function ReadReady(h: HostId): boolean;
var e: EngineId;
begin
  e := EngineOf(h);
  if egressRead[h].count = 0 | Held(h) | !FreeTag(e) then
    return false;
  end;
  return egressRead[h].entry[0].ahead = 0 & Room(Other(e), egressRead[h].entry[0]);
end;

ruleset h: HostId do

  rule "send posted or completion"
    OrderedReady(h)
  ==>
  var t: Tlp;
      e: EngineId;
  begin
    e := EngineOf(h);
    t := egressOrdered[h].entry[0];
    Pop(egressOrdered[h]);
    if t.kind = MWR then
      if h = ActiveHost(e) then
        LogWrite(e, t.op);
      end;
      ops[t.op].sent := true;
      ops[t.op].afterReplay := NewActive(h);
      PassPosted(egressRead[h]);
    end;
    Transmit(e, t);
  end;

  rule "send read"
    ReadReady(h)
  ==>
  var t: Tlp;
      e: EngineId;
      tag: HostTag;
  begin
    e := EngineOf(h);
    t := egressRead[h].entry[0];
    assert EarlierWritesSent(t.op) "read passed an older write of its host";
    Pop(egressRead[h]);
    tag := 0;
    while hostTag[e][tag].busy do
      tag := tag + 1;
    end;
    hostTag[e][tag].busy := true;
    hostTag[e][tag].op := t.op;
    hostTag[e][tag].remote := t.target;
    hostTag[e][tag].issue := writePointer[e];
    hostTag[e][tag].flush := h = ActiveHost(e);
    hostTag[e][tag].drop := false;
    t.tag := tag;
    undefine t.ahead;
    ops[t.op].sent := true;
    Transmit(e, t);
  end;

end;

-- The flush interval timer and the quarter-fill round are left free: a flush
-- to an uncovered host can be issued in any state.
ruleset d: HostId do

  rule "engine flush"
    newest[d] > covered[d] & isundefined(flushIssue[d]) & FlushRoom(EngineOf(d))
  ==>
  var t: Tlp;
      e: EngineId;
  begin
    e := Other(EngineOf(d));
    flushIssue[d] := writePointer[e];
    undefine t;
    t.kind := ZRD;
    t.target := d;
    t.engineFlush := true;
    t.replay := false;
    Transmit(e, t);
  end;

end;

ruleset e: EngineId do

  rule "send engine completion"
    engineCompletion[e].count > 0 & CompletionRoom(Other(e))
  ==>
  var t: Tlp;
  begin
    t := engineCompletion[e].entry[0];
    Pop(engineCompletion[e]);
    Transmit(e, t);
  end;

end;

-- INGRESS

function RequestReady(h: HostId; t: Tlp): boolean;
begin
  if t.ahead != 0 then
    return false;
  end;
  if !inService[h] | (t.kind = ZRD & ENGINE_ANSWERS_FLUSH) then
    return EngineCompletionRoom(EngineOf(h));
  end;
  return !Busy(openRead[h]);
end;

procedure TakeRequest(h: HostId; t: Tlp);
var m: Tlp;
begin
  assert postedGone[h] >= t.fence "request passed an older write to its host";
  if !inService[h] then
    Answer(EngineOf(h), t, t.kind = ZRD & FLUSH_SC_WHEN_DOWN);
  elsif t.kind = ZRD & ENGINE_ANSWERS_FLUSH then
    Answer(EngineOf(h), t, true);
  else
    m := t;
    undefine m.fence;
    undefine m.ahead;
    openRead[h] := m;
  end;
end;

ruleset h: HostId do

  rule "posted reaches host"
    ingressPosted[h].count > 0
  ==>
  var t: Tlp;
  begin
    t := ingressPosted[h].entry[0];
    Pop(ingressPosted[h]);
    if !inService[h] then
      ops[t.op].dropped := true;
    elsif t.replay then
      ops[t.op].replayLanded := true;
    else
      assert !ops[t.op].landed "write landed twice";
      ops[t.op].landed := true;
      if ops[t.op].afterReplay then
        assert forall r: OpId do
          (ops[r].replayed & OpTarget(r) = h) -> ops[r].replayLanded
        end "write of the new active host passed a replayed write";
      end;
    end;
    postedGone[h] := postedGone[h] + 1;
    PassPosted(ingressRead[h]);
    PassPosted(ingressFlush[h]);
    PassPosted(ingressCompletion[h]);
  end;

  rule "read reaches host"
    ingressRead[h].count > 0 & RequestReady(h, ingressRead[h].entry[0])
  ==>
  var t: Tlp;
  begin
    t := ingressRead[h].entry[0];
    Pop(ingressRead[h]);
    TakeRequest(h, t);
  end;

  rule "flush read answered"
    ingressFlush[h].count > 0 & RequestReady(h, ingressFlush[h].entry[0])
  ==>
  var t: Tlp;
  begin
    t := ingressFlush[h].entry[0];
    Pop(ingressFlush[h]);
    TakeRequest(h, t);
  end;

  rule "completion reaches host"
    ingressCompletion[h].count > 0 & ingressCompletion[h].entry[0].ahead = 0
  ==>
  var t: Tlp;
  begin
    t := ingressCompletion[h].entry[0];
    Pop(ingressCompletion[h]);
    if inService[h] then
      assert postedGone[h] >= t.fence "completion passed an older write to its host";
      assert !ops[t.op].done "second completion for one read";
    end;
    ops[t.op].done := true;
  end;

end;

-- FAILOVER

-- Only engine 0 fails over, from its active host to the standby.
rule "failover"
  failoverEnabled & !failedOver[0] & step[0] = IDLE & inService[HostOf(0, 1 - active[0])]
==>
begin
  inService[ActiveHost(0)] := false;
  step[0] := DRAIN;
end;

rule "capture"
  step[0] = DRAIN & egressOrdered[ActiveHost(0)].count = 0 & egressRead[ActiveHost(0)].count = 0
==>
begin
  for t: HostTag do
    if hostTag[0][t].busy then
      if OpHost(hostTag[0][t].op) = ActiveHost(0) then
        if CAPTURE_KEEPS_TAGS then
          hostTag[0][t].drop := true;
        else
          undefine hostTag[0][t];
          hostTag[0][t].busy := false;
        end;
      end;
    end;
  end;
  step[0] := REPLAY;
  replayPointer[0] := retirePointer[0];
end;

rule "replay"
  step[0] = REPLAY & replayPointer[0] < writePointer[0] & PostedRoom(1)
==>
var t: Tlp;
begin
  undefine t;
  t.kind := MWR;
  t.op := log[0][replayPointer[0] % LOG_SIZE];
  t.target := OpTarget(t.op);
  t.engineFlush := false;
  t.replay := true;
  ops[t.op].replayed := true;
  replayPointer[0] := replayPointer[0] + 1;
  Transmit(0, t);
end;

rule "resume"
  step[0] = REPLAY & replayPointer[0] = writePointer[0]
==>
begin
  assert forall op: OpId do
    (ops[op].logged & OpHost(op) = ActiveHost(0)) -> (ops[op].retired | ops[op].replayed)
  end "write neither retired nor replayed";
  active[0] := 1 - active[0];
  retirePointer[0] := writePointer[0];
  for s: SideId do
    newest[HostOf(1, s)] := 0;
    covered[HostOf(1, s)] := writePointer[0];
  end;
  undefine log[0];
  undefine replayPointer[0];
  step[0] := IDLE;
  failedOver[0] := true;
end;

rule "at rest"
  Quiescent()
==>
begin
end;

-- SCENARIOS

procedure Initialize();
var empty: Queue;
begin
  undefine empty;
  empty.count := 0;
  undefine program;
  undefine log;
  undefine hostTag;
  undefine replayPointer;
  undefine flushIssue;
  undefine openRead;
  failoverEnabled := false;
  logCapacity := LOG_SIZE;
  for e: EngineId do
    active[e] := 0;
    step[e] := IDLE;
    failedOver[e] := false;
    writePointer[e] := 0;
    retirePointer[e] := 0;
    engineCompletion[e] := empty;
    for t: HostTag do
      hostTag[e][t].busy := false;
    end;
  end;
  for h: HostId do
    programLength[h] := 0;
    waitsForFailover[h] := false;
    pc[h] := 0;
    inService[h] := true;
    newest[h] := 0;
    covered[h] := 0;
    egressOrdered[h] := empty;
    egressRead[h] := empty;
    ingressPosted[h] := empty;
    ingressRead[h] := empty;
    ingressFlush[h] := empty;
    ingressCompletion[h] := empty;
    postedSent[h] := 0;
    postedGone[h] := 0;
  end;
  for op: OpId do
    ops[op].sent := false;
    ops[op].logged := false;
    ops[op].retired := false;
    ops[op].landed := false;
    ops[op].dropped := false;
    ops[op].replayed := false;
    ops[op].replayLanded := false;
    ops[op].afterReplay := false;
    ops[op].done := false;
  end;
end;

procedure Give(h: HostId; k: OpKind; target: HostId);
begin
  program[h][programLength[h]].kind := k;
  program[h][programLength[h]].target := target;
  programLength[h] := programLength[h] + 1;
end;

-- Hosts 0 and 1 are A and B of engine 0, hosts 2 and 3 are A and B of engine 1.
ruleset sc: Scenario do
  startstate "scenario"
  begin
    Initialize();
    scenario := sc;

    -- Crossed writers, reads ahead of their writes
    if sc = 0 then
      logCapacity := 1;
      for e: EngineId do
        Give(HostOf(e, 0), READ, HostOf(Other(e), 0));
        Give(HostOf(e, 0), READ, HostOf(Other(e), 0));
        Give(HostOf(e, 0), WRITE, HostOf(Other(e), 0));
        Give(HostOf(e, 0), WRITE, HostOf(Other(e), 0));
      end;
    end;

    -- Two destinations, then failover of engine 0
    if sc = 1 then
      failoverEnabled := true;
      Give(0, WRITE, 2);
      Give(0, ZERO_READ, 3);
      Give(0, WRITE, 3);
      Give(1, WRITE, 2);
      waitsForFailover[1] := true;
      Give(2, WRITE, 0);
    end;

    -- Reads outnumbering tags across a failover
    if sc = 2 then
      failoverEnabled := true;
      Give(0, READ, 2);
      Give(0, READ, 3);
      Give(0, WRITE, 2);
      Give(0, READ, 2);
      Give(1, READ, 2);
      Give(1, WRITE, 2);
      waitsForFailover[1] := true;
    end;

    -- Writes and a read to a host that fails
    if sc = 3 then
      failoverEnabled := true;
      logCapacity := 1;
      Give(2, WRITE, 0);
      Give(2, WRITE, 0);
      Give(3, READ, 0);
    end;
  end;
end;

-- PROPERTIES

invariant "retired write has landed"
  forall op: OpId do
    ops[op].retired -> (ops[op].landed | ops[op].dropped)
  end;

invariant "nothing lost at rest"
  Quiescent() ->
  forall h: HostId do
    forall i: OpIndex do
      i < pc[h] ->
        (program[h][i].kind = WRITE
           -> (ops[OpOf(h, i)].landed | ops[OpOf(h, i)].dropped)
              & (ops[OpOf(h, i)].replayed -> (ops[OpOf(h, i)].replayLanded | ops[OpOf(h, i)].dropped)))
        & (program[h][i].kind != WRITE -> ops[OpOf(h, i)].done)
    end
  end;

liveness "work completes"
  Quiescent();

-- REACHED SITUATIONS

cover "both logs full, a read held at each host"
  !LogRoom(0) & !LogRoom(1) & Busy(openRead[0]) & Busy(openRead[2]);

cover "completion waits behind a write to its host"
  exists h: HostId do
    ingressCompletion[h].count > 0 & ingressCompletion[h].entry[0].ahead > 0
  end;

cover "captured read still outstanding"
  exists t: HostTag do hostTag[0][t].busy & hostTag[0][t].drop end;

cover "flush answered for a host out of service"
  exists e: EngineId do
    engineCompletion[e].count > 0 & engineCompletion[e].entry[0].engineFlush
    & !inService[engineCompletion[e].entry[0].target]
  end;

cover "write landed and replayed"
  exists op: OpId do ops[op].landed & ops[op].replayLanded end;

cover "write of the new active host landed"
  exists op: OpId do ops[op].afterReplay & ops[op].landed end;
