Partition clock entry: benches, placement and mutants
=====================================================

The partition's two core-side gates moved into the top (see the
specification, section Partition clock entry). These runs check that the
gates open the frozen design's edges, take the partition through placement
and equivalence, and run the source sign-off of both levels.

Edge alignment
--------------

The twelve bench runs, the ten model bench runs and the three unit benches
pass. In a scratch copy of the RTL the partition also kept the frozen enable
flop, and the top compared it with each partition's new enable in every
cycle. All twelve bench runs passed with no difference on any of the eight
partitions. With the top's ``egr_wake_held`` taken out of the enable, that
comparison failed in smoke at 20,958 ns, so it was live.

``egress_gate_open`` was seen to fail on two broken copies, smoke and random
each:

==============================================  ===========================================
Copy                                            First failure in smoke
==============================================  ===========================================
top enable without ``egr_wake_held``            20,958 ns, ``g_gate_check[4]``, the edge
                                                that loads the ``egr_`` input register
``core_wake`` without the partition's held      20,959 ns, ``g_gate_check[4]``, the tx
``egr_wake``                                    FIFO write one edge later
==============================================  ===========================================

Neither break is committed.

Synthesis and placement
-----------------------

``make test`` took the partition through synthesis, placement and the
equivalence check, which proved the placed netlist equal to its RTL with
core_clk and core_free_clk listed as clocks. The floorplan check passes,
with 574 pins on the inner edge and chains 3 and 4 (2,524 and 2,525 flops)
taking the flops of both core clock pins. The partition's synthesis grew, though:

========================  ==================  ==================
Synthesis of tsch_port    frozen RTL          clock entry
========================  ==================  ==================
cells                     22,224              29,455
area (um2)                4,461.8             5,009.0
clock gates               1,252               623
worst slack, estimated    +109.2 ps           -98.5 ps
========================  ==================  ==================

No clock gate is inferred on the core_clk pin, where the frozen netlist had
627 behind its regional gate. Synthesis takes core_clk and core_free_clk for
two clocks and keeps the enable multiplexer of every register whose enable
comes from a register on the other pin. The larger netlist still places:
core 140.076 x 70.740 um at 60.4% (60.7% by the floorplan check, within its
four points), 32,083 cells, core_clk setup +60.1 ps and hold +36.5 ps, port_clk
+1,332.9 ps, ring_clk +3,286.9 ps, overflow 0.0997. The frozen outline of
133.866 x 66.960 um no longer holds it at 58%.

The scan shift script, with ``--same-clock core_clk+core_free_clk``, shifted
a pattern through all six chains of this placed netlist (the final netlist
that ``make own-checks`` uses does not exist yet). Without the option it
stops at chain 3, whose flops hang on both pins.

Mutants
-------

The partition's draw passes. The top's whole draw fell to 25 of 30 (83.3%,
bar 85%), and its control draw holds at 16 of 20. The change moved draw 21,
which is now ``egr_wake_held`` stuck at 1 in partition 5's ``core_wake``::

    FAIL  mutants      1 of 2 items passed, 1031 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
        note: survivor 21 (all): rtl/tsch_port.sv:137: u_port5.egr_wake_held stuck at 1 in 'core_side_reset || egr_wake_held', in the logic of u_port5.core_wake

It holds the partition's gate open for good. The rx FIFO then starts its
read after an idle spell one cycle earlier, since its load waits for the
gate, and nothing else changes. No block port shows a cycle of receive
latency, and the proof did not finish in its time. It is the same kind as
the frozen design's survivor 21. The other four survivors (0, 9, 11, 26) are
those described in the mutant record. The miss is listed in
``signoff/pending``.

Synthesis inside a clock-root wrapper
-------------------------------------

The synthesis grew because it takes each clock port for a clock of its own
and gates no enable that crosses between them (3,740 bits "with a late or
untimed enable"). Defining the second pin's clock differently did not help:
a generated clock, a second clock of the same period, a different port order
and a network latency of zero all left 3,484 to 3,740 bits ungated. With both
pins made from one port by two clock gates in a wrapper, as the top makes
them, every enable was gated again:

==================================  =========  ===========  ==============
Synthesis of tsch_port              cells      area (um2)   ungated bits
==================================  =========  ===========  ==============
frozen RTL                          22,224     4,461.8      0
clock entry, as it stands           29,455     5,009.0      3,740
clock entry, in the wrapper         22,221     4,461.4      0
==================================  =========  ===========  ==============

The flow now synthesizes the partition that way and takes the wrapper off
the netlist (tools/README.rst gives the steps). The equivalence check puts
the placed netlist back into the wrapper and proves it against the RTL in
the same wrapper, in under a minute. With the synthesis hints rewritten
for the bare partition instead, the check found no relation between the
registers and gave up after 16 minutes (exit 2).

Top layout after the change
---------------------------

The top was laid out on the partition of this change (first version of the
partition's pin buffers, 63.1% final utilization) in the working build
before the closing run. The tree step placed each partition's two gates
beside its clock pins and took out the 8 balancing buffers that the tree
builder had hung between gates and pins, with the partition registers'
target at the pins' arrival plus 170 ps.

Global routing first repaired hold on every path and stopped at the buffer
limit (16,129 buffers, -189.0 ps left), because the partition branches are
length-matched only by the detailed router and the inner partitions see the
clock up to 80 ps early before that. Excepting the partitions' pins from
that repair alone left the top's own paths with the same count, so the
16,000 buffers are the top's own, and the partition boundary was then
repaired by the ECO on extracted wires::

    eco: round 1, routed setup -237.3 ps, hold -178.0 ps
    eco: round 2, routed setup -261.5 ps, hold 7.0 ps
    eco: round 3, routed setup -261.5 ps, hold 8.3 ps
    eco: final setup 0.9 ps, hold 8.3 ps

The rounds before the last hold the resets to a bound 280 ps tighter than
the constraints' (u_port7's core_rst_n and ring_rst_n end there), and the
last round times the real bound. Sign-off's slack, electrical and clocks
checks on that layout::

    PASS  slack        42 of 42 items passed, 946 s
    FAIL  electrical   12 of 14 items passed, 945 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[0]
        fail pending/slew/*: nothing fails under the pending row cresset_tsch:electrical:slew/*: remove the row

The worst clock slew is now 0.278 ns at a level-2 buffer's input
(core_clk_west), against 0.320 ns, so every gate's clock pin and partition
pin is within its limit and the row for the outer partitions' edges went.
The ECO's setup repair had split ``ring_in_data[0]``'s net between its port
buffer and a gate. Every data port's net is now kept as placed in the stages
after placement.
