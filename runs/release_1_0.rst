Release 1.0: make signoff from a clean checkout
===============================================

The release run started from a clean clone of e7ff7db at 17:36 and ended with commit ef5bb72, whose flow, RTL, constraints and checks are those of c2e4c6f.
It ran at eight threads for the top and four for ``link_framer``, on the machine shared with other jobs.
It was not one uninterrupted ``make signoff``, and the steps are listed here as they ran.

.. list-table::
   :header-rows: 1

   * - step
     - commit of the inputs
     - time
     - result
   * - ``link_framer`` from RTL to GDS and its sign-off (first step of ``make signoff``)
     - e7ff7db (no framer input changed later)
     - 17:36 to 18:16
     - SIGNOFF PASS, 28 checks passed, gate-level 22 of 22, mutants and coverage passing
   * - the top to its detailed route
     - e7ff7db
     - 18:16 to 18:31
     - stopped by hand to take the repair of setup on the extraction (1972fc8)
   * - repair stages and GDS
     - 1972fc8 and 07461cb
     - 18:31 to 19:01
     - used only for a partial sign-off, which showed shift hold at the framers' scan inputs, and for the pending list
   * - the top again from placement to GDS
     - f2f5107 (the constraints changed, so every stage from placement ran again)
     - 19:26 to 20:28
     - no global-route overflow, no router violation, GDS with seal ring and fill
   * - the top's sign-off (``signoff run signoff/glazingbar.toml``, the second step of ``make signoff``)
     - c2e4c6f, pending list of ef5bb72
     - 20:29 to 21:59
     - SIGNOFF FAIL: 26 checks passed, slack failed on the stale shift-hold row, and routing, antenna, clocks, electrical and record open on their pending rows
   * - the project's scripts (``make scan-sim-final reset-xcheck-final checks``, the third step)
     - ef5bb72
     - 20:55 to 21:00, while the top's DRC ran
     - scan shift and four-state reset simulations pass; flat timing, clock skew and utilization fail as listed below

The framer's sign-off was not repeated before the top's, because none of its inputs changed after its own step.
``signoff run --release`` was not run, because the top is not signed off.

Top flow
--------

The top took 63 minutes from placement to GDS on eight threads.
Global routing found no overflow, the router ended without violations, and the repair stages on the routed database ended without violations too.

.. code-block:: text

   eco_slow   worst slack max -0.993 (extracted)   sized on the extraction: +0.119   32 hold buffers
   eco_fast   13 hold buffers
   eco_shift_slow   worst slack min -0.839 (shift)   4 hold buffers
   eco_shift_fast   worst slack min -0.390 (shift)   1 hold buffer

The repair of setup by sizing on the extracted wires read +0.12 ns in its session, and sign-off reads -0.96 ns after the changed nets are routed again.
The worst paths run from ``sram_allow_reg`` through the enable terms that the eight banks share, along the SRAM column, where a ``sg13g2_buf_2`` drives 527 fF and a ``sg13g2_buf_1`` 279 fF of routed wire.
The estimate-based repair sees these nets 1.6 ns faster than the extraction, so it leaves them unbuffered, and only sizing works on the extraction.

Sign-off of the top
-------------------

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 5418 s
   FAIL  slack        35 of 37 items passed, 155 s
         fail pending/hold/shift/*: nothing fails under the pending row glazingbar:slack:hold/shift/*: remove the row
         fail setup/func/slow_1p08V_125C: -0.96478 ns (at least 0), sram_allow_reg/Q to u_schedule.schedule_fired_reg/D; 35 of 3185 endpoints miss
   SIGNOFF FAIL glazingbar (not signed off): 26 passed; failed: slack; open: routing, antenna, clocks, electrical, record

The pending list was read at the start of the run and still held the shift-hold row, written from a partial sign-off of the layout before the shift-mode sessions.
Those sessions repaired shift hold (+0.20, +0.09 and +0.013 ns at slow, typical and fast), so the row was stale and is removed in ef5bb72.
The slack group was run again on the same outputs with that list (``--only slack``) and gave OPEN: the setup miss on its pending row and nothing else (SIGNOFF PARTIAL, since one group ran).

.. list-table::
   :header-rows: 1

   * - figure
     - second pass, signed off
     - release run
   * - setup, func, slow / typical / fast
     - -3.69 ns (59 endpoints) / met / met
     - -0.96 ns (35 endpoints) / +0.17 ns / +0.23 ns
   * - hold, func, slow / typical / fast
     - -0.74 / -0.49 / -0.32 ns
     - +0.076 / +0.076 / +0.059 ns
   * - hold, shift, slow / typical / fast
     - -0.10 ns at slow
     - +0.20 / +0.09 / +0.013 ns
   * - recovery and removal
     - -0.29 ns and -0.14 ns
     - met
   * - link window (output setup and hold, 5% OCV)
     - -0.06 ns
     - met, worst +0.09 ns
   * - slew, capacitance and fanout pins over at slow
     - 241, 120, 0
     - 116, 20, 1
   * - clock slew at typical
     - 562 ps, one pin
     - 214 ps, seven pins
   * - antenna nets
     - 8
     - 2
   * - router violations, LVS, DRC
     - 5 Metal5 shorts, one LVS short, DRC clean
     - 0, LVS clean, DRC clean
   * - equivalence of the framers' scan inputs
     - 16 pins differ
     - equal
   * - power at typical, IR drop
     - 98.1 mW, 0.33%
     - 99.2 mW, 0.35%

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-sim-final``
     - PASS, 16 chains of 471 and 472 cycles, no domain reset moved
   * - ``make reset-xcheck-final``
     - PASS, every output pin known from 2 ns to 56.4 us
   * - ``checks/flat_timing.py``
     - FAIL, func setup -0.965 ns at slow, as the top's own sign-off
   * - ``checks/clock_tree.py``
     - FAIL, skew 0.675 ns rising at slow (0.359 ns at typical); insertion 2.771 ns at slow passes
   * - ``checks/link_skew.py``
     - PASS, spread 0.077 ns at slow and 0.024 ns at fast, each pad within 0.27 and 0.37 ns of its clock
   * - ``checks/hold_buffers.py``
     - PASS, top 5.95%, framer 2.78%
   * - ``checks/utilization.py``
     - FAIL, 60.4% against the bar of 60%
   * - ``checks/electromigration.py``
     - PASS
   * - ``checks/top_layer.py``
     - PASS

``make views`` built the 24 hand-off files of both levels from the routed databases in 1.5 minutes (20:53 to 20:55).
Not run: ``signoff run --release`` at either level.
