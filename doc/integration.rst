.. ============================================================================
.. integration.rst : placing and connecting ink_renderer in the chip
.. ============================================================================

==============================
ink_renderer integration notes
==============================

1 Block
=======

ink_renderer is the pen ink renderer of the e-paper display controller. It
takes pen samples from the touch controller on a 64-bit stream, draws them
into a 256 x 128 pixel ink window held in eleven SRAMs, and replaces the
display pipeline's drive codes for the window pixels that run an ink
waveform. It is delivered as one flat hard block in IHP SG13G2 at 116 MHz,
with full scan, memory BIST and a JTAG TAP.

The figures in these notes are those of run 41, which builds the gated
subtrees of releases 1.1 and 1.2 with the clock-tree flow of section 4.1.
Run 41 is a clean run of commit ce18c8d, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder and
THREADS at 8. Commit ce18c8d has the RTL of 3e4405e and a new clock-tree
flow. The sign-off of run 41 printed ``SIGNOFF PASS ink_renderer: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``, the
project's own checks ended with ``own-checks: 0 of 9 failed`` (the total
power of bist-power printed OPEN on its tb/pending row), and ``make
handoff`` printed ``handoff: 13 passed, 0 failed``. The worst setup slack
is +0.055 ns at the slow corner.

Run 43, a clean run of commit 10434de, which rewrote only comments of that
flow, gave the same stage results and sign-off figures as run 41, so every
figure here holds for both. On run 43's build folder, ``signoff run
--release`` at commit f3266d4, release 1.3, printed ``SIGNOFF PASS
ink_renderer: 30 passed; not applicable: frozen, rebuilt, levels, faults``
with run 43's record compared.

Release 1.0 is commit 925cbf5 on main, signed off by run 20, a clean run of
603fe5b. The tables of power, IR drop, current density and clock arrivals
give its figures beside run 41's.

1.1 Outline
-----------

The origin is the south-west corner of the die. The outline and its main
figures are given below.

==================  ================================================================
Figure              Run 41
==================  ================================================================
Die                 2,952 x 1,968 um (3:2)
Core                x 30.24 to 2,921.76 um, y 30.24 to 1,935.36 um
                    (2,891.52 x 1,905.12 um, 504 rows)
Keep-out            x 2,602 to 2,952 um, y 1,668 to 1,968 um (350 x 300 um)
Standard cells      76,790 cells (1,224,422 um2) and 215,625 filler cells
SRAM macros         11 (1,449,899 um2)
Utilization         49.3% of the core less the keep-out
==================  ================================================================

1.2 Keep-out and metal stack
----------------------------

The keep-out at the north-east corner is reserved for the PLL. The block
places no row, cell, signal wire or supply shape in it on any layer below
TopMetal2, and uses no TopMetal2 anywhere, so the chip may use every layer
inside the keep-out. In run 41 the layout check found 0 instances and 0
shapes below TopMetal2 in the keep-out and 0 shapes on TopMetal2 or TopVia2
in the block, and a read of the GDS found only the cell boundary inside the
keep-out.

Over the rest of the block the chip may route on TopMetal2 only. The block
uses the metal stack as follows.

===========  ==================================================  ====================
Layer        Use in the block                                    Chip over the block
===========  ==================================================  ====================
Metal1       standard-cell rails and pins                        no
Metal2       signals, north and south pins                       no
Metal3       signals, west pins                                  no
Metal4       signals, SRAM supply pins                           no
Metal5       signals, east-west supply straps                    no
TopMetal1    north-south supply straps and the ten supply taps   no
TopMetal2    not used                                            signals and supplies
===========  ==================================================  ====================

TopMetal1 carries the block's grid and is reached only at the taps of section
3.1. No signal of run 41 lies above Metal5 and no supply shape above
TopMetal1.

2 Pins
======

Each signal pin is a 0.26 x 1.0 um rectangle at the die edge, on Metal2 on
the north and south edges and on Metal3 on the west edge, at a pitch of
4.8 um. On the west edge the centres sit on the 0.42 um Metal3 track grid,
so there adjacent pins are 4.62 or 5.04 um apart. The east edge has no pin.
Within a group the ports run in bus order, west to east on the north and
south edges and south to north on the west edge. The abstract obstructs all
layers up to TopMetal1 inside the outline except the keep-out, so the chip
reaches each pin from outside the block on the pin's layer.

The pins are grouped by interface as listed below. The positions are the
pin centres along the edge. The pins of run 41 lie exactly where those of
release 1.0 (run 20) lie.

====================  ====================================  ======  =========  =====  =========================
Interface             Ports, in order                       Edge    Layer      Pins   Centres, run 41 (um)
====================  ====================================  ======  =========  =====  =========================
Pen stream            pen_clk, pen_rst_n, pen_valid,        west    Metal3     68     y 1,059.24 to 1,380.96
                      pen_ready, pen_data[0] to [63]
Pixel stream          pix_valid, pix_sof, pix_sol,          south   Metal2     22     x 1,425.60 to 1,526.40
                      pix_level, pix_code, drv_valid,
                      drv_sof, drv_sol, drv_code
Scan                  test_mode, scan_en, scan_in[0] to     north   Metal2     18     x 1,140.00 to 1,221.60
                      [7], scan_out[0] to [7]
TAP                   tck, tms, tdi, tdo, trst_n            north   Metal2     5      x 1,820.64 to 1,839.84
Core clock, reset     core_rst_n, core_clk                  north   Metal2     2      x 2,592.48 and 2,597.28
Supply taps           VDD_tap0 to 4, VSS_tap0 to 4          south,  TopMetal1  10     section 3.1
                                                            west
====================  ====================================  ======  =========  =====  =========================

The centre of the core_clk pin lies 4.72 um west of the keep-out, so a clock
from the PLL there reaches it along the north edge. The ports and their
functions are given in the ink_renderer interface, section 1.

3 Power
=======

3.1 Supply taps
---------------

The grid has Metal1 rails, Metal5 straps from west to east (2.2 um wide at a
45.36 um pitch) and TopMetal1 straps from south to north (14 um wide at a
60.48 um pitch, 48 of each net), with VDD and VSS straps in pairs. It is fed
only through ten TopMetal1 block pins. Three VDD and three VSS taps lie on
the south edge, centred on 0.25, 0.50 and 0.75 of the die width, with VDD
west and VSS east of a 20 um gap. Two of each lie on the west edge at 0.12
and 0.24 of the die height, with VSS 30 um above VDD.

A south tap is a 330 x 26.6 um bar in the core margin, and the TopMetal1
straps of its net above it are extended down onto it. A west tap is a 20 um
wide bar from the edge to the nearest TopMetal1 strap of its net, and each
VDD bar passes the first VSS strap through a gap. The Metal5 straps carry
the current east to the TopMetal1 straps that no tap feeds. The grid and
the taps of run 41 are those of release 1.0 (run 20). The pins of run 41
are listed below.

==========  =====  ======  ==========================  ==========================================
Pin         Net    Edge    Pin box x, y (um)           TopMetal1 straps fed, run 41
==========  =====  ======  ==========================  ==========================================
VDD_tap0    VDD    west    0 to 10, 226.16 to 246.16   1, bar from x = 0 to 67.24 um
VSS_tap0    VSS    west    0 to 10, 256.16 to 276.16   1, bar from x = 0 to 47.24 um
VDD_tap1    VDD    west    0 to 10, 462.32 to 482.32   1, bar from x = 0 to 67.24 um
VSS_tap1    VSS    west    0 to 10, 492.32 to 512.32   1, bar from x = 0 to 47.24 um
VDD_tap2    VDD    south   398 to 728, 0 to 26.6       5
VSS_tap2    VSS    south   748 to 1,078, 0 to 26.6     6
VDD_tap3    VDD    south   1,136 to 1,466, 0 to 26.6   6
VSS_tap3    VSS    south   1,486 to 1,816, 0 to 26.6   5
VDD_tap4    VDD    south   1,874 to 2,204, 0 to 26.6   5
VSS_tap4    VSS    south   2,224 to 2,554, 0 to 26.6   5
==========  =====  ======  ==========================  ==========================================

3.2 Connection to the pad ring
------------------------------

The pad ring's supply arrives at the south-west corner, which the taps face.
The chip runs VDD and VSS from the pad ring to each of the ten pins at the
block edge, and all ten must be connected. The block's IR analysis takes
each tap as an ideal source, and its budget of section 3.3 is the whole
drop allowed to the block, measured from its taps. Any drop in the chip's
feed from the pad ring to the taps therefore comes on top of the block's
figures. At the fast-ink burst of section 3.4 the block draws
54.55 mW / 1.2 V = 45.5 mA on average on each rail in run 41 (57.0 mA in
release 1.0).

3.3 IR drop and current density
-------------------------------

Static IR drop must stay within 2% per rail at 1.25 times peak power, which
is 1.6% (19 mV of 1.2 V) at the peak power that sign-off measures. DC
current density on each supply wire and via must stay under 70% of the
technology LEF's limit. The figures of run 41 and of release 1.0 (run 20)
at the fast-ink burst and the BIST run are given below.

========================  ================  ======================================  ======================================
Figure                    Limit             Run 41                                  Release 1.0, run 20
========================  ================  ======================================  ======================================
Static IR drop, VDD       1.6% (19 mV)      0.35% (4.25 mV) at (2425, 980) um       0.42% (5.09 mV) at (2466, 352) um
Static IR drop, VSS       1.6% (19 mV)      0.32% (3.86 mV) at (1348, 1497) um      0.42% (5.03 mV) at (1141, 1134) um
Current density, worst    70% of LEF limit  20.9% (VSS, Metal1)                     26.1% (VDD, Metal1)
Static IR drop, BIST run  1.6% (19 mV)      0.39% (4.63 mV, VDD) at (2425, 980) um  0.44% (5.27 mV, VDD) at (2466, 352) um
========================  ================  ======================================  ======================================

The worst current density of each supply layer at the fast-ink burst, the
worst of VDD and VSS, is given below as a share of the technology LEF's
limit. The via figures are per cut.

===========  ============  ===========================  ===========================
Layer        LEF limit     Run 41                       Release 1.0, run 20
===========  ============  ===========================  ===========================
Metal1       1 mA/um       0.209 mA/um, 20.9% (VSS)     0.261 mA/um, 26.1% (VDD)
Via1-Via4    0.4 mA        0.0258 mA, 6.5% (VDD)        0.0347 mA, 8.7% (VSS)
Metal4       2 mA/um       0.0239 mA/um, 1.2% (VSS)     0.0305 mA/um, 1.5% (VSS)
Metal5       2 mA/um       0.202 mA/um, 10.1% (VSS)     0.258 mA/um, 12.9% (VSS)
TopVia1      1.4 mA        0.0360 mA, 2.6% (VSS)        0.0450 mA, 3.2% (VSS)
TopMetal1    15 mA/um      0.301 mA/um, 2.0% (VDD)      0.361 mA/um, 2.4% (VDD)
===========  ============  ===========================  ===========================

3.4 Power
---------

Peak power is the fast-ink burst of the testbench's workload run, with all
lanes writing, every window pixel in transition and all SRAMs active. The
BIST run is the memory BIST in mode mbist. Both were measured on the final
netlist of each run at the typical corner (typ_1p20V_25C) with activity from
a simulation without cell delays, so glitch power is left out. The figures
of run 41 and of release 1.0 (run 20) are given below.

===============  ================  ================  ================  ================
Figure (mW)      Fast-ink burst,   Fast-ink burst,   BIST run,         BIST run,
                 run 41            release 1.0,      run 41            release 1.0,
                                   run 20                              run 20
===============  ================  ================  ================  ================
Total            54.55             68.35             56.40             65.12
Clock network    14.49             28.68             12.07             21.30
Sequential       18.64             18.04             9.83              9.30
Combinational    11.07             11.28             3.05              3.06
SRAM macros      10.35             10.35             31.46             31.46
Leakage          0.020             0.025             0.020             0.025
Activity window  153.1 to 371.7    153.1 to 371.7    105 to 225 us     105 to 225 us
                 us of the         us of the         of the BIST       of the BIST
                 workload test     workload test     test (BIST        test (BIST
                                                     groups 0 to 2)    groups 0 to 2)
===============  ================  ================  ================  ================

In run 41 the BIST run draws more in total than the burst (56.40 against
54.55 mW), because the gated subtrees take more off the burst's clock
network power than off the BIST run's. Its SRAM power is 3.04 times the
burst's, as in release 1.0, where the BIST run drew less in total than the
burst. The BIST power check holds the BIST run to the burst's limits of IR
drop and current density on the supply grid (BIST run on the supply grid,
section 2), and to the burst's total power. In run 41 it passed the first
two and printed OPEN rather than FAIL on total power, 1.86 mW over the
burst, because tb/pending holds that rule as open. Release 1.0 passed all
three. Under the BIST run's activity the static IR drop of run 41 is 0.39%
(4.63 mV) on VDD and 0.35% (4.16 mV) on VSS, and the worst current density
is 21.4% of the LEF limit (VSS, Metal1). In release 1.0 these were 0.44%
(5.27 mV), 0.35% (4.20 mV) and 24.9% (VDD, Metal1). SRAM power is printed by
that check and not judged.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

The three clocks are asynchronous to each other. Their sources and periods
are given below.

=========  ===============================  ==============  =============  =========
Clock      Source                           Pin             func, mbist    shift
=========  ===============================  ==============  =============  =========
core_clk   panel pixel-clock PLL            north, beside   8.62 ns        50 ns
                                            the keep-out
pen_clk    touch controller                 west            20 ns          50 ns
tck        JTAG                             north           50 ns          50 ns
=========  ===============================  ==============  =============  =========

In release 1.1 core_clk reaches its registers through gated subtrees
(ink_renderer specification, section 9.2). Each clock gate is placed at the
centre of its registers and drives them through a driver and load-sized
leaf buffers of its own, so its subtree switches only in the cycles that
the gate passes. The free registers of each branch get the same subtrees
under a head buffer. Release 1.0 gave every gate a tree of its own from
where the placer put it.

Run 41 builds these subtrees with the clock-tree flow of ce18c8d
(ink_renderer specification, sections 9.2 and 9.5). A clock pin whose
slew exceeds 0.12 ns at the slow corner has its driver sized up, or split
where the largest driver is not enough, and only a pin still over the
limit after that gets a buffer of its own. The ECO stage then balances the
branches again on the extracted routes at the slow corner. In run 41 the
tree stage gave no clock pin a buffer of its own (7 drivers were sized up
and 2 split), and the ECO stage sized up 12 clock drivers and gave one
clock net a pin buffer. The project's own clock-tree check found the
core_clk registers arriving between 3.233 and 3.679 ns at the slow corner
(mean 3.450 ns). This register arrival spread of 0.446 ns is within the
check's limit of 0.6 ns, and is 0.303 ns at the typical corner and
0.214 ns at the fast corner.

Each port budget of section 4.3 is counted from the rising edge of its clock
at the block's registers, taken at the mean clock arrival of the registers
that the ports reach. The arrivals below are counted from the block's clock
pin and include its tree. A chip flop that exchanges data with the block and
is clocked at the same moment as these registers sees the budgets unchanged,
and any difference between the two comes off the budgets. The spread is the
largest distance of one port register from the mean at the slow corner.
Each clock has a row for run 41 and one for release 1.0 (run 20).

=========  ====  ===========  ===========  ===========  ===============  ==============
Clock      Run   Slow (ns)    Typical      Fast (ns)    Spread, slow     Port registers
                              (ns)                      (ns)
=========  ====  ===========  ===========  ===========  ===============  ==============
core_clk   41    3.286        2.080        1.413        0.196            36
core_clk   20    3.257        2.088        1.445        0.307            36
pen_clk    41    0.926        0.580        0.379        0.036            437
pen_clk    20    1.033        0.661        0.444        0.054            436
tck        41    0.702        0.442        0.290        0.026            21
tck        20    0.883        0.562        0.382        0.008            21
=========  ====  ===========  ===========  ===========  ===============  ==============

All arrivals are in mode func. In run 41 the core_clk spread is that of
g_bank[0].u_phase.partial[4], which is clocked after the mean. In release
1.0 it was that of g_pair[3].u_merge.read_data_cov[7], which was also
clocked after the mean. No port register of either run is over the 0.5 ns
that sign-off allows.

4.2 Resets
----------

Each domain has an active-low reset pin (core_rst_n, pen_rst_n, trst_n). A
reset is asserted asynchronously and released through a two-stage
synchronizer in its clock, so the domain leaves reset after the second
rising edge that follows the pin's release. The minimum lengths below are
derived in the ink_renderer specification, section 2.2, and hold at the
nominal clock periods.

===========  ===========  ==========================================
Reset        Minimum      Equivalent
===========  ===========  ==========================================
core_rst_n   100 ns       12 core_clk cycles (5 pen_clk, 2 tck)
pen_rst_n    43.1 ns      3 pen_clk cycles (7 core_clk)
trst_n       34.5 ns      1 tck cycle
===========  ===========  ==========================================

tck must run while core_rst_n is asserted, or the TAP cannot see the core
reset. When tck is stopped, trst_n must be asserted together with
core_rst_n. Each reset may otherwise be asserted alone or with the others,
in any state.

4.3 Modes and port budgets
--------------------------

The sign-off modes are set by two pins and by the BIST engine, as listed
below.

=======  =========  =======  ======================  ============================================
Mode     test_mode  scan_en  SRAM inputs             Clocks
=======  =========  =======  ======================  ============================================
func     0          0        functional              core_clk 116 MHz, pen_clk 50 MHz, tck 20 MHz
shift    1          free     disabled                all three at 20 MHz
mbist    0          0        from the BIST engine    as func
=======  =========  =======  ======================  ============================================

The budgets below are the delays outside the block, in ns, as the
constraints of each mode set them. Each input is timed for setup with the
delay given and for hold with 0 ns, and each output likewise. A reset is
also bounded by the delay in parentheses from its pin to the registers of
its domain, and has no hold check. All paths are timed on the rising edge
of the clock named, with 0.25 ns of setup and 0.05 ns of hold uncertainty,
5% derates on cells and nets, sg13g2_buf_4 driving each input and 20 fF on
each port.

=======================  ==========  =====  ==================  ==================
Ports                    Clock       Dir    func, mbist (ns)    shift (ns)
=======================  ==========  =====  ==================  ==================
pix_*                    core_clk    in     3.9                 25
drv_*                    core_clk    out    4.3                 25
pen_valid, pen_data      pen_clk     in     8.0                 25
pen_ready                pen_clk     out    8.0                 25
tms, tdi                 tck         in     25                  25
tdo                      tck         out    25                  25
scan_in[0] to [6]        core_clk    in     4.31                25
scan_out[0] to [6]       core_clk    out    4.31                25
scan_in[7]               pen_clk     in     10                  25
scan_out[7]              pen_clk     out    10                  25
scan_en                  core_clk,   in     held at 0           25 on each clock
                         pen_clk
core_rst_n               core_clk    in     4.31 (8.62)         25 (50)
pen_rst_n                pen_clk     in     10 (20)             25 (50)
trst_n                   tck         in     25 (50)             25 (50)
test_mode                static      in     held at 0           held at 1
=======================  ==========  =====  ==================  ==================

test_mode and scan_en must be 0 in functional operation.

4.4 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001 and is reset to IDCODE. Registers shift least significant bit
first. The instructions are listed below.

=======  ============  ========  ======================================================
IR       Instruction   DR bits   Captures
=======  ============  ========  ======================================================
0001     IDCODE        32        0x1C8A_0001
0100     MBIST_CTRL    8         {7'b0, pending}, and Update-DR with bit 0 at 1 sends
                                 one BIST start request
0101     MBIST_STATUS  32        BIST status (section 4.6)
0110     INK_STATUS    32        INK_STATUS (ink_renderer interface, section 4.2)
others   BYPASS        1         0
=======  ============  ========  ======================================================

tdo comes from a register loaded at the rising edge of tck with the bit that
the standard's falling-edge TDO would show next. It is therefore half a tck
period ahead of the standard, and the chip's top-level TAP must retime it on
the falling edge at the pad. The block's tdo path has half a tck period
(25 ns) to that retiming flop. tdo is 0 outside Shift-IR and Shift-DR, and
the block has no output enable for it. After trst_n rises the controller
leaves Test-Logic-Reset no earlier than the third rising edge of tck, and
tms is ignored at the first two edges.

4.5 Scan
--------

test_mode is static and is held at 1 for scan shift and capture. With
test_mode at 1 each reset pin drives its domain's resets directly, without
the synchronizer, so the tester must hold the reset pins high while it
shifts. The SRAMs are disabled at the same time and take no part in scan.
scan_en selects shift and is also the test enable of all 453 clock gate
cells, which are the 225 clock gates of the synthesized netlist and the
copies that the gated subtrees add, so shifting clocks all scan flops. The
shift mode times both shift and capture at 20 MHz, and the func mode covers
the capture paths at speed.

Chains 0 to 6 are clocked by core_clk and chain 7 by pen_clk, so no chain
crosses a clock domain. Chain n runs from scan_in[n] to scan_out[n]. The
TAP's registers stay off the chains because the TAP controls the test. The
chains of run 41 are given below.

=======  ==========  ============================
Chain    Clock       Flops, run 41
=======  ==========  ============================
0        core_clk    1,249
1        core_clk    1,249
2        core_clk    1,249
3        core_clk    1,249
4        core_clk    1,249
5        core_clk    1,248
6        core_clk    1,248
7        pen_clk     451
=======  ==========  ============================

The chains hold 9,192 of the block's 9,315 registers. Twelve synchronizer
first stages are on the chains, none of them at a chain end. A full load of
the longest chain takes 1,249 shift cycles, 62.45 us at 50 ns. In run 41
each chain of the final netlist shifted 0 and 1 through all of its flops.

4.6 Memory BIST
---------------

The BIST engine runs March C- on the eleven SRAMs in four groups and takes
17,920 access cycles plus a few cycles around each group, about 155 us at
116 MHz. It is started and read through the TAP in the following steps.

====  ============================================================  ==========================================
Step  Action                                                        Condition
====  ============================================================  ==========================================
1     Disable the window (CTRL bit 0 at 0, written through the      INK_STATUS bit 0 (window_enable) is 0,
      pen stream), write no waveform table, and wait for the ink    bit 3 (clear_busy) is 0 and bit 4
      pipeline to go idle                                           (pipe_idle) is 1
2     Load IR 0100 (MBIST_CTRL), shift 8 bits with bit 0 at 1       the captured bit 0 (pending) shifted out
      and pass Update-DR                                            is 0, or the request is dropped
3     Wait about 155 us
4     Load IR 0101 (MBIST_STATUS) and read it until busy (bit 0)    busy reads 0
      is 0
5     Read the result                                               done (bit 1) is 1, refused (bit 4) and
                                                                    abort (bit 3) are 0
6     Rewrite the waveform table in full and clear the window       before the window is enabled again
====  ============================================================  ==========================================

fail (bit 2) at 1 shows that a compare failed. Bits 8 to 5 then give the
index of the first failing macro (0 to 3 overlay, 4 to 7 phase, 8 defer, 9
and 10 waveform tables) and bits 17 to 9 the address of its first failing
read. The run tests all groups to the end after a failure. Each status bit
reaches tck through a two-stage synchronizer within three tck cycles, so a
word read while busy is 1 can mix old and new bits. A start that is not
allowed is refused, and a core reset during a run stops it and sets abort.
The run destroys the memories' contents.

4.7 SRAM clock advance
----------------------

The SRAM clock pins are fed from the core_clk pin by a tree of their own and
are clocked about 1.0 ns before the registers they exchange data with, so
that the SRAM inputs meet hold. In release 1.1 each SRAM's A_BIST_CLK pin
shares the SRAM tree and the net of its A_CLK pin, because the macros' views
time A_DOUT from A_CLK alone while the macro runs from A_BIST_CLK under
BIST. Release 1.0 left A_BIST_CLK on the register tree. The advance is
internal to the block and needs nothing from the chip beyond the single
core_clk pin. In run 41's flow the ECO stage reduces the advance of an
SRAM branch that leads its registers by more than 1.08 ns on average on
the extracted routes, with delay cells at the branch head (ink_renderer
specification, section 9.5). The figures of the advance on the routed
design of run 41 and of release 1.0 (run 20) are given below.

=========  ====  ======================  ======================  ======================  ===========
Corner     Run   A_CLK arrival (ns)      Their registers (ns)    Advance (ns)            Mean (ns)
=========  ====  ======================  ======================  ======================  ===========
slow       41    2.138 to 2.399          3.237 to 3.391          0.975 to 1.149          1.037
slow       20    2.404 to 2.569          3.015 to 3.710          0.498 to 1.141          0.878
fast       41    0.962 to 1.106          1.399 to 1.465          0.359 to 0.461          0.414
fast       20    1.072 to 1.185          1.340 to 1.665          0.204 to 0.480          0.379
=========  ====  ======================  ======================  ======================  ===========

5 Hand-off views
================

5.1 Views
---------

``make handoff`` places the views of the final layout in
``build/flow/handoff/``. They contain the following.

=====================  ===========================================================================
View                   Content
=====================  ===========================================================================
GDS                    the routed layout with the kit's standard-cell and SRAM layouts merged
                       in, top cell ink_renderer, filler cells placed, no TopMetal2 or TopVia2
Abstract LEF           CLASS BLOCK, size 2,952 x 1,968 um, the 115 signal pins and the ten
                       tap pins (VDD_tap0 to 4, VSS_tap0 to 4) with their shapes, and
                       obstructions on Metal1 to TopMetal1 outside the keep-out
Liberty, slow          timing model of the block in mode func at slow_1p08V_125C (SRAMs at
                       slow_1p08V_125C), from the routed netlist and the slow SPEF
Liberty, typical       the same at typ_1p20V_25C, from the nominal SPEF
Liberty, fast          the same at fast_1p32V_m40C (SRAMs at fast_1p32V_m55C), from the fast SPEF
Netlist                the final gate-level Verilog with the stitched chains, the 11 SRAM
                       instances and the filler cells
SPEF                   one per corner from the final layout, nominal, slow (capacitance x 1.12)
                       and fast (capacitance x 0.88)
SDC                    one per mode (func, shift, mbist), with the clocks, port budgets, case
                       analysis, uncertainties, derates and exceptions of that mode, and each
                       budget tied to the register clock pin at its clock's mean arrival
Tap list               the ten supply pins with net, edge and pin box, as in section 3.1
=====================  ===========================================================================

The models' port figures beside the flat sign-off figures are in
``model_vs_flat.txt`` in the same folder. All arcs of the models are
referred to the rising edge at the clock pin, with the block's clock tree
inside it.

The figures of run 41 are given below in ns. Model and Flat are the slow
corner's, and the last three columns give the model less the flat figure
at each corner. An input's figures are its setup and hold requirements, and
an output's are its latest (max) and earliest (min) clock-to-output delays.
The models are optimistic against the flat analysis at every figure except
the earliest tdo output, by up to 0.418 ns at slow. Part of each difference
is the sg13g2_buf_4 that the flat analysis places on every input, because
the views are written without the SDC's driving cells.

============  ========  ===========  ======  ======  ======  ======  ======
Port          Clock     Check        Model   Flat    Slow    Typ     Fast
============  ========  ===========  ======  ======  ======  ======  ======
pen_valid     pen_clk   setup         1.351   1.604  -0.253  -0.251  -0.253
pen_valid     pen_clk   hold         -0.024   0.194  -0.218  -0.152  -0.112
pen_data[0]   pen_clk   setup         0.138   0.377  -0.239  -0.244  -0.250
pen_data[0]   pen_clk   hold          0.064   0.275  -0.211  -0.148  -0.109
pix_valid     core_clk  setup        -2.101  -1.696  -0.405  -0.347  -0.320
pix_valid     core_clk  hold          2.208   2.522  -0.314  -0.215  -0.158
pix_level[7]  core_clk  setup        -2.054  -1.655  -0.399  -0.344  -0.318
pix_level[7]  core_clk  hold          2.161   2.470  -0.309  -0.211  -0.157
tdi           tck       setup         1.368   1.566  -0.198  -0.224  -0.243
tdi           tck       hold         -0.487  -0.182  -0.305  -0.198  -0.134
scan_in[0]    core_clk  setup        -1.854  -1.436  -0.418  -0.354  -0.321
scan_in[0]    core_clk  hold          1.970   2.282  -0.312  -0.215  -0.158
pen_ready     pen_clk   output, max   2.172   2.450  -0.278  -0.168  -0.101
pen_ready     pen_clk   output, min   2.158   1.768   0.390   0.250   0.164
drv_valid     core_clk  output, max   3.913   4.240  -0.327  -0.203  -0.131
drv_valid     core_clk  output, min   3.881   3.804   0.077   0.050   0.038
drv_code[3]   core_clk  output, max   3.822   4.144  -0.322  -0.201  -0.130
drv_code[3]   core_clk  output, min   3.802   3.729   0.073   0.047   0.036
tdo           tck       output, max   1.906   2.253  -0.347  -0.204  -0.119
tdo           tck       output, min   1.892   2.024  -0.132  -0.071  -0.033
scan_out[0]   core_clk  output, max   4.060   4.395  -0.335  -0.210  -0.136
scan_out[0]   core_clk  output, min   4.049   3.964   0.085   0.056   0.044
============  ========  ===========  ======  ======  ======  ======  ======

5.2 Notes on the views of run 41
--------------------------------

The views of run 41 were read for these notes, and show the following
points that the chip must allow for.

- The abstract obstructs Metal1 to TopMetal1 over the outline less the
  keep-out, with two rectangles on each layer (0, 0 to 2,952, 1,668 um and
  0, 1,668 to 2,602, 1,968 um). The keep-out is open on every layer, as in
  the layout.
- The Liberty models list the ten tap pins as plain input pins without a
  pg_pin group, and the netlist has no supply ports.
- The models have no arcs on scan_en and test_mode, because they are written
  in mode func. Shift and mbist are covered by the netlist with the SPEF and
  the SDC of those modes.
- pen_data[47:42] and pen_data[60:56] have no arcs, because the block does
  not read them.
- Sign-off's DRC ran 590 KLayout rules with no marker but did not check
  density, did not run the kit's extra rules, and took the SRAMs as black
  boxes, as LVS did too.
