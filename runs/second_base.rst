Second base: first passes
=========================

The second base is built from the RTL with the L1A mask and the revision field in it, spare cells in both levels and decoupling cells in the free sites.
Its first passes ran on builds of their own, at seven threads for the top and four for ``link_framer``, with only helper jobs of at most four threads beside them.

Pass A: the merged RTL alone
----------------------------

Commit 3a21513 (the L1A mask and the revision bits in ``rtl/``, no spare or decoupling cells) was built from synthesis to the finished GDS of the top, with the release's ``link_framer`` and its committed abstract.
The top's sign-off ran without the function, drc and lvs groups (``--only timing,layout,logic``), and ``make checks`` followed on the same outputs.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 76 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.222 ns (at most 1.2)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.222 ns (at most 1.2)
   PASS  slack        36 of 36 items passed, 76 s
   func   slow_1p08V_125C       0.106      0.000     0.093     0.000     16905          23
   func   fast_1p32V_m40C           -          -     0.042     0.000     16905          23
   shift  fast_1p32V_m40C           -          -     0.064     0.000     14249          23
   core_clk rise skew 0.519 ns over 7333 sinks, g_link[3].bc_cmd[0]_reg/CLK 2.119 to g_link[2].u_stage.align_a_reg/CLK 2.637
   spread 0.247 ns (launch fall, pad fall), worst offset 0.275 ns
   glazingbar                       12704     211637    879     14368   6.79%
   chip utilization without spares 60.00%, with spares 60.00%

Every other group passed, and so did the flat timing, clock tree, link skew, hold buffer, electromigration and top-layer scripts.
Setup at slow was +0.106 ns, hold +0.042 ns at fast (func) and +0.064 ns (shift).
The utilization script failed only because it now requires spare cells.

The slew miss is at the output of the ``test_mode`` pad.
In the release the placement's repair had put an ``sg13g2_buf_8`` at the core edge in front of that pad, and in this pass it put two fanout buffers 1.0 and 1.4 mm away, with antenna diodes on the net, so the pad drove the whole wire.
No session after placement sees it, because they all time with ``test_mode`` held at 0, while sign-off judges the pin's slew in both modes.
The placement now puts an ``sg13g2_buf_8`` at the core edge in front of the pad before the electrical repair (b2437e3), which the next placement showed at (494.88, 393.12) um with the pad's net reaching only that buffer.

The count without spares, 840,726 um2 of cells (59.998%), lies within 2,225 um2 of release 1.1's, and within the bar of 60% that the specification gave before.
The bar is derived again with the L1A mask and the spare cells as terms of their own (specification, Hold buffers and utilization).

Pass B: spare and decoupling cells with the release abstract
------------------------------------------------------------

Commit 60e1531 (spares and decaps merged) was placed and routed with the committed abstract of release 1.1's framer, as an early look while the framer was rebuilt.
Its routing ended clean with 30,159 decoupling cells (379,326 um2, 1,058.6 pF) and the first slow post-route session removed 15 of them where it placed cells.
The pass was stopped in its second slow session, once the rebuilt framer abstract had landed, since every stage from the floorplan on reads the abstract.

Pass C: the second base
-----------------------

Commit b9ba887 was built from the floorplan to the finished GDS with the rebuilt framer abstract, at eight threads, from ``link_framer``'s final database of the same flow at its fixed four threads.
The framer was signed off in full (``signoff run`` with ``--record``), and the top without the ``drc`` check (``--record`` as well), with ``drc`` in a run of its own beside it.
The project's scripts ran on the same outputs.

.. code-block:: text

   SIGNOFF PASS link_framer: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   OPEN  routing      5 of 6 items passed, 423 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, ...
   PASS  lvs          25 of 25 items passed, 1075 s
   SIGNOFF PARTIAL glazingbar (not signed off): 29 passed; open: routing; not applicable: frozen, faults, record; not run: drc
   SCAN SIM PASS: 16 chains, lengths 476 to 477, 1447 shift cycles, no domain reset moved
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   SRAM-pin delay cells: 52, farthest 34.8 um from its pin, limit 40.0 um
   func   slow_1p08V_125C      -0.278     -5.631     0.077     0.000     16904          23
   func   fast_1p32V_m40C           -          -     0.056     0.000     16904          23
   shift  fast_1p32V_m40C           -          -     0.052     0.000     14311          23
   FAIL: func slow_1p08V_125C setup WNS -0.278 ns
   core_clk rise skew 0.410 ns over 7393 sinks
   chip utilization without spares 60.03%, with spares 60.33%

The test_mode pad's slew passes with the buffer in front of the pad, and every sign-off check but ``drc`` and the 'tool:' row passed.
The spare flops are among the clock tree's sinks (7,393 against 7,333 in the release 1.2 ECO, 60 more, where the base adds 62 spare flops; the two other sinks were not traced), and the scan shift simulation passes with the chain lengths of the specification.
The antenna repairs and the post-route sessions removed 38 decoupling cells where they placed cells (16 in the first antenna repair, 17 in the timing sessions and 5 in the last antenna repair), which left 30,117, and the fast session put 52 delay cells at the SRAM pins, the farthest 34.8 um from its pin.

Flat timing fails at slow by 0.278 ns.
The worst paths run from ``u_regs.access_address`` and from the core reset synchronizer through chains of ``sg13g2_buf_1`` fanout buffers across the die (up to 1.13 ns a stage) into each framer's ``cfg_addr`` and ``core_rst_n`` pins, and inside the framer through its hold cells at those inputs (``hold814``, 1.08 ns).
The top's own sign-off, which reads the framer's abstract, gives those paths more than 0.44 ns of slack, and release 1.1's flat timing gave the reset paths +0.79 ns.
The abstract's constraints at the framer's inputs are single values, taken at the slew of the framer's port budget (an ``sg13g2_buf_4`` driver), while the top's buffers deliver slews of 0.7 to 1 ns there, which slow the framer's input delay cells.
On pass C's last extraction at slow, 278 of the framers' 576 inputs (clock pins left out) read more than 0.3 ns of slew, the worst 1.5 ns.
The slow post-route sessions now also count a framer input from 0.5 ns of slew as over its limit (``ECO_DRIVE_FRAMER_SLEW`` in ``flow/eco_size.tcl``), so that its driver goes a size up or gets a buffer, as the SRAM inputs do from 0.54 ns.
That change came after pass C and has not been run: the next pass judges it by flat timing, and by the utilization, which stands 0.02 points under its bar.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (46385ed, ECO)
     - pass A (3a21513)
     - pass C (b9ba887)
   * - top setup, func, slow / typical / fast
     - +0.089 / +0.180 / +0.237 ns
     - +0.106 / +0.170 / +0.230 ns
     - +0.082 / +0.153 / +0.216 ns
   * - top hold, func, slow / typical / fast
     - +0.080 / +0.109 / +0.065 ns
     - +0.093 / +0.092 / +0.042 ns
     - +0.077 / +0.098 / +0.056 ns
   * - top hold, shift, slow / typical / fast
     - +0.201 / +0.129 / +0.060 ns
     - +0.217 / +0.122 / +0.064 ns
     - +0.183 / +0.095 / +0.052 ns
   * - flat setup at slow; flat hold at fast, func and shift
     - +0.080 ns; +0.065 / +0.060 ns
     - +0.106 ns; +0.042 / +0.064 ns
     - -0.278 ns; +0.056 / +0.052 ns
   * - ``core_clk`` skew at slow, insertion delay at slow
     - 0.486 ns, 2.772 ns
     - 0.519 ns, 2.637 ns
     - 0.410 ns, 2.744 ns
   * - clock-to-out spread at slow
     - 0.226 ns
     - 0.247 ns
     - 0.283 ns
   * - hold buffers, top
     - 6.79%
     - 6.79%
     - 6.50%
   * - utilization without / with spares
     - 59.995% / no spares
     - 60.00% / no spares
     - 60.03% / 60.33%
   * - spare cells
     - none
     - none
     - 14 groups at the top (2,819.6 um2), 3 in each framer (473.6 um2), 10,397 um2 in all
   * - decoupling cells, top
     - none
     - none
     - 30,155 placed before detailed routing (379,210 um2, 1,058.3 pF), 38 removed after it, 30,117 in the final layout
   * - power, workload; IR drop, VDD
     - 96.5 mW; 0.27%
     - 96.7 mW; 0.28%
     - 97.4 mW; 0.31%
   * - ``link_framer`` setup / hold
     - +0.414 / +0.128 ns
     - release framer
     - +0.331 / +0.115 ns
   * - LVS; DRC
     - 25 of 25; clean
     - not run
     - 25 of 25; clean (54 minutes, in a run of its own)

.. image:: ../doc/images/second_base_trial.png

The picture is ``make picture PICTURE=doc/images/second_base_trial.png`` on pass C's final DEF: the release's colours, with the 14 spare groups of the top in violet, at the link stages west of each framer pair, beside the register file, the ring slave, the two halves of the schedule's read register, the TTC capture and the decode.
The decoupling cells are not drawn.

Pass C's drc, in a run of its own on the same GDS, found nothing with the 30,117 decoupling cells in the layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3266 s
           note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The decoupling cells therefore broke no M1.b or wire spacing rule, placed before detailed routing and put back after each session where no cell went.

What was not run or not checked: pass A ran no drc, lvs or function checks; the top's full sign-off has not been run in one piece on this base, and ``make signoff`` has not been run from a clean clone.

Trial of the framer-input drive
-------------------------------

The first slow session was run again on pass C's routed database with the framer inputs counted from 0.5 ns of slew (2576970).
It drove 141 drivers one size up and put 29 buffers beside drivers that could not grow, against 4 sized cells without it:

.. code-block:: text

   eco drive round 1: 136 drivers of pins over their slew or capacitance limit
   eco drive round 2: 31 drivers of pins over their slew or capacitance limit
   eco drive round 3: 3 drivers of pins over their slew or capacitance limit
   eco drive: 141 drivers one size up, 29 buffers beside their drivers

Its placement check then failed, because two of the sized buffers overlapped decoupling cells that had been put back:

.. code-block:: text

   decap: 30119 put back, 20 removed where cells were placed
    fanout7303 (sg13g2_buf_4) overlaps decap_21825 (sg13g2_decap_4)
    place4970 (sg13g2_buf_4) overlaps decap_4839 (sg13g2_decap_4)
   [ERROR DPL-0033] detailed placement checks failed.

The sizing runs before the decaps are taken out, so a sized cell that kept its place was not counted as changed, and a decap beside it came back over its new width.
The put-back now checks every cell of the row, and the same session then passed its placement check with 22 decaps removed.
The session's cells came to 214,589 um2 against 214,105 um2 in pass C's own first slow session, 485 um2 (0.014 points of the core) more, which would bring pass C's count without spares to about 60.045% against its bar of 60.05%.
The later sessions and the flat timing of a whole pass with this drive have not been run.

Pass D: the framer-input drive in a whole pass
----------------------------------------------

Pass D is pass C's build with the post-route sessions run again at bd92c0f, which holds the framer-input drive (2576970) and the decap put-back that checks every cell of the row (124a7e0); every stage up to the global-route repair and the decaps is pass C's.
The first slow session sized and buffered as in the trial above, the second slow session sized 13 more drivers, and the fast session put 59 delay cells at SRAM pins.
The decaps came to 30,112 in the final layout.
The top's sign-off was run for ``parasitics``, ``slack``, ``clocks`` and ``electrical`` only, and the project's utilization, hold-buffer and flat-timing scripts after it:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 37 s
   PASS  slack        36 of 36 items passed, 37 s
   FAIL  electrical   17 of 19 items passed, 37 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_schedule.g_bank[4].u_bank.u_sram/A_BM[61] 0.658 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_schedule.g_bank[4].u_bank.u_sram/A_BM[61] 0.658 ns (at most 0.5952)
   PASS  clocks       19 of 19 items passed, 61 s
   figures: period_ns=8.316 setup_slack_ns=0.086441 hold_slack_ns=0.035923

   func   slow_1p08V_125C      -0.119     -1.080     0.077     0.000     16904          23
   func   fast_1p32V_m40C           -          -     0.036     0.000     16904          23
   shift  slow_1p08V_125C      16.651      0.000     0.182     0.000     14311          23
   shift  fast_1p32V_m40C           -          -     0.051     0.000     14311          23
   FAIL: func slow_1p08V_125C setup WNS -0.119 ns
   chip utilization without spares 60.05%, with spares 60.35%
   chip (top and 16 framers)        44619     852870   2000     32672   3.83%

The drive did what it was for: the ``cfg_addr`` paths into the framers no longer fail flat, and flat setup rose from -0.278 to -0.119 ns (TNS from -5.63 to -1.08 ns).
The utilization without spares is 60.049% (2,043,292 um2 over the core), 28 um2 under its bar of 60.05%.

Two misses remained, each with one cause:

* The 52 flat endpoints within 0.05 ns of failing are all recovery checks inside framers 12 and 13 (those of framers 0 and 1 come next, above zero), reached from the core reset synchronizer through ``_7095_``, an ``sg13g2_o21ai_1`` that drives 154 fF with 2.355 ns of slew at slow (1.786 ns of delay), then three ``sg13g2_buf_2`` to ``core_rst_n``.
  The top's own timing of the same path reads +0.293 ns with the framer's single recovery constraint of 2.251 ns; flat, the framer's input delay cell and its five reset buffers take 3.39 ns.
  The cell has no larger size, so no sizing round could take it, and its slew lay under the library's limit of 2.507 ns, so the drive did not either.
  The view's constraint is the framer's own timing without its OCV derates: alone at slow, with the derates, the framer gives 3.097 ns of data from ``core_rst_n`` to the register, 0.326 ns of recovery and 0.973 ns of clock, 2.449 ns in all, and the same figures without the derates give 2.251 ns, the view's value (``write_timing_model`` writes nominal arcs).
  Most of the rest of the 0.41 ns is the input slew: flat, the delay cell at the input takes 0.87 ns at 0.28 ns of input slew, against 0.69 ns at the ideal slew of the view.
* The SRAM pin ``A_BM[61]`` of bank 4 read 0.498 ns of slew in the flow's extraction after every functional session, and 0.658 ns at sign-off.
  Its route is the same in every session's database (134 um, seven vias); sign-off's extraction holds a coupling of 13 fF to ``hold_scan_in_net_slow87462``, the net of a scan-input delay cell that the shift session at slow added and routed beside it, which no later session timed at slow.

The fixes (36cbbe2): standard-cell outputs count from 85% of the library's slew limit, as from 85% of their capacitance limit, and a last slow functional session (``eco_drive``) repeats the sizing and the electrical step, without the clock steps, on the extraction of every earlier session's routes, ahead of the last antenna repair.

Pass E: the slew margin and the last slow session
-------------------------------------------------

Pass E is the same build with the post-route sessions run again at 9add94c: standard-cell outputs count from 85% of the library's slew limit, and the last slow session (``eco_drive``) sizes and drives once more after the shift sessions.
A first run of 36cbbe2, whose last session only drove, was stopped in its second slow session, where the new buffers left the session's own figure at -0.052 ns before their nets were routed; 9add94c gives the last session the setup sizing as well.
The top's sign-off was run for ``parasitics``, ``slack``, ``clocks`` and ``electrical``, then the project's utilization and flat-timing scripts:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 50 s
   PASS  clocks       19 of 19 items passed, 83 s
   figures: period_ns=8.316 setup_slack_ns=0.12002 hold_slack_ns=0.048639

   func   slow_1p08V_125C       0.120      0.000     0.077     0.000     16904          23
   func   fast_1p32V_m40C           -          -     0.049     0.000     16904          23
   shift  slow_1p08V_125C      16.321      0.000     0.186     0.000     14311          23
   shift  fast_1p32V_m40C           -          -     0.052     0.000     14311          23
   PASS

   chip utilization without spares 60.06%, with spares 60.36%
   FAIL: chip utilization without spares 60.06% outside 50% to 60.05%; chip utilization with spares 60.36% over 60.36%

Flat timing passes, with the same worst setup as the top's own sign-off (+0.120 ns), and the SRAM pin's slew is within its limit.
The top's cells came to 216,494 um2, 205 um2 over the most that the bar allows (216,289.5 um2 with 10,397 um2 of spares counted apart); pass D had 216,262 um2.
The last session added 158 um2 (one cell sized for setup, two drivers sized and ten buffers) and the antenna repair after it 68 diodes (370 um2, as in pass D).

Of the 40 drive buffers in the layout, 16 stand at registers that drive framer inputs (scan registers are not sized), 11 at delay cells, 5 at other drivers and 8 in chains: behind four drivers (``_7095_``, ``_6838_``, ``_6872_`` and ``scan_lockup_1_0``) the sessions' later rounds put a second and a third buffer in front of the first.
A driver that gets a buffer keeps its net's extracted wire within the session, although the buffer beside it now drives that wire, so every later round read it as over its limit again.
Ten of the delay-cell buffers stand behind the shift session's scan-input delay cells, which the framer-input rule counted since ``scan_in`` is a framer input; shift runs at a 40 ns period and those cells are there for hold.

The fixes (09194ff): a driver that got a buffer is not judged again in its session, and the framer-input rule leaves out ``scan_in`` and ``scan_en``.
Taken out of pass E, the eight chained buffers and the ten scan-input buffers (``sg13g2_buf_4``, 14.5 um2 each) would be 261 um2, which would leave the count about 56 um2 under the bar.

Pass F: the drive without repeated buffers
------------------------------------------

Pass F is the same build with the post-route sessions run again at 09194ff.
The first slow session drove 137 drivers one size up and put 20 buffers beside drivers (pass E: 142 and 26), the second 7 and none (pass E: 9 and 4), and the last session sized one cell for setup, drove 5 drivers one size up and put one buffer beside a driver.
The antenna repair after it placed 55 diodes in two rounds.
The decaps came to 30,107 in the final layout: 30,155 before detailed routing, 48 removed by the sessions and antenna repairs where they placed cells.
The top's sign-off was run for ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``power`` and ``ir``, then ``make checks`` and ``make check-sram-pin-cells`` on it:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 52 s
   PASS  electrical   19 of 19 items passed, 52 s
   PASS  slack        36 of 36 items passed, 52 s
   PASS  clocks       19 of 19 items passed, 81 s
   PASS  power        5 of 5 items passed, 104 s
   PASS  ir           2 of 2 items passed, 263 s
   figures: power_mw=97.403 period_ns=8.316 setup_slack_ns=0.12021 hold_slack_ns=0.051422

   func   slow_1p08V_125C       0.120      0.000     0.077     0.000     16904          23
   func   fast_1p32V_m40C           -          -     0.051     0.000     16904          23
   shift  slow_1p08V_125C      16.639      0.000     0.225     0.000     14311          23
   shift  fast_1p32V_m40C           -          -     0.063     0.000     14311          23
   core_clk insertion 2.736 ns at u_schedule.schedule_data[54]_reg/CLK (rise)
   core_clk rise skew 0.406 ns over 7393 sinks, g_link[15].bc_cmd[6]_reg/CLK 2.330 to u_schedule.schedule_data[54]_reg/CLK 2.736
   spread 0.284 ns (launch fall, pad rise), worst offset 0.289 ns
   chip (top and 16 framers)        44591     852567   1993     32570   3.82%
   chip utilization without spares 60.04%, with spares 60.35%
   44 signal nets above Metal5, 0 faults
   SRAM-pin delay cells: 52, farthest 34.8 um from its pin, limit 40.0 um

Every script passes, electromigration included.
The top's cells came to 215,959 um2 (hold buffers 6.49% of them), 330 um2 under the most that the utilization bar allows.
Pass F itself was not run through drc, lvs or the function checks. The release 1.3 run of 09194ff built the same layout from the RTL (its final DEF and netlist equal pass F's, by ``cmp``) and signed it off whole (``runs/release_1_3.rst``).
