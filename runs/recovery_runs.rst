Recovery runs
=============

The partition's area pass (run record tsch_port area recovery, area-3) and
the top's hold work (run record Top hold cells at their causes, cause-7)
were each judged against closing-5's other level. The recovery runs put
them together, which took three runs. Each went to GDS with ``make gds-port``
and ``make gds-top`` and was judged by ``signoff run --only`` with the slack,
electrical, size, placement, routing, power and constraint checks at both
levels, ``--record`` among them, and by the flat timing check.

===========  ==========================================================  ==================================
Run          Change                                                      Sign-off
===========  ==========================================================  ==================================
recover-1    area-3's partition flow with cause-7's top flow             partition passes; top electrical
                                                                         fails (16 slews, 3 port buffers)
recover-2    partition input buffers at their pins, top port nets held   partition passes; top electrical
             from placement's setup repair                               fails (3 slews on scan_en)
recover-3    top ECO repairs slew and capacitance in every round         both pass
===========  ==========================================================  ==================================

What recover-1 broke
--------------------

Two of the top's electrical items failed on recover-1, and neither had
failed with closing-5's partition::

    fail slew/func/SS: 16 pins over; worst u_port2/scan_in[3] 0.3901 ns (at most 0.2778)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_in_data[2], ring_in_data[3], ring_in_data[5]

Without the placer's buffering passes, the partition's input buffers drift
toward their loads. ``scan_in[3]``'s buffer stood next to its one flop,
far from the pin, so the partition's view gave that pin 17.1 fF and a
limit of 277.8 ps (1.4 fF and 319.5 ps in closing-5). The top's last
delay cell before the pin, an HB1xp67, then drove the whole wire at
390 ps. The partition now puts each input buffer back at its pin after
timing-driven placement, ahead of the repair, and the largest input pin
load in the view is 6.6 fF. The outputs keep their buffers where the
placer put them, since moving them had pushed the registers away in area-4.

The second failure came from the top's placement. With area-3's views, its
setup repair left 58 ends failing after sizing, ran its buffering steps and
took out 6,068 buffers, among them the port buffers of three
``ring_in_data`` bits. The later stages already hold the port nets, and
placement now holds them too once ``repair_design`` has buffered scan_en.

In recover-2 three pins on scan_en nets were over the slew limit at sign-off
(``load_slew72290/A`` at 386.9 ps). The ECO had run ``repair_design``
in its first round only, and the later rounds' hold cells and routes broke
those nets again. It now runs in every round, and a round may end the ECO
early only with no pin over a limit. On recover-3 the ECO's own count read
13 pins over a limit after the first round and none after the others.

Recover-3's ECO ended at a flow setup of +5.2 ps and hold of +6.1 ps,
against +25.3 and +6.1 ps in closing-5. Sign-off's slack check, with its own
extraction, gave +5.7 ps and +6.0 ps, where recover-1 and recover-2 had
+26.3 and +26.8 ps of setup. The rounds of recover-3 took a different
course from the second round's repair on, and the worst end is a single reset path
into a ring_clk crossing register whose D pin carries the crossing's delay
cells (section Slack at sign-off). The next worst end is at +22.7 ps.

Partition area by class
-----------------------

From ``make tsch_port-area`` (um2). The input buffers at their pins cost
2.4 um2 of repair and hold cells and gave back 2.2 um2 of clock tree.

===================  =========  =======  =========
Class                Closing-5  area-3   recover-3
===================  =========  =======  =========
scan flops           3,684.8    3,684.8  3,684.8
other registers      2.3        2.3      2.3
clock gates          351.6      180.8    180.9
combinational logic  1,185.5    1,168.9  1,168.7
taps                 32.7       32.7     32.7
port buffers         52.7       53.0     53.0
clock-tree cells     37.6       27.4     25.2
repair buffers       122.3      55.9     56.8
hold cells           32.3       27.7     29.2
total                5,501.8    5,233.5  5,233.4
utilization          61.38%     58.39%   58.39%
===================  =========  =======  =========

The floorplan check fails recover-3 by 34.4 um2 of cells above 58.0%.
What limits each class, and the 9,023 um2 core that 58% would need with
this logic, are in run record tsch_port area recovery.

Top cells by class
------------------

From ``make cresset_tsch-area`` on each final DEF, taps, partitions and
macros left out (cells / um2):

====================  =================  =================  =================
Class                 closing-5          cause-7            recover-3
====================  =================  =================  =================
scan flops            12,089 / 4,406.6   12,089 / 4,406.6   12,089 / 4,406.6
other registers       4 / 1.5            4 / 1.5            4 / 1.5
clock gates           1,037 / 433.4      1,037 / 433.4      1,037 / 438.9
combinational logic   33,863 / 3,381.4   33,863 / 3,381.4   33,979 / 3,403.5
port buffers          1,197 / 93.1       1,197 / 88.4       1,212 / 88.1
clock-tree cells      675 / 157.1        707 / 160.4        869 / 198.6
repair buffers        28,536 / 2,629.6   28,498 / 2,629.3   36,357 / 3,560.1
hold cells            15,118 / 1,339.9   7,124 / 593.9      6,486 / 567.9
all                   92,519 / 12,442.6  84,519 / 11,694.9  92,033 / 12,665.3
====================  =================  =================  =================

The hold cells fell from 15,118 to 6,486, but the repair buffers rose by
7,821 and took back more area than the hold cells gave. The cause is in
the tree stage's setup repair. In closing-5 and cause-7, sizing alone left
a few ends failing, so the repair ran its buffering step, which rebuilt the
buffer trees and took out 10,955 of placement's buffers. In recover-3 the
worst end after sizing was ``u_port7/core_rst_n`` at -42.9 ps against the
reset bound that the stages before the ECO tighten by ``RESET_MARGIN``, which
no buffering can mend, so the buffering step was taken back and
placement's buffers stayed::

    closing-5     1s |     0 | 17104 |    0 | ... |  14.095 |  -12.9 |  5
                  2b |  7009 | 37621 | 4588 | ... |  -4.567 | -140.1 | 17
    recover-3     1s |     0 | 17020 |    0 | ... | -54.951 |  -72.6 |  1 | u_port7/core_rst_n
                 2bx |     0 | 17020 |    0 | ... | -42.947 |  -62.7 |  2 | u_port7/core_rst_n

The partition's view gives ``core_rst_n`` a setup time of -5.4 ps in
recover-3, against -86.9 ps in closing-5, because its buffer now stands at
the pin and a chain of slew buffers carries the reset to the
synchronizer. Run recover-4 kept the reset inputs' buffers near their loads and
still had ``u_port7/core_rst_n`` at -62.2 ps after sizing, so the reset
bound at the tree stage, not the partition, is what stops the buffering
step. This is open. Recover-4's ECO ended at a flow setup of +26.0 ps, but
with five trunk buffer inputs over 320 ps in the flow's own count, and it
was not taken further, since its partition would have needed its sign-off
figures again.

Top hold cells by end
---------------------

From ``make cresset_tsch-hold-ends`` (cells / um2). The partitions' pins
move with each layout, so the ECO pads against different arrivals each
time.

===================================  ================  ==============  ==============  ==============
Hold cells end at                    closing-5         cause-7         recover-1       recover-3
===================================  ================  ==============  ==============  ==============
``p<n>_tx_data`` ports               5,307 / 519.3     2,460 / 233.6   1,944 / 186.1   2,162 / 208.9
``u_ing_select`` w1 D pins           2,819 / 227.6     1,057 / 66.8    569 / 33.7      587 / 34.4
partitions' ``scan_in`` pins         522 / 43.0        247 / 19.7      203 / 17.3      222 / 18.9
scan links (SI pins)                 3,167 / 265.7     1,729 / 136.6   1,165 / 91.6    1,433 / 122.5
other register D pins                1,083 / 89.1      636 / 50.4      421 / 32.4      882 / 77.1
other partition inputs, other ports  2,220 / 195.2     995 / 86.7      778 / 66.6      1,200 / 106.1
all                                  15,118 / 1,339.9  7,124 / 593.9   5,080 / 427.7   6,486 / 567.9
===================================  ================  ==============  ==============  ==============

The table's script sorts a little differently from the scratch count of
the cause runs (1,729 scan-link cells in cause-7 against 1,722), so its own
figures are used here throughout. In recover-3, 219 of the 6,486 are
buffers (BUFx2 and BUFx4), the rest HB1xp67 to HB4xp67.

Slack at sign-off
-----------------

Setup / hold in ps, worst over each mode and corner, from the slack check
(closing-5 from a rebuild of its layouts):

=========  ==================  ==================  ==================  ==================
Scene      tsch_port           tsch_port           cresset_tsch        cresset_tsch
           closing-5           recover-3           closing-5           recover-3
=========  ==================  ==================  ==================  ==================
func, SS   +134.1 / +20.2      +97.7 / +19.9       +25.7 / +8.1        +5.7 / +6.1
func, TT   +228.5 / +13.5      +246.7 / +14.3      +296.4 / +6.3       +283.6 / +6.3
func, FF   +278.7 / +7.5       +288.8 / +7.6       +430.1 / +6.1       +410.4 / +6.0
shift, SS  +1,099.2 / +30.0    +1,044.6 / +27.3    +268.2 / +8.1       +194.4 / +17.2
shift, TT  +1,122.3 / +15.5    +1,090.2 / +16.7    +448.0 / +6.3       +408.9 / +12.4
shift, FF  +1,136.6 / +7.5     +1,112.8 / +6.4     +548.7 / +6.1       +527.3 / +6.2
=========  ==================  ==================  ==================  ==================

The five worst ends of each kind over both modes and the three corners,
from each run's ``timing/MODE/CORNER/sta.tsv`` (register suffixes dropped).
tsch_port, recover-3:

==========  ===================================  ==================================  ==============
Slack (ps)  Startpoint                           Endpoint                            Mode, corner
==========  ===================================  ==================================  ==============
+97.72      ``u_rx_fifo.read_select[7]``         ``u_rx_fifo.open_path[2]/D``        func SS
+98.37      ``u_rx_fifo.read_select[7]``         ``u_rx_fifo.open_path[0]/D``        func SS
+98.70      ``u_rx_fifo.read_select[7]``         ``u_rx_fifo.open_path[1]/D``        func SS
+99.36      ``u_rx_fifo.read_select[7]``         ``u_rx_fifo.open_path[3]/D``        func SS
+125.02     ``u_rx_fifo.read_select[11]``        ``u_rx_fifo.ing_pkt_bytes[8]/D``    func SS
+6.38       ``scan_in[1]`` (input)               ``u_rx_fifo.data[3165]/SI``         shift FF
+7.32       ``scan_in[2]`` (input)               ``u_rx_fifo.data[3281]/SI``         shift FF
+7.58       ``u_tx_fifo.input_data[156]``        ``u_tx_fifo.data[2457]/SI``         both FF
+8.37       ``u_rx_fifo.ing_data[86]``           ``u_rx_fifo.ing_data[63]/SI``       both FF
+8.92       ``u_rx_fifo.data[3197]``             ``u_rx_fifo.data[2766]/SI``         both FF
==========  ===================================  ==================================  ==============

cresset_tsch, recover-3:

==========  ===================================  ==================================  ==============
Slack (ps)  Startpoint                           Endpoint                            Mode, corner
==========  ===================================  ==================================  ==============
+5.73       ``u_core_reset_sync.rst_n_out``      ``u_ring_node.u_frame``             func SS
                                                 ``.reg_wdata[26]/D``
+22.66      ``u_buf_mgr.read_bank[0]``           ``u_egr_path.cast_data[69]/D``      func SS
+25.05      ``u_egr_path.cast_data[146]``        ``u_egr_path.egr_data[146]/D``      func SS
+25.22      ``u_egr_path.cast_data[80]``         ``u_egr_path.egr_data[80]/D``       func SS
+25.27      ``u_buf_mgr.read_bank[0]``           ``u_egr_path.cast_data[232]/D``     func SS
+6.05       ``p7_rx_data[2]`` (input)            ``u_port7/rx_data[2]``              func FF
+6.07       ``p7_rx_data[28]`` (input)           ``u_port7/rx_data[28]``             func SS
+6.08       ``p5_rx_data[10]`` (input)           ``u_port5/rx_data[10]``             func FF
+6.09       ``p1_rx_data[9]`` (input)            ``u_port1/rx_data[9]``              func FF
+6.15       ``p1_rx_data[30]`` (input)           ``u_port1/rx_data[30]``             func SS
==========  ===================================  ==================================  ==============

The first five rows of each table are setup, the last five hold. The top's
worst setup path stands alone, 17 ps below the next. It is the core reset
synchronizer's output through the band's synchronous reset tree to a
ring_clk crossing register, and it ends in eight delay cells (247 ps) that
the ECO put on that D pin for the crossing's hold::

    1.2842 ^ _063201_/Y (AO32x1_ASAP7_75t_L)
    1.3276 ^ hold67151/Y (BUFx2_ASAP7_75t_R)
      ...   (five more, HB1xp67, BUFx4 and BUFx2)
    1.5316 ^ crossing_hold78671/Y (HB1xp67_ASAP7_75t_R)
    1.5317 ^ u_ring_node.u_frame.reg_wdata[26]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    0.0057   slack (MET)

The partition's worst hold ends are now two scan inputs in shift mode,
whose buffers stand at the pins since recover-2, 1.1 ps under closing-5's
worst hold.

Clock margins
-------------

From the clock tree check (flat at SS, both levels, sign-off's
parasitics) and, for FF, the trunk report, in ps:

==================================  =========  =========  =====
Figure                              closing-5  recover-3  Limit
==================================  =========  =========  =====
core_clk insertion, block           542.4      516.9      595
core_clk skew, block                96.2       53.1       100
core_clk skew, top's own registers  57.1       43.0       80
same at FF (trunk report)           61.1       52.9       80
core_clk skew, block at FF          62.3       53.7       100
core_clk skew, partition            25.0       20.7       80
port_clk insertion                  297.9      299.1      350
port_clk skew                       22.0       37.4       80
==================================  =========  =========  =====

The block's core_clk skew falls from 96.2 to 53.1 ps, because the
partitions' core clock pins are now padded to the scheduler's registers
(run record Top hold cells at their causes). The partitions' registers
arrive at 463.9 to 504.2 ps and the top's at 474.0 to 516.9 ps. port_clk's
skew rose from 22.0 to 37.4 ps inside the partition, still within its 80 ps.
The trunk report keeps every one of the 26 regional gates within two buffer
levels of the core_clk pin.
On average the ``ing_`` ends now capture 15.9 ps after launch where they
carry no hold cell and 21.6 ps where they do (cell_counts), against 51 ps
in closing-5.

Flat timing across both levels passed at +5.2 ps of setup (func, SS) and
+0.6 ps of hold (FF, both modes), against +25.3 and +4.9 ps in closing-5.
The check reports the worst slack of each clock only. Its worst hold end,
traced again in a scratch session of the same flat timing at FF, is a scan
link inside ``u_port1``, from ``u_tx_fifo.commit_gray[3]`` on core_clk to
``u_tx_fifo.g_read_sync[1].u_sync.q/SI`` on core_free_clk. The free clock
reaches its partition pin 35.7 ps after the gated one at FF (246.4 against
210.7 ps), since ``u_port1_gate_on``'s cell and branch are slower than
``u_port1_gate``'s, while the ECO pads both pins alike from SS figures. The
partition's own hold margin on that link covers the difference by
0.6 ps::

    290.8 ^ u_port1/u_tx_fifo.commit_gray[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    328.2 v u_port1/u_tx_fifo.commit_gray[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    343.5 v u_port1/u_tx_fifo.g_read_sync[1].u_sync.q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    345.5 ^ u_port1/u_tx_fifo.g_read_sync[1].u_sync.q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    343.0   data required time
      0.6   slack (MET)

The flat setup end was not traced.

Release attempt (closing-6)
---------------------------

Release 1.2 was tried on recover-3 in a fresh clone of commit ``61581f5``
with an empty build folder. ``make signoff-layouts THREADS=8`` rebuilt both
levels in 51 minutes, and both routed DEFs came out byte for byte as
recover-3's. The clone then took commit ``a58a4cf``, which changes no flow
file and adds the routed pictures that this build gave and the
partition's figures in ``runs/signoff.csv``, as recover-3's partial runs had
recorded them. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_CORES_tsch_port=12`` found both layouts up to date and ran the
sign-off of each level with the release bars. Before the top's run began,
the clone took commit ``6c04462``, which adds only the top's figures to
that file.

The partition's release run failed on one check::

    FAIL  gatesim      19 of 24 items passed, 6586 s
            fail final/test=random: fails from ones: no verdict after 20 minutes
            fail final/test=port_reset: fails from seed3, ones: not run, since test=random.ones had timed out
    SIGNOFF FAIL tsch_port (not signed off): 27 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The final netlist's ``random`` test with every register started at one got
no verdict within 20 minutes, and the four tests after it were not run.
The same test on the synthesized netlist passed from all four starts, and
on the final netlist from the three seeds, each taking 38 to 61 minutes
of one core (97.7 ns of simulated time a second). The machine ran other
jobs beside it at the time. The all-ones run was started again by hand
from the check's own command line, with a limit of 75 minutes, and was
still running without a verdict when the limit stopped it, after 60
minutes of one core against 38.5 for seed 1. So it takes much longer
than the seeds, or never ends. Which of the two it is, and why the final
netlist alone behaves so from an all-ones start, was not found. The other 27 checks
passed, among them mutants (28 of 30 and 19 of 20), power (0.843 mW), static
IR drop (0.116% on VDD), DRC, LVS, the outline goal, and record, which
found all 24 figures within 2% of those recorded.

The top's release run follows the partition's and cannot pass, since its
levels check needs the partition's run to say PASS. It was still running
when this record was written. By then it had passed lock, size, structure,
design, bench, coverage, equiv, rtl, crossings, placement, lvs, electrical,
parasitics, slack (42 of 42), corners, grid, power, macros, gatesim (24 of
24) and ir, and had not yet finished mutants, drc, the constraint checks,
levels and record. Some own checks of the release's build ran beside the
partition's run: scan shift (6 of 6 and 54 of 54 chains), reset (all 154
control outputs known), the trunk report (26 gates within two levels),
SLVT share (0%), and the floorplan check, which fails on the utilization
alone. ``make handoff`` was not run.

Open
----

- Release 1.2: the partition's gatesim check, above. A release run of each
  level on a machine with nothing else running is the next step; if the
  all-ones run needs more than its limit, the project's ``patience``
  setting for the partition is the place to say so, with its reason.
- Partition utilization: 58.39%, 34.5 um2 over 58% (run record tsch_port
  area recovery).
- The top's repair buffers (section Top cells by class) and its setup
  margin of +5.7 ps on one reset path.
- Flat hold of +0.6 ps at FF, set by the spread between each partition's
  core_clk and core_free_clk pins at FF, which the ECO pads alike from SS.
- Lock-up latches on the top's scan links were not tried.
