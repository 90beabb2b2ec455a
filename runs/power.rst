Idle and full-load power by level
=================================

The idle power check runs the bench's workload test on the final netlists
in the simulator, once up to the end of each window, and takes the power
of each window at TT with TT parasitics. It splits the power by level (the
top's own cells and the eight partitions) and by the groups of the power
report. Macro figures are estimates, because the macros' Liberty has a
typical corner only, and they stay out of the ratio, which counts standard
cells.

Closing-5
---------

Run power-1 took closing-5's layouts from the rebuild behind runs
so-port-slack and so-top-slack (run record Fourth and fifth closing runs,
section Worst paths at sign-off), with the TT parasitics that those two
runs extracted. The workload test (seed 1) placed the full-load window at
40,560 to 51,060 ns and the idle window at 70,900 to 75,900 ns. The run
took 21 minutes on three cores. Power is in mW. The partition row is
u_port0's activity on the partition alone, and the other rows come from
one session of the whole block. The table is the check's own output
(``own_checks/idle_power.rst``):

=====================  =========  =============  =========  =======  ==============  =================
Level                  Window     Clock network  Registers  Logic    Standard cells  Macros (estimate)
=====================  =========  =============  =========  =======  ==============  =================
Partition, alone       full       0.6787         1.1373     1.1306   2.9466          0.0000
                       idle       0.1986         0.0944     0.0243   0.3172          0.0000
                       idle/full  29.3%          8.3%       2.1%     10.8%
Top, own cells         full       8.0317         8.2528     16.1668  32.4513         29.1284
                       idle       1.0962         0.1971     0.2933   1.5865          2.5780
                       idle/full  13.6%          2.4%       1.8%     4.9%            8.9%
Partitions, all eight  full       11.3208        7.5913     4.4814   23.3935         0.0000
                       idle       1.6087         0.7388     0.1891   2.5365          0.0000
                       idle/full  14.2%          9.7%       4.2%     10.8%
Block                  full       19.3524        15.8441    20.6483  55.8448         29.1284
                       idle       2.7048         0.9358     0.4824   4.1230          2.5780
                       idle/full  14.0%          5.9%       2.3%     7.4%            8.9%
=====================  =========  =============  =========  =======  ==============  =================

Every level is under the specification's 15%: the block at 7.38%, the
top's own cells at 4.89%, the eight partitions at 10.84% (10.7% to 11.0%
each) and the partition alone at 10.77%. These equal the figures of
closing-5's own idle power check (0.317 of 2.947 mW for the partition,
4.123 of 55.845 mW for the block). In the block's session 99.8% of the
1,196,685 cell pins have simulated activity, and nets are unknown for
0.93% of the full-load window on average.

At idle the clock network takes 66% of the block's standard-cell power
(2.70 of 4.12 mW), and at full load the top's logic is again the largest
group (16.2 mW). The macros' estimate is 29.13 mW at full load and 2.58 mW
at idle.

The partition alone books less to the clock network and more to
registers and logic than each partition in the block's session (0.68
against about 1.42 mW of clock network at full load), while its total
matches theirs (2.947 mW against 2.888 to 2.957 mW). The session counts a
cell as clock network only when every output carries a clock, and it takes
the partition's core_clk port out of the clock's sources (section After
the clock entry change), so the core_clk tree falls out of that group. The
power reports show it: 760 clock-network cells in the partition alone
against 1,435 in u_port0 of the block, with 627 more registers and 48 more
logic cells. On the layouts of port-route-5 and top-route-6 (below), before
the port was taken out, the two clock figures agreed at 1.449 and
1.452 mW. The block's rows give the split of the partitions' power, and
the partition-alone row gives its total and ratio.

Recover-3
---------

Run power-3 took recover-3's layouts (run record Recovery runs), the
partition's parasitics from its sign-off run so-port-rec2 and the top's from
so-top-rec3, with the command below, and took 62 minutes on three cores
beside other runs. The windows are the same as closing-5's, since the RTL
and the bench are:

=====================  =========  =============  =========  =======  ==============  =================
Level                  Window     Clock network  Registers  Logic    Standard cells  Macros (estimate)
=====================  =========  =============  =========  =======  ==============  =================
Partition, alone       full       0.4159         1.0500     0.9152   2.3812          0.0000
                       idle       0.1254         0.0929     0.0246   0.2430          0.0000
                       idle/full  30.2%          8.8%       2.7%     10.2%
Top, own cells         full       8.7630         8.2702     16.4433  33.4765         29.1284
                       idle       1.1749         0.1977     0.1183   1.4909          2.5780
                       idle/full  13.4%          2.4%       0.7%     4.5%            8.9%
Partitions, all eight  full       6.9287         7.6055     4.3473   18.8815         0.0000
                       idle       1.0148         0.7343     0.1927   1.9418          0.0000
                       idle/full  14.6%          9.7%       4.4%     10.3%
Block                  full       15.6916        15.8757    20.7906  52.3579         29.1284
                       idle       2.1897         0.9320     0.3110   3.4327          2.5780
                       idle/full  14.0%          5.9%       1.5%     6.6%            8.9%
=====================  =========  =============  =========  =======  ==============  =================

Against closing-5, in mW of standard cells:

=====================  ==================  ==================  ===============
Level                  Full load           Idle                Idle/full
=====================  ==================  ==================  ===============
Partition, alone       2.9466 to 2.3812    0.3172 to 0.2430    10.77% to 10.20%
Top, own cells         32.4513 to 33.4765  1.5865 to 1.4909    4.89% to 4.45%
Partitions, all eight  23.3935 to 18.8815  2.5365 to 1.9418    10.84% to 10.28%
Block                  55.8448 to 52.3579  4.1230 to 3.4327    7.38% to 6.56%
=====================  ==================  ==================  ===============

The partitions save 19% at full load, most of it in their clock network
(11.32 to 6.93 mW), where the clock gates of 16 registers and the smaller
trees of the area pass act. The top's own cells take 3.2% more at full load.
Its clock network rose from 8.03 to 8.76 mW with 194 more clock-tree cells,
the delay buffers behind the partitions' gates among them, and its logic from 16.17
to 16.44 mW with 7,821 more repair buffers, while its hold cells went from
15,118 to 6,486. The block uses 6.2% less at full load and 16.7% less at
idle.

Repeating the measurement
-------------------------

The check needs the final layouts of both levels and, for each, a sign-off
run on exactly that layout that kept its parasitics. A ``--only slack`` run
is enough, since it extracts all three corners and exports the layout that
the check compares. Power-1 was::

    make -j3 idle_power THREADS=3 BUILD=build/power-1 OWN_INPUTS=build \
      PORT_SIGNOFF=build/so-port-slack TOP_SIGNOFF=build/so-top-slack

``OWN_INPUTS`` names the build that holds ``tsch_port/`` and
``cresset_tsch/`` with their ``6_final.v`` and ``6_final.def``.
``PORT_SIGNOFF`` and ``TOP_SIGNOFF`` name the sign-off output folders, and
the check fails if a layout differs from the one that its parasitics came
from. ``BUILD`` takes the bench, the activity files, the reports and the
table, so the layouts' own build is only read. Within a whole ``make
signoff`` the same check runs as ``make idle_power`` on the build's own
sign-off folders. Power-3 was::

    make -j3 idle_power THREADS=3 BUILD=build/power-3 OWN_INPUTS=build \
      PORT_SIGNOFF=build/so-port-rec2 TOP_SIGNOFF=build/so-top-rec3

so-port-rec2 had run in another build of the same partition layout, which
the check compared and found equal.

Before the clock entry change
-----------------------------

We first ran the split on the routed layouts of port-route-5 and
top-route-6, with the workload activity that the own checks of those runs
had already simulated (bench seed 1, full load from 40,560 to 51,060 ns,
idle from 67,900 to 72,900 ns), so only the power sessions were repeated::

    make idle_power OWN_INPUTS=<build of top-route-6> OWN_BENCH_LOG=<that build>/bench/workload.log \
      OWN_ACTIVITY=<that build>/own_checks/idle_power

These layouts predate the change of the partition's core clock entry, in
which each partition's regional and always-on core_clk gates move to the
top. Power is in mW, with the rows as above.

=====================  =========  =============  =========  =======  ==============  =================
Level                  Window     Clock network  Registers  Logic    Standard cells  Macros (estimate)
=====================  =========  =============  =========  =======  ==============  =================
Partition, alone       full       1.4494         0.9393     0.7105   3.0992          0.0000
                       idle       0.1784         0.0874     0.1006   0.3664          0.0000
                       idle/full  12.3%          9.3%       14.2%    11.8%
Top, own cells         full       8.2963         8.2281     15.4474  31.9718         29.1114
                       idle       0.9664         0.1855     0.0887   1.2406          2.5780
                       idle/full  11.6%          2.3%       0.6%     3.9%            8.9%
Partitions, all eight  full       11.6130        7.5027     5.5524   24.6681         0.0000
                       idle       1.4622         0.6994     0.8067   2.9683          0.0000
                       idle/full  12.6%          9.3%       14.5%    12.0%
Block                  full       19.9092        15.7308    20.9998  56.6398         29.1114
                       idle       2.4286         0.8849     0.8954   4.2089          2.5780
                       idle/full  12.2%          5.6%       4.3%     7.4%            8.9%
=====================  =========  =============  =========  =======  ==============  =================

Every level is under the 15% of the specification: the block at 7.4%, the
top's own cells at 3.9% and the partitions at 12.0% (11.9% to 12.2% each,
and 11.8% for the partition alone). The levels add up to the report's
groups in both windows. The block's standard cells came to 56.64 and
4.21 mW, as in the earlier figures of 56.6 and 4.21 mW, which were read
from the report's three-digit rows.

At idle the clock network takes 58% of the block's standard-cell power
(2.43 of 4.21 mW): the trees down to the regional gates and the branches
that stay on, which the specification keeps running at idle (the always-on
gates' registers, the partitions' free port_clk registers and the ring
sides). The partitions keep 9.3% of their register power and 14.5% of their
logic power at idle, while the top's registers and logic are nearly still
(2.3% and 0.6%).

At full load the top's logic is the largest group (15.4 mW), since the
256-bit ingress and egress buses cross the band through long repeater
chains (see the run record Cell counts at the first synthesis). The macros
take 29.1 mW at full load, of which 2.58 mW is leakage that stays at idle.
The IR analysis takes them at 27.2 mW, as the specification gives.

After the clock entry change
----------------------------

In closing-1 the partition's idle power read 51.1% of full load (1.968
against 3.849 mW), 80% of it in the clock network. The simulator had the
partition's core_clk pin still through the idle window (no toggle in
5,000 ns, and open for about half of the full-load window), but the timer
gives a clock's port the clock's full rate and takes no other activity on
it::

    [WARNING STA-0310] core_clk is a clock's port and has that activity.

Before the change the regional gate stood inside the partition, and the
timer scaled the tree behind it by the gate's enable. The power session now
takes the partition's core_clk port out of the clock's sources, so that its
tree takes the simulator's activity, and fails if a port named for this is
missing (seen with a wrong name). On closing-1's own activity files the
partition then reads:

=========  =========  =============  =======
Window     Total      Clock network  Ratio
=========  =========  =============  =======
full load  3.086 mW   0.671 mW
idle       0.352 mW   0.175 mW       11.4%
=========  =========  =============  =======

The top's session simulates the whole block, with the gates inside it, and
needs no such change.

The closing run closing-2 ran its own checks with the scripts of its commit,
before the correction, and read 50.2%. The corrected power sessions on that
run's own activity files (``make idle_power-port`` with ``OWN_INPUTS`` and
``OWN_ACTIVITY`` naming its build) give:

=========  ==============  =========  =========  ========  =======
Window     Clock network   Registers  Logic      Total     Ratio
=========  ==============  =========  =========  ========  =======
full load  0.678 mW        1.137 mW   1.135 mW   2.951 mW
idle       0.198 mW        0.094 mW   0.024 mW   0.317 mW  10.7%
=========  ==============  =========  =========  ========  =======

The block's session of closing-2, which needs no correction, reads 7.4%
for the block (4.160 against 56.048 mW of standard cells), 5.0% for the
top's own cells and 10.8% for the eight partitions together, each of them
between 10.7% and 11.0%. The macros' estimate is 29.13 mW at full load and
2.58 mW at idle.

In the closing run closing-3 (commit ``ad85480``), the first whole ``make
signoff`` with the corrected check, idle power passed at every level with
the same figures: partition 10.74% (0.317 of 2.951 mW), block 7.42% (4.160
of 56.048 mW of standard cells), top 4.98%, partitions together 10.81%; the
macros' estimate 29.13 mW at full load and 2.58 mW at idle.

Not checked
-----------

Only the TT corner is taken. The partition's row runs one copy's activity,
and the block's partitions each carry their own. The macros' power rests on
the typical-only model named above.
