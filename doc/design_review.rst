Design review
=============

The plan was reviewed before design work in two rounds, each by readers who had only the requirements and the plan and who worked concrete cases through it.
Each finding below holds a failing case that the plan allowed, the fix that the specification now contains, and the bench run, assertion or flow run that covers it.
Bench runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At a ``ttc_clk`` phase where the pointer changes inside the first synchronizer stage's window, one reset resolves at core edge E and the next at E+1; the timer re-locked to that change, so the read strobe, the dividers and every A bit moved by one core cycle while the monitor read the same distance.
     - high
     - The pointer is synchronized on both ``core_clk`` edges, the timer locks once after ``rst_n`` to the selected copy, and timer, dividers and output stage are reset by ``rst_n`` only; the arrival phases and read distance recorded at lock are cleared only by ``rst_n``, and later differences are counted and flagged.
     - ``+test=phase_sweep`` (0.1 ns steps across a core cycle, every kind of reset, latency per phase and copy, monitor registers)
   * - DR-2
     - A TTC soft reset held the write pointer while the read strobe kept advancing, so words written eight crossings earlier were read again on all links, a replayed BC0 moved the bunch counter, and a stopped ``ttc_clk`` repeated this every eight crossings.
     - high
     - The reader checks the write-pointer distance at every strobe and delivers a counted idle word when it is wrong, sets its read pointer so that no entry is read twice, ignores the pointer during a TTC reset and two cycles after, and never moves the timer.
     - ``+test=ttc_stop`` (TTC soft reset in traffic, ``ttc_clk`` stopped and restarted at another phase, no word delivered twice)
   * - DR-3
     - The stop bit and the idle level are both 1, so a frame cut by RESYNC decodes at the front end as another valid command (13 ones after the start bits give 0x7F); a coarse delay change from 10 to 5 dropped five symbols and from 5 to 10 sent five twice.
     - high
     - RESYNC empties the queue but the frame in progress runs to its stop bit; a new delay is accepted only while the link is disabled, and a disabled link feeds idle symbols into the delay line.
     - ``+test=resync_delay`` (RESYNC at every bit of a frame, delay changes both ways with L1As in flight, with and without the link disabled)
   * - DR-4
     - With bank = s[11:9] one bank was read in phase 0 of 512 crossings in a row, so a ring read of it waited up to 12.8 us; a ring read in phase 2 was overwritten by the next schedule read before its capture.
     - high
     - Banks are interleaved (bank = s[2:0]); the schedule reads in phase 0 and captures in phase 2, ring reads go in phase 1 to another bank and are captured in phase 0 of the next crossing through their own path, ring writes in phase 1 or 2, so a ring access waits at most one crossing.
     - ``+test=ring_sram`` (ring reads and writes of every bank at every cycle of a crossing with the schedule running) and the multicycle assertions in ``gb_schedule``
   * - DR-5
     - Soft-reset bits and reset synchronizer stages are scan flops, so a shifted 0 reset the core domain and cleared most chains.
     - medium
     - In test mode every domain reset follows ``rst_n`` directly after its synchronizer and the soft-reset sources are gated off; shift mode holds ``rst_n`` inactive by case analysis.
     - scan shift simulation through every chain with the assertion that no domain reset moves during shift
   * - DR-6
     - A separate pad register ahead of the buffer moved the pointer one ``ttc_clk`` period after capture, and the budget stopped at the DDR launch, so the worst case came to about 139 ns against 124.7 ns.
     - high
     - The buffer entries are the pad capture registers and the pointer moves at the capture edge; the budget counts from the ``ttc_clk`` pin to the ``link_clk`` pin and reaches 87.7 ns.
     - ``FIGURE l1a_latency_bx`` of every bench run, and the pad and clock delays of the routed top from the flat timing script
   * - DR-7
     - A DDR multiplexer selected by ``link_div_clk`` made the clock the data at every link pad, so no shared buffer earned credit and 5% derates on the 8.4 ns path plus the pad's rise and fall difference exceeded the 1.0 ns window.
     - high
     - Every link pad, data and clock alike, is driven by a rising and a falling register combined by an XOR gate, with 30 mA pads and the two dividers side by side on one buffer, so the unshared path is about 5 ns.
     - sign-off port budgets on ``link_data`` against ``link_clk`` at both edges, and the link skew script in ``checks/``; the window is still missed by the pad's own rise and fall difference (``runs/top_routing_attempts.rst``)
   * - DR-8
     - Nothing held the schedule off after power-up, so unwritten SRAM sent random codes that filled every queue for the roughly 60 ms needed to load the schedule.
     - high
     - ``SCHED_ENABLE``, cleared only by ``rst_n``, holds reads off and every code at 0; the read register is reset and loaded only by an issued read, marked by its valid bit.
     - ``+test=workload`` (schedule enabled after loading it) and the four-state reset simulation with uninitialized SRAMs (``make reset-xcheck``, whose failing case enables the schedule over unwritten SRAMs)
   * - R2-1
     - A dual-edge monitor cannot tell on which side of its half-cycle window a TTC edge lies, so a rule fixed in hardware picks the copy near the edge for some phases, and jitter then moves the lock by one core cycle between resets; an override written after ``rst_n`` came too late.
     - high
     - The timer stays unlocked after ``rst_n`` until the host writes ``LOCK`` with the copy to use, chosen once per board from the change counts of both copies and written again after every ``rst_n``.
     - ``+test=lock`` (jitter near one sampling edge, the host's copy choice written after every ``rst_n``) and ``+test=phase_sweep``
   * - R2-2
     - With the TTC edge near one sampling edge, jitter or 0.8 ns of drift moves the unselected copy's arrival by a cycle, and comparing both copies set the error and cleared ready on a board whose latency had not changed.
     - medium
     - Only the selected copy's phase and the read distance set the error and clear ready; changes of the other copy are counted in ``OTHER_CHANGES``.
     - ``+test=lock`` (jitter on the other copy counted in ``OTHER_CHANGES`` while ready stays 1)
   * - R2-3
     - A link disable forced B = 1 at once and a core soft reset cleared the framers while the link clocks ran, so a frame cut after its start bits decoded as command 0x7F at the front end, on all 16 links for a soft reset.
     - high
     - A disable takes no new command, finishes the frame and empties the delay line before the link counts as disabled; a core soft reset first drains for 82 crossings with an internal RESYNC and dropped TTC words.
     - ``+test=resync_delay`` (link disabled during a frame) and ``+test=lock`` (core soft reset during a frame)
   * - R2-4
     - After a core soft reset the bunch counter restarted at 0 while the schedule stayed enabled, so every scheduled command went out about 1,000 bunches late until the next BC0.
     - high
     - After every core reset no slot is read and every code is 0 until a BC0 has aligned the bunch counter.
     - ``+test=bc0``
   * - R2-5
     - A core soft reset clearing a bank's address register just before an SRAM clock edge, with the bank enabled, could select two rows and corrupt stored codes that nothing reloads.
     - high
     - The reset sequencer switches every SRAM enable off one cycle before asserting the core reset, from a register that only ``rst_n`` clears, and on again after the release.
     - ``+test=resets`` (schedule contents read back after core soft resets during schedule reads)
   * - R2-6
     - A ring write carried its data after the gap and its parity after the status, so the slave either wrote before the parity was known or returned a status for a write it had not done.
     - medium
     - The write data and a request parity bit come before the gap; the slave executes only with correct parity and returns read data, status and a response parity after the gap.
     - ``+test=ring`` (request parity errors not executed, status 1)

Changes made during closure
---------------------------

The changes of the third and fourth passes (phase copies, the two-stage read multiplexer, the output stage's reset synchronizers, the framers at the chain heads with their constraints, and the delayed falling edge of the forwarded clocks) were reviewed the same way before sign-off, by a reader who had only the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - With each framer's ``scan_in`` taken straight from its TTC pad, the pad now drives a rising framer register in shift, where before it drove the falling head of a top segment. Shift hold at the 16 ``scan_in`` pins read -0.30 to -0.62 ns on the placement estimate and -0.84 ns at slow in a sign-off of the routed top, and no flow session timed shift hold.
     - high
     - Two repair sessions on the routed database, at slow and at fast, read the shift mode and repair hold only (Makefile stages ``eco_shift_slow`` and ``eco_shift_fast``).
     - Shift hold in the sign-off of the release run (README table)
   * - C-2
     - Synthesis merged the phase copy of divider 1 into the timer's own register in spite of the ``keep`` attribute, so the netlist holds six copies, not seven, and the timer's register sits beside the dividers.
     - medium
     - Fixed. The timer's own register, which lacked the ``keep`` attribute and was the one merged, carries it too; the synthesized top holds eight registers for each phase bit. The function is unchanged, because every copy loads the same next value under the same reset.
     - ``make check-phase-copies`` (CI), which fails on ``tests/cases/phase_copies_merged.v`` (``make check-phase-copies-fails``)
   * - C-3
     - The specification's scan table gave 1460 top registers and 92 registers on chains 0 to 3, while the stitched chains of the fourth pass hold 1464 (eight of 92, eight of 91).
     - medium
     - The tables in the specification and the integration notes are taken from the chain list of the fourth pass.
     - ``make scan-sim`` (lengths from the chain lists, 471 and 472 cycles)
   * - C-4
     - The reason given for dropping the removal check at the output stage's reset synchronizers described a release near a divided clock edge, which cannot occur, because the dividers are held by the same reset and their first edge comes a core cycle later.
     - low
     - The reason is restated in the constraints and in the specification's table of exceptions.
     - ``make reset-xcheck-rtl`` (link clocks start at the ninth core edge)
