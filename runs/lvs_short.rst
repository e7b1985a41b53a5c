.. ============================================================================
.. lvs_short.rst : run 29's LVS short, its cause and the router's margin
.. ============================================================================

==========================================
Layout: run 29's short and the cut margin
==========================================

1 What sign-off reported
========================

Runs 29 and 30 (gated subtrees, runs/clock_tree.rst, section 8) failed
sign-off's LVS on one item::

    fail shorts: 1 shorts: g_pair[2].u_merge.read_data_phase[31] [g_pair[2].u_merge._1842_/A1 (2399.28, 606.69)] with g_pair[2].u_merge.read_data_phase[29] [g_pair[2].u_merge._1849_/A1 (2397.36, 602.91)]

Its DRC, the router's own reports and the flow's checks found nothing. The
two pins named are the ones through which the extracted net was named, and
not where the nets meet.

2 Where the nets meet
=====================

The following was run on run 29's build folder.

* Both nets' wires in 6_final.def were read. Their closest approach is at
  g_pair[2].u_slice._1366_, a sg13g2_nor3_1 at (2400.96, 616.14), flipped
  (FS), whose pin B is on net [29] and pin C on net [31]. The router reached
  both pins with a Via1_YY at the pins' inner edges (the pin's edge less the
  Metal1 enclosure), at (2402.435, 618.215) and (2402.845, 618.215): 0.41 um
  apart, so the cuts are 0.22 um apart, the technology LEF's spacing. The
  Metal1 pads are 0.20 um apart (the rule is 0.18) and the Metal2 pads
  0.21 um (the rule is 0.21).
* A klayout extraction of a 70 x 75 um clip of the GDS that sign-off
  extracts, with GatPoly, Cont, Metal1 to Metal5, their vias and the cells'
  pin shapes connected, kept the two nets apart.
* The kit's magic set-up, the same extraction program and technology file
  that sign-off's log names, was run on clips of the same GDS. A clip of
  20 x 30 um around both cells joined the two A1 pins; clips that left out
  the nor3_1 did not. A clip of 1.3 x 1.5 um around the two vias alone
  joined the nor3_1's B and C into one node, with both nets' Metal1 and
  Metal2 in it.

The technology file's input rule for Via1 (and the same for Via2 to Via4)
reads each cut, grows it by 5 nm, grows it by 105 nm and shrinks it by
105 nm, and then shrinks and grows it by 95 nm. The first two steps close
every gap of up to 0.21 um between the grown cuts, that is, up to 0.22 um
between the drawn ones, and the last step keeps the bridge wherever two
cuts face each other over 0.19 um or more. The two cuts at the nor3_1 face
each other over their full 0.19 um, so they became one contact. A layout of
two Via1 with their own pads and labels, written for this probe only, gave
one node at 0.41 um between centres and two at 0.42 um.

Run 21's layout has one pair of Via1 of different nets 0.41 um apart too
(_42097_ and _42107_ at (1230.275, 406.580) and (1230.685, 406.535)). They
are 0.045 um out of line, so by the rule above the bridge is 0.155 um
wide and the last step removes it; run 21's LVS passed. That pair was not
run through magic here.

3 The margin
============

While the detailed router runs, in the detailed route stage and in the
ECO's and the ECO fix's routing, the plain cut spacing rule of Via1 to Via4
is raised from 0.22 to 0.23 um (flow/load.tcl, with_cut_margin; settings
cut_spacing_layers and cut_spacing_margin). The rule is restored before
each database is written, so every database and view keeps the LEF's
rules. The raised rule also holds between cuts of one net; the supply
grid's via arrays are fixed and the router does not change them.

On run 29's routed database (5_eco_fix.odb), the router's check_drc over
2395 to 2410 by 612 to 624 um reported nothing with the LEF's rule and one
violation with the raised one::

    violation type: Cut Spacing
        srcs: net:g_pair\[2\].u_merge.read_data_phase\[29\] net:g_pair\[2\].u_merge.read_data_phase\[31\]
        bbox = (2402.5300, 618.1200) - (2402.7500, 618.3100) on Layer Via1

The own check cut-spacing (scripts/cut_spacing.py, mk/signoff.mk) reads the
final DEF and fails on any two cuts of different signal nets closer than
the LEF's spacing plus the margin. It reads the NETS section only, so the
supply nets' via arrays are not checked against signal cuts; the router's
raised rule holds there. It failed on run 29's layout (the pair above), on
run 21's layout (the pair out of line) and on tests/cases/own/cut_pair.def.

4 Result
========

Runs 34 and 35 are clean runs of e46237f, which has the margin and the
gated subtrees as the default, started together in two clones with empty
build folders. Their stage results up to the global route are run 29's
(runs/repeat_r29_r34.txt). The detailed route's first iteration gave the
same 18,761 violations as run 29's, and its last none. It took 1,435 s
against run 29's 1,526 s. Net [29] now reaches the nor3_1's B at
x = 2402.365 um, so the two cuts are 0.29 um apart. The table compares the
two layouts.

=================================  ==================  ==================
Figure                             Run 29 (20c1368)    Run 34 (e46237f)
=================================  ==================  ==================
Sign-off LVS                       1 short             clean
Own check cut-spacing              1 pair (Via1)       pass
Worst setup, slow, func            +0.178479 ns        +0.178480 ns
Worst hold, fast                   +0.058 ns           +0.058 ns
Total power at the burst           53.5185 mW          53.5185 mW
Vias                               539,464             539,460
Wire length                        4,475,424 um        4,475,403 um
=================================  ==================  ==================

Run 34 printed ``SIGNOFF PASS ink_renderer: 29 passed`` and
``own-checks: 0 of 9 failed`` (runs/run34_signoff_report.txt), and run 35
gave the same results at every stage (runs/repeat_r34_r35.txt).
