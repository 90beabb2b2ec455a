tsch_port clock trees and repair
================================

The three trees are built in one run from the placed partition, with clock
wires estimated as M5 and LVT buffers (BUFx4, BUFx8, BUFx12f, BUFx16f at the
roots), a skew bound of 50 ps and a slew aim of 60 ps at the registers. The
constraints are then read again with the trees standing, so that the core
and ring port budgets count from each clock's mean arrival, and setup and
hold are repaired at SS and FF together with a hold margin of 6 ps. Figures
below are at SS unless marked, with parasitics estimated from the placement.

scan_en
-------

The first run left scan_en timed for hold, as placement had it. Its SE pins
missed hold by up to 140 ps against the tree, repair drew buffers into the
enable's tree, and the enable's own setup paths fell to +26.5 ps. Sign-off
holds scan_en constant in both modes, so the flow now drops its hold checks
(``free_scan_enable``) and keeps the rest of its timing. Setup came back to
+167.2 ps with about the same number of hold buffers (1,333 against
1,342).

Shift mode
----------

With the functional repair alone, shift mode missed hold::

    corner clock     check    wns_ps      tns_ps failing
    slow   scan_clk  hold      -55.4     -1288.5      30
    fast   scan_clk  hold      -50.4     -1961.8     115

In shift mode scan_clk drives all three trees, and the functional D paths
between the domains are timed for hold even though scan_en selects SI
(``u_ring_node.u_frame_node.frame`` into ``reg_addr``, launched at 89 ps
on ring_clk and captured at 237 ps on core_clk). A second session now repairs hold with
the shift constraints after the functional repair (``cts_shift.tcl``).

Gates and roots
---------------

The sign-off slack run on the first routed layout (``port_slack``, see
``tsch_port_route.rst``) failed shift-mode hold at TT and FF by up to 10.5 ps
on core-side inputs such as ``egr_data[46]``. In shift mode these inputs
count from the register nearest the mean arrival of all scan_clk registers,
and sign-off chose a port_clk register 17 ps earlier than the one our own
session chose, while the capturing core_clk registers sat 40 ps later. The
same report showed a root buffer and a leaf buffer in front of the regional
and always-on gates, which the top's trunk expects straight behind the pin.

Two changes went into the next run. The buffers between core_clk and the two
gates are removed after the tree is built, and the script stops if a gate is
not driven from the pin. port_clk and ring_clk then get delay buffers
(BUFx4f) at their roots until their mean arrival is within 4 ps of
core_clk's, so that the shift mode sees one tree and the reference register
no longer matters. A BUFx2 (RVT) overshot port_clk by 19 ps, so the smaller
step was taken.

==========================  ===============  ===============  ===============
Figure                      first trees      shift repair     gates, roots
==========================  ===============  ===============  ===============
core_clk mean / max         213 / 227 ps     213 / 227 ps     198 / 208 ps
core_clk spread             19 ps            19 ps            24 ps
port_clk mean / max         178 / 184 ps     178 / 184 ps     207 / 213 ps
ring_clk mean               96 ps            96 ps            207 ps
scan_clk spread (shift)     133 ps           133 ps           29 ps
Root delay buffers          0                0                2 + 7
Setup WNS, func             +165.9 ps        +165.9 ps        +137.0 ps
Hold, func (SS / FF)        +21.1 / +6.1     +21.1 / +6.1     +20.8 / +6.1
Hold, shift (SS / FF)       -55.4 / -50.4    +21.1 / +6.1     +20.8 / +6.1
Hold buffers                1,333            1,689            1,713
Cells / area                                                  25,922 / 5,603 um2
==========================  ===============  ===============  ===============

Spread is the distance between the earliest and the latest register of a
clock. Setup lost 29 ps because the gates now see the clock earlier, which
the ``ing_take`` paths into the gate enables pay for. The worst setup path is
still ``ing_take`` into the rx FIFO (10 cells). Most hold buffers pad the 67
rx inputs, whose 60 ps minimum counts from the port_clk pin, and the core
inputs, whose budgets count from the mean arrival while the derates spread
the registers around it.

Not checked here: TT, which only sign-off times, and extracted wires.
