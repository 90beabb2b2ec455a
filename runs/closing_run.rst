Closing run from a clean checkout
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``0b6d1b3`` with an empty build folder (run closing-1), after the
clock entry change, the partition's pin buffers, the top's gates at the
partition branches and the rx FIFO's port reset fix. It rebuilt both levels
from synthesis to GDS, ran sign-off on the partition and then on the top,
and then the project's own checks.

Layouts
-------

========================  ====================  ====================
Figure                    tsch_port             cresset_tsch
========================  ====================  ====================
synthesized cells         21,877                see the cell counts
flow setup / hold, final  +148.7 / +10.4 ps     +13.5 / +6.6 ps
hold buffers              2,233                 about 16,000
========================  ====================  ====================

The partition took about 8 minutes from synthesis to GDS and the top about 30, on 8
threads beside other work. The top's ECO held the resets to the tightened
bound in its first three rounds and met the real bound in the last::

    eco: round 1, routed setup -115.6 ps, hold -157.2 ps
    eco: round 2, routed setup -132.2 ps, hold 4.0 ps
    eco: round 3, routed setup -90.0 ps, hold 6.6 ps
    eco: final setup 13.5 ps, hold 6.6 ps

Partition sign-off
------------------

The partition passed 25 checks and failed one::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 24 items passed
        fail synth/test=smoke: fails from seed2: %Error: cresset_tsch.sv:1116: Assertion failed in
             tsch_tb.dut.g_gate_check[2].egress_gate_open: 'assert' failed.
    SIGNOFF FAIL tsch_port (not signed off): 25 passed; failed: gatesim

Its figures: setup slack +151.8 ps, hold +8.5 ps, 43,670 timed endpoints,
1.191 mW, 5,642.3 um2 of cells. The electrical check, which had listed the
unbuffered core_clk pin since the first layouts, now passes with a
BUFx16f at each clock pin.

Every gate-level run stopped at the first clock edge (1 ns) on the top's
new assertion that each partition's gate is open at its ``egr_`` loads. The
bench drives core_rst_n low from time 0, but the top's reset synchronizer,
whose flops start at random values in these runs, holds its start value
until the first edge, and the assertion was disabled only by the
synchronized reset. The assertions now also rest while the reset pin is
low (commit ``18a70ae``); they are not synthesized, so the netlists do not
change.

The same partition flow with the fix, and with the partition's later hold
and scan-order changes, ran again from a clean clone of ``a4b185e``
(``18a70ae`` and the partition flow of the run record tsch_port hold
buffers, clock entry and utilization) as run final-1: it reached GDS at
62.1% utilization with +147.7 ps setup and +8.1 ps hold in the flow's
report. Its sign-off passed 25 checks and failed gate-level simulation
on time alone::

    FAIL  gatesim      18 of 24 items passed, 6375 s
        fail final/test=random: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
        fail final/test=nearfull: fails from seed1, seed2, seed3, ones: not run, since test=random.seed3 had timed out
    SIGNOFF FAIL tsch_port (not signed off): 25 passed; failed: gatesim

No run stopped at the first edge any more, and every run of the
synthesized netlist passed. The random run of the routed netlist found no
fault but ran past sign-off's 20 minutes a run: on the synthesized netlist
the same run took 1,304 s of wall time for 556 s of processor time, with
three sign-off runs and a test run sharing the machine. The bench's longer
saturated window and reset runs took it there (sign-off's bench check
notes 44 to 47 s for the twelve runs, over its guide of 40 s).

Top sign-off
------------

The top's sign-off on the partition of the same run passed 27 checks and
failed only levels, which follows the partition's verdict::

    PASS  bench        24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 1 items passed
        fail tsch_port: build/signoff/port_full/report.json says FAIL
    SIGNOFF FAIL cresset_tsch (not signed off): 27 passed; failed: levels

Its figures: setup +13.9 ps, hold +11.3 ps, 46,912 synthesized cells,
55.85 mW on the workload at TT, and static drop 1.50% on VDD and 1.34% on
VSS against the top's 2%. The electrical check, which had failed on the
outer partitions' edges and then on a split port net, passes. Both levels'
figures are recorded in ``runs/signoff.csv``.

Own checks
----------

=========================  ==============================  ======================================
Check                      Result                          Figures
=========================  ==============================  ======================================
scan_shift                 pass                            6 of 6 chains (partition), 54 of 54
                                                           (top)
reset_x                    pass                            154 control signals known after every
                                                           one of 10 resets
flat_timing                fail on hold                    setup +13.5 ps (func SS); hold -4.1 ps
                                                           (func SS), -9.5 ps (func FF), -20.0 ps
                                                           (shift FF)
clock_tree                 fail on skew                    core_clk insertion 558.1 ps, block
                                                           skew 112.7 ps, top 84.6 ps,
                                                           partitions 22.5 to 25.1 ps; port_clk
                                                           283.9 ps and 17.2 ps
floorplan_targets          fail                            63.3% (62.1% in final-1, which passes)
slvt_share                 pass                            0% at both levels
trunk_report               fail on skew                    all 26 gates at level 2, the 16
                                                           partition pins behind their gates;
                                                           skew as in clock_tree
=========================  ==============================  ======================================

The trunk report also shows the offset that the clock entry's review
warned of (finding K1). Each partition's ``core_free_clk`` pin sees the
clock 19 to 21 ps after its ``core_clk`` pin at SS (for example 318.0
against 296.7 ps at ``u_port0``) and about 9 ps after it at FF, although
both gates stand side by side and see the edge within 0.2 ps of each other.
The two gates' outputs differ, not the trunk.

The skew is the top's own. Its registers span 473.6 to 558.1 ps, the
latest behind a bank gate (``u_bank2.read_data``), while the partitions'
registers span 445.4 to 496.7 ps: on the earlier layout top-route-6 the
top spanned 435 to 504 ps. The bank gates' padding is set at the tree
stage, by the placement estimate, to the scheduler tree's mean of 453.7 ps,
and the routed trees came out later. The partitions moved earlier as
planned, so the block's skew now runs from an early partition register to a
late bank register. Setting the bank gates' padding from the extracted
trees, in the ECO, is the next step; the specification's skew budget
stands. The flat hold misses lie on 42 core_clk endpoints in functional
mode and 54 scan_clk endpoints in shift mode; their paths were not yet
examined.
