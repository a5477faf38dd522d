# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top](doc/images/glazingbar_routed.png)

The picture is the routed top of release 1.1 (`make picture` in the clean clone of commit 571945c after its release run, `flow/picture.py` on that run's final DEF, `runs/release_1_1.rst`; the file is byte-identical to the sixth pass's): SRAMs in blue, framers in green, standard-cell density over the core, the `core_clk` trunk in black and the clock buffers as dots.

## Status

Release 1.2 is commit 46385ed: the L1A mask ECO on release 1.1's routed top, described in its own section below (`runs/release_1_2.rst`).
Its release run, one `make signoff` from a clean clone of that commit, ended "sign-off: 0 steps failed" in 3 hours 15 minutes. `link_framer` gives SIGNOFF PASS, on the released RTL and on the patched copy. Release 1.1's top, rebuilt to the byte of its final DEF, and the ECO give SIGNOFF OPEN, each open only on the 'tool:' row `routing:top_layer`, with every `[frozen]` item of the ECO and every project script on both tops passing. Neither top is signed off, because of that row.

Release 1.1 is commit 571945c (`runs/release_1_1.rst`).
Its release run is one `make signoff` from a clean clone of that commit, with nothing else writing to its build directory, followed by `make views`.
`link_framer` gives SIGNOFF PASS (28 checks), and SIGNOFF PASS under the release bars too.
The top gives SIGNOFF OPEN, and its only open item is the 'tool:' row `routing:top_layer`: sign-off counts the 44 signal ports' pins on their TopMetal2 bond pads as signal routing, and `make check-top-layer`, which stands in for the item, passes on the routed top.
The top is therefore not signed off, and its run under the release bars (`signoff run --release`) ends SIGNOFF FAIL on that row alone, with its other 31 checks passing.
Everything else is closed in that run: setup and hold in both modes at every corner, electrical limits and clock slew, antennas, DRC (no marker), LVS, gate-level simulation, equivalence, crossings, power, IR drop, the record of all 19 main figures against `runs/signoff.csv`, and every project script (flat timing, insertion delay and skew, link clock-to-out spread, hold buffers, utilization at 59.9%, electromigration, scan shift and the four-state reset simulation).
The figures equal those of the sixth pass (`runs/top_sixth_pass.rst`), whose layout the release run repeated exactly, apart from the top's mutants, of which the bench now catches 28 of 30.
Release 1.0 is commit ef5bb72 (`runs/release_1_0.rst`), whose top missed setup by 0.96 ns at slow (-0.965 ns, 35 endpoints) and failed flat timing, clock skew and utilization.

Top figures below come from `signoff run signoff/glazingbar.toml` in the release 1.1 run of 571945c and from the project's checks on the same outputs.

| target | limit | measured | source |
|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s checked against the model | bench `test=workload`, release 1.1 run |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings over the bench runs (phase sweep), 2.95 in the workload, the same on the final netlist | bench and gate-level simulation, release 1.1 run |
| L1A latency at the pins with the routed delays | 5 crossings | 76.6 to 87.8 ns (3.07 to 3.52 crossings) at slow, 71.6 to 82.6 ns (2.87 to 3.31) at fast (`doc/integration.rst`) | bench crossings plus the forwarded clock's delay from flat timing, release 1.1 run |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | bench and gate-level simulation, all runs |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.414 ns, hold +0.128 ns, gate-level 22 of 22 | release 1.1 run |
| top setup, func | 0 ns | +0.123 / +0.180 / +0.237 ns (slow / typical / fast) | top sign-off, release 1.1 run |
| top hold, func | 0 ns | +0.080 / +0.064 / +0.034 ns (slow / typical / fast) | same |
| top hold, shift | 0 ns | +0.198 / +0.124 / +0.051 ns | same |
| top electrical (slew, capacitance, fanout) and clock slew | kit and SDC limits, 150 ps clock slew at typical | pass (19 of 19 and 19 of 19 items) | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner (output setup +0.158 ns, output hold +0.080 ns at slow) | same |
| `core_clk` insertion delay from the pad | 3.5 ns | 2.77 ns at slow (latest sink: a lockup latch on the falling edge), 1.86 ns at typical, 1.28 ns at fast | `make checks` (flat, both levels), release 1.1 run |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.484 ns at slow, 0.314 ns at typical, 0.252 ns at fast (rising edge, 7,317 sinks) | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.226 ns at slow, 0.075 ns at fast; each pad within 0.29 ns (slow) and 0.39 ns (fast) of its clock without OCV | same |
| hold buffers | under 8% of cell area | top 6.85%, framer 2.95%, chip 3.92%; the clock tree's balancing delay cells are counted apart (5.37% of the top) | `checks/hold_buffers.py`, release 1.1 run |
| utilization, both levels and the SRAMs over the core | 50% to 60% (the script's bar) | 59.9% (838,501 um2 of cells, 1,200,819 um2 of SRAM) | `checks/utilization.py`, release 1.1 run |
| static IR drop per rail (top share 2.5%, framer 0.5%) | 3% | top VDD 0.27% (3.26 mV), VSS 0.24% (2.84 mV); framer passes | sign-off `ir`, release 1.1 run |
| DC electromigration | technology LEF limits | passes | `make checks`, release 1.1 run |
| power, workload | none | 96.3 mW at typical (68.7 mW in the pads, 16.5 mW in the SRAMs and framers, 6.9 mW in the clock network) | sign-off `power`, release 1.1 run |
| scan shift through all 16 chains, no domain reset moving | pass | pass: lengths 471 and 472 cycles, 1432 shift cycles | `make scan-sim-final` on the routed netlists, release 1.1 run |
| no control output unknown after reset, SRAMs uninitialized | pass | pass: every output known from 2 ns to 56.4 us | `make reset-xcheck-final`, release 1.1 run |
| top DRC | no marker | clean (the kit's decks with the gap fill, 87 minutes) | sign-off, release 1.1 run |
| top LVS | pass | pass, 25 of 25 items | sign-off, release 1.1 run |
| cells over all levels | about 31,000 | 6,286 top + 16 x 1,430 = 29,166 at synthesis | sign-off `size`, release 1.1 run |
| coverage and mutants | 90%, survivors given better tests | lines 98.8%, branches 99.1%; mutants 28 of 30 (top), 18 of 20 control mutants; the framer's pass; survivors in `runs/mutant_survivors.rst` | sign-off `coverage` and `mutants`, release 1.1 run |

## Release 1.2: the L1A mask ECO

Release 1.2 adds `L1A_MASK` (ring address 0x0015, one bit per link that stops the link's L1As ahead of its coarse delay while its other fast commands keep flowing) and reads `ID` as 0x47B2.
It is made as an ECO on release 1.1's routed top, which stays frozen: `rtl/` and the release's flow are unchanged, so `make` still builds release 1.1's database. The testbench and cases have changed since only to test more and to run faster (deep coarse delays, no time steps of the testbench's own).
The RTL, model, case generator, `design.json` and document changes are patches in `eco/l1a_mask/`, which `make eco-src` applies to a copy in `build/eco/src` (the patched interface, specification and integration notes are there), and `make synth-eco` synthesizes that copy as the reference for equivalence.
`make eco-layout` runs `flow/eco_l1a_mask.tcl` on the release's routed database: it corrects the changed registers at their inputs from terms that the start netlist already decodes, adds a mask scan register, a select multiplexer and an L1A gate in each link stage, places the new cells in free sites beside their loads with every start cell locked, and routes the changed nets again.
The release's repair sessions, antenna rounds, fill, stream, seal ring and fill shapes follow in `build/glazingbar_eco`, with every start cell kept as it is.
The ECO is signed off from the copy with `signoff/glazingbar_eco.toml` (`make signoff-eco`), which includes the same locked limits and has a `[frozen]` table and its own goals, and `make signoff` builds and signs it off after release 1.1 and runs the project's scripts on it (`runs/eco_l1a_mask.rst`).

![Routed top of release 1.2](doc/images/glazingbar_eco_routed.png)

The picture is the ECO's routed top in the release 1.2 run (`make picture-eco` on the final DEFs of that run's build of 46385ed; the target and the marking of added cells came after the release and change no layout): the release 1.1 picture's colours, with the 107 logic cells that the ECO adds to the released top marked in magenta. Most of them (94) stand within 110 um of the framers' left edge, beside the link stages, and the rest in the logic between the SRAMs and the framers; the 21 antenna diodes and the fill are not marked.

The figures below come from the release 1.2 run, the clean `make signoff` of commit 46385ed (`runs/release_1_2.rst`), whose ECO layout equals, to the byte of its DEF and netlist, that of the earlier clean run of 98da3f1 and the one first built on the release 1.1 run's build (`runs/eco_l1a_mask.rst`).
The ECO's sign-off ended `SIGNOFF OPEN glazingbar_eco (not signed off): 31 passed; open: routing`, its only open item the 'tool:' row `routing:top_layer`, as for release 1.1. Its `levels` check reads `link_framer`'s sign-off on the patched copy (`make signoff-link_framer-eco`, SIGNOFF PASS with 27 checks), since the framer is tested by the top's bench and so takes the patched RTL, and its `record` check passed 21 of 21 against `runs/signoff.csv`.
Every `[frozen]` item passes: no start cell was moved, removed or resized, 107 cells were added (the 106 of the splice and one hold delay cell; the 21 antenna diodes and the fill cells are not counted) and 339 nets were routed again, within the goals of at most 130 and 400.
Equivalence with the synthesized patched RTL, the RTL comparison, gate-level simulation of all 12 runs on both netlists, LVS, electrical limits and every timing check pass, and so do all project scripts on the ECO (flat timing, clock tree, link skew, hold buffers, utilization at 59.995% against the 60% bar, electromigration, the top-layer check, the scan shift simulation with 473 and 472 cycles and the four-state reset simulation on the patched RTL and the ECO's netlist).
The run of 98da3f1 gave the same results but failed one make step (the ECO's chain list was written before its folder existed), so it did not make the release; the rule now makes its folder.
`make views` also writes the ECO chip's hand-off views into `build/views/glazingbar_eco/` (target `views-glazingbar_eco`, added after the release); the release 1.2 commit itself has no target for them. On the release 1.2 run's build the ten ECO views took 1.7 minutes, and the release 1.1 and `link_framer` views were not remade (`runs/release_1_2.rst`).

| figure | release 1.1 (571945c) | ECO, release 1.2 run (46385ed) | source |
|---|---|---|---|
| top setup, func (slow / typical / fast) | +0.123 / +0.180 / +0.237 ns | +0.089 / +0.180 / +0.237 ns | sign-off `slack` |
| top hold, func | +0.080 / +0.064 / +0.034 ns | +0.080 / +0.109 / +0.065 ns | same |
| top hold, shift | +0.198 / +0.124 / +0.051 ns | +0.201 / +0.129 / +0.060 ns | same |
| link window at slow (output setup / hold) | +0.158 / +0.080 ns | +0.158 / +0.080 ns | same |
| flat timing, both levels (setup at slow; hold at fast, func and shift) | +0.121 ns; +0.034 / +0.049 ns | +0.080 ns; +0.065 / +0.060 ns | `make checks` |
| `core_clk` skew (slow / typical / fast) and insertion delay at slow | 0.484 / 0.314 / 0.252 ns, 2.773 ns | 0.486 / 0.311 / 0.247 ns, 2.772 ns (7,333 sinks, 16 more) | same |
| clock-to-out spread over 16 links (slow / fast) | 0.226 / 0.075 ns | 0.226 / 0.075 ns | same |
| hold buffers, top | 6.85% | 6.79% | same |
| utilization, both levels and the SRAMs over the core | 59.9% (838,501 um2 of cells) | 59.995% (840,633 um2 of cells, 166 um2 under the bar) | same |
| cells added, removed, resized, moved; nets routed again | | 107 added, 0 removed, 0 resized, 0 moved; 339 nets (goals: at most 130 added, 400 nets) | sign-off `frozen` |
| DRC / LVS | clean / 25 of 25 | clean (83 minutes) / 25 of 25 | sign-off |
| power, workload | 96.3 mW | 96.5 mW | sign-off `power` |
| scan chains (shift cycles) | 472 and 471, 1432 shift cycles | 473 and 472, 1435 shift cycles; the ECO's netlist fails with release 1.1's chain list | `make scan-sim-eco`, `make scan-sim-eco-fails` |
| bench, gate level, mutants, coverage | 11 runs; 22 of 22; 28 of 30 and 18 of 20; 98.8% / 99.1% | 12 runs; 24 of 24; 28 of 30 and 18 of 20; 98.8% / 99.1% | sign-off |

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

It runs two lanes side by side within the 15 cores, each lane's steps in order.
One lane is `signoff run` of `lock,design,bench,mutants,coverage` on `link_framer` (seven jobs).
The other is the same on the top (seven jobs), then the top through placement with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check with its three failing cases, the pad order table check with its failing case, the phase-copy check with its failing case, the scan shift simulation of the placed netlists with its failing case, and `signoff run` of `lock,design,bench` on the ECO's patched copy (four jobs; its mutants and coverage run in `make signoff`).
It prints each lane's steps, the count of passed and failed steps and its own run time, and fails if any step fails.
`.ci/run` calls it on a clean checkout.
On a clean clone of e4264d6 with an empty HOME, beside one single-threaded sign-off job, `.ci/run` took 15.3 minutes (917 s for the 14 steps), where it took about 25 minutes with the two levels one after the other. The framer's function sign-off sets the time, its mutants taking 15 minutes.
With the ECO's bench added, clean clones of ed2f2b8 and 6d93f4e gave "ci: 15 passed, 0 failed" in 1212 s and 1284 s, each beside an eight-thread layout run of the ECO. With the deep-delay cases, a clean clone of 48fc6c9 held to six cores beside a sign-off gave the same in 1440 s, and one of 41d463b, which also has the faster testbench, in 945 s with little else running. After release 1.2, clean clones of 939b4e6 and 0b22c69 with an empty HOME gave the same in 942 s and 928 s, alone on the machine.

## Sign-off

    make signoff

It builds `link_framer` and the top from the RTL to GDS (synthesis, floorplan, pads, macros, scan, power grid, placement with scan stitching, clock tree, routing, the antenna ECO, fill cells, layout, seal ring and fill), runs `signoff run` at each level (the framer's beside the top's flow, which needs only the framer's GDS), then the project's own scripts: the scan shift simulation and the four-state reset simulation on the routed netlists, and the scripts in `checks/` (flat timing across both levels, insertion delay and skew, clock-to-out spread and link window, hold-buffer area, utilization, DC electromigration, signal nets above Metal5).
In the release 1.1 run (eight threads) `make signoff` took 2 hours 36 minutes: `link_framer` 30 minutes to its GDS and 32 more for its sign-off, the top 65 minutes from the clone to its finished GDS and its sign-off 83 minutes, most of it in DRC, then 8 minutes of project scripts; `link_framer` runs at a fixed four threads so that its abstract repeats.
Every stage of both levels, the extractions on the routed top, the finishing of its layout and the hand-off views included, is keyed by the content of its inputs (scripts, settings, netlists, databases and views) through a signature file beside it, so file dates start nothing: a `make` in a second clone that shares the build directory redoes no stage, and a changed script redoes the stages that read it and those after them (both tried on the release 1.1 build, `runs/release_1_1.rst`).
`make update-views` copies a rebuilt framer abstract into `views/`, which the top is placed with.
The ECO's layout starts beside the top's sign-off, since it needs only the top's routed database, and `link_framer`'s sign-off on the patched copy and the ECO's sign-off follow it in the same step; the scripts of both tops come last. In the release 1.2 run `make signoff` took 3 hours 15 minutes: `link_framer` 29 minutes to its GDS and 18 more for its sign-off, the top 60 minutes to its finished GDS, then the top's sign-off (99 minutes) beside the framer's sign-off on the copy (23 minutes), the ECO's layout (44 minutes) and the ECO's sign-off (83 minutes, DRC most of it), and 8 minutes of scripts on both tops (`runs/release_1_2.rst`). Memory in use stayed under 22 GB.

## Hand-off views

    make views

It writes the hand-off views of both levels from their routed databases into `build/views/glazingbar/` and `build/views/link_framer/`, and those of the release 1.2 ECO's chip into `build/views/glazingbar_eco/` (the same files as the top's, from `build/glazingbar_eco`), and builds those databases first where they are missing.
Each view, corner and mode is a make target of its own and runs in its own OpenROAD session (`flow/views.tcl`), and every generated text file names its generator in its first line.
The views are not committed. In the release 1.1 run `make views` built all 24 files of both levels from the routed databases in 1.5 minutes.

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
| `eco/` | the L1A mask ECO of release 1.2: the patches of the RTL, model, case generator, `design.json` and documents, and the make rules of the patched copy (its layout rules are in `flow/eco_layout.mk`) |
| `views/` | committed `link_framer` abstract (LEF and Liberty per corner), generated by `make abstract` |
| `signoff/` | sign-off configuration; `*.limits.toml` are the specification's limits; `pending` lists the open misses |
| `runs/` | run table, records and the sign-off record |

## Open items

Neither top is signed off: the sign-offs of release 1.1's top and of the release 1.2 ECO each end OPEN on their one row in `signoff/pending`, the same 'tool:' item, and a run under the release bars fails on it.

- The one sign-off item with a 'tool:' reason, seen again with signoff 1.6d in the release 1.1 run: the bond-pad connections counted as signal routing on TopMetal2. The 44 nets above Metal5 are the signal ports' pins on their bond pads, and `make check-top-layer`, which stands in for that item, passes on the routed top with no signal wire or via above Metal5.
- The bench's runs miss the 40 s aim: 53 s together in a bench sign-off at a load of 4 and 61 s at a load of 8, with the testbench that no longer makes time steps of its own (13% fewer instructions and about 10% less time than before), and 57 s (`link_framer`), 70 s (top) and 64 s (ECO) in the sign-offs of the release 1.2 run, whose three sign-offs ran side by side. What remains is the evaluation of the RTL at the clock edges under sign-off's Verilator options. `queue_parity` writes the command tables twice, once with the complemented values, and takes 2.3 ms of the 6.3 ms that the runs simulate (`runs/bench_run_time.rst`, sections Second command-table pass and Time steps of the testbench).
- Four mutants of the top survive. Ring status 2 stays unreachable from the pins of a one-slave ring. The mutant that enables an SRAM in the fence cycle before a core reset survives because the enables at the SRAM pins stay low during the reset with or without it, and the bench may not look inside the chip. The other two are worked through in `runs/mutant_survivors.rst`. The command-table mutant of earlier runs is now caught.
- One mutant of `link_framer`'s own sign-off survives after this release's cases: the enable of the configuration read register, which changes `cfg_rdata` only in cycles that the register file never reads, so that no pin shows it. The three others of the release runs (the coarse delay's clock gating of groups 4, 5 and 7) now fail `resync_delay`, which runs link 0 at a delay of 64 with a 0x0F frame, and the framer's mutants on the same draw are 30 of 30 and 19 of 20 (`runs/mutant_survivors.rst`), as in the release 1.2 run. The release 1.1 run predates these cases.
- The entries of the command tables that neither pass of `queue_parity` writes stay at 0, so their bits are checked at one level only.

- The ECO of release 1.2 is open on the same 'tool:' row (`glazingbar_eco:routing:top_layer`, with `make check-top-layer` standing in and passing), so it is not signed off either. Its sign-off runs from the patched copy, which has no lock beside it, so the lock is compared only by the top's sign-off of the same checkout. It leaves 166 um2 under the utilization bar for any later change.

Closed in release 1.1: the top's record (all 19 main figures compared and within 2%), the stage keys (the sixth pass's extractions followed file dates, and a second `make` that shared its build directory rebuilt three repair stages, `runs/top_sixth_pass.rst`), the `[[inserted]]` reason of the top's sign-off configuration, and the run table's DRC column.
The link window, which missed by 0.06 ns on the second pass, passes with OCV at every corner after three attempts: matched output cells placed at the pads, a balanced falling-edge tree, and a delay cell on the clock register of the falling edge (`runs/placement_link_window.rst`, `doc/specification.rst`).
