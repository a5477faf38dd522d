BC0 filter, layout trials
=========================

The layout of release 1.4 was first built on the development build, whose top is release 1.3's (the final DEF of pass F, equal to the release run's).
Each trial ran ``flow/eco_bc0_filter.tcl`` and then the routing of the changed nets at eight threads, and was judged by the ECO's sign-off groups that need no GDS, run from the patched copy.

Routing in place
----------------

The first trial routed the changed nets in the edited database itself, with ``global_route -start_incremental`` and ``-end_incremental`` around the edit and ``detailed_route`` after it, as release 1.2 did.
The router ended with no violation and no antenna error, but it gave eight of the changed nets Metal5 segments, and it rerouted three nets that the change did not touch (``_3716_``, ``u_regs.core_counts[5]`` and the trunk net ``core_clk_trunk_net_3``).
Metal5 belongs to the grid's layers that the change must leave as released.
With the signal layers set to Metal2 to Metal4, the detailed router stopped before routing:

.. code-block:: text

   [ERROR DRT-0155] Guide in net _0776_ uses layer Metal5 (10) that is outside the allowed routing range [Metal2 (4), Metal4 (8)] with via access on [Metal1 (2)].

Routing in a scratch copy
-------------------------

``flow/eco_route.py`` now routes in a scratch copy, where every other net's wires within 30 um of the changed pins are obstructions and the net itself is removed.
Made special instead of removed, such nets crashed the detailed router as it wrote its pin access points back (signal 11 in ``dbITerm::setAccessPoint``).

The first pass ended with four Metal2 shorts at the outputs of two revision tie cells, ``u_regs.u_revision.g_bit[0].u_low`` and ``g_bit[1].u_low``.
These outputs had no wire in release 1.3, and other nets' Metal2 wires cross them.
A pass whose violations lie against held wiring now names those nets, and the next pass routes them again with the changed ones.
With the ``mismatch`` gate of the final patch the first pass ended with nine violations, and the second pass routed the 26 changed nets and the four named ones (``_3559_``, ``_3716_``, ``event_count[8]`` and ``u_regs.core_counts[5]``, all on Metal2 to Metal4) with none.

.. code-block:: text

   eco route: 26 nets in a window of 283 x 189 um, 12209 nets held, 73985 obstructions
   eco route: 9 violations, 4 held nets to route again
   eco route: 30 nets in a window of 283 x 302 um, 12205 nets held, 100221 obstructions
   eco route: 24 nets routed

Six of the 30 nets are left with their tie cell alone (the unused tie output of revision bits 0, 1 and 2, and three tie nets of the ``regs`` group, all of whose loads the change took) and need no wire.

Two faults were found by sign-off's routing check and fixed in the script.
The copy into the edited database first lost the router's wire patches, because the wire decoder gives a patch's offsets to Tcl and C++ but not to Python.
The check read 15 minimum-area errors on Metal2 and 3 on Metal3, each at a via stack of a changed net.
Patches are now read from the wire's codes, and each copied wire is compared code for code with the routed one.
The obstructions were then still built from the database's path iterator, which passes over patches, so a new Metal2 wire of ``offset_write`` ended 0.125 um from a patch of the scan-enable net ``net5394``, which the check read as a Metal2 spacing error.
The held nets' patches are now obstructions too.

Sign-off without the GDS
------------------------

On the final route, sign-off's logic, timing, routing and antenna groups, from the patched copy:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 20 s
   PASS  rtl          6 of 6 items passed, 49 s
   PASS  frozen       12 of 12 items passed, 62 s
   PASS  slack        36 of 36 items passed, 45 s
   PASS  electrical   19 of 19 items passed, 44 s
   figures: synth_cells=6346 wire_length_um=1.3279e+06 period_ns=8.316 setup_slack_ns=0.1202 hold_slack_ns=0.051422

Setup and hold are those of release 1.3 (+0.120 ns and +0.051 ns), so the worst paths lie outside the change.
``frozen`` counts no cell added, removed, resized or moved and 30 nets rerouted, and finds no change in ports, ``base_layers``, pins, pin order, outline, clock tree or the layers from Metal5 up.

Finish
------

``make finish-eco`` took 114 s on the ECO's stream.

.. code-block:: text

   changed layer             xor um2   shapes
   Metal1.drawing              0.049        9
   Metal2.drawing            122.667      141
   Via1.drawing                1.066       31
   Via2.drawing                6.065      168
   Metal3.drawing            244.407      111
   Via3.drawing                2.238       62
   Metal4.drawing            116.915       30

   metal    fill removed  kit large  kit small      gap  refill um2
   Metal2             50          0          0        3       3.000
   Metal3            109          0          0       30      30.000
   Metal4             78          0          0        2       2.000

Metal1 changes only at the via enclosures of new ``Via1`` cuts on cell pins.
``make check-eco-xor`` passed with Metal1 to Metal4 and Via1 to Via3 changed and every base and held layer equal to release 1.3's, and ``make density-eco`` passed with no marker.

Sign-off of the development build
---------------------------------

``make signoff-eco`` then ran the framer's sign-off on the patched copy and the ECO's whole sign-off, with eight jobs, beside the release run's flow.

.. code-block:: text

   SIGNOFF PASS link_framer: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   PASS  bench        17 of 17 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  frozen       12 of 12 items passed, 209 s
   OPEN  routing      5 of 6 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 605 s
   PASS  power        5 of 5 items passed, 670 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  lvs          25 of 25 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 3765 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 2.1596e+05, recorded as 2.1154e+05 (within 4.23e+03)
           fail wire_length_um: 1.328e+06, recorded as 1.2938e+06 (within 2.59e+04)
   SIGNOFF FAIL glazingbar_eco (not signed off): 30 passed; failed: record; open: routing; not applicable: lock, faults

``record`` compared the ECO's figures with the rows that release 1.2's ECO had left in ``runs/signoff.csv``.
They were recorded again from this build with ``--record`` (``design``, ``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained`` and ``exceptions``) in 4c7d33d.
The release run that had started from 85e346b a little earlier still holds the old rows, so its ECO sign-off will fail ``record`` in the same way.

The ECO's scripts all passed on this build: the scan shift simulation (``SCAN SIM PASS: 16 chains, lengths 476 to 477, 1447 shift cycles``) and its failing case without the flag's flop, the four-state reset simulation of the ECO's netlist with ``realign_pending`` on the core reset (``RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns``), flat timing (setup +0.120 ns, hold +0.051 ns func and +0.063 ns shift), ``core_clk`` insertion 2.741 ns and skew 0.406 ns, spread 0.284 ns, hold buffers 6.49%, utilization 60.04% and 60.35% with spares, electromigration, the top-layer check, the GDS XOR and its failing cases, and the finish's failing case.
The utilization script counts the ten spare cells that now carry the filter as spares, since they keep their names.
``make views-glazingbar_eco`` wrote the ECO's hand-off views (GDS, LEF, netlists, SPEF and Liberty for each corner, SDC for each mode).

Paths through the filter, from a session of OpenSTA on the ECO's database with the sign-off's SPEF of each corner and the functional SDC:

* setup at slow: through the load select, +1.639 ns at ``bunch[7]_reg/D``; ``bunch[0]_reg`` to ``mismatch_reg/D``, +2.013 ns, and to the flag's ``D``, +2.688 ns;
* hold at fast: ``offset_write_reg`` to the flag's ``D``, +0.207 ns, and to ``mismatch_reg/D``, +0.419 ns.

Antennas with the stricter deck
-------------------------------

The kit's antenna deck passes a gate whose driver only a higher metal joins.
The stricter copy of it that sign-off's notes give, which counts only diodes, ran on the ECO's finished GDS and on release 1.3's, three threads each, in 48 minutes.
Both gave the same markers, so the ECO's rerouted nets add none:

.. code-block:: text

   Ant.b_Metal3     12 gates, highest ratio 754, 8 over 220
   Ant.b_Metal4     26 gates, highest ratio 754, 22 over 220
   Ant.b_Metal5     26 gates, the same as on Metal4, and so on TopMetal1 and TopMetal2

The gates lie in the core column from x = 1297 to 1577 um, west of the framers, from y = 549 to 2178 um.
They belong to release 1.3's layout and were not worked through in this change; a metal-only fix for them would need the spare diodes and layer changes near each gate.

The picture
-----------

``doc/images/glazingbar_eco_window.png`` is ``make picture-eco`` (``flow/picture_eco.py`` of 8dc77e4) on the development build's final DEF of the ECO, which is byte for byte that of the clean run of 85e346b.
It shows the window of 249 x 258 um at (1343, 1160) um that holds the 30 rerouted nets, drawn 0.4 um wider than they are on Metal1 (blue), Metal2 (red), Metal3 (green) and Metal4 (orange), over the other nets' wires (grey) and the cells, with the spare cells framed in violet.
The ``regs`` group, whose ten cells carry the filter, lies where the wires gather, at about (1455, 1330) um; the long branches are the nets that run to ``bc0_reg`` at (1566, 1338) um, to the bunch logic at (1383, 1326) um and along the core reset tree.

Clean run of 85e346b
--------------------

One ``make signoff`` ran from a clean clone of 85e346b, with an empty ``HOME`` and an empty build folder, from 02:07 UTC, held to eight cores (7 to 14) beside the development build's sign-off, its checks and a run of the test command.
It started before the ECO's rows in ``runs/signoff.csv`` were recorded again (4c7d33d), so it is a rehearsal of the release run and not release 1.4.

* ``link_framer``: SIGNOFF PASS, 27 passed, and again on the patched copy.
* The top of release 1.3, rebuilt: its final DEF is byte for byte that of the development build, and its sign-off gave the release's verdict, ``SIGNOFF OPEN glazingbar (not signed off): 30 passed; open: routing``, with drc clean in 5,375 s and record 21 of 21.
* The ECO: its final DEF and finished GDS are byte for byte those of the development build. Its sign-off passed every check but ``record``, as on the development build: ``SIGNOFF FAIL glazingbar_eco (not signed off): 30 passed; failed: record; open: routing``, with ``frozen`` 12 of 12, ``equiv`` and ``rtl``, gatesim 24 of 24, LVS 25 of 25 in 1,964 s, DRC clean in 4,330 s and mutants passed.
* ``make signoff`` counted that step as failed and went on to the project's scripts.

The project's scripts then passed on both tops, and the views were written; the run ended at 06:29 with "sign-off: 1 steps failed", the ECO's sign-off step.

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 476 to 477, 1447 shift cycles, no domain reset moved
   SCAN SIM FAIL: 16 chains, lengths 476 to 477, 1447 shift cycles, 1 chains differ, 0 domain reset changes during shift
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   func   slow_1p08V_125C       0.120      0.000     0.077     0.000     16906          23
   func   fast_1p32V_m40C           -          -     0.051     0.000     16906          23
   shift  fast_1p32V_m40C           -          -     0.063     0.000     14311          23
     core_clk insertion 2.741 ns at u_schedule.schedule_data[54]_reg/CLK (rise)
     spread 0.284 ns (launch fall, pad rise), worst offset 0.289 ns
   glazingbar                       13071     215959    857     14020   6.49%
   chip utilization without spares 60.04%, with spares 60.35%
   GDS XOR PASS: 10 layers differ, all outside the base and held layers (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)
   GDS XOR FAIL: 1 base or held layers differ: Activ.filler
   GDS XOR FAIL: 1 base or held layers differ: TopMetal1.drawing
   ECO finish stopped: TopMetal1.drawing changes, and it is a base or held layer
   density: PASS
   sign-off: 1 steps failed

The lines are the ECO's (the top's scripts gave release 1.3's figures again).
The ``SCAN SIM FAIL``, ``GDS XOR FAIL`` and ``ECO finish stopped`` lines are the failing cases, which the targets expect.
The ECO's density after the finish: Metal2 42.88%, Metal3 50.71% and Metal4 54.42%, within 35% to 60%.
``views-glazingbar_eco`` and ``views-link_framer`` wrote the GDS, LEF, netlists with and without supplies, SPEF and Liberty for each corner, and SDC for each mode of the ECO's chip and of the framer.
