.. ============================================================================
.. mutants.rst : mutant survivors at RTL freeze and the bench's answers
.. ============================================================================

============================================
Mutant survivors at RTL freeze (832b8c2)
============================================

Sign-off's mutant check draws 30 mutants over all modules of the RTL of
832b8c2 and 20 more in control logic, and simulates the twelve bench runs
on each. Four of them survived the run
``signoff run signoff/ink_renderer.toml --only lock,design,bench,mutants
--out build/mutants_before -j 2`` on the bench as it stood at a56564a. The
RTL and the draw were not changed, so the after run draws the same
mutants under the same numbers.

1 Survivors
===========

The survivors are listed below with sign-off's number, its draw and the
place of the change.

======  =======  ==========================  ==============================================================
Mutant  Draw     Place                       Change
======  =======  ==========================  ==============================================================
5       all      ink_scan_engine.sv:425      defer_wb.valid stuck at 1 in the snoop of defer buffer 0
25      all      ink_scan_engine.sv:340      ~scan_suspend stuck at 1 in ``schedule[2] & ~scan_suspend``,
                                             the defer_resv of a scheduled group write-back
98      control  ink_scan_slice.sv:217       phase_snoop of nibble 3 in slice 0 stuck at 0
107     control  ink_merge.sv:213            ~scan_req.write stuck at 1 in scan_read of merge 3
======  =======  ==========================  ==============================================================

Mutant 98 changes the drive codes that section 4.2 defines and is now
caught by a new stimulus. The other three change no output that the
specification defines. Mutant 107 changes the SRAM pins, which the bench
can watch through its own SRAM models, and is now caught by a check there.
Mutants 5 and 25 change nothing that the bench can observe without
reaching inside the design (section 5).

2 Mutant 98: phase snoop of one nibble
======================================

Slice 0 no longer applies a merge phase write to nibble 3 of its buffered
word. The merge writes a phase only to start a pixel (p from 0 to 1), so
the failure needs a start of pixel 3 of a bank 0 word that lands after the
slice's read of that word and before its visit of pair 1. Section 5.4 of
the specification requires the buffered word to be memory plus the engine's own pending
changes, so the visit must find p = 1 and drive phase 1 in that frame. With
the mutant the visit finds the old phase. For a write shown in the read data
cycle (grant three cycles after the fetch command) the old phase is the
value that nibble 3 of the slice's previous word held, and for a write
while the word is held (grant five cycles after it) it is 0. With 0 the
pixel is blocked and starts one frame late, and with a running pixel there
it would take up that pixel's waveform in the middle.

The existing bench never placed a start in that window. The collisions run
now ends with nine dots, one in each of window rows 0 to 8, each covering
exactly pixels 66 and 67 (nibbles 2 and 3 of word 4, bank 0) with equal
coverage. The dot of row k is sent 104 - k cycles before the first pair of
word 3 of its row, where slice 0 fetches word 4. Both pixels rise in one
merge write and are visited in one cycle, so both must have one black reset
and start in the same frame. On the RTL the rows were granted as follows,
measured once with a temporary trace of the grant and fetch (not kept in
the bench).

==========  ========================================  =================================
Rows        Grant after the slice 0 fetch command     Case
==========  ========================================  =================================
0           -2 cycles                                 write before the read
1, 2        1 cycle                                   write before the read
3, 4        3 cycles                                  write shown in the read data cycle
5, 6        5 cycles                                  write while held, before the visit
7, 8        7 cycles or more                          write at or after the visit
==========  ========================================  =================================

With mutant 98 the run fails on rows 3 to 6 (panel rows 5 to 8), for
example::

   BENCH FAIL at 1379178.82 ns (core cycle 159997): prefetch: pixels (70,5) and
   (71,5): 1 and 1 black resets, first codes in frames 19 and 20

The timing rests on the present latency from a pen sample to its grant, as
the protocol run's leads do. A change of that latency moves the rows that
fall in the window, and the lead must then be set again from such a trace.

3 Mutant 107: scan read decode of merge 3
=========================================

Merge 3 takes every scan request of its pair as a read, writes included.
At each scan phase write of pair 3 the overlay bank is read as well, the
phase bank has REN and WEN high together, the read data registers load
again one edge after the write, and scan_rdata.valid pulses two cycles
later. No output changes, for the following reasons:

- The merge reads its read data registers only in its write cycle g+3.
  They are loaded there from the read at g+2. A scan access at g+2 or g+4
  is refused by the grant rules of section 5.2, so the extra load at e+1
  of a scan write at edge e never falls on a g+3.
- The slice loads scan read data at r+2 from the registers loaded at r+1.
  The extra load would need a scan write at edge r itself, which is the
  slice's own read.
- The phase write itself is unchanged (DIN, BM and address), and the extra
  overlay read changes no overlay word.
- scan_rdata.valid is read only by the slice's assertion a_read_data, which
  an extra pulse does not violate.

Sections 5.1 and 5.3 list each bank access as either a read or a write. No
functional request sets WEN and REN of a macro together, and BIST drives
one or the other. The bench's SRAM models pass every access through
ink_tb_pkg's fault_hits, once for a read or a write and twice for an access
that does both, so the package now counts a second call from the same macro
at the same time once core reset has acted, and every run fails at its end
if the count is not 0. All twelve runs pass this check on the RTL and on the
unmutated netlist of the mutant run. With mutant 107 the collisions run
fails with::

   BENCH FAIL at 1379178.82 ns (core cycle 159997): 3960 SRAM accesses both wrote
   and read, the first in ink_renderer_tb.dut.g_bank[3].u_phase.u_sram at
   33312.36 ns

4 Mutant 25: defer reservation in the suspend cycle
===================================================

A group write-back whose defer reservation falls due in the first cycle of
scan_suspend still reserves, so one more defer write lands, at edge S+6
for a first suspend cycle S. Section 6.6 requires scheduled defer
write-backs to be cancelled on scan_suspend. The write cannot reach an
output:

- scan_suspend comes only from a window clear (section 5.5). The clear is
  raised once the ink pipeline is idle, and no grant is made while it
  runs, so no merge reads the defer bank after the write.
- The engine is passive from scan_suspend on and discards its buffers at
  the next arming. It fetches again only after the first pix_sof that
  follows the clear.
- The clear writes zero to every address of the defer bank with a full
  mask, and its first write comes after scan_quiet, six cycles after the
  extra reservation.

The reservation counts as activity for scan_quiet, so the clear starts one
cycle later and clear_done, window_valid and the release of held packets
move by one cycle. The specification gives no cycle count for a clear, and
INK_STATUS reaches the TAP through synchronizers, so this is not a defined
output either.

5 Mutant 5: defer snoop without a write
=======================================

Defer buffer 0 applies whatever the defer request registers of
ink_bank_ctrl hold, under their mask and outside its own changes, in every
cycle in which their address matches its own, written or not. The registers
load at every merge write cycle, every scan defer request and every clear
cycle, so between writes they hold one of the following:

- The last defer write (merge, scan or clear). It has landed, and it is the
  latest write of those bits, because any later write reloads the
  registers. Applying it again to a buffer that is memory plus its own
  changes (section 5.4) gives the same word.
- A scan read request or a merge cycle without a defer write. These carry
  the address, word and change mask of the buffer of the last defer
  reservation. Their mask is 0 right after a fetch, and later it is a
  subset of that buffer's own change mask, which only grows until the next
  fetch. The next fetch replaces the content with its read request (mask 0)
  before the buffer is loaded or held again, so nothing is applied.

The mutant therefore rewrites buffer 0 with bits that it already holds, and
opens its word clock gate in more cycles. Neither reaches an output or an
SRAM pin. This is an argument on the RTL, not a proof, and sign-off's proof
did not finish on it.

No assertion was added to the top-level bench for mutants 5 and 25.
Sign-off's design check fails a bench that reaches inside the design (a
trial with a reference to
``dut.u_scan`` gave ``fail bench/inside: 1 places where the bench reaches
inside the design``), and the mutant run simulates a flattened netlist that
has none of the engine's internal names. At the SRAM pins mutant 5 changes
nothing. Mutant 25's extra write looks like the write-back of a suspend one
cycle later, so a check there would need the suspend cycle, which the bench
can only infer from the first passed-through pair and would have to aim a
clear at to one cycle. An assertion on defer_resv after scan_suspend, and
one on the snoop of defer buffer 0, belong in the RTL of ink_scan_engine,
which is frozen. The scan engine's unit bench may reach inside the engine and
now holds both checks (section 7).

6 Results
=========

Both runs used ``signoff run signoff/ink_renderer.toml --only
lock,design,bench,mutants -j 2``, with the out folders build/mutants_before
and build/mutants_after. The table compares them.

=============================  ===================  ===================
Figure                         Before               After
=============================  ===================  ===================
All modules, caught            28 of 30 (93.3%)     28 of 30 (93.3%)
Control logic, caught          18 of 20 (90.0%)     20 of 20 (100%)
Survivors                      5, 25, 98, 107       5, 25
Bench, rtl_simulation_s        28.3 s               33.0 s
Collisions run, core cycles    159,999              159,997
=============================  ===================  ===================

In the after run mutant 98 was caught by ``test=collisions,seed=3`` and
mutant 107 by ``test=core_reset,seed=7``, the first run of each that
failed. The two bench times were taken under different loads (another
flow job was running during the after run). Run back to back on one
thread, the two bench binaries took 24.2 s and 23.7 s of CPU time for the
twelve runs, so the change adds no measurable time. The collisions run is
as long as before, because the sweep lies inside its settling wait.

Not run here: coverage, and gatesim with the new access check on the
synthesized and final netlists.

7 Unit bench checks for mutants 5 and 25
========================================

The scan engine's unit bench (tests/unit/tb_ink_scan.sv) instantiates the
engine and its four slices directly and drives the bank control side itself,
so it may read the engine's internal names. Two checks were added to it, one
for each mutant. They run at the falling edge of every cycle out of reset in
all nine tests.

The checks are listed below with the rule of the specification that each
one states.

============  ==================================================  =============================  ======
Check         Rule                                                Signals                        Mutant
============  ==================================================  =============================  ======
Suspend       defer_resv is low in every cycle that follows a     scan_suspend, defer_resv       25
              cycle with scan_suspend high, because scheduled
              defer write-backs are cancelled on scan_suspend
              and no defer fetch is made while suspended
              (section 6.6)
Snoop         a defer buffer applies defer_wb only in a cycle     u_engine.g_buffer[k].snoop,    5
              in which defer_wb.valid is high (section 5.4).      defer_wb.valid, k = 0 and 1
              snoop is also a term of the buffer's word clock
              gate enable
============  ==================================================  =============================  ======

Two changes were made to the stimulus. The bench used to drive defer_wb
with zero outside a merge defer write, so a buffer could meet stale contents
only at address 0. It now keeps defer_wb as ink_bank_ctrl keeps its defer
request registers: they load in every merge write cycle and at every scan
defer request, read or write, and hold their contents otherwise. valid is
high for a merge defer write and for a scan defer write. The loads in clear
cycles are not modelled, because the engine is passive and its buffers are
dropped while a clear runs. In the clean run, buffer 0 met stale contents at
its own address while held, preloading or loading in 76,351 cycles of the
basic test (between 67,471 and 156,283 per test). A temporary copy of the
bench with extra counters (build/unit_mutants/exp) counted 76,113 of the basic test's cycles at a nonzero
address and 12,046 with a nonzero mask.

The clear test also ends with a third window clear, aimed at a group's
defer write-back. The bench waits for the engine's schedule[1] and raises
scan_suspend in the next cycle, when schedule[2] is set and defer_resv would
be registered. The test fails if no suspend met schedule[2]. In the clean run
one suspend did.

7.1 Mutant check script
-----------------------

tests/unit/run_mutant_checks.sh copies rtl/ and the unit bench into
build/unit_mutants/CASE, applies tests/unit/mutants/mutant_5.patch or
mutant_25.patch to the copy (the clean case has no patch), and runs
run_ink_scan.sh there with two build jobs. The patches were written by hand
from the mutant run's description of each mutant and were not compared with
its mutated netlist. A mutant counts as caught only when a test fails with
the error text of its own check. The script exits with 1 unless the clean
copy passes and both mutants are caught, and an unapplied patch, a build
failure or a missing result is an error.

The result of ``sh tests/unit/run_mutant_checks.sh`` on the bench and RTL of
this checkout (RTL of 832b8c2) is given below.

=========  ========  ======  ============  =================================  ======
Case       Expected  Result  Tests failed  Caught by its check in             Time
=========  ========  ======  ============  =================================  ======
clean      PASS      PASS    0 of 9                                           144 s
mutant_5   FAIL      FAIL    9 of 9        all nine tests                     152 s
mutant_25  FAIL      FAIL    1 of 9        clear                              145 s
=========  ========  ======  ============  =================================  ======

The script took 7 min 21 s of wall time (8 min 47 s of CPU time) with a load
average of about 7 from other jobs. Each case builds for 60 to 70 s and
simulates for 75 to 92 s. The first errors were::

   ERROR cycle 19819: defer buffer 0 snooped defer_wb at address 0 with no write shown
   ERROR cycle 207309: defer_resv in the cycle after a cycle with scan_suspend

Mutant 5 gave one error in every cycle of stale contents that the clean run
counted. Copies of the bench without the two checks, run on each mutant
(build/unit_mutants/nocheck_5 and nocheck_25), passed all nine tests, so no
older check of the bench catches either mutant under the new stimulus. The
only other trace of mutant 25 was the clear test's quiet latency, 9 cycles
instead of 8, which the bench reports but does not check. The script was
also run once on such a copy (build/unit_mutants/script_fail) and printed
PASS against an expected FAIL for both mutants and exited with 1.

Only seed 1 was run. The checks live in the unit bench, which sign-off's
mutant run does not simulate, so its figure stays 28 of 30 caught. Mutant 25
is caught by one aimed clear in one test, and the aim reads the engine's
schedule register, so a change of the write-back schedule needs the aim to
be looked at again.
