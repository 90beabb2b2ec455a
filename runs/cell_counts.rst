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

=====  ======  ======  ==========
Depth  Cells   Flops   Area (um2)
=====  ======  ======  ==========
12     21,108  9,602   4,309.5
13     22,199  10,157  4,549.9
14     23,068  10,712  4,778.9
16     25,226  11,822  5,245.6
20     28,608  14,061  6,130.2
24     31,952  16,281  7,001.5
=====  ======  ======  ==========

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
placed partition and 82,630 in the placed top (top-place-9), of which
35,339 are buffers of any kind. The section below splits the buffers of a
later placement by where they sit.

Placed and final counts by class
--------------------------------

``make cell_counts`` counts the cells of the placed and the final DEF of
each level, leaving out taps, fill and the blocks, and puts each cell in one
class: clock (buffers, inverters and gates of the clock trees), hold (the
hold repair's ``hold<n>`` and the ECO's ``*_hold<n>`` padding), bus
(repeaters on the ``ing_`` and ``egr_`` nets between a partition's pins and
the first register or logic cell) and logic (the rest, registers
included). We ran it on the layouts of port-route-5 and top-route-6, which
predate the change of the partition's core clock entry::

    make cell_counts OWN_INPUTS=<build of top-route-6> \
      OWN_ARRIVALS_REPORT=<that build>/own_checks/flat/func_SS.rpt

======  =========  =======  =============  ============  ======  =======  =============  =============
Stage   Level      Cells    Bus repeaters  Hold buffers  Clock   Logic    Of it buffers  Bus hold pads
======  =========  =======  =============  ============  ======  =======  =============  =============
placed  partition  24,311   844            0             1,252   22,215   974            0
placed  top        81,640   6,395          0             1,012   74,233   30,040         0
placed  block      276,128  13,147         0             11,028  251,953  37,832         0
final   partition  27,678   844            3,180         1,438   22,216   975            1,037
final   top        92,950   5,903          16,591        1,693   68,763   24,515         2,356
final   block      314,374  12,655         42,031        13,197  246,491  32,315         10,652
======  =========  =======  =============  ============  ======  =======  =============  =============

The block line is the top plus eight times the partition. The placed block
of these runs holds 276,128 cells against the requirement's estimate of
about 194,000 placed cells, and 224,172 synthesized.

Buffers of the placed top
~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier count of 35,339 buffers matches every buffer of the placed
top, not those of the buses alone. The placed top of top-route-6 holds
35,344 buffers and none of them is a hold pad: the top's flow pads hold only
from global routing on (``repair_timing -hold`` and the ECO), and no cell of
the placed database carries a hold name. The buffers are the repair's
(``rebuffer``, ``load_slew``, ``max_length``) and the port buffers. Of them,
5,304 (with 1,091 inverters) are on the ``ing_`` and ``egr_`` nets between
the partitions and the band's first registers. The other 30,040 follow the
band's own bus stages, counted by the register that drives each chain:

=====================================  =======
Driven by                              Buffers
=====================================  =======
``u_ing_select.write_data``            4,080
``u_egr_path.cast_data``               2,948
``u_ing_select.w1_data``               1,618
``scan_en`` port                       1,472
``u_ing_select.w2_data``               1,199
``u_bank<n>.read_data`` (four banks)   1,698
logic cells                            6,578
=====================================  =======

Hold buffers of the final top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold cell is a plain buffer (BUFx2 and BUFx4), and its name is
``hold<n>`` or, for the 26 pads of the ECO, ``scan_input_hold<n>`` and
``crossing_hold<n>``. The final top holds 16,591 of them. Followed to the
first register, macro, partition or port pin behind them, 5,666 pad the
``p<n>_tx_`` outputs, 4,783 the scan inputs of the band's registers, 2,313
the partitions' ``egr_`` pins, 1,493 the SRAMs' inputs, 1,491 the data
inputs of the top's registers and 623 the scan ports and the partitions'
scan inputs. Only 2,356 lie on the bus nets between the partitions and the
band: 2,351 on ``egr_`` and 5 on ``ing_``. Inside the partition, 1,037 of
its 3,180 hold cells are on those nets, 546 ahead of the tx FIFO's input
register and 491 ahead of the ``ing_`` outputs.

The flat run of top-route-6 gives each register's clock arrival at SS. For
every bus bit of the final top, launch is the arrival at the register that
sends it and capture at the register that takes it, a partition's own
register on one side and the top's column stage or egress tap on the other:

========  =====  ==========  ===========  ============  =====================
Bus       Bits   Hold cells  Launch (ps)  Capture (ps)  Capture later (ps)
========  =====  ==========  ===========  ============  =====================
``egr_``  1,034  2,351       453.1        497.9         44.8 (17.6 to 66.9)
``egr_``  1,142  none        454.3        492.9         38.6 (-44.3 to 73.4)
``ing_``  2      5           488.7        470.0         -18.6
``ing_``  2,270  none        496.8        453.7         -43.1 (-71.1 to 66.3)
========  =====  ==========  ===========  ============  =====================

The partitions' registers see the clock about 40 ps after the top's bus
registers, because the partition's tree adds delay behind its gates to
bring its registers to a mean of 250 ps below its pin, into the top's skew
window. ``egr_`` runs from the early side to the late side, so its short
paths from the tap registers under each column need hold pads, and ``ing_``
runs the other way and gains the same margin. In three of the four
columns, the partition with the later clock has more padded bits than its
neighbour across the band:

=========  =============  ===========  ==================
Partition  ``egr_`` bits  Hold-padded  Capture later (ps)
=========  =============  ===========  ==================
u_port0    272            196          49.5
u_port1    272            118          38.6
u_port2    272            4            31.4
u_port3    272            47           51.7
u_port4    272            80           27.1
u_port5    272            214          36.5
u_port6    272            191          44.5
u_port7    272            184          53.0
=========  =============  ===========  ==================

The skew alone does not decide which bits are padded. The bits without
pads see nearly the same skew, so the wire delay of each bit decides which
of them reach the hold margin. Hold is checked at FF, and the flat run writes its
arrivals at SS only, so the figures above are the SS ones. The clock entry
change moves the partition's gates to the top and its registers to a
common latency after the pins, so this table will be taken again on the
first layouts with it.

Hold cells between the bus registers, closing-2
-----------------------------------------------

In the closing run closing-2 (commit ``620a967``) the check failed: 422 of
2,267 ``ing_`` bits found no top register ahead of them. Traced by hand,
``u_port0/ing_data[132]`` reaches ``u_ing_select.w1_data[132]`` through two
repair buffers, the select mux (an AO32 that takes ``u_port0`` and
``u_port4``) and eight hold buffers, nine cells after the mux input. The
check's trace took every cell as a level of logic and gave up after eight.
It also counted as padded only the hold cells on the repeaters at the pin,
so the chains after the select mux were left out of the bus figures, and
the earlier statement that the bus carried few hold pads (16 on ``ing_``,
38 on ``egr_`` at the top) was wrong.

The trace now passes buffers and inverters without counting them as
levels and counts a bit as padded for a hold cell anywhere between its two
registers (commit ``ad85480``). Run on closing-2's layouts and its flat
arrivals at SS, every bit has both arrivals:

========  =====  ======  ==================  ===================  ===========  ============  ==================
Bus       Bits   Padded  Hold cells, top     Hold cells, in the   Launch (ps)  Capture (ps)  Capture later (ps)
                                             partition copies
========  =====  ======  ==================  ===================  ===========  ============  ==================
``ing_``  2,272  2,174   5,913               0                    458.7        485.1         26.4 (1.9 to 71.4)
``egr_``  2,176  1,774   47                  1,792 (224 a copy)   484.6        459.5         -25.2 (-76.3 to 23.0)
========  =====  ======  ==================  ===================  ===========  ============  ==================

(the launch and capture columns are the padded bits'; the 98 unpadded
``ing_`` bits see 17.4 ps and the 402 unpadded ``egr_`` bits -24.0 ps.)

Since the clock entry change, the partitions' registers are the block's
earlier ones on this bus: ``u_ing_select``'s w1 registers see the clock
26.4 ps after the partition registers that launch into them, and the
hold repair puts a chain of about eight BUFx2 after each select mux (5,505
hold cells end at ``w1_data`` D pins and 392 at ``w1_head``). Another
5,414 hold cells of the final top end at the ``p<n>_tx_data`` ports, on the
paths from the partitions' ``tx_data`` outputs through the top. The skew
follows the partition: 13.1 ps for ``u_port0``'s padded bits, 61.4 ps for
``u_port2``'s. This padding sits at the top, not in the ECO, and is not
fixed at its cause. In the same flat run the partitions' core_clk
registers see the clock at 459.6 ps on average (416.9 to 491.5) and the
top's at 483.6 ps (463.4 to 552.7): after the clock entry change the
partitions sit 24 ps early against the top rather than centred on it.
Re-centring them (a later target for the partition's tree, or more delay
on its two branches at the top) would bring both buses' skew near zero;
clocking only the w1 registers earlier would move the same margin onto
their setup paths to the w2 stage. Neither has been tried.

``egr_`` runs the other way and its real capture is 25.2 ps earlier than
its launch, so its bits need no pad at the top (47 there). The 224 hold
cells in each partition copy sit on its ``egr_`` inputs and come from the
partition's own budget: its constraints give those inputs a minimum delay
of zero after the core_clk tree's mean arrival, while the top's launching
register and wire give them more. A minimum input delay taken from the
top's fastest ``egr_`` path would remove them; it has not been tried
either. Both stay open in the pending list (``bus_hold_pads``).
