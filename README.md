# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top](doc/images/glazingbar_routed.png)

The picture is the routed top of the fifth pass (flow of commit ec93d98, `make picture`, `runs/top_fifth_pass.rst`): SRAMs in blue, framers in green, standard-cell density over the core, the `core_clk` trunk in black and the clock buffers as dots.

## Status

Release 1.0 is commit ef5bb72 (`runs/release_1_0.rst`): `link_framer` SIGNOFF PASS, the top SIGNOFF FAIL on a stale pending row and OPEN without it, with setup -0.96 ns at slow.

The fifth pass (`runs/top_fifth_pass.rst`) is the current layout of the top. It ran from a clean clone of 9a6fe13 to the routed database; its repair stages on that database ran with the flow of ec93d98, which the later commits leave unchanged. Its changes: wire capacitance per layer fitted on the release extraction (Metal5 read at 0.086 fF/um by the platform against 0.203 in the extraction), sizing and drive repair on the extracted wires in place of repair on the placement's estimate, a second slow session on the first one's extraction, post-route clock corrections, delay cells at SRAM and framer scan inputs short of hold, repeated antenna rounds, and the timer's own phase register kept (design review C-2).
`link_framer` gives SIGNOFF PASS in the same run with the same figures as in release 1.0 (setup +0.117 ns, hold +0.118 ns, 22 of 22 gate-level cases), and its rebuilt views equal the committed ones.
The top's sign-off of the fifth pass ended SIGNOFF FAIL on two items, LVS and levels, which both stopped because the framer's sign-off output was not yet in that build; rerun with it in place, both pass, and every other failure stands on a listed pending row (OPEN). DRC is clean; setup, recovery, removal, antennas, capacitance, fanout and the link window pass; hold misses at one SRAM data input, slew at two SRAM data inputs and clock slew at three registers.

Top figures below come from `signoff run signoff/glazingbar.toml` on the fifth pass and the project's checks on the same outputs; where a row still names the release run, its figure was not measured again.

| target | limit | measured | source |
|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s checked against the model | bench `test=workload`, release run |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings over the bench runs (phase sweep), 2.95 in the workload, the same on the final netlist | bench and gate-level simulation, release run |
| L1A latency at the pins with the routed delays | 5 crossings | 76.6 to 87.6 ns (3.07 to 3.51 crossings) at slow, 71.6 to 82.6 ns (2.87 to 3.31) at fast | bench crossings plus the forwarded clock's delay from flat timing (`doc/integration.rst`) |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | bench and gate-level simulation, all runs |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.117 ns, hold +0.118 ns, gate-level 22 of 22 | release run and fifth pass (equal figures) |
| top setup, slow corner | 0 ns | +0.155 ns at slow, +0.177 ns at typical, +0.234 ns at fast (release run: -0.96 ns at slow) | top sign-off, fifth pass |
| top hold, func, slow / typical / fast | 0 ns | -0.080 / -0.036 / -0.023 ns, one endpoint (bank 0's SRAM input `A_DIN[20]`, open) | same |
| top hold, shift | 0 ns | +0.275 / +0.136 / +0.069 ns (slow / typical / fast) | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner in the fifth pass's sign-off; in the release run the worst window slack was +0.09 ns (B half hold at slow) | sign-off and `make checks`|
| `core_clk` insertion delay from the pad | 3.5 ns | 2.73 ns at slow (latest sink: a lockup latch on the falling edge), 1.79 ns at typical | `make checks` (flat, both levels), fifth pass |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.476 ns at slow, 0.317 ns at typical, 0.225 ns at fast (release run: 0.675 ns at slow) | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.126 ns at slow, 0.034 ns at fast; each pad within 0.28 ns (slow) and 0.38 ns (fast) of its clock without OCV | same |
| hold buffers | under 8% of cell area | top 7.14%, framer 2.78%, chip 3.85%; the clock tree's balancing delay cells are counted apart (5.04% of the top) | `checks/hold_buffers.py`, fifth pass |
| static IR drop per rail (top share 2.5%, framer 0.5%) | 3% | top VDD 0.347% (4.17 mV), VSS 0.295%; framer passes | sign-off `ir`; release run (in the fifth pass these items pass again) |
| DC electromigration | technology LEF limits | passes | `make checks`, fifth pass |
| power, workload | none | 99.2 mW at typical (68.7 mW in the pads, 19.2 mW in the SRAMs and framers, 7.0 mW in the clock network) | sign-off `power`; release run (in the fifth pass these items pass again) |
| scan shift through all 16 chains, no domain reset moving | pass | pass: lengths 471 and 472 cycles, 1432 shift cycles | `make scan-sim-final` on the routed netlists, fifth pass |
| no control output unknown after reset, SRAMs uninitialized | pass | pass: every output known from 2 ns to 56.4 us | `make reset-xcheck-final`, fifth pass |
| top DRC | no marker | clean (the kit's decks with the gap fill, 123 minutes) | sign-off, fifth pass |
| top LVS | pass | pass (25 of 25 items, in a rerun of the item once the framer's sign-off was in place; the full run's LVS stopped on the framer with no sign-off beside it) | sign-off, fifth pass |
| cells over all levels | about 31,000 | 6,271 top + 16 x 1,430 = 29,151 at synthesis | sign-off `size`; release run (in the fifth pass these items pass again) |
| coverage and mutants | 90%, survivors given better tests | lines 98.8%, branches 99.1%; mutants 27 of 30 (top), 18 of 20 control mutants; the framer's pass | sign-off `coverage` and `mutants`; release run (in the fifth pass these items pass again) |

## RTL freeze

The RTL is frozen from commit 57fba7c, its last change (the SRAM-enable assertion waits for the first hard reset).
The die is 2685.00 um square and the core 1844.64 um square with its lower left corner at (393.12, 393.12) um, which the 52% starting utilization gave.
Later changes to `rtl/` need a reason from a sign-off report, a review finding or a failing test.
Three changes came later, each from a sign-off report: the phase copies (the shared phase register set the second pass's worst path), the two-stage read multiplexer (overflow along the SRAM channels) and the output stage's reset synchronizers (removal from the core's reset into the divided clock trees). They were reviewed as the closure changes in `doc/design_review.rst`. A fourth came from that review (C-2): the crossing timer's own phase register carries the `keep` attribute too, so that synthesis no longer merges divider 1's copy into it; the function is unchanged and `make check-phase-copies` counts the eight registers.

## Required tools

The flow runs on the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the IHP SG13G2 kit with its SRAM and IO libraries under `$PDK_ROOT/ihp-sg13g2`.
Sign-off is the installed `signoff` command, which the project configures in `signoff/` and never copies or wraps.

## Test command

    make ci

It runs, in this order: `signoff run` of `lock,design,bench,mutants,coverage` at both levels, the top through placement with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check with its three failing cases, the pad order table check with its failing case, and the scan shift simulation of the placed netlists with its failing case.
`.ci/run` calls it on a clean checkout.

## Sign-off

    make signoff

It builds `link_framer` and the top from the RTL to GDS (synthesis, floorplan, pads, macros, scan, power grid, placement with scan stitching, clock tree, routing, the antenna ECO, fill cells, layout, seal ring and fill), runs `signoff run` at each level (the framer's beside the top's flow, which needs only the framer's GDS), then the project's own scripts: the scan shift simulation and the four-state reset simulation on the routed netlists, and the scripts in `checks/` (flat timing across both levels, insertion delay and skew, clock-to-out spread and link window, hold-buffer area, utilization, DC electromigration, signal nets above Metal5).
In the release run `link_framer` took 40 minutes to its GDS and sign-off, the top about 65 minutes from placement to GDS on eight threads (its global route has no overflow and its detailed route needs seven iterations), and the top's sign-off 95 minutes, most of it in DRC; `link_framer` runs at a fixed four threads so that its abstract repeats.
`make update-views` copies a rebuilt framer abstract into `views/`, which the top is placed with.

## Hand-off views

    make views

It writes the hand-off views of both levels from their routed databases into `build/views/glazingbar/` and `build/views/link_framer/`, and builds those databases first where they are missing.
Each view, corner and mode is a make target of its own and runs in its own OpenROAD session (`flow/views.tcl`), and every generated text file names its generator in its first line.
The views are not committed. In the release run `make views` built all 24 files of both levels from the routed databases in 1.5 minutes.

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

- Hold misses at one endpoint in the functional mode: bank 0's SRAM data input `A_DIN[20]`, -0.080 ns at slow, -0.036 ns at typical, -0.023 ns at fast. It met the hold margin in each functional repair session; what moved it afterwards is not traced yet. An attempt with SRAM hold cells at the pin and a 0.15 ns margin (8465a86, reverted) met hold everywhere but missed setup by 0.32 ns on one endpoint (`runs/top_fifth_pass.rst`).
- Slew at two SRAM data inputs of bank 1 (1.03 ns at slow against 0.595), each driven by a hold delay cell that the fast session placed beside the driving buffer instead of at the pin.
- Clock slew at typical at three registers (173 ps at `g_link[5].u_stage.align_a_reg`, 155 ps at two registers of `g_link[9]`, at most 150), on leaves that the post-route clock corrections split or delayed.
- Utilization after routing is 60.5% against the script's bar of 60%.
- The one sign-off item with a 'tool:' reason, seen again with signoff 1.6d: the bond-pad connections counted as signal routing on TopMetal2. The 44 nets above Metal5 are the signal ports' pins on their bond pads, and `make check-top-layer`, which stands in for that item, passes on the routed top with no signal wire or via above Metal5.
- The link window, which missed by 0.06 ns on the second pass, now passes with OCV at every corner. It took three attempts: matched output cells placed at the pads, a balanced falling-edge tree, and a delay cell on the clock register of the falling edge (`runs/placement_link_window.rst`, `doc/specification.rst`).
- The fifth pass was not one uninterrupted `make signoff`: its repair stages ran again on the routed database with later scripts, and its top sign-off ran as its own step (`runs/top_fifth_pass.rst`). The integration notes' latency, link skew, power and IR figures are those of release 1.0 and were not measured again.
- The bench's runs took 39.5 s together in a full sign-off and up to 65 s when they share cores with other jobs, against the 40 s aim. Nearly all of it is the design's own evaluation over 5.44 ms of chip time, most of which is ring frames (`runs/bench_run_time.rst`).
- Ring status 2 stays unreachable from the pins of a one-slave ring, so its mutant survives. The other four survivors are worked through in `runs/mutant_survivors.rst`. The mutant that enables an SRAM in the fence cycle before a core reset survives too: the enables at the SRAM pins stay low during the reset with or without it, and the bench may not look inside the chip.
