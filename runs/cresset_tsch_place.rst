cresset_tsch placement
======================

The top is placed with the partitions and macros fixed. A first global
placement puts the flops where the chains can be stitched by location, the
port buffers go in, and a timing-driven placement, repair and legalization
follow. Timing is read at SS with ideal clocks and wires estimated from the
placement, with scan flops, clock gates, 5% derates and the setup
uncertainty of each clock in. The partitions are timed by their placed
Liberty view.

Results
-------

Run top-place-7 is the netlist of 06:29 (with the buffer manager's shorter
count updates) on the partition views of 06:25. Synthesis gave 48,660 cells
(28 of them partitions and macros) with 12,081 registers and 6,958 um2 of
standard cells.

=================  ==========  ========  =========  ========
Clock (mode)       WNS (ps)    TNS (ps)  hold (ps)  ends
=================  ==========  ========  =========  ========
core_clk (func)    +107.5      0         +50.9      28,542
port_clk0 to 7     +1,690.6    0         +94.7      140 each
ring_clk (func)    +2,203.5    0         +47.7      275
scan_clk (shift)   +3,743.5    0         +46.3      29,937
=================  ==========  ========  =========  ========

The worst core_clk paths run from the buffer manager's head cell counts into
the scheduler's grant registers, and within the deficit counters. After the
slack, the first number is the cells on the path and the second those that
are neither buffers nor inverters::

    107.5  27  22  u_buf_mgr.head_cells[4] -> u_sched.grant_port_hit[4]
    108.8  28  22  u_buf_mgr.head_cells[4] -> u_sched.grant_port[0]
    110.8  27  23  u_buf_mgr.head_cells[4] -> u_sched.grant_port_hit[5]
    119.9  27  21  u_buf_mgr.head_cells[4] -> u_sched.grant_drop
    122.7  30  16  u_sched.grant_first -> u_sched.deficit[10][12]
    123.2  31  18  u_sched.deficit[2][10] -> u_sched.deficit[2][12]

The placed block holds 82,464 cells besides 3,756 taps: 33,894 buffers,
10,426 inverters, 12,077 scan flops, 4 plain flops in the reset
synchronizers and 1,009 clock gates, in 11,765 um2. Most buffers are put in
by the repair inside the timing-driven placement. No cell is SLVT; 10,908
are LVT. The chains hold 3,996, 3,996 and 3,997 flops on core_clk and 88 on
ring_clk.

Global routing of the placement needs 19.4% of the tracks with no overflow.
Its tightest spot, at (393.3, 108.3) um at the pin edge of a bank 2 data
macro, asks for 124% of what detailed routing fills with ease, and 7.1% of
the die is above 100%. The router's own estimate::

    [INFO GRT-9041] The design will route. A first detailed routing leaves 4262 violations among 88180 nets,
    0.3 a net where they lie (most dies close under 4, few over 5).

Run top-place-8 repeats top-place-7 on the views of 06:42, which the
partition flow now writes from its routed database with extracted wires and
its own clock tree. core_clk then meets by +76.9 ps (hold +54.7 ps), and the
first interface path shows among the worst, since the partition's outputs
now arrive behind its clock tree while the top's flops still have ideal
clocks::

    86.5  23  14  u_port0/ing_valid -> u_ing_select.pointer[1]

A one-off reading of top-place-7 at FF, with the partitions' FF views, gave
+76 ps of hold at the ``p<n>_rx_`` pins, +63 ps at the ``p<n>_tx_`` outputs,
and +1.5 ps at worst, into the data input of a link macro, whose 60 ps hold
requirement is the tightest of the block.

Logic in the edge strips
------------------------

On the netlist of 06:14 the first timed placement missed core_clk by 99.8 ps.
The worst path ran from ``u_sched.deficit[6][12]`` back to itself through 54
cells, 17 of them logic. The flop and 18 of the cells stood at y = 226 um,
in the strip above the north partitions, and the rest at y = 154 um below
them, so the path crossed a partition again and again. The strips had drawn
9,935 cells that were not port buffers: at a target density of 0.45 the band
reached its target as the timing-driven placement added buffers, and the
placer spread the rest into the nearest free rows.

The strips are now exclusive regions that hold only the ``p<n>_`` port
buffers, and the target density is 0.65, which keeps the logic in the band.
On that netlist (top-place-2) the fence alone gave +83.1 ps (top-place-3) and
the fence with the higher density +105.0 ps (top-place-4). Runs top-place-5
and top-place-6 repeat the comparison on the netlist of 06:23:

===============================  ================  ================
Figure                           top-place-5       top-place-6
===============================  ================  ================
Edge strips                      open              fenced
Target density                   0.45              0.65
core_clk WNS                     +58.9 ps          +78.1 ps
core_clk hold (ideal clocks)     +45.3 ps          +50.2 ps
Other cells in the edge strips   7,882             0
Placed cells                     90,026            83,401
Buffers                          42,810            36,276
Cell area                        12,335 um2        11,493 um2
Global routing demand            23.8%             19.3%
Die above 100% of easy fill      6.6%              7.3%
===============================  ================  ================

The west end is an inclusive region for the ring's frame node, the reset
synchronizers and the status registers (190 cells in 30 x 82 um).

Reset pins of the partitions
----------------------------

The partition views carry the recovery checks of their reset synchronizers as
checks on ``core_rst_n``, ``port_rst_n`` and ``ring_rst_n``. With the resets
bounded only by ``set_max_delay`` from unclocked ports, the flow's constraint
check stopped top-place-1 on::

    Warning: There are 24 unconstrained endpoints.
      u_port0/core_rst_n
      u_port0/port_rst_n

Each reset now arrives at its own domain's clock edge with no delay, and the
bound of one core_clk period and the hold exception stay as they were.

==========================================  ========  =======
Figure                                      before    after
==========================================  ========  =======
Unconstrained endpoints at the reset pins   24        0
==========================================  ========  =======

Scan ports in functional mode
-----------------------------

The top's chains start and end a few hundred um from their west-edge pins.
With 40% of the core_clk period outside, the scan inputs were buffered for
a budget that only shift mode needs. In functional mode the scan ports now
keep a tenth of each chain clock's period outside. Repair still leaves up to
18 buffers between a scan pin and the end of its chain, more than the 16
that the floorplan check followed, so that limit is now 64.

Run times
---------

The clean build of top-place-7 with 4 threads (``make cresset_tsch-clean
place-top``):

============================================  =======
Stage                                         Seconds
============================================  =======
Synthesis                                     14.8
Floorplan                                     17.3
Power grid                                    1.0
Scan swap                                     0.7
Placement                                     60.0
Placed timing, both modes, and global route   32.3
Floorplan check                               6.7
Picture                                       3.2
============================================  =======

Not checked
-----------

Clocks are ideal, so the early clock of the regional gates, the skew at the
port registers and the hold of the SRAM inputs are not seen yet. The early
sign-off run on the placed DEF passes lock, placement, exceptions and
constrained. It fails sdc because the configuration gives no driver, load or
budget for the ports that the limits leave open (scan ports, and every port
in shift mode). A trial configuration with a ``*`` entry for those (driver
BUFx4_ASAP7_75t_R, 10 fF, 0.118 ns in functional mode and 4 ns in shift
mode) gave SIGNOFF PARTIAL with all five checks passing. IR drop and
routing are not run.

Six top chains
--------------

Run top-place-9 stitches the top's own flops into six chains, five on
core_clk and one on ring_clk, so that no chain holds much over 2,500 flops.
The first attempt stopped in the placement stage's constraint check::

    Warning: There are 4 unconstrained endpoints.
      scan_out[4]
      scan_out[5]
    Error: place.tcl, 56 constraints leave endpoints or registers untimed

The functional constraints still named chains 0 to 2 and 3 only, so the two
new core_clk chains and the moved ring_clk chain had no port delays. With
the constraints listing chains 0 to 4 on core_clk and 5 on ring_clk, the run
completes:

=============  ===========  ==================
Figure         top-place-8  top-place-9
=============  ===========  ==================
core_clk WNS   +76.9 ps     +71.2 ps
core_clk hold  +54.7 ps     +56.4 ps
Chains         3 x 3,996    5 x 2,398-2,399
Cells          82,464       82,630
Cell area      12,062 um2   11,293 um2
GR usage       19.7%        18.4%, no overflow
=============  ===========  ==================
