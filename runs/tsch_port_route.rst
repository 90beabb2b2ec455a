tsch_port routing, GDS and sign-off
===================================

From the trees of ``tsch_port_cts.rst`` the partition is routed globally on
M2 to M6 (clock trunks from M4 up, every layer derated by 25%), repaired on
the global routes in both modes at SS and FF, routed in detail, checked by
an ECO stage on extracted wires, filled with filler cells and streamed to GDS
by KLayout. Each stage saves a database and a DEF. The flow is repeatable:
a second run from the placed database gave the same final DEF, byte for byte.

Global and detailed route
-------------------------

Global routing ends without overflow, 23.3% of the derated tracks in use::

    Total          1125140        262113           23.30%             0 /  0 /  0
    Tightest area (120.8, 54.7) (123.1, 57.0) um: 80% of what detailed routing can fill

Repair on the global routes added 445 hold buffers and resized 112 cells, and
left setup at +137 ps. Detailed routing took 4 s on 6 threads and ended with
no violation (149,406 um of wire, 266,176 vias). The kit's LEF has no antenna
rules and the library no diode, so the antenna step only checks, and finds
nothing.

ECO on extracted wires
----------------------

The first ECO extracted the routed wires without handing them to the timer,
so its timing (+187.5 ps setup, -27.2 ps hold) and the stage report after it
were read without wires, and its hold repair found nothing to do. Both now
extract for timing. On the wires the final layout keeps +139.3 ps of setup
and +6.6 ps of hold, over the 4 ps at which the ECO would repair hold again,
so the ECO changes nothing on this layout. Its repair branch was tried once
on a copy with a 12 ps target: 975 hold buffers, an incremental route to no
violation, and +11.9 ps of hold, in 9 s. That copy is not kept.

Sign-off slack runs
-------------------

The first routed layout (trees of the first column in ``tsch_port_cts.rst``)
passed our own timing at both corners but failed sign-off's shift-mode hold::

    fail hold/shift/TT: -0.007437 ns, egr_data[46] to u_tx_fifo.input_data[46]$_DFFE_PP_/D; 21 of 21553 endpoints miss
    fail hold/shift/FF: -0.010533 ns, egr_data[46] to u_tx_fifo.input_data[46]$_DFFE_PP_/D; 106 of 21553 endpoints miss

The cause and the fix (gates first behind core_clk, port_clk and ring_clk
roots delayed to core_clk's mean) are in ``tsch_port_cts.rst``. On the layout
that followed, slack and clocks pass, and electrical fails only on
``port_buffers`` (below).

==========================  ===================  ===================
Figure (sign-off)           first routed layout  final layout
==========================  ===================  ===================
Setup WNS, SS               +173.0 ps            +144.3 ps
Hold, func SS / TT / FF     passed               +26.1 / +14.7 / +6.4 ps
Hold, shift FF              -10.5 ps             +6.4 ps
Clock latency (max mean)                         198.5 ps
Clock skew                                       32.2 ps
Port skew                                        19.1 ps
Clock slew (TT)                                  39.3 ps
==========================  ===================  ===================

Our own report on the final layout, from extracted wires, per clock (arrival
at the registers from the pin, ps)::

    corner clock       sinks   min_ps  mean_ps   max_ps spread_ps
    slow   core_clk     5049    170.3    185.6    195.7     25.3
    fast   core_clk     5049     98.1    106.1    113.0     14.9
    slow   port_clk     5042    187.3    194.6    200.3     13.0
    fast   port_clk     5042    109.2    114.0    119.0      9.8
    slow   ring_clk       90    196.4    199.2    202.1      5.7
    fast   ring_clk       90    113.7    114.9    116.3      2.6

Whole sign-off
--------------

The first whole run on the final layout (``build/signoff/port_full``) passed
24 checks and failed three:

``electrical``
    ``port_buffers``: core_clk meets the two clock gates with no buffer.
    That is the plan of record. The requirements put every regional gate
    within two buffer levels of the top's root, and the top's root and
    level-2 buffers are those two. It stays open in ``signoff/pending``.

``gatesim``
    0 of 24 items, on the synthesized netlist as well as on the final one.
    From a random or all-ones start, a port's tx outputs showed a packet at
    its first port_clk edge while its reset was still asserted (port 3 at
    2.9 ns), which the bench counted. The bench has since judged tx words
    only out of reset.

``record``
    ``runs/signoff.csv`` had no row for the partition.

The second whole run, with ``--record`` and the same layout, ended OPEN::

    SIGNOFF OPEN tsch_port (not signed off): 24 passed; open: gatesim, electrical

gatesim passed every run that finished, on both netlists. On the final
netlist ``random.seed3`` found no verdict within 20 minutes while other
sign-off runs shared the machine, and the runs queued behind it were not
started (17 of 24 items). ``random.seed1`` needed 1,072 s of wall time for
578 s of processor time. With ``patience = 2`` in the configuration, a
gatesim run alone (``build/signoff/port_gatesim``) passed all 24 items in
40 minutes, so only ``electrical`` stays open. The final DEF was written
again by a make call during the second whole run, byte for byte the same.

DRC ran the flow's deck on 36 of the 98 windows with no violation (16,808
markers in rules that stock blocks break too are not judged). IR drop is
0.88 mV (0.13%), power 2.17 mW on the bench's workload, cell area 5,639 um2
and utilization 62.8% without the taps (63.2% with them, as sign-off counts).

==================  =========  =========  =========
Figure              placed     trees      final
==================  =========  =========  =========
Cells               24,135     25,922     26,367
Cell area (um2)     5,391.5    5,603.3    5,639.0
Utilization         60.1%      62.4%      62.8%
Hold buffers        0          1,713      2,158
Clock buffers       0          186        186
==================  =========  =========  =========

Not checked by us: TT in our own flow (sign-off times it), flat timing with
the top, and the scan chains, which sign-off does not trace.
