Integration notes
=================

cresset-tsch is one hard block of 582.336 x 231.120 um (fixed at RTL
freeze). It routes signals on M1 to M7 and carries its power mesh on M8 and
M9. It is placed as drawn, with its west edge toward the PLL that drives
core_clk. All of its clocks are asynchronous to each other and come straight
to its pins, with no divided clock at the boundary.

Ports by edge
-------------

Port names, widths and meanings are given in :doc:`interface`. Each port
group ``p<n>_`` sits over partition ``n``'s outer long edge. Partitions 0 to
3 run west to east along the north edge and partitions 4 to 7 along the south
edge, so ports ``n`` and ``n+4`` are at the same x. The table gives the pins
of the delivered top (mend-11) along each edge, measured from the
south-west corner. Each signal pin is 0.4 um long and 0.024 um wide (the M6
``core_clk`` pin 0.032 um).

=====  =====  ==========================================  =======  =======================
Edge   Layer  Ports                                       Pins     Position (um)
=====  =====  ==========================================  =======  =======================
north  M5     ``p0_*``                                    148      x = 6.5 to 137.6
north  M5     ``p1_*``                                    148      x = 152.5 to 283.6
north  M5     ``p2_*``                                    148      x = 298.5 to 429.7
north  M5     ``p3_*``                                    148      x = 444.5 to 575.7
south  M5     ``p4_*`` to ``p7_*``                        4 x 148  as ``p0_*`` to ``p3_*``
west   M4     ``scan_out[5:0]``, ``scan_in[5:0]``,        24       y = 104.0 to 115.5
              ``scan_en``, ``status_free[10:0]``
west   M6     ``core_clk``                                1        y = 115.5
west   M4     ``status_idle``, ``core_rst_n``,            22       y = 116.0 to 126.1
              ``ring_clk``, ``ring_rst_n``,
              ``ring_in_data[7:0]``, ``ring_in_valid``,
              ``ring_out_data[7:0]``, ``ring_out_valid``
east          none
=====  =====  ==========================================  =======  =======================

Within a group the pins keep the partition's order and stand right above
its pins (see The partition abstract). From west to east a group holds
``scan_in[5:0]``, then the 64 ``rx_data`` and 64 ``tx_data`` bits in
alternation, with ``rx_valid``, ``rx_start``, ``rx_end``, ``clk``,
``rst_n``, ``tx_valid``, ``tx_start`` and ``tx_end`` at its middle, and
``scan_out[5:0]`` last. ``p<n>_clk`` lies 67.5 um from the west end of its
partition (x = 71.6, 217.6, 363.6 and 509.6 um).

The supply pins are 27 VDD and 27 VSS straps on M9, 1.6 um wide, over the
whole height of the block. The VDD straps lie at x = 5.68 + 21.6 k um, and
each VSS strap 2.6 um west of its VDD strap. ``make pin_map`` writes the
pin tables of this document from the top's final DEF and the partition's
LEF.

Clocks
------

==============  ==========  ===================  ==================================
Clock pin       Frequency   Source               Inside the block
==============  ==========  ===================  ==================================
``core_clk``    850 MHz     chip PLL, west       trunk to the centre, then equal
                                                 branches, at most 595 ps from pin
                                                 to any flop at SS
``p<n>_clk``    up to       adapter or lane PHY  local tree in partition ``n``, at
                312.5 MHz   of port ``n``        most 350 ps
``ring_clk``    125 MHz     chip                 plain tree through the top and
                                                 every partition
``scan_clk``    100 MHz     chip clock           applied on every clock pin above
                            controllers          in shift mode only
==============  ==========  ===================  ==================================

Inside the block, core_clk reaches each partition through two clock gates of
the top at the end of the partition's branch: a regional gate, which the
partition wakes, on its core_clk pin and an always-enabled gate on its
core_free_clk pin. They are two buffer levels from the block's core_clk pin,
like the bank and scheduler gates, and the partition's own trees start at a
buffer on each of the two pins. The chip sees only the block's core_clk pin.

No two of these clocks are related, and every crossing between them is
synchronized inside the block. The chip balances its core_clk tree to the
block's pin using the pin-to-flop latency in the block's Liberty view, which
the clock tree runs set (at most 595 ps at SS). The latencies of the delivered
layouts are given under Clock latency below.

Resets
------

``core_rst_n``, ``ring_rst_n`` and each ``p<n>_rst_n`` are active low. Each
may be asserted at any time, asynchronously, and alone. Each is released
inside the block through its own synchronizer, two edges of its domain's
clock after the pin rises. Most flops reset synchronously, so a domain's
clock must run while its reset is low, for at least four cycles. A port's
FIFOs finish their reset only when both core_clk and that port's clock run,
and until then the port neither takes nor sends packets. The reset pins are
timed as asynchronous inputs: each must reach its synchronizers within one
core_clk period (1,176 ps) of the pin, and no hold applies.

At power-up the chip asserts every reset, starts every clock, and keeps the
resets low for at least four cycles of the slowest clock (32 ns of
ring_clk). The resets may then be released in any order. Later, each
domain's reset can be asserted alone, with the outcome below. No port
accepts a transfer while the logic behind it is in reset.

==============  ========================================  =======================================
Reset alone     What the chip sees                        First access after it
==============  ========================================  =======================================
``p<n>_rst_n``  port ``n`` stops, drops the packet being  the first rx word is taken if it is
                received and cuts the one being sent.     a start, and the link partner grants
                Traffic of the other ports goes on.       its credits again
``core_rst_n``  the buffer empties and every register     the host configures the block again
                returns to its reset value. The rx ports  before traffic, and a frame sent during
                drop packets until it ends.               the reset returns with done clear
``ring_rst_n``  a frame in flight is lost. The registers  the next frame is handled normally
                keep their values.
==============  ========================================  =======================================

The full outcome of each reset is tabled in :doc:`interface`. In shift mode
the chip holds every reset high.

Scan
----

The block has 54 scan chains: six of the top's own on the west edge and six
for each partition on its port group. Each chain stays in one clock domain,
so no chain needs a lockup latch, and the reset synchronizers are not
scanned. Each chain leaves on the ``scan_out`` bit of its ``scan_in``. The
lengths below are those of the delivered layouts (own check scan_shift on
mend-11, in which all 54 chains shifted their pattern through).

=================  ============  ==============  =====================
Chains             Clock pin     Flops each      Scan input
=================  ============  ==============  =====================
top 0 to 4         ``core_clk``  2,411 to 2,412  ``scan_in[4:0]``
top 5              ``ring_clk``  89              ``scan_in[5]``
partition 0 to 2   ``p<n>_clk``  1,664           ``p<n>_scan_in[2:0]``
partition 3 and 4  ``core_clk``  2,540 to 2,541  ``p<n>_scan_in[4:3]``
partition 5        ``ring_clk``  89              ``p<n>_scan_in[5]``
=================  ============  ==============  =====================

In shift mode the chip holds ``scan_en`` at 1, drives scan_clk (100 MHz)
onto ``core_clk``, ``ring_clk`` and every ``p<n>_clk``, and holds every
reset high. ``scan_en`` opens every clock gate through its test enable, so
the shift clock reaches each chain through the functional trees. The
longest chain has 2,541 flops, so a load takes 25.4 us. The shift-mode
constraints take scan_clk as one clock that reaches every clock pin at the
same time, so the chip delivers it to those pins without skew between them.
Capture cycles, with ``scan_en`` at 0, are timed as the functional mode.

Power
-----

The block has one supply pair, VDD and VSS. Each partition has its own grid
up to M6, and the top's grid ties the partitions and the macros to its mesh
on M8 and M9, whose M9 straps are the block's supply pins.

=========  ======  ==========  ====================================  ==========  ==========
Level      Layer   Direction   Use                                   Width (um)  Pitch (um)
=========  ======  ==========  ====================================  ==========  ==========
partition  M1, M2  horizontal  rails along the rows                  0.018       0.54
partition  M5      vertical    straps                                0.12        5.4
partition  M6      horizontal  straps, the partition's supply pins   0.288       5.4
top        M1, M2  horizontal  rails along the rows                  0.018       0.54
top        M5      vertical    straps, over the macros' M4 pins      0.12        5.4
top        M6      horizontal  straps                                0.288       5.4
top        M7      vertical    straps, over the partitions' M6 pins  0.544       10.8
top        M8      horizontal  mesh                                  1.6         21.6
top        M9      vertical    mesh, the block's supply pins         1.6         21.6
=========  ======  ==========  ====================================  ==========  ==========

Static IR drop is limited to 3% of the supply on each rail, measured from the
block's supply pins. The top's grid takes 2% and a partition's own grid 1%,
because their drops add. The chip's drop up to the block's pins is outside
this budget. The analysis runs at TT with the workload's power, the macros
taken at 1.5 mW per 256x64 and 0.8 mW per 256x32 (27.2 mW for all 20) and
each partition at the power of its own run. It feeds the top's grid at 81
points on each net's M9 straps, in six rows 43.2 um apart from y = 10.8 um,
with points 43.2 um apart along each row and alternate rows shifted by
21.6 um, so that every strap is fed every 86.4 um. A partition is fed over
all of its M6 supply pins. The chip must feed the block's straps at least
that densely for these figures to hold.

================  =====  ==========================  =======
Level             Share  Measured drop               Run
================  =====  ==========================  =======
top's grid        2%     1.48% (VDD), 1.33% (VSS)    mend-11
partition's grid  1%     0.133% (VDD), 0.111% (VSS)  mend-11
================  =====  ==========================  =======

Standard-cell power from the workload at TT (own check idle_power on
mend-11) is 51.9 mW at full load and 3.4 mW at idle (6.5%). The top's own
cells take 32.5 and 1.3 mW of it, and each partition about 2.4 and
0.26 mW. The macros add 29.1 mW at full load and 2.6 mW at idle, as
estimates from their typical-only model. Sign-off's power check gives
53.3 mW for the block averaged over the whole workload run at TT, with
each partition counted at the 0.889 mW of its own run and the macros'
share taken as an estimate.

Timing views and modes
----------------------

=====  =================================  ===============
Mode   Clocks                             Held
=====  =================================  ===============
func   ``core_clk``, ``port_clk<n>`` (on  ``scan_en`` = 0
       ``p<n>_clk``), ``ring_clk``
shift  ``scan_clk`` on every clock pin    ``scan_en`` = 1
=====  =================================  ===============

Timing is signed off in both modes at the SS corner (0.63 V, 100 C), the TT
corner and the FF corner (0.77 V, 0 C), with extracted parasitics and 5%
on-chip variation (10% on the SRAMs, whose Liberty is typical only). The
hand-off holds the GDS, LEF, Liberty for each corner, the netlist, SPEF and
an SDC for each mode.

Clock latency
~~~~~~~~~~~~~

The table gives the latency in ps from each clock pin to the flip-flops, as
the chip's tree sees it. The ranges are the latest rising edge at each flop
at SS with derates, from the flat run of mend-11 (own check clock_tree),
which times SS only. The means are sign-off's mean clock arrival at the
top's registers, which the core_clk and ring_clk port budgets count from.
Sign-off takes them in its own timing session, not from the edges of the
ranges, and the core_clk mean lies below its range.

============  ===================================  ==================  ======================
Clock pin     Flops at SS                          Mean at SS, TT, FF  Skew at SS
============  ===================================  ==================  ======================
``core_clk``  444.2 to 505.4 (top 446.0 to 505.4,  424, 340, 294       61.2 (59.3 in the top,
              partitions 444.2 to 493.3)                               27.4 in a partition)
``p<n>_clk``  257.1 to 291.9                                           31.7
``ring_clk``  359.0 to 396.9                       369, 288, 242       37.9
============  ===================================  ==================  ======================

The ``p<n>_`` budgets count from the pin, so port_clk has no mean at the
top. Inside the partition its port_clk registers see the clock 193, 142 and
115 ps after the partition's own pin at SS, TT and FF (sign-off of
mend-11).

Each partition's two core_clk gates stand in the top at the end of the
partition's branch. In mend-11 the clock reaches the partition's core_clk
and core_free_clk pins 290.1 to 314.9 ps after the block's pin at SS
(trunk report). The partition's registers behind those pins see it a mean
of 158 ps later at SS, 118 ps at TT and 96 ps at FF (the partition's
sign-off).

Port budgets
~~~~~~~~~~~~

=============================  ===========  ========  ========  =========================
Ports                          Clock        Max (ps)  Min (ps)  Counts from
=============================  ===========  ========  ========  =========================
``p<n>_rx_``, input            port_clk<n>  1,120     60        the clock at ``p<n>_clk``
``p<n>_tx_``, output           port_clk<n>  1,120     0         the clock at ``p<n>_clk``
``ring_in_``, input            ring_clk     3,600     0         mean ring_clk arrival
``ring_out_``, output          ring_clk     3,600     0         mean ring_clk arrival
``status_``, output            core_clk     530       0         mean core_clk arrival
``scan_`` bits 0-4, func       core_clk     118       0         mean core_clk arrival
``scan_`` bit 5, func          ring_clk     800       0         mean ring_clk arrival
``p<n>_scan_`` bits 0-2, func  port_clk<n>  320       0         the clock at ``p<n>_clk``
``p<n>_scan_`` bits 3-4, func  core_clk     118       0         mean core_clk arrival
``p<n>_scan_`` bit 5, func     ring_clk     800       0         mean ring_clk arrival
every signal port, shift       scan_clk     4,000     0         mean scan_clk arrival
=============================  ===========  ========  ========  =========================

The top has no port_clk register of its own, so the ``p<n>_`` budgets count
from the clock at the block's pin, and the partition's port_clk tree (257 to
292 ps at SS) falls inside them. The other budgets count from the mean
arrival of their clock at the top's registers, given in the latency table,
so the chip's registers on those interfaces should see their clock at that
latency. The scan ports carry no data in functional mode, and their budgets
there are a tenth of their clock's period.

The partition abstract
----------------------

The partition ``tsch_port`` is hardened once and placed eight times from one
abstract: ``tsch_port.lef`` and ``tsch_port_SS.lib``, ``tsch_port_TT.lib``
and ``tsch_port_FF.lib``, written from the routed partition with extracted
parasitics. Its outline is 136.026 x 69.120 um. The north row (``u_port0``
to ``u_port3``) is placed R0 and the south row (``u_port4`` to
``u_port7``) mirrored about the x axis (MX), so that every outer edge faces
the block's edge. The columns start at x = 4.032, 150.048, 296.064 and
442.080 um, with 9.99 um channels between them.

The partition routes on M1 to M6 and blocks those layers over its whole
outline, so the top routes over it on M7 only. Its supply pins are its M6
straps, which the top's M7 straps cross. Its signal pins lie on M5 along the
long edges and on M4 along the short ones, measured from its south-west
corner as drawn:

=====  =====  ==============================================  ====  ================
Edge   Layer  Ports                                           Pins  Position (um)
=====  =====  ==============================================  ====  ================
outer  M5     ``scan_in``, ``rx_*``, ``port_clk``,            148   x = 2.5 to 133.6
              ``port_rst_n``, ``tx_*``, ``scan_out``
inner  M5     ``ing_*``, ``egr_*``, ``crd_*``, ``core_clk``,  574   x = 2.1 to 133.9
              ``core_free_clk``, ``core_wake``,
              ``core_rst_n``, ``scan_en``
west   M4     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``     11    y = 5.0 to 64.1
east   M4     ``ring_out_*``                                  9     y = 5.6 to 63.5
=====  =====  ==============================================  ====  ================

The positions are those of mend-11's abstract. The 256 ``ing_data``
and 256 ``egr_data`` bits alternate along the inner edge, and its control
pins gather at its middle (x = 61.0 to 75.0 um), with ``core_wake``,
``core_clk`` and ``core_free_clk`` side by side there since the change of
the core clock entry.

The partition's core side takes the block's core_clk through two gates of
the top, placed in the band right beside these pins: ``u_port<n>_gate``
drives ``core_clk`` and opens while the partition's ``core_wake`` or the
top's held copy of ``egr_wake`` is high, and the always-enabled
``u_port<n>_gate_on`` drives ``core_free_clk``. Both pins carry the one
clock core_clk in the partition's constraints, and each has its own buffer
inside the partition. A top that places the abstract must drive both pins
from such gates and take ``core_wake`` into the regional gate's enable
(:doc:`interface`, section Clock entry). Both gates must be the same cell,
fed from one branch buffer, so that the two pins see the clock within
10 ps of each other at every corner. The partition's ECO pads the paths
between its two trees to 20 ps past its own hold target of 8 ps. Besides
the 10 ps window, this leaves room for the derates at FF, which part the
two gates' paths from the branch buffer by about 15 ps that the partition
alone cannot see. Our top uses ICGx2 in LVT for both and keeps them from
resizing, and in mend-11 each pair of pins sees the clock within 3.4 ps at
SS and 1.8 ps at FF (trunk report), where flat timing checks the paths
between the two trees.

The Liberty views are written from the functional constraints without their
driving cells, and carry the partition's clock tree latency in their clock
tree path arcs, so a top timed with them sees each of the partition's
registers late by that latency. The partition's own constraints count the
``rx_`` and ``tx_`` budgets from the clock at its ``port_clk`` pin, give the
core-side interfaces (``core_wake`` among them) 700 ps on each side of the
pins, and give the ring half its period on each side. Their minimum delays
are 0 ps after the mean arrival of the partition's registers, except on the
``egr_`` inputs, which take 10 ps. Those come from the top's column-stage
registers, which see the clock after the partition's: at FF the earliest
``egr_`` bit of the closing-3 layouts reached a partition pin 16.8 ps after
that partition's mean register arrival in functional mode and 93.6 ps
after it in shift mode. A top that places the partition otherwise keeps
its ``egr_`` launch at least 10 ps after the partition's registers.

Hand-off files
--------------

``make handoff`` writes the views to ``build/handoff/``, a folder for each
level, and reads every one of them back before it writes
``build/handoff/MANIFEST.txt``. The manifest gives each file's size and
SHA-256, the commit the views were built from, whether the checkout had
changes, and the routed layouts they were taken from. A chip that places the
block needs the ``cresset_tsch`` folder.

==========================================  ========================================================================
File                                        Contents
==========================================  ========================================================================
``cresset_tsch.gds``                        layout, with the eight partitions merged in
``cresset_tsch.lef``                        abstract: outline, pins and obstructions
``cresset_tsch_SS.lib`` (``TT``, ``FF``)    timing model at each corner
``cresset_tsch.v``                          netlist for timing and simulation, without power pins, fill and taps
``cresset_tsch.pg.v``                       netlist with power pins and every cell, for LVS
``cresset_tsch_SS.spef`` (``TT``, ``FF``)   parasitics of the top
``cresset_tsch.func.sdc``, ``.shift.sdc``   constraints of each mode
==========================================  ========================================================================

The ``tsch_port`` folder holds the same files for the partition. Its netlist
and SPEF are needed only to time the block flat: the top's netlist
instantiates ``tsch_port`` eight times, and the partition's SPEF is read once
for each ``u_port<n>``. The SRAMs are empty cells in the GDS
(``fakeram_256x64`` and ``fakeram7_256x32``), because the kit has no layout
of them. The kit has one set of extraction rules, so the three SPEF files of
a level are the same.

The SDC files set propagated clocks and name their units. Where a budget
counts from the clock at the block's registers (on core_clk and ring_clk),
the file names the register nearest that clock's mean arrival at SS and FF
with ``-reference_pin``, as the block was timed. The timing models were
written without driving cells, and they leave out exceptions that name a
``-to`` point, which only makes them tighter.

The register ring from the host
-------------------------------

The host reaches every register through the ring, in frames of eight bytes
(see :doc:`interface` for the format). It sends one frame at a time on
``ring_in`` and waits for it to come back on ``ring_out`` before it sends
the next. Every node stores the whole frame before it passes it on, and the
addressed node adds its register access, which times out after 64 ring
cycles. A host time-out of 1,000 ring cycles (8 us) is therefore ample.

The returned command byte tells the outcome.

=====  =====  ===========================================================
Done   Error  Outcome
=====  =====  ===========================================================
1      0      handled, and a read returns the register in bytes 4 to 7
1      1      the address names no register, so a read returns 0 and a
              write is ignored
0      1      the node's core side did not answer (for example during a
              core reset), and the frame can be sent again after the reset
0      0      no node took the frame (node byte above 8)
=====  =====  ===========================================================

A frame lost in a ring reset does not come back, and the host sends it again
once the reset has ended. WRITES and READS let the host measure the buffer's
throughput: over a window of ``t`` seconds, a change of ``d`` gives
``d`` x 256 / ``t`` bit/s in cell units.

Configuration before traffic
----------------------------

Every register is reset by the core reset, so after power-up and after each
core reset the host configures the block as below before packets arrive.
Node 0 is the top, and partition ``n`` is node ``n+1``. A path has one
ingress port, given by the partition whose RX_MAP maps it, and one egress
port, given by its PATH register.

#. Write PATH for each path in use: egress port, isochronous flag, bulk
   quantum in bytes (260 or more, so that a bulk path can send a packet in
   each round), cell limit (at least 9, or the largest packets are always
   dropped), and enable.
#. Write SLOT for each isochronous path. One path's slots must be at least
   five apart. A slot is worth one cell per 64 cycles, 3.4 Gb/s of full cells,
   and a port sends at most one full cell per 10.9 core cycles, so the slots
   of all paths that leave on one port should come to five or fewer.
#. Write TX_HOP in the egress partition of each path.
#. Write RX_MAP with its enable bit in the ingress partition of each path, last,
   so that no packet reaches a path that the top has not configured.

A port takes an RX_MAP or TX_HOP write up to five cycles of its own clock
after the core side, which with a slow port clock is after the frame has
returned. The host therefore waits five cycles of that port's clock after the
frame returns before it relies on the entry.

Nothing else is needed for traffic to flow. The link partners grant credits
on HopID 0, and a path without credits is simply not scheduled. A first cell
on a path whose PATH enable is clear is dropped at admission and counted.

To change a path while traffic runs, clear its RX_MAP enable first, wait
until its packets have left (its SENT count stops and FREE is back where it
was), and only then rewrite its PATH, SLOT and TX_HOP entries. A path whose
enable is cleared while it still holds cells keeps them until it is enabled
again. A path moved to another egress port starts there with no credits, and
leaves only once the new port's link partner has granted them. The one
exception follows a core reset: a partition holds what its partner granted
before the reset, and reports it once the path's TX_HOP is written there.

Estimates and open items
------------------------

The figures above were measured on the delivered layouts of mend-11 unless
another run is named. Both levels of these layouts sign off, with SIGNOFF
PASS for ``tsch_port`` and for ``cresset_tsch``, and none of the project's
own checks reports a miss on them. The partition's utilization is 57.66%
against the 58% target (own check floorplan_targets), and the channels
between partitions are 9.99 um wide. These parts rest on estimates or are
still open:

* The SRAMs' timing and power come from the kit's typical-only model. Their
  timing carries 10% of derate at every corner, and their power figures and
  their share of the IR drop are estimates.
* The clock latency ranges above are measured at SS only. At FF the trunk
  report gives 293.5 to 355.1 ps for core_clk and 146.8 to 173.1 ps for
  port_clk, and ring_clk and the TT corner have only sign-off's means.
* The kit limits the physical checks. Sign-off's DRC ran on 284 of the
  top's 1,416 windows and 36 of the partition's 98, and because the kit has
  no LVS deck, LVS traced the GDS's metal and vias to the cells' pins
  without extracting devices. The SRAMs are black boxes taken as their LEF
  pins in both checks.
* The delivered block holds 275,809 cells (sign-off's placement figures,
  85,561 in the top and 23,781 in each partition) against the requirements'
  estimate of about 194,000. The top's own logic synthesizes to 47,681 cells
  against its estimate of about 18,000, and placement adds repair buffers
  along the band's buses (run record Cell counts at the first synthesis).
