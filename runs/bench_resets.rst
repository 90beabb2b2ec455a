Resets of each clock domain in the bench
========================================

The requirements ask for each domain's reset alone, in mid-traffic, with an
access in the first cycle after it ends, and say that no port accepts a
transfer while the logic behind it is in reset. A reset ends two edges of its
own clock after its pin rises, when its synchronizer releases it. The bench
now covers each domain as follows.

===========  ===============  ===================================  =============================================
Domain       Run              Reset in mid-traffic                 First access after it ends
===========  ===============  ===================================  =============================================
port n       port_reset       all eight ports in turn (5, 0, 3,    a packet start on rx at the first port_clk
                              6, 1, 4, 7, 2), each while it        edge after the release, which must arrive,
                              receives and sends                   then a credit grant right behind it
core         core_reset       all ports sending, paths p and       a ring frame in the first ring cycle (FREE
                              p + 8 leaving on port p + 4          reads 1024), an rx word in the first port
                                                                   cycle (dropped, RX_MAP is cleared), and the
                                                                   balance reports, on which all 16 paths send
ring         ring_reset       a frame in flight, and packet        a frame whose first byte meets the top's node
                              traffic on all ports                 at the last edge of the reset (lost whole),
                                                                   and one at the first edge after (handled)
===========  ===============  ===================================  =============================================

The core domain has no port of its own besides the status outputs. Its
first transfers after a reset are the ring node's access for a frame that
waits at its handshake, and the partitions' balance reports. An ``ing_``
cell or a ``crd_`` report cannot reach the top in the first core cycle, because the port
sides leave their FIFO reset two to three port cycles after the core side.

The checks that no port takes a transfer in reset are bound into the block's
modules from ``tb/tsch_bound_checks.sv`` (table in ``tb/README.rst``). Each
was seen to fail once in a scratch copy of the bench that forced one
internal signal while its reset was on, for example::

    ERROR 20310.2 ns: tsch_tb.dut.u_port5.u_rx_parse.u_reset_check: an rx word was taken while the receive side was in reset
    ERROR 42570.6 ns: tsch_tb.dut.u_ing_select.u_reset_check: ing_take 00000100 met ing_valid 00000100 in the top's core reset
    ERROR 21956.0 ns: tsch_tb.dut.u_ring_node.u_frame.u_reset_check: the ring node took a byte or sent one in its ring reset (bytes 3, state 0, out 0)

Sign-off does not let a bench reach inside the design, so its bench, gate
and mutant runs use the bench without these checks.

Uncommitted rx FIFO read after a port reset
-------------------------------------------

The reset loop and the rx FIFO check found a fault. With ``+seed=2`` and
``+seed=4`` port_reset fails without any bound check::

    ERROR 28513.9 ns: port 6 path 3: 2 words for a length of 432
    ERROR 28513.9 ns: port 6 path 3: packet matches nothing sent (header c3bd841e, 2 words)

With seed 4, port 3 was reset while it received a packet of path 3, whose
first cell had gone to the top. Partition 3 then presented a cell marked as
a whole one-cell packet on ``ing_``, whose data was the first word of the cut
packet's second cell, and port 6 sent it as a packet with a rewritten
header. With seed 2 port 6 sent an earlier one-cell packet a second time.

A port reset clears the rx FIFO's write pointer at its first port edge and
raises ``port_flag`` at the same edge. Both cross to core_clk through
two-stage synchronizers, but ``core_side_reset`` is registered once more, so
for one core cycle the core side sees a write pointer of 0 against its own
read pointer, takes the FIFO for nonempty and reads one entry that was never
committed (seed 1, partition 1)::

    36280.19 CORE csr 0 rcount 17 wgc 0 nonempty 1 pop 1 open 1
    36281.36 CORE csr 1 rcount 18 wgc 0 nonempty 1 pop 0 open 1

The bound check of uncommitted reads fires on this in port_reset with every
seed tried (1 to 4) in Verilator, at one to several of its eight resets, and
with seeds 2 to 4 in the simulator. Most of the time the entry holds a
middle cell of the cut packet, and the abort that follows discards it. When
it holds a stale first and last cell, a packet that was never received is
sent. In the four-state simulator, with seed 2, the entry read had not been
written since power-up, and its unknown fields reached the buffer manager::

    ERROR 20227.8 ns: tsch_tb.dut.u_port5.u_rx_fifo.u_reset_check: the core side read rx FIFO entry 0000100000000, ...
    ERROR 20241.9 ns: status outputs unknown (idle 0, free xxxxxxxxxxx)

Sign-off's bench runs seed 1 without the checks, and passed. The rx FIFO was
then changed after the freeze (specification, section Port reset and the rx
FIFO). The write pointer passes one more register on the core side, and
reads stop while the core side's reset is requested. An entry committed
before the port reset may still be read in the cycles the core side needs to
see the reset, and its packet ends with an abort, so the check now allows
that, and it still fails the old RTL at seed 1. With the fix all twelve runs
pass, and port_reset passes with seeds 1 to 4.

A credit report of 0 after a port reset
---------------------------------------

With the partition check bound in the model bench, reset_credits failed in
round 3 (the second reset three port cycles after a grant word)::

    ERROR 10200.0 ns: tsch_model_tb.dut.u_port5.u_boundary_check: a credit report of 0 credits on crd_

A port reset cleared ``report_path`` and ``report_count`` at the edge that
dropped ``request``. The core side still saw the request through its
synchronizer with egr_ready high, so it reported the cleared values, which
the interface gives as 1 to 255, and the qualified crossing of the two
registers was broken in that cycle.

The path and count now load only when a report starts and have no reset, and
the round robin runs from a pointer of its own that the resets clear. The
same report now leaves with the count that it was started with. A probe bound
into ``credit_return`` in a scratch build (not kept) printed it::

    PROBE 10200000 crd path 3 count 8 request(port) 0 csr 0 egr_ready 1

The port side had already dropped the request and egr_ready was still high.
Path 3 still sent exactly 8 of its 40 waiting packets on the fresh grant of
8, so the scheduler had cleared the stale 8 credits when egr_ready fell. The
bound checks are back in the model bench.

=================================  ==================  ==================
Model bench, bound checks on       Before (bb47dbe)    After
=================================  ==================  ==================
reset_credits, seed 1              FAIL, 1 error       pass
reset_credits, seeds 2 to 4        not run             pass
reset_locked, reset_in_flight,     not run             pass
seeds 2 to 4
all ten runs, seed 1               9 pass, 1 FAIL      10 pass
=================================  ==================  ==================

Run time
--------

On the same machine, loaded by other work, the twelve runs of
``make bench`` took 27.7 s from main's build and 30.8 s from this bench.
Sign-off's bench check passes and notes that its runs took 44 s in all
after the clock entry merge (49 s before it), over its guide of 40 s, on
that machine.
