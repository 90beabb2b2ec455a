cresset_tsch floorplan
======================

The top's outline is not typed in anywhere. The floorplan script reads the
size of the partition from its LEF view and builds the block around it: two
rows of four partitions, a 5.4 um strip of rows between each row and the die
edge for the port buffers, and the 82 um band in the middle (two logic rows
of 20 um and the 42 um macro row). Side margins are 4 um and the channels
between partitions 10 um. The width is then rounded up to 0.432 um steps,
which are whole numbers of sites and of M5 tracks, and the height to rail
pairs.

Outline from the partition view
-------------------------------

We first built the floorplan from a provisional abstract of the planned
128 x 64 um partition, and then from each view that the partition flow
wrote. The plan's 550 x 210 um assumed the planned partition and left out the
edge strips, which every port needs for its buffer.

====================  ==================  ==================  ==================
Figure                top-floorplan-1     top-floorplan-2     top-floorplan-3
====================  ==================  ==================  ==================
Partition view        provisional         view of 05:45       view of 06:23
Partition (um)        128.088 x 63.990    145.206 x 74.520    135.108 x 69.660
Die (um)              550.368 x 222.480   619.920 x 241.920   578.448 x 232.200
Band (um)             83.704              82.056              82.056
Centre logic (um)     109.4               178.96              137.488
Channels (um)         9.960 to 10.008     9.996               9.996
====================  ==================  ==================  ==================

The first run also snapped the height to eight rows, which made the band
1.7 um taller than planned. The height now snaps to two rows.

The views of 06:23 and 06:25 have the same outline. The layout of
top-floorplan-3, which the last placement runs use::

    die 578.448 x 232.200 um
    u_port0 R0 at 4.032 157.152
    u_port4 MX at 4.032 5.436
    band 75.096 to 157.152 um, 82.056 um high
    macro row 95.136 to 137.136 um, logic rows 20.040 and 20.016 um
    centre 220.480 to 357.968 um, 137.488 um wide
    pin channel 55.080 to 65.080 um

The macro row holds, from the west: link macro 0 (R0, pins toward the west
end), banks 0 and 1 as four face-to-face pairs (MY, 10 um pin channel, R0),
link macro 1 (MY, pins toward the centre), the centre logic, link macro 2
(R0, pins toward the centre), banks 2 and 3, and link macro 3 (MY). Each end
keeps 30 um for logic, and the centre takes what is left. Back-to-back
macros abut. The eight pin channels and the six channels between partitions
are placement blockages, and tapcell drops their rows (shorter than 14 um).

All 1,184 ``p<n>_`` pins sit on M5 straight above the partition pin that
they feed; the largest offset measured in the database is 0 um. The 43 west
pins sit on M4 around ``core_clk``, which is on M6 at mid-height.

Supply shapes outside the die
-----------------------------

In the first runs the core was the die itself, so the outermost M1 and M2
rails lay half outside it. Global routing of the placement built on the
partition view of 05:49 printed::

    [WARNING GRT-0041] Net VSS has wires/vias outside die area.

1,001 times. The core now stays 1.08 um (four rows) inside the die, and the
rails and straps end at the core.

=====================================  =========  =========
Figure                                 before     after
=====================================  =========  =========
Core margin (um)                       0          1.08
GRT-0041 warnings at global route      1,001      0
=====================================  =========  =========

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps of
0.544 um at 10.8 um, and the M8/M9 mesh of 1.6 um straps at 21.6 um, which
carries the block's supply pins on M9. The SRAMs join through the M5 straps
over their M4 pins, and the partitions through the M7 straps over their M6
pins. The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um, since
pdngen's default arrays break the spacing rules there. The stage fails unless every supply pin is on VDD or
VSS and each net is in one piece. A copy of the script without the SRAM grid
failed there as it should (``PSM-0069``, 20 macros cut off).

pdngen leaves out 110 M4-M5 vias: 55 where an M5 strap overhangs the west
edge of link macro 2 (``PDN-0110``) and 55 under one strap over a bank 1
macro (``PDN-0195``). Both macros still join the grid through their other
straps.

Not checked
-----------

IR drop, the grid against the DRC deck, and the routability of the pin
channels past global routing.
