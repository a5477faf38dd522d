Spare cells: trial on the release 1.2 design
============================================

The spare groups were first built into the flow on the release 1.2 RTL, starting from that release's databases, to see that the groups land in their regions, survive the later stages of ``link_framer`` and join the scan chains.
Only placement was rerun at the top, and ``link_framer`` was taken on to its final database.
The figures are the flow's own timing reports (slow corner with 5% OCV, placement estimates or the flow's extraction), not sign-off's.

Placement created 3 groups of 12 cells (473.6 um2) in ``link_framer`` and 14 groups of 18 cells (2,819.6 um2) at the top, and the chains took the 3 and 14 spare flops with no new lockup latch.

.. code-block:: text

   spare cells: 3 groups, 36 cells, 473.6 um2
   scan chains 1, scan flops 384
   spare cells: 14 groups, 252 cells, 2819.6 um2
   scan chains 16, scan flops 1480
   SCAN SIM PASS: 16 chains, lengths 475 to 476, 1444 shift cycles, no domain reset moved

The framer's clock tree put each spare flop on a leaf of the ungated ``core_clk`` tree (``clkbuf_4_10__f_core_clk_regs`` and ``clkbuf_4_14__f_core_clk_regs``, five sinks each).
All 36 spare cells reached the final database with their planned cells, the detailed router ended with no violation, and the repair after routing left no antenna violation.
The floorplan check passed on the placed top with the routed framer, the scan shift simulation passed with the routed framer netlist, and ``make ci-place``, ``make ci-early`` and the earlier failing cases of the floorplan check behaved as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares
   * - ``link_framer`` placed, worst setup (slow)
     - +1.728 ns
     - +1.728 ns
   * - ``link_framer`` final, worst setup (slow, fast)
     - +1.751 ns, +3.145 ns
     - +1.657 ns, +3.110 ns
   * - ``link_framer`` final, worst hold (slow, fast)
     - +0.325 ns, +0.096 ns
     - +0.350 ns, +0.118 ns
   * - ``link_framer`` skew in the clock tree stage's report
     - 0.818 ns
     - 0.833 ns
   * - ``link_framer`` final standard cells
     - 39,318 um2 (80.0%)
     - 39,788 um2 (80.9%), 473.6 um2 of spares
   * - ``link_framer`` hold cells (``sg13g2_dlygate*``)
     - 1,159 um2
     - 1,159 um2
   * - top placed, worst setup (slow, link window)
     - -0.126 ns
     - -0.126 ns
   * - top placed standard cells
     - 155,924 um2
     - 158,736 um2, 2,819.6 um2 of spares
   * - scan chains, top registers, shift lengths
     - 1466, 471 and 472 cycles
     - 1480, 475 and 476 cycles

Sign-off's own checks that need no GDS were then run on the final framer (``signoff run signoff/link_framer.toml --only equiv,rtl,placement,routing,antenna,electrical,clocks,slack`` and ``--only structure``), and all nine passed, so the spare flops, whose data is tied low, break neither equivalence check and the tie cells meet the electrical limits.

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 16 s
   PASS  slack        36 of 36 items passed, 16 s
   PASS  clocks       10 of 10 items passed, 19 s
   PASS  structure    6 of 6 items passed, 1 s
   figures: ... cell_area_um2=39788 ... setup_slack_ns=0.29616 hold_slack_ns=0.1206

The checks that need the GDS or a simulation passed as well on the same framer: ``drc``, ``lvs`` and ``grid`` (the unconnected spare diodes included), and ``power``, ``ir``, ``corners``, ``parasitics``, ``crossings``, ``gatesim`` (22 of 22), ``size``, ``sdc``, ``constrained`` and ``exceptions``.
The four-state reset simulation passed on the placed top and routed framer netlists (``RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns``), because a spare flop, which has no reset, reads a constant 0 from its first clock and feeds only the next scan input.

Sign-off's setup slack fell from +0.414 ns in release 1.2 to +0.296 ns and its hold slack from +0.128 ns to +0.121 ns.
The worst path was not compared with release 1.2's, so how much of the change comes from the spare cells' detour of the nets around them is not known.

The framer's skew figure is the clock tree stage's setup skew between its gated and ungated trees, not the chip's skew target, which only the flat clock tree check on a routed top measures.

Not run: the top's clock tree, routing, repair and sign-off, the framer's function checks (bench, mutants and coverage, which the spare cells do not reach) and its abstract, and the chip's utilization after routing.
The chip's count with spares is therefore an estimate, release 1.2's routed 59.93% plus 10,397 um2 of spares, about 60.2%.
