# Pukeko-DCOH reference model

from collections import deque
from dataclasses import dataclass, field

AGENTS = 4
CQIDS = 32
REQ_QUEUE_DEPTH = 8
RSP_QUEUE_DEPTH = 8
H2D_LINES = 64
D2H_RESERVED_LINES = 32
D2H_SHARED_LINES = 128
COUNTER_MAX = 0xFFFF
ID_VALUE = 0x50DC0001
RSP_I_HIT_I = 0b00100
RSP_S_FWD_M = 0b00111
RSP_I_FWD_M = 0b01111
RSP_V_FWD_V = 0b10110
PROMISING_RESPONSES = (RSP_S_FWD_M, RSP_I_FWD_M, RSP_V_FWD_V)
WRITE_PULLS = (2, 3)

# Register addresses
REG_ID = 0x000
REG_STATUS = 0x004
REG_MAP = 0x010
REG_CREDIT = 0x020
REG_WEIGHT_REQ = 0x030
REG_WEIGHT_RSP = 0x034
REG_WEIGHT_DAT = 0x038
REG_CNT_UNMAPPED = 0x040
REG_CNT_DISABLED = 0x044
REG_CNT_NO_ENTRY = 0x054
REG_ERR_LOG = 0x058
REG_DBG_INDEX = 0x060
REG_DBG_LO = 0x064
REG_DBG_HI = 0x068
REG_DBG_STATE = 0x06C

ERR_UNMAPPED = 1
ERR_DISABLED = 2
ERR_NO_ENTRY = 3

# H2D channels
SNP = 0
RSP = 1
DAT = 2
CHANNEL_NAMES = ("req", "rsp", "dat")

# Fates of an H2D message at the splitter
DELIVER = 0
DISCARD = 1
UNMAPPED = 2

# D2H request opcodes and what each one waits for (GO, data, write pull)
REQUEST_EXPECTS = {
    1: (False, True, False),
    2: (True, True, False),
    3: (True, True, False),
    4: (True, True, False),
    5: (True, False, False),
    6: (True, False, True),
    7: (True, False, True),
    8: (True, False, False),
    9: (True, False, True),
    10: (True, False, True),
    11: (True, False, False),
}
RESERVED_EXPECTS = (True, False, False)

# H2D response opcodes and what each one clears (GO, data, write pull)
RESPONSE_CLEARS = {
    1: (True, False, False),
    2: (False, False, True),
    3: (True, False, True),
    4: (True, True, True),
    5: (True, False, True),
}

SNOOP_OPCODES = (1, 2, 3)


def request_expects(opcode):
    return REQUEST_EXPECTS.get(opcode, RESERVED_EXPECTS)


def host_answer(opcode):
    """Response opcode (or None) and whether data follows, as the host answers a request."""
    go, data, pull = request_expects(opcode)
    if pull:
        return 3, data
    if go:
        return 1, data
    return None, data


def promises_line(response_opcode):
    return response_opcode in PROMISING_RESPONSES


def agent_snoop_answer(snoop_opcode):
    """Response opcode and whether a data line follows, as a testbench agent answers a snoop.

    The opcodes avoid RspIHitI so that responses made by the block stay apart.
    """
    response = 0b01000 | (snoop_opcode & 0x7)
    return response, snoop_opcode in (1, 2)


@dataclass
class Config:
    map_id: list = field(default_factory=lambda: [0, 1, 2, 3])
    map_en: list = field(default_factory=lambda: [True] * AGENTS)
    req_credits: list = field(default_factory=lambda: [REQ_QUEUE_DEPTH] * AGENTS)
    rsp_credits: list = field(default_factory=lambda: [RSP_QUEUE_DEPTH] * AGENTS)
    dat_credits: list = field(default_factory=lambda: [H2D_LINES] * AGENTS)
    weight_req: int = 0x1111
    weight_rsp: int = 0x1111
    weight_dat: int = 0x1111
    dbg_index: int = 0

    def credit_word(self, agent):
        return (self.req_credits[agent]
                | self.rsp_credits[agent] << 8
                | self.dat_credits[agent] << 16)

    def map_word(self, agent):
        return self.map_id[agent] | int(self.map_en[agent]) << 8


@dataclass
class Entry:
    opcode: int
    address: int
    go: bool
    data: bool
    pull: bool
    orphan: bool = False

    def expects_any(self):
        return self.go or self.data or self.pull

    def state_word(self):
        live = self.expects_any() and not self.orphan
        return (int(live) | int(self.go) << 1 | int(self.data) << 2
                | int(self.pull) << 3 | int(self.orphan) << 4)


class Tracker:
    """Request tracker: one entry for each {agent, CQID}."""

    def __init__(self):
        self.entries = {}

    def reset(self):
        self.entries.clear()

    def live(self, agent, cqid):
        entry = self.entries.get((agent, cqid))
        return entry is not None and entry.expects_any() and not entry.orphan

    def request(self, agent, cqid, opcode, address):
        """Makes the entry live and returns True when it replaced a live one."""
        replaced = self.live(agent, cqid)
        go, data, pull = request_expects(opcode)
        self.entries[(agent, cqid)] = Entry(opcode, address, go, data, pull)
        return replaced

    def _lookup(self, agent, link_cqid):
        if link_cqid >> 5:
            return None
        entry = self.entries.get((agent, link_cqid & 0x1F))
        if entry is None or not entry.expects_any():
            return None
        return entry

    def response(self, agent, link_cqid, opcode):
        """Returns DELIVER, 'orphan' or None (no entry), updating the entry."""
        entry = self._lookup(agent, link_cqid)
        clears = RESPONSE_CLEARS.get(opcode, (False, False, False))
        if entry is None:
            return None
        held = (entry.go and clears[0], entry.data and clears[1], entry.pull and clears[2])
        if not any(held):
            return None
        entry.go = entry.go and not clears[0]
        entry.data = entry.data and not clears[1]
        entry.pull = entry.pull and not clears[2]
        self._retire(agent, link_cqid & 0x1F)
        return "orphan" if entry.orphan else DELIVER

    def data_line(self, agent, link_cqid):
        entry = self._lookup(agent, link_cqid)
        if entry is None or not entry.data:
            return None
        entry.data = False
        orphan = entry.orphan
        self._retire(agent, link_cqid & 0x1F)
        return "orphan" if orphan else DELIVER

    def _retire(self, agent, cqid):
        entry = self.entries[(agent, cqid)]
        if not entry.expects_any():
            del self.entries[(agent, cqid)]

    def agent_reset(self, agent):
        for (owner, _), entry in self.entries.items():
            if owner == agent:
                entry.orphan = True

    def has_live(self, agent):
        return any(owner == agent and not entry.orphan
                   for (owner, _), entry in self.entries.items())

    def has_orphan(self, agent):
        return any(owner == agent and entry.orphan
                   for (owner, _), entry in self.entries.items())

    def debug(self, index):
        agent, cqid = index >> 5, index & 0x1F
        entry = self.entries.get((agent, cqid))
        if entry is None:
            return None
        word = entry.address | entry.opcode << 46
        return word & 0xFFFFFFFF, word >> 32, entry.state_word()


class OpenTransactions:
    """Snoops and write pulls that one agent holds open, and what the host receives for each.

    A snoop is open from its acceptance until its response, and any promised
    line, has been taken.  A write pull is open until its line has been
    taken.  An agent reset closes the rest with block answers: RspIHitI for
    an unanswered snoop (RspIFwdM when its line came without a response) and
    a poisoned line for a promised or pulled line that was not taken.
    """

    def __init__(self):
        self.snoops = {}
        self.pulls = set()
        self.received = {}
        self.owed_lines = set()
        self.closed = 0

    def _host(self, uqid):
        return self.received.setdefault(uqid, {"responses": [], "lines": []})

    def snoop_accepted(self, uqid):
        self.snoops[uqid] = {"taken": False, "response": None, "line": False}
        self.received[uqid] = {"responses": [], "lines": []}

    def snoop_discarded(self, uqid):
        self.received[uqid] = {"responses": [RSP_I_HIT_I], "lines": []}
        self.closed += 1

    def snoop_taken(self, uqid):
        self.snoops[uqid]["taken"] = True

    def response_taken(self, uqid, opcode):
        snoop = self.snoops[uqid]
        snoop["response"] = opcode
        self._host(uqid)["responses"].append(opcode)
        self._close_if_done(uqid)

    def line_taken(self, uqid):
        self._host(uqid)["lines"].append("agent")
        if uqid in self.pulls:
            self.pulls.discard(uqid)
        if uqid in self.snoops:
            self.snoops[uqid]["line"] = True
            self._close_if_done(uqid)

    def _close_if_done(self, uqid):
        snoop = self.snoops[uqid]
        if snoop["response"] is None:
            return
        if promises_line(snoop["response"]) and not snoop["line"]:
            return
        del self.snoops[uqid]
        self.closed += 1

    def pull_passed(self, uqid, orphan=False):
        self.received[uqid] = {"responses": [], "lines": []}
        if orphan:
            self._owe_line(uqid)
        else:
            self.pulls.add(uqid)

    def _owe_line(self, uqid):
        self._host(uqid)["lines"].append("poisoned")
        self.owed_lines.add(uqid)

    def reset(self):
        """Closes everything open; returns the block's answers as (kind, uqid) tuples."""
        made = []
        for uqid, snoop in sorted(self.snoops.items()):
            if snoop["response"] is None:
                # A line that came without its response is forwarded as RspIFwdM
                opcode = RSP_I_FWD_M if snoop["line"] else RSP_I_HIT_I
                self._host(uqid)["responses"].append(opcode)
                made.append(("response", uqid))
            elif not snoop["line"]:
                self._owe_line(uqid)
                made.append(("line", uqid))
            self.closed += 1
        self.snoops.clear()
        for uqid in sorted(self.pulls):
            self._owe_line(uqid)
            made.append(("line", uqid))
        self.pulls.clear()
        return made

    def line_left(self, uqid):
        self.owed_lines.discard(uqid)

    def owes_lines(self):
        return bool(self.owed_lines)

    def outcome(self, uqid):
        """What the host receives for one UQID: response opcodes and line kinds."""
        host = self.received.get(uqid, {"responses": [], "lines": []})
        return list(host["responses"]), list(host["lines"])


class Block:
    """Transaction-level model of the block's ports and registers.

    Traffic is applied one message at a time, and every queue is taken to have
    drained between the calls that the generator makes.  That is the level at
    which the fates, counters and register values do not depend on timing.
    """

    def __init__(self, req_queue_depth=REQ_QUEUE_DEPTH):
        self.req_queue_depth = req_queue_depth
        self.config = Config(req_credits=[req_queue_depth] * AGENTS)
        self.credits_in_use = [self.config.credit_word(a) for a in range(AGENTS)]
        self.tracker = Tracker()
        self.agent_in_reset = [False] * AGENTS
        self.link_in_reset = False
        self.busy = [False] * AGENTS
        self.open = [OpenTransactions() for _ in range(AGENTS)]
        self.clear_counters()

    def clear_counters(self):
        self.cnt_unmapped = 0
        self.cnt_disabled = [0] * AGENTS
        self.cnt_no_entry = 0
        self.err_log = 0

    def _count(self, value, amount=1):
        return min(COUNTER_MAX, value + amount)

    def _log(self, kind, cache_id, tag):
        self.err_log = kind << 28 | (cache_id & 0xF) << 24 | (tag & 0xFFF)

    # Steering
    def agent_of(self, cache_id):
        for agent in range(AGENTS):
            if self.config.map_id[agent] == cache_id:
                return agent
        return None

    def steer_snoop(self, cache_id, uqid):
        """Returns (fate, agent); a DISCARD snoop is answered with RspIHitI."""
        agent = self.agent_of(cache_id)
        if agent is None:
            self.cnt_unmapped = self._count(self.cnt_unmapped)
            self._log(ERR_UNMAPPED, cache_id, uqid)
            return UNMAPPED, None
        if not self.config.map_en[agent]:
            self.cnt_disabled[agent] = self._count(self.cnt_disabled[agent])
            self._log(ERR_DISABLED, cache_id, uqid)
            return DISCARD, agent
        if self.agent_in_reset[agent]:
            return DISCARD, agent
        return DELIVER, agent

    def steer_response(self, cache_id, cqid, opcode):
        agent = self.agent_of(cache_id)
        if agent is None:
            self.cnt_unmapped = self._count(self.cnt_unmapped)
            self._log(ERR_UNMAPPED, cache_id, cqid)
            return UNMAPPED, None
        if not self.config.map_en[agent]:
            self.cnt_disabled[agent] = self._count(self.cnt_disabled[agent])
            self._log(ERR_DISABLED, cache_id, cqid)
            return DISCARD, agent
        outcome = self.tracker.response(agent, cqid, opcode)
        if outcome is None:
            self.cnt_no_entry = self._count(self.cnt_no_entry)
            self._log(ERR_NO_ENTRY, cache_id, cqid)
            return DISCARD, agent
        if outcome == "orphan" or self.agent_in_reset[agent]:
            return DISCARD, agent
        return DELIVER, agent

    def steer_data_line(self, cache_id, cqid, disabled_per_beat=False):
        """A data line's fate is decided once for both beats."""
        agent = self.agent_of(cache_id)
        if agent is None:
            self.cnt_unmapped = self._count(self.cnt_unmapped)
            self._log(ERR_UNMAPPED, cache_id, cqid)
            return UNMAPPED, None
        if not self.config.map_en[agent]:
            self.cnt_disabled[agent] = self._count(self.cnt_disabled[agent])
            self._log(ERR_DISABLED, cache_id, cqid)
            return DISCARD, agent
        outcome = self.tracker.data_line(agent, cqid)
        if outcome is None:
            self.cnt_no_entry = self._count(self.cnt_no_entry, 2)
            self._log(ERR_NO_ENTRY, cache_id, cqid)
            return DISCARD, agent
        if outcome == "orphan" or self.agent_in_reset[agent]:
            return DISCARD, agent
        return DELIVER, agent

    # D2H side
    def d2h_request(self, agent, cqid, opcode, address):
        if self.tracker.request(agent, cqid, opcode, address):
            self.cnt_no_entry = self._count(self.cnt_no_entry)

    def cache_id_of(self, agent):
        return self.config.map_id[agent]

    # Resets
    def reset_link(self, with_presetn=False):
        if with_presetn:
            self.config = Config(req_credits=[self.req_queue_depth] * AGENTS)
        self.tracker.reset()
        self.clear_counters()
        self.credits_in_use = [self.config.credit_word(a) for a in range(AGENTS)]
        self.busy = [False] * AGENTS
        self.open = [OpenTransactions() for _ in range(AGENTS)]

    def reset_agent(self, agent):
        """Returns the block's own answers to what the agent left open."""
        self.tracker.agent_reset(agent)
        self.busy[agent] = False
        return self.open[agent].reset()

    def write_pull(self, agent, cqid, uqid):
        """A WritePull or GO_WritePull for entry {agent, CQID} with the pull's UQID in rsp_data."""
        entry = self.tracker.entries.get((agent, cqid))
        if entry is None or not entry.pull:
            return
        self.open[agent].pull_passed(uqid, orphan=entry.orphan)

    def reset_apb(self):
        pass

    def programmed_credits(self, agent):
        word = self.credits_in_use[agent]
        return word & 0xF, word >> 8 & 0xF, word >> 16 & 0x7F

    # Registers
    def quiescent(self, agent):
        return not (self.tracker.has_live(agent) or self.tracker.has_orphan(agent)
                    or self.open[agent].owes_lines() or self.open[agent].pulls or self.busy[agent])

    def status(self):
        word = 0
        for agent in range(AGENTS):
            word |= int(self.quiescent(agent)) << agent
            word |= int(self.agent_in_reset[agent]) << (8 + agent)
            orphans = self.tracker.has_orphan(agent) or self.open[agent].owes_lines()
            word |= int(orphans) << (12 + agent)
        return word

    def read(self, address):
        """Returns (value, slverr, mask); mask holds the bits that the interface defines."""
        cfg = self.config
        if self.link_in_reset:
            return 0, True, 0xFFFFFFFF
        if address == REG_ID:
            return ID_VALUE, False, 0xFFFFFFFF
        if address == REG_STATUS:
            return self.status(), False, 0xFFFFFFFF
        if REG_MAP <= address < REG_MAP + 16 and address % 4 == 0:
            return cfg.map_word((address - REG_MAP) // 4), False, 0xFFFFFFFF
        if REG_CREDIT <= address < REG_CREDIT + 16 and address % 4 == 0:
            return cfg.credit_word((address - REG_CREDIT) // 4), False, 0xFFFFFFFF
        if address == REG_WEIGHT_REQ:
            return cfg.weight_req, False, 0xFFFFFFFF
        if address == REG_WEIGHT_RSP:
            return cfg.weight_rsp, False, 0xFFFFFFFF
        if address == REG_WEIGHT_DAT:
            return cfg.weight_dat, False, 0xFFFFFFFF
        if address == REG_CNT_UNMAPPED:
            return self.cnt_unmapped, False, 0xFFFFFFFF
        if REG_CNT_DISABLED <= address < REG_CNT_DISABLED + 16 and address % 4 == 0:
            return self.cnt_disabled[(address - REG_CNT_DISABLED) // 4], False, 0xFFFFFFFF
        if address == REG_CNT_NO_ENTRY:
            return self.cnt_no_entry, False, 0xFFFFFFFF
        if address == REG_ERR_LOG:
            return self.err_log, False, 0xFFFFFFFF
        if address == REG_DBG_INDEX:
            return cfg.dbg_index, False, 0xFFFFFFFF
        if address in (REG_DBG_LO, REG_DBG_HI, REG_DBG_STATE):
            shown = self.tracker.debug(cfg.dbg_index)
            if shown is None:
                # A free entry's stored word is whatever was last written there
                if address == REG_DBG_STATE:
                    return 0, False, 0x1F
                return 0, False, 0
            low, high, state = shown
            if address == REG_DBG_LO:
                return low, False, 0xFFFFFFFF
            if address == REG_DBG_HI:
                return high, False, 0x7FFFF
            return state, False, 0x1F
        return 0, True, 0xFFFFFFFF

    def write(self, address, value):
        """Returns slverr and applies an accepted write."""
        cfg = self.config
        if self.link_in_reset:
            return True
        if REG_MAP <= address < REG_MAP + 16 and address % 4 == 0:
            agent = (address - REG_MAP) // 4
            if not self.quiescent(agent):
                return True
            cfg.map_id[agent] = value & 0xF
            cfg.map_en[agent] = bool(value >> 8 & 1)
            return False
        if REG_CREDIT <= address < REG_CREDIT + 16 and address % 4 == 0:
            agent = (address - REG_CREDIT) // 4
            req, rsp, dat = value & 0xF, value >> 8 & 0xF, value >> 16 & 0x7F
            if not (1 <= req <= self.req_queue_depth and 1 <= rsp <= RSP_QUEUE_DEPTH
                    and 1 <= dat <= H2D_LINES):
                return True
            cfg.req_credits[agent] = req
            cfg.rsp_credits[agent] = rsp
            cfg.dat_credits[agent] = dat
            return False
        if address == REG_WEIGHT_REQ:
            cfg.weight_req = value & 0xFFFF
            return False
        if address == REG_WEIGHT_RSP:
            cfg.weight_rsp = value & 0xFFFF
            return False
        if address == REG_WEIGHT_DAT:
            cfg.weight_dat = value & 0xFFFF
            return False
        if address == REG_CNT_UNMAPPED:
            self.cnt_unmapped = 0
            return False
        if REG_CNT_DISABLED <= address < REG_CNT_DISABLED + 16 and address % 4 == 0:
            self.cnt_disabled[(address - REG_CNT_DISABLED) // 4] = 0
            return False
        if address == REG_CNT_NO_ENTRY:
            self.cnt_no_entry = 0
            return False
        if address == REG_DBG_INDEX:
            cfg.dbg_index = value & 0x7F
            return False
        if address in (REG_ID, REG_STATUS, REG_ERR_LOG, REG_DBG_LO, REG_DBG_HI, REG_DBG_STATE):
            # A write to a read-only register is ignored without an error
            return False
        return True


def weight_of(word, agent):
    weight = word >> (4 * agent) & 0xF
    return weight if weight else 1


def round_robin_grants(word, backlog, last_winner, count):
    """Grant order of one D2H arbiter for agents that keep messages queued.

    backlog holds the number of messages each agent has waiting.
    """
    grants = []
    waiting = list(backlog)
    current = last_winner
    run = weight_of(word, current) if current is not None else 0
    while len(grants) < count and any(waiting):
        if current is not None and waiting[current] and run < weight_of(word, current):
            pass
        else:
            start = 0 if current is None else current + 1
            for step in range(AGENTS):
                candidate = (start + step) % AGENTS
                if waiting[candidate]:
                    break
            if current != candidate:
                run = 0
            elif run >= weight_of(word, current):
                run = 0
            current = candidate
        grants.append(current)
        waiting[current] -= 1
        run += 1
    return grants


class Arbiter:
    """One D2H channel's weighted round-robin arbiter, as the interface states its grant rule.

    It keeps the last winner and its run, the messages granted to it in a row. The link reset leaves
    agent 3 as the last winner with a run of 0.
    """

    def __init__(self):
        self.last = AGENTS - 1
        self.run = 0

    def grant(self, word, waiting):
        """Grants one message among the agents with waiting[agent] > 0 and returns the winner."""
        if waiting[self.last] and self.run < weight_of(word, self.last):
            self.run += 1
            return self.last
        for step in range(1, AGENTS + 1):
            agent = (self.last + step) % AGENTS
            if waiting[agent]:
                self.last = agent
                self.run = 1
                return agent
        raise ValueError("Arbiter.grant: no agent has a message")

    def drain(self, word, waiting):
        """Grant order of every waiting message when no other message joins."""
        left = list(waiting)
        order = []
        while any(left):
            agent = self.grant(word, left)
            left[agent] -= 1
            order.append(agent)
        return order


class CreditLedger:
    """Credits of one agent and channel as the link layer sees them."""

    def __init__(self, programmed):
        self.programmed = programmed
        self.held = 0
        self.returned = 0
        self.sent = 0

    def credit_return(self):
        self.held += 1
        self.returned += 1
        return self.held <= self.programmed

    def send(self):
        if self.held == 0:
            return False
        self.held -= 1
        self.sent += 1
        return True

    def drained(self):
        return self.held == self.programmed


def check_credit_trace(programmed, events):
    """events: 'r' for a returned credit, 's' for a message sent; True when the invariant holds."""
    ledger = CreditLedger(programmed)
    for event in events:
        ok = ledger.credit_return() if event == "r" else ledger.send()
        if not ok:
            return False
    return True


def check_snoop_order(events):
    """Checks the snoop-after-response rule of one agent on an observed trace.

    events are tuples in time order:
      ('link_rsp', link_cycle), ('link_snp', link_cycle, uqid),
      ('agent_rsp', agent_edge), ('agent_snp_presented', agent_edge, uqid).
    Returns the list of uqids presented too early.
    """
    accepted = []
    need = {}
    transferred = []
    violations = []
    for event in events:
        kind = event[0]
        if kind == "link_rsp":
            accepted.append(event[1])
        elif kind == "link_snp":
            need[event[2]] = sum(1 for cycle in accepted if cycle <= event[1])
        elif kind == "agent_rsp":
            transferred.append(event[1])
        elif kind == "agent_snp_presented":
            edge, uqid = event[1], event[2]
            done = sum(1 for done_edge in transferred if done_edge < edge)
            if done < need.get(uqid, 0) and uqid not in violations:
                violations.append(uqid)
    return violations


class OrderedChannel:
    """Per-agent FIFO of one channel: what was sent must come out in order."""

    def __init__(self):
        self.pending = deque()

    def push(self, message):
        self.pending.append(message)

    def pop(self, message):
        if not self.pending or self.pending[0] != message:
            return False
        self.pending.popleft()
        return True


def self_test():
    block = Block()
    assert block.read(REG_ID) == (ID_VALUE, False, 0xFFFFFFFF)
    block.d2h_request(1, 3, 2, 0x123)
    assert block.write(REG_MAP + 4, 0x105)
    assert block.steer_response(1, 3, 1) == (DELIVER, 1)
    assert block.steer_data_line(1, 3) == (DELIVER, 1)
    assert not block.write(REG_MAP + 4, 0x105)
    assert block.steer_response(1, 3, 1) == (UNMAPPED, None)
    assert block.steer_response(5, 3, 1) == (DISCARD, 1)
    assert block.cnt_no_entry == 1
    assert round_robin_grants(0x1131, [9, 9, 9, 9], 3, 12) == [0, 1, 1, 1, 2, 3, 0, 1, 1, 1, 2, 3]
    assert check_credit_trace(2, "rrssrs")
    assert not check_credit_trace(2, "rrr")
    early = check_snoop_order([("link_rsp", 10), ("link_snp", 10, 7),
                               ("agent_snp_presented", 20, 7), ("agent_rsp", 20)])
    assert early == [7]
    late = check_snoop_order([("link_rsp", 10), ("link_snp", 11, 7),
                              ("agent_rsp", 20), ("agent_snp_presented", 24, 7)])
    assert late == []

    # Agent reset with snoops and write pulls open
    block = Block()
    agents = block.open[0]
    for uqid in range(1, 6):
        agents.snoop_accepted(uqid)
    agents.snoop_taken(2)
    agents.snoop_taken(3)
    agents.response_taken(3, 0b01010)
    agents.snoop_taken(4)
    agents.response_taken(4, RSP_I_FWD_M)
    agents.snoop_taken(5)
    agents.response_taken(5, RSP_I_FWD_M)
    agents.line_taken(5)
    assert agents.closed == 2
    agents.snoop_accepted(6)
    agents.snoop_taken(6)
    agents.line_taken(6)
    block.d2h_request(0, 7, 10, 0x40)
    block.write_pull(0, 7, 0x900)
    block.d2h_request(0, 8, 10, 0x80)
    made = block.reset_agent(0)
    assert made == [("response", 1), ("response", 2), ("line", 4), ("response", 6), ("line", 0x900)]
    assert agents.closed == 6
    assert agents.outcome(6) == ([RSP_I_FWD_M], ["agent"])
    assert agents.outcome(1) == ([RSP_I_HIT_I], [])
    assert agents.outcome(2) == ([RSP_I_HIT_I], [])
    assert agents.outcome(3) == ([0b01010], [])
    assert agents.outcome(4) == ([RSP_I_FWD_M], ["poisoned"])
    assert agents.outcome(5) == ([RSP_I_FWD_M], ["agent"])
    assert agents.outcome(0x900) == ([], ["poisoned"])
    block.write_pull(0, 8, 0x901)
    assert agents.outcome(0x901) == ([], ["poisoned"])
    assert block.status() >> 12 & 1
    for uqid in (4, 0x900, 0x901):
        agents.line_left(uqid)
    block.steer_response(0, 7, 3)
    block.steer_response(0, 8, 3)
    assert not block.status() >> 12 & 1

    # The arbiter from the link reset, a winner that runs out and comes back, and a lone agent
    arbiter = Arbiter()
    assert arbiter.drain(0x1203, [4, 2, 0, 1]) == [3, 0, 0, 0, 1, 0, 1]
    assert (arbiter.last, arbiter.run) == (1, 1)
    assert arbiter.drain(0x1203, [1, 0, 0, 0]) == [0]
    assert arbiter.drain(0x1203, [2, 3, 0, 0]) == [0, 0, 1, 1, 1]
    assert arbiter.drain(0x1203, [0, 3, 0, 0]) == [1, 1, 1]
    assert (arbiter.last, arbiter.run) == (1, 1)


if __name__ == "__main__":
    self_test()
    print("dcoh_ref self-test passed")
