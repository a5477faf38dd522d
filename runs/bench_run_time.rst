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

Time steps of the testbench
---------------------------

The earlier profile counted the time spent inside the bench's processes, which is small, but not the evaluation of the design that each of their time steps starts.
A count of executed instructions (``valgrind --tool=callgrind`` on a bench binary built with sign-off's Verilator and compiler commands) shows what a time step costs.
In ``lock`` (14,463 ``core_clk`` cycles) the simulator took 52,578 time steps, of which 28,926 were ``core_clk`` edges.
Of its 3.82 G instructions, 96% went to the evaluation of the design: 26% to computing the 583 triggers of the active region, 41% to the active region's logic and 25% to the NBA region.
A time step computes the triggers about four times and runs the active region about twice, whatever changes in it.
A step in which only a bench process wakes therefore costs about 47,000 instructions, about half of a ``core_clk`` edge (about 90,000).

The bench made two kinds of time step of its own.
The link checker sampled the pins a quarter of a ``core_clk`` cycle after two of its other samples in every checked slot, and the TTC driver changed ``ttc_data`` 6 ns after every ``ttc_clk`` rise.
Neither lies on the ``core_clk`` grid, and in ``lock`` they made about 10,500 of the 52,578 steps.

Change
~~~~~~

The link checker no longer waits for the quarter points.
A process follows ``link_data`` and ``link_clk`` and keeps their values from before their first change at or after a quarter point, and the monitor of the link clock rises keeps the last rise time and the rise count of the slot in the same way.
These are the values that a sample at the quarter point would read.
The checker takes them at its next sample, so a slot is judged at the first sample of the next checked slot, or at the end of the run for the last one, and the end of the run waits for the checker.
The compares and their counts are unchanged, and only the time printed with a failing slot's message moves.
A build that also sampled at the quarter points with their own time steps compared both in all 217,934 checked slots of the eleven runs and found no difference.

The TTC driver now drives the next word on the ``core_clk`` edge nearest to 6 ns after the ``ttc_clk`` rise, which is 3.9 to 8.1 ns after it.
That is inside the hold (2.0 ns) and input delay (10.0 ns) of the TTC pads, and in functional mode only ``ttc_clk`` captures the word.
In test mode the TTC pads feed scan flops on ``core_clk``, so there the word keeps its 6 ns.

Every run printed the same counts, figures and sign-off probe lines as before the change.

Result
~~~~~~

Over the eleven runs the change removes 24% of the time steps and 13% of the instructions, 9 to 14% in each run.
The instruction counts are exact and repeat from run to run.
The times are medians of five runs of each binary pinned to one core, the old and the new side by side on two cores and swapped between rounds, at a load of 7 to 9 on 15 cores.
They scatter by up to 50% and follow the counts only roughly.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - time steps before
     - time steps now
     - instructions before
     - instructions now
     - time before
     - time now
   * - ``workload``
     - 369 us
     - 171,166
     - 128,733
     - 12.03 G
     - 10.39 G
     - 3.9 s
     - 3.5 s
   * - ``resets``
     - 194 us
     - 87,602
     - 67,889
     - 6.22 G
     - 5.51 G
     - 1.9 s
     - 1.7 s
   * - ``reset_min``
     - 375 us
     - 162,700
     - 131,495
     - 11.55 G
     - 10.50 G
     - 3.2 s
     - 3.5 s
   * - ``phase_sweep``
     - 1404 us
     - 615,090
     - 489,864
     - 43.35 G
     - 38.91 G
     - 11.1 s
     - 9.9 s
   * - ``ttc_stop``
     - 215 us
     - 96,878
     - 72,958
     - 6.91 G
     - 6.00 G
     - 2.2 s
     - 2.0 s
   * - ``resync_delay``
     - 197 us
     - 92,331
     - 69,007
     - 6.51 G
     - 5.63 G
     - 2.2 s
     - 1.9 s
   * - ``ring_sram``
     - 553 us
     - 259,623
     - 193,575
     - 18.19 G
     - 15.63 G
     - 6.0 s
     - 5.0 s
   * - ``queue_parity``
     - 2275 us
     - 1,070,056
     - 796,872
     - 74.23 G
     - 63.63 G
     - 20.9 s
     - 18.7 s
   * - ``bc0``
     - 354 us
     - 165,432
     - 123,231
     - 11.61 G
     - 10.02 G
     - 2.7 s
     - 2.8 s
   * - ``ring``
     - 245 us
     - 115,051
     - 85,961
     - 8.10 G
     - 7.01 G
     - 2.8 s
     - 2.5 s
   * - ``lock``
     - 120 us
     - 52,578
     - 42,032
     - 3.82 G
     - 3.45 G
     - 1.3 s
     - 1.2 s
   * - all
     - 6303 us
     - 2,888,507
     - 2,201,617
     - 202.5 G
     - 176.7 G
     - 58.2 s
     - 52.8 s

``signoff run --only lock,design,bench -j 4`` passed, with the same figures as before:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow

Run again at a load of 4, the same command noted 53 s.
Right after it the old and the new binaries, each running the eleven runs four at a time as sign-off does, took 53 s and 48 s, and in a second round 48 s and 43 s.

The mutants of both levels were run again on the new bench (``--only mutants -j 4`` on the top, ``--only bench,mutants -j 4`` on ``link_framer``).
The top's bench catches 28 of 30 and 18 of 20, with the survivors 9, 28, 96 and 101 of release 1.1, in 669 s.
The framer's bench passed with its runs at 62 s together, and it catches 30 of 30 and 19 of 20 mutants, in 1160 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1160 s
           note: survivor 92 (control): rtl/link_framer.sv:349: cfg_access stuck at 1 as the condition of 'cfg_rdata <= read_value;', in the logic of cfg_rdata

The bench of the ECO's patched copy (``make ci-bench-eco``), which takes this testbench with the patched RTL and cases, passed its twelve runs, which took 47 s together.

The bench still misses the 40 s aim.
The 53 s that the runs took in a sign-off with nothing else running would become about 46 s at 13% fewer instructions.
What remains is the evaluation of the frozen RTL at the ``core_clk`` edges and at the edges of ``ttc_clk`` and ``ring_clk``, under the options that sign-off sets.
Two more bench steps were measured and not kept.
Moving the falling edge of ``ttc_clk`` to the nearest ``core_clk`` edge would save another 6.5% in ``lock``, but it makes that edge synchronous to ``core_clk`` and changes the duty cycle by up to 8%.
Moving the ring host's drive to the nearest ``core_clk`` edge would save 1.5% in ``lock`` and ``ring``, but it moves the drive against the resets that cut a frame.
The gate-level runs and the coverage build were not run for this change.

Ring soft reset window
----------------------

``ring`` now sends a ring soft reset before each of ten reads, of ``ID`` after 3 to 8 idle bits and of 0x7FFF after 3 to 6, and ends with a read of ``ID``.
The frames after 3 to 6 idle bits must leave ``ring_out`` at 0, and ``ring_out`` is checked at every ``ring_clk`` cycle of the run that no returned frame covers.
That adds 21 frames and takes the run from 245 us to 382 us of chip time, and the twelve runs to 6717 us.
The idle line check takes its samples at the falling edge of ``ring_clk``, which is already a time step.

``signoff run --only bench -j 4``, held to four cores, before and after the change on one machine:

.. list-table::
   :header-rows: 1

   * - bench
     - ``ring`` simulated
     - ``ring`` time
     - all runs
     - bench check
   * - before
     - 245 us
     - 1.2 s
     - 36.1 s
     - 26 s
   * - after
     - 382 us
     - 1.6 s
     - 27.5 s
     - 20 s

The two sets of runs were made at different loads, so their totals scatter more than the change, which adds about 0.6 s at the usual speed of 230 us of chip time per second.

Held read and ``BC0_OFFSET`` write
----------------------------------

The sections for the held schedule read (``ring_sram``) and the ``BC0_OFFSET`` write (``bc0``) lengthen both runs, since each ``bc0`` round waits an orbit for a BC0 that matches the old offset:

.. list-table::
   :header-rows: 1

   * - run
     - chip time before / after
     - one core, median of 3, before / after
   * - ``ring_sram``
     - 553 / 931 us
     - 2.7 / 4.1 s
   * - ``bc0``
     - 354 / 733 us
     - 1.5 / 3.0 s

All twelve runs took 38.3 s before and 41 s after under sign-off with four cores at a load of 9 to 10, 46 s in the test command beside its other lane, and 41.7 s in the fourth base's clean run, against the aim of 40 s.
