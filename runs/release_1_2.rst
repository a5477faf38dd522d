Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is the L1A mask ECO on release 1.1's routed top (``runs/eco_l1a_mask.rst``).
It is made by one ``make signoff`` from a clean clone, which builds release 1.1's ``link_framer`` and top from the RTL, signs both off, builds the ECO on the top's routed database, signs off ``link_framer`` on the patched copy and then the ECO, and runs the project's scripts on both tops.

The first such run, of commit 98da3f1, gave every sign-off and script result that the release asks for, but ``make signoff`` ended with one failed step: the rule of the ECO's chain list ran before the ECO's folder existed.
Release 1.2 is therefore not yet made.
The rule makes its folder since 743dc81, and ``make signoff`` runs the ECO's layout and sign-off beside the top's sign-off since 8d3ccf9; release 1.2 will be the commit of the next clean run.

The run of 98da3f1
------------------

The clone had an empty ``HOME`` and an empty build directory that nothing else wrote to.
The top's flow and every sign-off ran at eight threads (``NUM_THREADS`` and ``SIGNOFF_JOBS`` at their defaults), and ``link_framer``'s flow at its fixed four.
Other jobs shared the machine from other checkouts and build folders: bench and mutant sign-offs of both levels at two to four jobs from about 02:00 to 05:40, and a CI rehearsal held to six cores from 03:18 to 03:42.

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

The failed step
---------------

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

Sign-off's own lines
--------------------

``link_framer``, the top and ``link_framer`` on the patched copy:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS link_framer: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

   OPEN  routing      5 of 6 items passed, 397 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, ... and 39 more [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4762 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar (not signed off): 31 passed; open: routing; not applicable: frozen, faults

   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS link_framer: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The ECO, from the patched copy:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  bench        17 of 17 items passed, 116 s
           note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       7 of 7 items passed, 181 s
           note: clock_tree: frozen.except allows 16 changes
   OPEN  routing      5 of 6 items passed, 370 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, ... and 39 more [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 535 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  lvs          25 of 25 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 4870 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar_eco (not signed off): 31 passed; open: routing; not applicable: lock, faults

The ECO's ``levels`` check, which failed in the first ECO sign-off because ``link_framer``'s report came from the released RTL, now reads the report of ``link_framer``'s sign-off on the patched copy and passes.
Its ``record`` check passed all 21 items against the ``glazingbar_eco`` rows of ``runs/signoff.csv``, which were written from the ECO's sign-off on the release 1.1 run's build.
The lock is not compared from the patched copy, which has no lock beside it, and the top's own sign-off of the same checkout compared it and passed.

The 'tool:' row ``routing:top_layer`` was tried again with signoff 1.6d and is unchanged at both tops: the 44 signal ports' pins on their TopMetal2 bond pads count as routing above Metal5.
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
The top's final DEF equals that of the release 1.1 run, so the repair sessions, in the final form of ``flow/eco_timing.tcl`` and ``flow/eco_size.tcl`` with the ECO mode switched off, give release 1.1's database.
The ECO's final DEF, its netlist and the synthesized patched RTL equal those of the ECO's first sign-off on the release 1.1 run's build (``cmp``), and every figure of the two ECO sign-offs is the same.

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
     - 62 s
     - 67 s

``link_framer`` gave setup +0.414 ns and hold +0.128 ns in both of its sign-offs, as in release 1.1, and its mutants were 28 of 30 and 18 of 20 with the four survivors of release 1.1, since this commit predates the cases that catch three of them (Mutant survivors, section Survivors of link_framer).

What failed or was left unchecked
---------------------------------

``make signoff`` failed its second step on the ECO's chain list, as described above, and so exited with an error, although every sign-off and script gave its expected result.
Both tops are open on the 'tool:' row ``routing:top_layer``, with ``make check-top-layer`` standing in and passing, so neither is signed off.
The ECO's sign-off does not compare the lock, since it runs from the patched copy.
The bench's runs took 62 to 67 s together against the 40 s aim.
``make views`` was not run after this run, since release 1.2 changes no view of ``link_framer``.
The testbench and cases that main has since this commit (the deep-delay cases and the testbench without time steps of its own) were not part of this run.
Their gate-level runs were tried on this run's netlists with the checkout of 82f11e9 (``signoff run --only gatesim`` at six jobs, output outside the build): 22 of 22 on the top and 22 of 22 on ``link_framer``.
From a patched copy of the same checkout, made by ``make eco-src`` in a separate build folder that linked this run's layouts and synthesized reference, the ECO's sign-off gave gate level 24 of 24, mutants 28 of 30 and 18 of 20 with the four survivors of the first ECO sign-off, and coverage of 98.8% of lines and 99.1% of branches (``--only gatesim`` and ``--only mutants,coverage`` at seven jobs, outputs outside the build).
