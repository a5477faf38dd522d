--- a/model/glazingbar_model.py
+++ b/model/glazingbar_model.py
@@ -17,7 +17,7 @@
 LOOKAHEAD = 3
 QUEUE_DEPTH = 4
 IDLE_WORD = 0x8000
-ID_VALUE = 0x47B3
+ID_VALUE = 0x47B4
 IDLE_SYMBOL = (0, 1)
 
 DRAIN_CROSSINGS = 82
@@ -283,6 +283,7 @@
         self.bc0_mismatches = Span()
         self.bunch = None
         self.aligned = 0
+        self.realign_pending = 0
         self.bc0_seen = 0
         self.orbit = 0
         self.event = 0
@@ -311,7 +312,7 @@
         return (self.sched_enable, self.copy, self.lock_crossing is not None, self.recorded, changes,
                 gaps, tuple(self.jumps), self.ignore_until, self.ttc_busy_until,
                 self.core_sequence, self.sequence_end, self.last_phases,
-                self.bc0_offset, self.bunch, self.aligned, self.bc0_seen, self.orbit, self.event,
+                self.bc0_offset, self.bunch, self.aligned, self.realign_pending, self.bc0_seen, self.orbit, self.event,
                 self.sched_mask, self.l1a_mask, self.pending_read, tuple(sorted(self.codes.items())),
                 self.reader_aligned, rp_edge,
                 tuple(sorted((s, tuple(v)) for s, v in self.sram.items())),
@@ -597,6 +598,7 @@
             if data <= ORBIT - 1:
                 self.bc0_offset = data
                 self.aligned = 0
+                self.realign_pending = 0
         elif address == BC0_MISMATCHES:
             self.bc0_mismatches.set(0)
         elif address == OVERFLOW:
@@ -679,10 +681,18 @@
             if fields.l1a:
                 self.event = (self.event + 1) & 0xFFFFFF
             if fields.bc0:
-                if self.aligned and (self.bunch + 1) % ORBIT != self.bc0_offset:
+                mismatch = self.aligned and (self.bunch + 1) % ORBIT != self.bc0_offset
+                if mismatch:
                     self.bc0_mismatches.add(1, 1)
                     self.error[ERR_MISMATCH].set(1)
-                self.bunch = self.bc0_offset
+
+                # the first mismatching bc0 on the aligned counter is only noted, the second realigns
+                if mismatch and not self.realign_pending:
+                    self.bunch = (self.bunch + 1) % ORBIT
+                    self.realign_pending = 1
+                else:
+                    self.bunch = self.bc0_offset
+                    self.realign_pending = 0
                 self.aligned = 1
                 self.bc0_seen = 1
                 self.orbit = 0 if fields.ocr else (self.orbit + 1) & 0xFFFFFFFF
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,6 +14,13 @@
 
 GENERATOR = "model/make_cases.py"
 
+# The RTL samples decoded with BC0 one crossing after the word's arrival edge, and offset_write four core_clk edges
+# after the first edge that follows the ring edge of request bit 37. Runs that time a BC0_OFFSET write against a BC0
+# use these, and keep bit 37 at least 2.5 ns clear of either core_clk edge, so that the netlist meets them as well.
+DECODE_CROSSINGS = 1
+OFFSET_WRITE_EDGES = 4
+SAMPLE_CLEARANCE = 2500
+
 
 def phase_time(t, phase):
     """First time at or after t whose offset from a core_clk rising edge is phase (ps)."""
@@ -55,10 +62,11 @@
 
 
 class Traffic:
-    """Random TTC words in step with a BC0 period."""
+    """Random TTC words in step with a BC0 period. With bc0_lead, every BC0 after the first has another BC0 in the
+    word before it."""
 
     def __init__(self, seed, l1a=0.3, command=0.05, calreq=0.03, ecr=0.004, resync=0.0,
-                 ocr=0.0, bc0_period=8, bc0_at=0, parity=0.0):
+                 ocr=0.0, bc0_period=8, bc0_at=0, parity=0.0, bc0_lead=False):
         self.random = random.Random(seed)
         self.l1a = l1a
         self.command = command
@@ -69,19 +77,26 @@
         self.bc0_period = bc0_period
         self.bc0_at = bc0_at
         self.parity = parity
+        self.bc0_lead = bc0_lead
 
     def bc0(self, i):
         return self.bc0_period and i >= self.bc0_at and (i - self.bc0_at) % self.bc0_period == 0
 
+    def lead(self, i):
+        if not self.bc0_lead or not self.bc0_period or i <= self.bc0_at:
+            return False
+        return (i + 1 - self.bc0_at) % self.bc0_period == 0
+
     def __call__(self, i):
         r = self.random
         bc0 = self.bc0(i)
-        fields = dict(l1a=int(r.random() < self.l1a), bc0=int(bc0),
+        lead = self.lead(i)
+        fields = dict(l1a=int(r.random() < self.l1a), bc0=int(bc0 or lead),
                       ecr=int(r.random() < self.ecr), calreq=int(r.random() < self.calreq),
                       resync=int(r.random() < self.resync), ocr=int(bc0 and r.random() < self.ocr))
         if r.random() < self.command:
             fields["command"] = r.randrange(256)
-        return make_word(bad_parity=r.random() < self.parity and not bc0, **fields)
+        return make_word(bad_parity=r.random() < self.parity and not (bc0 or lead), **fields)
 
 
 def load_schedule(s, first_slot, count, rng, density=1 / 12):
@@ -101,7 +116,7 @@
 # runs
 
 def quiet(traffic):
-    return lambda i: make_word(bc0=1) if traffic.bc0(i) else IDLE_WORD
+    return lambda i: make_word(bc0=1) if traffic.bc0(i) or traffic.lead(i) else IDLE_WORD
 
 
 def case_workload():
@@ -121,8 +136,10 @@
     enable = s.write(CONTROL, 1, label="schedule enable")
     idle_until(s, after(enable, 4))
 
+    # a BC0 every four words on a counter that the filter realigns only at a second mismatch would take the
+    # schedule through eight slots, so each BC0 is led by one more
     traffic = Traffic(12, l1a=0.3, command=0.02, calreq=0.02, ecr=0.001, resync=0.002, ocr=0.1,
-                      bc0_period=period, bc0_at=len(s.edges))
+                      bc0_period=period, bc0_at=len(s.edges), bc0_lead=True)
     window_start = s.cursor
     s.send_until(window_start + 2400 * gm.XING, traffic)
     s.window = (window_start + 12 * gm.XING, window_start + 2400 * gm.XING)
@@ -141,7 +158,8 @@
 
 
 def case_resets():
-    """Each reset alone in mid-traffic, and an access right after it ends."""
+    """Each reset alone in mid-traffic, and an access right after it ends, then each reset with the BC0 filter's
+    flag set."""
     s = Scenario("resets")
     start(s, phase=5000)
     lock(s, reads=False)
@@ -197,6 +215,8 @@
     idle_until(s, after(op, 4))
     s.send(make_word(bc0=1))
     s.send_until(s.cursor + 200 * gm.XING, traffic)
+
+    filter_resets(s)
     s.finish(s.cursor)
     return s
 
@@ -300,12 +320,12 @@
     for n in range(16):
         s.read(link_address(n, OVERFLOW_COUNT), label="link %d drops" % n)
 
-    # a code on every link in every crossing and a BC0 every nine, so each frame takes the code
-    # seven slots on from the last one and every code is sent within 13 frames
+    # a code on every link in every crossing and a BC0 every nine (led by one more, so that the filter realigns),
+    # so each frame takes the code seven slots on from the last one and every code is sent within 13 frames
     enable = s.write(CONTROL, 1, label="schedule enable")
     idle_until(s, after(enable, 2))
     traffic = Traffic(42, l1a=0.3, command=0.03, calreq=0.05, resync=0.004, bc0_period=period,
-                      bc0_at=len(s.edges), parity=0.03)
+                      bc0_at=len(s.edges), parity=0.03, bc0_lead=True)
     s.send_until(s.cursor + 420 * gm.XING, traffic)
     s.write(CONTROL, 0, at=s.cursor, label="schedule disable")
     s.send_until(after(s.ops[-1], 2), traffic)
@@ -322,7 +342,7 @@
     enable = s.write(CONTROL, 1, label="schedule enable, complemented tables")
     idle_until(s, after(enable, 2))
     traffic = Traffic(43, l1a=0.3, command=0.03, calreq=0.05, resync=0.004, bc0_period=period,
-                      bc0_at=len(s.edges), parity=0.03)
+                      bc0_at=len(s.edges), parity=0.03, bc0_lead=True)
     s.send_until(s.cursor + 420 * gm.XING, traffic)
     s.write(CONTROL, 0, at=s.cursor, label="schedule disable, complemented tables")
     s.send_until(after(s.ops[-1], 2), traffic)
@@ -402,14 +422,15 @@
 
 
 def case_bc0():
-    """BC0 alignment, mismatches, offset change, schedule enable and the hold after a core reset."""
+    """BC0 alignment, mismatches, offset change, schedule enable and the hold after a core reset, then the BC0 filter
+    on whole orbits."""
     s = Scenario("bc0")
     rng = random.Random(61)
     start(s, phase=6100)
     lock(s, reads=False)
     idle_until(s, after(s.ops[-1], 2))
 
-    # a correct orbit gives no mismatch, a BC0 five bunches late gives one
+    # a correct orbit gives no mismatch, a BC0 five bunches late gives one and is held by the filter
     first = s.send(make_word(bc0=1, ocr=1))
     s.send_until(s.edges[first][0] + gm.ORBIT * gm.XING)
     s.send(make_word(bc0=1))
@@ -419,11 +440,12 @@
     for address in (BC0_MISMATCHES, ORBIT_LOW, ERROR, STATUS):
         s.read(address, label="after orbit %x" % address)
 
-    # schedule loaded and held off, then enabled
+    # schedule loaded and held off, then enabled. A BC0 every four words realigns at every second one, so the
+    # counter runs through eight bunches from either offset.
     period = 4
     s.write(link_address(0, 1), 0x11, label="entry")
     s.write(link_address(15, 2), 0x22, label="entry")
-    load_schedule(s, 3, 6, rng, density=1 / 14)
+    load_schedule(s, 3, 10, rng, density=1 / 14)
     bc0_at = len(s.edges)
     traffic = Traffic(62, l1a=0.2, command=0.0, calreq=0.0, bc0_period=period, bc0_at=bc0_at)
     s.send_until(after(s.ops[-1], 40), traffic)
@@ -432,8 +454,12 @@
     s.read(STATUS, label="status running")
     s.write(CONTROL, 0, label="schedule disable")
     s.send_until(after(s.ops[-1], 70), traffic)
-    s.write(BC0_OFFSET, 2, at=s.cursor, label="offset change")
-    s.send_until(after(s.ops[-1], 10), traffic)
+
+    # no BC0 while the offset write can execute, so that the same BC0 loads the new offset in every case
+    offset_change = s.write(BC0_OFFSET, 2, at=s.cursor, label="offset change")
+    s.send_until(after(offset_change, 2), lambda i: make_word(l1a=i & 1))
+    traffic = Traffic(64, l1a=0.2, command=0.0, calreq=0.0, bc0_period=period, bc0_at=len(s.edges))
+    s.send_until(after(offset_change, 10), traffic)
     s.read(BC0_MISMATCHES, label="mismatches")
     s.write(CONTROL, 1, label="schedule enable again")
     s.send_until(after(s.ops[-1], 30), traffic)
@@ -448,6 +474,11 @@
     s.read(CONTROL, at=s.cursor, label="enable kept")
     s.read(BC0_OFFSET, label="offset reset")
     s.send_until(after(s.ops[-1], 8), traffic2)
+
+    # the filter on whole orbits, with the schedule off since the counter then runs through every slot
+    s.write(CONTROL, 0, at=s.cursor, label="schedule off for whole orbits")
+    s.send_until(after(s.ops[-1], 2), quiet(traffic2))
+    filter_orbits(s)
     s.finish(s.cursor)
     return s
 
@@ -683,7 +714,7 @@
     s.write(CONTROL, 1, label="schedule enable")
     idle_until(s, after(s.ops[-1], 2))
     bc0_at = len(s.edges) + 4
-    traffic = Traffic(82, l1a=0.3, command=0.0, calreq=0.0, bc0_period=period, bc0_at=bc0_at)
+    traffic = Traffic(82, l1a=0.3, command=0.0, calreq=0.0, bc0_period=period, bc0_at=bc0_at, bc0_lead=True)
     s.send_until(after(s.ops[-1], 10), traffic)
 
     grid = arrival_time(s.edges[0][0], 0)
@@ -811,6 +842,195 @@
     return s
 
 
+class Words:
+    """Random words without BC0 between the BC0s that a run places by edge index."""
+
+    def __init__(self, s, seed):
+        self.scenario = s
+        self.traffic = Traffic(seed, l1a=0.3, command=0.02, calreq=0.0, ecr=0.0, bc0_period=0)
+
+    def __call__(self, i):
+        return self.traffic(i)
+
+    def to(self, index):
+        s = self.scenario
+        if len(s.edges) > index:
+            raise ScenarioError("%s: edge %d already sent, at %d" % (s.name, index, len(s.edges)))
+        while len(s.edges) < index:
+            s.send(self(len(s.edges)))
+
+    def bc0(self, index, bad_parity=False):
+        self.to(index)
+        s = self.scenario
+        s.send(make_word(bc0=1, l1a=1, bad_parity=bad_parity))
+        return index
+
+    def reads(self, addresses, label, before=None):
+        s = self.scenario
+        for address in addresses:
+            s.read(address, at=s.cursor, label="%s %x" % (label, address))
+        s.send_until(after(s.ops[-1], 2), self)
+        if before is not None and len(s.edges) >= before:
+            raise ScenarioError("%s: reads '%s' run into edge %d" % (s.name, label, before))
+
+    def burst(self, first_time, last_time):
+        """Idle words until first_time and BC0 without L1A in every word until last_time, so that the words that a
+        reset or the lock drops carry no L1A."""
+        s = self.scenario
+        idle_until(s, first_time)
+        while s.cursor < last_time:
+            s.send(make_word(bc0=1))
+        idle_until(s, s.cursor + 4 * gm.XING)
+
+
+def offset_write_timing(s, earliest):
+    """First ring cycle from earliest whose BC0_OFFSET write meets a BC0 word, and the edge index of that word. The
+    word's decode is sampled by the edge that samples offset_write."""
+    t0 = s.edges[0][0]
+    first = max(s.ring_free, ring_cycle_at(earliest))
+    for cycle in range(first, first + 1000):
+        sample = gm.ring_edge(cycle + 38)
+        edge = gm.HALF + ((sample - gm.HALF) // gm.P + 1) * gm.P
+        target = edge + OFFSET_WRITE_EDGES * gm.P - DECODE_CROSSINGS * gm.XING
+        index = -((t0 - target + 2 * gm.P) // gm.XING)
+        clear = SAMPLE_CLEARANCE <= edge - sample <= gm.P - SAMPLE_CLEARANCE
+        if clear and arrival_time(t0 + index * gm.XING, 0) == target:
+            return cycle, index
+    raise ScenarioError("%s: no ring cycle meets a BC0 with offset_write" % s.name)
+
+
+def filter_orbits(s):
+    """The BC0 filter on whole orbits: two mismatching BC0s in a row, a BC0 in the cycle of offset_write, one
+    mismatching BC0, a BC0 word with a parity error, a matching BC0 after a mismatch, one mismatch after a
+    realignment and a write of BC0_OFFSET with the flag set."""
+    s.read(ID, label="id")
+    s.write(BC0_OFFSET, 100, label="offset 100")
+    idle_until(s, after(s.ops[-1], 4))
+    words = Words(s, 111)
+
+    # The second of two mismatching BC0s realigns, so the counter is aligned with no flag when a write of 1500
+    # meets the matching BC0 of the next orbit in the cycle of offset_write. That BC0 must load 1500 without a count
+    # or ERROR bit 3, so both are cleared ahead of the write and read after it, and the BC0 of the orbit after it
+    # matches.
+    cycle, timed = offset_write_timing(s, s.cursor + (gm.ORBIT + 700) * gm.XING)
+    realign = timed - gm.ORBIT
+    words.bc0(realign - 600)
+    words.reads([STATUS], "aligned", before=realign - 300)
+    words.bc0(realign - 300)
+    words.reads([BUNCH], "one mismatch held", before=realign)
+    words.bc0(realign)
+    words.reads([BUNCH, BC0_MISMATCHES, ERROR], "second mismatch realigns", before=realign + 900)
+    s.write(ERROR, 0x3F, at=s.cursor, label="clear error")
+    s.write(BC0_MISMATCHES, 0, label="clear mismatches")
+    s.send_until(gm.ring_edge(cycle) - 2 * gm.XING, words)
+    s.write(BC0_OFFSET, 1500, at=gm.ring_edge(cycle), label="offset 1500 in the cycle of a BC0")
+    words.bc0(timed)
+    words.reads([BC0_MISMATCHES, ERROR], "bc0 in the cycle of offset_write", before=timed + gm.ORBIT)
+    base = words.bc0(timed + gm.ORBIT)
+    words.reads([BUNCH], "bunch on the offset written with the BC0", before=base + 1100)
+
+    # one mismatching BC0 is counted and leaves the count, and a BC0 word with a parity error is not a BC0
+    words.bc0(base + 1100)
+    words.reads([BUNCH, BC0_MISMATCHES, ERROR, STATUS], "one mismatch", before=base + 2300)
+    words.bc0(base + 2300, bad_parity=True)
+    words.reads([BUNCH, PARITY_ERRORS, BC0_MISMATCHES], "parity error on a bc0", before=base + gm.ORBIT)
+
+    # the matching BC0 clears the flag, so the next single mismatch leaves the count as well
+    words.bc0(base + gm.ORBIT)
+    words.reads([BC0_MISMATCHES], "matching bc0", before=base + gm.ORBIT + 700)
+    single = words.bc0(base + gm.ORBIT + 700)
+    words.reads([BUNCH], "mismatch after a matching bc0", before=single + 600)
+
+    # the second mismatch in a row realigns, and the next one after it is held again
+    realign = words.bc0(single + 600)
+    words.reads([BUNCH, BC0_MISMATCHES], "second mismatch", before=realign + 600)
+    words.bc0(realign + 600)
+    words.reads([BUNCH, BC0_MISMATCHES], "mismatch after a realignment", before=realign + 1200)
+
+    # a write of BC0_OFFSET with the flag set clears it
+    s.write(BC0_OFFSET, 2000, at=s.cursor, label="offset 2000 with the flag set")
+    s.send_until(after(s.ops[-1], 2), words)
+    load = words.bc0(len(s.edges) + 4)
+    words.bc0(load + 500)
+    words.reads([BUNCH, BC0_MISMATCHES, ID], "mismatch after the offset write")
+
+
+def case_bc0_offset_write():
+    """A matching BC0 in the cycle of offset_write is not counted as a mismatch."""
+    s = Scenario("bc0_offset_write")
+    start(s, phase=5300)
+    lock(s, reads=False)
+    s.write(BC0_OFFSET, 100, label="offset 100")
+    idle_until(s, after(s.ops[-1], 4))
+    words = Words(s, 121)
+    cycle, timed = offset_write_timing(s, s.cursor + (gm.ORBIT + 8) * gm.XING)
+    words.bc0(timed - gm.ORBIT)
+    s.send_until(gm.ring_edge(cycle) - 2 * gm.XING, words)
+    s.write(BC0_OFFSET, 1500, at=gm.ring_edge(cycle), label="offset 1500 in the cycle of a BC0")
+    words.bc0(timed)
+    words.reads([BC0_MISMATCHES, ERROR], "bc0 in the cycle of offset_write")
+    s.finish(s.cursor)
+    return s
+
+
+def filter_resets(s):
+    """Each reset with the realignment flag set, and BC0 in every word across the end of each reset."""
+    s.write(BC0_OFFSET, 300, at=s.cursor, label="offset 300")
+    idle_until(s, after(s.ops[-1], 4))
+    words = Words(s, 131)
+
+    def hold(label):
+        load = words.bc0(len(s.edges) + 4)
+        words.bc0(load + 300)
+        words.reads([BUNCH], label, before=load + 600)
+
+    def settle(offset):
+        s.write(BC0_OFFSET, offset, at=s.cursor, label="offset %d" % offset)
+        s.send_until(after(s.ops[-1], 2), words)
+        hold("held after offset %d" % offset)
+
+    # ring soft reset: the flag is kept, so the next mismatch realigns
+    hold("held before ring reset")
+    ring = s.write(CONTROL, 8, at=s.cursor, label="ring soft reset with the flag set")
+    s.ring_free = ring.cycle + 70
+    s.read(BUNCH, label="first frame after ring reset")
+    s.send_until(after(s.ops[-1], 2), words)
+    words.bc0(len(s.edges) + 4)
+    words.reads([BUNCH, STATUS], "realigned after ring reset")
+
+    # TTC soft reset: the flag is kept as well
+    hold("held before ttc reset")
+    ttc = s.write(CONTROL, 4, at=s.cursor, label="ttc soft reset with the flag set")
+    idle_until(s, ttc.t_last + 30 * gm.XING)
+    words.bc0(len(s.edges) + 4)
+    words.reads([BUNCH, ERROR], "realigned after ttc reset")
+    s.write(ERROR, 0x3F, at=s.cursor, label="clear error")
+    s.send_until(after(s.ops[-1], 2), words)
+
+    # TTC soft reset with BC0 in the first words after it
+    hold("held before ttc reset with bc0")
+    ttc = s.write(CONTROL, 4, at=s.cursor, label="ttc soft reset, bc0 after it")
+    words.burst(ttc.t_first - 8 * gm.XING, ttc.t_last + 30 * gm.XING)
+    words.reads([STATUS], "after the bc0 words")
+    settle(310)
+
+    # core soft reset with BC0 in the first words after it
+    core = s.write(CONTROL, 2, at=s.cursor, label="core soft reset with the flag set")
+    reset_crossings = gm.DRAIN_CROSSINGS + gm.CORE_RESET_CROSSINGS
+    words.burst(core.t_first + (reset_crossings - 12) * gm.XING, core.t_last + (reset_crossings + 12) * gm.XING)
+    words.reads([BC0_OFFSET, STATUS], "after the core reset")
+    settle(320)
+
+    # rst_n, with BC0 in the first words after the lock
+    release = s.reset(s.cursor + 1000)
+    idle_until(s, release + 20 * gm.XING)
+    s.read(ID, label="id after rst_n")
+    op = lock(s, reads=False)
+    words.burst(op.t_first - 8 * gm.XING, op.t_last + 12 * gm.XING)
+    words.reads([BUNCH, STATUS], "after rst_n")
+    settle(330)
+
+
 CASES = {
     "workload": case_workload,
     "resets": case_resets,
@@ -824,6 +1044,7 @@
     "reset_min": case_reset_min,
     "ring_sram": case_ring_sram,
     "l1a_mask": case_l1a_mask,
+    "bc0_offset_write": case_bc0_offset_write,
 }
 
 
