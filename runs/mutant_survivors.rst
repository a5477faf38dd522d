Mutant survivors of the top
===========================

The full sign-off of the top before the command-table change caught 27 of 30 drawn mutants and 18 of 20 in control logic, against bars of 26 and 14.
Five survived, and each was worked through the RTL and the Glazingbar-TTC interface to see whether a run from the pins can catch it.

.. code-block:: text

   survivor 8 (all): rtl/gb_reset_ctrl.sv:83: u_reset_ctrl.core_step[2] inverted in 'if (core_count == '0) begin', in the logic of u_reset_ctrl.sram_allow
   survivor 22 (all): rtl/link_framer.sv:145: g_link[8].u_framer.g_command[10].command[4] stuck at 0
   survivor 28 (all): rtl/gb_register_file.sv:171: u_regs.target_core stuck at 0 in 'target_core & core_busy', in the logic of u_regs.blocked
   survivor 96 (control): rtl/gb_ring_slave.sv:149: u_ring.addressed stuck at 1 in 'field_bit && addressed', in the logic of u_ring.request_shift
   survivor 101 (control): rtl/link_framer.sv:55: g_link[11].u_framer.in_resync is never reset

SRAM enables before a core reset (8)
------------------------------------

With the mutant the drain step's compare never matches in the logic of ``sram_allow``, so ``sram_allow`` stays 1 through the fence cycle, the asserted reset and the release.
Each bank drives ``A_MEN``, ``A_WEN`` and ``A_REN`` from ``read_q`` and ``write_q`` gated by ``sram_allow``, and ``core_rst_n`` clears ``read_q`` and ``write_q`` itself.
The enables are therefore low while the core reset is asserted, with or without the mutant, and a check of the SRAM pins against the asserted reset would pass.
The mutant shows at the macro only in the fence cycle, where a schedule read set up in the last drain cycle, if the schedule runs then, now reaches the SRAM.
The schedule pipeline that takes its data is cleared in the next cycle, so no pin of the chip changes.
In the release cycle no access can be pending, since the schedule is off until the next BC0 and ring accesses to the schedule are blocked while the core is busy.

The check that catches the mutant compares ``sram_allow`` with the reset sequence, and it stands in the RTL as the assertion in ``gb_reset_ctrl`` (``sram_allow`` low while ``core_rst_n`` is low, from the first hard reset on).
The mutant runs simulate the netlist that Yosys reads, which drops assertions.
A bench check at the macro would have to reach inside ``dut``, which sign-off's bench may not do, and the flattened netlist of the mutant runs names the macros differently (``\u_schedule.g_bank[0].u_bank.u_sram``).
An experiment outside the repository confirmed that the enables stay low in reset.
The mutant's effect was copied into the RTL (``sram_allow`` kept at the end of the drain, the assertion removed), and a module bound to every ``gb_sram_bank`` counted the cycles with ``A_MEN``, ``A_WEN`` or ``A_REN`` high, once while ``core_rst_n`` was low and once from the fence cycle to the end of the release.
In eight runs (``resets``, ``reset_min``, ``phase_sweep``, ``workload``, ``ring_sram``, ``bc0``, ``lock``, ``queue_parity``) both counts were 0 with and without the mutant, and every run passed.
No core reset of these runs put a read in its fence cycle, which needs the schedule running and the ``CONTROL`` write in one phase of the crossing out of three.
No bench check was added.

Ring status 2 (28)
------------------

With the mutant a ring access to a core register while the core drains or is in reset is executed and answered with status 0 instead of status 2.
The core is busy for 267 ``core_clk`` cycles (2.22 us) after a ``CONTROL`` write with bit 1 set: one cycle to start, 246 of drain, the fence cycle, 16 asserted and 3 of release.
That write is executed in the gap of its own frame, after the request parity bit (bit 37).
The next frame can start 64 ``ring_clk`` cycles after the start of the previous one, so its request reaches the core 6.4 us after the write, long after the core is free.
Out of ``rst_n`` the core is busy until one cycle after the core domain leaves reset (about 25 ns), while the ring domain leaves reset two ``ring_clk`` cycles after ``rst_n`` rises and then needs 37 bits of a frame before it raises a request.
No other source sets ``core_busy``.
A faster ``ring_clk`` would break the 4-cycle gap, which holds the request and acknowledge handshake, before it could reach a busy core.

In test mode the ring runs on ``core_clk`` and a frame takes 64 core cycles, shorter than the busy sequence, which the RTL still steps through with the soft reset source gated off.
The Glazingbar-TTC interface (section Test mode) gives no outcome for a ring access in test mode, and the handshake through the two synchronizers would need more than the 4-cycle gap, so such a run would most likely return status 3.
It was not tried.
Status 2 is therefore not reachable from the pins of a one-slave ring, as the interface notes under Where requests meet.
The same branch (``STATUS_IN_RESET`` in ``gb_register_file``) is the one that coverage leaves unreached.

Command table bit (22)
----------------------

The ``queue_parity`` run wrote half of every command table and sent every written entry through the schedule, so a stuck bit was caught only where the written value held the other level.
Entry 10 of link 8 holds 0xe1, whose bit 4 is 0.

The run now has a second pass.
A core soft reset clears the tables and the bunch count, the same entries are written with the complemented values, and the schedule sends them again from the first BC0 after its enable, as in the first pass.
The reset keeps the schedule's start exact, so every link bit of the second pass is checked (with BC0 kept running through the writes, the enable fell on either side of a BC0 and the model left those slots unchecked).
Every written table bit now goes out at both levels, and mutant 22 fails the run with 20 link errors.
In the function sign-off of the top with the new cases, 28 of 30 drawn mutants and 18 of 20 control mutants were caught, and survivors 9, 28, 96 and 101 remain (9 is the SRAM enable mutant that was drawn as 8 above).

The pass adds 124 ring frames, and ``queue_parity`` grew from 1.44 ms to 2.24 ms of chip time, and its simulation from 10.4 s to 17.1 s (``runs/bench_run_time.rst``).
The entries that neither pass writes stay at 0, so their bits are seen at one level only, where the schedule sends them.

Ring request fields (96)
------------------------

With the mutant the request shift register also takes the fields of frames that pass to another slave.
The core reads the fields only after a request is raised, which needs an addressed frame whose 32 field bits have just replaced them all, and it answers within the gap, long before the next frame's fields start.
No pin sequence shows the difference.

Framer RESYNC register (101)
----------------------------

With the mutant ``in_resync`` of framer 11 keeps its value at a reset instead of clearing.
It loads ``bc_resync`` at every ``core_clk`` edge, and ``bc_resync`` is cleared by the same reset, so ``in_resync`` is 0 after the first edge of any reset.
Every reset lasts at least 16 core cycles with ``core_clk`` running, and the framer's other registers hold it idle meanwhile, so the difference never reaches a pin.

Survivors of ``link_framer``
----------------------------

The framer's own sign-off places its mutants in the framer of link 0 (``dut.g_link[0].u_framer``), so only link 0 can show them.
It caught enough to pass its bars, and four drawn mutants survived in the sixth pass and in the release 1.1 run:

.. code-block:: text

   survivor 3 (all): rtl/gb_clock_gate.sv:8: u_delay.g_group[7].u_gate.enable inverted at pin GATE of u_delay.g_group[7].u_gate.u_gate
   survivor 28 (all): rtl/gb_coarse_delay.sv:39: u_delay.g_group[5].entry_b[1] stuck at 1 in '&entry_b', in the logic of u_delay.group_idle
   survivor 92 (control): rtl/link_framer.sv:349: cfg_access stuck at 1 as the condition of 'cfg_rdata <= read_value;', in the logic of cfg_rdata
   survivor 100 (control): rtl/gb_coarse_delay.sv:44: u_delay.g_group[4].u_gate.enable inverted

Three sit in the clock gating of the coarse delay's entry groups (eight entries each, group 4 holding entries 33 to 40 and group 7 entries 57 to 64).
No run gave link 0 a delay, and the largest delay of any link was 32 (link 6 in ``resync_delay``), so groups 4 to 7 never held an active symbol.
The fourth sits in the configuration read register and cannot be reached from the pins.

Delay group clocks (3 and 100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is clocked in the first cycle of a crossing (``shift``) unless the group and the entry that feeds it are all idle (A bit 0, B bit 1).
Mutant 100 inverts this enable for group 4 and mutant 3 for group 7.
The group is then clocked in the two other cycles of every crossing, so an active symbol moves two entries per crossing through it and reaches its first entry one crossing early and its last entry five crossings early.
Every tap from 33 (mutant 100) or 57 (mutant 3) up shows it, with any L1A or frame bit.

Idle detect of group 5 (28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With mutant 28, group 5 counts itself idle while entry 42 holds a B bit of 0 and its other seven entries are idle.
If entry 40, which feeds the group, is idle too, the group's clock stops and the 0 bit stays in entry 42 until an active symbol reaches entry 40.
The bit then comes out late at every tap from 42 up, or never, and the false idle also reaches ``DISABLED``.

The pattern needs a 0 bit with six idle symbols before it and two after, and no L1A among them.
Bits 0 and 1 of every frame are 0, so the bit must be bit 8 or later of its frame.
Of the 256 commands only 0x0F (bit 13) has such a bit whatever follows its frame, while 0xB7 and 0xDB (bit 14, the parity bit) have it only when no frame follows at once.
Random broadcast commands seldom give one with no L1A near it, so the run sends 0x0F on purpose.

Configuration read register (92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With mutant 92, ``cfg_rdata`` loads the read value in every cycle instead of only in the cycle after the select.
That breaks the hold that the Glazingbar-TTC specification gives for ``cfg_rdata`` (section link_framer), but no pin shows it.
The register file is the only reader, and it takes ``cfg_rdata`` at one fixed edge of its link step.
It raises ``cfg_sel`` for one cycle from edge E, the framer registers it as ``cfg_access`` at E+1 and loads ``cfg_rdata`` at E+2, and the register file takes ``cfg_rdata`` into the response at E+3.
That value is the one loaded at E+2 with or without the mutant, because the enable only decides whether ``cfg_rdata`` changes in cycles that nothing reads.
Both blocks run on the same core clock, and the register file serves one access at a time.
A core soft reset cannot fall inside a link step, since it starts from a ``CONTROL`` write of its own and a link access is answered with status 2 while the core is busy, and ``rst_n`` resets both blocks.

Sign-off's equivalence proof works on the framer alone, where ``cfg_rdata`` is an output, so the mutant stays a survivor.
Only a bench of the framer itself that checks the hold between accesses could catch it.
The framer's sign-off runs the chip's testbench, and no such bench was added.

Change and results
~~~~~~~~~~~~~~~~~~

``resync_delay`` now disables link 0, writes ``DELAY`` = 64 and enables it again, beside link 6 at 32 (three ring frames).
After its first BC0 the run sends a word with the broadcast command 0x0F and then 20 idle crossings, before the RESYNC series.
Every frame and L1A of the run on link 0 then passes all eight groups.
``queue_parity`` writes delays of 33, 41, 50, 57 and 64 to links 3, 6, 9, 12 and 15 while they are disabled for the first pass's table writes (five ring frames).
These links carry scheduled frames in every crossing through the delay groups that no run used before, and the table writes must leave a nonzero ``DELAY`` alone.
They do not touch link 0, so they do not bear on the framer's mutants.

The two runs were written again with the model, and each was run on the release 1.1 mutant bench of the framer with the new cases.

.. list-table::
   :header-rows: 1

   * - mutant
     - ``resync_delay`` before
     - ``resync_delay`` now
   * - none
     - pass
     - pass
   * - 3
     - pass
     - fail, 3066 errors
   * - 28
     - pass
     - fail, 2 errors
   * - 92
     - pass
     - pass
   * - 100
     - pass
     - fail, 3066 errors

.. code-block:: text

   mutant 28:  BENCH ERROR at 47727603 ps: slot 1912: B bits ffff ffff, expected fffe under mask ffff
               BENCH ERROR at 47852343 ps: slot 1917: B bits fffe fffe, expected ffff under mask ffff
   mutant 100: BENCH ERROR at 47278539 ps: slot 1894: B bits ffbe ffbe, expected ffbf under mask ffff

Under mutant 28 bit 13 of the 0x0F frame comes out of link 0 five crossings late, once the next word's L1A reaches entry 40.
Under mutants 3 and 100 the first bit of that frame comes out of link 0 five crossings early (slot 1894 in place of 1899), and so does every later bit.

The framer's mutant sign-off with the new cases (``signoff run signoff/link_framer.toml --only mutants -j 2``) drew the same 50 mutants as the release 1.1 run and caught all but 92.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2059 s
           note: survivor 92 (control): rtl/link_framer.sv:349: cfg_access stuck at 1 as the condition of 'cfg_rdata <= read_value;', in the logic of cfg_rdata
   100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - framer mutants
     - release 1.1
     - now
   * - all
     - 28 of 30
     - 30 of 30
   * - control
     - 18 of 20
     - 19 of 20
   * - survivors
     - 3, 28, 92, 100
     - 92

The bench of the framer (``--only bench -j 2``) passed 14 of 14 items with the new cases.
The ECO's model patch still applies without fuzz, two of its hunks in the case generator moving by 11 lines, and the bench of the ECO's patched copy (``lock,design,bench`` at two jobs) passed 17 of 17 items.
The top's mutant sign-off with the new cases (``--only mutants -j 2``) gave the verdicts of the release 1.1 run for every drawn mutant, 28 of 30 and 18 of 20 caught, with survivors 9, 28, 96 and 101.
The framer's coverage (``--only coverage -j 2``) stayed at 135 of 135 lines and 50 of 50 branches, and the top's coverage was not run again with the new cases.
