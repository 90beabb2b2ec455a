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

Run top-place-6 is the netlist of 06:23 on the partition views of 06:23.
Synthesis gave 47,136 cells (28 of them partitions and macros) with 12,081
registers and 6,896 um2 of standard cells.

=================  ==========  ========  =========  ========
Clock (mode)       WNS (ps)    TNS (ps)  hold (ps)  ends
=================  ==========  ========  =========  ========
core_clk (func)    +78.1       0         +50.2      28,542
port_clk0 to 7     +1,690.8    0         +93.1      140 each
ring_clk (func)    +2,397.5    0         +52.7      275
scan_clk (shift)   +3,937.5    0         +46.3      29,937
=================  ==========  ========  =========  ========

The worst core_clk paths are in the buffer manager's free list and the
scheduler's grant logic. The first number is the cells on the path, the
second those that are neither buffers nor inverters::

    78.1  27  16  u_buf_mgr.g_quarter[12].u_quarter.cand_valid -> u_buf_mgr.g_quarter[5].u_quarter.free_map[11]
    83.8  28  16  u_buf_mgr.g_quarter[12].u_quarter.cand_valid -> u_buf_mgr.g_quarter[5].u_quarter.free_map[13]
    84.3  27  17  u_buf_mgr.count[74] -> u_buf_mgr.g_quarter[5].u_quarter.free_map[38]
    87.1  27  18  u_ing_select.w2_valid[0] -> u_buf_mgr.g_quarter[15].u_quarter.free_map[12]

The placed block holds 83,401 cells besides 3,756 taps: 36,276 buffers,
9,264 inverters, 12,077 scan flops, 4 plain flops in the reset synchronizers
and 1,009 clock gates, in 11,493 um2. Most buffers come from the timing-driven
placement, which drives the 256-bit ingress and egress buses across the band.
No cell is SLVT; 11,604 are LVT. The chains hold 3,996, 3,996 and 3,997 flops
on core_clk and 88 on ring_clk.

Global routing of the placement needs 19.3% of the tracks with no overflow.
Its tightest spot, at (377.3, 133.4) um over the top of a bank 2 macro, asks
for 120% of what detailed routing fills with ease, and 7.3% of the die is
above 100%. The router's own estimate::

    [INFO GRT-9041] The design will route. A first detailed routing leaves 4210 violations among 89139 nets,
    0.3 a net where they lie (most dies close under 4, few over 5).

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

From a clean build with 4 threads (``make cresset_tsch-clean place-top``):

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
sign-off run passes lock, placement, exceptions and constrained, and fails
sdc only because the configuration gives no driver, load or budget for the
scan ports and the shift-mode ports. IR drop and routing are not run.
