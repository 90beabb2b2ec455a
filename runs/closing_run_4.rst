Fourth and fifth closing runs
=============================

Both runs are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder. Against closing-3 (commit ``ad85480``,
release 1.0) they carry the top's corrected hold repair (run record Top
hold repair, hold-2 to hold-4), the ``egr_`` minimum input delay of the
partition (run record tsch_port hold buffers, section The ``egr_`` minimum from
the top) and picture files without time stamps. The RTL, the bench and the
sign-off configuration are unchanged.

Closing-4: cut off
------------------

Closing-4 ran in a clone of commit ``b595cde`` with the top's sign-off on
eleven cores. Its layouts were the same, byte for byte, as egr-1's at both
levels. The partition's sign-off ended::

    SIGNOFF PASS tsch_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The machine was shut down shortly after the top's sign-off had started,
and the run, its build folder and its logs were lost. It decided nothing that
closing-5 does not repeat.

Closing-5
---------

Closing-5 ran in a clone of commit ``5b741c6``, which differs from
``b595cde`` only in run records and in the picture rule. It started at
13:22 and ended at 17:14 (3 h 52 min): the partition was at GDS in under
two minutes and the top about 18 minutes later; the partition's sign-off (six cores,
beside the top's layout) took 107 minutes, the top's (14 cores) 59, and the
own checks 63, the last 50 of them beside the release runs below.

Result::

    SIGNOFF PASS tsch_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cresset_tsch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks passed
    signoff: every step passed

``record`` is not applicable in a run with ``--record``: each level wrote
its 22 figures to ``runs/signoff.csv`` (committed with this record) instead
of comparing them. The layout pictures came out byte for byte as committed.

Layouts
-------

Closing-3's figures follow in brackets. Placed cells are sign-off's count,
the slacks the flow's own at the end of its ECO; egr-1 gave the same
layouts.

=================================  =====================  =====================
Figure                             tsch_port              cresset_tsch
=================================  =====================  =====================
synthesized cells                  21,893 (21,893)        46,912 (46,912)
placed cells (sign-off)            24,581 (24,711)        92,519 (97,444)
flow setup / hold after the ECO    +133.6 / +8.1 ps       +25.3 / +6.1 ps
                                   (+129.9 / +8.1)        (+25.5 / +6.0)
=================================  =====================  =====================

The top's ECO::

    eco: round 2, routed setup -246.0 ps, hold 5.5 ps
    eco: round 3, routed setup -22.8 ps, hold 6.1 ps
    eco: round 5, routed setup 25.3 ps, hold 6.1 ps
    eco: final setup 25.3 ps, hold 6.1 ps

Sign-off figures
----------------

Closing-3's figure follows in brackets.

========================  ==========================  ==========================
Figure                    tsch_port                   cresset_tsch
========================  ==========================  ==========================
setup, worst corner/mode  +134.1 ps (+130.5), func    +25.7 ps (+25.5), func SS
                          SS, ``ing_take`` to a core
                          clock gate
hold, worst corner/mode   +7.5 ps (+7.3), FF, a tx    +6.1 ps (+6.0), FF, a scan
                          FIFO scan link              link in ``u_buf_mgr``
power on the workload     1.122 mW (1.123)            55.18 mW (55.27)
static IR drop            0.123% (0.122%), 1% share   1.49% on VDD (1.49%), 2%
                                                      share
worst slew, any pin       204.2 ps of 320 at SS       273.6 ps of 320 at SS,
                          (``rebuffer818/A``)         286.5 at FF
                                                      (``core_clk_west49118/A``,
                                                      a trunk buffer)
mutants                   28 of 30, 19 of 20          26 of 30, 17 of 20
                          (the same)                  (the same)
cell area                 5,469.1 um2 (5,480.2)       12,442.5 um2 (12,671.2)
utilization (sign-off)    61.4% (61.5%)               75.6% (75.8%), macros
                                                      counted
wire length               168,387 um (168,428)        1,340,790 um (1,381,900)
========================  ==========================  ==========================

Mutant survivors: the partition's 12, 16 and 107 and the top's 9, 19, 21,
26, 91, 95 and 101, the same as in the run record Mutant runs. The top's 19
was expected to fall to the credits run's last step and did not; the run
record Mutant runs, section Survivor 19 in the closing run, gives the
cause.

Own checks
----------

=================  ======  ===================================================
Check              Result  Figures
=================  ======  ===================================================
scan_shift         pass    6 of 6 chains (partition), 54 of 54 (top)
reset_x            pass    154 control signals known in 3,401 samples after
                           each of 10 resets
flat_timing        pass    setup +25.3 ps (func SS); hold +7.9 ps (SS),
                           +4.9 ps (FF), both modes
clock_tree         pass    core_clk insertion 542.4 ps (595 allowed), block
                           skew 96.2 ps (100 allowed), top 57.1 ps;
                           partition 196.5 ps and 25.0 ps from its pins
trunk_report       pass    26 gates and 16 partition pins, all within two
                           buffer levels; block skew 96.2 ps at SS and 62.3
                           at FF, top 57.1 and 61.1, partition 25.5;
                           port_clk 297.9 ps insertion, 22.0 ps skew
floorplan_targets  pass    partition utilization 61.4% (58% target, 5 points
                           allowed), widest channel 9.99 um
slvt_share         pass    0% at both levels
idle_power         pass    partition 10.77% of full load (0.317 of 2.947 mW);
                           block 7.38% (4.123 of 55.845 mW of cells), top
                           4.89%, partitions 10.84%; the macros' 2.578 mW
                           idle and 29.128 mW full are typical-model
                           estimates
cell_counts        pass    every bus bit timed at both ends: ``ing_`` 1,975 of
                           2,272 bits padded (2,899 hold cells at the top),
                           ``egr_`` 770 of 2,176 (768 in the partition
                           copies, 3 at the top); block 289,167 final cells
=================  ======  ===================================================

Against closing-3 the block's core_clk skew rose from 93.6 to 96.2 ps and
its insertion from 510.5 to 542.4 ps, both within the specification's
limits; the top's skew within its level rose from 47.1 to 57.1 ps (80
allowed); the top's layout, tree included, differs from closing-3's
through the hold repair changes. Flat hold at FF fell from +5.7 to +4.9 ps, with the top's
+6.1 ps alone.

Release
-------

After the top's verdict, ``signoff run signoff/NAME.toml --release`` ran on
each level in the same clone, each with its own output folder, from 16:23:
the partition's on five cores and the top's on seven, beside the own
checks and then beside each other. Both passed, with record comparing
closing-5's recorded figures (24 of 24 at each level; sign-off 1.6d)::

    SIGNOFF PASS tsch_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cresset_tsch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release took 107 minutes (mutants at 6,420 s) and the
partition's 135 (mutants at 8,109 s), with the same survivors as the
sign-off runs. ``make handoff`` (two threads) then ran in the same build
and ended without error: 24 files, 12 a level, written and read back, with
a manifest that names commit ``5b741c6`` and the two routed DEFs by
checksum, and lists ``runs/signoff.csv`` as changed in the checkout (the
figures that closing-5 recorded, committed with this record). This is
release 1.1.

Open
----

- Partition utilization 61.4% against the 58% target (own check allows 5
  points and passes); see ``signoff/pending``.
- Hold padding at the top: 15,118 hold cells of 92,519 (20,721 of 97,444
  in closing-3), 5,307 of them before the ``p<n>_tx_data`` ports and 2,639
  on ``u_ing_select``'s w1 D pins (cell count, hold cells by what they lead
  to); see ``signoff/pending``.
- Top mutant 19 survives: it changes only the read behind the credit
  report's saturation at 255, which no run exercises in partition 5 (run
  record Mutant runs, section Survivor 19 in the closing run). A run that
  holds over 255 unreported credits on one path of a pair is still to be
  written.
