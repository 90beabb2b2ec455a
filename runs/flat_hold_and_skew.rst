Flat hold, block skew and the partition pins
============================================

The closing run (closing-1) left three own checks open that all come from
how the two levels meet: flat hold missed by 4.1 ps (func SS), 9.5 ps (func
FF) and 20.0 ps (shift FF), the block's core_clk skew was 112.7 ps against
100 and the top's own 84.6 ps against 80. These runs looked at the paths of
the flat run and fixed each cause in the flows.

Causes
------

Paths from core_clk registers into core_free_clk registers inside each
partition (``u_tx_fifo.data[2529]`` into ``u_credit_return.crd_valid`` at
the top of the list) missed hold at FF. The partition closes with one
arrival on both clock pins, but in the top the always-on gate of each pair
had stayed ICGx1 in RVT while repair had moved the regional gate to LVT, so
core_free_clk reached its pin about 20 ps after core_clk at SS and 9 ps at
FF (review finding K1)::

    u_port7_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)      16.1 ps
    u_port7_gate_on.u_icg/GCLK (ICGx1_ASAP7_75t_R)   27.7 ps

The shift-mode misses at the partitions' scan inputs came from the
reference of the input delay. The shift constraints take scan_in at the
mean arrival of scan_clk. Timed through the partitions' views, the top
sees only its own registers (mean about 292 ps at FF); flat, the mean
takes in the partitions' registers and falls to about 207 ps. The ECO had
padded the inputs to 30 ps of hold in its own timing, which left 20 ps
missing flat.

The top's latest registers were the bank gates' read registers, up to
558.1 ps, 29 ps after the scheduler gate's latest. Their pad buffers were
set at the tree stage from placement estimates, and the extracted trees
came out longer than the estimate.

Fixes
-----

- Top tree stage: both gates of each partition take one cell
  (``PARTITION_GATE_CELL``, ICGx2 in LVT), marked dont_touch once the trunk
  stands, so repair cannot size them apart.
- Top ECO, first round: with sign-off's extraction read, each gate's pad
  chain loses buffers, one measured delay at a time, until its latest
  register is within ``PAD_TOLERANCE`` of the scheduler gate's latest.
- Top ECO: the scan inputs (the partitions' pins and the first flop of
  each of the top's own chains) are padded to 100 ps of hold in the top's
  timing, which covers the 85 ps by which the flat run's reference falls.
- Top global route: the resets are repaired against their bound tightened
  by ``RESET_MARGIN``, as in the ECO, while buffers may still be added. A
  first layout with the new pads met the reset bound in the top's timing
  but missed it by 87.1 ps flat, because the ECO may only resize.
- Partition tree stage: the free clock pin is padded to the core_clk
  registers' mean rather than to ``CORE_LATENCY``. With both pins now
  driven alike, its registers had become the block's earliest (424 ps,
  16 ps ahead of the core_clk tree).
- Top ECO: five rounds, the last two against the resets' own bound, with
  setup aimed 25 ps past zero. With one such round the functional ends
  went from -111 ps to +11.8 ps in the repair's timing and came back at
  -16.9 ps once the repaired nets were rerouted.
- Partition ECO: the ends of paths between the core_clk and core_free_clk
  trees are padded to 10 ps past the ECO's hold target. Even with matched
  gates, each gate has its own wire from the branch buffer, and the flat run
  cannot take back the variation on those wires (53.4 ps early against
  63.7 ps late at FF), so a core_clk to core_free_clk path that met hold by
  8.1 ps in the partition read -0.1 ps flat. A window on the free pin's
  edge in the partition's constraints (a source latency on the port) was
  tried first, and sign-off's constraint check refused it::

      fail read/shift: core_free_clk: set a source latency on the clock, not on a pin or port

  The trial partition layout padded 15 such ends.

Runs
----

Each run below laid out the top (and in both-route-10 the partition) in a
working copy, then timed the block flat with the project's flat and clock
tree checks. These runs took the top's parasitics from the ECO's last
extraction and the partition's from the same open extractor run on its
routed DEF, not from a sign-off run, so their figures are previews of the
closing run rather than sign-off results.

=================  =========================================================
Run                Change
=================  =========================================================
closing-1          before (commit 0b6d1b3, sign-off parasitics)
top-route-8        matched partition gates, ECO pad removal, scan inputs 80 ps
top-route-9        as top-route-8, resets repaired at global route
both-route-10      partition free pin to the core_clk mean, credit report
                   fix, scan inputs 100 ps and the top's own chains
top-route-11       ECO with five rounds and 25 ps of setup margin
=================  =========================================================

=======================  =========  ===========  ===========  =============  ============
Figure                   closing-1  top-route-8  top-route-9  both-route-10  top-route-11
=======================  =========  ===========  ===========  =============  ============
Flat setup, func SS      +13.5      -87.1        +6.5         -16.9          +16.8
Flat hold, func SS       -4.1       +28.8        +28.8        +26.2          +26.1
Flat hold, func FF       -9.5                    +6.8         -0.1           -0.1
Flat hold, shift FF      -20.0                   -43.4        -0.1           -0.1
core_clk skew, block     112.7      101.6        100.6        91.0           85.0
core_clk skew, top       84.6       58.9         59.3         44.0           44.5
core_clk insertion       558.1      524.9        524.8        536.8          537.8
=======================  =========  ===========  ===========  =============  ============

All figures are in ps. In top-route-8 the flat run stopped at the clock
tree check, so only the functional SS figures were read. The shift-mode miss of
top-route-9 was the first flop of the top's own chain 0 behind the
``scan_in[0]`` port, which the ECO had not padded; the two misses of
-0.1 ps in the last two runs are ``u_fifo_reset.link_ready`` in
``u_port5`` and ``u_port7``, paths from core_clk registers into the free
clock's registers, which the partition's ECO now pads (the trial partition
layout with the pads closed at +129.9 ps setup and +8.1 ps hold).
The closing run lays both levels out again from a clean checkout with all
of these changes.
