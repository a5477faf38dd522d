Glazingbar-TTC interface
========================

Glazingbar-TTC takes one 16-bit TTC word per bunch crossing with its forwarded 40.08 MHz clock and drives 16 front-end downlinks.
Each downlink carries an A bit (L1A) and a B bit per crossing as DDR data, framed by one of two forwarded 40.08 MHz link clocks.
Registers are reached over a daisy-chained serial ring on a 10 MHz clock.
This document gives what is seen at the pins and in the registers.
The implementation is described in the specification.

Pins
----

Every signal has one pad.
Inputs use ``sg13g2_IOPadIn``, link outputs ``sg13g2_IOPadOut30mA`` and the ring outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - 120.24 MHz core clock (8.316 ns), three times the bunch clock, from the board's jitter cleaner
   * - ``ttc_clk``
     - in
     -
     - 40.08 MHz TTC clock, same source as ``core_clk``, unknown phase
   * - ``ttc_data[15:0]``
     - in
     - ``ttc_clk`` rising
     - TTC word; scan input of chain n on ``ttc_data[n]`` in test mode
   * - ``link_data[15:0]``
     - out
     - ``link_clk`` both edges
     - A bit while ``link_clk`` is high, B bit while it is low; scan output of chain n in test mode
   * - ``link_clk[1:0]``
     - out
     -
     - forwarded 40.08 MHz link clocks, ``link_clk[0]`` for links 0 to 7, ``link_clk[1]`` for links 8 to 15
   * - ``ring_clk``
     - in
     -
     - 10 MHz ring clock, asynchronous to the others
   * - ``ring_in``
     - in
     - ``ring_clk`` rising
     - serial ring input
   * - ``ring_out``
     - out
     - ``ring_clk`` rising
     - serial ring output
   * - ``status[0]``
     - out
     - ``ring_clk`` rising
     - ready
   * - ``status[1]``
     - out
     - ``ring_clk`` rising
     - error summary, sticky until cleared over the ring
   * - ``rst_n``
     - in
     -
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     -
     - 0 in operation; 1 selects scan test
   * - ``scan_en``
     - in
     -
     - scan shift enable, used only when ``test_mode`` is 1

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - requirement
   * - ``ttc_data`` to ``ttc_clk`` rising at the pins
     - input delay 2.0 ns minimum, 10.0 ns maximum
   * - ``ring_in`` to ``ring_clk`` rising
     - input delay 45 ns maximum
   * - ``ring_out``, ``status`` from ``ring_clk`` rising
     - 12 ns clock-to-out maximum
   * - ``link_data[n]`` to its ``link_clk``
     - every transition within 1.0 ns of the link clock edge, on both edges
   * - ``link_data`` over all 16 links
     - clock-to-out spread within 1.5 ns
   * - every output
     - 10 pF board load
   * - scan inputs and outputs in shift and in the capture cycle at 25 MHz
     - 10 ns of the 40 ns period

TTC word
--------

One word is captured at every rising edge of ``ttc_clk``.

.. list-table::
   :header-rows: 1

   * - bit
     - field
   * - 0
     - L1A
   * - 1
     - BC0
   * - 2
     - ECR, event-counter reset
   * - 3
     - OCR, orbit-counter reset
   * - 4
     - RESYNC
   * - 5
     - CALREQ, calibration request
   * - 6
     - broadcast command valid
   * - 14:7
     - broadcast command
   * - 15
     - odd parity: bits 15:0 hold an odd number of ones

An idle crossing is sent as 0x8000.
A word with even parity is replaced by an idle word, counted in ``PARITY_ERRORS`` and flagged in ``ERROR``.
The bunch counter still advances for it.

Each word gives the bunch counter the previous bunch number plus 1, modulo 3564, and a word with BC0 gives it ``BC0_OFFSET`` and aligns it.
A write of ``BC0_OFFSET`` ends the alignment.
A write that the core executes in the first or second core cycle of crossing X (crossings and core cycles as under L1A mask) acts before word X, so a BC0 in word X finds the counter not aligned, loads the new offset and is not counted.
One executed in the third cycle acts after word X, so a BC0 in word X is compared with the old offset and loads it, and the counter is not aligned from word X+1 until the next BC0.

Links
-----

Symbols
~~~~~~~

Each link sends one symbol (A, B) per crossing.
A is the L1A of one TTC word.
B carries the frames.
The idle symbol is A = 0, B = 1.
``link_data[n]`` shows A from a rising edge of its ``link_clk`` and B from the following falling edge, so data and clock change together.

Frames
~~~~~~

A frame is 16 B bits, sent in 16 consecutive crossings:

.. list-table::
   :header-rows: 1

   * - frame bits
     - content
   * - 0, 1
     - start bits, 0
   * - 2 to 9
     - command bits d7 down to d0
   * - 10 to 13
     - Hamming check bits c0, c1, c2, c3
   * - 14
     - overall parity p
   * - 15
     - stop bit, 1

The code is the extended Hamming code (13,8), which corrects one error and detects two.
Data bit di sits at Hamming position 3, 5, 6, 7, 9, 10, 11, 12 for i = 0 to 7, and check bit ck at position 2^k.

.. list-table::
   :header-rows: 1

   * - check bit
     - equation
   * - c0
     - d0 ^ d1 ^ d3 ^ d4 ^ d6
   * - c1
     - d0 ^ d2 ^ d3 ^ d5 ^ d6
   * - c2
     - d1 ^ d2 ^ d3 ^ d7
   * - c3
     - d4 ^ d5 ^ d6 ^ d7
   * - p
     - XOR of d7 to d0 and c3 to c0, so the 13 bits have even parity

Commands
~~~~~~~~

In each crossing a link can receive up to three commands, which enter its 4-entry queue in this order:

#. the broadcast command of the TTC word, when its valid bit is set;
#. the calibration command, entry 15 of the link's command table, when CALREQ is set and the link's calibration enable is set;
#. the scheduled command, the table entry that the link's schedule code selects, when that code is not 0.

When the queue is full, the command being added is dropped, the link's ``OVERFLOW_COUNT`` increments and its bit in ``OVERFLOW`` is set.
In crossing X the framer first decides the symbol of X and only then adds the commands of X.
A frame starts in crossing X when no frame is in progress in X, the queue held a command at the start of X, X carries no RESYNC and the link is enabled.
A command of crossing X therefore starts its frame in crossing X+1 at the earliest, and a link sends at most one command every 16 crossings.

Crossings and core cycles are counted here and below as under L1A mask.
A ``COMMAND`` write that the core executes in the first or second core cycle of crossing X applies to the commands of word X, and one executed in the third cycle applies from word X+1.
Commands already in the queue keep their value.

A TTC word with RESYNC empties the queue of every link in its crossing, and the commands of that word are not queued.
A frame in progress is sent through its stop bit, because a frame cut short would be decoded by the front end as another valid command.
A link is idle at the latest 15 crossings after the crossing of the RESYNC.

Coarse delay
~~~~~~~~~~~~

Each link delays its symbol stream by ``DELAY`` crossings, 0 to ``COARSE_DEPTH`` (0 bypasses the delay line).
``COARSE_DEPTH`` is 64.
A new ``DELAY`` is accepted only while the link is disabled, since only idle symbols are then in the delay line, and is ignored at any other time.

Link enable
~~~~~~~~~~~

A link is enabled after reset.
Clearing its enable bit starts a disable: the link takes no new command, empties its queue and sends A = 0, the frame in progress is sent through its stop bit, and after that B = 1.
Once every entry of the delay line holds an idle symbol, ``DISABLED`` reads 1, at most 15 + ``COARSE_DEPTH`` crossings after the disable.
Setting the enable bit again clears ``DISABLED``.

The enable bit acts from word X when the core executes the write in the first core cycle of crossing X, and from word X+1 when it executes it in the second or third.
The calibration enable acts from word X when the write is executed in the first or second core cycle, and from word X+1 when in the third.

L1A mask
~~~~~~~~

``L1A_MASK`` stops the L1As of chosen links while their commands keep flowing.
While bit n is set, link n sends A = 0 for every TTC word.
Its B bits, frames, commands, queue, ``OVERFLOW_COUNT``, ``DELAY`` and enable behave as with the bit clear, and the event counter counts every L1A, masked or not.
An L1A that a link sends has the latency given under L1A latency.

The mask acts where a TTC word enters the link, ahead of the command queue and the coarse delay.
Here crossing X is the crossing in which the core reads word X from the buffer, and its first core cycle is the read strobe (see the specification's section on the crossing phase).
A write of ``L1A_MASK`` that the core executes in the first or second core cycle of crossing X applies from word X, and one executed in the third cycle applies from word X+1.
Setting and clearing a bit follow the same rule, so the first word stopped and the first word let through again are the same on all links, whatever their ``DELAY``.
Each link sends the A bit of a word ``DELAY`` crossings after it would at ``DELAY`` = 0.
L1As of earlier words that are in a delay line at the write are therefore still sent, and after a clear the link keeps sending A = 0 for the stopped words still in its line.
The core executes the write in a cycle that ends three to five core cycles after the ``ring_clk`` edge that samples bit 37 of the frame.

L1A latency
~~~~~~~~~~~

The L1A latency runs from the rising edge of ``ttc_clk`` at its pin that captures the word to the rising edge of ``link_clk`` at its pin that opens the half carrying that word's A bit, with ``DELAY`` = 0.
It is the same on all links and after every reset, for a given ``ttc_clk`` phase and selected copy (``LOCK``), and depends on the phase as follows.
With the rising copy it is 8 to 9 core cycles plus the output path, and with the falling copy 8.5 to 9.5 core cycles plus the output path, at most 88 ns at the slow corner, against the limit of 5 crossings (124.7 ns).
With zero delays in simulation the latency is the number of core cycles above.

Command latency
~~~~~~~~~~~~~~~

The first start bit of a command that no other frame holds back is sent in the symbol after the one that carries the A bit of its TTC word.

Ring
----

Frames
~~~~~~

The ring line idles at 0.
``ring_in`` is sampled at the rising edge of ``ring_clk``, and each slave sends the frame on from ``ring_out`` one ``ring_clk`` cycle later.
Every field is sent least significant bit first.

.. list-table::
   :header-rows: 1

   * - frame bits
     - field
     - sent by
   * - 0
     - start bit, 1
     - host
   * - 1 to 4
     - hop count
     - host, decremented by each slave
   * - 5
     - 1 for a write, 0 for a read
     - host
   * - 6 to 20
     - register address
     - host
   * - 21 to 36
     - write data (any value for a read)
     - host
   * - 37
     - request parity, so bits 1 to 37 hold an odd number of ones
     - host
   * - 38 to 41
     - gap, sent as 0
     - host
   * - 42 to 57
     - read data
     - addressed slave, else 0 from the host
   * - 58, 59
     - status
     - addressed slave
   * - 60
     - response parity, so bits 42 to 60 hold an odd number of ones
     - addressed slave

A frame is 61 bits, and frames are separated by at least 3 idle bits.
A slave that receives hop count 0 is the addressed slave.
Every slave sends on the hop count less one (modulo 16) and corrects the request parity bit for the change, so a ring holds up to 16 slaves and the host sees the ring length in the returned count.
The addressed slave checks the request parity after bit 37 and executes the access only if it is right.
It returns the read data, status and response parity in bits 42 to 60.
The gap of four cycles holds the request and acknowledge handshake into ``core_clk`` (see the specification's section on the ring).

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - request parity error, not executed
   * - 2
     - the register's domain is in reset or draining before a reset, not executed
   * - 3
     - address not mapped, or no answer from the core within the gap; not executed, or executed without a report if the core answered late

Read data is 0 with any status other than 0.

Register map
------------

Registers are 16 bits.
Unused bits read 0 and ignore writes.
A counter saturates at its largest value, and any write to it clears it.
"Hard" registers are cleared only by ``rst_n``, and "core" registers also by a core soft reset.
An access to a core register while the core is draining or in reset returns status 2 and has no effect.
A write to a read-only register or to link registers 18 to 31 is ignored and returns status 0, and every write returns read data 0.
An event in the core cycle of a write that clears a counter or a write-1-to-clear bit is kept, so the counter then reads 1 and the bit stays set.
Whether an event of the word of the write's crossing is counted before or after the clear is not defined.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - content
   * - 0x0000
     - ``ID``
     - r
     - hard
     - 0x47B5: bits 15:4 the part number (0x47B), bits 3:0 the revision (5)
   * - 0x0001
     - ``CONTROL``
     - rw
     - hard
     - bit 0 ``SCHED_ENABLE``; bit 1 ``CORE_RESET``; bit 2 ``TTC_RESET``; bit 3 ``RING_RESET``
   * - 0x0002
     - ``STATUS``
     - r
     - hard
     - bit 0 ready; bit 1 locked; bit 2 BC0 aligned; bit 3 in step; bit 4 core draining or in reset; bit 5 TTC domain in reset; bit 6 schedule running; bit 7 error summary
   * - 0x0003
     - ``ERROR``
     - r, write 1 to clear
     - hard
     - bit 0 TTC parity; bit 1 read distance; bit 2 arrival; bit 3 BC0 mismatch; bit 4 queue overflow; bit 5 ring request parity
   * - 0x0004
     - ``LOCK``
     - rw
     - hard
     - bit 0 ``COPY`` (0 rising, 1 falling); bit 1 ``LOCK``
   * - 0x0005
     - ``ARRIVAL``
     - r
     - hard
     - bits 1:0 rising-copy phase; bits 3:2 falling-copy phase; bits 5:4 recorded selected-copy phase; bits 7:6 recorded other-copy phase; bit 8 recorded; bits 11:9 recorded read distance
   * - 0x0006
     - ``RISE_CHANGES``
     - r, counter
     - hard
     - crossings before lock in which the rising copy's phase differed from the crossing before
   * - 0x0007
     - ``FALL_CHANGES``
     - r, counter
     - hard
     - the same for the falling copy
   * - 0x0008
     - ``LATENCY_ERRORS``
     - r, counter
     - hard
     - crossings after lock in which the selected copy's phase or the read distance differed from the recorded one
   * - 0x0009
     - ``OTHER_CHANGES``
     - r, counter
     - hard
     - crossings after lock in which the other copy's phase differed from the recorded one
   * - 0x000A
     - ``PARITY_ERRORS``
     - r, counter
     - core
     - TTC words with a parity error
   * - 0x000B
     - ``IDLE_WORDS``
     - r, counter
     - core
     - idle words delivered on a read distance error
   * - 0x000C
     - ``BC0_OFFSET``
     - rw
     - core
     - bits 11:0, bunch number given to a word with BC0, 0 to 3563; a write of a larger value is ignored and the alignment stays as it is
   * - 0x000D
     - ``BC0_MISMATCHES``
     - r, counter
     - core
     - BC0 words that found the aligned bunch counter at another value
   * - 0x000E
     - ``BUNCH``
     - r
     - core
     - bunch number of the latest word
   * - 0x000F
     - ``ORBIT_LOW``
     - r
     - core
     - orbit counter bits 15:0
   * - 0x0010
     - ``ORBIT_HIGH``
     - r
     - core
     - orbit counter bits 31:16
   * - 0x0011
     - ``EVENT_LOW``
     - r
     - core
     - event counter bits 15:0
   * - 0x0012
     - ``EVENT_HIGH``
     - r
     - core
     - event counter bits 23:16
   * - 0x0013
     - ``OVERFLOW``
     - r, write 1 to clear
     - core
     - bit n set when link n dropped a command
   * - 0x0014
     - ``SCHED_MASK``
     - rw
     - core
     - write mask of schedule writes, 0xFFFF after reset
   * - 0x0015
     - ``L1A_MASK``
     - rw
     - core
     - bit n set stops the L1As of link n (see L1A mask), 0 after reset
   * - 0x0400 + 32n + k
     - link n, register k
     - see below
     - core
     - link configuration, bits 7:0
   * - 0x4000 + 4s + q
     - schedule slot s, quarter q
     - rw
     - core
     - codes of links 4q to 4q+3, link 4q+i in bits 4i+3:4i
   * - others
     -
     -
     -
     - status 3

``ID`` holds the part number 0x47B in bits 15:4 and the revision in bits 3:0.
The revision is 5 for this mask set, and a later metal change sets another value.
Release 1.1 read 1, release 1.2 read 2 and release 1.3 read 3, and 4 is kept for the metal change of release 1.3 that the specification describes under Metal-only ECO.

Reading ``CONTROL`` gives bit 0 ``SCHED_ENABLE``, bit 1 set while a core soft reset drains or is asserted, bit 2 set while the TTC soft reset is asserted, and bit 3 as 0.
Writing 1 to bit 1, 2 or 3 starts that reset, and writing 0 there does nothing.
Reading ``LOCK`` gives ``COPY`` and, in bit 1, whether the timer has locked.
``LOCK`` ignores writes once the timer has locked, until ``rst_n``.
In ``ARRIVAL`` a phase of 3 means that the copy did not arrive in the last crossing.
When a copy arrives twice in one crossing of the timer (``ttc_clk`` jittering across the edge that the copy samples), that crossing takes the phase of the first arrival, in ``ARRIVAL`` and in the latency monitor.

Link registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - k
     - name
     - access
     - content
   * - 0
     - ``LINK_CONTROL``
     - rw
     - bit 0 enable (1 after reset); bit 1 calibration enable (0 after reset); read only: bit 2 ``DISABLED``, bit 3 frame in progress
   * - 1 to 15
     - ``COMMAND``
     - rw
     - command table entry k, 0 after reset
   * - 16
     - ``DELAY``
     - rw
     - coarse delay in crossings; written only while ``DISABLED`` is 1 and the value is at most ``COARSE_DEPTH``
   * - 17
     - ``OVERFLOW_COUNT``
     - r, counter
     - commands dropped on a full queue, 8 bits
   * - 18 to 31
     -
     -
     - read 0

Schedule
~~~~~~~~

Slot s holds the 4-bit codes of all 16 links for one bunch.
The codes sent with a TTC word come from the slot whose number is the bunch number of the word three crossings earlier plus 3, modulo 3564, read two crossings ahead.
Without a BC0 realignment that slot is the word's own bunch number.
When a BC0 realigns the bunch counter, the two words after it still get the slots of the old count.
Slots 3564 to 4095 are never read by the schedule.
Code 0 sends nothing, and codes 1 to 15 send the link's command table entry.
A write changes only the bits that are 1 in ``SCHED_MASK``.
The schedule contents are undefined after power-up and after ``rst_n``, and are kept through a core soft reset.
Until ``SCHED_ENABLE`` is set, and after every core reset until a BC0 has aligned the bunch counter, no slot is read and every code is 0.
A write of ``SCHED_ENABLE`` that the core executes in the first or second core cycle of crossing X changes the codes from word X+2, and one executed in the third cycle from word X+3.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - broadcast, calibration and scheduled commands in one crossing
     - queued in that order; any that find the queue full are dropped and counted
   * - RESYNC with commands in the same word
     - the queue is emptied and the commands of that word are dropped without a count
   * - full queue
     - the newest command is dropped, ``OVERFLOW_COUNT`` increments, ``OVERFLOW`` and ``ERROR`` bit 4 are set
   * - ring access to a schedule slot while the schedule runs
     - served in the next free cycle (reads in the crossing's second cycle to another bank than its schedule read, writes in its second or third cycle); the wait is at most one crossing, or two after a BC0 realignment, and the schedule read is never delayed. A TTC stream that realigns the counter to the same bank in every crossing holds a read of that bank past the gap, and its frame returns status 3. The held read is then dropped, so every later frame is served and answers its own access
   * - ring read and ring write of the same slot
     - ring accesses are served one at a time in frame order
   * - ring write of a slot that the schedule reads in the same crossing
     - the schedule read comes first and gets the old codes
   * - ring access to a core register while the core drains or is in reset
     - status 2, no effect; a single slave's own core soft reset ends within 2.2 us, before the next frame can reach it, so status 2 is seen only where the core reset outlasts a frame
   * - ring access while the ring's own domain is in reset
     - the frame is not forwarded and gets no answer
   * - frame after the frame that started a ring soft reset
     - served when it starts after 7 or more idle bits; one that starts after 3 to 6 idle bits meets the reset and is dropped whole, with ``ring_out`` at 0 for all of its bits and no access made
   * - ``DELAY`` write while the link is not disabled
     - ignored (status 0)
   * - ``LOCK`` write after lock
     - ignored (status 0)
   * - core soft reset during a frame
     - the frame is sent through its stop bit and the delay lines empty before the reset is asserted (see Resets)
   * - link disable during a frame
     - the frame is sent through its stop bit before the link sends idle
   * - ``L1A_MASK`` write while L1As are in a link's delay line
     - those L1As are sent, and the mask applies from the word given under L1A mask
   * - ``L1A_MASK`` bit set on a disabled link, or in a crossing with RESYNC
     - each acts as it would alone. A disabled or masked link sends A = 0, and RESYNC empties the queue of a masked link as of any other. ``DISABLED`` keeps its rule, so a masked link, whose stopped words enter the delay line with A = 0, can read 1 there sooner
   * - soft reset request while the same reset runs
     - ignored

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - started by
     - minimum length
     - clears
   * - chip
     - ``rst_n`` low
     - 200 ns
     - everything but the schedule SRAM contents, which become undefined
   * - core soft reset
     - ``CONTROL`` bit 1
     - 82 crossings of drain, then 16 core cycles asserted, self-timed
     - the core domain: TTC decode and counters, bunch counter, schedule pipeline, framers with their tables, queues and delay lines, core registers
   * - TTC soft reset
     - ``CONTROL`` bit 2
     - 12 core cycles asserted, self-timed
     - the TTC write side: buffer entries and write pointer
   * - ring soft reset
     - ``CONTROL`` bit 3
     - 4 ``ring_clk`` cycles asserted, self-timed, after the frame that requested it has been sent
     - the ring's serial side, but not its frame position

``rst_n`` may be released at any time after its minimum length.
Each domain leaves reset two cycles of its own clock after ``rst_n`` rises.
After ``rst_n`` the timer is unlocked, the links send idle symbols, and no TTC word is delivered until the host writes ``LOCK``.
The host chooses ``COPY`` once per board, from ``RISE_CHANGES``, ``FALL_CHANGES`` and ``ARRIVAL`` read over a period of at least 1 ms, and writes the same value after every ``rst_n``.
It selects a copy whose change count stays 0.

A core soft reset first drains: TTC words are dropped, every framer gets an internal RESYNC, and after 82 crossings every frame and delay line has emptied.
For a write that the core executes in the first core cycle of crossing X, words X+1 to X+89 are dropped, and for one executed in the second or third cycle words X+1 to X+90.
The next word is delivered.
The SRAM enables are then switched off, the core domain is reset for 16 core cycles, and the enables return once the reset has been released.
The crossing timer, the dividers, the output stage, the latency records, ``SCHED_ENABLE`` and the schedule contents are kept.
After the reset the reader finds its read pointer again at the recorded distance, so the latency is the same as before, and the schedule stays off until the next BC0.
The link configuration, ``BC0_OFFSET`` and ``L1A_MASK`` return to their reset values, so every link sends L1As again until the host writes the mask again.

A TTC soft reset stops the write side, and the reader delivers idle words without a count while the TTC reset, seen in the core, is asserted and for two cycles after.
This turns 7 or 8 consecutive words into idle words, by the ``ttc_clk`` phase and the selected copy, from word X+1 when the core executes the write in the first or second core cycle of crossing X, and from word X+2 when it executes it in the third.
It then finds its read pointer again.
The latency is the same as before if ``ttc_clk`` has kept its phase.
Because the selected copy does not arrive while the write side is in reset, those crossings count in ``LATENCY_ERRORS``, set ``ERROR`` bit 2 and take ready low until the copy arrives in its phase again.
The host clears ``ERROR`` after a TTC soft reset of its own.

A ring soft reset is sent only by a write addressed to this slave, takes effect after that frame has been sent, and does not touch the core.
The ring domain stays in reset until the seventh idle bit after that frame has been sampled, so a frame that starts after 7 or more idle bits is served.
A frame that starts after 3 to 6 idle bits is dropped whole: the slave keeps its frame position through the reset, forwards none of the frame's bits (``ring_out`` stays 0) and makes no access.

While a domain is in reset no port that it serves accepts a transfer: TTC words are not written into the buffer, the core drops TTC words and ring accesses to core registers, and the ring slave neither forwards nor answers frames.
``rst_n`` ends the ring frame in progress: the host sends no more of it and holds ``ring_in`` at 0 from the fall of ``rst_n`` until the ring domain has left reset, two ``ring_clk`` cycles after ``rst_n`` rises.
The links send idle symbols whenever the core is in a soft reset.
While ``rst_n`` is low the output stage is itself in reset, so no symbol is sent and every ``link_data`` and ``link_clk`` pin is held at 0.
The link clocks start, with idle symbols, at the ninth rising edge of ``core_clk`` after ``rst_n`` rises, two link clock periods after the core's hard reset, because the output stage's reset is released on its own divided clock.
``link_data`` already shows the idle B bit (1) from 1.5 core cycles before the first rising edge of ``link_clk``, while ``link_clk`` is still 0.
The pin timing requirement of every transition within 1.0 ns of the link clock edge holds from that edge on.

Status pins
-----------

``status[0]`` (ready) is 1 when no domain is in reset or draining, the timer is locked, the bunch counter is aligned and the latency is in step, and is 0 at all other times.
In step means that in the last crossing the selected copy arrived in its recorded phase and the read distance was the recorded one.
``status[1]`` is 1 while any bit of ``ERROR`` is set.
Both are driven from ``ring_clk`` registers, so they follow the core with a delay of up to three ``ring_clk`` cycles.

Test mode
---------

With ``test_mode`` at 1 every clock domain runs on ``core_clk``, every domain reset follows ``rst_n`` directly and the soft resets are off.
``scan_en`` at 1 shifts the 16 scan chains, chain n from ``ttc_data[n]`` to ``link_data[n]``, at up to 25 MHz.
The capture cycle of a scan pattern, with ``scan_en`` at 0, runs on ``core_clk`` at the same 40 ns period, and ``rst_n`` is held at 1 through shift and capture.
The schedule SRAMs are not written while ``scan_en`` is 1.
