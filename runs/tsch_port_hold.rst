tsch_port hold buffers, clock entry and utilization
===================================================

Port-route-5 ended at 64.1% utilization (floorplan_targets) against the
specification's 58%, with 3,180 hold buffers. These runs sort those buffers
by cause, remove the causes that the flow can remove, and take the partition
through the clock entry change, in which its core gates moved to the top.
All ran with ``THREADS=6``. Figures are at SS unless marked, from the flow's
own reports (parasitics estimated at the tree stage, extracted at the end).

Hold buffers by class
---------------------

``make tsch_port-hold-report`` classes every hold buffer by the worst hold
path through it, over both modes at SS and FF, and names the stage that
inserted it from the buffer names in each stage's DEF. A second run of
port-route-5's flow from the same inputs gave the lead's final DEF byte for
byte, and on it the report reads:

==============================  =====  =====  =====  =====  =====  ========
Class (binding mode)            tree   shift  grt    eco    total  um2
==============================  =====  =====  =====  =====  =====  ========
shift mode, between domains     0      654    39     221    914    71.8
rx inputs (func)                505    0      103    0      608    58.6
scan chains, Q to SI (func)     310    13     180    86     589    43.5
core inputs (func)              545    0      0      4      549    50.5
``ing_`` outputs (shift)        0      281    117    93     491    36.9
ring inputs (func)              10     2      1      2      15     1.2
within a domain (func)          2      7      0      0      9      0.7
scan inputs (func)              1      0      2      2      5      0.4
all                             1,373  957    442    408    3,180  263.5
==============================  =====  =====  =====  =====  =====  ========

The two shift-mode classes come from the shift mode's single clock. Between
domains are the functional paths between port_clk, core_clk and ring_clk
registers, which scan_clk times as one clock. The ``ing_`` outputs count
from the mean arrival of all scan_clk registers, which the roots' delay
buffers had put above the core_clk registers that drive them. The rx inputs
hold 60 ps from the port_clk pin against capture registers at about 260 ps.
The core inputs hold 0 ps from the core_clk mean against registers that sit
around it with 5% derates on each side. Scan chains are the Q to SI links
between neighbours in a chain that hang on different leaves.

Shift mode: scan flops' D pins
------------------------------

While scan_en is high every scan flop takes SI, so nothing at its D pin is
captured. The kit's SDFH has D hold arcs conditioned on SE low and one more
without a condition, and the timer keeps that one under case analysis. The
shift constraints now cut hold at the scan flops' D pins, from registers
only. The first version cut it from everything, and early sign-off failed
it::

    fail port_hold: 343 ports are timed against a clock for setup, with hold cut
      (give an asynchronous one a set_max_delay): egr_bytes[0], egr_bytes[1], ...

With ``-from [all_registers]`` early sign-off passes constrained and
exceptions (3 of 3), and notes that this false path inside one clock needs
the project's proof. The proof is the scan shift simulation of the final
netlist, which shifts all 6 chains through with scan_en high (port-route-8,
``make scan_shift-port``). At the tree stage the hold buffers fell from 2,330
to 1,666, all 654 between domains gone.

Roots of port_clk and ring_clk
------------------------------

The delay buffers at the port_clk and ring_clk roots, up to core_clk's mean,
served shift mode's paths between domains, which are no longer held. They
are gone, and the tree's root buffer moves to each pin as its pin buffer.
port_clk's registers now sit at 201 ps at the tree stage instead of 239 ps,
and the ``ing_`` outputs no longer need any shift-mode buffer. The core
inputs take their hold buffers in either mode, so that class stays.

===========================  ============  ============  ============
Tree stage, frozen RTL       port-route-5  D pins cut    roots freed
===========================  ============  ============  ============
Hold buffers                 2,330         1,666         1,401
of these in the shift step   957           293           8
port_clk mean                238.5 ps      238.5 ps      200.9 ps
Setup WNS                    +119.2 ps     +119.2 ps     +119.2 ps
Hold (FF)                    +6.2 ps       +6.2 ps       +6.2 ps
===========================  ============  ============  ============

Receive capture branch (tried, not kept)
----------------------------------------

The 76 registers and clock gates that the rx inputs reach were moved off
their leaves onto branches of their own on the pin buffer's net (one BUFx8
per 16 of them along the edge), padded to a lead ahead of port_clk's mean.
Without padding they see the clock at 85 to 95 ps. A first try with one
BUFx4f for all 76 gave 268 ps edges. Every lead saved rx buffers and cost
as many on the capture registers' own loads, chiefly ``in_data`` into
``word_data`` (64 direct paths) and their chain neighbours::

    lead     rx inputs  scan chains  within domain  all    port_clk spread
    0 ps     490        332          35             1,408  30.4 ps
    20 ps    423        354          68             1,397  47.6 ps
    40 ps    349        370          107            1,380  73.2 ps
    80 ps    221        412          217            1,404  109.8 ps
    120 ps   97         470          365            1,488  138.3 ps

The hold that the rx inputs lack is the latency of the receive side's whole
tree, and only a shallower tree removes it. The tree builder put port_clk's
deepest register at 218 to 237 ps for every setting tried: slew aims of 60
and 80 ps, BUFx8 to BUFx24, clusters of 64 sinks up to 80 um, ICGx8DC
regional gates and copies of gates. Its depth is the pin buffer, the
regional gate, three buffer levels and the inferred gate. The branch is
therefore not in the flow, and the rx inputs keep about eight buffers each.

Port-route-6: frozen RTL to GDS
-------------------------------

The flow of commit ``4cbabdb`` (the changes above, before the clock entry
RTL) routed with no router marker and no overflow, and the ECO found hold
at +6.0 ps, over its 4 ps trigger.

=========================  ============  ============
Hold class                 port-route-5  port-route-6
=========================  ============  ============
shift mode, between        914           0
rx inputs                  608           579
scan chains                589           551
core inputs                549           595
``ing_`` outputs, shift    491           0
others                     29            39
all                        3,180         1,764
area                       263.5 um2     146.5 um2
=========================  ============  ============

Clock entry: port-route-7 and port-route-8
------------------------------------------

After the clock entry RTL, the partition takes core_clk and core_free_clk
from the top's two gates. Each pin's root buffer moves to its pin and is
sized to BUFx16f on both pins, so that the top's gates see equal loads.
Each pin's registers are then padded on their own to ``PORT_CORE_LATENCY``
(170 ps, late arrival at the tree stage)::

    core_clk: 4987 registers, mean arrival 170.1 to 170.1 ps with 0 delay buffers, against 170.0 ps
    core_free_clk: 64 registers, mean arrival 128.2 to 166.0 ps with 1 delay buffers, against 170.0 ps

Sign-off reads those registers at 143.8 ps on average at SS (port-route-8),
about 26 ps under the flow's target, as 250 ps had become 211 ps before. A
target that sign-off is to see needs that offset.

The floorplan sized the core from the netlist, and the new netlist would
have grown the die to 142.2 x 72.9 um (10,369 um2) against the locked
9,402.2 um2. The floorplan now takes the frozen core of 133.866 x
66.960 um.

The new RTL synthesizes 12% larger: 29,455 cells and 5,009.0 um2, against
22,219 and 4,460.9 um2. Synthesis infers 621 clock gates instead of 1,248::

    [SEQ-011] module tsch_port: 621 clock gates for 4873 bits, of which 0 keep a multiplexer;
      no gate for 42 bits in small sets and 3740 with a late or untimed enable

Every register on the ``core_clk`` pin lost its gate (``u_tx_fifo.data``
3,328 bits, ``input_data``, ``next_data``, ``ing_data``, the ring node's
core side), and keeps an enable multiplexer instead, while the port_clk
registers keep theirs. Defining core_free_clk as a clock of its own, leaving
it out of the clock, or a period of 1,300 ps changed the count little (3,484
to 3,740 bits). The placed cells fill 66.8% of the frozen core before the
trees, so the floorplan check of ``make test`` fails on the placed
partition (67.1% against 58% within 4 points). Sign-off's power on the
workload rose from 1.15 to 2.56 mW (port-route-7), of which the sequential
cells from 0.27 to 1.56 mW.

Sign-off without gatesim and mutants on port-route-7 passed 23 checks and
failed three::

    FAIL  structure    5 of 6 items passed
            fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers":
            scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row tsch_port:electrical:port_buffers: remove the row
    FAIL  record       15 of 23 items passed

The new netlist drives the tied scan outputs through buffers. Stitching
took the ports off those nets and removed only tie cells, so six buffers
kept driving nets that still bore the ports' names, and sign-off's netlist
joined them with the ports. Stitching now removes such buffers too. The
port_buffers row is gone from the pending list, since every switching input
now has its buffer. Record fails on figures that the new RTL moved (cells,
area, power, endpoints) and on the new exception, and needs a whole run with
``--record``. Port-route-8, with the stitching fix, passed all 21 checks
that ran (bench, coverage, power and ir passed on port-route-7 and were not
run again)::

    SIGNOFF PARTIAL tsch_port (not signed off): 21 passed; not run: bench, coverage, mutants, gatesim, ...

======================  ============  ============  ============  ============
Final figure            port-route-5  port-route-6  port-route-8  port-route-9
======================  ============  ============  ============  ============
RTL                     frozen        frozen        clock entry   clock entry
Synthesis               plain         plain         plain         wrapped
Setup WNS (SS)          +151.0 ps     +144.5 ps     +114.7 ps     +149.8 ps
Hold (FF, both modes)   +9.1 ps       +6.0 ps       +7.6 ps       +4.9 ps
Global route overflow   0             0             0             0
Router markers          0             0             0             0
Hold buffers            3,180         1,764         1,500         1,658
Logic cells (um2)       5,229.9       5,229.8       5,767.0       5,230.0
Repair buffers (um2)    121.6         121.1         180.7         123.4
Port buffers (um2)      56.2          56.4          55.4          56.2
Clock buffers (um2)     42.6          41.4          47.0          43.3
Hold buffers (um2)      263.5         146.5         120.2         132.6
Utilization             64.1%         62.8%         69.2%         62.7%
core_clk mean / spread  211.4 / 22.3  211.7 / 22.0  144.6 / 13.0  161.3 / 20.5
port_clk max / spread   234.7 / 14.6  197.9 / 12.7  202.3 / 19.4  199.3 / 22.5
ring_clk mean           223.5 ps      90.3 ps       91.1 ps       73.8 ps
======================  ============  ============  ============  ============

Clock figures are arrivals at the registers from the pins, midway between
early and late, on the flow's extracted wires. Utilization is
floorplan_targets on each final DEF, taps counted. In port-route-8 the hold
classes are rx inputs 546, scan chains 484, core inputs 410, within a
domain 38, scan inputs 14 and ring inputs 8 (port-route-7, before the
stitching fix moved the placement: 599, 447, 264, 29, 14 and 8). On
sign-off's parasitics (port-route-8) setup is +117.9 ps and hold +8.2 ps,
clock slew 41.4 ps at TT, and the own clock_tree check gives core_clk 161.3
ps insertion with 13.1 ps of skew and port_clk 222.1 ps with 23.3 ps.

The logic alone fills 58.3% of the core on the frozen RTL and 64.3% on the
new one. With the taps, the port buffers, the trees and the repair buffers
of timing-driven placement, port-route-6 would reach 61.2% with no hold
buffer at all. Timing-driven placement without kept repair
(``-keep_resize_below_overflow 0``) left 108 repair buffers instead of
1,341, and ``repair_design`` then added 816 for fanout and slew, 112 um2
against 121, so that was not kept either.

Port-route-9: wrapped synthesis
-------------------------------

Synthesis of the partition now runs inside a wrapper that makes both core
clock pins from one port (tools notes), and gives 22,219 cells and 4,460.9
um2 again, 58.0% of the frozen core with scan flops counted. With the gates
back, core_clk's own tree reaches 194.1 ps at the tree stage, past the
170 ps target, and only core_free_clk is padded::

    core_clk: 4987 registers, mean arrival 194.1 to 194.1 ps with 0 delay buffers, against 170.0 ps
    core_free_clk: 64 registers, mean arrival 137.0 to 173.9 ps with 1 delay buffers, against 170.0 ps

Padding core_free_clk on to core_clk's 194 ps instead (port-route-10, two
delay buffers, 191.3 ps) took the hold buffers from 1,658 to 1,879, the core
inputs' from 528 to 717, and was dropped. In this run 1,658 hold buffers
remain: rx inputs 537, core inputs 528, scan chains 487, within a domain 67,
``ing_`` outputs in shift mode 26, ring inputs 8 and scan inputs 5. The ECO
read hold at +4.9 ps, over its 4 ps trigger. Estimating the trees' wires
from the extraction rules (``set_extraction_rules_file``) instead of M5 at
the tree stage (port-route-11) gave 1,318 hold buffers there but 2,197 by
the end, the ECO's round included, and was dropped as well.

The rx inputs bind at SS, not at FF: before repair ``rx_data[0]`` misses
hold by 148.8 ps at SS and by 65.9 ps at FF, because the 60 ps input delay
does not scale with the corner while the tree does. On the final layout the
hold buffers that remain carry more than they need. With extracted wires,
537 of them sit on paths with over 40 ps of hold slack at every corner and
mode (521 of those on ``rx_data`` into ``in_data``), and a count along each
path puts 369 of the 1,658 above an 8 ps margin. The trees reach the
registers 7 to 16 ps earlier once extracted than as estimated at the tree
stage (port_clk 201.9 ps, then 189.6 ps).

Sign-off without gatesim and mutants (``build/so_port9``) passed 25 checks
and failed record alone, on figures that the layout moved (cell area
5,585.6 against 5,713.9 um2) and on the new exception::

    FAIL  record       20 of 23 items passed
            fail cell_area_um2: 5585.6, recorded as 5713.9 (within 114)
            fail excepted_endpoints: 12263, recorded as 2526 (within 0.02)
            fail exceptions: 15, recorded as 14 (within 0.02)
    SIGNOFF FAIL tsch_port (not signed off): 25 passed; failed: record; ...; not run: mutants, gatesim

Setup is +151.4 ps and hold +5.3 ps (func, FF), power 1.15 mW and IR drop
0.095%. Sign-off puts the registers' mean arrival at 161.1 ps for core_clk,
189.5 ps for port_clk and 73.4 ps for ring_clk at SS, clock slew at 38.9 ps,
and passes clocks 16 of 16. The own clock_tree check on the same parasitics
gives core_clk 184.8 ps of insertion with 26.2 ps of skew and port_clk 218.1
ps with 24.1 ps, and floorplan_targets 62.7%. The placed partition passes the
floorplan check of ``make test``, and scan shift passes 6 of 6 chains.

Delay cells and chains by leaf: port-route-12 and port-route-13
---------------------------------------------------------------

The rx chains were strings of BUFx2 and BUFx4, the cells that repair had.
The kit's delay cells HB1xp67 to HB4xp67 fall under the fractional-drive
pattern of ``DONT_USE_CELLS``, so hold repair alone now frees them. At SS an
HB4xp67 delays about 67 ps for 0.102 um2, a BUFx2 about 24 ps for 0.073 um2.
Repair also resized about 300 port buffers into HB1xp67 and HB2xp67 in
place of new cells. Routing stayed clean, and sign-off passed DRC and the
rest of the 23 checks run on port-route-12 (setup +174.2 ps, hold +5.7 ps,
power 1.10 mW).

On port-route-12, 655 hold buffers still sat on scan links, all of them
between flops on different leaves, and none on the 3,124 links within a
leaf. The chains are stitched by location before the trees stand. The tree
stage now orders each chain again so that the flops of a leaf follow each
other, the leaves in the order in which the chain first reached them, and
moves SI pins that sat behind a buffer or inverter of the QN net onto the
net itself. The six chains cross 10 to 327 leaves each. Scan shift passes 6
of 6 chains on port-route-13, global routing uses 26.1% of the tracks
instead of 23.9%, and sign-off counts 167,309 um of wire instead of 152,341.
Sign-off passed all 21 checks run on port-route-13 (setup +174.1 ps, hold
+7.4 ps, clock slew 38.8 ps, mean arrival at SS 161.8 ps for core_clk and
190.0 ps for port_clk). The own clock_tree check gives core_clk 185.9 ps of
insertion with 27.1 ps of skew and port_clk 218.1 ps with 23.3 ps.

=======================  ============  =============  =============
Hold class               port-route-9  port-route-12  port-route-13
=======================  ============  =============  =============
rx inputs                537           180            244
core inputs              528           299            374
scan chains              487           655            170
``ing_`` outputs, shift  26            64             102
within a domain          67            66             83
others                   13            12             23
all                      1,658         1,276          996
area                     132.6 um2     82.9 um2       66.2 um2
Port buffers             56.2 um2      51.8 um2       51.5 um2
Setup WNS (SS)           +149.8 ps     +171.2 ps      +172.1 ps
Hold (FF)                +4.9 ps       +6.6 ps        +7.2 ps
Utilization              62.7%         62.1%          61.9%
=======================  ============  =============  =============

Port-route-14: current RTL
--------------------------

After the rx FIFO's port reset fix the partition synthesizes to 21,877
cells and 4,451.2 um2. The same flow takes it to GDS with no router marker
and no overflow, and ends at 62.1% (floorplan_targets) with 945 hold
buffers in 64.2 um2: rx inputs 355, core inputs 261, scan chains 152,
``ing_`` outputs in shift mode 126, within a domain 25, and 26 others.
Repair buffers of placement take 157.7 um2 here, 34 more than in
port-route-13. The core_clk pin's registers reach 187.6 ps at the tree stage
with no delay buffer, core_free_clk's 69 are padded from 107.3 to 167.0 ps
with two.

Sign-off without gatesim, mutants, bench and coverage passed 23 checks and
failed record, on the figures that the flow moved and the new exception::

    FAIL  record       10 of 14 items passed
            fail cell_area_um2: 5538, recorded as 5713.9 (within 114)
            fail excepted_endpoints: 12268, recorded as 2526 (within 0.02)
            fail exceptions: 15, recorded as 14 (within 0.02)
            fail wire_length_um: 1.682e+05, recorded as 1.5432e+05 (within 3.09e+03)

===============================  ============  =============  =============
Figure                           port-route-5  port-route-14  port-route-16
===============================  ============  =============  =============
Setup WNS, sign-off              +158.2 ps     +150.2 ps      +149.4 ps
Hold, sign-off                   +5.6 ps       +7.5 ps        +4.8 ps
Hold buffers                     3,180         945            417
Hold buffer area                 263.5 um2     64.2 um2       32.7 um2
Utilization (floorplan_targets)  64.1%         62.1%          61.8%
core_clk mean arrival, SS        210.9 ps      155.7 ps       155.8 ps
port_clk mean arrival, SS        225.3 ps      190.9 ps       190.7 ps
ring_clk mean arrival, SS        222.6 ps      84.0 ps        84.1 ps
Clock slew, TT                   39.5 ps       38.7 ps        38.7 ps
core_clk insertion / skew        ..            181.4 / 31.6   181.4 / 31.2
port_clk insertion / skew        ..            218.0 / 17.3   217.7 / 16.8
Power                            1.15 mW       1.14 mW        1.13 mW
IR drop                          0.144%        0.118%         0.119%
===============================  ============  =============  =============

Arrivals, slew, power and IR drop are sign-off's figures, insertion and skew
the own clock_tree check's on sign-off's parasitics (not run on
port-route-5). The ``ing_`` outputs bind in shift mode because the core_clk
registers (about 156 ps) sit below the mean of all registers there, which
port_clk's (about 191 ps) lift.

Hold that is met stays: port-route-15 and port-route-16
-------------------------------------------------------

On port-route-14 the global-route stage added 565 hold cells, 180 of them on
rx inputs that already met hold. ``rx_data[20]`` into ``in_data[20]``, for
one, had +67.8 ps at FF and +151.6 ps at SS on the global routes, and took
three more cells there. The repair found 3 ends under its margin, but by
default it also keeps slack in hand at ends that meet it::

    final |      80 |     560 |            0 |    +0.6% |   7.532 |   0.000 | u_rx_fifo.ing_data\[34\]$_DFFE_PP_/SI

On the final layout 341 hold cells sat on ``rx_data`` paths with over 40 ps
of hold slack at every corner and mode, most with 60 to 80 ps. Repair at
global route and in the ECO now pads only the ends that miss
(``-hold_missed_only``), and global route added 11 cells in port-route-15.
The tree stage keeps its default: with the option there too, hold came out
of detailed routing at +2.8 ps, and the ECO then added 575 cells (921 in
all).

Port-route-15 left hold at +6.2 ps after the ECO (5 cells), and sign-off
read +4.0 ps at FF, 2 ps under the ECO's own extraction. The ECO now pads
the ends under 8 ps up to 8 ps, and port-route-16 ends at +8.1 ps with 26
cells from the ECO, 417 in all (32.7 um2): rx inputs 175, core inputs 140,
scan chains 70, and 32 others. Scan shift passes 6 of 6 chains. Sign-off
(the same 24 checks as on port-route-14) passed 23 and failed record on the
same four figures, and read hold at +4.8 ps, on ``egr_data[26]`` into
``u_tx_fifo.input_data[26]``: the core inputs count from the register
nearest the mean, which sign-off picks at each corner and our session for
all corners at once. Utilization is 61.8% (floorplan_targets); the table in
the section before compares the run with port-route-5.

The ``egr_`` minimum from the top: egr-1
----------------------------------------

The core inputs kept 224 hold cells in closing-3's partition (``make
tsch_port-hold-report`` on its final layout), on the ``egr_`` words into
the tx FIFO's input registers. The constraints gave those inputs a minimum
delay of 0 ps after the partition's mean core_clk arrival, as if the top
launched them with no clock-to-output and no wire at the partition's own
edge. The top launches them from its column-stage registers, which see the
clock later than the partition's (run record Cell counts, section Hold
cells between the bus registers). Timed flat at FF on closing-3's layouts
with sign-off's parasitics, the earliest ``egr_`` bit reaches each
partition's pin this long after that partition's mean register arrival:

=========  ==========  =========  =========  =========  =========  =========  =========  =========
Mode       u_port0     u_port1    u_port2    u_port3    u_port4    u_port5    u_port6    u_port7
=========  ==========  =========  =========  =========  =========  =========  =========  =========
func       34.8 ps     36.8 ps    81.6 ps    37.5 ps    37.0 ps    22.1 ps    16.8 ps    22.1 ps
shift      113.9 ps    106.5 ps   139.0 ps   114.6 ps   108.2 ps   93.6 ps    96.4 ps    98.8 ps
=========  ==========  =========  =========  =========  =========  =========  =========  =========

The ``egr_`` inputs now take a minimum delay of 10 ps in both modes, which
leaves the top 6.8 ps of the worst figure (commit ``b595cde``); ``ing_take``
keeps 0 ps. The partition's layout (run egr-1, 8 threads, from closing-3's
stages) then reads:

================================  ================  ================
Figure                            closing-3         egr-1
================================  ================  ================
Core-input hold cells             224               96
All hold cells (hold report)      537               407
Hold cell area                    42.2 um2          31.5 um2
Placed cells                      24,711            24,581
ECO setup / hold                  +129.9 / +8.1 ps  +133.6 / +8.1 ps
Utilization (floorplan_targets)   61.5%             61.4%
================================  ================  ================

96 hold cells stay on the core inputs; they were not traced further. The
top built on egr-1's views
had no hold cell ending at a partition's ``egr_`` pin, as before; it came
out with 15,118 hold cells against hold-4's 12,842. Traced from each hold
cell to the register pin its chain ends at, the difference sits on scan
links inside the band's units (``u_buf_mgr``, ``u_sched`` and
``u_ring_node`` SI pins, 620 more together) and on ``u_sched`` and
``u_ring_node`` D pins (273 more), paths that the ``egr_`` budget does not
touch: the top's placement and its scan order follow the partition's
views, and its hold padding moved with them.

Open
----

- The 58% target is out of reach: the logic alone fills 58.3% of the core,
  and port-route-16 ends at 61.8% (61.4% with no hold buffer at all). The
  repair buffers of timing-driven placement (157.7 um2, 1.8 points) are the
  largest share after the logic.
- The rx inputs still need about 150 ps of delay each at SS (175 delay cells
  in port-route-16), set by the depth of the port_clk tree.
- The core inputs other than ``egr_`` hold from 0 ps at the core_clk mean;
  the ``egr_`` inputs hold from 10 ps (egr-1), and 96 cells stay on them.
- core_clk's own tree (188 ps at the tree stage, 156 ps at sign-off) is past
  the 170 ps target, which only pads.
- The whole sign-off, the own checks and the release runs have since run on
  egr-1's layouts in the closing run closing-5, which renewed the recorded
  figures and passed at both levels (run record Fourth and fifth closing
  runs).
