Second closing run from a clean checkout
========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``620a967`` with an empty build folder (run closing-2). Against
closing-1 it carries the credit report fix at a port reset, the shorter
random run, the matched partition gates and the other fixes of the run
record Flat hold, block skew and the partition pins, and a ``make
signoff`` that runs the partition's sign-off beside the top's layout on
pinned core counts. It started at 01:36 and both sign-off verdicts were in
at 03:53.

Both levels are signed off::

    SIGNOFF PASS tsch_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cresset_tsch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Layouts
-------

=================================  =====================  =====================
Figure                             tsch_port              cresset_tsch
=================================  =====================  =====================
synthesized cells                  21,893                 46,912
placed cells                       24,711                 97,444
flow setup / hold after the ECO    +129.9 / +8.1 ps       +25.5 / +6.0 ps
ends padded for the two core pins  15                     none
=================================  =====================  =====================

The partition took about 2 minutes from synthesis to GDS and the top about
18 (8 threads). The top's ECO met the tightened reset bound in none of its
first three rounds but held the resets at about -26 ps against it, so at
about +254 ps against their own bound, and the last two rounds repaired
the functional ends::

    eco: round 1, routed setup -26.1 ps, hold -166.7 ps
    eco: round 4, routed setup -26.5 ps, hold 6.0 ps
    eco: round 5, routed setup 17.0 ps, hold 6.0 ps
    eco: final setup 25.5 ps, hold 6.0 ps

Partition sign-off
------------------

Every check passed, gate-level simulation included (24 of 24 items, the
routed netlist's random run among them), with the partition's sign-off on
six cores beside the top's layout::

    PASS  slack        36 of 36 items passed, 205 s
    PASS  bench        18 of 18 items passed, 1950 s
    PASS  power        6 of 6 items passed, 2703 s
    PASS  ir           2 of 2 items passed, 2960 s
    PASS  mutants      2 of 2 items passed, 4816 s
    PASS  gatesim      24 of 24 items passed, 4938 s

Its figures: setup +130.5 ps and hold +7.3 ps (both at the worst corner
and mode), 1.123 mW on the workload at TT, static drop 0.122%, mutants
28 of 30 and 19 of 20, and 61.5% utilization by sign-off's measure.

Top sign-off
------------

Every check passed, levels included, which reads the partition's report::

    PASS  slack        42 of 42 items passed, 1265 s
    PASS  electrical   13 of 13 items passed, 1251 s
    PASS  ir           2 of 2 items passed, 1639 s
    PASS  gatesim      24 of 24 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 2814 s
    PASS  mutants      2 of 2 items passed, 2979 s
    PASS  levels       1 of 1 items passed, 0 s

Its figures: setup +25.5 ps, hold +6.0 ps, 55.27 mW on the workload at TT
(45.26 mW of it in the macros' typical-only model), static drop 1.49% on
VDD against the top's 2%, and mutants 26 of 30 and 17 of 20, exactly at the
first bar. Both levels' figures are recorded in ``runs/signoff.csv``.

Own checks
----------

The own checks run after both sign-offs in the same ``make signoff``.

=========================  ==============================  ======================================
Check                      Result                          Figures
=========================  ==============================  ======================================
scan_shift                 pass                            6 of 6 chains (partition), 54 of 54
                                                           (top)
reset_x                    pass                            154 control signals known after every
                                                           one of 10 resets
flat_timing                pass                            setup +25.5 ps (func SS); hold +29.9 ps
                                                           (SS), +5.7 ps (FF), both modes
clock_tree                 pass                            core_clk insertion 510.5 ps, block
                                                           skew 93.6 ps, top 47.1 ps, partition
                                                           24.0 ps (195.6 ps from its pins)
trunk_report               pass                            26 gates within 2 buffer levels
floorplan_targets          pass                            partition utilization 61.5% (58%
                                                           target, 5 points allowed), widest
                                                           channel 9.99 um
slvt_share                 pass                            0% at both levels
idle_power                 fail (partition)                50.2% of full load with the scripts
                                                           of ``620a967``, 10.7% with the
                                                           corrected check (run record Idle and
                                                           full-load power by level); in the
                                                           block's session 7.4% (top 5.0%,
                                                           partitions 10.8%)
cell_counts                fail                            422 of 2,267 ``ing_`` bus bits found
                                                           no clock arrival at both ends: the
                                                           trace finds no top register ahead
                                                           of them; cause not yet settled
=========================  ==============================  ======================================

The same figures were previewed on these layouts with the ECO's top
parasitics before the sign-off runs ended, and matched. The trunk report,
built from a copy of this run's build with ``make handoff`` and ``make
trunk-report``, gives the same skew and insertion and finds all 26 gates at
level 2 (run record Trunk report).

``make signoff`` therefore ended in failure, on these two own checks
alone, after 193 minutes::

    own checks failed: idle_power cell_counts
    signoff failed: own-checks

Not done: ``signoff run --release`` on either level, each a whole sign-off
run again (about 80 minutes for the partition and 50 for the top). Both
were started on this run's layouts once the verdicts were in and stopped
after about 20 minutes, beside the own checks and a test run, since they
could not end in the time left; the checks they had finished (the top's
bench, coverage, rtl and lvs among them) all passed. No release was tagged.
