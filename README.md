# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top of release 1.2](doc/images/glazingbar_eco_routed.png)

Release 1.2 (commit 46385ed): the routed top, drawn after the release by `make picture-eco` of commit 61280c5 on the final DEFs of the release 1.2 run (`runs/release_1_2.rst`). SRAMs are blue, framers green, standard-cell density grey, the `core_clk` trunk black, and the 107 logic cells that the L1A mask ECO added to release 1.1 magenta.

## Status

The current release is 1.2, the L1A mask ECO on release 1.1's routed top.
Its release run, one `make signoff` from a clean clone of 46385ed, ended "sign-off: 0 steps failed".
`link_framer` gives SIGNOFF PASS.
The top gives SIGNOFF OPEN, open only on the 'tool:' row `routing:top_layer` (below), so the chip is not signed off. Every other check of the sign-off and every project script passes.

The main line is building the second base, release 1.3: the chip built from the RTL again, ready for metal-only changes.
What has landed for it:

- the L1A mask of release 1.2 in the RTL, the model, the cases and the documents, with the function of release 1.2;
- the revision field: `ID` reads 0x47B3, with bits 3:0 from tie cells that a metal change can reconnect (`gb_revision`, placed beside the register file's read multiplexer);
- spare cells in both levels (`flow/spares.tcl`): 14 groups at the top and three in each framer, 10,397 um2 over the chip, with the spare flops on their region's clock tree and scan chain, and the floorplan check holding each level to its groups;
- decoupling cells placed before detailed routing, out of the SRAM channels and the bands at the SRAM and framer pins (`flow/decap.tcl`), taken out and put back by the post-route sessions where no cell goes;
- the utilization bar derived again with the L1A mask and the spares as terms of their own, and the framer's abstract rebuilt with its spares and decaps;
- the review rows of the second base in `doc/design_review.rst`, and the trial passes in `runs/second_base.rst`, `runs/spare_cells.rst` and `runs/decap_cells.rst`.

No layout of the second base has been signed off, and its release run has not been made.
Its trial pass C (commit b9ba887, `runs/second_base.rst`) gave `link_framer` SIGNOFF PASS, and the top's sign-off passed every check but the 'tool:' row, with drc in a run of its own. Every project script passed on it except flat timing, which read -0.278 ns at slow at the framers' inputs, where the top's slow slews lengthen the framers' input delay cells beyond what the framer's views state. The post-route sessions now hold those slews, and the next pass judges that change.
The release 1.2 ECO's patches, splice and sign-off configuration have left the main line (see Releases).
The RTL was frozen at 57fba7c. The changes since then (the closure changes of release 1.1, the L1A mask and the revision field) each have a row in `doc/design_review.rst`.

## Targets and results

Figures of the release 1.2 run of 46385ed (`runs/release_1_2.rst`), from the sign-off of the ECO's top and the project's scripts on it.

| target | limit | release 1.2 | source |
|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s, checked against the model | bench `test=workload` |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings in the bench; 87.8 ns (3.52 crossings) at most with the routed delays at slow in release 1.1 | bench; flat timing of release 1.1 (`doc/integration.rst`) |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | bench and gate-level simulation |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.414 ns, hold +0.128 ns | sign-off |
| top setup, func (slow / typical / fast) | 0 ns | +0.089 / +0.180 / +0.237 ns | sign-off `slack` |
| top hold, func | 0 ns | +0.080 / +0.109 / +0.065 ns | same |
| top hold, shift | 0 ns | +0.201 / +0.129 / +0.060 ns | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner (output setup +0.158 ns, hold +0.080 ns at slow) | same |
| flat timing across both levels | 0 ns | setup +0.080 ns; hold +0.065 ns (func), +0.060 ns (shift) | `make checks` |
| `core_clk` insertion delay from the pad | 3.5 ns | 2.772 ns at slow | same |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.486 / 0.311 / 0.247 ns (slow / typical / fast), 7,333 sinks | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.226 ns at slow, 0.075 ns at fast | same |
| hold buffers | under 8% of cell area | 6.79% (top) | same |
| utilization, both levels and the SRAMs over the core | 50% to 60% | 59.995% | same |
| static IR drop per rail (top share 2.5%) | 3% | 0.27% (VDD) | sign-off `ir` |
| DC electromigration | technology LEF limits | pass | `make checks` |
| DRC / LVS | no marker / pass | clean / 25 of 25 | sign-off |
| scan shift through all 16 chains | pass | pass, 473 and 472 cycles | `make scan-sim-eco` at 46385ed |
| no control output unknown after reset | pass | pass, from 2 ns to 56.4 us | four-state reset simulation |
| power, workload | none | 96.5 mW at typical | sign-off `power` |
| coverage and mutants | 90%, survivors given better tests | lines 98.8%, branches 99.1%; 28 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (framer) | sign-off, `runs/mutant_survivors.rst` |

## Open items

- `routing:top_layer` ('tool:' row in `signoff/pending`): sign-off counts the 44 signal ports' pins on their TopMetal2 bond pads as signal routing above Metal5. `make check-top-layer` stands in and passes: each such net joins only its pad cell and bond pad, with no wire or via above Metal5. `signoff run --release` fails on this row alone.
- The bench's runs take 57 to 70 s against sign-off's 40 s aim (`runs/bench_run_time.rst`).
- Four mutants of the top and one of `link_framer` survive, none reachable from the pins (`runs/mutant_survivors.rst`). Ring status 2 is unreachable from the pins of a one-slave ring.
- The command-table entries that neither pass of `queue_parity` writes are checked at one level only.
- Second base: flat timing -0.278 ns at slow in pass C (`flat_timing` in `signoff/pending`), and the release run not yet made.

## Test command

    make ci

It runs two lanes side by side within the 15 cores: `signoff run` of `lock,design,bench,mutants,coverage` on `link_framer`, and the same on the top followed by the top placed with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check, the pad order table check, the phase-copy check and the scan shift simulation of the placed netlists, each check with its failing cases.
It prints each lane's steps and the count of passed and failed steps, and fails if any step fails. `.ci/run` calls it on a clean checkout. On a clean clone of 37ad863 with an empty HOME, alone on the machine, it gave "ci: 15 passed, 0 failed" in 912 s (1190 s for bcd4604 held to eight cores beside a DRC run).

## Sign-off

    make signoff

It builds `link_framer` and the top from the RTL to GDS, runs `signoff run` at each level, then the project's scripts on the routed netlists and sign-off runs: the scan shift simulation, the four-state reset simulation, and the scripts in `checks/` (flat timing across both levels, insertion delay and skew, clock-to-out spread, hold-buffer area, utilization, DC electromigration, signal nets above Metal5).
Every stage is keyed by the content of its inputs, so file dates start nothing. `make update-views` copies a rebuilt framer abstract into `views/`, which the top is placed with, and `make views` writes the hand-off views (`doc/integration.rst`, section Hand-off views).

## Required tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the IHP SG13G2 kit with its SRAM and IO libraries under `$PDK_ROOT/ihp-sg13g2`.
Sign-off is the installed `signoff` command, which the project configures in `signoff/` and never copies or wraps.

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.0 | ef5bb72 | first routed chip; setup missed by 0.965 ns at slow | `runs/release_1_0.rst` |
| 1.1 | 571945c | closed chip, open only on the 'tool:' row | `runs/release_1_1.rst` |
| 1.2 | 46385ed | L1A mask (`L1A_MASK` at 0x0015, `ID` 0x47B2) as a functional ECO on release 1.1's routed top | `runs/release_1_2.rst`, `runs/eco_l1a_mask.rst` |

A release is rebuilt from its commit: clone it, point `build` at an empty folder, and run `make signoff`.
For release 1.2 that run builds release 1.1's chip, applies the ECO's patches in `eco/l1a_mask/` to a copy, builds the ECO's layout on the routed top (`flow/eco_l1a_mask.tcl`) and signs off both, in about 3 hours 15 minutes.

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface (pins, registers, outcomes), integration notes with the pad order table, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of the test cases |
| `tb/`, `tests/cases/` | testbench, the reset check's bench, generated cases, and the failing cases of the checks |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis, floorplan, pads, macros, scan, power grid, placement, clock tree, routing, repair, layout finishing, simulations |
| `checks/` | the project's own sign-off scripts |
| `views/` | committed `link_framer` abstract (LEF and Liberty per corner), from `make update-views` |
| `signoff/` | sign-off configuration; `*.limits.toml` are the specification's limits; `pending` lists the open misses |
| `runs/` | run table, run records and the sign-off record |
