.. ============================================================================
.. antenna.rst : antenna closure, runs 12 to 14
.. ============================================================================

==================
Antenna closure
==================

1 Before
========

Run 12's sign-off left six nets over the antenna ratio
(runs/run12_signoff_report.txt), the worst on Metal3::

    fail nets: 6 nets over the antenna ratio; worst g_pair[0].u_slice.rsp[5] ratio 290.5 (at most 200)

2 Cause
=======

Run 12's flow repaired antennas at global route, then once more in three
rounds on the detailed routes, each of which routed the whole design again,
and then once in the ECO stage, which routed the whole design a further
time. Each full route moved long nets, and the ECO's single round could not
catch what its own second route broke.

3 Fix
=====

The closure flow routes the design in detail once.

- Global route: repair_antennas with jumpers and diodes, five iterations
  and a 10% ratio margin, after the last design and timing repair. On run
  13 it found 145 violations, inserted 73 jumpers and 96 diodes, and left
  none. The repair runs with Metal5 as the router's top layer, since its
  jumpers go one layer up (runs/metal5_banks.rst).
- ECO: check_antennas on the detailed routes, one round of diodes on the
  nets over the ratio, and then the ECO's repairs, so that the diodes' nets
  are routed with the repaired ones in the one incremental route. Up to
  three further rounds route only the nets that get a diode.
- The diodes' load is repaired in the ECO, which reads the extracted
  routes, because a repair on global-route estimates after the diodes
  stopped with EST-0104 even after a new global route.

4 Figures after
===============

The figures are those of the flow's own checks and of sign-off.

===============================  ==================  ============  ============  ============
Figure                           Run 12              Run 13        Run 14        Run 15
===============================  ==================  ============  ============  ============
Found at global route, left      231, 0              145, 0        145, 0        132, 0
Nets over after the detailed     9 (then 1 and 1     9             9             20
route                            after two rounds)
Nets over after the ECO's        20                  0             0             4, then 0
detailed route                                                                   after one round
Diodes added by the ECO          one round           19            19            20, and a round
                                                                                 on 4 nets
Sign-off antenna check           6 nets              0 nets        pass          pass
===============================  ==================  ============  ============  ============

In run 15 the ECO's first route left four nets over, and its first
antenna round, which routed only those nets, left none. Run 13's sign-off
antenna check failed only on its stale pending row
(nothing failed under it). Runs 14 and 15 passed with the row removed.
Slew on the diodes' nets was rechecked by sign-off's electrical check
(runs/electrical.rst): no electrical item reopened on a diode net in runs
13 to 15.
