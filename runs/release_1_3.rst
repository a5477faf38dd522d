Release 1.3: the second base, make signoff from a clean checkout
================================================================

Release 1.3 is the second base: the chip built from the RTL again with the L1A mask in the RTL, revision bits from tie cells (``ID`` 0x47B3), spare cells in both levels and decoupling cells placed before detailed routing (``runs/second_base.rst``, ``runs/spare_cells.rst``, ``runs/decap_cells.rst``).
Release 1.3 is commit 09194ff.
Its release run was one ``make signoff`` from a clean clone of that commit, with an empty ``HOME`` and an empty build directory that nothing else wrote to, from 20:05 to 23:03 UTC on 2026-12-26, and it ended "sign-off: 0 steps failed":

* ``link_framer``: SIGNOFF PASS, 27 passed;
* the top: SIGNOFF OPEN, 30 passed, open only on the 'tool:' row ``routing:top_layer``;
* every project script passes on the top: scan shift through all 16 chains, the four-state reset simulation, flat timing across both levels, insertion delay and skew, clock-to-out spread, hold-buffer area, utilization with and without spares, electromigration, signal nets above Metal5, and the distance of the SRAM-pin delay cells.

The top's flow and sign-off ran at eight threads (``NUM_THREADS`` and ``SIGNOFF_JOBS`` at their defaults), and ``link_framer``'s flow at its fixed four.
The run was held to eight cores (7 to 14) until 21:24, while pass F (``runs/second_base.rst``), the same post-route sessions on a build of their own, and its checks used the others; from then on it could use all 15.
Times come from the run's log and the files that each step wrote in the build directory.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``link_framer`` from RTL to GDS
     - 20:05 to 20:58
     - GDS written; its final DEF equal to the one of the trial passes (``cmp``)
   * - ``link_framer`` sign-off, beside the top's flow
     - 20:58 to 21:23
     - SIGNOFF PASS, 27 passed, record 19 of 19
   * - the top from RTL to its finished GDS
     - 20:05 to 22:04
     - GDS with seal ring and fill; final DEF and netlist equal to pass F's (``cmp``)
   * - the top's sign-off
     - 22:04 to 23:01
     - SIGNOFF OPEN, 30 passed, open only ``routing`` on its 'tool:' row; drc 3,312 s; record 21 of 21
   * - the project's scripts
     - 23:01 to 23:03
     - every script passes; ``make signoff`` ended "sign-off: 0 steps failed", exit 0 at 23:03:27

Sign-off's own lines
--------------------

``link_framer``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1489 s
           note: survivor 92 (control): rtl/link_framer.sv:349: cfg_access stuck at 1 as the condition of 'cfg_rdata <= read_value;', in the logic of cfg_rdata
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=1.0421 period_ns=8.316 setup_slack_ns=0.3307 hold_slack_ns=0.11547 timed_endpoints=1995 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS link_framer: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The top:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  bench        17 of 17 items passed, 133 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 397 s
   PASS  electrical   19 of 19 items passed, 494 s
   PASS  slack        36 of 36 items passed, 510 s
           note: timed by the project's Liberty views as given, not flat: link_framer
   OPEN  routing      5 of 6 items passed, 625 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, link_clk[0] on TopMetal2 at 2580.000 875.000 um, ...
   PASS  ir           2 of 2 items passed, 716 s
   PASS  lvs          25 of 25 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 3312 s
           note: not counted: 1207 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar (not signed off): 30 passed; open: routing; not applicable: lock, frozen, faults

The top's mutants were 28 of 30 and 18 of 20, with coverage of 98.8% of lines and 99.1% of branches; its four survivors are those of release 1.2's ECO, with the same numbers (9, 28, 97 and 102), none reachable from the pins (``runs/mutant_survivors.rst``).
``link_framer``'s mutants were 30 of 30 and 19 of 20, with coverage of 100% of lines and branches; its only survivor is 92, the load enable of ``cfg_rdata``.
The drc check ran the kit's 863 rules on the finished GDS with the 30,107 decoupling cells, clean.
The clone lay in a folder with no ``../shared/lock`` beside it, so neither sign-off compared the lock (N/A).
``signoff run --only lock`` at both levels from the development checkout, whose ``signoff/`` folder and limits files equal the release commit's (the commits after it change records only), passed 2 of 2 items at each level.
The 'tool:' row ``routing:top_layer`` was tried again in this run, with signoff 1.6d, and is unchanged: the 44 signal ports' pins on their TopMetal2 bond pads count as routing above Metal5; ``make check-top-layer``, which stands in for it, passes.

The project's scripts
---------------------

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 476 to 477, 1447 shift cycles, no domain reset moved
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   func   slow_1p08V_125C       0.120      0.000     0.077     0.000     16904          23
   func   fast_1p32V_m40C           -          -     0.051     0.000     16904          23
   shift  slow_1p08V_125C      16.639      0.000     0.225     0.000     14311          23
   shift  fast_1p32V_m40C           -          -     0.063     0.000     14311          23
     core_clk insertion 2.736 ns at u_schedule.schedule_data[54]_reg/CLK (rise)
     core_clk rise skew 0.406 ns over 7393 sinks, g_link[15].bc_cmd[6]_reg/CLK 2.330 to u_schedule.schedule_data[54]_reg/CLK 2.736
     spread 0.284 ns (launch fall, pad rise), worst offset 0.289 ns
     spread 0.096 ns (launch fall, pad rise), worst offset 0.389 ns
   glazingbar                       13071     215959    857     14020   6.49%
   chip (top and 16 framers)        44591     852567   1993     32570   3.82%
   chip utilization without spares 60.04%, with spares 60.35%
   44 signal nets above Metal5, 0 faults
   SRAM-pin delay cells: 52, farthest 34.8 um from its pin, limit 40.0 um
   FAIL SRAM-pin delay cells beyond the limit: 1
   sign-off: 0 steps failed

Electromigration passes.
The ``FAIL`` line is ``make check-sram-pin-cells-fails``, which moves one delay cell 100 um off its pin and expects the check to fail, as it did.
The utilization without spares is 60.040% against its bar of 60.05% (330 um2 of cells under it), and 60.346% with spares against 60.36%.

Before and after
----------------

Release 1.2 is the L1A mask ECO on release 1.1's routed top (46385ed, the ECO's sign-off and scripts); release 1.3 is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (46385ed)
     - release 1.3 (09194ff)
   * - setup, func, slow / typical / fast
     - +0.089 / +0.180 / +0.237 ns
     - +0.120 / +0.153 / +0.216 ns
   * - hold, func, slow / typical / fast
     - +0.080 / +0.109 / +0.065 ns
     - +0.077 / +0.104 / +0.051 ns
   * - hold, shift, slow / typical / fast
     - +0.201 / +0.129 / +0.060 ns
     - +0.225 / +0.122 / +0.063 ns
   * - flat timing across both levels: setup at slow; hold at fast, func / shift
     - +0.080 ns; +0.065 / +0.060 ns
     - +0.120 ns; +0.051 / +0.063 ns
   * - ``core_clk`` insertion delay at slow; skew, slow / typical / fast
     - 2.772 ns; 0.486 / 0.311 / 0.247 ns
     - 2.736 ns; 0.406 / 0.246 / 0.163 ns, 7,393 sinks with the 62 spare flops
   * - clock-to-out spread over 16 links, slow / fast
     - 0.226 / 0.075 ns
     - 0.284 / 0.096 ns
   * - hold buffers, top (chip)
     - 6.79%
     - 6.49% (3.82%)
   * - utilization without / with spares (bars 60.05% / 60.36%)
     - 59.995% (bar then 60%), no spares
     - 60.040% / 60.346%
   * - spare cells
     - none
     - 14 groups of 18 cells at the top (2,819.6 um2), 3 groups of 12 in each framer (473.6 um2), 10,397 um2 over the chip
   * - decoupling cells
     - none
     - top: 30,107 cells (29,432 ``sg13g2_decap_8`` and 675 ``sg13g2_decap_4``) of 378,709 um2, 1,056.9 pF between VDD and VSS at typical; 30,155 placed before detailed routing, 48 removed where the post-route sessions and antenna repairs placed cells; each framer: 306 cells (235 and 71) of 3,500.0 um2, 9.6 pF
   * - top's cells; chip's standard cells
     - 12,823 cells, 211,545 um2; 840,633 um2
     - 13,071 cells, 215,959 um2; 852,567 um2
   * - power, workload; static IR drop, VDD
     - 96.482 mW; 0.27%
     - 97.403 mW; 0.314% (3.8 mV)
   * - DRC; LVS
     - clean; 25 of 25
     - clean (863 rules); 25 of 25

Worst paths
-----------

From the top's sign-off (each corner and mode in its own session, with the framer's models) and from the flat timing script (both netlists with their own parasitics):

* setup at slow: ``u_out1.fall_q[0]_reg`` to the pad ``link_data[8]``, +0.120 ns, the link output window against the forwarded clock; inside the core, ``bunch[1]_reg`` to the enable of bank 7's row clock gate, +0.143 ns; recovery, the core reset synchronizer to ``row_q[5]_reg`` of bank 2, +0.671 ns.
* hold at fast: ``quarter_q[0]_reg`` to the SRAM pin ``A_BM[3]`` of bank 1 in func, +0.051 ns; ``sched_mask[6]_reg`` to the scan input of ``sched_rdata[14]_reg`` in shift, +0.063 ns.
* flat, into the framers: the core reset's recovery at ``g_command[10].command[5]_reg`` of framer 13, +0.33 ns, where the trial of pass D read -0.12 ns (``runs/second_base.rst``); the top's own figure for that path differs from the flat one by the framer's OCV and input slew, which its timing models leave out (integration notes, Hand-off views).

What failed, and what was left unchecked
----------------------------------------

Nothing failed in the run.
The top is open on the 'tool:' row ``routing:top_layer`` (``signoff/pending``), with ``make check-top-layer`` standing in and passing, so the chip is not signed off, and ``signoff run --release`` was not run, since its bars allow no open item.
The run did not compare the lock (above); the separate ``--only lock`` runs did.
``record`` compared the run's figures with ``runs/signoff.csv``, which holds pass C's figures (b9ba887); they lie within its 2%, and the file was not recorded again from this run.
The bench's runs took 54 s (top) and 57 s (``link_framer``) together against sign-off's aim of 40 s.
Weaknesses known from the trial passes and not changed in this release:

* The framer's timing models carry no OCV and one value a pin (integration notes, Hand-off views); the top's own sign-off reads the paths into the framers through them, and only the flat timing script judges those paths with the framer's own cells.
* The post-route drive puts an ``sg13g2_buf_4`` beside each scan register that drives a framer input with over 0.5 ns of slew, since scan registers are not sized: 16 of the layout's 21 drive buffers, 232 um2, against the 330 um2 by which the count stays under its bar.
* The shift sessions place each scan-input delay cell at the driver, so it drives the long wire to its framer (1.0 to 1.7 ns of slew at slow, within the limits); the last session's electrical step is what catches coupling from those wires.

Not run on this release: ``make views`` (the hand-off views), an antenna deck stricter than the kit's (sign-off's antenna check reads no antenna values for the framer's inputs and the pads), and a CI rehearsal of the release commit.

The picture
-----------

``doc/images/glazingbar_routed_1_3.png``, the README's picture, is ``flow/picture.py`` of 09194ff on this run's final DEF of the top; it printed "600 x 739 px, 8 SRAMs, 16 framers, 80 pads, 80 bond pads, 4 trunk buffers, 435 clock buffers, 14 spare groups", and it is byte for byte the picture that ``make picture`` drew from pass F's final DEF.
