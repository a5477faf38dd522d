--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -162,7 +162,7 @@
    The link clocks start, with idle symbols (A = 0, B = 1), at the ninth rising edge of ``core_clk`` after ``rst_n`` rises.
 #. Read ``ID`` to check the ring and the part.
    Bits 15:4 read 0x47B on every Glazingbar-TTC, and bits 3:0 give the revision, which changes with every mask set and every metal change.
-   This base reads 0x47B3. Release 1.1 read 0x47B1 and release 1.2, new metal on release 1.1's base, reads 0x47B2.
+   Release 1.4, new metal on the base of release 1.3, reads 0x47B4. The base reads 0x47B3, release 1.1 read 0x47B1 and release 1.2, new metal on release 1.1's base, reads 0x47B2.
 #. Choose the synchronizer copy.
    Read ``RISE_CHANGES``, ``FALL_CHANGES`` and ``ARRIVAL`` over at least 1 ms and take the copy whose change count stays 0 (``COPY`` 0 for the rising copy, 1 for the falling copy).
    This is done once per board, and the same value is written after every ``rst_n``.
@@ -182,6 +182,11 @@
 After a core soft reset the link configuration, ``BC0_OFFSET`` and ``L1A_MASK`` return to their reset values and must be written again, and the schedule resumes after the next BC0.
 After a TTC soft reset the host clears ``ERROR``, because the missing arrivals during the reset set its bit 2.
 
+Revision 4 (``ID`` 0x47B4) realigns the bunch counter only at the second mismatching BC0 in a row, so a single bad BC0 leaves the schedule and the links on their count, while ``BC0_MISMATCHES`` and ``ERROR`` bit 3 still report it.
+A real move of the BC0 stream is followed one orbit later than on revision 3 (``ID`` 0x47B3), which realigns at every BC0.
+A host that moves the bunch numbering on purpose writes ``BC0_OFFSET``, after which the next BC0 loads the new offset at once on both revisions.
+A host that drives both revisions on one board reads ``ID`` to know which rule applies.
+
 Test mode
 ---------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -334,7 +334,7 @@
      - ``ID``
      - r
      - hard
-     - 0x47B3: bits 15:4 the part number (0x47B), bits 3:0 the revision (3)
+     - 0x47B4: bits 15:4 the part number (0x47B), bits 3:0 the revision (4)
    * - 0x0001
      - ``CONTROL``
      - rw
@@ -399,7 +399,7 @@
      - ``BC0_MISMATCHES``
      - r, counter
      - core
-     - BC0 words that found the aligned bunch counter at another value
+     - BC0 words that found the aligned bunch counter at another value, whether they realigned it or not
    * - 0x000E
      - ``BUNCH``
      - r
@@ -457,8 +457,9 @@
      - status 3
 
 ``ID`` holds the part number 0x47B in bits 15:4 and the revision in bits 3:0.
-The revision is 3 for this mask set, and a later metal change sets another value.
-Release 1.1 read 1 and release 1.2 reads 2.
+The revision is 4 for this metal change on the mask set of revision 3, and a later metal change sets another value.
+Release 1.1 read 1, release 1.2 reads 2 and release 1.3 reads 3.
+Revision 4 differs from revision 3 only in the BC0 realignment filter (see BC0 alignment).
 
 Reading ``CONTROL`` gives bit 0 ``SCHED_ENABLE``, bit 1 set while a core soft reset drains or is asserted, bit 2 set while the TTC soft reset is asserted, and bit 3 as 0.
 Writing 1 to bit 1, 2 or 3 starts that reset, and writing 0 there does nothing.
@@ -497,6 +498,64 @@
      -
      - read 0
 
+BC0 alignment
+~~~~~~~~~~~~~
+
+Every TTC word advances the bunch counter by 1, modulo 3564, and a word with BC0 can load it with ``BC0_OFFSET`` instead.
+``BUNCH`` gives the count of the latest word.
+The counter is aligned from the first BC0 after ``rst_n``, after a core soft reset or after a write of ``BC0_OFFSET``, until the next of these.
+A BC0 matches when the count that it would otherwise give equals ``BC0_OFFSET``.
+
+Revision 4 filters realignment with an internal flag, the realignment flag, which no register shows.
+A BC0 that does not match on the aligned counter is a mismatch, and only the second mismatch in a row realigns.
+The outcome of every BC0 is given below.
+
+.. list-table::
+   :header-rows: 1
+
+   * - BC0 finds
+     - flag before
+     - count after the BC0
+     - flag after
+     - ``BC0_MISMATCHES`` and ``ERROR`` bit 3
+   * - counter not aligned
+     - 0
+     - ``BC0_OFFSET``
+     - 0
+     - unchanged
+   * - aligned counter, match
+     - 0 or 1
+     - ``BC0_OFFSET``
+     - 0
+     - unchanged
+   * - aligned counter, mismatch
+     - 0
+     - previous count plus 1
+     - 1
+     - count incremented, bit set
+   * - aligned counter, mismatch
+     - 1
+     - ``BC0_OFFSET``
+     - 0
+     - count incremented, bit set
+
+The flag is cleared by ``rst_n``, by a core soft reset and by a write of ``BC0_OFFSET`` with a value that is written.
+A write that clears it wins over a mismatch that would set it in the same cycle.
+The TTC and ring soft resets leave the flag, the count and the alignment as they are.
+A word with a parity error is replaced by an idle word, so its BC0 is not seen and the flag is kept.
+A single BC0 in the wrong crossing therefore leaves the count, the schedule and every link as they were, is counted and sets ``ERROR`` bit 3.
+A BC0 stream that has really moved is followed one orbit late, at its second BC0, and a single bad BC0 after that realignment is filtered again.
+
+Between the first and the second mismatching BC0 the chip runs on its old count for up to an orbit.
+The schedule reads the slots of the old count, and every link sends the scheduled commands of those slots, its broadcast commands and its L1As as before the first mismatch.
+``STATUS`` bit 2 stays 1 and ready is not taken low, and ``ERROR`` bit 3 and the error pin show the mismatch.
+The L1A latency is not touched by a mismatch or by a realignment, because the counter has no part in the L1A path.
+
+Revision 3 (release 1.3) has no flag and loads ``BC0_OFFSET`` at every BC0, counting each mismatch, so a single bad BC0 moves the schedule for an orbit and the next good BC0 moves it back.
+Revisions 3 and 4 behave alike wherever no BC0 mismatches on the aligned counter.
+They also differ at a BC0 in a crossing whose first or second core cycle executes a write of ``BC0_OFFSET``.
+Both revisions load the new offset there, but revision 3 also counts the BC0 and sets ``ERROR`` bit 3 when its count differs from the new offset.
+
 Schedule
 ~~~~~~~~
 
@@ -546,6 +605,10 @@
      - those L1As are sent, and the mask applies from the word given under L1A mask
    * - ``L1A_MASK`` bit set on a disabled link, or in a crossing with RESYNC
      - each acts as it would alone. A disabled or masked link sends A = 0, and RESYNC empties the queue of a masked link as of any other. ``DISABLED`` keeps its rule, so a masked link, whose stopped words enter the delay line with A = 0, can read 1 there sooner
+   * - BC0 in word X and a write of ``BC0_OFFSET`` that the core executes in crossing X (crossings and core cycles as under L1A mask)
+     - a write executed in the first or second core cycle of X acts before the BC0, which finds the counter not aligned, so it loads the new offset, is not counted and leaves the flag at 0. A write executed in the third cycle acts after the BC0, which is judged against the old offset, and then leaves the counter not aligned with the flag at 0
+   * - BC0 while a core soft reset drains or is asserted
+     - dropped with the word; the first BC0 after the reset loads the offset, which is then 0
    * - soft reset request while the same reset runs
      - ignored
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -402,11 +402,22 @@
 ~~~~~~~~~~~~~~~~
 
 Core domain.
-At ``decoded`` the bunch register takes the previous value plus 1, modulo 3564, or the offset when the word has BC0.
+At ``decoded`` the bunch register takes the previous value plus 1, modulo 3564, or the offset when the word has BC0 and is not filtered.
 When a BC0 finds the aligned counter at another value than the offset, ``mismatch`` pulses.
 ``aligned`` is set by a BC0 and cleared by reset and by a write of ``BC0_OFFSET``, and ``bc0_seen`` is set by a BC0 and cleared only by reset.
 The 32-bit orbit counter advances at every BC0, and OCR sets it to 0 instead.
 
+Revision 4 adds the realignment filter.
+A BC0 that finds the aligned counter at another value than the offset, with ``realign_pending`` clear, is filtered: the bunch register takes the previous value plus 1 and ``realign_pending`` is set.
+Any other BC0 loads the offset and clears ``realign_pending``.
+``offset_write`` follows the register load by one cycle, so a BC0 in the cycle of ``offset_write`` would compare the counter with the new offset while ``aligned`` still reads 1.
+Such a BC0 counts as not aligned, so it loads the new offset, does not pulse ``mismatch`` and does not set the flag.
+``offset_write``, the core reset and ``rst_n`` clear ``realign_pending``, and ``offset_write`` wins over a set in the same cycle.
+What the host and the links see is given in the interface document under BC0 alignment.
+
+The filter's register and gates are spare cells placed in release 1.3, and the revision bits are moved between their tie cells, so revision 4 is a metal change on the base of revision 3.
+Release 1.3 is revision 3 without the filter, and release 1.4 is revision 4 with it.
+
 gb_schedule and gb_sram_bank
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -417,7 +428,7 @@
 
 A ring read is issued at the end of phase 1 to a bank other than the one read in phase 0 of that crossing, and its 16-bit quarter is captured at the end of phase 0 of the next crossing through its own path.
 A ring write, with the bit mask of ``SCHED_MASK`` shifted to its quarter, is issued at the end of phase 1 or 2.
-A ring access therefore waits at most one crossing, or two after a BC0 realignment.
+A ring access therefore waits at most one crossing, or two after a BC0 realignment (in revision 4 only the second mismatching BC0 in a row, or a BC0 on a counter that is not aligned).
 The SRAM's clock-to-output is 6.4 ns at the slow corner, so every read is captured two cycles after it is issued (multicycle 2 for setup, 1 for hold).
 The kit characterizes the SRAM's fast view at -55 C, while the fast corner is at -40 C, so every SRAM figure at the fast corner (its clock-to-output, its setup and hold at the inputs and its clock pin) rests on that colder view.
 Assertions in ``gb_schedule`` check, for every bank, that no read of it is issued on the edge after another read of it, since that read would change the output before the first one is captured.
