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
     - ``make scan-sim`` (lengths from the chain lists, 476 and 477 cycles in the second base)
   * - C-4
     - The reason given for dropping the removal check at the output stage's reset synchronizers described a release near a divided clock edge, which cannot occur, because the dividers are held by the same reset and their first edge comes a core cycle later.
     - low
     - The reason is restated in the constraints and in the specification's table of exceptions.
     - ``make reset-xcheck-rtl`` (link clocks start at the ninth core edge)

L1A mask change
---------------

The L1A mask of release 1.2 (``L1A_MASK`` at 0x0015 and ``ID`` 0x47B2) is made as an ECO on the routed top of release 1.1.
It was reviewed the same way before the ECO was built, against the requirements and the changed specification, with the patched RTL synthesized by the flow's own script.
The gate-level change is made at register inputs and leaves the released read multiplexer and the range compare of the register file as they are.
The response data and response status registers get a small correction term for address 0x0015 and for the two ``ID`` bits that change, the write strobe of 0x0015 is decoded anew, and each link stage gets a mask register, a select multiplexer and a NOR gate on its L1A.
The equivalence check against the synthesized patched RTL is what shows that these terms give the patched function.
The second base takes the same function into the RTL (``runs/release_1_2.rst`` records the ECO's run), so rows that judged the splice and its room were closed by the release 1.2 run of commit 46385ed and have no test in the second base, and the others are covered by the bench and the flow of the second base.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - Link 0 at ``DELAY`` 0 and link 1 at ``DELAY`` 20. A mask applied behind the coarse delay and written five crossings after an L1A stops that L1A on link 1 only, and clearing it lets out on link 1 the L1As of about 20 words that were sent while the mask was set, so the first word stopped and the first word sent again differ from link to link.
     - high
     - The mask gates the L1A at the input of each link stage's distribution register, ahead of the framer's queue and delay line, with no register added. Every stage loads at the same edge, so a write acts on every link from word X, or X+1 when the core executes it in the third cycle of crossing X.
     - ``+test=l1a_mask`` (links at ``DELAY`` 0, 1, 20, 33 and 64, an L1A in every word near each write, the mask set and cleared in mid-traffic in each crossing phase, the A bits of every link checked word by word)
   * - M-2
     - The flow's synthesis maps the 16 mask registers to plain flip-flops, since the scan flip-flops are on its don't-use list and the scan step swaps them later, and the ECO does not run that step. Left plain, they are off the chains, so full scan misses them and capture no longer tests each link's L1A gate. Stitched into one segment, they make it 107 or 108 registers long where the others hold 92 or 93, and its chain shifts 487 or 488 cycles.
     - high
     - Each mask register is placed as an ``sg13g2_sdfrbpq_1`` beside its link stage and stitched into segment n with that stage's registers. Chains 0 to 9 then hold 93 top registers and shift 473 cycles, and chains 10 to 15 hold 92 and shift 472.
     - second base: the mask registers are scan flops from the scan step, and ``make scan-sim-final`` shifts every chain with the lengths of the second base's chain list
   * - M-3
     - The flow's synthesis flattens the top and maps it in one global pass, so the patched netlist differs from the released one far beyond the change. Copying the cones of the changed registers (the response data and status, the access decode, the distribution registers) from the patched netlist brings a second read multiplexer and access decode, and sweeping the first removes start cells and adds them again under other names.
     - high
     - The change is written against the released netlist as patches at the register inputs, as described above, so the released read multiplexer and range compare stay in place and no start cell has to be removed.
     - closed by the release 1.2 run of 46385ed (``[frozen]`` and equivalence of the ECO's sign-off); the second base is synthesized from the RTL and has no splice
   * - M-4
     - The ring run reads 0x0015 for status 3. After the patch that read returns status 0 and no case reads 0x0016, so a mutant that widens the address compare by one register survives.
     - medium
     - The unmapped read of the ring run moves to 0x0016 in the patch of the case generator.
     - ``+test=ring`` (0x0016 read for status 3) and the mutants on the patched design
   * - M-5
     - The sixth pass's layout holds 838,501 um2 of cells and 1,200,819 um2 of SRAM, 2,298 um2 under the utilization script's bar of 60% of the 3,402,697 um2 core. The change needs 16 scan registers (1,016 um2), 16 select multiplexers (290 um2), 16 L1A gates (145 um2) and about 40 gates of correction terms and write decode (about 300 um2), plus buffers on the new nets across the die (the write strobe along the framer column, data bits 15 to 8 to the column and 16 read bits back to the register file), about 250 to 400 um2. That leaves 150 to 300 um2 for the ECO's repair.
     - high
     - The change adds no register stage and no clock gate, and its cells are counted against the room before placement. The repair sizes only where the extraction fails.
     - closed by the release 1.2 run of 46385ed (``check-utilization`` on the ECO's layout, 59.995%); the second base derives its bar again (row S-5)
   * - M-6
     - A link at ``DELAY`` 64 is masked. The L1As of up to 64 earlier words are in its delay line and still leave it for up to 64 crossings after the write, and after a clear the link stays silent for the stopped words in its line. A host that expects the mask to act on the pins at once reads these L1As as a fault of the mask.
     - medium
     - The interface states that the mask acts on TTC words, from the word given by the crossing of the write, and that each link sends that word ``DELAY`` crossings later, as any other.
     - ``+test=l1a_mask`` (the model checks each link's A bits by word, with L1As in every delay line at each write)
   * - M-7
     - The mask is a core register, so a core soft reset clears it. A front end that is masked during its recovery receives L1As again from the first word after the reset.
     - medium
     - The interface lists ``L1A_MASK`` with the link configuration as cleared by a core soft reset, and the host writes it again after every core soft reset.
     - ``+test=l1a_mask`` (core soft reset with the mask set, L1As on every link after it, and the mask written in the first frame after the reset)
   * - M-8
     - The planned bench cases include status 2 while the core drains, and a write in the first cycle after a core soft reset and after ``rst_n``. At the specified 10 MHz ``ring_clk`` a one-slave ring's next request comes at least 64 ``ring_clk`` cycles (6.4 us) after the one that wrote ``CONTROL``, while the core is busy for 267 core cycles (2.22 us), so no frame meets the drain or the first cycle after a reset (Mutant survivors of the top, section Ring status 2).
     - medium
     - None in the RTL. The run sends the first frame after each reset, which executes with status 0 on the reset value. Status 2 while the core drains is not reached by any run, because no pin sequence within the interface reaches it, and its branch stays uncovered as before.
     - ``+test=l1a_mask`` (first frame after a core soft reset and after ``rst_n``); status 2 not run
   * - M-9
     - Sign-off's design check allows at most 12 bench runs and the bench has 11, while the change brings six new scenarios. Each as a run of its own fails the design check.
     - medium
     - One run, ``+test=l1a_mask``, holds the scenarios in sequence, and the new ``ID`` is checked by the reads that ``+test=ring`` and ``+test=resets`` already make.
     - sign-off's design check (``bench/runs``) on the RTL, 12 runs
   * - M-10
     - The sixth pass closed setup at slow with +0.123 ns. The correction terms and the new write decode add loads to ``u_regs.access_address``, whose paths inside ``u_regs`` were among the worst before the timing repair, and the L1A gate lengthens the one-cycle path from the decode register across the die to every distribution register.
     - medium
     - The L1A gate and the select multiplexer sit beside the distribution register of their link, and the correction terms beside the response registers. The repair runs on the extraction of the changed layout.
     - setup at slow in the top's sign-off and ``check-flat-timing`` on the second base
   * - M-11
     - With a net of its own for the mask write data, synthesis named the 16 access data registers ``l1a_mask_data[*]_reg`` in place of ``sched_wdata[*]_reg``. The splice matches registers by name, and the top's sign-off configuration names them among the qualified crossings.
     - medium
     - The link stages take bit n of ``sched_wdata``, and the synthesized patched top keeps all 1,466 released register names.
     - closed by the release 1.2 run of 46385ed (``[frozen]`` and crossings of the ECO's sign-off); in the second base the crossings check of the top's sign-off names the same registers
   * - M-12
     - The release 1.1 chains hold 1466 top registers (ten segments of 92 and six of 91) and shift 472 and 471 cycles. A tester program that keeps those lengths after the ECO shifts every chain one cycle short.
     - low
     - The patched specification gives 1482 top registers, ten segments of 93 (473 cycles) and six of 92 (472 cycles), with the mask register of link n in segment n. The patch gives the chain table of the integration notes the same lengths, from the ECO's chain list.
     - ``make scan-sim-final`` on the second base's netlists, which takes its lengths from the chain list, and the chain table of the specification

Second base
-----------

The second base is built from the RTL again with the L1A mask in it, revision bits that a metal change can set, spare cells in both levels and decoupling cells in the free sites, so that a later fix can be made in the metal layers alone.
The request was read against the design in the same way before the base was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Decoupling cells placed before detailed routing fill the SRAM channels, and the post-route sessions, which keep every other cell locked, need sites at the SRAM pins (68 input delay cells in the fifth pass, 110 in a sixth-pass trial). A delay cell then lands away from its pin (1.03 ns of slew in the fifth pass) or placement stops. The kit's decoupling cells are spacer cells, so removing the fill removes all of them, and putting them back after routing risks M1.b and wire spacing.
     - high
     - Decoupling cells go in after the repair at global route and before detailed routing, out of the SRAM channels and out of a band at the SRAM and framer pins, with room left in each region for the cells that the post-route sessions added in the release 1.2 run. A post-route session that needs a site removes only the decoupling cells where it places.
     - DRC of the release run, the post-route sessions' report of the distance of each SRAM-pin delay cell from its pin, and the decoupling cells' count and area in the run record
   * - S-2
     - A fix on the TTC write side or in the ring's serial registers needs a ``ttc_clk`` or ``ring_clk`` register. A ``core_clk`` spare must then be cut from its leaf and given an unbalanced branch of another tree, and in shift it changes tree twice inside its segment with no lockup latch, which a metal change cannot add.
     - high
     - The spare flops beside the TTC capture and beside the ring slave sit on the ungated ``ttc_clk`` and ``ring_clk`` trees, behind their test multiplexers, in their tree's part of the segment.
     - ``make scan-sim-final`` through every chain, ``make check-floorplan`` (spare flops on a chain, on their region's clock), and the clock tree script's sink list
   * - S-3
     - Release 1.2, new metal on release 1.1's base, reads ``ID`` 0x47B2. A new base at revision 2 would read the same, so parts of two mask sets could not be told apart over the ring.
     - high
     - The second base is revision 3 and reads 0x47B3, with the revision in ``ID`` bits 3:0 from tie cells that a metal change can reconnect.
     - the ID reads of ``+test=ring`` and ``+test=resets`` against the model, the interface's register table and the integration notes' bring-up step
   * - S-4
     - Rows M-3 and M-11 cite the ECO's ``[frozen]`` and crossings checks, M-5 its utilization run, and M-2 and M-12 its scan simulation. Once the ECO's configuration and layout leave the main line, no target runs them.
     - medium
     - M-3, M-5 and M-11 are closed by the release 1.2 run of 46385ed, with no test in the second base, and M-2 and M-12 move to the scan shift simulation of the second base's chain list.
     - this table, which names a target of the second base or the release 1.2 run for every row
   * - S-5
     - The release 1.2 layout leaves 166 um2 under the utilization bar of 60%, and the second base adds about 2% of cell area in spares and the L1A mask's logic, so the old bar fails a layout that is correct.
     - medium
     - The specification derives the bar again with the spare share as its own term, and ``check-utilization`` reports the count with and without spares.
     - ``check-utilization`` in the release run

BC0 filter change
-----------------

The BC0 realignment filter of release 1.4 (revision 4, ``ID`` 0x47B4) is a metal change on the routed and filled top of release 1.3.
Its RTL and cases are patches in ``eco/bc0_filter`` on a copy of the release 1.3 sources, and the layout takes the filter's register and gates from the spare cells of release 1.3.
Each row is a failing case of the change, worked through the changed specification, the patched model and the patched RTL on the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B-1
     - Offset 100, BC0s 600 and 300 crossings apart. The second mismatch realigns, but a flag that is cleared only by a matching BC0 stays set, so one bad BC0 in the next orbit realigns at once and moves the schedule for an orbit, which is what the filter is there to stop.
     - high
     - Every BC0 that loads the offset clears ``realign_pending``, whatever it found, and only a BC0 that is held sets it.
     - ``+test=bc0`` (one mismatch after a realignment, ``BUNCH`` read on the held count, and a BC0 every four words with the schedule on, so the counter runs through eight bunches and every link's B bits show which BC0 realigned)
   * - B-2
     - ``offset_write`` follows the load of ``BC0_OFFSET`` by one cycle. A matching BC0 in that cycle still sees ``aligned`` at 1 and compares the old count with the new offset, so the filter holds it: the counter keeps the old phase while ``aligned`` reads 1, the write clears the flag, and the next BC0 mismatches again, so the new offset takes effect two orbits late.
     - high
     - ``offset_write`` takes the BC0 out of the filter, so it counts as not aligned and loads the new offset, as in release 1.3.
     - ``+test=bc0`` (a write of 1500 timed so that ``offset_write`` and the decode of the matching BC0 meet on the RTL and the netlist, ``BUNCH`` read an orbit later)
   * - B-3
     - The same BC0 in the cycle of ``offset_write`` still pulses ``mismatch``, because that pulse compares the counter with the new offset while ``aligned`` is 1. It is counted in ``BC0_MISMATCHES`` and sets ``ERROR`` bit 3 and the error pin, although the specification treats it as a BC0 on a counter that is not aligned. Release 1.3 counts it as well, where its model does not, and none of its runs reaches that cycle.
     - medium
     - The RTL patch gates the ``mismatch`` pulse with ``offset_write`` as it gates the filter, so the BC0 is not counted and does not set ``ERROR`` bit 3. The interface states the difference from revision 3.
     - ``+test=bc0``, which clears ``BC0_MISMATCHES`` and ``ERROR`` ahead of its timed write and reads both after it. With ``offset_write`` taken out of the ``mismatch`` term alone, it reads 1 and 0x0008 there. ``+test=bc0_offset_write`` holds the same case alone, outside the twelve listed runs.
   * - B-4
     - A BC0 word with a parity error while the flag is set. A filter that took the BC0 bit of the raw word would realign on a corrupted word, and one that cleared the flag on it would let the next bad BC0 through.
     - medium
     - The filter sees only the decoded fields, and a word with a parity error decodes as idle, so its BC0 is not seen and the flag is kept.
     - ``+test=bc0`` (a BC0 with a parity error between a held mismatch and the next BC0, ``BUNCH``, ``PARITY_ERRORS`` and ``BC0_MISMATCHES`` read)
   * - B-5
     - A write of ``BC0_OFFSET``, a core soft reset or ``rst_n`` with the flag set, after which the first mismatch on the new alignment would realign at once if the flag survived. The TTC and ring soft resets must keep it, or a BC0 that really moved is followed two orbits late.
     - medium
     - ``offset_write``, the core reset and ``rst_n`` clear the flag, ``offset_write`` ahead of a set in the same cycle, and the TTC and ring soft resets leave it. The flag acts only on an aligned counter, and the BC0 that aligns it again loads the flag anew, so the clear by a write or a reset cannot be seen at the pins: the RTL patch with the clear by ``offset_write`` removed passes both runs.
     - ``+test=bc0`` (offset write with the flag set), ``+test=resets`` (each reset with the flag set, BC0 in every word across the end of each reset and after the lock, a held mismatch after each)
   * - B-6
     - The released ``workload``, ``queue_parity`` and ``ring_sram`` runs send a BC0 every four to nine words with the schedule on. With the filter every second BC0 is held, the counter runs through twice the slots, and the schedule reads slots that the runs never wrote.
     - medium
     - Each of their periodic BC0s after the first is led by a BC0 in the word before, which the filter holds, so the counter repeats the released slots. ``bc0`` keeps single BC0s and writes ten slots.
     - those runs, with cases written again from the patched model
   * - B-7
     - The layout is judged by a ``[frozen]`` table that reads the database, but the finishing step rewrites the fill of the base layers in the GDS, so a finished mask can differ from release 1.3 outside the metal change with no check seeing it.
     - high
     - The GDS of the ECO is compared with release 1.3 layer by layer.
     - ``make check-eco-xor`` (XOR of every layer and purpose against release 1.3)
   * - B-8
     - The filter needs a register and a few gates at the bunch register. Taken from a distant spare group, their nets cross the core on the bunch register's select and the flag's input, and a group emptied for this change leaves nothing for the next one there.
     - medium
     - The logic takes its spare gates from the nearest spare groups, listed in the release 1.4 run record.
     - the release 1.4 run record, and the ECO's sign-off (setup and hold, ``[frozen]`` goals of no cell added, removed, resized or moved)
   * - B-9
     - Release 1.4 reading ``ID`` 0x47B3 could not be told from release 1.3 over the ring, although its BC0 rule differs.
     - high
     - The revision bits are moved between their tie cells to read 0x47B4.
     - the ``ID`` reads of ``+test=ring``, ``+test=resets``, ``+test=l1a_mask`` and ``+test=bc0`` against the patched model
   * - B-10
     - The changed nets are routed on the released database in place. In a trial the detailed router took Metal5 for eight of them and rerouted three neighbours, one a ``core_clk`` trunk, so a held mask and the released clock wiring would have changed.
     - high
     - The changed nets are routed in a scratch copy on Metal2 to Metal4 with every other net's wiring as obstructions, and only their wires are copied back.
     - the ECO's sign-off, ``frozen`` (``layer/Metal5`` to ``layer/TopMetal2``, ``clock_tree``) and ``make check-eco-xor``
   * - B-11
     - The output of a spare gate and an unused revision tie cell had no wire in release 1.3, and other nets' Metal2 wires run over them, so the router cannot reach those pins while every other wire is held.
     - medium
     - A routing pass that ends with violations against held wiring routes those nets again in the next pass, if they stay below Metal5 (four nets in the trial).
     - the routing pass's own violation count, and sign-off's ``routing`` check on the ECO
   * - B-12
     - The path iterator of the database passes over wire patches. A copy or an obstruction built from it loses the router's minimum-area patches, which in a trial left 18 minimum-area errors on the changed nets and a Metal2 wire 0.125 um from a held patch.
     - high
     - Patches are read from the wire's codes, both for the obstructions and for the copy, and each copied wire is compared code for code with the routed one.
     - sign-off's ``routing`` check on the ECO, and the copy's own comparison in ``flow/eco_route.py``

Ring soft reset and capture cycle
---------------------------------

Two defects of release 1.3 need the layout again, so they are mended in one new layout from the RTL.
The ring slave lost its frame position in its own soft reset, and the capture cycle of a scan pattern was timed in no mode.
Each row is a failing case worked through the interface, the RTL and the placed top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - A write of ``CONTROL`` bit 3 to a one-slave ring, then a read of ``ID`` after 3 idle bits. The soft reset cleared ``in_frame`` and ``position``, so the slave looked for a start bit wherever the line stood when the reset ended and took the read's request parity bit for one. It forwarded a frame of its own making with its hop field decremented from 0 to 15, sent that frame's response bits over the idle line, and left the host's read unanswered. The same held after 4 to 6 idle bits and for a read of 0x7FFF.
     - high
     - The frame position is on the hard ring reset, and ``serving`` is set only by a start bit seen out of reset, so a frame that starts while the domain is in reset is dropped whole (``ring_out`` 0, no request) and the next start bit is found where it is.
     - ``+test=ring`` (a ring soft reset before each read of ``ID`` after 3, 4, 5, 6, 7 and 8 idle bits and of 0x7FFF after 3 to 6, the first four of each dropped and the others answered with 0x47B3, and ``ring_out`` at 0 outside the host's answered frames over the whole run); with the ring slave of release 1.3 the run fails with 131 errors
   * - C-2
     - The interface gave the ring soft reset 4 ``ring_clk`` cycles, but the domain stays in reset from the edge after the requesting frame's last bit through the seventh idle bit, since the 4-cycle source is released through the two stages of the ring reset synchronizer. A host that sends its next frame at the 3-bit minimum gap could not tell from the documents whether it is served.
     - medium
     - The interface states that the source is asserted for 4 cycles and that a frame is served from 7 idle bits after the requesting frame, and dropped whole before.
     - ``+test=ring`` (reads after 6 and 7 idle bits, the first dropped and the second answered)
   * - C-3
     - In the capture cycle (``test_mode`` 1, ``scan_en`` 0) the TTC and ring registers run on the trees behind their test multiplexers and every other register on the ``core_clk`` tree, all from the tester's ``core_clk``. The functional mode removes the hold check between these domains and the shift mode disables the data pins, so no mode timed them. At the placed and clock-built top the capture mode read -1.56 ns of hold at slow from each ``ttc_data`` pad into the TTC buffer entries (the TTC tree's 3.2 ns of insertion against the tester's 0 ns hold budget), -0.32 ns at fast from ``ring_in`` into the ring slave, and down to -0.10 ns on the write pointer and ring request paths into ``core_clk`` registers, so stuck-at patterns could fail on good dies.
     - high
     - The constraints gain the mode ``capture`` (40 ns, ``rst_n`` held released, the scan data pins disabled), which the top's sign-off and the flat timing run at slow and fast, and two post-route repair sessions read it at slow and then at fast.
     - sign-off's ``timing`` in mode ``capture``; ``make check-flat-timing`` (capture at slow and fast)
   * - C-4
     - In the same capture mode each ``link_clk`` pad read 0.34 ns short of the tester's 10 ns output budget at slow, since its registers toggle on the falling edge of the test clock and the pad drives the 10 pF board load.
     - low
     - The forwarded clock pads carry no chain and are not strobed in shift or capture, as the integration notes tell the tester, and the constraints make them false paths in both test modes.
     - the constraint's reason and the specification's table of timing exceptions
   * - C-5
     - A pattern that pulsed ``rst_n`` in the capture cycle would reset every register straight through the reset synchronizers' test bypass, on removal paths that no mode times against the test clock.
     - low
     - The interface requires ``rst_n`` at 1 through shift and capture, and the capture mode holds it there by case analysis, as the shift mode does. Faults on the reset network are therefore not covered by capture patterns.
     - not covered by a run; the interface's test mode section states the rule
   * - C-6
     - The new layout is a new mask set with another ring slave. Reading ``ID`` 0x47B3, it could not be told from release 1.3 over the ring, and reading 0x47B4 it could not be told from the metal change that the specification plans on release 1.3 (Metal-only ECO).
     - medium
     - The revision is 5 (``ID`` 0x47B5), from the tie cells of ``u_regs.u_revision``.
     - the ``ID`` reads of ``+test=ring``, ``+test=resets`` and ``+test=l1a_mask`` against the model

Held schedule read and ``BC0_OFFSET`` write
-------------------------------------------

Two defects of the third base, both in the RTL, are mended in one new layout, together with the clock balance of the SRAM clock pins that its utilization needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - A BC0 in every TTC word loads the same offset, so the schedule reads one bank in every crossing and a ring read of that bank is held past the gap, and its frame returns status 3. The register file stayed in ``STEP_SCHEDULE`` until the read was made and then raised ``acknowledge``. The next frame, sent 3 idle bits later, raised ``request`` because ``acknowledge`` was still low at its bit 37, took the late answer at its bit 41 (status 0 with the held read's data), and its own write of ``SCHED_MASK`` was never made.
     - high
     - The register file leaves ``STEP_SCHEDULE`` without an answer when it sees ``request`` fall, and ``sched_cancel`` drops the pending read in ``gb_schedule``, so every later frame is served. The interface states the status 3 and the service of later frames.
     - ``+test=ring_sram`` (a read of slot 2231 quarter 1 held by a BC0 in every word, then a write of ``SCHED_MASK`` 3 idle bits later, in 12 rounds with the last BC0 from 8 words before to 3 words after the word captured last before bit 37 of the write's frame, and ``SCHED_MASK`` read back after each). With the register file and schedule of the third base the run fails with 16 errors, in the 8 rounds from 4 words before bit 37 on
   * - D-2
     - A ``BC0_OFFSET`` write executed in the second core cycle of crossing X pulses ``offset_write`` in the cycle that decodes word X. A BC0 in word X loaded the new offset but was compared with it on a counter still aligned, so it was counted in ``BC0_MISMATCHES`` and set ``ERROR`` bit 3, an order that neither the write nor the BC0 acting first gives. Row B-3 found the same pulse, but its fix went only into the BC0 filter patch on release 1.3.
     - medium
     - ``offset_write`` takes the BC0 out of the ``mismatch`` term, so a write in the first or second core cycle acts before word X and one in the third after it, as the interface now states.
     - ``+test=bc0`` (a ``BC0_OFFSET`` write timed for the first, second and third core cycle of the crossing of a BC0 that matches the old offset, then ``BUNCH``, ``STATUS``, ``BC0_MISMATCHES``, ``ERROR`` and the error pin checked). With the bunch counter of the third base the run fails with 66 errors, all in the second-cycle round. The bench times a write only to the 3 to 5 core cycles after bit 37 that the interface gives, so that round accepts either order and checks ``BUNCH`` by range
   * - D-3
     - The SRAM clock pins were balanced up to the latest sink, about 0.2 ns after the bank's gated input registers at fast, against the SRAM's input hold time of 0.31 to 0.38 ns. The third base's fast functional session then delayed 134 SRAM inputs short of its 0.08 ns margin, which put the chip's utilization at 60.10% against 60.05% and 11 of those cells more than 40 um from their pins.
     - medium
     - The clock balance counts each SRAM clock pin 0.1 ns late, so it is placed that far ahead of the target, and the read path gains the same time. A lead of 0.25 ns put banks 6 and 7 more than 0.5 ns ahead of the latest sink on the routed wires, where the post-route skew step delayed them again.
     - the fourth base's clean run: no SRAM input delayed in the slow sessions and 67 in the fast one, against 18 and 134, and skew 0.500 ns at slow (``make check-clock-tree``). ``make check-utilization`` still fails at 60.06%, and ``make check-sram-pin-cells`` at 11 cells beyond 40 um (``signoff/pending``)
   * - D-4
     - ``rst_n`` falls in the middle of a ring frame and the host sends the rest of it after ``rst_n`` rises. The slave takes a later 1 of that frame for a start bit (for a read of ``ID``, the request parity bit) and forwards a frame of its own making with hop count 15. It cannot tell the rest of a cut frame from a frame that starts in its first cycle out of reset, which it must serve.
     - low
     - The interface requires the host to end the frame at the fall of ``rst_n`` and hold ``ring_in`` at 0 until the ring domain has left reset, two ``ring_clk`` cycles after ``rst_n`` rises.
     - not covered by a run; the interface's Resets section states the rule

Antenna diodes at block pins and the core ring's TopMetal2 spacing
------------------------------------------------------------------

The fourth base's finished GDS broke two kit rules that sign-off's checks do not read: the cumulative antenna ratio behind block pins, with the framers' and SRAMs' own metal and gates counted, and the recommended TopMetal2 spacing beside wide lines.
The fifth base mends both in a new layout of the same RTL, at revision 5 (``ID`` 0x47B5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-5
     - The framer's abstract states no antenna areas, and a framer output joins the top's net only at its pin's layer, so the router's antenna check at the top saw neither the framer's gates behind an input nor the top's gates that a framer drives. The diodes that its repair placed stood on the driver's side once a later repair put a buffer in front of the pin. On the fourth base's GDS, with the framers' metal and gates counted and a diode or driver counted only from the metal that joins it, 8 nets into framer inputs stood from 253 to 803 on Metal4 against the limit of 200, the highest at ``g_link[15].u_framer/scan_in``, and 22 gates in all stood over 200.
     - high
     - Every framer input and every standard-cell input that a framer output drives has an ``sg13g2_antennanp`` on its own net within ``PIN_DIODE_DISTANCE`` (100 um), placed before global routing and moved onto the pin's new net, or placed anew, after each repair (specification, Antenna diodes at block pins).
     - ``make check-pin-diodes`` on the repaired top, which ``make check-pin-diodes-fails`` shows failing with one framer input's diodes taken off its net, and ``make check-antenna-gds`` on the finished GDS, with its failing layout in ``make check-antenna-gds-fails``. In the fifth base's clean run of da7eb57 each of the 1,906 pins has a diode on its net within 100 um, the farthest at 95.1 um, and the strict deck on the finished GDS lists no gate over 200 on metal or 20 on vias
   * - D-6
     - An SRAM input's view states a share of its own wire, but on the GDS that wire takes up to 41% of the limit, so a net into an SRAM input that the router's check and repair pass from the view can break the limit on the GDS, where the SRAM's own wire is counted.
     - medium
     - Every SRAM input driven by logic has a diode beside it, as the framer pins do. The inputs tied by a tie cell are left out, since the tie cell's diffusion stands on their nets. The 1,128 diodes take 6,136 um2, 0.18 points of the utilization count.
     - the same two checks, on the same run: each of the 1,128 SRAM inputs has its diode, and no gate behind them is listed. In the same run the fast functional session delayed 110 SRAM inputs against 67 in the fourth base, 39 of the 120 SRAM-pin delay cells stand beyond 40 um, and the utilization is 60.24% against 60.05%, so ``make check-sram-pin-cells`` and ``make check-utilization`` fail (``signoff/pending``). How much of the first two the diodes beside the SRAM pins cause was not measured
   * - D-7
     - The core ring's TopMetal2 sides at the core's south and north edges were 10 um wide and 4 um apart along the whole core, against the kit's recommended rule ``TM2.bR`` (5 um beside a line wider than 5 um over a run of more than 50 um), at (1315.44, 377.12) and (1315.44, 2253.76). The kit's table for that rule passes two lines that are both wider than 5 um, so it gave no marker there.
     - low
     - The ring's sides stand 6 um apart (``CORE_RING_SPACING``).
     - ``make check-recommended-rules`` on the finished GDS: the kit's tables that hold recommended rules, and ``TM2.bR`` measured again as the rule states it; ``make check-recommended-rules-fails`` shows both failing on a 10 um line 4 um from a 3 um one and the own measure alone on two 10 um lines 4 um apart. On the fifth base's finished GDS (da7eb57) neither part gives a marker
