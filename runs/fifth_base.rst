Fifth base: antenna diodes at block pins and the core ring's spacing
====================================================================

The fourth base's finished GDS broke two kit rules that sign-off's checks do not read, so the chip was laid out anew from the same RTL, still at revision 5 (``ID`` 0x47B5), since the fourth base was never released.

- Antennas: with the framers' and SRAMs' own metal and gates counted, and a diode or driver counted only from the metal that joins it, 22 gates stood over the limit of 200, 8 nets into framer inputs from 253 to 803 on Metal4.
  Every framer input, every standard-cell input that a framer output drives and every SRAM input driven by logic now has a diode on its own net within 100 um, kept there after each repair (``flow/pin_diodes.tcl``, 8e220e7; specification, Antenna diodes at block pins).
- ``TM2.bR``: the core ring's TopMetal2 sides, 10 um wide, stood 4 um apart along the core's south and north edges, 2 markers of the kit's recommended rule that wants 5 um there. The ring's sides stand 6 um apart (36ee193).

Two new checks read the finished GDS, beside the top's sign-off in ``make signoff`` (``checks/gds_rules.py``, c668f92 and da7eb57): the kit's antenna deck changed at run time to count a diode or driver only from the metal that joins it (``make check-antenna-gds``), and the kit's recommended rules, with ``TM2.bR`` measured again as the rule states it (``make check-recommended-rules``).
The kit's TopMetal2 table passes two lines that are both wider than 5 um, which is how the ring's sides stood, so on a copy of the old ring it gave no marker and the own measure one at (1315.44, 377.12).
Each check fails on a small layout of its own (``tests/cases/gds_rule_faults.py``), and ``make check-pin-diodes-fails`` shows the diode check failing on the repaired top with one framer input's diodes taken off its net.

Clean run of da7eb57
--------------------

One ``make signoff NUM_THREADS=8`` ran from a clean clone of da7eb57, with an empty ``HOME`` and an empty build folder, from 06:16 to 08:19 UTC, held to cores 0 to 13.
It built both levels from the RTL, signed them off, ran the GDS checks beside the top's sign-off, the project's scripts and the views, and ended "sign-off: 3 steps failed": the top's sign-off on ``record``, ``make checks`` on the utilization, and ``make check-sram-pin-cells``.

The diodes, from the logs of the flow's stages:

.. code-block:: text

   route         1,906 pins: 576 framer inputs, 202 gates on framer outputs, 1,128 SRAM inputs; 1,906 diodes placed,
                 then 7 moved to the pin's new net after the repair at global route
   eco_slow      21 moved          eco_slow2     19 moved
   eco_fast      108 moved, 2 placed, and 10, 2, 3 and 0 in the later sessions
   eco_antenna   pin diodes: 1906 pins, 1906 with a diode on their net within 100.0 um, the farthest of those at 95.1 um

The final top holds 1,908 pin diodes (10,386 um2), 461 diodes of the router's repair (130 violations after routing, 41 after the timing repair, then 2 and 0) and 28 in the spare groups.
A probe on a build of 8e220e7 at global route, with and without the pin diodes, read a worst setup slack of -1.728 against -1.706 ns.

The GDS checks on the finished top:

.. code-block:: text

   check-antenna-gds        0 gates over a limit, 0 of them failing          PASS   (37 minutes on one core)
   check-recommended-rules  0 markers of recommended rules                   PASS   (topmetal2, pad, mim, npnsubstratetie, TM2.bR as stated)

``link_framer`` gave SIGNOFF PASS (27 passed), with setup +0.331 ns and hold +0.115 ns, as in the fourth base.
The top failed only on ``record`` besides the 'tool:' row:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 456 s
   PASS  bench        17 of 17 items passed, 131 s
   PASS  gatesim      24 of 24 items passed, 485 s
   OPEN  routing      5 of 6 items passed, 556 s
   PASS  lvs          25 of 25 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1329 s
           note: survivor 9 (all), 28 (all), 97 (control), 102 (control)
   PASS  drc          3 of 3 items passed, 2846 s
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 2.229e+05, recorded as 2.1677e+05 (within 4.34e+03)
   SIGNOFF FAIL glazingbar (not signed off): 29 passed; failed: record; open: routing; not applicable: lock, frozen, faults

The top's cells grew from 216,766 to 222,904 um2 with the pin diodes, so its figures were recorded from this build (``signoff run --record`` on ``design``, ``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained`` and ``exceptions``, c195874).
The top's full sign-off then ran again at c195874 on the same build folder, from the clean clone moved to that commit, whose change from da7eb57 that reaches sign-off is the record's figures:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 254 s
   OPEN  routing      5 of 6 items passed, 494 s
   PASS  lvs          25 of 25 items passed, 953 s
   PASS  mutants      2 of 2 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 2648 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar (not signed off): 30 passed; open: routing; not applicable: lock, frozen, faults

The ``lock`` check has nothing to compare in a clone outside the project's working folder; run from the working checkout, ``--only lock`` passed at both levels.

Sign-off's slack by mode, worst endpoint, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.139 / +0.164 / +0.224
     - +0.080 / +0.102 / +0.062
   * - shift
     - +16.649 / +17.845 / +18.544
     - +0.203 / +0.120 / +0.054
   * - capture
     - +15.646 / +17.173 / +18.053
     - +0.127 / +0.102 / +0.062

The project's scripts on this build:

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 476 to 477, 1447 shift cycles, no domain reset moved
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   flat timing     func setup +0.139, hold +0.080 slow, +0.062 fast; shift hold +0.203, +0.050; capture hold +0.127, +0.062   PASS
   clock tree      core_clk insertion 2.726 ns at g_link[5].u_stage.align_a_reg/CLK; skew 0.484 / 0.311 / 0.210 ns        PASS
   link skew       spread 0.733 ns at slow, 0.224 ns at fast; worst offset 0.286 / 0.387 ns                               PASS
   hold buffers    glazingbar 6.54%, link_framer 2.91%                                                                    PASS
   electromigration, top layer (44 signal nets above Metal5, 0 faults)                                                    PASS
   pin diodes      1906 pins, 1906 with a diode on their net within 100.0 um, the farthest at 95.1 um                     PASS
   FAIL: chip utilization without spares 60.24% outside 50% to 60.05%; chip utilization with spares 60.55% over 60.36%
   SRAM-pin delay cells: 120, farthest 110.1 um from its pin, limit 40.0 um
   FAIL SRAM-pin delay cells beyond the limit: 39

Each failing case of the checks failed as it must, among them:

.. code-block:: text

   FAIL: Ant.b_Metal1 ratio 1154 at (0.52, 1.00) over 220
   FAIL: 1 markers of TM2.bR; 2 markers of TM2.bR (as stated)

Two misses
----------

The utilization is 60.24% without spares and 60.55% with them, against 60.05% and 60.36%, about 6,600 um2 of cells over the bar without spares and 6,500 um2 with them.
The 1,908 pin diodes alone take 10,386 um2, the 1,128 at SRAM inputs 6,136 um2 (0.18 points).

The slow sessions delayed 0 and 10 SRAM inputs short of the hold margin and the fast session 110, against 0, 0 and 67 in the fourth base.
Of those 120 cells, 39 stand 41.4 to 110.1 um from their pins against the flow's 40 um, 38 of them from the fast session: 17 at bank 1 (address, enables and data bits 42 to 49), 11 at bank 4, 6 at bank 5, 3 at bank 3 and 2 at bank 2.
The diodes stand on the sites beside the SRAM pins, where the delay cells are legalised, and add their capacitance to those nets; how much of the larger count and the distances they cause was not measured.
Sign-off's electrical and timing checks pass on these pins.

Neither miss was worked through in this build.

Not run
-------

``signoff run --release`` was not run, since the 'tool:' row fails its bars.
No ``make signoff`` of c195874 itself from an empty folder was made: its layout inputs are those of da7eb57, and the top's sign-off of it ran on the clean run's build.
The test command ran on a clean clone of 2eb6bca with an empty ``HOME``, held to cores 7 to 14 beside the top's second sign-off: "ci: 17 passed, 0 failed, 1029 s".
