Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is the L1A mask ECO on release 1.1's routed top (``runs/eco_l1a_mask.rst``).
It is made by one ``make signoff`` from a clean clone, which builds release 1.1's ``link_framer`` and top from the RTL, signs both off, builds the ECO on the top's routed database, signs off ``link_framer`` on the patched copy and then the ECO, and runs the project's scripts on both tops.

Release 1.2 is commit 46385ed.
Its ``make signoff`` ran from 06:43 to 09:57 UTC on 2026-12-26 (3 hours 15 minutes) and ended "sign-off: 0 steps failed":

* ``link_framer``: SIGNOFF PASS (28 passed), and SIGNOFF PASS again on the patched copy (27 passed, lock not applicable in the copy);
* release 1.1's top: SIGNOFF OPEN, 31 passed, open only on the 'tool:' row ``routing:top_layer``; its final DEF equals release 1.1's;
* the ECO: SIGNOFF OPEN, 31 passed, open only on the same 'tool:' row; frozen 7 of 7, goals 9 of 9, record 21 of 21;
* every project script passes on both tops.

The first clean run, of commit 98da3f1, gave the same sign-off and script results but failed one make step, and is described at the end.

The run of 46385ed
------------------

The clone had an empty ``HOME`` and an empty build directory that nothing else wrote to, and no other job ran on the machine.
The top's flow and every sign-off ran at eight threads (``NUM_THREADS`` and ``SIGNOFF_JOBS`` at their defaults), and ``link_framer``'s flow at its fixed four.
The second step of ``make signoff`` runs three targets side by side (``-k -j 3``): the top's sign-off, the ECO's layout, and ``link_framer``'s sign-off on the patched copy followed by the ECO's sign-off.
The load average reached about 22 on the 15 cores while the three ran at once (07:45 to 08:07), and memory in use stayed under 22 GB of 47 GB.
Times come from the files that each step wrote in the build directory.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``link_framer`` from RTL to GDS
     - 06:43 to 07:12
     - GDS written
   * - ``link_framer`` sign-off, beside the top's flow
     - 07:12 to 07:30
     - SIGNOFF PASS, 28 passed, record 19 of 19
   * - the top from RTL to its finished GDS
     - 06:43 to 07:43
     - GDS with seal ring and fill; final DEF equal to release 1.1's (``cmp``)
   * - the top's sign-off
     - 07:43 to 09:22
     - SIGNOFF OPEN, 31 passed, open only ``routing`` on its 'tool:' row; record 21 of 21
   * - ``link_framer`` sign-off on the patched copy, beside it
     - 07:45 to 08:08
     - SIGNOFF PASS, 27 passed (lock not applicable in the copy)
   * - the ECO's layout, beside it
     - 07:43 to 08:27
     - the splice, five repair sessions, antenna rounds, fill and GDS
   * - the ECO's sign-off, beside it
     - 08:27 to 09:50
     - SIGNOFF OPEN, 31 passed, open only ``routing`` on its 'tool:' row; frozen 7 of 7, goals 9 of 9, record 21 of 21
   * - the top's scripts
     - 09:50 to 09:54
     - every script passes
   * - the ECO's scripts
     - 09:54 to 09:58
     - every script passes; ``make signoff`` ends "sign-off: 0 steps failed" at 09:57:51

Running the three targets of the second step together took 57 minutes off the 98da3f1 run (4 hours 12 minutes), whose ECO sign-offs ran after the top's.

Sign-off's own lines
--------------------

``link_framer``, the top and ``link_framer`` on the patched copy:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1066 s
           note: survivor 92 (control): rtl/link_framer.sv:349: cfg_access stuck at 1 as the condition of 'cfg_rdata <= read_value;', in the logic of cfg_rdata
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS link_framer: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  routing      5 of 6 items passed, 480 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, ... and 39 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1562 s
   PASS  lvs          25 of 25 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 5890 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar (not signed off): 31 passed; open: routing; not applicable: frozen, faults

   PASS  mutants      2 of 2 items passed, 1356 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS link_framer: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The ECO, from the patched copy:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 24 s
   PASS  bench        17 of 17 items passed, 149 s
           note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       7 of 7 items passed, 186 s
           note: clock_tree: frozen.except allows 16 changes
   OPEN  routing      5 of 6 items passed, 399 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, ... and 39 more [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 421 s
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  lvs          25 of 25 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 4966 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar_eco (not signed off): 31 passed; open: routing; not applicable: lock, faults

The top's four surviving mutants are those of release 1.1 (9, 28, 96 and 101 on the top; the same four are numbered 9, 28, 97 and 102 on the patched copy), and ``link_framer``'s only survivor is 92, the load enable of ``cfg_rdata`` (Mutant survivors, section Survivors of link_framer).
The ECO's ``levels`` check reads the report of ``link_framer``'s sign-off on the patched copy.
Its ``record`` check passed all 21 items against the ``glazingbar_eco`` rows of ``runs/signoff.csv``.
The lock is not compared from the patched copy, which has no lock beside it; the top's own sign-off of the same checkout compared it and passed.

The 'tool:' row ``routing:top_layer`` was tried again in this run, with signoff 1.6d, and is unchanged at both tops: the 44 signal ports' pins on their TopMetal2 bond pads count as routing above Metal5.
``make check-top-layer``, which stands in for it, passes on both.

The project's scripts
---------------------

On release 1.1's top, the lines equal those of the release 1.1 run:

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 471 to 472, 1432 shift cycles, no domain reset moved
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   func   slow_1p08V_125C       0.121      0.000     0.080     0.000     16872          23
   core_clk rise skew 0.484 ns over 7317 sinks
   spread 0.226 ns (launch rise, pad rise), worst offset 0.289 ns
   chip count: 838501 um2 of standard cells (16 framers included) and 1200819 um2 of SRAM over 3402697 um2 of core, 59.9%

On the ECO:

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 472 to 473, 1435 shift cycles, no domain reset moved
   SCAN SIM FAIL: 16 chains, lengths 471 to 472, 1432 shift cycles, 16 chains differ, 0 domain reset changes during shift
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples      (patched RTL)
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples      (ECO netlist)
   func   slow_1p08V_125C       0.080      0.000     0.080     0.000     16904          23
   func   fast_1p32V_m40C           -          -     0.065     0.000     16904          23
   shift  fast_1p32V_m40C           -          -     0.060     0.000     14249          23
   core_clk insertion 2.772 ns at scan_lockup_13_0/GATE_N (fall)
   core_clk rise skew 0.486 ns over 7333 sinks
   spread 0.226 ns (launch rise, pad rise), worst offset 0.289 ns
   glazingbar                       12823     211545    890     14363   6.79%
   chip count: 840633 um2 of standard cells (16 framers included) and 1200819 um2 of SRAM over 3402697 um2 of core, 60.0%
   44 signal nets above Metal5, 0 faults

The second line is ``make scan-sim-eco-fails``, which expects the ECO's netlist to fail with release 1.1's chain list.
Electromigration passes on both tops.
The utilization script prints 60.0% for the ECO, rounded from 59.995%, under its bar of 60%.

Figures
-------

Both layouts repeat the earlier builds exactly.
The top's final DEF equals that of the release 1.1 run, and the ECO's final DEF, its netlist, the synthesized patched RTL and ``link_framer``'s DEF and netlist equal those of the 98da3f1 run (``cmp``).
Every timing, area, power and layout figure of the four sign-offs equals the 98da3f1 run's; only the bench's run times and ``link_framer``'s mutants differ, since this commit has the faster testbench and the deep-delay cases.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (571945c)
     - top in this run
     - ECO in this run
   * - setup, func, slow / typical / fast
     - +0.123 / +0.180 / +0.237 ns
     - +0.123 / +0.180 / +0.237 ns
     - +0.089 / +0.180 / +0.237 ns
   * - hold, func, slow / typical / fast
     - +0.080 / +0.064 / +0.034 ns
     - +0.080 / +0.064 / +0.034 ns
     - +0.080 / +0.109 / +0.065 ns
   * - hold, shift, slow / typical / fast
     - +0.198 / +0.124 / +0.051 ns
     - +0.198 / +0.124 / +0.051 ns
     - +0.201 / +0.129 / +0.060 ns
   * - power, workload; IR drop, VDD
     - 96.347 mW; 0.27%
     - 96.347 mW; 0.27%
     - 96.482 mW; 0.27%
   * - cells added, removed, resized, moved; nets routed again
     -
     -
     - 107, 0, 0, 0; 339
   * - cell area, wire length
     - 209,413 um2, 1,274,050 um
     - 209,413 um2, 1,274,050 um
     - 211,545 um2, 1,293,800 um
   * - DRC markers, LVS
     - 0, 25 of 25
     - 0, 25 of 25
     - 0, 25 of 25
   * - gate level, mutants (all / control), coverage (lines / branches)
     - 22 of 22; 28 of 30 / 18 of 20; 98.8 / 99.1%
     - 22 of 22; 28 of 30 / 18 of 20; 98.8 / 99.1%
     - 24 of 24; 28 of 30 / 18 of 20; 98.8 / 99.1%
   * - bench runs together (sign-off's ``rtl_simulation_s``)
     - 70 s
     - 70 s
     - 64 s

``link_framer`` gave setup +0.414 ns and hold +0.128 ns in both of its sign-offs, as in release 1.1, gate level 22 of 22, and mutants of 30 of 30 and 19 of 20 (28 of 30 and 18 of 20 in release 1.1), with coverage of 100% of lines and branches.
Its bench runs took 57 s alone and 69 s on the patched copy, which ran while the top's and the ECO's steps loaded the machine.

The picture
-----------

``doc/images/glazingbar_eco_routed.png`` is ``make picture-eco`` on this run's final DEFs of the ECO and of release 1.1's top, with ``flow/picture.py`` as it was changed after the release to mark the logic cells that the ECO adds: it printed "107 cells added to the start DEF", the count of sign-off's ``frozen`` check.
Given the top's own DEF as both final and start, the target stops with "no logic cell ... is missing from ...", as it should.
``make picture`` on the same build still gives a file byte-identical to ``doc/images/glazingbar_routed.png``.

What was left unchecked or open
-------------------------------

Both tops are open on the 'tool:' row ``routing:top_layer``, with ``make check-top-layer`` standing in and passing, so neither is signed off.
The ECO's sign-off does not compare the lock, since it runs from the patched copy.
The bench's runs took 57 to 70 s together against the 40 s aim.
At this commit ``make views`` writes the views of release 1.1's top and of ``link_framer`` only, and has no target for the ECO's.
After the run, ``make views`` at 46385ed on the run's build wrote the 24 views of both levels in 1.9 minutes.
The target ``views-glazingbar_eco`` came after the release, with ``flow/views.mk`` taking each level's build folder and views folder as arguments: ``make views`` with it, on the same build, wrote the ten views of the ECO's chip into ``build/views/glazingbar_eco/`` in 1.7 minutes, started none of the other 24, which kept their checksums, and a second ``make views`` started nothing.
The ECO's netlist has the 315 lines that name its ``eco_l1a`` cells, its GDS view equals its finished GDS, and its abstract differs from the top's only in the obstruction rectangles near the added cells.
Its timing models have the top's 46 arcs at each corner. Their values differ from the top's by up to 67 ps at slow (the setup and hold arcs of ``ttc_data[14]``, ``ttc_data[13]`` and ``ttc_data[4]``), 34 ps on the ``rst_n`` arcs, 11 ps on ``ring_out`` and 10 ps on ``core_clk``'s insertion. The routes of the ``ttc_data`` nets are unchanged (the final DEFs compared net by net: 232 of the released nets differ, among them one ``core_clk`` trunk net and 20 other clock nets (branch, leaf, gate and balance nets), and 107 are new); the ECO's mask registers hang on the ``core_clk`` tree and sit in the scan chains that ``ttc_data[n]`` starts. The cause of each difference was not traced further.
The models were compared as text and not used in any timing run; sign-off's timing of the ECO's chip, which passes, is flat and does not read them.
``signoff run --release`` was not run on the tops, since its bars allow no open item and both are open on the 'tool:' row.

The earlier run of 98da3f1
--------------------------

The first clean run, of commit 98da3f1 on 2026-12-26 from 01:44 to 05:57 UTC, gave every sign-off and script result above, with the same layouts, but ``make signoff`` ended with one failed step: the rule of the ECO's chain list ran before the ECO's folder existed.
It did not make the release.
The rule makes its folder since 743dc81, and ``make signoff`` runs the ECO's layout and sign-off beside the top's sign-off since 8d3ccf9.
Other jobs shared the machine during that run: bench and mutant sign-offs of both levels at two to four jobs from about 02:00 to 05:40, and a CI rehearsal held to six cores from 03:18 to 03:42.
Its framer's mutants were 28 of 30 and 18 of 20, since that commit predates the deep-delay cases, and its bench runs took 62 s (top) and 67 s (ECO).

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``link_framer`` from RTL to GDS
     - 01:44 to 02:17
     - GDS written
   * - ``link_framer`` sign-off, beside the top's flow
     - 02:17 to 02:38
     - SIGNOFF PASS, 28 passed
   * - the top from RTL to its finished GDS
     - 01:44 to 02:44
     - GDS with seal ring and fill; final DEF equal to release 1.1's (``cmp``)
   * - the top's sign-off
     - 02:45 to 04:05
     - SIGNOFF OPEN, 31 passed, open only ``routing`` on its 'tool:' row; record 21 of 21
   * - the ECO's layout, beside the top's sign-off
     - 02:44 to 03:21
     - the splice, five repair sessions, antenna rounds, fill and GDS; the chain list failed (below)
   * - the top's scripts
     - 04:05 to 04:10
     - every script passes
   * - ``link_framer`` sign-off on the patched copy
     - 04:10 to 04:30
     - SIGNOFF PASS, 27 passed (lock not applicable in the copy)
   * - the ECO's sign-off
     - 04:30 to 05:52
     - SIGNOFF OPEN, 31 passed, open only ``routing`` on its 'tool:' row; frozen 7 of 7, goals 9 of 9, record 21 of 21
   * - the ECO's scripts
     - 05:52 to 05:57
     - every script passes; ``make signoff`` ends "sign-off: 1 steps failed" at 05:57:10

The failed step of the 98da3f1 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/glazingbar_eco/scan_chains.json'
   make[1]: *** [flow/eco_layout.mk:16: build/glazingbar_eco/scan_chains.json] Error 1
   ...
   make[1]: Target 'eco-build' not remade because of errors.
   sign-off step -k -j 2 signoff-glazingbar eco-build failed

The second step builds the top's sign-off and the ECO's layout at two jobs.
The ECO's chain list needs only the top's chain list, so make ran it at once, before the splice had made ``build/glazingbar_eco``, and the script could not write its output.
Every earlier ECO build had that folder already.
Make went on with ``-k``: the ECO's layout and the top's sign-off completed, and the later step that runs the scan shift simulation on the ECO wrote the chain list, the folder then being there.
No result of the run depends on the order, but the run is not the clean pass that a release needs.

