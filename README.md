# ink_renderer

ink_renderer is the pen ink renderer of an e-paper display controller. It takes pen samples from the touch
controller on a 64-bit stream, smooths them, turns each pair of samples into a capsule with a CORDIC setup
unit, and draws the capsules with eight coverage lanes into a 256 x 128 pixel ink window held in eleven
SRAMs. A scan engine runs in step with the panel raster, two pixels per cycle, and drives each window pixel
that is running an ink waveform with codes from a lookup table; every other pixel gets the display pipeline's
own drive code, seven cycles after it came in. The block is one flat level in IHP SG13G2 at 116 MHz, with
full scan, memory BIST and a JTAG TAP.

![Routed layout](runs/routed_r38_small.png)

The picture shows the routed design of run 38 (2,952 x 1,968 um): the two bank columns with a merge and scan
channel in each pair, the lanes and span issue in the middle strip, the defer bank and waveform tables in the
south band, the Metal5 and TopMetal1 grid, and the PLL keep-out at the north-east corner, which holds no cell
and no shape.

## Status

The design on main is **signed off** as release 1.2 (commit 5f45273), whose RTL and flow are those of
3e4405e. Its RTL mends two faults of release 1.1: a coverage rise that met a pixel's phase-15 visit could
start the pixel's next waveform a frame late, and the packet decoder sampled pen FIFO words that no pointer
had qualified (`runs/phase15.rst`). Run 38, `make signoff SIGNOFF_FLAGS=--record` (THREADS defaulting to 8)
in a clean clone of 3e4405e with an empty build folder, printed `SIGNOFF PASS ink_renderer: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record` and `own-checks: 0 of 9 failed`, and `make handoff`
read back 13 of 13 views (`runs/run38_signoff_report.txt`). On run 38's build folder at 5f45273, `signoff
run --release` with the committed `runs/signoff.csv` (run 38's record) printed `SIGNOFF PASS ink_renderer:
30 passed; not applicable: frozen, rebuilt, levels, faults` (run 39, `runs/run39_release_report.txt`). The
commits after 5f45273 change documents and records only. The worst setup slack is +0.061 ns at the slow
corner, and the worst hold slack +0.068 ns at the fast corner.

Run 37, the same recipe at 806d900, the first commit of the mend, failed sign-off on setup alone (-0.275 ns
at slow, 35 endpoints): the new scan slice logic lay on the slice command's paths through the visit's pair
mux and behind the merge's rise OR. 3e4405e forms the same function per nibble and takes wb.valid from the
merge's write cycle (`runs/phase15.rst`, section 3).

Run 38 meets two of the release's three own targets: clock tree and gates draw 13.69 mW at the fast-ink
burst against 14 (13.57 in release 1.1, 28.63 in release 1.0), and the block 54.42 mW against 55 (53.52,
68.35). The register arrival spread at slow is 0.767 ns against 0.6 (0.619 in release 1.1), and stands in
`tb/pending` with its cause. The BIST run draws more than the burst (56.29 against 54.42 mW), a rule of the
specification that also stands in `tb/pending`; IR drop and current density under BIST pass.

The phase-15 sweep that shows the first fault is the last case of the locked bench's protocol run: it sweeps
a rise across each pixel's phase-15 visit (2,761 pixels, offsets -67 to +57 cycles). Sign-off's bench check
passes it on 3e4405e's RTL, and the same sweep failed on 163be40's RTL with 278 pixels a frame late. The
scan engine's unit bench has a directed test of the same landings (`last_phase`).

Closed since release 1.1:
- the late start at a phase-15 visit, on both sides of the visit edge (806d900, 3e4405e);
- the pen FIFO crossing, whose reason in `signoff/ink_renderer.toml` is now true of the RTL (806d900);
- the document corrections: first window line, pix_sol on the pix_sof
  pair, table-write count, ignored bits, dropped MBIST_CTRL update, clear_busy, pipe_idle, the panel after a
  clear, and the CORDIC error, now given over every input vector (`model/direction_error.c`).

Open:
- the spread target (0.767 ns in run 38), in `tb/pending` as `clock_spread`;
- BIST total power against the burst's (56.29 against 54.42 mW), in `tb/pending` as `bist_total_power`;

Release 1.1 is commit 357d982, signed off by run 34 (e46237f) and run 36 (`signoff run --release`). Its
RTL is that of 832b8c2. Release 1.0 is commit 925cbf5 on main (this repository has no tag for either),
signed off by run 20, a clean run of 603fe5b. Release 1.0's tree is the flow variant
`flow/overrides/gate_trees.tcl`, last signed off by run 21 (0e8c681), and run 25's leaf drivers are the
variant `flow/overrides/clock_leaves.tcl` (`runs/clock_tree.rst`). Neither variant was rebuilt with the
RTL of 3e4405e.

Runs 29 and 30 failed sign-off's LVS on one short: two Via1 0.41 um apart, legal by the technology LEF,
which the kit's extraction deck reads as one contact. While the detailed router runs, the flow raises the
plain cut spacing of Via1 to Via4 from 0.22 to 0.23 um, and the own check `cut-spacing` fails on cuts of
different nets closer than that in the final DEF (`runs/lvs_short.rst`).

The layout pictures are `runs/routed_r38_small.png` (run 38), `runs/routed_r34_small.png` (release 1.1),
`runs/routed_r21_small.png` (release 1.0's tree, run 21) and `runs/routed_r25_small.png` (leaf drivers).
The clock net pictures are `runs/clock_r20.png`, `runs/clock_r25.png` and `runs/clock_r29.png`. The report
excerpts are `runs/run38_signoff_report.txt`, `runs/run39_release_report.txt`,
`runs/run34_signoff_report.txt` and `runs/run21_signoff_report.txt`.

The flow repeats exactly at a fixed thread count (`runs/repeatability.rst`); runs 34 and 35 were equal at
every stage. The testbench is in the lock (`signoff lock` passes), and the open items stand in
`tb/pending`. make's THREADS default is 8, the count at which the design is signed off, so a plain
`make signoff` is the release recipe.

**RTL freeze** was declared at commit 832b8c2. The RTL changed since in 806d900 and 3e4405e, for the two
faults above, with their reasons in the commit messages; 3e4405e is the RTL that run 38 signed off. An RTL
change needs a reason from a report, a review or a failing test, written in its commit message.

Where the sign-off command leaves a check to the project, the project's own scripts stand in: the scan
shift simulation (`scripts/scan_shift.sh`), the four-state simulation (`scripts/xcheck.sh`), the TAP and
memory BIST simulation of the final netlist (`scripts/netlist_bist_tap.sh`), the current density check
(`scripts/current_density.py`), the layout check (`scripts/check_layout.tcl`), the cut spacing check
(`scripts/cut_spacing.py`), the BIST grid check (`mk/signoff.mk`, bist-power), the clock tree figures and
spread (`scripts/clock_tree_figures.tcl`), the clock power groups (`scripts/power_groups.py`) and the
floorplan check (`scripts/check_floorplan.tcl`).

## Targets and results

The table compares the specification's targets with what has been measured. Run 38 is `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of 3e4405e, followed by `make handoff`. Release 1.1 is run 34
(e46237f), whose RTL is that of 832b8c2; run 35 repeated it exactly. A figure that another run or check made
names it.

| Target | Specification | Run 38 (3e4405e) | Release 1.1, run 34 (e46237f) |
|---|---|---|---|
| core_clk setup, slow corner, func and mbist, OCV 5%, uncertainty 0.25 ns | 8.62 ns | +0.061 ns | +0.178 ns |
| core_clk setup, typical and fast | 8.62 ns | +2.639, +3.122 ns | +2.751, +3.210 ns |
| shift mode setup, slow / typical / fast | 50 ns | +11.84 / +17.17 / +20.16 ns | +14.38 / +18.68 / +21.12 ns |
| Hold, func and mbist, slow / typical / fast | 0.05 ns uncertainty | +0.207 / +0.131 / +0.068 ns | +0.230 / +0.120 / +0.058 ns |
| Hold, shift, slow / typical / fast | 0.05 ns uncertainty | +0.207 / +0.131 / +0.068 ns | +0.230 / +0.120 / +0.058 ns |
| Clock pin slew at typical | 150 ps | 81.8 ps | 77.6 ps |
| Port registers' clock within 0.5 ns of the mean, slow / fast (flow's port skew report) | 0.5 ns | 0.230 / 0.162 ns | 0.229 / 0.103 ns |
| core_clk register arrival spread at slow, SRAM pins apart (own target, clock-tree) | 0.6 ns | 0.767 ns, open | 0.619 ns, open |
| core_clk register insertion delay, min / mean / max, slow |  | 3.019 / 3.278 / 3.785 ns | 3.033 / 3.279 / 3.652 ns |
| the same at typical |  | 1.901 / 2.083 / 2.449 ns | 1.911 / 2.081 / 2.359 ns |
| the same at fast |  | 1.290 / 1.419 / 1.694 ns | 1.299 / 1.416 / 1.633 ns |
| Clock tree and clock gates at the fast-ink burst (own target, clock-power) | 14 mW | 13.69 mW, met | 13.57 mW, met |
| Total power at the fast-ink burst (own target, clock-power) | 55 mW | 54.42 mW, met | 53.52 mW, met |
| sg13g2_buf_16 in the design, hold cells |  | 139, 609 | 170, 593 |
| Clock tree cells |  | 95 buf_16, 370 buf_8, 1,705 buf_4, 94 buf_2, 66 inverters, 453 clock gates | 98 buf_16, 367 buf_8, 1,702 buf_4, 88 buf_2, 54 inverters, 441 clock gates |
| SRAM clock advance over the SRAMs' own registers, slow (finding B2) | about 1.0 ns | mean 1.022 ns after the tree, 1.023 ns final | mean 1.018 ns after the tree, 1.030 ns final |
| Capsule throughput, 40 x 28 box at an unaligned left edge | at most 140 cycles | 140 cycles | 140 cycles |
| Coverage (lines, branches) | 90%, 90% | 99.3%, 96.2% | 99.3%, 96.1% |
| Mutants caught (all, control logic) | 85%, 70% | 28 of 30 (93.3%), 20 of 20 | 28 of 30 (93.3%), 20 of 20 |
| Outline | 3:2, 5.65 to 5.81 mm2 | 2,952 x 1,968 um (1.500, 5.810 mm2), core 2,891.52 x 1,905.12 um | the same |
| Utilization (cells and macros over core less keep-out) | 52% | 49.4% (sign-off's own figure 48.6%) | 48.9% (sign-off's own figure 48.2%) |
| Standard cells, macros |  | 76,946 cells, 1,226,719 um2; 11 macros, 1,449,899 um2 | 74,801 cells, 1,202,940 um2; 11 macros, 1,449,899 um2 |
| Wire length |  | 4.5995 m | 4.4754 m |
| Size (logic cells, ceiling) | 31,000 planned, 62,000 ceiling | 61,542 logic cells (64,950 with ABC buffers) | 59,346 logic cells (62,697 with ABC buffers) |
| Static IR drop at the fast-ink burst | 1.6% per rail | 0.326% (3.91 mV, VDD) at 54.42 mW | 0.339% (4.07 mV, VDD) at 53.52 mW |
| Static IR drop under the BIST run (bist-power) | 1.6% per rail | 0.359% (4.31 mV) at 56.29 mW | 0.371% (4.45 mV) at 55.42 mW |
| BIST total power against the burst's (finding B5, bist-power) | no more | 56.29 against 54.42 mW, open | 55.42 against 53.52 mW, open |
| DC current density, burst / BIST | 70% of the LEF limit | 18.5% (VSS Metal1) / 19.0% (VDD Metal1) | 26.7% / 26.1% (VSS Metal1) |
| Cuts of different nets closer than 0.23 um (own check, cut-spacing) | none | none | none |
| Scan chains (finding L5) | 0 to 6 on core_clk, 7 on pen_clk | every chain shifts 0 and 1 through every flop | every chain shifts 0 and 1 through every flop |
| TAP and memory BIST on the routed netlist | IDCODE, BYPASS, status, BIST pass and stuck-at fail | 90 of 90 checks | 90 of 90 checks |
| Antenna, slew, capacitance, fanout | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Global route overflow, router violations | 0 | 0, 0 | 0, 0 |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Hand-off views read back | every view | 13 of 13 | 13 of 13 |
| Release bars (`signoff run --release`) | nothing open | `SIGNOFF PASS ink_renderer: 30 passed` (record compared, run 39) | `SIGNOFF PASS ink_renderer: 30 passed` (record compared, run 36) |
| Repeat of a clean run | identical | not repeated (one clean run of 3e4405e) | run 35 equal to run 34 at every stage and in 115 of 116 sign-off figures |

## Known weaknesses

- Run 38 misses the spread target by 0.167 ns (0.767 ns against 0.6 at slow), and release 1.1 by 0.019 ns
  (0.619 ns, run 34), after three attempts: the leaf drivers (runs 25 and 26, 0.629 ns), smaller clusters
  and longer buffer spacing for them (trial A) and the gated subtrees (`runs/clock_tree.rst`, sections 5
  and 8). With the RTL of 3e4405e the same tree spreads the registers by 0.530 ns at the tree stage
  against 0.410 in run 34. The row `clock_spread` stands in `tb/pending`.
- The scan unit bench's random tests land no rise on an ended pixel, so only its `last_phase` test and the
  locked bench's phase-15 sweep tell the mended RTL from the old. The Murphi models do not contain the new
  rule F3, and their Settle property does not tell a late start from one in time.
- The kit's extraction deck, which sign-off's LVS uses, grows each Via1 to Via4 cut by 5 nm and closes gaps
  of up to 0.21 um, so two cuts of different nets at the LEF's spacing of 0.22 um, side by side, read as one
  contact, while the LEF and sign-off's DRC allow them (run 29). The flow keeps such cuts 0.23 um apart while
  the detailed router runs and restores the LEF's rules before each database is written. The cut-spacing
  check reads the signal nets of the final DEF only, so a signal cut beside a supply via array is held apart
  by the router's rule alone.
- With the gated subtrees the BIST run draws more than the burst, so bist-power's total-power rule is unmet
  (56.29 against 54.42 mW in run 38, printed OPEN on the `tb/pending` row `bist_total_power`), though IR
  drop and current density under BIST pass. The burst is then no longer the peak case that the grid is judged at.
- The gated subtrees spread the registers by 0.530 ns at the tree stage and by 0.767 ns on the routed
  layout of run 38, where the earliest register arrives 0.114 ns earlier and the latest 0.122 ns later than
  the tree stage's estimate (run 34: 0.410 and 0.619 ns); no step rebalances the tree after routing. In run
  34, 16 clock gates whose clock pins reached 0.147 to 0.190 ns of slew at slow got a pin buffer each at the
  tree stage; upsizing their drivers first (trial H, not landed) left 9 and changed the spread by 0.004 ns
  (`runs/clock_tree.rst`, section 8.2). 26 register clock pins exceed the flow's own 0.12 ns at slow in run
  38 (sign-off's typical limit of 150 ps holds at 81.8 ps).
- Release 1.0's tree, now a variant, keeps the SRAMs' A_BIST_CLK pins on the register tree, unlike A_CLK
  (review case C1): the macros' views time A_DOUT from A_CLK only, so sign-off reads BIST reads with A_CLK's
  1.0 ns advance. The two new trees put both pins on the SRAM tree. Sign-off's timing in mbist mode passes
  with each.
- Setup repair at global route can string long chains of rebuffer cells (48 on run 15's failing path).
  The ECO fix stage shortens such a chain on a failing endpoint, but the repair that makes them is unchanged.
- The gate copies' GCLK slew is read by no check at slow (review cases C4 and D3); sign-off reads it at
  typical.
- The own spread figure takes each register's latest rise arrival and reads 0.767 ns in run 38 where
  sign-off's clock skew figure reads 0.730 ns (run 34: 0.619 and 0.590 ns).
- The read-data regions hold a bank's registers beside its DOUT edge, not each register beside its own
  pin, so a DOUT net can run along the edge. The ECO fix stage buffers SRAM outputs over 58 fF on routed
  parasitics (one in run 25).
- The ECO's repairs still judge the nets they add as wire load models (EST-0027), and the ECO fix stage
  rechecks the slew pins on routed parasitics.
- A repair after the diodes at global route stopped with EST-0104 even after a new global route, so the
  diodes' load is repaired in the ECO.
- The SPEF carries the time of writing in its *DATE line and the GDS in its BGNLIB and BGNSTR records, so
  two builds' files differ in those bytes, and a rerun extraction makes the next stage run again with the
  same result. `runs/compare_builds.py` leaves those bytes out.
- `duplicates` lists two pairs from the last milestone: the nearest-tap search in `flow/clock_leaves.tcl` has
  the same shape as the one in `flow/clock_trunk.tcl`, and the layer colour loop of `runs/clock_picture.py`
  that of `flow/picture.py`. Both were left, since merging them changes the flow after the signed-off runs.
  The pair that this milestone's subtree code added was merged (20c1368).
- Two mutants survive sign-off's mutant run at 3e4405e (28 of 30 caught, as at 832b8c2): a defer snoop valid bit stuck
  at 1 in the scan engine and a defer reservation in the suspend cycle. Neither changes an output that the
  specification defines; sign-off does not let the top-level bench reach inside the design, so the
  assertions that catch them are in the scan engine's unit bench (`tests/unit/run_mutant_checks.sh`),
  against hand-written copies of the two mutants (`runs/mutants.rst`).
- The four-state check exempts 101 data registers by a hand-made list, which must be read again after any
  RTL change, and a register that reloads from defined logic every cycle is caught only before the first
  clock edge (`runs/netlist_checks.rst`).
- The netlist TAP and BIST bench uses the unit benches' SRAM models, since Icarus crashed in the
  top-level bench's models; it checks function, not timing.
- The hand-off timing models read port setup, hold and clock-to-output better than flat timing (they leave
  out uncertainty and the ports' driving cell), the Liberty models list the ten tap pins as plain inputs
  without pg_pin, and the netlist has no supply ports (`doc/integration.rst`).
- The flow times scan_en against core_clk with three periods for setup, a relaxation shown safe only by
  sign-off's shift mode, which times those paths at 50 ns.
- The BIST power figures rest on fixed times of the bist run (105 to 225 us, BIST groups 0 to 2).
- The bench takes about 35 s of its 40 s budget under load; the phase-15 sweep doubles the protocol run's
  simulated time (1.02 to 2.04 ms).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top level `ink_renderer` |
| `tb/` | self-checking top-level testbench (twelve runs), the bench's SRAM models (both locked) and the pending list |
| `model/` | Python reference model, the two Murphi models of the pixel-state protocol and the CORDIC error table's program |
| `tests/` | cases generated from the model, unit benches, scan shift, four-state and netlist TAP and BIST benches, and bad inputs of the own checks |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, layout, cut spacing, current density, scan shift, four-state, TAP and BIST on the netlist, clock tree figures, clock power groups), a tree-stage clock power estimate and the hand-off scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout and clock net pictures, and the scripts that made the comparisons and pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`. `make model` also needs rumur (Debian package) and a C compiler.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's self-test, `signoff run signoff/ink_renderer.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement (with the chains stitched), the floorplan and scan target check, and
`signoff run --early` on the placed database, and ends with a count of passed and failed checks.
CI has not been run since these five checks replaced the six of release 1.2.
Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, macros, power grid and placement into `build/flow/` |
| `make report picture` | slow-corner timing report and a picture of the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | runs the Murphi models with rumur (outside CI) |
| `make congestion` | the global route's congestion map, one picture a layer and a channel and bank summary, in `build/flow/congestion/` |
| `make signoff-build` | the flow from RTL to the routed database, GDS, report, views and congestion map in `build/flow/` |
| `make signoff` | `signoff-build`, the whole sign-off run in every mode, and the own checks below (outside CI, 1 h 45 min on 8 threads, run 38, beside a finishing run 37 at low priority); `SIGNOFF_FLAGS=--record` records the figures. THREADS defaults to 8, the count at which the release is signed off and at which runs repeat |
| `make handoff` | the hand-off views of the final layout in `build/flow/handoff/`, each read back by the tool that consumes it (`readback.txt`) |
| `make own-checks` | the own checks alone, on `build/flow/` and the last whole sign-off run |
| `signoff run signoff/ink_renderer.toml` | the whole sign-off on `build/flow/` (`-D final=DIR` for another folder) |

The own checks are `scan-shift` (every chain of the final netlist shifts 0 and 1 through every flop),
`xcheck` (Icarus, four-state: no control output and no flop outside a listed set of data registers unknown
after reset), `netlist-bist-tap` (IDCODE, BYPASS, the status registers and memory BIST, clean and with a
stuck-at cell, through the TAP of the final netlist), `current-density` (every supply wire and via from
sign-off's current tables against 70% of the technology LEF's limit), `check-layout` (supply taps,
utilization, the keep-out free of cells and of every shape below TopMetal2, no TopMetal2, no signal above
Metal5), `cut-spacing` (no two cuts of different signal nets in the final DEF closer than the LEF's spacing
and the router's 0.01 um margin), `bist-power` (IR drop, current density and total power under the BIST run's activity on the
final layout against the burst's limits), `clock-tree` (core_clk register arrival, min, mean and max, at
each corner on the final parasitics, the SRAM clock pins apart, and the spread at slow against 0.6 ns) and
`clock-power` (sign-off's power table at the burst grouped into clock tree, clock gates, flops, SRAMs,
logic, other buffers and hold cells, with the clock tree and gates against 14 mW and the total against
55 mW). The last two, and bist-power's total power, print a miss whose row stands in `tb/pending` as
OPEN. Each was seen to fail on a bad
input (`tests/cases/own/` and `runs/project_checks.rst`; the clock-tree check on run 20's layout).

`make signoff FLOW=gate_trees OVERRIDES=flow/overrides/gate_trees.tcl` builds release 1.0's tree into
`build/gate_trees/`, and `make signoff FLOW=leaves OVERRIDES=flow/overrides/clock_leaves.tcl` the leaf-driver
tree into `build/leaves/`. `scripts/clock_power_estimate.tcl` estimates a tree stage's clock power from a
sign-off run's activity. `runs/compare_builds.py BUILD_A BUILD_B` compares two build folders stage by stage.

`build/` may be a link to a folder elsewhere; every stage reruns only when the content of its inputs changes.
`FLOW=NAME` builds into `build/NAME/`, and `OVERRIDES=FILE` adds a settings file (`flow/overrides/`).
