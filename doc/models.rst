Models of the cell buffer
=========================

Two Murphi models check the shared cell buffer before ``buf_mgr`` is written.
``model/murphi/buffer_protocol.m`` follows the messages between the
partitions, ``buf_mgr``, ``sched`` and one egress port, with one rule per
message or event. ``model/murphi/pipeline.m`` follows the read and write
pipelines cycle by cycle, with one rule firing per core cycle. Both are
checked by rumur 2025.02.02 (the Debian package) and run with ``make model``,
which is not part of CI. Each model is compiled with ``-O2 -mcx16`` and run
with four threads and a limit of five minutes.

Every rule that a counterexample led to is behind a ``FIX_`` constant at the
top of its model. ``make model`` checks each model with all rules in place,
then turns each rule off in a copy of the model and expects the checker to
stop on the property that the rule protects. A property that could not fail
would show up there. The results are in ``build/model/summary.txt`` and each
run's trace in ``build/model/<run>.log``.

Message model
-------------

The model holds two partitions sending on ``ing_``, two paths (path 0
isochronous, path 1 bulk, both leaving on port 0), a buffer of three cells,
packets of one or two cells, a path limit of two cells, a tx FIFO of two
entries, two link credits per path and a calendar of two slots, one of them
path 0's. Partition 0 sends on either path and partition 1 on path 1 only, so
two partitions can meet on path 1 and two paths can compete for the free
cells and for port 0.

A cell is either free, in exactly one path's list, or in flight to the
egress, and each cell carries its packet's source, sequence number, index and
cell count. A partition presents one message at a time (a cell or an abort)
and ``buf_mgr`` takes one message per step. ``sched`` makes one decision per
step: it continues a locked packet, or grants the first cell of a packet, or
idles, in that order of rank, with isochronous packets in their slot or with
a debt ranked above bulk ones. A granted cell is read, freed, and written into
the tx FIFO, whose port side sends a packet only when its last cell is in.
The link partner frees a cell and returns its credit in one step, and the
partition reports credits on ``crd_``.

The checks are:

* ownership: every cell is free, listed once in one path, or in flight once,
  and a listed cell belongs to its list's path;
* data and order: each cell read belongs to the oldest admitted packet of its
  path and has the next index in it;
* reservation: the reserved count equals the cells still owed by open
  packets, reserved cells are free, and no path holds more than its limit;
* egress: tx space plus cells in the FIFO plus cells in flight equals the
  FIFO depth, credits plus cells on their way plus unreported credits equal
  the partner's buffer, and the FIFO never overflows or starts a packet with
  a middle cell;
* rank: a locked packet never waits for a slot while it has tx space;
* progress: a liveness property. A rule can stop new traffic at any point
  (no new packets, cuts or resets), and from every state the model must then
  reach a state with every cell free, no reservation, no lock and nothing in
  flight. The buffer can therefore always drain.

A message that a state does not expect stops the checker with an error: a
first cell while the partition has a packet open, a cell with no open packet
from its partition, a cell beyond the packet's count, a last cell before it,
or an abort with nothing open.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``buf_mgr`` keeps, per partition, the path of its open packet and a discard
  flag. A partition does not learn that its packet was dropped at admission,
  so it goes on sending the packet's cells, and ``buf_mgr`` discards them up
  to the last cell or the abort.
* An abort applies to the packet that the sending partition has open on
  ``ing_path``, never to another partition's packet on the same path. It
  removes the cells written so far from the tail of the list and returns the
  packet's remaining reservation.
* Admission asks for the packet's cell count against the free cells less
  all reservations, and against the path limit counting the cells listed.
* A calendar slot turns into a debt only when the isochronous path has a
  whole packet waiting and cannot be granted in that slot. An idle path earns
  no debt.
* A port reset takes two steps. The partition clears its FIFOs and lowers
  ``egr_ready``, and the scheduler acts when it sees the low level. We assume
  that ``egr_ready`` stays low for at least one core cycle, which it does
  because it is held until the tx FIFO is reset on both sides.
* The partition reports credits only while ``egr_ready`` is high, and the top
  registers ``crd_`` and ``egr_ready`` in the same stage, so a report made
  after the rise is never seen before it.
* A short last cell and a cell beyond the packet's count are errors in the
  model, because the partition turns both into an abort. The specification's
  handling of them in ``buf_mgr`` is not checked.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Only port 0's egress is modelled. A second egress port only adds another
lock and FIFO of the same kind. Bytes, quanta and deficits are left out, and
the choice among bulk paths is free, which covers every decision of deficit
round robin. Grant spacing and pipeline timing are left to the pipeline
model. Core and ring resets, path enables and register access are not
modelled. Sequence numbers take one value at the committed size, to keep the
state count down, so two packets of one partition on one path with the
same cell count look alike. The path lists are plain queues here, and order
within the linked lists is checked by the pipeline model. Packets have at
most two cells. The same model with packets of up to three cells, a path
limit, tx FIFO and credit count of three, and three cells did not finish in
five minutes (9.3 million states and still growing), so the three-cell
buffer runs with packets of one or two cells, and the deadlock of a buffer
that fills with two half-written packets is checked
on a two-cell buffer (``protocol_small``).

Pipeline model
--------------

The model holds two paths and two banks of two cells (``BANK0_CELLS`` and
``BANK1_CELLS``, with cells numbered through bank 0 and then bank 1). One
rule firing is one core cycle, with three free inputs: whether the arbiter
takes a cell and for which path, whether ``sched`` grants a path and which,
and which bank the write prefers when both are allowed.

=====  ============================================  =========================================
Stage  Read                                          Write
=====  ============================================  =========================================
0      grant register (``read[0]``)                  arbiter register (``stage[0]``)
1      head lookup, bank registered (``read[1]``)    column stage (``stage[1]``)
2      SRAM read of data and link word, queue        half-band stage (``stage[2]``)
       checked first (``read[2]``)
3      link word to path state, head updated,        allocation in a bank other than the
       cell checked and freed                        read's stage 1 bank, or holding register
4                                                    SRAM write (``write``)
=====  ============================================  =========================================

The path state holds head, tail, count and the tail's last flag. The free
list is a bitmap with one registered candidate per bank. The link macro holds
next and last for each cell, and the link write queue holds entries
``{T, next X, T's last}``. A cell that is freed has its data and link words
set to undefined, so any later use of them stops the checker.

The checks are: every cell is free or listed exactly once, a candidate is a
free cell of its bank, head and tail match the list, the link words (with
the queue in front of them) give each path's order, and no cell is lost or
duplicated (cells taken less cells read equals cells listed plus cells in
write stages 0 to 2 and the holding register). At read stage 3 each cell is
checked against its path, its sequence number and its last flag. The model
also stops on a read and a write in one bank in one cycle, on a link word
read before it was written, and on an entry that finds the link write queue
full.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Allocation takes the holding register's cell first, then the stage 2 cell,
  one per cycle.
* The queue writes, each cycle, the oldest entry for every link macro that
  read stage 2 leaves alone. Entries for one bank are written in order,
  because a cell freed and linked again can have an old and a new entry in
  the queue at once. A read takes the newest entry for its cell.
* At read stage 3, if the cell was the tail at the start of the cycle, its
  last flag comes from the path state and the new head is the cell allocated
  behind it in the same cycle (or the path becomes empty). Otherwise the next
  cell and the last flag come from the newest queue entry for the cell, or
  from the link word read at stage 2.
* A linking entry is queued even when its tail cell leaves in the same cycle.
  The entry is useless but harmless, and skipping it would need one more
  comparison in the allocation stage.
* The candidate of a bank is refilled, when used or empty, from the bitmap
  as it was at the start of the cycle, less the cell just allocated. A cell
  freed at read stage 3 can therefore be allocated two cycles later.
* A path is not granted while it is in read stages 0 to 2. This is one cycle
  less spacing than the specification's five cycles, so the model covers
  more read patterns than the design allows.
* Every second cell of a path is a last cell, which keeps the state count
  down. The alternating flag still shows whether a cell's last flag was taken
  from the right place.
* The main run lets the arbiter take a cell whenever the stop is low, even
  with the free list empty, which is more than admission allows. The
  constant ``RESERVED_ONLY`` limits takes to cells that admission could have
  reserved. The design review's case needs four cells in the read's bank, so
  ``pipeline_legal`` runs it with a bank of four cells and a bank of one.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Read stages 4 to 7, bank clock gates and ``egr_wake`` are left out, as are
bytes, admission and the scheduler's eligibility (any path with a listed cell
may be granted). Partitions and the column stages are plain delays, so the
arbiter may take a cell in any cycle. A buffer of two banks of three cells did
not finish (4.8 million states and still growing when it was stopped after
eight minutes, with other runs sharing the machine), so the full checks run
on four and five cells, and the six-cell run is used only to show a
counterexample.

Results
-------

These are the figures of one ``make model`` run on the project machine, with
four threads and nothing else running. The whole run takes about ten
minutes. For a run that stops on a counterexample, the state count is the
number explored when the first thread found it, and it changes from run to
run. Times change too: a second run took 153 s for ``protocol``, 28 s for
``protocol_small``, 52 s for ``pipeline`` and 55 s for ``pipeline_legal``.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and change
     - States
     - Time (s)
     - Result
   * - protocol
     - message model as committed (three cells)
     - 2,901,432
     - 207
     - pass
   * - protocol_small
     - two cells
     - 860,400
     - 33
     - pass
   * - pipeline
     - pipeline model as committed (two banks of two cells, queue depth 2)
     - 913,804
     - 61
     - pass
   * - pipeline_legal
     - banks of four and one cells, ``RESERVED_ONLY``, queue depth 4
     - 802,264
     - 58
     - pass
   * - protocol_no_reserve
     - two cells, no reservation
     - 950,904
     - 32
     - liveness fails
   * - protocol_no_abort_release
     - abort keeps the reservation
     - 137
     - 0
     - reservation invariant fails
   * - protocol_no_open_partition
     - second partition's first cell admitted
     - 115
     - 0
     - reservation invariant fails
   * - protocol_no_reset_drop_rest
     - two cells, lock cleared at port reset
     - 1,012,200
     - 40
     - liveness fails
   * - protocol_no_reset_cancel
     - cells in flight kept at port reset
     - 2,277
     - 1
     - tx space invariant fails
   * - protocol_no_stale_credit
     - credit report kept across port reset
     - 2,446
     - 1
     - credit invariant fails
   * - protocol_no_iso_continue
     - locked isochronous packet waits for its slot
     - 2,065
     - 0
     - rank invariant fails
   * - pipeline_one_hold
     - single holding register, stages 0 to 2 run on
     - 39,509
     - 1
     - cell lost
   * - pipeline_one_hold_legal
     - as ``pipeline_legal`` with a single holding register
     - 15,323
     - 1
     - cell lost
   * - pipeline_no_r3_next
     - stage 3 uses only the stage 2 link word
     - 35,015
     - 1
     - unwritten link word used
   * - pipeline_no_tail_last
     - tail's last flag from the link word
     - 37,421
     - 1
     - unwritten link word used
   * - pipeline_queue_1
     - queue depth 1
     - 4,628
     - 0
     - queue overflow
   * - pipeline_queue_2
     - banks of three cells, queue depth 2
     - 91,490
     - 2
     - queue overflow

Counterexamples and the rules they led to
-----------------------------------------

Each entry gives the shortest trace that the checker printed with the rule
turned off, and the rule. The run that shows it is named in brackets.

Admission without reservation (``protocol_no_reserve``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two free cells, partition 0 opens a two-cell packet on path 0 and
partition 1 a two-cell packet on path 1, and both first cells are admitted
against the free cells alone. Each writes one cell and the buffer is full.
Neither packet can finish, neither path has a whole packet, and nothing can
leave. Rule: the first cell reserves the packet's cell count against the free
cells less the reservations of open packets, and each written cell uses one.

An abort that keeps its reservation (``protocol_no_abort_release``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition 0 opens a two-cell packet on path 0, which reserves two cells and
writes one, and then cuts it. The abort frees the written cell, but the
reservation stays at one with no packet open. Every packet cut short loses
its unused cells in this way until nothing is admitted. Rule: an abort (and a
last cell that ends a packet short) returns the packet's whole remaining
reservation in the same cycle, and the reservation count is zero whenever no
packet is open.

A second partition on an open path (``protocol_no_open_partition``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition 1 opens a two-cell packet on path 1 and writes one cell. Partition
0 then sends a one-cell packet on path 1, which is admitted and takes over the
path's open-packet state. Partition 1's remaining reservation is lost, and its
next cell arrives for a path with no packet open from it. Rule: a first cell
for a path with a packet open from another partition is dropped and counted,
and ``buf_mgr`` discards that partition's cells up to its last cell or abort.

Lock cleared in the middle of a packet (``protocol_no_reset_drop_rest``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Path 1's two-cell packet is complete, and its first cell is granted, which
locks port 0 to path 1. Port 0 resets, and the scheduler clears the lock. The
packet's second cell is now the head of path 1. It is not a first cell, so the
path never has a packet ready again, and its cells stay in the buffer for
good. Rule: a port reset does not clear a lock in the middle of a packet. It
turns it into a drop lock, under which the rest of the packet is read with
``grant_drop`` (needing no tx space or credit) up to its last cell, and only
then is the port unlocked.

Cells in flight across a port reset (``protocol_no_reset_cancel``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-cell packet of path 1 is granted and is in the read pipeline when
port 0 resets. The scheduler sees ``egr_ready`` fall and rise again and sets
the tx space to the FIFO depth while the cell is still on its way. The cell
then lands in the emptied FIFO, which holds one cell more than the scheduler
counts. Rule: when the scheduler sees ``egr_ready`` fall, every cell in
flight to that port is turned into a drop (its ``egr_valid`` is held low), and
these cells are not counted in the tx space.

Credit report across a port reset (``protocol_no_stale_credit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 resets and comes back, and the link partner grants its two credits per
path afresh. Before the partition has reported them, port 0 resets again. The
partition clears its balances, but the report already in the ``crd_``
handshake survives. After the second reset the partner grants two credits
again, and the scheduler ends with four credits for a two-cell partner
buffer. Rule: a port reset also resets the ``crd_`` report in flight, the
scheduler ignores reports while it sees ``egr_ready`` low, and the partition
reports credits only while ``egr_ready`` is high. Because ``crd_`` and
``egr_ready`` pass the same input register in the top, a report made after
the rise is never seen before it.

A locked isochronous packet waiting for its slot (``protocol_no_iso_continue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Path 0's two-cell packet is granted in its slot, and the next cycle is not
its slot. If the rest of an isochronous packet is granted only in its slots,
the port stays locked and idle with tx space free until the next slot, and a
nine-cell packet would take nine slots. Rule: a locked packet's next cell is
granted whenever the port has tx space, ahead of every first cell, and needs
no slot. Slots and debts decide only first cells.

A single holding register (``pipeline_one_hold``, ``pipeline_one_hold_legal``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design review's case, with legal traffic (``RESERVED_ONLY``, bank 0 of
four cells and bank 1 of one): bank 1 is full, and bank 0 holds the heads of both
paths and two free cells, which admission has reserved for the two cells A
and B in the write pipeline. Path 1 and path 0 are granted in consecutive
cycles, so read stage 1 is in bank 0 in cycles t and t+1. In cycle t, A at
write stage 3 has no bank and goes into the holding register, and the stop
is registered. Stages 0 to 2 move on, so B reaches stage 3. In cycle t+1 the
holding register still cannot place A, B has nowhere to go, and the stage
behind overwrites it. With free traffic (``pipeline_one_hold``) the same loss
shows with an empty free list. Rule: when the holding register is full and its cell cannot be placed,
write stages 0 to 2 stall together with it, and the stop to the arbiter is
the registered state of the holding register. The stop is therefore always
high in a stall cycle, and the arbiter never takes a cell that has no place.
One holding register is then enough, because the cells in stages 0 to 2 wait
where they are.

Head update after a same-cycle link (``pipeline_no_r3_next``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Path 1 holds one cell (0), which is granted. In the cycle of its read stage 3,
the write allocates cell 1 behind it. The path keeps one cell, but the new
head is taken from cell 0's link word, which was never written, so cell 1 is
lost from the list. Rule: at read stage 3, if the read cell was the tail at
the start of the cycle, the new head is the cell allocated behind it in the
same cycle (or the path becomes empty). Otherwise the next cell is taken from
the newest queue entry for the read cell, and only without one from the link
word read at stage 2, because an entry can arrive after the stage 2 read.

Last flag of the tail cell (``pipeline_no_tail_last``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path holds one cell, which is granted while it is still the tail. Its link
word has never been written, because its byte count and last flag wait in
the path state until a successor arrives, so the cell would leave with an
unknown last flag. Rule: when the read cell is the tail at read stage 3, its
byte count and last flag come from the path state.

Link write queue of one entry (``pipeline_queue_1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Path 1 holds cells 0 and 1 in bank 0, and cell 0 is granted. Cell 2 is
allocated behind cell 1, and in the next cycle its entry (for link macro 0)
cannot be written, because read stage 2 reads cell 0 in bank 0. In that cycle
cell 3 is allocated behind cell 2, and its entry finds the queue full. See the next section for the depth.

Link write queue depth
----------------------

An entry waits only in cycles where read stage 2 uses its link macro, and the
queue writes the oldest entry for each idle link macro in every cycle, so
entries for the other banks leave one cycle after they arrive. The queue
therefore holds the entries that wait for the bank being read, plus at most
one that has just arrived for another bank. While the read stays in one bank
the write places every new cell in another bank, so no new tail appears in
the bank being read, and each path adds at most one waiting entry (the link
behind its tail in that bank). This suggests a depth of one entry per path
plus one. The argument is not a proof, because entries for one bank can also
queue behind each other while that bank is idle.

The model agrees with this count where it can be checked:

.. list-table::
   :header-rows: 1

   * - Size
     - Depth
     - Result
   * - 1 path used, 2 banks of 2 cells
     - 1
     - overflow (``pipeline_queue_1``)
   * - 2 paths, 2 banks of 2 cells
     - 2
     - no overflow, full search (``pipeline``)
   * - 2 paths, 2 banks of 3 cells
     - 2
     - overflow (``pipeline_queue_2``)
   * - 2 paths, 2 banks of 3 cells
     - 3
     - no overflow in 2.4 million states, search not finished in five minutes
   * - 3 paths, 2 banks of 3 cells
     - 3
     - no overflow in 3.7 million states up to 11 cycles, search not finished

With two banks of two cells, the two paths cannot both have a tail in the
bank being read while that bank also holds the heads being read, which is
why two entries are enough there. The overflow with three cells per bank
needs both paths' tails in bank 0 while their heads in bank 0 are read in
consecutive cycles, and a third entry that arrives for bank 1 in the same
cycle.

For the full design (4 banks, 16 paths, 1,024 cells) the count is 16 + 1 =
17 entries. The planned 16 is one short of it, so the queue should have at
least 17 entries. The count rests on the argument above and on the
counterexamples with one and two paths. The three-path search neither found
an overflow at depth 3 nor finished, so it neither confirms nor refutes the
count, and nothing was searched at full size. It also needs the queue to
write one entry into each link macro that the read leaves idle (up to three
per cycle), oldest first for each macro. A queue that writes only its oldest
entry, one per cycle, drains more slowly and is not covered. The RTL should
assert that the queue never overflows, and the workload run should report
the largest occupancy it saw.

The RTL keeps one queue of four entries per link macro, which writes its
oldest entry whenever the read leaves its macro alone, the same drain as the
shared queue above. A write whose entry would find its queue full stalls, as
a write with no bank does, so a full queue costs a cycle and never loses an
entry, and the count of 17 does not apply. A write can stall under legal
traffic (five tails in the bank being read, linked while the reads stay
there for five cycles in a row), but in the runs measured the largest occupancy was 3 and no
write stalled on a full queue (see the specification's Pipelines section).

Rules for the RTL
-----------------

The models hold with these rules, and each one was needed by a trace above.
Several of them are not yet stated in the specification.

* Admission reserves the packet's cell count, and an abort or a short last
  cell returns the packet's whole remaining reservation at once.
* ``buf_mgr`` keeps, per partition, the open path and a discard flag, and
  drops the rest of a packet that it refused at admission up to its last
  cell or abort. An abort applies only to the sending partition's packet.
* A port reset turns a lock held in the middle of a packet into a drop lock.
  The rest of the packet is read with ``grant_drop`` up to its last cell, and
  only then is the port unlocked. Clearing the lock at once leaves a packet
  tail at the head of the path for good.
* When ``sched`` sees ``egr_ready`` fall, it turns every cell in flight to
  that port into a drop and leaves it out of the tx space.
* A port reset resets the ``crd_`` report in flight. The partition reports
  credits only while ``egr_ready`` is high, and the top registers ``crd_`` and
  ``egr_ready`` in the same stage.
* A locked packet's next cell ranks above every first cell and needs only tx
  space, with no slot.
* When the holding register at write stage 3 is full and cannot place its
  cell, write stages 0 to 2 stall with it, and the stop to the arbiter is the
  registered state of the holding register.
* At read stage 3 the new head of a path whose tail was read is the cell
  allocated behind it in the same cycle, or none. Otherwise the next cell
  comes from the newest queue entry for the read cell, and only without one
  from the link word read at stage 2. The byte count and last flag of a tail
  cell come from the path state.
* The link write queue writes entries for one link macro in order, and a
  read takes the newest entry for its cell. Its depth is at least 17.

Directed tests from the models
------------------------------

Each test below comes from one counterexample. Port numbers, paths and
lengths are examples. A packet of 9 cells has a header length of 256, and
credits are granted by a packet on HopID 0 as described in the interface.
The runs named in the last column are in the model bench (``tsch_model_tb``,
``make model-bench``) unless they are marked as runs of the main bench
(``tsch_tb``) or of the datapath unit bench. A test drives only the block's
pins and reads only its registers and status outputs, so where the model's
check looks inside the block, the test checks its consequence at the pins.

.. list-table::
   :header-rows: 1
   :widths: 15 38 27 20

   * - Test
     - Sequence
     - Expected
     - Run and result
   * - reservation
     - Paths 1 and 2 leave on port 5, which gets no credits, so nothing
       leaves. Ports 1 and 2 send 9-cell packets on paths 1 and 2 until FREE
       is between 9 and 17. Then both ports start a 9-cell packet in the same
       ``p<n>_clk`` cycle. Then port 5 grants 255 credits for each path.
     - Exactly one of the two last packets is admitted and the other counts
       in DROPS. Every admitted packet leaves port 5 whole and FREE returns
       to 1,024.
     - ``reservation``, passes (FREE 16 before, 7 after, one drop). The
       main bench's ``overload`` fills the buffer from four ports as well.
   * - cut packets
     - Port 1 sends, 250 times, a packet on path 1 with a header length of
       256 whose ``rx_end`` comes with its sixth word (so after the first
       cell has gone to the top). Then it sends one 9-cell packet.
     - RX_ABORTS counts 250, FREE is 1,024 after each abort, and the last
       packet is admitted and sent.
     - ``cut_packets``, passes. The main bench's ``truncated`` cuts 240
       packets after 5 to 8 cells.
   * - two partitions on one path
     - RX_MAP maps one HopID to path 4 on ports 1 and 6. Port 1 starts a
       9-cell packet, and while it is still arriving port 6 sends a 1-cell
       packet on the same HopID.
     - Port 6's packet is dropped and counted in DROPS of path 4. Port 1's
       packet leaves whole with one ``tx_start``.
     - ``two_partitions``, passes for 16 packets placed 10 to 25 words into
       port 1's. The main bench's ``overload`` maps two ports to one path
       with random timing.
   * - reset in a locked packet
     - Path 3 leaves on port 5 with 9-cell packets and credits. Assert
       ``p5_rst_n`` after the first ``egr_valid`` of a packet to partition 5
       and before its last, for 20 ``p5_clk`` cycles. Then send two more
       packets.
     - The rest of the cut packet is read and freed (READS counts all 9 of
       its cells, FREE returns), no fragment appears on ``p5_tx_``, and the
       next packets leave whole.
     - ``reset_locked``, passes for resets 2 to 30 words into a packet on
       tx, while the packet behind it is being granted.
   * - reset with cells in flight
     - As above, but release ``p5_rst_n`` as early as the partition allows,
       and sweep the reset over the eight core cycles after a grant to
       port 5. Then send a burst of 16 cells to port 5.
     - No ``egr_valid`` reaches partition 5 for a cell granted before the
       reset was seen, the tx FIFO never overflows, and every packet after
       the reset starts with ``tx_start``.
     - ``reset_in_flight``, passes for 24 one-cycle resets at every word of
       a cell on tx, with 32 cells or more held for the burst.
   * - credits across a reset
     - Port 5's link partner grants 8 credits for path 3, and ``p5_rst_n``
       is pulsed within a few ``p5_clk`` cycles of the grant word, twice in a
       row. After the second reset the partner grants 8 credits again.
     - Path 3 sends at most 8 cells to port 5 before the next grant.
     - ``reset_credits``, passes for 0 to 7 port cycles between the grant
       word and the second reset, with exactly 8 cells sent each time.
   * - isochronous continuation
     - Path 2 is isochronous on port 2 with one calendar slot, and sends
       9-cell packets with credits to spare, alone on port 2.
     - The 9 cells of a packet are granted at the path's five-cycle spacing
       and do not wait for further slots.
     - ``iso_continue``, passes (at most 127 core cycles from the last rx
       word to ``tx_start``, against 512 more for a slot per cell).
       ``iso_after_idle`` fails, see below.
   * - holding register
     - Buffer-level test with the free bitmap preset so that the free cells
       are only in bank 2, two paths with heads in bank 2 granted in
       consecutive cycles, and cells on ``ing_`` from four partitions.
     - No cell is lost, ``ing_take`` stays low while the stop is high, and
       every cell leaves in order.
     - Not written at the block's pins. The datapath unit bench fills the
       buffer and holds the reads in bank 0, reaching stalls of up to 4
       cycles with a held cell, and the main bench's ``nearfull`` stalls
       writes on the read's bank.
   * - link in the read's last cycle
     - Path 4 holds one 1-cell packet and is granted. A 1-cell packet for
       path 4 arrives so that its allocation falls in read stage 1, 2, 3 or 4
       of that grant (sweep the arrival over ten cycles).
     - Both packets leave in order, the first with ``egr_last`` high, and
       path 4 stays usable.
     - ``link_last_read``, passes for 48 pairs with gaps of 0 to 5 port
       cycles, behind packets of one and of two cells.
   * - link write queue
     - All 16 paths carry 1-cell packets through one egress port with
       credits held back, so their heads build up, then credits are granted
       to all at once while every port keeps sending.
     - The queue's overflow assertion never fires, and the largest occupancy
       is reported.
     - ``link_queue``, passes, with the 16 paths spread over all eight
       egress ports so that reads run in every cycle. The RTL stalls a
       write on a full queue instead of losing it, see the depth section.

Each run was also tried against a copy of the RTL with its rule removed, and
failed there: ``reset_locked`` with the path cleared at the reset,
``iso_continue`` with a slot needed for every cell, ``link_last_read`` with
the tail's last flag taken from its link word, ``cut_packets`` with the
reservation kept at an abort, ``two_partitions`` without the open-partition
check and ``reservation`` with admission against the free cells alone.
``reset_credits`` failed with the credits kept across the port reset in
``sched``. It still passed with only the report's wait for ``egr_ready``
removed, and with the port side's request kept across the reset, because the
other parts of the rule still held the scheduler to 8 credits in every
round. ``reset_in_flight`` has no such copy. At 850 MHz every cell in flight
reaches the partition while its ``egr_ready`` is still low (at least 9 core
cycles against 7 needed), and the run fails when core_clk is slowed to a
period of 1.7 ns, where that time falls to 6 cycles.

``iso_after_idle`` repeats ``iso_continue`` with the block idle between the
packets. Each 9-cell packet leaves the path eight slots in arrears, and the
calendar repays them only while the scheduler region's clock runs, which
stops 16 cycles after the buffer empties. After 1.5 us of idle the next
packet still waits for the eight slots, about 590 ns instead of at most one
slot, so the run fails. The continuation rule itself holds. Keeping the
calendar running needs either a signal from ``sched`` to the top's gate
enable or a longer hold on that gate, which costs idle power.
