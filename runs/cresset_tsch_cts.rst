cresset_tsch clock trees
========================

The top's core_clk distribution is built by ``flow/cresset_tsch/cts.tcl`` in
three steps. The tree builder first makes the whole network from the pins,
so that the registers behind the regional, always-on and inferred gates are
balanced in one run against the partitions' own latency from their views.
The buffers it put above the regional gates are then removed, and the trunk
is drawn by script: root buffers beside the west pin, one level-2 buffer per
branch at the centre of the die, wide M6/M7 wires, and the eight partition
branches matched in length by the router. Last, the trees below the top's
gates are padded to one target with delay buffers right behind each gate.
Figures are at SS unless marked.

Trees on the tap nets alone
---------------------------

The first runs built the trees below the level-2 taps with
``clock_tree_synthesis -clk_nets``, naming every net behind the regional and
inferred gates. Each named net was balanced alone, so registers behind an
inferred gate came a whole gate and tree later than those beside it::

    core_clk latency 263.9 (u_port6/core_clk) to 1424.0 ps
    (u_bank2.read_data[252]), 1160 ps of skew

The regional gates also stood where placement put them, beside their enables
at the centre, and an ICGx1 drove up to 87 fF of wire to its first buffer
(1.34 ns edges). Moving each gate to the centre of its loads cured the edges
but left 617 ps of skew between gated and free branches.

=========================================  =========  =========  =========
Run (placement estimate)                   cts-1      cts-2      cts-3
=========================================  =========  =========  =========
Trees                                      tap nets   tap nets   one run
Gates at the centre of their loads         no         yes        yes
core_clk skew                              1160 ps    617 ps     206 ps
core_clk insertion                         1424 ps    1019 ps    462 ps
=========================================  =========  =========  =========

Padding below the gates
-----------------------

With the builder's own buffers above the gates gone, the trees below the
banks and the west end arrived 60 to 120 ps before the scheduler region's,
whose tree is the deepest (9,150 registers). The script now brings each top
gate's registers to the later of the scheduler's mean arrival and the
partitions' (outer pin arrival plus 180 ps) by BUFx4 delay buffers behind
the gate, 1 to 6 per gate. A skew bound of 20 ps keeps the builder from
spending skew on data paths, and BUFx8 to BUFx24 keep the scheduler's tree
shallow (its mean fell from 420 to 383 ps by the estimate).

Partition branches
------------------

The inner partitions (1, 2, 5 and 6) sit 73 um from the centre and the outer
ones 218 um, so their pins differed by 78 ps. The eight branches are routed
to one length (within 5 um) by the detailed router. On the extracted routes
of the first complete layout the pins then lay within 18 ps (309.2 to
327.5 ps). The estimates before detailed routing still see the inner
partitions early, so hold is first repaired on the global routes, not behind
the tree: repaired there, it drew 10,436 hold buffers into the partitions'
core-side paths.

Trunk width
-----------

The plan asks for double-width trunk and branches. M6 and M7 of the kit allow
only the widths of their table (0.032, 0.16, 0.288 um and up), and the
router laid all 3,400 um of a double-width rule at the least width::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and
    are written as taper, ...

The rule now gives 0.16 um width and 0.064 um spacing on M6 and M7 alone, and
the router keeps it on all but 254 um near the pins. The root buffer also
joins the west-end region's group, since legalizing had moved it 30 um
from the pin.

Sign-off's extraction of that layout reads the trunk at about the least
width (5.2 kohm summed over the trunk net), so its 14 level-2 inputs saw
0.47 ns edges against 0.32 ns at most, where the router's own extraction
gives 0.17 to 0.18 ns. Three root buffers now stand beside the pin, each fed
from it and each driving a third of the level-2 buffers, so that every gate
stays two buffers from the pin.

Open question: a buffer at the partition's core_clk pin
-------------------------------------------------------

Sign-off wants a buffer at every partition input that switches, and the
partition's core_clk pin meets its regional and always-on gates directly.
The requirement puts every regional gate within two buffer levels of the
root. With the trunk as built (root buffers, then level-2 buffers), a buffer
inside the partition would be a third level. We timed the two ways of
making room for it on the placed trunk (single-width estimate):

==============================  ==========  ===============  ==========
Trunk (placement estimate, SS)  as built    partition        no root
                                            branches on the  buffer
                                            root net
==============================  ==========  ===============  ==========
Arrival at u_port0/core_clk     304.9 ps    228.8 ps         547.6 ps
Edge at u_port0/core_clk        324.5 ps    492.2 ps         1695 ps
Edge at u_port1/core_clk        102.7 ps    1463 ps          4744 ps
Arrival at u_bank0 gate         225.9 ps    923.0 ps         2210 ps
==============================  ==========  ===============  ==========

Neither keeps the edges under the 0.32 ns limit: one root net cannot carry
the trunk and the partition branches, and the chip's driver (BUFx4 by
sign-off's port table) cannot drive the trunk alone. Both rules hold only if
the partition's pin buffer counts as the level-2 buffer of its branch, which
needs the top's level-2 buffer for that branch taken out and the branch
driven from the root net, the case that fails above. The remaining reading,
in which the requirement's root is the root buffer itself, would make the
partition buffer the second level below it. The plan counts the root buffer
as level 1 and puts the partition's gates first behind its pin, so we keep
that reading, and the partition's row stays open.

Result
------

Run top-route-1, from ``build/cresset_tsch/reports/6_final_trunk.txt``
(router's extraction, arrival as the mean of early and late, partitions'
registers at their pin's arrival plus the middle of the view's clock tree
path, 165.5 ps at SS). Every regional gate and partition pin is two buffers
from the pin: a root buffer, then its branch's level-2 buffer.

=====================================  ============  ============
Arrival (ps)                           SS            FF
=====================================  ============  ============
Partition pins (8)                     174.8-184.0   120.6-131.7
Bank regional gates (4)                156.1-173.6   106.0-121.3
Bank always-on gates (4)               147.6-160.9   97.6-109.0
Scheduler gate                         123.6         83.5
West always-on gate                    152.1         103.3
=====================================  ============  ============

=====================================  ==========  ==========  ==========
core_clk registers (ps)                SS          FF          target
=====================================  ==========  ==========  ==========
Insertion, pin to any register         483.0       302.0       595
Skew within the top                    114.0       72.5        80
Skew across the block                  142.7       81.4        100
=====================================  ==========  ==========  ==========

The scheduler's tree sets the target (mean 378 ps at SS), and the padded
branches land 10 to 30 ps behind it on extracted wires: the bank means are
390 to 409 ps and the west end's 406 ps. Most of the skew is in the banks'
own tails, up to 483 ps in bank 2, where inferred gates drive their eight
read-data registers straight from a leaf buffer. The partitions' registers
sit at 340 to 350 ps, before the top's. ring_clk has no target of its own:
its pins and registers lie between 139 and 489 ps (late, derated). The
port_clk<n> ports run straight to their partition's pin.
