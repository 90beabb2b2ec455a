tsch_port area recovery
=======================

The partition's core is fixed at 133.866 x 66.96 um (8,963.7 um2), and the
specification asks for 58% utilization of it, which leaves 5,199 um2 for
cells and taps. Closing-5 routed 5,501.8 um2 (61.4%), so about 303 um2 had
to go without cutting function or taking a flop off its scan chain. Three
runs took the partition to 5,233.5 um2 (58.4%). The last 34 um2 were not
found, and the section on what 58% would need says why.

All runs used ``THREADS=4``, went to GDS with ``make gds-port`` and were
judged by ``signoff run signoff/tsch_port.toml --only slack,electrical,clocks
-j 4``. Their build folders are kept beside the build as ``runs/area-1`` to
``runs/area-3``, with the sign-off reports in ``so-area-1`` to ``so-area-3``
and closing-5's in ``so-closing5``.

Area by class
-------------

``make tsch_port-area`` runs ``scripts/area_classes.py`` on the routed DEF.
It sorts every instance by master and name and fails on one that no rule
takes (``make tsch_port-area-bad``). Fill and decap are left out, as in the
utilization check. Port buffers are the ``input`` and ``output`` cells of
``buffer_ports``, including those that hold repair later swapped for HB delay
cells. Closing-5 comes from a rebuild that gave its DEF byte for byte.

===================  =========  =======  =======  =======  ======  ========
Class (um2)          Closing-5  area-1   area-2   area-3   Change  area-3 %
===================  =========  =======  =======  =======  ======  ========
scan flops           3,684.8    3,684.8  3,684.8  3,684.8  0.0     41.11
other registers      2.3        2.3      2.3      2.3      0.0     0.03
clock gates          351.6      349.1    188.7    180.8    -170.8  2.02
combinational logic  1,185.5    1,177.2  1,175.3  1,168.9  -16.6   13.04
taps                 32.7       32.7     32.7     32.7     0.0     0.36
port buffers         52.7       52.4     53.0     53.0     0.3     0.59
clock-tree cells     37.6       41.9     27.4     27.4     -10.2   0.31
repair buffers       122.3      120.0    102.7    55.9     -66.4   0.62
hold cells           32.3       30.1     27.7     27.7     -4.6    0.31
total                5,501.8    5,490.5  5,294.6  5,233.5  -268.3  58.39
===================  =========  =======  =======  =======  ======  ========

The scan flops alone are 41% of the core. SDFHx1 is the kit's smallest scan
flop, and 737 um2 of it is the scan mux that the swap from DFFHQNx1 adds.

Runs
----

The run table gives each run's area without the taps, as for closing-5.

=========  ====================================================  ==========  ======  ========
Run        Change                                                Cells um2   Core %  Gain um2
=========  ====================================================  ==========  ======  ========
closing-5  release 1.1                                           5,501.8     61.38
area-1     scan_en tree by location, no buffering in the placer  5,490.5     61.25   11.3
area-2     at most 16 registers per clock gate, no DC gates      5,294.6     59.07   195.9
area-3     downsizing stage on the routed database               5,233.5     58.39   61.1
=========  ====================================================  ==========  ======  ========

Repair buffers
--------------

Closing-5's 1,336 repair buffers were all inserted during placement, by the
buffering passes that timing-driven placement runs and keeps. We followed
each one back to the first cell that is not a repair buffer:

* 573 buffers (53.4 um2) hang below the ``scan_en`` input buffer. The
  enable reaches 11,360 pins (every scan flop and clock gate), and the placer
  buffered it for delay, at about 20 pins a buffer.
* 763 buffers (69.0 um2) sit on 329 other nets. Most are the FIFO read
  selects, each an inverter driving 250 to 280 mux pins, followed by the
  read select registers and the reset synchronizer outputs.

Without the placer's passes, ``repair_design`` alone reports what the limits
need. The binding limits are the library's 320 ps slew and its output
capacitance limits, since neither the SDC nor the limits file sets a slew or
fanout limit of its own::

    [INFO RSZ-0034] Found 182 slew violations.
    [INFO RSZ-0036] Found 24 capacitance violations.
    [INFO RSZ-0038] Inserted 452 buffers in 230 nets.

Sign-off holds scan_en constant in both modes, so its tree only has to meet
the limits. Placement now splits its loads by location into groups of at
most 96 pins, each driven by a BUFx8 (about 220 ps of slew at SS by the
placement estimate), and repair buffers the net above them. With 16-bit gates
the tree came to 23.3 um2 at placement. The placer's passes are off (``-keep_resize_below_overflow
0``) because they buffer scan_en before the tree can be built.

Area-1 gained only 11 um2, because setup repair after the tree then resized
1,676 cells (909 up) and added 164 buffers, with slack in hand. In closing-5
the placer's passes had done that work earlier. We tried skipping setup
repair wherever no end misses (run area-1a, not kept). That left 5,443.9
um2, but the ``ing_take`` paths into the clock gates lost 98 ps (133.6 to
35.3 ps at SS in the flow's report), which would have reached the top
through the views. The flow
keeps its setup repair, and the downsizing stage below takes the extra area
back away from the ports.

Clock gates
-----------

Synthesis had split the enables into 1,249 gates of about 8 bits, and the
tree stage sized nearly all of them to ICGx2 and larger. Capping each gate at
16 registers (``PORT_GATE_MAX_BITS``) halves the count. The tree builder
then picked the DC gates (0.70 um2) for 290 of the 634, so they are now kept
from every stage after placement, and ICGx3 to ICGx5 do the same job.

These runs used closing-5's flow with the DC gates kept out:

==================  =====  =========  ========  ===============
Registers per gate  Gates  Gates um2  Tree um2  Total um2 (run)
==================  =====  =========  ========  ===============
no cap (about 8)    1,251  346.5      40.1      5,498.0 (g8d)
16                  634    188.5      26.9      5,322.6 (g16d)
24                  475    135.2      135.1     5,387.3 (g24d)
32                  349    99.2       132.3     5,355.8 (g32d)
==================  =====  =========  ========  ===============

At 24 and 32 bits no gate without a DC variant meets the tree's 60 ps slew,
so the builder put buffers behind the gates. A cap of 20 came to 5,231.4 um2
in the final flow (run p18), 2.1 um2 under area-3, but with 32.0 against
25.3 ps of core_clk spread at SS, so 16 stays. The netlist
with 16-bit gates passed ``make tsch_port-equivalence``.

Other synthesis settings gained nothing. The area goal saved 0.07 um2, high
effort added 12 um2, a free period with an area trade-off added 146 um2 (564
enable bits lost their gates), and dropping the register keep policy would
have removed only 23 of 10,115 registers.

Downsizing after routing
------------------------

The new stage ``make tsch_port-downsize`` (``flow/tsch_port/downsize.tcl``)
reads the ECO's routed database, extracts it, and tries each candidate at
every smaller size of the same function and Vt, smallest first. A change
stays when every scene (func and shift, SS and FF) keeps 35 ps of setup,
hold stays where the ECO left it, and no pin on the cell's output net goes
above 90% of the 320 ps slew limit. Then it checks slew and capacitance over
the whole design, puts back any changed cell that drives a pin over a limit,
stops if a break remains, and routes the changed nets again incrementally.

Candidates are the logic and repair buffers, and the clock gates behind which
no port register stands. Clock gates may reach 75 ps of slew at SS, which
came to 49.2 ps at TT in sign-off against its limit of 60 ps. Cells on port
paths, port buffers, hold cells, registers and the rest of the clock network
keep their sizes, so that the views and the port registers' clock arrivals
stay put.

In area-3 it changed 1,193 of 1,293 candidates and took 61.1 um2::

    downsize: 2358 cells on port paths keep their sizes
    downsize: 1293 candidates (580 clock gates), setup 167.2 ps, hold 8.2 ps, 5294.6 um2
    downsize: 0 drivers of pins over a limit, 0 changed cells restored
    downsize: 1193 cells smaller, setup 40.8 ps, hold 8.8 ps, 5294.6 to 5233.5 um2
    downsize: routed setup 41.2 ps, hold 8.8 ps

The guard was seen to fail. With the slew share set to 2.0 on the same
database it restored 221 changed cells and then stopped on two drivers whose
inputs had slowed (``limits broken at load_slew5579 _24515_``).

After downsizing, cells above their family's smallest size remain only in
the clock network (18.0 um2 of clock buffers and 14.5 um2 of gates over their
smallest size) and 4.7 um2 in the scan_en groups. Logic and repair buffers
are at their smallest sizes but 1.2 um2. Letting downsized cells move to LVT
would have saved 6 um2 more, at a leakage cost that we did not measure, so
the stage keeps each cell's Vt.

Clock trees and port buffers
----------------------------

The trees keep BUFx4, BUFx8 and BUFx12f. Adding BUFx6f to the list doubled
the tree area (56.7 um2), and BUFx4, BUFx6f and BUFx8 alone tripled it (81.4
um2), with more hold cells. A tree slew aim of 75 ps in place of 60 changed
neither the gate sizes nor the tree area (29.8 against 27.4 um2). The tree
shrank with the gate count instead, from 184 to 127 cells.

Every port keeps a BUFx2. Sign-off's electrical check wants a buffer at each
port that switches, and scan_en, the only constant input, drives its tree
through its buffer. HB1 output buffers would save 5.6 um2 but add delay to
every output arc of the views.

Timing and clocks
-----------------

Sign-off slack (ps) of closing-5 and area-3:

=====  ======  =====  =========  ======
Mode   Corner  Check  Closing-5  area-3
=====  ======  =====  =========  ======
func   SS      setup  134.1      61.9
func   TT      setup  228.5      245.1
func   FF      setup  278.7      288.4
func   SS      hold   20.2       20.6
func   TT      hold   13.5       12.9
func   FF      hold   7.5        7.8
shift  SS      setup  1,099.2    1,084.5
shift  TT      setup  1,122.3    1,114.5
shift  FF      setup  1,136.6    1,129.7
shift  SS      hold   30.0       25.9
shift  TT      hold   15.5       16.6
shift  FF      hold   7.5        7.8
=====  ======  =====  =========  ======

The worst setup path at SS is now inside the rx FIFO
(``u_rx_fifo.read_select[10]`` to ``u_rx_fifo.open_path[1]``), where the
downsizing spent the slack. Slack, electrical and clocks passed on all three
runs.

Clock figures from sign-off at SS, and the spread of each clock's register
arrivals from the flow's final report:

========================================  =========  ======
Figure                                    Closing-5  area-3
========================================  =========  ======
core_clk mean arrival (ps)                161.5      157.7
port_clk mean arrival (ps)                202.8      189.7
ring_clk mean arrival (ps)                80.9       76.7
core_clk port skew, limit 58.8 (ps)       21.1       11.3
clock slew at TT, limit 60 (ps)           40.7       49.2
core_clk register spread (ps)             29.0       25.3
port_clk register spread (ps)             21.1       37.5
========================================  =========  ======

The core_clk mean stays under the CORE_LATENCY target of 170 ps, as in
closing-5, so no delay buffer was added behind the core clock pins.

Interface timing
----------------

The routed views (``build/tsch_port/views``) were compared bus by bus with
closing-5's, taking each table's first entry (smallest slew and load). The
worst value of each group at SS, in ps:

=============  ===============  =========  ======
Bus            Arc              Closing-5  area-3
=============  ===============  =========  ======
``ing_``       clock to output  330.4      351.0
``ing_``       setup            132.9      104.0
``ing_``       hold             87.7       82.9
``egr_``       setup            85.3       84.0
``egr_``       hold             156.1      121.7
``egr_``       clock to output  381.7      337.9
``crd_``       clock to output  355.8      361.6
``core_wake``  clock to output  372.8      343.0
``tx_``        clock to output  401.6      437.3
``rx_``        setup            148.4      130.3
=============  ===============  =========  ======

Most arcs moved by less than the spread between any two placements (area-1,
with closing-5's netlist, moved the ``ing_`` clock to output by -5.8 ps).
The ``ing_`` outputs are 20.6 ps later at SS. With 16 registers per gate the placer
draws each gate's registers together, and the core side's port buffers now
stand a median 12.9 um from their pins (3.1 um in closing-5). At FF the
earliest ``ing_`` output comes 0.9 ps sooner and the earliest ``crd_``
output 7.5 ps sooner. Pinning the port buffers to their pins during placement (run
p19) made it worse, at a median of 54.8 um, and was dropped.

What 58% would need
-------------------

Area-3 needs a core of 5,233.5 / 0.58 = 9,023 um2 for 58%, 60 um2 (0.7%)
more than the fixed core. The outline cannot grow at the present core
margin, since the die already sits at its limit of 9,402.2 um2. What
limits each class:

===================  =======  ========================================================
Class                um2      Limit
===================  =======  ========================================================
scan flops           3,684.8  10,109 registers of the RTL, each the smallest scan flop
combinational logic  1,168.9  synthesis at smallest sizes, 2,133 OA332x1 read muxes
clock gates          180.8    634 gates, 60 to 75 ps of slew at SS behind each
port buffers         53.0     one buffer on each of 738 ports
repair buffers       55.9     320 ps slew on scan_en and the FIFO read selects
taps                 32.7     tap rule of the kit (25 um)
hold cells           27.7     rx and core input hold from the constraints
clock-tree cells     27.4     60 ps slew at the registers
===================  =======  ========================================================

Later, the core margin (run record Mend runs, mend-5): the mends' 12
registers a partition took the routed area to 5,258.0 um2 (58.66%). The
ring between core and die, which holds only pins, then went from 1.08 to
0.54 um inside the same die, and the core grew to 9,181.7 um2; the routed
partition came to 5,256.0 um2 of cells and taps there, 57.24%.

Output registers at their pins (not kept)
-----------------------------------------

To win back the ``ing_`` outputs, run area-4 held every output register
that drives an ``ing_``, ``crd_`` or ``core_wake`` pin through at most two
buffers at its pin while the placer ran (297 chains). It also read the
constraints again once the wires were estimated, in every stage from the
tree on, and let downsizing take the clock buffers behind which no port
register stands. The routed area came to 5,236.0 um2, 2.5 um2 above
area-3, and sign-off's slack check passed at +46.7 ps of setup and +5.9 ps
of hold. The views moved as follows, worst first entry at SS in ps:

==============================  =========  ======  ======
Arc                             Closing-5  area-3  area-4
==============================  =========  ======  ======
``ing_`` clock to output        330.4      351.0   337.8
``crd_`` clock to output        355.8      361.6   318.6
``core_rst_n`` setup            -86.9      -46.8   -94.5
``egr_ready`` clock to output   381.7      337.9   395.2
``ring_out_data`` clock to out  345.5      350.6   399.2
``ring_rst_n`` setup            -60.3      -52.0   -15.7
==============================  =========  ======  ======

With these views the top's ECO stood at -62.9 ps of setup after its third
round, at ``u_port3/ring_rst_n``, against -32.7 ps with area-3's views,
and the run was stopped. The registers held at the core side pushed the
ring and egress logic away from their own pins. The flow keeps area-3's
placement.

Not checked
-----------

Only slack, electrical and clocks were run on area-3, and ``--only equiv``,
which proved its final netlist equal to the synthesized one (5 of 5 items,
with scan_en at 0 and the scan outputs left out). The checks that CI runs on
the placed partition also passed on it: the equivalence of the placed
netlist, ``make tsch_port-check-floorplan`` and the early sign-off. The whole sign-off, the
project's own checks (idle power, flat timing, scan shift) and the top's
timing with the new views were not run on area-3 alone. The top was timed
with them in run record Recovery runs, which found the input buffers' drift
through the top's electrical check and put them back at their pins.
