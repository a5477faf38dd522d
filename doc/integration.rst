Glazingbar-TTC integration notes
================================

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2, on a die of 2685.00 um square with 80 pads.
It takes one TTC word per bunch crossing with its forwarded 40.08 MHz clock, runs its core on a 120.24 MHz clock from the board, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
Registers are reached over a daisy-chained 10 MHz serial ring.
The pins and registers are specified in the interface document, and this note gives what the board and the host must provide to run the chip.
The chip is not yet signed off (see Open items).

Pads
----

Every pad is an IHP SG13G2 IO cell 80 um wide and 180 um deep, with a 70 um bond pad between the cell and the seal ring.
On each edge the pads are spread evenly, on whole microns, over the 2045 um of row between the corner cells (2685 um less twice the 70 um seal ring, the 70 um bond pad and the 180 um cell).
Every bond-pad centre lies 105 um inside the die edge, and the table gives the centres from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - bond-pad pitch
   * - south
     - 18
     - 111 um
   * - east
     - 24
     - 85 um
   * - north
     - 17
     - 118 um
   * - west
     - 21
     - 96 um

Positions count from west to east on the south and north edges and from south to north on the east and west edges.
``core_clk`` is the first pad east of the southwest corner, and each link clock sits in the middle of its group of eight data pads.
The table below is generated from the flow's pad order by ``make pad-table``.
CI regenerates it and compares it with the placed pads and bond pads (``make check-pad-table``), and it matched the placement of the second pass of the top flow (flow commit 2eed074).

.. include:: pad_order.rst

Board requirements
------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
   * - ``core_clk``
     - 120.24 MHz (8.316 ns), three times the bunch clock
     - the board's jitter cleaner
   * - ``ttc_clk``
     - 40.08 MHz
     - forwarded with the TTC word, from the same source as ``core_clk`` at any phase
   * - ``ring_clk``
     - 10 MHz
     - the ring host, asynchronous to the other clocks

Sign-off allows 0.25 ns of setup uncertainty and 50 ps of hold uncertainty on every clock for jitter and margin.
The phase between ``ttc_clk`` and ``core_clk`` may take any value, but it must stay fixed for a board, because the host chooses the synchronizer copy once per board (see Bring-up).
A later change of phase is counted in ``LATENCY_ERRORS`` and takes ready low.

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - requirement at the pins
   * - ``ttc_data[15:0]``
     - ``ttc_clk`` rising
     - input delay 10.0 ns maximum, 2.0 ns minimum (hold)
   * - ``ring_in``
     - ``ring_clk`` rising
     - input delay 45 ns maximum
   * - ``ring_out``, ``status[1:0]``
     - ``ring_clk`` rising
     - clock-to-out 12 ns maximum
   * - ``link_data[15:0]``, ``link_clk[1:0]``
     -
     - 10 pF load on each pin
   * - scan inputs and outputs in shift
     - ``core_clk`` at 25 MHz
     - 10 ns of the 40 ns period

The 30 mA output cell is rated for less than 10 pF, and the chip is timed into 10 pF from the cell's tables, so a larger load is not covered.
Each ``link_data[n]`` carries the A bit while its ``link_clk`` is high and the B bit while it is low, so the front end samples on the forwarded clock.
``link_clk[0]`` frames links 0 to 7 and ``link_clk[1]`` links 8 to 15.

Resets
~~~~~~

The board drives only ``rst_n``.
It must stay low for its minimum length with all three clocks running, since each domain leaves reset two cycles of its own clock after ``rst_n`` rises.
``test_mode`` and ``scan_en`` must be held at 0 in operation.
The soft resets are started over the ring and time themselves:

.. list-table::
   :header-rows: 1

   * - reset
     - started by
     - length
   * - chip
     - ``rst_n`` low
     - 200 ns minimum
   * - core soft reset
     - ``CONTROL`` bit 1
     - 82 crossings of drain, then 16 core cycles
   * - TTC soft reset
     - ``CONTROL`` bit 2
     - 12 core cycles
   * - ring soft reset
     - ``CONTROL`` bit 3
     - 4 ``ring_clk`` cycles after the frame that requested it

Supplies
~~~~~~~~

The 36 supply pads form 11 core pairs and 7 IO pairs.
Every supply pad must be bonded, since the IR-drop figures below assume VDD and VSS fed at all 11 of their pads.

.. list-table::
   :header-rows: 1

   * - pair
     - voltage
     - south
     - east
     - north
     - west
   * - VDD, VSS
     - 1.2 V core (timed from 1.08 V to 1.32 V)
     - 5
     - 1
     - 4
     - 1
   * - IOVDD, IOVSS
     - 3.3 V pads (timed from 3.0 V to 3.6 V)
     - 2
     - 2
     - 2
     - 1

On the east edge one IO pair stands at each end of the link pads and the core pair in the middle, between the two link groups.

Bring-up
--------

After power-up and after every ``rst_n`` the chip is brought up in these steps, all but the first over the ring:

#. Hold ``test_mode`` and ``scan_en`` at 0, start the three clocks, and release ``rst_n`` after its minimum length.
   While ``rst_n`` is low every ``link_data`` and ``link_clk`` pin is 0.
   The link clocks start, with idle symbols (A = 0, B = 1), at the ninth rising edge of ``core_clk`` after ``rst_n`` rises.
#. Read ``ID`` to check the ring and the part.
   Bits 15:4 read 0x47B on every Glazingbar-TTC, and bits 3:0 give the revision, which changes with every mask set and every metal change.
   This mask set reads 0x47B5. Release 1.1 read 0x47B1, release 1.2, new metal on release 1.1's base, read 0x47B2, and release 1.3 read 0x47B3.
#. Choose the synchronizer copy.
   Read ``RISE_CHANGES``, ``FALL_CHANGES`` and ``ARRIVAL`` over at least 1 ms and take the copy whose change count stays 0 (``COPY`` 0 for the rising copy, 1 for the falling copy).
   This is done once per board, and the same value is written after every ``rst_n``.
#. Lock by writing ``LOCK`` with ``COPY`` and bit 1 set.
   ``LOCK`` bit 1 reads 1 once the crossing timer has locked, and ``LOCK`` ignores writes from then until ``rst_n``.
   The timer locks at the first arrival of the selected copy from the second core cycle after the core executes the write, and the first word delivered is the second word after the one of that arrival.
   No TTC word reaches the links before the lock.
#. Write ``BC0_OFFSET`` and wait for ``STATUS`` bit 2 (BC0 aligned) after the first BC0.
#. Load the link configuration, which is ``COMMAND`` entries 1 to 15, ``LINK_CONTROL`` and ``DELAY`` of each link.
   ``DELAY`` is accepted only while the link is disabled, so the link is disabled first, ``DELAY`` is written once ``DISABLED`` reads 1, and the link is enabled again.
   Links whose L1As are to be stopped get their bits set in ``L1A_MASK``.
#. Load the schedule, quarters 0 to 3 of slots 0 to 3563 at 0x4000 + 4s + q, with ``SCHED_MASK`` at 0xFFFF.
   Every one of these slots must be written, because the SRAM contents are undefined after power-up and after ``rst_n``, and an unwritten slot would send unknown codes once the schedule runs.
#. Enable the schedule by writing 0x0001 to ``CONTROL`` (bits 1 to 3 start resets when written with 1).
#. Clear ``ERROR`` by writing 1 to its set bits, and check that ``status[0]`` (ready) is 1 and ``status[1]`` is 0.

A core or TTC soft reset keeps the lock, the recorded latency and ``SCHED_ENABLE``, so the latency is the same afterwards.
After a core soft reset the link configuration, ``BC0_OFFSET`` and ``L1A_MASK`` return to their reset values and must be written again, and the schedule resumes after the next BC0.
After a TTC soft reset the host clears ``ERROR``, because the missing arrivals during the reset set its bit 2.

Test mode
---------

With ``test_mode`` at 1 every clock domain runs on ``core_clk``, every domain reset follows ``rst_n``, and the soft resets are off.
``rst_n`` is held at 1 during shift and capture.
With ``scan_en`` at 1 the 16 chains shift together at up to 25 MHz, chain n from ``ttc_data[n]`` to ``link_data[n]``.
Chain n runs through ``link_framer`` n and then through a sixteenth of the top's registers.
Its shift length is one cycle less than its register count, because the falling-edge register at the head of the top's segment and the register behind it load in the same cycle, and its lockup latches add no cycle.
The SRAMs are outside the chains, with their BIST inputs tied off, and they are not written while ``scan_en`` is 1.
The tester strobes the 16 ``link_data`` pads 10 ns before each rising edge of ``core_clk``. The two ``link_clk`` pads toggle during shift and capture, carry no chain and are not strobed.

The lengths below are from the chain lists of the second base, in which each framer holds its three spare flops and the top's segments hold the 16 L1A mask registers and the 14 spare flops of the top.
The scan shift simulation on the routed netlists is part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - framer registers
     - top registers
     - shift cycles
   * - 0
     - ``ttc_data[0]``
     - ``link_data[0]``
     - 384
     - 94
     - 477
   * - 1
     - ``ttc_data[1]``
     - ``link_data[1]``
     - 384
     - 94
     - 477
   * - 2
     - ``ttc_data[2]``
     - ``link_data[2]``
     - 384
     - 94
     - 477
   * - 3
     - ``ttc_data[3]``
     - ``link_data[3]``
     - 384
     - 94
     - 477
   * - 4
     - ``ttc_data[4]``
     - ``link_data[4]``
     - 384
     - 94
     - 477
   * - 5
     - ``ttc_data[5]``
     - ``link_data[5]``
     - 384
     - 94
     - 477
   * - 6
     - ``ttc_data[6]``
     - ``link_data[6]``
     - 384
     - 94
     - 477
   * - 7
     - ``ttc_data[7]``
     - ``link_data[7]``
     - 384
     - 94
     - 477
   * - 8
     - ``ttc_data[8]``
     - ``link_data[8]``
     - 384
     - 93
     - 476
   * - 9
     - ``ttc_data[9]``
     - ``link_data[9]``
     - 384
     - 93
     - 476
   * - 10
     - ``ttc_data[10]``
     - ``link_data[10]``
     - 384
     - 93
     - 476
   * - 11
     - ``ttc_data[11]``
     - ``link_data[11]``
     - 384
     - 93
     - 476
   * - 12
     - ``ttc_data[12]``
     - ``link_data[12]``
     - 384
     - 93
     - 476
   * - 13
     - ``ttc_data[13]``
     - ``link_data[13]``
     - 384
     - 93
     - 476
   * - 14
     - ``ttc_data[14]``
     - ``link_data[14]``
     - 384
     - 93
     - 476
   * - 15
     - ``ttc_data[15]``
     - ``link_data[15]``
     - 384
     - 93
     - 476

Power and IR drop
-----------------

The figures come from ``signoff run`` on the routed top of the sixth pass (``make signoff`` from a clean clone of commit 44af49f, ``runs/top_sixth_pass.rst``), whose sign-off is open only on a 'tool:' row and its record.
Power is the average over the sustained workload of the testbench (``test=workload``) in the func mode at the typical corner (1.20 V, 25 C).

.. list-table::
   :header-rows: 1

   * - group
     - power
   * - pad cells
     - 68.71 mW
   * - macros: 8 SRAM banks and 16 ``link_framer``
     - 16.46 mW
   * - clock network
     - 6.91 mW
   * - registers
     - 3.30 mW
   * - other logic
     - 0.97 mW
   * - total
     - 96.35 mW

Each ``link_framer`` counts with the 1.013 mW of its own sign-off run.
The activity comes from a simulation without cell delays, so glitch power is left out.

The static IR-drop limit of 3% per rail is shared out as 2.5% for the top and 0.5% inside ``link_framer``.
The top's figures are from the same run, with ideal supplies at the 11 pads of each rail and without the pads' own current.

.. list-table::
   :header-rows: 1

   * - rail
     - level
     - share of the limit
     - worst drop
     - run
   * - VDD
     - top
     - 2.5%
     - 0.27% (3.26 mV)
     - top sign-off, sixth pass
   * - VSS
     - top
     - 2.5%
     - 0.24% (2.84 mV)
     - top sign-off, sixth pass
   * - VDD, VSS
     - ``link_framer``
     - 0.5%
     - passes
     - ``link_framer`` sign-off, sixth pass
   * - IOVDD, IOVSS
     -
     -
     - not analysed, since they feed no logic cell or macro
     - top sign-off, sixth pass

Latency and link skew
---------------------

The latency in crossings is measured by the testbench with zero delay at the pins, on the RTL and on the final netlist of the sixth pass's routed top, in every bench run (``+test=phase_sweep`` steps the TTC phase across a core cycle).
At the pins the routed delays add the forwarded clock's delay from the ``core_clk`` pad to the ``link_clk`` pad, which flat timing of the sixth pass gives at the slow and fast corners without OCV.
The delays on the TTC side move the word's arrival within the crossing, which the phase sweep already covers.
The link skew comes from the same flat timing sessions (``checks/link_skew.py``) and from the sign-off's output checks with 5% OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - L1A latency, TTC pins to link pins, ``DELAY`` 0, zero delay
     - 5 crossings (124.7 ns)
     - 2.72 to 3.16 crossings (67.8 to 78.8 ns), 2.95 in the workload, the same on RTL and final netlist
     - bench and gate-level simulation, sixth pass
   * - forwarded clock delay, ``core_clk`` pad to ``link_clk`` pad, rising
     - none
     - 8.78 ns (``link_clk[0]``) and 8.98 ns (``link_clk[1]``) at slow, 3.76 and 3.83 ns at fast
     - flat timing, sixth pass
   * - L1A latency at the pins with the routed delays
     - 5 crossings
     - 76.6 to 87.8 ns (3.07 to 3.52 crossings) at slow, 71.6 to 82.6 ns (2.87 to 3.31) at fast
     - the two rows above
   * - L1A latency spread over links, L1As and resets
     - 0 core cycles
     - 0
     - bench and gate-level simulation, sixth pass
   * - ``link_data[n]`` to its ``link_clk``, with 5% OCV
     - 1.0 ns
     - met at slow, typical and fast (output setup and hold of all 16 pads pass in sign-off; worst output hold +0.080 ns at slow)
     - top sign-off, sixth pass
   * - ``link_data[n]`` to its ``link_clk``, without OCV
     - 1.0 ns
     - within 0.29 ns at slow and 0.39 ns at fast
     - ``checks/link_skew.py``, sixth pass
   * - clock-to-out spread over the 16 links
     - 1.5 ns
     - 0.226 ns at slow, 0.075 ns at fast
     - same

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from their routed databases into ``build/views/glazingbar/`` and ``build/views/link_framer/``, and builds those databases first where they are missing.
Each view, corner and mode is a make target of its own and runs in its own OpenROAD session, and every generated text file names its generator in its first line.
The views are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how they are made
   * - layout
     - ``glazingbar.gds``, ``link_framer.gds``
     - copies of the finished top (with seal ring and fill) and of the framer's stream
   * - netlist
     - ``LEVEL.v``, ``LEVEL_power.v``
     - ``write_verilog`` of the routed database, without and with supply connections
   * - parasitics
     - ``LEVEL_CORNER.spef``
     - ``extract_parasitics`` with the kit's ``IHP_rcx_patterns.rules`` and the via resistances of the technology LEF, one session a corner
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, and ``glazingbar_capture.sdc`` for the top
     - ``write_sdc`` of the level's constraints in that mode, with propagated clocks and the slow corner's parasitics
   * - abstract
     - ``glazingbar.lef``, ``link_framer.lef``
     - ``write_abstract_lef`` of the routed top, with the die outline and 48 pins on the 80 bond pads, which are cut out of the TopMetal2 obstruction; the framer's abstract is the committed one in ``views/``
   * - timing model
     - ``glazingbar_CORNER.lib``, ``link_framer_CORNER.lib``
     - ``write_timing_model`` of the top in the functional mode, with the corner's parasitics read back and the kit's pad views; the framer's models are the committed ones in ``views/``

LEVEL is ``glazingbar`` or ``link_framer``, and CORNER is one of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The kit's extraction rules are nominal only, so the slow corner's SPEF states their capacitance times 1.12 and the fast corner's times 0.88 through ``*C_UNIT``.
The extraction repeats sign-off's, so the top's SPEF files match the ones that sign-off extracts from the same database, apart from their first line and date.
The chip's timing models hold the TTC, ring, status and reset arcs and the insertion delays of ``core_clk`` and ``ring_clk``.
The link pins carry no arcs, because their clocks are generated inside the chip and a model can relate an arc only to a clock defined at one of its pins.
At the board the links are timed by the data-to-clock window of the specification.

The timing models carry no on-chip variation: ``write_timing_model`` writes each arc from nominal delays, without the SDC's 5% derates.
In the second base's framer at slow, the recovery constraint of ``core_rst_n`` into ``g_command[10].command[5]_reg`` is 2.251 ns in the model, while the framer's own timing with the derates gives 2.449 ns (3.097 ns of data inside, 0.326 ns of recovery and 0.973 ns of clock inside); 2.251 ns is exactly those figures without the derates.
The model also holds one value a pin, taken at an ideal input slew, while the framer's input delay cells slow down with the slew that the top delivers.
A top timed with the framer's models therefore reads the paths into and out of the framers optimistic by up to about 5% of the framer's internal delay plus the slew's effect: 0.41 ns on that path in the second base's pass D.
The project's flat timing (``make check-flat-timing``, both netlists with their own parasitics) is what judges those paths; an integration that times the chip from the models should do the same or add that margin.

Open items
----------

The top's sign-off is open on the items that ``signoff/pending`` lists, which the README's Open items explain.
