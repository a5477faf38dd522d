"""Reference model of Glazingbar-TTC at crossing level, with pin timing."""

import bisect
import copy

# clock grid in ps: core_clk starts low and rises at HALF + k*P
P = 8316
HALF = P // 2
XING = 3 * P
TTC_HIGH = XING // 2
RING = 100_000
RING_START = 61_234
RST_MIN = 200_000

COARSE_DEPTH = 64
ORBIT = 3564
LOOKAHEAD = 3
QUEUE_DEPTH = 4
IDLE_WORD = 0x8000
ID_VALUE = 0x47B5
IDLE_SYMBOL = (0, 1)

DRAIN_CROSSINGS = 82
CORE_RESET_CROSSINGS = 6
TTC_RESET_CYCLES = 12
EXECUTE_CYCLES = (3, 5)
BANK_HISTORY = 16

# register map
ID, CONTROL, STATUS, ERROR, LOCK, ARRIVAL = 0x0, 0x1, 0x2, 0x3, 0x4, 0x5
RISE_CHANGES, FALL_CHANGES, LATENCY_ERRORS, OTHER_CHANGES = 0x6, 0x7, 0x8, 0x9
PARITY_ERRORS, IDLE_WORDS, BC0_OFFSET, BC0_MISMATCHES = 0xA, 0xB, 0xC, 0xD
BUNCH, ORBIT_LOW, ORBIT_HIGH, EVENT_LOW, EVENT_HIGH = 0xE, 0xF, 0x10, 0x11, 0x12
OVERFLOW, SCHED_MASK, L1A_MASK = 0x13, 0x14, 0x15
LINK_BASE = 0x0400
SCHED_BASE = 0x4000
LINK_CONTROL, DELAY, OVERFLOW_COUNT = 0, 16, 17

ERR_PARITY, ERR_DISTANCE, ERR_ARRIVAL, ERR_MISMATCH, ERR_OVERFLOW, ERR_RING = range(6)

STATUS_DONE, STATUS_PARITY, STATUS_BUSY, STATUS_UNMAPPED = range(4)


class ScenarioError(Exception):
    pass


def link_address(link, register):
    return LINK_BASE + 32 * link + register


def slot_address(slot, quarter):
    return SCHED_BASE + 4 * slot + quarter


# words and frames

def odd_parity_bit(value15):
    return 1 ^ (bin(value15 & 0x7FFF).count("1") & 1)


def make_word(l1a=0, bc0=0, ecr=0, ocr=0, resync=0, calreq=0, command=None, bad_parity=False):
    body = l1a | bc0 << 1 | ecr << 2 | ocr << 3 | resync << 4 | calreq << 5
    if command is not None:
        body |= 1 << 6 | (command & 0xFF) << 7
    parity = odd_parity_bit(body) ^ (1 if bad_parity else 0)
    return body | parity << 15


def parity_good(word):
    return bin(word & 0xFFFF).count("1") & 1 == 1


def hamming_bits(command):
    d = [(command >> i) & 1 for i in range(8)]
    c0 = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6]
    c1 = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6]
    c2 = d[1] ^ d[2] ^ d[3] ^ d[7]
    c3 = d[4] ^ d[5] ^ d[6] ^ d[7]
    p = 0
    for bit in d + [c0, c1, c2, c3]:
        p ^= bit
    return [c0, c1, c2, c3, p]


def frame_bits(command):
    data = [(command >> i) & 1 for i in range(7, -1, -1)]
    return tuple([0, 0] + data + hamming_bits(command) + [1])


def decode_frame(bits):
    """Front-end view of a frame: corrects one error, returns None on two."""
    data = [bits[9 - i] for i in range(8)]
    checks = list(bits[10:14])
    positions = {3: data[0], 5: data[1], 6: data[2], 7: data[3],
                 9: data[4], 10: data[5], 11: data[6], 12: data[7],
                 1: checks[0], 2: checks[1], 4: checks[2], 8: checks[3]}
    syndrome = 0
    for k in range(4):
        bit = 0
        for position, value in positions.items():
            if position & (1 << k):
                bit ^= value
        syndrome |= bit << k
    overall = bits[14]
    for value in positions.values():
        overall ^= value
    if syndrome and not overall:
        return None
    if syndrome and syndrome in positions:
        positions[syndrome] ^= 1
    order = [3, 5, 6, 7, 9, 10, 11, 12]
    return sum(positions[q] << i for i, q in enumerate(order))


class Decoded:
    __slots__ = ("l1a", "bc0", "ecr", "ocr", "resync", "calreq", "valid", "command")

    def __init__(self, word=None):
        word = word or 0
        self.l1a = word & 1
        self.bc0 = word >> 1 & 1
        self.ecr = word >> 2 & 1
        self.ocr = word >> 3 & 1
        self.resync = word >> 4 & 1
        self.calreq = word >> 5 & 1
        self.valid = word >> 6 & 1
        self.command = word >> 7 & 0xFF


IDLE_FIELDS = Decoded()
RESYNC_FIELDS = Decoded(0x10)


# pin timing

def next_rise(t):
    if (t - HALF) % P == 0:
        raise ScenarioError("ttc edge at %d ps falls on a core_clk rising edge" % t)
    return HALF + ((t - HALF) // P + 1) * P


def next_fall(t):
    if t % P == 0:
        raise ScenarioError("ttc edge at %d ps falls on a core_clk falling edge" % t)
    return (t // P + 1) * P


def arrival_time(t, copy_select):
    """Start of the core cycle in which a copy of the pointer first shows a change made at t."""
    if copy_select == 0:
        return next_rise(t) + P
    return next_fall(t) + P + HALF


def ring_edge(cycle):
    return RING_START + cycle * RING


def ring_cycle_at(t):
    """First ring_clk rising edge at or after t."""
    return max(0, -((RING_START - t) // RING))


# interval arithmetic for values the pins cannot pin down

class Span:
    __slots__ = ("lo", "hi")

    def __init__(self, lo=0, hi=None):
        self.lo = lo
        self.hi = lo if hi is None else hi

    def add(self, lo, hi, limit=0xFFFF):
        self.lo = min(limit, self.lo + lo)
        self.hi = min(limit, self.hi + hi)

    def set(self, lo, hi=None):
        self.lo = lo
        self.hi = lo if hi is None else hi

    def key(self):
        return (self.lo, self.hi)


# link framer

class Framer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 1
        self.cal_enable = 0
        self.table = [0] * 16
        self.delay = 0
        self.queue = []
        self.frame = None
        self.position = 0
        self.history = [IDLE_SYMBOL] * (COARSE_DEPTH + 1)
        self.overflow_count = Span()

    def key(self):
        return (self.enable, self.cal_enable, tuple(self.table), self.delay, tuple(self.queue),
                self.frame, self.position, tuple(self.history))

    def disabled(self):
        if self.enable or self.frame is not None:
            return 0
        return int(all(s == IDLE_SYMBOL for s in self.history))

    def push(self, command):
        if len(self.queue) < QUEUE_DEPTH:
            self.queue.append(command)
            return 0
        self.overflow_count.add(1, 1, 0xFF)
        return 1

    def step(self, fields, code, masked=0):
        """One crossing: the symbol is decided first, then the commands are queued."""
        if self.frame is None and self.queue and not fields.resync and self.enable:
            self.frame = frame_bits(self.queue.pop(0))
            self.position = 0
        if self.frame is not None:
            b = self.frame[self.position]
            self.position += 1
            if self.position == 16:
                self.frame = None
        else:
            b = 1
        a = fields.l1a if self.enable and not masked else 0

        dropped = 0
        if fields.resync or not self.enable:
            self.queue = []
        else:
            if fields.valid:
                dropped += self.push(fields.command)
            if fields.calreq and self.cal_enable:
                dropped += self.push(self.table[15])
            if code:
                dropped += self.push(self.table[code])

        self.history = self.history[1:] + [(a, b)]
        return self.history[-1 - self.delay], dropped


# chip

def flag(span, sure, maybe):
    span.set(max(span.lo, int(sure)), max(span.hi, int(maybe or sure)))


class Chip:
    """State of the chip within one rst_n segment. Crossing m starts at segment.grid(m)."""

    def __init__(self, segment):
        self.segment = segment
        self.sram = {}
        self.sched_enable = 0
        self.copy = segment.copy
        self.lock_crossing = None
        self.recorded = None
        self.error = [Span() for _ in range(6)]
        self.latency_errors = Span()
        self.other_changes = Span()
        self.changes_cleared = [None, None]
        self.frozen_changes = None
        self.in_step = Span()
        self.unwritten = [(0, segment.first_written - 1)]
        self.jumps = []
        self.ignore_until = None
        self.ttc_busy_until = None
        self.core_sequence = None
        self.sequence_end = None
        self.last_phases = None
        self.core_reset()

    def core_reset(self):
        self.framers = [Framer() for _ in range(16)]
        self.parity_errors = Span()
        self.idle_words = Span()
        self.bc0_offset = 0
        self.bc0_mismatches = Span()
        self.bunch = None
        self.aligned = 0
        self.bc0_seen = 0
        self.orbit = 0
        self.event = 0
        self.overflow = [Span() for _ in range(16)]
        self.sched_mask = 0xFFFF
        self.l1a_mask = 0
        self.pending_read = None
        self.schedule_banks = ()
        self.codes = {}
        self.reader_aligned = 0
        self.read_pointer = 0

    def soft(self):
        return (self.error + [self.latency_errors, self.other_changes, self.idle_words, self.in_step,
                              self.parity_errors, self.bc0_mismatches] + self.overflow
                + [f.overflow_count for f in self.framers])

    def merge(self, other):
        for mine, theirs in zip(self.soft(), other.soft()):
            mine.set(min(mine.lo, theirs.lo), max(mine.hi, theirs.hi))

    def key(self):
        """State that decides the future, without the spans that merge() widens."""
        rp_edge = self.edge_of(self.read_pointer)
        gaps = tuple(g for g in self.unwritten if g[1] >= rp_edge - 1)
        changes = self.frozen_changes if self.lock_crossing is not None else tuple(self.changes_cleared)
        return (self.sched_enable, self.copy, self.lock_crossing is not None, self.recorded, changes,
                gaps, tuple(self.jumps), self.ignore_until, self.ttc_busy_until,
                self.core_sequence, self.sequence_end, self.last_phases,
                self.bc0_offset, self.bunch, self.aligned, self.bc0_seen, self.orbit, self.event,
                self.sched_mask, self.l1a_mask, self.pending_read, self.schedule_banks,
                tuple(sorted(self.codes.items())),
                self.reader_aligned, rp_edge,
                tuple(sorted((s, tuple(v)) for s, v in self.sram.items())),
                tuple(f.key() for f in self.framers))

    def grid(self, m):
        return self.segment.grid(m)

    # write side of the elastic buffer

    def written(self, edge):
        for first, last in self.unwritten:
            if first <= edge <= last:
                return False
        return True

    def pointer(self, t):
        """Synchronized write count of the selected copy at time t."""
        seen = bisect.bisect_right(self.segment.arrivals[self.copy], t)
        count = seen
        for first, last in self.unwritten:
            count -= max(0, min(last + 1, seen) - first)
        return count

    def edge_of(self, count):
        """The edge that made the write count go from count to count + 1."""
        edge = count
        for first, last in self.unwritten:
            if first <= edge:
                edge += last - first + 1
        return edge

    def noted(self, copy_select, m):
        start = self.grid(m)
        arrivals = self.segment.arrivals[copy_select]
        first = bisect.bisect_left(arrivals, start)
        last = bisect.bisect_left(arrivals, start + XING)
        phases = {(arrivals[e] - start) // P for e in range(first, last) if self.written(e)}
        for t_jump in self.jumps:
            a = arrival_time(t_jump, copy_select)
            if start <= a < start + XING:
                phases.add((a - start) // P)
        return frozenset(phases) if phases else frozenset([3])

    def start_ttc_reset(self, t_source):
        edges = self.segment.edge_times
        stopped = bisect.bisect_right(edges, t_source)
        release_edge = bisect.bisect_right(edges, t_source + TTC_RESET_CYCLES * P) + 1
        if release_edge >= len(edges):
            raise ScenarioError("TTC soft reset at %d ps needs ttc_clk edges after it" % t_source)
        if self.pointer_value(t_source) % 8:
            self.jumps.append(t_source)
        self.unwritten.append((stopped, release_edge))
        self.unwritten.sort()
        release_time = edges[release_edge]
        self.ttc_busy_until = release_time + 2 * P
        self.ignore_until = release_time + 4 * P

    def pointer_value(self, t):
        edges = self.segment.edge_times
        done = bisect.bisect_right(edges, t)
        count = done
        for first, last in self.unwritten:
            count -= max(0, min(last + 1, done) - first)
        return count

    # state queries

    def locked(self, m):
        return self.lock_crossing is not None and m >= self.lock_crossing

    def core_busy(self):
        return self.core_sequence is not None

    def ttc_in_reset(self, t):
        return self.ttc_busy_until is not None and t < self.ttc_busy_until

    def ready_span(self, m):
        if not self.locked(m) or self.core_busy() or self.ttc_in_reset(self.grid(m)):
            return (0, 0)
        if not self.aligned or self.recorded is None:
            return (0, 0)
        return self.in_step.key()

    def error_span(self):
        return (int(any(e.lo for e in self.error)), int(any(e.hi for e in self.error)))

    def changes_span(self, copy_select, m):
        """Pre-lock change count: 0 or 1 (startup) when the copy's phase is steady, else 1 up."""
        segment = self.segment
        if self.lock_crossing is not None and self.frozen_changes is not None:
            return self.frozen_changes[copy_select]
        cleared = self.changes_cleared[copy_select]
        end_crossing = self.lock_crossing if self.lock_crossing is not None else m
        if cleared is not None and cleared >= end_crossing:
            return (0, 0)
        start_time = segment.release if cleared is None else self.grid(cleared)
        end_time = self.grid(end_crossing)
        arrivals = segment.arrivals[copy_select]
        residues = set()
        for edge in range(bisect.bisect_right(segment.edge_times, start_time), len(arrivals)):
            if arrivals[edge] >= end_time:
                break
            if self.written(edge):
                residues.add((arrivals[edge] - segment.anchor) // P % 3)
        if len(residues) <= 1:
            return (0, 1 if cleared is None else 0)
        return (1, 0xFFFF)

    # register access

    def core_register(self, address):
        if PARITY_ERRORS <= address <= L1A_MASK:
            return True
        if LINK_BASE <= address < LINK_BASE + 16 * 32:
            return True
        return SCHED_BASE <= address < SCHED_BASE + 4 * 4096

    def read(self, address, m):
        """Ring read executed in crossing m: (status, low, high, mask)."""
        def exact(value, mask=0xFFFF):
            return (STATUS_DONE, value & mask, value & mask, mask)

        def span(pair):
            return (STATUS_DONE, pair[0], pair[1], 0xFFFF)

        t = self.grid(m)
        if address == ID:
            return exact(ID_VALUE)
        if address == CONTROL:
            return exact(self.sched_enable | int(self.core_busy()) << 1 | int(self.ttc_in_reset(t)) << 2)
        if address == STATUS:
            return self.read_status(m)
        if address == ERROR:
            value = mask = 0
            for bit, e in enumerate(self.error):
                if e.lo == e.hi:
                    value |= e.lo << bit
                else:
                    mask |= 1 << bit
            return exact(value, 0xFFFF & ~mask)
        if address == LOCK:
            return exact(self.copy | int(self.locked(m)) << 1)
        if address == ARRIVAL:
            return self.read_arrival(m)
        if address in (RISE_CHANGES, FALL_CHANGES):
            return span(self.changes_span(address - RISE_CHANGES, m))
        if address == LATENCY_ERRORS:
            return span(self.latency_errors.key())
        if address == OTHER_CHANGES:
            return span(self.other_changes.key())
        if not self.core_register(address):
            return (STATUS_UNMAPPED, 0, 0, 0xFFFF)
        if self.core_busy():
            return (STATUS_BUSY, 0, 0, 0xFFFF)
        if address == PARITY_ERRORS:
            return span(self.parity_errors.key())
        if address == IDLE_WORDS:
            return span(self.idle_words.key())
        if address == BC0_OFFSET:
            return exact(self.bc0_offset)
        if address == BC0_MISMATCHES:
            return span(self.bc0_mismatches.key())
        if address == BUNCH:
            return exact(self.bunch or 0, 0xFFFF if self.bunch is not None else 0)
        if address in (ORBIT_LOW, ORBIT_HIGH):
            return exact(self.orbit >> (16 if address == ORBIT_HIGH else 0))
        if address in (EVENT_LOW, EVENT_HIGH):
            return exact(self.event >> (16 if address == EVENT_HIGH else 0))
        if address == OVERFLOW:
            value = mask = 0
            for n, bit in enumerate(self.overflow):
                if bit.lo == bit.hi:
                    value |= bit.lo << n
                else:
                    mask |= 1 << n
            return exact(value, 0xFFFF & ~mask)
        if address == SCHED_MASK:
            return exact(self.sched_mask)
        if address == L1A_MASK:
            return exact(self.l1a_mask)
        if address < SCHED_BASE:
            framer = self.framers[(address - LINK_BASE) // 32]
            register = (address - LINK_BASE) % 32
            if register == LINK_CONTROL:
                return exact(framer.enable | framer.cal_enable << 1 | framer.disabled() << 2
                             | int(framer.frame is not None) << 3)
            if register < 16:
                return exact(framer.table[register])
            if register == DELAY:
                return exact(framer.delay)
            if register == OVERFLOW_COUNT:
                return span(framer.overflow_count.key())
            return exact(0)
        slot, quarter = divmod(address - SCHED_BASE, 4)
        value = self.sram.get(slot, [None] * 4)[quarter]
        if value is None:
            raise ScenarioError("ring read of slot %d quarter %d, never written" % (slot, quarter))
        return exact(value)

    def slot_read_held(self, address, sure, possible):
        """Whether the schedule holds a ring read of this slot past its frame's gap: a set of False and True."""
        bank = (address - SCHED_BASE) // 4 % 8
        blocked = {m for m, b in self.schedule_banks if b == bank}
        if any(m not in blocked for m in sure):
            return {False}
        if all(m in blocked for m in possible):
            return {True}
        return {False, True}

    def read_status(self, m):
        t = self.grid(m)
        fields = [self.ready_span(m), (int(self.locked(m)),) * 2, (self.aligned,) * 2,
                  self.in_step.key() if self.recorded is not None else (0, 0),
                  (int(self.core_busy()),) * 2, (int(self.ttc_in_reset(t)),) * 2,
                  (int(bool(self.sched_enable and self.bc0_seen)),) * 2, self.error_span()]
        value = mask = 0
        for bit, (lo, hi) in enumerate(fields):
            if lo == hi:
                value |= lo << bit
            else:
                mask |= 1 << bit
        mask = 0xFFFF & ~mask
        return (STATUS_DONE, value & mask, value & mask, mask)

    def read_arrival(self, m):
        value = 0
        mask = 0xFFFF
        if self.locked(m) and self.last_phases is not None:
            for shift, phases in ((0, self.last_phases[0]), (2, self.last_phases[1])):
                if len(phases) == 1:
                    value |= next(iter(phases)) << shift
                else:
                    mask &= ~(3 << shift)
        else:
            mask &= ~0xF
        if self.recorded is not None:
            value |= 1 << 8 | 1 << 9
            for shift, phases in ((4, self.recorded[0]), (6, self.recorded[1])):
                if len(phases) == 1:
                    value |= next(iter(phases)) << shift
                else:
                    mask &= ~(3 << shift)
        else:
            mask &= ~0x0EF0
        return (STATUS_DONE, value & mask, value & mask, mask)

    def write(self, address, data, m):
        """Ring write executed in crossing m; returns the status."""
        t = self.grid(m)
        data &= 0xFFFF
        if address == CONTROL:
            self.sched_enable = data & 1
            if data & 2 and not self.core_busy():
                self.core_sequence = "drain"
                self.sequence_end = m + DRAIN_CROSSINGS
            if data & 4 and not self.ttc_in_reset(t):
                self.start_ttc_reset(t + P + 1000)
            return STATUS_DONE
        if address == ERROR:
            for bit in range(6):
                if data >> bit & 1:
                    self.error[bit].set(0)
            return STATUS_DONE
        if address == LOCK:
            if self.lock_crossing is None:
                if (data & 1) != self.copy:
                    raise ScenarioError("LOCK copy differs from the one the grid was built for")
                if data & 2:
                    self.lock_crossing = m
                    self.frozen_changes = (self.changes_span(0, m), self.changes_span(1, m))
            return STATUS_DONE
        if address in (RISE_CHANGES, FALL_CHANGES):
            self.changes_cleared[address - RISE_CHANGES] = m
            return STATUS_DONE
        if address == LATENCY_ERRORS:
            self.latency_errors.set(0)
            return STATUS_DONE
        if address == OTHER_CHANGES:
            self.other_changes.set(0)
            return STATUS_DONE
        if address <= OTHER_CHANGES:
            return STATUS_DONE
        if not self.core_register(address):
            return STATUS_UNMAPPED
        if self.core_busy():
            return STATUS_BUSY
        if address == PARITY_ERRORS:
            self.parity_errors.set(0)
        elif address == IDLE_WORDS:
            self.idle_words.set(0)
        elif address == BC0_OFFSET:
            if data <= ORBIT - 1:
                self.bc0_offset = data
                self.aligned = 0
        elif address == BC0_MISMATCHES:
            self.bc0_mismatches.set(0)
        elif address == OVERFLOW:
            for n in range(16):
                if data >> n & 1:
                    self.overflow[n].set(0)
        elif address == SCHED_MASK:
            self.sched_mask = data
        elif address == L1A_MASK:
            self.l1a_mask = data
        elif address < SCHED_BASE:
            framer = self.framers[(address - LINK_BASE) // 32]
            register = (address - LINK_BASE) % 32
            if register == LINK_CONTROL:
                framer.enable = data & 1
                framer.cal_enable = data >> 1 & 1
            elif register < 16:
                framer.table[register] = data & 0xFF
            elif register == DELAY:
                if framer.disabled() and data <= COARSE_DEPTH:
                    framer.delay = data
            elif register == OVERFLOW_COUNT:
                framer.overflow_count.set(0)
        else:
            slot, quarter = divmod(address - SCHED_BASE, 4)
            quarters = list(self.sram.get(slot, [None] * 4))
            if quarters[quarter] is None:
                if self.sched_mask != 0xFFFF:
                    raise ScenarioError("masked write to unwritten slot %d" % slot)
                quarters[quarter] = 0
            quarters[quarter] = (quarters[quarter] & ~self.sched_mask) | (data & self.sched_mask)
            self.sram[slot] = quarters
        return STATUS_DONE

    # one crossing

    def step(self, m):
        """Processes crossing m and returns (symbols, word edge, latency links)."""
        if self.core_sequence == "drain" and m >= self.sequence_end:
            self.core_sequence = "reset"
            self.sequence_end = m + CORE_RESET_CROSSINGS
            sram = self.sram
            self.core_reset()
            self.sram = sram
        if self.core_sequence == "reset" and m >= self.sequence_end:
            self.core_sequence = None
            self.sequence_end = None
        in_reset = self.core_sequence == "reset"
        now = self.grid(m)
        if self.ttc_busy_until is not None and now >= self.ttc_busy_until + XING:
            self.ttc_busy_until = None
        self.jumps = [t for t in self.jumps if arrival_time(t, 1) + XING > now]

        word_edge = None
        distance = False
        if self.locked(m) and not in_reset:
            word_edge, distance = self.read_word(m)
        self.monitor(m, distance)
        if in_reset:
            return ([IDLE_SYMBOL] * 16, None, 0)

        delivered = None if word_edge is None else self.segment.words[word_edge]
        if self.core_sequence == "drain":
            fields = RESYNC_FIELDS if self.locked(m) else IDLE_FIELDS
            word_edge = None
        elif delivered is None:
            fields = IDLE_FIELDS
        elif not parity_good(delivered):
            fields = IDLE_FIELDS
            self.parity_errors.add(1, 1)
            self.error[ERR_PARITY].set(1)
        else:
            fields = Decoded(delivered)

        old_bunch = self.bunch
        old_seen = self.bc0_seen
        if self.locked(m):
            if fields.ecr:
                self.event = 0
            if fields.l1a:
                self.event = (self.event + 1) & 0xFFFFFF
            if fields.bc0:
                if self.aligned and (self.bunch + 1) % ORBIT != self.bc0_offset:
                    self.bc0_mismatches.add(1, 1)
                    self.error[ERR_MISMATCH].set(1)
                self.bunch = self.bc0_offset
                self.aligned = 1
                self.bc0_seen = 1
                self.orbit = 0 if fields.ocr else (self.orbit + 1) & 0xFFFFFFFF
            else:
                if self.bunch is not None:
                    self.bunch = (self.bunch + 1) % ORBIT
                if fields.ocr:
                    self.orbit = 0

        # schedule: slot of word m+2 is addressed now and read at the start of m+1
        if self.pending_read is not None:
            word, slot = self.pending_read
            quarters = self.sram.get(slot, [None] * 4)
            if None in quarters:
                self.codes[word] = ("unwritten", slot)
            else:
                self.codes[word] = sum(q << (16 * i) for i, q in enumerate(quarters))
            self.pending_read = None
        if self.locked(m) and self.sched_enable and old_seen and old_bunch is not None:
            self.pending_read = (m + 2, (old_bunch + LOOKAHEAD) % ORBIT)
        banks = tuple(b for b in self.schedule_banks if b[0] > m - BANK_HISTORY)
        if self.pending_read is not None:
            banks += ((m + 1, self.pending_read[1] % 8),)
        self.schedule_banks = banks
        codes = self.codes.pop(m, 0)
        for stale in [k for k in self.codes if k < m]:
            del self.codes[stale]
        if self.core_sequence == "drain":
            codes = 0
        if isinstance(codes, tuple):
            raise ScenarioError("schedule read of slot %d, not fully written" % codes[1])

        symbols = []
        for n, framer in enumerate(self.framers):
            symbol, dropped = framer.step(fields, codes >> (4 * n) & 0xF, self.l1a_mask >> n & 1)
            if dropped:
                self.overflow[n].set(1)
                self.error[ERR_OVERFLOW].set(1)
            symbols.append(symbol)

        latency_links = 0
        if word_edge is not None and fields.l1a:
            for n, framer in enumerate(self.framers):
                if framer.delay == 0 and framer.enable and not self.l1a_mask >> n & 1:
                    latency_links |= 1 << n
        return (symbols, word_edge, latency_links)

    def read_word(self, m):
        t = self.grid(m)
        if self.ignore_until is not None:
            if t < self.ignore_until:
                self.reader_aligned = 0
                return None, False
            self.ignore_until = None
        w = self.pointer(t)
        if not self.reader_aligned:
            self.read_pointer = w
            self.reader_aligned = 1
            return None, False
        if w - self.read_pointer == 1:
            edge = self.edge_of(self.read_pointer)
            self.read_pointer = w
            return edge, False
        self.read_pointer = w
        self.idle_words.add(1, 1)
        self.error[ERR_DISTANCE].set(1)
        return None, True

    def monitor(self, m, distance):
        if not self.locked(m):
            return
        phases = (self.noted(0, m), self.noted(1, m))
        if m >= self.lock_crossing + 1:
            self.last_phases = phases
        if m == self.lock_crossing + 1:
            self.recorded = (phases[self.copy], phases[1 - self.copy])
            self.in_step.set(1)
            return
        if self.recorded is None:
            return
        selected, other = phases[self.copy], phases[1 - self.copy]
        recorded_selected, recorded_other = self.recorded
        sure = distance or not (selected & recorded_selected)
        maybe = sure or selected != recorded_selected or len(recorded_selected) > 1
        self.latency_errors.add(int(sure), int(maybe))
        flag(self.error[ERR_ARRIVAL], not (selected & recorded_selected),
             selected != recorded_selected or len(recorded_selected) > 1)
        other_sure = not (other & recorded_other)
        other_maybe = other_sure or other != recorded_other or len(recorded_other) > 1
        self.other_changes.add(int(other_sure), int(other_maybe))
        self.in_step.set(0 if maybe else 1, 0 if sure else 1)


# ring host side

COUNTER_REGISTERS = {RISE_CHANGES, FALL_CHANGES, LATENCY_ERRORS, OTHER_CHANGES, PARITY_ERRORS,
                     IDLE_WORDS, BC0_MISMATCHES, BUNCH, ORBIT_LOW, ORBIT_HIGH, EVENT_LOW, EVENT_HIGH}
COUNTER_LINK_REGISTERS = {OVERFLOW_COUNT}
FRAME_CYCLES = 64
MAX_WORLDS = 3000

# frame starts after a ring soft reset request (3 to 6 idle bits) that the ring domain meets in reset
RING_RESET_DROPS = range(FRAME_CYCLES, FRAME_CYCLES + 4)


class RingOp:
    def __init__(self, cycle, address, data, write, hop, bad_parity, label):
        self.cycle = cycle
        self.address = address
        self.data = data & 0xFFFF
        self.write = write
        self.hop = hop
        self.bad_parity = bad_parity
        self.label = label
        self.t_start = ring_edge(cycle)
        self.t_first = ring_edge(cycle + 38)
        self.t_last = ring_edge(cycle + 42)
        self.t_end = ring_edge(cycle + FRAME_CYCLES)
        self.addressed = hop == 0
        self.executes = self.addressed and not bad_parity
        self.effect = self.addressed and (write or bad_parity)
        self.ring_reset = self.executes and write and address == CONTROL and data & 8
        self.check = True
        self.dropped = False
        self.observations = []
        self.held = set()

    def drop(self):
        self.dropped = True
        self.addressed = False
        self.executes = False
        self.effect = False
        self.ring_reset = False

    def observe(self, status, lo, hi, mask):
        self.observations.append((status, lo, hi, mask))

    def expectation(self):
        """(status mask, data mask, low, high) for the returned frame."""
        if not self.addressed:
            return (0, 0xFFFF, 0, 0)
        if not self.observations:
            raise ScenarioError("ring op %s was never executed in the model" % self.label)
        statuses = {o[0] for o in self.observations}

        # a slot read that the schedule holds past the gap is answered with status 3 and no data
        if True in self.held and STATUS_DONE in statuses:
            if False not in self.held:
                statuses.discard(STATUS_DONE)
            statuses.add(STATUS_UNMAPPED)

        status_mask = sum(1 << s for s in statuses)
        if statuses != {STATUS_DONE}:
            if len(statuses) > 1:
                return (status_mask, 0, 0, 0)
            return (status_mask, 0xFFFF, 0, 0)
        if self.write:
            return (status_mask, 0xFFFF, 0, 0)
        mask = 0xFFFF
        for o in self.observations:
            mask &= o[3]
        link_counter = LINK_BASE <= self.address < SCHED_BASE and \
            (self.address - LINK_BASE) % 32 in COUNTER_LINK_REGISTERS
        if self.address in COUNTER_REGISTERS or link_counter:
            lo = min(o[1] & mask for o in self.observations)
            hi = max(o[2] & mask for o in self.observations)
            return (status_mask, mask, lo, hi)
        values = {o[1] & mask for o in self.observations}
        differ = 0
        first = next(iter(values))
        for v in values:
            differ |= v ^ first
        mask &= ~differ
        return (status_mask, mask, first & mask, first & mask)


# scenario

class Scenario:
    def __init__(self, name):
        self.name = name
        self.edges = []
        self.cursor = None
        self.ops = []
        self.resets = []
        self.ring_free = 0
        self.window = None
        self.end = None
        self.test_mode_tail = False
        self.quiet = []
        self.notes = []

    # ttc_clk and ttc_data

    def start_ttc(self, t):
        self.cursor = t

    def send(self, word=IDLE_WORD, jitter=0):
        self.edges.append((self.cursor + jitter, word & 0xFFFF))
        self.cursor += XING
        return len(self.edges) - 1

    def send_until(self, t, word=None):
        """Sends words until the next edge would fall at or after t; word(i) gives each word."""
        while self.cursor < t:
            self.send(IDLE_WORD if word is None else word(len(self.edges)))

    def stop_ttc(self, periods, shift=0):
        self.cursor += periods * XING + shift

    # ring

    def ring(self, address, data=0, write=False, hop=0, bad_parity=False, at=None, label=None):
        cycle = self.ring_free
        if at is not None:
            cycle = max(cycle, ring_cycle_at(at))
        op = RingOp(cycle, address, data, write, hop, bad_parity, label or "%s@%d" % (hex(address), cycle))
        if any(other.ring_reset and cycle - other.cycle in RING_RESET_DROPS for other in self.ops):
            op.drop()
        self.ops.append(op)
        self.ring_free = cycle + FRAME_CYCLES
        return op

    def write(self, address, data, **kw):
        return self.ring(address, data, write=True, **kw)

    def read(self, address, **kw):
        return self.ring(address, 0, write=False, **kw)

    # rst_n

    def reset(self, t, length=RST_MIN):
        self.resets.append((t, length))
        release = t + length
        self.ring_free = max(self.ring_free, ring_cycle_at(release) + 1)
        return release

    def finish(self, end):
        self.end = end
        self.edges.sort()
        self.edge_times = [t for t, _ in self.edges]
        self.edge_words = [w for _, w in self.edges]
        self.arrivals = ([arrival_time(t, 0) for t in self.edge_times],
                         [arrival_time(t, 1) for t in self.edge_times])
        for copy_select in (0, 1):
            a = self.arrivals[copy_select]
            if any(a[i] >= a[i + 1] for i in range(len(a) - 1)):
                raise ScenarioError("two ttc_clk edges arrive in one core cycle")


class Segment:
    def __deepcopy__(self, memo):
        return self

    def __init__(self, scenario, release, end):
        self.scenario = scenario
        self.release = release
        self.end = end
        self.edge_times = scenario.edge_times
        self.words = scenario.edge_words
        self.arrivals = scenario.arrivals
        self.first_written = bisect.bisect_right(self.edge_times, release) + 2
        self.copy = 0
        self.anchor = None

    def grid(self, m):
        return self.anchor + m * XING

    def crossing_at(self, t):
        return (t - self.anchor) // XING


class Result:
    def __init__(self):
        self.slots = {}
        self.status = []
        self.holes = []
        self.groups = {}


def run(scenario, horizon=4000):
    result = Result()
    bounds = sorted(scenario.resets)
    if not bounds or bounds[0][0] != 0:
        raise ScenarioError("the scenario must start with rst_n asserted")
    for index, (t_assert, length) in enumerate(bounds):
        release = t_assert + length
        end = bounds[index + 1][0] if index + 1 < len(bounds) else scenario.end
        result.holes.append((t_assert, release + 4 * RING))
        simulate_segment(scenario, Segment(scenario, release, end), result, horizon)
    for op in scenario.ops:
        if op.ring_reset:
            result.holes.append((op.t_first, ring_edge(op.cycle + 80) + 4 * RING))
    return result


def execute_cycles(anchor, t_sample):
    """Crossing and phase of each core cycle that can execute a write whose bit 37 is sampled at t_sample."""
    earliest, latest = EXECUTE_CYCLES
    first = -((HALF - t_sample - earliest * P) // P)
    last = (t_sample + latest * P - HALF) // P
    return [divmod((HALF + (k - 1) * P - anchor) // P, 3) for k in range(first, last + 1)]


def write_words(anchor, t_sample):
    """First and last word from which a write of L1A_MASK or BC0_OFFSET can apply."""
    words = [crossing + int(phase == 2) for crossing, phase in execute_cycles(anchor, t_sample)]
    return min(words), max(words)


def slot_read_crossings(anchor, op):
    """Crossings whose phase 0 can set up a ring read of a slot with its acknowledge in time for bit 41: surely, and
    possibly. The acknowledge rises two cycles into the crossing after the setup."""
    crossings = [crossing for crossing, _ in execute_cycles(anchor, op.t_first)]
    t_acknowledge = ring_edge(op.cycle + 40)
    last_sure = (t_acknowledge - 3 * P - anchor) // XING - 1
    last_possible = (t_acknowledge - P - anchor) // XING - 1
    return range(max(crossings) + 1, last_sure + 1), range(min(crossings) + 1, last_possible + 1)


def apply_op(chip, op, m):
    if op.bad_parity:
        chip.error[ERR_RING].set(1)
        op.observe(STATUS_PARITY, 0, 0, 0xFFFF)
    elif op.write:
        op.observe(chip.write(op.address, op.data, m), 0, 0, 0xFFFF)


def simulate_segment(scenario, segment, result, horizon):
    ops = [op for op in scenario.ops if segment.release <= op.t_start < segment.end]
    first_cycle = ring_cycle_at(segment.release) + 1
    for op in ops:
        if op.cycle < first_cycle or op.t_end > segment.end:
            op.check = False
    for op in scenario.ops:
        if op.t_start < segment.release < op.t_end:
            op.check = False
    live = [op for op in ops if op.check]

    lock = next((op for op in live if op.executes and op.write and op.address == LOCK and op.data & 2), None)
    segment.copy = lock.data & 1 if lock else 0
    arrivals = segment.arrivals[segment.copy]
    if lock:
        e = bisect.bisect_left(arrivals, lock.t_first)
    else:
        e = bisect.bisect_right(segment.edge_times, segment.release)
    if e >= len(arrivals):
        raise ScenarioError("no ttc_clk edge after the lock request")
    segment.anchor = arrivals[e]
    m_first = segment.crossing_at(segment.release) + 1
    m_last = segment.crossing_at(segment.end) - 1

    effect_at = {}
    read_at = {}
    windows = {}
    for op in live:
        if not op.addressed:
            continue
        c1 = max(m_first, segment.crossing_at(op.t_first - 6 * P))
        c2 = min(m_last, segment.crossing_at(op.t_last + 6 * P) + 1)
        if op.executes and op.write and op.address in (L1A_MASK, BC0_OFFSET):
            c1, c2 = write_words(segment.anchor, op.t_first)
        windows[op] = (c1, c2, (c1 + c2) // 2)
        if op.effect:
            effect_at.setdefault((c1 + c2) // 2, []).append(op)
        else:
            for m in range(c1, c2 + 1):
                read_at.setdefault(m, []).append(op)
    forks = {}
    for op in live:
        if op.effect:
            forks.setdefault(windows[op][0], []).append(op)
    held_at = {}
    for op in live:
        if op.executes and not op.write and op.address >= SCHED_BASE:
            sure, possible = slot_read_crossings(segment.anchor, op)
            decided = min(m_last, possible.stop - 1)
            held_at.setdefault(decided, []).append((op, sure, possible))

    nominal = Chip(segment)
    worlds = []
    uncertain_links = {}
    uncertain_status = set()
    outputs = {}
    status = {}
    for m in range(m_first, m_last + 1):
        for op in forks.get(m, []):
            c1, c2, c_nominal = windows[op]
            bases = [(nominal, {}, c_nominal, m)] + [(w[0], w[1], w[2], w[3]) for w in worlds]
            for chip, pending, settle, since in bases:
                for c in range(c1, c2 + 1):
                    if c == c_nominal and chip is nominal:
                        continue
                    world_pending = dict(pending)
                    world_pending[op] = c
                    worlds.append([copy.deepcopy(chip), world_pending, max(settle, c, c_nominal), since])
            if len(worlds) > MAX_WORLDS:
                raise ScenarioError("%s: %d possible worlds at %s" % (scenario.name, len(worlds), op.label))

        for op in read_at.get(m, []):
            op.observe(*nominal.read(op.address, m))
        for op, sure, possible in held_at.get(m, []):
            op.held |= nominal.slot_read_held(op.address, sure, possible)
        for op in effect_at.get(m, []):
            apply_op(nominal, op, m)
        record = nominal.step(m)
        outputs[m] = record
        status[m] = (nominal.ready_span(m), nominal.error_span())
        nominal_key = nominal.key()

        survivors = []
        for world in worlds:
            chip, pending, settle, since = world
            for other in read_at.get(m, []):
                other.observe(*chip.read(other.address, m))
            for other, sure, possible in held_at.get(m, []):
                other.held |= chip.slot_read_held(other.address, sure, possible)
            for other in effect_at.get(m, []):
                if other not in pending:
                    apply_op(chip, other, m)
            for other, c in pending.items():
                if c == m:
                    apply_op(chip, other, m)
            alt = chip.step(m)
            differ = 0
            for n in range(16):
                if alt[0][n] != record[0][n]:
                    differ |= 1 << n
            if differ or alt[1] != record[1]:
                uncertain_links[m] = uncertain_links.get(m, 0) | differ | (0x10000 if alt[1] != record[1] else 0)
            if (chip.ready_span(m), chip.error_span()) != status[m]:
                uncertain_status.add(m)
            if m >= settle and chip.key() == nominal_key:
                nominal.merge(chip)
                continue
            if m - since > horizon:
                raise ScenarioError("%s: %s does not settle" % (scenario.name,
                                                                ", ".join(o.label for o in pending)))
            survivors.append(world)
        worlds = survivors
        if m >= m_last:
            for world in worlds:
                nominal.merge(world[0])

    # checked slots start once the lock is certain
    if lock:
        locked_from = windows[lock][1] + 3
        for m in range(max(m_first, locked_from), m_last - 3):
            symbols, word_edge, latency_links = outputs[m]
            t_slot = segment.grid(m) + 7 * P
            if t_slot + XING > segment.end:
                break
            uncertain = uncertain_links.get(m, 0)
            a = b = 0
            for n, (bit_a, bit_b) in enumerate(symbols):
                a |= bit_a << n
                b |= bit_b << n
            mask = 0xFFFF & ~uncertain
            group = 0
            if uncertain & 0x10000 or word_edge is None:
                latency_links = 0
                word_edge = None
            latency_links &= mask
            if latency_links and (segment.arrivals[segment.copy][word_edge] - segment.anchor) % XING:
                latency_links = 0
            if latency_links:
                key = (segment.edge_times[word_edge] % XING, segment.copy)
                group = result.groups.setdefault(key, len(result.groups))
            index, offset = divmod(t_slot, XING)
            if index in result.slots:
                raise ScenarioError("two checked slots at %d ps" % t_slot)
            result.slots[index] = (a, b, mask, offset, latency_links,
                                   word_edge if word_edge is not None else 0xFFFFFF, group)

    # status pins: certain only where the core value was steady for the pins' delay
    lag = 4 * RING
    for m in range(m_first, m_last + 1):
        t0 = segment.grid(m)
        values = [status[k] for k in range(max(m_first, m - lag // XING - 1), m + 1)]
        steady = all(v == values[-1] for v in values)
        certain = steady and not any(k in uncertain_status
                                     for k in range(max(m_first, m - lag // XING - 1), m + 1))
        mask = 0
        value = 0
        if certain and m - m_first > lag // XING + 1:
            (ready_lo, ready_hi), (error_lo, error_hi) = values[-1]
            if ready_lo == ready_hi:
                mask |= 1
                value |= ready_lo
            if error_lo == error_hi:
                mask |= 2
                value |= error_lo << 1
        result.status.append((t0, t0 + XING, mask, value))


# output files

def merge_status(entries, holes):
    merged = []
    for t0, t1, mask, value in sorted(entries):
        for h0, h1 in holes:
            if t0 < h1 and h0 < t1:
                mask = 0
        if merged and merged[-1][2] == mask and merged[-1][3] == value and merged[-1][1] >= t0:
            merged[-1][1] = t1
        else:
            merged.append([t0, t1, mask, value])
    return [m for m in merged if m[2]]


ACTION_RING, ACTION_RESET, ACTION_WINDOW, ACTION_STATUS, ACTION_END, ACTION_TEST_MODE, ACTION_QUIET = range(1, 8)


def write_cases(scenario, result, folder, generator):
    header = "// generated by %s for the %s run; do not edit\n" % (generator, scenario.name)
    base = "%s/%s" % (folder, scenario.name)

    with open(base + "_ttc.hex", "w") as f:
        f.write(header)
        runs = []
        for t, word in scenario.edges:
            if runs and runs[-1][2] == word and runs[-1][3] < 0xFFFF and \
                    t == runs[-1][0] + runs[-1][3] * XING:
                runs[-1][3] += 1
            else:
                runs.append([t, XING, word, 1])
        for t, period, word, count in runs:
            f.write("%016x\n%016x\n" % (t | count << 48, word | period << 16))

    with open(base + "_link.hex", "w") as f:
        f.write(header)
        if result.slots:
            last = max(result.slots)
            rows = []
            for index in range(last + 1):
                rows.append(result.slots.get(index))
            packed = []
            for row in rows:
                if row is None:
                    value = 0
                else:
                    a, b, mask, offset, latency_links, word_edge, group = row
                    value = (a | b << 16 | mask << 32 | offset << 48 | latency_links << 64
                             | word_edge << 80 | group << 104 | 1 << 112)
                if packed and packed[-1][0] == value and packed[-1][1] < 0x7FFF \
                        and (value == 0 or (value >> 64) & 0xFFFF == 0):
                    packed[-1][1] += 1
                else:
                    packed.append([value, 1])
            for value, count in packed:
                f.write("%032x\n" % (value | count << 113))

    actions = []
    for t_assert, length in sorted(scenario.resets):
        actions.append((t_assert, [ACTION_RESET << 56 | t_assert, length, 0, 0]))
    for number, op in enumerate(scenario.ops):
        status_mask, data_mask, lo, hi = op.expectation() if op.check and not op.dropped else (0, 0, 0, 0)
        word1 = (op.hop | op.write << 4 | op.bad_parity << 5 | (not op.check) << 6 | op.dropped << 7
                 | op.address << 16 | op.data << 32)
        word2 = (op.hop - 1) % 16 | status_mask << 4 | data_mask << 16 | lo << 32 | hi << 48
        actions.append((op.t_start, [ACTION_RING << 56 | op.cycle, word1, word2, number]))
    if scenario.window:
        t0, t1 = scenario.window
        actions.append((t0, [ACTION_WINDOW << 56 | t0, t1, 0, 0]))
    for t0, t1 in scenario.quiet:
        actions.append((t0, [ACTION_QUIET << 56 | t0, t1, 0, 0]))
    for t0, t1, mask, value in merge_status(result.status, result.holes):
        actions.append((t0, [ACTION_STATUS << 56 | t0, t1, mask | value << 2, 0]))
    actions.append((scenario.end, [ACTION_END << 56 | scenario.end, 0, 0, 0]))
    if scenario.test_mode_tail:
        actions.append((scenario.end, [ACTION_TEST_MODE << 56 | scenario.end, 0, 0, 0]))
    actions.sort(key=lambda a: (a[0], a[1][0] >> 56))
    with open(base + "_act.hex", "w") as f:
        f.write(header)
        for _, words in actions:
            f.write("".join("%016x\n" % w for w in words))
    return {"edges": len(scenario.edges), "slots": len(result.slots), "ops": len(scenario.ops),
            "actions": len(actions), "groups": len(result.groups)}
