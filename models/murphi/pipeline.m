-- Ballet-CSA request pipeline

const
  ENTRIES: 2;
  REQUESTERS: 2;
  LINES: 2;
  REQ_CREDITS: 2;
  RETRY_DEPTH: 2;
  PCRD_DEPTH: 4;
  MAX_RETRIED: 2;
  OTHER_DEPTH: 1;
  RPL_REQ_CREDITS: 1;

  -- Cycles from the drain edge to the partition seeing spn_dn_drn
  NTF_DELAY: 2;

  CREDIT_BOUND: 4;
  GRANT_BOUND: 6;

  -- Rules found missing by the model, each cleared in turn to show the fault
  RESERVE_RETRY_RECORDS: true;
  HOLD_TAGGED_ENTRIES: true;

type
  EntryId: 0..ENTRIES-1;
  RequesterId: 0..REQUESTERS-1;
  LineId: 0..LINES-1;
  Gen: 0..1;
  Age: 0..15;
  Action: enum { Idle, NewRequest, Resend };

  EntryState: enum { Free, Reserved, Open, Queued, Drained };

  TableEntry: record
    state: EntryState;
    gen: Gen;
    line: LineId;
    requester: RequesterId;
    tagValid: boolean;
    tagEntry: EntryId;
    tagGen: Gen;
    tagDone: boolean;
    grantSent: boolean;
    age: Age;
  end;

  DrainView: record
    pending: boolean;
    gen: Gen;
  end;

  OrderQueue: record
    count: 0..ENTRIES;
    slot: array [0..ENTRIES-1] of EntryId;
  end;

  Requester: record
    retried: 0..MAX_RETRIED;
    retryAcks: 0..MAX_RETRIED;
    grants: 0..MAX_RETRIED;
  end;

var
  phase: 0..3;
  table: array [EntryId] of TableEntry;
  drain: array [EntryId] of DrainView;
  older: array [EntryId] of array [EntryId] of boolean;
  queue: array [RequesterId] of OrderQueue;
  retryCount: 0..RETRY_DEPTH;
  retryStore: array [0..RETRY_DEPTH-1] of RequesterId;
  pcrdCount: 0..PCRD_DEPTH;
  pcrdQueue: array [0..PCRD_DEPTH-1] of RequesterId;
  requester: array [RequesterId] of Requester;
  reqCredits: 0..REQ_CREDITS;
  owedCount: 0..REQ_CREDITS;
  owed: array [0..REQ_CREDITS-1] of Age;
  otherWaiting: 0..OTHER_DEPTH;
  otherStreak: 0..3;
  rplCredits: 0..RPL_REQ_CREDITS;


-- Table queries

function Allocated(e: EntryId): boolean;
begin
  return table[e].state = Open | table[e].state = Queued | table[e].state = Drained;
end;

function Waiting(e: EntryId): boolean;
begin
  return table[e].state = Open | table[e].state = Queued;
end;

-- An entry whose next generation is still named by a live tag must not be
-- allocated, because the drain arbiter would take the new request for the
-- old one.
function Blocked(e: EntryId): boolean;
begin
  if !HOLD_TAGGED_ENTRIES then
    return false;
  end;
  return exists f: EntryId do
    Waiting(f) & table[f].tagValid & table[f].tagEntry = e & table[f].tagGen != table[e].gen
  end;
end;

function TagClear(f: EntryId): boolean;
var t: EntryId;
begin
  if !table[f].tagValid then
    return true;
  end;
  t := table[f].tagEntry;
  return !drain[t].pending | drain[t].gen != table[f].tagGen;
end;

function HeadEligible(r: RequesterId): boolean;
begin
  return queue[r].count > 0 & TagClear(queue[r].slot[0]);
end;


-- Table updates

procedure Allocate(e: EntryId; r: RequesterId; line: LineId);
var found: boolean;
var youngest: EntryId;
begin
  found := false;
  for f: EntryId do
    if f != e & Allocated(f) & table[f].line = line then
      if !found | older[youngest][f] then
        youngest := f;
        found := true;
      end;
    end;
  end;

  table[e].state := Open;
  table[e].gen := 1 - table[e].gen;
  table[e].line := line;
  table[e].requester := r;
  undefine table[e].grantSent;
  undefine table[e].age;
  table[e].tagValid := found;
  if found then
    table[e].tagEntry := youngest;
    table[e].tagGen := table[youngest].gen;
    table[e].tagDone := table[youngest].state = Drained;
  else
    undefine table[e].tagEntry;
    undefine table[e].tagGen;
    undefine table[e].tagDone;
  end;

  for f: EntryId do
    older[f][e] := f != e & Allocated(f);
    older[e][f] := false;
  end;
end;

procedure Release(e: EntryId);
begin
  table[e].state := Free;
  undefine table[e].line;
  undefine table[e].requester;
  undefine table[e].tagValid;
  undefine table[e].tagEntry;
  undefine table[e].tagGen;
  undefine table[e].tagDone;
  undefine table[e].grantSent;
  undefine table[e].age;
  for f: EntryId do
    older[f][e] := false;
    older[e][f] := false;
  end;
end;

procedure Reserve(e: EntryId);
begin
  table[e].state := Reserved;
  table[e].requester := pcrdQueue[0];
  table[e].grantSent := false;
  table[e].age := NTF_DELAY;
  for i := 0 to PCRD_DEPTH - 1 do
    if i + 1 < pcrdCount then
      pcrdQueue[i] := pcrdQueue[i + 1];
    else
      undefine pcrdQueue[i];
    end;
  end;
  pcrdCount := pcrdCount - 1;
end;


-- One core_clk cycle

procedure SendResponse();
var grant: boolean;
var pick: EntryId;
var sent: boolean;
var other: boolean;
begin
  grant := false;
  for e: EntryId do
    if table[e].state = Reserved then
      if !table[e].grantSent then
        if !grant | table[e].age > table[pick].age then
          pick := e;
          grant := true;
        end;
      end;
    end;
  end;

  sent := true;
  other := false;
  if otherWaiting > 0 & otherStreak = 3 then
    other := true;
  elsif grant then
    assert table[pick].age <= GRANT_BOUND "PCrdGrant later than 6 cycles after the drain";
    table[pick].grantSent := true;
    undefine table[pick].age;
    requester[table[pick].requester].grants := requester[table[pick].requester].grants + 1;
  elsif retryCount > 0 then
    requester[retryStore[0]].retryAcks := requester[retryStore[0]].retryAcks + 1;
    for i := 0 to RETRY_DEPTH - 1 do
      if i + 1 < retryCount then
        retryStore[i] := retryStore[i + 1];
      else
        undefine retryStore[i];
      end;
    end;
    retryCount := retryCount - 1;
  elsif otherWaiting > 0 then
    other := true;
  else
    sent := false;
  end;

  if other then
    otherWaiting := otherWaiting - 1;
    otherStreak := 0;
  elsif sent & otherWaiting > 0 then
    otherStreak := otherStreak + 1;
  end;
end;

-- Each returned credit must leave room in the RetryAck store for every REQ
-- flit that the fabric can then send.
procedure ReturnCredit();
begin
  if owedCount > 0 then
    if !RESERVE_RETRY_RECORDS | retryCount + reqCredits + 1 <= RETRY_DEPTH then
      for i := 0 to REQ_CREDITS - 1 do
        if i + 1 < owedCount then
          owed[i] := owed[i + 1];
        else
          undefine owed[i];
        end;
      end;
      owedCount := owedCount - 1;
      reqCredits := reqCredits + 1;
    end;
  end;
end;

procedure DrainHeader(pick: RequesterId);
var r: RequesterId;
var e: EntryId;
begin
  if HeadEligible(pick) then
    r := pick;
  else
    r := 1 - pick;
  end;
  e := queue[r].slot[0];

  -- Check order against every older request still waiting
  for f: EntryId do
    if f != e & Waiting(f) & older[f][e] then
      assert table[f].line != table[e].line "same-line order broken on the replay link";
      assert table[f].requester != table[e].requester "same-ID order broken on the replay link";
    end;
  end;

  for f: EntryId do
    if Waiting(f) & table[f].tagValid then
      if table[f].tagEntry = e & table[f].tagGen = table[e].gen then
        table[f].tagDone := true;
      end;
    end;
  end;

  for i := 0 to ENTRIES - 1 do
    if i + 1 < queue[r].count then
      queue[r].slot[i] := queue[r].slot[i + 1];
    else
      undefine queue[r].slot[i];
    end;
  end;
  queue[r].count := queue[r].count - 1;

  drain[e].pending := false;
  table[e].state := Drained;
  table[e].age := 0;
  rplCredits := rplCredits - 1;
end;

procedure SendHeader();
var found: boolean;
var e: EntryId;
var r: RequesterId;
begin
  found := false;
  for f: EntryId do
    if table[f].state = Open then
      if !found | older[f][e] then
        e := f;
        found := true;
      end;
    end;
  end;
  if found then
    r := table[e].requester;
    queue[r].slot[queue[r].count] := e;
    queue[r].count := queue[r].count + 1;
    table[e].state := Queued;
    drain[e].pending := true;
    drain[e].gen := table[e].gen;
  end;
end;

procedure TakeRequest(action: Action; r: RequesterId; line: LineId);
var found: boolean;
var e: EntryId;
begin
  reqCredits := reqCredits - 1;
  owed[owedCount] := 0;
  owedCount := owedCount + 1;

  found := false;
  if action = Resend then
    for f: EntryId do
      if table[f].state = Reserved then
        if table[f].requester = r & table[f].grantSent then
          e := f;
          found := true;
        end;
      end;
    end;
    assert found "AllowRetry 0 request without an entry reserved for it";
    requester[r].retried := requester[r].retried - 1;
    requester[r].retryAcks := requester[r].retryAcks - 1;
    requester[r].grants := requester[r].grants - 1;
    Allocate(e, r, line);
  else
    for f: EntryId do
      if !found & table[f].state = Free & !Blocked(f) then
        e := f;
        found := true;
      end;
    end;
    if found then
      Allocate(e, r, line);
    else
      assert retryCount < RETRY_DEPTH "REQ flit arrived with the RetryAck store full";
      assert pcrdCount < PCRD_DEPTH "P-credit queue overflow";
      retryStore[retryCount] := r;
      retryCount := retryCount + 1;
      pcrdQueue[pcrdCount] := r;
      pcrdCount := pcrdCount + 1;
      requester[r].retried := requester[r].retried + 1;
    end;
  end;
end;

procedure TakeNotifications();
begin
  for e: EntryId do
    if table[e].state = Drained then
      if table[e].age = NTF_DELAY then
        Release(e);
      end;
    end;
  end;
  for e: EntryId do
    if table[e].state = Free & pcrdCount > 0 & !Blocked(e) then
      Reserve(e);
    end;
  end;
end;

procedure AgeCounters();
begin
  for i := 0 to REQ_CREDITS - 1 do
    if i < owedCount then
      owed[i] := owed[i] + 1;
      assert owed[i] <= CREDIT_BOUND "REQ credit later than 4 cycles";
    end;
  end;
  for e: EntryId do
    if table[e].state = Drained | (table[e].state = Reserved & !table[e].grantSent) then
      table[e].age := table[e].age + 1;
      assert table[e].age <= GRANT_BOUND + 1 "PCrdGrant later than 6 cycles after the drain";
    end;
  end;
end;

procedure Cycle(action: Action; r: RequesterId; line: LineId; pick: RequesterId;
                rplCredit: boolean; otherArrives: boolean);
begin
  SendResponse();
  ReturnCredit();
  if phase = 0 & rplCredits > 0 & (HeadEligible(0) | HeadEligible(1)) then
    DrainHeader(pick);
  end;
  if phase = 0 | phase = 2 then
    SendHeader();
  end;
  if action != Idle then
    TakeRequest(action, r, line);
  end;
  TakeNotifications();
  AgeCounters();

  if rplCredit then
    rplCredits := rplCredits + 1;
  end;
  if otherArrives then
    otherWaiting := otherWaiting + 1;
  end;
  if otherWaiting = 0 then
    otherStreak := 0;
  end;
  phase := (phase + 1) % 4;
end;


-- Fabric and home choices for the cycle

ruleset action: Action; r: RequesterId; line: LineId; pick: RequesterId;
        rplCredit: boolean; otherArrives: boolean do
  rule "cycle"
    (action = Idle -> (r = 0 & line = 0))
    & (action = NewRequest -> (reqCredits > 0 & requester[r].retried < MAX_RETRIED))
    & (action = Resend -> (reqCredits > 0 & requester[r].retryAcks > 0 & requester[r].grants > 0))
    & (rplCredit -> rplCredits < RPL_REQ_CREDITS)
    & (otherArrives -> otherWaiting < OTHER_DEPTH)
    & (pick = 1 -> (phase = 0 & rplCredits > 0 & HeadEligible(0) & HeadEligible(1)))
  ==>
  begin
    Cycle(action, r, line, pick, rplCredit, otherArrives);
  end;
end;


startstate
begin
  phase := 0;
  for e: EntryId do
    table[e].gen := 0;
    Release(e);
    drain[e].pending := false;
    drain[e].gen := 0;
  end;
  for r: RequesterId do
    queue[r].count := 0;
    undefine queue[r].slot;
    requester[r].retried := 0;
    requester[r].retryAcks := 0;
    requester[r].grants := 0;
  end;
  retryCount := 0;
  undefine retryStore;
  pcrdCount := 0;
  undefine pcrdQueue;
  reqCredits := REQ_CREDITS;
  owedCount := 0;
  undefine owed;
  otherWaiting := 0;
  otherStreak := 0;
  rplCredits := RPL_REQ_CREDITS;
end;


-- Properties

invariant "a tag never names a reused entry"
  forall f: EntryId do
    (Waiting(f) & table[f].tagValid & table[f].tagDone)
    -> !(Waiting(table[f].tagEntry) & table[table[f].tagEntry].gen = table[f].tagGen)
  end;

invariant "a reserved entry has its requester recorded"
  forall e: EntryId do
    table[e].state = Reserved -> requester[table[e].requester].retried > 0
  end;

liveness "the port can always drain"
  retryCount = 0 & pcrdCount = 0
  & forall e: EntryId do table[e].state = Free end;

-- Scenarios that must be reached

cover "a tag names an entry that has been reused once"
  exists f: EntryId do
    Waiting(f) & table[f].tagValid & table[f].tagDone
    & Waiting(table[f].tagEntry) & table[table[f].tagEntry].gen != table[f].tagGen
  end;

cover "a queue head waits for its tag at a drain edge"
  phase = 0 & rplCredits > 0
  & exists r: RequesterId do queue[r].count > 0 & !TagClear(queue[r].slot[0]) end;

cover "a free entry is held back for a live tag"
  pcrdCount > 0 & exists e: EntryId do table[e].state = Free & Blocked(e) end;

cover "PCrdGrant arrives ahead of its RetryAck"
  exists r: RequesterId do requester[r].grants > requester[r].retryAcks end;

cover "a REQ credit is held for room in the RetryAck store"
  owedCount > 0 & owed[0] >= 2;

cover "the RetryAck store is full"
  retryCount = RETRY_DEPTH;

cover "the guaranteed slot goes to DBIDResp or Comp"
  otherStreak = 3 & otherWaiting > 0;
