Timing repair on the routed top
===============================

The second pass's routed top (flow of commit 2eed074) was repaired on its routed database with the stages of commit 5c16b87 and later (``eco_slow``, ``eco_fast``, ``eco_antenna``), on eight threads.
The figures below come from the flow's extraction, which repeats sign-off's (the same cut resistances and capacitance scale), timed at the slow corner in a session of its own; the repaired layout has not been signed off.

Before the repair the flow's extraction gave exactly sign-off's figures, -3.688 ns of setup and -0.743 ns of hold at slow.
The slow session turned 8 hold buffers on failing setup paths into plain buffers, inserted 82 buffers for slew, capacitance and fanout and 17 for setup on the placement's estimate, and 22 hold buffers on the extraction; the fast session found 12 hold misses (-0.023 ns) and inserted 10 buffers.
Each session's detailed route ended with the same Metal5 shorts (6, then 5), and 21 antenna violations after the slow session's routes were repaired by diodes in the antenna stage.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - second pass (sign-off)
     - after the repair (flow extraction)
   * - worst setup
     - -3.688 ns
     - -3.687 ns
   * - setup endpoints missing, total
     - 59, -70.75 ns
     - 231, -275.72 ns
   * - worst hold
     - -0.743 ns
     - +0.092 ns
   * - worst recovery
     - -0.291 ns
     - +0.804 ns
   * - router violations
     - 5 Metal5 shorts
     - 5 Metal5 shorts

Hold and recovery are met, the latter by the reset net's new buffers.
Setup is worse: the buffers that the resizer chose on the placement's Steiner estimate were routed again through the same congested channels, with detours that the estimate does not see.
The worst path keeps its cause, the shared phase register driving the SRAM banks across the die:

.. code-block:: text

   Startpoint: g_link[0].u_stage.phase[1]_reg     clock network delay 4.271
   Endpoint: u_schedule.g_bank[6].u_bank.row_q[3]_reg   clock network delay 3.647
        2    0.469    6.932    5.269   11.647 ^ _5865_/Y (sg13g2_o21ai_1)
        5    0.310    1.953    1.473   14.418 ^ fanout8843/X (sg13g2_buf_1)
                                       -3.687   slack (VIOLATED)

The Metal5 shorts are on nets that the banks of different channels share (``mask_q[8]`` of banks 0 to 3, ``data_q[7]`` of banks 4 to 7, a repair buffer's net), where the router crosses an SRAM on Metal5 against its direction and through the SRAM's supply straps.
A repair on the routed database cannot mend either cause; a driver for each SRAM channel at its mouth, so that no net crosses an SRAM, and a phase copy for each region are the changes for the next run.
The repaired layout was not streamed to a signed-off GDS in this run, and its typical and fast setup, shift mode and electrical figures were not read.
