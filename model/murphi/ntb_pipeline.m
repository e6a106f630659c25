-- SIZES

const
  LOG_SIZE: 2;
  POINTERS: 4;                  -- log index plus one wrap bit, as in LOG_STATUS
  TAGS: 3;                      -- 0 and 1 host reads, 2 the engine flush
  FLUSH_TAG: 2;
  DESTINATIONS: 2;
  ACTIVE: 0;                    -- sides are renumbered at resume, see Renumber
  STANDBY: 1;

-- DESIGN RULES

-- Every switch is true in the checked pipeline. run.sh sets one false at a
-- time and expects the verifier to fail.
  LOG_ON_LAST_BEAT: true;       -- a write takes its sequence number on its last beat
  FLUSH_REGISTERS: true;        -- flush issue values held per destination, dropped once retired past
  COVER_ON_WRITE: true;         -- a write to a covered destination restarts its covered value
  GATE_AFTER_DRAIN: true;       -- the sequence gate is loaded at capture, not at freeze
  FREE_ON_FINAL: true;          -- a tag is freed by its final completion only

type
  Pointer: 0..POINTERS - 1;
  Slot: 0..LOG_SIZE - 1;
  Tag: 0..TAGS - 1;
  Dest: 0..DESTINATIONS - 1;
  SideId: 0..1;
  Count: 0..LOG_SIZE;

  Phase: enum { HOST_PHASE, FABRIC_PHASE };
  Step: enum { IDLE, DRAIN, REPLAY };
  HostAction: enum { WRITE_0, WRITE_1, READ, TAIL, TAIL_NULLIFIED };
  Arrival: enum { NO_COMPLETION, FINAL, PARTIAL, UNSUPPORTED };
  Grant: enum { NO_GRANT, POST_A, POST_B, READ_A, READ_B, REPLAY_WRITE, FLUSH_0, FLUSH_1 };
  Owner: enum { FREE, OWNER_A, OWNER_B, REPLAYER };

  PostHead: record
    dest: Dest;
    tailIn: boolean;
    nullify: boolean;
    granted: boolean;
    newActive: boolean;
  end;

  ReadHead: record
    dest: Dest;
    behind: boolean;            -- an older posted TLP of the host is still ahead
  end;

  TrackerEntry: record
    valid: boolean;
    side: SideId;
    dest: Dest;
    drop: boolean;
    flush: boolean;
    issue: Pointer;
    proves: array[Slot] of boolean;
  end;

  FlushRegister: record
    armed: boolean;
    tag: Tag;
    dest: Dest;
    issue: Pointer;
  end;

var
  phase: Phase;

  -- failover sequencer
  step: Step;
  inService: array[SideId] of boolean;
  gate: Pointer;

  -- replay log
  writePointer: Pointer;
  retirePointer: Pointer;
  replayPointer: Pointer;
  log: array[Slot] of Dest;
  newest: array[Dest] of Pointer;
  covered: array[Dest] of Pointer;
  uncovered: array[Dest] of boolean;
  hostFlush: array[Dest] of FlushRegister;
  engineFlush: FlushRegister;

  tracker: array[Tag] of TrackerEntry;

  -- host stream heads and merge
  postHead: array[SideId] of PostHead;
  readHead: array[SideId] of ReadHead;
  owner: Owner;

  -- ghosts: fabric side and per log slot
  fabricOpen: array[Tag] of boolean;
  complete: array[Slot] of boolean;
  proven: array[Slot] of boolean;
  replayed: array[Slot] of boolean;
  replayLeft: Count;

-- POINTERS

function Next(p: Pointer): Pointer; begin return (p + 1) % POINTERS; end;
function SlotOf(p: Pointer): Slot; begin return p % LOG_SIZE; end;
function Distance(p: Pointer): Pointer; begin return (p + POINTERS - retirePointer) % POINTERS; end;
function Used(): Count; begin return Distance(writePointer); end;
function Live(p: Pointer): boolean; begin return Distance(p) < Used(); end;
function InWindow(p: Pointer): boolean; begin return Distance(p) <= Used(); end;
function Ahead(i: Slot): Pointer; begin return (retirePointer + i) % POINTERS; end;
function BankOf(t: Tag): 0..1; begin return t % 2; end;
function OwnerOf(s: SideId): Owner; begin if s = 0 then return OWNER_A; end; return OWNER_B; end;

-- MERGE CONDITIONS

-- The sequence gate opens in the cycle after the last replayed write has
-- left, which is also the cycle in which the sequencer resumes.
function ReplayFinished(): boolean;
begin
  return step = REPLAY & replayPointer = gate & owner != REPLAYER;
end;

function Held(s: SideId): boolean;
begin
  return step != IDLE & s != ACTIVE & !ReplayFinished();
end;

function LogRoom(): boolean;
begin
  return Used() < LOG_SIZE;
end;

function ReadingBank(c: Arrival; t: Tag): 0..2;
begin
  if c = NO_COMPLETION then
    return 2;
  end;
  return BankOf(t);
end;

function FreeHostTag(c: Arrival; t: Tag): 0..TAGS;
begin
  for candidate: Tag do
    if candidate < 2 & !tracker[candidate].valid & BankOf(candidate) != ReadingBank(c, t) then
      return candidate;
    end;
  end;
  return TAGS;
end;

function Drained(): boolean;
begin
  return isundefined(postHead[ACTIVE].dest) & isundefined(readHead[ACTIVE].dest)
         & owner != OwnerOf(ACTIVE);
end;

function GrantAllowed(g: Grant; c: Arrival; t: Tag): boolean;
var s: SideId;
    d: Dest;
begin
  if owner != FREE then
    return g = NO_GRANT;
  end;
  switch g
  case NO_GRANT:
    return true;
  case POST_A, POST_B:
    if g = POST_A then s := 0; else s := 1; end;
    if isundefined(postHead[s].dest) | Held(s) then
      return false;
    end;
    return s != ACTIVE | LogRoom();
  case READ_A, READ_B:
    if g = READ_A then s := 0; else s := 1; end;
    if isundefined(readHead[s].dest) | Held(s) then
      return false;
    end;
    return !readHead[s].behind & FreeHostTag(c, t) < TAGS;
  case REPLAY_WRITE:
    return step = REPLAY & replayPointer != gate;
  case FLUSH_0, FLUSH_1:
    if g = FLUSH_0 then d := 0; else d := 1; end;
    return uncovered[d] & !tracker[FLUSH_TAG].valid & BankOf(FLUSH_TAG) != ReadingBank(c, t);
  end;
end;

function ArrivalAllowed(c: Arrival; t: Tag): boolean;
begin
  if c = NO_COMPLETION then
    return t = 0;
  end;
  if !fabricOpen[t] then
    return false;
  end;
  return c != PARTIAL | t < 2;
end;

-- RETIRE

procedure MarkCovered(d: Dest; issue: Pointer);
begin
  if (COVER_ON_WRITE & !uncovered[d]) | !InWindow(issue) then
    return;
  end;
  if !InWindow(covered[d]) | Distance(issue) > Distance(covered[d]) then
    covered[d] := issue;
  end;
  if Distance(newest[d]) <= Distance(covered[d]) then
    uncovered[d] := false;
    if COVER_ON_WRITE then
      undefine newest[d];
      undefine covered[d];
    end;
  end;
end;

procedure Retire();
var target: Pointer;
    old: Pointer;
begin
  target := writePointer;
  for d: Dest do
    if uncovered[d] then
      if !InWindow(covered[d]) then
        target := retirePointer;
      elsif Distance(covered[d]) < Distance(target) then
        target := covered[d];
      end;
    end;
  end;

  -- Drop flush issue values that the retire pointer passes, so that a late
  -- completion can never alias a later write pointer value.
  if FLUSH_REGISTERS then
    for d: Dest do
      if hostFlush[d].armed & Distance(hostFlush[d].issue) < Distance(target) then
        hostFlush[d].armed := false;
        undefine hostFlush[d].tag;
        undefine hostFlush[d].issue;
      end;
    end;
    if engineFlush.armed & Distance(engineFlush.issue) < Distance(target) then
      undefine engineFlush;
      engineFlush.armed := false;
    end;
  end;

  while retirePointer != target do
    old := retirePointer;
    assert proven[SlotOf(old)] "retire pointer passed an unflushed write";
    proven[SlotOf(old)] := false;
    for t: Tag do
      if tracker[t].valid then
        tracker[t].proves[SlotOf(old)] := false;
      end;
    end;
    -- The replay still reads retired slots while a failover runs.
    if step = IDLE then
      undefine log[SlotOf(old)];
      complete[SlotOf(old)] := false;
    end;
    retirePointer := Next(old);
  end;
end;

procedure LogWrite(d: Dest);
begin
  assert LogRoom() "log overflow";
  log[SlotOf(writePointer)] := d;
  complete[SlotOf(writePointer)] := LOG_ON_LAST_BEAT;
  proven[SlotOf(writePointer)] := false;
  if COVER_ON_WRITE & !uncovered[d] then
    covered[d] := writePointer;
  end;
  writePointer := Next(writePointer);
  newest[d] := writePointer;
  uncovered[d] := true;
end;

-- TRACKER

procedure Allocate(t: Tag; s: SideId; d: Dest; flush: boolean);
begin
  assert !tracker[t].valid "tag handed out twice";
  assert !fabricOpen[t] "tag handed out while a completion for it can still arrive";
  tracker[t].valid := true;
  tracker[t].side := s;
  tracker[t].dest := d;
  tracker[t].drop := false;
  if !FLUSH_REGISTERS then
    tracker[t].flush := flush;
    tracker[t].issue := writePointer;
  end;
  for i: Slot do
    tracker[t].proves[SlotOf(Ahead(i))] := Live(Ahead(i)) & log[SlotOf(Ahead(i))] = d & complete[SlotOf(Ahead(i))];
  end;
  fabricOpen[t] := true;
end;

procedure Free(t: Tag);
begin
  undefine tracker[t];
  tracker[t].valid := false;
end;

-- The completion router reads the tracker bank of the tag in the cycle the
-- completion arrives, and the tag is free from the next cycle.
procedure Route(c: Arrival; t: Tag);
var d: Dest;
    success: boolean;
    final: boolean;
begin
  assert tracker[t].valid "completion for a tag that is not open";
  d := tracker[t].dest;
  success := c != UNSUPPORTED;
  final := c != PARTIAL;
  if final then
    fabricOpen[t] := false;
  end;
  if !final & FREE_ON_FINAL then
    return;
  end;

  if success then
    for i: Slot do
      if tracker[t].proves[i] then
        proven[i] := true;
      end;
    end;
  end;

  if FLUSH_REGISTERS then
    if t < 2 then
      if hostFlush[d].armed & hostFlush[d].tag = t then
        if success & !tracker[t].drop then
          MarkCovered(d, hostFlush[d].issue);
        end;
        hostFlush[d].armed := false;
        undefine hostFlush[d].tag;
        undefine hostFlush[d].issue;
      end;
    elsif engineFlush.armed then
      if success then
        MarkCovered(d, engineFlush.issue);
      end;
      undefine engineFlush;
      engineFlush.armed := false;
    end;
  elsif tracker[t].flush & success & !tracker[t].drop then
    MarkCovered(d, tracker[t].issue);
  end;

  Free(t);
end;

-- MERGE

procedure SendTail(s: SideId);
begin
  if LOG_ON_LAST_BEAT & !postHead[s].nullify & s = ACTIVE then
    LogWrite(postHead[s].dest);
  end;
  if postHead[s].newActive & !postHead[s].nullify then
    assert s = ACTIVE "write of the new active host not logged";
  end;
  if !LOG_ON_LAST_BEAT & !postHead[s].nullify & s = ACTIVE then
    complete[SlotOf((writePointer + POINTERS - 1) % POINTERS)] := true;
  end;
  undefine postHead[s];
  if !isundefined(readHead[s].dest) then
    readHead[s].behind := false;
  end;
  owner := FREE;
end;

procedure Merge(g: Grant; c: Arrival; t: Tag);
var s: SideId;
    d: Dest;
    tag: Tag;
    i: Slot;
begin
  -- a write already on the fabric
  if owner = OWNER_A | owner = OWNER_B then
    if owner = OWNER_A then s := 0; else s := 1; end;
    if !inService[s] & !postHead[s].tailIn then
      postHead[s].nullify := true;
      SendTail(s);
    elsif postHead[s].tailIn then
      SendTail(s);
    end;
    return;
  end;

  if owner = REPLAYER then
    i := SlotOf(replayPointer);
    assert complete[i] "replayed a write that never completed on the fabric";
    assert !replayed[i] "write replayed twice";
    assert replayLeft > 0 "replayed more writes than were pending";
    replayed[i] := true;
    replayLeft := replayLeft - 1;
    replayPointer := Next(replayPointer);
    owner := FREE;
    return;
  end;

  switch g
  case NO_GRANT:

  case POST_A, POST_B:
    if g = POST_A then s := 0; else s := 1; end;
    postHead[s].newActive := step != IDLE & s != ACTIVE;
    if postHead[s].newActive then
      assert replayLeft = 0 "write of the new active host granted before the last replayed write";
    end;
    if !LOG_ON_LAST_BEAT & s = ACTIVE then
      LogWrite(postHead[s].dest);
    end;
    postHead[s].granted := true;
    owner := OwnerOf(s);

  case READ_A, READ_B:
    if g = READ_A then s := 0; else s := 1; end;
    if step != IDLE & s != ACTIVE then
      assert replayLeft = 0 "read of the new active host granted before the last replayed write";
    end;
    d := readHead[s].dest;
    tag := FreeHostTag(c, t);
    if FLUSH_REGISTERS then
      Allocate(tag, s, d, false);
      if s = ACTIVE & !hostFlush[d].armed then
        hostFlush[d].armed := true;
        hostFlush[d].tag := tag;
        hostFlush[d].issue := writePointer;
      end;
    else
      Allocate(tag, s, d, s = ACTIVE);
    end;
    undefine readHead[s];

  case REPLAY_WRITE:
    owner := REPLAYER;

  case FLUSH_0, FLUSH_1:
    if g = FLUSH_0 then d := 0; else d := 1; end;
    Allocate(FLUSH_TAG, ACTIVE, d, true);
    if FLUSH_REGISTERS then
      engineFlush.armed := true;
      engineFlush.dest := d;
      engineFlush.issue := writePointer;
    end;
  end;
end;

-- FAILOVER

procedure Capture();
begin
  for t: Tag do
    if t < 2 & tracker[t].valid then
      if tracker[t].side = ACTIVE then
        tracker[t].drop := true;
      end;
    end;
  end;
  if GATE_AFTER_DRAIN then
    gate := writePointer;
  end;
  replayPointer := retirePointer;
  replayLeft := Used();
  step := REPLAY;
end;

-- The two sides are interchangeable, so the new active host takes side 0 at
-- resume and the failed host side 1. This halves the states.
procedure Renumber();
var head: PostHead;
    read: ReadHead;
    service: boolean;
begin
  head := postHead[0];
  postHead[0] := postHead[1];
  postHead[1] := head;
  read := readHead[0];
  readHead[0] := readHead[1];
  readHead[1] := read;
  service := inService[0];
  inService[0] := inService[1];
  inService[1] := service;
  for t: Tag do
    if tracker[t].valid then
      tracker[t].side := 1 - tracker[t].side;
    end;
  end;
  if owner = OWNER_A then
    owner := OWNER_B;
  elsif owner = OWNER_B then
    owner := OWNER_A;
  end;
end;

procedure Resume();
begin
  assert replayLeft = 0 "failover resumed with writes not replayed";
  Renumber();
  retirePointer := writePointer;
  undefine log;
  undefine replayPointer;
  undefine gate;
  for d: Dest do
    uncovered[d] := false;
    if FLUSH_REGISTERS then
      undefine hostFlush[d];
      hostFlush[d].armed := false;
    end;
    if COVER_ON_WRITE then
      undefine newest[d];
      undefine covered[d];
    end;
  end;
  if FLUSH_REGISTERS then
    undefine engineFlush;
    engineFlush.armed := false;
  end;
  for i: Slot do
    complete[i] := false;
    proven[i] := false;
    replayed[i] := false;
  end;
  for t: Tag do
    if tracker[t].valid then
      for i: Slot do
        tracker[t].proves[i] := false;
      end;
    end;
  end;
  step := IDLE;
end;

-- HOST PHASE

-- The standby sends only writes, and only while a failover runs, so that its
-- traffic is the traffic held by the failover. Host reads go to destination 0
-- only, to keep the run within five minutes.
function ActionAllowed(s: SideId; a: HostAction): boolean;
begin
  if !inService[s] then
    return false;
  end;
  if s != ACTIVE & (step = IDLE | a = READ) then
    return false;
  end;
  switch a
  case WRITE_0, WRITE_1:
    return isundefined(postHead[s].dest);
  case READ:
    return isundefined(readHead[s].dest);
  case TAIL, TAIL_NULLIFIED:
    return !isundefined(postHead[s].dest) & !postHead[s].tailIn;
  end;
end;

ruleset s: SideId; a: HostAction do
  rule "host beat"
    phase = HOST_PHASE & ActionAllowed(s, a)
  ==>
  begin
    switch a
    case WRITE_0, WRITE_1:
      if a = WRITE_0 then postHead[s].dest := 0; else postHead[s].dest := 1; end;
      postHead[s].tailIn := false;
      postHead[s].granted := false;
      postHead[s].newActive := false;
    case READ:
      readHead[s].dest := 0;
      readHead[s].behind := !isundefined(postHead[s].dest);
    case TAIL, TAIL_NULLIFIED:
      postHead[s].tailIn := true;
      postHead[s].nullify := a = TAIL_NULLIFIED;
    end;
    phase := FABRIC_PHASE;
  end;
end;

rule "host idle"
  phase = HOST_PHASE
==>
begin
  phase := FABRIC_PHASE;
end;

-- Freeze: the failed host stops, and a write that it has not finished
-- handing to the engine is discarded unless its header already left.
rule "failover request"
  phase = HOST_PHASE & step = IDLE & inService[STANDBY]
==>
begin
  inService[ACTIVE] := false;
  if !isundefined(postHead[ACTIVE].dest) then
    if !postHead[ACTIVE].tailIn & !postHead[ACTIVE].granted then
      undefine postHead[ACTIVE];
      if !isundefined(readHead[ACTIVE].dest) then
        readHead[ACTIVE].behind := false;
      end;
    end;
  end;
  if !GATE_AFTER_DRAIN then
    gate := writePointer;
  end;
  step := DRAIN;
  phase := FABRIC_PHASE;
end;

rule "restore"
  phase = HOST_PHASE & step = IDLE & !inService[STANDBY]
==>
begin
  inService[STANDBY] := true;
  phase := FABRIC_PHASE;
end;

-- FABRIC PHASE, ONE CORE CYCLE

ruleset c: Arrival; t: Tag; g: Grant do
  rule "cycle"
    phase = FABRIC_PHASE & ArrivalAllowed(c, t) & GrantAllowed(g, c, t)
  ==>
  var capture: boolean;
      resume: boolean;
  begin
    capture := step = DRAIN & Drained();
    resume := ReplayFinished();

    Merge(g, c, t);

    if c != NO_COMPLETION then
      Route(c, t);
    end;

    Retire();

    if capture then
      Capture();
    end;
    if resume then
      Resume();
    end;

    phase := HOST_PHASE;
  end;
end;

startstate
begin
  phase := HOST_PHASE;
  step := IDLE;
  inService[0] := true;
  inService[1] := true;
  undefine gate;
  writePointer := 0;
  retirePointer := 0;
  undefine replayPointer;
  undefine log;
  for d: Dest do
    uncovered[d] := false;
    newest[d] := 0;
    covered[d] := 0;
    undefine hostFlush[d];
    hostFlush[d].armed := false;
  end;
  undefine engineFlush;
  engineFlush.armed := false;
  if COVER_ON_WRITE then
    undefine newest;
    undefine covered;
  end;
  for t: Tag do
    undefine tracker[t];
    tracker[t].valid := false;
    fabricOpen[t] := false;
  end;
  undefine postHead;
  undefine readHead;
  owner := FREE;
  for i: Slot do
    complete[i] := false;
    proven[i] := false;
    replayed[i] := false;
  end;
  replayLeft := 0;
end;

-- PROPERTIES

invariant "log pointers in range"
  Used() <= LOG_SIZE;

-- REACHED SITUATIONS

cover "write pointer wrapped"
  writePointer < retirePointer;

cover "two writes to replay"
  step = REPLAY & replayLeft = 2;

cover "held write granted"
  exists s: SideId do
    !isundefined(postHead[s].dest) & postHead[s].newActive
  end;

cover "write on the fabric when its host froze"
  owner = OWNER_A & !inService[ACTIVE] & !postHead[ACTIVE].tailIn;

cover "captured read outstanding"
  exists t: Tag do tracker[t].valid & tracker[t].drop end;

cover "every tag open"
  forall t: Tag do tracker[t].valid end;
