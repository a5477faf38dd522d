Global route reading of the top: SRAM read path
===============================================

A trial global route of the placed top (Metal2 to Metal5, adjustments 0.65, 0.5 and 0.15 on Metal2, Metal3 and Metal4 to Metal5, five congestion iterations) was run to judge the floorplan before the clock tree stage.
The first trial, on the floorplan with a 40 um band between the SRAM column and the framer column, ended with congestion on every layer.

.. code-block:: text

   Metal2          286111         29556           10.33%             1 /  4 / 3681
   Metal4          699185         58235            8.33%             1 /  6 / 12627
   Total          2309612        211760            9.17%            12 / 12 / 18432
   [WARNING GRT-0115] Global routing finished with congestion.

Most overflowing nets were the SRAM outputs (``u_schedule.g_bank[k].u_bank.read_data``) and the read multiplexer outputs (``u_schedule.selected``).
The global placer put the 8-to-1 read multiplexer in the middle pin channel, so the outputs of the other three pairs had to run vertically, and the SRAMs block Metal2 and Metal4 over their whole area.
The only vertical routing past the SRAM column is in the bands beside it.

The fix widens the band east of the SRAM column to 220 um (``SRAM_TO_FRAMER``) and puts the read register and every gate of its input cone back to the SRAM outputs into an exclusive region of 160 um along the column's east edge (``READ_BAND``), which the macro step finds by tracing the netlist from the 64 ``schedule_data`` registers.
The 60 um left beside the framers keeps the link stages next to their framers.
The west band narrows to 112 um, where the top's own cells still place legally.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow Metal2 / Metal3 / Metal4 / Metal5
     - total overflow
   * - band of 40 um, no region
     - 3681 / 1438 / 12627 / 686
     - 18432
   * - band of 140 um, no region
     - 532 / 1532 / 1581 / 576
     - 4221
   * - band of 140 um, placement density 0.45
     - 661 / 1570 / 1661 / 463
     - 4355
   * - band of 140 um, inclusive region for the read path
     - 513 / 1534 / 1616 / 492
     - 4155
   * - band of 140 um, exclusive region of 80 um
     - 2130 / 1550 / 5540 / 499
     - 9719
   * - band of 220 um, exclusive region of 160 um
     - 183 / 435 / 541 / 236
     - 1395

The global placer ignored the inclusive region (it reported only the top-level region), so that row equals the one without a region.
An exclusive region of 80 um moved the congestion into the region itself.

The remaining overflow lies over the east end of the SRAMs near pair 2, where read data still crosses the macros.
The trial ran with five congestion iterations only, and a full run with the default iterations did not end within 25 minutes, so routability is not settled.
Placed timing after the change (slow corner, ideal ``core_clk``) is unchanged in kind: link data window -0.607 ns, worst ``core_clk`` path +1.12 ns.
A per-pair first stage of the read multiplexer in each channel would halve the vertical traffic, and needs the RTL of ``gb_schedule``.
