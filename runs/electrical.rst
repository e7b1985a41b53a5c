.. ============================================================================
.. electrical.rst : slew and capacitance closure, runs 12 to 14
.. ============================================================================

==========================================
Electrical closure: slew and capacitance
==========================================

1 Before
========

Run 12's sign-off left slew on 39 pins at the slow corner and capacitance
on 14 (runs/run12_signoff_report.txt)::

    fail slew/func/slow_1p08V_125C: 39 pins over; worst g_bank[0].u_overlay.u_sram/A_BIST_ADDR[8] 1.399 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 14 pins over; worst wire35224/X 344 fF (at most 300), fanout35211/X 340.9 fF (at most 300)
    fail capacitance/func/typ_1p20V_25C: 5 pins over; worst u_defer.u_sram/A_DOUT[27] 76.85 fF (at most 64)

The BIST address nets ran from u_mbist in the north band to three macros
each without a repeater. Measured on run 12's final DEF, the longest
(net32475, A_BIST_ADDR[7] of banks 1 to 3) was 1,695.6 um of wire.

2 Causes
========

Three causes were found.

- The estimates that the global-route repair read took Metal5 at 0.086
  fF/um, against 0.187 extracted, and long nets run on Metal5, so the repair
  saw half their load (runs/closure.rst, section 1). The BIST nets were
  left as they were and then read 1.34 times their estimated slew at the
  median.
- The ECO judged the buffers it added as wire load models and then routed
  the whole design again, which lengthened nets after their repair. The two
  buffers over their 300 fF limit came from that repair.
- The defer bank's read-data registers (u_bank_ctrl.defer_rdata) had no
  region, so DOUT[26] and DOUT[27] ran to registers placed by timing alone.
  The plan puts every read-data register within 60 um of its DOUT pins
  (architecture plan, section 7), as the overlay and phase banks were.

3 Fixes
=======

- Fitted layer capacitance in every estimate, and design repair at global
  route with 25% slew and 20% capacitance margins and wires of at most
  600 um (flow/settings.tcl, Global route). The BIST buses get their
  repeaters there, along the routed path, before the detailed route.
- One detailed route, and an ECO that routes only the nets it touches.
- Read-data regions for the defer bank (64 registers) and for each
  waveform table (32 registers of u_scan.g_dout), four rows beside the DOUT
  edge. The macro stage reports each region's reach from the DOUT pins::

      read_data_defer: 64 registers, 27.9 um from DOUT
      read_data_table_0: 32 registers, 28.6 um from DOUT
      read_data_table_1: 32 registers, 26.5 um from DOUT

- After the repairs of run 13 two kinds of pin were left over: five
  register clock pins behind one tree buffer that the tree builder had
  placed in the south band (its leaf routed round bank 2 at 233 fF, 173 ps
  at typical against 150), and an SRAM data pin driven by a
  sg13g2_o21ai_1 (0.61 ns), which has no stronger size. The ECO now puts
  one buffer beside the pins of each such net (clock pins over 0.17 ns at
  slow, SRAM inputs over 0.54 ns). Run 14 added 3 clock pin buffers (11
  pins) and 7 SRAM pin buffers (15 pins).

4 Figures after
===============

The table compares run 12's sign-off with those of runs 13 and 14 (build
folder c1, the closure flow before and after the ECO's pin buffers) and
run 15 (the clean run of commit 99f4b80).

==================================  ============  ============  ============  ============
Figure                              Run 12        Run 13        Run 14        Run 15
==================================  ============  ============  ============  ============
Slew pins over, slow / typ / fast   39 / 5 / 4    1 / 0 / 0     0 / 0 / 0     6 / 0 / 0
Capacitance pins over, slow         14            0             0             0
Worst SRAM BIST pin slew, slow      1.399 ns      under 0.595   under 0.595   0.753 ns
Longest BIST data or address net    1,695.6 um    697.1 um      not measured  656.8 um
Defer DOUT[27] load, typical        76.85 fF      under 64 fF   under 64 fF   under 64 fF
Clock pin slew, typical             128 ps        172.6 ps      under 150 ps  131.5 ps
==================================  ============  ============  ============  ============

Run 15's six pins are BIST data inputs of bank 3 (five of
g_bank[3].u_overlay, one of g_bank[3].u_phase). The
ECO had put buffers on other SRAM pins, judged on wire load models for the
nets it changed, and these were not over the limit in its view. The ECO
fix stage buffers such pins on the routed parasitics (runs/closure.rst,
section 5, run 16).

5 Run 18: SRAM output load
==========================

Run 18, the clean run of 97dd424, failed only the electrical check, on one
SRAM output in func, shift and mbist mode (runs/run18_signoff_report.txt)::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_defer.u_sram/A_DOUT[4] 66.03 fF (at most 64)

The read-data region holds the defer bank's registers in the rows beside
its DOUT edge, but not each register beside its own pin, and two merge
gates of u_defer read DOUT[4] as well. The register and both gates sat
about 190 um along the edge from the pin (57.7 fF of wire). The flow's
own extraction saw the same pin at the ECO fix stage.

The ECO fix stage now reads each SRAM output's routed load at both
corners and gives one over 58 fF a sg13g2_buf_4 for all its loads, placed
30 um towards them (commits cda8311 and 603fe5b). Run 18b is run 18's
database with that stage alone run again on a clone of 97dd424 that held
the new ECO fix script. It buffered five outputs, as listed below.

=====================================  ===========  =====
SRAM output                            Load (fF)    Loads
=====================================  ===========  =====
g_bank[1].u_phase.u_sram/A_DOUT[57]    64.6         3
u_defer.u_sram/A_DOUT[34]              63.4         3
u_defer.u_sram/A_DOUT[35]              58.7         3
u_defer.u_sram/A_DOUT[4]               66.0         3
u_defer.u_sram/A_DOUT[3]               58.7         3
=====================================  ===========  =====

Sign-off's electrical, slack and clocks checks then passed on run 18b
(28, 60 and 33 items), with setup at +0.068 ns at slow and hold at
+0.084 ns at fast, as in run 18. Run 18b is not a clean run, and only those
three checks were run on it.

Run 20, the clean run of 603fe5b, buffered one SRAM output in that stage
(u_defer.u_sram/A_DOUT[9], 61.6 fF), and its electrical check passed with
no slew, capacitance or fanout item open in any mode or corner.
