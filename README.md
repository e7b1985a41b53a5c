# ink_renderer

ink_renderer is the pen ink renderer of an e-paper display controller. It takes pen samples from the touch
controller on a 64-bit stream, smooths them, turns each pair of samples into a capsule with a CORDIC setup
unit, and draws the capsules with eight coverage lanes into a 256 x 128 pixel ink window held in eleven
SRAMs. A scan engine runs in step with the panel raster, two pixels per cycle, and drives each window pixel
that is running an ink waveform with codes from a lookup table; every other pixel gets the display pipeline's
own drive code, seven cycles after it came in. The block is one flat level in IHP SG13G2 at 116 MHz, with
full scan, memory BIST and a JTAG TAP.

![Routed layout](runs/routed_r46_small.png)

The picture shows the routed layout of main (2,952 x 1,968 um), as built by run 46 (run 47's picture, made by
the same script, is the same file): the two bank columns with a merge and scan channel in each pair, the lanes
and span issue in the middle strip, the defer bank and waveform tables in the south band, the Metal5 and
TopMetal1 grid, and the PLL keep-out at the north-east corner, which holds no cell and no shape.

## Status

Main is **signed off by the sign-off command but not released**. Its RTL is that of 3e4405e and its flow
that of 810da17. Run 47, `make signoff SIGNOFF_FLAGS=--record` (THREADS defaulting to 8) at 810da17 in run
46's build folder, which make rebuilt from the ECO fix stage on, printed `SIGNOFF PASS ink_renderer: 29
passed; not applicable: frozen, rebuilt, levels, faults, record` and `own-checks: 0 of 11 failed`,
and `make handoff` read back 13 of 13 views (`runs/run47_signoff_report.txt`). Run 46 at 24ddeb6 had built
every stage from global route on that build folder, whose stages up to the repaired tree are run 45's (a
clean clone of bec8ff6 with an empty build folder; make rebuilt none of them, since their inputs are
unchanged). The worst setup slack is +0.021 ns at the slow corner and the worst hold slack +0.053 ns at the
fast corner. The commits after 810da17 change documents and records only. No `signoff run --release` was
made, so the last release is still 1.3, commit f3266d4 (runs 43 and 44).

Main puts an antenna diode of its own beside every SRAM input and every gate that an SRAM output drives
(`flow/macro_diodes.tcl`, `runs/sram_antennas.rst`). On release 1.3's layout (run 45) the own check
antenna-gds, a stricter copy of the kit's antenna deck on the GDS with the SRAMs' own metal and gates, finds
three gates inside SRAMs over the cumulative ratio of 200 on Metal3 (260.7, 259.4 and 229.5), which
check_antennas and sign-off's antenna check pass. On run 47's GDS it finds no gate over 220 and none inside an
SRAM over 200; one flop's gate, in g_pair[3].u_slice.rsp_defer_clear[10], stands at 200.2 on Metal4. The own
check macro-diodes finds every one of the 4,678 SRAM inputs and SRAM loads with a diode of its own within 40
um.

The own targets are met: the core_clk register arrival spread at slow is 0.516 ns against 0.6, the clock tree
and gates draw 13.77 mW at the fast-ink burst against 14, and the block draws 54.61 mW against 55. The
specification's rule `bist_total_power` still stands in `tb/pending`: the BIST run draws 56.87 mW, more than
the burst's 54.61 mW. IR drop and current density under BIST pass. No ECO script or metal patch exists besides
the flow's own ECO stages.

Two other clock trees are kept as flow variants. `flow/overrides/gate_trees.tcl` is release 1.0's tree, last
signed off by run 21 at 0e8c681 and built as a variant up to the repaired tree by run 31 at 37e4d60.
`flow/overrides/clock_leaves.tcl` is the leaf-driver tree, last built to sign-off by run 25 at 27347c6
(`runs/clock_tree.rst`). Neither variant has been rebuilt with the SRAM diodes. The runs table
(`runs/README.rst`) lists every run with its record. A run's layout picture, where one was kept, is
`runs/routed_rN_small.png`, and its report excerpt `runs/runN_signoff_report.txt` or, for a release run,
`runs/runN_release_report.txt`.

The flow repeats exactly at a fixed thread count (`runs/repeatability.rst`). make's THREADS default is 8, the
count at which the design is signed off, so a plain `make signoff` is the release recipe. The testbench is in
the lock (`signoff lock` passes), and the open items stand in `tb/pending`.

**RTL freeze** was declared at commit 832b8c2. Main's RTL, 3e4405e (release 1.3's), differs from it by rule
F3, a late waveform start at a pixel's phase-15 visit, and by a packet decoder that loads a pen FIFO word only
when it takes it (`runs/phase15.rst`). An RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

Where the sign-off command leaves a check to the project, the project's own scripts stand in: the scan shift
simulation (`scripts/scan_shift.sh`), the four-state simulation (`scripts/xcheck.sh`), the TAP and memory BIST
simulation of the final netlist (`scripts/netlist_bist_tap.sh`), the current density check
(`scripts/current_density.py`), the layout check (`scripts/check_layout.tcl`), the cut spacing check
(`scripts/cut_spacing.py`), the SRAM diode check (`scripts/check_macro_diodes.tcl`), the antenna check of the
GDS (`scripts/antenna_gds.sh`), the BIST grid check (`mk/signoff.mk`, bist-power), the clock tree figures and
spread (`scripts/clock_tree_figures.tcl`), the clock power groups (`scripts/power_groups.py`) and the
floorplan check (`scripts/check_floorplan.tcl`).

## Targets and results

The table compares the specification's targets with main. The figures were read on run 47 (`make signoff
SIGNOFF_FLAGS=--record` and `make handoff` at 810da17, see Status). A figure that another run or check made
names it.

| Target | Specification | Main (run 47) |
|---|---|---|
| core_clk setup, slow corner, func and mbist, OCV 5%, uncertainty 0.25 ns | 8.62 ns | +0.021 ns |
| core_clk setup, typical and fast | 8.62 ns | +2.609, +3.097 ns |
| shift mode setup, slow / typical / fast | 50 ns | +11.54 / +16.97 / +20.04 ns |
| Hold, func and mbist, slow / typical / fast | 0.05 ns uncertainty | +0.220 / +0.114 / +0.053 ns |
| Hold, shift, slow / typical / fast | 0.05 ns uncertainty | +0.220 / +0.114 / +0.053 ns |
| Clock pin slew at typical | 150 ps | 75.0 ps |
| Port registers' clock within 0.5 ns of the mean, slow / fast (flow's port skew report) | 0.5 ns | 0.183 / 0.125 ns (sign-off's port skew) |
| core_clk register arrival spread at slow, SRAM pins apart (own target, clock-tree) | 0.6 ns | 0.516 ns, met |
| core_clk register insertion delay, min / mean / max, slow |  | 3.119 / 3.375 / 3.635 ns |
| the same at typical |  | 2.007 / 2.141 / 2.337 ns |
| the same at fast |  | 1.364 / 1.456 / 1.608 ns |
| Register clock pins over the tree's 0.12 ns at slow (clock-tree) |  | 0 |
| Clock tree and clock gates at the fast-ink burst (own target, clock-power) | 14 mW | 13.77 mW, met |
| Total power at the fast-ink burst (own target, clock-power) | 55 mW | 54.61 mW, met |
| sg13g2_buf_16 in the design, hold cells (sg13g2_dlygate4sd3_1) |  | 149, 514 |
| Cells on core_clk (clock-tree report) |  | 133 buf_16, 371 buf_8, 1,971 buf_4, 94 buf_2, 30 inverters, 445 clock gates |
| SRAM clock advance over the SRAMs' own registers, slow (finding B2) | 1.0 +/- 0.08 ns | mean 1.008 ns after the tree, 1.025 ns final |
| Capsule throughput, 40 x 28 box at an unaligned left edge | at most 140 cycles | 140 cycles |
| Coverage (lines, branches) | 90%, 90% | 99.3%, 96.2% |
| Mutants caught (all, control logic) | 85%, 70% | 28 of 30 (93.3%), 20 of 20 |
| Outline | 3:2, 5.65 to 5.81 mm2 | 2,952 x 1,968 um (1.500, 5.810 mm2), core 2,891.52 x 1,905.12 um |
| Utilization (cells and macros over core less keep-out) | 52% | 49.9% (sign-off's own figure 49.1%) |
| Standard cells, macros |  | 81,826 cells, 1,254,055 um2; 11 macros, 1,449,899 um2 |
| Wire length |  | 4.6608 m |
| Size (logic cells, ceiling) | 31,000 planned, 62,000 ceiling | 61,542 logic cells (64,950 with ABC buffers) |
| Static IR drop at the fast-ink burst | 1.6% per rail | 0.335% (4.02 mV, VDD) at 54.61 mW |
| Static IR drop under the BIST run (bist-power) | 1.6% per rail | 0.370% (4.44 mV) at 56.87 mW |
| BIST total power against the burst's (finding B5, bist-power) | no more | 56.87 against 54.61 mW, open |
| DC current density, burst / BIST | 70% of the LEF limit | 18.9% / 20.5% (VDD Metal1) |
| Cuts of different nets closer than 0.23 um (own check, cut-spacing) | none | none |
| Scan chains (finding L5) | 0 to 6 on core_clk, 7 on pen_clk | every chain shifts 0 and 1 through every flop |
| TAP and memory BIST on the routed netlist | IDCODE, BYPASS, status, BIST pass and stuck-at fail | 90 of 90 checks |
| Antenna, slew, capacitance, fanout | none | 0, 0, 0, 0 |
| Antenna on the GDS with the SRAMs' metal and gates (own check antenna-gds) | cumulative ratio 200 (220 may stand) | no gate over 220, none in an SRAM over 200; one flop gate at 200.2 on Metal4 |
| A diode of its own within 40 um of each SRAM input and SRAM load (own check macro-diodes) | every pin | 4,678 of 4,678 |
| Global route overflow, router violations | 0 | 0, 0 |
| DRC, LVS | clean | 0 markers, LVS clean |
| Hand-off views read back | every view | 13 of 13 |
| Release bars (`signoff run --release`) | nothing open | not run on run 47 (release 1.3: `SIGNOFF PASS ink_renderer: 30 passed`, run 44) |
| Repeat of a clean run | identical | not repeated for main; release 1.3: run 43 (10434de) equal to run 41 at every stage and in 115 of 116 sign-off figures |

## Known weaknesses

- The tree is balanced on placement estimates up to the repaired tree and once more on the extracted routes in
  the ECO stage, by whole branches. Within a branch nothing is balanced after routing: in run 41 the latest
  subtree, the free registers under clock_free_head_channel_0_2, arrives up to 0.21 ns after its branch's
  mean. The ECO balances the branches towards the latest with delay cells, which lengthens the mean register
  arrival (3.375 ns at slow in runs 46 and 47), and the nets those cells touch are judged without parasitics
  until the ECO routes them (`runs/clock_tree.rst`, section 9).
- The scan unit bench's random tests land no rise on an ended pixel, so only its `last_phase` test and the
  locked bench's phase-15 sweep check rule F3 (specification, section 5.4). The Murphi models do not contain
  F3, and their Settle property does not tell a late start from one in time.
- The kit's extraction deck, which sign-off's LVS uses, grows each Via1 to Via4 cut by 5 nm and closes gaps
  of up to 0.21 um, so two cuts of different nets at the LEF's spacing of 0.22 um, side by side, read as one
  contact, while the LEF and sign-off's DRC allow them (`runs/lvs_short.rst`). The flow keeps such cuts
  0.23 um apart while the detailed router runs and restores the LEF's rules before each database is written.
  The cut-spacing check reads the signal nets of the final DEF only, so a signal cut beside a supply via
  array is held apart by the router's rule alone.
- With the gated subtrees the BIST run draws more than the burst, so bist-power's total-power rule is unmet
  (56.87 against 54.61 mW in runs 46 and 47, printed OPEN on the `tb/pending` row `bist_total_power`), though
  IR drop and current density under BIST pass. The burst is then not the peak case that the grid is judged at.
- A clock pin over 0.12 ns at the tree stage has its driver sized up or split (section 9.2 of the
  specification), and a pin buffer is left only where that fails. On the routed layout one channel 2 tree
  net gives two gate clock pins a pin buffer in the ECO, since its driver is already an sg13g2_buf_16 and
  the ECO splits no net.
- The variant `flow/overrides/gate_trees.tcl` keeps the SRAMs' A_BIST_CLK pins on the register tree, unlike
  A_CLK (review case C1). The macros' views time A_DOUT from A_CLK only, so sign-off reads BIST reads with
  A_CLK's 1.0 ns advance. The release's tree and the leaf-driver variant put both pins on the SRAM tree.
  Sign-off's timing in mbist mode passes with each.
- Setup repair at global route can string long chains of rebuffer cells (50 ahead of
  g_bank[3].u_overlay A_DIN[54] in run 41). The ECO fix stage shortens such a chain on a failing endpoint
  as far as the hold slack through the chain allows (two buffers in run 41), but the repair that makes
  them is unchanged.
- The gate copies' GCLK slew is read by no check at slow (review cases C4 and D3); sign-off reads it at
  typical.
- The own spread figure takes each register's latest rise arrival and reads 0.516 ns in runs 46 and 47, where
  sign-off's clock skew figure reads 0.492 ns. The spread grew from release 1.3's 0.446 ns (run 41). The SRAM
  diodes, placed after the tree is built, move cells aside; that they caused the growth was not traced.
- The read-data regions hold a bank's registers beside its DOUT edge, not each register beside its own
  pin, so a DOUT net can run along the edge. The ECO fix stage buffers SRAM outputs over 58 fF on routed
  parasitics.
- The ECO's repairs still judge the nets they add as wire load models (EST-0027), and the ECO fix stage
  rechecks the slew pins on routed parasitics.
- A repair after the router's own antenna diodes at global route stopped with EST-0104 even after a new
  global route, so their load is repaired in the ECO. The SRAM diodes come before that repair.
- The ECO stage (`flow/eco.tcl`) places the diodes of its new SRAM loads before it legalizes them, so
  legalization can move a load away from its diode. The ECO stage added no diode in runs 46 and 47 (12 moved
  with their pins), and macro-diodes would show such a miss.
- The SRAM diodes add 1.1 fF each to their nets (one for each of 4,678 SRAM pins and loads in run 47), and
  where they lift a net over the fanout limit its loads go behind sg13g2_buf_4 split buffers (96 at global
  route in runs 46 and 47), one more stage on those nets, mostly the BIST broadcast nets. The register clock
  spread grew as above.
- antenna-gds edits the kit's antenna deck at run time by three substitutions, and fails if one of them does
  not take. It names a gate inside an SRAM by the SRAM and its place only: the gates inside a macro are not
  traced to its pins. A cumulative ratio up to 220 against 200 stands (specification, section 8.2). It takes
  about 20 minutes and runs in `make signoff`, not in CI, which runs it on the three-gate case of
  `tests/cases/own/antenna_gates.py` only. The kit's own antenna deck is not run.
- The SPEF carries the time of writing in its *DATE line and the GDS in its BGNLIB and BGNSTR records, so
  two builds' files differ in those bytes, and a rerun extraction makes the next stage run again with the
  same result. `runs/compare_builds.py` leaves those bytes out.
- `duplicates --change --base bec8ff6` lists two pairs in the SRAM diode code: the nearest free diode search
  in `flow/macro_diodes.tcl` is written twice (for a moved pin and for a split group), and its net split has
  the shape of the clock net split in `flow/global_route.tcl`. A shared procedure would change the stage
  hashes from global route on and need a new run, so both were left, as were three older pairs: the
  nearest-tap search in `flow/clock_leaves.tcl` has the same shape as the one in `flow/clock_trunk.tcl`, the
  layer colour loop of `runs/clock_picture.py` that of `flow/picture.py`, and `runs/clock_arrivals.tcl` shares
  its database and parasitics preamble with `scripts/clock_tree_figures.tcl`. A shared procedure would go into
  `flow/load.tcl`, which every stage's hash reads, so all three were left.
- Two mutants survive sign-off's mutant run (28 of 30 caught in runs 41 and 46): a defer snoop valid bit stuck
  at 1 in the scan engine and a defer reservation in the suspend cycle. Neither changes an output that the
  specification defines. Sign-off does not let the top-level bench reach inside the design, so the assertions
  that catch them are in the scan engine's unit bench (`tests/unit/run_mutant_checks.sh`), against
  hand-written copies of the two mutants (`runs/mutants.rst`).
- The four-state check exempts 101 data registers by a hand-made list, which must be read again after any
  RTL change, and a register that reloads from defined logic every cycle is caught only before the first
  clock edge (`runs/netlist_checks.rst`).
- The netlist TAP and BIST bench uses the unit benches' SRAM models, since Icarus crashed in the
  top-level bench's models. It checks function, not timing.
- The hand-off timing models read port setup, hold and clock-to-output better than flat timing (they leave
  out uncertainty and the ports' driving cell), the Liberty models list the ten tap pins as plain inputs
  without pg_pin, and the netlist has no supply ports (`doc/integration.rst`).
- The flow times scan_en against core_clk with three periods for setup, a relaxation shown safe only by
  sign-off's shift mode, which times those paths at 50 ns.
- The BIST power figures rest on fixed times of the bist run (105 to 225 us, BIST groups 0 to 2).
- The bench takes about 35 s of its 40 s budget under load. Its protocol run simulates 2.04 ms, half of it
  the phase-15 sweep.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top level `ink_renderer` |
| `tb/` | self-checking top-level testbench (twelve runs), the bench's SRAM models (both locked) and the pending list |
| `model/` | Python reference model, the two Murphi models of the pixel-state protocol and the CORDIC error table's program |
| `tests/` | cases generated from the model, unit benches, scan shift, four-state and netlist TAP and BIST benches, and bad inputs of the own checks |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, layout, cut spacing, SRAM diodes, GDS antennas, current density, scan shift, four-state, TAP and BIST on the netlist, clock tree figures, clock power groups), a tree-stage clock power estimate and the hand-off scripts |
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

It runs the model's self-test, `signoff run signoff/ink_renderer.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement (with the chains stitched), the
floorplan and scan target check, `signoff run --early` on the placed database, and the GDS antenna check on
its three-gate case (`ci-antenna-case`), and ends with a count of passed and failed checks. A run of
`.ci/run` in a clean clone of abdcfe6 with HOME unset and CI_THREADS=4 ended `ci: 6 passed, 0 failed` in
515 s; the later commits change the ECO fix stage, which CI does not run, and documents. Other targets:

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, macros, power grid and placement into `build/flow/` |
| `make report picture` | slow-corner timing report and a picture of the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | runs the Murphi models with rumur (outside CI) |
| `make congestion` | the global route's congestion map, one picture a layer and a channel and bank summary, in `build/flow/congestion/` |
| `make signoff-build` | the flow from RTL to the routed database, GDS, report, views and congestion map in `build/flow/` |
| `make signoff` | `signoff-build`, the whole sign-off run in every mode, and the own checks below (outside CI; in run 46 the sign-off run and own checks took 44 minutes on 8 threads after the build); `SIGNOFF_FLAGS=--record` records the figures. THREADS defaults to 8, the count at which the release is signed off and at which runs repeat |
| `make handoff` | the hand-off views of the final layout in `build/flow/handoff/`, each read back by the tool that consumes it (`readback.txt`) |
| `make own-checks` | the own checks alone, on `build/flow/` and the last whole sign-off run |
| `signoff run signoff/ink_renderer.toml` | the whole sign-off on `build/flow/` (`-D final=DIR` for another folder) |

The own checks are `scan-shift` (every chain of the final netlist shifts 0 and 1 through every flop), `xcheck`
(Icarus, four-state: no control output and no flop outside a listed set of data registers unknown after
reset), `netlist-bist-tap` (IDCODE, BYPASS, the status registers and memory BIST, clean and with a stuck-at
cell, through the TAP of the final netlist), `current-density` (every supply wire and via from sign-off's
current tables against 70% of the technology LEF's limit), `check-layout` (supply taps, utilization, the
keep-out free of cells and of every shape below TopMetal2, no TopMetal2, no signal above Metal5),
`cut-spacing` (no two cuts of different signal nets in the final DEF closer than the LEF's spacing and the
router's 0.01 um margin), `macro-diodes` (a diode of its own within 40 um of every SRAM input and of every
gate that an SRAM output drives, in the final database), `antenna-gds` (the kit's antenna rules on the final
GDS with the SRAMs' own metal and gates, by a copy of the kit's deck in which a diode or driver guards a gate
only from the metal that joins it; a cumulative ratio over 220 fails, one over 200 is listed), `bist-power`
(IR drop, current density and total power under the BIST run's activity on the final layout against the
burst's limits), `clock-tree` (core_clk register arrival, min, mean and max, at each corner on the final
parasitics, the SRAM clock pins apart, and the spread at slow against 0.6 ns) and `clock-power` (sign-off's
power table at the burst grouped into clock tree, clock gates, flops, SRAMs, logic, other buffers and hold
cells, with the clock tree and gates against 14 mW and the total against 55 mW). A miss of the last two, or of
bist-power's total power, is printed as OPEN while its row stands in `tb/pending`. Each was seen to fail on a
bad input (`tests/cases/own/` and `runs/project_checks.rst`; the clock-tree check on run 20's layout).

`make signoff FLOW=gate_trees OVERRIDES=flow/overrides/gate_trees.tcl` builds release 1.0's tree into
`build/gate_trees/`, and `make signoff FLOW=leaves OVERRIDES=flow/overrides/clock_leaves.tcl` the leaf-driver
tree into `build/leaves/`. `scripts/clock_power_estimate.tcl` estimates a tree stage's clock power from a
sign-off run's activity. `runs/compare_builds.py BUILD_A BUILD_B` compares two build folders stage by stage.

`build/` may be a link to a folder elsewhere; every stage reruns only when the content of its inputs changes.
`FLOW=NAME` builds into `build/NAME/`, and `OVERRIDES=FILE` adds a settings file (`flow/overrides/`).
