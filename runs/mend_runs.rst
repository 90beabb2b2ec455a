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
4      ``fifo_reset``: each side answers the other's flag     ``unit-port``: 26 stale cells on ``ing_``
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

mend-5: core margin, V1 rule, pad kept
--------------------------------------

Three changes went into one new layout of both levels, on the RTL of
mend-1:

- The partition's core margin went from 1.08 to 0.54 um inside the same
  die, so its core grew from 8,963.7 to 9,181.7 um2. Routed (``make
  gds-port THREADS=8``, 3 minutes), the partition held 5,256.0 um2 of
  cells and taps, 57.25% of the core.
- Both floorplans read ``flow/common/router_rules.lef``, which gives the
  router and its checker the deck's V1 corner rule (23 nm between cuts that
  meet corner to corner, 18 nm where they overlap). On mend-1's final top
  database the router's checker then marked exactly the pair that
  sign-off had failed, and nothing else among 279,576 V1 cuts of signal
  nets and the rails' via arrays. Given as a plain V1 spacing of 23 nm the
  same check marked 3,463,444 cuts, mostly the rails' arrays.
- The ECO kept mend-2's pad rule. Here it changed nothing: the scheduler
  tree's registers spread from 481.0 to 540.6 ps in the first round, and
  the rule of mend-1 would have taken out the same two pads (banks 2 and 3).

The top's ECO (``make gds-top THREADS=8``) routed its first round clean,
but the second round's route stopped with 1,193 markers above bank 2's
macros, at (400 to 423, 138 to 141) um, where the router reported more
nets than tracks. Each later round added to them, and three clean-up passes
after the last round took 3,007 down to 2,321 and no further. Setup ended at
-11.1 ps in the flow's timing. The global route of that placement already
called the channel at bank 2's first macro pair the tightest area of the
die (126% of what detailed routing can fill), as it did for mend-1 (122%),
and the ECO's repairs add buffers there every round.

mend-6: routing again in full
-----------------------------

Where a round's route left markers, the ECO now took every signal net's
wires off and routed the design again, globally and in detail, with the
route stages' layers and trunk requests (about a minute each). Round 2's
1,192 markers came down to 1, round 4's 490 to 0, and the last round
routed clean. But each full route moved timing, and the last round's
incremental route after its repair lost the repair and more: setup went
from -39.3 ps at the start of round 5 to -71.8 ps at the end, on
``u_ing_select.write_data[189]`` into ``u_bank0.g_slice[2]``'s ``wd_in[61]``
through a chain of weak length and slew buffers, and one pin was over its
slew limit.

mend-7: mending in place first, six rounds
------------------------------------------

The router's own mending of leftover markers (window by window, in
``tools/``) now runs first, and the ECO took six rounds, the last two on the
resets' own bound. The mending cleared only 37 of round 2's 1,192 markers
and 11 of round 4's 729, so the full route still ran in rounds 2, 4 and 6,
and the ECO ended at -26.1 ps of setup and -24.7 ps of hold.

mend-8: four more rounds, then a closing stage
----------------------------------------------

Four more rounds on the resets' own bound (ECO rounds 7 to 10) did not
converge: each round's repair left 400 to 620 markers in the same rows, and
each full route moved timing again. Round 8 began at -23.0 ps of setup,
round 10 at -3.0 ps, and the ECO ended at -31.4 ps with five loads of the
trunk net ``core_clk_trunk_1`` 2.7 to 5.9 ps over the 320 ps slew limit,
since the full routes had laid the trunk again too.

A closing stage (``flow/cresset_tsch/close.tcl``) now follows the ECO. It
repairs setup first by threshold swaps alone, which keep every footprint,
pin and wire, then by sizes, and pads only the hold ends that miss; the few
nets that change are routed incrementally and mended in place, and a marker
left stops the stage. Tried on mend-7's ECO database, the swaps took setup
from -26.1 to -5.5 ps and 78 hold cells took hold from -24.7 to +6.0 ps with
no marker, but swaps could not go further. On mend-8's database the swaps
took setup from -31.4 to -9.1 ps and sizes to +10.1 ps, but the slew repair
for the trunk's loads added 316 cells, and their route left 698 markers
that mending could not clear, so the stage stopped.

mend-9: clock wires kept
------------------------

The full route of the ECO now keeps every clock net's wires, so the trunk
and the trees stay as the route stage laid them, and the ECO is back to six
rounds, followed by the closing stage. ``make gds-top THREADS=8`` took 35
minutes from the ECO on::

    eco: round 2 left 1192 router markers
    eco: 1155 router markers after mending them in place
    eco: 99155 nets routed again, 0 router markers
    eco: round 3, routed setup -194.1 ps, hold -3.8 ps, 0 limit violations
    eco: round 4, routed setup -168.9 ps, hold 5.5 ps, 0 limit violations
    eco: round 4 left 323 router markers
    eco: 304 router markers after mending them in place
    eco: 100444 nets routed again, 0 router markers
    eco: round 5, routed setup -168.1 ps, hold 4.1 ps, 0 limit violations
    eco: round 6, routed setup -49.6 ps, hold 5.8 ps, 0 limit violations
    eco: 0 router markers
    eco: final setup 10.1 ps, hold 3.4 ps, 0 limit violations
    close: step 1, routed setup 6.1 ps, hold 3.4 ps, 0 limit violations
    close: threshold swaps, setup 10.1 ps, hold 3.4 ps
    close: 0 cells added for hold and limits
    close: step 2, routed setup 10.1 ps, hold 3.4 ps, 0 limit violations
    close: final setup 10.1 ps, hold 3.4 ps, 0 limit violations

With the clocks kept, hold stayed between -3.8 and +5.8 ps from round to
round. The closing stage read the ECO's database at +6.1 ps (its DEF is
written again, and the extraction came out 4 ps apart) and swapped its way
back to +10.1 ps. A scan of the final DEF found no pair of V1 cuts closer
than 23 nm corner to corner among its 278,484.

The partition of mend-5 was signed off (``make signoff-tsch_port
SIGNOFF_CORES_tsch_port=6``, 66 minutes), once with ``runs/signoff.csv``
still holding mend-4's figures, which failed only the record check on the
new core area, and again with the figures of that run::

    PASS  drc          3 of 3 items passed, 2154 s
    PASS  mutants      2 of 2 items passed, 3773 s
            note: survivor 16 (all): rtl/tsch_clock_gate.sv:9: rx_gate_enable stuck at 1 at pin ENA of u_rx_gate.u_icg
    PASS  gatesim      24 of 24 items passed, 3951 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tsch_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top of mend-9 (``make signoff-cresset_tsch
SIGNOFF_CORES_cresset_tsch=12``) passed slack, electrical, LVS, gatesim
and DRC, the last on the 284 windows that it draws, and failed the clocks
check::

    FAIL  clocks       11 of 13 items passed, 2730 s
            fail slew/func/TT: 68.86 ps (at most 60), u_buf_mgr.buffer_empty$_SDFF_PP1_/CLK; 9 of 12149 pins over
    PASS  drc          3 of 3 items passed, 2894 s
    PASS  mutants      2 of 2 items passed, 3190 s
    SIGNOFF FAIL cresset_tsch (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

Setup and hold were +10.7 and +3.4 ps, the worst slew 311.3 ps at FF on
the trunk's load ``core_clk_west51706``, the static IR drop 1.50%, and the
mutants the same survivors as mend-4 (26 of 30 and 17 of 20). Both levels'
figures are in ``runs/signoff.csv``.

The own checks (``make own-checks THREADS=3``) passed scan shift, reset,
floorplan targets (partition utilization 57.24%), SLVT share, idle power
and the clock tree at SS, and failed two:

- flat timing: hold at FF misses by 1.6 ps at three ends (TNS -3.6 ps),
  in both modes; setup is +11.8 ps at SS;
- trunk report: the top's core_clk skew is 72.9 ps at SS
  but 86.8 ps at FF against 80, between the earliest register of bank 0's
  always-on gate (305.5 ps at FF) and the latest of the scheduler gate
  (392.3 ps), whose own registers spread over 60 ps at both corners.

The clock slew at the nine register pins and these two misses were found
after the last layout of the session and are not mended.

Figures
-------

===================================  =============  =============  =============
Figure                               recover-3      mend-1/mend-4  mend-5/mend-9
===================================  =============  =============  =============
Partition cells, synthesized         21,314         21,671         21,671
Partition setup / hold, sign-off     +97.7 / +6.4   +69.3 / +7.4   +68.8 / +4.2
Partition utilization                58.39%         58.66%         57.24%
Partition power, sign-off            0.843 mW       0.906 mW       0.888 mW
Top cells (own), synthesized         46,912         47,681         47,681
Top setup / hold, sign-off           +5.7 / +6.0    +14.4 / +5.5   +10.7 / +3.4
Flat setup (SS) / hold (FF)          +5.2 / +0.6    +14.7 / +5.4   +11.8 / -1.6
core_clk skew, block (SS)            53.1           93.9           77.4
core_clk skew, top's own (SS)        43.0           81.6           72.9
core_clk skew, top's own (FF)                       66.0           86.8
core_clk insertion                   516.9          526.5          544.6
Idle against full, partition         10.20%         12.43%         12.14%
Idle against full, block             6.56%          7.26%          7.26%
===================================  =============  =============  =============

For mend-1, the block's skew is set by partition 1, whose pins see the clock at
267.0 ps at SS against 311.6 to 337.7 for the others, and it stays under
its limit of 100 ps. Each partition's two core clock pins now stand within
2.4 ps of each other at SS and 1.2 ps at FF (trunk report), where
recover-3 had 35.7 ps at FF in partition 1, and flat hold rose from +0.6
to +5.4 ps.

Open
----

As left by mend-9. The first three items, the ECO's convergence and the two
faults of RX_ABORTS and of a moved path's credits are taken up in run record
Mend runs 2.

- The top's clock slew at TT, nine register clock pins at up to 68.86 ps
  against 60 (mend-9); cause not found.
- Flat hold at FF, -1.6 ps at three ends (mend-9).
- The top's core_clk skew at FF, 86.8 ps against 80 (mend-9).
- The ECO's convergence on this placement (mend-5 to mend-9).
- The top's mutant 31, which no legal input reaches.
- RX_ABORTS can count a packet twice when a port reset flushes a parser
  abort after that packet's first cell has gone out; the reset runs compare
  no counters there. Counting every abort where it is loaded onto ``ing_``
  would avoid it, at the cost of a Gray-coded count crossing of about 16
  flops.
- Two partitions may report a balance for a disabled path after a core
  reset; the scheduler keeps the last port's, so a moved path can stall on
  its new port until fresh grants or a port reset. It never overspends.
- Not run: ``make bench-sim`` in the simulator and the Murphi models (no
  protocol of theirs changed), and a release run.
