Placement: link data window at the top
======================================

The first placed top (slow corner, 5% OCV, ideal ``core_clk``, propagated link clocks) met every internal path but missed the link data window on all 16 ``link_data`` ports.

.. code-block:: text

   wns -1.579
   tns -24.823
   setup_violations 16
   u_out1.fall_q[2]_reg/Q -> _4115_ (xnor2_1) -> _4117_ (a21oi_1) -> place3573 (buf_8) -> g_link_data[10].u_pad
   clock link_fwd_clk1 (fall edge) network delay 5.951, data launch 2.606 + 5.67 ns to the pin

Synthesis had merged the pad XOR with the test-mode multiplexer into an ``a21oi_1`` on the data pads only, so the data and the forwarded clock no longer went through the same cells, and one ``inv_1`` drove the nine falling registers of a group (1.39 ns).
The output cells were also placed away from their pads.

The fix gives every link pad, the forwarded clock too, the same kit ``xor2_1`` and ``mux2_2`` cells, one explicit ``inv_4`` for the falling registers of each group, and a flow step (``flow/output_stage.py``) that places each pad's two registers, XOR and multiplexer in line with the pad at the core's east edge, with both dividers between the two groups.
The same run showed that synthesis had merged the 16 distribution registers into one copy and the two dividers into one, so those registers now carry a keep attribute.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - worst slack, link window
     - TNS
     - worst slack, core_clk
     - worst hold
   * - first placement
     - working tree before 46891a7
     - -1.579 ns
     - -24.82 ns
     - +0.72 ns
     - -2.406 ns
   * - matched output cells, placed at the pads
     - 46891a7
     - -0.563 ns
     - -8.16 ns
     - +0.66 ns
     - -0.648 ns

The remaining miss comes from two things that the placed database cannot settle.
The 10 pF pad delay of about 3.9 ns is unshared between a data pad and its clock pad, so 5% OCV costs 0.39 ns of the 1.0 ns window, with the 0.25 ns setup uncertainty on top.
The falling registers' inverter is not yet balanced against the rising registers, because the link clock trees are built only at clock tree synthesis, and OpenSTA traces the forwarded clock's falling edge through the rising register.
Both are for the clock tree stage to close.
Hold misses at placement (SRAM inputs, alignment registers into the DDR registers) are left to hold repair after the clock tree.
Not run: global routing was started on the second database for a congestion reading and did not finish in this session.

Later attempts
--------------

The second attempt sized the falling registers' inverter and balanced the divided trees at the clock tree stage.
The second pass then signed off the window at -0.06 ns setup and +0.34 ns hold at slow in the B half, and +0.16 ns and +0.10 ns in the A half.
The B half sat 0.2 ns late, because the 30 mA pad falls about 0.25 ns sooner than it rises into 10 pF and OCV widens the difference.

The third attempt clocks the register that makes each clock pad fall (``fall_q[8]``) through one ``sg13g2_dlygate4sd1_1`` (``flow/link_clock_skew.tcl``, about 0.23 ns at slow), which moves only the falling edge of the forwarded clock.
In the release run's sign-off (``runs/release_1_0.rst``) every window passes with OCV, worst slack over the 16 pads of each half:

.. list-table::
   :header-rows: 1

   * - corner
     - A half setup
     - A half hold
     - B half setup
     - B half hold
   * - slow, second pass
     - +0.14 ns
     - +0.10 ns
     - -0.06 ns
     - +0.33 ns
   * - slow, release run
     - +0.17 ns
     - +0.10 ns
     - +0.15 ns
     - +0.09 ns
   * - typical, release run
     - +0.39 ns
     - +0.22 ns
     - +0.17 ns
     - +0.44 ns
   * - fast, release run
     - +0.50 ns
     - +0.33 ns
     - +0.23 ns
     - +0.61 ns
