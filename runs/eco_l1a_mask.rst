ECO L1A mask (release 1.2)
==========================

Release 1.2 adds ``L1A_MASK`` at ring address 0x0015, one bit per link that stops the link's L1A ahead of its coarse delay, and changes ``ID`` to 0x47B2.
The released RTL, model, cases and scripts stay as they are, so ``make`` still rebuilds release 1.1.
The changes to the RTL, the model and case generator, ``design.json`` and the documents are patches in ``eco/l1a_mask/``.
``make eco-src`` copies the committed sources to ``build/eco/src``, applies the patches there with no fuzz, and writes every bench case again from the patched model.
The copy is checked from its own root with ``signoff/glazingbar_eco.toml``, which includes the released limits and takes the patched ``design.json``.

Function
--------

The function side was run twice, from commits ff3ddc3 and cda2c0f, each time from an empty ``build/eco`` at 4 jobs, beside other sessions on the same machine (load 5 to 8 on 15 cores):

.. code-block:: text

   make ci-function-eco
   cd build/eco/src && signoff run signoff/glazingbar_eco.toml --only lock,design,bench,mutants,coverage -j 4 \
     --out <build>/signoff/ci_glazingbar_eco_function

The patches applied without fuzz.
Case generation rewrote ``resets_act.hex`` and ``ring_act.hex`` (the ``ID`` reads, and the ring run's unmapped read moved to 0x0016) and wrote the three files of the new ``l1a_mask`` run, and every other case file came out the same as the released one.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 86 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 751 s
           note: survivor 9 (all): rtl/gb_reset_ctrl.sv:83: u_reset_ctrl.core_step[2] inverted in 'if (core_count == '0) begin', in the logic of u_reset_ctrl.sram_allow (Yosys's $eq, pin A, bit 2 of 3)
           note: survivor 28 (all): rtl/gb_register_file.sv:175: u_regs.target_core stuck at 0 in 'target_core & core_busy', in the logic of u_regs.blocked
           note: survivor 97 (control): rtl/gb_ring_slave.sv:149: u_ring.addressed stuck at 1 in 'field_bit && addressed', in the logic of u_ring.request_shift
           note: survivor 102 (control): rtl/link_framer.sv:55: g_link[11].u_framer.in_resync is never reset
   figures: bench_link_mbps=1282.1 bench_workload_start_ns=2.1877e+05 bench_workload_end_ns=2.7835e+05 bench_l1a_latency_bx=2.95 bench_l1a_latency_spread_cycles=0
   SIGNOFF PARTIAL glazingbar_eco (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, ...

The lock is not applicable from the patched copy, which has no lock beside it; the released top's sign-off compares it.
All 12 bench runs print BENCH PASS, ``bench/runs`` counts 12 runs against the limit of 12, and the ``l1a_mask`` run checked 314,228 link bits in 277 us of chip time.
The mutants check caught 28 of 30 (two more proved equivalent) and 18 of 20 in control logic.
Mutant 90, the mask register of link 0 stuck at 0, is one of the drawn mutants and ``+test=l1a_mask`` caught it.
The four survivors are those that the released top leaves, worked through in Mutant survivors of the top (numbers 8, 28, 96 and 101 there), and none lies in the new logic.
Coverage reached 98.8% of lines (771 of 780) and 99.1% of branches (326 of 329).
The branches not reached are the status 2 answer while the core drains (``gb_register_file.sv`` line 359) and two ``default`` items of case statements.

The lines above are those of the first run.
The second gave the same results, items and survivors.
The bench runs took 57 s of simulation together in the first run and 65 s in the second, over the 40 s aim, with ``queue_parity`` at 16.2 s and ``phase_sweep`` at 14.4 s in the first.
The new run took 3.3 s.

.. list-table::
   :header-rows: 1

   * - command
     - jobs
     - load
     - time
   * - ``make ci-function-eco``, first run
     - 4
     - 5 to 6
     - 13 min 43 s
   * - ``make ci-function-eco``, second run
     - 4
     - 6 to 8
     - 12 min 12 s
   * - ``make ci-function-glazingbar`` (released top, for comparison)
     - 7 on 4 cores
     - 5 to 8
     - 10 min 52 s

Of each ECO run, the copy, the patches and the case generation (12 runs, 4 at a time) took 65 to 75 s, and mutants took 751 and 677 s.
``make ci`` does not run the ECO's function sign-off.

The released design's own ``make ci-function-glazingbar``, run afterwards from the same checkout and held to 4 cores (``taskset -c 0-3``), gave what it gave before the ECO files were added: bench 16 of 16 items with 11 runs, coverage 98.8% of lines and 99.1% of branches, and mutants 28 of 30 and 18 of 20 with the same four survivors (numbers 9, 28, 96 and 101 in that draw).
Its bench was built from the checkout's own ``rtl/`` and ``tb/`` and read the committed cases.

The new run was also tried once against the released RTL, with the bench built by the same Verilator command from ``rtl/`` and run from the copy's root.
It failed as it should:

.. code-block:: text

   BENCH ERROR at 7111234 ps: ring op 0 (write 0015): status 3, allowed mask 0001
   BENCH ERROR at 13723479 ps: slot 549: A bits ffff ffff, expected befb under mask ffff
   BENCH FAIL: 7849 errors

Synthesis
---------

``make synth-eco`` synthesizes the copy with ``flow/synth.tcl`` and the Makefile's settings, ``link_framer`` as a black box, into ``build/eco/synth/glazingbar.v``, the reference netlist of the ECO's equivalence check.
It keeps every register name of the released netlist and adds the 16 mask registers (``g_link[n].u_stage.l1a_mask_reg``), so the crossing entries of the released configuration still match.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make synth-glazingbar``)
     - release 1.2 (``make synth-eco``)
   * - standard cells
     - 6242 (111,594 um2)
     - 6283 (112,710 um2)
   * - flip-flops and latches
     - 1466
     - 1482
   * - register names of release 1.1 missing
     - 0
     - 0

Stage keys
----------

The copy and its synthesis are keyed by content like the other stages.
A second ``make eco-src synth-eco`` did nothing, nor did one after ``touch`` on the RTL, the patches, the model and the Makefile.
A changed copied file (a blank line added to ``doc/pad_order.rst`` and taken out again) remade the copy and the cases each time and left the synthesis alone.
From a clean clone of cda2c0f, with nothing beside it and an empty build folder, ``make eco-src synth-eco`` took 64 s, and its cases and netlist were identical to those of the worktree.

Splice
------

``make eco-layout`` starts from ``build/glazingbar/eco_antenna.odb``, the routed top of release 1.1 as its last repair stage leaves it, before fill cells.
``flow/eco_l1a_mask.tcl`` edits that database in place and writes ``build/glazingbar_eco/eco_splice.odb``.
It corrects the registers that the change alters at their inputs, from terms that the start netlist already decodes, and looks up every start name before it uses it.

.. list-table::
   :header-rows: 1

   * - registers
     - correction
   * - ``response_data[15:0]``
     - OR with the mask bit for a read of 0x0015 that is not blocked (``sg13g2_a21o_1``), and for bits 0 and 1 the ``ID`` change from 01 to 10
   * - ``response_status[1:0]``
     - status 3 becomes 0, or 2 while the core is busy (``sg13g2_nor2b_1`` each)
   * - ``g_link[n].u_stage.l1a_mask_reg`` (new)
     - ``sg13g2_sdfrbpq_1`` beside link n's distribution register, loaded through a ``sg13g2_mux2_1`` by the 0x0015 write strobe with ``sched_wdata[n]``
   * - ``g_link[n].bc_l1a_reg``
     - L1A AND NOT mask (``sg13g2_nor2b_1``)

The 0x0015 decode takes the start netlist's terms for address bits 5 to 14 (``_0656_``, ``_0659_``, ``_0660_`` and bit 10), bits 4 to 2 at 101 (``_2379_``) and the execute step (``_0649_``), and the ``ID`` decode takes ``_2898_`` for bits 4 to 0.
No load goes on the ``u_regs.access_address[4]`` tree, which starts the worst path of release 1.1.
Each new load joins the net of its signal's buffer tree that is nearest and has room under the fanout limit of eight, and ``sched_wdata[n]`` reaches the link column through a buffer of its own at the nearest pin of its tree.
``repair_design`` then buffers the new nets alone, with every start cell and net held by ``dont_touch``, and detailed placement puts the new cells in free sites beside their loads with every start cell locked.
The script stops if a start cell has moved or changed size.

Each mask register is clocked from a leaf of the ungated ``core_clk`` tree with room under the fanout limit, the nearest pairs first, and follows link n's crossing start register on chain n, behind any hold cell of that hop.
Masks 12 and 13 found no leaf with room near their stages and were placed beside link 10's crossing start register, at 228 and 311 um from the nearest sink of the leaf that they share, so that their clock branch stays short and their data wires are long instead.
``flow/eco_scan_chains.py`` writes the chain list with the same insertion.

The release's repair sessions follow on the extraction of each input (slow twice, fast, shift at slow and at fast), with ``ECO_START_CELLS`` naming the start cells: only the ECO's own cells may change size, no clock correction runs, and electrical repair, the SRAM hold delays and the framer scan-input delays leave the nets that the ECO did not touch.
Then come the antenna rounds, fill cells, the stream, seal ring and fill.
The layout took 33 minutes at eight threads.

Faults found on the way
-----------------------

Four trial sign-offs of partial layouts found four faults, each fixed in the script before the next layout:

* Instance and net names were the same for the data tap buffers, the read terms and the ``ID`` terms (``eco_l1a_data_0`` both), which Verilator and Yosys reject, so equivalence, structure, crossings and the scan simulation could not read the netlist. The nets now take an ``_x`` suffix.
* Taps on full nets gave ten pins over the fanout limit (``fanout7176/X`` 10, ``_3858_/Y`` 9, ``u_regs.access_address[0]_reg/Q`` 9). Taps now take only nets with room.
* Equivalence and the gate-level ``l1a_mask`` run failed: a write of 0x0015 answered status 2. ``core_busy_reg`` holds ``core_busy`` inverted (it is set by reset, and the scan flop only clears), and the first decode took it as ``core_busy``.
* Equivalence then failed on the 18 response registers alone. The check compares next states in every state of the registers, and the synthesized access sequence lets steps 2 and 4 of the one-hot step register win over step 3, while the write strobes take step 3 alone. The response terms now decode ``step[3] & ~step[2] & ~step[4]``. A comparison of the corrected terms with the synthesized netlist over random states of all five step bits and addresses 0x0015, 0x0000, 0x0014 and 0x0016 then found no difference in 3,600 register patterns of 64 lanes, and sign-off's equivalence passed on the splice alone.

Before the ECO sessions were given ``ECO_START_CELLS``, the release's electrical repair buffered start nets that sit inside its own margin (``_5434_`` and two framer scan inputs, eight buffers), and the SRAM hold step added 15 delay cells on untouched SRAM inputs at fast. Both stay out of the ECO now.
The release's own sessions were rerun once with the first form of these changes (``ECO_START_CELLS`` and the frozen checks, before the rule on untouched nets and the shared reroute procedures of ``flow/eco_reroute.tcl``), and the DEF of their ``eco_antenna.odb`` was identical to that of release 1.1. The final form ran on the release's sessions in the clean ``make signoff`` of 98da3f1, whose final DEF of the top equals release 1.1's (Release 1.2: make signoff from a clean checkout).

Repair and finishing
--------------------

The splice added 106 cells (2,001 um2), with 11 buffers from ``repair_design`` on the new nets, and routed 212 nets again.
Its detailed route ended with no violation.
On the extraction of the splice the slow session read +0.089 ns setup and +0.081 ns hold, and no path under the 0.1 ns sizing margin had an ECO cell to size, so the two slow sessions changed nothing.
The fast session read +0.034 ns hold, the release's own figure on a start path, and the hold repair added one delay cell there (``sg13g2_dlygate4sd3_1``) to reach its 0.05 ns margin.
The shift sessions read +0.201 ns and +0.060 ns hold and changed nothing.
The antenna step found 9 violations after the repair sessions and none after its first round, with 21 diodes.

.. list-table::
   :header-rows: 1

   * - cells added by the ECO
     - count
     - um2
   * - mask registers (``sg13g2_sdfrbpq_1``)
     - 16
     - 1,016.1
   * - select multiplexers (``sg13g2_mux2_1``)
     - 16
     - 290.3
   * - response data terms (``sg13g2_a21o_1``)
     - 16
     - 203.2
   * - L1A gates, status terms, ``ID`` bit 0 and decode (``sg13g2_nor2b_1`` 21, ``sg13g2_nor4_1`` 3, ``sg13g2_and2_1`` 3, ``sg13g2_nand3_1``, ``sg13g2_nand3b_1``, ``sg13g2_or3_1``, ``sg13g2_or2_1``)
     - 31
     - 294.0
   * - buffers (16 data taps, 11 on the new nets)
     - 27
     - 197.8
   * - hold delay cell
     - 1
     - 16.3
   * - antenna diodes
     - 21
     - 114.3
   * - total
     - 128
     - 2,131.9

No start cell was removed, resized or moved.
The utilization script counts 840,633 um2 of standard cells (release 1.1: 838,501 um2) and 1,200,819 um2 of SRAM over the 3,402,697 um2 core, 59.995%, which passes its 60% bar with 166 um2 to spare.
The review's estimate was 2,000 to 2,150 um2 of the 2,298 um2 that release 1.1 left.

Sign-off
--------

The layout was made with the flow files of commit 0c654cf on the build of the release 1.1 run (whose release stages came from 571945c), and signed off from the patched copy:

.. code-block:: text

   make eco-layout eco-src synth-eco
   cd build/eco/src && signoff run signoff/glazingbar_eco.toml -j 8 --record --out <build>/signoff/glazingbar_eco

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  equiv        6 of 6 items passed, 14 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  bench        17 of 17 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  electrical   19 of 19 items passed, 111 s
   PASS  crossings    8 of 8 items passed, 113 s
   PASS  frozen       7 of 7 items passed, 115 s
   PASS  corners      12 of 12 items passed, 117 s
   PASS  constrained  19 of 19 items passed, 133 s
   PASS  clocks       19 of 19 items passed, 134 s
   PASS  sdc          22 of 22 items passed, 134 s
   PASS  exceptions   3 of 3 items passed, 140 s
   PASS  power        5 of 5 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  grid         11 of 11 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 237 s
   PASS  macros       11 of 11 items passed, 239 s
   PASS  gatesim      24 of 24 items passed, 248 s
   PASS  ir           2 of 2 items passed, 584 s
   OPEN  routing      5 of 6 items passed, 618 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, link_clk[0] on TopMetal2 at 2580.000 875.000 um, link_clk[1] on TopMetal2 at 2580.000 1810.000 um, link_data[0] on TopMetal2 at 2580.000 535.000 um, 
   PASS  lvs          25 of 25 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 4625 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail link_framer: /var/cache/glazingbar/eco-build/signoff/link_framer/report.json says PASS, but changed since: rtl/gb_register_file.sv, rtl/gb_link_stage.sv, rtl/glazingbar.sv
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_link_mbps=1282.1 bench_workload_start_ns=2.1877e+05 bench_workload_end_ns=2.7835e+05 bench_l1a_latency_bx=2.95 bench_l1a_latency_spread_cycles=0 synth_cells=6327 die_area_um2=7.2092e+06 core_area_um2=3.4027e+06 cell_area_um2=
   SIGNOFF FAIL glazingbar_eco (not signed off): 29 passed; failed: levels; open: routing; not applicable: lock, faults, record

The one failed item is ``levels``: ``link_framer``'s report had been made from the released RTL, and its bench is the top's bench (``designs/link_framer.json``), so the patched RTL counts as a change since that report.
Nothing of the framer changes, but its sign-off has to be made from the patched copy to say so.
``make signoff-link_framer-eco`` now runs ``signoff/link_framer.toml`` from the copy into ``build/signoff/link_framer_eco``, the ECO's ``[[macro]]`` reads that report, and ``make signoff-eco`` runs it first.
Run that way after the ECO's sign-off, it gave ``SIGNOFF PASS link_framer: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults`` (its mutants 1,069 s, ``record`` 19 of 19), and ``signoff run signoff/glazingbar_eco.toml --only levels`` from the refreshed copy then gave ``PASS  levels  1 of 1 items passed``.
The ECO's whole sign-off was not run again after this change, so no single run yet shows the ECO with ``levels`` passing and only the 'tool:' row open.

The figures of ``frozen`` are 107 cells added (the 106 of the splice and the fast session's delay cell; antenna diodes and fill cells are not counted), 0 removed, 0 resized, 0 moved and 339 nets routed again, and ``goals`` passed all nine goals, the ECO's four among them.
The ``[frozen]`` check compared the final layout with ``build/glazingbar/eco_antenna.odb``: ports, placement, pins, pin order, outline and clock tree are unchanged, apart from the 16 mask registers as new sinks of the clock tree, which its ``except`` entry names.
The ``record`` check wrote the ECO's main figures into ``runs/signoff.csv`` in this run (``--record``), so it compares them from the next run on.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 run
     - ECO
   * - setup, func (slow / typical / fast)
     - +0.123 / +0.180 / +0.237 ns
     - +0.089 / +0.180 / +0.237 ns
   * - hold, func
     - +0.080 / +0.064 / +0.034 ns
     - +0.080 / +0.109 / +0.065 ns
   * - hold, shift
     - +0.198 / +0.124 / +0.051 ns
     - +0.201 / +0.129 / +0.060 ns
   * - link window at slow (output setup / hold)
     - +0.158 / +0.080 ns
     - +0.158 / +0.080 ns
   * - flat setup at slow, both levels
     - +0.121 ns
     - +0.080 ns
   * - ``core_clk`` skew at slow, insertion delay
     - 0.484 ns, 2.773 ns
     - 0.486 ns, 2.772 ns
   * - clock-to-out spread (slow / fast)
     - 0.226 / 0.075 ns
     - 0.226 / 0.075 ns
   * - utilization (script's count)
     - 59.9%
     - 59.995%
   * - hold buffers, top
     - 6.85%
     - 6.79%
   * - DRC
     - no marker
     - no marker (77 minutes)
   * - LVS
     - 25 of 25
     - 25 of 25

The worst setup path at slow is now the release's second, from ``u_regs.access_address[4]_reg`` to the row gate of bank 1 (``u_schedule.g_bank[1].u_bank.u_row_gate.u_gate/GATE``), at +0.089 ns where release 1.1 had +0.130 ns, because the new decode loads sit on the address decode that it passes. The release's worst path (``u_schedule.read_select[0]_reg`` to ``sched_rdata[7]_reg``) reads +0.121 ns, and a response data path through a new ``sg13g2_a21o_1`` +0.136 ns.
The fast hold figure rose from +0.034 ns because the fast session's hold repair put its one delay cell on that path.

Project scripts
---------------

``make checks-eco``, ``make scan-sim-eco``, ``make scan-sim-eco-fails`` and ``make reset-xcheck-eco`` all passed on this layout:

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 472 to 473, 1435 shift cycles, no domain reset moved
   SCAN SIM FAIL: 16 chains, lengths 471 to 472, 1432 shift cycles, 16 chains differ, 0 domain reset changes during shift
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   core_clk rise skew 0.486 ns over 7333 sinks, g_link[15].bc_cmd[4]_reg/CLK 2.278 to u_schedule.g_bank[1].u_bank.write_q_reg/CLK 2.764
   chip count: 840633 um2 of standard cells (16 framers included) and 1200819 um2 of SRAM over 3402697 um2 of core, 60.0%

The second line is the expected failure: the ECO's netlist with release 1.1's chain list, which lacks the mask registers.
The reset simulation passed on the patched RTL and on the ECO's netlist.

Not checked
-----------

The lock check found no locked copy beside the copy's root and compared nothing, both in the function runs and in the ECO's sign-off.
The routing item ``top_layer`` is open on the same 'tool:' reason as release 1.1's, and ``make check-top-layer`` stands in for it on the ECO's layout.
Status 2 is still not reached by any run, as in release 1.1.
The run of ``+test=l1a_mask`` against the released RTL was made once by hand and is not a make target.
The ECO's sign-off and scripts ran on a build that had the release stages of the release 1.1 run, not from a clean checkout, and the release's own repair sessions were not rerun with the final form of ``flow/eco_timing.tcl`` and ``flow/eco_size.tcl``. The clean ``make signoff`` of 98da3f1 then built and signed off the same ECO layout from an empty build, with the whole ECO sign-off OPEN on the 'tool:' row only, but it failed one make step and so does not make release 1.2. The clean ``make signoff`` of 46385ed, which is release 1.2, built the same layout again, byte for byte, with the same sign-off verdicts and script results and no failed step (Release 1.2: make signoff from a clean checkout).
The release 1.2 commit writes no hand-off views of the ECO; ``make views`` writes them since the commit after the release (Release 1.2: make signoff from a clean checkout, section What was left unchecked or open).
The ECO used 2,132 um2 of the 2,298 um2 that release 1.1 left under the utilization bar, and 166 um2 remain for a later change.
