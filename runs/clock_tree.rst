.. ============================================================================
.. clock_tree.rst : the core_clk tree rebuilt for power and skew, runs 20 to 41
.. ============================================================================

===========================
Clocks: leaf-driver tree
===========================

1 Before
========

Release 1.0 (run 20, 603fe5b) built one tree under each branch tap for the
free registers and one tree under every clock gate, from wherever the
placer had put the gate. The tree builder chose its sink buffer for a wire
as long as the core, which only sg13g2_buf_16 can drive, so nearly every
tree buffer was an sg13g2_buf_16. Its log for a merge slot's gate reads::

    [INFO CTS-0098] Clock net "g_pair\[0\].u_merge.g_slot\[1\].slot_clk"
    [INFO CTS-0099]  Sinks 80
    [INFO CTS-0101]  Average sink wire length 655.32 um
    [INFO CTS-0102]  Path depth 6 - 6
    [INFO CTS-0207]  Dummy loads inserted 7

The 73 registers of that slot lie across 1.1 mm and took 33 buffers. 6,922
of the 8,619 core_clk registers sit behind one of 217 gates. Sign-off's
power table at the fast-ink burst gave the clock tree and the gates 28.63 mW
of 68.35 mW (scripts/power_groups.py), and the tree's latency report after
the tree stage read::

    2.27         network latency g_pair[1].u_slice.load_stage[1]$_DFF_PN0_/CLK
            4.05 network latency u_filter.step_y[9]$_DFF_P_/CLK

The gated trees arrived up to 1.85 ns after the earliest free registers (run 20, final slow parasitics), so
the tree stage added delay cells in front of 71 gates and hold repair added
1,570 buffers (run 21, the same tree at 0e8c681).

2 Design
========

Section 9.2 of the specification gives the new leaf level. Each gate's
registers are split by place into groups of at most eight, no more than
150 um across, and each group gets a copy of the gate and a leaf buffer
at its centre. Free registers get a head and a leaf buffer a group, at most
80 um across, so that every register is two cells below the tree. The tree
builder then builds one tree a branch over the leaf drivers, with
sg13g2_buf_8 tree and cluster buffers. Trunk, branches, the SRAM tree and
its 1.0 ns advance are as before, and the SRAMs' A_BIST_CLK pins now join
A_CLK on the SRAM tree (design review C1).

The tree was tried at the tree stage on run 20's placement before it was
built in full. These are the flow's own figures on placement parasitics
(scripts/clock_tree_figures.tcl, slow corner).

==========================================  ==========  ==============================  ==========
Attempt                                     Spread      Cells on core_clk               Free / gated
==========================================  ==========  ==============================  ==========
Release 1.0 tree (run 20, after the tree)   1.750 ns    3,390 buf_16, 217 gates         37.4 / 117.8 pF
Gate copies driving their registers         1.233 ns    5,750 pin buffers needed        49.5 / 86.1 pF
Gate copy and leaf buffer, 80 um groups     0.565 ns    1,691 gates, 534 pin buffers    46.5 / 49.2 pF
Leaf buffers sized, 150 um gated groups     0.356 ns    1,227 gates, 2 pin buffers      39.5 / 55.5 pF
Two leaf buffers a gate copy                1.087 ns    651 gates                       34.7 / 62.4 pF
==========================================  ==========  ==============================  ==========

A gate copy alone could not drive its group within 0.12 ns of slew, and a
copy driving two leaf buffers arrived too late for the spread target. The
fourth line was kept. The flow's delay cells in front of clock gates then
pushed the spread to 0.716 ns, since they were sized for gates at the top
of the tree, and their margin came down from 0.6 to 0.15 ns.

3 Build
=======

Runs 23 and 24, the clean runs of b914d8c, stopped at the tree stage's
check of the constraints::

    Warning: There are 4 unclocked register/latch pins.
      g_pair[3].u_merge.g_slot[3].addr_stored[2]$_DFF_P_/CLK

Two copies of clock gates had been put on one group centre, and the tree
builder, which keys its sinks by pin position, reconnected only one of
them. The original gate of that slot was left without a clock. The leaf
drivers are now legalized before the tree builder runs, and the tree stage
stops if any register or gate has lost its clock (27347c6). The same check
stopped the stage on run 23's placement with the legalization taken out::

    Error: cts_guard_probe.tcl, 114 1 registers or clock gates lost their clock: {g_pair\[3\].u_merge.g_slot\[3\].u_slot_gate.u_gate}

Runs 25 and 26 are the clean runs of 27347c6. Both printed
``SIGNOFF PASS ink_renderer: 29 passed`` and gave the same stage results
(runs/repeatability.rst).

4 After
=======

The pictures show the core_clk nets of run 20 (runs/clock_r20.png) and run
25 (runs/clock_r25.png), drawn by runs/clock_edges.tcl and
runs/clock_picture.py. Each line joins a driver to one of its loads, not
the routed wire. Trunk and branches are black (in run 20 every free-running
net driven by an sg13g2_buf_16 is black too), the free-running tree blue
and the gated nets orange.

The table compares release 1.0 with run 25. Sign-off gives the timing,
power, IR drop, area and wire figures. The arrivals come from
scripts/clock_tree_figures.tcl on the final database and its SPEF at each
corner, with the SRAM clock pins left out, and the power groups from
scripts/power_groups.py on sign-off's power table at the burst.

===============================================  ================================  ================================
Figure                                           Run 20 (603fe5b, release 1.0)     Run 25 (27347c6)
===============================================  ================================  ================================
sg13g2_buf_16 in the design                      3,599                             109
Clock tree cells                                 3,572 buf_16, 75 buf_8, 194       79 buf_16, 1,313 buf_8, 1,068
                                                 buf_4, 496 inverters              buf_4, 422 buf_2, 131 inverters
Clock gates                                      225                               1,272 (217 and 1,047 copies,
                                                                                   with pen_clk's 8)
Clock tree and gates at the burst                28.63 mW (28.05 and 0.58)         21.31 mW (18.22 and 3.09)
Total power at the burst                         68.35 mW                          60.73 mW
Register arrival at slow (min, mean, max)        2.323, 3.420, 4.173 ns            3.090, 3.348, 3.719 ns
Spread at slow, typical, fast                    1.850, 1.221, 0.857 ns            0.629, 0.383, 0.263 ns
Register arrival at typical (min, mean, max)     1.483, 2.193, 2.704 ns            1.943, 2.126, 2.325 ns
Register arrival at fast (min, mean, max)        1.030, 1.517, 1.887 ns            1.325, 1.456, 1.588 ns
Sign-off's clock skew figure                     1.762 ns                          0.599 ns
Clock pin slew at typical                        133.6 ps                          71.5 ps
Port register skew (slow, typical, fast)         0.307, 0.201, 0.138 ns            0.194, 0.134, 0.092 ns
Hold cells (sg13g2_dlygate4sd3_1)                2,536                             664
Setup, func and mbist (slow, typical, fast)      +0.001, +2.621, +3.128 ns         +0.196, +2.734, +3.186 ns
Setup, shift (slow, typical, fast)               +14.566, +18.590, +20.959 ns      +13.939, +18.497, +21.052 ns
Hold, func and mbist (slow, typical, fast)       +0.227, +0.155, +0.098 ns         +0.209, +0.110, +0.043 ns
Hold, shift (slow, typical, fast)                +0.243, +0.161, +0.098 ns         +0.209, +0.110, +0.043 ns
IR drop at the burst, worst rail                 0.42% (5.09 mV, VDD)              0.383% (4.59 mV, VSS)
IR drop under BIST                               0.439% (5.27 mV)                  0.382% (4.59 mV)
Total power under BIST                           65.12 mW                          62.11 mW
Current density, burst and BIST                  26.1% and 24.9%                   29.8% and 29.0% (VSS Metal1)
Standard cells and their area                    77,739, 1,345,474 um2             76,261, 1,238,633 um2
Wire length                                      4.6024 m                          4.5525 m
===============================================  ================================  ================================

5 Targets
=========

Three of the release's targets are missed and stand in tb/pending under
own keys, each with its figure.

==================================  ========  =========  ===================================================
Target                              Bar       Run 25     Cause
==================================  ========  =========  ===================================================
Clock tree and gates at the burst   14 mW     21.31 mW   the free-running tree to 1,677 leaf drivers, and
                                                         the gate copies' clock pins, which switch every
                                                         cycle (review C2 estimated 13.4 to 14.2 mW for
                                                         that part alone)
Total power at the burst            55 mW     60.73 mW   the clock network above its own bar, with flops
                                                         (18.04 mW) and SRAMs (10.35 mW) unchanged
Register arrival spread at slow     0.6 ns    0.629 ns   two free leaf groups of the middle branch, at
                                                         3.090 ns (clock_leaf_middle_76) and 3.719 ns
                                                         (clock_leaf_middle_87); the other registers lie
                                                         within 0.47 ns (1st to 99th percentile)
==================================  ========  =========  ===================================================

Only one complete build of the tree was made, so none of these has had the
three attempts that a pending target asks for. Worth trying next are a
leaf-group balance after the tree (a delay cell ahead of an early leaf
group, or a late one moved up by a level), fewer and fuller free groups,
and sg13g2_buf_4 in place of sg13g2_buf_8 in the tree's clusters where
the load allows it. The clock-tree and clock-power checks print these
items as OPEN while their rows stand.

6 Variant
=========

Run 25's make signoff ended with ``own-checks: 3 of 8 failed``. Besides
the two checks of this release's targets, bist-power failed its rule that
the BIST run draw no more than the burst::

    bist-power: FAIL total power      62.11 mW against the burst's 60.73 mW, margin -1.37 mW

The new tree lowered the burst by 7.6 mW and the BIST run, whose SRAM power
of 31.46 mW is unchanged, by 3.4 mW. IR drop (0.382%) and current density
(29.0%) under BIST passed. Since a default must build a design whose own
checks all pass, the leaf style went back to a flow variant in f053f3a
(flow/overrides/clock_leaves.tcl), and the default is release 1.0's tree
again. Run 27 built the landed default through the tree stage, and run 28
the variant, each in a clean clone. Run 27's databases equal run 21's and
run 28's equal run 25's at every stage to the repaired tree
(runs/repeat_r21_r27.txt, runs/repeat_r25_r28.txt).

7 Not checked
==============

The gate copies' GCLK slew is read by no check (review C4). Sign-off's
clock slew and electrical checks read every clock pin and net, and both
passed. The arrival spread of the own check is taken from the latest rise
arrival of each register, and differs from sign-off's clock skew figure
(0.599 ns), whose definition the project does not restate.

8 Gated subtrees
================

8.1 Cause
---------

scripts/clock_power_estimate.tcl gives each cell of the clock network the
activity that sign-off's bench gave its pin, or that of the clock above
it, and sums OpenSTA's power by part of the tree. On run 25's final
database and SPEF it gave 21.12 mW against sign-off's 21.31, and on its
tree-stage database 20.54 mW. At the burst, 18.4 mW of that switched in
every cycle, and the gated leaves only 2.1 mW:

==================================================  ======  ========
Part of run 25's tree (tree stage, burst activity)   Cells   Power
==================================================  ======  ========
Tree builder's buffers over the leaf drivers          466     8.08 mW
Free heads and leaves, trunk and delay cells          980     5.02 mW
Trunk, branch and SRAM feed repeaters (buf_16)         79     2.10 mW
Gate copies' and gates' clock pins                  1,264     3.06 mW
Gated leaf buffers                                  1,268     2.13 mW
==================================================  ======  ========

The gated leaves drew about a fifth of what the same buffers draw when
free-running, so the gates pass about one cycle in five at the burst. The
copies put a gate's clock pin, and the tree over it, beside every group
of registers, and so moved most of the network above the gates.

8.2 Trials
----------

Each trial ran the three tree stages on run 28's placement (the leaf
variant's, equal to run 25's) at four threads. The spread is at slow on
placement parasitics (scripts/clock_tree_figures.tcl), and the power is
the estimate above with run 25's burst and BIST activity. Both are
estimates: routing added 0.18 ns to run 25's spread.

========================================================  ========  ==========  ========  ======  =========
Trial                                                     Spread    Burst       BIST      Gates   Setup,
                                                          (slow)    (est.)      (est.)            slow
========================================================  ========  ==========  ========  ======  =========
Run 25's leaf drivers, rebuilt                            0.453 ns  20.54 mW    17.71 mW  1,264   +0.046 ns
A: leaf drivers, sg13g2_buf_4 clusters, 300 um between    0.730 ns  21.90 mW    19.07 mW  1,264   +0.135 ns
buffers
B: gated subtrees, driver by span, leaf by group size     0.383 ns  14.73 mW    11.77 mW  433     +0.102 ns
C: B with free groups of 120 um and a fixed branch        0.516 ns  14.00 mW    11.04 mW  433     +0.084 ns
target
D: C with leaves and drivers sized by load, free groups   0.439 ns  13.26 mW    10.88 mW  433     +0.137 ns
of 100 um
D with free groups of 80 um                               0.456 ns  13.72 mW    11.34 mW  433     +0.099 ns
E: D with delay cells ahead of early subtrees             0.410 ns  13.46 mW    11.08 mW  433     +0.138 ns
F: E with late subtrees moved up a tree level             0.408 ns  13.45 mW    11.07 mW  433     +0.138 ns
G: E with tree clusters of 150 um, or of six sinks        0.410 ns  13.46 mW    11.08 mW  433     +0.138 ns
========================================================  ========  ==========  ========  ======  =========

A kept the tree builder's H-tree, whose buffers at every branch point and
every 100 um were most of its cost: its smaller cluster buffers drove long
nets and added buffers and power. B moved each gate to the centre of its
registers, with a driver and leaf buffers below it, so that 433 gates and
copies and 78 heads remain under the tree builder instead of 1,677 leaf
drivers. B's mean arrival of 3.955 ns came from the branch balance, whose
delay cells leapfrogged over 30 steps, because each cell took a branch
past the latest one, which then became the target. C fixed the target at
the first step's latest branch, but its 120 um free groups overloaded
sg13g2_buf_4 leaves (up to 0.18 ns of slew), and the tree stage gave 31
registers a pin buffer of their own, which made them the latest. D sized
every leaf and driver by its load. E added 42 delay cells ahead of the
earliest subtrees. F moved 7 late subtrees up a level but not the latest
ones, and was dropped. Those are 16 gates whose clock pins the tree stage
found at 0.147 to 0.190 ns of slew at slow and gave a pin buffer each,
which delays their subtrees by a stage. Their clock pins hang on the
tree builder's last-level nets, which reach up to 412 um with eight pins
on one sg13g2_buf_8 (clknet_4_2_0_clock_branch_channel_0, 154 by 412 um).
G tried smaller clusters against that, but the tree builder clustered none
of these sparse sinks, and both settings gave the same databases as E. E is the default
of 37e4d60 and of 20c1368, which only merged the two copies of the gate
placement (the same tree-stage databases, by checksum).

Trial H, on run 34's placement after release 1.1 was signed off, gave the
tree builder's sg13g2_buf_8 a sg13g2_buf_16 in its place wherever it drove
a clock pin over 0.12 ns at slow, ahead of the pin buffers. Five drivers
were upsized and 9 gates still got a pin buffer instead of 16. At the tree
stage (the control run at four threads gave run 34's tree database to the
byte) the spread at slow went from 0.410 to 0.406 ns and setup at slow
from +0.138 to +0.078 ns, so the pin buffers are not the main part of the
final miss. On the routed layout (run 34) the earliest register arrives
0.091 ns before and the latest 0.118 ns after the tree stage's estimate
(3.033 against 3.124 ns, 3.652 against 3.534 ns), and no step rebalances
the tree after routing. H's change was tried in a scratch copy of the flow
and is not in the repository.

8.3 Build
---------

Runs 29 and 30 were clean runs of 20c1368, `make signoff
SIGNOFF_FLAGS=--record` at eight threads in two clones with empty build
folders, started together. They gave the same stage results from the
netlist to the GDS (runs/repeat_r29_r30_first.txt). Run 29's sign-off
failed its electrical check on one pin, and both runs were stopped there::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout32745/X 305.7 fF (at most 300)

fanout32745 is an sg13g2_buf_1 that the placement's repair put on the
enable net of u_setup.u_threshold_gate, which reaches the gate and its
seven copies across 847 by 268 um. The ECO fix stage had reported it and
left it, since the stage mended slew and SRAM output load only. In
089c494 the stage gives every driver over its capacitance on routed
parasitics the next larger size of its cell::

    eco fix: fanout32745/X over its capacitance, fanout32745 from sg13g2_buf_1 to sg13g2_buf_2

Both runs were then continued in their own folders with 089c494, `make
signoff SIGNOFF_FLAGS=--record` and `make handoff`, so that make ran again
from the ECO fix stage, whose script was the only one changed. `make
handoff` first refused the folder that the stopped runs had left, and read
back 13 of 13 views once that folder was removed. The stages
before it are those of the clean runs, and they are not a clean run of
089c494 themselves. The flow repeats exactly at a fixed thread count
(runs/repeatability.rst), so a clean run of 089c494 is expected to give
the same results, but none was made.

8.4 After
---------

runs/clock_r29.png shows run 29's core_clk nets as section 4 describes
(the gated drivers that are sg13g2_buf_16 are drawn black with the trunk).
The table compares release 1.0, the leaf drivers and the gated subtrees,
with figures gathered as in section 4 (run 29 after the ECO fix stage of
089c494).

===============================================  ==========================  ==========================  ==========================
Figure                                           Run 20 (release 1.0)        Run 25 (leaf drivers)       Run 29 (gated subtrees)
===============================================  ==========================  ==========================  ==========================
sg13g2_buf_16 in the design                      3,599                       109                         170
Clock tree cells                                 3,572 buf_16, 75 buf_8,     79 buf_16, 1,313 buf_8,     98 buf_16, 367 buf_8,
                                                 194 buf_4, 496 inverters    1,068 buf_4, 422 buf_2,     1,702 buf_4, 88 buf_2,
                                                                             131 inverters               54 inverters
Clock gates (with pen_clk's 8)                   225                         1,272                       441
Clock tree and gates at the burst                28.63 mW                    21.31 mW                    13.57 mW (12.57 and 0.99)
Total power at the burst                         68.35 mW                    60.73 mW                    53.52 mW
Register arrival at slow (min, mean, max)        2.323, 3.420, 4.173 ns      3.090, 3.348, 3.719 ns      3.033, 3.279, 3.652 ns
Spread at slow, typical, fast                    1.850, 1.221, 0.857 ns      0.629, 0.383, 0.263 ns      0.619, 0.448, 0.334 ns
Register arrival at typical (min, mean, max)     1.483, 2.193, 2.704 ns      1.943, 2.126, 2.325 ns      1.911, 2.081, 2.359 ns
Register arrival at fast (min, mean, max)        1.030, 1.517, 1.887 ns      1.325, 1.456, 1.588 ns      1.299, 1.416, 1.633 ns
Sign-off's clock skew figure                     1.762 ns                    0.599 ns                    0.590 ns
Clock pin slew at typical                        133.6 ps                    71.5 ps                     77.6 ps
Port register skew (slow, typical, fast)         0.307, 0.201, 0.138 ns      0.194, 0.134, 0.092 ns      0.229, 0.154, 0.103 ns
Hold cells (sg13g2_dlygate4sd3_1)                2,536                       664                         593
Setup, func and mbist (slow, typical, fast)      +0.001, +2.621, +3.128 ns   +0.196, +2.734, +3.186 ns   +0.178, +2.751, +3.210 ns
Setup, shift (slow, typical, fast)               +14.566, +18.590, +20.959   +13.939, +18.497, +21.052   +14.380, +18.677, +21.124
                                                 ns                          ns                          ns
Hold, every mode (slow, typical, fast)           +0.227, +0.155, +0.098 ns   +0.209, +0.110, +0.043 ns   +0.230, +0.120, +0.058 ns
IR drop at the burst, worst rail                 0.42% (VDD)                 0.383% (VSS)                0.339% (4.07 mV, VDD)
IR drop under BIST                               0.439%                      0.382%                      0.371% (4.45 mV)
Total power under BIST                           65.12 mW                    62.11 mW                    55.42 mW
Current density, burst and BIST                  26.1% and 24.9%             29.8% and 29.0%             26.7% and 26.1%
Standard cells and their area                    77,739, 1,345,474 um2       76,261, 1,238,633 um2       74,801, 1,202,940 um2
Wire length                                      4.6024 m                    4.5525 m                    4.4754 m
===============================================  ==========================  ==========================  ==========================

The shift figures of run 20 are in ns. Run 20's hold at typical and fast is
that of func and mbist; its shift mode read +0.243, +0.161 and +0.098 ns.
Run 29's fast setup was given as +3.211 ns in the last session's records;
sign-off's figure is +3.21046 ns.

Run 34, release 1.1 (e46237f), has run 29's tree and placement and was
routed with the cut margin (runs/lvs_short.rst). Its sign-off figures
differ from run 29's only in the fourth or later digit
(runs/repeat_r29_r34.txt). Every figure of the table above reads the same
for it at the precision given, from its own reports (power groups,
clock-tree figures at each corner, the port skew report at slow and fast,
bist-power and sign-off's report). The port register skew at typical was
not read again for run 34.

8.5 Targets and open items
--------------------------

=====================================  ========  ==========  =========================================================
Target                                 Bar       Run 29      Cause of a miss
=====================================  ========  ==========  =========================================================
Clock tree and gates at the burst      14 mW     13.57 mW    met
Total power at the burst               55 mW     53.52 mW    met
Register arrival spread at slow        0.6 ns    0.619 ns    at the tree stage the 16 gates with pin buffers
                                                             (section 8.2) set the latest registers, and routing
                                                             added 0.21 ns to the trials' 0.410 ns
BIST total power at most the burst's   53.52 mW  55.42 mW    the burst's clock network is cheaper, while BIST keeps
                                                             31.5 mW of SRAM power against the burst's 10.35
=====================================  ========  ==========  =========================================================

The tree was not made the default then, because run 29's sign-off failed
its LVS check on one short::

    fail shorts: 1 shorts: g_pair[2].u_merge.read_data_phase[31] [g_pair[2].u_merge._1842_/A1 (2399.28, 606.69)] with g_pair[2].u_merge.read_data_phase[29] [g_pair[2].u_merge._1849_/A1 (2397.36, 602.91)]

Run 30 failed the same way, and the router's reports list no violation.
Release 1.0's tree became the default again (3f283f7), and run 32 built
that default through the tree stage with run 21's databases
(runs/repeat_r21_r32.txt). The short was then found at two Via1 of the two
nets 0.41 um apart, which the kit's extraction deck reads as one contact
(runs/lvs_short.rst). With the router's cut margin, the gated subtrees are
the default again in e46237f, whose clean runs are runs 34 and 35.

9 Spread after the phase-15 mend
================================

9.1 Cause
---------

With the RTL of 806d900 and 3e4405e the same tree spread the core_clk
registers by 0.767 ns at slow (run 38), against 0.619 ns in run 34. The
figures below come from runs/clock_arrivals.tcl on run 38's databases
(placement estimates up to the repaired tree, the final SPEF at slow
after routing), whose output is runs/clock_arrivals_r38_r41.txt.

=====================================================  ========  ==========================
Stage of run 38                                        Spread    Latest registers
=====================================================  ========  ==========================
Tree builder and subtree balance (4_1_cts_tree)        0.394 ns  u_bank_ctrl.u_request_gate
                                                                 copy, 3.363 ns
Pin buffers, SRAM tree and repair (4_cts)              0.530 ns  the same copy, 3.663 ns
Final layout                                           0.767 ns  the same copy, 3.785 ns
=====================================================  ========  ==========================

Two steps lost the balance.

- The pin slew step of the SRAM stage gave 31 clock pins over 0.12 ns a
  buffer of their own. Among them were the clock pins of 15 gates and
  gate copies of u_bank_ctrl, u_scan and pair 0's merge slots, which the new placement put 430 to 460 um from their
  buffer on channel 0's tree (0.17 to 0.23 ns of slew), and 16 registers
  behind two sg13g2_buf_4 leaves just over the limit. (A rebuild of run
  34's commit e46237f through the tree stage gave 16 pin buffers, all on
  gates, at 0.147 to 0.190 ns.) Each buffer puts a stage above everything
  below its pin, and its input still sees the long wire:
  u_bank_ctrl.u_request_gate's copy went from 3.363 to 3.663 ns. Six
  subtrees behind a pin buffer arrived after 3.513 ns, the latest register
  of any subtree without one.
- Routing moved the branches apart. The channel branches' feeds, which
  cross the banks, came out slower than the placement estimate, and the
  south, middle and north branches faster:

  ===========  ===================  ===================
  Branch       Mean, repaired tree  Mean, final layout
  ===========  ===================  ===================
  channel_0    3.307 ns             3.357 ns
  channel_1    3.391 ns             3.429 ns
  channel_2    3.247 ns             3.214 ns
  channel_3    3.392 ns             3.374 ns
  middle       3.328 ns             3.226 ns
  north        3.291 ns             3.167 ns
  south        3.274 ns             3.135 ns
  ===========  ===================  ===================

  The means lay 0.15 ns apart after the tree and 0.29 ns apart routed, and
  no step balanced them again. Global-route parasitics do not predict it
  either: on run 38's global route the channel branches read 0.17 to
  0.29 ns later than routed, the others 0.10 to 0.11 ns.

9.2 Mend
--------

ce18c8d changes three stages (specification, sections 9.2 and 9.5).

- SRAM stage: the driver of each clock pin over 0.12 ns is sized up a
  size a round, from sg13g2_buf_2 to sg13g2_buf_16. Pins still over the
  limit behind an sg13g2_buf_16 move to a new sg13g2_buf_16 at their
  centre, fed from the driver's input, so that they keep their depth; only
  what is left gets a pin buffer.
- ECO stage, on the extracted routes at slow: the register branches are
  balanced again with delay cells at their heads, towards the latest
  branch; an SRAM branch whose macros then lead their registers by more
  than 1.08 ns gets delay cells at its head; and clock drivers over
  0.12 ns are sized up before the ECO's own pin buffers.
- ECO fix stage: a buffer chain's removal is bounded by the hold slack of
  the paths through the chain, not by the endpoint's, and repeats up to
  three rounds. The chain on g_bank[3].u_overlay A_DIN[54] (50 buffers)
  has its endpoint's hold path enter beside the chain at a nor3: 0.206 ns
  at the endpoint, which allowed one buffer, against 0.484 ns through the
  chain.

9.3 Trials
----------

Run 40 was a scratch clone: the tree stages of ce18c8d's tree at four
threads on run 38's placement, global and detailed route at four threads,
and the ECO and ECO fix at eight threads with the ECO's routed branch and
SRAM balance but without the ECO's clock sizing and with the old chain
rule. Run 40b took run 40's routed database through the ECO and ECO fix
of ce18c8d at four threads. The figures are the flow's and the own
clock-tree check's, and for run 40 also sign-off's electrical, slack and
clocks checks.

================================================  ====================  ====================
Figure                                            Run 40                Run 40b
================================================  ====================  ====================
Pin buffers at the tree stage                     0 (7 drivers sized    as run 40
                                                  up, 2 split)
Spread after the repaired tree (4_cts)            0.388 ns              as run 40
ECO: branch delay cells, SRAM branch cells        9, 4                  9, 4
ECO: clock drivers sized up, clock pin buffers    not run, 1            12, 1
Spread at slow / typical / fast, final            0.523 / 0.351 /       0.446 / 0.303 /
                                                  0.240 ns              0.214 ns
Register clock pins over 0.12 ns at slow          72                    0
Mean SRAM advance at slow, final                  1.041 ns              1.037 ns
Setup at slow, flow's final report                -0.040 ns (sign-off   +0.055 ns
                                                  -0.040 ns, one
                                                  endpoint)
Hold, flow's final report (fast)                  +0.047 ns             +0.047 ns
================================================  ====================  ====================

Run 40's setup miss was the A_DIN[54] chain above: the ECO fix stage
removed one buffer of 50. Sign-off's electrical check passed there with
two antenna diodes on a full clock net, since it counts diodes as
capacitance and not as fanout.

9.4 Build
---------

Run 41 is a clean run of ce18c8d, ``make signoff SIGNOFF_FLAGS=--record``
(THREADS 8) in a clean clone with an empty build folder, then ``make
handoff``. Its placement equals run 38's, and every database from the
tree to the final layout equals run 40's and run 40b's byte for byte,
though those stages ran at four threads there. Run 43, a clean run of
10434de, which rewrote only the new comments, equals run 41 in every
stage result and in every sign-off figure but the RTL simulation's run
time (runs/repeat_r41_r43.txt). Run 41
printed::

    SIGNOFF PASS ink_renderer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock-tree: pass, slow register arrival spread 0.446 ns against 0.600 ns
    power-groups: pass, clock tree and gates 13.81 mW against 14.00
    power-groups: pass, total 54.55 mW against 55.00
    bist-power: OPEN total power      56.40 mW against the burst's 54.55 mW, margin -1.86 mW (pending row bist_total_power)
    own-checks: 0 of 9 failed
    handoff: 13 passed, 0 failed

The table compares it with run 38 (release 1.2). Sign-off gives timing,
power, IR drop and cells, scripts/clock_tree_figures.tcl the arrivals on
the final SPEF, runs/clock_arrivals.tcl the branch means, and
scripts/power_groups.py the power groups.

===============================================  ==========================  ==========================
Figure                                           Run 38 (3e4405e)            Run 41 (ce18c8d)
===============================================  ==========================  ==========================
Clock pins given a buffer, tree stage and ECO    31 and 2                    0 and 1
Spread after the repaired tree (4_cts)           0.530 ns                    0.388 ns
Branch means at slow, final                      3.135 to 3.429 ns           3.383 to 3.520 ns
Register arrival at slow (min, mean, max)        3.019, 3.278, 3.785 ns      3.233, 3.450, 3.679 ns
Spread at slow, typical, fast                    0.767, 0.547, 0.404 ns      0.446, 0.303, 0.214 ns
Register clock pins over 0.12 ns at slow         26                          0
Sign-off's clock skew figure                     0.730 ns                    0.425 ns
Clock pin slew at typical                        81.8 ps                     75.5 ps
Port register skew (slow, fast)                  0.230, 0.162 ns             0.196, 0.120 ns
Mean SRAM advance at slow, after tree and final  1.022, 1.023 ns             1.008, 1.037 ns
Setup, func and mbist (slow, typical, fast)      +0.061, +2.639, +3.122 ns   +0.055, +2.661, +3.135 ns
Setup, shift (slow, typical, fast)               +11.84, +17.17, +20.16 ns   +11.69, +17.06, +20.09 ns
Hold, every mode (slow, typical, fast)           +0.207, +0.131, +0.068 ns   +0.198, +0.103, +0.047 ns
Clock tree and gates at the burst                13.69 mW                    13.81 mW
Total power at the burst, under BIST             54.42, 56.29 mW             54.55, 56.40 mW
IR drop at the burst, under BIST                 0.326%, 0.359%              0.354%, 0.386%
Current density, burst and BIST                  18.5% and 19.0%             20.9% and 21.4%
sg13g2_buf_16 in the design, hold cells          139, 609                    149, 463
Standard cells and their area                    76,946, 1,226,719 um2       76,790, 1,224,422 um2
Wire length                                      4.5995 m                    4.6008 m
===============================================  ==========================  ==========================


9.5 Targets
-----------

=====================================  ========  ==========  =========================================================
Target                                 Bar       Run 41      Cause of a miss
=====================================  ========  ==========  =========================================================
Register arrival spread at slow        0.6 ns    0.446 ns    met
Clock tree and gates at the burst      14 mW     13.81 mW    met
Total power at the burst               55 mW     54.55 mW    met
BIST total power at most the burst's   54.55 mW  56.40 mW    as in section 8.5; 1.86 mW over the burst, against 1.87
                                                             in run 38
=====================================  ========  ==========  =========================================================

The spread row in tb/pending is gone. The ECO's delay cells raised the
mean register arrival at slow by 0.17 ns, and the clock network with its
delay cells and larger drivers draws 0.12 mW more at the burst. Hold at fast fell from +0.068 to +0.047 ns
and setup at slow from +0.061 to +0.055 ns. The mean SRAM advance rose
from 1.023 to 1.037 ns, within the 1.0 +/- 0.08 ns of the specification,
and the two waveform tables' macros lead their registers by 1.131 and
1.152 ns, since their branch read 1.084 ns in the ECO, inside the
tolerance. Run 43 repeated run 41 exactly.
