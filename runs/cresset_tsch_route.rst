cresset_tsch routing and first sign-off
=======================================

Run top-route-1 takes the placed top (``make place-top``, rebuilt from the
netlist of 46,550 cells) through the clock trees of
``cresset_tsch_cts.rst``, global route, detailed route, three ECO rounds on
extracted wires, fill and the GDS with the partitions merged
(``make gds-top THREADS=6``). Repair runs at SS and FF together, in both
modes, with a hold margin of 6 ps, as in the partition.

Global route
------------

The first global route after the trees stalled::

    [INFO GRT-9038] Overflow: 11675 tracks on 11284 gcell edges, 0 edges short of tracks.

after 18 rounds, falling by under 1% a round, and was stopped. It ran with
the partition's layer adjustment of 0.25, which took a quarter of the tracks
from a die whose placement already asked for 124% of easy fill at the bank
macros' pin edges. Without the adjustment the same database routed in five
rounds. The repair on the global routes then found 22,489 nets running into
or over the partitions and macros, and ``repair_design`` buffered them for
sharper edges (24,900 buffers), which no limit asks for. That repair now
waits for the extracted wires of the ECO, where it finds about 3,000 such
nets.

Hold is repaired on the global routes, not behind the trees. The estimate
before detailed routing sees the inner partitions' branches at their
unmatched length, 78 ps early, and the hold repair behind the trees put
10,436 buffers on the partitions' core-side paths.

=====================================  ==============  ==============
Figure                                 first try       top-route-1
=====================================  ==============  ==============
Layer adjustment                       0.25            0
repair_design on the routes            yes             no
Overflow                               11,675 tracks   0
Track use                              stopped         20.2%
Hold buffers                           none yet        16,899
=====================================  ==============  ==============

ECO
---

On extracted wires the routed layout met setup by 10.3 ps and missed hold
by 10 ps. The first round repaired 452 slew misses (5,429 buffers on 3,799
nets) and 1,565 hold ends, and its rerouted nets took setup to -164 ps on
``u_ing_select.w2_valid[0]`` into the buffer manager's free map. The ECO now
runs up to three rounds, each extracting, repairing and routing the changed
nets again::

    eco: round 1, routed setup 10.3 ps, hold -10.0 ps
    eco: round 2, routed setup -164.0 ps, hold 11.4 ps
    eco: round 3, routed setup -17.1 ps, hold 11.8 ps
    eco: final setup -1.1 ps, hold 11.8 ps

Timing
------

Worst slack in ps over SS and FF and both modes, from the flow's own timing
(placement estimate behind the trees, global routes, then the router's
extraction). Hold is not repaired behind the trees.

==================  ========  ========
Stage               setup     hold
==================  ========  ========
Trees, repaired     +37.9     -181.5
Global route        +55.4     +8.5
Routed              +10.3     -10.0
Final               -1.0      +11.8
==================  ========  ========

The final layout by corner and mode:

==========  ========  ========  ========  ========
Mode        setup SS  hold SS   setup FF  hold FF
==========  ========  ========  ========  ========
func        -1.0      +36.1     +379.4    +11.8
shift       +30.0     +40.9     +489.8    +11.8
==========  ========  ========  ========  ========

Two ends miss setup by 1 ps at SS on the router's extraction.

The final layout has 105,961 cells besides fill and taps, 19,021 of them
hold buffers, and 0 router markers. Global routing used 20.2% of the tracks
with no overflow, and detailed routing left no violation.

Run times
---------

With 6 threads, while other runs shared the machine: trees 1 min, repair
behind them 1 min, global route and repair 3 min, detailed route 1.7 min,
ECO 8 min, fill 0.1 min, GDS 0.5 min, picture and trunk report 1 min.

Sign-off
--------

The slack and electrical checks of the layout before the parallel roots
(``--only slack,electrical``, 10 minutes) failed on edges over 0.32 ns at
the level-2 inputs (0.47 ns, see ``cresset_tsch_cts.rst``), on the scan
enable's tree and on long data nets. With three roots and ``repair_design``
in the first ECO round, electrical passes.

The whole sign-off of top-route-1 (``build/signoff/top_full``) passed lock,
size, structure, design, bench, equiv, coverage, rtl, grid, lvs, electrical,
parasitics, corners, macros, power, gatesim, ir, routing, drc and mutants. The
static drop, with the partitions at the 2.172 mW of their own run and the
bumps of ``[power]``, is 1.58% on VDD and 1.40% on VSS, against 2% for the
top. It also passed exceptions, constrained, sdc and goals (write and read
217.7 Gb/s), and gave 63.1 mW of power. The verdict was SIGNOFF FAIL, on:

==============  ==========================================================
Check           Figure
==============  ==========================================================
crossings       110 crossings without a [[crossing]] entry
placement       no verdict: the check stops inside the placement checker
slack           setup -22.9 ps at SS (core_rst_n into u_port3), hold
                -18.9 ps at FF (p3_scan_in[4]), -3.5 ps at TT, shift-mode
                hold -20.1 ps at FF (ring frame request synchronizer)
clocks          clock pin slew 74.5 ps at TT against 60 (22 pins, west end)
record          no row in runs/signoff.csv (run without --record)
levels          open, because the partition's own run is open
==============  ==========================================================

Sign-off reads the worst ends about 22 ps worse than the router's
extraction, in setup into the resets and in hold from ring_clk into core_clk,
as the trunk is read at about the least width there. The ECO now aims setup
30 ps past zero and pads the partitions' scan inputs to 40 ps of hold
(49 delay buffers). Run top-route-2 is that ECO on the routes of
top-route-1; its ``--only slack,electrical`` run passed electrical and left:

==================  ===============  ===============
Item                top-route-1      top-route-2
==================  ===============  ===============
setup/func/SS       -22.9 (31 ends)  -13.6 (1 end)
hold/func/TT        -3.5 (2)         passed
hold/func/FF        -18.9 (10)       -0.1 (1)
setup/shift/SS      -20.6 (1)        -12.7 (1)
hold/shift/TT       -2.5 (2)         passed
hold/shift/FF       -20.1 (31)       -12.4 (21)
==================  ===============  ===============

The crossings entries for the ring frame node, the top's reset synchronizers
and the resets into the partitions are written into the configuration after
that run. ``make gds-top`` now rebuilds top-route-2 (its DEF is byte for
byte the one checked above) and streams its GDS, which has had no whole
sign-off yet.

Not checked here: TT, which only sign-off times, and flat timing into the
partitions.
