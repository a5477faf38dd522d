Glazingbar-TTC specification
============================

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It receives one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule in eight 512x64 SRAM banks holds a 4-bit command code per link for each of 4,096 bunch slots.
Registers are reached through a daisy-chained serial ring on a 10 MHz clock.
What is seen at the pins and in the registers is given in the interface document, which is part of this specification.

A crossing is three core cycles (24.95 ns).
The core cycle is 8.316 ns, written 0.7 ps shorter than the true period.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - content
     - size estimate
   * - ``glazingbar``
     - chip with pad ring, 8 SRAM banks, 16 framer instances and the shared logic
     - 10,000 own cells
   * - ``link_framer``
     - hardened block, one per link
     - 1,300 cells

Size
~~~~

``COARSE_DEPTH`` sizes the design most, and is set to come nearest the planned 31,000 cells over all levels.
At the first synthesis (slow corner, before scan insertion, tie and buffer cells included) the counts were:

.. list-table::
   :header-rows: 1

   * - level
     - ``COARSE_DEPTH`` 16
     - 32
     - 64
   * - ``link_framer``, one copy (kit-mapped, unit synthesis)
     - 865
     - 968
     - 1,187
   * - ``link_framer``, one copy (flow synthesis)
     -
     -
     - 1,430
   * - ``glazingbar`` own cells (flow synthesis)
     - 5,774
     - 5,774
     - 5,774
   * - all levels (16 framers and the top, flow synthesis)
     -
     -
     - 28,654

Even at the largest accepted depth, 64, the design stays about 8% under the planned size, mainly because the top needs about 5,800 cells against the plan's 10,000.
``COARSE_DEPTH`` is therefore 64.
No logic was added or removed to reach a size.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - ``core_clk`` pad
     - 8.316 ns
     - everything but the groups below
   * - ``ttc_clk``
     - ``ttc_clk`` pad, through ``u_ttc_clock_mux``
     - 24.95 ns
     - TTC buffer entries and write pointer, next to the TTC pads
   * - ``ring_clk``
     - ``ring_clk`` pad, through ``u_ring_clock_mux``
     - 100 ns
     - serial side of the ring slave, next to the ring pads
   * - ``link_div_clk0``, ``link_div_clk1``
     - output gate ``u_clock_or`` of ``u_div0`` and ``u_div1``, edges 1, 4 and 7 of ``core_clk``, through ``u_link_clock_mux0`` and ``u_link_clock_mux1``
     - 24.95 ns
     - the DDR registers of links 0 to 7 and 8 to 15 and of their link clocks
   * - ``link_fwd_clk0_rise``, ``link_fwd_clk1_rise``
     - ``link_clk[0]`` and ``link_clk[1]`` ports, traced from the rising register of the clock bit
     - 24.95 ns
     - forwarded, no registers, rising edge compared with the A half
   * - ``link_fwd_clk0_fall``, ``link_fwd_clk1_fall``
     - the same ports, traced from the falling register of the clock bit
     - 24.95 ns
     - forwarded, no registers, falling edge compared with the B half

``ttc_clk`` shares its source with ``core_clk`` but has an unknown phase, so it is treated as asynchronous.
Each forwarded clock pad is the xor of a rising and a falling register, and the timer cannot tell through the xor which register makes which edge.
Each port therefore carries two generated clocks, one traced from each register, and each data half is compared with the edge that its own register pair makes.
In test mode the four clock multiplexers select ``core_clk``, which is then the only clock (40 ns in shift and in the capture cycle).

The ``core_clk`` tree starts at a root buffer inside the core corner next to the SW pad and runs a trunk of ``sg13g2_buf_16`` buffers, one every 700 um, to the core centre.
The trunk goes north in the strip west of the SRAM column to the first SRAM channel, east along that channel, and north beside the column and the read band to the centre row, because the SRAMs block the lower metals and a trunk across them is routed far around.
From the trunk end the tree builder balances every sink, with clusters of at most 8 sinks because of the kit's fanout limit.
The SRAM clock pins, the 16 framer clock pins and the two dividers are sinks of that tree.
The targets are an insertion delay within 3.5 ns from the pad and a skew within 0.6 ns at every corner, SRAM clock pins and framer-internal registers included.
The two dividers sit side by side and are fed by one ``core_clk`` buffer, so the two link groups share their clock path up to the dividers.
Each divided clock has a small local tree to its nine DDR register pairs.

Clock tree balancing
~~~~~~~~~~~~~~~~~~~~

Each clock gate is placed at the centre of the registers that it clocks before the tree is built.
Where the tree builder still starts a gated tree more than 100 um from its gate, an ``sg13g2_buf_16`` is placed beside the gate output, because the one-size gate cell loses about 0.5 ns on such a wire at the slow corner.
The leaves that clock the gates, the SRAMs and the framers are ``sg13g2_buf_16``, since the tree builder clusters these pins over up to 1.6 mm.
The gated registers and the framers' internal registers are then the latest sinks, and every other leaf is delayed up to them.

A sink counts with the clock delay inside its cell, taken from the slow views:

.. list-table::
   :header-rows: 1

   * - sink
     - view
     - offset at slow
   * - ``link_framer`` pin ``core_clk``
     - ``max_clock_tree_path`` of the framer's Liberty view (0.969 ns minimum, 0.681 ns typical, 0.460 ns fast)
     - 1.069 ns
   * - SRAM pin ``A_CLK``
     - no clock tree path. Setup, hold and the 6.42 ns clock-to-output are given at the pin
     - 0.1 ns, a lead on the target
   * - register ``CLK``
     - none
     - 0

Latencies for balancing are measured from the ``u_pad_core_clk/pad`` pin on nominal delays and placement parasitics, as the clock tree check measures them.
The target is the latest rising sink, not a fixed value.
The SRAM clock pins are balanced 0.1 ns ahead of it, because the SRAM's input hold time (0.31 to 0.40 ns at fast) would otherwise need a delay cell at many of the inputs that the bank's gated registers drive, and the read path gains the same time.
The lead stays inside the 0.5 ns window of the post-route skew step, since the routed SRAM clock pins come out up to 0.25 ns further ahead of the latest sink than on placement wires.
A buffer whose sinks are all early gets ``sg13g2_dlygate4sd1_1`` cells (about 0.2 ns each) or ``sg13g2_buf_1`` in front of it.
A buffer that also drives further buffers, a clock gate or a lockup latch delays only its rising sinks, through a delay cell and an ``sg13g2_buf_8``, so a delay never reaches the leaves below it twice.

The pad's input cell delivers the falling edge about 0.66 ns later than the rising edge at the slow corner.
The lockup latches, which are timed on the falling edge, therefore stay on undelayed leaves, and a latch in a gated tree is clocked from the top of that tree (the buffer at the gate, or else the tree's root buffer).

The budget for the latest sink on placement parasitics is 2.9 ns, 0.6 ns below the insertion limit.
On the second pass's routed top the extracted latencies exceeded the placement estimate of the same tree by 0.30 to 1.38 ns (median 0.61 ns).
The large excess sits on long clock nets that the router took around the SRAMs, such as the old trunk's third segment (2,643 um routed for a 582 um span), so a uniform scale on the clock wire model would not reproduce it.
The clock nets into the SRAM channels still take such detours, so the bank registers and the ``A_CLK`` pins can come later after routing than the budget allows.

Crossing phase
--------------

The crossing timer counts the core cycles of a crossing as phase 0, 1 and 2.
Phase 0 is the read strobe, the cycle in which the selected copy of the synchronized TTC write pointer first shows a new value.
Every register on the path of a TTC word loads once per crossing at a fixed phase:

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - loads at the end of
   * - read register
     - ``gb_ttc_capture``
     - phase 0 of crossing Y (word Y)
   * - decode register
     - ``gb_ttc_decode``
     - phase 1 of Y
   * - bunch register, distribution register
     - ``gb_bunch_counter``, ``gb_link_stage``
     - phase 2 of Y
   * - framer input register
     - ``link_framer``
     - phase 0 of Y+1
   * - framer symbol register
     - ``link_framer``
     - phase 1 of Y+1
   * - alignment register
     - ``gb_link_stage``
     - phase 2 of Y+1
   * - DDR rising register, A bit
     - ``gb_link_out``
     - phase 0 of Y+2 (rising edge of ``link_div_clk``)
   * - DDR falling register, B bit
     - ``gb_link_out``
     - middle of phase 2 of Y+2 (falling edge of ``link_div_clk``)

The schedule works against the same phases.
A schedule read's address and enables load at the end of phase 2, the SRAM reads at the clock edge that ends phase 0, and the 64-bit read register captures at the end of phase 2, two cycles later.
The distribution register of word Y takes the codes captured in crossing Y-1.

L1A latency
-----------

The latency runs from the ``ttc_clk`` edge at its pin that captures the word to the ``link_clk`` edge at its pin that opens the half carrying the A bit.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles or ns
   * - capture into a buffer entry and pointer change at the same edge, until the first sampling edge of the selected copy
     - 0 to 1 cycle
   * - synchronization: two stages (rising copy), or two falling stages and a rising retiming stage (falling copy)
     - 1 cycle, or 1.5 cycles
   * - read strobe, read register
     - 1 cycle
   * - decode, distribution, framer input, framer symbol, alignment, DDR rising registers
     - 6 cycles
   * - clock insertion, divider, DDR register, XOR gate and pad into 10 pF
     - about 8.7 ns at the slow corner

The sum is 8 to 9 cycles with the rising copy and 8.5 to 9.5 cycles with the falling copy, plus the output path, which is at most 9.5 x 8.316 + 8.7 = 87.7 ns against the limit of 5 crossings (124.7 ns).
The margin of 37 ns allows one repeater stage across the die if the framer column needs it.
The latency in cycles depends only on where the TTC edge falls in the core cycle and on the selected copy, both fixed for a board, so it is the same on all links and after every reset.

Units
-----

Every module but the two level tops has the prefix ``gb_``.
Resets are active low and asynchronous, released through ``gb_reset_sync``.
The reset domains are:

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - asserted by
   * - ``core_hard_rst_n``
     - ``core_clk``
     - ``rst_n``
   * - ``core_rst_n``
     - ``core_clk``
     - ``rst_n``, core soft reset
   * - ``ttc_rst_n``
     - ``ttc_clk``
     - ``rst_n``, TTC soft reset
   * - ``ring_hard_rst_n``
     - ``ring_clk``
     - ``rst_n``
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``rst_n``, ring soft reset

The hard core domain holds the crossing timer, the latency monitor, the dividers, the output stage, the reset sequencer, the core side of the ring handshake and the hard registers of the register map.

Top-level instances
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_reset_ctrl``
     - ``gb_reset_ctrl``
   * - ``u_capture``
     - ``gb_ttc_capture``
   * - ``u_monitor``
     - ``gb_latency_monitor``
   * - ``u_timer``
     - ``gb_crossing_timer``
   * - ``u_decode``
     - ``gb_ttc_decode``
   * - ``u_bunch``
     - ``gb_bunch_counter``
   * - ``u_schedule`` with ``g_bank[k].u_bank``
     - ``gb_schedule``, ``gb_sram_bank`` (SRAM instance ``u_sram``)
   * - ``u_regs``
     - ``gb_register_file``
   * - ``u_ring``
     - ``gb_ring_slave``
   * - ``g_link[n].u_stage``, ``g_link[n].u_framer``
     - ``gb_link_stage``, ``link_framer``
   * - ``u_div0``, ``u_div1``
     - ``gb_clock_div3``
   * - ``u_out0``, ``u_out1``
     - ``gb_link_out``
   * - ``g_link_reset[k].u_sync``
     - ``gb_reset_sync``, the output stage's reset on divided clock k
   * - ``u_ttc_clock_mux``, ``u_ring_clock_mux``, ``u_link_clock_mux0``, ``u_link_clock_mux1``
     - ``gb_clock_mux``
   * - ``u_pad_ttc_clk``, ``u_pad_core_clk``, ``u_pad_rst_n``, ``u_pad_test_mode``, ``u_pad_scan_en``, ``u_pad_ring_clk``, ``u_pad_ring_in``, ``u_pad_ring_out``
     - signal pads of the scalar ports
   * - ``g_ttc_data[n].u_pad``, ``g_link_data[n].u_pad``, ``g_link_clk[k].u_pad``, ``g_status[k].u_pad``
     - signal pads of the bus ports
   * - ``u_pad_vdd_west_0``, ``u_pad_iovss_east_1`` and so on
     - supply pads, named by supply (``vdd``, ``vss``, ``iovdd``, ``iovss``), edge and index from south to north or west to east

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - parameters
     - ports
     - function
   * - ``gb_sync``
     - ``WIDTH`` (1), ``FALLING`` (0), ``RESET_VALUE`` (0)
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two-stage synchronizer on the rising edge, or on the falling edge when ``FALLING`` is 1
   * - ``gb_reset_sync``
     -
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - asynchronous assertion, release after two rising edges; in test mode ``rst_out_n`` follows ``rst_in_n`` directly
   * - ``gb_clock_gate``
     -
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - kit cell ``sg13g2_slgcp_1``; ``test_enable`` is ``scan_en``
   * - ``gb_clock_mux``
     -
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - kit cell ``sg13g2_mux2_2``; ``select`` 1 gives ``clk1``
   * - ``gb_revision``
     - ``VALUE`` (0)
     - ``revision``
     - four bits, each with an ``sg13g2_tiehi`` and an ``sg13g2_tielo`` of its own, taken from the one that ``VALUE`` selects

gb_reset_ctrl
~~~~~~~~~~~~~

Ports: ``core_clk``, ``ttc_clock``, ``ring_clock``, ``rst_n`` (from the pad), ``test_mode``, ``core_reset_start`` and ``ttc_reset_start`` (one-cycle pulses in the hard core domain), ``ring_reset_start`` (one-cycle pulse in the ring domain); outputs the five resets, ``core_drain``, ``core_busy``, ``ttc_busy``, ``ttc_reset_seen`` and ``sram_allow``.

A core soft reset runs as a sequence in the hard core domain: drain for 246 cycles (82 crossings, ``core_drain`` and ``core_busy`` high), then ``sram_allow`` low for one cycle, then the soft reset source high for 16 cycles, then released.
``sram_allow`` returns one cycle after ``core_rst_n`` has been released, and ``core_busy`` falls with it.
The drain covers the longest remaining frame (15 crossings after an internal RESYNC), a full delay line (``COARSE_DEPTH`` up to 64 crossings) and the three-crossing pipeline.
The TTC soft reset source is high for 12 core cycles (four ``ttc_clk`` cycles, two more than its reset synchronizer needs).
``ttc_reset_seen`` is 1 while the TTC soft reset source is high or the TTC domain's reset, synchronized into ``core_clk``, is asserted.
The source term is needed because the TTC reset clears the buffer entries at once, two cycles before its synchronized copy reaches the reader.
``ttc_busy`` is high from the start of a TTC soft reset until ``ttc_reset_seen`` falls.
The ring soft reset source is high for 4 ``ring_clk`` cycles from ``ring_reset_start``.
Each soft reset source is a register cleared only by ``rst_n`` and is gated off in test mode.
A start pulse while the same reset runs is ignored.

gb_ttc_capture
~~~~~~~~~~~~~~

Write side (``ttc_clock``, ``ttc_rst_n``): eight 16-bit entries, which are the capture registers of the ``ttc_data`` pads, and a 3-bit Gray write pointer.
At each rising edge the entry that the pointer selects takes the word and the pointer advances, so the pointer changes at the edge that writes the entry.
Each entry has its own clock gate, enabled by the decoded pointer.

Synchronizers (hard core domain): the Gray pointer is synchronized twice, by two rising stages (rising copy) and by two falling stages followed by one rising stage (falling copy).
Outputs ``rise_pointer``, ``fall_pointer`` (binary) and the pulses ``rise_arrival`` and ``fall_arrival``, high in the cycle in which the copy's last stage first shows a new value.

Reader (core domain): inputs ``strobe`` (phase 0 and locked), ``copy_select`` and ``ttc_reset_seen``; the read pointer ``read_pointer`` and the flag ``aligned`` are cleared by the core reset.
The selected pointer w is the rising or falling copy.
At each strobe:

#. while ``ttc_reset_seen`` is high or was high in the two cycles before, or the core has just left reset (``aligned`` is 0), an idle word is delivered without a count, and once ``ttc_reset_seen`` has been low for two cycles the read pointer is set to w and ``aligned`` to 1;
#. otherwise, if w - ``read_pointer`` equals the read distance (1, modulo 8), entry ``read_pointer`` is loaded into the read register and ``read_pointer`` advances;
#. otherwise an idle word is delivered, ``distance_error`` pulses and the read pointer is set to w, so that no entry is ever read twice.

The read distance is 1 because the reader takes the entry written at the edge that moved the pointer.
Outputs: ``word[15:0]``, ``word_valid``, ``word_ready`` (one-cycle pulse in phase 1, the cycle after every strobe), ``distance_error``.
The entries are read at least two core cycles after they were written and stay for eight ``ttc_clk`` cycles, and the synchronized pointer qualifies them.
Their path into the read register is bounded by set_max_delay.

gb_crossing_timer
~~~~~~~~~~~~~~~~~

Hard core domain.
Inputs ``lock_request`` (pulse from a ``LOCK`` write with bit 1 set), ``copy_select``, ``rise_arrival``, ``fall_arrival``.
Outputs ``phase[1:0]``, ``locked``, ``lock_event``, ``strobe``.
After reset the phase runs 0, 1, 2 freely.
A lock request arms the timer, and the next arrival of the selected copy locks it: ``lock_event`` is high in that cycle, the next cycle gets phase 1, and the timer runs freely from then on, so every later arrival of the selected copy falls in phase 0.
``strobe`` is phase 0 while locked.
Requests after lock are ignored until ``rst_n``.

The timer also drives seven copies of ``phase`` (``phase_copy``), each a register of its own loaded with the same next value: one for the schedule and SRAM column, one for each group of four link stages, and one for each link clock divider.
The copies carry the ``keep`` attribute, because synthesis would otherwise merge them, and the link stages' own equal counters, into one register that drives every unit across the die.
That register's net set the worst setup path of the second routed pass, from link stage 0 at the east edge to the SRAM banks' clock gates.
Capture, decode and the timer itself use ``phase``.
In the netlist of the fourth pass synthesis had still merged the copy of divider 1 into the timer's own register, which then lacked the attribute, so that register sat beside the dividers and drove capture and decode from there; the function was unchanged.
The timer's own register now carries the attribute too, and the synthesized top holds eight registers for each bit of ``phase``, the timer's and its seven copies; ``make check-phase-copies`` counts them in CI and fails on a netlist with one copy merged.

gb_latency_monitor
~~~~~~~~~~~~~~~~~~

Hard core domain.
Inputs ``phase``, ``locked``, ``copy_select``, ``rise_arrival``, ``fall_arrival``, ``distance_error``.
For each copy it notes the phase of its arrival in every crossing (phases 0 to 2 of the timer), 3 for none.
Before lock it pulses ``rise_change`` or ``fall_change`` at the end of a crossing in which that copy's phase differs from the crossing before, counting a copy only from its first arrival after reset, because the TTC domain leaves reset later than the core.
In the first whole crossing after lock it records both phases.
After that, at the end of each crossing, it pulses ``latency_error`` when the selected copy's phase differs from the recorded one or ``distance_error`` was seen, ``arrival_error`` when the selected copy's phase differs, and ``other_change`` when the other copy's phase differs.
``in_step`` is 1 after the recording while the last crossing had no ``latency_error``.
Outputs also give the live and recorded phases for ``ARRIVAL``.
Only the selected copy and the read distance can set the error status or clear ready, so jitter on the other copy is only counted.

gb_ttc_decode
~~~~~~~~~~~~~

Core domain.
At ``word_ready`` it checks the parity and loads the decode register: ``l1a``, ``bc0``, ``ecr``, ``ocr``, ``resync``, ``calreq``, ``cmd_valid``, ``cmd[7:0]``, and pulses ``decoded`` in the next cycle (phase 2).
A word with a parity error, or an idle word, gives all fields 0, and a parity error pulses ``parity_error``.
While ``core_drain`` is high every decoded word has only ``resync`` set.
The 24-bit event counter counts L1As, and ECR sets it to 0 before the L1A of the same word is counted.

gb_bunch_counter
~~~~~~~~~~~~~~~~

Core domain.
At ``decoded`` the bunch register takes the previous value plus 1, modulo 3564, or the offset when the word has BC0.
When a BC0 finds the aligned counter at another value than the offset, ``mismatch`` pulses.
``aligned`` is set by a BC0 and cleared by reset and by a write of ``BC0_OFFSET``, and ``bc0_seen`` is set by a BC0 and cleared only by reset.
The write clears ``aligned`` with ``offset_write``, one cycle after the offset register loads, and a BC0 decoded in that cycle takes the new offset and is not compared, so the write and the BC0 always meet in one order or the other.
The 32-bit orbit counter advances at every BC0, and OCR sets it to 0 instead.

gb_schedule and gb_sram_bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core domain.
Slot s is row s[11:3] of bank s[2:0], so each bank is read once every eight crossings.
When ``SCHED_ENABLE`` and ``bc0_seen`` are both set, the address and enables of a read of slot (bunch + 3) modulo 3564 load at the end of phase 2, the bank reads at the end of phase 0, and the 64-bit read register with its valid bit captures at the end of phase 2.
When no read was issued the valid bit is cleared at that capture, and the codes are 0 while the valid bit is 0 or ``core_drain`` is high.

A ring read is issued at the end of phase 1 to a bank other than the one read in phase 0 of that crossing, and its 16-bit quarter is captured at the end of phase 0 of the next crossing through its own path.
A ring write, with the bit mask of ``SCHED_MASK`` shifted to its quarter, is issued at the end of phase 1 or 2.
A ring access therefore waits at most one crossing, or two after a BC0 realignment.
The SRAM's clock-to-output is 6.4 ns at the slow corner, so every read is captured two cycles after it is issued (multicycle 2 for setup, 1 for hold).
The kit characterizes the SRAM's fast view at -55 C, while the fast corner is at -40 C, so every SRAM figure at the fast corner (its clock-to-output, its setup and hold at the inputs and its clock pin) rests on that colder view.
Assertions in ``gb_schedule`` check, for every bank, that no read of it is issued on the edge after another read of it, since that read would change the output before the first one is captured.

Each bank's enables pass an AND with ``sram_allow`` and with the inverse of ``scan_en``, so a core soft reset cannot change an SRAM input at a clock edge while the bank is enabled, and shifting never writes.
``gb_sram_bank`` wraps one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with ``A_DLY`` tied to 1 and the BIST inputs tied off, and holds the bank's input registers so that they are placed at the macro.

gb_register_file and gb_ring_slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gb_ring_slave`` (``ring_clk``) receives and forwards the frames with a delay of one cycle, decrements the hop count serially and corrects the request parity, and drives ``ring_out`` and the two status pins from registers.
The addressed slave raises ``request`` at the edge that samples bit 37 when the request parity is right, with the access held in ``request_write``, ``request_address`` and ``request_data``.
``gb_register_file`` (``core_clk``) sees ``request`` through ``gb_sync``, executes the access, and raises ``acknowledge`` with ``response_data`` and ``response_status`` held.
The ring side samples them when its synchronized ``acknowledge`` is high at the edge of bit 41 and drops ``request``, after which the core side drops ``acknowledge``.
This four-phase handshake survives a reset of either side, because each side only waits for the other's level to fall.
The frame position (``in_frame`` and ``position``) is on the hard ring reset, so it follows the line through a ring soft reset, and ``serving`` is set by a start bit seen out of reset.
A frame that started while the soft reset held the domain is therefore neither forwarded (``ring_out`` is 0) nor executed.

The gap is four ``ring_clk`` cycles.
``request`` is set at the edge of bit 37, the synchronizer takes ``acknowledge`` at the edges of bits 39 and 40, and the response loads at the edge of bit 41 for bit 42 to leave at the next edge.
The core must therefore answer within about 200 ns less the setup time of the first stage.
It needs at most 3 cycles to see the request, 2 to load and decode the access, 7 to reach a ring read's cycle, 2 for the read and 1 to raise ``acknowledge``, which is 15 cycles or 125 ns, and one crossing (three cycles) more after a BC0 realignment, so about 50 ns remain.
A BC0 realignment can make two crossings in a row read the same bank, and a ring read then waits one crossing more.
A TTC stream that realigns to the same bank in every crossing would hold a ring read of that bank past the gap, and the frame would return status 3.
A slave whose ``acknowledge`` has not come by bit 41 returns status 3.
The register file leaves ``STEP_SCHEDULE`` without an answer when it sees ``request`` fall, and ``sched_cancel`` drops the read still pending in ``gb_schedule``, so a late ``acknowledge`` cannot answer the next frame, whose bit 37 comes at least 5.9 us after bit 41.
A read made in the cycles before the core sees the fall has no effect, and its late ``acknowledge`` falls as soon as the core sees ``request`` low.
The ring slave also sends ``ring_reset_start`` after a frame that wrote 1 to ``CONTROL`` bit 3, keeps the ring parity error flag that ``ERROR`` bit 5 shows (cleared by its own write of 1 there), and synchronizes ready and the error summary for the status pins.

``ID`` is read from the part number and the four revision bits of ``u_regs.u_revision``.
Its eight tie cells are kept through synthesis and placement and are placed beside the read multiplexer of the register file, so that a metal change can set any revision by moving the connection of a bit from one tie cell to the other.

``L1A_MASK`` is a core register whose 16 bits sit in the link stages, beside the registers that they gate.
The register file decodes a write of it into ``l1a_mask_write`` and reads the bits back through ``l1a_mask``.
The link stages take the write data from ``sched_wdata``, which carries the data of every ring write, because a net of its own for the same bits would rename the access registers in synthesis.

link_framer
~~~~~~~~~~~

Core domain, reset by ``core_rst_n``, with a parameter ``COARSE_DEPTH`` (planned 32, accepted 16 to 64, set to 64; its default is the chosen value and is never overridden).
Every input and output is registered inside the block.

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - clock, reset
     - ``core_clk``, ``core_rst_n``
   * - timing
     - ``xing_start``, high in phase 0
   * - broadcast
     - ``bc_l1a``, ``bc_valid``, ``bc_cmd[7:0]``, ``bc_calreq``, ``bc_resync``, held for the crossing
   * - schedule
     - ``sch_code[3:0]``, held for the crossing
   * - configuration
     - ``cfg_sel``, ``cfg_we``, ``cfg_addr[4:0]``, ``cfg_wdata[7:0]``, ``cfg_rdata[7:0]``
   * - symbol
     - ``lnk_a``, ``lnk_b``, updated at the end of phase 1 and held for the crossing
   * - status
     - ``sts_overflow``, a one-cycle pulse for each dropped command
   * - test
     - ``scan_en``, ``scan_in``, ``scan_out`` (``scan_out`` is 0 in the RTL and driven by the chain after scan insertion)

A configuration access is a one-cycle ``cfg_sel`` with ``cfg_we`` for a write, and ``cfg_rdata`` holds the read value from the second cycle after it until the next access.
A command table write is seen by commands queued from the cycle after the input register.
The queue stores commands, not codes, so a later table write does not change a queued command.
The queue, frame and delay line follow the interface document.

gb_link_stage
~~~~~~~~~~~~~

One per link, placed at the framer column, core domain.
At the end of phase 2 it loads the distribution register (the decode fields and the link's schedule code) and the alignment register (the framer's symbol), and ``xing_start`` is a register that is high in phase 0.
The alignment register resets to the idle symbol.

Each stage also holds the link's bit of ``L1A_MASK``, a core-domain register on ``core_clk`` cleared by the core reset.
It takes bit n of the ring write data (``sched_wdata``) in the cycle in which the register file executes a write of ``L1A_MASK`` and pulses ``l1a_mask_write``.
The distribution register takes the L1A only while that bit is 0, through one gate at its input, so no register stage is added and an unmasked L1A keeps its latency.
Every stage loads at the same edge, so a write meets the same TTC word on every link.
That is word Y for a write executed in phase 0 or 1 of crossing Y, and word Y+1 for one executed in phase 2.

gb_clock_div3
~~~~~~~~~~~~~

Hard core domain.
A rising-edge register that is high in phase 1 (loaded from ``phase == 0``), a falling-edge register that follows it half a cycle later, and the kit OR gate ``u_clock_or`` of the two give a clock high for 1.5 cycles from the start of phase 1, which is ``core_clk`` divided by 3 with edges 1, 4 and 7.
Both dividers take the same phase, so the two link groups stay in step.
At lock the timer's phase may jump once, so the link clocks have one irregular period before the chip is ready.

gb_link_out
~~~~~~~~~~~

One per link group, on its ``link_div_clk``, reset by ``core_hard_rst_n`` through a reset synchronizer on that clock.
Each of the eight data pads and the forwarded-clock pad is driven by a rising register p and a falling register n combined by an XOR gate: p takes A ^ n and n takes B ^ p, so the pad shows A after the rising edge and B after the falling edge.
The clock pad uses A = 1, B = 0.
In test mode each data pad shows its scan chain's output instead.
No clock reaches a pad as data, and the data and clock pads of a group use the same structure and the same 30 mA pad.
The 30 mA pad falls about 0.25 ns sooner than it rises into 10 pF, so a data pad rising in the B half arrives late against the falling clock pad, while a data pad falling arrives early.
With OCV the second pass signed off the B half's window at -0.06 ns setup and +0.34 ns hold at the slow corner, and the A half at +0.16 ns and +0.10 ns.
The flow therefore clocks the falling register of each clock pad (``fall_q[8]``) through one ``sg13g2_dlygate4sd1_1`` (about 0.23 ns at slow), which moves only the clock pad's falling edge and centres the B half's window without touching the A half.

Resets
------

``rst_n`` asserts every domain at once and is released per domain through ``gb_reset_sync``.
The two groups of the output stage have synchronizers of their own on their divided clocks, behind the core's hard reset, since the divided trees run about 2 ns behind the ``core_clk`` tree and a release from the core's synchronizer would span both in its removal check.
Its minimum low time of 200 ns is two ``ring_clk`` cycles, more than any reset synchronizer or handshake needs.
The minimum length of each soft reset is built into its sequencer (see ``gb_reset_ctrl``), so a soft reset is always long enough.
What a reset of one domain does to the others is given in the interface document.

A reset of one domain never moves the crossing timer, so the latency is unchanged after a core or TTC soft reset.
After a core soft reset the schedule stays off until a BC0 has aligned the bunch counter, because otherwise the slots would be read at the wrong bunches for up to an orbit.
Ring accesses are executed by the hard core domain, which answers with status 2 for a core register while the core drains or is in reset, so a ring access never meets a register in reset.

In test mode every domain reset follows ``rst_n`` directly after its synchronizer and the soft reset sources are off, so a shifted pattern never resets a chain.
The shift and capture modes hold ``rst_n`` inactive by case analysis.

Test
----

Full scan with 16 chains.
Chain n enters on ``ttc_data[n]`` and leaves on ``link_data[n]`` when ``test_mode`` is high, and runs through framer n and then a sixteenth of the top's registers.
``scan_en`` selects shift, at 25 MHz on ``core_clk``.
The capture cycle of a pattern, with ``scan_en`` low, runs at the same period.
In it the TTC and ring domains run on the trees behind their test multiplexers and the rest on the ``core_clk`` tree, so the functional paths between these trees, which the functional mode times as asynchronous crossings, have a hold check on the one test clock there, as do the TTC and ring pins.
The capture mode of the constraints times this cycle.
Falling-edge registers sit at segment starts or behind lockup latches, and no chain ends on the first stage of a synchronizer.
Clock gates take ``scan_en`` as their test enable.

The chains are stitched after global placement, in order of place.
In ``link_framer`` one chain runs from ``scan_in`` through all 384 scan registers to ``scan_out``.
The spare flops (see Spare cells) are stitched like every other register.
At the top, each framer keeps its ``scan_in`` on its ``ttc_data[n]`` pad as synthesized, so the framers' inputs are the same in the RTL, the synthesized netlist and the layout.
Segment n runs from the ``scan_out`` of framer n to the test multiplexer of the output stage, which passes it to ``link_data[n]``.
Segment n holds the link stage of link n, the two output registers of link n, and a band of the remaining top registers that lies at the height of framer n.
Both stages of a synchronizer go into one segment, and within a clock tree's group the first stage of a synchronizer never comes last, so no first stage drives a lockup latch or a register of another tree.
The 1496 top registers, the 16 L1A mask registers and the 14 spare flops among them, give eight segments of 94 and eight of 93.

A segment starts with the falling output register of its link, then the other falling registers, then the rising registers grouped by clock tree from west to east, and it ends on the rising output register of its link.
Every framer register is on the rising edge, so the falling head of the segment captures half a period after the framer's last register on any tree.
In test mode the clock trees are those of ``core_clk`` and of the multiplexers ``u_ttc_clock_mux``, ``u_ring_clock_mux``, ``u_link_clock_mux0`` and ``u_link_clock_mux1``.
A lockup latch (``sg13g2_dllrq_1`` with ``RESET_B`` tied high) is placed wherever a chain passes to another tree on the same edge.
Its ``GATE_N`` takes the clock of the register in front of it, so it holds that register's old value while the clock is high and the next tree can capture up to half a period late.

A segment's shift length is one cycle less than its register count, because the falling head and the first rising register behind it load in the same cycle.
The lockup latches add no cycle, and the framer's 384 registers add 384 cycles.

.. list-table::
   :header-rows: 1

   * - chains
     - framer registers
     - top registers
     - lockup latches
     - shift length
   * - 0 to 7
     - 384
     - 94
     - 1 to 3
     - 477 cycles
   * - 8 to 15
     - 384
     - 93
     - 1 or 2
     - 476 cycles

The number of latches in a chain depends on the trees that its band crosses.
In functional mode the scan data checks of the scan registers are disabled, since ``scan_en`` is held low and the kit's scan register checks its scan data without a condition on its enable.
The scan shift simulation drives ``rst_n`` high after a reset, ``test_mode`` and ``scan_en`` high, shifts 0011 and then a random pattern through all 16 chains at once, and expects each ``link_data[n]`` to return its ``ttc_data[n]`` after the chain's shift length.
It fails if any domain reset changes during shift.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late fix can be made by a change of the metal layers alone.
Every group holds at least one cell of each kind below, with its own tie cells.
Every input of a spare gate and the data input of a spare flop are tied low, and the flop's ``RESET_B`` high, through the group's tie cells, each of which drives at most eight pins (the kit's fanout limit).
The gates' outputs are open, and so are the antenna diodes, because a metal-only change can add no diode and has only these and the router's layer changes.
The AND-OR and OR-AND gates are the inverting ``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1``, because the kit has no non-inverting OR-AND cell.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - ``link_framer`` group
     - ``glazingbar`` group
   * - ``inv``
     - ``sg13g2_inv_2``
     - 1
     - 2
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 1
     - 2
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 1
     - 2
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 1
     - 1
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 1
     - 1
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - 1
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - 2
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 1
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - 2
   * - ``tielo``
     - ``sg13g2_tielo``
     - 2
     - 3
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - 1
   * - group
     -
     - 12 cells, 157.9 um2
     - 18 cells, 201.4 um2

Each spare cell is named ``spare_<group>_<kind><n>``, for example ``spare_regs_nand1``, and its tie nets ``spare_<group>_lo<n>`` and ``spare_<group>_hi<n>``.
No other instance name starts with ``spare_``.

Placement
~~~~~~~~~

The groups are kept in the flow as a table, one row a group, with the name pattern of the cells that it serves.
They are created after global placement.
Each group is laid out in two rows centred on its anchor, the centre of the placed cells that match its pattern, and detailed placement legalizes it.
A group that serves a pair of framers is kept within the height of the two framers.
The gates, the tie cells and the tie nets are marked ``dont_touch``, so that no repair resizes, buffers or removes them.
The spare flops are left free, because the clock tree builder stops at a register that it may not touch.

Each spare flop is clocked from the root of the ungated tree of the clock that its region runs on, and the clock tree builder gives it a leaf of that tree.
The root of ``core_clk`` is the output of the ``core_clk`` pad at the top and the ``core_clk`` port in ``link_framer``.
``ttc_clk`` and ``ring_clk`` are taken at the outputs of ``u_ttc_clock_mux`` and ``u_ring_clock_mux``, behind which they are trees of their own in test mode.
A spare flop takes ``scan_en`` on ``SCE`` and is stitched like every other register, into the segment of the band at its height and into its tree's part of that segment, so that a change that uses it keeps full scan and routes no clock.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - place (anchor)
     - clock
   * - ``link_framer``
     - ``queue``
     - command queue, ``u_queue``
     - ``core_clk``
   * - ``link_framer``
     - ``encoder``
     - frame register of the encoder, ``frame_bits``
     - ``core_clk``
   * - ``link_framer``
     - ``delay``
     - coarse delay, ``u_delay``
     - ``core_clk``
   * - ``glazingbar``
     - ``link01``, ``link23``, ``link45``, ``link67``, ``link89``, ``link1011``, ``link1213``, ``link1415``
     - column of link stages west of the framers, the registers of the two links of the pair (``g_link[n]``), within the height of framers n and n + 1
     - ``core_clk``
   * - ``glazingbar``
     - ``regs``
     - register file, ``u_regs``
     - ``core_clk``
   * - ``glazingbar``
     - ``ring``
     - ring slave, ``u_ring``
     - ``ring_clk``
   * - ``glazingbar``
     - ``readsouth``, ``readnorth``
     - southern and northern half of the schedule's 64-bit read register (``u_schedule.schedule_data``) in the band east of the SRAMs
     - ``core_clk``
   * - ``glazingbar``
     - ``capture``
     - TTC capture, ``u_capture``
     - ``ttc_clk``
   * - ``glazingbar``
     - ``decode``
     - TTC decode, at its clock gates ``u_decode``
     - ``core_clk``

The floorplan check holds each placed level to the table.
Every group must have its planned cells, and its centre must lie within 40 um of its anchor in ``link_framer`` and within 80 um at the top (the x and y distances added), and a pair's group within the height of its framers.
Every gate input, flop data input and ``RESET_B`` must be driven by a tie cell of its own group, every gate output and diode must be open, and every spare flop must be on a chain and clocked through buffers and inverters alone from the root of its clock.
``make check-floorplan-spares-fail`` shows the check failing on five copies of the placed top, each with one fault: the register file's group moved 400 um north, a floating input of a spare NAND gate, a spare inverter wired to the group's diode, the ring slave's spare flop left out of its chain, and the register file's spare flop clocked behind that file's clock gate.

Share
~~~~~

The usual share of spare cells is about 2% of a level's logic area, and each level's share is derived from its own logic and room.

.. list-table::
   :header-rows: 1

   * - level
     - logic area
     - 2% of it
     - places
     - spare area
     - share of logic
   * - ``link_framer``
     - 36,048 um2
     - 721 um2
     - 3
     - 473.6 um2
     - 1.3%
   * - ``glazingbar``, own cells
     - 155,924 um2
     - 3,118 um2
     - 14
     - 2,819.6 um2
     - 1.8%

The logic area is the placed standard-cell area without spares (the top's as placed in the release 1.2 run).
The top's cells fill 12% of the core that its macros leave free, so the top has room for 2%.
Its share is 14 groups of 201.4 um2, one for each place that the table names, which comes to 1.8%.

The framer has almost no room.
Its core of 49,159 um2 is placed at a density of 0.8, and the release 1.2 run's routed framer held 39,318 um2 of cells (80.0%) after the clock tree, hold cells and repair had added 3,277 um2 to its placement.
A 2% share would put the routed framer at about 81.5%.
The framer therefore takes only the smallest share that covers its three places, one group with one cell of each kind at each, which is 473.6 um2 (1.3% of its logic and 1.0% of its core).
With it the routed framer holds 39,788 um2 of cells (80.9%) and routes without a violation.

Over the chip, the spare cells come to 2,819.6 um2 at the top and 16 times 473.6 um2 in the framers, or 10,397 um2 (0.31% of the core).
Release 1.1's routed top, as rebuilt in the release 1.2 run, counts 59.93%, so the spares alone bring the count to about 60.2%.
The utilization check therefore reports the count with and without the spare cells and holds each to a bar of its own (Hold buffers and utilization).
``make check-utilization-fails`` shows it failing on the routed databases against a bar of 50% for the count with spares.

Floorplan
---------

The core is square and sized to 52% utilization, counted as all standard-cell area of both levels plus the SRAM area over the core.
The east band holds the 16 framers in one column, each in line with its link data pad, with the DDR registers and the two dividers between the column and the east pad row.
The centre band holds the eight SRAM banks in one column, in mirrored pairs, so that each pair faces one east-west pin channel.
The west band holds TTC capture beside the TTC pads, decode, counters and the latency monitor, the ring slave near the north ring pads, and reset and test control near the SW clock pad.
Signals from the west band to the framers cross in the pin channels or over the SRAMs on Metal5, with the distribution register at the framer column.
The read multiplexer is split in two stages.
The first stage selects between the two banks of a pair and is fixed in one row at the middle of the pair's channel, each bit's gates centred on the column of that bit's output pins, which both banks share because one is mirrored onto the other.
The second stage and the 64-bit read register are placed in the band east of the SRAMs.
The select of both stages is the same ``read_select`` register as before, so the function and the two-cycle read are unchanged, and bit 0 of the select now runs along the column to the four first stages.

Each channel is 70 um high between the facing pin edges.
Nets run along it on Metal3 and Metal5, at a pitch of 0.42 um, which gives 166 tracks a layer, or 291 after the global router's reductions of 0.15 on Metal3 and 0.1 on Metal5.
Metal2 and Metal4 are blocked inside the SRAMs, so every net that reaches a bank's pins and every read output of the pair runs along the channel to its east mouth.

.. list-table::
   :header-rows: 1

   * - nets along one channel
     - one output stage per bank
     - first read stage in the channel
   * - read outputs to the band east of the SRAMs
     - 128
     - 64
   * - row, quarter, write data, bit mask, read and write into the pair's input registers
     - 47
     - 47
   * - write data registers to the four data pin groups, 16 a bank
     - 32
     - 32
   * - bit mask registers and quarter decode to the 64 mask gates of each bank
     - 40
     - 40
   * - total against 291 tracks
     - 247 (85%)
     - 183 (63%)

With one output stage per bank, the second routed pass overflowed along the whole length of the channels, not only at their mouths.
The pad order is kept in the flow as a table.

The outline is fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - area
     - lower left
     - upper right
     - size
   * - die
     - (0, 0) um
     - (2685.00, 2685.00) um
     - 2685.00 um square
   * - core
     - (393.12, 393.12) um
     - (2237.76, 2237.76) um
     - 1844.64 um square
   * - ``link_framer`` block
     - (0, 0) um
     - (687.36, 78.12) um
     - core of 684.48 um by 75.60 um at (1.44, 1.26) um

The core size comes from 108,902 um2 of top-level cells, 16 framers of 28,450 um2 each and 1,200,819 um2 of SRAM at the first synthesis, which give 51.9% utilization.

The core ring lies 4 um outside the core, with VDD and VSS sides 10 um wide on TopMetal1 (east and west) and TopMetal2 (south and north), 6 um apart: on TopMetal2 two lines that run side by side for more than 50 um, one of them wider than 5 um, need 5 um between them (the kit's recommended rule ``TM2.bR``).

Timing repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top is repaired once more on its routed database, one corner in each session, because with two corners loaded a divided link clock takes the slow corner's latency up to its divider at the fast corner as well.
Each session reads wires extracted as sign-off extracts them: the technology LEF's cut resistances, the kit's nominal rules, and their capacitance times 1.12 at slow and 0.88 at fast.
Extraction runs in a session of its own, since it rewrites the wires' encoding and the detailed router then rejects them.
The flow's estimates at the top take wire capacitance per layer fitted on the extraction of a routed top (``flow/wire_rc.tcl``, ``runs/wire_rc_calibration.rst``): the platform's values read Metal5 at less than half of the extraction, and the long nets along the SRAM column run on Metal4 and Metal5.
The first slow session corrects the clock tree on the extraction (``flow/eco_clock.tcl``): a lockup latch that gives its clock net a ninth load moves one level down, the driver of a leaf whose sinks see more than 0.18 ns of slew becomes an ``sg13g2_buf_16`` and a distant group of its register sinks gets a buffer of its own, and where the ``core_clk`` skew exceeds 0.5 ns the latest sinks lose a balancing delay cell and the sinks more than 0.5 ns earlier than the latest get one.
It then turns hold buffers on failing setup paths into plain buffers and sizes on the extraction (``flow/eco_size.tcl``): on each path under 0.1 ns of slack the combinational stage with the largest delay goes one size up, and the driver of each pin over its slew or capacitance limit (SRAM inputs from 0.54 ns, framer inputs other than the scan ports from 0.5 ns, standard-cell outputs of data nets from 85% of their capacitance limit and from 85% of the library's slew limit of 2.507 ns) goes one size up or, where it cannot grow, gets a buffer beside it.
The framer's views give one constraint a pin, taken without an input slew, while the delay cells behind its inputs slow down with the slew that the top delivers, so the slew at the framer's inputs is held low enough for the views to stay true (second base, pass C: 0.7 to 1 ns of slew there, and flat timing 0.36 ns short of the top's own figure).
The capacitance margin covers the routes that later sessions redo: in a trial of the sixth pass one inverter's net read 294, 269, 286 and 311 fF at slow over the sessions, against its limit of 300 fF.
A driver that got a buffer is not judged again in the same session, since its net keeps the extracted wire that the buffer beside it now drives; in a trial of the second base the later rounds had put two more buffers in front of each of four such buffers.
The slew margin has the same reason as the capacitance margin, and the flat timing another: in the second base's trial an ``sg13g2_o21ai_1`` on the core reset, which has no larger size, drove 154 fF with 2.355 ns of slew at slow, and the path through it into the ``core_rst_n`` pins of framers 12 and 13 read +0.29 ns in the top's own timing and -0.12 ns flat.
Each cell keeps its extracted wires when it changes size, which ``repair_timing`` does not: it re-estimates the nets it changes from the placement, and in the fourth pass its closing figure of +0.12 ns stood against -0.93 ns in the extraction of its result.
No repair runs on the placement's estimate on the routed top: in the fifth pass its ``repair_design`` split nets that antenna diodes had taken over eight pins with the smallest buffer, which drove 400 fF once routed.
A second slow session reads the extraction of the first one's routes, in which the clock corrections' new nets and the rerouted nets have their wires, and takes the slew step, the skew step and the sizing again: in the fifth pass a leaf of ``g_link[5]`` that had 168 ps of slew at slow before the first session had 227 ps once that session had routed it again, and no later step saw it.
Sinks that the skew step delays are taken in groups within 150 um of each other, each group with its own delay cell and buffer, since in the fifth pass one pair served registers of ``g_link[9]`` 720 um apart and their slew rose to 155 ps at typical.
The fast session repairs hold only.
In every functional session an SRAM input with less than 0.08 ns of hold slack on the extraction gets a delay cell of its own at the SRAM pin, since the resizer's hold repair read three such inputs as met in the fifth pass; the SRAM inputs have nanoseconds of setup to spare.
The cell stands at the pin, so that it drives only the pin and the driver keeps its wire and load: in the fifth pass the cells stood at the drivers, two of them drove the long wire to the pin with 1.03 ns of slew at slow, and one took a pin off a shared net whose driver then ran faster and left the net's other SRAM input 0.08 ns short of hold at slow.
The margin above the hold margin of 0.05 ns covers such shifts from the later sessions; a margin of 0.15 ns put 365 cells at the SRAM pins at fast and cost 0.32 ns of setup on one path.
Two more sessions, at slow and then at fast, read the shift mode and repair hold only, on the chains and on the framers' scan inputs, which are driven straight from the TTC pads and which no functional session sees; a scan input short of the hold margin first gets a delay cell of its own, as the resizer puts no buffer in front of a block pin.
Two sessions after them, at slow and then at fast, read the capture mode and repair hold only, on the paths between the trees and at the pins that the capture cycle times.
In each, the entries of a TTC bit with less than 0.2 ns of capture hold slack first get a delay cell at their driver, since in the first build of the third base the fast session's estimate of its own new nets read +0.05 ns where sign-off read -0.07 ns, while a 0.2 ns margin for the whole mode put 344 more delay cells on the core's own paths.
A last slow functional session then repeats the sizing and the electrical step, without the clock steps, on the extraction of all the earlier sessions' routes: in the second base's trial a scan-input delay cell of the shift session ran its new wire beside an SRAM bit-mask net, which coupled 13 fF onto it, and the pin's slew read 0.498 ns in the functional sessions and 0.658 ns at sign-off, against 0.595 ns.
The sizing keeps setup where a buffer of the electrical step lengthens a path: in the trial that followed, the second slow session's four new buffers left its own figure at -0.052 ns before their nets were routed.
Only new and resized cells are legalised, the others held in place; a resized cell that the floorplan fixed (a read multiplexer gate in an SRAM channel, an output stage cell) is freed for this, since left in place a wider cell overlaps its neighbour, and each session checks the placement before it routes.
The decoupling cells are taken out for the legalisation and put back where no cell stands, as described under Decoupling cells.
Each session reports the distance of every SRAM-pin delay cell from the SRAM pin that it drives (from the cell's centre to the pin, along x plus along y), and ``make check-sram-pin-cells``, part of ``make signoff``, fails on the repaired top when one lies more than 40 um away (``ECO_SRAM_PIN_DISTANCE``).
A cell that a later session put between an earlier one and the pin counts for both.
In the release 1.2 run the 90 such cells lay at most 35.1 um from their pins.
Each session then routes again the nets whose pins changed or moved and the nets of the router's remaining violations, and repairs antennas.

Decoupling cells
~~~~~~~~~~~~~~~~

Both levels carry the kit's decoupling cells, ``sg13g2_decap_8`` and ``sg13g2_decap_4``, in their free sites.
They are placed after the repair at global route and before detailed routing (``flow/decap.tcl``), so that the router sees their Metal1.
A decap placed after detailed routing would lie under finished wires that were routed without it.
The remaining sites take plain fill cells at the end of the flow.

Every gap between two cells of a row gets decaps over half of its sites (``DECAP_SHARE``), rounded down to whole decaps, and they sit in the middle of the gap.
The other half stays free at the two ends of the gap, at least one site at each end, so no decap abuts a logic cell and a cell that a later session grows or adds finds room beside its neighbours.
A gap of fewer than eight sites (3.84 um) gets no decap.
At the top the decaps stay out of these bands, which are found from the macros' pins in the database:

.. list-table::
   :header-rows: 1

   * - keep-out
     - extent
     - cells that the release 1.2 post-route sessions added or grew there
   * - SRAM pin edge (``DECAP_SRAM_BAND``)
     - 70 um outward from the edge that holds the SRAM's pins, and 70 um beyond each end of that edge, so the whole pin channel of a pair and its two mouths
     - 175 of 236 within 40 um of an SRAM pin edge, among them every SRAM-pin delay cell
   * - framer pin edge (``DECAP_FRAMER_BAND``)
     - 40 um west of each framer's pin edge, and 40 um beyond its north and south ends
     - 13 within 40 um of a framer pin edge

The other 48 added or grown cells lie in the logic bands, where the share leaves their room.
Inside ``link_framer`` there is no keep-out, because the only repair after its detailed routing is the antenna repair.
On the release 1.2 placement with decaps added, every 100 um square region in which those sessions added cells keeps at least 1.9 times their area free, and every such region that also holds decaps keeps at least 8.3 times.

The post-route sessions of the top take every decap out before they legalise new and resized cells, and the antenna repairs after routing at both levels do the same before they place diodes.
Afterwards each decap is put back unless a cell now overlaps its place, and the session reports how many were put back and how many were removed.
Every cell counts, because a driver sized up before the decaps came out can reach over its neighbour's site: in a trial of the framer-input drive on pass C two sized buffers overlapped decaps that a check of the moved cells alone had put back.
The legaliser therefore sees the same free sites as without decaps, and a decap is lost only where a cell was placed.

The capacitance between VDD and VSS of each decap is taken from an AC simulation of the kit's schematic on the kit's typical device models at 1.2 V and 25 C (``flow/decap_capacitance.sp``, ``make decap-capacitance``).
It is mostly the gate capacitance of the two transistors, each with its gate on one rail and its source, drain and well on the other.
The flow reports counts, area and capacitance from these values.

.. list-table::
   :header-rows: 1

   * - cell
     - size
     - gate area (NMOS and PMOS)
     - capacitance
   * - ``sg13g2_decap_8``
     - 3.36 um by 3.78 um
     - 0.84 and 2.0 um2
     - 35.5 fF
   * - ``sg13g2_decap_4``
     - 1.92 um by 3.78 um
     - 0.42 and 1.0 um2
     - 17.9 fF

Decaps are spacer cells (``CORE SPACER``) without logic, so they stay out of the cell area in the utilization and hold buffer checks, as fill cells do.

Antenna diodes at block pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check and repair at the top judge each net from the LEF views, which show only part of the gates and metal behind a block pin.
The framer's abstract states no antenna areas, so the framer's own wire and gates behind an input are not seen, and a framer output drives the top's gates from a driver that joins the net only at the pin's layer, so the top's lower metal on such a net has no driver that the check counts.
An SRAM input's view states a share of its own wire, but on the GDS that wire takes up to 41% of the limit of 200.
The kit's antenna deck counts a diode anywhere on a net as protection, while a diode or driver protects a gate only from the metal that joins them at each layer.

So at the top every such pin has an ``sg13g2_antennanp`` on its own net within ``PIN_DIODE_DISTANCE`` (100 um, from the pin to the diode's centre along x plus along y), placed by ``flow/pin_diodes.tcl``:

- each input of a framer;
- each standard-cell input that a framer output drives;
- each SRAM input driven by logic. The SRAM inputs tied by a tie cell (``A_DLY`` and the BIST inputs) are left out, since the tie cell's own diffusion stands on those nets.

The diodes are placed at the pins and legalised before global routing.
A repair that puts a buffer in front of such a pin takes the pin onto a new net and leaves the diode on the driver's side.
So after the repair at global route and after each post-route session's repairs, ahead of legalisation, an unused diode of the script's own within the distance is moved onto the pin's new net, or a new diode is placed at the pin.
The last session (``eco_antenna``) reports every such pin without a diode beside it, and ``make check-pin-diodes``, part of ``make signoff``, fails on the repaired top when one has none.
``make check-pin-diodes-fails`` shows it failing on the same top with the diodes beside one framer input taken off its net, which it must name.
On the fifth base's clock tree, 1,906 pins took a diode each: 576 framer inputs, 202 gates on framer outputs and 1,128 SRAM inputs. Legalised, 34 of them stood 40 to 91 um from their pins, at SRAM data pins where the channel is fullest, which set the distance.
The 1,128 SRAM diodes take 6,136 um2, 0.18 points of the chip's utilization count.

Two checks read the finished GDS (``checks/gds_rules.py``, under Sign-off scripts): the kit's antenna deck changed at run time to count a diode or driver only from the metal that joins it, and the kit's recommended rules.

Metal-only ECO
--------------

The scripts of this section are kept in the tree but are not part of ``make signoff`` or ``make ci``, since they act on release 1.3's final top, which the current sources no longer build; the README names the commit at which they run.
Release 1.4 is made from release 1.3's final top by a change of wires and vias alone, so every cell of release 1.3, fill and decap cells included, keeps its master and place.
``flow/eco_bc0_filter.tcl`` finds the terms of the change in the released netlist by query: ``bc0``, ``decoded``, ``offset_write``, the next state of ``mismatch_reg`` (which already holds the compare of the following count with the offset) and the NAND of ``bc0`` and ``decoded``.
The loads of ``bc0`` whose fan-out reaches only the bunch registers' data pins move to the filtered load select.
The inverter of ``bc0`` that also feeds the orbit counter's clock gate moves to the select, and its orbit load to a spare inverter of ``bc0``.

The cells come from the spare groups on the ungated ``core_clk`` tree, each the free cell of its kind nearest to the bunch logic, which gives all ten to the ``regs`` group (about 60 to 85 um from the bunch logic).

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - ``sg13g2_sdfrbpq_1``
     - ``realign_pending``, with its clock, scan enable and chain as placed, and ``RESET_B`` moved from its tie cell to the nearest net of the core reset tree with room under the fanout limit
   * - ``sg13g2_inv_2``
     - not ``bc0``
   * - ``sg13g2_nor2_1``
     - not (``offset_write`` or ``realign_pending``)
   * - ``sg13g2_a21oi_1``
     - load select, ``bc0`` and not (mismatch and not ``offset_write`` and not ``realign_pending``)
   * - ``sg13g2_mux2_1``, ``sg13g2_inv_2``, ``sg13g2_nor2_1``
     - next ``realign_pending``, not ``offset_write`` and (mismatch, or no BC0 while the flag is set)
   * - two ``sg13g2_nand2_1`` and ``sg13g2_o21ai_1``
     - next ``mismatch``, mismatch and not ``offset_write``, with one NAND gate and the OAI gate used as inverters

Each revision bit's load moves to the tie cell of its new value, bits 0 and 1 to their ``sg13g2_tielo`` and bit 2 to its ``sg13g2_tiehi``, so ``ID`` reads 0x47B4.

The changed nets are routed again on Metal2 to Metal4 (``ECO_TOP_ROUTING_LAYER``), so that Metal5, the grid's TopMetal1 and TopMetal2 and their vias stay as released.
The detailed router rips up and reroutes neighbours of a net that it routes, and it stops on the released guides of nets above the lowered top layer, so ``flow/eco_route.py`` routes in a scratch copy.
There every other net's wires, patches included, become obstructions within 30 um (``ECO_ROUTE_MARGIN``) of the changed pins, and the net is removed, and every routing layer is blocked outside that window.
A pin that had no wire in release 1.3 (a spare's output, an unused tie cell's) can lie under another net's wire.
A pass whose violations lie against held wiring names those nets, and the next pass routes them again with the changed ones, provided that they stay below Metal5.
The routed wires are copied into the edited database code for code and checked against the scratch copy's.
Sign-off's ``[frozen]`` table holds ``base_layers``, ports, pins, outline, the clock tree and the layers from Metal5 up, with goals of no cell added, removed, resized or moved and at most 30 rerouted nets.
The layout is finished again from release 1.3's finished layout, as given under Finish of a metal-only ECO.

RTL freeze
----------

The RTL is frozen from the commit that states it in the README.
A later change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, and is recorded in ``runs/`` with the run that called for it.

Timing exceptions
-----------------

Each exception of the constraints has its reason beside it in the SDC.
The ones that relax a path between registers of one clock, or of a clock and its own generated copy, rest on these arguments.

.. list-table::
   :header-rows: 1

   * - exception
     - why it holds
   * - SRAM read, multicycle 2 for setup and 1 for hold from every bank
     - A bank's output changes only when that bank is read, and every read is captured two cycles after it is issued. The assertions in ``gb_schedule`` check in every simulation that no bank is read on the edge after another read of it, and that a captured read's bank was not read again before the capture.
   * - link data against the forwarded clock, multicycle 0 for setup and -1 for hold
     - A data pad and its clock pad change on the same edge of their divided clock, through the same cells, so the window is measured between the two pins on that one edge.
   * - link data, the rising registers against ``link_fwd_clk*_fall`` and the falling registers against ``link_fwd_clk*_rise``
     - The rising register sends the A half, which opens at the clock's rising edge, and the falling register the B half, which opens at its falling edge, so the other pairings never carry data.
   * - func mode, the scan data pin of every scan register disabled
     - ``scan_en`` is held at 0 in functional mode, so no register takes its scan data pin. The kit's view checks that pin without a condition on the scan enable, and the chains run between the functional clocks. Shift mode times the chains, and the flow repairs their hold paths with ``scan_en`` free.
   * - func mode, the check of the ``scan_in`` pin of every framer view disabled
     - The pin feeds only the scan data pin of the framer's first register, which takes it only while ``scan_en`` is high. The framer's view checks the pin without a condition on ``scan_en``, and the pin is driven from its TTC pad, whose input delay alone exceeds the one-cycle bound of the TTC crossing. Flat timing, with the framer's own registers, has no such path, because it disables their scan data checks in functional mode as the constraints do for the top's registers.
   * - shift mode, the data pin of every scan register disabled
     - ``scan_en`` is held at 1 in shift mode, so no register takes its data pin, which the kit's view also checks without a condition on the scan enable. The functional paths are timed in functional mode.
   * - shift and capture modes, false path to ``link_clk[1:0]``
     - No chain ends on a forwarded clock pad, and the tester strobes only the 16 ``link_data`` pads in shift and capture. The clock registers behind the two pads toggle on the falling edge and are shifted like any other register, which the chains' own paths time.
   * - capture mode, the scan data pin of every scan register and the ``scan_in`` pin of every framer view disabled
     - ``scan_en`` is held at 0 in the capture cycle, as in functional mode, so no register takes its scan data pin and no framer its ``scan_in``. Shift mode times the chains.
   * - ``ttc_clk``, ``ring_clk`` and ``core_clk`` to each other, set_max_delay of one core period with the hold check removed
     - Each such path ends at a synchronizer's first stage or at data that a synchronized pointer or handshake qualifies. The TTC buffer entries are read at least two core cycles after they are written and are held for eight ``ttc_clk`` cycles, and the ring request and response fields are held while the four-phase handshake is open.
   * - removal check dropped at the ``RESET_B`` pins of the output stage's reset synchronizers (``g_link_reset[k].u_sync``)
     - The core's hard reset is asserted asynchronously and released into both stages of each synchronizer. The dividers are held in reset by the same signal, so their clocks stay low at the release and the first divided edge comes one core cycle and the divided tree's delay later, outside the removal window. The four-state reset simulation shows every output pin known from 2 ns after ``rst_n`` falls, and the link clocks starting at the ninth ``core_clk`` edge after it rises. Recovery is still checked.
   * - ``rst_n``, set_max_delay of one core period with the hold check removed
     - The pin asserts every domain asynchronously and is released through a synchronizer in each domain.

Sign-off scripts
----------------

The signoff command times each level alone, with the framer as its abstract at the top, and leaves the clock tree across both levels, the link output timing, the hold buffer share, the utilization and electromigration to the project's own scripts in ``checks/``.
They read a finished sign-off run of both levels (``build/signoff/glazingbar`` and ``build/signoff/link_framer``) and the routed databases, and ``make checks`` runs them all but the two that read the top's finished GDS, which ``make signoff`` runs beside the top's sign-off.
``make check-antenna-gds-fails`` and ``make check-recommended-rules-fails`` show those two failing on small layouts of their own (``tests/cases/gds_rule_faults.py``): a gate on a 1,000 um Metal1 wire without a diode (ratio 1,154), and two pairs of TopMetal2 lines 4 um apart over 100 um, one of a 10 um and a 3 um line, which the kit's table and the own measure both mark, and one of two 10 um lines, which only the own measure marks, since the kit's table passes a pair whose lines are both wider than 5 um.
The test command and ``make signoff`` both run these failing cases.
Each writes its report to ``build/checks/`` and fails on a miss, and also on a missing or unreadable input, a missing section or a tool that stops or runs out of time.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - measures
     - limit
   * - ``check-flat-timing``
     - ``flat_timing.py``
     - setup WNS and TNS at the slow corner, hold WNS at the slow and fast corners, in func, shift and capture, flat
     - slack of 0 ns or more
   * - ``check-clock-tree``
     - ``clock_tree.py``
     - ``core_clk`` insertion delay from the pad pin and skew, flat, at every corner
     - 3.5 ns and 0.6 ns
   * - ``check-link-skew``
     - ``link_skew.py``
     - clock-to-out of every link data pad, spread over the 16 links, and offset to the forwarded clock
     - 1.5 ns spread, 1.0 ns offset
   * - ``check-hold-buffers``
     - ``hold_buffers.py``
     - hold buffer area over standard-cell area, per level and for the chip
     - under 8%
   * - ``check-utilization``
     - ``utilization.py``
     - standard-cell and macro area over the core area per level, placed density, and the chip count of the floorplan
     - chip count from 50% to 60%
   * - ``check-electromigration``
     - ``electromigration.py``
     - DC current of each supply segment and via against the technology LEF's ``DCCURRENTDENSITY``
     - ratio of 1 or less
   * - ``check-top-layer``
     - ``top_layer.py``
     - signal nets with a wire, via or port pin on TopMetal1 or TopMetal2 in the routed top
     - each joins one IO pad cell pin and one bond pad only, with those shapes inside their outlines
   * - ``check-antenna-gds``
     - ``gds_rules.py antenna``
     - cumulative antenna ratio of every gate on the top's finished GDS, framers and SRAMs included, from the kit's antenna deck changed at run time to count a diode or driver only from the metal that joins it at each layer
     - 220 on metal and 22 on vias (the kit's 200 and 20 and 10% more); gates over 200 or 20 are listed
   * - ``check-recommended-rules``
     - ``gds_rules.py recommended``
     - markers of the kit's recommended rules (names ending in R, such as ``TM2.bR``) on the top's finished GDS, from the kit's tables that hold them (TopMetal2, pad, MIM, npn substrate tie), and ``TM2.bR`` measured again as the rule states it, since the kit's table measures TopMetal2 against its own parts wider than 5 um in a two-layer check that passes two such lines 4 um apart
     - no marker

Flat timing
~~~~~~~~~~~

``flat_sta.py`` runs one sta session for each mode and corner (func at the slow, typical and fast corners, shift and capture at the slow and fast corners).
The session reads the kit, SRAM and IO Liberty files of the corner, the top's final netlist and the framer's final netlist, so that each ``g_link[n].u_framer`` is the framer's own logic instead of its abstract.
The top's SPEF is read, and the framer's SPEF is read once for each of the 16 instances.
The top SDC is read with ``SIGNOFF_MODE`` set to the mode and the clock tree marked as built, so every clock is propagated.
A session fails when a framer stays a black box, when a SPEF line does not match the netlist, or when more than 100 drivers with loads have no parasitics.
The timing figures include the 5% OCV derates of the SDC.

Clock tree and link outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock and link figures are taken in the same sessions after the derates are removed, because the tree is balanced on nominal delays and the OCV is already in the timing figures.
Every latency is measured from the ``u_pad_core_clk/pad`` pin, so the board driver that the SDC puts on the port is not counted.

The ``core_clk`` sinks are the clock pins of the flip-flops and latches of both levels on ``core_clk`` and the eight SRAM ``A_CLK`` pins, each at its active edge.
The clock pin of a clock gate is not a sink.
The skew is taken among the sinks of one ``core_clk`` edge, because the pad's input cell has different rise and fall delays and the falling-edge registers (the falling TTC pointer copy and the dividers' falling register) are timed against that edge in the flat timing.
The registers of ``link_div_clk0`` and ``link_div_clk1`` are listed apart and not judged.

For each link, the arrival at ``link_data[n]`` is taken from the rising and the falling edge of its divided clock, for both transitions of the pad.
The forwarded clock ``link_clk[n/8]`` is taken the same way, rising from the rising edge and falling from the falling edge.
The generated clocks ``link_fwd_clk0`` and ``link_fwd_clk1`` are deleted for this measurement, because sta traces a clock generated at an output port through either register of the clock pad, so its falling edge would come through the rising register.
The spread is the largest difference between links for one launch edge and pad transition, at the slow and fast corners.

Hold buffers and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers are the instances that the flow's hold repair names ``hold*`` and every ``sg13g2_dlygate*`` cell.
Cell area leaves out fill, decap and tap cells, and the chip counts the top once and the framer 16 times.

The utilization follows the floorplan's count: all standard-cell area of both levels plus the SRAM area over the top's core.
The core is fixed at RTL freeze, so after routing the count can only have grown by the logic added since, by the cells that the flow adds (clock tree, repair and hold buffers) and by the spare cells.
Each of these is a term of the bar.

.. list-table::
   :header-rows: 1

   * - term
     - area
     - share of the 3,402,697 um2 core
   * - first synthesis, the core's sizing count
     - 1,764,921 um2
     - 51.9%
   * - growth by scan, the clock tree, repair and hold buffers, up to the hold buffer share of 8% of the cell area and a clock tree
     -
     - up to 60% in all
   * - the L1A mask: 1,360 um2 at synthesis and 174 um2 for its 16 scan flops
     - 1,534 um2
     - 0.05 points
   * - spare cells: 16 framers of 473.6 um2 and 2,819.6 um2 at the top (Spare cells)
     - 10,397 um2
     - 0.31 points

The count without the spare cells must therefore lie from 50% to 60.05%, and the count with them at most at 60.36%.
A count below 50% means that the core was sized from a wrong count or that logic was lost, and above the bar the growth has taken more than the hold buffer share and a clock tree.
The spares are counted apart, so that more spare cells cannot hide growth of the logic.
Each level's own utilization (cells and macros over its core) and placed density (cells over the core area that the macros leave) are reported and not judged.

Electromigration
~~~~~~~~~~~~~~~~

The sign-off IR analysis writes one row for each grid resistor of a supply net, with its two nodes (layer, x and y) and its current, but no width.
``electromigration.py`` takes the width of a segment from the net's wires and the pins of macros, pads and bond pads on that layer that hold its two ends and its middle (the narrowest of them, because abutting pad cells share one rail), and the cut count of a via from the via at its upper node in the routed database.
A segment or via that matches no shape, such as the link from a cell's pin node to its rail, is judged at the layer's minimum width or at one cut.
A segment that matches no shape and lies inside a macro or pad cell is counted and not judged, because that metal belongs to the cell and is rated by its own views.
The limit is the ``DCCURRENTDENSITY AVERAGE`` of the layer in the kit's technology LEF, in mA per um of width or mA per cut.
Signal nets are not covered, because the sign-off run gives no currents for them, and neither are the RMS and peak limits.

Signal layers above Metal5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5, but sign-off reports every signal port of the top above Metal5, at its bond pad, where the port's pin lies on TopMetal2.
``top_layer.py`` reads the routed top and lists each signal net with a shape on TopMetal1 or TopMetal2, or a via up to one of them, in its wire, its special wires or its port pins.
Such a net passes only when its instance pins are exactly one pin of an ``sg13g2_IOPad`` cell and one pin of a bond pad, and every one of those shapes lies inside the outline of that pad cell or that bond pad.
``make check-top-layer-fails`` shows the check failing on two copies of the routed top, one with a TopMetal2 strap added to a core net and one with the ``core_clk`` port pin moved 500 um off its bond pad.

Finish of a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The seal ring and the fill of every layer exist only in the finished layout, so an ECO that changes only wires and vias is finished again from release 1.3's finished layout.
``flow/eco_finish.py`` (``make finish-eco``) reads release 1.3's stream and finished layout and the ECO's stream, and writes ``build/glazingbar_eco/final/glazingbar.gds``.
It stops unless both streams hold the same cells with the same content and place them alike.
Via cells (``VIA_*``) are the only exception, since the ECO's wiring places them.
The layers whose flat XOR between the two streams is not empty are the changed layers, and each must be Metal1 to Metal4 or Via1 to Via3.
``make finish-eco-fails`` shows the finish refusing a copy of release 1.3's stream with one TopMetal1 shape moved.

Every other layer keeps release 1.3's finished shapes, seal ring and fill included.
On a changed layer the top's own shapes and the via placements are taken from the ECO's stream.
On a changed metal, every fill square that touches the XOR grown by 0.42 um (``MFil_c`` of the kit's rule table) is removed, and an array that holds one is split into single placements.
The removed squares, grown by the filler space of 0.42 um, and the grown XOR form the area that is filled again.
That area is filled in the kit's order with the kit's own cells: the large squares, then the small squares, each on the kit's raster from the origin, then the squares of the gap fill.

.. list-table::
   :header-rows: 1

   * - fill
     - Metal1 and Metal2
     - Metal3 and Metal4
   * - large square, raster step
     - 3.5 um, 5.0 um
     - 4.0 um, 6.0 um
   * - small square, raster step
     - 1.0 um, 2.5 um
     - 1.0 um, 3.0 um
   * - gap square, pitch
     - 1.0 um, 1.42 um
     - 1.0 um, 1.42 um

Every new square keeps 0.42 um from metal of any drawing, pin, nofill or slit purpose and from every other square, and 1.0 um from TRANS.
The output is written without GDS timestamps, so equal inputs give an equal file.
The report in ``build/glazingbar_eco/finish/eco_finish.rpt`` lists the changed layers with their XOR area, the via placements changed and the fill squares removed and added on each metal.

``flow/gds_xor.py`` (``make check-eco-xor``) compares the ECO's finished layout with release 1.3's for every layer and purpose that either holds, fill included, and names each by the kit's layer map.
Its result is that of a flat XOR of the two top cells.
Placements and top shapes that both layouts hold alike, by cell content and position, cover the same area in both, so the flat XOR is taken only over what is left.
Where what is left covers more than 1% of the die on a layer, that layer is compared in tiles of 250 um over the whole die with four threads.
Texts are compared by string and position.

.. list-table::
   :header-rows: 1

   * - class
     - layers
     - a difference
   * - held
     - Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2, every purpose
     - fails
   * - free
     - Metal1 to Metal4 and Via1 to Via3, every purpose
     - is listed
   * - base
     - every other layer of the layer map
     - fails

The check prints one line for each layer and purpose that differs, with its XOR area and shape count, and writes the lines to ``build/glazingbar_eco/xor/changed_layers.txt``, which is the list of changed masks for the ECO's record.
It ends with ``GDS XOR PASS`` or ``GDS XOR FAIL``.
It exits with 1 on a difference on a base or held layer and with 2 when it cannot run, as on a missing file, a layer number outside the layer map or more than one top cell.
``make check-eco-xor-fails`` shows it passing on release 1.3 against itself and failing on two copies of release 1.3, one without one Activ fill box and one with a TopMetal1 shape moved by 1 um.
``make eco-finish-trial`` finishes a trial stream from ``tests/cases/eco_trial_stream.py`` (two Metal2 wires and one Metal3 wire added near (1400, 1320) um, and 3 um cut from a Metal3 wire there) and runs the XOR and density checks on it.
