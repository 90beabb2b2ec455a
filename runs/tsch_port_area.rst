tsch_port area recovery
=======================

The partition's core is fixed at 133.866 x 66.96 um (8,963.7 um2), and the
specification asks for 58% utilization of it, which leaves 5,199 um2 for
cells and taps. Closing-5 routed 5,501.8 um2 (61.4%), so about 303 um2 had
to go without cutting function or taking a flop off its scan chain.

Area by class
-------------

``make tsch_port-area`` runs ``scripts/area_classes.py`` on the routed DEF.
It sorts every instance by master and name and fails on one that no rule
takes (``make tsch_port-area-bad``). Fill and decap are left out, as in the
utilization check. Closing-5, from a rebuild that gave its DEF byte for
byte:

===================  ======  =========  ======
Class                Cells   um2        % core
===================  ======  =========  ======
scan flops           10,109  3,684.8    41.11
other registers      6       2.3        0.03
clock gates          1,251   351.6      3.92
combinational logic  10,535  1,185.5    13.23
taps                 1,121   32.7       0.36
port buffers         738     52.7       0.59
clock-tree cells     184     37.6       0.42
repair buffers       1,336   122.3      1.36
hold cells           422     32.3       0.36
total                25,702  5,501.8    61.38
===================  ======  =========  ======

Port buffers are the ``input`` and ``output`` cells of ``buffer_ports``,
including the 190 that hold repair later swapped for HB delay cells. The
scan flops alone are 41% of the core, and 737 um2 of them is the scan mux
that the swap from DFFHQNx1 adds.
