Cell counts at the first synthesis
==================================

Both levels are synthesized at SS with LVT and RVT cells, registers kept by
name, and clock gates inferred on register groups of eight bits or more
(``make tsch_port-synth``, ``make cresset_tsch-synth``). The partition's FIFO
depth was then set to bring the partition nearest the planned 22,000 cells.

PORT_FIFO_DEPTH
---------------

Each depth step adds about 1,080 cells to a partition (two FIFOs of about 270
bits per entry, with their read multiplexers). These counts come from
synthesis runs of the partition alone at each depth, with the flow's settings.

=====  ======  =====  ==========
Depth  Cells   Flops  Area (um2)
=====  ======  =====  ==========
12     21,108  9,602  4,309.5
13     22,199  10,157 4,549.9
14     23,068  10,712 4,778.9
16     25,226  11,822 5,245.6
20     28,608  14,061 6,130.2
24     31,952  16,281 7,001.5
=====  ======  =====  ==========

Depth 13 is nearest 22,000 and is the depth in ``tsch_pkg``. The flow's own
synthesis of the final partition RTL at depth 13 gives 21,986 cells.

Levels
------

=========================  ========  =========  ===============================
Level                      Planned   Measured   Run
=========================  ========  =========  ===============================
tsch_port (each)           22,000    22,224     flow synthesis, depth 13, RTL
                                                freeze
cresset_tsch (own cells)   18,000    46,380     flow synthesis, partitions and
                                                macros as black boxes, RTL
                                                freeze
Block total                194,000   224,172    8 x 22,224 + 46,380
=========================  ========  =========  ===============================

These are the counts of the frozen RTL. Before the regional gates were made
to close at idle the partition had 21,986 cells and the top 46,522 (the first
synthesis of the top gave 47,288 before the last scheduler and datapath
changes). The partition lands on its plan. The top is
2.6 times its planned size and takes the block 16% over the planned total. Most of the top is the buffer
manager (about 22,000 cells: the 1,024-bit free list with its per-bank
candidates, per-path state with precomputed count updates, per-partition
records of open packets, and the link write queues), the ingress select with
its registered column and half-band stages (about 6,600), the register node
with 64 calendar slots and 16 path words (about 6,000) and the scheduler
(about 7,200). The locked bound for the top's synthesized netlist is
1.5 x 36,000 = 54,000 cells, so the size check passes, but the gap to the
plan is open.

After placement the counts grow by repair buffers: 24,135 cells in the
placed partition and 82,630 in the placed top, of which 35,339 are buffers
on the 256-bit ingress and egress buses that cross the band.
