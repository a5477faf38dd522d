Second base: first passes
=========================

The second base is built from the RTL with the L1A mask and the revision field in it, spare cells in both levels and decoupling cells in the free sites.
Its first passes ran on builds of their own, at seven threads for the top and four for ``link_framer``, with only helper jobs of at most four threads beside them.

Pass A: the merged RTL alone
----------------------------

Commit 3a21513 (the L1A mask and the revision bits in ``rtl/``, no spare or decoupling cells) was built from synthesis to the finished GDS of the top, with the release's ``link_framer`` and its committed abstract.
The top's sign-off ran without the function, drc and lvs groups (``--only timing,layout,logic``), and ``make checks`` followed on the same outputs.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 76 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.222 ns (at most 1.2)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.222 ns (at most 1.2)
   PASS  slack        36 of 36 items passed, 76 s
   func   slow_1p08V_125C       0.106      0.000     0.093     0.000     16905          23
   func   fast_1p32V_m40C           -          -     0.042     0.000     16905          23
   shift  fast_1p32V_m40C           -          -     0.064     0.000     14249          23
   core_clk rise skew 0.519 ns over 7333 sinks, g_link[3].bc_cmd[0]_reg/CLK 2.119 to g_link[2].u_stage.align_a_reg/CLK 2.637
   spread 0.247 ns (launch fall, pad fall), worst offset 0.275 ns
   glazingbar                       12704     211637    879     14368   6.79%
   chip utilization without spares 60.00%, with spares 60.00%

Every other group passed, and so did the flat timing, clock tree, link skew, hold buffer, electromigration and top-layer scripts.
Setup at slow was +0.106 ns, hold +0.042 ns at fast (func) and +0.064 ns (shift).
The utilization script failed only because it now requires spare cells.

The slew miss is at the output of the ``test_mode`` pad.
In the release the placement's repair had put an ``sg13g2_buf_8`` at the core edge in front of that pad, and in this pass it put two fanout buffers 1.0 and 1.4 mm away, with antenna diodes on the net, so the pad drove the whole wire.
No session after placement sees it, because they all time with ``test_mode`` held at 0, while sign-off judges the pin's slew in both modes.
The placement now puts an ``sg13g2_buf_8`` at the core edge in front of the pad before the electrical repair (b2437e3), which the next placement showed at (494.88, 393.12) um with the pad's net reaching only that buffer.

The count without spares, 840,726 um2 of cells (59.998%), lies within 2,225 um2 of release 1.1's, and within the bar of 60% that the specification gave before.
The bar is derived again with the L1A mask and the spare cells as terms of their own (specification, Hold buffers and utilization).
