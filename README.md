# ink_renderer

ink_renderer is the pen ink renderer of an e-paper display controller. It takes pen samples from the touch
controller on a 64-bit stream, smooths them, turns each pair of samples into a capsule with a CORDIC setup
unit, and draws the capsules with eight coverage lanes into a 256 x 128 pixel ink window held in eleven
SRAMs. A scan engine runs in step with the panel raster, two pixels per cycle, and drives each window pixel
that is running an ink waveform with codes from a lookup table; every other pixel gets the display pipeline's
own drive code, seven cycles after it came in. The block is one flat level in IHP SG13G2 at 116 MHz, with
full scan, memory BIST and a JTAG TAP.

![Routed layout](runs/routed_small.png)

The picture shows the routed design of run 4: the two bank columns with a merge and scan channel in each
pair, the lanes and span issue in the middle strip, the defer bank and waveform tables in the south band,
the Metal5 and TopMetal1 grid, and the PLL keep-out at the north-east corner, which holds no cell and no
shape.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the flow are in place from
RTL to a routed GDS, and the first whole sign-off run (run 4, full1) has been made on that layout: 19 checks
pass, among them bench, gate simulation, equivalence, crossings, coverage, mutants, power, IR drop, grid,
placement and macros. Setup at the slow corner (-1.39 ns on clock gate enables), hold (-0.15 ns), DRC,
LVS (one supply short), antennas, electrical limits, clock slew and the unstitched scan chains are open.
Every miss stands in `signoff/pending` with its figure. RTL freeze has not been declared.

Closed: the trial netlist (specification, protocol models, reference model, full RTL and testbench,
constraints, flow through placement at +0.044 ns, CI) and the six cases of the second review. Open: the
first full pass (stitched chains in the routed flow, timing, DRC, LVS, antennas and electrical closure,
the own scripts on the final netlist, RTL freeze). A second routed layout (21:38, flow scripts of
bec2718) reads -0.430 ns of setup and -0.251 ns of fast hold in the flow's report and was not signed off
(`runs/first_signoff.rst`).

Where the sign-off command leaves a check to the project, the project's own scripts stand in: the scan
shift simulation (`scripts/scan_shift.sh`), the four-state simulation (`scripts/xcheck.sh`), the current
density check (`scripts/current_density.py`), the layout check (`scripts/check_layout.tcl`) and the
floorplan check (`scripts/check_floorplan.tcl`).

## Targets and results

The table compares the specification's targets with what has been measured. Each figure names the run that
made it (records in `runs/`) and its commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner, OCV 5%, uncertainty 0.25 ns | 8.62 ns | WNS +0.044 ns placed; -1.393 ns routed (func, mbist) | run 3, 1ddea47; run 4 |
| core_clk setup, typical and fast | 8.62 ns | +1.951 ns, +2.692 ns routed | run 4 |
| shift mode setup | 50 ns | +14.48 ns routed | run 4 |
| Hold at slow, typical and fast | 0.05 ns uncertainty | -0.149, -0.077, -0.042 ns routed (func, mbist); +0.046 ns (shift) | run 4 |
| pen_clk, tck setup | 20 ns, 50 ns | WNS +10.33 ns, +22.75 ns at placement | run 3, 1ddea47 |
| Capsule throughput, 40 x 28 box at an unaligned left edge | at most 140 cycles | 140 cycles | bench test=workload, run 4 |
| Coverage (lines, branches) | 90%, 90% | 99.3%, 96.1% | signoff coverage, 0c20782 |
| Mutants caught (all, control logic) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, 0c20782 |
| Outline | 3:2 | 2,880 x 1,920 um (1.500) | run 4 |
| Utilization (cells and macros over core less keep-out) | 52% | 50.2% placed, 53.5% routed | run 3; run 4 |
| Size (logic cells, ceiling) | 31,000 planned, 62,000 ceiling | 59,044 logic cells (62,381 with ABC buffers) | run 4 |
| Static IR drop at peak workload (90.0 mW) | 1.6% per rail | 0.47% (5.7 mV) | run 4 |
| DC current density | 70% of the LEF limit | not judged: the script stops on the solver's tables (see pending) | run 4 |
| Keep-out free below TopMetal2 | no cells, no shapes | 0 cells, 0 shapes at placement | run 3, 1ddea47 |
| Supply taps | 5 VDD, 5 VSS on TopMetal1, south and west | 5 + 5, three south and two west each | run 3, 1ddea47 |
| Global route overflow | 0 | 0 | run 4 |
| DRC, LVS | clean | 6,479 DRC markers (M5.b, TV1.a, TV1.b), 1 VDD to VSS short | run 4 |

Run 4's layout was made by the flow at commit bec2718's scripts (an earlier state of them) on the RTL of
66dbff0; the RTL has since changed only in the pen FIFO's array declaration (9d7fd90).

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

It runs the model's self-test, `signoff run signoff/ink_renderer.toml --only lock,design,bench`, the flow
through detailed placement, the floorplan and scan target check, and `signoff run --early` on the placed
database, and ends with a count of passed and failed checks. Other targets:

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
