Top: sixth pass, hold cells at the SRAM pins, clock slew after reroutes, drive margin
====================================================================================

The fifth pass (``runs/top_fifth_pass.rst``) left four misses in the top's sign-off: hold at one SRAM data input,
slew at two SRAM data inputs, clock slew at three registers, and the utilization script.
Their causes were traced on that pass's routed database (``build`` of the fifth pass, flow of ec93d98), and the
repair stages on the routed database (``eco_slow`` onward) were run again from its ``eco.odb`` with the changed
scripts, each trial in a build of its own.
Figures marked *flow* come from the flow's own extraction (``flow/extract.tcl``, the method sign-off uses) read in
an OpenSTA session of its own, one corner a session; figures marked *sign-off* from ``signoff run``.

Causes
------

Hold at bank 0's ``A_DIN[20]`` (-0.080 ns at slow in sign-off).
The net of ``place5019`` (``sg13g2_buf_4``) fed ``A_DIN[20]`` and ``A_DIN[36]`` of bank 0 and two cells.
The fast session found ``A_DIN[36]`` short of hold and gave it a delay cell placed at the driver, which took the
long wire to that pin off ``place5019``.
The buffer then ran faster, and ``A_DIN[20]``, which had met the margin in both slow sessions, read -0.069 ns at
slow on the extraction of the fast session's result; no later functional session runs at slow.

.. code-block:: text

   after eco_slow2, fast:  net5018 loads hold6577/A place5018/A A_DIN[20] A_DIN[36]   A_DIN[20] hold +0.062 (fast)
   after eco_fast,  slow:  net5018 loads hold_sram_eco_fast577359/A hold6577/A place5018/A A_DIN[20]
                           A_DIN[20] hold -0.069 (slow), library hold time 0.935 ns

Slew at bank 1's ``A_DIN[15]`` and ``A_DIN[16]`` (1.03 ns at slow, limit 0.595).
Each was driven by one of those delay cells (``sg13g2_dlygate4sd1_1``), placed at the driver, so the weakest cell
drove the whole wire to the pin: 128 fF and 0.66 ns at its output on the flow's extraction.

Clock slew at typical (173 ps at ``g_link[5].u_stage.align_a_reg/CLK``, 155 ps at two registers of ``g_link[9]``).
The leaf ``clock_balance_net_1105801`` (an ``sg13g2_buf_8`` driving registers from x = 1468 to 2202 um) had
168 ps at slow before the first slow session, under the step's 180 ps, and 227 ps once that session had routed it
again; the second slow session took only the skew step.
The ``g_link[9]`` registers came from the skew step itself, which gave one delay cell and buffer to early sinks
of one leaf 720 um apart.

Capacitance at ``_6732_/Y`` (``sg13g2_inv_1``, limit 300 fF at slow), met in the fifth pass's sign-off and missed
by the first trial below.
The inverter stands 420 um from its two loads and its route detours; the sessions' reroutes of neighbouring nets
moved its net's capacitance at slow from 294 fF (before the first session) to 269, 286 and then 311 fF.

Changes (commit 01070aa)
------------------------

- SRAM inputs with less than ``ECO_SRAM_HOLD_MARGIN`` = 0.08 ns of hold slack get their delay cell at the SRAM
  pin, so it drives only the pin and the driver keeps its wire and load.
- The second slow session repeats the clock slew step before the skew step.
- Early sinks that the skew step delays are taken in groups within 150 um, each with its own delay cell and buffer.
- The drive repair on the extraction counts standard-cell outputs of data nets from 85% of their capacitance
  limit (``ECO_DRIVE_CAP_MARGIN`` = 0.15); clock nets stay with the clock corrections.

Trials on the fifth pass's routed database
------------------------------------------

Each trial ran ``make build/glazingbar/eco_antenna.odb`` in a copy of the fifth pass's build; flow figures of
the result (func setup at slow; func and shift hold at slow / typical / fast).

.. list-table::
   :header-rows: 1

   * - trial
     - threads
     - func setup, slow
     - func hold
     - shift hold
     - electrical and clock slew
   * - fifth pass as signed off (ec93d98)
     - 8
     - +0.248 ns (sign-off +0.155)
     - -0.080 / -0.036 / -0.023 ns
     - +0.275 / +0.136 / +0.069 ns
     - slew 2 SRAM pins; clock slew 173 ps at typical
   * - A1: hold cells at the pin, margin 0.08 ns, slew step in the second session, grouped early sinks
     - 8
     - +0.247 ns
     - +0.120 / +0.086 / +0.048 ns
     - +0.247 / +0.112 / +0.050 ns
     - ``_6732_/Y`` 311 fF against 300 at slow; register clock slew at typical at most 141 ps
   * - B1: as A1 with a margin of 0.05 ns
     - 6
     - +0.249 ns
     - +0.075 / +0.059 / +0.040 ns
     - +0.231 / +0.102 / +0.047 ns
     - capacitance not listed in full
   * - A2: as A1 with the drive repair from 85% of the capacitance limit (01070aa)
     - 8
     - +0.347 ns
     - +0.140 / +0.094 / +0.057 ns
     - +0.259 / +0.127 / +0.064 ns
     - no slew or capacitance violator; register clock slew at typical at most 141 ps

In A1 the fast session delayed 110 SRAM inputs and routed 231 nets again; in B1, 67 and 158.
A2 sized 52 drivers in the first slow session (41 without the margin) and 4 in the second.
Its ``core_clk`` skew on the flow's figures (rising arrivals without OCV, SRAM and framer pins included) was
0.481 ns at slow, 0.321 ns at typical and 0.225 ns at fast.
The pre-check's fanout list names 26 drivers over 8 pins, all with antenna diodes among their loads; none has
more than 8 loads without them, and sign-off counts no diode.
A1's margin was kept over B1's for its larger hold slack at every corner in both modes, at the cost of 43 more
delay cells at fast.

Utilization: the framer's clock buffers
---------------------------------------

The fifth pass counted 60.5% against the utilization script's bar of 60% (857,449 um2 of standard cells over both
levels and 1,200,819 um2 of SRAM over the 3,402,697 um2 core); 60% needs 16,650 um2 less.
By cell class (``sg13g2_tielo``, ``tiehi``, fill, decap, tap and antenna cells left out, as the script does):

.. code-block:: text

   glazingbar   registers 93,939  clock tree 20,731  hold cells 14,956  repair buffers 14,000
                balancing cells 10,549  tie cells 8,245  other logic ~47,000     (209,404 um2)
   link_framer  registers 24,195  logic 8,970  clock tree 3,241  repair buffers 2,062
                hold cells 1,127  other buffers 902                              (40,503 um2, x 16)

Every clock buffer of the framer was an ``sg13g2_buf_8`` (131 of them, most driving four registers), since the
framer's trees take ``CTS_ROOT_BUFFER`` at every level. With ``sg13g2_buf_4`` (a framer flow from the fifth
pass's placement at four threads, then ``signoff run signoff/link_framer.toml``):

.. code-block:: text

                       sg13g2_buf_8 (fifth pass)   sg13g2_buf_4 (c646757)
   cell area           40,503 um2                 39,318 um2
   clock buffers       3,110 um2                  2,050 um2
   power, workload     1.183 mW                   1.013 mW
   setup / hold        +0.117 / +0.118 ns         +0.414 / +0.128 ns
   insertion, slow     0.989 ns                   1.069 ns
   sign-off            SIGNOFF PASS               every check passes but record, then renewed

Over 16 framers the change takes 19,040 um2 off the chip's count, which brings the fifth pass's figure to about
59.9% before the top is placed again with the new views.
The 52% start was counted at synthesis, before scan replaced every register (about 3 points of the core), which
the bar's reasoning (hold buffers and a clock tree) leaves out.

Clean run of 6f268b9
--------------------

``make signoff`` from a clean clone of 6f268b9 (the repair of 01070aa, the framer as in the fifth pass) at eight
threads, 06:09 to 08:52, with a framer trial beside it for part of the time.
Its repair stages gave the same figures as trial A2 to the picosecond.

.. code-block:: text

   link_framer  SIGNOFF PASS: 28 passed (record within 2%: cell area 40,503 um2, setup +0.117 ns)
   glazingbar   PASS  lock, rebuilt, size, design, equiv, structure, crossings, antenna, bench, placement,
                      parasitics, electrical (19 of 19), slack (36 of 36), corners, constrained, clocks (19 of 19),
                      exceptions, sdc, grid, power, coverage, gatesim, rtl, macros, ir, mutants, lvs (25 of 25),
                      drc (3 of 3, 5678 s), levels
                OPEN  routing  top_layer, the 'tool:' row
                OPEN  record   runs/signoff.csv has no row for glazingbar
                SIGNOFF OPEN glazingbar (not signed off): 30 passed; open: routing, record

   func setup   +0.156 / +0.178 / +0.235 ns (slow / typical / fast; the link data outputs; register paths +0.347 at slow)
   func hold    +0.084 / +0.094 / +0.057 ns (SRAM inputs +0.140 / +0.094 / +0.057)
   shift hold   +0.259 / +0.127 / +0.064 ns
   clock slew   126 ps at typical (at most 150), 0 of 1495 pins over
   power        99.33 mW at typical in the workload; IR drop 0.396% (4.75 mV)

The project's scripts on the same outputs:

.. code-block:: text

   scan shift      PASS  16 chains, lengths 471 to 472, 1432 shift cycles
   reset xcheck    PASS  every output pin known from 2 ns to 56353 ns
   flat timing     PASS  func setup +0.156, hold +0.084 (slow) / +0.058 (fast); shift hold +0.259 / +0.064
   clock tree      PASS  core_clk rise skew 0.479 ns at slow (0.321 typical, 0.226 fast), insertion 2.720 ns
   link skew       PASS  spread 0.126 ns at slow, 0.034 ns at fast; worst offset 0.278 / 0.383 ns
   hold buffers    PASS  top 7.45%, framer 2.78%, chip 3.92%; balancing cells 5.02% of the top
   utilization     FAIL  60.5% (858,434 um2 of cells), against at most 60%
   electromigration, top layer  PASS

This run leaves the utilization script as the only failing step, and the 'tool:' row and the top's record as the
only open sign-off items.

Clean run of c646757 (framer with sg13g2_buf_4), stopped at the fill step
-------------------------------------------------------------------------

``make signoff`` from a clean clone of c646757 at eight threads, 07:04 to 08:29.
The framer's sign-off passed (SIGNOFF PASS, 28 passed, its record renewed in that commit).
The top stopped at the fill step:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    place5307 (sg13g2_buf_1) overlaps _5470_ (sg13g2_inv_2)
   [ERROR DPL-0033] detailed placement checks failed.

``_5470_`` is a first-stage gate of the read multiplexer, fixed (FIRM) in its SRAM channel by the floorplan.
The drive step of the first slow session, now counting from 85% of the capacitance limit, made it an
``sg13g2_inv_2``; the ECO's legalisation moves only new and resized cells and leaves FIRM cells where they are,
so the wider cell overlapped its neighbour, and no step before the fill checked the placement.
The flow's figures on that run's repair result (before the fill step) were: func setup +0.148 ns at slow, func
hold +0.084 / +0.068 / +0.038 ns, shift hold +0.199 / +0.118 / +0.050 ns, no slew or capacitance violator,
register clock slew at typical at most 145 ps, ``core_clk`` skew 0.507 ns at slow.
Commit 44af49f frees a resized FIRM cell for the legalisation (three such gates in the next trial) and checks the
placement at the end of each session.

Clean run of 44af49f
--------------------

``make signoff`` from a clean clone of 44af49f (the framer with ``sg13g2_buf_4`` clock buffers, the repair with the
fix above) at eight threads, 08:30 to 10:57 (``sign-off: 0 steps failed``): the framer to its GDS in 37 minutes and its sign-off in 19 more,
the top to its GDS in 65 minutes (placement to the routed database in 19, the repair on the routed database in
32), and the top's sign-off from 09:37 to 10:55 (DRC 78 minutes).
The routed top's global route (``build/glazingbar/route.log``; the repair after it reroutes incrementally and prints
no new table), then a detailed route of 14.7 minutes ending with 0 violations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          678667         48176            7.10%             0 /  0 /  0
   Metal3          840171         64869            7.72%             0 /  0 /  0
   Metal4          744842         30350            4.07%             0 /  0 /  0
   Metal5          882100         25494            2.89%             0 /  0 /  0
   Total          3145780        168889            5.37%             0 /  0 /  0
   worst slack max -2.230 (before the repair at global route), -0.201 after it

A trial of the first slow session at four threads on the routed database of c646757 freed three resized fixed gates
(``_4510_``, ``_4531_``, ``_5470_``) and passed its placement check; that trial was stopped after the check.

.. code-block:: text

   link_framer  SIGNOFF PASS: 28 passed (record within 2%: cell area 39,318 um2, setup +0.414 ns, hold +0.128 ns)
   glazingbar   PASS  lock, rebuilt, size, design, equiv, structure, placement, antenna, bench, crossings,
                      coverage, rtl, grid, parasitics, electrical (19 of 19), slack (36 of 36), corners,
                      clocks (19 of 19, clock slew 146 ps at typical), constrained, sdc, exceptions, macros,
                      power, gatesim (22 of 22), ir, lvs (25 of 25), mutants, drc (3 of 3, 0 markers), levels, goals
                OPEN  routing  top_layer, the 'tool:' row
                OPEN  record   runs/signoff.csv has no row for glazingbar
                SIGNOFF OPEN glazingbar (not signed off): 30 passed; open: routing, record

   func setup   +0.123 / +0.180 / +0.237 ns (slow / typical / fast), from u_schedule.read_select[0]_reg at slow
   func hold    +0.080 / +0.064 / +0.034 ns (SRAM input A_DIN[20] of bank 0 +0.081 / +0.064 / +0.034)
   shift hold   +0.198 / +0.124 / +0.051 ns
   power        96.35 mW at typical in the workload (framers 16 x 1.013 mW); IR drop VDD 0.27%, VSS 0.24%

The project's scripts on the same outputs:

.. code-block:: text

   scan shift      PASS  16 chains, lengths 471 to 472, 1432 shift cycles, no domain reset moved
   reset xcheck    PASS  every output pin known from 2 ns to 56353 ns
   flat timing     PASS  func setup +0.121 ns, hold +0.080 (slow) / +0.034 (fast); shift hold +0.198 / +0.049
   clock tree      PASS  core_clk rise skew 0.484 ns at slow (0.314 typical, 0.252 fast), insertion 2.773 ns
   link skew       PASS  spread 0.226 ns at slow, 0.075 ns at fast; worst offset 0.289 / 0.385 ns
   hold buffers    PASS  top 6.85%, framer 2.95%, chip 3.92%; balancing cells 5.37% of the top
   utilization     PASS  59.9% (838,501 um2 of cells)
   electromigration, top layer  PASS

After the GDS was written and while the top's sign-off ran, a ``make picture`` in a second clone of the same
commit with the same build directory found the extractions on the routed top older than that clone's
``flow/extract.tcl`` (extraction targets follow dates, and a SPEF carries its date, so the signatures changed) and
rebuilt ``eco_slow``, ``eco_slow2`` and ``eco_fast`` at two threads; it was stopped in ``eco_shift_slow`` before
that stage wrote its database.
The final database, netlist, DEF and GDS (09:27 to 09:35) were not touched.
So that the run's later steps (the scan and reset simulations and the checks) read that final database rather
than rebuild the repair from the changed stages, the dates of ``eco_shift_slow.odb`` and
``eco_shift_fast_input.spef`` were set to the present; their content is the run's own.
The logs of those four sessions in the build are the second make's.
The top's row of ``runs/signoff.csv`` was written from this layout by ``signoff run signoff/glazingbar.toml --only
bench,size,placement,routing,power,slack --record`` in the second clone, as sign-off directs for a changed record,
and committed after the run; the run itself had no row to compare with.
