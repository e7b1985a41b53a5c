.. ============================================================================
.. README.rst : table of flow and sign-off runs
.. ============================================================================

====================
ink_renderer runs
====================

Each run that decided something has a record in this folder. The table
below lists every run, with the stage it reached and its main figures. WNS
and TNS are core_clk setup at the slow corner (slow_1p08V_125C) in func
mode with 5% OCV and 0.25 ns uncertainty. Hold, overflow and DRC are given
once the run reached the stage that measures them.

===  ===================  ============  =========  ========  =======  ========  ========  =====  ==============
Run  Record               Commit        Stage      WNS (ns)  TNS      Hold      Overflow  DRC    Std-cell area
===  ===================  ============  =========  ========  =======  ========  ========  =====  ==============
1    first_synthesis.rst  RTL of run 2  synthesis                                                928,368 um2
2    first_placement.rst  before        placement  +0.028    0        not run   not run   n/a    1,127,925 um2
                          b5aff74
3    ci_placement.rst     1ddea47       placement  +0.044    0        not run   not run   n/a    1,132,585 um2
4    first_signoff.rst    66dbff0 RTL   sign-off   -1.393    -73.1    -0.149    0         6,479  1,349,275 um2
5    full_pass.rst        832b8c2 RTL,  sign-off   -0.379    -32.2    +0.041    0         0      1,388,898 um2
                          923a906 flow
6    full_pass.rst        832b8c2 RTL   ECO (not   -0.046    -0.05    +0.141    not       n/a    n/a
                                        signed)    (tree)             (tree)    judged
7    full_pass.rst        832b8c2 RTL   tree,      -2.272    -1,310   n/a       not run   n/a    n/a
                                        stopped
8    full_pass.rst        832b8c2 RTL,  sign-off   -1.865    -312.9   -0.347    0         35     1,364,890 um2
                          a863b65 and
                          614b101 flow
9    full_pass.rst        as run 8,     sign-off   -1.179    -84.4    -0.003    0         0      1,337,438 um2
                          1st outline
10   second_pass.rst      832b8c2 RTL,  sign-off   -0.266    -1.17    +0.076    0         0      1,330,833 um2
                          8254deb flow
11   second_pass.rst      as run 10,    final      -0.223    -0.78    +0.039    0         n/a    1,331,938 um2
                          ECO again     report
12   second_pass.rst      as run 10,    sign-off   +0.092    0        +0.084    0         0      1,330,804 um2
                          ECO margins
13   closure.rst          99f4b80 less  sign-off   +0.040    0        +0.096    0         0      1,362,210 um2
                          pin buffers
14   closure.rst          99f4b80       sign-off   +0.040    0        +0.084    0         0      1,362,464 um2
15   closure.rst          99f4b80,      sign-off   -0.199    -0.20    +0.081    0         0      1,355,571 um2
                          clean clone
16   closure.rst          run 15 and    sign-off   +0.146    0        +0.081    0         0      1,355,564 um2
                          ECO fix
                          stage
16b  port_skew.rst        run 16 and    sign-off   +0.146    0        +0.081    0         n/a    n/a
                          port skew     (timing)
                          ECO cells
17   port_skew.rst        d51d9f2,      sign-off   +0.172    0        +0.050    0         0      1,340,212 um2
                          clean clone
18   port_skew.rst        97dd424,      sign-off   +0.068    0        +0.084    0         0      1,352,572 um2
                          clean clone
18b  electrical.rst       run 18 and    sign-off   +0.068    0        +0.084    0         n/a    n/a
                          SRAM output   (timing)
                          buffers
19   closure.rst          347e2de,      ECO fix    n/a       n/a      n/a       0         n/a    n/a
                          clean clone   (stopped)
19b  closure.rst          run 19 and    sign-off   +0.122    0        +0.055    0         n/a    n/a
                          5b1d109's     (timing)
                          ECO fix
20   closure.rst          603fe5b,      sign-off   +0.001    0        +0.098    0         0      1,345,474 um2
                          clean clone   (PASS)
21   repeatability.rst    0e8c681,      sign-off   +0.083    0        +0.081    0         0      1,348,125 um2
                          clean clone   (PASS)
22   repeatability.rst    0e8c681,      sign-off   +0.083    0        +0.081    0         0      1,348,125 um2
                          clean clone   (PASS)
23   clock_tree.rst       b914d8c,      tree       n/a       n/a      n/a       not run   n/a    n/a
                          clean clone   repair
                                        (stopped)
24   clock_tree.rst       b914d8c,      tree       n/a       n/a      n/a       not run   n/a    n/a
                          clean clone   repair
                                        (stopped)
25   clock_tree.rst       27347c6,      sign-off   +0.196    0        +0.043    0         0      1,238,633 um2
                          clean clone   (PASS)
26   repeatability.rst    27347c6,      sign-off   +0.196    0        +0.043    0         0      1,238,633 um2
                          clean clone   (PASS)
27   clock_tree.rst       f053f3a,      tree       +0.083    0        +0.071    not run   n/a    n/a
                          clean clone   repair
28   clock_tree.rst       f053f3a,      tree       +0.046    0        +0.071    not run   n/a    n/a
                          leaf variant  repair
29   clock_tree.rst       20c1368,      sign-off   +0.178    0        +0.058    0         0      1,202,940 um2
                          089c494 from  (FAIL,
                          ECO fix       LVS)
30   repeatability.rst    20c1368,      sign-off   +0.178    0        +0.058    0         0      1,202,940 um2
                          089c494 from  (FAIL,
                          ECO fix       LVS)
31   clock_tree.rst       37e4d60,      tree       +0.083    0        +0.071    not run   n/a    n/a
                          release 1.0   repair
                          variant
32   clock_tree.rst       3f283f7,      tree       +0.083    0        +0.071    not run   n/a    n/a
                          clean clone   repair
34   lvs_short.rst        e46237f,      sign-off   +0.178    0        +0.058    0         0      1,202,940 um2
                          clean clone
35   repeatability.rst    e46237f,      sign-off   +0.178    0        +0.058    0         0      1,202,940 um2
                          clean clone
36   README.rst           357d982 on    release    +0.178    0        +0.058    0         0      1,202,940 um2
                          run 34's      bars
                          build
37   phase15.rst          806d900,      sign-off   -0.275    -3.915   +0.060    0         0      1,239,163 um2
                          clean clone   (FAIL,
                                        slack)
38   phase15.rst          3e4405e,      sign-off   +0.061    0        +0.068    0         0      1,226,719 um2
                          clean clone   (PASS)
39   README.rst           5f45273 on    release    +0.061    0        +0.068    0         0      1,226,719 um2
                          run 38's      bars
                          build
40   clock_tree.rst       ce18c8d's     sign-off   -0.040    -0.040   +0.047    0         0      1,224,335 um2
                          tree in a     (three
                          scratch       checks)
                          clone
40b  clock_tree.rst       ECO stages    final      +0.055    0        +0.047    0         0      1,224,422 um2
                          of ce18c8d    report
                          on run 40
41   clock_tree.rst       ce18c8d,      sign-off   +0.055    0        +0.047    0         0      1,224,422 um2
                          clean clone   (PASS)
42   README.rst           01c837f on    release    n/a       n/a      n/a       n/a       n/a    n/a
                          run 41's      (stopped)
                          build
43   clock_tree.rst       10434de,      sign-off   +0.055    0        +0.047    0         0      1,224,422 um2
                          clean clone   (PASS)
44   README.rst           f3266d4 on    release    +0.055    0        +0.047    0         0      1,224,422 um2
                          run 43's      bars
                          build
45   sram_antennas.rst    bec8ff6,      GDS (two   n/a       n/a      n/a       0         n/a    1,224,422 um2
                          clean clone   own
                                        checks)
46   sram_antennas.rst    24ddeb6 on    sign-off   +0.058    0        +0.053    0         0      1,254,055 um2
                          run 45's      (PASS)
                          tree stage
47   sram_antennas.rst    810da17 on    sign-off   +0.021    0        +0.053    0         0      1,254,055 um2
                          run 46's      (PASS)
                          build, from
                          ECO fix
===  ===================  ============  =========  ========  =======  ========  ========  =====  ==============

Runs 21 and 22 were started together from one commit on one machine, and so
were runs 23 and 24, runs 25 and 26, and runs 29 and 30. Runs 29 and 30 have
the gated subtrees of section 9.2 of the specification. They were clean runs
of 20c1368 and were continued in their own folders from the ECO fix stage
with 089c494 after run 29's sign-off failed one capacitance pin; their
sign-off then failed LVS on one short. Run 31 is release 1.0's tree as a
flow variant and run 32 the landed default, each built through the repaired
tree in a clean clone and equal to run 21 there. Run 33 is `signoff run
--release` at d458bb1 on run 21's build folder, which printed ``SIGNOFF
PASS ink_renderer: 30 passed`` with the committed runs/signoff.csv. Runs 34 and 35 are clean runs of e46237f, started together, with the
gated subtrees as the default and the router's cut margin
(runs/lvs_short.rst). Each printed ``SIGNOFF PASS ink_renderer: 29 passed``
and ``own-checks: 0 of 9 failed``, and they are equal at every stage
(runs/repeat_r34_r35.txt). Run 36 is ``signoff run --release`` at 357d982
on run 34's build folder, with run 34's record committed as
runs/signoff.csv. It printed ``SIGNOFF PASS ink_renderer: 30 passed``
(runs/run36_release_report.txt), so 357d982 is release 1.1. Run 37 is a
clean run of 806d900, the RTL mend of the phase-15 visit and the FIFO
read, which failed sign-off on setup alone, and run 38 a clean run of
3e4405e, which takes the new logic off the slow paths and printed
``SIGNOFF PASS ink_renderer: 29 passed`` and ``own-checks: 0 of 9 failed``
(runs/phase15.rst). Run 39 is ``signoff run --release`` at 5f45273 on run
38's build folder, with run 38's record committed as runs/signoff.csv. It
printed ``SIGNOFF PASS ink_renderer: 30 passed``
(runs/run39_release_report.txt), so 5f45273 is release 1.2. Run 40 built
ce18c8d's tree in a scratch clone on run 38's placement and routed it,
with the ECO's routed balance but not its clock sizing or the new chain
rule, and only sign-off's slack, clocks and electrical checks ran on it;
run 40b took its routed database through the ECO and ECO fix stages of
ce18c8d, and run 41 is a clean run of ce18c8d, which printed ``SIGNOFF
PASS ink_renderer: 29 passed`` and ``own-checks: 0 of 9 failed``
(runs/clock_tree.rst, section 9). Run 42, ``signoff run --release`` at
01c837f on run 41's build folder, was stopped within a minute of its start
when 10434de rewrote the flow's new comments, and run 43 is a clean run of
10434de, equal to run 41 in every stage result and in every sign-off
figure but a run time (runs/repeat_r41_r43.txt). Run 44 is ``signoff run --release`` at f3266d4 on
run 43's build folder, with run 43's record committed as runs/signoff.csv.
It printed ``SIGNOFF PASS ink_renderer: 30 passed``
(runs/run44_release_report.txt), so f3266d4 is release 1.3. Run 45 is
``make signoff-build`` in a clean clone of bec8ff6, the release 1.3 layout,
on which only the own checks antenna-gds and macro-diodes ran; both failed
(runs/sram_antennas.rst). Run 46 is ``make signoff SIGNOFF_FLAGS=--record``
at 24ddeb6 in a build folder that held run 45's stages up to the repaired
tree, which make left as they were; it printed ``SIGNOFF PASS
ink_renderer: 29 passed`` and ``own-checks: 1 of 11 failed``
(runs/run46_signoff_report.txt). Run 47 is the same at 810da17 in run 46's
build folder, rebuilt from the ECO fix stage on; it printed ``SIGNOFF PASS
ink_renderer: 29 passed`` and ``own-checks: 0 of 11 failed``
(runs/run47_signoff_report.txt). The tree-stage trials of
runs/clock_tree.rst, section 8.2, are not numbered runs. Runs 21, 22 and 27 have release
1.0's tree. Runs 23 to 26 and 28 have the leaf-driver tree of section 9 of
the specification, and runs 23 and 24 stopped at the tree stage's check of
the constraints with four registers unclocked (runs/clock_tree.rst). Runs 27
and 28 went as far as the repaired tree only, and give the flow's own
figures there.

Runs 5, 8 to 10, 12 to 18, 20 to 22, 25, 26, 29, 30, 34, 35, 37, 38, 41, 43, 46 and 47 give sign-off's figures (runs 16b, 18b, 19b and 40 only
their clocks, slack and electrical checks) (TNS is the sum of the misses as
sign-off prints it; hold is the worst of every mode and corner). Run 6 and
7 give the flow's own figures after the clock tree. Run 8 is at the
outline of 2,952 x 1,968 um, as are runs 10 to 20, the others at 2,880 x
1,920 um. Run 11 gives the flow's final report, whose extraction is scaled
as sign-off's (run 10's read -0.266 ns there too).

