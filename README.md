# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top of the fifth base](doc/images/glazingbar_fifth_base.png)

The fifth base's clean run (`make signoff` from a clean clone of da7eb57, `runs/fifth_base.rst`): the routed top, drawn by `flow/picture.py` on that build's final DEF. SRAMs are blue, framers green, standard-cell density from cream to red, the `core_clk` trunk black, clock buffers cyan and the 14 spare-cell groups violet.

## Status

The current release is 1.3 (09194ff, `ID` 0x47B3, `runs/release_1_3.rst`).
Its ring slave cuts a frame sent 3 to 6 idle bits after a ring soft reset, its capture cycle of a scan pattern is timed in no mode, a ring read held past the gap by a BC0 in every crossing answers the next frame in place of that frame's own access, and a BC0 in the crossing of a `BC0_OFFSET` write can be counted as a mismatch.

The fourth base mends all four in a new layout from the RTL, at revision 5 (`ID` 0x47B5).
The ring slave keeps its frame position through its own soft reset and drops a frame that starts in it.
The constraints, the top's sign-off, the flat timing script and two post-route repair sessions time and repair the mode `capture`.
The register file drops a held schedule read once its frame has returned status 3, and a BC0 in the cycle of `offset_write` is not compared.
The SRAM clock pins are balanced 0.1 ns ahead of the latest sink.
The third base, with the first two mends, had development builds only (`runs/third_base.rst`).

The fifth base lays out the same RTL anew, still at revision 5, since the fourth base's GDS broke the kit's antenna rule and its recommended rule `TM2.bR` (Known issues).
Every framer input, every gate that a framer drives and every SRAM input driven by logic has an antenna diode beside it, and the core ring's TopMetal2 sides stand 6 um apart.

The fifth base's clean run (`runs/fifth_base.rst`) gave:
- `link_framer`: SIGNOFF PASS;
- the top: every check passed but the 'tool:' row `routing:top_layer` and `record`, whose cell area moved with the diodes and was then recorded from the same build (c195874). The top's full sign-off of c195874 on that build gave SIGNOFF OPEN, 30 passed, open only on the 'tool:' row, with setup and hold met in func, shift and capture at every corner;
- the two checks of the finished GDS: no gate with an antenna ratio over 200 and no marker of a recommended rule;
- the project's scripts: all pass but two, the utilization (60.24% against 60.05%, 60.55% with spares against 60.36%) and the distance of the SRAM-pin delay cells (39 of 120 beyond 40 um), both in `signoff/pending`.

So the chip is not signed off, and the fifth base is not a release.
The RTL was frozen at 57fba7c. The changes since then each have a row in `doc/design_review.rst`.

## Targets and results

Figures of the fifth base's clean run (`runs/fifth_base.rst`, `make signoff` from a clean clone of da7eb57), from the top's sign-off, the checks of its finished GDS and the project's scripts on it, beside release 1.3's release run.

| target | limit | fifth base | release 1.3 | source |
|---|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s | 1282.1 Mb/s | bench `test=workload` |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings | the same | bench |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | 0 | bench and gate-level simulation |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.331 ns, hold +0.115 ns | the same | sign-off |
| top setup, func (slow / typical / fast) | 0 ns | +0.139 / +0.164 / +0.224 ns | +0.120 / +0.153 / +0.216 ns | sign-off `slack` |
| top hold, func | 0 ns | +0.080 / +0.102 / +0.062 ns | +0.077 / +0.104 / +0.051 ns | same |
| top hold, shift | 0 ns | +0.203 / +0.120 / +0.054 ns | +0.225 / +0.122 / +0.063 ns | same |
| top hold, capture | 0 ns | +0.127 / +0.102 / +0.062 ns | not timed | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner | met | same |
| flat timing across both levels | 0 ns | setup +0.139 ns; hold +0.062 ns (func), +0.050 ns (shift), +0.062 ns (capture) | setup +0.120 ns; hold +0.051 ns (func), +0.063 ns (shift) | `make checks` |
| `core_clk` insertion delay from the pad | 3.5 ns | 2.726 ns at slow | 2.736 ns | same |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.484 / 0.311 / 0.210 ns (slow / typical / fast) | 0.406 / 0.246 / 0.163 ns | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.733 ns at slow, 0.224 ns at fast | 0.284 / 0.096 ns | same |
| hold buffers | under 8% of cell area | 6.54% (top) | 6.49% | same |
| utilization, both levels and the SRAMs over the core | 50% to 60.05%, and 60.36% with spares | **60.24%, and 60.55% with spares (missed)** | 60.04%, 60.35% | same |
| static IR drop per rail (top share 2.5%) | 3% | 0.33% (VDD) | 0.31% | sign-off `ir` |
| DC electromigration | technology LEF limits | pass | pass | `make checks` |
| DRC / LVS | no marker / pass | clean / 25 of 25 | the same | sign-off |
| antenna ratio on the finished GDS, framers and SRAMs counted | 200 (metal), 20 (vias); up to 220 and 22 may stand | no gate over 200 or 20 | 26 gates over 200, 22 of them over 220, up to 754 (the same deck, run by hand) | `make check-antenna-gds` |
| the kit's recommended rules on the finished GDS | no marker | none | not run | `make check-recommended-rules` |
| scan shift through all 16 chains | pass | pass, 477 and 476 cycles | the same | `make scan-sim-final` |
| no control output unknown after reset | pass | pass, from 2 ns to 56.4 us | the same | four-state reset simulation |
| power, workload | none | 97.9 mW at typical | 97.4 mW | sign-off `power` |
| coverage and mutants | 90%, survivors given better tests | lines 98.9%, branches 99.1% (top), 100% (framer); 28 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (framer) | the same, lines 98.8% | sign-off, `runs/mutant_survivors.rst` |

## Open items

- **Utilization** (`signoff/pending`, `utilization`): the fifth base counts 60.24% without spares and 60.55% with them, about 6,600 um2 of cells over the bar. The 1,908 antenna diodes at framer and SRAM pins take 10,386 um2 (6,136 um2 of them at the SRAM inputs, 0.18 points); the fourth base, without them, stood at 60.06% and 60.37%.
- **SRAM-pin delay cells** (`signoff/pending`, `sram_pin_cells`): the fast functional session delayed 110 SRAM inputs against 67 in the fourth base, and 39 of the 120 SRAM-pin delay cells stand 41.4 to 110.1 um from their pins, against the flow's 40 um, 17 of them at bank 1. The diodes beside every SRAM input stand on the sites beside those pins; how much of the count and the distances they cause was not measured. Sign-off's electrical and timing checks pass on these pins.
- **Clock-to-out spread:** 0.733 ns at slow, inside its limit of 1.5 ns but above release 1.3's 0.284 ns, since the falling-edge registers of links 8 to 15, on `link_div_clk1`, launch about 0.69 ns after those of links 0 to 7. Not worked through.
- **BC0 filter ECO:** the metal-only change of the BC0 filter on release 1.3's top (`ID` 0x47B4) is deferred. Its files stay in the tree, outside `make signoff` and `make ci`, and run at commit 963d34a (`runs/bc0_filter_layout.rst`).
- **Capture coverage:** capture patterns hold `rst_n` at 1, so the reset network's faults are not covered by them (design review row C-5).
- **`routing:top_layer`** ('tool:' row in `signoff/pending`): sign-off counts the 44 signal ports' pins on their TopMetal2 bond pads as signal routing above Metal5. `make check-top-layer` stands in and passes: each such net joins only its pad cell and bond pad, with no wire or via above Metal5. `signoff run --release` fails on this row alone.
- **Framer timing models:** they carry no OCV and take one value a pin, so a top timed from them reads the paths into the framers optimistic by up to about 0.4 ns. The project's flat timing judges those paths (`doc/integration.rst`, Hand-off views).
- **Bench run time:** the top's runs took 57 s in the fifth base's clean run (41.7 s in the fourth base's), which ran them beside the top's other checks and the two GDS checks, against sign-off's 40 s aim, since the `ring_sram` and `bc0` runs grew by about 1.5 s each on one core for the held read and the `BC0_OFFSET` write (`runs/bench_run_time.rst`).
- **Mutants:** survivors are listed with their reasons in `runs/mutant_survivors.rst`. Ring status 2 is unreachable from the pins of a one-slave ring.
- **Command tables:** the entries that neither pass of `queue_parity` writes are checked at one level only.

## Known issues

Faults of the finished GDS against the kit's rules that the sign-off command does not show are listed here, under the names that they were reported by, with what the latest run measured, and not in `signoff/pending`. Misses of the project's own limits that its scripts measure stand in `signoff/pending` (Open items).

| name | rule | fourth base (9409a0a) | fifth base (da7eb57) | check |
|---|---|---|---|---|
| `glazingbar` antenna, on `build/glazingbar/final/glazingbar.gds` | cumulative metal area over gate area, summed up the layers, with the framers' and SRAMs' own metal and gates, a driver or diode counted only from the metal that joins it: 200, and up to 220 may stand | 8 nets into framer inputs over 200, from 253 to 803 on Metal4 (22 gates in all) | no gate over 200 on metal or 20 on vias | `make check-antenna-gds` |
| `glazingbar:drc:rule/TM2.bR` | 5 um beside a TopMetal2 line wider than 5 um, over a run of more than 50 um | 2, at (1315.44, 377.12) and (1315.44, 2253.76), the core ring's sides 4 um apart | none | `make check-recommended-rules` |

No miss among them stands in the fifth base.
The kit's table for `TM2.bR` passes two lines that are both wider than 5 um, so the check measures the rule again as it is stated, and fails on either.
The antenna check takes about 40 minutes on one core, so it runs in `make signoff` beside the top's sign-off and not in `make ci`.

## Test command

    make ci

It runs two lanes side by side within the 15 cores: `signoff run` of `lock,design,bench,mutants,coverage` on `link_framer`, and the same on the top followed by the top placed with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check, the pad order table check, the phase-copy check and the scan shift simulation of the placed netlists, each check with its failing cases, and the two checks of the finished GDS on their failing layouts (the top's GDS itself is checked in `make signoff`).
It prints each lane's steps and the count of passed and failed steps, and fails if any step fails. `.ci/run` calls it on a clean checkout. On a clean clone of 2eb6bca with an empty HOME, held to eight cores beside a sign-off run, it gave "ci: 17 passed, 0 failed" in 1029 s (536 s for 56d1145 with the machine to itself).

## Sign-off

    make signoff

It builds `link_framer` and the top from the RTL to GDS, runs `signoff run` at each level (the top in the modes func, shift and capture) and, beside the top's, the two checks of its finished GDS that sign-off leaves out (the antenna ratio with the framers' and SRAMs' own metal and gates, and the kit's recommended rules), then the project's scripts on the routed netlists and sign-off runs: the scan shift simulation, the four-state reset simulation, and the scripts in `checks/` (flat timing across both levels in all three modes, insertion delay and skew, clock-to-out spread, hold-buffer area, utilization, DC electromigration, signal nets above Metal5), the antenna diodes at block pins, and last the hand-off views of the chip and `link_framer`.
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
