diff --git a/doc/integration.rst b/doc/integration.rst
index eae18d5..57bcd85 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -160,7 +160,7 @@ After power-up and after every ``rst_n`` the chip is brought up in these steps,
 #. Hold ``test_mode`` and ``scan_en`` at 0, start the three clocks, and release ``rst_n`` after its minimum length.
    While ``rst_n`` is low every ``link_data`` and ``link_clk`` pin is 0.
    The link clocks start, with idle symbols (A = 0, B = 1), at the ninth rising edge of ``core_clk`` after ``rst_n`` rises.
-#. Read ``ID`` (0x47B1) to check the ring.
+#. Read ``ID`` (0x47B2) to check the ring.
 #. Choose the synchronizer copy.
    Read ``RISE_CHANGES``, ``FALL_CHANGES`` and ``ARRIVAL`` over at least 1 ms and take the copy whose change count stays 0 (``COPY`` 0 for the rising copy, 1 for the falling copy).
    This is done once per board, and the same value is written after every ``rst_n``.
@@ -170,13 +170,14 @@ After power-up and after every ``rst_n`` the chip is brought up in these steps,
 #. Write ``BC0_OFFSET`` and wait for ``STATUS`` bit 2 (BC0 aligned) after the first BC0.
 #. Load the link configuration, which is ``COMMAND`` entries 1 to 15, ``LINK_CONTROL`` and ``DELAY`` of each link.
    ``DELAY`` is accepted only while the link is disabled, so the link is disabled first, ``DELAY`` is written once ``DISABLED`` reads 1, and the link is enabled again.
+   Links whose L1As are to be stopped get their bits set in ``L1A_MASK``.
 #. Load the schedule, quarters 0 to 3 of slots 0 to 3563 at 0x4000 + 4s + q, with ``SCHED_MASK`` at 0xFFFF.
    Every one of these slots must be written, because the SRAM contents are undefined after power-up and after ``rst_n``, and an unwritten slot would send unknown codes once the schedule runs.
 #. Enable the schedule by writing 0x0001 to ``CONTROL`` (bits 1 to 3 start resets when written with 1).
 #. Clear ``ERROR`` by writing 1 to its set bits, and check that ``status[0]`` (ready) is 1 and ``status[1]`` is 0.
 
 A core or TTC soft reset keeps the lock, the recorded latency and ``SCHED_ENABLE``, so the latency is the same afterwards.
-After a core soft reset the link configuration and ``BC0_OFFSET`` return to their reset values and must be written again, and the schedule resumes after the next BC0.
+After a core soft reset the link configuration, ``BC0_OFFSET`` and ``L1A_MASK`` return to their reset values and must be written again, and the schedule resumes after the next BC0.
 After a TTC soft reset the host clears ``ERROR``, because the missing arrivals during the reset set its bit 2.
 
 Test mode
@@ -190,8 +191,8 @@ Its shift length is one cycle less than its register count, because the falling-
 The SRAMs are outside the chains, with their BIST inputs tied off, and they are not written while ``scan_en`` is 1.
 The tester strobes the 16 ``link_data`` pads 10 ns before each rising edge of ``core_clk``. The two ``link_clk`` pads toggle during shift, carry no chain and are not strobed.
 
-The lengths below are from the chain list that scan stitching wrote in the release 1.1 run (commit 571945c), where each framer heads its chain.
-The scan shift simulation on that run's routed netlists is part of ``make signoff`` and its result is in the README.
+The lengths below are from the chain list of the L1A mask ECO, which places the mask register of link n in the top's segment of chain n behind that link's crossing start register, where each framer heads its chain.
+The scan shift simulation on the ECO's routed netlists is part of ``make signoff`` and its result is in the README.
 
 .. list-table::
    :header-rows: 1
@@ -206,98 +207,98 @@ The scan shift simulation on that run's routed netlists is part of ``make signof
      - ``ttc_data[0]``
      - ``link_data[0]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 1
      - ``ttc_data[1]``
      - ``link_data[1]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 2
      - ``ttc_data[2]``
      - ``link_data[2]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 3
      - ``ttc_data[3]``
      - ``link_data[3]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 4
      - ``ttc_data[4]``
      - ``link_data[4]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 5
      - ``ttc_data[5]``
      - ``link_data[5]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 6
      - ``ttc_data[6]``
      - ``link_data[6]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 7
      - ``ttc_data[7]``
      - ``link_data[7]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 8
      - ``ttc_data[8]``
      - ``link_data[8]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 9
      - ``ttc_data[9]``
      - ``link_data[9]``
      - 381
-     - 92
-     - 472
+     - 93
+     - 473
    * - 10
      - ``ttc_data[10]``
      - ``link_data[10]``
      - 381
-     - 91
-     - 471
+     - 92
+     - 472
    * - 11
      - ``ttc_data[11]``
      - ``link_data[11]``
      - 381
-     - 91
-     - 471
+     - 92
+     - 472
    * - 12
      - ``ttc_data[12]``
      - ``link_data[12]``
      - 381
-     - 91
-     - 471
+     - 92
+     - 472
    * - 13
      - ``ttc_data[13]``
      - ``link_data[13]``
      - 381
-     - 91
-     - 471
+     - 92
+     - 472
    * - 14
      - ``ttc_data[14]``
      - ``link_data[14]``
      - 381
-     - 91
-     - 471
+     - 92
+     - 472
    * - 15
      - ``ttc_data[15]``
      - ``link_data[15]``
      - 381
-     - 91
-     - 471
+     - 92
+     - 472
 
 Power and IR drop
 -----------------
diff --git a/doc/interface.rst b/doc/interface.rst
index c667604..211d559 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -214,6 +214,22 @@ Clearing its enable bit starts a disable: from the next crossing the link takes
 Once every entry of the delay line holds an idle symbol, ``DISABLED`` reads 1, at most 15 + ``COARSE_DEPTH`` crossings after the disable.
 Setting the enable bit again takes effect from the next crossing and clears ``DISABLED``.
 
+L1A mask
+~~~~~~~~
+
+``L1A_MASK`` stops the L1As of chosen links while their commands keep flowing.
+While bit n is set, link n sends A = 0 for every TTC word.
+Its B bits, frames, commands, queue, ``OVERFLOW_COUNT``, ``DELAY`` and enable behave as with the bit clear, and the event counter counts every L1A, masked or not.
+An L1A that a link sends has the latency given under L1A latency.
+
+The mask acts where a TTC word enters the link, ahead of the command queue and the coarse delay.
+Here crossing X is the crossing in which the core reads word X from the buffer, and its first core cycle is the read strobe (see the specification's section on the crossing phase).
+A write of ``L1A_MASK`` that the core executes in the first or second core cycle of crossing X applies from word X, and one executed in the third cycle applies from word X+1.
+Setting and clearing a bit follow the same rule, so the first word stopped and the first word let through again are the same on all links, whatever their ``DELAY``.
+Each link sends the A bit of a word ``DELAY`` crossings after it would at ``DELAY`` = 0.
+L1As of earlier words that are in a delay line at the write are therefore still sent, and after a clear the link keeps sending A = 0 for the stopped words still in its line.
+The core executes the write in a cycle that ends three to five core cycles after the ``ring_clk`` edge that samples bit 37 of the frame.
+
 L1A latency
 ~~~~~~~~~~~
 
@@ -318,7 +334,7 @@ An access to a core register while the core is draining or in reset returns stat
      - ``ID``
      - r
      - hard
-     - 0x47B1
+     - 0x47B2
    * - 0x0001
      - ``CONTROL``
      - rw
@@ -419,6 +435,11 @@ An access to a core register while the core is draining or in reset returns stat
      - rw
      - core
      - write mask of schedule writes, 0xFFFF after reset
+   * - 0x0015
+     - ``L1A_MASK``
+     - rw
+     - core
+     - bit n set stops the L1As of link n (see L1A mask), 0 after reset
    * - 0x0400 + 32n + k
      - link n, register k
      - see below
@@ -517,6 +538,10 @@ Where requests meet
      - the frame is sent through its stop bit and the delay lines empty before the reset is asserted (see Resets)
    * - link disable during a frame
      - the frame is sent through its stop bit before the link sends idle
+   * - ``L1A_MASK`` write while L1As are in a link's delay line
+     - those L1As are sent, and the mask applies from the word given under L1A mask
+   * - ``L1A_MASK`` bit set on a disabled link, or in a crossing with RESYNC
+     - each acts as it would alone. A disabled or masked link sends A = 0, and RESYNC empties the queue of a masked link as of any other. ``DISABLED`` keeps its rule, so a masked link, whose stopped words enter the delay line with A = 0, can read 1 there sooner
    * - soft reset request while the same reset runs
      - ignored
 
@@ -557,7 +582,7 @@ A core soft reset first drains: TTC words are dropped, every framer gets an inte
 The SRAM enables are then switched off, the core domain is reset for 16 core cycles, and the enables return once the reset has been released.
 The crossing timer, the dividers, the output stage, the latency records, ``SCHED_ENABLE`` and the schedule contents are kept.
 After the reset the reader finds its read pointer again at the recorded distance, so the latency is the same as before, and the schedule stays off until the next BC0.
-The link configuration and ``BC0_OFFSET`` return to their reset values.
+The link configuration, ``BC0_OFFSET`` and ``L1A_MASK`` return to their reset values, so every link sends L1As again until the host writes the mask again.
 
 A TTC soft reset stops the write side, and the reader delivers idle words without a count while the TTC reset, seen in the core, is asserted and for two cycles after.
 It then finds its read pointer again.
diff --git a/doc/specification.rst b/doc/specification.rst
index 04f50ac..b095e3e 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -439,6 +439,10 @@ A TTC stream that realigns to the same bank in every crossing would hold a ring
 A slave whose ``acknowledge`` has not come by bit 41 returns status 3.
 The ring slave also sends ``ring_reset_start`` after a frame that wrote 1 to ``CONTROL`` bit 3, keeps the ring parity error flag that ``ERROR`` bit 5 shows (cleared by its own write of 1 there), and synchronizes ready and the error summary for the status pins.
 
+``L1A_MASK`` is a core register whose 16 bits sit in the link stages, beside the registers that they gate.
+The register file decodes a write of it into ``l1a_mask_write`` and reads the bits back through ``l1a_mask``.
+The link stages take the write data from ``sched_wdata``, which carries the data of every ring write, because a net of its own for the same bits would rename the access registers in synthesis.
+
 link_framer
 ~~~~~~~~~~~
 
@@ -479,6 +483,12 @@ One per link, placed at the framer column, core domain.
 At the end of phase 2 it loads the distribution register (the decode fields and the link's schedule code) and the alignment register (the framer's symbol), and ``xing_start`` is a register that is high in phase 0.
 The alignment register resets to the idle symbol.
 
+Each stage also holds the link's bit of ``L1A_MASK``, a core-domain register on ``core_clk`` cleared by the core reset.
+It takes bit n of the ring write data (``sched_wdata``) in the cycle in which the register file executes a write of ``L1A_MASK`` and pulses ``l1a_mask_write``.
+The distribution register takes the L1A only while that bit is 0, through one gate at its input, so no register stage is added and an unmasked L1A keeps its latency.
+Every stage loads at the same edge, so a write meets the same TTC word on every link.
+That is word Y for a write executed in phase 0 or 1 of crossing Y, and word Y+1 for one executed in phase 2.
+
 gb_clock_div3
 ~~~~~~~~~~~~~
 
@@ -530,7 +540,7 @@ At the top, each framer keeps its ``scan_in`` on its ``ttc_data[n]`` pad as synt
 Segment n runs from the ``scan_out`` of framer n to the test multiplexer of the output stage, which passes it to ``link_data[n]``.
 Segment n holds the link stage of link n, the two output registers of link n, and a band of the remaining top registers that lies at the height of framer n.
 Both stages of a synchronizer go into one segment, and within a clock tree's group the first stage of a synchronizer never comes last, so no first stage drives a lockup latch or a register of another tree.
-The 1466 top registers give ten segments of 92 and six of 91.
+The 1482 top registers, the 16 L1A mask registers among them, give ten segments of 93 and six of 92.
 
 A segment starts with the falling output register of its link, then the other falling registers, then the rising registers grouped by clock tree from west to east, and it ends on the rising output register of its link.
 Every framer register is on the rising edge, so the falling head of the segment captures half a period after the framer's last register on any tree.
@@ -551,14 +561,14 @@ The lockup latches add no cycle, and the framer's 381 registers add 381 cycles.
      - shift length
    * - 0 to 9
      - 381
-     - 92
+     - 93
      - 1 to 3
-     - 472 cycles
+     - 473 cycles
    * - 10 to 15
      - 381
-     - 91
+     - 92
      - 1 or 2
-     - 471 cycles
+     - 472 cycles
 
 The number of latches in a chain depends on the trees that its band crosses.
 In functional mode the scan data checks of the scan registers are disabled, since ``scan_en`` is held low and the kit's scan register checks its scan data without a condition on its enable.
