Top second pass: wires, SRAM channels and electrical repair
============================================================

The first routed top (routing of commit 1996f14) missed setup by 6.14 ns at sign-off, while the flow's own report of the same database gave -0.033 ns.
This record covers the causes found on that database and the flow changes of commits e835667 to 4ce9861, tried on placements and global routes of the top.

Causes
------

The flow's routed timing reports ran ``extract_parasitics`` and then timed without reading the result, so every net had its pin load only.
On the failing net ``_2886_`` the flow reported no wire capacitance, and sign-off's SPEF of the same database gave 0.27 pF.

.. code-block:: text

   flow (extract_parasitics only)   Wire capacitance: 0.0000    slack  +5.325 (other path)
   sign-off SPEF read back          _6978_/Y  0.306 pF  7.818 ns slew    slack  -6.138

The same omission was in the abstract of ``link_framer``, whose views therefore held no wire delay: the clock insertion of the slow view rose from 0.845 ns to 0.991 ns once the extracted wires were read.

The failing paths were weak gates on nets that cross between SRAM channels.
The SRAMs block Metal2 to Metal4, so a net between two channels runs out to the band east of the SRAM column and back: ``_2886_`` was routed over 1,342 um for a span of 458 um.
Placement put this logic into the channels because the exclusive region of the read register and its multiplexer was 160 um wide and held only 898 cells, which left the band east of the SRAMs at 12% while the channels took the shared schedule logic.

.. list-table:: standard cells in each SRAM channel and in the band east of the SRAM column, after placement
   :header-rows: 1

   * - read band
     - channel 0/1
     - channel 2/3
     - channel 4/5
     - channel 6/7
     - east band
   * - 160 um (first routed top)
     - 898
     - 1,185
     - 1,595
     - 975
     - 2,669
   * - 40 um (trial placement)
     - 814
     - 875
     - 1,059
     - 763
     - 4,710

Two nets were left unbuffered by the electrical repair.
The scan enable behind the ``test_mode`` gate is a constant while the flow holds ``test_mode`` at 0, and repair passes over constant nets (70.5 ns of slew on 1,513 scan enable pins of the placed top).
The SRAM outputs were held from repair, because the SRAM views state their limit as 6.4e-14 in pF.

Changes
-------

- Timing reports and the framer views read the extracted wires through a SPEF; the committed views were written again.
- The flow reads a run-time copy of the SRAM views with the output limit in pF, and repairs those nets.
- The electrical repair after placement runs with ``test_mode`` free, which buffered the scan enable and ``test_mode`` nets (283 buffers).
- The read band is 40 um wide.
- Setup and hold are repaired again against the global routes, followed by incremental global routes.
- Root buffers of the gated trees with 16 branches are split into two, and the falling-edge clock inverter is sized up.
- Shift mode leaves the D input of the scan flops untimed, since scan enable is 1 there (the mirror of the SCD exception of the functional mode).

Global route
------------

The lighter Metal2 and Metal3 reservations took a placement with the 40 um band to zero overflow.
After the clock tree, balancing and hold repair, the stage's global route kept overflowing at the channel mouths, where the address and write nets shared by the banks leave each channel.
The tree builder's double-width rule on the roots of the gated trees, which lie in the channels, was removed, and the remaining overflow is handed to the detailed router.

.. list-table::
   :header-rows: 1

   * - database
     - adjustment Metal2 / Metal3 / above
     - iterations
     - total overflow
   * - placement, 160 um band
     - 0.3 / 0.25 / 0.1
     - 5
     - 2,759
   * - placement, 40 um band
     - 0.3 / 0.25 / 0.1
     - 30
     - 1
   * - placement, 40 um band
     - 0.2 / 0.15 / 0.1
     - 14
     - 0
   * - clock tree, 40 um band
     - 0.2 / 0.15 / 0.1
     - 50, then a second round after one root rule was dropped
     - stopped by hand in the second round
   * - clock tree, root rules removed
     - 0.2 / 0.15 / 0.1
     - 50
     - 112

At global route the flow's two-corner estimate gave -3.811 ns of setup before repair and +0.196 ns after it, but -6.621 ns after the incremental global routes that followed, so the incremental routes of the repaired nets took long detours through the congested channels.
Hold stayed at -2.667 ns on ``u_out0.rise_q[5]_reg/RESET_B``, at the fast corner, where a divided clock carries the slow corner's latency up to its divider in a two-corner session.

Routed
------

With the stitch that keeps synchronizer stages together (commit 4ce9861), the stage was run again from placement, and the antenna repair before detailed routing was left to the repair after it (commit 2eed074), since its incremental global routes had not ended in 95 minutes.
The flow's estimate at global route was -1.641 ns of setup after the incremental routes.
Detailed routing ended with 5 violations. The check after it found 177 antenna violations; the repair after routing left 8 nets over the ratio and the same 5 routing violations.
The routed database, timed by the flow with the extracted wires read back (slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top (sign-off)
     - second pass, routed (flow report)
   * - worst setup
     - -6.138 ns, 51 endpoints
     - -2.704 ns, 57 endpoints
   * - worst hold
     - -0.597 ns, 89 endpoints
     - -0.347 ns, 7 endpoints

.. code-block:: text

   Startpoint: g_link[0].u_stage.phase[1]_reg
   Endpoint: u_schedule.g_bank[4].u_bank.u_row_gate.u_gate
        2    0.585    3.709    2.304   12.126 ^ place4987/X (sg13g2_buf_1)
                                      -2.704   slack (VIOLATED)

The worst paths now pass through small buffers left on long nets whose incremental global routes took detours after the repair, which a repair on the routed database can size and split.

The final global route of this layout (``route.log``, 50 congestion iterations) left 109 overflowing edges, two thirds of them horizontal on Metal3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          675338         61329            9.08%             0 /  1 / 12
   Metal3          834909         93099           11.15%             1 /  0 / 66
   Metal4          741228         45062            6.08%             1 /  1 /  5
   Metal5          877528         49322            5.62%             1 /  0 / 26
   Total          3129003        248812            7.95%             3 /  2 / 109

Summed in 50 um squares from the congestion report, the overflow lies along the channel between the SRAM pins at y = 1048 and 1118 um, across its whole length from x = 850 to 1300 um (16 edges in each of the two squares at its east mouth, 13 at x = 900 um), and in a few squares of the channel at y = 1550 um.
So the shared nets crowd the channels along their length, and not only at their mouths.

Sign-off
--------

The routed top of commit 2eed074 was signed off as it stood (``signoff run signoff/glazingbar.toml -j 6``, signoff 1.6d, 94 minutes, 85 of them in DRC), with the abstract and GDS of ``link_framer`` from the same checkout.
The verdict was SIGNOFF FAIL, because items that now pass still stood on the pending list (crossings, fanout, shift port skew, gate-level simulation, DRC) and new ones failed (Metal5 shorts, shift output setup).
The project's checks ran on the same sign-off outputs (``make checks``, separate output folder).

.. list-table::
   :header-rows: 1

   * - item
     - first routed top, ceb440c
     - second pass, 2eed074
   * - setup, func, slow
     - -6.138 ns, 51 endpoints
     - -3.688 ns, 59 endpoints
   * - hold, func, slow / typical / fast
     - -0.597 / -0.210 / -0.107 ns
     - -0.743 / -0.488 / -0.322 ns (SRAM enable and data inputs)
   * - hold, shift, slow
     - -3.159 ns (TTC pins into scan flops)
     - -0.099 ns, 1 endpoint (``xing_start_reg`` into a scan data pin)
   * - output setup, shift, slow
     - passed
     - -0.536 ns, ``link_clk[1]`` from ``u_out1.fall_q[8]_reg``
   * - link window (output setup, func, slow)
     - -0.102 ns
     - -0.061 ns, 16 pads
   * - recovery, slow
     - -0.109 ns
     - -0.291 ns, 27 SRAM bank input registers
   * - removal, slow / typical / fast
     - -0.006 ns at fast
     - -0.140 / -0.129 / -0.111 ns, ``u_out1.rise_q[8]_reg``
   * - slew, slow
     - 1,944 pins, 82.5 ns on the scan enable
     - 241 pins, 6.6 ns behind an ``sg13g2_o21ai_1`` driving 0.45 pF
   * - capacitance, slow
     - 498 pins, 706 fF on SRAM outputs
     - 120 pins, 653 fF on a repair buffer
   * - fanout
     - 2 clock roots with 16 sinks
     - passed
   * - clock slew, typical
     - 362 ps behind the falling-edge inverter
     - 562 ps at ``u_schedule.g_bank[7].u_bank.write_q_reg``
   * - antenna
     - 3 nets
     - 8 nets, up to a ratio of 319.7
   * - routing and LVS
     - LVS 25 of 25
     - 5 Metal5 shorts to the grid on two nets, seen again by LVS as one short
   * - DRC
     - density in 7 windows
     - clean, with the gap fill
   * - crossings and gate-level simulation
     - 1 reset crossing, 5 failing runs
     - passed
   * - clock insertion and skew (``checks/clock_tree.py``)
     - 0.717 ns skew
     - 4.580 ns insertion, 1.071 ns skew, slow
   * - hold buffers / utilization
     - 7.32% / 60.0%
     - 7.73% / 60.6%

Power on the workload was 98.1 mW at the typical corner (68.7 mW in the pads) and the worst IR drop 0.33%.
The worst setup path shows the two causes that remain in this floorplan:

.. code-block:: text

   Startpoint: g_link[0].u_stage.phase[1]_reg      clock network delay 4.250
   Endpoint: u_schedule.g_bank[4].u_bank.u_row_gate.u_gate   clock network delay 2.362
        2    0.446    6.590    5.027   11.385 ^ _5865_/Y (sg13g2_o21ai_1)
       12    0.350    2.214    2.732   14.117 ^ place4990/X (sg13g2_buf_1)
                                       -3.101   slack (VIOLATED)     (row_q[3]_reg/D)
   hold8700, hold8701, hold8702 (sg13g2_dlygate4sd3_1) on the gate's enable path   2.12 ns

The phase register that synthesis shares between all units sits at link stage 0, at the east edge, and its net crosses the die into the SRAM channels on small gates.
The balancing delays put the ungated registers 1.9 ns after the clock gates of the SRAM banks, and three hold buffers from the two-corner repairs sit on the same path.
The 16 framer ``scan_in`` pins also miss setup in the functional mode by 0.7 to 1.5 ns, since the stitching drives them from a top register at the far end of a chain segment.

Open
----

This routed top was signed off later (section Sign-off above, DRC clean with the gap fill), and the repair of its setup paths on the routed database is recorded in ``runs/top_routed_repair.rst``.
The channel mouths remain the limit of this floorplan: the nets shared by the banks, which repair buffers from inside one channel, need a driver of their own at each channel mouth, placed in the east band.
