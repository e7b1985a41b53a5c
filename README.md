# ink_renderer

ink_renderer is the pen ink renderer of an e-paper display controller. It takes pen samples from the touch
controller on a 64-bit stream, smooths them, turns each pair of samples into a capsule with a CORDIC setup
unit, and draws the capsules with eight coverage lanes into a 256 x 128 pixel ink window held in eleven
SRAMs. A scan engine runs in step with the panel raster, two pixels per cycle, and drives each window pixel
that is running an ink waveform with codes from a lookup table; every other pixel gets the display pipeline's
own drive code, seven cycles after it came in. The block is one flat level in IHP SG13G2 at 116 MHz, with
full scan, memory BIST and a JTAG TAP.

![Routed layout](runs/routed_r20_small.png)

The picture shows the routed design of run 20 (2,952 x 1,968 um): the two bank columns with a merge and scan
channel in each pair, the lanes and span issue in the middle strip, the defer bank and waveform tables in the
south band, the Metal5 and TopMetal1 grid, and the PLL keep-out at the north-east corner, which holds no cell
and no shape.

## Status

The design is **signed off** at commit 603fe5b. Run 20, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a
clean clone of 603fe5b with an empty build folder, printed `SIGNOFF PASS ink_renderer: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record` (`runs/run20_signoff_report.txt`, `runs/signoff.csv`), and
all six own checks passed on it (`own-checks: 0 of 6 failed`). `signoff/pending` is empty. The worst setup
slack is +0.001 ns at the slow corner (u_bank_ctrl.lane_pending), so the layout has no setup margin left
beyond the 0.25 ns uncertainty and 5% OCV that sign-off applies.

**Release 1.0** is the commit on main that carries this paragraph (tag `release-1.0`). It differs from
603fe5b only in documents and run records (`git diff 603fe5b` touches `README.md`, `doc/` and `runs/`).
On run 20's build folder, `signoff run signoff/ink_renderer.toml --release` (with the committed
`runs/signoff.csv`) printed `SIGNOFF PASS ink_renderer: 30 passed; not applicable: frozen, rebuilt, levels,
faults`, and `make handoff` built and read back 13 of 13 views (GDS, abstract LEF, Liberty and SPEF at slow,
typical and fast, netlist, one SDC per mode, tap list). The clean `make signoff` was run on 603fe5b, not on
the release commit itself.

The commits after run 15 closed its three misses at their causes. The port register skew
(`runs/port_skew.rst`): a port register far from the mean core_clk arrival now gets delay cells ahead of its
clock pin, or moves up the tree, after the tree and again on routed parasitics. The setup miss behind a
rebuffer chain and the BIST pin slews were closed by the ECO fix stage (`runs/closure.rst`, sections 5 and 6).
Run 18 then missed one SRAM output load (`runs/electrical.rst`, section 5), which the ECO fix stage now
buffers. Run 19 stopped in the ECO fix stage on a bug that runs 15 to 18 and run 20 did not reach: with two or
more setup endpoints under its margin after one whose buffer chain it shortens, the stage crashed. The fix
(commit 5b1d109, on branch `eco-fix-path-ends`) was run on run 19's database only (run 19b), and is not in
603fe5b, since no clean run of it finished in this milestone. The stage at 603fe5b can therefore stop on
another tree, as the known weaknesses below say.

Closed: the trial netlist, the second review's six cases and the first full pass (earlier milestones), and
closure (issue 9): the ECO method (`runs/closure.rst`), antenna (`runs/antenna.rst`), electrical
(`runs/electrical.rst`), the BIST grid case B5 (`runs/bist_grid.rst`), Metal5 over the banks
(`runs/metal5_banks.rst`), the port register skew (`runs/port_skew.rst`) and the clean run. Of the hand-off
milestone (issue 10), `make handoff` (13 of 13 views read back on run 20), the tap list, the integration
notes at run 20's figures (`doc/integration.rst`), the mutant tests and the two netlist checks have landed.
Nothing of either milestone is open. The weaknesses that were found and left are listed below.

The records of this milestone are `runs/closure.rst` (method and runs 13 to 20), `runs/port_skew.rst`,
`runs/electrical.rst`, `runs/antenna.rst`, `runs/metal5_banks.rst`, `runs/bist_grid.rst`, `runs/mutants.rst`
and `runs/netlist_checks.rst`, with the run table in `runs/README.rst`.

**RTL freeze** is declared at commit 832b8c2, the last change to `rtl/`. From here an RTL change needs a
reason from a report, a review or a failing test, written in its commit message. No RTL change was made in closure.

Where the sign-off command leaves a check to the project, the project's own scripts stand in: the scan
shift simulation (`scripts/scan_shift.sh`), the four-state simulation (`scripts/xcheck.sh`), the TAP and
memory BIST simulation of the final netlist (`scripts/netlist_bist_tap.sh`), the current density check
(`scripts/current_density.py`), the layout check (`scripts/check_layout.tcl`), the BIST grid check
(`mk/signoff.mk`, bist-power) and the floorplan check (`scripts/check_floorplan.tcl`).

## Targets and results

The table compares the specification's targets with what has been measured. Every figure is from run 20,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit 603fe5b with an empty build
folder, followed by `make handoff`, unless it names another run (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, func and mbist, OCV 5%, uncertainty 0.25 ns | 8.62 ns | +0.001 ns (u_bank_ctrl.lane_pending) | run 20 |
| core_clk setup, typical and fast | 8.62 ns | +2.621 ns, +3.128 ns | run 20 |
| shift mode setup, slow / typical / fast | 50 ns | +14.57 / +18.59 / +20.96 ns | run 20 |
| Hold, func and mbist, slow / typical / fast | 0.05 ns uncertainty | +0.227 / +0.155 / +0.098 ns | run 20 |
| Hold, shift, slow / typical / fast | 0.05 ns uncertainty | +0.243 / +0.161 / +0.098 ns | run 20 |
| Clock pin slew at typical | 150 ps | 133.6 ps | run 20 |
| Port registers' clock within 0.5 ns of the mean (with macros) | 0.5 ns | 0.307 / 0.201 / 0.138 ns at slow / typical / fast, 36 registers (run 15: 0.96 ns) | run 20 |
| core_clk tree (plan section 8) | trunk to the middle strip, branches to the four channels and two bands | trunk of 6 repeaters to a hub, 7 branches, branch means 3.262 to 3.344 ns at slow after the tree | run 20 |
| SRAM clock advance over the SRAMs' own registers, slow (finding B2) | about 1.0 ns | mean 1.010 ns after the tree, 0.878 ns routed | run 20 |
| Capsule throughput, 40 x 28 box at an unaligned left edge | at most 140 cycles | 140 cycles | run 20, bench test=workload |
| Coverage (lines, branches) | 90%, 90% | 99.3%, 96.1% | run 20 |
| Mutants caught (all, control logic) | 85%, 70% | 28 of 30 (93.3%), 20 of 20; the two survivors are shown by unit-bench checks (`runs/mutants.rst`) | run 20 |
| Outline | 3:2, 5.65 to 5.81 mm2 | 2,952 x 1,968 um (1.500, 5.810 mm2), core 2,891.52 x 1,905.12 um | run 20 |
| Utilization (cells and macros over core less keep-out) | 52% | 51.5% routed (sign-off's own figure 50.7%) | run 20, check-layout |
| Standard cells, macros | | 77,739 cells, 1,345,474 um2; 11 macros, 1,449,899 um2 | run 20 |
| Size (logic cells, ceiling) | 31,000 planned, 62,000 ceiling | 59,346 logic cells (62,697 with ABC buffers) | run 20 |
| Static IR drop at the fast-ink burst (68.3 mW) | 1.6% per rail | 0.42% (5.09 mV, VDD; VSS 5.03 mV) | run 20 |
| Static IR drop under the BIST run (65.1 mW) | 1.6% per rail | 0.439% (5.27 mV) | run 20, bist-power |
| BIST total power against the burst's (finding B5) | no more | 65.12 mW against 68.35 mW; SRAM power 31.46 mW against 10.35 mW (ratio 3.04, a figure, not judged) | run 20, bist-power |
| DC current density, burst / BIST | 70% of the LEF limit | 26.1% (VDD Metal1) / 24.9% (VDD Metal1) | run 20, current-density and bist-power |
| Keep-out free below TopMetal2, no TopMetal2 | no cells, no shapes | 0 cells, 0 shapes | run 20, check-layout |
| Supply taps | 5 VDD, 5 VSS on TopMetal1, south and west | 5 + 5, three south and two west each | run 20, check-layout |
| Scan chains (finding L5) | 0 to 6 on core_clk, 7 on pen_clk | 7 x 1,230 or 1,231 flops, 451; every chain shifts 0 and 1 through every flop | run 20, scan-shift |
| TAP and memory BIST on the routed netlist | IDCODE, BYPASS, status, BIST pass and stuck-at fail | 90 of 90 checks | run 20, netlist-bist-tap |
| Antenna | none | 0 nets (168 at global route, 16 after the detailed route, 2 after the ECO's first round, all repaired) | run 20 |
| Slew, capacitance, fanout | Liberty's and the SDC's | 0, 0, 0 (run 18: one SRAM output at 66.03 fF against 64) | run 20 |
| Global route overflow, router violations, opens | 0 | 0, 0, 0 | run 20 |
| Congestion (finding B4) | no overflow | 0 overflow; channel means 85.4 to 88.6% on Metal2 and Metal3 (layer adjustments included); Metal5 over the banks 53.0 to 54.8% | run 20, make congestion |
| DRC, LVS | clean | 0 markers, LVS clean | run 20 |
| Hand-off views read back | every view | 13 of 13 | run 20, make handoff |
| Release bars (`signoff run --release`) | nothing open | `SIGNOFF PASS ink_renderer: 30 passed` (the record check compared with `runs/signoff.csv`) | run 20 |

## Known weaknesses

- The flow is not exactly repeatable on this machine: runs 14 and 15 ran the same scripts on 8 threads and
  came out with other clock trees (branch means) and other misses, and runs 15 and 17 to 20 needed between 7 and
  69 branch delay cells, so a clean run's figures are not known before it has run.
- Setup repair at global route can string long chains of rebuffer cells (48 on run 15's failing path).
  The ECO fix stage shortens such a chain on a failing endpoint (run 19: 38 in series ahead of four
  byte-mask pins of bank 1), but the repair that makes them is unchanged.
- Run 20 meets setup at slow by 0.001 ns (g_pair[0].u_merge.release_slot[0] to u_bank_ctrl.lane_pending).
  The flow's own extraction read +0.001 ns too, and the ECO fix stage, which acts only on rebuffer chains,
  left that endpoint as it was. Another tree can miss it.
- At 603fe5b the ECO fix stage stops with a segmentation fault (sta::Path::vertex) when it shortens a
  rebuffer chain for one setup endpoint and a second endpoint follows under its margin, since the hold query
  frees the setup path ends that the loop still reads (run 19). Commit 5b1d109 (branch `eco-fix-path-ends`)
  reads the setup ends out first, and ran clean on run 19's database (run 19b), but it has had no clean run
  and is not in the signed-off commit.
- The tree builder still puts the plain registers of a branch on a subtree that arrives up to about 1 ns
  before its gated subtrees (core_clk spread 1.76 ns at slow in run 20). Only the port registers are held
  to the mean, by delay cells or by moving their clock pin up the tree (`runs/port_skew.rst`).
- The read-data regions hold a bank's registers beside its DOUT edge, not each register beside its own
  pin, so a DOUT net can run along the edge. The ECO fix stage buffers SRAM outputs over 58 fF on routed
  parasitics (five in run 18b, one in run 20).
- The ECO's repairs still judge the nets they add as wire load models (EST-0027). It adds about 400 cells,
  most of them hold buffers, and the ECO fix stage rechecks the slew pins on routed parasitics.
- A repair after the diodes at global route stopped with EST-0104 even after a new global route, so the
  diodes' load is repaired in the ECO.
- The SPEF carries a date, so a change to the extraction script reruns the ECO even when the parasitics
  are unchanged.
- Two mutants survive sign-off's mutant run at 832b8c2 (28 of 30 caught): a defer snoop valid bit stuck
  at 1 in the scan engine and a defer reservation in the suspend cycle. Neither changes an output that the
  specification defines; sign-off does not let the top-level bench reach inside the design, so the
  assertions that catch them are in the scan engine's unit bench (`tests/unit/run_mutant_checks.sh`),
  against hand-written copies of the two mutants (`runs/mutants.rst`).
- The four-state check exempts 101 data registers by a hand-made list, which must be read again after any
  RTL change, and a register that reloads from defined logic every cycle is caught only before the first
  clock edge (`runs/netlist_checks.rst`).
- The netlist TAP and BIST bench uses the unit benches' SRAM models, since Icarus crashed in the
  top-level bench's models; it checks function, not timing.
- The hand-off timing models read port setup, hold and clock-to-output up to 0.58 ns better than flat
  timing (they leave out uncertainty and the ports' driving cell), the Liberty models list the ten tap
  pins as plain inputs without pg_pin, and the netlist has no supply ports (`doc/integration.rst`).
- The SRAMs' A_BIST_CLK pins are clocked by the register tree, not the SRAM tree; one leaf reaches two
  of them over about 2.1 mm of wire. Sign-off's timing in mbist mode passes.
- The flow times scan_en against core_clk with three periods for setup, a relaxation shown safe only by
  sign-off's shift mode, which times those paths at 50 ns.
- The BIST power figures rest on fixed times of the bist run (105 to 225 us, BIST groups 0 to 2).
- The bench takes about 33 s of its 40 s budget under load.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top level `ink_renderer` |
| `tb/` | self-checking top-level testbench (twelve runs) and the bench's SRAM models |
| `model/` | Python reference model and the two Murphi models of the pixel-state protocol |
| `tests/` | cases generated from the model, unit benches, scan shift, four-state and netlist TAP and BIST benches, bad inputs of the own checks |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, layout, current density, scan shift, four-state, TAP and BIST on the netlist) and the hand-off scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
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
`.ci/run` in a clean clone at commit 14b548c with an empty HOME ended `ci: 5 passed, 0 failed` on 4 threads.
It was not run again at 603fe5b, whose changes lie in the stages after placement and in `signoff/pending`.
Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, macros, power grid and placement into `build/flow/` |
| `make report picture` | slow-corner timing report and a picture of the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | runs the Murphi models with rumur (outside CI) |
| `make congestion` | the global route's congestion map, one picture a layer and a channel and bank summary, in `build/flow/congestion/` |
| `make signoff-build` | the flow from RTL to the routed database, GDS, report, views and congestion map in `build/flow/` |
| `make signoff` | `signoff-build`, the whole sign-off run in every mode, and the own checks below (outside CI, about two hours on 8 threads); `SIGNOFF_FLAGS=--record` records the figures |
| `make handoff` | the hand-off views of the final layout in `build/flow/handoff/`, each read back by the tool that consumes it (`readback.txt`) |
| `make own-checks` | the own checks alone, on `build/flow/` and the last whole sign-off run |
| `signoff run signoff/ink_renderer.toml` | the whole sign-off on `build/flow/` (`-D final=DIR` for another folder) |

The own checks are `scan-shift` (every chain of the final netlist shifts 0 and 1 through every flop),
`xcheck` (Icarus, four-state: no control output and no flop outside a listed set of data registers unknown
after reset), `netlist-bist-tap` (IDCODE, BYPASS, the status registers and memory BIST, clean and with a
stuck-at cell, through the TAP of the final netlist), `current-density` (every supply wire and via from
sign-off's current tables against 70% of the technology LEF's limit), `check-layout` (supply taps,
utilization, the keep-out free of cells and of every shape below TopMetal2, no TopMetal2, no signal above
Metal5) and `bist-power` (IR drop, current density and total power under the BIST run's activity on the
final layout against the burst's limits). Each was seen to fail on a bad input (`tests/cases/own/` and
`runs/project_checks.rst`).

`build/` may be a link to a folder elsewhere; every stage reruns only when the content of its inputs changes.
`FLOW=NAME` builds into `build/NAME/`, and `OVERRIDES=FILE` adds a settings file (`flow/overrides/`).
