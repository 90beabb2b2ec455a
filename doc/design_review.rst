Design review
=============

The first plan of the design was reviewed against the requirements, by
working concrete cases through it and recomputing its budgets. Every finding
below comes with the case that fails, and each fix is now part of
:doc:`specification`. The last columns name what covers the case: a
testbench run (by the run's name), a property of one of the Murphi models
(:doc:`models`), or a flow run. The models need nothing but themselves and
the testbench runs need only the RTL, so both run before layout. Flow runs
need a floorplan or a placed design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 10 16 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Bench run
     - Model or flow run
     - Before layout
   * - 1
     - Admission reserves nothing. Three 9-cell packets are admitted against
       11 free cells, the locked port's packet finds no cell, and the buffer
       deadlocks.
     - serious
     - The first cell carries the packet's cell count, and ``buf_mgr``
       reserves it against the free cells and the path limit or drops the
       packet whole.
     - overload
     - ``buffer_protocol.m``: no deadlock, cells owned exactly once
     - yes
   * - 2
     - A packet cut by a port reset, or running past its length, leaves its
       path open and its egress port locked.
     - serious
     - Packets are scheduled whole, and a cut packet ends with an abort that
       frees its cells unsent.
     - errors, port_reset (each port in turn); reset checks in ``rx_parse``
       and ``rx_fifo``
     - ``buffer_protocol.m``: an abort frees every cell of its packet
     - yes
   * - 3
     - A port reset on transmit leaves headless fragments and a tx space
       count that shrinks with every reset.
     - serious
     - While the port is in reset its lock is cleared, its space held at 0
       and its paths' complete packets dropped. ``egr_ready`` reloads the
       space.
     - port_reset (each port in turn, tx monitor on cut packets); reset
       check in ``tx_fifo``
     -
     - yes
   * - 4
     - A core reset alone puts the two sides of each crossing out of step and
       loses the link credits.
     - serious
     - Each asynchronous FIFO is reset as one unit, and the partitions report
       their balances again after the reset.
     - core_reset (two paths eight apart per partition, each sending on its
       reported balance); reset checks in ``rx_fifo``, ``ing_select``,
       ``credit_return`` and ``ring_frame_node``. The ``rx_fifo`` check fails
       port_reset: after a port reset the core side reads one uncommitted
       entry (listed in ``signoff/pending``)
     -
     - yes
   * - 5
     - Credits that run out mid-packet hold the egress lock, and an
       isochronous path on the port loses its slots.
     - serious
     - A packet starts only when its credits cover it whole, and all are
       taken at the first cell.
     - credits
     -
     - yes
   * - 6
     - A backlogged bulk path holds the port across an isochronous path's
       slots, which gets about 1% of its rate.
     - serious
     - A missed slot becomes a debt, which ranks above bulk. The cap is
       revised in case S3.
     - iso
     -
     - yes
   * - 7
     - A bank's gate is open only for the SRAM edge, so its output registers
       miss the data and the next head comes from a stale link word.
     - serious
     - The enable also covers the output capture and queued link writes.
       Address and write-data registers sit outside the gated tree.
     - smoke
     -
     - yes
   * - 8
     - An idle partition's gate closes on its own enable flop and never opens
       again.
     - serious
     - An always-enabled gate beside the regional gate clocks the enable,
       synchronizers and boundary registers, and ``egr_wake`` comes a cycle
       ahead of a cell.
     - smoke, workload
     -
     - yes
   * - 9
     - The band's 1,531 horizontal tracks cannot carry the 1,680 bus wires at
       the cut next to the centre.
     - serious
     - The ingress and bank selects step 2:1 along each half band (about
       1,130 wires), and the band grows to 82 um (about 2,100 tracks).
     -
     - floorplan; global route of top-route-6 (19.1% of the tracks, no
       overflow after six extra rounds)
     - no
   * - 10
     - Trees built separately below the gates leave 180 ps of skew inside a
       partition.
     - serious
     - One tree run through all gates below each level-2 tap, with shallow
       branches padded.
     -
     - flat clock check of top-route-6 (69.0 ps within a level, 93.2 ps
       across the block); port-route-5 (18.3 ps inside the partition)
     - no
   * - 11
     - The 60 ps minimum input delay fails hold at the top by about 170 ps at
       SS, because the partition adds no hold delay.
     - serious
     - The partition counts port delays from the clock at its pin, so its own
       hold repair pads the rx inputs. The top checks them at both corners.
     -
     - sign-off slack of port-route-5 and top-route-6, which times
       ``p<n>_rx_`` hold at FF through the partition's view
     - no
   * - 12
     - The clock budget leaves 10 to 25 ps of margin, and the trunk was drawn
       on a vertical layer.
     - minor
     - Double-width trunk on M6 and branches, the inferred gate budgeted,
       75 ps of margin.
     -
     - flat clock check of top-route-6 (528.2 ps from the pin to the latest
       flop at SS)
     - no
   * - 13
     - Rows in a 14 um macro pin channel are 10 um long and get no taps.
     - minor
     - A channel holds no cells or is wide enough for taps. Link macros of
       banks 1 and 2 face the centre.
     -
     - floorplan; sign-off placement of top-route-6 (every cell within
       30 um of a tap)
     - no
   * - 14
     - Five reads in a row from one bank while five writes link tails in it
       fill a 4-entry link write queue.
     - minor
     - The depth is set from the pipeline model under legal traffic, 16
       planned.
     - workload
     - ``pipeline.m``: the link write queue never overflows
     - yes
   * - 15
     - With free cells only in the read's bank, the write has nowhere to put
       its cell.
     - minor
     - A stated stall with a holding register and a registered stop. The
       scheme is revised in case S2.
     - overload
     - ``pipeline.m``: no cell lost, duplicated or reordered
     - yes
   * - 16
     - One path mapped on two ports interleaves two packets in one list.
     - minor
     - The partition of each open packet is kept, and a first cell from
       another partition is dropped with its packet.
     - overload
     - ``buffer_protocol.m``: per-path order
     - yes
   * - 17
     - Packets of 33 to 40 bytes need 1,000 M cells/s, and one port of
       8-byte packets outruns one take in four cycles.
     - minor
     - The capacity and the carried sizes are stated, the workload uses
       carried sizes, and the arbiter takes a partition every second cycle.
     - random, workload
     -
     - yes
   * - 18
     - Nothing grants link credits for the block's own ingress paths.
     - minor
     - None. The block has link credits only on transmit, so ingress overload
       is handled by whole-packet drops at admission, counted per path.
     - overload
     -
     - yes

The kit's simulation models of the macros write the OR of the old and new
data. Our simulations use models that write the whole word.

Second review
-------------

A second review, of the rules written for the units, found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 10 16 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Bench run
     - Model or flow run
     - Before layout
   * - S1
     - A packet shorter than its header length leaks its unused reservation.
     - serious
     - The partition ends it with an abort, and ``buf_mgr`` returns all of a
       packet's unused reservation at its abort or last cell.
     - truncated
     - ``buffer_protocol.m``: no reservation outlives its packet
     - yes
   * - S2
     - A second stall in a row finds the cells of write stages 1 and 2 with
       no place to go.
     - serious
     - Stages 0 to 2 stall together with the holding stage, so the one
       holding register never takes more than the cell pushed forward in the
       first stall cycle.
     - nearfull
     - ``pipeline.m``: no cell lost, duplicated or reordered
     - yes
   * - S3
     - A debt cap of two slots gives an isochronous path 8.6 Gb/s of its
       13.6 Gb/s behind bulk packets.
     - serious
     - The cap covers every slot a path can miss while another packet holds
       its port: at most 20 for a 9-cell packet draining at port rate, so
       the cap is 31.
     - iso
     -
     - yes
   * - S4
     - A port reset leaves the scheduler's credit counts for that port's
       paths wrong.
     - serious
     - The scheduler clears those credits and ignores returns until
       ``egr_ready`` rises, and the partition clears its balances.
     - port_reset (each port, a grant right behind the first packet),
       credits; reset check in ``credit_return``
     -
     - yes
   * - S5
     - The top's IR analysis sees only the 27.2 mW of the macros and none of
       the partitions' current.
     - serious
     - The top's IR run takes each partition's full-load power from the
       workload run and fails on a macro without a power figure.
     - workload
     - IR run of top-route-6 (1.46% on VDD, the partitions at 1.145 mW
       each)
     - no
   * - S6
     - An 8-cell isochronous packet with one slot holds its port for 448
       cycles while it waits for slots.
     - serious
     - Once started, its remaining cells are granted as tx entries free,
       ahead of bulk, and charged against later slots.
     - iso
     -
     - yes

S1, short packets
~~~~~~~~~~~~~~~~~

A packet's header says nine cells, so ``buf_mgr`` reserves nine at its first
cell. The link then ends the packet after four cells. The partition sends an
abort, but only the four written cells came back to the free list, and the
five reserved cells stayed reserved. After about 205 such packets no cell is
free and every later packet is dropped at admission. Now any unused
reservation is returned at the packet's abort or last cell. The truncated
run sends 240 packets of nine cells cut after five to eight cells and then
checks that FREE reads 1,024 and that nine-cell packets are admitted again.

S2, two stalls in a row
~~~~~~~~~~~~~~~~~~~~~~~

When the only free cells are in the read's bank, write stage 3 keeps its cell
in the holding register and sends a stop to the arbiter. The stop is
registered, so stages 1 and 2 have already moved on and hold cells of their
own. If the next cycle stalls too, the single holding register is full and
the cell in stage 2 is overwritten. The rule now is that stages 0 to 2 stop
in the same cycle as the holding stage, or that every cell that can be in
flight has its own holding place. We chose the first: the stop freezes the
arbiter, the column stages and the half-band stages from the cycle after the
first stall, so further stalls cost only their cycles. The pipeline model
includes these stages, the datapath's unit bench forces a long run of stalls
with reads held in one bank, and the nearfull run fills the buffer to its last
16 cells.

S3, the debt cap
~~~~~~~~~~~~~~~~

An isochronous path has four slots in 64 and sends 1-cell packets, which is
13.6 Gb/s. A bulk path on the same port sends 8-cell packets. With the tx
FIFO full, each bulk packet holds the port for about 87 cycles, since the
port frees one entry per 10.9 cycles, and the isochronous path misses five or
six slots each time. A cap of two keeps only two of them, and the path gets
8.6 Gb/s. The cap must cover every slot that a path can miss while one other
packet holds its port, and the iso run checks each isochronous path's rate.

S4, credits after a port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a link reset the partner forgets its earlier grants and grants its
credits again from zero. The scheduler kept its old counts for the port's
paths and then added the new grants, so it could send cells that the partner
had no room for. Now the scheduler clears those paths' credits and ignores
returns until ``egr_ready`` rises, and the partition clears its balances.

S5, partition power in the top's IR run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's IR run had power figures only for the 20 macros (27.2 mW), so it
saw almost no current where the eight partitions draw from the top's grid,
and it would have passed with a grid that is too weak. The run now takes each
partition's full-load power, and the top's own, from the workload run, and
it fails when a macro in the design has no power figure.

S6, multi-cell isochronous packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An isochronous path with one slot in 64 starts an 8-cell packet. If each of
the seven remaining cells waits for the path's next slot, the last one is
granted 7 x 64 = 448 cycles after the first, and the port stays locked to the
path all that time. Now
the remaining cells of a started isochronous packet are granted as tx FIFO
entries free, ahead of bulk cells, and each is charged against the path's
later slots, so the path's long-term rate does not change.

Review of the idle gating
-------------------------

The regional gates that close at idle changed the architecture, so the change
had a review of its own, by working each gate's first edge after idle, each
reset alone and the fixed latencies through the RTL cycle by cycle. It found
one fault.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 10 16 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Bench run
     - Model or flow run
     - Before layout
   * - G1
     - On an idle partition a cell arrives on ``egr_`` with ``egr_wake``
       low in the cycle before. ``egr_valid`` is taken on the free clock,
       but the data register and the tx FIFO write are behind the closed
       gate, so the cell is never stored and its entry never comes back on
       ``egr_free``.
     - minor
     - The top's egress path raises ``egr_wake`` one cycle ahead of every
       cell, so the block cannot meet the case. The interface now states
       that a cell without ``egr_wake`` is lost with its entry. The RTL is
       frozen and unchanged.
     - none; a directed test of the review made the tx FIFO's
       egress-to-storage assertion fire
     -
     - yes

The review found no fault in the first rx word after idle, the transmit
side's one-cycle delay, ring frames that arrive with the gates closed, map
writes, each reset alone, the enables (each from a flop), the event-loaded
counters and balances, scan, or the fixed latencies.

Review of the clock entry
-------------------------

Moving each partition's core gates into the top (specification, section
Partition clock entry) changed the architecture after the freeze, so it was
reviewed from the requirements and the change alone, with small timing runs
of the cells involved. The review found one serious fault and four minor
ones.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 10 16 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Bench run
     - Model or flow run
     - Before layout
   * - K1
     - The partition's constraints give its two clock pins the same
       arrival, and its Liberty view holds no path inside it, so no run
       times a path from a register behind ``core_free_clk`` to one behind
       ``core_clk`` with the pins' real offset. Two ICGx1 cells with
       unequal loads put the gated pin 12 ps (FF) to 27 ps (SS) behind
       the free one, enough to turn +0.6 ps of hold into -11.4 ps.
     - serious
     - Both of a partition's gates are the same cell at the top and each
       drives one pin buffer of the same cell, placed at its pin, so the
       two pins see the same load. The flat run times every path between
       the two pins' registers with the arrivals of the layout.
     - none
     - flat_timing at SS and FF, both modes. In closing-1 the free pin
       still saw the clock 19 to 21 ps after the gated one at SS, because
       repair had left the two gates in different cells, and the flat run
       missed hold by up to 20 ps. The gates are now one cell and kept so,
       and the partition's ECO pads the paths between its two trees for
       the 10 ps that the two gate wires can differ by (run record Flat
       hold, block skew and the partition pins)
     - no
   * - K2
     - With one clock on two pins, the partition's view relates every
       interface arc to both clock pins, with one latency for both, so the
       top checks each arc against the worse pin.
     - minor
     - Kept: the locked limits bind on the one clock ``core_clk``, and the
       error is pessimistic. The flat run times the interface without the
       view.
     - none
     - flat_timing at SS and FF
     - no
   * - K3
     - The outer branches still end in about 0.31 ns edges, now at the
       gates' clock pins, against the cell's 320 ps limit. The slower edge
       also slows the gate by about 23 ps.
     - minor
     - The gates now stand at the ends of the length-matched branches and
       load them with two clock pins each, less than the partition pin did.
       Sign-off's worst clock slew on top-route-7 is 0.278 ns, at a level-2
       buffer's input, against 0.320 ns, so every gate's clock pin has at
       least 42 ps of margin (run record Partition clock entry: benches, placement and mutants, section Top
       layout after the change).
     - none
     - sign-off electrical (slew) of the top, top-route-7 and the closing
       run
     - no
   * - K4
     - If ``core_wake`` took an already delayed copy of ``egr_wake`` for
       the tx FIFO write, that write would slip one cycle.
     - minor
     - The top's held copy opens the edge of the ``egr_`` load and the
       partition's own held copy, registered once more into ``core_wake``,
       the write after it, as in the frozen design (specification, Early
       gates). The bench asserts that each partition's gate is open at
       every ``egr_`` load and tx FIFO write.
     - every run (gate assertion); partition unit bench
     -
     - yes
   * - K5
     - Shift mode must clock the registers behind ``core_free_clk`` too.
     - minor
     - The shift constraints define ``scan_clk`` on both pins, and the
       chains of core_clk take the flops of both.
     - none
     - scan_shift; sign-off timing in shift mode
     - no

The review found no fault in the trunk levels of the 16 new gates, the
enable's setup (about 700 ps to spare at SS) and hold, a cell arriving at an
idle partition, a ring frame, a partition's core reset alone, the top's core
reset, idle power or ``core_wake`` after reset.
