tsch_port placement
===================

The partition is placed in its own outline, with the chains stitched after
the first global placement and a second, timing-driven placement after them.
Timing is read at SS with ideal clocks, parasitics estimated from the
placement, scan flops and clock gates in, 5% derates and the setup
uncertainty of each clock.

Outline
-------

The floorplan sizes the core from the synthesized area with every flop
counted as its scan twin. For the RTL of 06:22 that is 5,203.1 um2, so 58%
needs 8,971 um2. At a 2:1 aspect the height is 67.0 um, rounded up to
125 rail pairs (67.5 um), and the width follows at 132.948 um. A ring of
1.08 um between core and die holds only pins, which gives a die of
135.108 x 69.660 um.

Port buffers (357 in, 380 out) and repair add about two points, so the
placed cells fill 60.1% of the core (taps left out).

Results
-------

==================  =======================  ================
Figure              first placement (05:42)  RTL of 06:22
==================  =======================  ================
Core (um)           143.046 x 72.360         132.948 x 67.500
Placed cells        27,376                   24,135
Scan flops          11,858                   10,175
Clock gates         1,430                    1,216
Utilization         60.2%                    60.1%
core_clk WNS        +111.2 ps                +151.4 ps
core_clk hold       +18.3 ps                 +20.2 ps
port_clk WNS        +1,608.6 ps              +1,527.2 ps
ring_clk WNS        +3,338.5 ps              +3,318.7 ps
TNS (all clocks)    0                        0
Placement overflow  0.098                    0.099
==================  =======================  ================

The worst core_clk paths start at ``ing_take``, which the rx FIFO reads
without a register at the boundary::

    151.4      8  ing_take -> u_rx_fifo.ing_last$_DFFE_PP_/D
    157.2      8  ing_take -> u_rx_fifo.ing_first$_DFFE_PP_/D
    181.5      6  ing_take -> clockgate$_28/ENA

These eight cells get the 441 ps that the port budget leaves inside the
partition, and meet it. The port_clk worst path is the credit return's
report selection, 25 to 28 cells deep, with over 1.5 ns to spare. The shift
mode (scan_clk) has +5,259 ps of setup and +20.2 ps of hold before the tree.

Scan
----

Every flop but the six of the reset synchronizers is a scan flop. The chains
come out balanced within each clock, and none ends on a synchronizer's first
stage::

    chain 0 port_clk   1680 flops
    chain 3 core_clk   2523 flops
    chain 5 ring_clk     88 flops

``scan_en`` fans out to every scan flop and clock gate. At first it sat
under case analysis during placement and got its buffers only as a side
effect of timing-driven placement. It is now left free during layout and
timed from core_clk, so that repair sees it like any other net and the shift
paths get the same repairs later. Its tree then has 534 nets of at most 58
loads behind the port buffer.

The floorplan check first failed on the placed layout in two ways, both in
the check itself. It took a pin's placement point for its edge, where the
point is the centre of the pin shape, 42 nm inside the die. It also stopped
at the first clock inverter (``CKINVDCx20``) that repair had put between a
flop and the next scan input. It now takes the nearest edge and follows
buffers and inverters of both kinds.

Not checked here: clock tree, hold after the tree, routing and anything
extracted. The hold slacks above are before the tree and mean little yet.
