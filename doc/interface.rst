Interface
=========

cresset-tsch is seen from outside through eight port interfaces, the register
ring, a status output and the scan ports. Inside the block, each `tsch_port`
partition talks to the top over three core_clk interfaces (``ing_``, ``egr_``
and ``crd_``). This page gives every port, the packet and ring formats, every
register, and the outcome wherever two requests meet on one resource.

Sizes
-----

=========================  =========================================
Item                       Value
=========================  =========================================
Ports (partitions)         8, ``u_port0`` to ``u_port7``
Paths                      16
Buffer cells               1,024 of 32 bytes, in 4 banks of 256
Calendar slots             64
Largest packet             260 bytes (4-byte header, 256 payload), 9 cells
Port FIFO depth            13 cells (``PORT_FIFO_DEPTH``), rx and tx alike
Link credit counter        12 bits per path, one credit is one cell
=========================  =========================================

Packet format
-------------

A packet is a run of 64-bit words. Byte ``k`` of the packet is carried in word
``k / 8``, bits ``8*(k % 8) + 7`` down to ``8*(k % 8)``. The first four bytes
are the transport header.

==============  ==========  =================================================
Header bits     Field       Meaning
==============  ==========  =================================================
10:0            hop_id      HopID. 0 is reserved for credit grants
19:11           length      payload bytes, 0 to 256
23:20           flags       carried unchanged
31:24           hec         CRC-8 (polynomial 0x07, initial value 0) of bits 23:0,
                            bit 23 shifted in first
==============  ==========  =================================================

The packet has ``4 + length`` bytes, ``ceil((4 + length) / 8)`` words and
``ceil((4 + length) / 32)`` cells. Bytes of the last word beyond the packet's
length are ignored on receive and sent as zero on transmit.

A credit grant is a packet on HopID 0 with a length of 4 (one word). Bits 35:32
of the word name the path and bits 47:40 give the number of credits granted
(0 to 255). A grant with another length is dropped and counted as a length
error.

Port interface
--------------

At the top each port ``n`` (0 to 7) has the prefix ``p<n>_``; the partition has
the same ports without the prefix. All are on ``p<n>_clk``.

===================  =====  =====  =============================================
Port                 Dir    Bits   Meaning
===================  =====  =====  =============================================
p<n>_clk             in     1      port clock, up to 312.5 MHz
p<n>_rst_n           in     1      port reset, active low, asynchronous assertion
p<n>_rx_data         in     64     received word
p<n>_rx_valid        in     1      rx_data holds a word of a packet
p<n>_rx_start        in     1      first word of a packet (with rx_valid)
p<n>_rx_end          in     1      last word of a packet (with rx_valid)
p<n>_tx_data         out    64     transmitted word
p<n>_tx_valid        out    1      tx_data holds a word of a packet
p<n>_tx_start        out    1      first word
p<n>_tx_end          out    1      last word
===================  =====  =====  =============================================

A packet of one word has start and end in the same word. Words of a received
packet may be separated by idle cycles. The receive side checks each packet at
its first word and drops it whole, counting the drop, when the check code is
wrong, the HopID is not mapped, the length is over 256, or the rx FIFO lacks
room for all of its cells. A transmitted packet is sent in consecutive cycles,
because the port side starts a packet only once all of its cells are in the tx
FIFO. The transmit side's clock is gated while it has nothing to send, so the
first word of a packet that finds it idle leaves one port cycle later than
one that follows a busy cycle. There is no backpressure from the link on
transmit; the link partner's buffer is protected by link credits.

A received packet that ends early (rx_end before its length is reached), runs
past its length (no rx_end at the word that completes its length), or is cut by
a new rx_start or a port reset, is dropped. If its first cell has already
gone, the partition ends it with an abort on ``ing_`` instead of a last cell,
and otherwise it drops the packet whole. The first cell has gone when at least
four of the packet's words came before the word that shows the fault, or, at a
port reset, once that cell has left the rx FIFO. Words after an overlong
packet's length are ignored up to its rx_end.

Core, ring, status and scan ports
---------------------------------

================  ======  =====  ==================================================
Port (top)        Dir     Bits   Meaning
================  ======  =====  ==================================================
core_clk          in      1      850 MHz, west edge
core_rst_n        in      1      core reset, active low
ring_clk          in      1      125 MHz
ring_rst_n        in      1      ring reset, active low
ring_in_data      in      8      ring byte into the top's node
ring_in_valid     in      1      ring_in_data holds a frame byte
ring_out_data     out     8      ring byte out of partition 7's node
ring_out_valid    out     1      ring_out_data holds a frame byte
status_idle       out     1      buffer empty, and no cell or abort offered
                                 on ``ing_``, taken or granted in the last 16
                                 cycles (core_clk). Cells in the port FIFOs
                                 and on the links are not covered.
status_free       out     11     free buffer cells, 0 to 1,024 (core_clk)
scan_en           in      1      scan shift enable, 0 in functional mode
scan_in           in      6      top's own chains
scan_out          out     6      top's own chains
p<n>_scan_in      in      6      chains of partition n
p<n>_scan_out     out     6      chains of partition n
================  ======  =====  ==================================================

The partition has core_rst_n, ring_clk, ring_rst_n, ring_in_data,
ring_in_valid, ring_out_data, ring_out_valid, scan_en, scan_in[5:0] and
scan_out[5:0] under the same names. Its core_clk is the top's core_clk
behind the partition's regional gate (see Clock entry below).

Scan chains are fixed at six per partition (chains 0 to 2 on port_clk, 3 and 4
on core_clk through both of its core clock pins, 5 on ring_clk) and six in the
top (0 to 4 on core_clk, 5 on ring_clk), so that no chain holds much over
2,500 flops. Until scan is stitched the RTL ties every scan output low.

Register ring
-------------

The ring carries frames of eight bytes, one byte per ring_clk cycle with
``ring_in_valid`` high, in consecutive cycles. Only one frame may be on the
ring at a time: the host sends the next frame after the previous one has come
back at ``ring_out``. Every node stores a whole frame, handles it and sends it
on, so the frame comes back after a few tens of ring cycles per node.

======  =============================================================
Byte    Contents
======  =============================================================
0       command: bit 0 write (1) or read (0), bit 6 error, bit 7 done
1       node: 0 is the top, 1 to 8 are partitions 0 to 7
2       register address, bits 15:8
3       register address, bits 7:0
4 to 7  data, bits 31:24 first
======  =============================================================

The nodes sit in the order top, partitions 0 to 3, partitions 4 to 7. A node
handles a frame whose node byte is 0 and whose done and error bits are clear, and
decrements a node byte that is not 0 as the frame passes. Handling a frame sets
done; a read replaces the data bytes with the register's value. An address that
names no register reads 0, ignores a write and sets error. Bits outside a
register's fields read 0, and writes to them are ignored. A node whose core
side does not answer within 64 ring cycles (for example while core_rst_n is
low) sends the frame on with error set and done clear. Bytes that arrive while a
node is still busy with a frame are discarded.

Registers live on core_clk, behind a handshake from the ring node, and keep
their values through a ring reset. A port reset leaves the partition's
registers and counters unchanged. A core reset sets them to the values below.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

===============  =======  =====  =============================================
Address          Name     Reset  Fields
===============  =======  =====  =============================================
0x000 + p        PATH     0      0 enable, 1 isochronous, 6:4 egress port,
                                 19:8 bulk quantum in bytes, 30:20 cell limit
0x040 + s        SLOT     0      4 valid, 3:0 path (calendar slot s, 0 to 63)
0x080 + p        DROPS    0      15:0 packets of path p dropped in the top (read only)
0x090 + p        SENT     0      15:0 packets of path p sent (read only)
0x0A0            FREE     1024   10:0 free cells (read only)
0x0A1            WRITES   0      31:0 cells written into the buffer (read only)
0x0A2            READS    0      31:0 cells read from the buffer (read only)
===============  =======  =====  =============================================

DROPS counts packets dropped at admission (no room, path limit, disabled
path, open packet from another partition), packets ended by an abort, and
packets dropped at the head while their egress port is in reset. Counters
count up and wrap at their width. WRITES and READS let the host
measure the buffer's throughput over a window. A write to a read-only register is
ignored and acknowledged.

A packet that reaches the top on a path whose PATH enable is clear is dropped
at admission and counted in DROPS. A path whose enable is clear is not
scheduled, and cells it already holds stay in the buffer until it is enabled
again. A valid SLOT entry that names a bulk or disabled path leaves its slot
unused.

Partition registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ==========  =====  ==========================================
Address          Name        Reset  Fields
===============  ==========  =====  ==========================================
0x000 + p        RX_MAP      0      31 enable, 10:0 HopID that maps to path p
0x010 + p        TX_HOP      0      10:0 HopID written into path p's packets
0x020            RX_PACKETS  0      15:0 packets received and admitted,
                                    counted when the last word is received
0x021            RX_DROPS    0      15:0 packets dropped on receive
0x022            RX_ABORTS   0      15:0 packets ended by an abort,
                                    counted when the abort enters the
                                    ``ing_`` output registers
0x023            TX_PACKETS  0      15:0 packets transmitted, counted when
                                    the last word leaves the tx FIFO, one
                                    port cycle before it is on tx
0x024            GRANTS      0      15:0 credit grants received
===============  ==========  =====  ==========================================

Outside a port reset, every received packet other than a credit grant
counts in exactly one of RX_PACKETS, RX_DROPS (dropped whole) and RX_ABORTS
(ended by an abort). A port reset asserted in the port cycle after the last
word of a packet leaves the tx FIFO cuts a packet that TX_PACKETS has
counted, and a one-word packet is then counted with no word sent.

When two RX_MAP entries hold the same enabled HopID, the lower path wins. A
write to RX_MAP or TX_HOP applies on the port side at the third to fifth
port clock edge after the core side takes it.
Counters on port_clk reach core_clk through Gray-coded synchronizers, so a read
can lag the port by a few cycles. RX_ABORTS follows a count kept on the core
side, so it lags the abort on ``ing_`` by a few port cycles more.

Partition to top (core_clk)
---------------------------

Clock entry
~~~~~~~~~~~

=================  ===  ====  ===================================================
Port               Dir  Bits  Meaning
=================  ===  ====  ===================================================
core_clk           in   1     core clock through the partition's regional gate
                              (``u_port<n>_gate`` in the top)
core_free_clk      in   1     core clock through the always-enabled gate beside
                              it (``u_port<n>_gate_on``)
core_wake          out  1     the core side needs the next edge of core_clk
=================  ===  ====  ===================================================

Both pins carry the same clock, one from each of the two gates that the top
places beside them at the end of the partition's clock branch. The two edges
must reach the pins within 10 ps of each other at every corner, and the
block's own layout holds them within 3.4 ps at SS and 1.8 ps at FF, where
flat timing of the block checks the paths between the two trees. The registers
behind core_free_clk are the wake flops, the synchronizers, the tx FIFO's
commit pointer and the handshake registers of the ``egr_`` and ``crd_``
returns, and everything else on the core side runs on core_clk.

``core_wake`` is registered on core_free_clk. It is 1 while the core side is
in reset, while its FIFOs are reset, while the rx FIFO holds a cell, while a
cell or an owed abort waits on ``ing_``, while a ring frame is in progress,
and in the second cycle after a cycle with ``egr_wake`` high. The top's gate
passes an edge of core_clk when ``core_wake``, or ``egr_wake`` one cycle
earlier, was high in the cycle that the edge ends. ``scan_en`` opens the gate
for every edge.

Ingress (``ing_``)
~~~~~~~~~~~~~~~~~~

=================  ===  ====  ===================================================
Port               Dir  Bits  Meaning
=================  ===  ====  ===================================================
ing_valid          out  1     a cell or an abort is presented
ing_data           out  256   cell bytes, byte 0 in bits 7:0
ing_path           out  4     path
ing_bytes          out  6     valid bytes in the cell, 1 to 32
ing_first          out  1     first cell of a packet
ing_last           out  1     last cell of a packet
ing_abort          out  1     the packet in progress on ing_path is abandoned
ing_cells          out  4     the packet's cells, 1 to 9 (valid with ing_first)
ing_pkt_bytes      out  9     the packet's bytes, 4 to 260 (valid with ing_first)
ing_take           in   1     the top takes the presented cell in this cycle
=================  ===  ====  ===================================================

The presented cell stays until a cycle with ``ing_take`` high, at whose end it
is taken; the next cell may be presented in the following cycle. The top never
asserts ing_take in two cycles in a row or while ing_valid is low. An abort has
no data and ing_first and ing_last low.

Egress (``egr_``)
~~~~~~~~~~~~~~~~~

=================  ===  ====  ===================================================
Port               Dir  Bits  Meaning
=================  ===  ====  ===================================================
egr_wake           in   1     a cell for this partition follows in the next cycle
egr_valid          in   1     a cell for this partition
egr_data           in   256   cell bytes, shared by all partitions
egr_path           in   4     path
egr_bytes          in   6     valid bytes in the cell
egr_first          in   1     first cell of a packet
egr_last           in   1     last cell of a packet
egr_free           out  1     one tx FIFO entry was freed (a pulse per entry)
egr_ready          out  1     the tx FIFO is empty after a reset and the port runs
=================  ===  ====  ===================================================

The partition's ``egr_`` input register and tx FIFO run on core_clk, behind
the partition's gate. The top opens the gate for the edge that takes a cell
from ``egr_`` when ``egr_wake`` was high in the cycle before ``egr_valid``,
and the partition opens it through ``core_wake`` for the tx FIFO write at the
edge after. The top must raise ``egr_wake`` ahead of every cell. A cell
presented without it is not stored, and its tx FIFO entry is never returned
with ``egr_free``, so the top would lose that entry for good. The top sends a cell only when it has counted a free tx FIFO
entry for it.
``egr_ready`` is low while either side of the tx FIFO is in reset and stays low
until both sides are out of reset with the FIFO empty. While egr_ready is low,
the partition ignores egr_valid. The top counts every returned entry and never
holds more than ``PORT_FIFO_DEPTH`` cells in flight or stored.

Credits (``crd_``)
~~~~~~~~~~~~~~~~~~

=================  ===  ====  ===================================================
Port               Dir  Bits  Meaning
=================  ===  ====  ===================================================
crd_valid          out  1     credits returned for crd_path
crd_path           out  4     path
crd_count          out  8     credits, 1 to 255
=================  ===  ====  ===================================================

The port side keeps each path's balance (credits granted by the link partner
less cells sent) and the part of it not yet reported to the top. Reports cross
to core_clk through a request and acknowledge handshake and leave on
``crd_`` as a one-cycle pulse. While ``egr_ready`` is low the partition holds
its reports. The top counts a return only for a path whose egress port is the
reporting partition's port. After a core reset, a partition reports a path's
whole balance again once the path's TX_HOP has been written, and until then
it also holds the credits of new grants for that path. A port reset clears
the port side's balances, because the link partner grants its credits afresh
after a link reset.

Outcomes where requests meet
----------------------------

====================================  ==================================================
Case                                  Outcome
====================================  ==================================================
Enqueue and dequeue of one path in    Both happen. The read takes the head as it was at
one cycle                             the start of the cycle, and a cell linked in that
                                      cycle is seen by the path's next grant.
A freed cell reallocated              A cell freed by a read at read stage 3 returns to
                                      the free list at the next edge and may be
                                      allocated from the cycle after.
Read and write in one bank            Never in the same SRAM cycle. The write takes
                                      another bank, or holds its cell (stated stall).
Two paths on one egress port          The port is locked to one packet at a time. An
                                      isochronous packet with a slot or a debt wins
                                      over bulk, then deficit round robin.
Credit return and grant in one cycle  Both apply. The grant sees the count at the start
                                      of the cycle, and the return is added at its end.
Ring write to a register that         Counters are read only, so the write is ignored.
hardware updates
Two partitions open a packet on one   The first cell from the second partition is
path                                  dropped with its packet and counted.
====================================  ==================================================

Resets
------

Each domain's reset alone, in mid-traffic, and the first access after it ends:

==============  ==============================================================
Reset           Effect
==============  ==============================================================
port reset n    Partition n's FIFOs empty, the packet being received is dropped
                (with an abort if its first cell has gone), the packet being sent
                is cut, and tx_valid is low. A packet left open on ``ing_`` ends
                with one abort, which RX_ABORTS counts once, also for a packet
                that RX_PACKETS has counted. Whole packets in the rx FIFO are
                discarded and stay counted in RX_PACKETS. A packet dropped whole
                by the reset is not counted, nor is an abort that the reset
                discards before it reaches ``ing_``. The top clears port n's
                egress lock, holds its tx space at 0, drops complete packets of
                paths leaving on port n as they reach the head, clears those
                paths' credits and ignores their returns until egr_ready rises,
                within four p<n>_clk cycles and six core_clk cycles after
                p<n>_rst_n rises. When egr_ready rises, the space is set to
                PORT_FIFO_DEPTH. The first word on rx after the reset is
                accepted if it is a start.
core reset      The buffer, scheduler, registers and the partitions' core sides
                are reset. The rx port sides drop packets until it ends (with no
                abort, since the top is empty). They take packets again from
                the seventh port cycle after it ends, by a packet's first word.
                The tx port sides cut the packet being sent. The partitions
                keep their credit balances and report them again as described
                under Credits.
ring reset      Only the ring nodes are reset. Registers keep their values, and a
                frame in flight is lost.
==============  ==============================================================

A reset ends two edges of its own domain's clock after its pin rises, when
the reset synchronizer releases it, and "after the reset" in the table above
counts from then.

No port accepts a transfer while the logic behind it is in reset: rx words are
ignored while the rx side or the top is in reset, ing_take is low while the top
is in reset, and egr_valid is ignored while egr_ready is low.
