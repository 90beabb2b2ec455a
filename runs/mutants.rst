Mutant runs
===========

Both levels were run with the default draw, from the project's root::

    signoff run signoff/cresset_tsch.toml --only mutants --out build/signoff/mutants_top
    signoff run signoff/tsch_port.toml --only mutants --out build/signoff/mutants_port

Each draw holds 30 mutants over all modules (bar 26) and 20 more in control
logic (bar 14). The top draws from every instance, so its mutants land in
random partitions. The partition's draw is made in ``u_port0`` alone, inside
the top's bench. The top also set aside 27 mutants by rule (RAM pins while
idle, unused reads, scan mode) and drew others in their place. The buffer
manager changed between our first and second top runs, which moved two
draws (the old mutant 30 in ``buf_mgr`` left, and mutant 31 in ``sched`` came
in).

Results
-------

=========================  ============  ============  ============
Level and draw             First run     Second run    Last run
=========================  ============  ============  ============
cresset_tsch, all          25 of 30      26 of 30      27 of 30
cresset_tsch, control      17 of 20      18 of 20      18 of 20
tsch_port, all             27 of 30      28 of 30      28 of 30
tsch_port, control         16 of 20      18 of 20      18 of 20
=========================  ============  ============  ============

The first top run failed on the whole draw (83.3 %, five survivors). Both
levels now meet their bars. The top's last run, for example::

    PASS  mutants      2 of 2 items passed, 1051 s
        note: survivor 0 (all): rtl/sched.sv:196: ... in the logic of u_sched.pick_port_hit
        note: survivor 11 (all): rtl/ring_frame_node.sv:200: ... u_port3.u_ring_node.u_frame_node.response_error
        note: survivor 21 (all): rtl/tsch_port.sv:142: u_port7.egr_wake_held stuck at 1
        note: survivor 98 (control): rtl/credit_return.sv:111: ... u_port2.u_credit_return.acknowledge
        note: survivor 100 (control): rtl/credit_return.sv:52: ... u_port0.u_credit_return.pick_path

Better tests
------------

We traced each survivor through ``mutated.v`` to the path, port or offset
that it hits, and added a check or stimulus that a fault of its kind cannot
pass, wherever it falls.

===================================  ==================  ===================================================
Survivor                             Caught by           What the bench gained
===================================  ==================  ===================================================
top 10, RX_MAP readback of           random              every RX_MAP and TX_HOP entry written is read
partition 6 reads the odd path                           back through the ring
top 18, tx_end of partition 7        core_reset          the tx monitor fails tx_start or tx_end without
high in reset                                            tx_valid, in reset as well
top 99, slot debt of path 6          iso                 a third iso and bulk pair on port 7 (paths 6 and
cleared while it is iso                                  13), with its guaranteed rate checked
top 31, refill of port 1 with no     iso                 two backlogged bulk paths on port 1 with quanta
bulk path waiting                                        of 1536 and 512 bytes must share it 3 to 1
port 29, a balance of exactly 16     credits             paths 4 to 9 take the credit steps on the six
not reported again                                       other ports, then a grant of 16 for a second
                                                         packet
port 102 and 108, a cut packet       truncated           each of the 240 cut packets must count as an rx
counted as a drop, not an abort                          abort (RX_ABORTS 60, RX_DROPS 0 per port)
===================================  ==================  ===================================================

The credits run also ends with a count check on paths 4 to 9 (returns
stopped, exactly as many 9-cell packets leave as the partners' grants still
cover), and its one-credit returns now run on all six other ports. These
were added for port mutant 8, which they do not catch (see below).

The runs stay short. The twelve runs take about 10 s in Verilator with
assertions on (18 s while a mutant run shared the machine), and 11 s in the
simulator.

Remaining survivors
-------------------

Top 0 (``pick_port_hit`` of path 9 on port 0 stuck at 0) is a real gap. The
grant would not lock port 0 or take its tx space, so another path could
interleave its cells and the tx FIFO could overflow. No run sends path 9 to
port 0, and a sweep of all 128 path and port pairs with two paths contending
at every port needs a path to move between ports. We tried one in the random
run: 256 ring writes took the run from 129,000 to 320,000 core cycles, about
five times its time, so we left it out. It would suit a second bench.

Top 21 and port 15 hold a regional clock gate open (``egr_wake_held`` stuck
at 1, or the gate's enable stuck at 1). They only cost power, because the
gate closes only when nothing behind it changes. The proof that would
replace them did not finish on the full design.

Top 11 loads a ring node's ``response_error`` one core cycle late, in
``CORE_HOLD`` instead of ``CORE_SAMPLE``, with the same value. The ring side
reads it at least two ring_clk edges (about 14 core cycles) after the
acknowledge, so no clock ratio of the specification can show it.

Port 8 lets a new credit report start while the old acknowledge is still
high. We built a copy of the RTL with this change and ran credits: it
passes, because core_clk is 2.7 times faster than port_clk and still sees
the one-cycle low of the request, so no report is lost at the specified
clocks.

Top 98 resets partition 2's credit acknowledge to 1 instead of 0. A report
started before the core side leaves reset would then be taken as already
acknowledged and lost. That happens only after a port reset of partition
2 with a grant right behind it, and port_reset resets partition 5 alone.
Resetting each partition in turn would reach it.

Top 100 and port 99 miss one offset of the credit report's round robin
(offset 11 in partition 0, and offset 14 read as 15). They show only when a
port has credits for exactly two paths that far apart, one after the other.
A run that grants sixteen paths of one port in an order that covers every
offset would catch both.

Port 104 toggles the rx FIFO's ``open`` flag when an abort is loaded instead
of clearing it. The flag is clear already for every abort the bench makes,
so it would need an abort with no packet open, followed by a FIFO reset.

After the idle gating
---------------------

The regional gates that close at idle (see the specification, section RTL
freeze) changed ten RTL files, so both draws moved. The bench gained a check
that every received packet is counted exactly once (admitted, dropped or
aborted), a map sweep at the end of the random run (every path sends three
packets from every other port, which took the run to about 216,000 core
cycles), and HopIDs with every bit inverted in six runs, so that every map
and rewrite bit carries both values on every port. The partition's draw is
back at 28 of 30 and 18 of 20 in the whole sign-off of port-route-5, with
survivors 8, 25, 98 and 104. The earlier survivor 15 (the core gate's
enable stuck at 1) is not among them, since the draw moved with the RTL, and
survivor 25 is new: bit 3 of the write address of
the partition's credit balances inverted, so a grant for path ``p`` lands on
path ``p`` xor 8. No run grants credits for two paths eight apart on one port
and then checks the reports of both, which would catch it. The top's draw fell to 26 of 30 and 16 of 20,
still above its bars, with four new survivors:

============  ===================================================================
Survivor      What it changes, and why no run sees it
============  ===================================================================
top 11        a bit of a transmit packet counter in Gray code, which flips only
              after 2,048 or more packets on one port
top 26        the first stage of the ring reset synchronizer never reset, which
              only changes when the reset's release is seen
top 91        the condition that copies the path map to the port side stuck at
              1, which gives the same values in a simulation without delays
top 96        one term of a gate's wake enable, which the registered enable
              already covers
============  ===================================================================

Survivors 0, 9, 101 and 103 of this draw are the earlier 0, 11, 98 and 100,
described above. The whole sign-off of top-route-6 gave the same draw and
the same eight survivors. We found no
bench change within the time that would catch 11, 26, 91 or 96: a run of over
2,048 packets on one port, a reset released mid-frame with the ring clock
stopped, and delays in the simulation would each be needed.

After the clock entry change
---------------------------

Moving the partition gates into the top changed ``tsch_port.sv`` and
``cresset_tsch.sv``, and the top's whole draw fell to 25 of 30 with a new
survivor 21 (``egr_wake_held`` stuck at 1 in partition 5's ``core_wake``),
below its bar. The partition's draw passes. See the run record Partition
clock entry, section Mutants.

Latency assertions against injected registers
---------------------------------------------

Before the runs above we checked that each latency assertion fails. For
each one a copy of the RTL under build/latency/ got one extra register on
its path, and smoke, credits and random ran in Verilator with assertions on.
The same copies also fail smoke in the simulator, with the assertion's line.

=====================================  =========================================================
Extra register                         Assertions that fired
=====================================  =========================================================
before sched's grant register          ``grant_one_cycle``, ``grant_was_eligible``,
                                       ``grant_to_egress``
on the top's egr_ wires                ``grant_to_egress``, ``egress_from_grant``,
                                       ``egress_to_storage`` (the wake now leads the cell)
in tx_fifo's input register            ``egress_to_storage``
on the top's crd_ input register       ``credit_to_sched``
before sched's credit add              ``credit_two_cycles``
after credit_return's synchronizer     ``report_one_cycle``
=====================================  =========================================================

In the three credit copies smoke still ends with BENCH PASS in the
simulator, so only the assertions see a credit that arrives a cycle late. On the real RTL all twelve runs
pass in both simulators.
