Top clock tree: gated branches, delay cells and trunk route
============================================================

The clock tree check on the second pass's routed top (flow of commit 2eed074, extracted slow parasitics) failed at the slow corner:

.. code-block:: text

   core_clk insertion 4.580 ns at scan_lockup_1_0/GATE_N (fall)
   core_clk rise skew 1.071 ns over 7303 sinks, u_regs.core_counts[38]_reg/CLK 3.149 to u_schedule.g_bank[7].u_bank.read_q_reg/CLK 4.220
   core_clk fall skew 0.633 ns over 24 sinks, scan_lockup_4_2/GATE_N 3.947 to scan_lockup_1_0/GATE_N 4.580

Measured on that database
-------------------------

The routed database was timed on its slow SPEF and again on the placement estimate of the same tree, with nominal delays and latencies from the pad pin as the check takes them.
The estimate gave 2.67 to 3.33 ns for the rising registers, the extraction 3.15 to 4.22 ns.
Every sink was later in the extraction, by 0.30 to 1.38 ns (median 0.61 ns).

The latest sink breaks down as follows (rising edge, ns from the pad pin):

.. list-table::
   :header-rows: 1

   * - point on the path to ``u_schedule.g_bank[7].u_bank.read_q_reg``
     - estimate
     - extracted
   * - trunk end (``core_clk_trunk_3/X``)
     - 1.025
     - 1.556
   * - third level of the register tree (``clkbuf_3_5_0``)
     - 1.666
     - 2.190
   * - after three ``sg13g2_dlygate4sd1_1`` and a ``sg13g2_buf_1``
     - 2.520
     - 3.131
   * - fourth level (``clkbuf_4_10__f``)
     - 2.705
     - 3.346
   * - delay cell in front of the leaf, 660 um away, then the leaf
     - 3.241
     - 4.220

Half of the excess is in the trunk.
Its second and third segments cross the SRAM column, which blocks the lower metals, and were routed at 1,227 um for a 715 um span and 2,643 um for a 582 um span (0.54 pF extracted).
The other long clock nets that the router took around or between banks show the same, for example 1,842 um for a 753 um span on ``clknet_4_10__leaf`` and 1,528 um for 545 um on the leaf of the north SRAM clock pins.
A uniform scale on the clock wire model would not reproduce this, since short leaves match the estimate.

The balancing also made the spread worse.
It put delay cells in front of a buffer and in front of the leaves below it in the same pass, so some leaves overshot the 3.2 ns target by up to 0.5 ns, and 558 delay cells were routed.
The pad's input cell delivers the falling edge 0.66 ns after the rising one at the slow corner, so the lockup latches on delayed leaves came out as the latest sinks of all.

The registers behind the 48 clock gates and the framers were the latest sinks before balancing (3.12 and 3.08 ns on the current placement), and they set how far everything else is delayed.
Their gates were placed by the enable logic, up to 450 um from their registers, on leaves of the tree builder's macro clusters (up to 1.6 mm across, ``sg13g2_buf_4``).
The link stage gates sit 370 um from the root of their trees, and the one-size gate cell spent 0.5 ns on that wire.

Changes
-------

- Each clock gate is placed at the centre of its registers before the tree is built. Where the tree still starts more than 100 um away, an ``sg13g2_buf_16`` is placed at the gate output (16 gates).
- The leaves that clock gates, SRAMs and framers are ``sg13g2_buf_16`` (17 leaves).
- The balancing target is the latest rising sink on nominal latencies from the pad pin, with the framer's 0.989 ns clock tree path from its view, instead of 3.2 ns derated. The SRAM view has no clock tree path, so ``A_CLK`` counts as it is.
- A buffer that also drives buffers, gates or lockup latches delays only its own rising sinks, so no leaf is delayed twice in one pass, and the lockup latches stay early.
- A lockup latch in a gated tree is clocked from the top of that tree, so its falling edge does not set the insertion delay.
- The trunk runs north of the pad to the first SRAM channel, east along it and north beside the column and the read band, instead of straight across the column. It is 1,843 um long against 1,804 um.

Results
-------

The clock-tree stage was run on one placed database of the current design for every column, at three threads.
Latencies are at the slow corner on placement parasitics and nominal delays, from the pad pin.
The worst setup and hold are the stage log's, with OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - before (a9d4bec)
     - gates and balancing (127eab3)
     - channel trunk (7fa0265)
     - lockup latches (39699d1)
   * - rising registers (1,203)
     - 2.628 to 3.230 ns
     - 2.471 to 2.781 ns
     - 2.478 to 2.789 ns
     - 2.478 to 2.789 ns
   * - SRAM ``A_CLK`` (8)
     - 2.679 to 2.755 ns
     - 2.567 to 2.657 ns
     - 2.574 to 2.664 ns
     - 2.574 to 2.664 ns
   * - framer ``core_clk`` plus 0.989 ns (16)
     - 2.734 to 3.075 ns
     - 2.601 to 2.701 ns
     - 2.609 to 2.709 ns
     - 2.609 to 2.709 ns
   * - rising skew
     - 0.602 ns
     - 0.310 ns
     - 0.311 ns
     - 0.311 ns
   * - lockup latches, falling edge (16)
     - 3.228 to 4.014 ns
     - 2.597 to 3.234 ns
     - 2.601 to 3.241 ns
     - 2.601 to 2.951 ns
   * - falling registers (8)
     - 2.793 to 2.807 ns
     - 2.795 to 2.809 ns
     - 2.799 to 2.813 ns
     - 2.799 to 2.813 ns
   * - falling skew
     - 1.221 ns
     - 0.637 ns
     - 0.640 ns
     - 0.352 ns
   * - insertion delay (latest sink)
     - 4.014 ns
     - 3.234 ns
     - 3.241 ns
     - 2.951 ns
   * - delay cells
     - 469
     - 673
     - 674
     - 669
   * - worst setup (incl. recovery)
     - +0.060 ns
     - +0.142 ns
     - -0.007 ns
     - -0.007 ns
   * - worst hold
     - -1.871 ns
     - -1.766 ns
     - -1.863 ns
     - -1.863 ns

The rising sinks are within the 2.9 ns budget with 0.31 ns of skew.
The falling sinks end at 2.95 ns, 0.05 ns over the budget, on the lockup latches of two link stage trees whose gates lie 730 um from the latch.
The worst setup and hold paths end at the link output registers in every column.

Global route of the clock-tree stage
------------------------------------

The clock-tree database of the channel trunk was global-routed as the routing stage does it (the flow's layer adjustments, congestion allowed, 9 min 39 s on three threads, 9 overflowing edges) and timed on the global-route parasitics.
The trunk end came at 0.896 ns, against 1.016 ns on the placement estimate, so the channel trunk no longer pays for a detour.
The 859 rising sinks outside the SRAM column (framers with their offset) came at 2.31 to 2.82 ns.
The 368 sinks of the banks, registers in the channels and ``A_CLK`` pins, came at 2.52 to 3.92 ns, 360 of them above 2.85 ns (``u_schedule.g_bank[6].u_bank.row_q[7]_reg`` latest), because the clock nets into the channels are again routed around the banks.

Open
----

- The clock nets into the SRAM channels are balanced on a placement estimate that does not see their detours, so the routed skew target is still at risk there. A tree for the column that enters each channel from its east end, or balancing on global-route parasitics, has not been tried.
- The delay cell count rose from 469 to about 670, because the rising sinks outside the gated trees are now raised to the gated registers in steps of 0.2 ns.
- Nothing after the clock-tree stage was run with these changes: no detailed route, no extraction, no run of the clock tree check, and no sign-off. The typical and fast corners were not measured.
- The worst setup figure at the stage, a recovery check from the core reset synchronizer to a link output register, moved from +0.060 ns to -0.007 ns. Hold at the stage is limited by the same link output registers before and after.
