Top: third pass, phase copies, first read stage in the SRAM channels, framers at the chain heads
===============================================================================================

The third pass of the top was run with the flow of b0b69e9 at eight threads, from synthesis to detailed routing.
It carries three changes, each from a cause found in the second pass.

- Seven copies of the crossing phase, one for each region, kept apart in synthesis.
  The second pass's worst path started at the one phase register that synthesis had left for the whole die.
- The read multiplexer in two stages, the first fixed in each pair's pin channel at the column of each bit's output pins.
  The channel then carries 64 read nets instead of 128, which the specification's track count puts at 183 of 291 tracks along the channel instead of 247.
- Each framer at the head of its scan chain, with ``scan_in`` on its TTC pad as synthesized.
  The functional check of the framer views' ``scan_in`` is cut by a false path, since the earlier disable of that check had matched no cell and the check was still timed (the second pass signed off 16 ``scan_in`` pins at -0.7 to -1.5 ns).

Placement
---------

.. code-block:: text

   read pair 0: 213 first-stage gates fixed in the channel of banks 0 and 1 at y 616.14 um
   read pair 1: 256 first-stage gates fixed in the channel of banks 2 and 3 at y 1081.08 um
   read register and multiplexer: 386 cells in the band east of the SRAMs
   wns -0.107 (link window)   tns -1.106   hold_wns -0.617   setup_violations 16

The first placement of this pass, before the false path to ``scan_in``, showed the 16 paths from the TTC pads into the framer views at -4.6 ns.
The scan shift simulation passed on the placed netlists at 471 and 472 cycles.
The placement also showed three scan taps of output registers driving nothing, on chains 5 to 7, where a lockup latch took the register's own output.
That is fixed in 8e25979 and was not in this run.

Global route
------------

Global routing found no overflow in its first pass, against 109 edges in the second pass, and took 11 s.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          675338         47340            7.01%             0 /  0 /  0
   Metal3          834909         63576            7.61%             0 /  0 /  0
   Metal4          741228         30184            4.07%             0 /  0 /  0
   Metal5          877528         25423            2.90%             0 /  0 /  0
   Total          3129003        166523            5.32%             0 /  0 /  0
   worst slack max 0.042   worst slack min -2.478

No congestion report was written, since no edge overflowed.
The hold figure of -2.478 ns is the removal check from the core reset synchronizer into the output stage's registers, in the session with both corners loaded, which the hold repair could not buffer.

Detailed route
--------------

The router ended with no violation after seven iterations (3,832, 3,195, 289, 51, 44, 9, 0), about 17 minutes at eight threads.
The second pass had needed its repair passes and still kept five Metal5 shorts.
The timing repair stage then stopped, because the constraints of the next commit name the output stage's reset synchronizers, which this layout does not have.

Timing of the routed layout, read in a session of its own with this pass's constraints (flow extraction, slow corner, functional mode, before any repair on the routed database):

.. list-table::
   :header-rows: 1

   * - figure
     - second pass, signed off
     - third pass, routed
   * - worst setup
     - -3.688 ns, 59 endpoints
     - -0.747 ns, 18 endpoints
   * - setup TNS
     - -70.75 ns
     - -1.61 ns
   * - worst hold
     - -0.743 ns
     - -0.426 ns, 54 endpoints
   * - link window (B half, setup)
     - -0.061 ns
     - -0.06 ns
   * - router violations
     - 5 Metal5 shorts
     - 0

The worst setup path runs from ``sram_allow_reg`` through the SRAM enable term that synthesis shares between the eight banks, where an ``sg13g2_buf_1`` (1.41 ns) and an ``sg13g2_nor2_1`` (3.32 ns) drive the net along the column.
That is an electrical repair, which the repair stage on the routed database makes.

What was not run: the repair stages, the final stages and sign-off of this layout, which were superseded by the fourth pass.
