# ink_renderer

ink_renderer is the pen ink renderer of an e-paper display controller. It takes pen samples from the touch
controller on a 64-bit stream, smooths them, turns each pair of samples into a capsule with a CORDIC setup
unit, and draws the capsules with eight coverage lanes into a 256 x 128 pixel ink window held in eleven
SRAMs. A scan engine runs in step with the panel raster, two pixels per cycle, and drives each window pixel
that is running an ink waveform with codes from a lookup table; every other pixel gets the display pipeline's
own drive code, seven cycles after it came in. The block is one flat level in IHP SG13G2 at 116 MHz, with
full scan, memory BIST and a JTAG TAP.

![Routed layout](runs/routed_r8_small.png)

The picture shows the routed design of run 8 (2,952 x 1,968 um): the two bank columns with a merge and scan
channel in each pair, the lanes and span issue in the middle strip, the defer bank and waveform tables in the
south band, the Metal5 and TopMetal1 grid, and the PLL keep-out at the north-east corner, which holds no cell
and no shape.

## Status

The design is **not signed off**. The flow takes the RTL with stitched scan chains through the clock tree,
global and detailed routing, antenna repair, an ECO stage on the routed database, fill and a GDS, and the
whole sign-off has run on it in the modes func, shift and mbist at the slow, typical and fast corners
(run 8, `signoff run signoff/ink_renderer.toml -D final=build/r6 --record`, which wrote `runs/signoff.csv`).
It printed `SIGNOFF FAIL ink_renderer (not signed off): 25 passed; failed: drc; open: antenna, slack,
electrical`. The misses are setup and hold in func and mbist, 3 antenna nets, slew and capacitance on nets
that the last diodes loaded, and 35 DRC markers at one strap of the new outline; each stands in
`signoff/pending` with its figure (the DRC row was written while that run was going, after it had read the
file, hence FAIL rather than open). Every other check passes, among them bench, gate simulation,
equivalence, RTL against the netlist, crossings, structure, constrained, clocks (clock pin slew 124 ps),
routing (no open or short), LVS, IR drop, power, parasitics, coverage and mutants. The project's own checks
pass on run 8 except `bist-power` (`signoff/pending`). The run's check lines are in
`runs/run8_signoff_report.txt`, its record in `runs/full_pass.rst` and its layout in `runs/routed_r8.png`.

**RTL freeze** is declared at commit 832b8c2, the last change to `rtl/`. From here an RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

Closed: the trial netlist and the second review's six cases. Open: the first full pass's timing and
electrical closure (the next step is an ECO repair that reads sign-off's extraction factors, 1.12 on
capacitance at the slow corner and 0.88 at the fast one; the flow's own report read run 8 about 0.7 ns better
than sign-off on the same paths), the DRC markers at the new outline's east column, and BIST power
(`runs/full_pass.rst`).

Where the sign-off command leaves a check to the project, the project's own scripts stand in: the scan
shift simulation (`scripts/scan_shift.sh`), the four-state simulation (`scripts/xcheck.sh`), the current
density check (`scripts/current_density.py`), the layout check (`scripts/check_layout.tcl`), the BIST power
comparison (`mk/signoff.mk`) and the floorplan check (`scripts/check_floorplan.tcl`).

## Targets and results

The table compares the specification's targets with what has been measured. Each figure names the run that
made it (records in `runs/`) and its commit. Runs 8 and 9 took the RTL of 832b8c2 through the flow scripts
of a863b65 up to the antenna rounds (with the reset bound's earlier form) and those of 614b101 from the ECO
stage on, run by hand with the Makefile's commands; run 9 with `flow/overrides/die_2880x1920.tcl`
(`runs/full_pass.rst`, section 4). A fresh `make signoff` builds every stage with the committed scripts, so
its figures will differ slightly from run 8's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner, func and mbist, OCV 5%, uncertainty 0.25 ns | 8.62 ns | -1.865 ns, 662 endpoints (run 9 at the first outline: -1.179 ns) | run 8 |
| core_clk setup, typical and fast | 8.62 ns | +2.485 ns, +3.129 ns | run 8 |
| shift mode setup, slow / typical / fast | 50 ns | +14.73 / +18.55 / +20.76 ns | run 8 |
| Hold, func and mbist, slow / typical / fast | 0.05 ns uncertainty | -0.347 / -0.234 / -0.170 ns, 4 or 5 endpoints (run 9: -0.003 ns fast, 1 endpoint) | run 8 |
| Hold, shift, slow / typical / fast | 0.05 ns uncertainty | +0.280 / +0.171 / +0.084 ns | run 8 |
| Clock pin slew at typical | 150 ps | 124 ps | run 8 |
| SRAM clock advance over the SRAMs' own registers, slow (finding B2) | about 1.0 ns | after the tree mean 1.054 ns (0.37 to 1.70); routed mean 0.588 ns (-0.66 to 2.28, cause open); run 9 routed 1.124 ns (0.92 to 1.25) | run 8, run 9 |
| Capsule throughput, 40 x 28 box at an unaligned left edge | at most 140 cycles | 140 cycles | bench test=workload, run 8 |
| Coverage (lines, branches) | 90%, 90% | 99.3%, 96.1% | run 8, 832b8c2 |
| Mutants caught (all, control logic) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 8, 832b8c2 |
| Outline | 3:2 | 2,952 x 1,968 um (1.500), core 2,891.52 x 1,905.12 um | run 8 |
| Utilization (cells and macros over core less keep-out) | 52% | 51.9% routed (run 9 at the first outline: 54.2%) | run 8, check-layout |
| Standard cells, macros | | 79,172 cells, 1,364,890 um2; 11 macros, 1,449,899 um2 | run 8 |
| Size (logic cells, ceiling) | 31,000 planned, 62,000 ceiling | 59,346 logic cells (62,697 with ABC buffers) | run 8 |
| Static IR drop at the fast-ink burst (73.0 mW) | 1.6% per rail | 0.47% (5.59 mV) | run 8 |
| Static IR drop under the BIST run's activity | 1.6% per rail | 0.47% (5.68 mV, 69.6 mW) | run 8, bist-power |
| BIST SRAM power against the fast-ink burst's (finding B5) | no more | 31.46 mW against 10.35 mW, ratio 3.04 (open); total 69.6 mW against 73.0 mW | run 8, bist-power |
| DC current density | 70% of the LEF limit | 34.2% worst (VSS Metal1; TopVia1 and TopMetal1 under 4%) | run 8, current-density |
| Keep-out free below TopMetal2, no TopMetal2 | no cells, no shapes | 0 cells, 0 shapes | run 8, check-layout |
| Supply taps | 5 VDD, 5 VSS on TopMetal1, south and west | 5 + 5, three south and two west each | run 8, check-layout |
| Scan chains (finding L5) | 0 to 6 on core_clk, 7 on pen_clk | 7 x 1,230 or 1,231 flops, 451; every chain shifts 0 and 1 through every flop | run 8, scan-shift |
| Global route overflow, router violations, opens | 0 | 0, 0, 0 | run 8 |
| DRC, LVS | clean | 35 DRC markers (M5.b, TV1.a, TV1.b at one strap; run 9: 0), LVS clean | run 8 |

## Known weaknesses

- Four mutants survive sign-off's mutant run at 832b8c2 (28 of 30 and 18 of 20 caught, above the bars): a
  defer snoop valid bit stuck at 1 in the scan engine, a defer reservation in the suspend cycle, a phase
  snoop load of one slice nibble, and a merge scan read decode. The first two change no output that the
  specification defines; no better test has been written for any of the four yet.
- The four-state check catches a missing reset only in output registers (`runs/project_checks.rst`).
- The flow's extraction has no corner factors, while sign-off scales capacitance by 1.12 at the slow corner
  and 0.88 at the fast one; the flow's reports read run 8 about 0.7 ns better than sign-off.
- Run 8's SRAM clock arrivals moved between the clock tree and the final database by up to 1.2 ns, for a
  cause not yet found (`runs/full_pass.rst`, section 5).
- The ECO stage reroutes the whole design, so its repairs rest on parasitics that the new routes change.
- The BIST power figure rests on fixed times of the bist run (105 to 225 us, BIST groups 0 to 2).
- The bench takes about 35 s of its 40 s budget under load.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top level `ink_renderer` |
| `tb/` | self-checking top-level testbench (twelve runs) and the bench's SRAM models |
| `model/` | Python reference model and the two Murphi models of the pixel-state protocol |
| `tests/` | cases generated from the model, unit benches, scan shift and four-state benches |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, layout, current density, scan shift, four-state) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`. `make model` also needs rumur (Debian package) and a C compiler.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's self-test, `signoff run signoff/ink_renderer.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement (with the chains stitched), the floorplan and scan target check, and
`signoff run --early` on the placed database, and ends with a count of passed and failed checks. A run of
`.ci/run` in a clean clone at commit 614b101 with an empty HOME ended `ci: 5 passed, 0 failed` on 4 threads.
Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, macros, power grid and placement into `build/flow/` |
| `make report picture` | slow-corner timing report and a picture of the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | runs the Murphi models with rumur (outside CI) |
| `make signoff-build` | the flow from RTL to the routed database, GDS, report and views in `build/flow/` |
| `make signoff` | `signoff-build`, the whole sign-off run in every mode, and the own checks below (outside CI, about two hours on 8 threads) |
| `make own-checks` | the own checks alone, on `build/flow/` and the last whole sign-off run |
| `signoff run signoff/ink_renderer.toml` | the whole sign-off on `build/flow/` (`-D final=DIR` for another folder) |

The own checks are `scan-shift` (every chain of the final netlist shifts 0 and 1 through every flop),
`xcheck` (Icarus, four-state: no control output unknown after reset), `current-density` (every supply wire
and via from sign-off's current tables against 70% of the technology LEF's limit), `check-layout` (supply
taps, utilization, the keep-out free of cells and of every shape below TopMetal2, no TopMetal2, no signal
above Metal5) and `bist-power` (the BIST run's power on the final netlist against the fast-ink burst's). Each
was seen to fail on a bad input (`tests/cases/own/`, and for the simulations a netlist with a chain cut and one
with an unreset control register, `runs/project_checks.rst`).

`build/` may be a link to a folder elsewhere; every stage reruns only when the content of its inputs changes.
`FLOW=NAME` builds into `build/NAME/`, and `OVERRIDES=FILE` adds a settings file (`flow/overrides/`).
