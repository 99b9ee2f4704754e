-- Request tracker pipeline model

const
  ORPHAN_RULE: true;
  GRANT_IN_RESET_CYCLE: false;
  FREE_FROM_MERGED_UPDATE: true;
  DROP_RETURNS_CREDIT: true;
  INJECT_ERRORS: true;
  WRITE_LINES: false;
  DECIDE_AT_SAMPLE: false;

  RSP_DEPTH: 1;
  DAT_DEPTH: 1;

type
  Agent: 0..1;
  Cqid: 0..1;
  Slot: 0..1;
  Beats: 0..2;
  RspCount: 0..RSP_DEPTH;
  DatCount: 0..DAT_DEPTH;
  InFlight: 0..4;

  ReqOp: enum { READ, WRITE };
  RspOp: enum { GO, WRITE_PULL };
  Verdict: enum { DELIVER, ABSORB, DROP };

  -- live state of an entry, kept in flops
  Entry: record
    valid: boolean;
    orphan: boolean;
    expectGo: boolean;
    beats: Beats;
    expectPull: boolean;
  end;

  -- write pull record, open until the agent's line for the pull is taken
  PullRecord: record
    open: boolean;
    slot: Slot;
    firstBeat: boolean;
  end;

  -- stale (issued before the agent's last reset) and spurious (an injected
  -- error) are checking fields with no hardware behind them
  Request: record
    valid: boolean;
    agent: Agent;
    cqid: Cqid;
    op: ReqOp;
    stale: boolean;
  end;

  HostItem: record
    valid: boolean;
    op: ReqOp;
    rspSent: boolean;
    lineSent: boolean;
    stale: boolean;
  end;

  Message: record
    valid: boolean;
    agent: Agent;
    cqid: Cqid;
    slot: Slot;
    op: RspOp;
    stale: boolean;
    spurious: boolean;
  end;

  Beat: record
    valid: boolean;
    second: boolean;
    agent: Agent;
    cqid: Cqid;
    stale: boolean;
    spurious: boolean;
  end;

  QueuedResponse: record
    valid: boolean;
    cqid: Cqid;
    slot: Slot;
    op: RspOp;
    stale: boolean;
  end;

  QueuedLine: record
    beats: Beats;
    cqid: Cqid;
    stale: boolean;
  end;

  AgentRequest: record
    busy: boolean;
    op: ReqOp;
    goSeen: boolean;
    lineSeen: boolean;
  end;

  -- a D2H line beat, named by the pull's UQID {CQID, slot}
  WriteBeat: record
    valid: boolean;
    cqid: Cqid;
    slot: Slot;
    second: boolean;
  end;

  WriteOwed: record
    valid: boolean;
    cqid: Cqid;
    slot: Slot;
    firstSent: boolean;
  end;

var
  -- agent side
  rst: array[Agent] of boolean;
  rstSampled: array[Agent] of boolean;
  agentReq: array[Agent] of array[Cqid] of AgentRequest;
  agentWrite: array[Agent] of WriteOwed;
  beatPin: array[Agent] of WriteBeat;

  -- D2H request path
  readyReg: array[Agent] of boolean;
  reqQueue: array[Agent] of Request;
  favour: Agent;
  egress: Request;

  -- tracker flops
  entry: array[Agent] of array[Cqid] of Entry;
  pullRecord: array[Agent] of array[Cqid] of PullRecord;
  closing: array[Agent] of boolean;
  beatIn: array[Agent] of WriteBeat;

  -- host and link
  pool: array[Agent] of array[Cqid] of array[Slot] of HostItem;
  rspPin: Message;
  datPin: Beat;
  secondBeat: Beat;
  rspCredit: array[Agent] of RspCount;
  datCredit: array[Agent] of DatCount;

  -- ingress registers, looked up by the splitter in the next cycle
  inRsp: Message;
  inDat: Beat;
  lineVerdict: Verdict;

  -- H2D queues
  rspQueue: array[Agent] of QueuedResponse;
  datQueue: array[Agent] of QueuedLine;

-- utility functions

function Usable(a: Agent; c: Cqid; op: ReqOp): boolean;
begin
  -- agent 1 never uses CQID 1, which is kept for injected errors
  if !WRITE_LINES then
    return a = 0 | c = 0;
  endif;

  -- with write lines each agent has one CQID and only agent 0 writes, to bound the search
  return c = 0 & (op = READ | a = 0);
end;

procedure ReturnRspCredit(a: Agent);
begin
  assert rspCredit[a] < RSP_DEPTH "response credit returned twice";
  rspCredit[a] := rspCredit[a] + 1;
end;

procedure ReturnDatCredit(a: Agent);
begin
  assert datCredit[a] < DAT_DEPTH "data credit returned twice";
  datCredit[a] := datCredit[a] + 1;
end;

procedure FreeEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure CloseRecord(var r: PullRecord);
begin
  undefine r;
  r.open := false;
end;

procedure ClearBeat(var b: WriteBeat);
begin
  undefine b;
  b.valid := false;
end;

-- host takes a D2H line for a write pull, the agent's or a poisoned one

procedure HostTakesLine(a: Agent; c: Cqid; s: Slot);
begin
  alias p: pool[a][c][s] do
    assert p.valid & p.op = WRITE & p.rspSent "two lines for one write pull";
    undefine p;
    p.valid := false;
  end;
end;

-- start state

startstate
begin
  for a: Agent do
    rst[a] := false;
    rstSampled[a] := false;
    readyReg[a] := true;
    undefine reqQueue[a];
    reqQueue[a].valid := false;
    rspCredit[a] := RSP_DEPTH;
    datCredit[a] := DAT_DEPTH;
    undefine rspQueue[a];
    rspQueue[a].valid := false;
    undefine datQueue[a];
    datQueue[a].beats := 0;
    closing[a] := false;
    undefine agentWrite[a];
    agentWrite[a].valid := false;
    ClearBeat(beatPin[a]);
    ClearBeat(beatIn[a]);
    for c: Cqid do
      CloseRecord(pullRecord[a][c]);
      undefine agentReq[a][c];
      agentReq[a][c].busy := false;
      FreeEntry(entry[a][c]);
      for s: Slot do
        undefine pool[a][c][s];
        pool[a][c][s].valid := false;
      end;
    end;
  end;
  favour := 0;
  undefine egress;
  egress.valid := false;
  undefine rspPin;
  rspPin.valid := false;
  undefine datPin;
  datPin.valid := false;
  undefine secondBeat;
  secondBeat.valid := false;
  undefine inRsp;
  inRsp.valid := false;
  undefine inDat;
  inDat.valid := false;
  undefine lineVerdict;
end;

-- one clk_link cycle

rule "clock edge"
  true
==>
var
  cur: array[Agent] of array[Cqid] of Entry;
  granted: boolean;
  grant: Request;
  rspHit: boolean;
  datHit: boolean;
  verdict: Verdict;
  a: Agent;
  c: Cqid;
  settled: array[Agent] of boolean;
begin
  cur := entry;

  -- poison decision waits for the beats taken before the reset
  for i: Agent do
    if DECIDE_AT_SAMPLE then
      settled[i] := rst[i] & !rstSampled[i];
    else
      settled[i] := closing[i] & !beatIn[i].valid;
    endif;
  end;

  -- deliver the egress request to the host
  if egress.valid then
    alias p: pool[egress.agent][egress.cqid] do
      assert !p[0].valid | !p[1].valid "host holds a CQID twice over";
      if !p[0].valid then
        p[0].valid := true;
        p[0].op := egress.op;
        p[0].rspSent := false;
        p[0].lineSent := egress.op = WRITE;
        p[0].stale := egress.stale;
      else
        p[1].valid := true;
        p[1].op := egress.op;
        p[1].rspSent := false;
        p[1].lineSent := egress.op = WRITE;
        p[1].stale := egress.stale;
      endif;
    end;
    undefine egress;
    egress.valid := false;
  endif;

  -- arbitrate, skipping an agent whose reset is sampled
  granted := false;
  undefine grant;
  for k: Agent do
    if !granted & reqQueue[(favour + k) % 2].valid &
       (!rst[(favour + k) % 2] | GRANT_IN_RESET_CYCLE) then
      granted := true;
      grant := reqQueue[(favour + k) % 2];
    endif;
  end;
  if granted then
    egress := grant;
    favour := (grant.agent + 1) % 2;
    undefine reqQueue[grant.agent];
    reqQueue[grant.agent].valid := false;
  endif;

  -- look up the response register
  rspHit := false;
  if inRsp.valid then
    a := inRsp.agent;
    c := inRsp.cqid;
    rspHit := cur[a][c].valid &
              ((inRsp.op = GO & cur[a][c].expectGo) |
               (inRsp.op = WRITE_PULL & cur[a][c].expectPull));
    if rspHit then
      if inRsp.op = GO then
        entry[a][c].expectGo := false;
      else
        entry[a][c].expectPull := false;
      endif;
      if cur[a][c].orphan | rst[a] then
        ReturnRspCredit(a);
        if WRITE_LINES & inRsp.op = WRITE_PULL then
          HostTakesLine(a, c, inRsp.slot);
        endif;
      else
        assert !inRsp.stale "stale response matched to a live entry";
        if WRITE_LINES & inRsp.op = WRITE_PULL then
          pullRecord[a][c].open := true;
          pullRecord[a][c].slot := inRsp.slot;
          pullRecord[a][c].firstBeat := false;
        endif;
        assert !rspQueue[a].valid "response queue overflow";
        rspQueue[a].valid := true;
        rspQueue[a].cqid := c;
        if WRITE_LINES then
          rspQueue[a].slot := inRsp.slot;
        endif;
        rspQueue[a].op := inRsp.op;
        rspQueue[a].stale := inRsp.stale;
      endif;
    else
      assert inRsp.spurious | (!ORPHAN_RULE & inRsp.stale) "expected response dropped";
      if DROP_RETURNS_CREDIT then
        ReturnRspCredit(a);
      endif;
    endif;
  endif;

  -- look up the data register, a line at its first beat
  datHit := false;
  if inDat.valid then
    a := inDat.agent;
    c := inDat.cqid;
    if !inDat.second then
      if cur[a][c].valid & cur[a][c].beats = 2 then
        if cur[a][c].orphan | rst[a] then
          verdict := ABSORB;
        else
          verdict := DELIVER;
        endif;
      else
        verdict := DROP;
      endif;
      lineVerdict := verdict;
    else
      verdict := lineVerdict;
      if verdict != DROP & !cur[a][c].valid then
        verdict := DROP;
      elsif verdict = DELIVER & (cur[a][c].orphan | rst[a]) then
        verdict := ABSORB;
      endif;
      undefine lineVerdict;
    endif;

    if verdict = DROP then
      assert inDat.spurious | (!ORPHAN_RULE & inDat.stale) "expected data dropped";
    else
      assert cur[a][c].valid & cur[a][c].beats = (inDat.second ? 1 : 2) "beat count lost";
      datHit := true;
      entry[a][c].beats := cur[a][c].beats - 1;
    endif;

    if verdict = DELIVER then
      assert !inDat.stale "stale data matched to a live entry";
      if !inDat.second then
        assert datQueue[a].beats = 0 "data queue overflow";
        datQueue[a].beats := 1;
        datQueue[a].cqid := c;
        datQueue[a].stale := inDat.stale;
      else
        assert datQueue[a].beats = 1 & datQueue[a].cqid = c "second beat without its first";
        datQueue[a].beats := 2;
      endif;
    elsif inDat.second & (verdict = ABSORB | DROP_RETURNS_CREDIT) then
      -- return the credit of an absorbed or dropped line at its last beat
      ReturnDatCredit(a);
    endif;
  endif;

  -- take the agents' D2H write beats
  for i: Agent do
    if beatIn[i].valid then
      alias b: beatIn[i] do
        alias r: pullRecord[i][b.cqid] do
          if r.open & r.slot = b.slot then
            if b.second then
              assert r.firstBeat "second beat without its first";
              CloseRecord(r);
            else
              r.firstBeat := true;
            endif;
          endif;
        end;
        if b.second then
          HostTakesLine(i, b.cqid, b.slot);
        endif;
      end;
    endif;
  end;

  -- send a poisoned line for each write pull left open by a reset
  for i: Agent do
    if settled[i] then
      for j: Cqid do
        if pullRecord[i][j].open then
          HostTakesLine(i, j, pullRecord[i][j].slot);
          CloseRecord(pullRecord[i][j]);
        endif;
      end;
      closing[i] := false;
    endif;
  end;

  -- free entries that expect nothing more
  for i: Agent do
    for j: Cqid do
      if cur[i][j].valid then
        if FREE_FROM_MERGED_UPDATE then
          if !entry[i][j].expectGo & entry[i][j].beats = 0 & !entry[i][j].expectPull then
            FreeEntry(entry[i][j]);
          endif;
        else
          -- each lookup path frees from its own field and the other's old value
          if (rspHit & inRsp.agent = i & inRsp.cqid = j & cur[i][j].beats = 0) |
             (datHit & inDat.agent = i & inDat.cqid = j & cur[i][j].beats = 1 &
              !cur[i][j].expectGo & !cur[i][j].expectPull) then
            FreeEntry(entry[i][j]);
          endif;
        endif;
      endif;
    end;
  end;

  -- orphan or free the entries of an agent in reset
  for i: Agent do
    if rst[i] then
      for j: Cqid do
        if entry[i][j].valid then
          if ORPHAN_RULE then
            entry[i][j].orphan := true;
          else
            FreeEntry(entry[i][j]);
          endif;
        endif;
      end;
    endif;
  end;

  -- allocate the granted entry
  if granted then
    a := grant.agent;
    c := grant.cqid;
    assert !cur[a][c].valid "allocation of a live entry";
    entry[a][c].valid := true;
    entry[a][c].orphan := false;
    entry[a][c].expectGo := grant.op = READ;
    entry[a][c].beats := (grant.op = READ ? 2 : 0);
    entry[a][c].expectPull := grant.op = WRITE;
  endif;

  -- flush the queues of an agent in reset
  for i: Agent do
    if rst[i] then
      if WRITE_LINES & !rstSampled[i] & !DECIDE_AT_SAMPLE then
        closing[i] := true;
      endif;
      rstSampled[i] := true;
      if reqQueue[i].valid then
        undefine reqQueue[i];
        reqQueue[i].valid := false;
      endif;
      if rspQueue[i].valid then
        undefine rspQueue[i];
        rspQueue[i].valid := false;
        ReturnRspCredit(i);
      endif;
      if datQueue[i].beats = 2 then
        ReturnDatCredit(i);
      endif;
      -- half a line returns its credit when its second beat is absorbed
      undefine datQueue[i];
      datQueue[i].beats := 0;
    endif;
  end;

  -- capture the agents' D2H data pins
  for i: Agent do
    beatIn[i] := beatPin[i];
    ClearBeat(beatPin[i]);
  end;

  -- capture the link pins
  inRsp := rspPin;
  undefine rspPin;
  rspPin.valid := false;
  if secondBeat.valid then
    inDat := secondBeat;
    undefine secondBeat;
    secondBeat.valid := false;
  else
    inDat := datPin;
    if datPin.valid then
      secondBeat := datPin;
      secondBeat.second := true;
    endif;
  endif;
  undefine datPin;
  datPin.valid := false;

  -- register D2H request ready from the old orphan flags
  for i: Agent do
    readyReg[i] := !rst[i] & !closing[i];
    if ORPHAN_RULE then
      for j: Cqid do
        if cur[i][j].valid & cur[i][j].orphan then
          readyReg[i] := false;
        endif;
      end;
    endif;
  end;
end;

-- agent sends a request through its port

ruleset a: Agent; c: Cqid; op: ReqOp do
  rule "agent sends request"
    Usable(a, c, op) & !rst[a] & readyReg[a] & !reqQueue[a].valid & !agentReq[a][c].busy &
    (op = READ | !agentWrite[a].valid | agentWrite[a].cqid != c)
  ==>
  begin
    agentReq[a][c].busy := true;
    agentReq[a][c].op := op;
    if op = READ then
      agentReq[a][c].goSeen := false;
      agentReq[a][c].lineSeen := false;
    endif;
    reqQueue[a].valid := true;
    reqQueue[a].agent := a;
    reqQueue[a].cqid := c;
    reqQueue[a].op := op;
    reqQueue[a].stale := false;
  end;
end;

-- agent takes its queued response and data line

ruleset a: Agent do
  rule "agent takes response"
    !rst[a] & rspQueue[a].valid &
    (rspQueue[a].op = GO | !agentWrite[a].valid)
  ==>
  var
    c: Cqid;
  begin
    c := rspQueue[a].cqid;
    assert !rspQueue[a].stale & agentReq[a][c].busy "response matched to the wrong request";
    if rspQueue[a].op = WRITE_PULL then
      assert agentReq[a][c].op = WRITE "write pull for a read";
      undefine agentReq[a][c];
      agentReq[a][c].busy := false;
      if WRITE_LINES then
        agentWrite[a].valid := true;
        agentWrite[a].cqid := c;
        agentWrite[a].slot := rspQueue[a].slot;
        agentWrite[a].firstSent := false;
      endif;
    else
      assert agentReq[a][c].op = READ & !agentReq[a][c].goSeen "unexpected GO";
      agentReq[a][c].goSeen := true;
      if agentReq[a][c].lineSeen then
        undefine agentReq[a][c];
        agentReq[a][c].busy := false;
      endif;
    endif;
    undefine rspQueue[a];
    rspQueue[a].valid := false;
    ReturnRspCredit(a);
  end;

  rule "agent sends write beat"
    !rst[a] & agentWrite[a].valid & !beatPin[a].valid
  ==>
  begin
    beatPin[a].valid := true;
    beatPin[a].cqid := agentWrite[a].cqid;
    beatPin[a].slot := agentWrite[a].slot;
    beatPin[a].second := agentWrite[a].firstSent;
    if agentWrite[a].firstSent then
      undefine agentWrite[a];
      agentWrite[a].valid := false;
    else
      agentWrite[a].firstSent := true;
    endif;
  end;

  rule "agent takes data line"
    !rst[a] & datQueue[a].beats = 2
  ==>
  var
    c: Cqid;
  begin
    c := datQueue[a].cqid;
    assert !datQueue[a].stale & agentReq[a][c].busy "data matched to the wrong request";
    assert agentReq[a][c].op = READ & !agentReq[a][c].lineSeen "unexpected data";
    agentReq[a][c].lineSeen := true;
    if agentReq[a][c].goSeen then
      undefine agentReq[a][c];
      agentReq[a][c].busy := false;
    endif;
    undefine datQueue[a];
    datQueue[a].beats := 0;
    ReturnDatCredit(a);
  end;

  -- agent reset marks everything of the agent still in flight as stale

  rule "agent reset asserted"
    !rst[a]
  ==>
  begin
    rst[a] := true;
    rstSampled[a] := false;
    undefine agentWrite[a];
    agentWrite[a].valid := false;
    for c: Cqid do
      undefine agentReq[a][c];
      agentReq[a][c].busy := false;
      for s: Slot do
        if pool[a][c][s].valid then
          pool[a][c][s].stale := true;
        endif;
      end;
    end;
    if reqQueue[a].valid then
      reqQueue[a].stale := true;
    endif;
    if egress.valid & egress.agent = a then
      egress.stale := true;
    endif;
    if rspPin.valid & rspPin.agent = a then
      rspPin.stale := true;
    endif;
    if datPin.valid & datPin.agent = a then
      datPin.stale := true;
    endif;
    if secondBeat.valid & secondBeat.agent = a then
      secondBeat.stale := true;
    endif;
    if inRsp.valid & inRsp.agent = a then
      inRsp.stale := true;
    endif;
    if inDat.valid & inDat.agent = a then
      inDat.stale := true;
    endif;
    if rspQueue[a].valid then
      rspQueue[a].stale := true;
    endif;
    if datQueue[a].beats > 0 then
      datQueue[a].stale := true;
    endif;
  end;

  rule "agent reset released"
    rst[a] & rstSampled[a]
  ==>
  begin
    rst[a] := false;
    rstSampled[a] := false;
  end;
end;

-- host drives the H2D pins for the next edge

ruleset a: Agent; c: Cqid; s: Slot do
  rule "host sends response"
    pool[a][c][s].valid & !pool[a][c][s].rspSent & !rspPin.valid & rspCredit[a] > 0
  ==>
  begin
    rspCredit[a] := rspCredit[a] - 1;
    rspPin.valid := true;
    rspPin.agent := a;
    rspPin.cqid := c;
    if WRITE_LINES then
      rspPin.slot := s;
    endif;
    rspPin.op := (pool[a][c][s].op = READ ? GO : WRITE_PULL);
    rspPin.stale := pool[a][c][s].stale;
    rspPin.spurious := false;
    pool[a][c][s].rspSent := true;
    if pool[a][c][s].lineSent & (pool[a][c][s].op = READ | !WRITE_LINES) then
      undefine pool[a][c][s];
      pool[a][c][s].valid := false;
    endif;
  end;

  rule "host sends data line"
    pool[a][c][s].valid & !pool[a][c][s].lineSent &
    !datPin.valid & !secondBeat.valid & datCredit[a] > 0
  ==>
  begin
    datCredit[a] := datCredit[a] - 1;
    datPin.valid := true;
    datPin.second := false;
    datPin.agent := a;
    datPin.cqid := c;
    datPin.stale := pool[a][c][s].stale;
    datPin.spurious := false;
    pool[a][c][s].lineSent := true;
    if pool[a][c][s].rspSent then
      undefine pool[a][c][s];
      pool[a][c][s].valid := false;
    endif;
  end;

  -- inject a data line for a write that has not been pulled
  rule "host sends data line for a write"
    INJECT_ERRORS & pool[a][c][s].valid & pool[a][c][s].op = WRITE & !pool[a][c][s].rspSent &
    !datPin.valid & !secondBeat.valid & datCredit[a] > 0
  ==>
  begin
    datCredit[a] := datCredit[a] - 1;
    datPin.valid := true;
    datPin.second := false;
    datPin.agent := a;
    datPin.cqid := c;
    datPin.stale := pool[a][c][s].stale;
    datPin.spurious := true;
  end;
end;

-- inject messages for an entry that is never allocated

rule "host sends stray GO"
  INJECT_ERRORS & !rspPin.valid & rspCredit[1] > 0
==>
begin
  rspCredit[1] := rspCredit[1] - 1;
  rspPin.valid := true;
  rspPin.agent := 1;
  rspPin.cqid := 1;
  rspPin.op := GO;
  rspPin.stale := false;
  rspPin.spurious := true;
end;

rule "host sends stray data line"
  INJECT_ERRORS & !datPin.valid & !secondBeat.valid & datCredit[1] > 0
==>
begin
  datCredit[1] := datCredit[1] - 1;
  datPin.valid := true;
  datPin.second := false;
  datPin.agent := 1;
  datPin.cqid := 1;
  datPin.stale := false;
  datPin.spurious := true;
end;

-- credits

function RspInFlight(a: Agent): InFlight;
var
  n: InFlight;
begin
  n := 0;
  if rspPin.valid & rspPin.agent = a then
    n := n + 1;
  endif;
  if inRsp.valid & inRsp.agent = a then
    n := n + 1;
  endif;
  if rspQueue[a].valid then
    n := n + 1;
  endif;
  return n;
end;

function LinesInFlight(a: Agent): InFlight;
var
  n: InFlight;
begin
  -- count a line once, by its second beat while both are in the pipe
  n := 0;
  if datPin.valid & datPin.agent = a then
    n := n + 1;
  endif;
  if secondBeat.valid & secondBeat.agent = a then
    n := n + 1;
  endif;
  if inDat.valid & inDat.second & inDat.agent = a then
    n := n + 1;
  endif;
  if datQueue[a].beats = 2 then
    n := n + 1;
  endif;
  return n;
end;

invariant "credits match messages in flight"
  forall a: Agent do
    rspCredit[a] + RspInFlight(a) = RSP_DEPTH &
    datCredit[a] + LinesInFlight(a) = DAT_DEPTH
  end;

-- entries

invariant "an entry that expects nothing is free"
  forall a: Agent do
    forall c: Cqid do
      entry[a][c].valid ->
        (entry[a][c].expectGo | entry[a][c].beats > 0 | entry[a][c].expectPull)
    end
  end;

invariant "a live entry belongs to an outstanding request"
  forall a: Agent do
    forall c: Cqid do
      (entry[a][c].valid & !entry[a][c].orphan) -> (agentReq[a][c].busy | rst[a])
    end
  end;

liveness "every entry is freed"
  forall a: Agent do
    forall c: Cqid do
      !entry[a][c].valid
    end
  end;

liveness "the pipeline drains"
  !egress.valid & !rspPin.valid & !datPin.valid & !secondBeat.valid &
  !inRsp.valid & !inDat.valid &
  forall a: Agent do
    !reqQueue[a].valid & !rspQueue[a].valid & datQueue[a].beats = 0 &
    !agentWrite[a].valid & !closing[a] &
    rspCredit[a] = RSP_DEPTH & datCredit[a] = DAT_DEPTH &
    forall c: Cqid do
      !entry[a][c].valid & !agentReq[a][c].busy & !pullRecord[a][c].open &
      !pool[a][c][0].valid & !pool[a][c][1].valid
    end
  end;

-- cases the run must reach

cover "GO and last beat of one entry in one cycle"
  inRsp.valid & inDat.valid & inDat.second &
  inRsp.agent = inDat.agent & inRsp.cqid = inDat.cqid &
  entry[inRsp.agent][inRsp.cqid].valid & !entry[inRsp.agent][inRsp.cqid].orphan;

cover "an orphan outlives its reset"
  exists a: Agent do
    !rst[a] & exists c: Cqid do entry[a][c].valid & entry[a][c].orphan end
  end;

cover "a reset splits a data line"
  exists a: Agent do rst[a] & datQueue[a].beats = 1 end;

cover "a stray response reaches the splitter"
  !INJECT_ERRORS | (inRsp.valid & inRsp.spurious);

cover "a reset meets a write line between its beats"
  !WRITE_LINES | exists a: Agent do rst[a] & exists c: Cqid do pullRecord[a][c].open & pullRecord[a][c].firstBeat end end;

cover "a reset meets the last beat of a write line"
  !WRITE_LINES | exists a: Agent do closing[a] & beatIn[a].valid & beatIn[a].second end;

cover "a write pull record outlives a reuse of its CQID"
  !WRITE_LINES | exists a: Agent do exists c: Cqid do pullRecord[a][c].open & entry[a][c].valid end end;

cover "both agents meet at the arbiter"
  reqQueue[0].valid & reqQueue[1].valid;
