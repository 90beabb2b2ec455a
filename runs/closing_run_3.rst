Third closing run and release 1.0
=================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``ad85480`` with
an empty build folder (run closing-3), without ``--record``, so sign-off's
record check compared its figures with closing-2's in ``runs/signoff.csv``.
Against closing-2 (commit ``620a967``) the commit carries the corrected idle
power check (the partition's gated core_clk port taken out of the clock
sources) and the cell count's corrected bus trace; the RTL, constraints and
layout scripts are unchanged. It started at 05:09 and ended at 08:55 (3 h
45 min), slower than closing-2 because layout trials ran beside it.

Result::

    SIGNOFF PASS tsch_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cresset_tsch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks passed
    signoff: every step passed

Both layouts came out as in closing-2, to the cell (24,711 and 97,444
placed cells) and to the tenth of a picosecond: the partition's ECO ended
at setup +129.9 and hold +8.1 ps and the top's at +25.5 and +6.0 ps.
Sign-off's record check passed on both levels (24 of 24 figures within
2% of closing-2's).

Sign-off figures
----------------

========================  =========================  =========================
Figure                    tsch_port                  cresset_tsch
========================  =========================  =========================
setup, worst corner/mode  +130.5 ps (func SS)        +25.5 ps (func SS)
hold, worst corner/mode   +7.3 ps (FF)               +6.0 ps (func FF)
power on the workload     1.123 mW                   55.27 mW (45.26 in the
                                                     macros' typical model)
static IR drop            0.122% (1% share)          1.49% on VDD (2% share)
mutants                   28 of 30, 19 of 20         26 of 30, 17 of 20
synthesized / placed      21,893 / 24,711            46,912 / 97,444
utilization (sign-off)    61.5%                      75.8% (macros counted)
========================  =========================  =========================

Own checks
----------

=================  ======  ===================================================
Check              Result  Figures
=================  ======  ===================================================
scan_shift         pass    6 of 6 chains (partition), 54 of 54 (top)
reset_x            pass    154 control signals known after reset
flat_timing        pass    setup +25.5 ps (func SS); hold +29.9 ps (SS),
                           +5.7 ps (FF), both modes
clock_tree         pass    core_clk insertion 510.5 ps, block skew 93.6 ps,
                           top 47.1 ps, partition 24.0 ps (195.6 ps from its
                           pins)
trunk_report       pass    26 gates and 16 partition pins, all within two buffer levels
floorplan_targets  pass    partition utilization 61.5% (58% target, 5 points
                           allowed), widest channel 9.99 um
slvt_share         pass    0% at both levels
idle_power         pass    partition 10.74% of full load (0.317 of 2.951 mW);
                           block 7.42% (4.160 of 56.048 mW of cells), top
                           4.98%, partitions 10.81%; the macros' 2.578 mW
                           idle and 29.128 mW full are typical-model
                           estimates
cell_counts        pass    every bus bit timed at both ends: ``ing_`` 2,174 of
                           2,272 bits padded (5,913 hold cells at the top),
                           ``egr_`` 1,774 of 2,176 (1,792 in the partition
                           copies, 47 at the top); block 295,132 final cells
=================  ======  ===================================================

This is the first whole run in which every own check passes. The two that
failed in closing-2 were the checks' own faults, each corrected and seen
on closing-2's layouts first: idle power ran the partition's gated clock
port at full rate (run record Idle and full-load power by level), and the
cell count's trace gave up inside hold chains (run record Cell counts,
section Hold cells between the bus registers).

Release
-------

After the verdicts, ``signoff run signoff/NAME.toml --release`` ran on each
level in the same clone, with its own output folder: the partition's on
four cores from 07:01, beside the top's sign-off, and the top's on eight
from 08:03.

Both passed, with the same checks and figures as the sign-off runs before
them (sign-off 1.6d)::

    SIGNOFF PASS tsch_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cresset_tsch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release took 164 minutes on four cores (mutants last, at
9,806 s) and the top's 85 minutes on eight (mutants at 5,108 s), both
beside other runs.

``make handoff`` and ``make trunk-report`` then ran in the same build.

Both ended without error. ``make handoff`` wrote and read back 24 files,
12 a level (GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist with
and without power pins, and the SDC of each mode), with a manifest that
names commit ``ad85480`` and the two routed DEFs by checksum. It lists the
two layout pictures as changed in the checkout: the run redraws them, and
they differ from the committed ones in their file metadata only (no pixel
differs). The trunk report is in the run record Trunk report.
