.. ============================================================================
.. design_review.rst : review findings and their fixes
.. ============================================================================

==========================
ink_renderer design review
==========================

1 Method
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show, in three groups: ordinary
operation (O), limits, errors and mode changes (L), and budgets (B). A second
review, made by reading the plan and the requirements, raised six cases (R1
to R6). All cases held, and the specification carries each fix.

2 Findings
==========

Each finding is listed below with the test or run that covers it. Bench
runs are named by their test argument, flow and sign-off runs by their
stage.

===  ============================================  ========  ============================================  ========================
ID   Failing case                                  Severity  Fix, or reason for none                       Covered by
===  ============================================  ========  ============================================  ========================
O1   A capsule raises a pixel to c = 7 (p goes     high      A rise at p = 1 changes nothing, a rise at p  test=collisions,
     from 0 to 1) and the next capsule raises it             >= 2 sets d, and a start clears d.            test=protocol,
     to 15 before its first visit. d was set, so                                                           make model
     the pixel ran its whole waveform twice, 353
     ms instead of 176 ms.

O2   A lane word was granted only its read slot.   high      Scan accesses are reserved five edges ahead,  test=collisions,
     A scan write at the pair's write edge won,              and a grant takes the read and write edges    test=protocol,
     and a started pixel was left with a raised              of the overlay, phase and defer banks         make model
     c, p = 0 and d = 0, so its ink never showed.            together.

O3   With the window enabled, the display          medium    A window pixel without ink and without a      test=base
     pipeline redraws a window pixel from 0 to               running waveform passes pix_code through.
     12, but the ink path drives entry 0 of {12,
     12} in its place and the panel stays at 0.

O4   Stroke 1 ends at (200, 40) and stroke 2       medium    The decoder marks the first sample of a       test=strokes
     starts at (20, 100). Setup drew a capsule               stroke, the filter loads its state from it,
     across the window and the filter bent the               and capsule setup draws it as a zero-length
     start of stroke 2 toward stroke 1.                      capsule.

O5   Spans on a fixed 8-pixel grid give a 40 x 28  high      Spans start at the box's left edge and lane   test=workload
     box at x = 101 six spans a row, 168 cycles,             coverage is steered to its nibble. Words are
     at seven of eight left-edge offsets. With 12            queued per pair and granted one a cycle, so
     lanes two words complete together and both              defer writes take turns.
     write the defer bank.

L1   BIST starts while the scan engine reads the   high      A start is accepted only with the window      test=bist
     tables. Accesses next to an A_BIST_EN change            disabled and the pipeline idle. Functional
     break the macro's rule, March data reaches              A_MEN is held at 0 around each A_BIST_EN
     the panel, and the memories keep the March              change, and the window stays disabled until
     pattern.                                                the table is rewritten and the window
                                                             cleared.

L2   core_rst_n alone during a pending MBIST_CTRL  high      A core reset clears the TAP's request and     test=resets,
     request clears the core side, which then                sets abort. The core side's request and       test=core_reset
     sees the request again and runs BIST a                  acknowledge reset to 1, so only a fresh
     second time.                                            request starts a run, and no start is issued
                                                             while the core sees the TAP in reset.

L3   A clear that follows samples S1 and S2        high      The clear is a barrier in the sample path.    test=clear
     zeroes the window while capsule (S1, S2) is             It starts once the ink pipeline is idle and
     still in setup, so the stroke appears after             later packets wait until it is done.
     the clear, and a span in flight writes old
     coverage over a cleared word.

L4   y0 is written from 450 to 500 while the       medium    A new origin takes effect at the next clear   test=clear
     raster is on line 470. Rows 0 to 20 are                 and must keep the window inside the panel. A
     visited twice and the running waveforms                 write that does not is refused and flagged.
     carry on over other panel pixels.

L5   A 0 shifted into the last stage of the core   medium    In test_mode each synchronized reset comes    scripts/scan_shift.sh,
     reset synchronizer resets every core_clk                from its pin and all SRAM enables are held    signoff slack (shift)
     flop and loses the pattern.                             at 0. The shift mode leaves scan_en free so
                                                             that capture paths are timed too.

B1   Metal5 straps only in the 38.8 um pin band    high      Metal5 straps cross the array area too,       flow global placement,
     leave VDDARRAY!, on Metal4 from 45.5 um to              VDDARRAY! is tied to VDD, and the Metal5      signoff grid
     the far edge, unconnected on all eleven                 tracks left over the banks are counted
     macros.                                                 against the buses.

B2   A_DIN and A_BM need 1.03 ns of hold at the    high      The SRAM clock pins are advanced about 1.0    signoff slack,
     slow corner. With a 0.3 ns SRAM clock                   ns at the slow corner, which also widens the  flow clock tree
     advance about 1,400 address, data and mask              read path.
     pins fail hold by 0.1 to 0.3 ns.

B3   The same fault as O5, found from the          high      As O5.                                        test=workload
     throughput budget.

B4   About 300 nets per channel left through the   medium    Each pair's scan slice sits in its own        flow global route
     inner mouth of the east column's channels,              channel, so about 100 nets leave it, and
     about 79% of an 80 um channel's Metal3 and              both ends of each channel stay open.
     Metal5 tracks.

B5   March C- on all eleven macros at once draws   medium    BIST tests at most three 512x64 macros at a   make bist-power (test=bist on the final
     about 85 mW of SRAM power, 3.2 times the                time. The grouping does not bring BIST's      layout: IR drop, current density and
     fast-ink burst's, and no IR run sees it.                SRAM power within the burst's (3.04 times,    total power against the burst's)
                                                             run 12), so the case is carried by IR drop,
                                                             current density and total power under the
                                                             BIST activity, which meet the burst's limits
                                                             (runs/bist_grid.rst). No further grouping
                                                             was made, because none of these is missed.

R1   Base 0, a first capsule gives c = 5 and       high      Ink tables are rail-first (black reset, then  test=base, test=strokes
     waveform {0, 5} ends at 5. The next capsule             lighten to the target), so the final level
     raises c to 10 and the restart drives {0,               does not depend on the start level. The
     10} from level 5, ending near 15. Capsules              testbench checks final levels with a panel
     overlap at each joint, so this is normal                model.
     traffic.

R2   A pixel has base 8 and c = 15 and its         high      A window pixel with ink blocks pix_code. A    test=base
     waveform has ended. The page then takes base            display code on it starts it, or restarts it
     to 0, and the display pipeline's codes pass             when its waveform ends, so it settles at
     through the idle pixel and move it about                max(base, c).
     eight levels off 15, with nothing to restart
     it.

R3   A clear outside the window rows leaves a      high      The scan engine is suspended during the       test=clear
     prefetched word with p = 7. The next frame              clear, passes all pixels through, discards
     drives phase 7 and writes p = 8, so the                 its prefetch and fetches again from the
     abandoned waveform runs on. A clear of 512              first pix_sof after the clear.
     cycles can also meet scan reads and
     write-backs.

R4   core_rst_n halfway through BIST leaves March  high      core reset clears table_valid and             test=clear, test=bist
     patterns in the SRAMs, and software can                 window_valid, and an enable is refused until
     enable the window at once, so phases of all             the table has been written in full and a
     ones drive the panel from a test pattern.               clear has completed.
     Power-up and a reset in traffic do the same.

R5   With the FIFO empty and both pointers at 6,   high      Each side takes the other's reset through     test=pen_reset
     pen_rst_n clears the write pointer, which               two stages and applies it synchronously,
     can reach core_clk before the reset and make            gating pops and pen_ready. The pointers
     the core pop old entry 6. An asynchronous               cross through four stages, so the reset
     cross reset would instead change the FIFO's             arrives first.
     valid near a core_clk edge.

R6   With 8 lanes a 40 x 28 box needs all 140      high      A word queue at each bank pair (eight words,  test=workload
     cycles. In the workload each phase bank has             ready while at most three wait) lets a
     a scan read and write every 32 cycles, which            reserved slot delay the bank access instead
     meet the box's bank pattern about ten times             of the span walk. Queued words are granted
     a line, about 150 cycles without defer                  under the same rules.
     conflicts.
===  ============================================  ========  ============================================  ========================

3 Clock tree review
===================

The clock tree of section 9 was reviewed before it was built, by a reviewer
who had no part in it and had only the requirements and the specification.
The review worked the cases below through the plan by hand, from the kit's
Liberty tables and with wire lengths from random placements, and ran no
timing or placement tool. Seven faults were shown. Runs 25 and 26 are the
two clean builds of the tree, which is a flow variant until its targets
are met (runs/clock_tree.rst).

===  ============================================  ========  ============================================  ========================
ID   Failing case                                  Severity  Fix, or reason for none                       Covered by
===  ============================================  ========  ============================================  ========================
C1   Under BIST the macro runs from A_BIST_CLK,    high      A_BIST_CLK joins A_CLK on the SRAM tree, so   signoff timing (mbist),
     which the plan drove like a free register,              both pins take the advance and the A_CLK      flow check in
     while its views time A_DOUT from A_CLK,                 arcs describe the BIST read. The tree stage   cts_sram.tcl
     which is advanced 1.0 ns. The 512x64 BIST               stops if either pin bypasses the SRAM feed.
     read then shows 2.31 ns of slack against                This holds for the leaf style. The default
     1.30 ns, and the 1,410 A_BIST inputs need               tree keeps release 1.0's arrangement, which
     0.9 to 1.0 ns of hold delay at slow.                    has the same fault.

C2   The free-running part of the tree (tap        medium    Groups of at most five gated registers get    clock-power,
     trees, gate copies' clock pins, free                    sg13g2_buf_4 in place of sg13g2_buf_8. The    runs 25, 26
     leaves) alone comes to 13.4 to 14.2 mW, and             14 mW target stays, and the measured figure
     at 25% of gates open the clock network                  is judged by the clock-power check.
     reaches 21.6 mW, against the 14 mW target.

C3   A free sg13g2_buf_4 with eight registers      low       No change. The tree stage gives any clock     cts_sram.tcl pin
     across 80 um drives 58 to 62 fF and reaches             pin over 0.12 ns at slow a buffer of its      buffers, signoff
     0.114 to 0.126 ns at slow, over the 0.12 ns             own, and the limit of 150 ps at typical       clocks
     build target (0.08 ns at typical).                      holds.

C4   A gate copy placed away from its leaf         low       The copy and its leaf buffer are placed at    not measured (open)
     buffer passes 0.12 ns on GCLK at slow at                the same point, the group's centre, and
     about 50 um.                                            only legalization separates them. GCLK slew
                                                             is not read by any check yet.

C5   No branch serves the west strip (decoder,     low       No eighth branch. Its registers join the      clock-tree (spread)
     filter, capsule setup), whose registers lie             nearest tap, whose tree reaches them, and
     up to 1,009 um from a tap, about 0.46 ns of             the spread target holds with that depth.
     extra depth.

C6   The plan set no port register skew and did    low       Section 9.3 carries the 0.5 ns target. The    signoff clocks
     not say which leaves drive port registers.              tree stage and the ECO stage move an early
     The leaf level alone spans up to 0.12 ns at             or late port register, as in release 1.0.
     slow.

C7   A merge slot's 73 registers need ten gate     low       The fanout rule is stated for clock nets,     signoff timing (func)
     copies on one GATE net across 1.1 mm, about             and section 11 has a line for the enable.
     0.7 ns of buffering, and each copy is
     clocked 0.36 ns ahead of its registers.
===  ============================================  ========  ============================================  ========================

The cases that held were the match of gated and free leaves (0.362 against
0.321 ns at slow, 0.151 against 0.135 ns at fast), enable hold at fast, the
SRAM advance (moved by 0.06 ns at most), hold at fast between the earliest
and latest leaves (0.145 ns of margin), scan shift (every copy's SCE is on
scan_en) and the slew of gated leaves (0.083 to 0.097 ns at slow). The
review did not check how the equivalence check treats gate copies, reset
recovery or test_mode.

4 Gated subtree review
======================

The gated subtrees of section 9.2 were reviewed after the tree-stage
trials of runs/clock_tree.rst, section 8, and before runs 29 and 30 were
built, by a reviewer who had no part in them and had only the requirements
and the specification. The review worked the cases by hand from the kit's
Liberty tables, with the plan's wire rule and no wire resistance, and ran
no tool. Four faults were reported.

===  ============================================  ========  ============================================  ========================
ID   Failing case                                  Severity  Fix, or reason for none                       Covered by
===  ============================================  ========  ============================================  ========================
D1   Section 7.2 gave the BIST run's SRAM power    high      The ratios in section 7.2 were stale and are  bist-power (runs 29, 30)
     as 3.04 times the burst's and all eleven                corrected. The engine enables only the group
     macros at 85 mW, which reads as every group             under test (A_BIST_EN by group), and the
     enabled at once (80.8 mW). No tree could                BIST run draws 31.46 mW of SRAM power
     then bring BIST within the burst.                       against the burst's 10.35 mW (run 25). The
                                                             rule's miss itself stands for both new trees
                                                             (55.42 against 53.52 mW in run 29), because
                                                             a cheap burst no longer covers that
                                                             difference. IR drop and current density
                                                             under BIST are judged at BIST's own power.

D2   With most gates open at the burst, the        medium    No change. The estimate assumed gate duties   clock-power (runs 29,
     subtrees' drivers and leaves bring the clock            of 0.5 to 0.7. The bench's own activity at    30)
     network to 24 to 30 mW against the 14 mW                the burst gave run 25's gated leaf buffers
     target.                                                 about a fifth of the power of free-running
                                                             ones, and the tree-stage estimate from that
                                                             activity was 13.5 mW. Run 29 measured 13.57
                                                             mW.

D3   A gate driving an sg13g2_buf_16 driver        medium    The 0.12 ns build target is for register      clock-tree (pins over
     reaches 0.131 to 0.156 ns of GCLK slew at               clock pins, which the tree stage repairs and  0.12 ns), signoff clocks
     slow, and a tree cluster of eight gate pins             clock-tree counts, and section 9.3 now says   (typical)
     over 250 um puts 142 fF on an sg13g2_buf_8              so. Sign-off's clock slew check reads every
     (0.128 ns), over the 0.12 ns build target.              clock pin at typical against 150 ps (77.6 ps
                                                             in run 29). The cluster case holds: the tree
                                                             stage gave 16 gate clock pins at 0.147 to
                                                             0.190 ns a pin buffer each, which made their
                                                             subtrees late (runs/clock_tree.rst, section
                                                             8.2).

D4   The drv_* budget of section 11 leaves out     medium    No change to the budget. The port delays are  signoff slack (func),
     the clock latency (about 2.9 ns at slow), so            set from the clock's mean register arrival,   signoff clocks (port
     the output path has 1.14 ns, not 4.07. The              so the latency cancels but for the port       register skew)
     west strip has no branch of its own.                    register's skew from that mean (0.5 ns
                                                             target). Section 11 now says so. The west
                                                             strip's registers join the nearest channel
                                                             tap, as in finding C5.
===  ============================================  ========  ============================================  ========================

The cases that held were gated against free registers of one branch (0.105
ns apart at slow over a subtree), the SRAM advance and its hold (0.34 ns
needed at slow against 0.4 ns), hold at fast across subtrees, scan shift
(every gate's SCE on scan_en), the leaf group and driver slews, the port
register skew and the clock gate enable budget (7.46 ns against 7.52 ns).
