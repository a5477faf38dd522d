Third base: the ring soft reset and the capture cycle
=====================================================

Two defects of release 1.3 needed the layout again, so the chip was built anew from the RTL (revision 5, ``ID`` 0x47B5).

The ring slave reset its frame position (``in_frame``, ``position``) with ``ring_rst_n``, so after its own soft reset it looked for a start bit wherever the line stood when the domain left reset.
The domain is in reset from the edge after the requesting frame's bit 60 through the seventh idle bit, since the 4-cycle source is released through the two stages of the ring reset synchronizer.
A frame sent after 3 to 6 idle bits was therefore cut: the slave took its next 1 for a start bit, forwarded a frame of its own making and left the host's access unanswered.
The frame position is now on ``ring_hard_rst_n``, and ``serving``, set only by a start bit seen out of reset, drops a frame that started in the reset as a whole.
The ``ring`` run now holds a ring soft reset before each read of ``ID`` after 3 to 8 idle bits and of 0x7FFF after 3 to 6, and checks ``ring_out`` at 0 outside the answered frames.
On the ring slave of release 1.3 the run fails, and the whole bench passes on the repaired one:

.. code-block:: text

   release 1.3's gb_ring_slave.sv   FAIL  bench        16 of 17 items passed, 27 s
                                      BENCH FAIL: 131 errors
                                      BENCH ERROR at 255411234 ps: ring_out 1 at ring_clk cycle 2553, outside every frame
                                      BENCH ERROR at 257911234 ps: ring op 39 (address 0000): frame sent into the ring soft reset came out, ring_out 0000000000000000000000111110000000000000000000000000000000000000
   repaired (733fea2 and the run)    PASS  bench        17 of 17 items passed, 20 s
                                      bench: 8 ring frames dropped, 701 idle ring samples

The capture cycle of a scan pattern (``test_mode`` 1, ``scan_en`` 0) was timed in no mode.
The constraints now have the mode ``capture`` at the tester's 40 ns, with ``rst_n`` held at 1 and the scan data pins disabled, and the top's sign-off, the flat timing script and two post-route repair sessions read it.
On the clock-built top of the first build (``cts.odb``, estimated wires), the capture mode read:

.. code-block:: text

   capture slow   worst slack max -0.338   link_clk[1] (output)  29.75 required  30.09 arrival
                  worst slack min -1.563   ttc_data[8] -> u_capture.g_entry[0].data[8]_reg/D, 147 endpoints short
   capture fast   worst slack min -0.820   ttc_data[8] -> u_capture.g_entry[2].data[8]_reg/D, 181 endpoints short
                  -0.322 ring_in -> u_ring.in_frame_reg/D
                  -0.102 u_capture.u_fall_sync.d[1]_reg/Q -> u_capture.u_rise_sync.first_stage[1]_reg/D
                  -0.060 request_reg/Q -> u_regs.u_request_sync.first_stage_reg/D
                  -0.040 u_ring.request_shift[5]_reg/Q -> u_regs.access_address[4]_reg/D

The TTC buffer entries sit on the TTC tree, 3.2 ns behind the ``core_clk`` pad at slow, against the tester's hold budget of 0 ns at the pins.
The two ``link_clk`` pads toggle on the falling edge and drive the 10 pF board load, so they miss the 10 ns output budget; they carry no chain and are not strobed, as in shift, and the false path to them now covers both test modes.

First full build
----------------

The first ``make signoff`` of the new layout ran in the development checkout at 5fa032f, on a build folder that was created empty in the same session.
Earlier stopped runs of 733fea2 to 0480609 had left stages there, which the stages' signatures reused only where their inputs were equal.
The capture sessions repaired hold to the flow's 0.05 ns margin: at slow 166 endpoints short, worst -1.638 ns, 21 hold buffers; at fast 72 endpoints short, worst -0.295 ns, one hold buffer, after which the repairer read +0.052 ns.
``link_framer`` gave SIGNOFF PASS (28 passed).
The top failed on three checks:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 22 s
           fail unlisted/capture: 128 crossings with no [[crossing]] entry: ttc_data[9] (asynchronous) to u_capture.g_entry[7].data[9]_reg (core_clk).
   FAIL  slack        50 of 51 items passed, 71 s
           fail hold/capture/fast_1p32V_m40C: -0.072766 ns (at least 0), ttc_data[15] to u_capture.g_entry[7].data[15]_reg/D; 16 of 3184 endpoints miss, by 0.8595 ns in all
   FAIL  record       18 of 21 items passed, 0 s
           fail excepted_endpoints: 584, recorded as 418 (within 0.02)
           fail exceptions: 33, recorded as 28 (within 0.02)
           fail timed_endpoints: 10032, recorded as 6822 (within 136)
   SIGNOFF FAIL glazingbar (not signed off): 28 passed; failed: crossings, slack, record; open: routing; not applicable: frozen, faults

The crossing check takes ``ttc_data`` as asynchronous everywhere, since a ``[[crossing]]`` entry lists the pins for the framers' scan inputs; in the capture cycle both ends run on the tester's clock, which a second entry for that mode now states.
The capture hold miss is the fast session's own estimate: with the extraction of that session's routes the same path read -0.026 ns, and the sessions after it and sign-off's extraction took 0.05 ns more.
The capture sessions now repair to 0.2 ns (``ECO_CAPTURE_HOLD_MARGIN``), since the paths that they delay have nanoseconds of setup to spare.
The record's three figures are those of the new mode and its exceptions, and were recorded (``signoff run --only sdc,exceptions,constrained --record``, 8e13a2a).
DRC (1,868 s), LVS (25 of 25), gatesim (24 of 24), equivalence, mutants (28 of 30 and 18 of 20, the survivors 9, 28, 97 and 102 of ``runs/mutant_survivors.rst``) and the other checks passed.
The utilization script on this build's databases read 60.10% without spares and 60.40% with them, against 60.05% and 60.36%.

Second build
------------

The second build (5f67d9e, its record rows from 8e13a2a) ran from the first one's database after the shift sessions, in a build folder of its own, with the capture sessions repairing the whole mode to 0.2 ns.
At slow 187 endpoints stood under the margin (worst -1.638 ns), and at fast 745 (worst -0.236 ns), most of them the core's own paths.
The functional slow session after them started from -0.569 ns of setup and sized five, two and one cells up to reach +0.106 ns on the flow's extraction.
Sign-off's timing then passed in every mode and corner, and ``crossings`` passed with the capture entry, but the delay cells had grown by 344 (1,147 ``sg13g2_dlygate4sd3_1`` against 803 in the first build):

.. code-block:: text

   level                            cells   cell um2   hold  hold um2   share
   glazingbar                       13676     223741   1303     20987   9.38%
   FAIL: glazingbar 9.38%

A wider margin for the whole repair therefore costs more than the bar allows, and only the TTC entries needed it.
The capture sessions now give each group of TTC buffer entries that is short of ``ECO_CAPTURE_HOLD_MARGIN`` (0.2 ns) a delay cell at its driver, and repair the rest of the mode to the flow's 0.05 ns (3788895).
On the second build's database after the shift sessions, at fast with that session's extraction, this gave 20 groups a cell, after which bits 0, 8 and 15 read -0.40, -0.53 and -0.42 ns, for the repair that follows.

Third build
-----------

The third build is ``make signoff`` at 3788895 in a checkout of its own, on a copy of the second build's folder, so every post-route session from ``eco_slow`` on ran again (the early ones gave the same lines as in the first build).
It ran the framer's sign-off, the top's flow from ``eco_slow`` to its finished GDS, the top's sign-off, the scripts and the views.
The checkout moved to 6ccd80e while the flow ran, for the failing case of the SRAM-pin check, and to 184ddfd afterwards, for the top's capture constraints among the views (``make views-glazingbar``, which wrote ``glazingbar_capture.sdc`` and left the other views as they were); neither commit changes an input of the layout or of the sign-off.

.. code-block:: text

   eco_capture_slow  worst slack min -1.638
                     eco: 20 groups of TTC buffer entries short of the capture hold margin delayed
                     [INFO RSZ-0046] Found 154 endpoints with hold violations.
                     [INFO RSZ-0032] Inserted 65 hold buffers.
   eco_capture_fast  worst slack min -0.021
                     eco: 4 groups of TTC buffer entries short of the capture hold margin delayed
                     [INFO RSZ-0032] Inserted 6 hold buffers.
   eco_drive         worst slack max 0.125

``link_framer``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 811 s
           note: survivor 92 (control): rtl/link_framer.sv:349: cfg_access stuck at 1 as the condition of 'cfg_rdata <= read_value;', in the logic of cfg_rdata
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS link_framer: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The top:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 76 s
           note: listed with a reason, and not verified: other/ttc_data, other/ttc_data#2
   PASS  slack        51 of 51 items passed, 113 s
   PASS  electrical   28 of 28 items passed, 114 s
   PASS  bench        17 of 17 items passed, 168 s
   OPEN  routing      5 of 6 items passed, 284 s
           fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 399.000 105.000 um, ...
   PASS  gatesim      24 of 24 items passed, 316 s
   PASS  lvs          25 of 25 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 782 s
   PASS  drc          3 of 3 items passed, 1796 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN glazingbar (not signed off): 31 passed; open: routing; not applicable: frozen, faults

Sign-off's slack by mode, worst endpoint, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.116 / +0.151 / +0.216
     - +0.085 / +0.087 / +0.056
   * - shift
     - +16.059 / +17.506 / +18.342
     - +0.190 / +0.106 / +0.059
   * - capture
     - +15.586 / +17.139 / +18.029
     - +0.120 / +0.087 / +0.056

The mutants were 28 of 30 and 18 of 20 at the top, with the survivors 9, 28, 97 and 102 of ``runs/mutant_survivors.rst``, and coverage 98.9% of lines and 99.1% of branches; the framer's were 30 of 30 and 19 of 20, with its survivor 92.
The 'tool:' row ``routing:top_layer`` was tried again and is unchanged.
The lock check passed at both levels (the checkout lay beside the locked limits).

The project's scripts:

.. code-block:: text

   SCAN SIM PASS: 16 chains, lengths 476 to 477, 1447 shift cycles, no domain reset moved
   RESET XCHECK PASS: every output pin known from 2 ns to 56353 ns, 11283 samples
   mode    corner            setup WNS  setup TNS  hold WNS  hold TNS endpoints unannotated
   func    slow_1p08V_125C       0.116      0.000     0.085     0.000     16909          23
   func    fast_1p32V_m40C           -          -     0.056     0.000     16909          23
   shift   slow_1p08V_125C      16.061      0.000     0.193     0.000     14313          23
   shift   fast_1p32V_m40C           -          -     0.059     0.000     14313          23
   capture slow_1p08V_125C      15.586      0.000     0.120     0.000      9267          23
   capture fast_1p32V_m40C           -          -     0.056     0.000      9267          23
     core_clk insertion 2.660 ns at g_link[5].u_stage.align_b_reg/CLK (rise)
     core_clk rise skew 0.490 ns over 7393 sinks, g_link[8].bc_cmd[2]_reg/CLK 2.170 to g_link[5].u_stage.align_b_reg/CLK 2.660
     spread 0.337 ns (launch fall, pad rise), worst offset 0.275 ns
     spread 0.113 ns (launch fall, pad rise), worst offset 0.384 ns
   glazingbar                       13297     218153    984     15778   7.23%
   chip (top and 16 framers)        44817     854760   2120     34328   4.02%
   chip utilization without spares 60.10%, with spares 60.41%
   FAIL: chip utilization without spares 60.10% outside 50% to 60.05%; chip utilization with spares 60.41% over 60.36%
   44 signal nets above Metal5, 0 faults
   SRAM-pin delay cells: 152, farthest 99.4 um from its pin, limit 40.0 um
   FAIL SRAM-pin delay cells beyond the limit: 11
   moved hold_sram_eco_fast177401                      (the failing case)
     hold_sram_eco_fast177401 at 115.1 um from u_schedule.g_bank\[4\].u_bank.u_sram/A_DIN[14]
   sign-off: 2 steps failed

Electromigration passes.
Two scripts fail, and both stand in ``signoff/pending``.
The top holds 218,153 um2 of cells against release 1.3's 215,959.
The fast functional session put 134 delay cells at SRAM inputs that fell short of its 0.08 ns margin on this layout's extraction (152 in all with the slow sessions', 2,206 um2, against 52 in release 1.3), which is most of the growth, and the capture sessions' cells add the rest.
Eleven of those cells, at the data and bit-mask pins of banks 1, 4 and 0, were legalised 40.4 to 99.4 um from their pins, since the SRAM channels hold no free site nearer; sign-off's electrical and timing checks pass on these pins.
Neither miss was worked through in this build.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (09194ff)
     - third base, third build
   * - ``ID``
     - 0x47B3
     - 0x47B5
   * - frame after a ring soft reset, 3 to 6 idle bits
     - cut, and a frame of the slave's own making forwarded
     - dropped whole
   * - modes timed
     - func, shift
     - func, shift, capture
   * - setup, func, slow / typical / fast
     - +0.120 / +0.153 / +0.216 ns
     - +0.116 / +0.151 / +0.216 ns
   * - hold, func, slow / typical / fast
     - +0.077 / +0.104 / +0.051 ns
     - +0.085 / +0.087 / +0.056 ns
   * - hold, shift, slow / typical / fast
     - +0.225 / +0.122 / +0.063 ns
     - +0.190 / +0.106 / +0.059 ns
   * - hold, capture, slow / typical / fast
     - not timed
     - +0.120 / +0.087 / +0.056 ns
   * - flat timing, worst hold
     - +0.051 ns (func), +0.063 ns (shift)
     - +0.056 ns (func), +0.059 ns (shift), +0.056 ns (capture)
   * - ``core_clk`` insertion and skew at slow
     - 2.736 ns, 0.406 ns
     - 2.660 ns, 0.490 ns
   * - clock-to-out spread, slow / fast
     - 0.284 / 0.096 ns
     - 0.337 / 0.113 ns
   * - top cell area
     - 215,959 um2
     - 218,153 um2
   * - SRAM-pin delay cells
     - 52, farthest 34.8 um
     - 152, farthest 99.4 um (11 beyond 40 um)
   * - hold buffers, top
     - 6.49%
     - 7.23%
   * - utilization without and with spares
     - 60.04%, 60.35%
     - 60.10%, 60.41%
   * - IR drop, VDD
     - 0.31%
     - 0.36%
   * - power, workload, typical
     - 97.4 mW
     - 97.5 mW
   * - DRC, LVS
     - clean, 25 of 25
     - clean, 25 of 25

Not run or not checked
----------------------

* No ``make signoff`` from a clean clone of the final commit: the three builds ran in development checkouts, each from a folder that earlier builds of the same session had filled, with every stage keyed by the content of its inputs.
* The stricter antenna deck was not run on this layout.
* Faults on the reset network are not covered by capture patterns, since ``rst_n`` is held at 1 in capture (design review row C-5).
* The ``ring`` run reads 0x7FFF only after 3 to 6 idle bits, not after 7 or more.
