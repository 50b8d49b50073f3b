-- Ballet-CSA port messages

const
  ENTRIES: 2;
  LINES: 2;
  OPEN_DATA: 1;
  REQ_CREDITS: 1;
  RSP_CREDITS: 1;
  RPL_REQ_CREDITS: 1;
  RPL_RSP_DEPTH: 2;

  -- Rules found missing by the model, each cleared in turn to show the fault
  SNOOP_LINES: 1;
  GRANT_NEEDS_LINE: true;
  SEPARATE_RESPONSES: true;
  LINK_SEEN_LOW: true;
  HOME_WAITS_COMPACK: true;

type
  Node: 0..2;
  Rn: 0..1;
  EntryId: 0..ENTRIES-1;
  LineId: 0..LINES-1;
  Value: 0..1;

  CacheState: enum { I, SC, UC, UD };
  Op: enum { NoOp, ReadShared, ReadUnique, WriteBack, WritePtl, WriteFull };
  Stage: enum { Idle, Issued, Retried, DataSent };
  RspKind: enum { RetryAck, PCrdGrant, DBIDResp, CompDBIDResp, Comp };
  SnpKind: enum { SnpShared, SnpUnique };
  UpKind: enum { Request, CompAck, SnpResp, SnpRespData, WriteData, WriteMask };
  Holder: enum { NoHolder, Shared, Owner };
  HomeStage: enum { Snooping, WaitAck, WaitData, WaitMask };
  LineUse: enum { Unused, Held, ForRead, ForWrite, ForSnoop };

  Requester: record
    cache: CacheState;
    value: Value;
    op: Op;
    stage: Stage;
    grants: 0..1;
  end;

  RspFlit: record
    valid: boolean;
    rn: Rn;
    kind: RspKind;
    line: LineId;
  end;

  DatFlit: record
    valid: boolean;
    state: CacheState;
    value: Value;
    line: LineId;
  end;

  SnpFlit: record
    valid: boolean;
    kind: SnpKind;
    line: LineId;
  end;

  ReqFlit: record
    valid: boolean;
    op: Op;
    allowRetry: boolean;
  end;

  UpMessage: record
    valid: boolean;
    kind: UpKind;
    line: LineId;
    shared: boolean;
    dirty: boolean;
    value: Value;
  end;

  TableEntry: record
    busy: boolean;
    reserved: boolean;
    grantSent: boolean;
    rn: Rn;
    op: Op;
    line: LineId;
  end;

  BufferLine: record
    use: LineUse;
    rn: Rn;
    op: Op;
    granted: boolean;
    dataIn: boolean;
    shared: boolean;
    dirty: boolean;
    value: Value;
  end;

  Pending: record
    retryAck: boolean;
    grant: boolean;
    grantKind: RspKind;
    grantLine: LineId;
    comp: boolean;
  end;

  SnoopSlot: record
    valid: boolean;
    issued: boolean;
    rn: Rn;
    kind: SnpKind;
    line: LineId;
  end;

  LinkMessage: record
    kind: UpKind;
    rn: Node;
    op: Op;
    line: LineId;
    shared: boolean;
    dirty: boolean;
    value: Value;
  end;

  HomeSlot: record
    busy: boolean;
    node: Node;
    op: Op;
    stage: HomeStage;
    line: LineId;
    target: array [Node] of boolean;
    snooping: boolean;
    value: Value;
  end;

var
  -- requesters of the port and the other port's cache
  rn: array [Rn] of Requester;
  other: Requester;
  otherWaiting: boolean;
  last: Value;

  -- CHI link of the port
  rxReq: boolean;
  rxAck: boolean;
  rxSeenLow: boolean;
  txReq: boolean;
  txAck: boolean;
  txSeenLow: boolean;
  fabricUp: boolean;
  reqCredits: 0..2;
  rspCredits: 0..RSP_CREDITS;
  rspGiven: 0..RSP_CREDITS;
  reqWire: array [Rn] of ReqFlit;
  rspWire: RspFlit;
  datWire: array [Rn] of DatFlit;
  snpWire: array [Rn] of SnpFlit;
  upRsp: array [Rn] of UpMessage;
  upDat: array [Rn] of UpMessage;

  -- adapter
  table: array [EntryId] of TableEntry;
  orderCount: 0..ENTRIES;
  order: array [0..ENTRIES-1] of EntryId;
  pcrdCount: 0..2;
  pcrdQueue: array [0..1] of Rn;
  buffer: array [LineId] of BufferLine;
  pending: array [Rn] of Pending;
  snoop: SnoopSlot;
  openData: 0..OPEN_DATA;

  -- replay link and emulated home
  reqCount: 0..RPL_REQ_CREDITS + RPL_RSP_DEPTH;
  reqLink: array [0..RPL_REQ_CREDITS + RPL_RSP_DEPTH - 1] of LinkMessage;
  rspCount: 0..RPL_RSP_DEPTH;
  rspLink: array [0..RPL_RSP_DEPTH - 1] of LinkMessage;
  memory: Value;
  directory: array [Node] of Holder;
  home: HomeSlot;

  -- A run has at most one reset, so that a reset cannot hide a deadlock
  -- from the liveness check.
  resetDone: boolean;


-- Helpers

function FreeLines(): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for l: LineId do
    if buffer[l].use = Unused then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeEntry(): boolean;
begin
  return exists e: EntryId do !table[e].busy & !table[e].reserved end;
end;

function RequestRoom(): boolean;
begin
  if SEPARATE_RESPONSES then
    return reqCount < RPL_REQ_CREDITS;
  else
    return reqCount < RPL_REQ_CREDITS + RPL_RSP_DEPTH;
  end;
end;

function ResponseRoom(n: 0..2): boolean;
begin
  if SEPARATE_RESPONSES then
    return rspCount + n <= RPL_RSP_DEPTH;
  else
    return reqCount + n <= RPL_REQ_CREDITS + RPL_RSP_DEPTH;
  end;
end;

function PortQuiet(): boolean;
begin
  return !rspWire.valid
    & forall r: Rn do !datWire[r].valid & !snpWire[r].valid end;
end;

procedure ClearLine(l: LineId);
begin
  buffer[l].use := Unused;
  undefine buffer[l].rn;
  undefine buffer[l].op;
  undefine buffer[l].granted;
  undefine buffer[l].dataIn;
  undefine buffer[l].shared;
  undefine buffer[l].dirty;
  undefine buffer[l].value;
end;

procedure ClearEntry(e: EntryId);
begin
  table[e].busy := false;
  table[e].reserved := false;
  undefine table[e].grantSent;
  undefine table[e].rn;
  undefine table[e].op;
  undefine table[e].line;
end;

procedure SendUp(kind: UpKind; r: Rn; l: LineId; shared: boolean; dirty: boolean; value: Value);
var m: LinkMessage;
begin
  m.kind := kind;
  m.rn := r;
  undefine m.op;
  m.line := l;
  m.shared := shared;
  m.dirty := dirty;
  if dirty | kind = WriteData | kind = WriteMask then
    m.value := value;
  else
    undefine m.value;
  end;
  if SEPARATE_RESPONSES then
    assert rspCount < RPL_RSP_DEPTH "response header words exhausted";
    rspLink[rspCount] := m;
    rspCount := rspCount + 1;
  else
    assert reqCount < RPL_REQ_CREDITS + RPL_RSP_DEPTH "replay link overflow";
    reqLink[reqCount] := m;
    reqCount := reqCount + 1;
  end;
end;

procedure PopRequestLink();
begin
  for i := 0 to RPL_REQ_CREDITS + RPL_RSP_DEPTH - 1 do
    if i + 1 < reqCount then
      reqLink[i] := reqLink[i + 1];
    else
      undefine reqLink[i];
    end;
  end;
  reqCount := reqCount - 1;
end;

procedure PopResponseLink();
begin
  for i := 0 to RPL_RSP_DEPTH - 1 do
    if i + 1 < rspCount then
      rspLink[i] := rspLink[i + 1];
    else
      undefine rspLink[i];
    end;
  end;
  rspCount := rspCount - 1;
end;

procedure ClearHome();
begin
  home.busy := false;
  undefine home.node;
  undefine home.op;
  undefine home.stage;
  undefine home.line;
  undefine home.target;
  undefine home.snooping;
  undefine home.value;
end;

procedure ClearRequester(var q: Requester);
begin
  q.cache := I;
  undefine q.value;
  q.op := NoOp;
  q.stage := Idle;
  q.grants := 0;
end;

-- Reserve an entry, and a line where the rule asks for one, for the oldest
-- retried requester.
procedure ReserveFor(e: EntryId);
var done: boolean;
begin
  table[e].reserved := true;
  table[e].grantSent := false;
  table[e].rn := pcrdQueue[0];
  if GRANT_NEEDS_LINE then
    done := false;
    for l: LineId do
      if !done & buffer[l].use = Unused then
        buffer[l].use := Held;
        buffer[l].rn := pcrdQueue[0];
        done := true;
      end;
    end;
    assert done "no line to hold for a retried requester";
  end;
  if pcrdCount = 2 then
    pcrdQueue[0] := pcrdQueue[1];
  else
    undefine pcrdQueue[0];
  end;
  undefine pcrdQueue[1];
  pcrdCount := pcrdCount - 1;
end;


ruleset withReset: boolean do startstate
begin
  resetDone := !withReset;
  for r: Rn do
    ClearRequester(rn[r]);
    undefine reqWire[r];
    reqWire[r].valid := false;
    undefine datWire[r];
    datWire[r].valid := false;
    undefine snpWire[r];
    snpWire[r].valid := false;
    undefine upRsp[r];
    upRsp[r].valid := false;
    undefine upDat[r];
    upDat[r].valid := false;
    pending[r].retryAck := false;
    pending[r].grant := false;
    undefine pending[r].grantKind;
    undefine pending[r].grantLine;
    pending[r].comp := false;
  end;
  ClearRequester(other);
  otherWaiting := false;
  last := 0;
  memory := 0;

  rxReq := false;
  rxAck := false;
  rxSeenLow := true;
  txReq := false;
  txAck := false;
  txSeenLow := true;
  fabricUp := false;
  reqCredits := 0;
  rspCredits := 0;
  rspGiven := 0;
  undefine rspWire;
  rspWire.valid := false;

  for e: EntryId do
    ClearEntry(e);
  end;
  orderCount := 0;
  undefine order;
  pcrdCount := 0;
  undefine pcrdQueue;
  for l: LineId do
    ClearLine(l);
  end;
  undefine snoop;
  snoop.valid := false;
  openData := 0;

  reqCount := 0;
  undefine reqLink;
  rspCount := 0;
  undefine rspLink;
  for n: Node do
    directory[n] := NoHolder;
  end;
  ClearHome();
end end;


-- Link activation

rule "fabric requests the inbound link"
  !rxReq & !fabricUp
==>
begin
  rxReq := true;
end;

rule "adapter acknowledges the inbound link"
  rxReq & !rxAck & (rxSeenLow | !LINK_SEEN_LOW)
==>
begin
  rxAck := true;
  reqCredits := reqCredits + REQ_CREDITS;
end;

rule "adapter requests the outbound link"
  !txReq & (txSeenLow | !LINK_SEEN_LOW)
==>
begin
  txReq := true;
end;

rule "fabric acknowledges the outbound link"
  txReq & !txAck & !fabricUp
==>
begin
  txAck := true;
  txSeenLow := false;
end;

rule "fabric gives an RSP credit"
  txReq & txAck & rspGiven < RSP_CREDITS
==>
begin
  rspGiven := rspGiven + 1;
  rspCredits := rspCredits + 1;
end;

rule "fabric sees both directions up"
  !fabricUp & rxReq & rxAck & txReq & txAck
==>
begin
  fabricUp := true;
end;

-- Resets the whole adapter. The home abandons every transaction of the
-- adapter at once, and the other port's cache is dropped with it.
rule "adapter reset"
  fabricUp & !resetDone
==>
begin
  resetDone := true;
  rxAck := false;
  rxSeenLow := !rxReq;
  txReq := false;
  txSeenLow := !txAck;
  rspCredits := 0;

  for e: EntryId do
    ClearEntry(e);
  end;
  orderCount := 0;
  undefine order;
  pcrdCount := 0;
  undefine pcrdQueue;
  for l: LineId do
    ClearLine(l);
  end;
  for r: Rn do
    pending[r].retryAck := false;
    pending[r].grant := false;
    undefine pending[r].grantKind;
    undefine pending[r].grantLine;
    pending[r].comp := false;
  end;
  undefine snoop;
  snoop.valid := false;
  openData := 0;

  reqCount := 0;
  undefine reqLink;
  rspCount := 0;
  undefine rspLink;
  for n: Node do
    directory[n] := NoHolder;
  end;
  ClearHome();
  ClearRequester(other);
  otherWaiting := false;
end;

-- The fabric sees the fall only after every flit sent before the reset has
-- arrived, because both travel on registered signals.
rule "fabric sees the adapter reset"
  fabricUp & (!rxAck | !txReq) & PortQuiet()
==>
begin
  for r: Rn do
    ClearRequester(rn[r]);
    undefine reqWire[r];
    reqWire[r].valid := false;
    undefine upRsp[r];
    upRsp[r].valid := false;
    undefine upDat[r];
    upDat[r].valid := false;
  end;
  reqCredits := 0;
  rxReq := false;
  rxSeenLow := true;
  txAck := false;
  txSeenLow := true;
  rspGiven := 0;
  fabricUp := false;
  last := memory;
end;


-- Requesters of the port

-- Requester 0 is a cache only. Requester 1 also writes without a copy.
ruleset r: Rn; op: Op do
  rule "requester sends a request"
    fabricUp & reqCredits > 0 & rn[r].op = NoOp & !reqWire[r].valid
    & ((op = ReadShared | op = ReadUnique) & rn[r].cache = I
       | (op = WritePtl | op = WriteFull) & rn[r].cache = I & r = 1
       | op = WriteBack & rn[r].cache = UD)
  ==>
  begin
    reqCredits := reqCredits - 1;
    rn[r].op := op;
    rn[r].stage := Issued;
    reqWire[r].valid := true;
    reqWire[r].op := op;
    reqWire[r].allowRetry := true;
  end;
end;

ruleset r: Rn do
  rule "requester resends with a P-credit"
    fabricUp & reqCredits > 0 & rn[r].stage = Retried & rn[r].grants > 0 & !reqWire[r].valid
  ==>
  begin
    reqCredits := reqCredits - 1;
    rn[r].grants := 0;
    rn[r].stage := Issued;
    reqWire[r].valid := true;
    reqWire[r].op := rn[r].op;
    reqWire[r].allowRetry := false;
  end;

  rule "requester stores"
    (rn[r].cache = UC | rn[r].cache = UD) & rn[r].op != WriteBack
  ==>
  begin
    rn[r].cache := UD;
    rn[r].value := 1 - rn[r].value;
    last := rn[r].value;
  end;

  rule "requester drops a clean line"
    (rn[r].cache = SC | rn[r].cache = UC) & rn[r].op = NoOp
  ==>
  begin
    rn[r].cache := I;
    undefine rn[r].value;
  end;

  rule "requester takes RSP"
    rspWire.valid & rspWire.rn = r & !upDat[r].valid
  ==>
  begin
    rspGiven := rspGiven - 1;
    switch rspWire.kind
    case RetryAck:
      assert rn[r].stage = Issued "unexpected RetryAck";
      rn[r].stage := Retried;
    case PCrdGrant:
      assert (rn[r].stage = Issued | rn[r].stage = Retried) & rn[r].grants = 0 "unexpected PCrdGrant";
      rn[r].grants := 1;
    case DBIDResp:
      assert (rn[r].op = WritePtl | rn[r].op = WriteFull) & rn[r].stage = Issued "unexpected DBIDResp";
      assert !upDat[r].valid "two DAT messages in flight";
      upDat[r].valid := true;
      upDat[r].kind := WriteData;
      upDat[r].line := rspWire.line;
      upDat[r].shared := false;
      upDat[r].dirty := true;
      upDat[r].value := 1 - last;
      rn[r].stage := DataSent;
    case CompDBIDResp:
      assert rn[r].op = WriteBack & rn[r].stage = Issued "unexpected CompDBIDResp";
      assert !upDat[r].valid "two DAT messages in flight";
      upDat[r].valid := true;
      upDat[r].kind := WriteData;
      upDat[r].line := rspWire.line;
      upDat[r].shared := false;
      upDat[r].dirty := rn[r].cache = UD;
      if rn[r].cache = UD then
        upDat[r].value := rn[r].value;
      else
        undefine upDat[r].value;
      end;
      rn[r].cache := I;
      undefine rn[r].value;
      rn[r].op := NoOp;
      rn[r].stage := Idle;
    case Comp:
      assert (rn[r].op = WritePtl | rn[r].op = WriteFull) & rn[r].stage = DataSent "unexpected Comp";
      rn[r].op := NoOp;
      rn[r].stage := Idle;
    end;
    undefine rspWire;
    rspWire.valid := false;
  end;

  rule "requester takes CompData"
    datWire[r].valid & !upRsp[r].valid
  ==>
  begin
    assert (rn[r].op = ReadShared | rn[r].op = ReadUnique) & rn[r].stage = Issued "unexpected CompData";
    assert datWire[r].value = last "read returned a stale value";
    assert !upRsp[r].valid "two RSP messages in flight";
    rn[r].cache := datWire[r].state;
    rn[r].value := datWire[r].value;
    rn[r].op := NoOp;
    rn[r].stage := Idle;
    upRsp[r].valid := true;
    upRsp[r].kind := CompAck;
    upRsp[r].line := datWire[r].line;
    upRsp[r].shared := false;
    upRsp[r].dirty := false;
    undefine upRsp[r].value;
    undefine datWire[r];
    datWire[r].valid := false;
  end;

  rule "requester takes a snoop"
    snpWire[r].valid & (rn[r].cache = UD -> !upDat[r].valid) & (rn[r].cache != UD -> !upRsp[r].valid)
  ==>
  begin
    alias q: rn[r] do
      if q.cache = UD then
        assert !upDat[r].valid "two DAT messages in flight";
        upDat[r].valid := true;
        upDat[r].kind := SnpRespData;
        upDat[r].line := snpWire[r].line;
        upDat[r].shared := snpWire[r].kind = SnpShared;
        upDat[r].dirty := true;
        upDat[r].value := q.value;
      else
        assert !upRsp[r].valid "two RSP messages in flight";
        upRsp[r].valid := true;
        upRsp[r].kind := SnpResp;
        upRsp[r].line := snpWire[r].line;
        upRsp[r].shared := snpWire[r].kind = SnpShared & q.cache != I;
        upRsp[r].dirty := false;
        undefine upRsp[r].value;
      end;
      if snpWire[r].kind = SnpUnique | q.cache = I then
        q.cache := I;
        undefine q.value;
      else
        q.cache := SC;
      end;
    end;
    undefine snpWire[r];
    snpWire[r].valid := false;
  end;
end;


-- Adapter, inbound side

ruleset r: Rn do
  rule "adapter takes REQ"
    reqWire[r].valid & rxAck
  ==>
  var found: boolean;
  var needLine: boolean;
  var e: EntryId;
  begin
    reqCredits := reqCredits + 1;
    found := false;
    if !reqWire[r].allowRetry then
      for f: EntryId do
        if table[f].reserved & table[f].rn = r & table[f].grantSent then
          e := f;
          found := true;
        end;
      end;
      assert found "AllowRetry 0 request without a reserved entry";
    elsif FreeLines() > SNOOP_LINES then
      for f: EntryId do
        if !found & !table[f].busy & !table[f].reserved then
          e := f;
          found := true;
        end;
      end;
    end;

    if found then
      table[e].busy := true;
      table[e].reserved := false;
      undefine table[e].grantSent;
      table[e].rn := r;
      table[e].op := reqWire[r].op;
      order[orderCount] := e;
      orderCount := orderCount + 1;

      -- Take the held line, or a free one
      needLine := true;
      for l: LineId do
        if needLine & buffer[l].use = Held & buffer[l].rn = r & !reqWire[r].allowRetry then
          table[e].line := l;
          needLine := false;
        end;
      end;
      for l: LineId do
        if needLine & buffer[l].use = Unused then
          table[e].line := l;
          needLine := false;
        end;
      end;
      assert !needLine "AllowRetry 0 request without a free line";

      alias b: buffer[table[e].line] do
        if reqWire[r].op = ReadShared | reqWire[r].op = ReadUnique then
          b.use := ForRead;
        else
          b.use := ForWrite;
        end;
        b.rn := r;
        b.op := reqWire[r].op;
        b.granted := false;
        b.dataIn := false;
      end;
      if reqWire[r].op = WriteFull then
        assert !pending[r].grant "two grants for one requester";
        pending[r].grant := true;
        pending[r].grantKind := DBIDResp;
        pending[r].grantLine := table[e].line;
      end;
    else
      assert !pending[r].retryAck "two RetryAcks for one requester";
      assert pcrdCount < 2 "P-credit queue overflow";
      pending[r].retryAck := true;
      pcrdQueue[pcrdCount] := r;
      pcrdCount := pcrdCount + 1;
    end;
    undefine reqWire[r];
    reqWire[r].valid := false;
  end;

  rule "adapter takes CompAck or SnpResp"
    upRsp[r].valid & rxAck & ResponseRoom(1)
  ==>
  var l: LineId;
  begin
    l := upRsp[r].line;
    if upRsp[r].kind = CompAck then
      assert buffer[l].use = ForRead & buffer[l].rn = r & buffer[l].dataIn "unexpected CompAck";
      SendUp(CompAck, r, l, false, false, 0);
    else
      assert snoop.valid & snoop.issued & snoop.rn = r & snoop.line = l "unexpected SnpResp";
      SendUp(SnpResp, r, l, upRsp[r].shared, false, 0);
      undefine snoop;
      snoop.valid := false;
      openData := openData - 1;
    end;
    ClearLine(l);
    undefine upRsp[r];
    upRsp[r].valid := false;
  end;

  rule "adapter takes DAT"
    upDat[r].valid & rxAck
  ==>
  var l: LineId;
  begin
    l := upDat[r].line;
    if upDat[r].kind = SnpRespData then
      assert snoop.valid & snoop.issued & snoop.rn = r & snoop.line = l "unexpected SnpRespData";
      undefine snoop;
      snoop.valid := false;
    else
      assert buffer[l].use = ForWrite & buffer[l].rn = r & buffer[l].granted & !buffer[l].dataIn "unexpected write data";
    end;
    buffer[l].dataIn := true;
    buffer[l].shared := upDat[r].shared;
    buffer[l].dirty := upDat[r].dirty;
    if upDat[r].dirty then
      buffer[l].value := upDat[r].value;
    end;
    openData := openData - 1;
    undefine upDat[r];
    upDat[r].valid := false;
  end;
end;


ruleset r: Rn do
  rule "adapter drops flits while its link is down"
    !rxAck & (reqWire[r].valid | upRsp[r].valid | upDat[r].valid)
  ==>
  begin
    undefine reqWire[r];
    reqWire[r].valid := false;
    undefine upRsp[r];
    upRsp[r].valid := false;
    undefine upDat[r];
    upDat[r].valid := false;
  end;
end;


-- Adapter, outbound side

rule "adapter sends a header"
  orderCount > 0 & RequestRoom()
  & (table[order[0]].op != WriteFull | buffer[table[order[0]].line].dataIn)
==>
var e: EntryId;
var l: LineId;
begin
  e := order[0];
  l := table[e].line;
  reqLink[reqCount].kind := Request;
  reqLink[reqCount].rn := table[e].rn;
  reqLink[reqCount].op := table[e].op;
  reqLink[reqCount].line := l;
  reqLink[reqCount].shared := false;
  reqLink[reqCount].dirty := table[e].op = WriteFull;
  if table[e].op = WriteFull then
    reqLink[reqCount].value := buffer[l].value;
    ClearLine(l);
  else
    undefine reqLink[reqCount].value;
  end;
  reqCount := reqCount + 1;

  if orderCount = 2 then
    order[0] := order[1];
  else
    undefine order[0];
  end;
  undefine order[1];
  orderCount := orderCount - 1;
  ClearEntry(e);
  if !GRANT_NEEDS_LINE & pcrdCount > 0 then
    ReserveFor(e);
  end;
end;

rule "adapter reserves for a retried requester"
  GRANT_NEEDS_LINE & pcrdCount > 0 & FreeEntry() & FreeLines() > SNOOP_LINES
  & !(exists e: EntryId do table[e].reserved end)
==>
var done: boolean;
begin
  done := false;
  for e: EntryId do
    if !done & !table[e].busy & !table[e].reserved then
      ReserveFor(e);
      done := true;
    end;
  end;
end;

ruleset l: LineId do
  rule "adapter forwards write or snoop data"
    (buffer[l].use = ForSnoop | buffer[l].use = ForWrite) & buffer[l].dataIn
    & (buffer[l].use = ForSnoop & ResponseRoom(1)
       | buffer[l].use = ForWrite & buffer[l].op = WriteBack & ResponseRoom(1)
       | buffer[l].use = ForWrite & buffer[l].op = WritePtl & ResponseRoom(2))
  ==>
  begin
    if buffer[l].use = ForSnoop then
      if buffer[l].dirty then
        SendUp(SnpRespData, buffer[l].rn, l, buffer[l].shared, true, buffer[l].value);
      else
        SendUp(SnpRespData, buffer[l].rn, l, buffer[l].shared, false, 0);
      end;
    elsif buffer[l].op = WritePtl then
      SendUp(WriteData, buffer[l].rn, l, false, false, buffer[l].value);
      SendUp(WriteMask, buffer[l].rn, l, false, false, buffer[l].value);
    elsif buffer[l].dirty then
      SendUp(WriteData, buffer[l].rn, l, false, true, buffer[l].value);
    else
      SendUp(WriteData, buffer[l].rn, l, false, false, 0);
    end;
    ClearLine(l);
  end;
end;

ruleset r: Rn do
  rule "adapter sends RSP"
    txReq & txAck & rspCredits > 0 & !rspWire.valid
    & ((exists e: EntryId do table[e].reserved & !table[e].grantSent & table[e].rn = r end)
       | (!(exists e: EntryId do table[e].reserved & !table[e].grantSent end)
          & (pending[r].retryAck
             | !(exists s: Rn do pending[s].retryAck end)
               & (pending[r].comp | pending[r].grant & openData < OPEN_DATA))))
  ==>
  var done: boolean;
  begin
    rspCredits := rspCredits - 1;
    rspWire.valid := true;
    rspWire.rn := r;
    undefine rspWire.line;
    done := false;
    for e: EntryId do
      if !done & table[e].reserved & !table[e].grantSent & table[e].rn = r then
        table[e].grantSent := true;
        rspWire.kind := PCrdGrant;
        done := true;
      end;
    end;
    if !done & pending[r].retryAck then
      pending[r].retryAck := false;
      rspWire.kind := RetryAck;
      done := true;
    end;
    if !done & pending[r].comp then
      pending[r].comp := false;
      rspWire.kind := Comp;
      done := true;
    end;
    if !done then
      pending[r].grant := false;
      rspWire.kind := pending[r].grantKind;
      rspWire.line := pending[r].grantLine;
      buffer[pending[r].grantLine].granted := true;
      undefine pending[r].grantKind;
      undefine pending[r].grantLine;
      openData := openData + 1;
    end;
  end;
end;

rule "adapter issues the snoop"
  snoop.valid & !snoop.issued & FreeLines() > 0 & openData < OPEN_DATA & txReq & txAck
==>
var done: boolean;
begin
  done := false;
  for l: LineId do
    if !done & buffer[l].use = Unused then
      buffer[l].use := ForSnoop;
      buffer[l].rn := snoop.rn;
      buffer[l].dataIn := false;
      snoop.line := l;
      done := true;
    end;
  end;
  snoop.issued := true;
  openData := openData + 1;
  snpWire[snoop.rn].valid := true;
  snpWire[snoop.rn].kind := snoop.kind;
  snpWire[snoop.rn].line := snoop.line;
end;


-- Other port, with its adapter port folded into the home

ruleset op: Op do
  rule "other port sends a request"
    fabricUp & rxAck & txReq & other.op = NoOp
    & ((op = ReadShared | op = ReadUnique) & other.cache = I | op = WriteBack & other.cache = UD)
  ==>
  begin
    other.op := op;
    otherWaiting := true;
  end;
end;

rule "other port stores"
  (other.cache = UC | other.cache = UD) & other.op != WriteBack
==>
begin
  other.cache := UD;
  other.value := 1 - other.value;
  last := other.value;
end;

rule "other port drops a clean line"
  (other.cache = SC | other.cache = UC) & other.op = NoOp
==>
begin
  other.cache := I;
  undefine other.value;
end;


-- Emulated home

procedure StartTransaction(n: Node; op: Op; l: LineId; value: Value; hasValue: boolean);
begin
  home.busy := true;
  home.node := n;
  home.op := op;
  home.stage := Snooping;
  home.line := l;
  home.snooping := false;
  if hasValue then
    home.value := value;
  else
    undefine home.value;
  end;
  for m: Node do
    home.target[m] := m != n & directory[m] != NoHolder
      & (op = ReadUnique | op = WritePtl | op = WriteFull | op = ReadShared & directory[m] = Owner);
  end;
end;

rule "home takes a request from the port"
  !home.busy & reqCount > 0 & reqLink[0].kind = Request
==>
begin
  if reqLink[0].op = WriteFull then
    StartTransaction(reqLink[0].rn, reqLink[0].op, reqLink[0].line, reqLink[0].value, true);
  else
    StartTransaction(reqLink[0].rn, reqLink[0].op, reqLink[0].line, 0, false);
  end;
  PopRequestLink();
end;

rule "home takes a request from the other port"
  !home.busy & otherWaiting
==>
begin
  otherWaiting := false;
  StartTransaction(2, other.op, 0, 0, false);
end;

rule "home snoops"
  home.busy & home.stage = Snooping & !home.snooping
  & exists m: Node do home.target[m] end
==>
var done: boolean;
begin
  done := false;
  for m: Node do
    if !done & home.target[m] then
      done := true;
      if m = 2 then
        if other.cache = UD then
          memory := other.value;
        end;
        if home.op = ReadShared & other.cache != I then
          other.cache := SC;
          directory[2] := Shared;
        else
          other.cache := I;
          undefine other.value;
          directory[2] := NoHolder;
        end;
        home.target[2] := false;
      elsif !snoop.valid then
        snoop.valid := true;
        snoop.issued := false;
        snoop.rn := m;
        undefine snoop.line;
        if home.op = ReadShared then
          snoop.kind := SnpShared;
        else
          snoop.kind := SnpUnique;
        end;
        home.snooping := true;
      end;
    end;
  end;
end;

rule "home completes a transaction"
  home.busy & home.stage = Snooping & !home.snooping
  & !(exists m: Node do home.target[m] end)
==>
var n: Node;
var state: CacheState;
begin
  n := home.node;
  switch home.op
  case ReadShared, ReadUnique:
    if home.op = ReadShared then
      state := SC;
      directory[n] := Shared;
    else
      state := UC;
      directory[n] := Owner;
    end;
    if n = 2 then
      assert memory = last "read returned a stale value";
      other.cache := state;
      other.value := memory;
      other.op := NoOp;
      ClearHome();
    else
      assert !datWire[n].valid "two CompData in flight";
      assert buffer[home.line].use = ForRead & buffer[home.line].rn = n "CompData without a read line";
      datWire[n].valid := true;
      datWire[n].state := state;
      datWire[n].value := memory;
      datWire[n].line := home.line;
      buffer[home.line].dataIn := true;
      if HOME_WAITS_COMPACK then
        home.stage := WaitAck;
      else
        ClearHome();
      end;
    end;
  case WriteBack:
    if n = 2 then
      if other.cache = UD then
        memory := other.value;
      end;
      other.cache := I;
      undefine other.value;
      other.op := NoOp;
      directory[2] := NoHolder;
      ClearHome();
    else
      assert !pending[n].grant "two grants for one requester";
      pending[n].grant := true;
      pending[n].grantKind := CompDBIDResp;
      pending[n].grantLine := home.line;
      home.stage := WaitData;
    end;
  case WritePtl:
    assert !pending[n].grant "two grants for one requester";
    pending[n].grant := true;
    pending[n].grantKind := DBIDResp;
    pending[n].grantLine := home.line;
    home.stage := WaitData;
  case WriteFull:
    memory := home.value;
    last := home.value;
    pending[n].comp := true;
    ClearHome();
  end;
end;

procedure TakeResponse(m: LinkMessage);
begin
  switch m.kind
  case SnpResp, SnpRespData:
    assert home.busy & home.stage = Snooping & home.snooping & home.target[m.rn] "unexpected snoop response at the home";
    if m.dirty then
      memory := m.value;
    end;
    if m.shared then
      directory[m.rn] := Shared;
    else
      directory[m.rn] := NoHolder;
    end;
    home.target[m.rn] := false;
    home.snooping := false;
  case CompAck:
    if HOME_WAITS_COMPACK then
      assert home.busy & home.stage = WaitAck & home.node = m.rn "unexpected CompAck at the home";
      ClearHome();
    end;
  case WriteData:
    assert home.busy & home.stage = WaitData & home.node = m.rn "unexpected write data at the home";
    if home.op = WriteBack then
      if m.dirty then
        memory := m.value;
      end;
      if directory[m.rn] = Owner then
        directory[m.rn] := NoHolder;
      end;
      ClearHome();
    else
      home.value := m.value;
      home.stage := WaitMask;
    end;
  case WriteMask:
    assert home.busy & home.stage = WaitMask & home.node = m.rn "unexpected byte enables at the home";
    memory := home.value;
    last := home.value;
    pending[m.rn].comp := true;
    ClearHome();
  end;
end;

rule "home takes a response"
  SEPARATE_RESPONSES & rspCount > 0
==>
begin
  TakeResponse(rspLink[0]);
  PopResponseLink();
end;

rule "home takes a response behind no request"
  !SEPARATE_RESPONSES & reqCount > 0 & reqLink[0].kind != Request
==>
begin
  TakeResponse(reqLink[0]);
  PopRequestLink();
end;


-- Properties

invariant "one owner"
  forall n: Node do forall m: Node do
    n != m ->
      !((n = 2 & (other.cache = UC | other.cache = UD) | n != 2 & (rn[n].cache = UC | rn[n].cache = UD))
        & (m = 2 & other.cache != I | m != 2 & rn[m].cache != I))
  end end;

invariant "every copy holds the last written value"
  (other.cache != I -> other.value = last)
  & forall r: Rn do rn[r].cache != I -> rn[r].value = last end;

invariant "the fabric holds no more REQ credits than it was given"
  reqCredits <= REQ_CREDITS;

liveness "every transaction can complete"
  resetDone & !home.busy & reqCount = 0 & rspCount = 0 & !otherWaiting & other.op = NoOp
  & forall r: Rn do rn[r].op = NoOp end;

-- Scenarios that must be reached

cover "a copy-back meets a snoop"
  exists r: Rn do rn[r].op = WriteBack & rn[r].cache != UD end;

cover "the home grants a copy-back whose data was snooped away"
  exists l: LineId do
    buffer[l].use = ForWrite & buffer[l].op = WriteBack & buffer[l].dataIn & !buffer[l].dirty
  end;

cover "a response passes a request that the home cannot take"
  home.busy & reqCount > 0 & rspCount > 0;

cover "PCrdGrant arrives ahead of its RetryAck"
  exists r: Rn do rn[r].grants = 1 & rn[r].stage = Issued end;

cover "a retried request is resent with AllowRetry 0"
  exists r: Rn do reqWire[r].valid & !reqWire[r].allowRetry end;

cover "a snoop takes the last free line"
  snoop.valid & snoop.issued & FreeLines() = 0;

cover "byte enables follow the write data of a partial write"
  exists i: 0..RPL_RSP_DEPTH - 1 do i < rspCount & rspLink[i].kind = WriteMask end;

cover "a full write waits for its data at the head of the order"
  orderCount > 0 & table[order[0]].op = WriteFull & !buffer[table[order[0]].line].dataIn;

cover "the other port's request snoops a requester of the port"
  home.busy & home.node = 2 & home.snooping;

cover "the adapter is reset with a transaction open"
  fabricUp & !rxAck & exists r: Rn do rn[r].op != NoOp end;
