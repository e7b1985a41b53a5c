.. ============================================================================
.. repeatability.rst : why two runs of one commit parted, runs 21 to 24
.. ============================================================================

==============================
Flow: repeatable stage results
==============================

1 Before
========

Release 1.0 (925cbf5) did not build the same layout twice. Its rebuild on a
second machine had the same synthesized netlist as run 20 (62,697 cells)
and different figures from there on: setup at slow +0.108 ns against
+0.001 ns, 77,827 cells against 77,739, wire 4.6157 m against 4.6024 m.
The build folders of runs 17 to 21 of the last session, which share their
early stages' inputs, show where the runs parted. Each stage's .sha file
holds the checksum of its inputs, and the checksums of the outputs were
compared with them.

==================  ==================  ==========================
Stage               Inputs (.sha)       Output
==================  ==================  ==========================
1_synth.v           equal in all five   equal in all five
2_1_floorplan.odb   equal in all five   equal in all five
2_2_scan.odb        equal in all five   five different databases
==================  ==================  ==========================

The DEF written from two of the scan databases (runs 17 and 18) had the
same instances in the same order. Only the order of pins on nets differed,
for example on the core_clk net and on the capsule nets::

    < - capsule\[38\] ( u_setup.thresholds\[38\]$_DFF_P_ Q ) ( u_setup.thresholds\[17\]$_DFF_P_ D ) ( u_span_issue.thresholds\[38\]$_DFF_P_ D )
    > - capsule\[38\] ( u_setup.thresholds\[38\]$_DFF_P_ Q ) ( u_span_issue.thresholds\[38\]$_DFF_P_ D ) ( u_setup.thresholds\[17\]$_DFF_P_ D )

2 Cause
=======

The scan stage swaps each flop for its scan twin in the order of a list
that was sorted with lsort -unique. The list held database handles, whose
text is the object's memory address (_7f3a..._p_odb__dbInst), and the
addresses change from run to run. Each swap disconnects the old flop and
connects the new one, so every net got its pins in a different order, and
the placer, the tree builder and the repairs read nets in that order. The
same sort on handles stood in the read-data regions (macros.tcl) and in
the SRAM neighbour lists (clock_advance.tcl).

3 Fix
=====

Lists of database and timing objects are now sorted by name
(sort_db_objects and sort_sta_objects in flow/load.tcl, commit 0e8c681).
No command had to run on fewer threads, so the fix costs no time. Every
stage runs at the thread count given to make, which now defaults to 8.

SPEF files carry the time of writing in their ``*DATE`` line, so two
extractions of one database differ in that line alone. The flow's stage
checksums read the SPEF whole, so a repeated extraction makes the next
stage run again, with the same result. The comparison below leaves the
line out. This is listed as a known weakness.

4 After
=======

runs/compare_builds.py compares the stage results of two build folders.
Runs 21 and 22 are two clean runs of 0e8c681 (release 1.0's tree with the
fix), started together on one machine with THREADS=8, and runs 23 and 24
two clean runs of b914d8c (the new tree), which stopped at the tree stage
(runs/clock_tree.rst), and runs 25 and 26 two clean runs of 27347c6. The
comparisons are in runs/repeat_r21_r22.txt and runs/repeat_r25_r26.txt.

=====================  ===================================  ===================================
Pair                   Stage results                        Sign-off
=====================  ===================================  ===================================
Runs 21 and 22         21 of 21 equal, from the netlist     both PASS, 115 of 116 figures
                       to the GDS                           equal
Runs 23 and 24         10 of 10 equal up to the tree        both stopped at the same check
                       stage, where both stopped
Runs 25 and 26         21 of 21 equal                       both PASS, 115 of 116 figures
                                                            equal
Runs 29 and 30         21 of 21 equal as clean runs, and    both FAIL on the same LVS short,
                       21 of 21 after both were continued   115 of 116 figures equal
                       from the ECO fix stage
Runs 34 and 35         21 of 21 equal                       both PASS, 115 of 116 figures
                                                            equal
=====================  ===================================  ===================================

Runs 27 and 28 rebuilt the default flow and the leaf variant of f053f3a
through the tree stage, in clean clones side by side. Their databases equal
those of runs 21 and 25, from the netlist to the repaired tree
(runs/repeat_r21_r27.txt, runs/repeat_r25_r28.txt). Runs 31 and 32 did
the same for release 1.0's tree as a flow variant (37e4d60) and for the
landed default (3f283f7), and gave run 21's databases
(runs/repeat_r21_r31.txt, runs/repeat_r21_r32.txt). Runs 29 and 30 are
compared in runs/repeat_r29_r30_first.txt and runs/repeat_r29_r30.txt,
runs 34 and 35 in runs/repeat_r34_r35.txt. Run 34 equals run 29 up to the
global route, the last stage before the router's cut margin
(runs/repeat_r29_r34.txt).
The tree-stage databases of the gated subtrees were also the same at four
threads (the trials of runs/clock_tree.rst, section 8.2) as at eight (runs
29 and 30).

The one sign-off figure that differs is rtl_simulation_s, the bench's run
time (36.2 against 37.1 s, 32.5 against 31.5 s, 33.9 against 37.1 s, and
35.1 against 36.1 s). The runs/signoff.csv
that each pair's --record wrote are equal byte for byte. Each pair ran side
by side on 15 cores, so two runs of eight threads shared the machine with
each other and with other work, and the results still matched.
