.. ============================================================================
.. sram_antennas.rst : antenna diodes at the SRAMs, runs 45 to 47
.. ============================================================================

=======================
Antennas at the SRAMs
=======================

1 Before
========

Run 45 is ``make signoff-build`` (8 threads) in a clean clone of bec8ff6,
whose RTL and flow are release 1.3's, with an empty build folder. The
stricter antenna check (``scripts/antenna_gds.sh``, 4 threads, 18 minutes)
on its GDS printed::

    antenna_gds: 10 gates over the cumulative metal limit, in 5 groups (instance, metal and ratio); 0 markers of other rules
      FAIL     260.7 on Metal3 against 200 (allowance 220), 2 gates in g_bank[2].u_overlay.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist), first at (2409.20, 818.52)
      FAIL     259.4 on Metal3 against 200 (allowance 220), 2 gates in u_defer.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist), first at (737.66, 176.15)
      FAIL     229.5 on Metal3 against 200 (allowance 220), 2 gates in g_bank[2].u_phase.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist), first at (2420.93, 534.96)
      stands   215.6 on Metal4 against 200 (allowance 220), 2 gates in g_bank[2].u_phase.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist), first at (2407.67, 522.61)
      stands   200.5 on Metal4 against 200 (allowance 220), 2 gates in u_defer.partial[11]$_DFF_P_ (sg13g2_sdfrbpq_1), first at (1117.37, 250.44)
    FAIL antenna_gds: 3 groups over the allowance or of other rules

The report that asked for this work named three nets on the same layout:
g_bank[2].u_overlay.u_sram/A_BIST_ADDR[7] (net34645, 262 on Metal3),
u_defer.u_sram/A_ADDR[5] (net33431, 260) and
g_bank[2].u_phase.u_sram/A_BIST_ADDR[1] (net34647, 230). Run 45's DEF has
those nets on those pins, and the check's three failures lie in the same
three SRAMs with ratios within 1.3 of the report's. The check does not
trace a gate inside an SRAM to its pin, so the match of each gate to its
net rests on the SRAM and the figure. The flow's own check_antennas found
no violation on run 45, as on run 43, whose sign-off antenna check passed.

2 Cause
=======

net34645 leaves its driver, wire34657, on Metal2 and Metal3 towards the
phase bank's pin, and reaches the overlay bank's pin by a Metal4 rise and a
Metal3 run of 186 um along y = 761.88 um. While Metal3 is etched, that run
and the overlay bank's own wire behind the pin are joined to the SRAM's
gate but not to any diffusion, since the driver is joined only through
Metal4. Metal3 of 0.2 um width over 186 um is about 37 um2, against the
gate's 0.20085 um2 in the SRAM's LEF, a ratio of about 185 before the
SRAM's own wire. The SRAM's LEF gives that own wire only as a figure
(ANTENNAMAXAREACAR, 45.2 for A_ADDR[0]), and check_antennas passed the net.

3 Fix
=====

``flow/macro_diodes.tcl`` gives every SRAM input and every gate that an
SRAM output drives a diode (sg13g2_antennanp) of its own on its net within
40 um of its pin:

- Before the first global route, 4,756 diodes: one for each of the 2,864
  SRAM inputs, in the first free rows just outside the 10 um halo across
  the pin's edge, and one beside each of the 1,892 gates on the SRAMs'
  output nets. Each is fixed on the site nearest to its place that no other
  diode takes, and the detailed placer moves the other cells out of its
  way. A load that this placer moves away from its diode (41, in full
  read-data rows) gets a new one on the nearest site that no cell takes.
  The global-route repair then sees the diodes' load.
- After that repair, and after the repairs of both ECO stages, a pin that
  the repair put on a new net takes its diode along when the diode is
  within reach and no other pin claims it, or gets a new one on a free
  site; a diode that no pin claims is removed, and so is a buffer left
  driving nothing (its net's old route guides stopped the detailed router
  with DRT-0222 in a first trial).
- A diode counts against its driver's fanout limit of 8. A net that the
  moves lift over it has its loads split behind sg13g2_buf_4 cells, in
  groups along the net that keep each pin with its diode.

Six trials of eff8127 and bffe5e2 on run 45's tree stage were stopped
and are not numbered runs: with diodes shared by a net's pins within
reach; with a diode of each pin's own that was only legalized, which put
most SRAM inputs' diodes 30 to 60 um from their pins and raised four
fanout and 16 slew misses at global route; with rounds of design repair
after the moves, which stopped with RSZ-0074 on stale routes and, routed
again each round, never converged (about 2,240 pins a round); with the
split, which stopped the detailed router with DRT-0222; with diodes fixed
beside their pins, which stopped at ``no free site`` for a repair buffer
not yet legalized. The commit messages give their figures.

The check ``macro-diodes`` (``scripts/check_macro_diodes.tcl``) holds the
final database to that rule, and ``antenna-gds`` runs the stricter deck on
the final GDS; both are in ``make own-checks``.

4 Figures after
===============

Run 46 is ``make signoff SIGNOFF_FLAGS=--record`` at 24ddeb6, in a build
folder that held run 45's stages up to the repaired tree (same inputs,
left by make as they were), on 8 threads. The figures are from its logs,
its report (runs/run46_signoff_report.txt) and, for run 45, from the same
reports of run 45's build.

=====================================  ===================  ===================
Figure                                 Run 45 (bec8ff6)     Run 46 (24ddeb6)
=====================================  ===================  ===================
antenna-gds, gates over 220            6 (three SRAMs)      0
antenna-gds, gates over 200 standing   4 (an SRAM, a flop)  2 (one flop, 200.2
                                                            on Metal4)
macro-diodes, pins without a diode     4,684 of 4,685       1 of 4,678
of their own within 40 um
Diodes before the route, after repair  none                 4,756; 109 pins
                                                            lacked one (66
                                                            moved, 43 added),
                                                            96 split buffers
ECO and ECO fix stage diodes           none                 12 moved; 4 added
Slow setup WNS at global route         -1.025 ns            -0.982 ns
Slow setup WNS, ECO before / final     -0.489 / +0.055 ns   -0.459 / +0.058 ns
                                       (run 43)
Hold, fast (sign-off)                  +0.047 ns (run 43)   +0.053 ns
Standard-cell area, cells              1,224,422 um2,       1,254,055 um2,
                                       76,790 (run 43)      81,826
Wire length                            4.6008 m (run 43)    4.6608 m
Power at the burst (sign-off)          54.55 mW (run 43)    54.61 mW
Register clock spread at slow          0.446 ns (run 43)    0.516 ns
Sign-off antenna check, check_antennas pass, 0 nets         pass, 0 nets
Sign-off verdict                       PASS 29 (run 43)     PASS 29
=====================================  ===================  ===================

Run 45's figures marked run 43 are run 43's, a clean run of 10434de;
the commits from 10434de to bec8ff6 change documents only, and run 45's
own figures (global route, ECO) are the only ones read on it, since it had
no sign-off run. That run 45 equals run 43 stage for stage was not
compared.

In run 46 the one pin that macro-diodes found without its diode was the
input of eco_fix_sram_output_buffer_036101, which the ECO fix stage put on
g_bank[3].u_phase's DOUT[7]. The stage fixed the buffer's diode at the
buffer's place before it legalized the buffer, and legalization moved the
buffer 80 um from the SRAM pin, so the diode was 130.4 um from it. The GDS
check found nothing on that net.

5 Run 47
========

810da17 makes the ECO fix stage legalize its new cells before it places
their diodes. Run 47 is ``make signoff SIGNOFF_FLAGS=--record`` at 810da17
in run 46's build folder, which make rebuilt from the ECO fix stage on
(runs/run47_signoff_report.txt). The stage again gave four new SRAM loads
a diode each, now beside their legal places, and macro-diodes passes with
all 4,678 pins. Sign-off printed ``SIGNOFF PASS ink_renderer: 29 passed``;
the worst slow setup slack fell from +0.058 to +0.021 ns, on the path
from g_pair[3].u_merge.release_slot[1] to g_bank[3].u_overlay A_DIN[54],
the end of the long rebuffer chain that the README lists; hold, power
(54.61 mW), cells and area are as in run 46. antenna-gds on run 47's GDS lists the same flop at 200.2 on Metal4 and nothing else.
