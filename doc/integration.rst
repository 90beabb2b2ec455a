Integration notes
=================

cresset-tsch is one hard block of about 550 x 210 um (planned, fixed at RTL
freeze). It routes signals on M1 to M7 and carries its power mesh on M8 and
M9. It is placed as drawn, with its west edge toward the PLL that drives
core_clk. All of its clocks are asynchronous to each other and come straight
to its pins, with no divided clock at the boundary.

Ports by edge
-------------

Port names, widths and meanings are given in :doc:`interface`. Each port
group ``p<n>_`` sits over partition ``n``'s outer long edge. Partitions 0 to
3 run west to east along the north edge and partitions 4 to 7 along the south
edge, so ports ``n`` and ``n+4`` are at the same x.

=======  ======================================================  ============
Edge     Ports                                                   Pins
=======  ======================================================  ============
west     ``core_clk``, ``core_rst_n``, ``ring_clk``,             43
         ``ring_rst_n``, ``ring_in_data[7:0]``,
         ``ring_in_valid``, ``ring_out_data[7:0]``,
         ``ring_out_valid``, ``status_idle``,
         ``status_free[10:0]``, ``scan_en``, ``scan_in[3:0]``,
         ``scan_out[3:0]``
north    ``p0_`` to ``p3_``, each with ``clk``, ``rst_n``,       4 x 148
         ``rx_`` and ``tx_`` (67 pins each way),
         ``scan_in[5:0]`` and ``scan_out[5:0]``
south    ``p4_`` to ``p7_``, as on the north edge                4 x 148
east     none
=======  ======================================================  ============

In the planned floorplan, partition ``n`` spans x = 4 + 138 (n mod 4) um to
132 + 138 (n mod 4) um, and its port group lies within that span. The LEF
view gives the final positions.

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

No two of these clocks are related, and every crossing between them is
synchronized inside the block. The chip balances its core_clk tree to the
block's pin using the pin-to-flop latency in the block's Liberty view, which
the clock tree run sets (planned 520 to 595 ps at SS).

Resets
------

``core_rst_n``, ``ring_rst_n`` and each ``p<n>_rst_n`` are active low. Each
may be asserted at any time, asynchronously, and alone. Each is released
inside the block through its own synchronizer, two edges of its domain's
clock after the pin rises. Most flops reset synchronously, so a domain's
clock must run while its reset is low, for at least four cycles. A port's
FIFOs finish their reset only when both core_clk and that port's clock run,
and until then the port neither takes nor sends packets.

=================  ======================================================
Reset              What the chip sees
=================  ======================================================
``p<n>_rst_n``     port ``n`` stops and drops its packets in progress.
                   Traffic of other ports goes on.
``core_rst_n``     the buffer empties and every register returns to its
                   reset value, so the host configures the block again.
                   The rx ports drop packets until it ends.
``ring_rst_n``     a frame in flight is lost. The registers keep their
                   values.
=================  ======================================================

Resets may be released in any order. The full outcome of each reset,
including the first access after it ends, is tabled in :doc:`interface`.

Scan
----

The block has 54 scan chains: six of the top's own on the west edge and six
for each partition on its port group (``p<n>_scan_in[5:0]``,
``p<n>_scan_out[5:0]``). Each chain stays in one clock domain and holds at
most about 2,500 flops, so a load takes at most 25 us at 100 MHz.

In shift mode the chip holds ``scan_en`` at 1, drives scan_clk onto
``core_clk``, ``ring_clk`` and every ``p<n>_clk``, and holds every reset
high. The reset synchronizers are not scanned. Capture cycles, with
``scan_en`` at 0, are timed as the functional mode.

Power
-----

The block has one supply pair, VDD and VSS. Its mesh runs on M8 and M9, and
the chip feeds it on the M9 straps at the block's north and south edges.

The block's static IR drop is limited to 3% of 0.63 V (18.9 mV) on each
rail, measured from its power pins. The drop of the block's top grid (2%) and of a
partition's own grid (1%) add up to that share, and the chip's own drop up to
the block's pins must be budgeted by the chip.

The macros are taken at 1.5 mW per 256x64 and 0.8 mW per 256x32, 27.2 mW for
all 20. Full-load and idle power of the partitions and the top come from the
workload run, and the figures are given with the hand-off once measured.

Timing views and modes
----------------------

=======  =========================================  =========================
Mode     Clocks                                     Held
=======  =========================================  =========================
func     ``core_clk``, ``port_clk<n>`` (on          ``scan_en`` = 0
         ``p<n>_clk``), ``ring_clk``
shift    ``scan_clk`` on every clock pin            ``scan_en`` = 1
=======  =========================================  =========================

Timing is signed off in both modes at the SS corner (0.63 V, 100 C) and the
FF corner (0.77 V, 0 C), with extracted parasitics and 5% on-chip
variation. The hand-off holds the GDS, LEF, Liberty for each corner, the
netlist, SPEF and an SDC for each mode.

===================  ===========  ==========================================
Ports                Clock        Budget outside the block
===================  ===========  ==========================================
``p<n>_rx_``         port_clk<n>  input delay 1,120 ps max, 60 ps min
``p<n>_tx_``         port_clk<n>  output delay 1,120 ps
``ring_in_``         ring_clk     input delay 3.6 ns
``ring_out_``        ring_clk     output delay 3.6 ns
``status_``          core_clk     output delay 530 ps
===================  ===========  ==========================================

The port budgets count from the clock at the block's pin.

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

Nothing else is needed for traffic to flow. The link partners grant credits
on HopID 0, and a path without credits is simply not scheduled. A first cell
on a path whose PATH enable is clear is dropped at admission and counted.

To change a path while traffic runs, clear its RX_MAP enable first, wait
until its packets have left (its SENT count stops and FREE is back where it
was), and only then rewrite its PATH, SLOT and TX_HOP entries. A path whose
enable is cleared while it still holds cells keeps them until it is enabled
again.
