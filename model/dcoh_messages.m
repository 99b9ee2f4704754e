-- Agent message model

const
  -- snoop order rule
  ORDER_ACCEPTED: 0;
  ORDER_PRESENTED: 1;
  SNOOP_ORDER: ORDER_ACCEPTED;
  TAG_SAME_CYCLE: true;
  CHECK_ORDER: true;

  ORPHAN_RULE: true;

  -- when software may disable the agent
  DISABLE_WHEN_QUIET: 0;
  DISABLE_WHEN_EMPTY: 1;
  AGENT_DISABLE: DISABLE_WHEN_EMPTY;

  -- how an agent reset closes open snoops
  SNOOP_CLOSED: 0;
  SNOOP_HIT_I_AFTER_LINE: 1;
  SNOOP_NO_POISON: 2;
  SNOOP_QUEUED_ONLY: 3;
  RESET_OPEN_SNOOP: SNOOP_CLOSED;

  -- how an agent reset closes open write pulls
  PULL_CLOSED: 0;
  PULL_LOST: 1;
  RESET_OPEN_PULL: PULL_CLOSED;
  PULL_CQID_REUSE: false;

  FLUSH_D2H_AT_RESET: false;

  -- queue sizes
  SNP_DEPTH: 2;
  RSP_DEPTH: 2;
  DAT_DEPTH: 2;
  D2H_DEPTH: 2;
  INBOX_DEPTH: 2;

type
  Addr: scalarset(2);
  Cqid: scalarset(2);

  SnpCount: 0..SNP_DEPTH;
  RspCount: 0..RSP_DEPTH;
  DatCount: 0..DAT_DEPTH;
  D2hCount: 0..D2H_DEPTH;
  Ahead: 0..RSP_DEPTH + 1;

  AgentState: enum { AGT_I, AGT_S, AGT_E, AGT_M };
  DirState: enum { DIR_I, DIR_S, DIR_E };
  HostCacheState: enum { HC_I, HC_S, HC_M };
  HostBusy: enum { HOST_IDLE, HOST_GRANT, HOST_PULL, HOST_SNOOP };
  ReqOp: enum { RD_SHARED, RD_OWN, DIRTY_EVICT };
  RspOp: enum { GO_S, GO_E, GO_WRITE_PULL };
  SnpOp: enum { SNP_DATA, SNP_INV };
  D2hRspOp: enum { RSP_I_HIT_I, RSP_I_HIT_SE, RSP_S_HIT_SE, RSP_I_FWD_M, RSP_S_FWD_M };

  AgentLine: record
    state: AgentState;
    fresh: boolean;
  end;

  AgentReq: record
    busy: boolean;
    op: ReqOp;
    addr: Addr;
    goSeen: boolean;
    grant: RspOp;
    dataSeen: boolean;
    dataFresh: boolean;
    dataAddr: Addr;
    lost: boolean;
  end;

  HeldSnoop: record
    valid: boolean;
    op: SnpOp;
    answered: boolean;
    rspOp: D2hRspOp;
    rspSent: boolean;
    needLine: boolean;
    lineSent: boolean;
    lineFresh: boolean;
  end;

  WriteOwed: record
    valid: boolean;
    cqid: Cqid;
    lost: boolean;
  end;

  PullRecord: record
    open: boolean;
    addr: Addr;
  end;

  Snoop: record
    op: SnpOp;
    addr: Addr;
    ahead: Ahead;
  end;

  SnoopSlot: record
    valid: boolean;
    snoop: Snoop;
  end;

  Response: record
    op: RspOp;
    cqid: Cqid;
    addr: Addr;
  end;

  ResponseSlot: record
    valid: boolean;
    response: Response;
  end;

  DataLine: record
    cqid: Cqid;
    addr: Addr;
    fresh: boolean;
  end;

  Entry: record
    valid: boolean;
    orphan: boolean;
    expectGo: boolean;
    expectData: boolean;
    expectPull: boolean;
    addr: Addr;
  end;

  HostRequest: record
    valid: boolean;
    cqid: Cqid;
    op: ReqOp;
    addr: Addr;
  end;

  HostLine: record
    dir: DirState;
    cache: HostCacheState;
    cacheFresh: boolean;
    memFresh: boolean;
    busy: HostBusy;
    cqid: Cqid;
    grant: RspOp;
    goSent: boolean;
    dataSent: boolean;
    pullSent: boolean;
    snoop: SnpOp;
    rspSeen: boolean;
    rspOp: D2hRspOp;
    needData: boolean;
    dataSeen: boolean;
  end;

  D2hRsp: record
    op: D2hRspOp;
    addr: Addr;
  end;

  D2hData: record
    addr: Addr;
    write: boolean;
    bogus: boolean;
    poison: boolean;
    fresh: boolean;
  end;

var
  -- agent
  inReset: boolean;
  enabled: boolean;
  line: array[Addr] of AgentLine;
  req: array[Cqid] of AgentReq;
  held: array[Addr] of HeldSnoop;
  writeOwed: array[Addr] of WriteOwed;

  -- block, H2D side
  snpQueue: array[0..SNP_DEPTH - 1] of Snoop;
  snpCount: SnpCount;
  snpPort: SnoopSlot;
  rspQueue: array[0..RSP_DEPTH - 1] of Response;
  rspCount: RspCount;
  rspPort: ResponseSlot;
  datQueue: array[0..DAT_DEPTH - 1] of DataLine;
  datCount: DatCount;
  snpCredit: SnpCount;
  rspCredit: RspCount;
  datCredit: DatCount;
  dropped: boolean;

  -- block, tracker and D2H side
  entry: array[Cqid] of Entry;
  pull: array[Cqid] of PullRecord;
  d2hReqValid: boolean;
  d2hReqCqid: Cqid;
  d2hRsp: array[0..D2H_DEPTH - 1] of D2hRsp;
  d2hRspCount: D2hCount;
  d2hDat: array[0..D2H_DEPTH - 1] of D2hData;
  d2hDatCount: D2hCount;

  -- host
  inbox: array[0..INBOX_DEPTH - 1] of HostRequest;
  host: array[Addr] of HostLine;

-- line state functions

function AgentValid(a: Addr): boolean;
begin
  return line[a].state != AGT_I;
end;

function AgentOwner(a: Addr): boolean;
begin
  return line[a].state = AGT_E | line[a].state = AGT_M;
end;

function LineBusy(a: Addr): boolean;
begin
  for c: Cqid do
    if req[c].busy & req[c].addr = a then
      return true;
    endif;
  end;
  return writeOwed[a].valid;
end;

function SnoopCreditAtClose(): boolean;
begin
  return RESET_OPEN_SNOOP != SNOOP_QUEUED_ONLY;
end;

function HeldCount(): SnpCount;
var
  n: SnpCount;
begin
  n := 0;
  for a: Addr do
    if held[a].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function PoisonQueued(): boolean;
begin
  for i := 0 to D2H_DEPTH - 1 do
    if i < d2hDatCount then
      if d2hDat[i].poison then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function WaitsForReadData(a: Addr): boolean;
begin
  for c: Cqid do
    if req[c].busy & req[c].addr = a &
       req[c].op != DIRTY_EVICT & req[c].goSeen & !req[c].dataSeen then
      return true;
    endif;
  end;
  return false;
end;

function AnyOrphan(): boolean;
begin
  for c: Cqid do
    if entry[c].valid & entry[c].orphan then
      return true;
    endif;
  end;
  return false;
end;

function RequestReady(): boolean;
begin
  return !inReset & enabled & !d2hReqValid &
         (!ORPHAN_RULE | (!AnyOrphan() & !PoisonQueued()));
end;

function InboxFree(): boolean;
begin
  for i := 0 to INBOX_DEPTH - 1 do
    if !inbox[i].valid then
      return true;
    endif;
  end;
  return false;
end;

-- mark every other copy of a line stale

procedure StaleOtherCopies(a: Addr);
begin
  host[a].memFresh := false;
  for c: Cqid do
    if req[c].busy & req[c].op != DIRTY_EVICT then
      if req[c].dataSeen & req[c].dataAddr = a then
        req[c].dataFresh := false;
      endif;
    endif;
  end;
  for i := 0 to DAT_DEPTH - 1 do
    if i < datCount then
      if datQueue[i].addr = a then
        datQueue[i].fresh := false;
      endif;
    endif;
  end;
  for i := 0 to D2H_DEPTH - 1 do
    if i < d2hDatCount then
      if d2hDat[i].addr = a & !d2hDat[i].bogus & !d2hDat[i].poison then
        d2hDat[i].fresh := false;
      endif;
    endif;
  end;
end;

-- D2H queues toward the host

procedure PushD2hRsp(op: D2hRspOp; a: Addr);
begin
  assert d2hRspCount < D2H_DEPTH "D2H response queue overflow";
  d2hRsp[d2hRspCount].op := op;
  d2hRsp[d2hRspCount].addr := a;
  d2hRspCount := d2hRspCount + 1;
end;

procedure PushD2hData(a: Addr; write: boolean; bogus: boolean; poison: boolean; fresh: boolean);
begin
  assert d2hDatCount < D2H_DEPTH "D2H data queue overflow";
  d2hDat[d2hDatCount].addr := a;
  d2hDat[d2hDatCount].write := write;
  d2hDat[d2hDatCount].bogus := bogus;
  d2hDat[d2hDatCount].poison := poison;
  if bogus | poison then
    undefine d2hDat[d2hDatCount].fresh;
  else
    d2hDat[d2hDatCount].fresh := fresh;
  endif;
  d2hDatCount := d2hDatCount + 1;
end;

-- entry bookkeeping

procedure FreeIfDone(c: Cqid);
begin
  if !entry[c].expectGo & !entry[c].expectData & !entry[c].expectPull then
    undefine entry[c];
    entry[c].valid := false;
  endif;
end;

procedure ClearReq(c: Cqid);
begin
  undefine req[c];
  req[c].busy := false;
end;

procedure ClosePull(c: Cqid);
begin
  undefine pull[c];
  pull[c].open := false;
end;

procedure ReleaseHeld(a: Addr);
begin
  undefine held[a];
  held[a].valid := false;
  if SnoopCreditAtClose() then
    snpCredit := snpCredit + 1;
  endif;
end;

procedure CloseHeldIfDone(a: Addr);
begin
  if held[a].rspSent & (!held[a].needLine | held[a].lineSent) then
    ReleaseHeld(a);
  endif;
end;

-- agent install when GO and data are both in

procedure TryInstall(c: Cqid);
begin
  if req[c].goSeen & req[c].dataSeen then
    assert req[c].dataAddr = req[c].addr "data matched to the wrong request";
    if req[c].grant = GO_S then
      line[req[c].addr].state := AGT_S;
    else
      line[req[c].addr].state := AGT_E;
    endif;
    line[req[c].addr].fresh := req[c].dataFresh;
    ClearReq(c);
  endif;
end;

-- splitter: H2D response from the link

procedure SplitResponse(op: RspOp; c: Cqid; a: Addr);
begin
  rspCredit := rspCredit - 1;

  if entry[c].valid & entry[c].orphan then
    -- absorb a response for an orphan
    if op = GO_WRITE_PULL then
      entry[c].expectPull := false;
      if RESET_OPEN_PULL = PULL_CLOSED then
        PushD2hData(a, true, false, true, false);
      endif;
    else
      entry[c].expectGo := false;
    endif;
    FreeIfDone(c);
    rspCredit := rspCredit + 1;

  elsif entry[c].valid & op = GO_WRITE_PULL & entry[c].expectPull then
    -- open the write pull record, which outlives the entry
    entry[c].expectPull := false;
    pull[c].open := true;
    pull[c].addr := a;
    FreeIfDone(c);
    assert rspCount < RSP_DEPTH "response queue overflow";
    rspQueue[rspCount].op := op;
    rspQueue[rspCount].cqid := c;
    rspQueue[rspCount].addr := a;
    rspCount := rspCount + 1;

  elsif entry[c].valid & op != GO_WRITE_PULL & entry[c].expectGo then
    entry[c].expectGo := false;
    FreeIfDone(c);
    assert rspCount < RSP_DEPTH "response queue overflow";
    rspQueue[rspCount].op := op;
    rspQueue[rspCount].cqid := c;
    rspQueue[rspCount].addr := a;
    rspCount := rspCount + 1;

  else
    -- drop and count an unexpected response
    dropped := true;
    rspCredit := rspCredit + 1;
  endif;
end;

-- splitter: H2D data line from the link

procedure SplitData(c: Cqid; a: Addr; fresh: boolean);
begin
  datCredit := datCredit - 1;

  if entry[c].valid & entry[c].orphan then
    entry[c].expectData := false;
    FreeIfDone(c);
    datCredit := datCredit + 1;

  elsif entry[c].valid & entry[c].expectData then
    entry[c].expectData := false;
    FreeIfDone(c);
    assert datCount < DAT_DEPTH "data queue overflow";
    datQueue[datCount].cqid := c;
    datQueue[datCount].addr := a;
    datQueue[datCount].fresh := fresh;
    datCount := datCount + 1;

  else
    dropped := true;
    datCredit := datCredit + 1;
  endif;
end;

-- splitter: snoop from the link

procedure SplitSnoop(op: SnpOp; a: Addr);
begin
  snpCredit := snpCredit - 1;

  if inReset | !enabled then
    -- answer for an agent in reset or disabled
    PushD2hRsp(RSP_I_HIT_I, a);
    snpCredit := snpCredit + 1;
  else
    -- tag with the responses queued ahead
    assert snpCount < SNP_DEPTH "snoop queue overflow";
    snpQueue[snpCount].op := op;
    snpQueue[snpCount].addr := a;
    snpQueue[snpCount].ahead := rspCount + (rspPort.valid ? 1 : 0);
    snpCount := snpCount + 1;
  endif;
end;

-- host completes a snoop

procedure HostFinishSnoop(a: Addr);
begin
  alias h: host[a] do
    if h.rspSeen & (!h.needData | h.dataSeen) then
      switch h.rspOp
      case RSP_I_HIT_I, RSP_I_HIT_SE, RSP_I_FWD_M:
        h.dir := DIR_I;
      case RSP_S_HIT_SE, RSP_S_FWD_M:
        h.dir := DIR_S;
      endswitch;

      if h.snoop = SNP_DATA then
        h.cache := HC_S;
      else
        h.cache := HC_M;
      endif;
      h.cacheFresh := h.memFresh;

      undefine h.snoop;
      undefine h.rspSeen;
      undefine h.rspOp;
      undefine h.needData;
      undefine h.dataSeen;
      h.busy := HOST_IDLE;
    endif;
  end;
end;

procedure HostIdle(a: Addr);
begin
  undefine host[a].cqid;
  undefine host[a].grant;
  undefine host[a].goSent;
  undefine host[a].dataSent;
  undefine host[a].pullSent;
  host[a].busy := HOST_IDLE;
end;

-- start state

startstate
begin
  inReset := false;
  enabled := true;
  for a: Addr do
    line[a].state := AGT_I;
    undefine line[a].fresh;
  end;
  for c: Cqid do
    ClearReq(c);
    undefine entry[c];
    entry[c].valid := false;
  end;
  for a: Addr do
    undefine held[a];
    held[a].valid := false;
    undefine writeOwed[a];
    writeOwed[a].valid := false;
  end;
  for c: Cqid do
    ClosePull(c);
  end;

  undefine snpQueue;
  snpCount := 0;
  undefine snpPort;
  snpPort.valid := false;
  undefine rspQueue;
  rspCount := 0;
  undefine rspPort;
  rspPort.valid := false;
  undefine datQueue;
  datCount := 0;
  snpCredit := SNP_DEPTH;
  rspCredit := RSP_DEPTH;
  datCredit := DAT_DEPTH;
  dropped := false;

  d2hReqValid := false;
  undefine d2hReqCqid;
  undefine d2hRsp;
  d2hRspCount := 0;
  undefine d2hDat;
  d2hDatCount := 0;

  for i := 0 to INBOX_DEPTH - 1 do
    undefine inbox[i];
    inbox[i].valid := false;
  end;
  for a: Addr do
    undefine host[a];
    host[a].dir := DIR_I;
    host[a].cache := HC_I;
    host[a].memFresh := true;
    host[a].busy := HOST_IDLE;
  end;
end;

-- agent issues a request

ruleset c: Cqid; a: Addr; op: ReqOp do
  rule "agent sends request"
    RequestReady() & !req[c].busy & !LineBusy(a) &
    ((op = RD_SHARED & line[a].state = AGT_I) |
     (op = RD_OWN & (line[a].state = AGT_I | line[a].state = AGT_S)) |
     (op = DIRTY_EVICT & line[a].state = AGT_M &
      (PULL_CQID_REUSE |
       !exists b: Addr do writeOwed[b].valid & writeOwed[b].cqid = c end)))
  ==>
  begin
    req[c].busy := true;
    req[c].op := op;
    req[c].addr := a;
    if op = DIRTY_EVICT then
      req[c].lost := false;
    else
      req[c].goSeen := false;
      req[c].dataSeen := false;
    endif;
    d2hReqValid := true;
    d2hReqCqid := c;
  end;
end;

-- request wins the arbiter and allocates its entry

rule "arbiter grants request"
  d2hReqValid & InboxFree()
==>
var
  c: Cqid;
  placed: boolean;
begin
  c := d2hReqCqid;
  assert !entry[c].valid "allocation of a live entry";
  entry[c].valid := true;
  entry[c].orphan := false;
  entry[c].expectGo := req[c].op != DIRTY_EVICT;
  entry[c].expectData := req[c].op != DIRTY_EVICT;
  entry[c].expectPull := req[c].op = DIRTY_EVICT;
  entry[c].addr := req[c].addr;

  placed := false;
  for i := 0 to INBOX_DEPTH - 1 do
    if !placed & !inbox[i].valid then
      inbox[i].valid := true;
      inbox[i].cqid := c;
      inbox[i].op := req[c].op;
      inbox[i].addr := req[c].addr;
      placed := true;
    endif;
  end;

  d2hReqValid := false;
  undefine d2hReqCqid;
end;

-- agent writes or drops a line

ruleset a: Addr do
  rule "agent writes line"
    !inReset & AgentOwner(a) & !LineBusy(a)
  ==>
  begin
    line[a].state := AGT_M;
    line[a].fresh := true;
    StaleOtherCopies(a);
  end;

  rule "agent drops clean line"
    !inReset & (line[a].state = AGT_S | line[a].state = AGT_E) & !LineBusy(a)
  ==>
  begin
    line[a].state := AGT_I;
    undefine line[a].fresh;
  end;
end;

-- agent port presents a response

rule "port loads response"
  !inReset & rspCount > 0 & !rspPort.valid
==>
begin
  rspPort.valid := true;
  rspPort.response := rspQueue[0];
  for i := 0 to RSP_DEPTH - 1 do
    if i + 1 < RSP_DEPTH then
      rspQueue[i] := rspQueue[i + 1];
    endif;
  end;
  undefine rspQueue[RSP_DEPTH - 1];
  rspCount := rspCount - 1;
  rspCredit := rspCredit + 1;
end;

-- agent port presents a snoop once the responses ahead allow it

rule "port loads snoop"
  !inReset & snpCount > 0 & !snpPort.valid &
  (snpQueue[0].ahead = 0 |
   (SNOOP_ORDER = ORDER_PRESENTED & snpQueue[0].ahead = 1 & rspPort.valid))
==>
begin
  snpPort.valid := true;
  snpPort.snoop := snpQueue[0];
  for i := 0 to SNP_DEPTH - 1 do
    if i + 1 < SNP_DEPTH then
      snpQueue[i] := snpQueue[i + 1];
    endif;
  end;
  undefine snpQueue[SNP_DEPTH - 1];
  snpCount := snpCount - 1;
  if !SnoopCreditAtClose() then
    snpCredit := snpCredit + 1;
  endif;
end;

-- agent accepts the presented response

rule "agent accepts response"
  !inReset & rspPort.valid
==>
var
  r: Response;
begin
  r := rspPort.response;
  undefine rspPort;
  rspPort.valid := false;

  -- count the response off every waiting snoop
  for i := 0 to SNP_DEPTH - 1 do
    if i < snpCount then
      if snpQueue[i].ahead > 0 then
        snpQueue[i].ahead := snpQueue[i].ahead - 1;
      endif;
    endif;
  end;
  if snpPort.valid then
    if snpPort.snoop.ahead > 0 then
      snpPort.snoop.ahead := snpPort.snoop.ahead - 1;
    endif;
  endif;

  assert req[r.cqid].busy "response for a free CQID";
  assert req[r.cqid].addr = r.addr "response matched to the wrong request";
  if r.op = GO_WRITE_PULL then
    -- the CQID is free again once the pull is taken
    assert req[r.cqid].op = DIRTY_EVICT "unexpected write pull";
    assert !writeOwed[r.addr].valid "second write pull for a line";
    writeOwed[r.addr].valid := true;
    writeOwed[r.addr].cqid := r.cqid;
    writeOwed[r.addr].lost := req[r.cqid].lost;
    ClearReq(r.cqid);
  else
    assert req[r.cqid].op != DIRTY_EVICT & !req[r.cqid].goSeen "unexpected GO";
    req[r.cqid].goSeen := true;
    req[r.cqid].grant := r.op;
    TryInstall(r.cqid);
  endif;
end;

-- agent sends the pulled write data

ruleset a: Addr do
  rule "agent sends write data"
    !inReset & writeOwed[a].valid
  ==>
  begin
    if writeOwed[a].lost then
      PushD2hData(a, true, true, false, false);
    else
      PushD2hData(a, true, false, false, line[a].fresh);
      line[a].state := AGT_I;
      undefine line[a].fresh;
    endif;
    undefine writeOwed[a];
    writeOwed[a].valid := false;

    -- close the record that the line's UQID matches
    for c: Cqid do
      if pull[c].open & pull[c].addr = a then
        ClosePull(c);
      endif;
    end;
  end;
end;

-- agent accepts the head data line

rule "agent accepts data"
  !inReset & datCount > 0
==>
var
  d: DataLine;
begin
  d := datQueue[0];
  for i := 0 to DAT_DEPTH - 1 do
    if i + 1 < DAT_DEPTH then
      datQueue[i] := datQueue[i + 1];
    endif;
  end;
  undefine datQueue[DAT_DEPTH - 1];
  datCount := datCount - 1;
  datCredit := datCredit + 1;

  assert req[d.cqid].busy "data for a free CQID";
  assert req[d.cqid].op != DIRTY_EVICT & !req[d.cqid].dataSeen "unexpected data";
  req[d.cqid].dataSeen := true;
  req[d.cqid].dataFresh := d.fresh;
  req[d.cqid].dataAddr := d.addr;
  TryInstall(d.cqid);
end;

-- agent accepts the presented snoop

rule "agent accepts snoop"
  !inReset & snpPort.valid
==>
var
  a: Addr;
begin
  if CHECK_ORDER then
    assert snpPort.snoop.ahead = 0 "snoop accepted ahead of an earlier response";
  endif;
  a := snpPort.snoop.addr;
  assert !held[a].valid "second snoop held for a line";
  held[a].valid := true;
  held[a].op := snpPort.snoop.op;
  held[a].answered := false;
  held[a].rspSent := false;
  held[a].needLine := false;
  held[a].lineSent := false;
  undefine snpPort;
  snpPort.valid := false;
end;

-- agent decides its answer to a held snoop

procedure AnswerSnoop(a: Addr);
var
  evicting: boolean;
begin
  evicting := false;
  for c: Cqid do
    if req[c].busy & req[c].addr = a & req[c].op = DIRTY_EVICT & !req[c].lost then
      evicting := true;
      req[c].lost := true;
    endif;
  end;
  if writeOwed[a].valid & !writeOwed[a].lost then
    evicting := true;
    writeOwed[a].lost := true;
  endif;

  alias h: held[a] do
    h.answered := true;
    switch line[a].state
    case AGT_I:
      h.rspOp := RSP_I_HIT_I;
    case AGT_S:
      if h.op = SNP_INV then
        h.rspOp := RSP_I_HIT_SE;
        line[a].state := AGT_I;
        undefine line[a].fresh;
      else
        h.rspOp := RSP_S_HIT_SE;
      endif;
    case AGT_E:
      if h.op = SNP_INV then
        h.rspOp := RSP_I_HIT_SE;
        line[a].state := AGT_I;
        undefine line[a].fresh;
      else
        h.rspOp := RSP_S_HIT_SE;
        line[a].state := AGT_S;
      endif;
    case AGT_M:
      h.needLine := true;
      h.lineFresh := line[a].fresh;
      if h.op = SNP_INV | evicting then
        h.rspOp := RSP_I_FWD_M;
        line[a].state := AGT_I;
        undefine line[a].fresh;
      else
        h.rspOp := RSP_S_FWD_M;
        line[a].state := AGT_S;
      endif;
    endswitch;
    if !h.needLine then
      undefine h.lineFresh;
    endif;
  end;
end;

-- agent answers a held snoop, response or promised line first

ruleset a: Addr do
  rule "agent answers snoop"
    !inReset & held[a].valid & !held[a].answered & !WaitsForReadData(a)
  ==>
  begin
    AnswerSnoop(a);
    PushD2hRsp(held[a].rspOp, a);
    held[a].rspSent := true;
    CloseHeldIfDone(a);
  end;

  rule "agent sends snoop line first"
    !inReset & held[a].valid & !held[a].answered & !WaitsForReadData(a) &
    line[a].state = AGT_M
  ==>
  begin
    AnswerSnoop(a);
    PushD2hData(a, false, false, false, held[a].lineFresh);
    held[a].lineSent := true;
  end;

  rule "agent sends snoop response"
    !inReset & held[a].valid & held[a].answered & !held[a].rspSent
  ==>
  begin
    PushD2hRsp(held[a].rspOp, a);
    held[a].rspSent := true;
    CloseHeldIfDone(a);
  end;

  rule "agent sends snoop line"
    !inReset & held[a].valid & held[a].answered & held[a].needLine & !held[a].lineSent
  ==>
  begin
    PushD2hData(a, false, false, false, held[a].lineFresh);
    held[a].lineSent := true;
    CloseHeldIfDone(a);
  end;
end;

-- host starts a device request

ruleset i: 0..INBOX_DEPTH - 1 do
  rule "host serves device request"
    inbox[i].valid & host[inbox[i].addr].busy = HOST_IDLE
  ==>
  var
    a: Addr;
  begin
    a := inbox[i].addr;
    alias h: host[a] do
      h.cqid := inbox[i].cqid;
      switch inbox[i].op
      case RD_OWN:
        if h.cache = HC_M then
          h.memFresh := h.cacheFresh;
        endif;
        h.cache := HC_I;
        undefine h.cacheFresh;
        h.dir := DIR_E;
        h.grant := GO_E;
        h.goSent := false;
        h.dataSent := false;
        h.busy := HOST_GRANT;
      case RD_SHARED:
        if h.cache = HC_M then
          h.memFresh := h.cacheFresh;
          h.cache := HC_S;
        endif;
        h.dir := DIR_S;
        h.grant := GO_S;
        h.goSent := false;
        h.dataSent := false;
        h.busy := HOST_GRANT;
      case DIRTY_EVICT:
        h.pullSent := false;
        h.busy := HOST_PULL;
      endswitch;
    end;
    undefine inbox[i];
    inbox[i].valid := false;
  end;
end;

-- host sends on the H2D channels

ruleset a: Addr do
  rule "host sends GO"
    host[a].busy = HOST_GRANT & !host[a].goSent & rspCredit > 0
  ==>
  begin
    SplitResponse(host[a].grant, host[a].cqid, a);
    host[a].goSent := true;
    if host[a].dataSent then
      HostIdle(a);
    endif;
  end;

  rule "host sends data"
    host[a].busy = HOST_GRANT & !host[a].dataSent & datCredit > 0
  ==>
  begin
    SplitData(host[a].cqid, a, host[a].memFresh);
    host[a].dataSent := true;
    if host[a].goSent then
      HostIdle(a);
    endif;
  end;

  rule "host sends write pull"
    host[a].busy = HOST_PULL & !host[a].pullSent & rspCredit > 0
  ==>
  begin
    SplitResponse(GO_WRITE_PULL, host[a].cqid, a);
    host[a].pullSent := true;
  end;
end;

-- host sends a GO and the next snoop to that line in one link cycle

ruleset a: Addr; want: SnpOp do
  rule "host sends GO and snoop together"
    host[a].busy = HOST_GRANT & host[a].dataSent & !host[a].goSent &
    rspCredit > 0 & snpCredit > 0 &
    ((want = SNP_DATA & host[a].cache = HC_I & host[a].grant = GO_E) |
     (want = SNP_INV & host[a].cache != HC_M))
  ==>
  var
    grant: RspOp;
    c: Cqid;
  begin
    grant := host[a].grant;
    c := host[a].cqid;
    HostIdle(a);
    alias h: host[a] do
      h.busy := HOST_SNOOP;
      h.snoop := want;
      h.rspSeen := false;
      h.needData := false;
      h.dataSeen := false;
    end;

    -- the splitter handles both messages of the cycle
    if TAG_SAME_CYCLE then
      SplitResponse(grant, c, a);
      SplitSnoop(want, a);
    else
      SplitSnoop(want, a);
      SplitResponse(grant, c, a);
    endif;
  end;
end;

-- host cache asks for a line

ruleset a: Addr; want: SnpOp do
  rule "host cache requests line"
    host[a].busy = HOST_IDLE &
    ((want = SNP_DATA & host[a].cache = HC_I) |
     (want = SNP_INV & host[a].cache != HC_M)) &
    (host[a].dir = DIR_I | (want = SNP_DATA & host[a].dir = DIR_S) | snpCredit > 0)
  ==>
  begin
    alias h: host[a] do
      if h.dir = DIR_I | (want = SNP_DATA & h.dir = DIR_S) then
        if want = SNP_DATA then
          h.cache := HC_S;
        else
          h.cache := HC_M;
        endif;
        h.cacheFresh := h.memFresh;
      else
        h.busy := HOST_SNOOP;
        h.snoop := want;
        h.rspSeen := false;
        h.needData := false;
        h.dataSeen := false;
        SplitSnoop(want, a);
      endif;
    end;
  end;

  rule "host cache writes line"
    want = SNP_INV & host[a].busy = HOST_IDLE & host[a].cache = HC_M
  ==>
  begin
    host[a].cacheFresh := true;
    StaleOtherCopies(a);
  end;

  rule "host cache evicts line"
    want = SNP_INV & host[a].busy = HOST_IDLE & host[a].cache != HC_I
  ==>
  begin
    if host[a].cache = HC_M then
      host[a].memFresh := host[a].cacheFresh;
    endif;
    host[a].cache := HC_I;
    undefine host[a].cacheFresh;
  end;
end;

-- host takes D2H responses and data

rule "host takes snoop response"
  d2hRspCount > 0
==>
var
  r: D2hRsp;
begin
  r := d2hRsp[0];
  for i := 0 to D2H_DEPTH - 1 do
    if i + 1 < D2H_DEPTH then
      d2hRsp[i] := d2hRsp[i + 1];
    endif;
  end;
  undefine d2hRsp[D2H_DEPTH - 1];
  d2hRspCount := d2hRspCount - 1;

  alias h: host[r.addr] do
    assert h.busy = HOST_SNOOP & !h.rspSeen "unexpected snoop response";
    assert h.snoop = SNP_DATA | r.op = RSP_I_HIT_I | r.op = RSP_I_HIT_SE | r.op = RSP_I_FWD_M
      "snoop response keeps a line that SnpInv removes";
    h.rspSeen := true;
    h.rspOp := r.op;
    h.needData := r.op = RSP_I_FWD_M | r.op = RSP_S_FWD_M;
    HostFinishSnoop(r.addr);
  end;
end;

rule "host takes data"
  d2hDatCount > 0
==>
var
  d: D2hData;
begin
  d := d2hDat[0];
  for i := 0 to D2H_DEPTH - 1 do
    if i + 1 < D2H_DEPTH then
      d2hDat[i] := d2hDat[i + 1];
    endif;
  end;
  undefine d2hDat[D2H_DEPTH - 1];
  d2hDatCount := d2hDatCount - 1;

  alias h: host[d.addr] do
    if d.write then
      assert h.busy = HOST_PULL & h.pullSent "unexpected write data";
      if d.poison then
        h.dir := DIR_I;
      elsif !d.bogus then
        h.memFresh := d.fresh;
        h.dir := DIR_I;
      endif;
      HostIdle(d.addr);
    else
      -- a poisoned line stands for data lost at the reset
      assert h.busy = HOST_SNOOP & !h.dataSeen & !d.bogus "unexpected snoop data";
      if !d.poison then
        h.memFresh := d.fresh;
      endif;
      h.dataSeen := true;
      HostFinishSnoop(d.addr);
    endif;
  end;
end;

-- agent reset

rule "agent reset asserted"
  !inReset
==>
begin
  inReset := true;

  -- drop D2H responses and data that the block holds
  if FLUSH_D2H_AT_RESET then
    undefine d2hRsp;
    d2hRspCount := 0;
    undefine d2hDat;
    d2hDatCount := 0;
  endif;

  -- lose the cache, dirty lines included
  for a: Addr do
    if line[a].state = AGT_M then
      host[a].memFresh := true;
    endif;
    line[a].state := AGT_I;
    undefine line[a].fresh;
  end;
  for c: Cqid do
    ClearReq(c);
  end;

  -- close the snoops that the agent holds
  for a: Addr do
    if held[a].valid then
      if !held[a].rspSent then
        if RESET_OPEN_SNOOP = SNOOP_CLOSED & held[a].answered & held[a].lineSent then
          PushD2hRsp(RSP_I_FWD_M, a);
        elsif RESET_OPEN_SNOOP != SNOOP_QUEUED_ONLY then
          PushD2hRsp(RSP_I_HIT_I, a);
        endif;
      elsif held[a].needLine & !held[a].lineSent then
        host[a].memFresh := true;
        if RESET_OPEN_SNOOP = SNOOP_CLOSED | RESET_OPEN_SNOOP = SNOOP_HIT_I_AFTER_LINE then
          PushD2hData(a, false, false, true, false);
        endif;
      endif;
      ReleaseHeld(a);
    endif;
  end;

  -- close the open write pulls with poisoned lines
  for c: Cqid do
    if pull[c].open & RESET_OPEN_PULL = PULL_CLOSED then
      PushD2hData(pull[c].addr, true, false, true, false);
    endif;
    ClosePull(c);
  end;
  for a: Addr do
    undefine writeOwed[a];
    writeOwed[a].valid := false;
  end;

  -- flush queued snoops with RspIHitI
  if snpPort.valid then
    PushD2hRsp(RSP_I_HIT_I, snpPort.snoop.addr);
  endif;
  if snpPort.valid & SnoopCreditAtClose() then
    snpCredit := snpCredit + 1;
  endif;
  undefine snpPort;
  snpPort.valid := false;
  for i := 0 to SNP_DEPTH - 1 do
    if i < snpCount then
      PushD2hRsp(RSP_I_HIT_I, snpQueue[i].addr);
    endif;
  end;
  undefine snpQueue;
  snpCredit := snpCredit + snpCount;
  snpCount := 0;

  -- flush responses, whose write pulls the records have closed
  undefine rspPort;
  rspPort.valid := false;
  undefine rspQueue;
  rspCredit := rspCredit + rspCount;
  rspCount := 0;

  -- flush data lines
  undefine datQueue;
  datCredit := datCredit + datCount;
  datCount := 0;

  -- drop the request that has not won the arbiter
  d2hReqValid := false;
  undefine d2hReqCqid;

  -- orphan or free the live entries
  for c: Cqid do
    if entry[c].valid then
      if ORPHAN_RULE then
        entry[c].orphan := true;
      else
        undefine entry[c];
        entry[c].valid := false;
      endif;
    endif;
  end;
end;

rule "agent reset released"
  inReset
==>
begin
  inReset := false;
end;

-- software disables and enables the agent

rule "software disables agent"
  enabled & !d2hReqValid &
  snpCount = 0 & !snpPort.valid & rspCount = 0 & !rspPort.valid & datCount = 0 &
  (forall c: Cqid do !entry[c].valid end) &
  (forall a: Addr do !held[a].valid end) &
  (forall c: Cqid do !pull[c].open end) &
  (AGENT_DISABLE = DISABLE_WHEN_QUIET |
   ((forall a: Addr do !writeOwed[a].valid end) &
    (forall c: Cqid do !req[c].busy end) &
    (forall a: Addr do line[a].state = AGT_I end)))
==>
begin
  enabled := false;
end;

rule "software enables agent"
  !enabled
==>
begin
  enabled := true;
end;

-- ownership

invariant "never two owners"
  forall a: Addr do
    !(AgentOwner(a) & host[a].cache != HC_I) &
    !(AgentValid(a) & host[a].cache = HC_M)
  end;

invariant "host tracks the agent copy"
  forall a: Addr do
    (AgentValid(a) -> host[a].dir != DIR_I) &
    (AgentOwner(a) -> host[a].dir = DIR_E)
  end;

-- data

invariant "agent data is the latest written"
  forall a: Addr do
    AgentValid(a) -> line[a].fresh
  end;

invariant "host cache data is the latest written"
  forall a: Addr do
    host[a].cache != HC_I -> host[a].cacheFresh
  end;

-- credits

invariant "credits match free queue space"
  (SnoopCreditAtClose() ->
     snpCredit + snpCount + (snpPort.valid ? 1 : 0) + HeldCount() = SNP_DEPTH) &
  (!SnoopCreditAtClose() -> snpCredit + snpCount = SNP_DEPTH) &
  rspCredit + rspCount = RSP_DEPTH &
  datCredit + datCount = DAT_DEPTH;

invariant "no response is dropped as unexpected"
  ORPHAN_RULE -> !dropped;

-- host waits only on messages still in flight

function SnoopInFlight(a: Addr): boolean;
begin
  for i := 0 to SNP_DEPTH - 1 do
    if i < snpCount then
      if snpQueue[i].addr = a then
        return true;
      endif;
    endif;
  end;
  if snpPort.valid then
    if snpPort.snoop.addr = a then
      return true;
    endif;
  endif;
  if held[a].valid & !held[a].rspSent then
    return true;
  endif;
  for i := 0 to D2H_DEPTH - 1 do
    if i < d2hRspCount then
      if d2hRsp[i].addr = a then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function DataInFlight(a: Addr; write: boolean): boolean;
begin
  for i := 0 to D2H_DEPTH - 1 do
    if i < d2hDatCount then
      if d2hDat[i].addr = a & d2hDat[i].write = write then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function PullInFlight(a: Addr): boolean;
begin
  for i := 0 to RSP_DEPTH - 1 do
    if i < rspCount then
      if rspQueue[i].op = GO_WRITE_PULL & rspQueue[i].addr = a then
        return true;
      endif;
    endif;
  end;
  if rspPort.valid then
    if rspPort.response.op = GO_WRITE_PULL & rspPort.response.addr = a then
      return true;
    endif;
  endif;
  return writeOwed[a].valid | DataInFlight(a, true);
end;

invariant "every snoop the host waits on is in flight"
  forall a: Addr do
    host[a].busy = HOST_SNOOP ->
      (!host[a].rspSeen -> SnoopInFlight(a)) &
      (host[a].rspSeen & host[a].needData & !host[a].dataSeen ->
         DataInFlight(a, false) | (held[a].valid & held[a].needLine & !held[a].lineSent))
  end;

invariant "every write pull the host waits on is in flight"
  forall a: Addr do
    host[a].busy = HOST_PULL & host[a].pullSent -> PullInFlight(a)
  end;

-- every request and snoop completes

liveness "every request and snoop completes"
  !d2hReqValid & snpCount = 0 & !snpPort.valid &
  rspCount = 0 & !rspPort.valid & datCount = 0 &
  d2hRspCount = 0 & d2hDatCount = 0 &
  (forall c: Cqid do !req[c].busy & !entry[c].valid & !pull[c].open end) &
  (forall a: Addr do !held[a].valid & !writeOwed[a].valid end) &
  (forall i: 0..INBOX_DEPTH - 1 do !inbox[i].valid end) &
  (forall a: Addr do host[a].busy = HOST_IDLE end);

-- cases the run must reach

cover "a snoop waits behind a response"
  snpCount > 0 & snpQueue[0].ahead > 0;

cover "the agent holds a snoop until its data arrives"
  exists a: Addr do held[a].valid & WaitsForReadData(a) end;

cover "the agent holds two snoops"
  forall a: Addr do held[a].valid end;

cover "a snoop line is owed after its response"
  exists a: Addr do held[a].valid & held[a].rspSent & !held[a].lineSent end;

cover "a snoop response is owed after its line"
  exists a: Addr do held[a].valid & held[a].lineSent & !held[a].rspSent end;

cover "a write pull record outlives a reuse of its CQID"
  exists c: Cqid do pull[c].open & req[c].busy end;

cover "a poisoned line holds the request ready low"
  !inReset & enabled & !AnyOrphan() & PoisonQueued();

cover "a snoop meets the agent in reset"
  inReset & exists a: Addr do host[a].busy = HOST_SNOOP end;

cover "an orphan holds the request ready low"
  !inReset & enabled & AnyOrphan();

cover "a snoop takes a line that is being evicted"
  exists a: Addr do writeOwed[a].valid & writeOwed[a].lost end;
