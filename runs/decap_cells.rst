Decoupling cells before detailed routing
========================================

Release 1.2 has no decoupling cells.
The fill step placed plain fill cells only, under a note that the kit's decaps break M1.b beside some cells, and no run stood behind that note.
The kit's decaps are spacer cells, so they cannot simply be added to the fill step's list without taking every free site, and at the top most repair runs after detailed routing with every other cell locked.
In release 1.2 those sessions added 173 cells and resized 63, and 175 of them lie within 40 um of an SRAM pin edge, among them the 90 delay cells at the SRAM pins.

The decaps now go in at both levels after the repair at global route and before detailed routing (``flow/decap.tcl``), over half of each gap between cells and outside bands at the SRAM and framer pin edges.
The post-route sessions and the antenna repairs take every decap out before they place and put back those where no cell went (``flow/decap_cells.tcl``).
Each post-route session also stops when an SRAM-pin delay cell ends more than 40 um from its pin (``flow/sram_pin_cells.tcl``).
The rules and their derivation are in the specification, under Decoupling cells.
The runs below started from copies of the release 1.2 build (46385ed), with the flow of this branch, at 4 threads.

link_framer, routed to GDS
--------------------------

``make build/link_framer/final/link_framer.gds`` ran the route, eco, final and GDS stages from the release 1.2 ``cts.odb``.

.. code-block:: text

   decap sg13g2_decap_8      243 cells     3086.3 um2       8.6 pF
   decap sg13g2_decap_4       79 cells      573.4 um2       1.4 pF
   decap total 322 cells, 3659.6 um2, 10.0 pF between VDD and VSS, 2017 of 5424 free sites outside the keep-outs (37.2%)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:16:41, elapsed time = 00:25:28, memory = 1248.97 (MB), peak = 1655.67 (MB)
   antenna violations after routing: 0

The share of the free sites is below one half because gaps under eight sites take no decap, and the framer's core is dense in its west part.
``signoff run signoff/link_framer.toml --only drc,lvs -j 4`` on that GDS:

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 35 s
   PASS  drc          3 of 3 items passed, 148 s
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../decap_framer_drc/drc
   top/link_framer: compared 4151 instances, 1973 nets and 50 ports

Every marker database of the deck (``front``, ``back`` and ``extra0`` to ``extra5``) holds no item, so the M1.b rule, which the deck ran, found nothing beside the decaps.
The density note is the same as in the release 1.2 sign-off of the framer.

The rest of the framer's sign-off that the layout can change was run on the same build (``--only placement,routing,antenna,equiv,structure,corners,parasitics,slack,clocks,electrical,power,ir,gatesim,record -j 2``), and every check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 144 s
   PASS  ir           2 of 2 items passed, 584 s
   PASS  gatesim      22 of 22 items passed, 1215 s
   PASS  record       9 of 9 items passed, 0 s
   figures: die_area_um2=53697 core_area_um2=49159 cell_area_um2=39318 wire_length_um=97930 power_mw=1.0133 period_ns=8.316 setup_slack_ns=0.41996 hold_slack_ns=0.12747

The route log of this run was overwritten by a second start of the same stage, which was stopped at once; the lines above were read from it before.
That start came from a change to ``flow/decap.tcl`` made during the run (a gap search that ran past the end of a row segment, which only the top's split rows have).
On the framer's ``route.odb``, the changed script put every one of the 322 decaps at the same place, site and orientation as the run had, so the stage was not run again.

glazingbar, at global route and routed
--------------------------------------

``make build/glazingbar/route.odb`` ran the top's route stage from the release 1.2 ``cts.odb``.
Global route and its repair gave the release 1.2 placement, and the decaps went in as follows:

.. code-block:: text

   decap keep-out g_link\[0\].u_framer                     west  edge (1470.08 455.60) (1510.08 613.72) um
   decap keep-out u_schedule.g_bank\[0\].u_bank.u_sram     north edge (435.44 584.46) (1359.92 654.46) um
   decap keep-out u_schedule.g_bank\[1\].u_bank.u_sram     south edge (435.44 584.36) (1359.92 654.36) um
   decap sg13g2_decap_8    29531 cells   375067.3 um2    1048.4 pF
   decap sg13g2_decap_4      718 cells     5211.0 um2      12.9 pF
   decap total 30249 cells, 380278.3 um2, 1061.2 pF between VDD and VSS, 209589 of 429959 free sites outside the keep-outs (48.7%)

``make decap-map DECAP_ADDED=".../rel12b-build/glazingbar/eco.odb .../rel12b-build/glazingbar/eco_antenna.odb"`` sets the decaps against the cells that the release 1.2 post-route sessions added or grew, in 100 um regions.
The map gives the decap share of each region's row area in tenths, north at the top, with the west band in the first column, the SRAM column and its channels (0) in the next eight, then the read band and link stages, the framer column and the output stage.

.. code-block:: text

   cells added or grown by the post-route sessions: 234
   build/glazingbar/route.odb: 30249 decap cells, 380278 um2, 580608 um2 of free sites left, 100 um regions
     5--------4233578710
     50-------530------3
     300000000240------3
     400000000430------3
     50-------4222679602
     50-------5321478812
     50-------420------3
     200000000000------3
     50-------1000138922
     50-------2100049910
     50-------1000138922
     400000000110------3
     300000000330------3
     50-------5323247922
     50-------5311789601
     50-------530------3
     300000000240------3
     40-------430------3
     50-------2147789300
   regions with added cells, tightest first (lower left in um, added, free left, decap, um2)
     (  693.1   493.1)    130.6     254.6       0.0
     (  993.1   493.1)    119.8     244.9       0.0
     (  893.1   493.1)    145.2     313.9       0.0
   regions with both decaps and added cells: 33, free area left at least 8.3 times the added area
   regions with added cells: 78, with less free area left than was added: 0

The tightest regions are in the channel of banks 0 and 1, which holds no decap.

Detailed routing ended clean in 22 minutes, against 11 minutes at 8 threads in release 1.2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8244.     (first iteration; release 1.2: 8269)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:15:00, elapsed time = 00:21:58, memory = 1825.06 (MB), peak = 2057.27 (MB)
   [INFO ANT-0002] Found 156 net violations.        (release 1.2: 156)

The eco stage's antenna repair took the decaps out and put them back:

.. code-block:: text

   decap: 30249 taken out
   [INFO GRT-0015] Inserted 395 diodes.
   [INFO GRT-0015] Inserted 16 diodes.
   [INFO GRT-0015] Inserted 3 diodes.
   decap: 30227 put back, 22 removed where cells were placed

The first slow post-route session (``make build/glazingbar/eco_slow.odb``) took them out for its legalisation:

.. code-block:: text

   eco: 8 SRAM inputs short of the hold margin delayed
   decap: 30227 taken out
   decap: 30211 put back, 16 removed where cells were placed
   SRAM-pin delay cells: 8, farthest 12.7 um from its pin, limit 40.0 um
   eco: 175 nets routed again

Release 1.2's session delayed seven SRAM inputs, and this one delayed the same seven and ``A_BM[17]`` of bank 1.
Each of the seven stands at the same site as in release 1.2 (8.1 to 11.4 um from its pin), and the eighth is 12.7 um from its pin.

The second slow session and the fast session followed:

.. code-block:: text

   eco_slow2   eco: 5 SRAM inputs short of the hold margin delayed
               decap: 30207 put back, 4 removed where cells were placed
               SRAM-pin delay cells: 13, farthest 15.1 um from its pin, limit 40.0 um
   eco_fast    worst slack min -0.007                       (release 1.2: -0.002)
               eco: 110 SRAM inputs short of the hold margin delayed   (release 1.2: 80)
               decap: 30207 put back, 0 removed where cells were placed
               SRAM-pin delay cells: 123, farthest 41.7 um from its pin, limit 40.0 um
               FAIL SRAM-pin delay cells beyond the limit: 2
                 hold_sram_eco_fast177350 at 40.5 um from u_schedule.g_bank\[1\].u_bank.u_sram/A_ADDR[1]
                 hold_sram_eco_fast537386 at 41.7 um from u_schedule.g_bank\[1\].u_bank.u_sram/A_MEN
               Error: eco_timing.tcl, 164 2 SRAM-pin delay cells farther than 40 um from their pins

The fast session stopped on the new check.
No decap stood where that session placed a cell, and the legaliser saw the same free sites as it would without decaps, since every decap was out during the legalisation and the SRAM channels hold none.
The cause is the number of delay cells.
The routes of this run differ from release 1.2's where the router met the decaps, and on their extraction 110 SRAM inputs fell short of the 0.08 ns margin at fast, against 80 in release 1.2 and as in the 110 of the sixth-pass trial (``runs/top_sixth_pass.rst``).
The 30 more cells crowd bank 1's control and address pins in the middle of its pin edge, where release 1.2 delayed no pin, and two of them end just beyond 40 um.
Such a wire adds a few fF to a pin that the cell drives alone, far from the 1.03 ns of slew of the fifth pass, where the cells stood at the drivers, but the check holds the limit that release 1.2 met, and this trial does not meet it.

To see the removal through the remaining sessions, they were run again from ``eco_slow`` with the limit raised for this trial alone (``make build/glazingbar/eco_antenna.odb ECO_SRAM_PIN_DISTANCE=45``).
The setting stays at 40 um in the flow.
The slow sessions repeated the lines above exactly, and the fast session again delayed 110 inputs, with the farthest cell at 41.7 um.
The shift sessions delayed 11 and then 1 framer scan inputs, as in release 1.2, and removed no decap.
The antenna stage after them found 16 violations, took the decaps out for its first round of diodes and put all of them back:

.. code-block:: text

   antenna violations after the timing repair: 16
   decap: 30207 taken out
   decap: 30207 put back, 0 removed where cells were placed
   antenna violations after round 1: 1
   decap: 30207 taken out
   decap: 30207 put back, 0 removed where cells were placed

The stage's second detailed route was still running when this record was written, so its result and ``eco_antenna.odb`` of the trial are not recorded.

The check on its own (``make check-sram-pin-cells``, and ``make check-sram-pin-cells-fails`` with one cell moved 100 um east) was run on release 1.2's ``eco_antenna.odb`` and on this trial's ``eco_shift_fast.odb``:

.. code-block:: text

   release 1.2, 40 um        SRAM-pin delay cells: 90, farthest 35.1 um from its pin, limit 40.0 um
   release 1.2, moved        FAIL SRAM-pin delay cells beyond the limit: 1
                               hold_sram_eco_slow07304 at 109.0 um from u_schedule.g_bank\[0\].u_bank.u_sram/A_DIN[37]
   this trial, 40 um         FAIL SRAM-pin delay cells beyond the limit: 2
   this trial, 45 um, moved  FAIL SRAM-pin delay cells beyond the limit: 1
                               hold_sram_eco_slow237331 at 115.1 um from u_schedule.g_bank\[0\].u_bank.u_sram/A_DIN[40]

Capacitance per rail
--------------------

Every decap joins VDD to VSS, the one core supply of both levels, and the IO supplies carry none.
On the placements above the top holds 1,061.2 pF and each framer 10.0 pF, so the chip holds 1,221 pF between VDD and VSS at the typical corner.
The kit's slow and fast models (``mos_ss`` at 1.08 V and 125 C, ``mos_ff`` at 1.32 V and -40 C, the same deck with the section and supply changed) give 33.8 and 36.9 fF for ``sg13g2_decap_8`` and 17.1 and 18.6 fF for ``sg13g2_decap_4``, 5% less and 4% more than the typical values.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this run
   * - ``link_framer`` decaps, area, capacitance
     - none
     - 322, 3,659.6 um2, 10.0 pF
   * - ``link_framer`` DRC markers, LVS
     - 0, pass
     - 0, pass
   * - ``link_framer`` setup and hold slack (sign-off)
     - +0.414 ns, +0.128 ns
     - +0.420 ns, +0.127 ns
   * - ``link_framer`` power, IR drop on VDD
     - 1.0128 mW, 0.0265%
     - 1.0133 mW, 0.0266%
   * - ``link_framer`` cell area (decaps and fill left out)
     - 39,318 um2
     - 39,318 um2
   * - top decaps at global route, area, capacitance
     - none
     - 30,249, 380,278 um2, 1,061.2 pF
   * - top decaps removed by the eco stage, the five sessions and two antenna rounds after them
     - none
     - 22, then 16, 4, 0, 0, 0, then 0 and 0 (30,207 left)
   * - top router violations, first and last iteration of the route stage
     - 8,269 and 0
     - 8,244 and 0
   * - top antenna violations after the route stage
     - 156
     - 156
   * - SRAM-pin delay cells, slow, second slow and fast sessions
     - 7, 3, 80
     - 8, 5, 110
   * - farthest SRAM-pin delay cell from its pin
     - 35.1 um
     - 41.7 um

Not run or open
---------------

- The top's fast session fails the 40 um check in this run, so the flow as committed stops at ``eco_fast`` on this build. The cause is the 30 more delay cells at bank 1's control and address pins, not the decaps, and a fix belongs to the placement of those cells in the channel.
- The top was not finished, streamed or signed off with decaps, so its DRC, LVS, IR drop and sign-off timing are not measured. The framer's DRC and LVS stand for the decap cells themselves.
- ``flow/eco_l1a_mask.tcl``, the release 1.2 ECO's own legalisation, does not take the decaps out. That ECO leaves main, and release 1.2 is rebuilt from its own commit, whose base has no decaps.
- The density note of the framer's DRC is sign-off's own and was the same in release 1.2.
