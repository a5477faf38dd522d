Runs
====

Placed timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty, ideal ``core_clk`` and propagated link clocks.
Slack columns give the worst endpoint; the link window is the ``link_data`` to ``link_clk`` comparison.
Overflow before the routing rows is from trial global routes with five congestion iterations, which do not settle routability.
Routed rows give sign-off's own figures (extracted parasitics, each corner in its own session).
The DRC column counts the markers that the kit's decks gave in sign-off's drc check of the run's GDS, and where no deck ran it gives the detailed router's violations if they were recorded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - worst setup
     - TNS
     - worst hold
     - overflow
     - DRC
     - standard-cell area
     - record
   * - first placement
     - ``glazingbar``
     - working tree before 46891a7
     - placement
     - -1.579 ns (link window)
     - -24.82 ns
     - -2.406 ns
     - 18,432
     - not run
     - 107,820 um2 (synthesis)
     - placement_link_window.rst, global_route_read_path.rst
   * - matched output cells
     - ``glazingbar``
     - 46891a7
     - placement
     - -0.563 ns (link window), +0.66 ns (``core_clk``)
     - -8.16 ns
     - -0.648 ns
     - not run
     - not run
     - 107,820 um2 (synthesis)
     - placement_link_window.rst
   * - read path band
     - ``glazingbar``
     - c5ff9bc
     - placement
     - -0.621 ns (link window), +0.38 ns (``core_clk``)
     - -9.12 ns
     - -0.644 ns
     - 1,395
     - not run
     - 108,995 um2 (synthesis)
     - global_route_read_path.rst
   * - framer
     - ``link_framer``
     - c5ff9bc
     - placement
     - +1.753 ns
     - 0
     - +0.267 ns
     - not run
     - not run
     - 28,482 um2 (synthesis)
     -
   * - framer routed
     - ``link_framer``
     - 0d6c162
     - sign-off (GDS)
     - +0.157 ns
     - 0
     - +0.124 ns
     - 0
     - 0
     - 40,508 um2 (routed, 82% of the core)
     - SIGNOFF PASS; runs/signoff.csv
   * - top routed
     - ``glazingbar``
     - 1996f14, antenna ECO 3417875
     - sign-off (GDS, no DRC yet)
     - -6.137 ns (35 endpoints); link window -0.102 ns
     - -24.5 ns
     - -0.597 ns func, -2.756 ns shift
     - 0 (global route, 1,716,000 um)
     - not run
     - 193,410 um2 (routed)
     - top_routing_attempts.rst, top_hold_eco.rst, clock_tree_balance.rst, global_route_adjustments.rst
   * - make signoff, clean checkout
     - both
     - ceb440c
     - sign-off (GDS)
     - framer +0.157 ns; top -6.138 ns (51 endpoints), link window -0.102 ns
     - top -32.9 ns
     - top -0.597 ns func, -3.159 ns shift
     - 0
     - framer 0, top not recorded (density in 7 windows)
     - as the two rows above (layout repeated exactly)
     - SIGNOFF PASS for ``link_framer``; the top's open items in signoff/pending
   * - second pass, 40 um read band
     - ``glazingbar``
     - e835667 flow, trial directory
     - global route of the placement
     - not timed
     - not timed
     - not timed
     - 0 (0.2 / 0.15 / 0.1 adjustments, 14 iterations)
     - not run
     - 160,700 um2 (placed)
     - top_second_pass.rst
   * - second pass
     - ``glazingbar``
     - 78323ea
     - global route and repair
     - -3.811 ns before repair, +0.196 ns after, -6.621 ns after the incremental routes (flow estimate, two corners)
     - not recorded
     - -2.667 ns (fast, divided-clock latency of a two-corner session)
     - 112 after 50 iterations
     - not run
     - not recorded
     - top_second_pass.rst; the antenna repair before detailed routing did not end in 95 minutes and was stopped
   * - second pass, routed
     - ``glazingbar``
     - 2eed074
     - detailed route and antenna ECO
     - -2.704 ns (57 endpoints, flow report with extracted wires)
     - -36.4 ns
     - -0.347 ns (7 endpoints, slow)
     - 109 after 50 iterations; 5 detailed-route violations and 8 antenna nets after the ECO
     - not run (router: 5 violations)
     - not recorded
     - top_second_pass.rst
   * - second pass, sign-off
     - ``glazingbar``
     - 2eed074 flow, sign-off configuration of 51b60e8
     - sign-off (GDS)
     - -3.688 ns (59 endpoints), link window -0.061 ns, shift output -0.536 ns
     - -70.75 ns
     - -0.743 ns slow, -0.322 ns fast (func), -0.099 ns (shift)
     - 0
     - 0
     - 212,002 um2 (routed)
     - top_second_pass.rst; DRC clean, 5 Metal5 shorts, 8 antenna nets, SIGNOFF FAIL (stale pending rows)
   * - ``link_framer`` with the current cases
     - ``link_framer``
     - 51b60e8 flow
     - sign-off (GDS)
     - +0.117 ns
     - 0
     - +0.118 ns
     - 0
     - 0
     - 40,503 um2
     - SIGNOFF PASS, gate-level 22 of 22
   * - timing repair on the routed second pass
     - ``glazingbar``
     - 5a3b719 flow on the 2eed074 layout
     - routed-database repair (flow extraction, not signed off)
     - -3.687 ns (231 endpoints)
     - -275.72 ns
     - +0.092 ns (slow); recovery +0.804 ns
     - 5 Metal5 shorts
     - not run (router: 5 violations)
     - not recorded
     - top_routed_repair.rst
   * - clock tree of the current placement
     - ``glazingbar``
     - 39699d1 flow
     - clock tree (placement parasitics); global route of 7fa0265
     - -0.007 ns (recovery to a link output register)
     - not recorded
     - -1.863 ns (link output registers)
     - 9 (global route of 7fa0265, 2,023,992 um)
     - not run
     - not recorded
     - clock_tree_gates.rst
   * - third pass, routed
     - ``glazingbar``
     - b0b69e9 flow
     - detailed route (flow extraction, before repair)
     - -0.747 ns (18 endpoints), link window -0.06 ns
     - -1.61 ns
     - -0.426 ns (54 endpoints)
     - 0
     - not run (router: 0 violations)
     - not recorded
     - top_third_pass.rst; router violations 0
   * - release run, sign-off
     - ``glazingbar``
     - ef5bb72 (flow of f2f5107)
     - sign-off (GDS)
     - -0.965 ns (35 endpoints), link window met, shift met
     - -10.56 ns
     - +0.059 ns fast (func), +0.013 ns fast (shift)
     - 0
     - 0
     - 204,955 um2 (routed)
     - release_1_0.rst; DRC and LVS clean, 2 antenna nets, SIGNOFF FAIL on one stale pending row, slack OPEN without it
   * - release run, ``link_framer``
     - ``link_framer``
     - e7ff7db
     - sign-off (GDS)
     - +0.117 ns
     - 0
     - +0.118 ns
     - 0
     - 0
     - 40,503 um2
     - release_1_0.rst; SIGNOFF PASS

   * - fifth pass, routed
     - ``glazingbar``
     - 9a6fe13
     - detailed route (flow extraction, before repair)
     - -0.316 ns (7 read-data endpoints)
     - -0.58 ns
     - -0.044 ns
     - 0
     - not run (router: 0 violations)
     - not recorded
     - top_fifth_pass.rst, wire_rc_calibration.rst; router violations 0
   * - fifth pass, repair of 2a2eccc
     - ``glazingbar``
     - 2a2eccc
     - GDS (flow extraction)
     - -1.402 ns
     - -12.13 ns
     - -0.027 ns fast (func), -0.109 ns fast (shift)
     - 0
     - not run
     - not recorded
     - top_fifth_pass.rst; repair_design on the estimate split diode-loaded nets with small buffers
   * - fifth pass, repair of 55be980, partial sign-off
     - ``glazingbar``
     - 55be980
     - sign-off (GDS), stopped after 20 checks
     - +0.30 ns (flow), setup passed in sign-off
     - 0
     - -0.027 ns fast (func)
     - 0
     - not run
     - not recorded
     - top_fifth_pass.rst; electrical failed on one pin (321 fF), clock slew one pin
   * - fifth pass, repair of ec93d98, sign-off
     - ``glazingbar``
     - ec93d98
     - sign-off (GDS)
     - +0.25 ns at slow (flow), met in sign-off at every corner
     - 0
     - -0.080 ns slow, -0.023 ns fast (func, one SRAM input); shift +0.07 ns fast
     - 0
     - 0
     - 209,404 um2 (routed)
     - top_fifth_pass.rst; DRC clean; SIGNOFF FAIL on LVS and levels (framer sign-off absent from the build), both pass when rerun; otherwise OPEN; skew 0.476 ns passes (was 0.675)
   * - fifth pass, repair of 8465a86 (reverted)
     - ``glazingbar``
     - 8465a86
     - GDS (flow extraction)
     - -0.320 ns (one endpoint)
     - -0.32 ns
     - +0.057 ns fast (func), +0.064 ns fast (shift)
     - 0
     - not run
     - not recorded
     - top_fifth_pass.rst; hold met everywhere, setup and one slew net missed
   * - fifth pass, ``link_framer``
     - ``link_framer``
     - 9a6fe13
     - sign-off (GDS)
     - +0.117 ns
     - 0
     - +0.118 ns
     - 0
     - 0
     - 40,503 um2
     - top_fifth_pass.rst; SIGNOFF PASS, figures equal to release 1.0
   * - sixth pass, trial A1 of the repair (SRAM hold cells at the pin, 0.08 ns)
     - ``glazingbar``
     - 01070aa's predecessor (working tree)
     - GDS (flow extraction), fifth pass's routed database
     - +0.247 ns
     - 0
     - +0.048 ns fast (func), +0.050 ns fast (shift)
     - 0
     - not run
     - not recorded
     - top_sixth_pass.rst; one inverter at 311 fF against 300
   * - sixth pass, trial B1 of the repair (margin 0.05 ns)
     - ``glazingbar``
     - working tree, six threads
     - GDS (flow extraction), fifth pass's routed database
     - +0.249 ns
     - 0
     - +0.040 ns fast (func), +0.047 ns fast (shift)
     - 0
     - not run
     - not recorded
     - top_sixth_pass.rst; margin 0.08 kept for its larger slack
   * - sixth pass, trial A2 of the repair (drive from 85% of the capacitance limit)
     - ``glazingbar``
     - 01070aa
     - GDS (flow extraction), fifth pass's routed database
     - +0.347 ns
     - 0
     - +0.057 ns fast (func), +0.064 ns fast (shift)
     - 0
     - not run
     - not recorded
     - top_sixth_pass.rst; no electrical violator, clock slew at most 141 ps at typical
   * - sixth pass, framer trial with ``sg13g2_buf_4`` clock buffers
     - ``link_framer``
     - 29d722d with CTS_ROOT_BUFFER=sg13g2_buf_4
     - sign-off (GDS)
     - +0.414 ns
     - 0
     - +0.128 ns
     - 0
     - 0
     - 39,318 um2
     - top_sixth_pass.rst; every check passed but record, which c646757 renews
   * - sixth pass, clean run of 6f268b9
     - ``glazingbar``
     - 6f268b9
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.156 ns at slow (link outputs), registers +0.347 ns
     - 0
     - +0.057 ns fast (func), +0.064 ns fast (shift)
     - 0
     - 0
     - 210,389 um2 (routed)
     - top_sixth_pass.rst; SIGNOFF OPEN (the 'tool:' row and the record only), DRC clean; framer SIGNOFF PASS; every script passes but utilization (60.5%)
   * - sixth pass, clean run of c646757
     - ``glazingbar``
     - c646757
     - stopped at the fill step
     - +0.148 ns (flow)
     - 0
     - +0.038 ns fast (func, flow), +0.050 ns fast (shift, flow)
     - 0
     - not run
     - not recorded
     - top_sixth_pass.rst; DPL-0033, a resized FIRM read-path gate overlapped its neighbour; framer SIGNOFF PASS
   * - sixth pass, clean run of 44af49f
     - ``glazingbar``
     - 44af49f
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.123 ns at slow
     - 0
     - +0.034 ns fast (func), +0.051 ns fast (shift)
     - 0
     - 0
     - 209,413 um2 (routed)
     - top_sixth_pass.rst; SIGNOFF OPEN (the 'tool:' row and the record only), DRC clean; every script passes, utilization 59.9%; sign-off: 0 steps failed
   * - sixth pass, clean run of 44af49f, ``link_framer``
     - ``link_framer``
     - 44af49f
     - sign-off (GDS)
     - +0.414 ns
     - 0
     - +0.128 ns
     - 0
     - 0
     - 39,318 um2
     - top_sixth_pass.rst; SIGNOFF PASS, its record within 2%
   * - release 1.1 run
     - ``glazingbar``
     - 571945c
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.123 ns at slow
     - 0
     - +0.034 ns fast (func), +0.051 ns fast (shift)
     - 0
     - 0
     - 209,413 um2 (routed)
     - release_1_1.rst; SIGNOFF OPEN on the 'tool:' row only, record 21 of 21; release run SIGNOFF FAIL on that row; every script passes; sign-off: 0 steps failed
   * - release 1.1 run, ``link_framer``
     - ``link_framer``
     - 571945c
     - sign-off (GDS)
     - +0.414 ns
     - 0
     - +0.128 ns
     - 0
     - 0
     - 39,318 um2
     - release_1_1.rst; SIGNOFF PASS, and SIGNOFF PASS under the release bars
   * - ECO L1A mask, trial sign-offs
     - ``glazingbar`` (ECO)
     - ed2f2b8 to 6d93f4e, working tree
     - partial sign-offs of four trial layouts
     - +0.111 ns at slow
     - 0
     - +0.058 ns fast
     - 0
     - not run
     - 211,490 um2 (routed)
     - eco_l1a_mask.rst; names shared by instances and nets, taps over the fanout limit, core_busy_reg taken at the wrong polarity, the one-hot step decoded unlike synthesis, the mask registers' reset nets at nine loads
   * - ECO L1A mask sign-off
     - ``glazingbar`` (ECO)
     - 0c654cf, on the release 1.1 run's build
     - sign-off (GDS) of the ECO from the patched copy
     - +0.089 ns at slow
     - 0
     - +0.065 ns fast (func), +0.060 ns fast (shift)
     - 0
     - 0
     - 211,545 um2 (routed)
     - eco_l1a_mask.rst; SIGNOFF FAIL on levels (link_framer's report from the released RTL) with routing open on the 'tool:' row; frozen 7 of 7, equiv, gatesim, DRC and LVS pass; every script passes
   * - release 1.2 run of 98da3f1
     - ``glazingbar``
     - 98da3f1
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.123 ns at slow
     - 0
     - +0.034 ns fast (func), +0.051 ns fast (shift)
     - 0
     - 0
     - 209,413 um2 (routed)
     - release_1_2.rst; final DEF equal to release 1.1's; SIGNOFF OPEN on the 'tool:' row only, record 21 of 21; every script passes
   * - release 1.2 run of 98da3f1, ECO
     - ``glazingbar`` (ECO)
     - 98da3f1
     - sign-off (GDS) of the ECO from the patched copy, in the same ``make signoff``
     - +0.089 ns at slow
     - 0
     - +0.065 ns fast (func), +0.060 ns fast (shift)
     - 0
     - 0
     - 211,545 um2 (routed)
     - release_1_2.rst; layout equal to the first ECO build's; SIGNOFF OPEN on the 'tool:' row only, frozen 7 of 7, goals 9 of 9, record 21 of 21; every script passes; make failed one step (the chain list's folder), so not a release
   * - release 1.2 run
     - ``glazingbar``
     - 46385ed
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.123 ns at slow
     - 0
     - +0.034 ns fast (func), +0.051 ns fast (shift)
     - 0
     - 0
     - 209,413 um2 (routed)
     - release_1_2.rst; final DEF equal to release 1.1's; SIGNOFF OPEN on the 'tool:' row only, record 21 of 21; every script passes; link_framer SIGNOFF PASS with mutants 30 of 30 and 19 of 20
   * - release 1.2 run, ECO
     - ``glazingbar`` (ECO)
     - 46385ed
     - sign-off (GDS) of the ECO from the patched copy, in the same ``make signoff``
     - +0.089 ns at slow
     - 0
     - +0.065 ns fast (func), +0.060 ns fast (shift)
     - 0
     - 0
     - 211,545 um2 (routed)
     - release_1_2.rst; release 1.2; layout equal to the 98da3f1 run's; SIGNOFF OPEN on the 'tool:' row only, frozen 7 of 7, goals 9 of 9, record 21 of 21; every script passes; "sign-off: 0 steps failed"
   * - spare cells trial, ``link_framer``
     - ``link_framer``
     - a9d499a
     - final database, sign-off without GDS
     - +0.296 ns
     - 0
     - +0.121 ns
     - 0
     - 0 (detailed router)
     - 39,788 um2 (routed, 473.6 um2 of spares)
     - spare_cells.rst
   * - spare cells trial, top
     - ``glazingbar``
     - a9d499a
     - placement
     - -0.126 ns (link window)
     - -1.24 ns
     - -0.657 ns
     - not run
     - not run
     - 158,736 um2 (placed, 2,819.6 um2 of spares)
     - spare_cells.rst
   * - decap cells
     - ``link_framer``
     - 8933620, from release 1.2's ``cts.odb``
     - sign-off (GDS), drc, lvs and the layout, timing, power and gate-level checks
     - +0.420 ns at slow
     - 0
     - +0.127 ns fast
     - 0
     - 0
     - 39,318 um2 (routed), and 322 decaps of 3,660 um2
     - decap_cells.rst; 14 checks and drc and lvs pass
   * - decap cells
     - ``glazingbar``
     - 8933620, from release 1.2's ``cts.odb``
     - post-route sessions, stopped at ``eco_fast`` by the SRAM-pin delay cell check (41.7 um against 40 um)
     - +0.156 ns at slow (flow extraction, after ``eco_slow2``)
     - not run
     - -0.007 ns fast (flow extraction, before ``eco_fast``)
     - 0
     - 0 (router)
     - not run, and 30,249 decaps of 380,278 um2 at global route
     - decap_cells.rst
   * - second base, pass A (merged RTL)
     - ``glazingbar``
     - 3a21513
     - sign-off without function, drc and lvs
     - +0.106 ns
     - 0
     - +0.042 ns
     - 0
     - not run (router 0)
     - 211,637 um2 (routed)
     - second_base.rst; electrical failed at the test_mode pad (1.222 ns against 1.2)
   * - second base, pass C, ``link_framer``
     - ``link_framer``
     - b9ba887
     - sign-off
     - +0.331 ns
     - 0
     - +0.115 ns
     - 0
     - 0
     - 39,788 um2 (routed, 473.6 um2 of spares), 306 decaps
     - second_base.rst; SIGNOFF PASS, 27 passed
   * - second base, pass C
     - ``glazingbar``
     - b9ba887
     - sign-off, drc in a run of its own
     - +0.082 ns (flat -0.278 ns)
     - 0 (flat -5.63 ns)
     - +0.052 ns
     - 0
     - see second_base.rst
     - 215,589 um2 (routed, 2,819.6 um2 of spares), 30,117 decaps
     - second_base.rst; open on the 'tool:' row; flat timing fails at the framer inputs
   * - second base, pass D (post-route sessions again)
     - ``glazingbar``
     - bd92c0f, on pass C's routed database
     - sign-off's timing and electrical checks, the utilization and flat-timing scripts
     - +0.086 ns (flat -0.119 ns)
     - 0 (flat -1.08 ns)
     - +0.036 ns
     - 0
     - not run
     - 216,262 um2 (routed, 2,819.6 um2 of spares), 30,112 decaps
     - second_base.rst; electrical failed at an SRAM bit-mask pin (0.658 ns against 0.595), flat timing at the core reset into framers 12 and 13
   * - second base, pass E (post-route sessions again)
     - ``glazingbar``
     - 9add94c, on pass C's routed database
     - sign-off's timing and electrical checks, the utilization and flat-timing scripts
     - +0.120 ns (flat +0.120 ns)
     - 0
     - +0.049 ns
     - 0
     - not run
     - 216,494 um2 (routed, 2,819.6 um2 of spares)
     - second_base.rst; utilization 60.06% against 60.05%
   * - second base, pass F (post-route sessions again)
     - ``glazingbar``
     - 09194ff, on pass C's routed database
     - sign-off's timing, electrical, power and IR checks, and every project script
     - +0.120 ns (flat +0.120 ns)
     - 0
     - +0.051 ns
     - 0
     - not run
     - 215,959 um2 (routed, 2,819.6 um2 of spares), 30,107 decaps
     - second_base.rst; every script passes, utilization 60.04%
   * - release 1.3 run, ``link_framer``
     - ``link_framer``
     - 09194ff
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.331 ns at slow
     - 0
     - +0.115 ns
     - 0
     - 0
     - 39,788 um2 (routed, 473.6 um2 of spares), 306 decaps
     - release_1_3.rst; SIGNOFF PASS, 27 passed; mutants 30 of 30 and 19 of 20
   * - release 1.3 run
     - ``glazingbar``
     - 09194ff
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.120 ns at slow (flat +0.120 ns)
     - 0
     - +0.051 ns fast (func), +0.063 ns fast (shift)
     - 0
     - 0
     - 215,959 um2 (routed, 2,819.6 um2 of spares), 30,107 decaps
     - release_1_3.rst; final DEF equal to pass F's; SIGNOFF OPEN on the 'tool:' row only; every script passes
   * - BC0 filter ECO, development build
     - ``glazingbar_eco``
     - 4c7d33d (the layout of 4af4cc9)
     - sign-off (GDS) of the metal-only ECO on release 1.3's top of pass F
     - +0.120 ns at slow (flat +0.120 ns)
     - 0
     - +0.051 ns fast (func), +0.063 ns fast (shift)
     - 0
     - 0
     - 215,959 um2, no cell added, removed, resized or moved; 30 nets rerouted
     - bc0_filter_layout.rst; SIGNOFF FAIL on ``record`` only (the ECO's rows held release 1.2's figures, recorded again in 4c7d33d), routing open on its 'tool:' row; every ECO script passes
   * - rehearsal of the release 1.4 run
     - ``glazingbar_eco``
     - 85e346b
     - sign-off (GDS), ``make signoff`` from a clean clone
     - +0.120 ns at slow (flat +0.120 ns)
     - 0
     - +0.051 ns fast (func), +0.063 ns fast (shift)
     - 0
     - 0
     - 215,959 um2, no cell added, removed, resized or moved; 30 nets rerouted
     - bc0_filter_layout.rst; layout byte for byte the development build's; SIGNOFF FAIL on ``record`` only (rows recorded again in 4c7d33d, after the run started); every script passes; "sign-off: 1 steps failed"
   * - third base, first build
     - ``glazingbar``
     - 5fa032f (record rows of 8e13a2a not yet in)
     - sign-off (GDS), ``make signoff`` in the development checkout
     - +0.116 ns at slow
     - 0
     - -0.073 ns fast (capture), 16 endpoints
     - 0
     - 0
     - 217,840 um2
     - third_base.rst; SIGNOFF FAIL on crossings (capture entry missing), slack (capture hold at fast) and record; ``link_framer`` SIGNOFF PASS; utilization 60.10%
   * - third base, second build
     - ``glazingbar``
     - 5f67d9e (record rows of 8e13a2a)
     - sign-off (GDS), ``make signoff`` from the first build's shift sessions
     - +0.049 ns at slow (flat +0.049 ns)
     - 0
     - +0.035 ns fast (capture), +0.042 ns fast (shift), +0.083 ns slow (func)
     - 0
     - 0
     - 223,741 um2
     - third_base.rst; SIGNOFF FAIL on record (cell area and wire length); hold buffers 9.38%, utilization 60.27%, 11 SRAM-pin delay cells beyond 40 um
   * - third base, third build, ``link_framer``
     - ``link_framer``
     - 3788895
     - sign-off (GDS), ``make signoff`` in a development checkout
     - +0.331 ns at slow
     - 0
     - +0.115 ns
     - 0
     - 0
     - 39,788 um2
     - third_base.rst; SIGNOFF PASS, 28 passed
   * - third base, third build
     - ``glazingbar``
     - 3788895
     - sign-off (GDS), ``make signoff`` from the second build's folder, every post-route session again
     - +0.116 ns at slow (flat +0.116 ns)
     - 0
     - +0.056 ns fast (func and capture), +0.059 ns fast (shift)
     - 0
     - 0
     - 218,153 um2
     - third_base.rst; SIGNOFF OPEN on the 'tool:' row only; utilization 60.10% and 11 SRAM-pin delay cells beyond 40 um missed, the other scripts pass
   * - fourth base, trial with a 0.25 ns SRAM clock lead
     - ``glazingbar``
     - e26fd4e
     - stopped in the first shift session, in a clean clone
     - -0.051 ns at slow (clock tree, placement wires)
     -
     - -0.355 ns (clock tree, before repair)
     -
     -
     - 218,196 um2 after the fast session
     - fourth_base.rst; the routed SRAM pins of banks 6 and 7 fell more than 0.5 ns ahead of the latest sink and got a delay pair back, and the fast session delayed 316 SRAM inputs (utilization 60.11% at that stage)
   * - fourth base, clean run, ``link_framer``
     - ``link_framer``
     - 6604267
     - sign-off (GDS), ``make signoff`` in a clean clone
     - +0.331 ns at slow
     - 0
     - +0.115 ns
     - 0
     - 0
     - 39,788 um2
     - fourth_base.rst; SIGNOFF PASS, 27 passed
   * - fourth base, clean run
     - ``glazingbar``
     - 6604267 (record rows of 12b10df)
     - sign-off (GDS), ``make signoff`` in a clean clone
     - +0.131 ns at slow (flat +0.131 ns)
     - 0
     - +0.050 ns fast (func and capture), +0.064 ns fast (shift)
     - 0
     - 0
     - 216,766 um2
     - fourth_base.rst; SIGNOFF FAIL on record (excepted endpoints and wire length, recorded again); utilization 60.06% and 11 SRAM-pin delay cells beyond 40 um missed, the other scripts pass
   * - fourth base, top sign-off again
     - ``glazingbar``
     - 12b10df
     - sign-off (GDS), ``signoff run`` on the clean run's build
     - +0.131 ns at slow
     - 0
     - +0.050 ns fast (func and capture), +0.064 ns fast (shift)
     - 0
     - 0
     - 216,766 um2
     - fourth_base.rst; SIGNOFF OPEN on the 'tool:' row only, record 21 of 21
   * - fifth base, clean run
     - ``link_framer``
     - da7eb57
     - sign-off (GDS), ``make signoff`` in a clean clone
     - +0.331 ns at slow
     - 0
     - +0.115 ns
     - 0
     - 0
     - 39,788 um2
     - fifth_base.rst; SIGNOFF PASS, 27 passed
   * - fifth base, clean run
     - ``glazingbar``
     - da7eb57 (record rows of c195874)
     - sign-off (GDS), ``make signoff`` in a clean clone
     - +0.139 ns at slow (flat +0.139 ns)
     - 0
     - +0.054 ns fast (shift), +0.062 ns fast (func and capture)
     - 0
     - 0
     - 222,904 um2
     - fifth_base.rst; SIGNOFF FAIL on record (cell area, recorded again); no antenna ratio over 200 and no recommended-rule marker on the GDS; utilization 60.24% and 39 SRAM-pin delay cells beyond 40 um missed, the other scripts pass
   * - fifth base, top sign-off again
     - ``glazingbar``
     - c195874
     - sign-off (GDS), ``signoff run`` on the clean run's build
     - +0.139 ns at slow
     - 0
     - +0.054 ns fast (shift), +0.062 ns fast (func and capture)
     - 0
     - 0
     - 222,904 um2
     - fifth_base.rst; SIGNOFF OPEN on the 'tool:' row only, record 21 of 21
