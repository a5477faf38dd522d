Top: fifth pass, fitted wire capacitance, repair on the extraction, clock corrections
=====================================================================================

The fifth pass ran from a clean clone of 9a6fe13 (``make signoff`` at eight threads, 23:25), through the
detailed route and the antenna stage that follows it.
The repair stages on the routed database (``eco_slow`` onward) were then run again three times with the
scripts of later commits, each from the same routed database, since stage signatures left every earlier stage
up to date: 2339e8a (latch fanout), 2a2eccc and 55be980 (first and second form of the repair on the
extraction), and ec93d98 (second slow session, SRAM hold cells).
Figures marked *flow* come from the flow's own extraction (``flow/extract.tcl``, the method sign-off uses) read in
an OpenSTA session of its own; figures marked *sign-off* from ``signoff run``.

Changes
-------

- Wire capacitance per layer fitted on the release extraction (``runs/wire_rc_calibration.rst``): Metal5 from
  0.086 to 0.203 fF/um at slow, Metal4 from 0.166 to 0.214, in every stage of the top.
- The crossing timer's own phase register kept, so that divider 1's copy is no longer merged into it
  (design review C-2): eight phase registers for each bit, counted by ``make check-phase-copies``.
- The antenna stage repeats repair and detailed route while violations remain, up to three rounds.
- Repair on the routed database, reworked from the cause found below.
- Post-route clock corrections on the extraction (``flow/eco_clock.tcl``).

Placement to detailed route
---------------------------

.. code-block:: text

   placement, estimate        worst slack max  +1.540  worst slack min +0.088
   clock tree, estimate       worst slack max  -0.078  worst slack min -0.337
   global route, before repair  worst slack max -3.039 (release 1.0: -1.560)
   global route, after repair   worst slack max -0.182 (release 1.0: +0.098)
   overflow 0 on every layer; detailed route 5 iterations (7820, 3568, 3158, 108, 0), 14.5 min, 0 violations
   extraction of the routed top, slow, func   worst slack max -0.316, TNS -0.579 (release 1.0: -0.993, -10.6)

With the fitted capacitance the repair on the global routes saw the SRAM column's long nets 2.9 ns slower
before repair than the release's flow did, and the routed top came within 0.32 ns, on seven read-data paths
from ``u_schedule.read_select[0]_reg``, where small buffers and ``a21oi_1``/``a22oi_1`` gates drive 110 to 270 fF.
The global route's figure after repair is set by the output stage's paths from ``core_clk`` into the divided
clocks, whose hold repair in the two-corner session placed 91 hold buffers: the known effect of a divided clock's
latency in a session with two corners, which the single-corner sessions on the routed database then repair.

Repair on the routed database
-----------------------------

Release 1.0's slow session sized setup on the extraction with ``repair_timing``. Its closing figure was
+0.12 ns; the extraction of its result read -0.93 ns. A session that replaced one cell by hand
(``replace_cell place5318 sg13g2_buf_4``) kept the net's extracted wire and moved the worst slack from -0.316
to -0.041 ns, so the loss comes from ``repair_timing`` re-estimating the nets it changes from the placement,
not from the routes.

.. list-table:: attempts on the routed database, slow corner, func, flow figures after the session's reroute
   :header-rows: 1

   * - attempt
     - on
     - worst setup after
     - cause read from the paths
   * - release 1.0: ``repair_design`` and ``repair_timing`` on the placement estimate, ``repair_timing`` sizing on the extraction
     - release top
     - -0.930 ns (from -0.993)
     - the estimate reads the column nets 1.1 ns fast; the sizing's figure rests on re-estimated nets
   * - the same with the estimate's wire capacitance times 1.5
     - release top
     - -1.442 ns, hold -0.432 ns
     - 301 buffers and 751 rerouted nets; ``inv_8`` at ``read_select`` then drove 674 fF
   * - fitted capacitance, ``repair_design`` on the estimate, own sizing loop on the extraction (55be980's predecessor, 2a2eccc)
     - fifth pass
     - -1.402 ns
     - ``repair_design`` split nets that antenna diodes took over eight pins with ``sg13g2_buf_1``, which drove 403 fF once routed; sign-off counts no diode as a load
   * - no repair on the estimate; sizing and drive fixes on the extraction (``flow/eco_size.tcl``, 55be980)
     - fifth pass
     - +0.302 ns, hold +0.130 ns
     - four cells sized on the read path, 41 drivers of pins over their limits sized
   * - the same with a second slow session on the first one's extraction, delay cells at SRAM inputs short of hold (ec93d98)
     - fifth pass
     - +0.248 ns; hold -0.080 ns at one SRAM input
     - signed off below
   * - the same with SRAM hold cells at the pin and a 0.15 ns margin, early clock sinks delayed in groups (8465a86, reverted)
     - fifth pass
     - -0.320 ns (one endpoint); hold met at every corner in both modes
     - 365 SRAM inputs got a delay cell at fast and 703 nets were routed again; a fanout net then missed slew by 0.13 ns at slow

The layout of 55be980 was signed off in part (``signoff run``, stopped after the checks that follow, to make room
for the next layout): setup passed at every corner, electrical failed on one pin (``_6732_/Y``, 321 fF at slow
against 300, which the flow's check had not listed), hold at fast missed by 0.027 ns on three SRAM data inputs
of bank 1 (the fast session's ``repair_timing`` read them as met and inserted nothing), and clock slew at
typical missed by 23 ps at ``g_link[5].u_stage.align_a_reg/CLK``. DRC, LVS, gate-level and mutants were not run
on it.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
   OPEN  slack        35 of 36 items passed   hold/func/fast_1p32V_m40C: -0.027064 ns, 3 of 3140 endpoints
   OPEN  clocks       17 of 19 items passed   slew/func/typ_1p20V_25C: 172.99 ps (at most 150), 1 of 1495 pins
   PASS  antenna, crossings, equiv, bench, coverage, parasitics, corners, placement, power, constrained, grid,
         sdc, exceptions, macros; OPEN routing (the 'tool:' row)

The flow's own figures for that layout: top-level ``core_clk`` skew 0.625 ns at slow, the latest sink a link
stage register behind a buffer that the clock-slew step had added, read without its wires in the session that
added it.

The layout of ec93d98
---------------------

Its repair stages took 35 minutes at eight threads from the routed database to the GDS:

.. code-block:: text

   eco_slow     extraction -0.316 / -0.044 (setup / hold, ns); 4 cells sized, 41 drivers sized, 14 clock buffers
   eco_slow2    extraction +0.238 / +0.065; skew step: latest sink 2.774 -> 2.696 ns, 16 early sinks delayed
   eco_fast     extraction hold -0.062; 68 SRAM inputs delayed, 14 hold buffers
   eco_shift_slow  hold -0.851 (shift); 12 framer scan inputs delayed, 11 hold buffers
   eco_shift_fast  hold -0.110 (shift); 2 framer scan inputs delayed, 6 hold buffers
   eco_antenna  20 violations, 3 after the first round, 0 after the second

Its sign-off: ``signoff run signoff/glazingbar.toml`` (``make signoff-glazingbar``) on the GDS of the flow of
ec93d98, with the pending list written from the flow's own figures before it started (02:06 to 04:23).

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, equiv, crossings, bench, placement, antenna, coverage,
         parasitics, corners, constrained, grid, exceptions, sdc, power, rtl, macros, gatesim, ir, mutants
   OPEN  electrical  slew/func and slew/shift at slow and typical: 2 pins, u_schedule.g_bank[1].u_bank.u_sram/A_DIN[15]
                     1.026 ns (at most 0.5952), A_DIN[16] 1.005 ns
   OPEN  slack       33 of 36: hold/func at slow -0.079593 ns, typical -0.035739 ns, fast -0.02269 ns,
                     data_q[4]_reg/Q to u_schedule.g_bank[0].u_bank.u_sram/A_DIN[20], 1 of 3140 endpoints
   OPEN  clocks      slew/func and slew/shift at typical: 173 ps (at most 150), g_link[5].u_stage.align_a_reg/CLK, 3 of 1495 pins
   OPEN  routing     top_layer, the 'tool:' row
   ERROR lvs         25 of 26: inside/link_framer, "nothing shows that this macro is clean", since the framer's
                     sign-off of the same run was not yet beside the top's build
   PASS  drc         3 of 3 items passed, 7406 s (the kit's decks with the gap fill)
   FAIL  levels      link_framer: no run of its own has judged this GDS (the same cause as the LVS error)
   SIGNOFF FAIL glazingbar: 25 passed; failed: lvs, levels; open: routing, slack, clocks, electrical, record

The LVS and levels items were run again with the framer's sign-off in place (``signoff run ... --only lvs --out
build/signoff/lvs_recheck`` and ``--only levels --out build/signoff/levels_recheck``): PASS, 25 of 25 and 1 of 1.
With those, every failure of the run stands on a pending row, so the top is OPEN, not signed off.
The worst slack per corner in sign-off: func setup +0.155 / +0.177 / +0.234 ns (slow / typical / fast), func hold
-0.080 / -0.036 / -0.023 ns, shift hold +0.275 / +0.136 / +0.069 ns.

The project's scripts on the same outputs (``make scan-sim-final reset-xcheck-final checks``):

.. code-block:: text

   scan shift      PASS  16 chains, lengths 471 to 472, 1432 shift cycles
   reset xcheck    PASS  every output pin known from 2 ns to 56353 ns
   flat timing     FAIL  func hold -0.080 ns at slow, -0.023 ns at fast; func setup +0.155 ns; shift passes
   clock tree      PASS  core_clk rise skew 0.476 ns at slow (0.317 typical, 0.225 fast), insertion 2.734 ns
   link skew       PASS  spread 0.126 ns at slow, 0.034 ns at fast
   hold buffers    PASS  top 7.14%, framer 2.78%, chip 3.85%
   utilization     FAIL  60.5% against at most 60%
   electromigration, top layer  PASS

The framer's sign-off output (SIGNOFF PASS) was copied in from the first build of this pass, the clone of
9a6fe13, whose framer is the one every later repair run carries; the first call of ``make checks`` failed for want
of it, as did the full run's LVS item.

The attempt of 8465a86 was judged on the flow's figures only and reverted: it met hold everywhere but missed
setup by 0.32 ns on one endpoint and slew on one fanout net, so it traded the hold miss for a setup miss.
Its SRAM hold cells need a margin chosen per corner, not one margin for all three.
