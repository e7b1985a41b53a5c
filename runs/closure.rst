.. ============================================================================
.. closure.rst : repair at global route, one detailed route, small ECO
.. ============================================================================

=====================================================
Closure: repair at global route and one detailed route
=====================================================

Run 13 (build folder c1) is the first run of the closure flow. It took the
RTL of 832b8c2 through every stage with ``make signoff-build FLOW=c1
THREADS=8`` on the working tree that became the closure commit. Its figures
are the flow's own. The sign-off figures of the closure flow are those of
the clean run recorded in the run table.

1 Cause
=======

Run 12's misses had one cause. The ECO stage repaired on the routed
database, judged every net it added as a wire load model (EST-0027), and
then routed the whole design again, so nets grew after their repair and
new antenna violations came with them. Its report before the repair
(5_4_eco_before_electrical.rpt, run 10's routes) already held 81 slew and
capacitance misses, so the repair at global route had not held either.

The global-route estimates were compared with the extraction on run 10's
detailed route (5_route.odb, the same netlist in both sessions, sign-off's
capacitance scale of 1.12 at slow in the extraction):

====================================  =====================  ===================  ===============
Figure, slow corner                   Estimate, platform RC  Estimate, fitted RC  Extracted
====================================  =====================  ===================  ===============
Setup WNS                             -0.055 ns              -0.721 ns            -1.163 ns
Setup TNS                             -0.19 ns               -100.1 ns            -27.6 ns
Slew, extracted over estimate,        0.96 / 1.37 / 2.10     0.94 / 1.06 / 1.22
median / 90th / 99th percentile
Slew above 0.5 ns, same                                      0.99 / 1.16 / 1.31
====================================  =====================  ===================  ===============

The slew ratios are over the 57,305 pins (59,826 with the fitted RC) that
read more than 0.25 ns in both sessions. The estimates halved the load of
long nets: the wire capacitance of 102 sampled nets read 1.36 times the
estimate at the median and 1.73 times on the 30 nets above 80 fF. A clock
gate enable in g_pair[0].u_merge, a two-pin net of about 674 um from a
sg13g2_nor3_1, read 0.06 pF estimated and 0.16 pF extracted, with 3.18 ns
of slew against 1.58 estimated. A least-squares fit of each net's
extracted capacitance (run 12's final SPEF) to its routed length per layer
(run 12's final DEF), over 36,227 nets of 20 um or more, gave the unit
capacitance below. The platform's RC script takes Metal5 at less than half
of the extraction, and long nets run on Metal5.

======  ======================  ===================
Layer   Platform RC script      Fitted to run 12
======  ======================  ===================
Metal2  0.169 fF/um             0.142 fF/um
Metal3  0.183 fF/um             0.169 fF/um
Metal4  0.166 fF/um             0.146 fF/um
Metal5  0.086 fF/um             0.187 fF/um
======  ======================  ===================

With the fitted capacitance, the estimates read setup slack better than the
extraction by at most 0.21 ns at the 1st percentile of 1,240 endpoints
(median 0.21 ns worse, the worst case 0.52 ns better, in g_pair[2].u_merge).

2 Method
========

The flow now works as follows.

- Every estimate takes the fitted capacitance, scaled by 1.12 at the slow
  corner and 0.88 at the fast one as sign-off scales the extraction
  (layer_rc and set_flow_layer_rc).
- Global route: design repair with a slew margin of 25% and a capacitance
  margin of 20%, which cover the 99th-percentile slew ratio of 1.22 and the
  ratio of 1.31 above 0.5 ns, and a wire of at most 600 um from each
  driver; setup repair at the slow corner with a margin of 0.2 ns and hold
  repair at both corners with 0.08 ns; a new global route; then antenna
  repair with jumpers and diodes. A repair after the diodes stopped with
  EST-0104 even after a new global route, so their load is left to the ECO.
- Detailed route once.
- ECO on the extracted routes: one antenna round with diodes on the
  detailed routes, design repair (10% margins), hold (0.10 ns) and setup
  (0.10 ns) repair, legalization with every unchanged cell locked, and an
  incremental route of the touched nets only (global_route
  -start_incremental and -end_incremental, then detailed_route, which keeps
  every net that still has its wire). Further antenna rounds route only the
  nets that get a diode.
- Metal5 over the banks is open to the router (runs/metal5_banks.rst).

3 Run 13
========

Run 13's global-route stage took 779 s.

=========================  ====================  ====================
Figure, slow corner        Before repair         After repair
=========================  ====================  ====================
Setup WNS, TNS             -1.676 ns, -242.7 ns  -0.243 ns, -0.81 ns
Hold WNS at fast           -0.267 ns             -0.102 ns
Slew, capacitance,         139                   0
fanout misses
=========================  ====================  ====================

Design repair inserted 1,310 buffers in 1,136 nets (297 slew, 49
capacitance and 905 long-wire cases), setup repair 88 buffers and 311
resized cells, and hold repair 682 buffers. Antenna repair at global route
found 145 violations and left none, with 73 jumpers and 96 diodes.

The detailed route took 14 min 38 s with 0 violations at its end. The
extracted routes then read setup -0.396 ns (TNS -1.57 ns) at slow, hold
-0.009 ns at fast and one pin over its slew limit (5_4_eco_before.rpt),
against -1.080 ns and 81 pins on run 10's routes before its ECO.

The ECO of run 13 found 9 antenna nets and put 19 diodes on them, buffered
14 nets for slew, capacitance and fanout (4 buffers), added 333 hold
buffers and resized 25 cells for setup: 356 new cells and 755 nets
touched, of which 409 had wires to remove. The count of cells new, resized
or moved was also printed, but with the fill cells in it (1,877), and the
fill is now left out of it. Run 14 is run 13 with the ECO run again with the
clock and SRAM pin buffers of runs/electrical.rst: 371 new cells, 395 cells
new, resized or moved, 784 nets touched and 423 wires removed. Its
incremental detailed route took 5 min 49 s and the whole ECO stage 857 s,
against 1,156 s for run 10's, which routed everything again.

=========================  ==============  ==============  ==============
Figure                     Run 12          Run 13          Run 14
                           (sign-off)      (sign-off)      (sign-off)
=========================  ==============  ==============  ==============
Setup WNS, slow            +0.092 ns       +0.040 ns       +0.040 ns
Hold WNS, fast             +0.084 ns       +0.096 ns       +0.084 ns
Antenna nets               6               0               0
Slew pins, slow            39              1               0
Capacitance pins, slow     14              0               0
Clock pin slew, typical    128 ps          172.6 ps        under 150 ps
Verdict                    OPEN            FAIL            FAIL (record)
=========================  ==============  ==============  ==============

Run 14's only failing check was the record check: its cell area was 2.4%
above run 12's recorded figure, which moves with the repairs and is
recorded again by the clean run. The hold buffers are most of the ECO's
cells, since the ECO repairs hold to 0.10 ns at both corners while the
global route's estimates read hold at fast about 0.1 ns worse than the
extraction.

4 Run 15, the clean run
=======================

Run 15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 99f4b80 with an empty build folder, the closure flow with
the ECO's pin buffers. It ended::

    SIGNOFF FAIL ink_renderer (not signed off): 26 passed; failed: slack, clocks, electrical

Its flow did not repeat run 14's figures, although both ran the same
scripts on 8 threads: the tree of run 15 came out with other branch
means (4_1_cts_branches.rpt), so the placement or the tree builder is not
exactly repeatable here. Three checks failed.

- slack: one endpoint, g_bank[1].u_overlay A_DIN[42], missed setup by
  0.199 ns at slow. Its path runs through 48 rebuffer cells in series
  (sg13g2_buf_1, 5.6 ns), which the setup repair at global route had
  strung, and the ECO's repair left it 0.017 ns short by its own estimate.
- electrical: six BIST data pins of bank 3 (A_BIST_DIN[0] to [4] of
  g_bank[3].u_overlay and A_BIST_DIN[0] of g_bank[3].u_phase) read up to
  0.753 ns of slew at slow. The ECO had buffered other pins, judged on wire load
  models, and these nets were not over the limit in its view.
- clocks: the port register u_bank_ctrl.gnt_d1[3] is clocked 0.96 ns ahead
  of the port registers' mean at slow (limit 0.5 ns). The bank
  controller's registers sit on a subtree of the middle branch that
  arrives about 0.8 ns before the branch mean.

The own checks scan-shift, xcheck, netlist-bist-tap, current-density and
check-layout passed on run 15. Its make target was stopped by hand (by a
command meant for another run) during bist-power, whose recipe went on to
its end: bist-power passed, and the own checks printed "own-checks: 0 of 6
failed", but make's own exit status was lost.

5 ECO fix stage and run 16
==========================

A scripted ECO stage on the routed database (flow/eco_fix.tcl, after an
extraction of the ECO's routes) now takes the last setup endpoints and
slew pins. For each endpoint short of 0.05 ns it removes buffers of a
rebuffer chain on its path, as many as the margin needs at 0.10 ns each and
as its hold slack at fast allows at 0.07 ns each, and it buffers clock and
SRAM pins over their slew on routed parasitics. Only the changed nets are
routed again. remove_buffers inside an incremental route stopped with
GRT-0703, so the buffers are removed first and each net they leave is
reconnected at its driver once the incremental route has started, which
marks it for the router.

Run 16 is run 15's build folder copied into a second clone of the working
tree, with ``make signoff-build THREADS=8``. It repeated the extraction
and the ECO, whose scripts had changed (its procs moved to
flow/eco_procs.tcl), with the same result as run 15 (setup -0.199 ns
before the new stage), and ran the new stage::

    eco fix: g_bank[1].u_overlay.u_sram/A_DIN[42] setup -0.199 ns, hold 0.796 ns, chain of 48, removing 3
    eco fix: 3 buffers removed
    eco: eco_fix_sram_pin buffer 0 for 6 pins of net34859
    eco: 1 cells new, resized or moved (fill left out), 3 nets touched, 2 wires removed

Its incremental detailed route ended with no violation, and sign-off
printed::

    SIGNOFF FAIL ink_renderer (not signed off): 28 passed; failed: clocks

=========================  ==============  ==============
Figure                     Run 15          Run 16
=========================  ==============  ==============
Setup WNS, slow            -0.199 ns       +0.146 ns
Hold WNS, fast             +0.081 ns       +0.081 ns
Slew pins, slow            6               0
Port register skew, slow   0.96 ns         0.96 ns
Verdict                    FAIL (3)        FAIL (clocks)
=========================  ==============  ==============

The port register skew stays open in signoff/pending. It needs a repair
of the tree, or a clock-pin delay on the early port register that the ECO
fix stage checks against the register's own paths; neither was made in
this milestone. Run 16 is not a clean run: closure counts only from a clean
``make signoff`` of the commit that lands, which was not run again after
the ECO fix stage was added.

6 Runs 17 to 20
===============

Runs 17 to 20 are clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
runs, each in a fresh clone with an empty build folder. Runs 17 and 18
gave the port register fix of runs/port_skew.rst its first two trees, and
run 18's one miss, an SRAM output load, is in runs/electrical.rst
(section 5). Run 20, of 603fe5b, is the first clean run that sign-off
passed (runs/run20_signoff_report.txt). Its ECO touched 316 nets and 171
cells, and its ECO fix stage buffered one SRAM output and added no other
cell; the one endpoint under the stage's margin (u_bank_ctrl.lane_pending,
+0.001 ns) had no rebuffer chain.

Run 19 (347e2de) stopped in the ECO fix stage with a segmentation fault::

    eco fix: g_bank[1].u_overlay.u_sram/A_BM[55] setup -0.183 ns, hold 0.387 ns, chain of 38, removing 3
    Signal 11 received
     2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

Four byte-mask pins of the same bank shared one rebuffer chain, so four
endpoints were under the margin. The hold query of the first endpoint
(a find_timing_paths call) freed the path ends of the setup query that the
loop was still reading. Runs 15 to 18 had one endpoint or none there. The
stage now reads every setup path end out before it asks for hold
(commit 5b1d109). Run 19b is run 19's database with that stage run again
on a clone of 347e2de that held the new script: it took the three
buffers from the shared chain for all four endpoints, buffered two SRAM
outputs, and sign-off's electrical, slack and clocks checks then passed
(setup +0.122 ns at slow, hold +0.055 ns at fast). Run 19b is not a clean
run.

========  ==========  ===================================================  ==============
Run       Commit      Verdict                                              Setup, hold
========  ==========  ===================================================  ==============
17        d51d9f2     FAIL (clocks: the stale pending row only)            +0.172, +0.050
18        97dd424     FAIL (electrical: u_defer A_DOUT[4] 66.03 fF)        +0.068, +0.084
19        347e2de     stopped in the ECO fix stage                         n/a
19b       run 19      electrical, slack and clocks pass (3 checks run)     +0.122, +0.055
20        603fe5b     PASS (29 checks)                                     +0.001, +0.098
========  ==========  ===================================================  ==============

Setup and hold are sign-off's worst over every mode and corner, in ns.
