Mend runs 2
===========

Two more faults were found by running legal traffic against the block's
and the partition's ports, both in the partition: the credits of a path
after a core reset, and RX_ABORTS at a port reset. Each got a test that
failed on the RTL of ``edb281d``, then the mend. The layouts were built
again with three changes for what mend-9 had left open (run record Mend
runs): the top's clock slew at TT, its core_clk skew at FF and flat hold at
FF. Run mend-10 tried the layout changes on mend-9's placement, and mend-11
is the delivered pair, built with ``THREADS=8`` from ``947b620``.

=====  ====================================================  =========================================
Fault  Mend                                                  Test that failed before it
=====  ====================================================  =========================================
7      ``port_ring_node`` flags each path whose TX_HOP was    ``core_reset``: path 12, moved from port
       written since the core reset, ``port_config``          3 (25 MHz) to port 2 before a core
       copies the flags to the port side, and                 reset, sent none of six packets on port
       ``credit_return`` reports only flagged paths           2 within 40 us; ``unit-port``: credits
                                                              reported before any TX_HOP was written
8      ``rx_fifo`` counts every abort that it loads into      ``unit-port``: 146 of 256 rounds of a
       its ``ing_`` registers in a 5-bit Gray count, and      port reset after an early end or a new
       ``port_counters`` steps RX_ABORTS until its low        start stepped RX_ABORTS by 2;
       bits match; the parser no longer counts aborts         ``port_reset``: 3 aborts counted for 2
=====  ====================================================  =========================================

After a core reset every path is disabled, and the scheduler gives a
disabled path's count to the partition that reported last. Every partition
reported every balance as soon as the reset ended, so a path moved before
the reset took its old partition's balance whenever that partition's slower
port clock made it report last, and the PATH write that enabled it on its
new port then cleared the count. Now only the path's egress partition,
where the host writes its TX_HOP, reports it. The count on port 2 is then
exactly the 37 credits that its partner still held: the test sends those 37
cells and one more, which waits for a fresh grant.

A port reset can discard a parser abort that is still in the rx FIFO, and
the FIFO's core side then ends the open packet with an abort of its own.
The parser had counted the first, and the toggle of fault 6 counted the
second. The abort is now counted where it enters the ``ing_`` registers,
once for each abort that leaves the partition. The rounds that failed
included a second case, where a new start cut the packet and the reset came
while the abort waited in the gearbox.

The tests, run against the RTL of ``edb281d`` with the new testbench::

    ERROR 233437.0 ns: path 12 sent 0 of six packets on port 2 within 40 us after the core reset
    ERROR 16548000: end on word 9, port reset 1 cycles later, top taking at once: 3 transfers on ing_ with 1 aborts, RX_ABORTS stepped by 2
    port 0 RX_ABORTS after an early end on word 9 and a port reset one cycle later reads 3, expected 2

Two existing checks needed TX_HOP written first to keep their meaning. The
credits run now writes all 16 TX_HOP entries of partition 0 before its
report round robin steps, which otherwise held every report and passed
without a step, and the partition's unit bench writes TX_HOP before it
checks the balances reported after its core resets. The twelve runs of
``make bench`` took 27.3 s together after both mends (22.0 s before them,
on a loaded machine). Registers added in each partition: 16 flags on the
core side and 16 on the port side, and 9 for the abort count, less the
toggle, its synchronizer and the two flops that counted beside it.

Clock slew at TT
----------------

Mend-9's nine pins over 60 ps all hung on one leaf net behind the
scheduler gate, ``clknet_leaf_160``: 28 ring node registers in a column 39
um tall, and ``u_buf_mgr.buffer_empty`` 18 um aside, on 84 um of wire, 48.7
of it on M3. Its slew was already 77.4 ps at SS before routing, where 41
clock pins read over 60 ps. The tree builder
now takes a slew limit of 60 ps at the register pins as well
(``CTS_MAX_SINK_SLEW``), so it aims its leaves at 48 ps. On mend-9's placement the largest register slew before
routing fell to 47.9 ps, with 626 buffers in place of 647, and the tree's
own skew from 38.6 to 28.9 ps.

Skew at FF
----------

The delay pads behind the top's gates were sized in the session that built
the trunk. There the scheduler's registers read 400.7 ps at SS, and a fresh
read of the same database 485.2 ps, with a different error behind each gate
(a bank gate's registers, padded to 406.1 ps there, read 521.7). The pads
are now sized in a session of their own (``cts_pad.tcl``) on the trunk's
database, against all 10,669 scheduler registers rather than the first 400.
Measured before routing on a fresh read:

==========================  ==================  ==================
Top's registers, core_clk   pads in session     pads on fresh read
==========================  ==================  ==================
SS, earliest to latest      468.1 to 551.6 ps   468.7 to 512.8 ps
Spread at SS                83.5 ps             44.2 ps
FF, earliest to latest      306.0 to 377.5 ps   310.7 to 350.2 ps
Spread at FF                71.6 ps             39.5 ps
==========================  ==================  ==================

Padding at FF instead brought FF to 33.0 ps but SS to 65.4 ps, so the pads
stay sized at SS.

Flat hold at FF
---------------

The three ends that missed flat in mend-9 are one scan path in partitions
3, 2 and 5, from ``u_ring_node.tx_hop[79]`` (behind core_clk) into the SI
pin of a tx FIFO synchronizer (behind core_free_clk). Partition 3's met
hold by 13.3 ps at its own sign-off and missed by 1.7 ps flat::

    93.0  228.3 ^ u_port3_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)        launch, early
   108.3  268.6 ^ u_port3_gate_on.u_icg/GCLK (ICGx2_ASAP7_75t_L)     capture, late
   -25.0  360.3   clock reconvergence pessimism

Each gate is about 100 ps of wire and cell from the branch buffer that they
share, and the derates of 0.95 and 1.05 part the two by 15 ps that the
partition alone cannot see. The partition's ECO pads the ends of paths
between its two trees to ``CORE_PIN_WINDOW`` past its hold target, now 20
ps where it was 10: on mend-5's partition that padded 46 ends under 28 ps
where 13 had been under 18, for 2.6 um2 of cells.

mend-10: the clock changes on mend-9's placement
------------------------------------------------

The top was taken from mend-9's placement, with mend-5's partition, through
the new clock tree stages to GDS in 15 min 52 s. The ECO met its target in
six rounds and never had to route everything again::

    eco: round 1, routed setup -7.1 ps, hold -170.8 ps, 1 limit violations
    eco: round 2, routed setup -65.5 ps, hold 4.4 ps, 0 limit violations
    eco: round 3, routed setup -39.7 ps, hold 5.6 ps, 0 limit violations
    eco: round 6, routed setup 24.6 ps, hold 6.0 ps, 0 limit violations
    eco: final setup 25.2 ps, hold 6.0 ps, 0 limit violations

A timing session on its own extraction read the worst register clock slew
at TT as 46.5 ps (an SRAM's pin), and the top's registers 70.9 ps apart at
FF and 61.2 at SS. The run was a trial and is not kept.

mend-11: the delivered layouts
------------------------------

Both levels were built from ``947b620`` with ``THREADS=8``. The partition
took 3 min 19 s from synthesis to its views::

    eco: routed setup 150.0 ps, hold 5.5 ps
    eco: 46 ends between the two core trees under 28 ps of hold
    eco: final setup 150.0 ps, hold 8.2 ps
    downsize: routed setup 128.0 ps, hold 8.2 ps

The top took 18 min 51 s from synthesis to GDS. The partitions' registers
set the pad target this time::

    padding: target 479.2 ps, partitions 479.2 ps, 10669 scheduler registers
    eco: round 1, routed setup -15.2 ps, hold -124.6 ps, 0 limit violations
    eco: round 2, routed setup -52.3 ps, hold 5.2 ps, 0 limit violations
    eco: round 3, routed setup -21.2 ps, hold 6.1 ps, 0 limit violations
    eco: round 4, routed setup 9.1 ps, hold 6.1 ps, 0 limit violations
    eco: round 6, routed setup 29.0 ps, hold 6.1 ps, 0 limit violations
    eco: 0 router markers
    close: final setup 29.0 ps, hold 6.1 ps, 0 limit violations

The partition was signed off with ``make signoff-tsch_port
SIGNOFF_CORES_tsch_port=6 SIGNOFF_FLAGS=--record`` in 66 minutes, beside
the top's layout::

    PASS  crossings    15 of 15 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 3855 s
            note: survivor 16 (all): rtl/tsch_clock_gate.sv:9: rx_gate_enable stuck at 1 at pin ENA of u_rx_gate.u_icg
    SIGNOFF PASS tsch_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup and hold were +146.1 and +8.2 ps, the clock slew at TT 50.2 ps, the
worst slew 289.4 ps, the static IR drop 0.133% and power 0.889 mW. The
crossings check found the new abort count as five synchronizer crossings.

The top was signed off after the partition's run had ended, with ``make
signoff-cresset_tsch SIGNOFF_CORES_cresset_tsch=12 SIGNOFF_FLAGS=--record``
in 55 minutes::

    PASS  slack        42 of 42 items passed, 846 s
    PASS  clocks       13 of 13 items passed, 2518 s
    PASS  drc          3 of 3 items passed, 3048 s
    PASS  mutants      2 of 2 items passed, 3274 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cresset_tsch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold were +29.0 and +5.9 ps, the clock slew at the registers
49.4 ps at TT (``u_buf_mgr.g_quarter[15].u_quarter.free_map[29]``, no pin
over), the worst slew 284.3 ps at FF on the trunk's load
``core_clk_port551980``, the static IR drop 1.48% and power 53.3 mW. The
mutants left the same seven survivors as mend-9, renumbered (26 of 30 and
17 of 20, run record Mutants). DRC ran on 284 of the die's 1,416 windows.
Both runs wrote their figures to ``runs/signoff.csv`` and so compared none;
a run against the file as committed has not been made.

The own checks (``make own-checks THREADS=3``, 46 minutes, started once
the top's sign-off had written its parasitics) all passed::

    # func_SS setup core_clk       WNS      29.0 ps  TNS        0.0 ps  0 failing
    # func_FF hold  core_clk       WNS       6.1 ps  TNS        0.0 ps  0 failing
    # shift_FF hold  scan_clk       WNS       6.1 ps  TNS        0.0 ps  0 failing
    top        FF       12058    293.5    318.0    351.3    243.7     57.8     80     22.2
    scan_shift: 54 of 54 chains pass

Commit ``873a62c`` then passed the tree builder's skew and slew aims
through a tools hook, which changed the keys of both levels' floorplan and
clock tree stages and of the top's routing, ECO and closing stages. Built
again (``make gds-port`` and ``make gds-top`` with ``THREADS=8``, in a copy
of mend-11's build), every stage that ran wrote the same database as
before, down to the top's closing stage (SHA-256 ``9101b5fad647...`` of
``5_4_close.odb`` in both), so the final stages were not run again.

Figures
-------

===================================  =============  =============
Figure                               mend-5/mend-9  mend-11
===================================  =============  =============
Partition cells, synthesized         21,671         21,854
Partition setup / hold, sign-off     +68.8 / +4.2   +146.1 / +8.2
Partition utilization                57.24%         57.66%
Partition power, sign-off            0.888 mW       0.889 mW
Top cells (own), synthesized         47,681         47,681
Top cells, final                     97,422         85,561
Hold cells at the top                6,966          5,483
Top setup / hold, sign-off           +10.7 / +3.4   +29.0 / +5.9
Clock slew at registers, TT          68.9 ps        49.4 ps
Flat setup (SS) / hold (FF)          +11.8 / -1.6   +29.0 / +6.1
core_clk skew, block (SS)            77.4           61.2
core_clk skew, top's own (SS)        72.9           59.3
core_clk skew, top's own (FF)        86.8           57.8
core_clk insertion                   544.6          505.4
Idle against full, partition         12.14%         10.59%
Idle against full, block             7.26%          6.52%
===================================  =============  =============

Each partition's two core clock pins see the clock within 3.4 ps of each
other at SS and 1.8 ps at FF (trunk report, both in partition 5).

Open
----

- Hold cells at the top: 5,483, 1,773 of them before the ``p<n>_tx_data``
  ports (``signoff/pending``).
- The top's mutant 31, which no legal input reaches.
- The partition's unit bench alone covers the port reset with the top
  holding ``ing_take`` low and after a cut by a new start; the block bench
  covers the early end with the top taking at once.
- A host that writes a path's TX_HOP in a partition other than its egress
  port, before the path's PATH, gives the path that partition's balance.
  The integration notes' order (PATH first) avoids it, and no run tries it.
- Not run: ``make bench-sim``, the Murphi models, a whole ``make signoff``
  from a clean build and a release run.
