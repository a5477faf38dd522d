# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top of release 1.3](doc/images/glazingbar_routed_1_3.png)

Release 1.3 (commit 09194ff): the routed top, drawn by `flow/picture.py` of that commit on the final DEF of the release 1.3 run (`runs/release_1_3.rst`). SRAMs are blue, framers green, standard-cell density from cream to red, the `core_clk` trunk black, clock buffers cyan and the 14 spare-cell groups violet.

## Status

The current release is 1.3, the second base: the chip built from the RTL again with the L1A mask in the RTL, the revision field (`ID` reads 0x47B3, bits 3:0 from tie cells that a metal change can reconnect), spare cells in both levels (10,397 um2 over the chip) and decoupling cells placed before detailed routing, so that a later fix can be made in the metal layers alone.
Its release run, one `make signoff` from a clean clone of 09194ff, ended "sign-off: 0 steps failed" (`runs/release_1_3.rst`).
`link_framer` gives SIGNOFF PASS.
The top gives SIGNOFF OPEN, open only on the 'tool:' row `routing:top_layer` (below), so the chip is not signed off. Every other check of the sign-off and every project script passes.
The RTL was frozen at 57fba7c. The changes since then (the closure changes of release 1.1, the L1A mask and the revision field) each have a row in `doc/design_review.rst`.

## Targets and results

Figures of the release 1.3 run of 09194ff (`runs/release_1_3.rst`), from the top's sign-off and the project's scripts on it.

| target | limit | release 1.3 | source |
|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s, checked against the model | bench `test=workload` |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings in the bench; 87.8 ns (3.52 crossings) at most with the routed delays at slow in release 1.1 | bench; flat timing of release 1.1 (`doc/integration.rst`) |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | bench and gate-level simulation |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.331 ns, hold +0.115 ns | sign-off |
| top setup, func (slow / typical / fast) | 0 ns | +0.120 / +0.153 / +0.216 ns | sign-off `slack` |
| top hold, func | 0 ns | +0.077 / +0.104 / +0.051 ns | same |
| top hold, shift | 0 ns | +0.225 / +0.122 / +0.063 ns | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner (output setup +0.120 ns, hold +0.077 ns at slow) | same |
| flat timing across both levels | 0 ns | setup +0.120 ns; hold +0.051 ns (func), +0.063 ns (shift) | `make checks` |
| `core_clk` insertion delay from the pad | 3.5 ns | 2.736 ns at slow | same |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.406 / 0.246 / 0.163 ns (slow / typical / fast), 7,393 sinks | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.284 ns at slow, 0.096 ns at fast | same |
| hold buffers | under 8% of cell area | 6.49% (top) | same |
| utilization, both levels and the SRAMs over the core | 50% to 60.05%, and 60.36% with spares | 60.04%, and 60.35% with spares | same |
| static IR drop per rail (top share 2.5%) | 3% | 0.31% (VDD) | sign-off `ir` |
| DC electromigration | technology LEF limits | pass | `make checks` |
| DRC / LVS | no marker / pass | clean (863 rules) / 25 of 25 | sign-off |
| scan shift through all 16 chains | pass | pass, 477 and 476 cycles | `make scan-sim-final` |
| no control output unknown after reset | pass | pass, from 2 ns to 56.4 us | four-state reset simulation |
| power, workload | none | 97.4 mW at typical | sign-off `power` |
| coverage and mutants | 90%, survivors given better tests | lines 98.8%, branches 99.1% (top), 100% (framer); 28 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (framer) | sign-off, `runs/mutant_survivors.rst` |

## Open items

- Release 1.4, the BC0 realignment filter and `ID` 0x47B4 as a metal-only ECO on release 1.3's routed and filled top, is built by `make signoff` and was signed off on the development build (`runs/bc0_filter_layout.rst`, `runs/bc0_filter_function.rst`): every check but `record` passed, which failed on release 1.2's rows in `runs/signoff.csv`, since recorded again. Its release run from a clean clone is still to be made.
- The stricter antenna deck of sign-off's notes gives 26 gates west of the framers with a cumulative ratio over 200 (22 over 220, up to 754) on release 1.3's finished GDS, and the same on the ECO's; the kit's deck and sign-off's antenna check pass.
- `routing:top_layer` ('tool:' row in `signoff/pending`): sign-off counts the 44 signal ports' pins on their TopMetal2 bond pads as signal routing above Metal5. `make check-top-layer` stands in and passes: each such net joins only its pad cell and bond pad, with no wire or via above Metal5. `signoff run --release` fails on this row alone.
- The framer's timing models carry no OCV and take one value a pin, so a top timed from them reads the paths into the framers optimistic by up to about 0.4 ns; the project's flat timing judges those paths (`doc/integration.rst`, Hand-off views).
- The bench's runs took 54 s (top) and 57 s (`link_framer`) in the release 1.3 run, against sign-off's 40 s aim (`runs/bench_run_time.rst`).
- Mutants that survive are listed with their reasons in `runs/mutant_survivors.rst`. Ring status 2 is unreachable from the pins of a one-slave ring.
- The command-table entries that neither pass of `queue_parity` writes are checked at one level only.

## Test command

    make ci

It runs two lanes side by side within the 15 cores: `signoff run` of `lock,design,bench,mutants,coverage` on `link_framer`, and the same on the top followed by the top placed with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check, the pad order table check, the phase-copy check and the scan shift simulation of the placed netlists, each check with its failing cases, and the bench of release 1.4's ECO on its patched copy.
It prints each lane's steps and the count of passed and failed steps, and fails if any step fails. `.ci/run` calls it on a clean checkout. On a clean clone of 4c7d33d with an empty HOME, held to seven cores beside a release run, it gave "ci: 16 passed, 0 failed" in 1225 s (912 s for 37ad863 alone on the machine, before the ECO's bench joined).

## Sign-off

    make signoff

It builds `link_framer` and the top from the RTL to GDS, runs `signoff run` at each level, then the project's scripts on the routed netlists and sign-off runs: the scan shift simulation, the four-state reset simulation, and the scripts in `checks/` (flat timing across both levels, insertion delay and skew, clock-to-out spread, hold-buffer area, utilization, DC electromigration, signal nets above Metal5).
Beside the top's sign-off it builds the metal-only ECO of release 1.4 on the top's final database: the patches of `eco/bc0_filter` on a copy of the sources, the splice and routing of `flow/eco_bc0_filter.tcl` and `flow/eco_route.py`, the finish from the top's finished layout (`flow/eco_finish.py`), the ECO's sign-off (`signoff/glazingbar_eco.toml`), the same scripts on the ECO, the GDS XOR against the top, and the hand-off views of the ECO's chip and `link_framer`.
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
| 1.3 | 09194ff | second base: the L1A mask in the RTL, `ID` 0x47B3 from tie cells, spare cells in both levels, decoupling cells | `runs/release_1_3.rst`, `runs/second_base.rst` |

A release is rebuilt from its commit: clone it, point `build` at an empty folder, and run `make signoff`.
For release 1.2 that run builds release 1.1's chip, applies the ECO's patches in `eco/l1a_mask/` to a copy, builds the ECO's layout on the routed top (`flow/eco_l1a_mask.tcl`) and signs off both, in about 3 hours 15 minutes; for release 1.3 it builds and signs off the second base in about 3 hours.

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
