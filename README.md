# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top of the third base](doc/images/glazingbar_third_base.png)

The third base's development build (the third build of `runs/third_base.rst`, `make signoff` at 3788895): the routed top, drawn by `flow/picture.py` on that build's final DEF. SRAMs are blue, framers green, standard-cell density from cream to red, the `core_clk` trunk black, clock buffers cyan and the 14 spare-cell groups violet.

## Status

The current release is 1.3 (09194ff, `ID` 0x47B3, `runs/release_1_3.rst`).
Its ring slave cuts a frame sent 3 to 6 idle bits after a ring soft reset, and its capture cycle of a scan pattern is timed in no mode.

The third base mends both in a new layout from the RTL, with revision 5 (`ID` 0x47B5): the ring slave keeps its frame position through its own soft reset and drops a frame that starts in it, and the constraints, the top's sign-off, the flat timing script and two post-route repair sessions time and repair the mode `capture`.
Its development build (`runs/third_base.rst`) gave:
- `link_framer`: SIGNOFF PASS;
- the top: SIGNOFF OPEN, 31 passed, open only on the 'tool:' row `routing:top_layer`, with setup and hold met in func, shift and capture at every corner;
- the project's scripts: all pass but two, the utilization (60.10% against 60.05%, 60.41% with spares against 60.36%) and the distance of the SRAM-pin delay cells (11 of 152 beyond 40 um), both in `signoff/pending`.

So the chip is not signed off, and the third base is not a release: no `make signoff` from a clean clone of it has been made.
The RTL was frozen at 57fba7c. The changes since then each have a row in `doc/design_review.rst`.

## Targets and results

Figures of the third base's development build (`runs/third_base.rst`), from the top's sign-off and the project's scripts on it, beside release 1.3's release run.

| target | limit | third base | release 1.3 | source |
|---|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s | 1282.1 Mb/s | bench `test=workload` |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings | the same | bench |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | 0 | bench and gate-level simulation |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.331 ns, hold +0.115 ns | the same | sign-off |
| top setup, func (slow / typical / fast) | 0 ns | +0.116 / +0.151 / +0.216 ns | +0.120 / +0.153 / +0.216 ns | sign-off `slack` |
| top hold, func | 0 ns | +0.085 / +0.087 / +0.056 ns | +0.077 / +0.104 / +0.051 ns | same |
| top hold, shift | 0 ns | +0.190 / +0.106 / +0.059 ns | +0.225 / +0.122 / +0.063 ns | same |
| top hold, capture | 0 ns | +0.120 / +0.087 / +0.056 ns | not timed | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner | met | same |
| flat timing across both levels | 0 ns | setup +0.116 ns; hold +0.056 ns (func), +0.059 ns (shift), +0.056 ns (capture) | setup +0.120 ns; hold +0.051 ns (func), +0.063 ns (shift) | `make checks` |
| `core_clk` insertion delay from the pad | 3.5 ns | 2.660 ns at slow | 2.736 ns | same |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.490 / 0.316 / 0.225 ns (slow / typical / fast) | 0.406 / 0.246 / 0.163 ns | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.337 ns at slow, 0.113 ns at fast | 0.284 / 0.096 ns | same |
| hold buffers | under 8% of cell area | 7.23% (top) | 6.49% | same |
| utilization, both levels and the SRAMs over the core | 50% to 60.05%, and 60.36% with spares | **60.10%, and 60.41% with spares (missed)** | 60.04%, 60.35% | same |
| static IR drop per rail (top share 2.5%) | 3% | 0.36% (VDD) | 0.31% | sign-off `ir` |
| DC electromigration | technology LEF limits | pass | pass | `make checks` |
| DRC / LVS | no marker / pass | clean / 25 of 25 | the same | sign-off |
| scan shift through all 16 chains | pass | pass, 477 and 476 cycles | the same | `make scan-sim-final` |
| no control output unknown after reset | pass | pass, from 2 ns to 56.4 us | the same | four-state reset simulation |
| power, workload | none | 97.5 mW at typical | 97.4 mW | sign-off `power` |
| coverage and mutants | 90%, survivors given better tests | lines 98.9%, branches 99.1% (top), 100% (framer); 28 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (framer) | the same, lines 98.8% | sign-off, `runs/mutant_survivors.rst` |

## Open items

- **Utilization** (`signoff/pending`, `utilization`): the third base counts 60.10% without spares and 60.41% with them. The fast functional session put 152 delay cells at SRAM inputs (52 in release 1.3) and the capture sessions add hold cells. Not worked through.
- **SRAM-pin delay cells** (`signoff/pending`, `sram_pin_cells`): 11 of them stand 40.4 to 99.4 um from their pins, against the flow's 40 um, at banks 1, 4 and 0. Sign-off's electrical and timing checks pass on these pins.
- **Release run:** no `make signoff` from a clean clone of the third base has been made.
- **BC0 filter ECO:** the metal-only change of the BC0 filter on release 1.3's top (`ID` 0x47B4) is deferred. Its files stay in the tree, outside `make signoff` and `make ci`, and run at commit 963d34a (`runs/bc0_filter_layout.rst`).
- **Capture coverage:** capture patterns hold `rst_n` at 1, so the reset network's faults are not covered by them (design review row C-5).
- **Stricter antenna deck:** on release 1.3's finished GDS it gave 26 gates west of the framers with a cumulative ratio over 200 (22 over 220, up to 754). It was not run on the third base. The kit's deck and sign-off's antenna check pass.
- **`routing:top_layer`** ('tool:' row in `signoff/pending`): sign-off counts the 44 signal ports' pins on their TopMetal2 bond pads as signal routing above Metal5. `make check-top-layer` stands in and passes: each such net joins only its pad cell and bond pad, with no wire or via above Metal5. `signoff run --release` fails on this row alone.
- **Framer timing models:** they carry no OCV and take one value a pin, so a top timed from them reads the paths into the framers optimistic by up to about 0.4 ns. The project's flat timing judges those paths (`doc/integration.rst`, Hand-off views).
- **Bench run time:** the runs took 54 s (top) and 57 s (`link_framer`) in the release 1.3 run, against sign-off's 40 s aim (`runs/bench_run_time.rst`). In the third build sign-off noted no run time over the aim at either level, on a machine less loaded.
- **Mutants:** survivors are listed with their reasons in `runs/mutant_survivors.rst`. Ring status 2 is unreachable from the pins of a one-slave ring.
- **Command tables:** the entries that neither pass of `queue_parity` writes are checked at one level only.

## Test command

    make ci

It runs two lanes side by side within the 15 cores: `signoff run` of `lock,design,bench,mutants,coverage` on `link_framer`, and the same on the top followed by the top placed with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check, the pad order table check, the phase-copy check and the scan shift simulation of the placed netlists, each check with its failing cases.
It prints each lane's steps and the count of passed and failed steps, and fails if any step fails. `.ci/run` calls it on a clean checkout. On a clean clone of 56d1145 with an empty HOME and the machine to itself, it gave "ci: 15 passed, 0 failed" in 536 s (636 s for 6ccd80e, held to seven cores beside a layout run).

## Sign-off

    make signoff

It builds `link_framer` and the top from the RTL to GDS, runs `signoff run` at each level (the top in the modes func, shift and capture), then the project's scripts on the routed netlists and sign-off runs: the scan shift simulation, the four-state reset simulation, and the scripts in `checks/` (flat timing across both levels in all three modes, insertion delay and skew, clock-to-out spread, hold-buffer area, utilization, DC electromigration, signal nets above Metal5), and last the hand-off views of the chip and `link_framer`.
The metal-only ECO of the BC0 filter on release 1.3's top (`eco/`, `flow/eco_bc0_filter.tcl`, `flow/eco_route.py`, `flow/eco_finish.py`, their `.mk` files and `signoff/glazingbar_eco.toml`) stays in the tree but is outside `make signoff` and `make ci`, since it acts on release 1.3's database; it runs at commit 963d34a (`runs/bc0_filter_layout.rst`).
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
| `constraints/` | SDC of each level: func and shift, and capture at the top |
| `flow/` | synthesis, floorplan, pads, macros, scan, power grid, placement, clock tree, routing, repair, layout finishing, simulations; the BC0 filter ECO's scripts (`eco_*`), outside the build |
| `eco/` | the BC0 filter ECO's patches on release 1.3, outside the build (they run at 963d34a) |
| `checks/` | the project's own sign-off scripts |
| `views/` | committed `link_framer` abstract (LEF and Liberty per corner), from `make update-views` |
| `signoff/` | sign-off configuration; `*.limits.toml` are the specification's limits; `pending` lists the open misses |
| `runs/` | run table, run records and the sign-off record |
