Specification
=============

cresset-tsch is the tunnel scheduler and shared cell buffer of the dock
router. It carries DisplayPort, PCIe and USB3 tunnel traffic between eight
adapter ports. Eight identical port partitions turn 64-bit transport packets
into 32-byte cells and back, and the top keeps the cells of 16 paths in a
shared buffer of 1,024 cells. A scheduler sends them out again, by calendar
for isochronous paths and by weighted deficit round robin for bulk paths,
and never lets a path send more than its link partner has room for.

The block is built in ASAP7 and signed off at 850 MHz at the SS corner
(0.63 V, 100 C). The figures in this document are planning figures unless a
run is named. The cell counts of the requirements are estimates. They were
taken again at the first synthesis and corrected at RTL freeze (see Cell
counts under Floorplan), and the outline is fixed at RTL freeze from the
measured cell areas.

==========================  ===================================================
Item                        Plan
==========================  ===================================================
Top                         ``cresset_tsch``, 46,380 cells of its own at RTL
                            freeze (the requirements estimate about 18,000),
                            20 SRAM macros, signals on M1 to M7
Partition                   ``tsch_port``, placed as ``u_port0`` to
                            ``u_port7``, 22,224 cells each at RTL freeze
                            (about 22,000 estimated), signals on M1 to M6
Whole block                 224,172 synthesized cells (about 194,000 placed
                            cells estimated), about 550 x 210 um
Power layers                M8 and M9
Buffer                      1,024 cells of 32 bytes in four banks (32 KB)
Paths, calendar slots       16, 64
Port FIFO depth             13 cells (``PORT_FIFO_DEPTH``), the depth from 12
                            to 24 that brings a partition nearest 22,000
                            cells at the first synthesis
==========================  ===================================================

The ports, packet format, registers and the outcome of every meeting of two
requests are given in :doc:`interface`. This document describes how the
block does it.

RTL freeze
----------

The RTL is frozen. The last changes before the freeze came from the first
full layout and sign-off pass: the regional gates close at idle, with a
port_clk gate on each side of every partition, because idle power measured
54% of full load in the partition against 15%. The measured cell counts
and the outline that they give are in the floorplan section below. From
here on an RTL change needs a reason from a report, a review or a failing
test, and it is named with that reason in its commit.

Partition clock entry
~~~~~~~~~~~~~~~~~~~~~

One change was made after the freeze. Sign-off requires a buffer at every
partition input that switches, and the requirements keep every regional
core_clk gate within two buffer levels of the block's core_clk pin. In the
frozen design a partition's regional gate and its always-enabled companion
stood right behind the partition's core_clk pin, at level 2, so a pin buffer
would have put them at level 3. Sign-off also found the two outer partitions'
core_clk pins receiving slower edges than the partition's view allows, at the
end of their long branches.

Both gates of every partition therefore moved into the top, to the end of
that partition's branch beside its clock pins. The partition takes the gated
clock on ``core_clk`` and the free-running one on a new pin,
``core_free_clk``, and each pin has its own buffer inside the partition. The
wake logic stays in the partition and leaves as one registered output,
``core_wake``. The gates open exactly the edges that they opened before (see
Early gates), so the function is unchanged. The partition loses two clock
gates, and the top gains 16 gates with eight enable flops and their OR gates,
so the cell counts measured at the freeze (under Floorplan) are now slightly
off.


Port reset and the rx FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A second change after the freeze came from a failing test. A port reset
clears the rx FIFO's write pointer at once, and the core side saw the cleared
pointer through its synchronizer one cycle before its own FIFO reset rose,
took the jump for new entries and read one entry that had not been written
since the reset (the bench's bound check of rx FIFO reads failed
``port_reset`` at every seed, and with two seeds port 6 sent a stale packet).
The write pointer now passes one more register on the core side, and reads
stop while the core side's reset is requested, one cycle before it takes
effect. A cell committed before the port reset can still be read in the few
cycles that the core side needs to see the reset, and its packet then ends
with an abort, as the interface states. The rx path is one core cycle longer.

Credit report at a port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third change after the freeze also came from a failing test. A port reset
cleared the credit report's path and count at the edge that dropped its
request, while the core side still saw the request through its synchronizer
for two or three core cycles. With ``egr_ready`` still high it could send
the cleared values as a report of 0 credits (the partition's bound check on
``crd_`` failed the model bench's ``reset_credits``), and in silicon it could
catch a count while it changed. The path and count now load only when a
report starts and have no reset, so a reset drops only the request. The
round robin takes its own 4-bit pointer, which the resets clear as before.

Throughput
----------

The buffer writes one cell and reads one cell in every core cycle. At
850 MHz that is 850 M cells/s each way, or 850 M x 32 bytes x 8 =
217.6 Gb/s, against the ports' 8 x 20 Gb/s = 160 Gb/s. The margin covers
the bytes that a packet's last cell leaves empty.

A port delivers one 64-bit word per port cycle, so at 312.5 MHz it delivers
312.5 M words/s. A packet of ``B`` bytes (header included) takes
``ceil(B/8)`` words and makes ``ceil(B/32)`` cells, so eight ports at full
load make 8 x 312.5 M x ``ceil(B/32) / ceil(B/8)`` cells/s. The table shows
the sizes that matter.

================  =====  =====  ==================  ========================
Bytes             Words  Cells  Eight ports (M/s)   Carried at full load
================  =====  =====  ==================  ========================
4 to 8            1      1      2,500               no
9 to 16           2      1      1,250               no
17 to 24          3      1      833                 yes
25 to 32          4      1      625                 yes
33 to 40          5      2      1,000               no
41 to 48          6      2      833                 yes
65 to 72          9      3      833                 yes
97 to 104         13     4      769                 yes
================  =====  =====  ==================  ========================

Eight ports stay within 850 M cells/s while the ratio of cells to words is
at most 0.34. A packet of ``k`` cells has at least ``4k - 3`` words, and
``k / (4k - 3)`` is at most 1/3 from three cells on. One-cell packets need at
least three words (17 bytes), and two-cell packets at least six (41 bytes),
so every size is carried at full load on all ports except 16 bytes or less
and 33 to 40 bytes. Those sizes are still handled correctly, at the cell
rate, and the excess is dropped whole at admission into the rx FIFOs.

On the write side the arbiter takes a given partition at most once in two
cycles, so one partition can deliver up to 425 M cells/s. The worst single
port makes 312.5 M cells/s (8-byte packets), which fits. The write side still
takes a cell in every cycle while two or more partitions hold cells.


Data flow and units
-------------------

Receive
~~~~~~~

Receive in partition ``n`` runs on its port clock. ``rx_parse`` checks the
header check code at a packet's first word, looks the HopID up in the
16-entry map, and drops a packet whole, counting it, when the code is wrong,
the HopID is not mapped, the length is over 256 or the rx FIFO lacks room for
all of its cells. A packet on HopID 0 is a credit grant and goes to the
credit return logic instead of the FIFO.

``rx_gearbox`` packs four words into a 256-bit cell and adds the path, the
byte count (1 to 32), the first and last flags, and on the first cell the
packet's cell count and byte count taken from the header length. The cell
enters ``rx_fifo``, an asynchronous FIFO whose storage is written on
port_clk and read on core_clk. A packet is admitted to the FIFO only when all
of its cells fit, so a packet that starts into the buffer normally finishes.
A packet that is cut (by a port reset or a new start), that ends before its
header length, or that runs past it, ends with an abort on ``ing_`` instead
of a last cell when its first cell has already left.

RX_ABORTS counts an abort when ``rx_fifo`` loads it into its ``ing_``
registers, whichever side made it. A port reset can discard the parser's
abort before the core side reads it, and the core side then ends the open
packet with its own abort, so a count at the parser would count that packet
twice. The count is kept on core_clk in Gray code and reset only by the core
reset. Each bit crosses to the port side's counters through a ``tsch_sync``,
and RX_ABORTS steps once per port cycle until its low bits match. The count
can run ahead by at most the aborts that the rx FIFO holds (one per entry,
13) and the few written while they cross, so 5 bits, from twice
``PORT_FIFO_DEPTH``, cannot wrap.

Transmit
~~~~~~~~

``tx_fifo`` has the same depth. Its storage is written on core_clk from the
egress bus, and its port side starts a packet only when the packet's last
cell is in the FIFO, so a transmitted packet always goes out in consecutive
port cycles. ``tx_gearbox`` unpacks cells into words and ``tx_rewrite``
writes the path's egress HopID and regenerates the check code. Every entry
that the port side frees is returned to the top as a pulse on ``egr_free``.

Link credits count cells. The port side keeps each path's balance (credits
granted by the link partner less cells sent) and the part of it not yet
reported to the top. Reports cross to core_clk through a request and
acknowledge handshake and leave on ``crd_``.

Register ring
~~~~~~~~~~~~~

Every partition and the top hold one ring node (``ring_frame_node``). The
ring runs from ``ring_in`` on the west edge through the top's node,
partitions 0 to 3 and then 4 to 7, and back to ``ring_out`` on the west edge.
A partition takes the ring in on its west short edge and passes it on at its
east short edge. The two long hops (partition 3 to 4, and partition 7 back
to the west edge) are buffered, which is easy at 125 MHz.

The node's ring side, on ring_clk, stores a whole frame, passes on frames for
other nodes with the node byte decremented, and hands a frame addressed to it
to its core side through a four-phase handshake. The ring side holds the
address and data stable and raises a request. The core side synchronizes the
request, performs one register access (``reg_valid`` for one cycle, with
``reg_rdata`` and ``reg_error`` sampled in the next), holds the response and
raises an acknowledge. The ring side synchronizes the acknowledge, takes the
held response and drops its request, and the core side drops its acknowledge
when it sees the request low. The held buses are qualified crossings, and a
reset of either side leaves the handshake in a safe state. Without an
acknowledge within 64 ring cycles the frame leaves with error set and done
clear.

Units of the top
~~~~~~~~~~~~~~~~

==============  ==============================================================
Unit            Job
==============  ==============================================================
``ing_select``  eight-way 256-bit ingress selector, one cell per cycle,
                round robin over partitions with a cell ready
``buf_mgr``     free list, admission and reservation, per-path cell lists,
                cell allocation and release, link write queue
``bank`` (4)    four 256x64 data macros and one 256x32 link macro with their
                pipeline registers and clock gate
``sched``       calendar with slot debts, weighted deficit round robin, link
                credits, tx FIFO space, egress port locks, one grant a cycle
``egr_path``    read pipeline, bank select and egress broadcast
``ring_node``   path configuration, calendar, counters and status registers
==============  ==============================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``tsch_sram_256x64``, ``tsch_sram_256x32``, ``tsch_clock_gate``,
``tsch_sync`` and ``tsch_reset_sync``, so that a change of macro or cell
touches one file.


Memories and admission
----------------------

Banks and cell addresses
~~~~~~~~~~~~~~~~~~~~~~~~

A cell address has 10 bits, a 2-bit bank and an 8-bit index. Bank ``b``
holds data macros ``4b`` to ``4b+3``, each a 64-bit slice of the 256-bit
cell, and link macro ``b``. The link word of a cell holds the address of the
next cell of its path (10 bits), the cell's byte count (6 bits) and its last
flag, 17 of the macro's 32 bits. Every macro is single ported
(``fakeram_256x64`` and ``fakeram7_256x32`` of the kit), so a bank makes one
access per cycle.

The kit's simulation models OR the new data into the old word. Our
simulations use models of our own that write the whole word.

The free list is a 1,024-bit bitmap with a registered free candidate per
bank. Path state stays in flops: head, tail, cell count, reserved cells, the
tail's pending byte count and last flag, the partition of the open packet and
the count of complete packets.

Admission and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~

The first cell of a packet carries its cell count. At that cell ``buf_mgr``
reserves that many cells against the free cells not yet reserved and against
the path's cell limit (cells held plus cells reserved), and drops the whole
packet, counting it, when either is short. Each cell written then uses up one
reserved cell, so an admitted packet always finds room and always finishes.

A packet can end with fewer cells than it reserved, at an abort or at a last
cell. At either, ``buf_mgr`` returns all of the packet's unused reservation
at once. Without this, each packet that ends short loses cells for good
(for example, a 9-cell reservation cut after four cells loses five, and 205
such packets would leave no free cell at all).

An abort frees the packet's cells unsent and counts the drop. A continuation
cell that arrives with no reservation left ends the packet in the same way.

A first cell for a path that already has an open packet from another
partition is dropped with its packet and counted, so two ports mapped to one
path by mistake never interleave their cells in one list. A first cell for a
path whose enable is clear is dropped and counted in the same way, and a
disabled path is never granted, so cells it already holds wait until it is
enabled again.

One read and one write per cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle holds one read operation in bank R (data and link word of the head
cell of the granted path) and one write operation. The write takes a free
cell in a bank other than R, rotating among the allowed banks so that a
path's consecutive cells spread over the banks.

Linking the new cell X behind the path's tail T needs a second link write,
``link[T] = {next X, T's bytes, T's last}``, into T's bank. X's own byte
count and last flag wait in the path state until X's successor arrives, and
a read of a path's tail cell takes them from the path state. The link write
goes into a link write queue, which writes into any link macro that the read
leaves alone in that cycle. Every read of a link word checks the queue
first. The queues are described under Pipelines.

When the only free cells are in bank R, the write cannot place its cell. This
is a stated stall. A holding register at write stage 3 keeps the cell, and a
registered stop reaches the arbiter. Because the stop is registered, stages 1
and 2 can hold cells when it arrives, and a second stall in a row then has no
place for them. Write stages 0 to 2 therefore stall together with the
holding stage (see Pipelines), and the pipeline model checks this with
these stages included.

Bank clock gates
~~~~~~~~~~~~~~~~

A bank's gate enable is registered one cycle ahead. It is set for an access
at the next edge, for the output capture one edge after a read, and for a
queued link write picked for that bank's link macro. The address and
write-data registers of a bank sit outside its gated tree, because they load
one edge before the access.


Scheduling
----------

Eligibility and locks
~~~~~~~~~~~~~~~~~~~~~

A path may start a packet only when the whole packet is in the buffer, its
link credits cover all of the packet's cells, and its egress port is free.
That grant takes all of the packet's credits at once and locks the egress
port to the path until the packet's last cell is granted. A locked port
therefore never waits for cells or credits, only for tx FIFO space. The
scheduler counts tx FIFO space per port as free entries less cells in
flight, and a cell is granted only against a counted entry.

A grant reads one cell, the head cell of the granted path. The path's next
head comes back from its link word in read stage 3, so the path is not
granted again in the four cycles after a grant. One path thus takes at most
one cell in five cycles (170 M cells/s). That is more than a port needs for
any carried size (at most 312.5 M / 3 = 104 M cells/s, for one-cell packets
of three words), and with five or more active paths the read side still
issues in every cycle.

Calendar and debts
~~~~~~~~~~~~~~~~~~

Isochronous paths are served from a 64-slot calendar that turns once every
64 cycles. A slot is worth one cell, so a path with ``s`` slots is guaranteed
``s`` x 850 M / 64 cells/s (``s`` x 3.4 Gb/s of full cells). One path's slots
must be at least five apart.

A slot whose path has a packet waiting but cannot be granted becomes a debt
of that path. A path with a debt ranks above bulk paths at its port's next
packet boundary and next free tx FIFO entry. A path may not request in the
four cycles after its own grant, so bulk starts on its port are held back
while a path with a debt waits them out. The cap on debts must cover
every slot a path can miss while another packet holds its port. For
example, a 9-cell bulk packet granted into a full tx FIFO holds the port for
about 98 cycles (nine cells at one per 10.9 cycles, since a full cell takes
four port cycles of 3.2 ns), and a path with 12 slots, the most that fit five
apart, can miss 20 slots in that time. A cap of two slots is far too small.
With four slots in 64, 1-cell isochronous packets and 8-cell bulk packets on
the same port, it delivers 8.6 Gb/s where 13.6 Gb/s is guaranteed. The cap
is therefore 31, held in a 6-bit signed balance per path, and the testbench
checks each isochronous path's rate.

Once an isochronous packet has started, its remaining cells are granted as
tx FIFO entries free, ahead of bulk cells, and each such cell is charged
against the path's later slots. Waiting for a slot per cell would hold the
port for 7 x 64 = 448 cycles after the first cell of an 8-cell packet on a
path with one slot.

Weighted deficit round robin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bulk paths share what is left of each port by deficit round robin in bytes.
When a bulk path's turn comes at its port, its quantum is added to its
deficit, and the path may start its head packet if the packet's bytes
(header included) fit the deficit, which is then reduced by them. The next
turn comes once no bulk path of the port holds a positive deficit, counting
paths in the four cycles of spacing after their own grant. A path
with nothing waiting keeps no deficit. A quantum of at least 260 bytes lets
every path send a packet in each round.

Order of grants
~~~~~~~~~~~~~~~

One grant is made per cycle for the whole block. Among the paths that can
take a cell, isochronous cells (the next cell of a started isochronous
packet, and the first cell of a packet whose path holds the current slot or
a debt) come first. Bulk cells (the next cell of a started bulk packet and
new bulk packets chosen by deficit round robin) and the drops of a port in
reset come after them. Within a class the order is free, and round robin is
used.

Credits
~~~~~~~

Each path has a 12-bit credit counter in ``sched``, so the credits granted
to a path and not yet used must never exceed 4,095.

A return counts only for a path whose egress port is the port that reported
it. The count holds the credits of one port's link partner, and a path is
eligible only on that port. When PATH gives an enabled path another egress
port, its count starts again from zero, and returns and charges of the old
port that are still on their way are dropped, so the path waits for grants
from its new partner.

After a port reset the link partner grants its credits afresh. The scheduler
therefore clears the credits of every path that leaves on that port and
ignores their returns until the port is ready again (``egr_ready`` high), and
the partition clears its balances and holds its reports while ``egr_ready``
is low.


Pipelines
---------

Stages and units
~~~~~~~~~~~~~~~~

The read (egress) and write (ingress) pipelines run side by side, one cell
each per cycle. Write stage 3 runs in the same cycle as read stage 1, so the
allocation sees the read's bank as it is decoded from the grant, and both
operations meet the SRAMs in the same cycle (read stage 2, write stage 4).

=====  =============  ========================================================
Stage  Unit           Read (egress)
=====  =============  ========================================================
R0     ``sched``      grant registered: ``grant_valid``, path, port, first,
                      last, drop
R1     ``buf_mgr``    head lookup, bank, index and bank gate enable registered
R2     ``bank``       SRAM read of the data and link word
R3     ``bank``       SRAM outputs registered beside the bank, link word to
                      ``buf_mgr``, head updated at the end of R3
R4     ``egr_path``   bank select in 2:1 steps toward the centre, broadcast
                      register, ``egr_wake`` to the target partition
R5     ``egr_path``   column tap register under each column, driving ``egr_``
R6     partition      input register
R7     partition      tx FIFO write
=====  =============  ========================================================

=====  ================  =====================================================
Stage  Unit              Write (ingress)
=====  ================  =====================================================
W0     ``ing_select``    arbiter registers its choice (one hot) among the
                         partitions with ``ing_valid``, never the one taken
                         in the cycle before, and drives ``ing_take`` from
                         this register
W1     ``ing_select``    column stage, 2:1 between partitions ``n`` and
                         ``n+4``, registered
W2     ``ing_select``    half-band stage, 2:1 steps toward the centre,
                         registered
W3     ``buf_mgr``       admission and allocation in a bank other than R1's,
                         with bank, index and gate enable registered and the
                         old tail's link word queued
W4     ``bank``          SRAM write
=====  ================  =====================================================

A partition has a second output register on ``ing_``, so it can present its
next cell in the cycle after a take.

Latencies
~~~~~~~~~

===============================================  ========  ============
Path                                             Planned   Limit
===============================================  ========  ============
grant selection, registered path state to R0     1 cycle   1 cycle
grant (R0) to tx FIFO write (R7)                 7 cycles  8 cycles
credit, partition synchronizer to eligibility    4 cycles  6 cycles
path ineligible after its own grant              4 cycles
===============================================  ========  ============

The credit's four cycles are the partition's output register, the top's input
register, the credit counter and the registered eligibility. All figures hold
without contention.

Scheduler and datapath
~~~~~~~~~~~~~~~~~~~~~~

All of these signals are on core_clk and driven straight from flops.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Signal
     - Meaning
   * - ``grant_valid``, ``grant_path[3:0]``, ``grant_port[2:0]``,
       ``grant_first``, ``grant_last``
     - one grant reads the head cell of ``grant_path``, and first and last
       mark the packet's first and last cell
   * - ``grant_drop``
     - read and free the cell but send nothing (paths of a port in reset)
   * - ``path_pkt_ready[15:0]``
     - the path's head cell is the first cell of a packet whose last cell is
       in the buffer
   * - ``path_head_cells``, ``path_head_bytes``
     - cells (4 bits) and bytes (9 bits, header included) of that packet per
       path, valid with ``path_pkt_ready``
   * - ``drop_valid``, ``drop_path``
     - one pulse per packet dropped at admission (no cells, path limit, open
       packet from another partition) or ended by an abort
   * - ``free_cells[10:0]``, ``buffer_empty``
     - registered buffer status for ``ring_node`` and the status outputs
   * - ``cell_written``, ``cell_read``
     - one pulse per cell written into a bank, and per cell read from a bank
       (sent or dropped)
   * - ``sent_valid``, ``sent_path``
     - one pulse per packet whose last cell is granted without drop

The values of ``path_pkt_ready``, ``path_head_cells`` and ``path_head_bytes``
for a path may be stale in the four cycles after its grant (R1 to R4), which
is why ``sched`` never grants it then.

``ring_node`` drives the configuration from its registers: per path the
enable, isochronous flag, egress port, quantum (12 bits) and cell limit
(11 bits), and per slot the valid bit and path.

Partitions meet the top on ``ing_`` (into ``ing_select``), ``egr_`` (from
``egr_path``, with ``egr_valid`` and ``egr_wake`` per partition and the rest
shared per column) and ``crd_``. The top registers ``crd_``, ``egr_free`` and
``egr_ready`` at its input before ``sched`` uses them.


Write stall
~~~~~~~~~~~

When write stage 3 cannot place its cell, the cell goes into the holding
register, whose valid bit is the registered stop. In the stall cycle itself
the stop is not yet up, so stages 0 to 2 move on once and the unplaced cell
is the one that enters the holding register. From the next cycle the stop
holds the arbiter, the column stages and the half-band stages where they
are, and ``ing_take`` stays low, until the held cell has been placed. A
second stall in a row therefore moves nothing, and one holding register is
enough. A write whose old tail's link queue is full stalls in the same way.

Tail reads
~~~~~~~~~~

A path whose last listed cell is granted counts as empty from read stage 1
of that grant. A cell written in that cycle or later becomes the path's new
head, and no link word is queued behind the cell being read. That cell's
byte count and last flag come from the path state, because its own link
word has not been written. For any other read, the next cell and the flag
come from the youngest link queue entry for the read cell, searched at read
stage 2, and only without one from the link word read from the macro,
because an entry can still be waiting when the macro is read.

Link write queues
~~~~~~~~~~~~~~~~~

Each link macro has its own queue of four entries, written oldest first into
its macro in every cycle that the read leaves that macro alone. A cell that
is freed and linked again can have an old and a new entry in one queue, so a
lookup takes the youngest match and entries leave in order. No entry is
ever lost, because a write whose entry would find the queue full stalls.
During a run of reads in one bank no cell is allocated in that bank, so each
path adds at most one entry to its queue in the run. A write therefore
stalls only when five tails in that bank are linked during one run of reads
in it, which needs at least five reads in the bank in a row. Legal traffic
can do this, so the stall can happen, but it is rare. The main bench's
``workload``, ``random``, ``overload`` and ``nearfull`` runs, the model
bench's ``link_queue`` and the datapath unit bench with reads held in bank 0
never filled a queue (at most 3 entries, 0 stall cycles), and the workload's
throughput is unaffected.

Resets
------

Each clock domain has its own active-low reset: ``p<n>_rst_n`` for a port
side, ``core_rst_n`` and ``ring_rst_n``. Each is asserted asynchronously and
released through ``tsch_reset_sync`` in every place that uses it, two edges
of the domain's clock after the pin rises. A domain's reset ends at that
synchronized release. All other flops reset synchronously, because ASAP7 has
no scan flop with an asynchronous reset, so a domain's clock must run while
its reset is asserted.

Each asynchronous FIFO is reset as one unit. A reset on either side is
synchronized into the other, and both pointers clear before either side runs
again, so a reset of one domain never leaves a FIFO's sides out of step.

A port reset alone empties that partition's FIFOs, drops the packet being
received (with an abort when its first cell has gone) and cuts the packet
being sent. ``egr_ready`` falls. In the top the port's egress lock is
cleared, its tx space is held at 0, the credits of its paths are cleared and
their returns ignored, and the complete packets of those paths are dropped
with ``grant_drop`` as they reach the head, counted per path. When the
partition raises ``egr_ready`` again (its tx FIFO empty and both sides out of
reset), ``sched`` sets the space to ``PORT_FIFO_DEPTH``.

A packet that holds the port's lock when ``sched`` sees ``egr_ready`` fall is
not abandoned. Its path keeps the packet open and reads the rest of it with
``grant_drop``, needing no tx space or credit, up to its last cell, which is
counted in DROPS. Clearing the path's state instead would leave a middle cell
at the head of the path, and the path would never have a packet ready again.
Other paths may start on the port once ``egr_ready`` is high again, while the
cut packet is still being dropped.

Cells that were granted to the port before ``sched`` saw the fall are still
on their way, and the top does not recall them. The partition ignores
``egr_valid`` while its ``egr_ready`` is low, so such a cell is discarded as
long as ``egr_ready`` stays low for at least 7 core cycles, the distance from
the grant register to the partition's input register plus the input
register of the top. The low time comes from the handshake of the FIFO
reset, about three port cycles, which is at least 9 core cycles at 850 MHz
with a 312.5 MHz port clock. No cell can then land in the tx FIFO after
``sched`` has set the space to ``PORT_FIFO_DEPTH``. The margin depends on
the ratio of the clocks. With a core_clk period of 1.7 ns the low time fell
to 6 cycles in simulation, and stale cells then reached the refilled FIFO.

A port reset also ends the credit report in flight. The port side drops its
request with its balances but keeps the report's path and count, because the
core side sees the request for two or three more core cycles and can still
send the report in them. Such a late report carries the 1 to 255 credits it
was started with, which the partner granted before the reset, and it leaves
while ``egr_ready`` is still high. The core side sends a report in the cycle
after it sees the request with ``egr_ready`` high and its own reset low, and
``egr_ready`` follows ``link_ready`` by one cycle. ``link_ready`` falls one
cycle after the core side sees the port flag or the held port reset. The
request, the port flag and the held port reset change at the same port edge
and cross in two-stage synchronizers on the same core clock, so the request
could outlast ``link_ready`` only with a skew of two edges between the
synchronizers, where metastability gives at most one. For the same reason
``egr_ready`` falls at most three core cycles after the late report.

The top registers ``crd_`` and ``egr_ready`` in the same stage, adds a return
to the path's count two edges later, and clears the counts of the port's
paths in every cycle it sees ``egr_ready`` low, ignoring returns until it
rises. A late report therefore reaches a count for at most two cycles, only
one of them with ``egr_ready`` high, as a report sent just before the reset
would. A cell granted on it is discarded with the other cells in
flight. No report from before the reset is counted after it: the core
side's reset holds the request synchronizer clear, and the port side starts
a new report, with its path and count loaded afresh, only after the reset,
which lasts longer than the synchronizer's delay. The scheduler thus never
holds more credits than the link partner has granted since the reset.

A core reset alone empties the buffer, the scheduler and the partitions'
core sides, and sets every register to its reset value, so the host must
configure the block again afterwards. The rx port sides drop packets until
it ends, with no abort, since the top is empty. The tx port sides cut the
packet being sent. The partitions keep their credit balances, because the
scheduler's counts were cleared while the link partners still hold their
grants. A partition reports a path's whole balance again on ``crd_`` once the
path's TX_HOP has been written after the reset. Every path is disabled until
the host writes its PATH, and a disabled path takes a return from any port,
so a report from the path's old egress partition would otherwise replace the
balance of its new one. Because the host writes TX_HOP only in the path's
egress partition, the path's count becomes exactly the balance that this
partition holds.

A ring reset alone resets only the ring nodes. Registers keep their values,
and a frame in flight is lost. A core side left holding an acknowledge drops
it when it sees the request low, so the first frame after the reset is
handled normally.

No port accepts a transfer while the logic behind it is in reset. The
outcome of each reset, and of the first access after it ends, is tabled in
:doc:`interface`.


Clock distribution
------------------

Trunk and branches
~~~~~~~~~~~~~~~~~~

core_clk enters at the middle of the west edge, and its loads are laid out
symmetrically about the centre of the block (two banks and two partition
columns in each half, the scheduler region in the middle). We follow *Clock
Distribution Networks in Synchronous Digital Integrated Circuits*
(Proceedings of the IEEE, May 2001). Its Section V-B shows that a
symmetric H-tree matches arrival times by giving every path the same wire and
the same buffers, at the cost of wire and of routing in both directions, so
it pays for the global part of a network only. Its Section IX-B describes the
Alpha 21264, whose clock runs as a trunk to the centre of the die and fans
out from there through symmetric trees to distributed drivers, with ordinary
trees below them. Section V-A notes that in a balanced tree the buffers are
the main source of skew, so every regional gate gets the same number and kind
of buffers ahead of it.

The distribution is built as follows.

* One root buffer (level 1) beside the pin drives a double-width trunk on M6
  (horizontal) to the centre of the block, 275 um.
* Level-2 buffers at the centre, one per branch and all of one size, drive
  double-width branches to the 13 regional clock gates: one per bank, one
  for each partition's core side and one for the scheduler region
  (``sched``, ``buf_mgr``, ``ing_select``, ``egr_path``, and the core side of
  the top's ring node). All 13 are cells of the top. A fourteenth branch of
  the same kind feeds an always-enabled gate for the west end (reset
  synchronizers, status register, the scheduler gate's enable, the input
  registers of the partitions' credit and tx FIFO returns and the flops that
  hold ``egr_wake`` for the partitions' gates).
* The partition branches form an H. From the centre they run 138 um east or
  west on M6 to the middle of a column pair, 69 um on to the column of the
  partition's clock pins, and 41 um north or south on M7 to the partition's
  two gates, which stand in the band right below (or, for the south row,
  above) its ``core_clk`` and ``core_free_clk`` pins on the inner long edge,
  about 248 um in all. Every other branch is routed to the same length, so
  every gate sees the same wire and the same load.
* Beside every regional gate stands an always-enabled gate for the registers
  that must keep running (gate enables, synchronizers, boundary registers,
  status). A partition's regional gate drives its ``core_clk`` pin and the
  always-enabled one its ``core_free_clk`` pin, each over a short wire to
  the pin buffer at the root of the partition's tree.
* Below each level-2 tap of the top the tree is built in one run through
  the regional, always-on and inferred gates, and shallow branches are
  padded to the common target. Trees built separately below each gate are
  not balanced (in the frozen partition they put a synchronizer behind the
  always-on gate about 105 ps below the pin and a tx FIFO flop behind two
  gates about 285 ps below it). The partition's own run likewise balances
  the registers behind both of its clock pins to one target latency after
  the pins.

Every regional gate is then exactly two buffer levels from the root. A
partition's pin buffers come after its gates and are not levels of the
trunk. The partition abstract is the same for every copy. Because the
mirrored copies keep their clock pins at the same x and the vertical stub is
41 um either way, the trunk reaches the gates of normal and mirrored copies
at equal wire length.

The two levels meet in one skew window. The top's trees below its gates are
the deeper ones (the scheduler gate's registers sit about 250 ps below it),
and they set the target: its other gates' registers are padded to the mean
of the scheduler's, or to the partitions' registers where those come later.
The pads are sized at SS in a session of their own, on a fresh read of the
database that holds the trunk. A partition's gates see the clock at about 235 ps like the
other regional gates, and its registers are balanced to about 165 ps after
its pins, so they land at about 470 to 530 ps, inside the top's window. In
the frozen design the gates stood inside the partition, behind its pin, and
delay buffers behind them brought its registers to a mean of 250 ps after
the pin, which on the first layouts took the block's skew from 143 to 106 ps
(run record Closing the top, section Partitions early against the top).

Insertion budget
~~~~~~~~~~~~~~~~

=================================================  ================  ============
core_clk at SS                                     Delay (ps)        Arrival (ps)
=================================================  ================  ============
pin, root buffer and double-width trunk to centre  125               125
level-2 buffer and double-width branch             110               235
regional gate                                      60                295
inferred gate                                      45                340
buffers below the gates                            180               520
margin                                             75                595
limit, pin to any flop                                               595
=================================================  ================  ============

A partition's path is the same up to its regional gate, which stands in the
top. From the gate a short wire leads to the partition's pin, and the pin
buffer, the inferred gates and the partition's tree take about 165 ps from
there to its registers. That is less than the top's 225 ps of inferred gate
and buffers, so the partition's registers are held to the same limit with
more margin, and its tree run pads them toward the top's arrival.

Skew must stay within 100 ps across the block and within 80 ps inside a
partition or inside the top. With 75 ps of margin the first clock tree run
decides whether the trunk needs another look. The trunk report gives every
regional gate's level and arrival, and the skew at each level.

Early gates
~~~~~~~~~~~

A regional gate's clock input arrives at about 235 ps, while the flops it
serves see the clock at 520 to 595 ps. The gate therefore sees each edge
about 285 to 360 ps early, about 350 ps at the insertion limit. For the path
into the gate's enable this is positive skew in the reference's terms
(Section IV-A), since the capturing end leads the launching one. It costs
setup time only and cannot cause a hold race (Section IV-B).

An enable computed by logic in the same cycle would lose those 350 ps of its
1,176 ps. Each gate's enable is therefore computed one cycle ahead and held
in one flop beside the gate, clocked like the leaves, with no logic after
it. Only the short wire from that flop to the gate loses the insertion
difference, and it has about 700 ps to spare (1,176 ps less 350 ps, the
uncertainty, the flop's delay and the gate's setup). A partition's gate is
the one exception, with two such flops and an OR gate after them, budgeted
below.

A partition's core side wakes while its rx FIFO holds a cell, while a cell
or an owed abort waits in its ``ing_`` registers, while its FIFOs are reset,
while a ring frame is in progress, and for ``egr_wake``, which the top
raises at read stage 4, one cycle ahead of the cell. The partition registers
every term but ``egr_wake`` on its free clock and sends the result out as
``core_wake`` (1 while its core side is in reset). The top holds
``egr_wake`` for one cycle in a flop of its own (``egr_wake_held``) beside
the gate, on its always-on clock, and the gate's enable is ``core_wake`` OR
``egr_wake_held``. The held copy opens the gate for the edge that loads the
``egr_`` input register. The partition keeps its own held copy of
``egr_wake`` among the terms of ``core_wake``, which opens the gate for the
tx FIFO write at the edge after. ing_take stays out of the enable because it
arrives late from the top, so a presented cell keeps the gate open whether
or not it is taken.

These are exactly the edges that the frozen design opened. Its enable flop,
inside the partition, loaded ``core_side_reset || egr_wake || egr_wake_held
|| read_wake || ring_wake`` at every edge of the free clock, and 1 in reset,
with ``egr_wake_held`` loaded from ``egr_wake`` at the same edges. A flop of
an OR holds the same value as the OR of flops of its terms loaded at the
same edges, so ``core_wake`` (every term but ``egr_wake``) OR a flop of
``egr_wake`` is the frozen enable at every edge. The top's always-on clock
and the partition's free clock have the same edges. While the partition's
core side is in reset, ``core_wake`` is 1 as the frozen enable was, whatever
the top's copy holds, and the top's copy is reset with the top's core reset,
while ``egr_wake`` is held at 0 too. For example, with ``egr_wake`` high in
cycle c on an idle partition, ``egr_wake_held`` in the top is high in cycle
c+1 and opens the edge that ends it, where ``egr_valid`` is taken, and the
partition's ``core_wake`` is high in cycle c+2 and opens the tx FIFO write,
as the frozen enable did in both cycles. The assertion ``egress_gate_open``
in the top checks in every cycle of the testbench that the gate is open at
both edges.

The rx FIFO's read loads a cell only when the gate will pass the next edge,
and the partition forms the same OR (``gate_enable``) for it from
``core_wake`` and its own held copy. This is why ``egr_wake`` still enters
the partition: with both held copies in the top and no ``egr_wake`` input,
the partition could no longer tell which edges its gate passes.

The enable path thus starts at a flop that sees the clock at about 470 to
530 ps, the partition's ``core_wake`` flop or the top's ``egr_wake_held``,
and passes at most one OR gate before the gate's ENA pin. The gate's next
edge arrives at 1,176 + 235 ps. The setup budget at SS, with the kit's
Liberty figures for the cells:

==================================================  =========
Enable into a partition gate, SS                    ps
==================================================  =========
next edge at the gate, 1,176 + 235                  1,411
launching flop's clock, latest                      -530
derating, 5% of the 295 ps after the common branch  -15
setup uncertainty                                   -35
gate setup, ENA to CLK                              about -70
left for the path                                   about 760
flop clock to output                                about 100
partition pin buffer (``core_wake`` only)           about 40
wire to the gate, beside the pins                   about 5
OR gate                                             about 45
slack                                               about 570
==================================================  =========

Hold is safe by a wide margin. The earliest launching flop sees its clock at
about 450 ps (470 ps less 5%), and a new enable reaches the gate at least
about 130 ps after that, long after the gate's edge at 235 ps.

The partition's constraints budget ``core_wake`` like its other core
outputs, with 700 ps for the top's side. That covers the gate's early edge
(295 ps), derating, the wire, the OR and the gate's setup, about 430 ps in
all. The partition then has 1,176 - 35 - 700 = 441 ps from its registers'
clock for the flop and its pin buffer (about 140 ps).

Each ring node's core side sits behind a regional gate too, the
partition's own or the top's scheduler gate. The node's ring side registers
whether a frame is arriving or being handled, that flag is synchronized to
the free-running core_clk, and it wakes the gate from a frame's first byte
until the access has ended. A frame takes eight ring cycles to arrive, about
54 core cycles, so the request synchronizer and the partition's counter
synchronizers behind the same gate have run for many cycles before the
request reaches them. Every frame on the ring wakes every node that it
passes. The top's counters count events of the scheduler region, which is
clocked whenever it raises one.

Finer gates below the regional ones are inferred by synthesis on every
register group with an enable. The port side's credit balances and event
counters stay on the free port clock and load only on their events, so
their inferred gates stay shut while the link idles.

Port clock gates
~~~~~~~~~~~~~~~~

Each partition's port side has two regional port_clk gates at the port_clk
pin, one for receive (``u_rx_gate``) and one for transmit (``u_tx_gate``).
Only the input capture registers, the FIFO pointer synchronizers, the FIFO
reset handshake, the credit balances, the event counters and the two
enables run on the free port_clk. Each enable is one flop on the free clock,
loaded one edge ahead, so the gate latches a registered value.

==========  ==========================================  ========================
Gate        Behind it                                   Open for the next edge
==========  ==========================================  ========================
receive     ``rx_parse`` after its input registers,     rx_valid at the pin, a
            ``rx_gearbox``, the rx FIFO's storage and   captured word, a pending
            write pointer, the port-side copy of the    map update, a FIFO reset
            HopID map and rewrite table
transmit    the tx FIFO's read pointer,                 a packet available in
            ``tx_gearbox``, ``tx_rewrite``              the tx FIFO, a word in
                                                        the gearbox, tx_valid,
                                                        a FIFO reset
==========  ==========================================  ========================

The receive side sees ``rx_valid`` at the pin, so a received word meets an
open gate at the edge after its capture and the receive timing is as with a
free clock. The transmit side learns that a packet is available only from
the commit pointer's synchronizer, so after an idle spell its gate opens one
port cycle after the packet became available, and the packet's first word
leaves one port cycle later than with a free clock. The packet still leaves
in consecutive cycles. A map or rewrite update is copied on the first gated
edge after the synchronized toggle changes, at least two port cycles after
the write.

A reset of either FIFO side holds both gates open for as long as it lasts.
Every reset lasts at least two edges of the port clock, so the registers
behind the gates see it on at least one edge. A gated branch is the same
clock as the free one, so its flops join the port_clk chains, and the two
gates take ``scan_en`` on their test enable like every other gate.

Other clocks
~~~~~~~~~~~~

=============  ===========  ========================  ==========================
Clock          Period       Insertion and skew        Tree
=============  ===========  ========================  ==========================
``port_clk``   3.2 ns       at most 350 ps, 80 ps     local to its partition,
                                                      from ``port_clk`` on the
                                                      outer long edge
``ring_clk``   8.0 ns       no target of its own      plain tree through the
                                                      top and every partition
``scan_clk``   10.0 ns      as the functional trees   shift mode only, applied
                                                      on every clock port
=============  ===========  ========================  ==========================

The clocks are asynchronous to each other. In shift mode the chip's clock
controllers drive scan_clk onto every clock port of the block, so the trees
are the same in both modes and the block has no clock multiplexer.

In a partition, port_clk and ring_clk keep the latency of their own trees,
and each tree's root buffer stands at its pin as the pin buffer. The three
trees then reach their registers at different times (port_clk about 190 ps
after its pin at SS, ring_clk about 85 ps, core_clk about 155 ps), which
shift mode tolerates because nothing is captured at a scan flop's D pin
while ``scan_en`` is high (see Scan). Earlier layouts delayed the port_clk
and ring_clk roots to core_clk's mean arrival so that shift mode saw one
tree, at the cost of about 45 ps more latency at every rx capture register.


Port constraints
----------------

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps.

=================  ==========  ==========================  ==========
Clock              Period      Uncertainty, setup / hold   Mode
=================  ==========  ==========================  ==========
``core_clk``       1.176 ns    35 / 10 ps                  func
``port_clk<n>``    3.2 ns      96 / 10 ps                  func
``ring_clk``       8.0 ns      240 / 10 ps                 func
``scan_clk``       10.0 ns     300 / 10 ps                 shift
=================  ==========  ==========================  ==========

Port inputs and outputs (``p<n>_rx_``, ``p<n>_tx_``) have 1,120 ps of input
and output delay, and the inputs a minimum of 60 ps. An output then has
3,200 - 1,120 - 96 = 1,984 ps from the clock at the pin, enough for up to
350 ps of tree and the register's own delay. An input is held by only 60 ps
against a capture register that sees its clock up to 350 ps after the pin,
so each rx input needs up to about 300 ps of delay for hold (about 130 ps
at the partition's port_clk tree of about 190 ps). Hanging the capture
registers on an earlier branch does not reduce it, since their loads in
the receive path then take the same lead as hold. The budgets are
checked at the top through the partition's abstract, and the top has no
port_clk register of its own, so the 60 ps counts from the clock at the port
there. The partition's own constraints therefore count its port delays from
the clock at its pin, with its port register latency included, so that its
own hold repair pads the rx inputs. The top's run checks ``p<n>_rx_`` hold at
both corners.

The status outputs are on core_clk with 530 ps of output delay, which leaves
1,176 - 530 - 35 = 611 ps from the clock edge at the pin. The status register
sits beside its pins at the west end. With about 50 ps for the register,
15 ps of wire and 5% of derating on the clock path, its clock must arrive by
about 500 ps at SS, so the tree run places it at the early end of the block's
100 ps skew window, and the trunk report lists its arrival.

The ring has 3.6 ns of input and output delay, which leaves 8.0 - 3.6 - 0.24
= 4.16 ns for each side. The longest path is ``ring_out`` from partition 7 at
the east end to the west edge, about 550 um of buffered wire.

Every path between asynchronous clocks ends at the first stage of a
``tsch_sync``, at a Gray-coded pointer, or at a held bus qualified by a
synchronized request. Each such crossing is constrained on its own with a
maximum delay of one core_clk period (1.176 ns), so that the bits of a
pointer or a held bus arrive within one cycle of the fastest receiver. No
clock group or blanket exception replaces them, and every other timing
exception has a written reason in the constraints.


Floorplan
---------

Partition
~~~~~~~~~

A partition's outline is sized for 58% utilization with a 2:1 aspect. Its
22,000 cells include about 9,700 scan flops. At 0.36 um2 a scan flop
(1.35 x 0.27 um) these take about 3,540 um2, and the other 12,300 cells
average about 0.095 um2, about 1,170 um2, for about 4,700 um2 in all. At 58%
that needs 8,100 um2, and a 2:1 outline of that area is 127 x 64 um, rounded
to 128 x 64 um (57% utilization).

At RTL freeze the outline comes from the measured areas instead. The frozen
partition synthesizes to 22,224 cells and 4,461.8 um2, of which 10,106 are
registers. Counted as their scan flops, the cells take 5,198.1 um2, and at
58% that gives a core of 133.866 x 66.960 um, and with a core margin of
1.08 um a die of 136.026 x 69.120 um. The die is 8 um longer than planned,
so a row of four partitions with 10 um channels is 574 um long. The die is
fixed from then on. The layout keeps a core margin of 0.54 um (two rows),
which holds only pins, so the core is 134.946 x 68.040 um (9,181.7 um2).

============  =====================================================  ==========
Edge          Pins                                                   Count
============  =====================================================  ==========
outer long    ``rx_``, ``tx_``, ``port_clk``, ``port_rst_n``,        about 150
              ``scan_in[5:0]``, ``scan_out[5:0]``
inner long    ``ing_``, ``egr_``, ``crd_``, ``core_clk``,            about 572
              ``core_free_clk``, ``core_wake``, ``core_rst_n``,
              ``scan_en``
west short    ``ring_in_``, ``ring_clk``, ``ring_rst_n``             11
east short    ``ring_out_``                                          9
============  =====================================================  ==========

Pins on the long edges lie on the vertical layers. The inner edge's 572 pins
at every second M5 track (0.096 um) take about 55 um of its 128 um, centred
on the core_clk pin.

The four north partitions sit as drawn, 0 to 3 from west to east, and the
four south partitions are mirrored about the x axis, 4 to 7 from west to
east, so partitions ``n`` and ``n+4`` share a column. Mirroring keeps a pin's
x, so the inner edges of both rows face the band and both ring edges keep
their sides. Partitions in a row are 10 um apart (12 um at most), so a row
is 4 x 128 + 3 x 10 = 542 um long.

Middle band
~~~~~~~~~~~

The band runs the full width, about 550 um, between the two rows. It holds
one row of the 20 macros, standing 42 um high. ``fakeram_256x64`` is
16.72 x 42 um and ``fakeram7_256x32`` is 8.36 x 42 um, and both have their
signal pins on M4 along one 42 um edge, so they are placed in R0 (pins west)
and MY (pins east) only. The macros take 16 x 16.72 + 4 x 8.36 = 301 um of
the band's length.

Data macros are paired face to face around a shared pin channel, two pairs to
a bank. A channel either holds no cells (a placement blockage, routing only)
or is wide enough for its rows to get taps. Rows start 2 um from a macro, and
rows under about 14 um get no taps, so a channel with cells must be at least
18 um wide. A routing-only channel carries the 278 signal pins of its two
macros to the logic rows on M3, M5 and M7, about 64 vertical tracks per um,
so about 10 um is planned. The link macros of banks 1 and 2 face the centre
logic, and those of banks 0 and 3 face the ends of the band.

From west to east the band holds the west end (ring node, reset
synchronizers, status register and root buffer), banks 0 and 1, the centre
(``sched``, ``buf_mgr``, the final 2:1 stages and the level-2 clock
buffers), banks 2 and 3, and a short east end. Logic rows about 20 um high
above and below the macro row hold the column stages, the half-band stages,
the egress taps and the bank pipelines, and under each partition's clock
pins its two clock gates with the ``egr_wake_held`` flop, for a band about
42 + 2 x 20 = 82 um high.

The band's height is set by its horizontal tracks, not by cell area. M5 and
M7 are vertical in ASAP7, and the macros block M1 to M4, so the east-west
buses run on M4 and M6 in the logic rows and on M6 over the macros.

==================  ======================  ========
Where               Layer and pitch         Tracks
==================  ======================  ========
logic rows, 40 um   M4, 0.048 um            833
logic rows, 40 um   M6, 0.064 um            625
macro row, 42 um    M6, 0.064 um            656
total                                       2,114
==================  ======================  ========

The ingress select and the bank select are 2:1 steps along each half of the
band, so each cut through a half carries one bus of each kind: the ingress
cells toward the centre (283 wires), the write data and addresses out to the
banks (about 290), the read data and link words back (about 275) and the
egress broadcast out to the columns (about 276), about 1,130 wires against
about 2,100 tracks. Without the 2:1 steps the cut between bank 1 and the
centre would carry about 1,680 wires.

The top's 18,000 cells of the first plan needed about 3,900 um2 at the
partitions' average cell size, against about 32,000 um2 of band outside the
macros. The corrected top of 46,380 cells started placement with about
8,090 um2 of cells and left it with 11,250 um2 after the repair's buffers
(top-route-6), so the band's logic rows are about a third full and still
hold the repeaters and tap registers.

Block
~~~~~

The block is two partition rows and the band, 64 + 82 + 64 = 210 um high and
about 550 um wide, about 115,500 um2. The outline is fixed at RTL freeze from
measured cell areas.

At RTL freeze the top's own logic synthesizes to 46,380 cells and
19,486.4 um2, against 18,000 planned, and the block to 8 x 22,224 + 46,380 =
224,172 cells. With the frozen partition's die the block measures 582.336 x
231.120 um (134,590 um2). The partition rows are 69.12 um high with
9.99 um channels, the band between them is 82.10 um high as planned, and
strips of 5.4 um along the north and south edges hold the port buffers.

Cell counts
~~~~~~~~~~~

The requirements give the sizes of the levels as estimates, counted as
placed cells. The plan now takes the RTL freeze synthesis instead. The
partition lands on its estimate, while the top's own logic is 2.6 times its
estimate, and the top's units below are taken from its synthesis.

==========================================  =============  ================
Level or unit                               Requirements   Corrected plan
==========================================  =============  ================
``tsch_port``, each                         about 22,000   22,224
``cresset_tsch``, own cells                 about 18,000   46,380
``buf_mgr``                                                about 22,000
``sched``                                                  about 7,200
``ing_select``                                             about 6,600
``ring_node``                                              about 6,000
``egr_path``, bank pipelines, west end                     about 4,600
block, top and eight partitions             about 194,000  224,172
==========================================  =============  ================

The buffer manager holds the 1,024-bit free list with its per-bank
candidates, the per-path state with precomputed count updates, the
per-partition records of open packets and the link write queues. The
ingress select carries its registered column and half-band stages, and the
register node its 64 calendar slots and 16 path words.

Placement adds the repair's buffers, and the clock trees and hold repair
add more. On port-route-5 and top-route-6 the placed partition holds 24,311
cells, the placed top 81,640 and the placed block 276,128, and the final
layouts 27,678, 92,950 and 314,374 (run record Cell counts at the first
synthesis, section Placed and final counts by class).


Power
-----

The block has one supply pair. A partition has its own grid, from the cell
rails to straps on M5 and M6, with its power pins on M6, its top layer. The
top ties the partitions and the macros (M4 power pins, crossed by M5 straps)
to a mesh on M8 and M9, which the chip's grid feeds on the M9 straps at the
north and south edges of the block.

Static IR drop is limited to 3% of 0.63 V (18.9 mV) on each rail. The drop
inside a partition adds to the drop of the top's grid at its pins, so the
limit is shared as 2% (12.6 mV) for the top and 1% (6.3 mV) for the
partition.

For IR analysis each 256x64 macro is taken at 1.5 mW and each 256x32 at
0.8 mW, 16 x 1.5 + 4 x 0.8 = 27.2 mW in all. The macros are not the top's
only load. The top's IR run takes each partition's full-load power, and the
top's own, from the workload run, and it fails when a macro in the design
has no power figure.

Idle standard-cell power (links up, no traffic) must stay at or below 15% of
full load, both taken from the workload run. At idle the regional gates of
the banks, the scheduler region, the partitions' core sides and their
receive and transmit port sides are closed. Only the registers behind the
always-on gates, the free port_clk registers listed under the port clock
gates and the ring sides of the nodes run.


Scan
----

All flops are scan flops except those of the reset synchronizers, and every
clock gate takes ``scan_en`` on its test enable. Chains stay inside one clock
domain, so no lockup latches are needed. No chain ends on a synchronizer's
first stage, whose output must drive only a short wire to the second stage.

=========  =====  =========  ==================================
Level      Chain  Domain     Ports
=========  =====  =========  ==================================
partition  0-2    port_clk   ``scan_in[5:0]``, ``scan_out[5:0]``
partition  3-4    core_clk   on the outer long edge
partition  5      ring_clk
top        0-4    core_clk   ``scan_in[5:0]``, ``scan_out[5:0]``
top        5      ring_clk   on the west edge
=========  =====  =========  ==================================

A partition's two core_clk chains take the flops behind both of its core
clock pins, which carry one clock. Chains are balanced within each domain,
with no chain over about 2,500 flops,
so a load takes at most 25 us at 100 MHz. The two core_clk chains of a
partition hold at most 5,000 flops, and the tx FIFO's storage alone is
``PORT_FIFO_DEPTH`` entries of about 270 flops on core_clk, so the first
synthesis checks the split by domain against these limits. The chip holds
every reset inactive during shift.

While ``scan_en`` is high every scan flop takes its scan input, so nothing
that reaches a D pin is captured. The kit's Liberty nevertheless gives the D
pin a hold check without an enable condition, so the partition's shift-mode
constraints remove the hold checks between registers at the scan flops' D
pins. Ports keep their hold checks, and so do the scan inputs, the enables,
the clock gates and the plain flops. The scan shift simulation of the final
netlist shows every chain shifting through with ``scan_en`` high.


Verification and sign-off
-------------------------

The self-checking testbench is written from this specification by someone
other than the RTL's author. It drives all eight ports with their own port
clocks, the ring and the reset of each domain alone, and checks every packet
against a SystemVerilog reference model written from the same
specification.

Models
~~~~~~

Two Murphi models, run by ``make model`` outside CI, check the buffer:
``buffer_protocol.m`` (ownership of every cell,
data, per-path order and freedom from deadlock, with admission, reservation
and abort) and ``pipeline.m`` (the read and write pipelines cycle by cycle
with the path state, free list, link words and link write queue, and only the
stalls and bypasses stated here). The link write queue depth and the write
stall are settled by ``pipeline.m``. :doc:`models` gives what they cover and
what they leave out, and each counterexample becomes a test.

Testbench runs
~~~~~~~~~~~~~~

==============  ==============================================================
Run             What it checks
==============  ==============================================================
smoke           four paths (one isochronous) through every packet size class,
                register reads and writes, frames to missing addresses
random          all eight ports and 16 paths with random egress, limits,
                quanta, credits, gaps and lengths from 4 to 260 bytes
iso             each isochronous path's guaranteed rate behind backlogged
                bulk traffic and beside a multi-cell isochronous packet
credits         link credits, too few for a packet, a grant of zero, large
                balances, one-credit returns against small partner buffers
errors          bad check codes, unmapped HopIDs, lengths over 256, early
                ends, overruns, a new start before the end, bad grants
truncated       240 nine-cell packets cut short; FREE must read 1,024 again
                and nine-cell packets must be admitted afterwards
overload        path limits, a full buffer, two ports mapped to one path and
                four ports into one
nearfull        1,008 cells held while short packets pass through the last
                16 cells, so that writes stall on the read's bank
port_reset      each port's reset alone in mid-traffic, in turn, the first rx
                word after each, and fresh credit grants bounding what the
                port sends
core_reset      the core reset in mid-traffic, a frame during it, a frame and
                rx word in the first cycle after it, and every path's balance
                reported again, also for a path moved before the reset
ring_reset      the ring reset during a frame, a frame at its last edge (lost)
                and one at the first edge after it (handled)
workload        sustained full load, a saturated window and an idle window
==============  ==============================================================

The workload run first holds all ports at full load with carried sizes,
which gives the activity for full-load power. It then offers 8-byte packets
on every port, 2,500 M cells/s against 850 M, over at least five paths with
ample credits. This saturates both sides, because a one-word cell leaves a
port at 312.5 M cells/s, so egress keeps up. Over
that window it prints ``FIGURE write_gbps`` and ``FIGURE read_gbps``, counted
as cells x 256 bits per second, which must reach 217 Gb/s, so a cell must be
written and read in at least 99.7% of cycles. Last it idles with links up,
and it prints the times of each window for the power scripts.

Sign-off
~~~~~~~~

The ``signoff`` command runs for both levels against the limits of
this specification, kept in ``signoff/``. Short scripts of our own cover
scan shift through every chain, a four-state reset simulation in which no
control output is unknown, flat timing across the hierarchy, clock insertion
and skew, the trunk report, utilization and channel widths, the SLVT share
and idle power.

=====================================  ============================
Target                                 Limit
=====================================  ============================
partition utilization                  58%
channels between partitions            at most 12 um
SLVT cells                             at most 28%
core_clk insertion, pin to any flop    at most 595 ps
core_clk skew                          100 ps block, 80 ps level
port_clk insertion and skew            350 ps, 80 ps
regional gates                         two buffer levels from root
idle standard-cell power               at most 15% of full load
static IR drop                         2% top, 1% partition
write and read throughput              at least 217 Gb/s each
=====================================  ============================

The models need nothing but themselves and the testbench runs need only the
RTL, so both run before layout. The flow runs that cover the floorplan, the
band's tracks, the clock tree and IR drop need a placed or routed database.
