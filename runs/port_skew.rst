.. ============================================================================
.. port_skew.rst : core_clk port register skew, runs 15 to 19
.. ============================================================================

=================================
Clocks: port register skew
=================================

1 Before
========

Port budgets count from the mean core_clk arrival at the registers, and
sign-off holds every register on a port path to 0.5 ns of that mean at
every corner. Run 15, the clean run of 99f4b80, failed this item in func
and mbist mode (runs/run15_signoff_report.txt)::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.96149 ns (at most 0.5), u_bank_ctrl.gnt_d1[3]$_DFF_PN0_/CLK at 3.198, mean 4.16; 1 of 36 port registers over
    fail port_skew/func/typ_1p20V_25C/core_clk: 0.62042 ns (at most 0.5), u_bank_ctrl.gnt_d1[3]$_DFF_PN0_/CLK at 2.019, mean 2.639; 1 of 36 port registers over

Run 16, run 15's database with the ECO fix stage, had the same figures.

2 Cause
=======

u_bank_ctrl.gnt_d1[3] is the head of scan chain 3, so scan_in[3] makes it
a port register in func mode. The 36 port registers are the pix_ input
and drv_ output registers, the heads and tails of scan chains 0 to 6 and
a few others. Its clock path on run 16's routed database reads as
follows (slow corner, late arrival at the register 3.04 ns):

==========================================  ============
Stage                                       Arrival (ns)
==========================================  ============
trunk, 6 repeaters, hub                     1.10
7 branch delay cells of the middle branch   2.14
head and tap of the middle branch           2.38
clkbuf_regs_2_ and 8 levels to leaf 11      3.04
==========================================  ============

The tree builder split the middle branch's sinks into its gated subtrees
and a subtree of plain registers under clkbuf_regs_2_. The gated registers
arrive through the gate and six more levels, 4.6 ns at slow, and the plain
subtree was not delayed to match, so it arrived about 1 ns before them.
The branch balancing at the head only equalises the branch means. The
flow's estimate saw the miss already after the tree: on run 15's tree
database (4_1_cts.odb) the register read 0.941 ns early at slow.

3 Fix
=====

flow/port_skew.tcl finds the registers at the ends of paths from and to
every port except the clocks, scan_en and test_mode (38 on run 15's tree,
two more than sign-off counts, since the reset synchroniser's stages are
included), and measures each against the mean arrival of core_clk at the
slow and fast corners.

- A register more than 0.25 ns early at slow gets a sg13g2_buf_4 delay cell
  ahead of its clock pin, one a step, until it is within 0.25 ns or
  reaches the mean at the fast corner. This runs in cts_repair before the
  repairs, so that setup and hold repair see the new clock.
- A register more than 0.25 ns late at slow has its clock pin moved from its
  leaf net to the net that feeds the leaf buffer, one buffer a step, where
  that net stays within the fanout limit of 8 (commit 347e2de, after run
  17 ended 0.445 ns late at one register).
- The ECO fix stage repeats both on the routed parasitics at 0.40 ns, four
  steps at most, and reports in 5_5_eco_fix_port_skew.rpt.

4 After
=======

Run 16b is run 16's database with only the ECO fix stage's delay cells
(the tree stage's fix was not run on it). Run 17 is a clean run of
d51d9f2, which still listed the item in signoff/pending. Run 18 is a clean
run of 97dd424. Run 19, a clean run of 347e2de, stopped in the ECO fix
stage (runs/closure.rst), and run 19b is its database with that stage's
fix of 5b1d109 run on it. Run 20 is a clean run of 603fe5b. The tree stage's figures come
from 4_3_port_skew.rpt, the routed figures from sign-off's clocks check.
The worst port register at each stage is given below, at the slow corner.

======  ==========  ===========================================  =============  ===========================  ===========
Run     Commit      Tree stage, worst (ns)                       Changes        Sign-off worst (ns)          Verdict
======  ==========  ===========================================  =============  ===========================  ===========
15      99f4b80     gnt_d1[3] -0.941 (no fix)                    none           0.961 gnt_d1[3]              fail
16b     run 16      not run                                      4 cells, ECO   0.463 gnt_d1[3]              pass
17      d51d9f2     read_data_cov[24] +0.352                     none           0.445 read_data_cov[24]      pass
18      97dd424     thresholds[162] +0.393                       3 cells        0.342 g_slot[1].cov_stored[1]  pass
19b     347e2de     thresholds[183] +0.281                       1 move         0.270 drv_valid              pass
20      603fe5b     thresholds[203] +0.249                       2 cells        0.307 read_data_cov[7]       pass
======  ==========  ===========================================  =============  ===========================  ===========

In run 16b the ECO fix stage moved gnt_d1[3] from 0.961 to 0.479 ns early
on the routed parasitics (sign-off read 0.463). In run 17, which needed no
change, sign-off failed the clocks check only on the stale pending row,
with every port register within 0.445 ns at slow, 0.278 ns at typical and
0.182 ns at fast.

5 Open
======

The tree builder's plain-register subtrees are still not balanced against
the gated ones, so the overall spread of core_clk stays large (run 17:
1.41 ns between the earliest and latest register at slow), and only the
port registers are held to the mean. Trees differ from run to run (runs
15 and 18 needed 69 and 63 branch delay cells, run 17 seven), so the
changes that a run needs are known only after its tree is built.
