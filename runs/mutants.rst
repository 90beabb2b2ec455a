Mutant runs
===========

Both levels were run with the default draw, from the project's root::

    signoff run signoff/cresset_tsch.toml --only mutants --out build/signoff/mutants_top
    signoff run signoff/tsch_port.toml --only mutants --out build/signoff/mutants_port

Each draw holds 30 mutants over all modules (bar 26) and 20 more in control
logic (bar 14). The top draws from every instance, so its mutants land in
random partitions. The partition's draw is made in ``u_port0`` alone, inside
the top's bench. The top also set aside 27 mutants by rule (RAM pins while
idle, unused reads, scan mode) and drew others in their place. The buffer
manager changed between our first and second top runs, which moved two
draws (the old mutant 30 in ``buf_mgr`` left, and mutant 31 in ``sched`` came
in).

Results
-------

=========================  ============  ============  ============
Level and draw             First run     Second run    Last run
=========================  ============  ============  ============
cresset_tsch, all          25 of 30      26 of 30      27 of 30
cresset_tsch, control      17 of 20      18 of 20      18 of 20
tsch_port, all             27 of 30      28 of 30      28 of 30
tsch_port, control         16 of 20      18 of 20      18 of 20
=========================  ============  ============  ============

The first top run failed on the whole draw (83.3 %, five survivors). Both
levels now meet their bars. The top's last run, for example::

    PASS  mutants      2 of 2 items passed, 1051 s
        note: survivor 0 (all): rtl/sched.sv:196: ... in the logic of u_sched.pick_port_hit
        note: survivor 11 (all): rtl/ring_frame_node.sv:200: ... u_port3.u_ring_node.u_frame_node.response_error
        note: survivor 21 (all): rtl/tsch_port.sv:142: u_port7.egr_wake_held stuck at 1
        note: survivor 98 (control): rtl/credit_return.sv:111: ... u_port2.u_credit_return.acknowledge
        note: survivor 100 (control): rtl/credit_return.sv:52: ... u_port0.u_credit_return.pick_path

Better tests
------------

We traced each survivor through ``mutated.v`` to the path, port or offset
that it hits, and added a check or stimulus that a fault of its kind cannot
pass, wherever it falls.

===================================  ==================  ===================================================
Survivor                             Caught by           What the bench gained
===================================  ==================  ===================================================
top 10, RX_MAP readback of           random              every RX_MAP and TX_HOP entry written is read
partition 6 reads the odd path                           back through the ring
top 18, tx_end of partition 7        core_reset          the tx monitor fails tx_start or tx_end without
high in reset                                            tx_valid, in reset as well
top 99, slot debt of path 6          iso                 a third iso and bulk pair on port 7 (paths 6 and
cleared while it is iso                                  13), with its guaranteed rate checked
top 31, refill of port 1 with no     iso                 two backlogged bulk paths on port 1 with quanta
bulk path waiting                                        of 1536 and 512 bytes must share it 3 to 1
port 29, a balance of exactly 16     credits             paths 4 to 9 take the credit steps on the six
not reported again                                       other ports, then a grant of 16 for a second
                                                         packet
port 102 and 108, a cut packet       truncated           each of the 240 cut packets must count as an rx
counted as a drop, not an abort                          abort (RX_ABORTS 60, RX_DROPS 0 per port)
===================================  ==================  ===================================================

The credits run also ends with a count check on paths 4 to 9 (returns
stopped, exactly as many 9-cell packets leave as the partners' grants still
cover), and its one-credit returns now run on all six other ports. These
were added for port mutant 8, which they do not catch (see below).

The runs stay short. The twelve runs took about 10 s in Verilator with
assertions on (18 s while a mutant run shared the machine), and 11 s in the
simulator. With the longer saturated window and the reset runs added since,
they took 28 to 31 s on a loaded machine, and sign-off's bench check noted
47 s in the closing run, over its guide of 40 s.

Remaining survivors
-------------------

Top 0 (``pick_port_hit`` of path 9 on port 0 stuck at 0) is a real gap. The
grant would not lock port 0 or take its tx space, so another path could
interleave its cells and the tx FIFO could overflow. No run sends path 9 to
port 0, and a sweep of all 128 path and port pairs with two paths contending
at every port needs a path to move between ports. We tried one in the random
run: 256 ring writes took the run from 129,000 to 320,000 core cycles, about
five times its time, so we left it out. It would suit a second bench.

Top 21 and port 15 hold a regional clock gate open (``egr_wake_held`` stuck
at 1, or the gate's enable stuck at 1). They only cost power, because the
gate closes only when nothing behind it changes. The proof that would
replace them did not finish on the full design.

Top 11 loads a ring node's ``response_error`` one core cycle late, in
``CORE_HOLD`` instead of ``CORE_SAMPLE``, with the same value. The ring side
reads it at least two ring_clk edges (about 14 core cycles) after the
acknowledge, so no clock ratio of the specification can show it.

Port 8 lets a new credit report start while the old acknowledge is still
high. We built a copy of the RTL with this change and ran credits: it
passes, because core_clk is 2.7 times faster than port_clk and still sees
the one-cycle low of the request, so no report is lost at the specified
clocks.

Top 98 resets partition 2's credit acknowledge to 1 instead of 0. A report
started before the core side leaves reset would then be taken as already
acknowledged and lost. That happens only after a port reset of partition
2 with a grant right behind it, and port_reset resets partition 5 alone.
Resetting each partition in turn would reach it.

Top 100 and port 99 miss one offset of the credit report's round robin
(offset 11 in partition 0, and offset 14 read as 15). They show only when a
port has credits for exactly two paths that far apart, one after the other.
A run that grants sixteen paths of one port in an order that covers every
offset would catch both.

Port 104 toggles the rx FIFO's ``open`` flag when an abort is loaded instead
of clearing it. The flag is clear already for every abort the bench makes,
so it would need an abort with no packet open, followed by a FIFO reset.

After the idle gating
---------------------

The regional gates that close at idle (see the specification, section RTL
freeze) changed ten RTL files, so both draws moved. The bench gained a check
that every received packet is counted exactly once (admitted, dropped or
aborted), a map sweep at the end of the random run (every path sends three
packets from every other port, which took the run to about 216,000 core
cycles), and HopIDs with every bit inverted in six runs, so that every map
and rewrite bit carries both values on every port. The partition's draw is
back at 28 of 30 and 18 of 20 in the whole sign-off of port-route-5, with
survivors 8, 25, 98 and 104. The earlier survivor 15 (the core gate's
enable stuck at 1) is not among them, since the draw moved with the RTL, and
survivor 25 is new: bit 3 of the write address of
the partition's credit balances inverted, so a grant for path ``p`` lands on
path ``p`` xor 8. No run grants credits for two paths eight apart on one port
and then checks the reports of both, which would catch it. The top's draw fell to 26 of 30 and 16 of 20,
still above its bars, with four new survivors:

============  ===================================================================
Survivor      What it changes, and why no run sees it
============  ===================================================================
top 11        a bit of a transmit packet counter in Gray code, which flips only
              after 2,048 or more packets on one port
top 26        the first stage of the ring reset synchronizer never reset, which
              only changes when the reset's release is seen
top 91        the condition that copies the path map to the port side stuck at
              1, which gives the same values in a simulation without delays
top 96        one term of a gate's wake enable, which the registered enable
              already covers
============  ===================================================================

Survivors 0, 9, 101 and 103 of this draw are the earlier 0, 11, 98 and 100,
described above. The whole sign-off of top-route-6 gave the same draw and
the same eight survivors. We found no
bench change within the time that would catch 11, 26, 91 or 96: a run of over
2,048 packets on one port, a reset released mid-frame with the ring clock
stopped, and delays in the simulation would each be needed.

After the clock entry change
----------------------------

Moving the partition gates into the top changed ``tsch_port.sv`` and
``cresset_tsch.sv``, and the top's whole draw fell to 25 of 30 with a new
survivor 21 (``egr_wake_held`` stuck at 1 in partition 5's ``core_wake``),
below its bar. The partition's draw passes. See the run record Partition
clock entry, section Mutants.

Survivors of top-route-6 answered
---------------------------------

These runs answer the survivors of the frozen design's draws (the top's 0,
9, 11, 26, 91, 96, 101 and 103, and the partition's 25) with the bench of
this change, and where they differ from the notes above they replace them.
We read each change in sign-off's ``mutated.v`` and ran the bench against
that netlist before the full runs::

    signoff run signoff/tsch_port.toml --only mutants --out build/so_mut_port
    signoff run signoff/cresset_tsch.toml --only mutants --out build/so_mut_top

=========================  ==============  ==============  ==============  ==============
Level and draw             Frozen design,  Frozen design,  Clock entry,    rx FIFO fix,
                           earlier bench   this bench      this bench      this bench
=========================  ==============  ==============  ==============  ==============
cresset_tsch, all          26 of 30        28 of 30        27 of 30        27 of 30
cresset_tsch, control      16 of 20        17 of 20        17 of 20        17 of 20
tsch_port, all             28 of 30        29 of 30        27 of 30        27 of 30
tsch_port, control         18 of 20        18 of 20        18 of 20        18 of 20
=========================  ==============  ==============  ==============  ==============

The frozen design's columns come from the runs above (about 8 and 23
minutes, with three cores, in ``build/so_mut_port`` and ``build/so_mut_top``),
the clock entry's from the same commands after the change was merged (9 and
27 minutes, ``build/so_mut_port2`` and ``build/so_mut_top2``), and the last
column after the rx FIFO's port reset fix was merged as well (9 and 28
minutes, ``build/so_mut_port3`` and ``build/so_mut_top3``). The fix moved no
survivor: the partition's 104 is now numbered 105. The top's
result, 90% and 85%, clears its bars again, so the pending row of the clock
entry's 25 of 30 is removed. Sign-off failed that run only because the row
had nothing under it::

    FAIL  mutants      2 of 3 items passed, 1604 s
        fail pending/all: nothing fails under the pending row cresset_tsch:mutants:all: remove the row

Four survivors are now caught, with the same numbers in both top draws:

=================================  ===============  =====================================================
Survivor                           Caught by        What the bench gained
=================================  ===============  =====================================================
port 25, write address bit 3 of    core_reset       paths p and p + 8 leave together on port p + 4, and
the credit balances inverted                        each of the 16 must send on the balance its
(path 4's balance stays 0,                          partition reports after the core reset; path 4 of
path 12 takes its writes)                           port 0 stalls
top 0, ``pick_port_hit`` of path   overload         four ports feed port 0 (paths 6 to 9) beside path
9 on port 0 stuck at 0                              5 from two ports; path 9's grants neither lock
                                                    port 0 nor take its space, and cells interleave
top 11, bit 1 of the Gray step of  workload         the saturated window is 15 us, so every port sends
partition 3's TX_PACKETS misses                     over 2,048 packets (2,165 to 2,203) and TX_PACKETS
bit 11 of the code                                  reads 2,201 for 2,203
top 103, offset 11 of partition    credits          grants on port 0 for paths that leave elsewhere
0's report round robin skipped                      set the round robin, and path 4's one credit must
                                                    come back from each offset 1 to 16
=================================  ===============  =====================================================

Port 98 (offset 14 read as 15) only sends one extra report of 0 credits for
the wrong path before the right one. No block port shows that, but the
partition check bound into ``tsch_port`` (``tb/tsch_bound_checks.sv``) fails
a report of 0 credits, so ``make bench`` catches it in credits. Sign-off's
bench has no bound checks, so it stays a survivor there.

Survivors shown equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each proof is argued from the RTL. Each holds for any input sequence,
under the one rule of the specification that it uses: a domain's clock runs
while its reset is asserted.

**Top 26**, ``u_port6.u_ring_reset_sync.meta`` never reset. The signal is
partition 6's synchronized ring reset, which resets only the ring side of its
frame node (``ring_frame_node``, with its acknowledge synchronizer). Its D
input is the constant 1, so ``meta`` is 1 from the first ring_clk edge on,
and the output releases at the first ring_clk edge after the pin rises
instead of the second. Call that edge E1 and the next one E2. Both versions
are in reset at E1, since the output is cleared at once when the pin falls.
They differ at E2 only, where the mutant's node takes a normal step from its
reset state. The only input that could move it is ``in_valid``, which is
partition 5's registered ``ring_out_valid``. Partition 5's node is reset by
the same pin through an unchanged synchronizer, so it sends nothing at E1 or
E2. A normal step in RING_RECEIVE with ``in_valid`` low gives the reset
values again: ``byte_count``, ``discard``, ``out_valid``, ``out_data`` and
``ring_active`` go to 0, and ``ring_state``, ``timer`` and ``request`` keep
theirs. The acknowledge synchronizer also leaves reset one edge early, so
``acknowledge_ring`` may show the core side's acknowledge at E3 where the
design shows 0. Both agree from E4 on, and ``acknowledge_ring`` is read only
in RING_HANDLE, which needs eight bytes after E2. No output differs. The same
holds in every partition, since each takes its ring input from the previous
node. The top's node takes ``ring_in`` from the pins. The same fault there
would let it take the first byte of ring_reset's frame at the last edge of
the reset, which that run requires to be lost (not tried, since the draw
holds no such mutant).

**Top 96**, ``core_state != CORE_IDLE`` stuck at 0 in ``core_busy`` of
partition 2's frame node. The signal is the node's ``wake``
(``ring_active_core`` or ``core_busy``), one term of the partition's gate
enable. In the mutant ``core_busy`` is ``request_core`` alone. The core side
leaves CORE_IDLE only on ``request_core``, and the ring side raises
``request`` only in RING_HANDLE. ``ring_active`` is high from a frame's first
byte until RING_SEND ends, eight ring cycles after ``request`` falls, while
the core side is back in CORE_IDLE three gated edges after ``request_core``
falls. So while the ring side runs, ``ring_active_core`` covers every cycle
in which the core side is busy, and the gate sees the same enable. The two
part only when a ring reset clears ``request`` and ``ring_active`` in the
middle of an access. Then the design keeps the gate open until CORE_IDLE,
and the mutant may close it with the core side in CORE_SAMPLE or CORE_HOLD.
The register access itself is not moved: it happens at the edge after
``reg_valid``, and ``request_core`` was high before the edge that set
``reg_valid``, so the gate is open for it in both. What is left behind is
``core_state``, ``acknowledge`` and the response registers, which only the
ring side reads, in RING_HANDLE with ``request`` high. The next frame's first
byte raises ``ring_active`` and opens the gate two to three core edges later.
The stale access then ends within three more edges, since ``request_core``
is low, and ``acknowledge`` falls. The node reaches RING_HANDLE at least nine
ring cycles (about 60 core cycles) after that byte, and raises ``request``
only with ``acknowledge_ring`` low. The other registers behind the gate have
their own wake terms, and the counter synchronizers run for the whole frame
before any read. No output differs.

**Top 101**, the reset value of ``acknowledge`` in partition 2's credit
return inverted (1 in ``core_side_reset``). The signal is the core side's
answer to the port side's report request. ``crd_`` is unchanged, because
``crd_valid`` is still cleared in reset and, when ``core_side_reset`` falls,
``request_core`` is held at 0 for two more edges by its synchronizer's reset,
so the mutant's ``acknowledge`` falls at the first edge and the core side is
the design's from then on. The port side sees ``acknowledge`` through
``acknowledge_port``, a synchronizer reset by the port reset only. It loses a
report only if it raises ``request`` while ``acknowledge_port`` is low and
then sees it high before the core side has answered. In a core reset,
``core_flag`` rises one core edge before the mutant's ``acknowledge`` and
crosses through a synchronizer of the same depth, so ``port_core_reset`` is
high no later than ``acknowledge_port``. While it is high it clears
``request`` and reloads each path's unreported credits from its balance, with
priority over a finished report. When it ends, the stale 1 falls, and a
report starts only once ``acknowledge_port`` reads 0. In a port reset,
``request``, the balances and the unreported credits are cleared and
``acknowledge_port`` is held at 0 up to the release (E2). The stale 1 can
reach the port logic at E5 at the earliest (sampled at E3), and a rise from
the held 0 to the stale 1 can only meet a report started at E3 or E4. That
needs a grant counted by then, but the receive side is in reset up to E2, a
grant word sampled at E3 is in ``grant_valid`` after E4, and in the
unreported credits after E5. No report is lost or counted twice, for any
ratio of the clocks. The port_reset run now resets partition 2 with a grant
right behind its first packet, and the mutant passes it, as this predicts.

Survivors that stay
~~~~~~~~~~~~~~~~~~~

**Top 9**, ``response_error`` of partition 3's frame node loaded in
CORE_HOLD instead of CORE_SAMPLE. It is not equivalent, but the only input
sequences that show it are timed to a core cycle inside the node's
handshake. The register behind ``reg_error`` changes only on ``reg_valid``,
so the mutant loads the same value one core edge later, and the ring side
reads it at the third ring edge after it sampled the acknowledge high. A
core reset placed between that sampling and the read, and released so that
the repeated access reaches CORE_SAMPLE in the core cycle before the read,
makes the mutant answer with error clear where the design sets it (for an
address that names no register). With the same reset a little longer or
shorter the design itself answers with the reset values (error clear) or
with the frame's error, so no check written from the interface can tell the
two apart, and a check of the exact cycle would hold the bench to the RTL's
pipeline depth.

**Top 91**, partition 6's ``port_config`` copying ``tx_hop`` on every rx
gated edge instead of only when the synchronized update toggle has changed.
In a simulation without delays the copy only comes earlier: one port edge
after the core side's write, against two or three, and only while the
receive side's gate is open. The one place where it shows on a pin is a core
reset, which clears the core side's table at once while the port side is
reset only at the third port edge, so a packet that starts on tx at the
second edge carries HopID 0. core_reset now sends one-word packets on half
of the paths and the tx monitor checks the header of every packet that a
reset cuts. Against sign-off's netlist of the mutant, core_reset fails with
``+seed=4``, one of the eight seeds we tried::

    ERROR 42572.8 ns: port 6: a cut packet began with HopID 0, which no path of this port uses (header 52f6e000)

With seed 1, which sign-off runs, no packet starts on port 6 at that edge.
A run that met the edge on every port would need a core reset, and a new
set-up, for each port. Its other effect, sampling the table while it
changes, needs delays to be seen.

Partition survivors 8 and 104 are described above, unchanged.

The clock entry's draws
~~~~~~~~~~~~~~~~~~~~~~~

The change rewrote parts of ``tsch_port.sv`` and ``cresset_tsch.sv``, so the
draws moved there and nowhere else. The top's draw kept every mutant
discussed above, and its draw 21 is now ``egr_wake_held`` stuck at 1 in
partition 5's ``core_wake``, described in the
run record Partition clock entry. It holds the gate open for good, so the rx
FIFO's load no longer waits for the gate after an idle spell and a cell
reaches ``ing_`` one core cycle sooner. Nothing else changes, and the
specification bounds no latency from below, so it stays. The top's six
survivors are 9, 21, 26, 91, 96 and 101.

The partition's draw moved two draws into the new gate logic:

============  ===================================================================
Survivor      What it changes
============  ===================================================================
port 12       ``egr_wake_held`` stuck at 0 in the rx FIFO's copy of the gate
              enable, so the FIFO loads only when ``core_wake`` opens the gate;
              when only the top's held ``egr_wake`` opens it, a cell waits one
              cycle more. Latency only, as with top 21.
port 16       the receive side's port clock gate enable stuck at 1: the gate
              never closes, which costs power only.
============  ===================================================================

Port 25 is still caught by core_reset, and 8, 98 and 104 (105 after the
rx FIFO fix) stay.

After the credit report fix
---------------------------

The credit return change (specification, section Credit report at a port
reset) rewrote the report and round robin registers of ``credit_return.sv``,
so the partition's draw moved there. Runs from the project's root::

    signoff run signoff/tsch_port.toml -j 4 --only design,bench,coverage,mutants --out build/so-port

=====================  ==============  ==============  ==============
Partition draw         rx FIFO fix     Credit fix,     Credit fix,
                                       earlier bench   this bench
=====================  ==============  ==============  ==============
all                    27 of 30        28 of 30        28 of 30
control                18 of 20        18 of 20        19 of 20
=====================  ==============  ==============  ==============

The first column is the last one of the table above, the second the fix
with the bench as it was (``so-port``, 497 s), and the last
the fix with the credits run's new step (``so-port2``, 443 s). Survivors 8
(a report started while the old acknowledge is still high) and 98 (offset 14
of the round robin read as 15) left the draw, and the rx FIFO's survivor 105
is now numbered 107. Survivors 12 and 16 are unchanged.

Survivor 105 of the fix's draw was new. It clears bit 1 of the round robin
pointer in every port cycle without a finished report, so after a path with
that bit set the search starts two paths back. Every report still carries
the right path and count, but the order changes: after path 11 the
partition takes path 10 before path 12, and a path can wait behind its
neighbour for as long as the neighbour is granted a credit in every
handshake, which a partner that returns one credit per cell can do. The
credits run now ends with that case. Paths 10 and 12 wait on port 0 while
partition 0 reports path 11, and path 12's packet must leave first. Before
the full run we built an RTL copy with this change in a scratch folder and
ran credits::

    ERROR 57220.0 ns: partition 0 reported path 10 before path 12 after path 11 (tx at 57192.1 and 57211.3 ns)

In ``so-port2`` the credits run catches mutant 105. With the even path step
described below as well (``so-port3``, 426 s) the partition keeps 28 of 30
and 19 of 20, with survivors 12, 16 and 107.

The top's draw moved in the same file of every partition::

    signoff run signoff/cresset_tsch.toml -j 4 --only design,bench,coverage,mutants --out build/so-top

=====================  ==============  ==============
Top draw               rx FIFO fix     Credit fix,
                                       order step
=====================  ==============  ==============
all                    27 of 30        26 of 30
control                17 of 20        17 of 20
=====================  ==============  ==============

The run took 1,345 s for its mutants and passed both bars, the whole draw
exactly at its bar of 26. Survivors 9, 21, 26, 91, 95 (the earlier 96) and
101 are those described above. Survivor 19 is new: partition 5 reads the
count of a report from the balance of ``pick_path`` with bit 0 set, so an
even path reports its odd neighbour's credits, usually 0, and never gets
its own. In the credits run partitions 1, 5 and 7 report only odd paths, so
the run now ends with each of them reporting one credit of an even path
(10, 14 and 12), whose one-cell packet must leave. An RTL copy with this
change in partition 5 alone fails credits without the bound checks::

    ERROR 69364.0 ns: path 14 sent 0 packets on one credit reported by partition 5

The top's mutants were not run again with this step, so 19 still counts as
a survivor in ``so-top``.

Latency assertions against injected registers
---------------------------------------------

Before the runs above we checked that each latency assertion fails. For
each one a copy of the RTL under build/latency/ got one extra register on
its path, and smoke, credits and random ran in Verilator with assertions on.
The same copies also fail smoke in the simulator, with the assertion's line.

=====================================  =========================================================
Extra register                         Assertions that fired
=====================================  =========================================================
before sched's grant register          ``grant_one_cycle``, ``grant_was_eligible``,
                                       ``grant_to_egress``
on the top's ``egr_`` wires            ``grant_to_egress``, ``egress_from_grant``,
                                       ``egress_to_storage`` (the wake now leads the cell)
in tx_fifo's input register            ``egress_to_storage``
on the top's ``crd_`` input register   ``credit_to_sched``
before sched's credit add              ``credit_two_cycles``
after credit_return's synchronizer     ``report_one_cycle``
=====================================  =========================================================

In the three credit copies smoke still ends with BENCH PASS in the
simulator, so only the assertions see a credit that arrives a cycle late. On the real RTL all twelve runs
pass in both simulators.

Survivor 19 in the closing run
------------------------------

In the closing run closing-5 (commit ``5b741c6``) the top's survivors
were the same seven as in the section above (26 of 30 and 17 of 20), and
survivor 19 survived the credits run's step for even paths. It was run again from that run's own mutant bench
(the mutated netlist with the bench, built by sign-off in its mutants
folder): with ``+test=credits +signoff_mutant=19`` the run ends in ``BENCH
PASS`` with the same output as with no mutant. A copy of the bench that
prints partition 5's balances at the step (a scratch build outside the
repository, not committed) shows path 14 with no packet sent before the
step, and ``unreported[14]`` and ``unreported[15]`` at 0 before the grant
and again 200 ns after it, with or without the mutant: the credit was
reported in full.

The mutated netlist explains it. The credit report reads ``unreported``
twice, once for the value and once for the test against 255 that
saturates the count, and the mutant holds bit 0 of the address of the
second read only::

    assign _27921_ = \u_port5.u_credit_return.unreported [{ _19703_[3:1], _28234_ }];
    assign _27933_ = _27921_ > 8'hff;
    assign _28234_ = _19703_[0] | _28380_[19];

So the mutant changes a report only when one path of the pair (14 and 15
here) holds more than 255 unreported credits and the other does not: path
14 alone over 255 would report its count's low byte instead of 255, and
path 15 over 255 would make path 14 report 255. No run of the bench holds
more than 255 unreported credits on a path of partition 5, so the mutant
is not equivalent; the saturation itself is the gap. A run that builds
such a backlog (grants of more than 255 credits in all on one path while
the core side cannot take a report, or across a core-side reset, where
``unreported`` takes the balance) and checks that every credit reaches
the scheduler is still to be written; until then 19 stays a survivor.
