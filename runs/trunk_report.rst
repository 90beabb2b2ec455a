Trunk report
============

The trunk report now runs on the hand-off views (``make handoff``, then
``make trunk-report``). It reads both levels' final netlists and the SPEF of
the open extractor, times the top with the partitions' Liberty views for the
gates and pins that stand in the top, and times both levels flat for the
registers inside the partitions, at SS and FF in the functional mode. The
closing run's report comes first below. The report's first run, on the
routed layouts of top-route-6 and port-route-5, follows it. Both of those
layouts predate the revision of the partition clock entry: the
partition's core-side gates still stand inside it, right behind its
unbuffered core_clk pin, so they appear here as ``u_port<n>/u_core_gate``
and ``u_port<n>/u_core_gate_on`` at level 2, and each partition has one
core_clk pin.

Release 1.0, closing run closing-3
-----------------------------------

``make handoff`` and ``make trunk-report`` ran in closing-3's own build
(commit ``ad85480``) after both sign-off verdicts. Its layouts are closing-2's
to the cell, and the report's text is the same as closing-2's below, line
for line apart from the build paths: 26 regional gates and 16 partition
pins, all at level 2; block skew 93.6 ps at SS (66.2 at FF) against 100;
the top's own 47.1 ps (56.5 at FF) and each partition's 24.5 ps at most
against 80; insertion 510.5 ps against 595; port_clk at most 300.0 ps of
insertion and 22.3 ps of skew in every partition.

Closing run closing-2
---------------------

The trunk report of the closing run's layouts (commit ``620a967``), built
with ``make handoff`` and ``make trunk-report`` in a copy of that run's
build. All 26 gates stand at level 2, and each partition's two core clock
pins now see the clock within 0.2 ps of each other at SS (19 to 21 ps in
closing-1), since both gates are one cell. Every target is met: block skew
93.6 ps at SS against 100, the top's own 47.1 ps (56.5 ps at FF) against 80,
each partition's 24.5 ps at most, and an insertion of 510.5 ps against 595.
The earliest registers are ``u_port2``'s, whose pins see the clock about
30 ps before the other partitions' (249.9 ps at SS). Excerpts::

    u_bank3.u_gate.u_icg                 regional          2    244.3     200.2   core_clk_root49179 core_clk_bank349191
    u_port0/core_clk                     partition pin     2    299.8     235.6   core_clk_root_1 core_clk_port049180 (behind u_port0_gate.u_icg)
    u_port0/core_free_clk                partition pin     2    299.6     235.5   core_clk_root_1 core_clk_port049180 (behind u_port0_gate_on.u_icg)
    u_port0_gate.u_icg                   regional          2    262.4     216.4   core_clk_root_1 core_clk_port049180
    u_port0_gate_on.u_icg                always-on         2    262.3     216.3   core_clk_root_1 core_clk_port049180
    u_sched_gate.u_icg                   regional          2    185.8     144.8   core_clk_root49179 core_clk_sched49192

    core_clk insertion and skew (ps)
    The max is the insertion delay, with its margin to 595 ps; the skew has its margin to the limit.
    level      corner   flops      min     mean      max   margin     skew  limit   margin
    block      SS       52450    416.9    465.1    510.5     84.5     93.6    100      6.4
    block      FF       52450    292.8    331.5    359.1    235.9     66.2    100     33.8
    top        SS       12002    463.4    483.5    510.5     84.5     47.1     80     32.9
    top        FF       12002    302.5    335.2    359.1    235.9     56.5     80     23.5
    u_port0    SS        5056    467.5    474.6    491.5    103.5     24.1     80     55.9
    u_port0    FF        5056    337.4    343.5    348.8    246.2     11.4     80     68.6
    u_port1    SS        5056    446.6    453.7    470.7    124.3     24.1     80     55.9
    u_port1    FF        5056    319.3    325.4    330.7    264.3     11.4     80     68.6
    u_port2    SS        5056    416.9    424.0    441.0    154.0     24.1     80     55.9
    u_port2    FF        5056    292.8    298.9    304.2    290.8     11.4     80     68.6
    u_port3    SS        5056    464.8    471.9    489.3    105.7     24.5     80     55.5
    u_port3    FF        5056    335.2    341.3    346.6    248.4     11.4     80     68.6
    u_port4    SS        5056    447.3    454.5    471.5    123.5     24.1     80     55.9
    u_port4    FF        5056    318.4    324.5    329.8    265.2     11.4     80     68.6
    u_port5    SS        5056    449.1    456.2    473.4    121.6     24.3     80     55.7
    u_port5    FF        5056    322.8    328.9    334.2    260.8     11.4     80     68.6
    u_port6    SS        5056    464.7    471.8    488.7    106.3     24.0     80     56.0
    u_port6    FF        5056    336.8    342.9    348.3    246.7     11.4     80     68.6
    u_port7    SS        5056    463.2    470.4    487.4    107.6     24.2     80     55.8
    u_port7    FF        5056    332.1    338.2    343.5    251.5     11.4     80     68.6

    Gate arrivals by level (ps)
    level corner gates  earliest    latest    spread
        2 SS        26     185.8     262.4      76.6
        2 FF        26     144.8     216.4      71.6

Why the report was replaced
---------------------------

The flow's own report (``flow/cresset_tsch/clock_report.tcl``) took the
layout tool's extraction, which reads the double-width trunk at its drawn
width, and it placed every partition register at the partition pin's arrival
plus the abstract's latency. It also named its gates from a fixed list, which
would miss the gates that the clock-entry revision moves into the top. The
new report finds the gates (every ``*.u_icg`` of the gate wrapper whose clock
comes from the core_clk port), the partition instances and their clock pins
by tracing the netlists, and takes the latest rising arrival with the SDC's
derates, as the clock tree check does. On the same layouts the two read:

====================================  ==============  ==============
Figure at SS (ps)                     flow report     trunk report
====================================  ==============  ==============
``u_sched_gate`` arrival              118.8           178.2
``u_port0/core_clk`` arrival          169.9           295.5
Block insertion                       458.4           528.2
Block skew                            104.9           93.2
Top skew                              104.9           69.0
====================================  ==============  ==============

The flow report's arrivals are the mean of early and late without the open
extractor's trunk resistance, and its partitions show no spread of their own,
so its figures are not a measurement of the targets. The trunk report's
figures equal those of the clock tree check on sign-off's parasitics
(528.2 ps, 93.2 ps, 69.0 ps, 21.5 ps, 322.7 ps and 12.9 ps), since the
hand-off SPEF of each level is the same as sign-off's, byte for byte apart
from its date line.

Result
------

Every one of the 26 gates is at level 2, behind the root buffer and one
level-2 buffer, and every target is met at both corners. The closest margin
is the block's core_clk skew at SS, 93.2 ps against 100 ps, set by the
scheduler region's earliest registers (435.0 ps) and ``u_port0``'s latest
always-on registers (528.2 ps). The top's own skew is 69.0 ps against
80 ps, each partition's at most 21.5 ps, and port_clk reaches at most
322.7 ps of insertion (``u_port5``) with 12.9 ps of skew.

``make handoff`` took 760 s from an empty hand-off folder with two jobs of
one thread each (``make -j2 THREADS=1``), and ``make trunk-report`` 288 s
after it. The report below was made with the scripts of commit
``4ceffe0``, from ``HANDOFF_PORT_BUILD`` and ``HANDOFF_TOP_BUILD`` pointing
at the routed levels of these runs::

    Trunk report of core_clk, func mode
    Layouts: /work/main/build/cresset_tsch/6_final.def and /work/main/build/tsch_port/6_final.def

    Regional gates and partition clock pins (latest rising arrival, ps)

    gate or pin                          kind          level        SS        FF  buffers from the pin
    u_always_gate.u_icg                  always-on         2    221.5     176.6   core_clk_root_1 core_clk_west50114
    u_bank0.u_gate.u_icg                 regional          2    229.0     184.3   core_clk_root50100 core_clk_bank050109
    u_bank0.u_gate_on.u_icg              always-on         2    206.4     161.6   core_clk_root50100 core_clk_bank050109
    u_bank1.u_gate.u_icg                 regional          2    219.3     174.6   core_clk_root_1 core_clk_bank150110
    u_bank1.u_gate_on.u_icg              always-on         2    200.7     155.4   core_clk_root_1 core_clk_bank150110
    u_bank2.u_gate.u_icg                 regional          2    212.8     167.3   core_clk_root_2 core_clk_bank250111
    u_bank2.u_gate_on.u_icg              always-on         2    201.4     156.0   core_clk_root_2 core_clk_bank250111
    u_bank3.u_gate.u_icg                 regional          2    239.6     196.5   core_clk_root50100 core_clk_bank350112
    u_bank3.u_gate_on.u_icg              always-on         2    229.8     186.4   core_clk_root50100 core_clk_bank350112
    u_port0/core_clk                     partition pin     2    295.5     250.2   core_clk_root_1 core_clk_port050101
    u_port0/u_core_gate.u_icg            regional          2    299.9*    255.1*  core_clk_root_1 core_clk_port050101
    u_port0/u_core_gate_on.u_icg         always-on         2    301.8*    257.1*  core_clk_root_1 core_clk_port050101
    u_port1/core_clk                     partition pin     2    279.6     236.4   core_clk_root_2 core_clk_port150102
    u_port1/u_core_gate.u_icg            regional          2    283.7*    241.1*  core_clk_root_2 core_clk_port150102
    u_port1/u_core_gate_on.u_icg         always-on         2    285.5*    243.0*  core_clk_root_2 core_clk_port150102
    u_port2/core_clk                     partition pin     2    270.2     227.9   core_clk_root50100 core_clk_port250103
    u_port2/u_core_gate.u_icg            regional          2    274.3*    232.6*  core_clk_root50100 core_clk_port250103
    u_port2/u_core_gate_on.u_icg         always-on         2    276.2*    234.6*  core_clk_root50100 core_clk_port250103
    u_port3/core_clk                     partition pin     2    286.2     241.4   core_clk_root_1 core_clk_port350104
    u_port3/u_core_gate.u_icg            regional          2    290.5*    246.3*  core_clk_root_1 core_clk_port350104
    u_port3/u_core_gate_on.u_icg         always-on         2    292.4*    248.3*  core_clk_root_1 core_clk_port350104
    u_port4/core_clk                     partition pin     2    274.0     229.0   core_clk_root_2 core_clk_port450105
    u_port4/u_core_gate.u_icg            regional          2    278.4*    233.9*  core_clk_root_2 core_clk_port450105
    u_port4/u_core_gate_on.u_icg         always-on         2    280.2*    235.9*  core_clk_root_2 core_clk_port450105
    u_port5/core_clk                     partition pin     2    277.9     235.5   core_clk_root50100 core_clk_port550106
    u_port5/u_core_gate.u_icg            regional          2    282.1*    240.2*  core_clk_root50100 core_clk_port550106
    u_port5/u_core_gate_on.u_icg         always-on         2    283.9*    242.1*  core_clk_root50100 core_clk_port550106
    u_port6/core_clk                     partition pin     2    283.3     240.1   core_clk_root_1 core_clk_port650107
    u_port6/u_core_gate.u_icg            regional          2    287.4*    244.7*  core_clk_root_1 core_clk_port650107
    u_port6/u_core_gate_on.u_icg         always-on         2    289.2*    246.7*  core_clk_root_1 core_clk_port650107
    u_port7/core_clk                     partition pin     2    286.5     240.9   core_clk_root_2 core_clk_port750108
    u_port7/u_core_gate.u_icg            regional          2    290.9*    245.8*  core_clk_root_2 core_clk_port750108
    u_port7/u_core_gate_on.u_icg         always-on         2    292.7*    247.8*  core_clk_root_2 core_clk_port750108
    u_sched_gate.u_icg                   regional          2    178.2     138.4   core_clk_root50100 core_clk_sched50113
    Arrivals from the top with the partitions' Liberty views; * from the flat run, inside a partition.

    Registers behind each gate and partition pin (ps)

    gate or pin                          corner   flops      min     mean      max     skew
    u_always_gate.u_icg                  SS         141    473.7    480.5    487.0     13.3
    u_always_gate.u_icg                  FF         141    329.2    333.6    341.0     11.8
    u_bank0.u_gate.u_icg                 SS         256    480.8    490.8    504.0     23.2
    u_bank0.u_gate.u_icg                 FF         256    317.7    325.4    341.0     23.3
    u_bank0.u_gate_on.u_icg              SS          54    451.1    455.6    459.8      8.7
    u_bank0.u_gate_on.u_icg              FF          54    297.0    299.5    302.1      5.1
    u_bank1.u_gate.u_icg                 SS         256    476.8    484.9    491.1     14.3
    u_bank1.u_gate.u_icg                 FF         256    314.6    321.5    329.1     14.4
    u_bank1.u_gate_on.u_icg              SS          54    451.4    453.4    459.7      8.3
    u_bank1.u_gate_on.u_icg              FF          54    294.6    296.6    300.9      6.3
    u_bank2.u_gate.u_icg                 SS         256    461.8    468.0    488.6     26.8
    u_bank2.u_gate.u_icg                 FF         256    312.2    316.2    324.5     12.3
    u_bank2.u_gate_on.u_icg              SS          54    447.1    454.8    459.7     12.6
    u_bank2.u_gate_on.u_icg              FF          54    296.9    300.5    303.2      6.3
    u_bank3.u_gate.u_icg                 SS         256    479.1    484.7    495.2     16.1
    u_bank3.u_gate.u_icg                 FF         256    330.6    333.9    339.8      9.2
    u_bank3.u_gate_on.u_icg              SS          54    467.2    471.3    474.9      7.7
    u_bank3.u_gate_on.u_icg              FF          54    315.2    318.5    325.0      9.9
    u_port0/core_clk                     SS        5051    506.8    512.0    528.2     21.5
    u_port0/core_clk                     FF        5051    365.1    370.0    383.9     18.9
    u_port0/u_core_gate.u_icg            SS        4987    506.8    511.8    518.5     11.8
    u_port0/u_core_gate.u_icg            FF        4987    365.1    369.9    374.3      9.2
    u_port0/u_core_gate_on.u_icg         SS          64    524.8    526.0    528.2      3.5
    u_port0/u_core_gate_on.u_icg         FF          64    382.0    383.0    383.9      2.0
    u_port1/core_clk                     SS        5051    490.1    495.3    511.4     21.3
    u_port1/core_clk                     FF        5051    351.0    356.0    369.8     18.8
    u_port1/u_core_gate.u_icg            SS        4987    490.1    495.2    501.9     11.8
    u_port1/u_core_gate.u_icg            FF        4987    351.0    355.8    360.2      9.2
    u_port1/u_core_gate_on.u_icg         SS          64    507.9    509.1    511.4      3.5
    u_port1/u_core_gate_on.u_icg         FF          64    367.9    368.9    369.8      2.0
    u_port2/core_clk                     SS        5051    479.7    484.9    500.5     20.9
    u_port2/core_clk                     FF        5051    342.5    347.4    361.1     18.6
    u_port2/u_core_gate.u_icg            SS        4987    479.7    484.7    491.4     11.8
    u_port2/u_core_gate.u_icg            FF        4987    342.5    347.3    351.7      9.2
    u_port2/u_core_gate_on.u_icg         SS          64    497.1    498.3    500.5      3.5
    u_port2/u_core_gate_on.u_icg         FF          64    359.1    360.1    361.1      2.0
    u_port3/core_clk                     SS        5051    496.4    501.6    517.5     21.1
    u_port3/core_clk                     FF        5051    356.2    361.1    374.9     18.7
    u_port3/u_core_gate.u_icg            SS        4987    496.4    501.4    508.2     11.8
    u_port3/u_core_gate.u_icg            FF        4987    356.2    361.0    365.4      9.2
    u_port3/u_core_gate_on.u_icg         SS          64    514.0    515.2    517.5      3.5
    u_port3/u_core_gate_on.u_icg         FF          64    372.9    373.9    374.9      2.0
    u_port4/core_clk                     SS        5051    484.0    489.2    505.0     21.0
    u_port4/core_clk                     FF        5051    343.8    348.7    362.4     18.6
    u_port4/u_core_gate.u_icg            SS        4987    484.0    489.1    495.8     11.8
    u_port4/u_core_gate.u_icg            FF        4987    343.8    348.6    353.0      9.2
    u_port4/u_core_gate_on.u_icg         SS          64    501.5    502.7    505.0      3.5
    u_port4/u_core_gate_on.u_icg         FF          64    360.4    361.4    362.4      2.0
    u_port5/core_clk                     SS        5051    488.0    493.2    509.1     21.1
    u_port5/core_clk                     FF        5051    350.0    355.0    368.7     18.7
    u_port5/u_core_gate.u_icg            SS        4987    488.0    493.0    499.8     11.8
    u_port5/u_core_gate.u_icg            FF        4987    350.0    354.8    359.2      9.2
    u_port5/u_core_gate_on.u_icg         SS          64    505.6    506.8    509.1      3.5
    u_port5/u_core_gate_on.u_icg         FF          64    366.8    367.8    368.7      2.0
    u_port6/core_clk                     SS        5051    493.0    498.2    514.0     21.0
    u_port6/core_clk                     FF        5051    354.6    359.6    373.2     18.6
    u_port6/u_core_gate.u_icg            SS        4987    493.0    498.1    504.8     11.8
    u_port6/u_core_gate.u_icg            FF        4987    354.6    359.4    363.8      9.2
    u_port6/u_core_gate_on.u_icg         SS          64    510.5    511.7    514.0      3.5
    u_port6/u_core_gate_on.u_icg         FF          64    371.3    372.3    373.2      2.0
    u_port7/core_clk                     SS        5051    497.8    503.0    519.3     21.5
    u_port7/core_clk                     FF        5051    355.8    360.7    374.6     18.9
    u_port7/u_core_gate.u_icg            SS        4987    497.8    502.8    509.6     11.8
    u_port7/u_core_gate.u_icg            FF        4987    355.8    360.6    365.0      9.2
    u_port7/u_core_gate_on.u_icg         SS          64    515.8    517.0    519.3      3.5
    u_port7/u_core_gate_on.u_icg         FF          64    372.7    373.7    374.6      2.0
    u_sched_gate.u_icg                   SS       10613    435.0    453.0    475.7     40.7
    u_sched_gate.u_icg                   FF       10613    299.9    314.5    337.0     37.1

    core_clk insertion and skew (ps): max is the insertion delay, with its margin to 595 ps, and skew has its margin to the level's limit

    level      corner   flops      min     mean      max   margin     skew  limit   margin
    block      SS       52402    435.0    487.7    528.2     66.8     93.2    100      6.8
    block      FF       52402    294.6    347.7    383.9    211.1     89.4    100     10.6
    top        SS       11994    435.0    455.9    504.0     91.0     69.0     80     11.0
    top        FF       11994    294.6    315.3    341.0    254.0     46.5     80     33.5
    u_port0    SS        5051    506.8    512.0    528.2     66.8     21.5     80     58.5
    u_port0    FF        5051    365.1    370.0    383.9    211.1     18.9     80     61.1
    u_port1    SS        5051    490.1    495.3    511.4     83.6     21.3     80     58.7
    u_port1    FF        5051    351.0    356.0    369.8    225.2     18.8     80     61.2
    u_port2    SS        5051    479.7    484.9    500.5     94.5     20.9     80     59.1
    u_port2    FF        5051    342.5    347.4    361.1    233.9     18.6     80     61.4
    u_port3    SS        5051    496.4    501.6    517.5     77.5     21.1     80     58.9
    u_port3    FF        5051    356.2    361.1    374.9    220.1     18.7     80     61.3
    u_port4    SS        5051    484.0    489.2    505.0     90.0     21.0     80     59.0
    u_port4    FF        5051    343.8    348.7    362.4    232.6     18.6     80     61.4
    u_port5    SS        5051    488.0    493.2    509.1     85.9     21.1     80     58.9
    u_port5    FF        5051    350.0    355.0    368.7    226.3     18.7     80     61.3
    u_port6    SS        5051    493.0    498.2    514.0     81.0     21.0     80     59.0
    u_port6    FF        5051    354.6    359.6    373.2    221.8     18.6     80     61.4
    u_port7    SS        5051    497.8    503.0    519.3     75.7     21.5     80     58.5
    u_port7    FF        5051    355.8    360.7    374.6    220.4     18.9     80     61.1

    port_clk insertion and skew per partition (ps): margins to 350 ps and 80 ps

    clock      level      corner   flops      min      max   margin     skew   margin
    port_clk0  u_port0    SS        4964    304.9    317.8     32.2     12.9     67.1
    port_clk0  u_port0    FF        4964    176.6    187.0    163.0     10.4     69.6
    port_clk1  u_port1    SS        4964    304.9    317.8     32.2     12.9     67.1
    port_clk1  u_port1    FF        4964    177.1    187.4    162.6     10.4     69.6
    port_clk2  u_port2    SS        4964    303.4    316.3     33.7     12.9     67.1
    port_clk2  u_port2    FF        4964    176.0    186.4    163.6     10.4     69.6
    port_clk3  u_port3    SS        4964    304.5    317.4     32.6     12.9     67.1
    port_clk3  u_port3    FF        4964    176.8    187.2    162.8     10.4     69.6
    port_clk4  u_port4    SS        4964    305.2    318.1     31.9     12.9     67.1
    port_clk4  u_port4    FF        4964    176.8    187.2    162.8     10.4     69.6
    port_clk5  u_port5    SS        4964    309.8    322.7     27.3     12.9     67.1
    port_clk5  u_port5    FF        4964    180.4    190.8    159.2     10.4     69.6
    port_clk6  u_port6    SS        4964    303.4    316.3     33.7     12.9     67.1
    port_clk6  u_port6    FF        4964    175.9    186.3    163.7     10.4     69.6
    port_clk7  u_port7    SS        4964    307.4    320.3     29.7     12.9     67.1
    port_clk7  u_port7    FF        4964    178.2    188.5    161.5     10.4     69.6

    Gate arrivals by level (ps)

    level corner gates  earliest    latest    spread
        2 SS        26     178.2     301.8     123.6
        2 FF        26     138.4     257.1     118.7

    FIGURE trunk_max_level 2
    FIGURE trunk_gates 26
    FIGURE trunk_partition_pins 8
    FIGURE core_clk_block_skew_ps_SS 93.2
    FIGURE core_clk_block_skew_ps_FF 89.4
    FIGURE core_clk_insertion_ps_SS 528.2
    FIGURE core_clk_top_skew_ps_SS 69.0
    FIGURE core_clk_top_skew_ps_FF 46.5
    FIGURE core_clk_partition_skew_ps 21.5
    FIGURE port_clk_insertion_ps 322.7
    FIGURE port_clk_skew_ps 12.9
    trunk_report: 26 gates within 2 buffer levels of core_clk, every target met

``make trunk_report-bad`` sees the report fail on ``tests/cases/trunk_bad.v``,
whose bank gate hangs three buffers below core_clk::

    FAIL trunk report: 1 failures, first: u_bank0.u_gate.u_icg is 3 buffer levels below core_clk, limit 2

Not covered
-----------

The report covers core_clk and port_clk in the functional mode at SS and FF.
ring_clk, the shift mode and the TT corner are not reported. The structure
after the clock-entry revision (gates ``u_port<n>_gate`` and
``u_port<n>_gate_on`` in the top, a buffer behind each partition clock pin,
and the second pin ``core_free_clk``) has not been run yet, since no such
layout of both levels existed. A rerun after the partition alone had been
rebuilt with the revision (its abstract has ``core_free_clk`` and
``core_wake``), with the top still that of top-route-6, failed: 512 loaded
drivers of the flat run and 4,096 of the top's run had no parasitics, and
the block's skew read 162.5 ps. The two levels no longer fit each other
there, so that run is no measurement.
