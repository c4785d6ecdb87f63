"""Transaction-level reference model of gully_stag at its ports."""

import copy
from collections import deque
from dataclasses import dataclass, field

SIDE_I = 0
SIDE_D = 1
SIDE_NAMES = {"i": SIDE_I, "d": SIDE_D}

ST_I, ST_S, ST_E, ST_M = 0, 1, 2, 3
MISS, HIT, DIRTY = 0, 1, 2
STATUS_NAMES = {"miss": MISS, "hit": HIT, "dirty": DIRTY}

SETS = 256
WAYS = 4
REPLAY_ENTRIES = 32
VICTIM_ENTRIES = 16
BUFFER_LINES = 64
COUNTER_MAX = 0xFFFF

REG_CTRL = 0x00
REG_STATUS = 0x04
REG_TAG_ERRORS = 0x08
REG_ECC_CORRECTED = 0x0C
REG_ECC_UNCORRECTABLE = 0x10
REG_RAIL_ERRORS = 0x14
REG_INJECT = 0x18
REG_TAG_ERR_LINE = 0x1C
ERR_LINE_VALID = 1 << 31
COUNTERS = (REG_TAG_ERRORS, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_RAIL_ERRORS)


class ProtocolError(AssertionError):
    pass


def _weight(value):
    return bin(value).count("1")


# (72,64) Hsiao columns
COLUMNS = [v for v in range(256) if _weight(v) == 3] + [v for v in range(256) if _weight(v) == 5][:8]
_SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}


def check_byte(word):
    check = 0
    for bit in range(64):
        if (word >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def decode_word(word, check):
    """Returns (data, check, outcome), outcome being 'ok', 'corrected' or 'uncorrectable'."""
    syndrome = check_byte(word) ^ check
    if syndrome == 0:
        return word, check, "ok"
    if syndrome in _SYNDROME_TO_BIT:
        word ^= 1 << _SYNDROME_TO_BIT[syndrome]
        return word, check_byte(word), "corrected"
    if _weight(syndrome) == 1:
        return word, check_byte(word), "corrected"
    return word, check, "uncorrectable"


def line_words(data):
    return [(data >> (64 * k)) & (2**64 - 1) for k in range(8)]


def encode_line(data):
    check = 0
    for k, word in enumerate(line_words(data)):
        check |= check_byte(word) << (8 * k)
    return check


def correct_line(data, check):
    """Returns (data, check, uncorrectable, corrected) as sent on l2_rcl."""
    out_data = 0
    out_check = 0
    uncorrectable = False
    corrected = False
    for k, word in enumerate(line_words(data)):
        word, byte, outcome = decode_word(word, (check >> (8 * k)) & 0xFF)
        uncorrectable |= outcome == "uncorrectable"
        corrected |= outcome == "corrected"
        out_data |= word << (64 * k)
        out_check |= byte << (8 * k)
    return out_data, out_check, uncorrectable, corrected and not uncorrectable


def set_index(addr):
    return addr & 0xFF


def tag_of(addr):
    return (addr >> 8) & (2**30 - 1)


def _parity(value):
    return _weight(value) & 1


def parity_bits(tag, state):
    return _parity(tag & 0x7FFF), _parity(((tag >> 15) & 0x7FFF) | (state << 15))


@dataclass
class Entry:
    tag: int = 0
    state: int = ST_I
    p0: int = 0
    p1: int = 0

    def parity_error(self):
        return (self.p0, self.p1) != parity_bits(self.tag, self.state)

    def holds(self, addr):
        return self.state != ST_I and self.tag == tag_of(addr)


def _entry(tag, state, invert=0):
    p0, p1 = parity_bits(tag, state)
    return Entry(tag, state, p0 ^ (invert & 1), p1 ^ (invert >> 1 & 1))


@dataclass
class Lookup:
    edge: int
    invs: dict            # (side, way) -> (recall, write)
    parity_error: bool
    place: int = None     # TAG_ERR_LINE value of the error, None without one


@dataclass
class Victim:
    serial: int
    l2_id: int
    addr: int
    accepted: int
    tag: int = None
    candidates: list = field(default_factory=list)
    sent: dict = field(default_factory=dict)     # (side, way) -> recall
    answers_due: int = 0
    dirty: bool = False
    moved: int = None
    done: int = None


@dataclass
class Miss:
    side: int
    miss_id: int
    addr: int
    accepted: int
    mark: bool = False
    wait: set = field(default_factory=set)
    cancelled: bool = False


@dataclass
class Snoop:
    snoop_id: int
    addr: int
    accepted: int
    statuses: dict = field(default_factory=dict)   # edge -> set of statuses
    errors: set = field(default_factory=set)       # edges with a parity error in the set
    places: dict = field(default_factory=dict)     # edge -> TAG_ERR_LINE value of the error


class StagModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = [[[Entry() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(2)]
        self.victims = {}
        self.finished = []
        self.serial = 0
        self.tracker = {}
        self.buffer = deque()
        self.snoops = deque()
        self.commits = []
        self.pending = {}
        self.scheduled = {}
        self.edge = 0
        self.cancels = {}
        self.registers = {addr: 0 for addr in (REG_CTRL, REG_INJECT) + COUNTERS}
        self.counter_slack = {addr: 0 for addr in COUNTERS}
        self.alternatives = {}
        self.rail_events = 0
        self.err_line = {0}

    # Events are applied edge by edge in this order. A register write comes
    # first, so that a counter event of the same edge adds to the written value
    # and a lookup error of the same edge is captured in TAG_ERR_LINE.
    ORDER = ("write", "done", "victim", "inv", "commit", "free", "fill", "evict", "miss",
             "recall", "l2_rcl", "replay", "snoop", "answer")

    def _add(self, edge, kind, *args):
        if edge < self.edge:
            raise ValueError(f"event at edge {edge} after edge {self.edge} was closed")
        self._close_before(edge)
        self.pending.setdefault(edge, []).append((kind, args))

    def _close_before(self, edge):
        while self.edge < edge:
            self._process(self.edge)
            self.edge += 1

    def flush(self, edge=None):
        """Applies every event up to and including the given edge."""
        if edge is None:
            edge = max(list(self.pending) + list(self.scheduled), default=self.edge)
        self._close_before(edge + 1)

    def _process(self, edge):
        events = self.pending.pop(edge, [])
        for kind in self.ORDER:
            if kind == "commit":
                self._commit(edge)
                continue
            for event_kind, args in events:
                if event_kind == kind:
                    getattr(self, "_do_" + kind)(edge, *args)
        for victim in self.victims.values():
            if victim.done is None:
                self._add_candidate(victim, edge)
        for snoop in self.snoops:
            snoop.statuses[edge] = self._status_set(snoop.addr, edge)
            if self._set_errors(set_index(snoop.addr)):
                snoop.errors.add(edge)
                snoop.places[edge] = self._error_place(set_index(snoop.addr))

    # port events

    def miss(self, edge, side, addr, miss_id):
        self._add(edge, "miss", side, addr, miss_id)

    def fill(self, edge, side, addr, way, state, miss_id):
        self._add(edge, "fill", side, addr, way, state, miss_id)

    def evict(self, edge, side, set_, way):
        self._add(edge, "evict", side, set_, way)

    def victim(self, edge, addr, l2_id):
        self._add(edge, "victim", addr, l2_id)

    def invalidation(self, edge, side, addr, way, tag, recall):
        self._add(edge, "inv", side, addr, way, tag, recall)

    def recall_answer(self, edge, tag, dirty, data=0, check=0):
        self._add(edge, "recall", tag, dirty, data, check)

    def l2_rcl(self, edge, l2_id, data=None, check=None, uncorrectable=None):
        self._add(edge, "l2_rcl", l2_id, data, check, uncorrectable)

    def vic_done(self, edge, l2_id, dirty):
        self._add(edge, "done", l2_id, dirty)

    def replay(self, edge, side, addr, miss_id):
        """edge is the one that launches l2_replay_valid."""
        self._add(edge, "replay", side, addr, miss_id)

    def snoop(self, edge, addr, snoop_id):
        self._add(edge, "snoop", addr, snoop_id)

    def snoop_answer(self, edge, snoop_id, status):
        self._add(edge, "answer", snoop_id, status)

    def write_register(self, edge, addr, value, maybe=False):
        """maybe: the write was cut by a register port reset, so it is done once or not at all."""
        self._add(edge, "write", addr & 0xFC, value, maybe)

    # queries

    def expected_cancel(self, side, edge):
        """l1_s_fill_cancel in the cycle after the given edge."""
        self.flush(edge - 1)
        return self.cancels.get((side, edge), False)

    def entry(self, side, set_, way):
        return self.shadow[side][set_][way]

    def allowed_statuses(self, snoop_id, edge):
        self.flush(edge - 1)
        for snoop in self.snoops:
            if snoop.snoop_id == snoop_id:
                return self._allowed(snoop, edge)
        raise ProtocolError(f"no snoop with ID {snoop_id} is waiting")

    def register_range(self, addr):
        """Lowest and highest value a read may return."""
        addr &= 0xFC
        if addr == REG_STATUS:
            value = self._status_register()
            return value, value
        if addr == REG_RAIL_ERRORS:
            low = self.registers[addr] + (1 if self.rail_events else 0)
            return min(low, COUNTER_MAX), COUNTER_MAX
        if addr in COUNTERS:
            value = self.registers[addr]
            return value, min(value + self.counter_slack[addr], COUNTER_MAX)
        if addr in self.registers:
            return self.registers[addr], self.registers[addr]
        if addr == REG_TAG_ERR_LINE:
            return min(self.err_line), max(self.err_line)
        return 0, 0

    def check_read(self, addr, value):
        addr &= 0xFC
        if addr == REG_TAG_ERR_LINE:
            if value not in self.err_line:
                raise ProtocolError(f"TAG_ERR_LINE reads 0x{value:X}, expected one of "
                                    f"{sorted(hex(v) for v in self.err_line)}")
            return
        if addr in self.alternatives:
            if value not in self.alternatives[addr]:
                raise ProtocolError(f"register 0x{addr:02X} reads 0x{value:X}, expected one of "
                                    f"{sorted(hex(v) for v in self.alternatives[addr])}")
            return
        low, high = self.register_range(addr)
        if not low <= value <= high:
            raise ProtocolError(f"register 0x{addr:02X} reads 0x{value:X}, expected 0x{low:X} to 0x{high:X}")

    # internals

    def _open(self, victim, edge):
        return victim.accepted <= edge and (victim.done is None or edge < victim.done)

    def _open_victims_of(self, addr, edge):
        return [v for v in self.victims.values() if v.addr == addr and self._open(v, edge)]

    def _count(self, addr, low=1, high=1):
        self.registers[addr] = min(self.registers[addr] + low, COUNTER_MAX)
        self.counter_slack[addr] += high - low

    def _set_errors(self, s):
        return any(self.shadow[side][s][way].parity_error()
                   for side in (SIDE_I, SIDE_D) for way in range(WAYS))

    # data side first, then the lowest way
    def _error_place(self, s):
        for side in (SIDE_D, SIDE_I):
            for way in range(WAYS):
                if self.shadow[side][s][way].parity_error():
                    return ERR_LINE_VALID | side << 16 | way << 8 | s
        return None

    # places holds None where the lookup may have found no error
    def _capture(self, places):
        found = places - {None}
        if not found:
            return
        values = set()
        for value in self.err_line:
            if value & ERR_LINE_VALID:
                values.add(value)
                continue
            if None in places:
                values.add(value)
            values |= found
        self.err_line = values

    def _lookup(self, addr, edge):
        invs = {}
        s = set_index(addr)
        for side in (SIDE_I, SIDE_D):
            for way in range(WAYS):
                entry = self.shadow[side][s][way]
                if entry.parity_error():
                    invs[(side, way)] = (side == SIDE_D, False)
                elif entry.holds(addr):
                    invs[(side, way)] = (side == SIDE_D and entry.state in (ST_E, ST_M), True)
        return Lookup(edge, invs, self._set_errors(s), self._error_place(s))

    # The lookup of a victim may fall at any edge from its acceptance to its
    # first invalidation, so every distinct result in that time is kept.
    def _add_candidate(self, victim, edge):
        if victim.sent:
            return
        lookup = self._lookup(victim.addr, edge)
        if victim.candidates and victim.candidates[-1].invs == lookup.invs:
            return
        victim.candidates.append(lookup)

    def _recall_possible(self, victim, edge):
        if any(victim.sent.values()):
            return {True}
        return {any(recall for recall, _ in c.invs.values())
                for c in victim.candidates if c.edge <= edge} or {True, False}

    def _status_set(self, addr, edge):
        if self.registers[REG_CTRL] & 1:
            return {DIRTY}
        s = set_index(addr)
        if self._set_errors(s):
            return {DIRTY}
        rule3 = set()
        for victim in self._open_victims_of(addr, edge):
            rule3 |= self._recall_possible(victim, edge)
        dirty = any(e.holds(addr) and e.state in (ST_E, ST_M) for e in self.shadow[SIDE_D][s])
        hit = any(e.holds(addr) for side in (SIDE_I, SIDE_D) for e in self.shadow[side][s])
        base = DIRTY if dirty else HIT if hit else MISS
        result = {base}
        if True in rule3:
            result = {DIRTY} if False not in rule3 else result | {DIRTY}
        return result

    def _allowed(self, snoop, edge):
        allowed = set()
        for e, statuses in snoop.statuses.items():
            if e == snoop.accepted or snoop.accepted < e <= edge - 2:
                allowed |= statuses
        return allowed

    def _do_done(self, edge, l2_id, dirty):
        victims = [v for v in self.victims.values() if v.l2_id == l2_id]
        if not victims:
            raise ProtocolError(f"l2_vic_done for ID {l2_id}, which has no open victim")
        victim = victims[0]
        if victim.answers_due:
            raise ProtocolError(f"victim {l2_id} completes with {victim.answers_due} recall answer(s) missing")
        complete = [c for c in victim.candidates if c.edge < edge and c.invs.keys() == victim.sent.keys()]
        if not complete:
            raise ProtocolError(f"victim {l2_id} completes before all its invalidations are sent")
        if dirty != victim.dirty:
            raise ProtocolError(f"victim {l2_id} completes with dirty {int(dirty)}, expected {int(victim.dirty)}")
        if victim.dirty and (victim.moved is None or victim.moved >= edge):
            raise ProtocolError(f"victim {l2_id} completes before its line is accepted on l2_rcl")
        victim.done = edge
        errors = [c for c in complete if c.parity_error]
        self._count(REG_TAG_ERRORS, 1 if len(errors) == len(complete) else 0, 1 if errors else 0)
        self._capture({c.place for c in complete})
        self.rail_events += 1 if errors else 0
        del self.victims[victim.serial]
        self.finished.append(victim)

    def _do_victim(self, edge, addr, l2_id):
        if self._open_victims_of(addr, edge):
            raise ProtocolError(f"L2 offers a victim of line 0x{addr:x}, which has an open victim")
        if len(self.victims) >= VICTIM_ENTRIES:
            raise ProtocolError("victim accepted while all victim entries are open")
        self.serial += 1
        self.victims[self.serial] = Victim(self.serial, l2_id, addr, edge)
        for miss in self.tracker.values():
            if miss.addr == addr:
                miss.mark = True
                miss.wait.add(self.serial)

    # the block picks the victim entry, so a tag is learnt from the first invalidation
    def _victim_by_tag(self, tag, addr=None):
        for victim in self.victims.values():
            if victim.tag == tag:
                if addr is not None and victim.addr != addr:
                    break
                return victim
        else:
            for victim in self.victims.values():
                if addr is not None and victim.addr == addr and victim.tag is None:
                    victim.tag = tag
                    return victim
        raise ProtocolError(f"invalidation or recall answer with tag {tag} matches no open victim")

    def _do_inv(self, edge, side, addr, way, tag, recall):
        victim = self._victim_by_tag(tag, addr)
        key = (side, way)
        if key in victim.sent:
            raise ProtocolError(f"second invalidation of side {side} way {way} for victim tag {tag}")
        if recall and side != SIDE_D:
            raise ProtocolError("recall on the L1I side")
        fitting = [c for c in victim.candidates
                   if c.edge < edge and c.invs.get(key, (None,))[0] == bool(recall)]
        if not fitting:
            raise ProtocolError(f"invalidation of side {side} way {way} (recall {int(recall)}) "
                                f"fits no lookup of victim tag {tag}")
        victim.candidates = fitting
        first = fitting[0]
        s = set_index(addr)
        _, write = first.invs[key]
        dropped = any(first.edge < e < edge and place == (side, s, way) for e, place in self.commits)
        if write and not dropped:
            self.shadow[side][s][way] = _entry(0, ST_I)
        victim.sent[key] = bool(recall)
        if recall:
            victim.answers_due += 1

    def _commit(self, edge):
        for _, (side, s, way, entry) in self.scheduled.pop(edge, []):
            self.shadow[side][s][way] = entry
            self.commits.append((edge, (side, s, way)))
        oldest = min((v.accepted for v in self.victims.values()), default=edge)
        self.commits = [c for c in self.commits if c[0] >= oldest]

    # evictions of an edge commit ahead of its fills
    def _schedule(self, edge, kind, side, s, way, entry):
        commits = self.scheduled.setdefault(edge, [])
        commits.append((kind, (side, s, way, entry)))
        commits.sort(key=lambda item: item[0] != "evict")

    def _do_evict(self, edge, side, s, way):
        self._schedule(edge + 1, "evict", side, s, way, _entry(0, ST_I))

    def _do_fill(self, edge, side, addr, way, state, miss_id):
        if state not in (ST_S, ST_E, ST_M):
            raise ProtocolError(f"fill with state {state}")
        miss = self.tracker.get((side, miss_id))
        if miss is None or miss.addr != addr:
            raise ProtocolError(f"fill of side {side} ID {miss_id} answers no tracked miss")
        if miss.cancelled:
            raise ProtocolError(f"fill of side {side} ID {miss_id} before its replay")
        open_now = self._open_victims_of(addr, edge)
        for victim in open_now:
            miss.mark = True
            miss.wait.add(victim.serial)
        cancel = miss.mark
        self.cancels[(side, edge + 1)] = cancel
        if cancel:
            miss.cancelled = True
            return
        invert = self.registers[REG_INJECT] & 3
        self.registers[REG_INJECT] = 0
        self._schedule(edge + 1, "fill", side, set_index(addr), way, _entry(tag_of(addr), state, invert))
        self.pending.setdefault(edge + 1, []).append(("free", (side, miss_id)))

    def _do_free(self, edge, side, miss_id):
        del self.tracker[(side, miss_id)]

    def _do_miss(self, edge, side, addr, miss_id):
        if (side, miss_id) in self.tracker:
            raise ProtocolError(f"miss ID {miss_id} of side {side} reused before its fill committed")
        if len(self.tracker) >= REPLAY_ENTRIES:
            raise ProtocolError("miss accepted while the tracker is full")
        miss = Miss(side, miss_id, addr, edge)
        for victim in self._open_victims_of(addr, edge):
            miss.mark = True
            miss.wait.add(victim.serial)
        self.tracker[(side, miss_id)] = miss

    def _do_recall(self, edge, tag, dirty, data, check):
        victim = self._victim_by_tag(tag)
        if victim.answers_due == 0:
            raise ProtocolError(f"recall answer for tag {tag}, which no invalidation asked for")
        victim.answers_due -= 1
        if not dirty:
            return
        if victim.dirty:
            raise ProtocolError(f"second dirty line for victim tag {tag}")
        if len(self.buffer) >= BUFFER_LINES:
            raise ProtocolError("recall answer accepted while the buffer is full")
        victim.dirty = True
        out = correct_line(data, check)
        if out[2]:
            self._count(REG_ECC_UNCORRECTABLE)
        elif out[3]:
            self._count(REG_ECC_CORRECTED)
        if out[2] or out[3]:
            self.rail_events += 1
        self.buffer.append((victim.l2_id, victim.serial) + out[:3])

    def _do_l2_rcl(self, edge, l2_id, data, check, uncorrectable):
        if not self.buffer:
            raise ProtocolError(f"l2_rcl with ID {l2_id} while the buffer is empty")
        head_id, serial, head_data, head_check, head_unc = self.buffer.popleft()
        if l2_id != head_id:
            raise ProtocolError(f"l2_rcl with ID {l2_id}, expected ID {head_id} first")
        for name, seen, expected in (("data", data, head_data), ("check", check, head_check),
                                     ("uncorrectable", uncorrectable, head_unc)):
            if seen is not None and seen != expected:
                raise ProtocolError(f"l2_rcl {name} of ID {l2_id} differs from the corrected line")
        if serial in self.victims:
            self.victims[serial].moved = edge

    def _do_replay(self, edge, side, addr, miss_id):
        miss = self.tracker.get((side, miss_id))
        if miss is None or miss.addr != addr or not miss.cancelled:
            raise ProtocolError(f"replay of side {side} ID {miss_id}, which has no cancelled fill")
        if self._open_victims_of(addr, edge):
            raise ProtocolError(f"replay of line 0x{addr:x} while a victim of it is open")
        for victim in self.finished:
            if victim.serial in miss.wait and victim.done >= edge:
                raise ProtocolError(f"replay of line 0x{addr:x} in the cycle of its l2_vic_done")
        miss.cancelled = False
        miss.mark = False
        miss.wait.clear()

    def _do_snoop(self, edge, addr, snoop_id):
        self.snoops.append(Snoop(snoop_id, addr, edge))

    def _do_answer(self, edge, snoop_id, status):
        if not self.snoops:
            raise ProtocolError(f"snoop answer with ID {snoop_id} while no snoop waits")
        snoop = self.snoops[0]
        if snoop.snoop_id != snoop_id:
            raise ProtocolError(f"snoop answer with ID {snoop_id}, expected ID {snoop.snoop_id} first")
        if edge <= snoop.accepted:
            raise ProtocolError(f"snoop {snoop_id} answered at its own acceptance edge")
        allowed = self._allowed(snoop, edge)
        if status not in allowed:
            names = {v: k for k, v in STATUS_NAMES.items()}
            raise ProtocolError(f"snoop {snoop_id} answers {names.get(status, status)}, "
                                f"allowed {sorted(names[v] for v in allowed)}")
        window = [e for e in snoop.statuses if e == snoop.accepted or snoop.accepted < e <= edge - 2]
        errors = [e for e in window if e in snoop.errors]
        if errors:
            self._count(REG_TAG_ERRORS, 1 if len(errors) == len(window) else 0, 1)
            self.rail_events += 1
            self._capture({snoop.places.get(e) for e in window})
        self.snoops.popleft()

    def _do_write(self, edge, addr, value, maybe):
        if addr == REG_TAG_ERR_LINE:
            self.err_line = self.err_line | {0} if maybe else {0}
            return
        old = self.registers.get(addr)
        self.alternatives.pop(addr, None)
        if addr == REG_CTRL:
            self.registers[addr] = value & 1
        elif addr == REG_INJECT:
            self.registers[addr] = value & 3
        elif addr in COUNTERS:
            self.registers[addr] = value & COUNTER_MAX
            self.counter_slack[addr] = 0
            if addr == REG_RAIL_ERRORS:
                self.rail_events = 0
        if maybe and old is not None:
            self.alternatives[addr] = {old, self.registers[addr]}

    def _status_register(self):
        return len(self.victims) & 0x1F | (len(self.tracker) & 0x3F) << 16


def parse_value(text, names):
    if text in names:
        return names[text]
    return int(text, 0)


def run_sequence(lines, model=None):
    """Runs a directed sequence; see tests/cases for the format. Returns the model."""
    model = model or StagModel()
    names = {}
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "let":
            names[words[1]] = int(words[3], 0)
            continue
        rejected = words[0] == "!"
        if rejected:
            words = words[1:]
        edge = int(words[0])
        event = words[1]
        fields = dict(word.split("=", 1) for word in words[2:])
        value = {key: parse_value(text, {**names, **SIDE_NAMES, **STATUS_NAMES,
                                         "S": ST_S, "E": ST_E, "M": ST_M, "I": ST_I})
                 for key, text in fields.items()}
        if rejected:
            model.flush(edge - 1)
            saved = copy.deepcopy(model)
            try:
                _apply(model, edge, event, value)
                model.flush(edge)
            except ProtocolError:
                model = saved
                continue
            raise ProtocolError(f"line {number}: the model accepted '{line}'")
        try:
            _apply(model, edge, event, value)
        except ProtocolError as error:
            raise ProtocolError(f"line {number}: {error}") from None
    model.flush()
    return model


def _line_data(value):
    seed = value.get("data", 0)
    data = 0
    for k in range(8):
        data |= ((seed * 0x9E3779B97F4A7C15 + k * 0x0123456789ABCDEF) & (2**64 - 1)) << (64 * k)
    check = encode_line(data)
    for bit in (value[key] for key in value if key.startswith("flip")):
        if bit < 512:
            data ^= 1 << bit
        else:
            check ^= 1 << (bit - 512)
    return data, check


def _apply(model, edge, event, value):
    if event == "miss":
        model.miss(edge, value["side"], value["addr"], value["id"])
    elif event == "fill":
        model.fill(edge, value["side"], value["addr"], value["way"], value["state"], value["id"])
    elif event == "cancel":
        seen = model.expected_cancel(value["side"], edge)
        if seen != bool(value["value"]):
            raise ProtocolError(f"fill cancel launched at edge {edge} is {int(seen)}")
    elif event == "evict":
        model.evict(edge, value["side"], value["set"], value["way"])
    elif event == "victim":
        model.victim(edge, value["addr"], value["id"])
    elif event == "inv":
        model.invalidation(edge, value["side"], value["addr"], value["way"], value["tag"],
                           bool(value.get("recall", 0)))
    elif event == "recall":
        data, check = _line_data(value)
        model.recall_answer(edge, value["tag"], bool(value["dirty"]), data, check)
    elif event == "l2_rcl":
        model.l2_rcl(edge, value["id"])
    elif event == "done":
        model.vic_done(edge, value["id"], bool(value["dirty"]))
    elif event == "replay":
        model.replay(edge, value["side"], value["addr"], value["id"])
    elif event == "snoop":
        model.snoop(edge, value["addr"], value["id"])
    elif event == "answer":
        model.snoop_answer(edge, value["id"], value["status"])
    elif event == "write":
        model.write_register(edge, value["addr"], value["value"], bool(value.get("maybe", 0)))
    elif event == "read":
        model.flush(edge)
        model.check_read(value["addr"], value["value"])
    elif event == "entry":
        model.flush(edge)
        entry = model.entry(value["side"], value["set"], value["way"])
        if entry.state != value["state"]:
            raise ProtocolError(f"entry holds state {entry.state}, expected {value['state']}")
        if "error" in value and entry.parity_error() != bool(value["error"]):
            raise ProtocolError(f"entry parity error is {int(entry.parity_error())}")
    else:
        raise ProtocolError(f"unknown event {event}")
