# Glazingbar-TTC

Glazingbar-TTC is a 16-link timing, trigger and control fan-out chip in IHP SG13G2.
It captures one 16-bit TTC word per bunch crossing on a forwarded 40.08 MHz clock, moves it into the 120.24 MHz core clock through a deterministic-latency elastic buffer, merges broadcast and scheduled commands for each link, and drives 16 front-end downlinks as DDR data with two forwarded link clocks.
An orbit schedule of 4,096 bunch slots sits in eight 512x64 SRAM banks, and the registers are reached over a daisy-chained 10 MHz serial ring.
The chip has an 80-pad ring and two levels: the top `glazingbar` and the hardened `link_framer`, placed 16 times.

![Routed top of the fourth base](doc/images/glazingbar_fourth_base.png)

The fourth base's clean run (`make signoff` from a clean clone of 6604267, `runs/fourth_base.rst`): the routed top, drawn by `flow/picture.py` on that build's final DEF. SRAMs are blue, framers green, standard-cell density from cream to red, the `core_clk` trunk black, clock buffers cyan and the 14 spare-cell groups violet.

## Status

The current release is 1.3 (09194ff, `ID` 0x47B3, `runs/release_1_3.rst`).
Its ring slave cuts a frame sent 3 to 6 idle bits after a ring soft reset, its capture cycle of a scan pattern is timed in no mode, a ring read held past the gap by a BC0 in every crossing answers the next frame in place of that frame's own access, and a BC0 in the crossing of a `BC0_OFFSET` write can be counted as a mismatch.

The fourth base mends all four in a new layout from the RTL, at revision 5 (`ID` 0x47B5).
The ring slave keeps its frame position through its own soft reset and drops a frame that starts in it.
The constraints, the top's sign-off, the flat timing script and two post-route repair sessions time and repair the mode `capture`.
The register file drops a held schedule read once its frame has returned status 3, and a BC0 in the cycle of `offset_write` is not compared.
The SRAM clock pins are balanced 0.1 ns ahead of the latest sink, which halved the SRAM-pin delay cells.
The third base, with the first two mends, had development builds only (`runs/third_base.rst`).

The fourth base's clean run (`runs/fourth_base.rst`) gave:
- `link_framer`: SIGNOFF PASS;
- the top: every check passed but the 'tool:' row `routing:top_layer` and `record`, whose figures moved with the new RTL and layout and were then recorded from the same build (12b10df). The top's full sign-off of 12b10df on that build gave SIGNOFF OPEN, 30 passed, open only on the 'tool:' row, with setup and hold met in func, shift and capture at every corner;
- the project's scripts: all pass but two, the utilization (60.06% against 60.05%, 60.37% with spares against 60.36%) and the distance of the SRAM-pin delay cells (11 of 67 beyond 40 um), both in `signoff/pending`.

So the chip is not signed off, and the fourth base is not a release.
The RTL was frozen at 57fba7c. The changes since then each have a row in `doc/design_review.rst`.

## Targets and results

Figures of the fourth base's clean run (`runs/fourth_base.rst`, `make signoff` from a clean clone of 6604267), from the top's sign-off and the project's scripts on it, beside release 1.3's release run.

| target | limit | fourth base | release 1.3 | source |
|---|---|---|---|---|
| link throughput, 16 links | 1280 Mb/s | 1282.1 Mb/s | 1282.1 Mb/s | bench `test=workload` |
| L1A latency, TTC pin to link pin, zero delay | 5 crossings | 2.72 to 3.16 crossings | the same | bench |
| L1A latency spread over links, L1As and resets | 0 core cycles | 0 | 0 | bench and gate-level simulation |
| `link_framer` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.331 ns, hold +0.115 ns | the same | sign-off |
| top setup, func (slow / typical / fast) | 0 ns | +0.131 / +0.158 / +0.221 ns | +0.120 / +0.153 / +0.216 ns | sign-off `slack` |
| top hold, func | 0 ns | +0.091 / +0.143 / +0.050 ns | +0.077 / +0.104 / +0.051 ns | same |
| top hold, shift | 0 ns | +0.234 / +0.132 / +0.064 ns | +0.225 / +0.122 / +0.063 ns | same |
| top hold, capture | 0 ns | +0.238 / +0.143 / +0.050 ns | not timed | same |
| link data within 1.0 ns of its forwarded clock | 1.0 ns | met with 5% OCV at every corner | met | same |
| flat timing across both levels | 0 ns | setup +0.131 ns; hold +0.048 ns (func), +0.061 ns (shift), +0.048 ns (capture) | setup +0.120 ns; hold +0.051 ns (func), +0.063 ns (shift) | `make checks` |
| `core_clk` insertion delay from the pad | 3.5 ns | 2.905 ns at slow | 2.736 ns | same |
| `core_clk` skew, SRAM pins and framer registers included | 0.6 ns | 0.500 / 0.355 / 0.262 ns (slow / typical / fast) | 0.406 / 0.246 / 0.163 ns | same |
| clock-to-out spread over 16 links | 1.5 ns | 0.759 ns at slow, 0.234 ns at fast | 0.284 / 0.096 ns | same |
| hold buffers | under 8% of cell area | 6.34% (top) | 6.49% | same |
| utilization, both levels and the SRAMs over the core | 50% to 60.05%, and 60.36% with spares | **60.06%, and 60.37% with spares (missed)** | 60.04%, 60.35% | same |
| static IR drop per rail (top share 2.5%) | 3% | 0.33% (VDD) | 0.31% | sign-off `ir` |
| DC electromigration | technology LEF limits | pass | pass | `make checks` |
| DRC / LVS | no marker / pass | clean / 25 of 25 | the same | sign-off |
| scan shift through all 16 chains | pass | pass, 477 and 476 cycles | the same | `make scan-sim-final` |
| no control output unknown after reset | pass | pass, from 2 ns to 56.4 us | the same | four-state reset simulation |
| power, workload | none | 97.9 mW at typical | 97.4 mW | sign-off `power` |
| coverage and mutants | 90%, survivors given better tests | lines 98.9%, branches 99.1% (top), 100% (framer); 28 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (framer) | the same, lines 98.8% | sign-off, `runs/mutant_survivors.rst` |

## Open items

- **Utilization** (`signoff/pending`, `utilization`): the fourth base counts 60.06% without spares and 60.37% with them, about 310 um2 of cells over the bar. The capture sessions' 100 delay cells (1,633 um2) are new against release 1.3. The SRAM clock lead that took the fast session's SRAM-pin delay cells from 134 to 67 cannot grow while the latest sink, `g_link[5].u_stage.align_a_reg`, stands at 2.905 ns (the latest sink was at 2.660 ns in the third base), since the earliest SRAM clock pin is already at the edge of the post-route skew window. That sink is late by a buffer that the post-route slew step added on its leaf (0.317 ns at slow), which the skew step cannot speed up.
- **SRAM-pin delay cells** (`signoff/pending`, `sram_pin_cells`): 11 of 67 stand 40.1 to 93.0 um from their pins, against the flow's 40 um, eight of them at bank 4's data, enable and read pins. Sign-off's electrical and timing checks pass on these pins.
- **Clock-to-out spread:** the falling tree of `link_div_clk1` arrives 0.72 ns after that of `link_div_clk0` at slow, which takes the spread to 0.759 ns (0.337 ns in the third base), inside its limit of 1.5 ns. Not worked through.
- **BC0 filter ECO:** the metal-only change of the BC0 filter on release 1.3's top (`ID` 0x47B4) is deferred. Its files stay in the tree, outside `make signoff` and `make ci`, and run at commit 963d34a (`runs/bc0_filter_layout.rst`).
- **Capture coverage:** capture patterns hold `rst_n` at 1, so the reset network's faults are not covered by them (design review row C-5).
- **Stricter antenna deck:** on the fourth base's finished GDS it gave 22 gates, most of them west of the framers, with a cumulative ratio over 200 (16 over 220, up to 803), against 26 (22 over 220, up to 754) on release 1.3's. The kit's deck and sign-off's antenna check pass.
- **`routing:top_layer`** ('tool:' row in `signoff/pending`): sign-off counts the 44 signal ports' pins on their TopMetal2 bond pads as signal routing above Metal5. `make check-top-layer` stands in and passes: each such net joins only its pad cell and bond pad, with no wire or via above Metal5. `signoff run --release` fails on this row alone.
- **Framer timing models:** they carry no OCV and take one value a pin, so a top timed from them reads the paths into the framers optimistic by up to about 0.4 ns. The project's flat timing judges those paths (`doc/integration.rst`, Hand-off views).
- **Bench run time:** the top's runs took 41.7 s in the fourth base's clean run, against sign-off's 40 s aim, since the `ring_sram` and `bc0` runs grew by about 1.5 s each on one core for the held read and the `BC0_OFFSET` write (`runs/bench_run_time.rst`).
- **Mutants:** survivors are listed with their reasons in `runs/mutant_survivors.rst`. Ring status 2 is unreachable from the pins of a one-slave ring.
- **Command tables:** the entries that neither pass of `queue_parity` writes are checked at one level only.

## Test command

    make ci

It runs two lanes side by side within the 15 cores: `signoff run` of `lock,design,bench,mutants,coverage` on `link_framer`, and the same on the top followed by the top placed with the committed framer abstract (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both placed levels, the floorplan and scan check, the pad order table check, the phase-copy check and the scan shift simulation of the placed netlists, each check with its failing cases.
It prints each lane's steps and the count of passed and failed steps, and fails if any step fails. `.ci/run` calls it on a clean checkout. On a clean clone of 812127f with an empty HOME, held to seven cores beside a sign-off run, it gave "ci: 15 passed, 0 failed" in 874 s (536 s for 56d1145 with the machine to itself).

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
