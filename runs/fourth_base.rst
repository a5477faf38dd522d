Fourth base: the held schedule read and the BC0_OFFSET write
============================================================

Two RTL defects of the third base needed the layout again, so the chip was built anew from the RTL, still at revision 5 (``ID`` 0x47B5), since the third base had only development builds and was never released.

A ring read of a slot whose bank a BC0 in every TTC word holds past the gap returns status 3, as the specification says, but the register file stayed in ``STEP_SCHEDULE`` until the read was made and then raised ``acknowledge``.
The next frame, sent 3 idle bits later, raised ``request`` at its bit 37 because ``acknowledge`` was still low, took the late answer at its bit 41, and its own access was never made.
The register file now leaves ``STEP_SCHEDULE`` without an answer when it sees ``request`` fall, and ``sched_cancel`` drops the pending read in ``gb_schedule``.

A ``BC0_OFFSET`` write that the core executes in the second core cycle of crossing X pulses ``offset_write`` in the cycle that decodes word X.
A BC0 in that word loaded the new offset and was compared with it on a counter still aligned, so it was counted in ``BC0_MISMATCHES`` and set ``ERROR`` bit 3.
``offset_write`` now takes the BC0 out of the ``mismatch`` term (d67404c).

The ``ring_sram`` and ``bc0`` runs gained a section each (d6a1db1).
On the third base's RTL they fail, and the bench passes 17 of 17 on the mended RTL:

.. code-block:: text

   third base RTL   fail run/test=ring_sram: BENCH FAIL: 16 errors
                      ring op 110 (write 0014): data a5c3, expected 0000..0000 under mask ffff
                      ring op 111 ( read 0014): data ffff, expected 3333..3333 under mask ffff
                    fail run/test=bc0: BENCH FAIL: 66 errors
                      ring op 55 ( read 000d): data 0001, expected 0000..0000 under mask ffff
                      ring op 56 ( read 0003): data 0008, expected 0000..0000 under mask ffff
   mended RTL       PASS  bench        17 of 17 items passed, 27 s

The ``ring_sram`` failures are the 8 rounds whose last BC0 lies 4 words or less before bit 37 of the write's frame; the rounds with it 5 to 8 words earlier pass on both.
The ``bc0`` failures are all in the round whose write is timed for the second core cycle.
The bench places a write only within the 3 to 5 core cycles after bit 37 that the interface gives, so that round accepts either order, and its first- and third-cycle rounds pass on both RTLs.

SRAM clock lead
---------------

The third base missed the utilization bar (60.10% against 60.05%) mostly by 134 SRAM-pin delay cells that its fast functional session added.
On its database before that session, with that session's extraction, the 134 inputs short of the 0.08 ns margin lay from -0.013 to +0.080 ns (median +0.057 ns), in every bank and mostly on ``A_DIN`` (84) and ``A_BM`` (47).
The worst path shows the cause, the SRAM clock balanced up to the gated registers' latency, 0.2 ns after the bank's own input registers, against an SRAM hold time of 0.31 ns:

.. code-block:: text

   u_schedule.g_bank[4].u_bank.data_q[15]_reg/CLK    1.058   (data gate, three balance buffers)
   hold6771/X (sg13g2_dlygate4sd3_1)                 1.532
   u_schedule.g_bank[4].u_bank.u_sram/A_CLK          1.265   (five balance delay cells and a buffer)
   clock uncertainty 0.050, reconvergence pessimism -0.080, library hold time 0.311
   slack                                            -0.013

The clock balance now counts an SRAM clock pin ``CTS_SRAM_LEAD`` late, so it is balanced that far ahead of the target.

Trial with a lead of 0.25 ns
----------------------------

A trial build of e26fd4e in a clean clone, stopped in the first shift session, took the SRAM pins ahead as planned at the tree, but the routed wires moved them further:

.. code-block:: text

                         third base (3788895)     trial, lead 0.25 ns
   cts                   setup -0.167, hold -0.425   setup -0.051, hold -0.355
   eco_slow              13 SRAM inputs delayed      94
   eco_slow2             5                           6; 13 sinks earlier than 2.217 ns delayed
   eco_fast              134                         316
   top cells after eco_slow   213,412 um2            210,507 um2
   top cells after eco_fast   215,669 um2 (60.03%)   218,196 um2 (60.11%)

In the second slow session the latest sink was at 2.717 ns, and the skew step gave the leaf of banks 6 and 7 a delay pair, since their clock pins stood more than 0.5 ns ahead of it.
Those two banks then came 0.17 ns later at fast than before, and with banks 0 and 2 they took most of the 316 cells.
The third base's routed SRAM pins stood 0.1 to 0.2 ns behind the latest sink, so the routed wires move them up to 0.25 ns further ahead than the placement wires show.
The lead is 0.1 ns (6604267).

Clean run of 6604267
--------------------

One ``make signoff`` ran from a clean clone of 6604267, with an empty ``HOME`` and an empty build folder, from 20:56 to 22:26 UTC, held to cores 0 to 13.
It built both levels from the RTL, signed them off, ran the project's scripts and wrote the views.
The SRAM pins now needed no delay cell in the slow sessions and 67 in the fast one:

.. code-block:: text

                               third base (3788895)    fourth base (6604267)
   cts                         setup -0.167, hold -0.425   setup -0.051, hold -0.355
   SRAM inputs delayed         13 / 5 / 134            0 / 0 / 67        (eco_slow / eco_slow2 / eco_fast)
   capture delay cells         20 + 65, 4 + 6          100 in both sessions
   antenna diodes              122                     106
   top cells, final            218,153 um2             216,766 um2
   hold buffers                7.23%                   6.34%

``link_framer`` gave SIGNOFF PASS (27 passed), with setup +0.331 ns and hold +0.115 ns.
The top failed only on ``record`` besides the 'tool:' row:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 90 s
   PASS  bench        17 of 17 items passed, 66 s
   PASS  gatesim      24 of 24 items passed, 339 s
   OPEN  routing      5 of 6 items passed, 431 s
   PASS  lvs          25 of 25 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 1078 s
           note: survivor 9 (all), 28 (all), 97 (control), 102 (control)
   PASS  drc          3 of 3 items passed, 2157 s
   FAIL  record       19 of 21 items passed, 0 s
           fail excepted_endpoints: 580, recorded as 584 (within 0.02)
           fail wire_length_um: 1.346e+06, recorded as 1.316e+06 (within 2.63e+04)
   SIGNOFF FAIL glazingbar (not signed off): 29 passed; failed: record; open: routing; not applicable: lock, frozen, faults

The new RTL synthesizes 6,399 cells against 6,362 and times 10,027 endpoints against 10,032, and the clock lead moved the routing, so the top's figures were recorded from this build (``signoff run --record`` on ``design``, ``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained`` and ``exceptions``, 12b10df).
The ``lock`` check has nothing to compare in a clone outside the project's working folder; run from the working checkout, ``--only lock`` passed at both levels.

The top's full sign-off then ran again at 12b10df on the same build folder, from the clean clone moved to that commit, whose changes from 6604267 are the record's figures:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 104 s
   OPEN  routing      5 of 6 items passed, 508 s
   PASS  lvs          25 of 25 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar (not signed off): 30 passed; open: routing; not applicable: lock, frozen, faults

Sign-off's slack by mode, worst endpoint, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.131 / +0.158 / +0.221
     - +0.091 / +0.143 / +0.050
   * - shift
     - +15.853 / +17.387 / +18.279
     - +0.234 / +0.132 / +0.064
   * - capture
     - +15.649 / +17.176 / +18.054
     - +0.238 / +0.143 / +0.050

The project's scripts on this build:

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 476 to 477, 1447 shift cycles, no domain reset moved
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   flat timing     func setup +0.131, hold +0.091 slow, +0.048 fast; shift hold +0.238, +0.061; capture hold +0.238, +0.048   PASS
   clock tree      core_clk insertion 2.905 ns at g_link[5].u_stage.align_a_reg/CLK; skew 0.500 / 0.355 / 0.262 ns        PASS
   link skew       spread 0.759 ns at slow, 0.234 ns at fast; worst offset 0.270 / 0.383 ns                               PASS
   hold buffers    glazingbar 6.34%, link_framer 2.91%                                                                    PASS
   electromigration, top layer (44 signal nets above Metal5, 0 faults)                                                    PASS
   FAIL: chip utilization without spares 60.06% outside 50% to 60.05%; chip utilization with spares 60.37% over 60.36%
   FAIL SRAM-pin delay cells beyond the limit: 11 (40.1 to 93.0 um, eight at bank 4's A_DIN[46] to A_DIN[54], A_MEN and A_REN)

The utilization is 0.04 points better than the third base's and still 0.01 over the bar, about 310 um2 of cells.
The capture sessions' 100 delay cells (1,633 um2) are new against release 1.3, which did not time that mode.
A larger lead is held back by the latest sink, ``g_link[5].u_stage.align_a_reg`` at 2.905 ns, since the skew step keeps every sink within 0.5 ns of it, and the earliest SRAM clock pin stands at 2.421 ns, 0.016 ns inside that window.
The latest sink in the third base was at 2.660 ns.
On this build's final database with sign-off's slow extraction and no derates, that register's clock runs through the gate of ``g_link[5].u_stage``, its buffer, two ``sg13g2_buf_1`` balance cells and a balance buffer, and then ``eco_clock_77204``, the ``sg13g2_buf_8`` that the first slow session's slew step gave a distant group of the leaf's sinks, which alone takes 0.317 ns:

.. code-block:: text

   clkbuf_2_3__f_g_link[5].u_stage.load_clk/X (sg13g2_buf_16)   2.446
   clock_balance_1285692/X (sg13g2_buf_1)                      2.531
   clock_balance_5046068/X (sg13g2_buf_1)                      2.693
   clock_balance_1295693/X (sg13g2_buf_16)                     2.868
   eco_clock_77204/X (sg13g2_buf_8)                            3.185   (pad edge at 0.283)
   g_link[5].u_stage.align_a_reg/CLK                           3.185

The skew step's late side only turns an upstream ``sg13g2_dlygate4sd1_1`` into a buffer, and this path has none, so the sink stays latest and every other sink, the SRAM clock pins among them, must stay within 0.5 ns of it.
A late side that also removes an upstream balance buffer was not tried in this session.
The falling tree of ``link_div_clk1`` arrives 0.72 ns after that of ``link_div_clk0`` at slow (5.249 against 4.531 ns, 4.497 ns in the third base), which takes the clock-to-out spread from 0.337 to 0.759 ns, inside its limit of 1.5 ns; this was not worked through either.
Two trials on this build's databases were judged at their sessions and left out: an ``sg13g2_buf_1`` in place of the delay cell for SRAM inputs short of the margin by less than 0.03 ns saved 203 um2 in the fast session (8 more hold buffers followed), and a chain of delay cells at each short TTC group's driver in the slow capture session took 65 cells and left 32 hold buffers, against 20 and 69.
An antenna repair with a ratio margin of 10 in place of 30 inserted the same 105 diodes in its first round.

Antennas with the stricter deck
-------------------------------

The stricter copy of the kit's antenna deck (diodes only) ran on this build's finished GDS in 29 minutes on one core:

.. code-block:: text

   Ant.b_Metal3     12 gates, highest ratio 675, 8 over 220
   Ant.b_Metal4     22 gates, highest ratio 803, 16 over 220
   Ant.b_Metal5     22 gates, the same as on Metal4, and so on TopMetal1 and TopMetal2

The gates lie from x = 508 to 1577 um and y = 549 to 2167 um, most of them in the core column west of the framers, as in release 1.3 (26 gates, 22 over 220).
They were not worked through; sign-off's antenna check and the kit's deck pass.

Not run
-------

``signoff run --release`` was not run, since the 'tool:' row fails its bars.
No ``make signoff`` of 12b10df itself from an empty folder was made: its layout inputs are those of 6604267, and the top's sign-off of it ran on the clean run's build.
The test command ran on a clean clone of 812127f ("ci: 15 passed, 0 failed", 874 s on seven cores beside the sign-off).

