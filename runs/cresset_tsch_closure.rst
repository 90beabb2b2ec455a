Closing the top: skew across levels, sign-off's extraction, resets
====================================================================

These runs start from top-route-2, whose slack-only sign-off left setup at
-13.6 ps on ``core_rst_n`` into ``u_port3``, shift-mode hold at -12.4 ps in
the ring frame node's crossing, and the block's core_clk skew at 143 ps. All
were made with ``THREADS=8`` while other runs shared the machine.

Partitions early against the top
--------------------------------

The trunk report of top-route-2 put the partitions' registers at their pin
arrival plus 165.5 ps, about 344 ps at SS, and the top's registers between
369 and 483 ps, so the block's skew was 143.4 ps against 100::

    slow   top    insertion   483.6  skew   114.6
    slow   block  insertion   483.6  skew   143.4

The top's trees below the gates are deeper than the partition's (the
scheduler gate's registers sit 250 ps below it), so we moved the partitions
later rather than the top earlier. The partition's tree step now adds delay
buffers right behind its regional and always-on gates until its core_clk
registers reach a mean arrival of 250 ps (``CORE_LATENCY``). Nothing changes
above the gates, so they stay two buffer levels from the top's root. Three
or four BUFx4f behind each gate reach 261 to 262 ps, and port_clk and
ring_clk follow through their root delays as before.

Run top-route-3, the top on that partition (port-route-3)::

    slow   top    insertion   463.6  skew   105.8
    slow   block  insertion   463.6  skew   105.8

The partitions now lie inside the top's window. The cost is in the
partition's rx input hold: port_clk's registers see the clock about 65 ps
later, and the hold buffers grew from 2,158 to 2,897.

Sign-off reads the trunk later
------------------------------

The slack check of top-route-3 (``--only slack,clocks,placement,electrical``)
passed setup everywhere and left hold at FF in both modes at -19.7 ps, on
273 ends from ``u_egr_path.egr_data`` into the partitions' ``egr_data``
pins. The flow's own extraction had all of them above +10 ps. Timing the
same routed layout with each extraction:

========================  ===============  ======================
Pin (max rise, SS, ps)    flow extraction  sign-off's extractor
========================  ===============  ======================
``u_sched_gate`` CLK      131.6            178.6
``u_bank2.u_gate`` CLK    171.3            220.4
``u_port3/core_clk``      176.2            253.3
========================  ===============  ======================

The flow reads the double-width trunk at its drawn width, while the SPEF
that sign-off writes has about 4.1 kohm on each of the three trunks, which
is the least width. Via resistances account for 5 to 8 ps of the
difference. The partition pins sit at the ends of the longest branches, so
their clock is delayed most, and hold into them fails. Reading sign-off's
SPEF into the flow's session gave -19.7 ps on ``u_port3/egr_data[57]`` at FF
exactly.

The ECO now extracts each round with the open extractor that sign-off runs
(``flow/common/extract_spef.tcl``) and reads the SPEF back. Its first round
then saw what sign-off sees, and repaired it::

    eco: round 1, routed setup -68.8 ps, hold -50.6 ps
    eco: round 2, routed setup 6.3 ps, hold 10.3 ps
    eco: round 3, routed setup 10.8 ps, hold 10.3 ps

That round added 4,208 hold buffers. The setup aim came down from 30 to
10 ps, and the hold pads at the partitions' scan inputs and the ring_clk
crossings from 40 to 20 ps, since both had only covered the difference.

Resets in the flat run
----------------------

The flat run of top-route-3 missed setup by 230.2 ps on ``core_rst_n`` into
``u_port7``'s reset synchronizer, through 26 buffers of 20 to 80 ps each.
The partition's view credits its own clock latency against the reset bound
of one period, which ``-ignore_clock_latency`` takes away when the block is
timed flat, and the flat run also takes the reset at the mean arrival of
all core_clk registers (525 ps against 472 ps for the top's alone)::

       0.0  525.1 ^ input external delay
      ...
      45.6 1435.1 ^ u_port7/load_slew2417/Y (BUFx2_ASAP7_75t_R)
       2.6 1437.7 ^ u_port7/u_core_reset_sync.rst_n_out$_DFF_PN0_/RESETN
    1176.0 1176.0   max_delay
      31.5 1207.5   library recovery time
          -230.2   slack (VIOLATED)

The ECO now sees the resets' bound tighter by ``RESET_MARGIN``. With 240 ps
(top-route-4) the flat miss fell to 26.6 ps on four ends, and the margin is
now 280 ps.

Frozen RTL and the always-on branch
-----------------------------------

The frozen RTL closes the regional gates at idle, and it moved most of the
partition's boundary registers behind the regional gate, so the always-on
gate now drives 64 registers. Run port-route-4 padded both gates alike to
the 250 ps mean, and sign-off's clocks check failed on it::

    fail port_skew/func/SS/core_clk: 0.08384 ns (at most 0.0588),
      egr_wake_held$_DFF_P_/CLK at 0.1591, mean 0.243; 19 of 572 port registers over

The shallow always-on tree had stayed 84 ps ahead. Each gate's branch is now
padded on its own (port-route-5)::

    core_clk: u_core_gate_on.u_icg, 64 registers, mean arrival 133.0 to 253.5 ps with 7 delay buffers, against 250.0 ps
    core_clk: u_core_gate.u_icg, 4987 registers, mean arrival 212.1 to 252.7 ps with 1 delay buffers, against 250.0 ps

and the clocks check passes 16 of 16.

Run top-route-5, the top on port-route-5 with the reset margin of 280 ps,
passed every slack item at sign-off (42 of 42) and failed electrical on one
pin::

    fail slew/func/SS: 1 pins over; worst u_port7/core_clk 0.3152 ns (at most 0.2983)

The partition's view limits its core_clk pin to the edge that its gates
allow, and the partition branches are the longest. They now take BUFx16f
for their level-2 buffer, and the other branches keep BUFx12f. Its flat run
passed setup (+33.2 ps at SS) and functional hold (+0.9 ps at FF) and missed
shift hold by 1.6 ps on ``p3_scan_in[3]`` into the first flop of a chain in
``u_port3``, which the top's own run had at its 20 ps pad. The scan input
pad is now 30 ps.

The same changes on the same placement then ended the ECO's third round
with the register read path of the ring node 8.9 ps short at SS, on the
ECO's own extraction::

    u_ring_node.reg_rdata[8]$_SDFFE_PP0P_/D   1544.0  1552.8   -8.9 (VIOLATED)

It starts at ``u_ring_node.u_frame.reg_addr`` at the west end and runs
through the read multiplexer of the node's 64 slots and 16 path words, 1.1
ns of logic and repair buffers. The rounds had gone to the tightened reset
bound. A fourth round alone changed nothing (the same -9.4 ps), because the
repair kept working on the tightened reset ends. The fourth round now
repairs against the resets' own bound, and run top-route-6 ends::

    eco: round 4, routed setup -26.2 ps, hold 6.4 ps
    eco: final setup 14.6 ps, hold 6.4 ps

Top-route-6
-----------

The flat run of top-route-6 passes in both modes at both corners, and so do
the clock figures:

=================================  ==============  ==============  =========
Figure                             top-route-5     top-route-6     Limit
=================================  ==============  ==============  =========
Flat setup, func SS                +33.2 ps        +14.6 ps        0
Flat hold, func FF                 +0.9 ps         +0.8 ps         0
Flat hold, shift FF                -1.6 ps         +0.8 ps         0
core_clk insertion                 517.9 ps        528.2 ps        595 ps
core_clk skew, block               77.9 ps         93.2 ps         100 ps
core_clk skew, within a level      69.0 ps         69.0 ps         80 ps
port_clk insertion and skew        322.7, 12.9 ps  322.7, 12.9 ps  350, 80
Trunk levels, regional gates       2               2               2
=================================  ==============  ==============  =========

The block's skew grew by 15 ps. The partitions' registers are now the latest
in the block (480 to 528 ps at SS, against 435 to 504 ps for the top's),
because sign-off's extraction reads their long branches slowest, so a lower
``CORE_LATENCY`` would centre them. We leave that for the next tree run.

The whole sign-off of top-route-6, with ``--record``, passed 26 checks,
among them slack (setup +15.1 ps, hold +6.5 ps over both modes and three
corners), gatesim (24 runs), mutants, drc, lvs, routing, ir (1.46% on VDD,
1.31% on VSS) and power (53.9 mW). It ended SIGNOFF FAIL on three::

    fail slew/func/SS: 2 pins over; worst u_port7/core_clk 0.3065 ns (at most 0.2983),
      u_port0/core_clk 0.3047 ns (at most 0.2983)
    fail pending/slew/func/TT: nothing fails under the pending row cresset_tsch:clocks:slew/func/TT
    fail pending/run: nothing fails under the pending row cresset_tsch:record:run

Clock-pin slew now passes (47.5 ps at TT), and the run recorded its
figures, so those two rows are gone from the pending list. The larger
level-2 buffer took the outer partition pins from 0.315 to 0.307 ns, not
below the 0.298 ns that the partition's view allows, because the branch
wire, read at the least width, sets the edge. That row stays open with the
next steps. Levels stays open with the partition's verdict.

The own checks ran on the same layouts: idle power is 7.4% of full load
for the block and 11.8% for the partition (port-route-5), scan shift passes
all 54 chains of the block, and the flat and clock figures are those in the
table above. The partition's final utilization (64.1%) is the one own check
that still fails.

Other items
-----------

With the placement regions dropped from the final database, sign-off's
placement check gives a verdict and passes (4 of 4). The flow's own
``check_placement`` still runs with the regions in place before they go.
The crossing entries written after top-route-1 were confirmed: the
crossings check passed 6 of 7 items on top-route-2, the seventh being the
pending row that nothing failed under any more.

Results
-------

==============================  ==============  ==============  ==============
Figure                          top-route-2     top-route-3     top-route-4
==============================  ==============  ==============  ==============
Sign-off setup, worst           -13.6 ps        passed          passed
Sign-off hold, worst            -12.4 ps        -19.7 ps        passed
Block core_clk skew (trunk)     143.4 ps        105.8 ps        105.8 ps
Flat setup, func SS             -178.7 ps *     -230.2 ps       -26.6 ps
Flat hold, func FF              -14.3 ps *      -19.2 ps        +0.7 ps
Flat hold, shift FF             -176 ps *       -15.7 ps        +0.7 ps
Placement check                 no verdict      passed          passed
==============================  ==============  ==============  ==============

Figures marked * are from the flat run on top-route-1. The flat shift
figures of top-route-3 and top-route-4 leave out the hold
checks at scan flop D pins, which scan_en holds off in shift mode
(Own sign-off checks, flat timing). Before that condition the worst of them is
-174.0 ps at FF, on a partition counter's synchronizer behind port_clk.
