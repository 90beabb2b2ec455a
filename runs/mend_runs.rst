Mend runs
=========

Six faults were found in the RTL by running legal traffic against the
block's and the partition's ports: three in the scheduler and three in the
port FIFOs. Each got a test first, which failed on the RTL of ``a02e18b``,
and then the mend. The block was then laid out again and signed off at both
levels. The layouts of ``a02e18b`` (recover-3) were rebuilt once on this
machine as the reference, run base.

=====  ====================================================  =========================================
Fault  Mend                                                  Test that failed before it
=====  ====================================================  =========================================
1      ``sched``: a bulk path in the four cycles of spacing   ``iso``: 36- and 260-byte packets with
       after its own grant still counts in                    equal quanta took 42.4 and 57.6% of the
       ``bulk_positive``, so the other paths of its port      port's bytes, quanta of 300, 600 and 900
       are not refilled while it holds deficit                took 29.2, 39.6 and 31.2%
2      ``sched``: bulk starts on a port are held back         ``iso``: one-cell iso paths with 2, 4
       (``debt_spacing``) while a path of that port with a    and 5 slots got 3.07, 12.37 and 11.86
       debt waits out its spacing                             Gb/s of 6.80, 13.61 and 17.01
3      ``sched``: the credit count belongs to the port        ``credits``: path 15, moved from port 6
       whose partner granted it (``credit_port``) and         to port 1, sent three packets on port 1
       starts from zero when PATH moves the path              with no grant from port 1's partner;
                                                              ``unit-sched`` (13 errors)
4      ``fifo_reset``: each side answers the other's flag     ``unit-port``: 26 stale cells on ing_
       from a flop loaded at an edge that its gated clocks    after core resets of 4 to 42 cycles at
       passed with its reset on; ``tx_fifo`` returns no       50 MHz, 13 egr_free pulses after
       entry while ``link_ready`` is low                      egr_ready at 156 MHz; ``core_reset``:
                                                              DROPS 2 to 8, an egress port that never
                                                              drains
5      ``tx_fifo``: the commit pointer steps one count per    assertion ``commit_one_step`` in every
       core cycle toward the packet's end                     run with a packet of two cells or more
6      ``rx_fifo`` toggles ``flush_toggle`` for each abort    ``port_reset`` and ``unit-port``:
       made at a FIFO reset, and ``port_counters`` counts     RX_ABORTS 0 after a port reset inside a
       each change in RX_ABORTS                               packet, expected 1
=====  ====================================================  =========================================

The tests were run once more against the RTL of ``a02e18b`` with the new
testbench, in a scratch copy, and failed as listed::

    ERROR 88188.0 ns: 36- and 260-byte packets, equal quanta: path 5 got 42.4% of its port's bytes, expected 50.0% within 10%
    ERROR 52879.9 ns: port 1 path 15: 1 cells received since the link came up, 0 granted
    ERROR 61364.0 ns: port 2 RX_ABORTS after a port reset inside a packet reads 0, expected 1
    ERROR 17396000: 4-cycle core reset, port clock 50 MHz: 26 cells on ing_ after it (first: path 3, 32 bytes, first 1, abort 0)

``commit_one_step`` and the other pointer assertions sit in the RTL, so
that copy had none. They were added to ``a02e18b``'s FIFOs in the test
commit, where ``smoke`` failed on port 1's commit pointer at 21.0 us. The
unit bench's lock test, which compared packets granted to two bulk paths
of 100- and 90-byte packets with equal quanta, now compares bytes with the
same 10% bound, since deficit round robin shares bytes (10,000 against
9,090 bytes on ``a02e18b``, 9,500 against 9,630 after the mend).

After the mends the iso shares were 50.1/49.9% and 17.0/33.0/50.0%, and the
iso paths got 6.81, 13.57 and 16.96 Gb/s, each at least 99% of its
guarantee as the run requires. The workload run still writes and reads
217.69 Gb/s. The twelve runs took 23.3 s together in ``make bench``, and
sign-off's bench counted 39.6 s on the partition's run with the machine
loaded.

Registers added: 56 in the scheduler (48 for ``credit_port``, 8 for
``debt_spacing``) and 12 in each partition.

Base: ``a02e18b`` rebuilt
-------------------------

Both levels were rebuilt from an empty build folder in 24 minutes with
``make signoff-layouts THREADS=8``, and the partition's gatesim check then
ran from the sign-off command with ``--only gatesim``. Every run of the
final netlist passed from all four starts, among them ``random`` from all
ones in 472 s at 478 ns of simulated time a second (the seeds took 455 to
492 s). So the final netlist does finish from all ones, and closing-6's
release attempt, which saw 97.7 ns a second and no verdict in 20 minutes
(run record Recovery runs), ran out of time. Why it ran five times slower
there was not found.

mend-1: layouts of ``ab44c34``
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built both levels and
signed them off. The partition passed every check (SIGNOFF PASS, 27
checks). The top failed two::

    FAIL  drc          3 of 4 items passed, 2390 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (287.59, 113.84) in cresset_tsch
    FAIL  mutants      1 of 2 items passed, 2658 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The V1 pair is two cuts of the clock leaf net ``clknet_leaf_220__015759_``
onto the CLK pin of ``u_buf_mgr.reserved[21]``, 20.1 nm apart corner to
corner. The router does not hold this rule, and a scan of the routed DEF
found no other pair in either level. The final stage now lists nets with
such a pair (``scripts/via_corner_pairs.py``) and routes them again, with a
second pass of the router if markers are left. On mend-1's ECO database a
scratch run of those steps left no pair and no router marker.

The top's draw of mutants had five survivors in the whole draw. Four were
there before (9, 19, 21 and 26 of earlier draws, run record Mutant runs).
Mutant 31, ``implicit_abort`` stuck at 0 in ``buf_mgr``'s ``act_abort``, is
new to the survivors: it disables the top's ending of a packet whose
partition starts another without an end, which with the mended port FIFOs
no partition does. On ``a02e18b`` the stale cells after ``core_reset``'s
short reset reached it. We found no legal input that reaches it now. Two
survivors got better tests instead:

* Mutant 19 reads the saturation test or the count of partition 5's credit
  report from the pair's other path. The ``credits`` run now ends with
  partition 5 reporting path 14's two credits while path 15, moved to port
  5, holds 4080. An RTL copy with either read changed in ``u_port5`` fails
  the run: ``port 5 path 14: 4 cells received since the link came up, 3
  granted``.
* Mutant 95 of the control draw, ``abort_step`` stuck at 0 in partition 5's
  counters, came with the RX_ABORTS mend. ``port_reset`` now resets every
  port inside a packet, not port 2 alone, and a copy with the mutant fails
  it: ``port 5 RX_ABORTS after a port reset inside a packet reads 0,
  expected 1``.

The own checks failed the top's core_clk skew, 81.6 ps against 80 at SS
(66.0 at FF), besides the partition utilization. The always-on gate's
registers came out at 437.6 to 491 ps and the bank read registers at up to
519.3 ps. The ECO had taken one of the always-on gate's three pad buffers
out, because its latest register was 31 ps after the scheduler's.

mend-2: pad kept, not kept
--------------------------

mend-2 kept a pad wherever taking it out would move the gate's earliest
register before the scheduler tree's earliest. The always-on gate kept its
three pads, but the ECO then missed setup by 173 to 182 ps in rounds 2 to 4,
began round 5 with 5 pins over a limit and left 483 router markers, 107 of
them shorts. The final stage's reroute of the one clock net on that
database ran away to 11,816 markers. The change was taken back, and the top
skew stays open.

mend-3: V1 pair rerouted, not kept
----------------------------------

mend-3 took mend-1's ECO unchanged (its five rounds gave the same slacks,
ending at +21.4 ps of setup and +6.0 ps of hold in the flow's own timing,
with no router marker) and rerouted the one clock leaf net in the final
stage::

    final: 1 nets with V1 cuts too close
    final: pass 1 of the reroute, 2 router markers
    final: pass 2 of the reroute, 0 router markers

The routed DEF then held no close pair, but sign-off's LVS found the net
open::

    fail opens: 1 of 103302 nets open: clknet_leaf_220__015759_ (u_buf_mgr.count[26]$_SDFF_PP0_/CLK on M1 at 285.930 121.820 um does not reach u_buf_mgr.count[23]$_SDFF_PP0_/CLK)

An open clock pin is worse than the spacing marker, so the reroute was
taken out of the final stage and its script removed (commit ``653314e``
holds it). The top's run was stopped there.

mend-4: mend-1's layouts, final testbench
-----------------------------------------

With the ECO and the final stage back as in ``ab44c34``, ``make gds-top``
rebuilt the top, and each level was signed off again with the final
testbench, the partition with ``make signoff-tsch_port
SIGNOFF_FLAGS=--record`` and the top with ``make signoff-cresset_tsch
SIGNOFF_FLAGS=--record``.

The partition passed every check again (SIGNOFF PASS, 27 checks, mutants
29 of 30 and 20 of 20, the survivor being the receive gate's enable stuck
at 1, which costs power only). The top passed 28 checks and failed DRC on
the same marker as mend-1, which shows the same layout::

    FAIL  drc          3 of 4 items passed, 3426 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (287.59, 113.84) in cresset_tsch
    PASS  mutants      2 of 2 items passed, 3695 s
    SIGNOFF FAIL cresset_tsch (not signed off): 28 passed; failed: drc

Its draw of mutants caught 26 of 30 and 17 of 20, with 9, 21, 26 and 31
surviving in the whole draw. Setup and hold were +14.4 and +5.5 ps, the
top's static IR drop 1.50%, and both levels' figures were recorded in
``runs/signoff.csv``. The own checks were not run again: the RTL,
constraints and flow of mend-4 are those of mend-1, the ECO's rounds gave
the same slacks, and sign-off found the same slacks and the same DRC
marker, so their mend-1 figures stand for these layouts.

Figures
-------

===================================  =============  =============
Figure                               recover-3      mend-1/mend-4
===================================  =============  =============
Partition cells, synthesized         21,314         21,671
Partition setup / hold, sign-off     +97.7 / +6.4   +69.3 / +7.4
Partition utilization                58.39%         58.66%
Partition power, sign-off            0.843 mW       0.906 mW
Top cells (own), synthesized         46,912         47,681
Top setup / hold, sign-off           +5.7 / +6.0    +14.4 / +5.5
Top hold cells                       6,486          6,426
Flat setup (SS) / hold (FF)          +5.2 / +0.6    +14.7 / +5.4
core_clk skew, block                 53.1           93.9
core_clk skew, top's own registers   43.0           81.6
core_clk insertion                   516.9          526.5
Idle against full, partition         10.20%         12.43%
Idle against full, block             6.56%          7.26%
===================================  =============  =============

The block's skew is set by partition 1, whose pins see the clock at
267.0 ps at SS against 311.6 to 337.7 for the others, and it stays under
its limit of 100 ps. Each partition's two core clock pins now stand within
2.4 ps of each other at SS and 1.2 ps at FF (trunk report), where
recover-3 had 35.7 ps at FF in partition 1, and flat hold rose from +0.6
to +5.4 ps.

Open
----

- The top's core_clk skew within its level, 81.6 ps against 80 at SS
  (mend-2 above).
- The top's V1.S.2 marker (mend-3 above).
- Partition utilization, 58.66% against 58%.
- The top's mutant 31, which no legal input reaches.
- RX_ABORTS can count a packet twice when a port reset flushes a parser
  abort after that packet's first cell has gone out; the reset runs compare
  no counters there. Counting every abort where it is loaded onto ``ing_``
  would avoid it, at the cost of a Gray-coded count crossing of about 16
  flops.
- Two partitions may report a balance for a disabled path after a core
  reset; the scheduler keeps the last port's, so a moved path can stall on
  its new port until fresh grants or a port reset. It never overspends.
- Not run: ``make handoff`` on these layouts, ``make bench-sim`` in the
  simulator and the Murphi models (no protocol of theirs changed).
