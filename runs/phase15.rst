.. ============================================================================
.. phase15.rst : late starts at the phase-15 visit and the FIFO read, run 37
.. ============================================================================

==================================================
RTL: the phase-15 visit, the FIFO read and run 37
==================================================

1 Late start at the phase-15 visit
==================================

A top-level RTL simulation that swept a second dot of coverage 15 across
each pixel's phase-15 visit, with display codes 00, showed about 2.5% of the
pixels starting their second waveform a frame late. A
traced case ended in memory at c = 15, p = 0, d = 1, so its next visit drove
00 and phase 1 came one frame after that. Both orders of the rise and the
visit must instead leave p = 1 (specification 4.2).

For a word that a scan slice holds, the phase in memory is stale from the
visit until the slice's write-back lands. A merge that wrote a rise in that
time read phase 15, set d and did not start the pixel. The slice set d on a
snooped rise only at a buffered phase of 2 or more, and the visit had left
0. On the other side of the visit edge, an F1 request from the cycle before
the visit reached the engine after its d read, so the visit ended the pixel
and the F1 set left the same state.

Commit 806d900 adds F3 (specification 5.4 and 6.5). The slice marks each
pixel that a visit finds at phase 15. A snooped rise at a marked pixel
starts it where the visit ended it (buffered p = 1, merged into the write
data when the rise is shown in the request cycle) and sends a defer_clear
request, which the engine applies as a change of its own. A visit at phase
15 also restarts on the slice's F1 request of the cycle before, and clears
that d.

The project's bench is locked and its runs pass on both RTL versions. The
sweep case was tests/lock/protocol_sweep.patch, run through signoff's bench
check on a patched copy by tests/lock/run_patched.sh. Since cd475fd it is
the last case of the locked bench's protocol run, and the patch and its
runner are gone.

================================  ===========================  ===========================
Patched protocol run              163be40 (before)             806d900 (after)
================================  ===========================  ===========================
Pixels swept                      2,761                        2,761
Pixels with phase 1 late          278 (offsets -2 to +12)      0
Verdict of the bench check        FAIL (16 of 17 items)        PASS (17 of 17 items)
================================  ===========================  ===========================

On 806d900, sign-off's mutants check on the locked bench left three
survivors in the new slice logic (numbers 21, 99 and 104: ended or
visit_last stuck at 0 in the stale-rise term, late_start stuck at 0 in a
phase clock enable). On the patched copy all three were caught and only the
two older survivors (5 and 26) remained. On 3e4405e's draw (run 38) the
locked bench leaves only the two older survivors (5 and 28).

2 Pen FIFO read
===============

The crossing from u_pen_fifo.entry was accepted as qualified, with FIFO
words read only behind the synchronized write pointer. The packet decoder
loaded its word, pressure and address (50 flops) on every cycle in which
it held no packet, so with the FIFO empty it sampled the entry that the
next push writes, at a pen_clk edge with no fixed phase to core_clk. Its
users were gated by the valids, and no wrong output was seen. From 806d900
the fields load only at the take (in_valid and in_ready), which makes the
crossing's reason true. No functional test can show metastability, so the
crossings check with that reason is the check.

3 Run 37: the new logic on the slow paths
=========================================

Run 37 was a clean run of 806d900 (``make signoff SIGNOFF_FLAGS=--record``,
THREADS 8). Every stage completed, and sign-off failed on setup alone::

    FAIL  slack        58 of 60 items passed, 402 s
            fail setup/func/slow_1p08V_125C: -0.27464 ns (at least 0), u_scan.command[19]$_DFF_PN0_/Q to g_pair[1].u_slice.g_nibble[0].u_phase_gate.u_gate/GATE; 35 of 21075 endpoints miss, by 3.915 ns in all
    SIGNOFF FAIL ink_renderer (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lay where sign-off found no lock to compare, hence lock's N/A.
The misses were the phase clock enables and phase data of
g_pair[1].u_slice and the defer_clear register of g_pair[0].u_slice. The
first ran from the engine's slice command through the visit's pair mux,
next_phase and the late start, about 1.1 ns of it in wire buffers to the
slice. The second ran from the merge's rise OR behind wb.valid. The ECO
stage repaired the defer_clear path to -0.023 ns on its estimates, and the
paths of g_pair[1] then came out of the ECO's routing at -0.275 ns.

Commit 3e4405e forms the slice's F3 and late-F1 terms per nibble from the
nibble's own phase and d bits, so that none passes the pair mux, and makes
wb.valid the merge's write cycle, since the masks carry the rise. The
function is unchanged but for a marked nibble visited twice in one held
word, which cannot occur.

============================  ===========================  ===========================
Stage, slow corner            Run 37 (806d900)             Run 38 (3e4405e)
============================  ===========================  ===========================
Tree, setup WNS               +0.096 ns                    +0.042 ns
Global route, before repair   -1.452 ns, TNS -260.8 ns     -1.603 ns, TNS -145.9 ns
Global route, after repair    -0.453 ns, TNS -1.58 ns      -0.653 ns, TNS -0.74 ns
Worst at global route         g_pair[0].u_slice defer      g_bank[3].u_overlay A_DIN[54]
                              register
ECO fix, setup WNS            -0.275 ns, TNS -3.92 ns      +0.079 ns
Sign-off, setup at slow       -0.275 ns, FAIL (slack)      +0.061 ns, SIGNOFF PASS
============================  ===========================  ===========================

Run 38, a clean run of 3e4405e with the same recipe, printed::

    SIGNOFF PASS ink_renderer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: 0 of 9 failed
    handoff: 13 passed, 0 failed

Its worst setup slack is +0.061 ns at slow (run 34: +0.178), and it has
61,542 logic cells against run 34's 59,346.
The register arrival spread at slow grew from 0.619 to 0.767 ns and stays
open in tb/pending (runs/run38_signoff_report.txt).
