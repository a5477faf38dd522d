Gate-level runs from a random start
===================================

The gate-level check of the synthesized top failed five bench runs from the third random start (Verilator seed 3) and passed them from seeds 1 and 2 and from all ones.
The other six runs passed from all four starts.

.. code-block:: text

   synth/test=resets     fails from seed3: BENCH FAIL: 47 errors, after: BENCH ERROR at 33798303 ps: slot 1353: B bits 0008 0008, expected 0000 under mask ffff
   synth/test=workload   fails from seed3: BENCH FAIL: 5127 errors, after: BENCH ERROR at 218721195 ps: slot 8766: B bits ffdf ffdf, expected efdc under mask ffff
   synth/test=ring_sram  fails from seed3: BENCH FAIL: 6470 errors, ...

Cause
-----

The ``resets`` run never sets ``SCHED_ENABLE``, so the schedule contents, which are undefined after power-up, cannot reach a link in it.
Its first wrong bits are on link 3, the only link with calibration enabled.
Command table entry 15 of that link is never written, so its calibration frames must carry command 0x00.
The link sent command 0xFA in every calibration frame from slot 1351 until the core soft reset at 38.9 us, and sent the broadcast frames correctly.
A debug build of the same netlist with a display of the framer's registers showed entry 15 of link 3 at 0xFA from time zero.

The framers are macros in the synthesized netlist and are simulated from their RTL.
Their ``core_rst_n`` comes from the top's reset synchronizer, and the bench holds ``rst_n`` low from time zero.
From seed 3 the framers' ``core_rst_n`` starts at 0, so it never falls before it is released at 212 ns.
From seeds 1 and 2 and from all ones it starts at 1 and falls at time zero.
An ``always_ff @(posedge clk or negedge rst_n)`` block without that falling edge runs its reset branch only at a clock edge.
Registers on ``core_clk`` are therefore cleared at their first edge, but the command table, the queue entries, the calibration and schedule command registers and the frame shifter sit behind clock gates that stay closed during reset, so they keep their random start values.
The netlist's own flip-flops get a power-on event in the gate-level simulation, while the framers' RTL gets none.

In silicon the clear acts on the level of the reset, so the design meets the reset values of the Glazingbar-TTC interface (section Resets, and ``COMMAND`` 0 after reset).
The fault is in the stimulus, which gave the framers no reset edge.
With the framers' reset forced to fall once at time zero, in the same debug build and with the old cases, the five runs passed from seed 3, with the SRAMs still filled with random words (bank 0 held 4d79f3204cf4fa90 in rows 0, 100 and 511, a nonzero code for most links).
The unwritten schedule slots therefore play no part.

Fix
---

The cases now apply ``rst_n`` twice, the power-on reset from 0 to 200 ns and a second one from 400 to 600 ns (``model/make_cases.py``, ``start``).
The core domain leaves the first reset at 212 ns, so the framers' reset falls at 400 ns from any start state.
The TTC words still start at about 50 ns, and no check was removed.
The command tables are still expected to read and send 0 after reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - runs
     - before
     - after
   * - synthesized top, 11 runs from seed 1, seed 2, seed 3 and all ones
     - 5 runs fail from seed 3
     - 44 of 44 pass
   * - synthesized top, the five runs from seeds 4 to 12
     - fail from seeds 6, 9, 11 and 12
     - 45 of 45 pass
   * - bench on RTL
     - 11 of 11 pass at the top
     - 11 of 11 pass at the top and at ``link_framer``

The RTL runs took 58 s together at the top and 61 s at ``link_framer``, with the longest run at 15.5 s (``queue_parity``).
Both totals are over the 40 s aim, as they were before the change, and the second reset adds 0.4 us to each run.

The final netlist was not simulated, because no routed database was built for this run (``final/build``: there is no file ``build/glazingbar/final/glazingbar.odb``).
The framers are also RTL in that simulation, so the same edge is needed there.
