# ink_renderer

ink_renderer is the pen ink renderer of an e-paper display controller. It takes pen samples from the touch
controller on a 64-bit stream, smooths them, turns each pair of samples into a capsule with a CORDIC setup
unit, and draws the capsules with eight coverage lanes into a 256 x 128 pixel ink window held in eleven
SRAMs. A scan engine runs in step with the panel raster, two pixels per cycle, and drives each window pixel
that is running an ink waveform with codes from a lookup table; every other pixel gets the display pipeline's
own drive code, seven cycles after it came in. The block is one flat level in IHP SG13G2 at 116 MHz, with
full scan, memory BIST and a JTAG TAP.

![Routed layout](runs/routed_r15_small.png)

The picture shows the routed design of run 15 (2,952 x 1,968 um): the two bank columns with a merge and scan
channel in each pair, the lanes and span issue in the middle strip, the defer bank and waveform tables in the
south band, the Metal5 and TopMetal1 grid, and the PLL keep-out at the north-east corner, which holds no cell
and no shape.

## Status

The design is **not signed off**. The closure flow (commit 99f4b80) repairs on global-route estimates with
each layer's capacitance fitted to the extraction, routes once in detail, and ends with an ECO on the
extracted routes that touches few nets and routes only those. Run 15, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a clean clone of 99f4b80 with an empty build folder, printed `SIGNOFF FAIL
ink_renderer (not signed off): 26 passed; failed: slack, clocks, electrical` (`runs/run15_signoff_report.txt`,
`runs/signoff.csv`). The antenna check, DRC (no marker), LVS, routing, IR drop and every other check pass,
and all six own checks passed on it. Three items failed, each on one net or register:

- setup at slow misses by 0.199 ns at one endpoint (g_bank[1].u_overlay A_DIN[42]), behind a chain of 48
  rebuffer cells that the setup repair at global route strung;
- six SRAM BIST data pins of bank 3 read up to 0.753 ns of slew at slow (limit 0.595 ns);
- the port register u_bank_ctrl.gnt_d1[3] is clocked 0.96 ns ahead of the port registers' mean at slow
  (limit 0.5 ns).

Run 16 took run 15's build folder into a clone of the working tree that added the ECO fix stage
(`flow/eco_fix.tcl`, commit a5bf2ce and the fix of its incremental route in the landing commit), and
reran the stages from the ECO's extraction on with `make signoff-build THREADS=8`, then the whole sign-off.
The stage removed 3 buffers of the chain and buffered the six BIST data pins on routed parasitics, and
sign-off then printed `SIGNOFF FAIL ink_renderer (not signed off): 28 passed; failed: clocks`: setup
(+0.146 ns at slow), hold (+0.081 ns at fast) and the electrical check now pass, and the port register
skew of run 15 is the one item left. Run 16 is not a clean run, and no clean `make signoff` of the landing
commit has been made, so closure does not count from it.

The port register skew stands in `signoff/pending` with its figure and cause. The setup and slew items
that run 16 closed are not listed there; a clean run of the landing commit could show them again, since the
flow does not repeat exactly (see the known weaknesses). Release 1.0 has not been made: no clean run has
given SIGNOFF PASS, and the port register skew is the target that stands in the way. The hand-off views of
run 15 were built and read back by `make handoff` (13 of 13 checks) and described in `doc/integration.rst`.

Closed: the trial netlist, the second review's six cases and the first full pass (earlier milestones). In
closure (issue 9, still open as a whole), these classes are met on run 16 and, except setup and slew, on
run 15: antenna (0 nets, `runs/antenna.rst`), electrical (0 slew or capacitance pins on run 16,
`runs/electrical.rst`), the BIST grid case B5 (`runs/bist_grid.rst`), Metal5 over the banks
(`runs/metal5_banks.rst`) and the ECO method (`runs/closure.rst`). Of the hand-off milestone (issue 10, still
open), `make handoff`, the tap list, the integration notes, the mutant tests and the two new netlist checks
have landed. Open: the port register skew (`signoff/pending`), a clean `make signoff` of the landing commit,
and release 1.0. Run 16's check lines are in `runs/run16_signoff_report.txt` and its layout in
`runs/routed_r16_small.png`.

The records of this milestone are
`runs/closure.rst` (method and runs 13 to 16), `runs/electrical.rst`, `runs/antenna.rst`,
`runs/metal5_banks.rst`, `runs/bist_grid.rst`, `runs/mutants.rst` and `runs/netlist_checks.rst`.

**RTL freeze** is declared at commit 832b8c2, the last change to `rtl/`. From here an RTL change needs a
reason from a report, a review or a failing test, written in its commit message. No RTL change was made in closure.

Where the sign-off command leaves a check to the project, the project's own scripts stand in: the scan
shift simulation (`scripts/scan_shift.sh`), the four-state simulation (`scripts/xcheck.sh`), the TAP and
memory BIST simulation of the final netlist (`scripts/netlist_bist_tap.sh`), the current density check
(`scripts/current_density.py`), the layout check (`scripts/check_layout.tcl`), the BIST grid check
(`mk/signoff.mk`, bist-power) and the floorplan check (`scripts/check_floorplan.tcl`).

## Targets and results

The table compares the specification's targets with what has been measured. Every figure is from run 15,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit 99f4b80 with an empty build
folder, unless it names another run (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, func and mbist, OCV 5%, uncertainty 0.25 ns | 8.62 ns | -0.199 ns, one endpoint (run 14: +0.040 ns; run 16: +0.146 ns) | run 15 |
| core_clk setup, typical and fast | 8.62 ns | +2.572 ns, +3.067 ns | run 15 |
| shift mode setup, slow / typical / fast | 50 ns | +14.50 / +18.49 / +20.78 ns | run 15 |
| Hold, func and mbist, slow / typical / fast | 0.05 ns uncertainty | +0.192 / +0.136 / +0.081 ns | run 15 |
| Hold, shift, slow / typical / fast | 0.05 ns uncertainty | +0.192 / +0.136 / +0.092 ns | run 15 |
| Clock pin slew at typical | 150 ps | 131.5 ps | run 15 |
| Port registers' clock within 0.5 ns of their mean (with macros) | 0.5 ns | 0.96 ns at slow, one register (u_bank_ctrl.gnt_d1[3]), open | run 15 |
| core_clk tree (plan section 8) | trunk to the middle strip, branches to the four channels and two bands | trunk of 6 repeaters to a hub, 7 branches, branch means 4.066 to 4.161 ns at slow after the tree | run 15 |
| SRAM clock advance over the SRAMs' own registers, slow (finding B2) | about 1.0 ns | after the tree 0.78 to 1.33 ns (mean 1.029); routed 0.70 to 1.03 ns (mean 0.876) | run 15 |
| Capsule throughput, 40 x 28 box at an unaligned left edge | at most 140 cycles | 140 cycles | run 15, bench test=workload |
| Coverage (lines, branches) | 90%, 90% | 99.3%, 96.1% | run 15 |
| Mutants caught (all, control logic) | 85%, 70% | 28 of 30 (93.3%), 20 of 20; the two survivors are shown by unit-bench checks (`runs/mutants.rst`) | run 15 |
| Outline | 3:2, 5.65 to 5.81 mm2 | 2,952 x 1,968 um (1.500, 5.810 mm2), core 2,891.52 x 1,905.12 um | run 15 |
| Utilization (cells and macros over core less keep-out) | 52% | 51.7% routed (sign-off's own figure 50.9%) | run 15, check-layout |
| Standard cells, macros | | 78,534 cells, 1,355,571 um2; 11 macros, 1,449,899 um2 | run 15 |
| Size (logic cells, ceiling) | 31,000 planned, 62,000 ceiling | 59,346 logic cells (62,697 with ABC buffers) | run 15 |
| Static IR drop at the fast-ink burst (69.4 mW) | 1.6% per rail | 0.45% (5.39 mV) | run 15 |
| Static IR drop under the BIST run (66.1 mW) | 1.6% per rail | 0.445% (5.33 mV) | run 15, bist-power |
| BIST total power against the burst's (finding B5) | no more | 66.15 mW against 69.44 mW; SRAM power 31.46 mW against 10.35 mW (ratio 3.04, a figure, not judged) | run 15, bist-power |
| DC current density, burst / BIST | 70% of the LEF limit | 23.1% (VDD Metal1) / 24.7% (VSS Metal1) | run 15, current-density and bist-power |
| Keep-out free below TopMetal2, no TopMetal2 | no cells, no shapes | 0 cells, 0 shapes | run 15, check-layout |
| Supply taps | 5 VDD, 5 VSS on TopMetal1, south and west | 5 + 5, three south and two west each | run 15, check-layout |
| Scan chains (finding L5) | 0 to 6 on core_clk, 7 on pen_clk | 7 x 1,230 or 1,231 flops, 451; every chain shifts 0 and 1 through every flop | run 15, scan-shift |
| TAP and memory BIST on the routed netlist | IDCODE, BYPASS, status, BIST pass and stuck-at fail | 90 of 90 checks | run 15, netlist-bist-tap |
| Antenna | none | 0 nets (132 at global route, 20 and then 4 after the detailed routes, all repaired) | run 15 |
| Slew, capacitance, fanout | Liberty's and the SDC's | 6 slew pins at slow (0.753 ns against 0.595), 0 capacitance, 0 fanout (run 16: none) | run 15 |
| Global route overflow, router violations, opens | 0 | 0, 0, 0 | run 15 |
| Congestion (finding B4) | no overflow | 0 overflow; channel means 87.0 to 89.0% on Metal2 and Metal3 (layer adjustments included); Metal5 over the banks open to the router (53 to 55%) | run 15, make congestion |
| DRC, LVS | clean | 0 markers, LVS clean | run 15 |
| Hand-off views read back | every view | 13 of 13 | run 15, make handoff |

## Known weaknesses

- The flow is not exactly repeatable on this machine: runs 14 and 15 ran the same scripts on 8 threads and
  came out with other clock trees (branch means) and other misses, so a clean run's figures are not known
  before it has run.
- Setup repair at global route can string long chains of rebuffer cells (48 on run 15's failing path).
  The ECO fix stage shortens such a chain on a failing endpoint, but the repair that makes them is unchanged.
- The port register skew miss of run 15 (u_bank_ctrl.gnt_d1[3], 0.96 ns early at slow) has no fix in the
  flow yet; the bank controller's subtree of the middle branch arrives about 0.8 ns before the branch mean.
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
- The hand-off timing models read port setup, hold and clock-to-output up to 0.45 ns better than flat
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
