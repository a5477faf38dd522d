# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top](doc/images/glazingbar_routed.png)

The picture is the top of the second pass (flow of commit 2eed074, `make route-glazingbar`, then `make picture`), routed with 5 detailed-route violations left and not yet signed off: the SRAM column on the left, the framer column on the right, pads, bond pads and filler cells all round.

## Status

The RTL is frozen (see below).
`make signoff` was run from a clean checkout of commit ceb440c: it built both levels from the RTL to GDS and ran the command and the project's scripts.
`link_framer` is signed off: that run gave SIGNOFF PASS, as did the earlier run on the layout of commit 0d6c162.
The top is not signed off; its open items are listed in `signoff/pending` and below.
The same run reproduced the first routed top exactly (setup -6.14 ns, LVS 25 of 25), so the top figures below stand for both.
A second pass of the top flow (commits e835667 to 2eed074, `runs/top_second_pass.rst`) mends the causes that the first one showed and has been tried through placement and global routing; its routed top and its sign-off are still to come.

Figures of the routed top come from `signoff run` on the first routed top (routing of commit 1996f14 with the antenna ECO of 3417875, parasitics extracted by sign-off); figures of `link_framer` from its sign-off run on commit 0d6c162.

| target | limit | measured | source |
|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s checked against the model | bench `test=workload` in the CI rehearsal of this landing |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 3.16 crossings (phase sweep), 2.95 in the workload | bench, all runs, same rehearsal |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | bench, all runs |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.157 ns, hold +0.124 ns, 1.18 mW | `signoff run signoff/link_framer.toml`, 0d6c162 |
| top setup, slow corner | 0 ns | -6.14 ns (51 endpoints, nets detoured around the SRAM column), link window -0.10 ns | `make signoff` from a clean checkout of ceb440c, routed top |
| top hold, slow / typical / fast | 0 ns | -0.60 / -0.21 / -0.11 ns (func), -2.76 ns (shift, TTC pins) | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | 1.10 ns at slow (output setup -0.10 ns), met at fast | same |
| `core_clk` insertion delay from the pad | 3.5 ns | 3.47 ns at slow, 2.31 at typical, 1.60 at fast (pad pin to the latest sink, no OCV derate) | `make checks` (flat, both levels), routed top |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.72 ns at slow (rising edge), 0.45 at typical, 0.33 at fast | `make checks`, routed top |
| clock-to-out spread over 16 links | 1.5 ns | 0.18 ns at slow, 0.07 at fast; each data pad within 0.41 ns of its forwarded clock without OCV | `make checks`, routed top |
| hold buffers | under 8% of cell area | top 7.32%, framer 2.78%, chip 3.83%; the clock tree's 216 balancing delay cells (2.65% of the top) are counted apart | `checks/hold_buffers.py` on the first routed top, this commit's script |
| static IR drop per rail (top share 2.5%, framer 0.5%) | 3% | top: ir check passes; framer: passes | sign-off `ir` |
| DC electromigration | technology LEF limits | passes, worst 0.43 of the limit (Metal1 rails at the top) | `make checks` |
| power, workload | none | 97.5 mW (top with 16 framers) | sign-off `power` |
| scan shift through all 16 chains, no domain reset moving | pass | pass: lengths 470 and 471, 1,429 shift cycles | `make scan-sim` on sign-off's routed netlists of both levels |
| no control output unknown after reset, SRAMs uninitialized | pass | pass: every output known from 2 ns to 56.4 us | `make reset-xcheck-netlist` on the same netlists |
| top LVS | pass | pass, 25 of 25 items | `make signoff` from a clean checkout of ceb440c |
| top DRC | no marker | density only: Metal2 to Metal4 under 25% in seven 800 um windows over the framer column (1,207 bond-pad markers noted and not counted by sign-off) | same |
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

- Setup of the first routed top misses by 6.14 ns on weak gates driving nets that detour around the SRAM column. The flow's routed timing reports had read no wire parasitics, so the flow did not see it. The second pass reads them, keeps shared logic out of the SRAM channels and repairs against the global routes; at global route its estimate still fell to -6.6 ns after the incremental routes of the repaired nets, so the mouths of the SRAM channels remain the limit of this floorplan (`runs/top_second_pass.rst`).
- Hold after routing: -0.60 ns at slow on the SRAM inputs. The second pass repairs hold against the global routes; its own estimate keeps -2.7 ns at the fast corner on the output stage, where a divided clock takes the slow corner's latency in a two-corner session, which sign-off, one corner at a time, does not see.
- `scan_en` (1,529 loads) and the SRAM data outputs were unbuffered in the first routed top; the second pass buffers both.
- `core_clk` skew misses the specification's 0.6 ns (0.72 ns at slow); the post-tree balancing (`runs/clock_tree_balance.rst`) was tuned on estimated wires.
- The link window misses by about 0.1 ns at the slow corner, from the pad cell's rise and fall difference into 10 pF with 5% OCV on the unshared pad paths, with no room left on the hold side.
- Shift mode: hold from the TTC pins into the data pins of the TTC buffer entries; the second pass leaves those pins untimed in shift, where scan enable is 1.
- The first routed top's chain passed a reset synchronizer's first stage into a lockup latch; stitching now keeps both stages of a synchronizer in one segment, and the chain check has a rule and a failing case for it.
- Top DRC: the clean run's full deck found only Metal2 to Metal4 density below 25% in seven 800 um windows over the framer column. A gap fill after the kit's fill, and a stream without net-name properties (which had made M2.b and M2.d to M5.d markers in an earlier, interrupted run), are shown clean with the kit's decks on the re-streamed GDS; sign-off's DRC of a routed top with these changes is still to come.
- The top's gate-level runs on the final netlist have not been repeated with the current cases. On the synthesized netlist every run passes from all four starts (`runs/gatesim_power_on_reset.rst`).
- Three antenna nets at ratios up to 211 (limit 200).
- Sign-off items with a 'tool:' reason, seen again with signoff 1.6d: the bond-pad connections counted as signal routing on TopMetal2, and the framers' rewired scan inputs that `[[inserted]]` cannot list.
  The 44 nets above Metal5 are the signal ports' pins on their bond pads, and `make check-top-layer`, which stands in for that item, passes on the routed top with no signal wire or via above Metal5.
- The bench's runs took 39.5 s together in the last full sign-off and up to 65 s when they share cores with other jobs, against the 40 s aim. Nearly all of it is the design's own evaluation over 5.44 ms of chip time, most of which is ring frames (`runs/bench_run_time.rst`).
- Ring status 2 stays unreachable from the pins of a one-slave ring, so its mutant survives. The other four survivors are worked through in `runs/mutant_survivors.rst`.
