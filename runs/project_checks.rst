.. ============================================================================
.. project_checks.rst : the project's own checks and their failure runs
.. ============================================================================

============================
Project checks seen to fail
============================

Each check that the project writes was run once on a bad input, to show
that it fails there. The table lists the bad input and what the check
printed.

=========================  =============================================  =============================================
Check                      Bad input                                      Result
=========================  =============================================  =============================================
scripts/check_floorplan    settings override with the signal layer        ``FAIL settings_top_layer`` and
.tcl                       limit at TopMetal1                             ``FAIL signal_layers``, exit 1
scripts/check_floorplan    copy of the placed database with pair 1's      ``FAIL keepout_cells 1 instances`` and
.tcl                       phase bank turned to R0 and one cell moved     ``FAIL pair_1 phase R0, overlay R0``, exit 1
                           into the keep-out
flow SDC reading           a copy of an SDC naming ``pixel_*``            ``STA-366 port 'pixel_*' not found``, the
                                                                          stage stops
model/ink_model.py         a deliberately wrong expected value in the     self-test fails, exit 1
--selftest                 self-test while it was written
mk/model.mk                rumur missing; a copy of a model with the      make fails with ``rumur not found``, and
(make model)               defer-on-snooped-rise rule switched off        with the model's error trace
tests/unit benches         18 faults planted in copies of the control     16 caught; the two left change no output
                           units' RTL                                     (a shift whose extra bits are unused, and a
                                                                          reset value that the synchronizer masks)
scripts/scan_shift.sh      a placed, stitched netlist's chain list with   chain 3 FAIL (1,124 flop errors, scan_out
                           chain 3's positions 100 and 101 exchanged      right), the other seven pass, exit 1
scripts/scan_shift.sh      the same netlist with SCD of chain 5's flop    chain 5 FAIL (9 scan_out errors, 96,791 flop
                           at position 600 tied to 1'b0                   errors), exit 1
scripts/xcheck.sh          the synthesized netlist with RESET_B of        ``xcheck: drv_valid = x at 1.00 ns``, exit 1
                           u_scan.drv_valid tied to 1'b1
scripts/xcheck.sh          the same with RESET_B of both core reset       drv_code = xxxx at 3077.34 ns, exit 1
                           synchronizer stages tied to 1'b1
scripts/current_density    tests/cases/own/over_limit (Metal5 at 1.59     ``FAIL``, 79.5% of the limit against 70%, exit 1
.py                        mA/um on a one-crossing grid)
scripts/current_density    tests/cases/own/unparsable, foreign_columns    ``FAIL`` on line 7 (5 fields), and on a
.py                                                                       voltage table's columns, exit 1
scripts/check_layout.tcl   a placed database with a Metal3 wire of        ``FAIL keepout_shapes 1 shapes below
                           core_rst_n drawn into the keep-out             TopMetal2``, exit 1
                           (tests/cases/own/keepout_wire.tcl)
mk/signoff.mk bist-power   tests/cases/own/bist_no_ir (a BIST report      ``lacks ir_drop_pct, ir_drop_mv`` and ``ir
                           without IR figures), bist_ir_over (IR drop     check is missing``; ``FAIL IR drop 1.750%``;
                           at 1.75%), over_limit (a current table over    ``FAIL current density``, exit 1 each
                           70%)                                           (runs/bist_grid.rst)
scripts/xcheck.sh          copies of run 12's netlist with RESET_B of     308 and 4 flops unknown, exit 1 each
(flops)                    u_mbist.running, then of u_config.table_valid  (runs/netlist_checks.rst)
                           tied to 1'b1
scripts/netlist_bist_tap   run 12's netlist with D of u_mbist.failed      1 and 2 of 90 checks failed, exit 1 each
.sh                        tied to 1'b0; a wrong expected IDCODE          (runs/netlist_checks.rst)
scripts/handoff.sh         tests/cases/handoff (a truncated LEF, a        each read-back prints FAIL, exit 1
read-backs                 Liberty file without the cell, a netlist with  (tests/cases/handoff/README.rst)
                           an unknown cell, an SDC with clocks only, a
                           GDS with another top cell, a tap list short
                           of a tap, a SPEF of one net)
tests/unit/run_mutant      a copy of the scan engine's unit bench         ``PASS (expected FAIL)`` for both mutants,
_checks.sh                 without the two new checks                     exit 1 (runs/mutants.rst)
flow/global_route.tcl      tests/cases/own/high_guide.tcl on run 13's     ``1 route guides above Metal5``, the stage
guide check                global-route database (one guide added on      stops
                           TopMetal1)
flow/views.tcl abstract    run 12's abstract LEF with the outline         ``abstract: no obstruction over the whole
cut                        obstruction's top edge at 1,967 um (the        outline found``, exit 1
                           stage's lines run alone in tclsh)
flow/cts_sram.tcl SRAM     the check's loop run alone on run 8's tree     ``g_bank\[0\].u_overlay.u_sram/A_CLK is
feed check                 database, whose west banks were clocked by     not clocked through the SRAM feed``, exit 1
                           a clone of the SRAM root on core_clk           (on run 10's tree database it passes)
flow/load.tcl cut          a copy of the technology LEF without its       ``no cut resistance read from``, the stage
resistances                RESISTANCE lines                               stops
flow/parasitics.tcl        a SPEF whose unit line reads                   ``no *C_UNIT line of 1``, the stage stops
corner SPEFs               ``*C_UNIT 1000 FF``
flow/congestion_map.tcl    a missing database; the tree database (no      ``database ... not found``; ``holds no GCell
                           GCell grid); a routed copy with its guides     grid``; ``holds no route guides``; exit 1
                           cleared
flow/congestion_map.py     a missing grid file                            ``grid file ... not found``, exit 1
clock-power                tests/cases/own/power_over (clock cells over   ``FAIL, clock tree and gates 15.10 mW
                           14 mW), power_unparsable (a row short of a     against 14.00``; ``FAIL ... 3: 5 fields, 6
                           field); run 20's power table                   expected``; ``FAIL ... 28.63 mW``, exit 1 each
clock-tree                 run 20's final database and slow SPEF          ``clock-tree: FAIL, slow register arrival
                           (release 1.0's tree)                           spread 1.850 ns against 0.600 ns``, exit 1
mk/signoff.mk bist-power   tests/cases/own/bist_power_over (BIST total    ``FAIL total power 95.00 mW against the
total power                95.0 mW) against main's burst report, with     burst's 69.15 mW``, exit 1; with
                           tests/cases/own/pending_locked                 tests/cases/own/pending_bist it prints
                                                                          ``OPEN``, exit 0
flow/cts.tcl               run 23's placement through the tree stage      ``1 registers or clock gates lost their
                           with the legalization ahead of the tree        clock``, the stage stops (runs/clock_tree.rst)
                           builder taken out
scripts/cut_spacing.py     tests/cases/own/cut_pair.def (two Via1 of      ``FAIL cut_spacing`` on 1 pair of cuts
(cut-spacing)              different nets 0.41 um apart); the final DEF   closer than the bar, exit 1 each; on
                           of run 29 and of run 21; a copy of the case    the copy ``routing word Via9_ZZ`` is not
                           naming a via that the LEF lacks                understood, exit 1 (runs/lvs_short.rst)
flow/load.tcl              the router's check_drc on run 29's routed      one Cut Spacing violation on Via1 with the
with_cut_margin            database around u_slice._1366_                 margin, none without (runs/lvs_short.rst)
scripts/antenna_gds.sh     tests/cases/own/antenna_gates.py (a gate       ``FAIL 400.0 on Metal1`` on the two gates
(antenna-gds)              without a diode, one with a diode on its       but not the guarded one, exit 1 (run by CI,
                           Metal1, one with a diode that only Metal2      ci-antenna-case); on run 45 ``FAIL`` at
                           joins); run 45's GDS (the release 1.3          260.7, 259.4 and 229.5 on Metal3 inside
                           layout)                                        three SRAMs, exit 1 (runs/sram_antennas.rst)
scripts/check_macro        run 45's final database, which has no diode    ``FAIL macro_diodes 4684 pins``, exit 1
_diodes.tcl                of the flow's own at the SRAMs                 (runs/sram_antennas.rst)
(macro-diodes)
=========================  =============================================  =============================================

The bad netlists of the simulations were made from the netlists named in
the table by a one-line edit in a scratch folder and are not kept. Until
this milestone the four-state check found only output registers with a
missing reset: with each of 168 control registers' reset tied off in turn,
only the five output registers failed, because the clocks run during reset
and reload the rest. It now also requires every flop outside a listed set
of data registers to be known after reset (runs/netlist_checks.rst).

On run 5's final netlist (84,031 cells, chains stitched), the scan shift
simulation passed all eight chains and the four-state simulation passed
(1,649 samples), and the current-density check passed with VSS Metal1 at
27.4% of the limit.
