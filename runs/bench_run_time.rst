Bench run time
==============

Sign-off aims at 40 s for all bench runs together, because gate-level runs and mutants repeat them.
The eleven runs simulate 5.44 ms of chip time.
In the last full sign-off of the top they took 39.5 s at 94 to 155 us of chip time per second, while the bench group of this branch (``signoff run --only lock,design,bench -j 3`` beside other jobs, load 4 on 15 cores) took 64.7 s (its figure ``rtl_simulation_s``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
   - Verilator: $finish at 1ms; walltime 17.707 s; speed 79.504 us/s    (phase_sweep, -j 3)
   - Verilator: $finish at 1ms; walltime 10.359 s; speed 135.608 us/s   (phase_sweep, alone)

Cause
-----

A profile of the ``queue_parity`` run (``perf record`` on the bench binary that sign-off built) puts 98% of the time in the evaluation of the design.
The 16 framers take 36% and the evaluation of the clock triggers 21%, since every framer has its own gated clocks for the command entries, queue slots and delay groups.
The bench's own processes and Verilator's timing scheduler take under 1%.
Sign-off sets the simulator options (``-O1``, one thread), the bench dumps no waveforms, and the runs print only their summary and figures.

The bench adds a time step of its own only for the link checker's samples a quarter cycle after a ``core_clk`` edge.
A build with those two samples taken from the first ones saved 4% on ``queue_parity`` and 8% on ``bc0``, and it would drop the check that each bit holds through its half of the link clock, so it was not kept.

The simulated time is set by the ring.
A frame takes 64 ``ring_clk`` cycles (6.4 us), and ``queue_parity`` sends 222 of them, which fill 1.42 ms of its 1.44 ms.
``phase_sweep`` spends most of its 1.40 ms on the ``LOCK`` and reset frames of its 84 phase steps.
Both already keep their frames back to back, and ``queue_parity`` writes only half of each command table for this reason.
A shorter run would leave out phase steps or table entries, which are checks.

Result
------

Nothing was changed.
The aim is met at the speed of the last full sign-off and missed by 25 to 60% when the runs share cores with other jobs, in proportion to the simulator's speed.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - last full sign-off
     - bench group, ``-j 3``
     - one at a time, same load
   * - ``workload``
     - 369 us
     - 2.4 s
     - 4.0 s
     - 2.9 s
   * - ``resets``
     - 194 us
     - 2.0 s
     - 2.2 s
     - 2.0 s
   * - ``reset_min``
     - 375 us
     - 3.2 s
     - 4.3 s
     - 3.8 s
   * - ``phase_sweep``
     - 1404 us
     - 9.1 s
     - 17.7 s
     - 10.4 s
   * - ``ttc_stop``
     - 215 us
     - 1.7 s
     - 2.5 s
     - 1.6 s
   * - ``resync_delay``
     - 178 us
     - 1.4 s
     - 2.6 s
     - 1.9 s
   * - ``ring_sram``
     - 553 us
     - 3.7 s
     - 6.0 s
     - 5.8 s
   * - ``queue_parity``
     - 1437 us
     - 10.4 s
     - 16.4 s
     - 14.1 s
   * - ``bc0``
     - 354 us
     - 2.6 s
     - 4.9 s
     - 4.7 s
   * - ``ring``
     - 245 us
     - 1.7 s
     - 3.0 s
     - 1.7 s
   * - ``lock``
     - 120 us
     - 1.3 s
     - 1.5 s
     - 0.8 s
   * - all
     - 5444 us
     - 39.5 s
     - 64.7 s
     - 49.7 s

The profile and the experiment were run on ``queue_parity`` and ``bc0`` only.

Second command-table pass
-------------------------

``queue_parity`` now writes the command tables a second time with the complemented values after a core soft reset and sends them through the schedule again, so that every written table bit is checked at both levels (``runs/mutant_survivors.rst``).
That adds 124 ring frames and takes the run from 1437 us to 2243 us of chip time, and all eleven runs to 6250 us.
In a function sign-off of the top at seven jobs (``signoff run --only lock,design,bench,mutants,coverage``, coverage building beside the bench) the run took 17.1 s and the eleven runs 53 s together, which sign-off notes as over the 40 s aim.
The aim is missed by the chip time that the extra frames need, since a ring frame cannot be shortened and both passes check table bits that no other run writes.

Deep coarse delays
------------------

``resync_delay`` now gives link 0 a delay of 64 and sends one more frame, and ``queue_parity`` gives five links delays of 33 to 64, so that the framer's mutants in the upper delay groups are caught (Mutant survivors, section Survivors of link_framer).
That adds eight ring frames and 52 us of chip time, and all eleven runs now simulate 6302 us.

Each changed run was timed on the release 1.1 bench binary, whose RTL and testbench are unchanged, pinned to one core, with the old and the new cases on two cores side by side and then swapped.
Other jobs kept the machine at a load of 8 to 10 on 15 cores, so single times scatter by up to 50%, and the table gives the median of six to eight runs with the range.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated now
     - before
     - now
   * - ``resync_delay``
     - 178 us
     - 198 us
     - 1.4 s (1.2 to 2.2)
     - 1.8 s (1.3 to 2.5)
   * - ``queue_parity``
     - 2243 us
     - 2275 us
     - 17.7 s (15.6 to 25.8)
     - 16.7 s (15.8 to 21.6)

The change is within the scatter, and the added chip time predicts about 0.5 s at the usual speed.
In ``signoff run --only bench -j 2`` of the framer with the new cases the runs took 57 s together, with ``resync_delay`` at 1.7 s and ``queue_parity`` at 22.2 s, and the bench of the ECO's patched copy took 54 s, both over the 40 s aim as before.
