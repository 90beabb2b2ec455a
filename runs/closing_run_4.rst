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

Worst paths at sign-off
-----------------------

The sign-off figures above give each level's worst slack only. For the
paths behind them we ran sign-off's slack check again on a rebuild of
closing-5's layouts by the flow of commit ``05eee28`` (runs so-port-slack
and so-top-slack, three cores each)::

    signoff run signoff/tsch_port.toml --only slack -j 3 --out build/so-port-slack
    signoff run signoff/cresset_tsch.toml --only slack -j 3 --out build/so-top-slack

Both passed (36 of 36 items in the partition, 42 of 42 in the top), and
their worst slacks equal closing-5's recorded figures in every digit that
sign-off writes to ``runs/signoff.csv``::

    figures: period_ns=1.176 setup_slack_ns=0.13415 hold_slack_ns=0.007516
    figures: period_ns=1.176 setup_slack_ns=0.025718 hold_slack_ns=0.006068

The tables list the five worst ends of each kind over both modes and the
three corners that the check times (SS, TT and FF), from each run's
``timing/MODE/CORNER/sta.tsv``. A path that is timed alike in both modes is
listed once. Register names are given without the suffixes that synthesis
adds (``$_DFFE_PP_`` and the like).

tsch_port, setup (all func at SS):

==========  ============================  ======================================
Slack (ps)  Startpoint                    Endpoint
==========  ============================  ======================================
+134.15     ``ing_take`` (input)          ``clockgate$_66/ENA``
+142.13     ``ing_take`` (input)          ``clockgate$_63/ENA``
+142.16     ``ing_take`` (input)          ``clockgate$_61/ENA``
+142.40     ``ing_take`` (input)          ``clockgate$_64/ENA``
+142.57     ``ing_take`` (input)          ``clockgate$_62/ENA``
==========  ============================  ======================================

tsch_port, hold (all at FF):

==========  ============================  ==========================================  ===========
Slack (ps)  Startpoint                    Endpoint                                    Mode
==========  ============================  ==========================================  ===========
+7.52       ``u_tx_fifo.data[1465]``      ``u_tx_fifo.data[1652]/SI``                 func, shift
+7.82       ``scan_in[5]`` (input)        ``u_ring_node.u_frame_node.timer[2]/SI``    func
+7.85       ``u_tx_fifo.data[348]``       ``u_tx_fifo.data[1570]/SI``                 func, shift
+7.92       ``u_rx_fifo.ing_data[194]``   ``u_rx_fifo.ing_data[183]/SI``              func, shift
+8.00       ``u_config.tx_hop[4]``        ``u_config.tx_hop[81]/SI``                  func, shift
==========  ============================  ==========================================  ===========

cresset_tsch, setup (all func at SS):

==========  ======================================  ======================================
Slack (ps)  Startpoint                              Endpoint
==========  ======================================  ======================================
+25.72      ``u_buf_mgr.read_bank[1]``              ``u_egr_path.cast_data[81]/D``
+26.11      ``u_ring_node.u_frame.reg_addr[3]``     ``u_ring_node.reg_rdata[24]/D``
+26.44      ``egr_ready_q[4]``                      ``u_sched.grant_port_hit[3]/D``
+26.65      ``u_buf_mgr.read_bank[0]``              ``u_egr_path.cast_data[181]/D``
+26.86      ``u_buf_mgr.read_bank[1]``              ``u_egr_path.cast_data[102]/D``
==========  ======================================  ======================================

cresset_tsch, hold (all at FF):

==========  ===========================================  ====================================  ===========
Slack (ps)  Startpoint                                   Endpoint                              Mode
==========  ===========================================  ====================================  ===========
+6.07       ``u_buf_mgr.tail[117]``                      ``u_buf_mgr.tail[112]/SI``            func, shift
+6.08       ``u_ing_select.w1_data[146]``                ``u_bank1.read_data[126]/SI``         func, shift
+6.12       ``p2_rx_data[16]`` (input)                   ``u_port2/rx_data[16]``               func
+6.14       ``p6_rx_data[19]`` (input)                   ``u_port6/rx_data[19]``               func
+6.15       ``u_buf_mgr.record[270]``                    ``u_buf_mgr.record[200]/SI``          func, shift
==========  ===========================================  ====================================  ===========

The partition's setup margin is set by ``ing_take``, which arrives 0.7 ns
after the clock (the partition's share of the period) and drives the
enables of core clock gates. Every one of the worst hold ends is a scan
link (an ``SI`` pin) or a port bit. The top times the partitions by their
Liberty views, so ``u_port2/rx_data[16]`` is the partition's input pin
with the hold time that its view gives.

The top's worst setup path carries three hold cells just before its end,
which take 112 ps of a path that meets setup by 25.7 ps (from
``so-top-slack/timing/func/SS/setup.rpt``)::

    Startpoint: u_buf_mgr.read_bank[1]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_egr_path.cast_data[81]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
         1    0.6088    0.0151    0.0412    1.5072 v hold61545/Y (BUFx4_ASAP7_75t_R)
         1    0.6006    0.0150    0.0407    1.5479 v hold61546/Y (BUFx4_ASAP7_75t_R)
         1    0.6799    0.0111    0.0302    1.5781 v hold61547/Y (BUFx2_ASAP7_75t_R)
                        0.0111    0.0000    1.5782 v u_egr_path.cast_data[81]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                            1.6039   data required time
                                           -1.5782   data arrival time
                                            0.0257   slack (MET)

We have not traced which short path into ``cast_data[81]`` asked for them.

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
