Own sign-off checks
===================

The sign-off command does not trace scan chains, look for unknown control
outputs, time the block flat across its hierarchy or measure the clock,
floorplan, Vt and power targets of the requirements. The scripts below cover
those targets. Each make target writes ``FIGURE <key> <value>`` lines, with the
details as comments, to ``build/own_checks/<name>.txt`` and fails when a limit
is missed or when an input cannot be read. A check that cannot run fails.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 16 28

   * - Check
     - Target
     - Figure keys
     - Limit
     - Reads
   * - Scan shift
     - ``scan_shift``
     - ``scan_chains_ok``, ``scan_chains``, ``scan_chain_<port>_<n>_flops``
     - every chain
     - final netlists of the partition and the top, the kit's cell models
   * - Reset
     - ``reset_x``
     - ``reset_unknown_outputs``
     - 0
     - RTL of the top with its partitions, ``designs/cresset_tsch.json``
   * - Flat timing
     - ``flat_timing``
     - ``flat_setup_ns_<mode>_<corner>``, ``flat_hold_ns_<mode>_<corner>``, and the ``_tns_`` of each
     - 0 ns or more
     - top's newest layout, the partition's sign-off netlist and SPEF, the top's SDC of each mode
   * - Clock tree
     - ``clock_tree``
     - ``core_clk_insertion_ps``, ``core_clk_skew_ps``, ``port_clk_insertion_ps``, ``port_clk_skew_ps``, and ``_level_skew_ps`` at the top
     - core_clk 595 ps, skew 100 ps (block) and 80 ps (level); port_clk 350 ps, skew 80 ps
     - the partition alone and the flat run, ``func`` at SS
   * - Trunk report
     - ``trunk_report`` (``make trunk-report``)
     - ``trunk_max_level``, ``trunk_gates``, ``core_clk_block_skew_ps_<corner>``, ``core_clk_partition_skew_ps``, ``port_clk_skew_ps``
     - two buffers from the core_clk pin, and the clock tree's limits
     - hand-off netlists and SPEF, the top with the partitions' views and flat, ``func`` at SS and FF
   * - Floorplan
     - ``floorplan_targets``
     - ``partition_utilization_pct``, ``max_channel_um``
     - 58.0% at most and 53.0% at least, channels 12 um
     - partition's final DEF, top's newest DEF
   * - SLVT share
     - ``slvt_share``
     - ``slvt_share_pct``, ``slvt_share_pct_<level>``
     - 28% of cells
     - final netlists of both levels
   * - Idle power
     - ``idle_power``
     - ``full_load_power_mw``, ``idle_power_mw``, ``idle_ratio_pct``, and by level
       ``power_mw_<window>_<level>_<group>`` and ``idle_ratio_pct_<level>``
     - idle 15% of full load, at each level and for the block
     - workload windows of the bench, final netlists, TT parasitics
   * - Cell counts
     - ``cell_counts``
     - ``cells_<stage>_<level>``, ``cells_<stage>_<level>_<class>``,
       ``bus_hold_<stage>_<level>_<bus>``, ``bus_capture_later_ps_<bus>_<padded>``
     - none
     - placed and final DEFs of both levels, the flat run's clock arrivals

``make own-checks`` runs all of them and lists those that failed. Checks on
two levels have a target for each (``scan_shift-port``, ``scan_shift-top``
and so on), with figure files named after the level.

How they work
-------------

Scan shift traces each chain in the netlist from ``scan_in[n]`` to
``scan_out[n]`` through buffers and inverters, and finds the clock port of its
flops. The simulator then holds ``scan_en`` high, toggles one clock port at a
time at 100 MHz and shifts a random pattern through every chain of that clock.
Ports named together with ``--same-clock`` (the partition's ``core_clk`` and
``core_free_clk``) count as one clock and toggle together.
The pattern must come out after exactly the traced number of flops, with the
polarity of the traced inversions (each SDFH stage inverts). The flops start
unknown, so an output that is known too early also fails. The kit ships models
of its RVT cells only, and the run-time copy gives the other flavors the same
models. Flip-flop outputs get 10 ps of delay, because with zero-delay clock
buffers a flop deep in a tree would otherwise take its neighbour's new value
on the same edge.

The reset check starts the RTL with every reset asserted and the clocks
running, releases them, and then asserts and releases each domain's reset
alone. From 300 ns after the first release it samples, on every falling
core_clk edge, each one-bit port named valid, start, end, take, wake, ready,
free or idle, at the top and at each partition. Any unknown value fails.

Flat timing reads the top's netlist and the partition's, links them, and
reads each level's SPEF (the partition's once for each instance, with
``-path u_port<n>``). The SEQ libraries are read from run-time copies without
the ``when`` condition on the clock gates' CLK to GCLK arcs, because with that
condition the timer passes no edge through the always-on gates and leaves
their registers untimed. The partition bounds its own crossings between
port_clk and core_clk by one core_clk period in its constraints, and the top
has no port_clk register, so its constraints name no such crossing.
``scripts/own_flat_crossings.tcl`` applies the same bound to each copy's
``port_clk<n>`` in the flat run, which would otherwise time those crossings
as synchronous paths.

In shift mode every scan flop takes its scan input, since scan_en is held at
1, so nothing that reaches its D pin is captured. The kit's Liberty has no
scan-enable condition on the D pin's setup and hold checks, and with the
top's clock ports all driven by scan_clk the flat run would hold the
functional paths between a partition's port_clk, core_clk and ring_clk
registers to the skew between the trees (about 200 ps, set by the top's
ring_clk tree and trunk ahead of the partition pins). In shift mode
``scripts/own_flat_shift.tcl`` therefore removes the hold checks at scan flop
D pins, after printing the worst of them to the log (``SHIFT_D_HOLD``). The
scan inputs, the scan enables, the clock gates, the plain flops of the reset
synchronizers and every setup check stay timed. The partition's shift-mode
constraints cut the same checks between its own registers, for the same
reason, while the top's sign-off still times the D pins in shift mode.

Every loaded net must carry parasitics, and the
partition's count only if its final DEF still equals the one that sign-off
extracted. Until sign-off has extracted the top's parasitics, the flat run
takes the top's newest DEF, fails on the missing SPEF, and names that DEF in
its figure file.

Clock insertion is the latest rising arrival at any flip-flop clock pin, with
the SDC's derates. Skew is the spread of those arrivals, over the block and
within each level. The partition's figures come from its own database and the
block's from the flat run. ``port_clk0`` to ``port_clk7`` are held to the
``port_clk`` limits.

The trunk report reads the hand-off netlists and SPEF. It finds every clock
gate of the wrapper (``*.u_icg``) whose clock comes from the core_clk port,
and every partition input on that clock, by tracing the netlists, counts the
buffers and inverters between each and the pin, and gives its arrival at SS
and FF. A gate whose enable is tied high is listed as always-on. Arrivals at
objects in the top come from the top timed with the partitions' Liberty
views, as the chip sees them, and those inside a partition from the flat
run. Each flop is then traced back to the first regional gate and the
partition pins it sits behind, and the report gives the insertion delay (min,
mean and max) and skew of each group, the core_clk skew of the block, the
top and each partition, and port_clk per partition, with the margin to each
limit. A limit missed at either corner fails it, as does a clock net that
drives more than 100 flip-flops, which means that no tree was built.

Utilization counts cells and taps over the core rows of the partition's
final DEF, without fill and decap, so clock trees, repair buffers and hold
cells count as well. The check fails above 58.0%. It passes down to 53.0%,
because a partition that fills less of its outline only wastes area. Five
points is about 450 um2 of the partition's 8,964 um2 core, and a layout
below that would mean the outline itself should shrink. Channels are the
gaps between neighbouring partitions in each row.

On closing-5's layout, rebuilt from commit ``05eee28``, the check fails::

    build/tsch_port/6_final.def: 5501.8 um2 of cells and taps in 8963.7 um2 of core, 61.38% (target 58.0%, at least 53.0%)
    FAIL partition utilization 61.38% is above the 58.0% target by 302.9 um2 of cells

For power, the bench's workload run prints its full-load and idle windows.
The same run is repeated on the final netlist in place of the level's RTL,
once for each window, and stops at the window's end. The simulator writes the
activity of that window. It records nets and the power tool reads pins, so
the activity of each net is first copied onto every cell pin on it. The power
tool then annotates the netlist with that activity and TT parasitics. The
figures are standard-cell power (sequential, combinational and clock), and
macro power is listed apart in the figure file. The power tool gives a
clock's port the clock's full rate and takes no other activity on it, so in
the partition's run its core_clk port, which the top's gate drives, is
taken out of the clock's sources and its tree takes the simulated activity.

The power report is split by level in the same session. Every leaf cell
belongs to the top or to the partition instance above it, and falls in the
group that the power report gives it: macros, then clock network (a cell all
of whose outputs carry a clock, as the tree buffers and clock gates), then
registers, then logic. The levels must add up to the report's groups to
within a millionth of the total, and the block must hold eight partitions.
Figures are given in each window for the clock network, registers, logic,
standard cells (the three together) and macros, for the partition run alone
(``partition``), and in the block run for the top's own cells (``top``), the
eight partitions together (``partitions``) and the block. Idle power is held
to 15% of full load at each of them. Macros are left out of the ratio, as
the requirement counts standard cells, and their figures are estimates,
since the macros' Liberty has a typical corner only. ``make idle_power``
also writes the whole table to ``build/own_checks/idle_power.rst``.

An earlier run's workload log and activity can stand in for the bench and
the simulator, and another build's layouts for this one's, so that the power
of a layout is taken again without simulating it::

    make idle_power OWN_INPUTS=OTHER/build OWN_BENCH_LOG=OTHER/build/bench/workload.log \
      OWN_ACTIVITY=OTHER/build/own_checks/idle_power

The netlist run must carry the workload: in its full-load window the
partition's ``ing_valid`` and ``tx_valid`` (at the top ``p0_tx_valid`` and
``p7_tx_valid``) must toggle, and nets may be unknown for at most 2% of the
window on average. Flops that hold FIFO words start unknown until they are
first written, as in the RTL. At least 90% of the pins must have simulated
activity, and each activity file must cover its window within 1%.

The cell counts read the placed and final DEF of each level and count the
cells that are neither physical (taps, fill, decap) nor blocks. Each cell
falls in one class, in this order:

* clock: buffers, inverters and clock gates reached from the clock ports
  (every port named ``*_clk``) through buffers, inverters and gate clock
  inputs, and every clock gate
* hold: the cells that the hold repair names ``hold<n>`` and the ECO's
  padding names ``*_hold<n>``
* bus: the other buffers and inverters between a partition's ``ing_`` or
  ``egr_`` pin and the first register or logic cell, at the top from the
  partition pin and inside the partition from the port
* logic: every other cell, registers included

The hold buffers on the bus paths are counted apart. At the final top each
bus bit is then followed to its register on each side, through at most
eight levels of logic; buffers and inverters on the way (repair and hold
buffers) do not count as levels. A bit is padded when a hold cell stands
anywhere between its two registers: inside the partition, on the
repeaters at the pin, or in the top's logic up to its register (a select
mux and the hold chain after it). The flat run's clock arrivals at the two
registers give the launch and capture times of the padded and unpadded
bits. ``build/own_checks/cell_counts.rst``
holds the table. The check has no limit. It fails on an input that it cannot
read, a bus or clock port that it cannot find, a top without eight
partitions, or a bus bit without an arrival at both ends.

``make pin_map`` lists the signal pins of the top's final DEF and of the
partition's LEF by edge and layer, for the tables of the integration notes
(``build/own_checks/pin_map.rst``). It has no limit and fails on a DEF
without a die area or pins.

Failing inputs
--------------

Each check has a target ``<name>-bad`` that runs it on a small broken input
in ``tests/cases`` and passes only if the check fails with the expected
message. ``make own-checks-bad`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Target
     - Input
     - Expected failure
   * - ``scan_shift-bad``
     - ``scan_shift_bad.v``, a chain with one scan enable tied low
     - the pattern never leaves ``scan_out[1]``
   * - ``reset_x-bad``
     - ``reset_x_bad.sv``, a valid output with no reset
     - ``out_valid`` is unknown
   * - ``flat_timing-bad``
     - ``flat_timing_bad.v`` with its level's SPEF only
     - no parasitics for the top
   * - ``clock_tree-bad``
     - ``clock_tree_bad.rpt``, arrivals up to 641.3 ps
     - core_clk insertion over 595 ps
   * - ``trunk_report-bad``
     - ``trunk_bad.v``, a bank gate three buffers deep
     - the bank gate is three levels below core_clk
   * - ``floorplan_targets-bad``
     - ``floorplan_targets_bad_*.def``, a 20 um channel
     - the channel between ``u_port1`` and ``u_port2``
   * - ``floorplan_targets-bad``
     - ``floorplan_targets_bad_port.def``, 16 flops and 4 taps in 5.8 um2
     - utilization 82.00% is above the 58.0% target
   * - ``floorplan_targets-bad``
     - ``floorplan_targets_low_port.def``, 10 flops and 4 taps in the same rows
     - utilization 52.00% is under 53.0%
   * - ``slvt_share-bad``
     - ``slvt_share_bad.v``, three of five cells SLVT
     - 60% SLVT
   * - ``idle_power-bad``
     - ``idle_power_bad_*.saif``, an idle window nearly as busy as full load
     - idle power is 87.7% of full load
   * - ``idle_power-bad``
     - ``idle_power_bad_levels_full.rpt`` with ``idle_power_bad_ratio_idle.rpt``,
       the top's own cells at 20% of full load and the block at 11.1%
     - idle power of the top is 20.0% of full load
   * - ``idle_power-bad``
     - the same with ``idle_power_bad_split_idle.rpt``, a clock row missing
       from one partition
     - the levels fall short of the design's clock power
   * - ``idle_power-bad``
     - the same with ``idle_power_bad_count_idle.rpt``, seven partitions
     - 7 instances of ``tsch_port``, 8 expected
   * - ``cell_counts-bad``
     - ``cell_counts_bad.def``, a DEF cut short inside its components
     - the DEF is cut short
   * - ``pin_map-bad``
     - ``cell_counts_bad.def``, which ends before its pins
     - no die area or no PINS section
   * - ``handoff-bad``
     - ``handoff_bad.*``, the views of a one-flop level whose SDC names a port it lacks
     - the read-back of ``make handoff`` finds no port ``status_busy``

The simulator's and layout tool's commands for these checks are in
``tools/own_checks_sim.mk``.
