Bench run time
==============

Sign-off asks that the bench's twelve runs stay under 40 s together, since
its gate-level and mutant checks repeat them many times. Its bench check
noted 44 to 47 s in the closing runs, and in run final-1 the random run of
the routed partition netlist gave no verdict within sign-off's 20 minutes.

Where the time goes
-------------------

The runs are set by the register ring, not by packet traffic. Only one frame
may be on the ring at a time, and a frame is stored whole in each of the nine
nodes on its way round, so every register access takes about 104 ring cycles
(0.83 us, about 710 core cycles). The twelve runs make 1,141 accesses for
path set-up, readback and the counter reads at the end of each run, which is
about 950 us of their 1,162 us of simulated time.

We split the random run into its phases with a scratch copy of the bench
that printed the time and frame count after each one (seed 1):

==============================  ==========  ======  ================================
Phase                           Ends at     Frames  Contents
==============================  ==========  ======  ================================
set-up and readback             70.0 us     84      48 path writes, 4 slot writes,
                                                    32 reads of RX_MAP and TX_HOP
random traffic                  91.1 us     0       200 packets per port
map sweep                       192.8 us    112     112 map writes, 336 packets
end of run                      253.5 us    73      FREE, 40 port and 32 path
                                                    counters
==============================  ==========  ======  ================================

With ``+packets=0`` the run still took 197,827 core cycles against 215,602
with 200 packets, so the packet count is not what makes it long. The sweep's
112 map writes are needed, because it is the only run that maps every path
on every port (in sign-off's mutant run of main's sources, top mutant 20,
bit 7 of path 15's map entry in partition 2, is caught there). The readback and the counter reads are checks in their own
right.

Change
------

The random run now sends its 1,600 packets first and reads back the RX_MAP
and TX_HOP entries while they are in flight, and the map sweep drains once
at its end instead of after each of its seven rounds, so the next round's
map writes go out while the last round's packets are still moving. The run
makes the same frames, sends the same packets and checks the same things.
In ``make bench`` it still loses packets at admission with seed 1 (85
against 113 before), as its limits and overload intend, and it passes with
seeds 2 and 3.

Results
-------

Cycles come from each run's ``FIGURE cycles``. Seconds are processor time of
sign-off's own bench builds (``so-before`` from main, ``so-port`` from this
change), run one after the other on a machine with a load of 9 to 11 from
other work. We ran both sets twice, alternating, and give the lower of the
two figures. The same run varied by up to 45% between rounds, so only the
cycles and the totals are firm. Frames are the ring frames that a run
prints plus its counter reads, and are the same in both.

============  ==========  ==========  =========  =========  ======
Run           Cycles      Cycles      Seconds    Seconds    Frames
              before      after       before     after
============  ==========  ==========  =========  =========  ======
smoke         39,840      39,840      1.49       1.14       54
random        215,602     191,827     9.73       8.15       269
iso           83,316      83,316      3.81       2.62       94
credits       86,548      86,548      4.01       2.81       91
errors        54,085      54,085      1.72       2.28       65
truncated     42,371      42,371      1.91       1.85       42
overload      86,833      86,833      3.69       3.03       98
nearfull      65,731      65,731      2.87       2.40       82
port_reset    45,269      45,269      1.92       1.31       25
core_reset    75,459      75,459      3.34       1.87       100
ring_reset    76,983      76,983      3.50       1.87       96
workload      116,187     116,187     6.14       5.18       125
total         988,224     964,449     45.15      34.52      1,141
============  ==========  ==========  =========  =========  ======

The totals are of each round as run, not of the column (48.36 and 46.85 s in
the other round). The random run is 11% shorter and the twelve runs 2.4%.
The workload run is unchanged, so the power windows and throughput figures
stay as they were.

Sign-off's bench check passed in both. With four cores at a load of about 4
it gave no note on main's bench, and with three cores at a load of 9 it
noted 41 s on this one, so the note follows the machine's load more than the
bench::

    PASS  bench        18 of 18 items passed, 168 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Coverage and mutants come from these runs of this change, with three cores
at a load of 9 to 10, against sign-off's runs of main's sources::

    signoff run signoff/tsch_port.toml -j 3 --only design,bench,coverage,mutants --out <build>/so-port
    signoff run signoff/cresset_tsch.toml -j 3 --only design,bench,coverage,mutants --out <build>/so-top

=============================  ==============  ==============
Figure                         main            this change
=============================  ==============  ==============
tsch_port lines                99.708%         99.708%
tsch_port branches             99.273%         99.273%
tsch_port mutants, all         27 of 30        27 of 30
tsch_port mutants, control     18 of 20        18 of 20
cresset_tsch lines             99.735%         99.735%
cresset_tsch branches          99.33%          99.33%
cresset_tsch mutants, all      27 of 30        27 of 30
cresset_tsch mutants, control  17 of 20        17 of 20
=============================  ==============  ==============

The partition's survivors are 8, 12, 16, 98 and 105, and the top's 9, 21,
26, 91, 96 and 101, as in main's runs. The random run still catches the
top's mutants 8 (the RX_MAP readback of partition 6) and 20 (the map entry
above). The top's bench check gave no note on the run time.

Gate-level run
--------------

No make target runs the bench on a netlist, so we repeated sign-off's own
gate-level build command of run final-1 (its flattened synthesized partition
netlist, eight copies in the top's bench) with main's bench and with this
one, and ran the random run from random start values (seed 1) once each, at
a load of 7 to 10:

========  ==========  =========  ==============
Bench     Cycles      Wall time  Processor time
========  ==========  =========  ==============
main      215,602     405.8 s    405.2 s
changed   191,827     356.5 s    354.7 s
========  ==========  =========  ==============

Both passed. In run final-1 the same run of the synthesized netlist took
1,304 s of wall time for 556 s of processor time, so the shorter run helps
against sign-off's 20 minutes, but the load of the machine decides more.

Open
----

The twelve runs are not near 30 s. Every run spends most of its time on
ring frames, which the interface allows only one at a time, so a real cut
needs fewer accesses. The largest groups are the counter reads at the end of
each run (5 a port and 2 a path, 531 in all) and random's 112 map writes,
and cutting either drops a check. The routed netlist's gate-level random run
was not repeated.
