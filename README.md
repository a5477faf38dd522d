# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top](doc/images/glazingbar_routed.png)

The picture is the top of the second pass (flow of commit 2eed074, `make route-glazingbar`, then `make picture` with the picture script of this commit), the layout that was signed off with the figures below: SRAMs in blue, framers in green, standard-cell density over the core, the `core_clk` trunk in black and the clock buffers as dots.

## Status

The RTL is frozen (see below).
`link_framer` is signed off: `signoff run signoff/link_framer.toml` gave SIGNOFF PASS on its layout rebuilt from this flow, with the current gate-level cases (setup +0.117 ns, hold +0.118 ns), as did the clean `make signoff` of commit ceb440c.
The top is not signed off; its open items are listed in `signoff/pending` and below.
The routed top of the second pass (flow of commit 2eed074, `runs/top_second_pass.rst`) was signed off as it stood: setup -3.69 ns at slow (from -6.14 ns on the first routed top), DRC clean with the gap fill, crossings and gate-level simulation passing, and new misses in five Metal5 shorts and shift output setup.
A timing repair on the routed database, one corner a session (`flow/eco_timing.tcl`), now follows routing. On the second pass's layout it met hold (+0.09 ns at slow) and recovery, but left setup at -3.69 ns with more failing endpoints, since its buffers were routed again through the congested channels (`runs/top_routed_repair.rst`); that layout has not been signed off.

Top figures come from `signoff run` on the second pass's routed top and the project's checks on the same sign-off outputs; figures of `link_framer` from its sign-off run on this commit's flow.

| target | limit | measured | source |
|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s checked against the model | bench `test=workload` in the CI rehearsal of this landing |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 3.16 crossings (phase sweep), 2.95 in the workload | bench, all runs, same rehearsal |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | bench, all runs |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.117 ns, hold +0.118 ns, 1.18 mW, gate-level 22 of 22 | `signoff run signoff/link_framer.toml`, flow of this commit |
| top setup, slow corner | 0 ns | -3.69 ns (59 endpoints: the shared phase register into the SRAM banks, the framers' scan inputs) | `signoff run signoff/glazingbar.toml`, second pass (2eed074) |
| top hold, slow / typical / fast | 0 ns | -0.74 / -0.49 / -0.32 ns (func, SRAM inputs), -0.10 ns (shift, one endpoint) | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | 1.06 ns at slow (output setup -0.06 ns with 5% OCV), met at fast; within 1.0 ns without OCV | same, and `make checks` |
| `core_clk` insertion delay from the pad | 3.5 ns | 4.22 ns at slow to the latest rising-edge sink, 4.58 ns to the lockup latches on the falling edge (no OCV derate) | `make checks` (flat, both levels), second pass |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 1.07 ns at slow (rising edge), 0.75 at typical | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.07 ns at slow; each data pad within 0.26 ns (slow) and 0.37 ns (fast) of its forwarded clock without OCV | same |
| hold buffers | under 8% of cell area | top 7.73%, framer 2.78%, chip 4.00%; the clock tree's balancing delay cells are counted apart | `checks/hold_buffers.py`, second pass |
| static IR drop per rail (top share 2.5%, framer 0.5%) | 3% | top 0.33%, framer 0.03% | sign-off `ir` |
| DC electromigration | technology LEF limits | passes | `make checks`, second pass |
| power, workload | none | 98.1 mW at typical (68.7 mW in the pads) | sign-off `power`, second pass |
| scan shift through all 16 chains, no domain reset moving | pass | pass: lengths 470 and 471 | `make scan-sim` on the routed netlists of ceb440c |
| no control output unknown after reset, SRAMs uninitialized | pass | pass: every output known from 2 ns to 56.4 us | `make reset-xcheck-netlist`, same netlists |
| top LVS | pass | one short: VDD and VSS with a net at a Metal5 jog under an SRAM strap | sign-off, second pass |
| top DRC | no marker | clean (the kit's decks with the gap fill, 85 minutes) | same |
| cells over all levels | about 31,000 | 5,837 top + 16 x 1,430 = 28,717 at synthesis | sign-off `size` |
| mutants, top / framer | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 / passed | CI rehearsal, framer sign-off |
| coverage, lines and branches | 90% | 98.8% and 99.1% (top), passed (framer) | sign-off `coverage` |


## RTL freeze

The RTL is frozen from commit 57fba7c, its last change (the SRAM-enable assertion waits for the first hard reset).
The die is 2685.00 um square and the core 1844.64 um square with its lower left corner at (393.12, 393.12) um, which the 52% starting utilization gave.
Later changes to `rtl/` need a reason from a sign-off report, a review finding or a failing test.

## Required tools

The flow runs on the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the IHP SG13G2 kit with its SRAM and IO libraries under `$PDK_ROOT/ihp-sg13g2`.
Sign-off is the installed `signoff` command, which the project configures in `signoff/` and never copies or wraps.

## Test command

    make ci

It runs, in this order: `signoff run` of `lock,design,bench,mutants,coverage` at both levels, the top through placement with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check with its three failing cases, the pad order table check with its failing case, and the scan shift simulation of the placed netlists with its failing case.
`.ci/run` calls it on a clean checkout.

## Sign-off

    make signoff

It builds `link_framer` and the top from the RTL to GDS (synthesis, floorplan, pads, macros, scan, power grid, placement with scan stitching, clock tree, routing, the antenna ECO, fill cells, layout, seal ring and fill), runs `signoff run` at each level, then the project's own scripts: the scan shift simulation and the four-state reset simulation on the routed netlists, and the scripts in `checks/` (flat timing across both levels, insertion delay and skew, clock-to-out spread and link window, hold-buffer area, utilization, DC electromigration, signal nets above Metal5).
The framer takes about 25 minutes to its GDS and the top about two hours on eight threads, most of it in antenna repair and detailed routing; `link_framer` runs at a fixed four threads so that its abstract repeats.
The run from a clean checkout of ceb440c took 3 h 49 min on eight threads, with other jobs on the machine, most of it in the top's DRC (75 minutes) and mutants.
The second pass's top flow takes longer: its global route needs 50 congestion iterations (about 17 minutes) and the repair against the global routes about 15 more.
`make update-views` copies a rebuilt framer abstract into `views/`, which the top is placed with.

## Hand-off views

    make views

It writes the hand-off views of both levels from their routed databases into `build/views/glazingbar/` and `build/views/link_framer/`, and builds those databases first where they are missing.
Each view, corner and mode is a make target of its own and runs in its own OpenROAD session (`flow/views.tcl`), and every generated text file names its generator in its first line.
The views are not committed.

| view | files | how they are made |
|---|---|---|
| layout | `glazingbar.gds`, `link_framer.gds` | copies of the finished top (with seal ring and fill) and of the framer's stream |
| netlist | `LEVEL.v`, `LEVEL_power.v` | `write_verilog` of the routed database, without and with supply connections |
| parasitics | `LEVEL_CORNER.spef` | `extract_parasitics` with the kit's `IHP_rcx_patterns.rules` and the via resistances of the technology LEF, one session a corner |
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | `write_sdc` of the level's constraints in that mode, with propagated clocks and the slow corner's parasitics |
| abstract | `glazingbar.lef`, `link_framer.lef` | `write_abstract_lef` of the routed top, with the die outline and 48 pins on the 80 bond pads, which are cut out of the TopMetal2 obstruction. The framer's abstract is the committed one in `views/`. |
| timing model | `glazingbar_CORNER.lib`, `link_framer_CORNER.lib` | `write_timing_model` of the top in the functional mode, with the corner's parasitics read back and the kit's pad views. The framer's models are the committed ones in `views/`. |

LEVEL is `glazingbar` or `link_framer`, and CORNER is one of `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C`.
The kit's extraction rules are nominal only, so the slow corner's SPEF states their capacitance times 1.12 and the fast corner's times 0.88 through `*C_UNIT`.
The extraction repeats sign-off's, so the top's SPEF files match the ones that sign-off extracts from the same database, apart from their first line and date.
The chip's timing models hold the TTC, ring, status and reset arcs and the insertion delays of `core_clk` and `ring_clk`.
The link pins carry no arcs, because their clocks are generated inside the chip and a model can relate an arc only to a clock defined at one of its pins.
At the board the links are timed by the data-to-clock window of the specification.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (with the sign-off scripts), interface (pins, registers, outcomes), integration notes with the generated pad order table, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of the test cases |
| `tb/`, `tests/cases/` | testbench, the reset check's bench, generated stimulus and expected streams, and the failing cases of the checks |
| `constraints/` | SDC for each level, both modes |
| `flow/` | synthesis, floorplan, pads, macros, scan, power grid, placement, clock tree, routing, ECO, layout and its finishing, simulations and checks; `flow/pad_order.tsv` is the pad order |
| `checks/` | the project's own sign-off scripts |
| `views/` | committed `link_framer` abstract (LEF and Liberty per corner), generated by `make abstract` |
| `signoff/` | sign-off configuration; `*.limits.toml` are the specification's limits; `pending` lists the open misses |
| `runs/` | run table, records and the sign-off record |

## Open items

The top is not signed off. `signoff/pending` lists every miss with its figure; in short:

- Setup misses by 3.69 ns at slow on the second pass. Synthesis shares one phase register between all units; it sits at link stage 0 at the east edge and drives the SRAM banks' clock gates and input registers across the die, on a small gate (5.0 ns into 0.45 pF) and 1.9 ns after their clock, with hold buffers of the two-corner repairs on the same path (`runs/top_second_pass.rst`). A phase copy for each region, a driver or register per SRAM channel mouth and a first read multiplexer per pair inside the channel are the next changes; the timing repair on the routed database is in the flow and not yet signed off.
- The 16 framer `scan_in` pins miss setup in the functional mode by 0.7 to 1.5 ns, and differ from the synthesized netlist and the RTL (sign-off's `equiv` and `rtl` macro items), because the stitching moves them from their TTC pads to the end of each chain's top segment. A framer at the head of its chain, fed from its pad as synthesized, mends both.
- Hold: -0.74 ns at slow on the SRAM enable and data inputs after the second pass's two-corner repairs; the routed-database repair now works one corner a session.
- Recovery -0.29 ns into the SRAM bank input registers and removal -0.14 ns from `core_hard_rst_n` into the output stage's divided-clock registers: the reset distribution from the synchronizers is not yet changed.
- `core_clk` insertion 4.22 ns at slow (limit 3.5) and skew 1.07 ns (limit 0.6): the balancing delays bring the ungated registers up to the gated ones, and the SRAMs' and framers' internal clock delays are not yet given to the tree as sink offsets.
- Electrical: 241 slew and 120 capacitance pins over at slow on a few long nets into the SRAM column, and one clock pin at 562 ps at typical.
- Routing: five Metal5 shorts to the grid at the SRAM column's pin rows (one LVS short), and eight antenna nets up to a ratio of 320.
- Shift mode: output setup -0.54 ns on `link_clk[1]` and hold -0.10 ns at one scan data pin.
- The link window misses by 0.06 ns at the slow corner with OCV, from the pad cell's rise and fall difference into 10 pF, with no room left on the hold side; without OCV every pad lies within 0.37 ns of its clock.
- Utilization after routing 60.6% against the script's bar of 60%.
- The one sign-off item with a 'tool:' reason, seen again with signoff 1.6d: the bond-pad connections counted as signal routing on TopMetal2.
  The 44 nets above Metal5 are the signal ports' pins on their bond pads, and `make check-top-layer`, which stands in for that item, passes on the routed top with no signal wire or via above Metal5.
- The bench's runs took 39.5 s together in the last full sign-off and up to 65 s when they share cores with other jobs, against the 40 s aim. Nearly all of it is the design's own evaluation over 5.44 ms of chip time, most of which is ring frames (`runs/bench_run_time.rst`).
- Ring status 2 stays unreachable from the pins of a one-slave ring, so its mutant survives. The other four survivors are worked through in `runs/mutant_survivors.rst`. The mutant that enables an SRAM in the fence cycle before a core reset survives too: the enables at the SRAM pins stay low during the reset with or without it, and the bench may not look inside the chip.
- The hand-off views, the integration notes' latency and link skew figures, and the release are still to come from a signed-off top.
