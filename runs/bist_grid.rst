.. ============================================================================
.. bist_grid.rst : BIST run on the supply grid, run 12
.. ============================================================================

=============================================
BIST run on the supply grid (finding B5)
=============================================

1 Case
======

Finding B5 of the design review is that March C- on all eleven macros at
once would draw about 85 mW of SRAM power, 3.2 times the fast-ink burst's,
and that no IR run would see it. The answer in the design is the grouping
of the BIST engine, which tests at most three 512x64 macros at a time
(specification, section 7.2 Memory BIST).

Until now bist-power judged the grouping by SRAM power alone. On run 12 it
failed with 31.46 mW against the burst's 10.35 mW (ratio 3.04), although
the BIST run's total of 65.44 mW is below the burst's 69.15 mW. That
comparison was a stand-in. The limits that the specification sets are on
the supply grid (sections 10.2 IR drop and 10.3 Current density), and the
grid must carry the BIST run's current as well as the burst's.

2 Check
=======

bist-power now runs sign-off's power and ir checks with the BIST
configuration on the final layout. The activity is that of the bist test in
mbist mode from 105 to 225 us, which covers groups 0 to 2. The target then
runs scripts/current_density.py on the current tables that the ir check
writes, and compares the result with the report of the whole sign-off run,
which holds the burst's figures. The check passes only when the three
conditions in the following table hold.

===============  ============================================  ==============================
Condition        Rule                                          Read from
===============  ============================================  ==============================
IR drop          ir_drop_pct of the BIST run at most the       BIST report, ir check passed
                 limits file's ir_drop_pct
Current density  every supply wire and via of VDD and VSS      current_density.py PASS line
                 under 70% of the LEF limit
Total power      power_mw of the BIST run at most the          both reports, power checks
                 burst's power_mw                              passed
===============  ============================================  ==============================

SRAM power and its ratio to the burst's are printed and not judged. The
check also fails on a missing or unreadable report, a missing figure, a
power or ir check that did not pass, a density table with no PASS line or
without rows of both nets, and an activity window shorter than one group.
The check was seen to fail on three bad inputs (Failing inputs of own
checks, section 1): a BIST report without IR figures, one with ir_drop_pct
at 1.75%, and the density table of the one-crossing grid with Metal5 at
79.5%. Total power was seen to fail with the two reports exchanged (69.15
mW against 65.44 mW), which is not kept as a case.

3 Run 12
========

Run 12's layout (build/r8, the same 6_final.odb as its whole sign-off run)
was checked with the target's commands run by hand, because make would
rebuild flow stages in that folder. The output went to build/bist_grid_r12
and build/bist_grid_work.

::

   signoff run signoff/ink_renderer_bist.toml -D final=build/r8 --only power,ir \
     --out build/bist_grid_r12 -j 3

   LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef
   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
   python3 scripts/current_density.py --lef $LEF/sg13g2_tech.lef --lef $LEF/sg13g2_stdcell.lef \
     --lef $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --def build/r8/6_final.def build/bist_grid_r12/ir/VDD.current.csv \
     build/bist_grid_r12/ir/VSS.current.csv > build/bist_grid_work/current_density.txt

   make -s --eval 'bist-case: ; @python3 -c "$$bist_compare" $(INPUTS)' bist-case \
     INPUTS="signoff/ink_renderer_bist.toml build/bist_grid_r12/report.json \
     build/signoff/ink_renderer/report.json build/bist_grid_work/current_density.txt"

The sign-off run took 425 s of wall time on 3 threads, and the density
script 19 s. Sign-off printed::

   PASS  power        5 of 5 items passed, 206 s
   PASS  ir           2 of 2 items passed, 423 s
   drop/VDD   0.44483 % (at most 1.6), 5.34 mV at clkbuf_0_clock_branch_channel_2_regs (2466, 351.032)
   drop/VSS   0.40392 % (at most 1.6), 4.85 mV at clkbuf_5_21_0_clock_branch_channel_2_regs (2478, 355.709)

The power and IR figures of the BIST run are compared with the burst's from
run 12's whole sign-off run in the following table.

=================  ================  ================
Figure             BIST run          Fast-ink burst
=================  ================  ================
Total power        65.44 mW          69.15 mW
SRAM power         31.46 mW          10.35 mW
Activity window    120.0 us          218.5 us
IR drop, VDD       0.445%, 5.34 mV   0.430%, 5.16 mV
IR drop, VSS       0.404%, 4.85 mV   0.428%, 5.14 mV
=================  ================  ================

The worst current density of each layer over both nets is given in the
following table as a share of the LEF limit. The burst's column is
current_density.py run again on run 12's burst tables, which gave the
figures already recorded for run 12.

=========  ===========================  ===========================
Layer      BIST run                     Fast-ink burst
=========  ===========================  ===========================
Metal1     0.2723 mA/um, 27.2% (VDD)    0.2770 mA/um, 27.7% (VDD)
Via1-Via3  0.0426 mA, 10.7% (VSS)       0.0424 mA, 10.6% (VSS)
Metal4     0.0220 mA/um, 1.1% (VSS)     0.0312 mA/um, 1.6% (VSS)
Via4       0.0426 mA, 10.7% (VSS)       0.0424 mA, 10.6% (VSS)
Metal5     0.1999 mA/um, 10.0% (VDD)    0.2573 mA/um, 12.9% (VSS)
TopVia1    0.0426 mA, 3.0% (VSS)        0.0454 mA, 3.2% (VSS)
TopMetal1  0.3632 mA/um, 2.4% (VDD)     0.3614 mA/um, 2.4% (VDD)
=========  ===========================  ===========================

The comparison printed::

   bist-power: PASS IR drop          0.445% (5.34 mV) against 1.6%, margin +1.155%
   bist-power: PASS current density  worst 27.2% of the LEF limit (VDD Metal1) against 70%
   bist-power: PASS total power      65.44 mW against the burst's 69.15 mW, margin +3.70 mW
   bist-power: note, SRAM power is not judged. The three-macro grouping does not bring the BIST
   run's SRAM power within the burst's (31.46 against 10.35 mW, ratio 3.04).
   bist-power: PASS (IR drop, current density, total power)

4 Result
========

bist-power passes on run 12. The results of the old and the new check are
compared in the following table.

==============  =====================================  =====================================
Check           Condition                              Run 12
==============  =====================================  =====================================
Before          BIST SRAM power at most the burst's    FAIL, 31.46 against 10.35 mW
After           IR drop, current density, total power  PASS, 0.445%, 27.2%, 65.44 mW
==============  =====================================  =====================================

The three-macro grouping does not bring the BIST run's SRAM power within
the burst's, but the grid carries the BIST current within both limits. The
VDD drop under BIST is 0.17 mV above the burst's at 5% less total power.
Its worst point is the same clock buffer of channel 2 as the burst's. Run
8's BIST drop was 0.47% (5.68 mV at 69.6 mW) on an older layout.

5 Not checked
=============

The activity is the mean over the fixed window of groups 0 to 2. Group 3
(the waveform tables), the gaps between groups and any peak shorter than
the window are not seen by a static analysis. Sign-off takes the activity
from a simulation without cell delays, so glitch power is left out.
current_density.py does not judge rows inside cells and macros, of which
the largest under BIST carries 0.2925 mA (VDD). The target was not run
under make on run 12. Its commands were run by hand, and the recipe's lines
after the sign-off run were run from make's dry-run output, which gave the
same result.
