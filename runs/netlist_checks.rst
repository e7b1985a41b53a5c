.. ============================================================================
.. netlist_checks.rst : reset, TAP and BIST simulations of run 12's netlist
.. ============================================================================

==================================
Simulations of the routed netlist
==================================

Two of the project's own checks simulate the final routed netlist of run 12
(build/r8/views/ink_renderer.v, 77,411 cells, 9,187 flops, 11 SRAM macros)
in Icarus Verilog 13 with the kit's cell models compiled with FUNCTIONAL.
Both drive the block only through its ports. Every figure below comes from
that netlist unless a copy of it is named.

1 Four-state reset check
========================

1.1 Method
----------

scripts/xcheck.sh runs tests/xcheck/xcheck_tb.sv with the kit's SRAM models.
All three resets are asserted at time 0 and held for the minimum lengths of
the ink_renderer specification (section 2.2), 12 core_clk, 3 pen_clk and 1
tck cycles, while every clock runs. The data inputs are held at 0, and
test_mode and scan_en at 0. The run lasts 3,000 ns, about 335 core_clk
cycles after the core reset is released. Two rules must hold.

- No control output (drv_valid, drv_sof, drv_sol, drv_code, pen_ready, tdo)
  is unknown at any falling edge of its clock, nor at 1 ns, before the
  first edge.
- At the end of the run, every flop of the netlist holds a known value,
  except the flops of the registers in tests/xcheck/unreset_registers.txt.

The flop probes are written for each netlist by tests/xcheck/flop_probes.py
from the instance names, which keep Yosys's register names
(``u_mbist.running$_DFF_PN0_``). An entry of the list that names no
register of the netlist fails the check, so a renamed register cannot stay
hidden behind an old entry.

1.2 Choice of rule
------------------

The earlier check looked only at the outputs, and a missing reset showed
there only in an output register. An unreset register that holds its value
(an enable, a state machine, a counter, a sticky flag) stays unknown with
known inputs wherever it sits, whether or not a port shows it during the
run. The flop rule catches it directly. An unknown that spreads from such a
register into reset flops downstream is caught the same way.

A register that is loaded every cycle from defined logic becomes known at
the first clock edge in reset, in silicon as in the simulation, because the
reset lengths are counted in running clock cycles. Such a register is not
reported, and needs no reset while the clocks run in reset.

The fan-in cone of the control outputs was not used as the set to check.
tdo reads both status words and drv_code reads SRAM data, so the cone holds
almost every flop and would need the same list of data registers. A rule
that an unknown must reach a port within N cycles was not used either,
because an idle run reads no status word. Both faulty control registers in
section 4 left every output sample known.

1.3 Registers left unknown
--------------------------

On run 12's netlist 7,587 of the 9,187 flops are unknown at the end of the
run, all of them in the 101 listed registers. Each is data that a reset
valid bit, a FIFO pointer or a TAP capture state qualifies. The groups are
given in the following table.

===========================  =========  =====  ======================================================
Unit                         Registers  Flops  Content
===========================  =========  =====  ======================================================
ink_pen_fifo, decoder        4          474    FIFO storage, packet fields
ink_filter                   7          89     filtered sample, smoothing and curve arithmetic
ink_capsule_setup, CORDIC    32         989    capsule arithmetic, box, lane offsets, thresholds
ink_span_issue               25         910    walk box and projections, lane constants, span payload
ink_lane                     4          352    distance codes, squared distance, far flag
ink_merge, ink_bank_ctrl     13         3,889  queue slots, word assembly, read data, defer data
ink_scan_slice, scan engine  14         848    prefetched words, table data, lookup stage payload
ink_tap                      2          36     instruction and data shift registers
===========================  =========  =====  ======================================================

Reset registers that carry a payload from unreset data are listed only
where the payload lies. The three span stages of ink_span_issue are listed
below their valid bit (bits 19 to 0, valid at bit 20), and u_scan.command
only in its defer field (bits 18 and 17). The response group bit of each
scan slice is payload in whole. The 1,600 flops outside the list are
checked. They include every reset control register and the unreset BIST
compare registers of the SRAM wrappers, which reload from the BIST bus in
every cycle.

2 TAP and memory BIST bench
===========================

scripts/netlist_bist_tap.sh runs tests/netlist/bist_tap_tb.sv. The SRAM
macros are the behavioral models of the unit benches (tests/unit), which
plant a stuck-at cell through fields set by the testbench, count BIST reads
and writes, and count accesses made in the cycle before, at or after a
change of A_BIST_EN. The top-level bench's models in tb/models were tried
first. They find their fault by matching the instance path as a string, and
Icarus 13 stops with a segmentation fault in that match, as a short test of
the same string loop also showed.

The core reset is released after 12 core_clk cycles and trst_n after 14 tck
cycles, so the TAP never sees the core reset and abort reads 0. Every scan
goes from Run-Test/Idle and back, least significant bit first, with tdo
taken at the falling edge. The checks are listed in the following table,
with the instruction codes and fields of the ink_renderer interface
(sections 5.2 and 5.3).

=====================================  ==================================================================
Step                                   Expected
=====================================  ==================================================================
IDCODE after reset, no IR scan         0x1C8A0001
IR capture on every IR scan            0001
BYPASS (IR 1111), 9 bits 0x16D in      0x0DA out (one stage, captures 0)
MBIST_STATUS after reset               0x00000000
INK_STATUS after reset                 0x00000010 (pipe_idle)
MBIST_CTRL capture before a start      0x00
INK_STATUS while busy                  bits 8 and 4 (0x110)
Clean run                              busy seen, then MBIST_STATUS 0x00000002 (done)
Every macro after the clean run        5 x words BIST writes and reads, no A_BIST_EN violation
Stuck-at-1 run                         MBIST_STATUS 0x00014AC6 (done, fail, macro 6, address 0x0A5)
Every macro after both runs            10 x words BIST writes and reads, no A_BIST_EN violation
INK_STATUS, MBIST_CTRL after the runs  0x00000010, 0x00
tdo outside Shift-IR and Shift-DR      0 at every sample
=====================================  ==================================================================

The stuck-at-1 cell is bit 13 of address 0x0A5 in phase bank 2 (macro 6),
the cell that the top-level bench plants first in its bist test.
MBIST_STATUS is read every 10 us during a run, and a run that does not end
within 250 us fails. The expected IDCODE can be replaced with
``+idcode=HEX`` for the failing run below.

3 Results on run 12
===================

Both checks pass on run 12's netlist. The results and the times on one
thread are given in the following table.

=======================  ===============================================================  ======
Check                    Result                                                           Time
=======================  ===============================================================  ======
xcheck.sh, outputs only  ``xcheck: PASS, 1649 samples of the control outputs, none        13.1 s
                         unknown``
xcheck.sh                ``xcheck: PASS, 1649 samples of the control outputs and 1600     13.6 s
                         flops, none unknown``, 7,587 of 7,587 listed flops unknown
netlist_bist_tap.sh      ``netlist_bist_tap: PASS, 90 checks``, done seen 156.8 us after  62.2 s
                         each start
=======================  ===============================================================  ======

The first line is the check as it stood before the flop rule, whose bench
held the resets for 8, 4 and 4 cycles. The times include the Icarus build,
about 7 s. The clean run gave MBIST_STATUS 0x00000002 and the stuck-at run
0x00014AC6. Every 512x64 macro counted 2,560 BIST writes and 2,560 reads a
run, and every 256x32 macro 1,280 of each, with no A_BIST_EN violation. tdo
was 0 at all 273 samples outside a shift.

4 Failing inputs
================

The faulty netlists are copies of run 12's netlist with one flop pin tied,
made by tests/cases/own/tie_flop_pin.py in build/netlist_checks/cases and
not kept. The commands are in the failing-inputs list of tests/cases/own.
The following table gives what each check printed.

==================================  ===================  ====================================================
Input                               Check                Result
==================================  ===================  ====================================================
u_mbist.running, RESET_B 1'b1       xcheck.sh            ``xcheck: FAIL, 0 of 1649 output samples and 308
                                                         flops unknown``, exit 1
u_config.table_valid, RESET_B 1'b1  xcheck.sh            ``xcheck: FAIL, 0 of 1649 output samples and 4
                                                         flops unknown``, exit 1
u_scan.drv_valid, RESET_B 1'b1      xcheck.sh            ``xcheck: drv_valid = x at 1.00 ns``, 0 flops
                                                         unknown, exit 1
u_mbist.failed, D 1'b0              netlist_bist_tap.sh  ``MBIST_STATUS after the stuck-at run 00014ac2,
                                                         expected 00014ac6 FAIL``, 1 of 90 checks, exit 1
expected IDCODE 0x1C8A0002          netlist_bist_tap.sh  ``IDCODE after reset 1c8a0001, expected 1c8a0002
                                                         FAIL``, 2 of 90 checks, exit 1
==================================  ===================  ====================================================

The first two registers sit inside control paths, not at a port, and no
output sample was unknown, so the output rule alone would have passed both.
Without the reset of u_mbist.running, the enable of the BIST clock gate,
which follows running, is unknown. The 308 flops are 65 of ink_mbist, the
compare registers of all eleven wrappers (204), 3 of ink_config and 36 TAP
status synchronizers. Without the reset of table_valid, INK_STATUS bit 1 and
its two TAP synchronizer stages were unknown with it. The drv_valid copy
failed only at 1 ns, before the first clock edge, because the register
reloads from the reset pipeline during reset. With the fail bit cut, the
clean run still passed and the stuck-at run lost only its fail bit.

5 Limits
========

The following limits were seen or are known.

- A register in the list is never checked. The list was taken from the
  unknown flops of run 12's netlist and each entry was judged from its
  register name and the RTL around it, not from a proof that its value is
  always qualified. It must be read again after any RTL change.
- A register that reloads from defined logic every cycle is not reported
  without its reset. The drv_valid copy shows this at an output, and the
  same holds inside the block. This is safe only while the clocks run in
  reset.
- The kit's cell models are zero-delay user primitives, which resolve some
  unknowns optimistically (a multiplexer with an unknown select and equal
  data inputs gives a known output). An unknown can therefore vanish in the
  simulation where silicon would keep an undefined value.
- The BIST bench is zero-delay. It shows the function of the routed netlist,
  not its timing. A_BIST_CLK of each macro is on the register clock tree and
  A_CLK on the SRAM tree, which a zero-delay model cannot tell apart.
- The bench runs one stuck-at cell in one macro, and no coupling fault, no
  core reset during a run, no refused start and no INK_STATUS sticky flag.
  Those cases are covered by the RTL benches only.
- The top-level bench's SRAM models could not be used under Icarus 13, and
  the bench was not tried under Verilator.
