diff --git a/model/glazingbar_model.py b/model/glazingbar_model.py
index 0993a99..7a6cd28 100644
--- a/model/glazingbar_model.py
+++ b/model/glazingbar_model.py
@@ -17,19 +17,20 @@ ORBIT = 3564
 LOOKAHEAD = 3
 QUEUE_DEPTH = 4
 IDLE_WORD = 0x8000
-ID_VALUE = 0x47B1
+ID_VALUE = 0x47B2
 IDLE_SYMBOL = (0, 1)
 
 DRAIN_CROSSINGS = 82
 CORE_RESET_CROSSINGS = 6
 TTC_RESET_CYCLES = 12
+MASK_EXECUTE_CYCLES = (3, 5)
 
 # register map
 ID, CONTROL, STATUS, ERROR, LOCK, ARRIVAL = 0x0, 0x1, 0x2, 0x3, 0x4, 0x5
 RISE_CHANGES, FALL_CHANGES, LATENCY_ERRORS, OTHER_CHANGES = 0x6, 0x7, 0x8, 0x9
 PARITY_ERRORS, IDLE_WORDS, BC0_OFFSET, BC0_MISMATCHES = 0xA, 0xB, 0xC, 0xD
 BUNCH, ORBIT_LOW, ORBIT_HIGH, EVENT_LOW, EVENT_HIGH = 0xE, 0xF, 0x10, 0x11, 0x12
-OVERFLOW, SCHED_MASK = 0x13, 0x14
+OVERFLOW, SCHED_MASK, L1A_MASK = 0x13, 0x14, 0x15
 LINK_BASE = 0x0400
 SCHED_BASE = 0x4000
 LINK_CONTROL, DELAY, OVERFLOW_COUNT = 0, 16, 17
@@ -214,7 +215,7 @@ class Framer:
         self.overflow_count.add(1, 1, 0xFF)
         return 1
 
-    def step(self, fields, code):
+    def step(self, fields, code, masked=0):
         """One crossing: the symbol is decided first, then the commands are queued."""
         if self.frame is None and self.queue and not fields.resync and self.enable:
             self.frame = frame_bits(self.queue.pop(0))
@@ -226,7 +227,7 @@ class Framer:
                 self.frame = None
         else:
             b = 1
-        a = fields.l1a if self.enable else 0
+        a = fields.l1a if self.enable and not masked else 0
 
         dropped = 0
         if fields.resync or not self.enable:
@@ -287,6 +288,7 @@ class Chip:
         self.event = 0
         self.overflow = [Span() for _ in range(16)]
         self.sched_mask = 0xFFFF
+        self.l1a_mask = 0
         self.pending_read = None
         self.codes = {}
         self.reader_aligned = 0
@@ -310,7 +312,7 @@ class Chip:
                 gaps, tuple(self.jumps), self.ignore_until, self.ttc_busy_until,
                 self.core_sequence, self.sequence_end, self.last_phases,
                 self.bc0_offset, self.bunch, self.aligned, self.bc0_seen, self.orbit, self.event,
-                self.sched_mask, self.pending_read, tuple(sorted(self.codes.items())),
+                self.sched_mask, self.l1a_mask, self.pending_read, tuple(sorted(self.codes.items())),
                 self.reader_aligned, rp_edge,
                 tuple(sorted((s, tuple(v)) for s, v in self.sram.items())),
                 tuple(f.key() for f in self.framers))
@@ -422,7 +424,7 @@ class Chip:
     # register access
 
     def core_register(self, address):
-        if PARITY_ERRORS <= address <= SCHED_MASK:
+        if PARITY_ERRORS <= address <= L1A_MASK:
             return True
         if LINK_BASE <= address < LINK_BASE + 16 * 32:
             return True
@@ -489,6 +491,8 @@ class Chip:
             return exact(value, 0xFFFF & ~mask)
         if address == SCHED_MASK:
             return exact(self.sched_mask)
+        if address == L1A_MASK:
+            return exact(self.l1a_mask)
         if address < SCHED_BASE:
             framer = self.framers[(address - LINK_BASE) // 32]
             register = (address - LINK_BASE) % 32
@@ -601,6 +605,8 @@ class Chip:
                     self.overflow[n].set(0)
         elif address == SCHED_MASK:
             self.sched_mask = data
+        elif address == L1A_MASK:
+            self.l1a_mask = data
         elif address < SCHED_BASE:
             framer = self.framers[(address - LINK_BASE) // 32]
             register = (address - LINK_BASE) % 32
@@ -707,7 +713,7 @@ class Chip:
 
         symbols = []
         for n, framer in enumerate(self.framers):
-            symbol, dropped = framer.step(fields, codes >> (4 * n) & 0xF)
+            symbol, dropped = framer.step(fields, codes >> (4 * n) & 0xF, self.l1a_mask >> n & 1)
             if dropped:
                 self.overflow[n].set(1)
                 self.error[ERR_OVERFLOW].set(1)
@@ -716,7 +722,7 @@ class Chip:
         latency_links = 0
         if word_edge is not None and fields.l1a:
             for n, framer in enumerate(self.framers):
-                if framer.delay == 0 and framer.enable:
+                if framer.delay == 0 and framer.enable and not self.l1a_mask >> n & 1:
                     latency_links |= 1 << n
         return (symbols, word_edge, latency_links)
 
@@ -947,6 +953,20 @@ def run(scenario, horizon=4000):
     return result
 
 
+def execute_cycles(anchor, t_sample):
+    """Crossing and phase of each core cycle that can execute a write whose bit 37 is sampled at t_sample."""
+    earliest, latest = MASK_EXECUTE_CYCLES
+    first = -((HALF - t_sample - earliest * P) // P)
+    last = (t_sample + latest * P - HALF) // P
+    return [divmod((HALF + (k - 1) * P - anchor) // P, 3) for k in range(first, last + 1)]
+
+
+def mask_words(anchor, t_sample):
+    """First and last word from which an L1A_MASK write can apply."""
+    words = [crossing + int(phase == 2) for crossing, phase in execute_cycles(anchor, t_sample)]
+    return min(words), max(words)
+
+
 def apply_op(chip, op, m):
     if op.bad_parity:
         chip.error[ERR_RING].set(1)
@@ -987,6 +1007,8 @@ def simulate_segment(scenario, segment, result, horizon):
             continue
         c1 = max(m_first, segment.crossing_at(op.t_first - 6 * P))
         c2 = min(m_last, segment.crossing_at(op.t_last + 6 * P) + 1)
+        if op.executes and op.write and op.address == L1A_MASK:
+            c1, c2 = mask_words(segment.anchor, op.t_first)
         windows[op] = (c1, c2, (c1 + c2) // 2)
         if op.effect:
             effect_at.setdefault((c1 + c2) // 2, []).append(op)
diff --git a/model/make_cases.py b/model/make_cases.py
index b7ab63d..c0f9bbf 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -217,7 +217,7 @@ def case_ring():
     s.read(BC0_OFFSET, label="offset after bad write")
     s.read(ERROR, label="ring parity flag")
     s.read(ID, bad_parity=True, hop=4, label="bad parity passing")
-    for address in (0x0015, 0x0100, 0x03FF, 0x0600, 0x3FFF):
+    for address in (0x0016, 0x0100, 0x03FF, 0x0600, 0x3FFF):
         s.read(address, label="unmapped read %x" % address)
     s.write(0x0200, 0x1234, label="unmapped write")
     s.read(link_address(6, 18), label="link reserved")
@@ -706,6 +706,101 @@ def case_ring_sram():
     s.finish(s.cursor)
     return s
 
+
+class MaskTraffic(Traffic):
+    """Random words with an L1A in every word near each L1A_MASK write, so that the first word stopped or let through
+    again carries one. Near the writes in resync_ops every fourth word also has RESYNC."""
+
+    def __init__(self, scenario, seed, **kw):
+        super().__init__(seed, **kw)
+        self.scenario = scenario
+        self.resync_ops = set()
+
+    def __call__(self, i):
+        word = super().__call__(i)
+        t = self.scenario.cursor
+        near = [op for op in self.scenario.ops if op.write and op.address == L1A_MASK
+                and -16 * gm.XING <= t - op.t_first <= 8 * gm.XING]
+        if not near:
+            return word
+        fields = Decoded(word)
+        resync = fields.resync or (i % 4 == 0 and any(op in self.resync_ops for op in near))
+        return make_word(l1a=1, bc0=fields.bc0, ecr=fields.ecr, ocr=fields.ocr, resync=int(resync),
+                         calreq=fields.calreq, command=fields.command if fields.valid else None)
+
+
+def mask_write(s, value, phases=None, label=None):
+    """A write of L1A_MASK, held back until the core cycles that can execute it have the given crossing phases."""
+    cycle = max(s.ring_free, ring_cycle_at(s.cursor))
+    if phases is not None:
+        grid = arrival_time(s.edges[0][0], 0)
+        while tuple(phase for _, phase in gm.execute_cycles(grid, gm.ring_edge(cycle + 38))) != phases:
+            cycle += 1
+    return s.write(L1A_MASK, value, at=gm.ring_edge(cycle), label=label or "mask %04x" % value)
+
+
+def case_l1a_mask():
+    """L1A_MASK set and cleared in mid-traffic on links with unequal delays, with link disable, RESYNC, a core soft
+    reset and rst_n."""
+    s = Scenario("l1a_mask")
+    start(s, phase=3700)
+    mask_write(s, 0x4104, label="mask in the first frame after rst_n")
+    op = lock(s, reads=False)
+    s.send_until(after(op, 2))
+    traffic = MaskTraffic(s, 91, l1a=0.7, command=0.06, calreq=0.03, ecr=0.0, resync=0.01, bc0_period=0)
+
+    # unequal delays, calibration on link 2
+    s.write(link_address(2, 15), 0x3C, label="link 2 calibration entry")
+    for n, delay in ((1, 20), (2, 64), (7, 1), (8, 33)):
+        s.write(link_address(n, LINK_CONTROL), 0, label="link %d disable" % n)
+        s.write(link_address(n, DELAY), delay, label="link %d delay %d" % (n, delay))
+        s.write(link_address(n, LINK_CONTROL), 3 if n == 2 else 1, label="link %d enable" % n)
+    s.send_until(after(s.ops[-1], 4), traffic)
+
+    # set and clear in each phase
+    mask_write(s, 0xA5A5, phases=(2, 0))
+    s.read(L1A_MASK, label="mask read a5a5")
+    mask_write(s, 0x5A5A, phases=(0, 1))
+    s.read(L1A_MASK, label="mask read 5a5a")
+    traffic.resync_ops.add(mask_write(s, 0xFFFF, phases=(1, 2), label="mask ffff among RESYNC words"))
+    s.send_until(after(s.ops[-1], 4), traffic)
+
+    # writes beside the mask's address leave it alone
+    s.write(SCHED_MASK, 0, at=s.cursor, label="schedule mask 0")
+    s.write(0x0016, 0, label="unmapped write 16")
+    s.send_until(after(s.ops[-1], 4), traffic)
+
+    # mask with link disable and a delay change
+    s.write(link_address(1, LINK_CONTROL), 0, at=s.cursor, label="masked link 1 disable")
+    s.write(link_address(1, DELAY), 5, label="masked link 1 delay 5")
+    mask_write(s, 0x0082, phases=(2, 0), label="mask 0082, link 1 disabled")
+    s.write(link_address(1, LINK_CONTROL), 1, label="masked link 1 enable")
+    s.write(link_address(8, LINK_CONTROL), 0, label="link 8 disable")
+    mask_write(s, 0x0102, phases=(0, 1), label="mask 0102, link 8 disabled")
+    s.write(link_address(8, LINK_CONTROL), 1, label="masked link 8 enable")
+    s.read(SCHED_MASK, label="schedule mask kept")
+    mask_write(s, 0x0000, phases=(2, 0), label="mask cleared")
+    s.read(EVENT_LOW, label="events, masked ones too")
+    s.send_until(after(s.ops[-1], 4), traffic)
+
+    # core soft reset clears the mask
+    mask_write(s, 0xFFF0, phases=(0, 1), label="mask fff0 before core soft reset")
+    s.write(CONTROL, 2, label="core soft reset with the mask set")
+    mask_write(s, 0x0F0F, label="mask in the first frame after the core soft reset")
+    s.read(L1A_MASK, label="mask read 0f0f")
+    s.send_until(after(s.ops[-1], 4), traffic)
+
+    # rst_n in mid-traffic with the mask set
+    release = s.reset(s.cursor + 1000)
+    s.send_until(release + 20 * gm.XING, traffic)
+    s.read(L1A_MASK, label="mask read in the first frame after rst_n")
+    s.read(ID, label="id")
+    op = lock(s, reads=False)
+    s.send_until(after(op, 100), traffic)
+    s.finish(s.cursor)
+    return s
+
+
 CASES = {
     "workload": case_workload,
     "resets": case_resets,
@@ -718,6 +813,7 @@ CASES = {
     "phase_sweep": case_phase_sweep,
     "reset_min": case_reset_min,
     "ring_sram": case_ring_sram,
+    "l1a_mask": case_l1a_mask,
 }
 
 
