#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from glazingbar_model import *  # noqa: E402,F401,F403
import glazingbar_model as gm  # noqa: E402

GENERATOR = "model/make_cases.py"


def phase_time(t, phase):
    """First time at or after t whose offset from a core_clk rising edge is phase (ps)."""
    base = gm.HALF + phase
    k = max(0, -((base - t) // gm.P))
    return base + k * gm.P


def start(s, phase=1234):
    s.reset(0)

    # rst_n is applied a second time once the domains have left the power-on reset. A reset that is low from
    # time zero gives the framers, which the synthesized netlist simulates from their RTL, no falling edge, so
    # their registers on gated clocks would keep their random start values.
    s.reset(400_000)
    s.start_ttc(phase_time(50_000, phase))


def idle_until(s, t, bc0_period=None, bc0_at=None):
    """Idle words until t; with bc0_period, BC0 keeps coming in step with bc0_at (an edge index)."""
    def word(i):
        if bc0_period and bc0_at is not None and i >= bc0_at and (i - bc0_at) % bc0_period == 0:
            return make_word(bc0=1)
        return IDLE_WORD
    s.send_until(t, word)


def lock(s, copy_select=0, reads=True):
    if reads:
        s.read(ARRIVAL, label="arrival before lock")
        s.read(RISE_CHANGES, label="rise changes")
        s.read(FALL_CHANGES, label="fall changes")
    op = s.write(LOCK, 2 | copy_select, label="lock")
    return op


def after(op, crossings=0):
    return op.t_end + crossings * gm.XING


def phase_cycle(s, cycle, phases):
    """First ring cycle from cycle on whose frame the core can execute only in core cycles of the given crossing
    phases, and the crossing of the first of them. Crossing k reads the word of ttc_clk edge k."""
    grid = arrival_time(s.edges[0][0], 0)
    while True:
        cycles = gm.execute_cycles(grid, gm.ring_edge(cycle + 38))
        if tuple(phase for _, phase in cycles) == phases:
            return cycle, cycles[0][0]
        cycle += 1


class Traffic:
    """Random TTC words in step with a BC0 period."""

    def __init__(self, seed, l1a=0.3, command=0.05, calreq=0.03, ecr=0.004, resync=0.0,
                 ocr=0.0, bc0_period=8, bc0_at=0, parity=0.0):
        self.random = random.Random(seed)
        self.l1a = l1a
        self.command = command
        self.calreq = calreq
        self.ecr = ecr
        self.resync = resync
        self.ocr = ocr
        self.bc0_period = bc0_period
        self.bc0_at = bc0_at
        self.parity = parity

    def bc0(self, i):
        return self.bc0_period and i >= self.bc0_at and (i - self.bc0_at) % self.bc0_period == 0

    def __call__(self, i):
        r = self.random
        bc0 = self.bc0(i)
        fields = dict(l1a=int(r.random() < self.l1a), bc0=int(bc0),
                      ecr=int(r.random() < self.ecr), calreq=int(r.random() < self.calreq),
                      resync=int(r.random() < self.resync), ocr=int(bc0 and r.random() < self.ocr))
        if r.random() < self.command:
            fields["command"] = r.randrange(256)
        return make_word(bad_parity=r.random() < self.parity and not bc0, **fields)


def load_schedule(s, first_slot, count, rng, density=1 / 12):
    codes = {}
    for slot in range(first_slot, first_slot + count):
        value = 0
        for n in range(16):
            if rng.random() < density:
                value |= rng.randrange(1, 16) << (4 * n)
        codes[slot % gm.ORBIT] = value
        for q in range(4):
            s.write(slot_address(slot % gm.ORBIT, q), value >> (16 * q) & 0xFFFF,
                    label="slot %d q%d" % (slot, q))
    return codes


# runs

def quiet(traffic):
    return lambda i: make_word(bc0=1) if traffic.bc0(i) else IDLE_WORD


def case_workload():
    """Sustained workload: a word and a schedule read in every crossing on all links."""
    s = Scenario("workload")
    rng = random.Random(11)
    start(s)
    lock(s)
    for n in (0, 5, 10, 15):
        s.write(link_address(n, 1), 0x10 + n, label="link %d entry 1" % n)
        s.write(link_address(n, 15), 0xC0 | n, label="link %d entry 15" % n)
        s.write(link_address(n, LINK_CONTROL), 3, label="link %d calibration" % n)
    offset = 100
    period = 4
    s.write(BC0_OFFSET, offset, label="bc0 offset")
    load_schedule(s, offset + gm.LOOKAHEAD, period, rng, density=1 / 40)
    enable = s.write(CONTROL, 1, label="schedule enable")
    idle_until(s, after(enable, 4))

    traffic = Traffic(12, l1a=0.3, command=0.02, calreq=0.02, ecr=0.001, resync=0.002, ocr=0.1,
                      bc0_period=period, bc0_at=len(s.edges))
    window_start = s.cursor
    s.send_until(window_start + 2400 * gm.XING, traffic)
    s.window = (window_start + 12 * gm.XING, window_start + 2400 * gm.XING)
    s.send_until(s.cursor + 40 * gm.XING, quiet(traffic))

    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    for address in (EVENT_LOW, EVENT_HIGH, ORBIT_LOW, BC0_MISMATCHES, PARITY_ERRORS, OVERFLOW,
                    ERROR, STATUS, LATENCY_ERRORS, IDLE_WORDS, ARRIVAL):
        s.read(address, label="register %x" % address)
    for n in (0, 9):
        s.read(link_address(n, OVERFLOW_COUNT), label="link %d overflow count" % n)
    last = s.read(slot_address(offset + 5, 2), label="slot read back")
    s.send_until(after(last, 8), quiet(traffic))
    s.finish(s.cursor)
    return s


def case_resets():
    """Each reset alone in mid-traffic, and an access right after it ends."""
    s = Scenario("resets")
    start(s, phase=5000)
    lock(s, reads=False)
    s.write(link_address(3, 1), 0x5A, label="link 3 entry 1")
    s.write(link_address(3, LINK_CONTROL), 3, label="link 3 calibration")
    s.write(BC0_OFFSET, 7, label="bc0 offset")
    ready = s.read(STATUS, label="status before traffic")
    idle_until(s, after(ready))
    traffic = Traffic(21, l1a=0.4, command=0.03, calreq=0.05, bc0_period=0)
    s.send(make_word(bc0=1))

    # core soft reset while words and frames are in flight
    s.send_until(s.cursor + 60 * gm.XING, traffic)
    core = s.write(CONTROL, 2, at=s.cursor - 40 * gm.XING, label="core soft reset")
    s.send_until(core.t_last + (gm.DRAIN_CROSSINGS - 8) * gm.XING, traffic)
    idle_until(s, core.t_last + (gm.DRAIN_CROSSINGS + 24) * gm.XING)
    s.send(make_word(l1a=1, bc0=1))
    s.send_until(s.cursor + 30 * gm.XING, traffic)
    for address in (link_address(3, LINK_CONTROL), link_address(3, 1), BC0_OFFSET, LOCK, CONTROL,
                    ARRIVAL, SCHED_MASK, EVENT_LOW):
        s.read(address, at=s.cursor, label="after core reset %x" % address)
    s.send_until(after(s.ops[-1], 4), traffic)

    # TTC soft reset: only L1As near it, then an ECR so the event count is known again
    l1a_only = Traffic(22, l1a=0.5, command=0.0, calreq=0.0, bc0_period=0)
    ttc = s.write(CONTROL, 4, at=s.cursor - 40 * gm.XING, label="ttc soft reset")
    s.send_until(ttc.t_last + 8 * gm.XING, l1a_only)
    idle_until(s, ttc.t_last + 30 * gm.XING)
    s.send(make_word(ecr=1, l1a=1))
    s.send_until(s.cursor + 40 * gm.XING, traffic)
    for address in (EVENT_LOW, IDLE_WORDS, ARRIVAL, PARITY_ERRORS):
        s.read(address, at=s.cursor, label="after ttc reset %x" % address)
    s.send_until(after(s.ops[-1], 4), traffic)

    # ring soft reset: the core runs on, the next frame is answered
    ring = s.write(CONTROL, 8, label="ring soft reset")
    s.ring_free = ring.cycle + 70
    s.read(ID, label="first frame after ring reset")
    s.read(BC0_OFFSET, label="core register after ring reset")
    s.send_until(after(s.ops[-1], 4), traffic)

    # rst_n in mid-traffic and mid-frame
    s.read(EVENT_LOW, label="frame cut by rst_n")
    t_reset = s.ops[-1].t_start + 30 * gm.RING + 3333
    s.send_until(t_reset, traffic)
    release = s.reset(t_reset)
    s.send_until(release + 20 * gm.XING, traffic)
    s.read(ID, label="first frame after rst_n")
    for address in (LOCK, ERROR, link_address(3, 1), BC0_OFFSET):
        s.read(address, label="after rst_n %x" % address)
    idle_until(s, s.ops[-1].t_start)
    op = lock(s, reads=False)
    idle_until(s, after(op, 4))
    s.send(make_word(bc0=1))
    s.send_until(s.cursor + 200 * gm.XING, traffic)
    s.finish(s.cursor)
    return s


def case_ring():
    """Hop counts, request parity errors, unmapped addresses and the ring soft reset."""
    s = Scenario("ring")
    start(s, phase=2500)
    lock(s, reads=False)
    s.write(BC0_OFFSET, 1234, label="offset")
    for hop in (1, 2, 7, 15):
        s.write(BC0_OFFSET, 99, hop=hop, label="passing write hop %d" % hop)
    s.read(BC0_OFFSET, hop=3, label="passing read")
    s.write(CONTROL, 0xE, hop=5, label="passing reset request")
    s.read(CONTROL, label="no reset from a passing frame")
    s.read(BC0_OFFSET, label="offset kept")
    s.write(BC0_OFFSET, 55, bad_parity=True, label="bad parity write")
    s.read(BC0_OFFSET, label="offset after bad write")
    s.read(ERROR, label="ring parity flag")
    s.read(ID, bad_parity=True, hop=4, label="bad parity passing")
    for address in (0x0016, 0x0100, 0x03FF, 0x0600, 0x3FFF):
        s.read(address, label="unmapped read %x" % address)
    s.write(0x0200, 0x1234, label="unmapped write")
    s.read(link_address(6, 18), label="link reserved")
    s.read(link_address(6, 31), label="link reserved top")
    s.write(ID, 0, label="id write")
    s.read(ID, label="id")
    s.write(BC0_OFFSET, 4000, label="offset out of range")
    s.read(BC0_OFFSET, label="offset after out of range write")
    s.write(SCHED_MASK, 0x0F0F, label="mask")
    s.read(SCHED_MASK, label="mask read")
    s.write(ERROR, 1 << ERR_RING, label="clear ring flag")
    s.read(ERROR, label="error after clear")
    ring = s.write(CONTROL, 8, label="ring soft reset")
    s.ring_free = ring.cycle + 70
    s.read(ID, label="first frame after ring reset")
    s.read(SCHED_MASK, label="core untouched by ring reset")
    s.write(CONTROL, 8 | 1, label="ring reset with schedule enable")
    s.ring_free = s.ops[-1].cycle + 70
    s.read(CONTROL, label="control read")
    s.read(LOCK, label="lock read")
    s.write(LOCK, 1, label="lock write after lock")
    s.read(LOCK, label="lock unchanged")

    # frames 3 to 8 idle bits after a ring soft reset; those that start in the reset are dropped whole
    for address, gaps in ((ID, range(3, 9)), (0x7FFF, range(3, 7))):
        for idle in gaps:
            ring = s.write(CONTROL, 8, label="ring soft reset before %d idle bits" % idle)
            s.ring_free = ring.cycle + gm.FRAME_CYCLES - 3 + idle
            s.read(address, label="read %x after %d idle bits" % (address, idle))
    s.read(ID, label="id after a dropped frame")

    traffic = Traffic(31, l1a=0.3, command=0.02, bc0_period=0)
    s.send_until(after(s.ops[-1], 10), traffic)
    s.finish(s.cursor)
    s.quiet.append((s.ops[0].t_start, s.end))
    return s


def entry_value(link, entry):
    return (entry >> 1) * 0x15 & 0xFF ^ link * 0x11


def write_tables(s, value, what="entry"):
    """The even entries of the even links' command tables and the odd entries of the odd links'."""
    for n in range(16):
        for k in range(2 - n % 2, 16, 2):
            s.write(link_address(n, k), value(n, k), label="link %d %s %d" % (n, what, k))


def case_queue_parity():
    """Command tables sent by the schedule, then again with complemented values, queue overflow, TTC parity errors and
    calibration."""
    s = Scenario("queue_parity")
    start(s, phase=7000)
    lock(s, reads=False)

    # half of every table is written while the links are disabled, after five links take delays of 33 to 64, so
    # that a write to another register is seen to leave DELAY alone. Writing every entry would double the ring time.
    for n in range(16):
        s.write(link_address(n, LINK_CONTROL), 0, label="link %d disable" % n)
    for n, delay in ((3, 33), (6, 41), (9, 50), (12, 57), (15, 64)):
        s.write(link_address(n, DELAY), delay, label="link %d delay %d" % (n, delay))
    write_tables(s, entry_value)
    for n in range(16):
        s.write(link_address(n, LINK_CONTROL), 3, label="link %d enable" % n)

    # nine slots across the orbit end, with every written entry of each link and one or two at 0
    offset = 3555
    period = 9
    s.write(BC0_OFFSET, offset, label="offset near the wrap")
    codes = []
    for n in range(16):
        written = list(range(2 - n % 2, 16, 2))
        unwritten = [k for k in range(1, 16) if k not in written]
        codes.append(written + unwritten[:period - len(written)])
    for j in range(period):
        slot = (offset + gm.LOOKAHEAD + j) % gm.ORBIT
        value = 0
        for n in range(16):
            value |= codes[n][(j + n) % period] << (4 * n)
        for q in range(4):
            s.write(slot_address(slot, q), value >> (16 * q) & 0xFFFF, label="slot %d q%d" % (slot, q))
    idle_until(s, after(s.ops[-1], 2))

    # twelve drops on every link, then a full queue with nothing pushed while it drains
    for i in range(9):
        s.send(make_word(l1a=1, calreq=int(i < 8), command=0x5A ^ (i << 3)))
    idle_until(s, s.cursor + 90 * gm.XING)
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    for n in range(16):
        s.read(link_address(n, OVERFLOW_COUNT), label="link %d drops" % n)

    # a code on every link in every crossing and a BC0 every nine, so each frame takes the code
    # seven slots on from the last one and every code is sent within 13 frames
    enable = s.write(CONTROL, 1, label="schedule enable")
    idle_until(s, after(enable, 2))
    traffic = Traffic(42, l1a=0.3, command=0.03, calreq=0.05, resync=0.004, bc0_period=period,
                      bc0_at=len(s.edges), parity=0.03)
    s.send_until(s.cursor + 420 * gm.XING, traffic)
    s.write(CONTROL, 0, at=s.cursor, label="schedule disable")
    s.send_until(after(s.ops[-1], 2), traffic)
    s.send_until(s.cursor + 80 * gm.XING, quiet(traffic))

    # A second pass with the complemented values in the same entries, so that every written table bit goes out
    # at both levels. A core soft reset first clears the tables and the bunch count, so that the schedule starts
    # again at the first BC0 after its enable, as in the first pass, and the links come out of it enabled; the
    # schedule's slots keep their codes.
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    s.write(CONTROL, 2, label="core soft reset before the complemented tables")
    s.write(BC0_OFFSET, offset, label="offset again")
    write_tables(s, lambda n, k: ~entry_value(n, k) & 0xFF, "complement")
    enable = s.write(CONTROL, 1, label="schedule enable, complemented tables")
    idle_until(s, after(enable, 2))
    traffic = Traffic(43, l1a=0.3, command=0.03, calreq=0.05, resync=0.004, bc0_period=period,
                      bc0_at=len(s.edges), parity=0.03)
    s.send_until(s.cursor + 420 * gm.XING, traffic)
    s.write(CONTROL, 0, at=s.cursor, label="schedule disable, complemented tables")
    s.send_until(after(s.ops[-1], 2), traffic)
    s.send_until(s.cursor + 80 * gm.XING, quiet(traffic))

    # counts, then clears
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    for address in (PARITY_ERRORS, OVERFLOW, ERROR, BC0_MISMATCHES, link_address(0, OVERFLOW_COUNT),
                    link_address(15, OVERFLOW_COUNT)):
        s.read(address, label="count %x" % address)
    s.write(link_address(2, OVERFLOW_COUNT), 0, label="clear overflow count")
    s.write(OVERFLOW, 0x0004, label="clear overflow bit 2")
    s.write(PARITY_ERRORS, 0, label="clear parity count")
    s.write(ERROR, 0x11, label="clear parity and overflow flags")
    for address in (link_address(2, OVERFLOW_COUNT), OVERFLOW, PARITY_ERRORS, ERROR):
        s.read(address, label="cleared %x" % address)
    s.send_until(after(s.ops[-1], 8), quiet(traffic))
    s.finish(s.cursor)
    return s


def case_resync_delay():
    """RESYNC at every frame bit, and coarse delay changes with the link disabled and enabled."""
    s = Scenario("resync_delay")
    start(s, phase=3000)
    lock(s, reads=False)
    s.write(link_address(6, LINK_CONTROL), 0, label="link 6 disable")
    s.write(link_address(6, DELAY), 32, label="link 6 delay 32")
    s.write(link_address(6, LINK_CONTROL), 1, label="link 6 enable")
    s.write(link_address(0, LINK_CONTROL), 0, label="link 0 disable")
    s.write(link_address(0, DELAY), 64, label="link 0 delay 64")
    s.write(link_address(0, LINK_CONTROL), 1, label="link 0 enable")
    idle_until(s, after(s.ops[-1], 4))
    s.send(make_word(bc0=1))

    # 0x0F has its one late 0 (bit 13) between seven 1s and two 1s. A delay group that took that bit for idle
    # would stop its clock and hold it.
    s.send(make_word(command=0x0F))
    s.send_until(s.cursor + 20 * gm.XING)

    # a frame in progress at each of its 16 bits when RESYNC comes; two more commands queued
    for position in range(18):
        s.send(make_word(command=0xA5 ^ position, l1a=1))
        s.send(make_word(command=0x3C + position))
        s.send(make_word(command=0xC3))
        s.send_until(s.cursor + (position - 2) * gm.XING if position > 2 else s.cursor)
        s.send(make_word(resync=1, l1a=position & 1, command=0x77 if position == 5 else None))
        s.send_until(s.cursor + 18 * gm.XING)

    # link 5: disable with L1As in flight, delay up while disabled, then down
    traffic = Traffic(51, l1a=0.5, command=0.0, calreq=0.0, bc0_period=0)
    s.write(link_address(5, DELAY), 4, at=s.cursor, label="delay while enabled")
    s.send_until(after(s.ops[-1]), traffic)
    for delay in (10, 3):
        s.write(link_address(5, LINK_CONTROL), 0, at=s.cursor, label="link 5 disable")
        s.send_until(after(s.ops[-1], 2), traffic)
        s.read(link_address(5, LINK_CONTROL), label="disabled")
        s.write(link_address(5, DELAY), delay, label="delay %d" % delay)
        s.read(link_address(5, DELAY), label="delay read")
        s.write(link_address(5, DELAY), 70, label="delay above COARSE_DEPTH")
        s.read(link_address(5, DELAY), label="delay read after 70")
        s.write(link_address(5, DELAY), delay, label="delay %d again" % delay)
        s.send_until(after(s.ops[-1]), traffic)
        s.write(link_address(5, LINK_CONTROL), 1, at=s.cursor, label="link 5 enable")
        s.send_until(after(s.ops[-1], 60), traffic)
    s.write(link_address(5, DELAY), 0, at=s.cursor, label="delay ignored while enabled")
    s.read(link_address(5, DELAY), label="delay kept")
    s.read(link_address(5, LINK_CONTROL), label="enabled")

    # link disable while a frame is sent
    s.send_until(after(s.ops[-1]), traffic)
    s.send(make_word(command=0x96))
    s.write(link_address(9, LINK_CONTROL), 0, at=s.cursor - 44 * gm.RING, label="disable mid frame")
    s.send_until(after(s.ops[-1], 20), traffic)
    s.finish(s.cursor)
    return s


def case_bc0():
    """BC0 alignment, mismatches, offset change, schedule enable and the hold after a core reset."""
    s = Scenario("bc0")
    rng = random.Random(61)
    start(s, phase=6100)
    lock(s, reads=False)
    idle_until(s, after(s.ops[-1], 2))

    # a correct orbit gives no mismatch, a BC0 five bunches late gives one
    first = s.send(make_word(bc0=1, ocr=1))
    s.send_until(s.edges[first][0] + gm.ORBIT * gm.XING)
    s.send(make_word(bc0=1))
    s.send_until(s.cursor + 4 * gm.XING)
    s.send(make_word(bc0=1))
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    for address in (BC0_MISMATCHES, ORBIT_LOW, ERROR, STATUS):
        s.read(address, label="after orbit %x" % address)

    # schedule loaded and held off, then enabled
    period = 4
    s.write(link_address(0, 1), 0x11, label="entry")
    s.write(link_address(15, 2), 0x22, label="entry")
    load_schedule(s, 3, 6, rng, density=1 / 14)
    bc0_at = len(s.edges)
    traffic = Traffic(62, l1a=0.2, command=0.0, calreq=0.0, bc0_period=period, bc0_at=bc0_at)
    s.send_until(after(s.ops[-1], 40), traffic)
    s.write(CONTROL, 1, at=s.cursor, label="schedule enable")
    s.send_until(after(s.ops[-1], 30), traffic)
    s.read(STATUS, label="status running")
    s.write(CONTROL, 0, label="schedule disable")
    s.send_until(after(s.ops[-1], 70), traffic)
    s.write(BC0_OFFSET, 2, at=s.cursor, label="offset change")
    s.send_until(after(s.ops[-1], 10), traffic)
    s.read(BC0_MISMATCHES, label="mismatches")
    s.write(CONTROL, 1, label="schedule enable again")
    s.send_until(after(s.ops[-1], 30), traffic)

    # a core reset holds the schedule until the next BC0
    s.write(CONTROL, 3, at=s.cursor, label="core soft reset")
    s.send_until(s.ops[-1].t_last + 20 * gm.XING, traffic)
    s.send_until(after(s.ops[-1], 100), lambda i: make_word(l1a=i & 1))
    restart = len(s.edges)
    traffic2 = Traffic(63, l1a=0.2, command=0.0, calreq=0.0, bc0_period=period, bc0_at=restart)
    s.send_until(s.cursor + 80 * gm.XING, traffic2)
    s.read(CONTROL, at=s.cursor, label="enable kept")
    s.read(BC0_OFFSET, label="offset reset")
    s.send_until(after(s.ops[-1], 8), traffic2)

    # BC0_OFFSET written in the crossing of a BC0 that matches the old offset, in each of its three core cycles.
    # Only a BC0 one orbit after the aligning one matches, so every round waits an orbit.
    s.write(CONTROL, 0, label="schedule disable before the offset rounds")
    s.send_until(after(s.ops[-1], 2), traffic2)
    origin = s.edges[0][0]
    for phases, old, new in (((0, 1), 1234, 321), ((1, 2), 600, 1800), ((2, 0), 2000, 300)):
        s.write(BC0_OFFSET, old, at=s.cursor, label="offset %d" % old)
        idle_until(s, after(s.ops[-1], 1))
        earliest = ring_cycle_at(origin + (len(s.edges) + gm.ORBIT + 2) * gm.XING) - 38
        cycle, crossing = phase_cycle(s, earliest, phases)
        idle_until(s, origin + (crossing - gm.ORBIT) * gm.XING)
        s.send(make_word(bc0=1))
        s.write(ERROR, 0x3F, at=s.cursor, label="clear errors before offset %d" % new)
        s.write(BC0_MISMATCHES, 0, label="clear mismatches before offset %d" % new)
        idle_until(s, origin + crossing * gm.XING)
        s.send(make_word(bc0=1))
        s.write(BC0_OFFSET, new, at=gm.ring_edge(cycle), label="offset %d in phases %d and %d" % ((new,) + phases))
        for address in (BUNCH, STATUS, BC0_MISMATCHES, ERROR):
            s.read(address, label="after offset %d %x" % (new, address))
        idle_until(s, after(s.ops[-1]))
    idle_until(s, after(s.ops[-1], 8))
    s.finish(s.cursor)
    return s


def case_ttc_stop():
    """ttc_clk stopped and restarted in phase and at another phase, and a TTC soft reset."""
    s = Scenario("ttc_stop")
    start(s, phase=2000)
    lock(s, reads=False)
    idle_until(s, after(s.ops[-1], 2))
    s.send(make_word(bc0=1))
    pattern = lambda i: make_word(l1a=int(bin(i * 0x9E37).count("1") & 1))
    s.send_until(s.cursor + 40 * gm.XING, pattern)
    s.stop_ttc(5)
    s.send_until(s.cursor + 60 * gm.XING, pattern)
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    for address in (IDLE_WORDS, LATENCY_ERRORS, OTHER_CHANGES, ERROR, ARRIVAL, STATUS):
        s.read(address, label="after stop %x" % address)
    s.write(ERROR, 0x3F, label="clear")
    s.write(IDLE_WORDS, 0, label="clear idle")
    s.write(LATENCY_ERRORS, 0, label="clear latency")
    s.write(OTHER_CHANGES, 0, label="clear other")
    s.send_until(after(s.ops[-1], 4), pattern)

    # TTC soft reset with ttc_clk in phase
    s.write(CONTROL, 4, at=s.cursor, label="ttc soft reset")
    s.send_until(after(s.ops[-1], 2), pattern)
    for address in (IDLE_WORDS, ARRIVAL, ERROR, STATUS):
        s.read(address, label="after ttc reset %x" % address)
    s.write(ERROR, 0x3F, label="clear")
    s.send_until(after(s.ops[-1], 4), pattern)

    # L1A in every word through a TTC soft reset, so the event count shows how many words it took
    s.send(make_word(ecr=1, l1a=1))
    reset = s.write(CONTROL, 4, at=s.cursor + 4 * gm.XING, label="ttc soft reset under l1a")
    s.send_until(reset.t_last + 20 * gm.XING, lambda i: make_word(l1a=1))
    idle_until(s, s.cursor + 10 * gm.XING)
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    s.read(EVENT_LOW, label="events through ttc reset")

    # TTC soft reset with ttc_clk stopped: the TTC domain stays in reset until two edges come
    gap_start = s.cursor
    s.write(CONTROL, 4, at=gap_start + 2 * gm.XING, label="ttc soft reset, ttc_clk stopped")
    s.read(CONTROL, label="ttc reset held")
    s.read(STATUS, label="status, ttc reset held")
    restart = after(s.ops[-1], 2)
    s.stop_ttc(-((gap_start - restart) // gm.XING))
    s.send_until(s.cursor + 60 * gm.XING, pattern)
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    for address in (CONTROL, STATUS, ERROR):
        s.read(address, label="ttc running again %x" % address)
    s.write(ERROR, 0x3F, label="clear")
    s.send_until(after(s.ops[-1], 4), pattern)

    # restart one core cycle later
    s.stop_ttc(3, shift=gm.P)
    s.send_until(s.cursor + 80 * gm.XING, pattern)
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor))
    for address in (IDLE_WORDS, ARRIVAL, ERROR, STATUS):
        s.read(address, label="after shift %x" % address)
    s.send_until(after(s.ops[-1], 4), pattern)
    release = s.reset(s.cursor + 3000)
    s.send_until(release + 10 * gm.XING, pattern)
    lock(s, reads=False)
    idle_until(s, after(s.ops[-1], 2))
    s.send(make_word(bc0=1))
    s.send_until(s.cursor + 60 * gm.XING, pattern)
    s.read(ARRIVAL, at=s.cursor, label="arrival after relock")
    s.send_until(after(s.ops[-1], 4), pattern)
    s.finish(s.cursor)
    return s


def jitter(rng):
    """Up to 0.25 ns either way, in 10 ps steps so that an edge off by 5 or 7 ps never meets a core edge."""
    return 10 * rng.randrange(-25, 26)


def jitter_run(s, count, rng):
    for _ in range(count):
        s.send(IDLE_WORD, jitter=jitter(rng))


def case_lock():
    """Copy choice with ttc_clk jitter near one sampling edge of each copy."""
    s = Scenario("lock")
    rng = random.Random(71)
    traffic = Traffic(72, l1a=0.3, command=0.02, bc0_period=0)

    # near the falling edge: the falling copy changes, the rising copy is taken
    start(s, phase=gm.HALF + 7)
    jitter_run(s, 40, rng)
    lock(s)
    while s.cursor < after(s.ops[-1], 2):
        s.send(IDLE_WORD, jitter=jitter(rng))
    s.send(make_word(bc0=1))
    end = s.cursor + 200 * gm.XING
    while s.cursor < end:
        s.send(traffic(len(s.edges)), jitter=jitter(rng))
    s.ring_free = max(s.ring_free, ring_cycle_at(s.cursor - 60 * gm.XING))
    for address in (OTHER_CHANGES, LATENCY_ERRORS, ERROR, STATUS):
        s.read(address, label="jitter %x" % address)
        end = after(s.ops[-1])
        while s.cursor < end:
            s.send(traffic(len(s.edges)), jitter=jitter(rng))

    # core soft reset during a frame
    s.send(make_word(command=0x5A))
    s.write(CONTROL, 2, at=s.cursor - 38 * gm.RING, label="core reset mid frame")
    end = after(s.ops[-1], 100)
    while s.cursor < end:
        s.send(IDLE_WORD, jitter=jitter(rng))

    # near the rising edge: the rising copy changes, the falling copy is taken
    release = s.reset(s.cursor + 5000)
    s.stop_ttc(0, shift=-(gm.HALF + 7) + 5)
    while s.cursor < release + 60 * gm.XING:
        s.send(IDLE_WORD, jitter=jitter(rng))
    lock(s, copy_select=1)
    end = after(s.ops[-1], 2)
    while s.cursor < end:
        s.send(IDLE_WORD, jitter=jitter(rng))
    s.send(make_word(bc0=1))
    end = s.cursor + 150 * gm.XING
    while s.cursor < end:
        s.send(traffic(len(s.edges)), jitter=jitter(rng))
    for address in (OTHER_CHANGES, LATENCY_ERRORS, ARRIVAL, LOCK):
        s.read(address, at=s.cursor, label="falling copy %x" % address)
        end = after(s.ops[-1])
        while s.cursor < end:
            s.send(traffic(len(s.edges)), jitter=jitter(rng))
    s.finish(s.cursor)
    return s


def l1a_pattern(i):
    return make_word(l1a=int(bin(i * 0x9E37).count("1") & 1))


def case_phase_sweep():
    """ttc_clk phase across a core cycle in 0.1 ns steps, both copies, with every kind of reset."""
    s = Scenario("phase_sweep")
    phases = [50 + 100 * k for k in range(84)]
    start(s, phase=phases[0])
    for k, phase in enumerate(phases):
        copy_select = k % 2
        if k:
            release = s.reset(s.cursor + 2000)
            s.cursor = phase_time(release - 100_000, phase)
            idle_until(s, release + 4 * gm.XING)
        lock(s, copy_select, reads=False)
        idle_until(s, after(s.ops[-1], 2))
        s.send_until(s.cursor + 20 * gm.XING, l1a_pattern)
        kind = k % 3
        if kind == 0:
            core = s.write(CONTROL, 2, at=s.cursor, label="core reset at %d" % phase)
            idle_until(s, core.t_last + (gm.DRAIN_CROSSINGS + 30) * gm.XING)
        elif kind == 1:
            ttc = s.write(CONTROL, 4, at=s.cursor, label="ttc reset at %d" % phase)
            idle_until(s, after(ttc, 2))
        else:
            release = s.reset(s.cursor + 2000)
            idle_until(s, release + 4 * gm.XING)
            lock(s, copy_select, reads=False)
            s.read(ARRIVAL, label="arrival at %d" % phase)
            idle_until(s, after(s.ops[-2], 2))
        s.send_until(s.cursor + 20 * gm.XING, l1a_pattern)
        if kind == 2:
            s.send_until(after(s.ops[-1], 8), l1a_pattern)
    s.read(ARRIVAL, at=s.cursor, label="arrival")
    s.send_until(after(s.ops[-1], 2), l1a_pattern)
    s.finish(s.cursor)
    return s


def case_reset_min():
    """Resets at their minimum length in each cycle of the ring handshake and the TTC buffer."""
    s = Scenario("reset_min")
    start(s, phase=4500)
    lock(s, reads=False)
    idle_until(s, after(s.ops[-1], 2))
    s.send_until(s.cursor + 10 * gm.XING, l1a_pattern)

    offsets = [k * gm.P for k in range(13)] + [k * gm.RING + 50_000 for k in range(-1, 5)]
    for offset in offsets:
        frame = s.read(ID, at=s.cursor, label="frame cut at %d" % offset)
        t_reset = frame.t_first + offset
        s.send_until(t_reset, l1a_pattern)
        release = s.reset(t_reset)
        idle_until(s, release)
        lock(s, reads=False)
        idle_until(s, after(s.ops[-1], 2))
        s.send_until(s.cursor + 10 * gm.XING, l1a_pattern)

    # rst_n in each half cycle after a ttc_clk edge
    for step in range(7):
        t_reset = s.cursor - gm.XING + step * gm.HALF + 1000
        release = s.reset(t_reset)
        idle_until(s, release)
        lock(s, reads=False)
        idle_until(s, after(s.ops[-1], 2))
        s.send_until(s.cursor + 10 * gm.XING, l1a_pattern)

    # soft resets together
    s.write(link_address(1, 1), 0x42, label="entry before resets")
    for bits in (2 | 4, 2 | 8, 2 | 4 | 8, 4 | 8):
        op = s.write(CONTROL, bits, at=s.cursor, label="resets %x" % bits)
        if bits & 8:
            s.ring_free = op.cycle + 70
        idle_until(s, op.t_last + (gm.DRAIN_CROSSINGS + 30) * gm.XING)
        s.read(link_address(1, 1), label="entry after resets %x" % bits)
        s.send_until(after(s.ops[-1], 2), l1a_pattern)
    s.read(LOCK, label="lock kept")
    s.send_until(after(s.ops[-1], 2), l1a_pattern)

    # the bench ends the run in test mode, with rst_n and a shift
    s.test_mode_tail = True
    s.finish(s.cursor)
    return s


def case_ring_sram():
    """Ring reads and writes of every bank in every cycle of a crossing while the schedule runs."""
    s = Scenario("ring_sram")
    rng = random.Random(81)
    phase = 1500
    start(s, phase=phase)
    lock(s, reads=False)
    offset = 200
    period = 8
    s.write(BC0_OFFSET, offset, label="offset")
    codes = load_schedule(s, offset + gm.LOOKAHEAD, period, rng, density=1 / 30)
    s.write(CONTROL, 1, label="schedule enable")
    idle_until(s, after(s.ops[-1], 2))
    bc0_at = len(s.edges) + 4
    traffic = Traffic(82, l1a=0.3, command=0.0, calreq=0.0, bc0_period=period, bc0_at=bc0_at)
    s.send_until(after(s.ops[-1], 10), traffic)

    grid = arrival_time(s.edges[0][0], 0)
    slots = sorted(codes)
    todo = {(write, slot, cycle) for write in (0, 1) for slot in slots for cycle in range(3)}
    while todo:
        cycle = ring_cycle_at(s.cursor)
        cycle = max(cycle, s.ring_free)
        cycle_phase = (gm.ring_edge(cycle + 38) - grid) % gm.XING // gm.P
        choice = sorted(t for t in todo if t[2] == cycle_phase)
        if not choice:
            s.ring_free = cycle + 1
            continue
        write, slot, _ = choice[rng.randrange(len(choice))]
        todo.discard((write, slot, cycle_phase))
        quarter = rng.randrange(4)
        if write:
            s.write(slot_address(slot, quarter), codes[slot] >> (16 * quarter) & 0xFFFF,
                    label="rewrite slot %d phase %d" % (slot, cycle_phase))
        else:
            s.read(slot_address(slot, quarter), label="read slot %d phase %d" % (slot, cycle_phase))
        s.send_until(after(s.ops[-1]) - 30 * gm.RING, traffic)

    # A read of a slot whose bank a BC0 in every word holds past the gap, then a write of SCHED_MASK. Each round
    # moves the last BC0 over the words around bit 37 of the write's frame, reads the mask and restores it.
    held_offset = 2220
    held_slot = held_offset + gm.LOOKAHEAD + 8
    load_schedule(s, held_offset + gm.LOOKAHEAD, 2, rng, density=1 / 30)
    s.write(slot_address(held_slot, 1), 0xA5C3, label="slot %d q1" % held_slot)
    s.send_until(after(s.ops[-1]), traffic)
    gaps = set()
    every_word = lambda i: make_word(bc0=int(i not in gaps), l1a=l1a_pattern(i) & 1)
    s.send_until(s.cursor + 10 * gm.XING, every_word)
    s.write(BC0_OFFSET, held_offset, at=s.cursor, label="offset %d" % held_offset)
    for shift in range(-8, 4):
        s.read(slot_address(held_slot, 1), label="held read, last bc0 %+d" % shift)
        write = s.write(SCHED_MASK, 0x3333, label="mask write, last bc0 %+d" % shift)
        gaps.add(len(s.edges) + (write.t_first - s.cursor) // gm.XING + shift + 1)
        s.read(SCHED_MASK, label="mask read, last bc0 %+d" % shift)
        s.write(SCHED_MASK, 0xFFFF, label="mask restored, last bc0 %+d" % shift)
        s.send_until(after(s.ops[-1]) - 30 * gm.RING, every_word)
    s.write(BC0_OFFSET, offset, at=s.cursor, label="offset %d again" % offset)
    s.send_until(after(s.ops[-1], 1), every_word)
    s.send_until(after(s.ops[-1], 10), traffic)

    # one write that changes the codes of link 13 while it runs, read back
    slot = slots[2]
    new = (codes[slot] >> 48 & 0xFFFF) ^ 0x0500
    s.write(slot_address(slot, 3), new, label="change slot %d" % slot)
    s.read(slot_address(slot, 3), label="read changed slot")
    s.send_until(after(s.ops[-1], 40), traffic)
    s.finish(s.cursor)
    return s


class MaskTraffic(Traffic):
    """Random words with an L1A in every word near each L1A_MASK write, so that the first word stopped or let through
    again carries one. Near the writes in resync_ops every fourth word also has RESYNC."""

    def __init__(self, scenario, seed, **kw):
        super().__init__(seed, **kw)
        self.scenario = scenario
        self.resync_ops = set()

    def __call__(self, i):
        word = super().__call__(i)
        t = self.scenario.cursor
        near = [op for op in self.scenario.ops if op.write and op.address == L1A_MASK
                and -16 * gm.XING <= t - op.t_first <= 8 * gm.XING]
        if not near:
            return word
        fields = Decoded(word)
        resync = fields.resync or (i % 4 == 0 and any(op in self.resync_ops for op in near))
        return make_word(l1a=1, bc0=fields.bc0, ecr=fields.ecr, ocr=fields.ocr, resync=int(resync),
                         calreq=fields.calreq, command=fields.command if fields.valid else None)


def mask_write(s, value, phases=None, label=None):
    """A write of L1A_MASK, held back until the core cycles that can execute it have the given crossing phases."""
    cycle = max(s.ring_free, ring_cycle_at(s.cursor))
    if phases is not None:
        cycle, _ = phase_cycle(s, cycle, phases)
    return s.write(L1A_MASK, value, at=gm.ring_edge(cycle), label=label or "mask %04x" % value)


def case_l1a_mask():
    """L1A_MASK set and cleared in mid-traffic on links with unequal delays, with link disable, RESYNC, a core soft
    reset and rst_n."""
    s = Scenario("l1a_mask")
    start(s, phase=3700)
    mask_write(s, 0x4104, label="mask in the first frame after rst_n")
    op = lock(s, reads=False)
    s.send_until(after(op, 2))
    traffic = MaskTraffic(s, 91, l1a=0.7, command=0.06, calreq=0.03, ecr=0.0, resync=0.01, bc0_period=0)

    # unequal delays, calibration on link 2
    s.write(link_address(2, 15), 0x3C, label="link 2 calibration entry")
    for n, delay in ((1, 20), (2, 64), (7, 1), (8, 33)):
        s.write(link_address(n, LINK_CONTROL), 0, label="link %d disable" % n)
        s.write(link_address(n, DELAY), delay, label="link %d delay %d" % (n, delay))
        s.write(link_address(n, LINK_CONTROL), 3 if n == 2 else 1, label="link %d enable" % n)
    s.send_until(after(s.ops[-1], 4), traffic)

    # set and clear in each phase
    mask_write(s, 0xA5A5, phases=(2, 0))
    s.read(L1A_MASK, label="mask read a5a5")
    mask_write(s, 0x5A5A, phases=(0, 1))
    s.read(L1A_MASK, label="mask read 5a5a")
    traffic.resync_ops.add(mask_write(s, 0xFFFF, phases=(1, 2), label="mask ffff among RESYNC words"))
    s.send_until(after(s.ops[-1], 4), traffic)

    # writes beside the mask's address leave it alone
    s.write(SCHED_MASK, 0, at=s.cursor, label="schedule mask 0")
    s.write(0x0016, 0, label="unmapped write 16")
    s.send_until(after(s.ops[-1], 4), traffic)

    # mask with link disable and a delay change
    s.write(link_address(1, LINK_CONTROL), 0, at=s.cursor, label="masked link 1 disable")
    s.write(link_address(1, DELAY), 5, label="masked link 1 delay 5")
    mask_write(s, 0x0082, phases=(2, 0), label="mask 0082, link 1 disabled")
    s.write(link_address(1, LINK_CONTROL), 1, label="masked link 1 enable")
    s.write(link_address(8, LINK_CONTROL), 0, label="link 8 disable")
    mask_write(s, 0x0102, phases=(0, 1), label="mask 0102, link 8 disabled")
    s.write(link_address(8, LINK_CONTROL), 1, label="masked link 8 enable")
    s.read(SCHED_MASK, label="schedule mask kept")
    mask_write(s, 0x0000, phases=(2, 0), label="mask cleared")
    s.read(EVENT_LOW, label="events, masked ones too")
    s.send_until(after(s.ops[-1], 4), traffic)

    # core soft reset clears the mask
    mask_write(s, 0xFFF0, phases=(0, 1), label="mask fff0 before core soft reset")
    s.write(CONTROL, 2, label="core soft reset with the mask set")
    mask_write(s, 0x0F0F, label="mask in the first frame after the core soft reset")
    s.read(L1A_MASK, label="mask read 0f0f")
    s.send_until(after(s.ops[-1], 4), traffic)

    # rst_n in mid-traffic with the mask set
    release = s.reset(s.cursor + 1000)
    s.send_until(release + 20 * gm.XING, traffic)
    s.read(L1A_MASK, label="mask read in the first frame after rst_n")
    s.read(ID, label="id")
    op = lock(s, reads=False)
    s.send_until(after(op, 100), traffic)
    s.finish(s.cursor)
    return s


CASES = {
    "workload": case_workload,
    "resets": case_resets,
    "ring": case_ring,
    "queue_parity": case_queue_parity,
    "resync_delay": case_resync_delay,
    "bc0": case_bc0,
    "ttc_stop": case_ttc_stop,
    "lock": case_lock,
    "phase_sweep": case_phase_sweep,
    "reset_min": case_reset_min,
    "ring_sram": case_ring_sram,
    "l1a_mask": case_l1a_mask,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    names = args.names or list(CASES)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        begin = time.time()
        scenario = CASES[name]()
        result = gm.run(scenario)
        sizes = gm.write_cases(scenario, result, args.out, GENERATOR)
        print("%-14s %6.1f us  %s  (%.1f s)" % (name, scenario.end / 1e6,
                                                 " ".join("%s=%d" % kv for kv in sizes.items()),
                                                 time.time() - begin))


if __name__ == "__main__":
    main()
