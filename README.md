# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top](doc/images/glazingbar_routed.png)

The picture is the routed top of the release run (commit c2e4c6f, `make picture`): SRAMs in blue, framers in green, standard-cell density over the core, the `core_clk` trunk in black and the clock buffers as dots.

## Status

Release 1.0 is commit c2e4c6f. Its layout comes from one run from a clean checkout, recorded in `runs/release_1_0.rst`.
The top is not signed off: its sign-off gives SIGNOFF_VERDICT, with the open items below and in `signoff/pending`.
`link_framer` is signed off: SIGNOFF PASS in the same run, with 22 of 22 gate-level cases, setup +0.117 ns and hold +0.118 ns.

Since the second pass the top gained a phase copy for each region, a first read multiplexer stage fixed in each SRAM channel, the framers at the heads of the scan chains, a reset synchronizer for the output stage on each divided clock, a clock trunk that avoids the SRAMs with clock gates moved to their registers, a delayed falling edge on the forwarded clocks, and repair sessions on the routed database for setup on the extraction and for shift-mode hold.
Global routing then found no overflow and detailed routing no violation, and the signed-off setup went from -3.69 ns to SETUP_NS (`runs/top_third_pass.rst`, `runs/release_1_0.rst`).

Top figures come from `signoff run signoff/glazingbar.toml` and the project's checks in the release run; figures of `link_framer` from its sign-off in the same run.

| target | limit | measured | source |
|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s checked against the model | bench `test=workload`, release run |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings over the bench runs (phase sweep), 2.95 in the workload, the same on the final netlist | bench and gate-level simulation, release run |
| L1A latency at the pins with the routed delays | 5 crossings | LATENCY_SLOW at slow, LATENCY_FAST at fast | bench crossings plus the forwarded clock's delay from flat timing (`doc/integration.rst`) |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | bench and gate-level simulation, all runs |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.117 ns, hold +0.118 ns, gate-level 22 of 22 | release run |
| top setup, slow corner | 0 ns | SETUP_ROW | top sign-off, release run |
| top hold, func, slow / typical / fast | 0 ns | HOLD_ROW | same |
| top hold, shift | 0 ns | SHIFT_HOLD_ROW | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner (output setup and hold pass); each pad within 0.27 ns (slow) and 0.37 ns (fast) of its clock without OCV | sign-off and `make checks` |
| `core_clk` insertion delay from the pad | 3.5 ns | INSERTION | `make checks` (flat, both levels) |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | SKEW | same |
| clock-to-out spread over 16 links | 1.5 ns | SPREAD | same |
| hold buffers | under 8% of cell area | HOLDBUF | `checks/hold_buffers.py` |
| static IR drop per rail (top share 2.5%, framer 0.5%) | 3% | IRDROP | sign-off `ir` |
| DC electromigration | technology LEF limits | EM | `make checks` |
| power, workload | none | POWER | sign-off `power` |
| scan shift through all 16 chains, no domain reset moving | pass | SCANSIM | `make scan-sim-final` on the routed netlists |
| no control output unknown after reset, SRAMs uninitialized | pass | XCHECK | `make reset-xcheck-final` |
| top DRC | no marker | DRC | sign-off |
| top LVS | pass | LVS | sign-off |
| cells over all levels | about 31,000 | 6,271 top + 16 x 1,430 = 29,151 at synthesis | sign-off `size` |
| coverage and mutants | 90%, survivors given better tests | MUTCOV | sign-off `coverage` and `mutants` |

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
