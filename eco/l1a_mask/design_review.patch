diff --git a/doc/design_review.rst b/doc/design_review.rst
index f96aaba..c1f8820 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -119,3 +119,79 @@ The changes of the third and fourth passes (phase copies, the two-stage read mul
      - low
      - The reason is restated in the constraints and in the specification's table of exceptions.
      - ``make reset-xcheck-rtl`` (link clocks start at the ninth core edge)
+
+L1A mask change
+---------------
+
+The L1A mask of release 1.2 (``L1A_MASK`` and the new ``ID``) is made as an ECO on the routed top of release 1.1.
+It was reviewed the same way before the ECO was built, against the requirements and the changed specification, with the patched RTL synthesized by the flow's own script.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 6 34 8 30 22
+
+   * - id
+     - failing case
+     - severity
+     - fix
+     - covered by
+   * - M-1
+     - Link 0 at ``DELAY`` 0 and link 1 at ``DELAY`` 20. A mask applied behind the coarse delay and written five crossings after an L1A stops that L1A on link 1 only, and clearing it lets out on link 1 the L1As of about 20 words that were sent while the mask was set, so the first word stopped and the first word sent again differ from link to link.
+     - high
+     - The mask gates the L1A at the input of each link stage's distribution register, ahead of the framer's queue and delay line, with no register added. Every stage loads at the same edge, so a write acts on every link from word X, or X+1 when the core executes it in the third cycle of crossing X.
+     - ``+test=l1a_mask`` (links at ``DELAY`` 0, 20 and 64, an L1A in every word and L1As in every delay line, the mask set and cleared in mid-traffic, the first word stopped and sent again checked on every link)
+   * - M-2
+     - The flow's synthesis maps the 16 mask registers to plain flip-flops, since the scan flip-flops are on its don't-use list and the scan step swaps them later, and the ECO does not run that step. Left plain, they are off the chains, so full scan misses them and capture no longer tests each link's L1A gate. Stitched into one segment, they make it 107 or 108 registers long where the others hold 92 or 93, and its chain shifts 487 or 488 cycles.
+     - high
+     - Each mask register is placed as an ``sg13g2_sdfrbpq_1`` beside its link stage and stitched into segment n with that stage's registers. Chains 0 to 9 then hold 93 top registers and shift 473 cycles, and chains 10 to 15 hold 92 and shift 472. The chain list and the specification's scan table follow.
+     - scan shift simulation on the ECO's netlist with the ECO's chain list, and the chain items of the floorplan and scan check
+   * - M-3
+     - The flow's synthesis flattens the top and maps it in one global pass, so the patched netlist differs from the released one far beyond the change. All 1,466 register names are kept, but 2,459 of its 4,751 combinational cells have no structural match in the released netlist, and 601 released registers see a changed input cone. Copying the cones of the changed registers (the response data, the access decode, the distribution registers) brings a second read multiplexer and access decode, and sweeping the first removes start cells.
+     - high
+     - The gate-level change is written against the released netlist as its own short list (16 mask registers, 16 select gates, 16 L1A gates, the 0x0015 decode, one leg for each read bit, the two ``ID`` bits and the range compare). Removed cells are listed under ``except`` with their reasons, and cells removed is bounded as a goal.
+     - the ``[frozen]`` items of the ECO's sign-off, and its equivalence checks against the patched RTL
+   * - M-4
+     - The ring run reads 0x0015 for status 3. After the patch that read returns status 0 and no case reads 0x0016, so a mutant that widens the address compare by one register survives.
+     - medium
+     - The case moves to 0x0016 in the patch of the case generator.
+     - ``+test=ring`` and the mutants on the patched design
+   * - M-5
+     - The sixth pass's layout holds 838,501 um2 of cells and 1,200,819 um2 of SRAM, 2,298 um2 under the utilization script's bar of 60% of the 3,402,697 um2 core. The change needs 16 scan registers (1,016 um2), 16 select multiplexers (290 um2), 16 L1A gates (145 um2) and about 40 gates of decode and read legs (about 300 um2), plus buffers on the new nets across the die (the write strobe along the framer column, data bits 15 to 8 to the column and 16 read bits back to the register file), about 250 to 400 um2. That leaves 150 to 300 um2 for the ECO's repair.
+     - high
+     - The change adds no register stage and no clock gate, and its cells are counted against the room before placement. The repair sizes only where the extraction fails.
+     - ``check-utilization`` on the ECO's layout, with the before-and-after table in the ECO's run record
+   * - M-6
+     - A link at ``DELAY`` 64 is masked. The L1As of up to 64 earlier words are in its delay line and still leave it for up to 64 crossings after the write, and after a clear the link stays silent for the stopped words in its line. A host that expects the mask to act on the pins at once reads these L1As as a fault of the mask.
+     - medium
+     - The interface states that the mask acts on TTC words, from the word given by the crossing of the write, and that each link sends that word ``DELAY`` crossings later, as any other.
+     - ``+test=l1a_mask`` (the model checks each link's A bits by word, with L1As in every delay line at each write)
+   * - M-7
+     - The mask is a core register, so a core soft reset clears it. A front end that is masked during its recovery receives L1As again from the first word after the reset.
+     - medium
+     - The interface lists ``L1A_MASK`` with the link configuration as cleared by a core soft reset, and the host writes it again after every core soft reset.
+     - ``+test=l1a_mask`` (core soft reset with the mask set, L1As on every link after it, and the mask written in the first frame after the reset)
+   * - M-8
+     - The planned bench cases include status 2 while the core drains, and a write in the first cycle after a core soft reset and after ``rst_n``. At the specified 10 MHz ``ring_clk`` a one-slave ring's next request comes at least 64 ``ring_clk`` cycles (6.4 us) after the one that wrote ``CONTROL``, while the core is busy for 267 core cycles (2.22 us), so no frame meets the drain or the first cycle after a reset (Mutant survivors of the top, section Ring status 2). With ``ring_clk`` at 25 ns the next request comes 1.6 us after the write, and the blocked answer needs about four core cycles, inside the two ``ring_clk`` cycles before the gap's acknowledge sample. In simulation of the patched RTL at that clock, a read of ``L1A_MASK`` in the frame after a core soft reset starts returns status 2.
+     - medium
+     - None in the RTL. At 10 MHz the run shows the first frame after each reset executing with status 0 on the reset value. Status 2 while the core drains is not reached by any run, because no pin sequence within the interface reaches it, and its branch stays uncovered as before.
+     - ``+test=l1a_mask`` (first frame after a core soft reset and after ``rst_n``); status 2 not run
+   * - M-9
+     - Sign-off's design check allows at most 12 bench runs and the bench has 11, while the change brings six new scenarios. Each as a run of its own fails the design check.
+     - medium
+     - One run, ``+test=l1a_mask``, holds the scenarios in sequence, and the new ``ID`` is checked by the reads that ``+test=ring`` and ``+test=resets`` already make.
+     - sign-off's design check (``bench/runs``) on the patched copy
+   * - M-10
+     - The new decode and read legs take their inputs from ``u_regs.access_address``, whose fanout tree starts the worst ``core_clk`` path of the sixth pass (0.12 ns at slow, from ``access_address[4]`` to the row gate of bank 1). A new load on that tree, or a second decode of the same bits, can turn it negative. The L1A gate also lengthens the one-cycle path from the decode register across the die to every distribution register.
+     - medium
+     - The 0x0015 decode is taken from the existing decoded terms of the register index, not from new loads on the address buffers, and the L1A gate sits beside the distribution register. The repair runs on the extraction.
+     - setup at slow in the ECO's sign-off and the flat timing script on the ECO
+   * - M-11
+     - With a net of its own for the mask write data, synthesis named the 16 access data registers ``l1a_mask_data[*]_reg`` in place of ``sched_wdata[*]_reg``. The splice matches registers by name, and the top's sign-off configuration names them among the qualified crossings.
+     - medium
+     - The link stages take bit n of ``sched_wdata``, and the synthesized patched top keeps all 1,466 register names.
+     - the ``[frozen]`` items and the crossings check of the ECO's sign-off
+   * - M-12
+     - The specification's scan table and the integration notes give 1464 top registers, eight segments of 92 and eight of 91, while the released chain lists hold 1466 since the timer's phase register was kept apart (C-2), ten of 92 and six of 91. Chains 8 and 9 shift 472 cycles, not the documented 471.
+     - low
+     - The specification's table is taken from the chain lists and gives the ECO's lengths (473 cycles on chains 0 to 9, 472 on chains 10 to 15). The integration notes follow from the ECO's chain list.
+     - scan shift simulation on the ECO's netlist, which takes its lengths from the chain list
