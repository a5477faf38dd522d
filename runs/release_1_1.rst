Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is commit 571945c.
Its release run was one ``make signoff`` from a clean clone of that commit, with an empty ``HOME`` and an empty build directory that nothing else wrote to, followed by ``make views`` from the same build.
It ran at eight threads for the top's flow and sign-off (``NUM_THREADS`` and ``SIGNOFF_JOBS`` at their default of 8) and at four for ``link_framer``'s flow, which the Makefile fixes so that its abstract repeats.
``signoff run --release`` at both levels ran on the same build, with its output outside the build directory, at six jobs each.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``make signoff``: ``link_framer`` from RTL to GDS
     - 14:30 to 15:00
     - GDS written
   * - ``make signoff``: ``link_framer`` sign-off, beside the top's flow
     - 15:00 to 15:32
     - SIGNOFF PASS, 28 passed
   * - ``make signoff``: the top from RTL to its finished GDS and the framer's abstract
     - 14:30 to 15:35
     - GDS with seal ring and fill, abstract rebuilt
   * - ``make signoff``: the top's sign-off
     - 15:35 to 16:58
     - SIGNOFF OPEN, 31 passed, open only ``routing`` on its 'tool:' row
   * - ``make signoff``: the project's scripts
     - 16:58 to 17:06
     - every script passes, "sign-off: 0 steps failed", ``make signoff`` exit 0 at 17:06:34
   * - ``signoff run signoff/link_framer.toml --release``
     - 15:32 to 16:01
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/glazingbar.toml --release``
     - 15:49 to 16:31
     - SIGNOFF FAIL, 31 passed, failed ``routing`` (the 'tool:' row, which a release may not leave open)
   * - ``make views``
     - 17:11 to 17:13
     - all 24 view files of both levels, 16 sessions

The whole ``make signoff`` took 2 hours 36 minutes. The top's DRC took 87 minutes of it, with the release sign-off of the top running beside it, where the same deck took 42 minutes in the release run.

Sign-off's own lines
--------------------

``link_framer`` in ``make signoff``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 246 s
   PASS  gatesim      22 of 22 items passed, 470 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS link_framer: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The top in ``make signoff``:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 453 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, ... and 39 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1376 s
   PASS  lvs          25 of 25 items passed, 1489 s
   PASS  drc          3 of 3 items passed, 5207 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar (not signed off): 31 passed; open: routing; not applicable: frozen, faults

The record check compared all 19 main figures of the top with ``runs/signoff.csv`` and passed, where the sixth pass's run had no top row and the clean run of a62542c failed it on the five exception figures.
The release runs:

.. code-block:: text

   SIGNOFF PASS link_framer: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   FAIL  routing      5 of 6 items passed, 538 s
           fail top_layer: 44 nets above Metal5: ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2522 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL glazingbar (not signed off): 31 passed; failed: routing; not applicable: frozen, faults

The top's release run stops on the 'tool:' row, as expected: under the release bars an open item fails.
Its other 31 checks pass with the same figures as ``make signoff``.
The 44 nets that sign-off reads above Metal5 are the signal ports' pins on their TopMetal2 bond pads, and ``make check-top-layer``, which stands in for the item, passes on this layout.

The project's scripts
---------------------

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 471 to 472, 1432 shift cycles, no domain reset moved
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   func   slow_1p08V_125C       0.121      0.000     0.080     0.000     16872          23
   func   fast_1p32V_m40C           -          -     0.034     0.000     16872          23
   shift  slow_1p08V_125C      16.746      0.000     0.198     0.000     14233          23
   shift  fast_1p32V_m40C           -          -     0.049     0.000     14233          23
   core_clk insertion 2.773 ns at scan_lockup_13_0/GATE_N (fall)
   core_clk rise skew 0.484 ns over 7317 sinks
   spread 0.226 ns (launch rise, pad rise), worst offset 0.289 ns
   chip (top and 16 framers)        43655     838501   2025     32897   3.92%
   chip count: 838501 um2 of standard cells (16 framers included) and 1200819 um2 of SRAM over 3402697 um2 of core, 59.9%

Flat timing, clock tree, link skew, hold buffers, utilization, electromigration and the top-layer check each print PASS.

Figures against the sixth pass
------------------------------

The layout of the release run is the sixth pass's layout.
Between 44af49f and 571945c only the Makefile's stage keys, the CI lanes, the ``queue_parity`` bench run, a sign-off reason and the records changed, and no flow script, constraint or setting did, so every stage repeated at the same thread counts.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (44af49f)
     - release 1.1 (571945c)
   * - top setup, func, slow / typical / fast
     - +0.123 / +0.180 / +0.237 ns
     - +0.123 / +0.180 / +0.237 ns
   * - top hold, func, slow / typical / fast
     - +0.080 / +0.064 / +0.034 ns
     - +0.080 / +0.064 / +0.034 ns
   * - top hold, shift, slow / typical / fast
     - +0.198 / +0.124 / +0.051 ns
     - +0.198 / +0.124 / +0.051 ns
   * - ``link_framer`` setup and hold
     - +0.414 and +0.128 ns
     - +0.414 and +0.128 ns
   * - power, workload
     - 96.347 mW
     - 96.347 mW
   * - static IR drop, VDD
     - 0.27%
     - 0.27%
   * - ``core_clk`` skew and insertion at slow
     - 0.484 and 2.773 ns
     - 0.484 and 2.773 ns
   * - link clock-to-out spread, slow / fast
     - 0.226 / 0.075 ns
     - 0.226 / 0.075 ns
   * - hold buffers, top
     - 6.85%
     - 6.85%
   * - utilization
     - 59.9%
     - 59.9%
   * - top cell area, wire length
     - 209,413 um2, 1,274,050 um
     - 209,413 um2, 1,274,050 um
   * - DRC markers, LVS
     - 0, 25 of 25
     - 0, 25 of 25
   * - top mutants caught (all / control)
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - bench runs, simulated time
     - 5.44 ms
     - 6.25 ms

The only change in the figures is the mutant count: ``queue_parity`` now writes every command table a second time with the complemented values, which catches mutant 22 (``runs/mutant_survivors.rst``).

Stages keyed by content
-----------------------

Every stage of both levels, the five extractions on the routed top included, is now keyed by the content of its inputs.
Two tests were run on the finished build of this run.

A second clone of 571945c, with its ``build`` pointing to the same directory, ran ``make route-link_framer finish-glazingbar abstract views``, which holds every stage that ``make signoff`` builds and the hand-off views.
It took 4 seconds, started no stage, and changed no file in the build directory (``find -newer`` on a marker file written before it found nothing).
With ``--trace`` it showed 52 signature files recomputed, all unchanged, and the six copied views compared and left as they were.

A third clone, on a copy of the build directory, had one comment line added to ``flow/extract.tcl`` and ran the same targets.
It took 38 minutes at eight threads and redid the five extractions on the routed top and every stage after them, and nothing before them: no stage of ``link_framer``, and no stage of the top up to its antenna ECO on the routed database.

.. code-block:: text

   == build/glazingbar/eco_slow_input.spef
   == build/glazingbar/eco_slow.odb
   ...
   == build/glazingbar/eco_shift_fast.odb
   == build/glazingbar/eco_antenna.odb
   == build/glazingbar/final/glazingbar.odb
   == build/glazingbar/final/glazingbar_streamed.gds
   (seal ring and fill of the finished GDS)
   == build/views/logs/glazingbar.v.log
   ...
   == build/views/logs/link_framer_shift.sdc.log

Each SPEF carries its date, so the repair stages after a new extraction run again, and the hand-off views read ``flow/extract.tcl`` too.
The repeated repair gave the same routed netlist and DEF as the release run (``cmp`` equal); the finished GDS differs only in its header's date.

What failed or was left unchecked
---------------------------------

Nothing failed in ``make signoff``.
The top is not signed off: its sign-off is OPEN on the 'tool:' row ``routing:top_layer``, and its release run fails on that row.
The bench's runs took 70 s together in the top's sign-off (sign-off's figure ``rtl_simulation_s``), over the 40 s aim, partly from the second table pass and partly from the release sign-off running beside it (``runs/bench_run_time.rst``).
Four mutants of the top survive (ring status 2, the SRAM enables before a core reset, the ring's request fields, the framer's RESYNC register), and four of ``link_framer``'s, which have not yet been worked through.
The run did not repeat the sixth pass's incident: no second ``make`` wrote to the build directory while it ran, and the two tests above ran after it had ended.
