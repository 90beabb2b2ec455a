tsch_port synthesis
===================

The partition is synthesized at SS with LVT and RVT cells, registers kept by
name and polarity, and clock gates inferred on register groups that share an
enable. The first runs were made while the partition RTL was still landing,
so the counts below follow the RTL as much as the settings.

First runs
----------

The first run read the constraints with ``egr_*`` and ``ing_*`` as whole
groups, which put input delays on ``egr_free`` and ``egr_ready`` and an output
delay on ``ing_take``. Synthesis only warned (tools/log_excerpts.rst). The
port groups are now listed by name. The layout flow checks the
constraints against the netlist in a run that stops at any such warning, so
the mistake cannot come back unseen.

With no lower bound on the size of a gated group, synthesis put in one clock
gate for every six register bits (1,899 gates for 11,091 bits). Each gate adds a sink and a level to the core_clk tree, so groups of fewer
than eight bits now keep their enable multiplexer.

A later RTL drop grew the rx FIFO storage to 5,120 bits, over the default
memory limit of synthesis, which stopped the run. FIFOs and path state are
built from flops on purpose, so the limit was raised.

========================  =========  ===============  ============
Figure                    first run  eight-bit gates  RTL of 06:22
========================  =========  ===============  ============
Cells                     25,341     25,179           21,986
Registers                 11,864     11,864           10,181
Clock gates               1,901      1,428            1,216
Area (um2)                5,260.2    5,148.6          4,461.4
Estimated core_clk slack  +1 ps      +3 ps            +4 ps
SLVT share                0%         0%               0%
========================  =========  ===============  ============

The slack is the synthesis estimate with an estimated clock tree. The cell
count of the latest RTL is within the planned 22,000, and 10,175 of its
registers are swapped for scan flops later.

Not checked here: anything after placement, and the top's use of this
netlist.
