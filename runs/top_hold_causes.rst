Top hold cells at their causes
==============================

Closing-5's top (release 1.1) has 92,519 cells, and 15,118 of them are hold
cells, BUFx4 and BUFx2 but for one BUFx3 (1,339.9 um2 of the top's 12,442.5 um2). The runs
below take closing-5's build (commit ``05eee28``) and change only the top's
flow, with closing-5's partition and views. Every run used 8 threads. Hold cells are counted on each final DEF by the names that the
repairs give them (``holdN``, ``crossing_holdN``, ``scan_input_holdN``),
and each one is followed through any further hold cells, and through a port
buffer, to the pin that it ends at. That count is a scratch script outside
the repository, run on the DEF files that the runs left. On closing-5 it
gives:

=========================================  ======  ========
Hold cells end at                          Cells   um2
=========================================  ======  ========
``p<n>_tx_data`` ports                     5,307   519.3
``u_ing_select`` w1 D pins                 2,819   227.6
scan links of the top's chains (SI pins)   3,164   265.5
partitions' ``scan_in`` pins               522     43.0
other register D pins                      2,542   216.7
other partition inputs, other ports        764     67.8
all                                        15,118  1,339.9
=========================================  ======  ========

The w1 count includes the 192 cells on ``w1_valid`` and ``w1_head``.

The ``p<n>_tx_data`` ports
--------------------------

Timed at FF with one corner loaded, on closing-5's final layout and the
parasitics of its ECO, ``p0_tx_data[5]`` is a wire from
``u_port0/tx_data[5]`` through ten hold cells and the port buffer. In
functional mode it has 374.5 ps of hold slack, because ``port_clk0`` has no
register at the top and its budget counts from the clock edge. The padding
is for shift mode, where every port counts from the mean arrival of
scan_clk at the top's own registers, deep in the core tree::

   178.0  212.3 ^ u_port0/tx_data[5] (tsch_port)
    17.7  230.0 ^ hold65574/Y (BUFx4_ASAP7_75t_R)
          ...   (seven more BUFx4, two BUFx2)
     1.4  384.5 ^ p0_tx_data[5] (out)
          355.4 ^ u_ing_select.hold_data[202]$_DFFE_PP_/CLK   (reference pin)
          365.4   data required time
           19.1   slack (MET)

The flow's two-corner session reads the reference at each corner's own
arrival: 363.0 ps at FF and 522.3 ps at SS, against 365.4 and 522.7 ps in
sessions of one corner, so the mix of corners that the sign-off notes warn
of is not the cause here. The partition's three Liberty views were each
written in a session of one corner from ``tsch_port.views.sdc``, which has
no ``set_driving_cell`` (the FF view is at 0.77 V and 0 C).

The cause is therefore the shift-mode budget itself. Through the
partitions' ``port_clk`` trees, ``tx_data`` leaves the partition 153 ps
before the required time at FF (132 ps at SS), so each bit needs that much
delay, less its port buffer's, whatever its cells. Counting these ports from the clock at the port,
as in functional mode, would remove the padding, but it relaxes the budget
that sign-off applies, so it is not done. What the top can choose is the
cell (next section). With delay cells the class fell from 5,307 to 2,460
cells, about five a bit.

The cells themselves
--------------------

The top's hold repair used BUFx4 and BUFx2, because the fractional drives
that ``DONT_USE_CELLS`` bars include the kit's delay cells. The partition
already frees them for its hold repair alone. From the kit's RVT Liberty, at
10 ps input slew and each cell's smallest table load:

================  =========  ============  ============  =============
Cell              Area um2   Delay FF ps   Delay SS ps   Leakage TT pW
================  =========  ============  ============  =============
BUFx2 (R)         0.0729     14.4          26.3          68.2
BUFx4 (R)         0.1021     19.5          35.2          119.4
HB1xp67 (R)       0.0583     13.1          24.2          25.6
HB2xp67 (R)       0.0729     19.8          37.6          20.8
HB3xp67 (R)       0.0875     27.1          52.5          20.0
HB4xp67 (R)       0.1021     35.2          68.8          19.8
================  =========  ============  ============  =============

In place, the BUFx4 of the trace above gave 15.4 ps at FF. The flow now frees
HB1xp67 to HB4xp67 around the hold repair at global route and in the ECO,
and the ECO's own pads at the partitions' scan inputs and behind the
ring_clk crossings take the fewest delay cells that cover each shortfall,
each counted at its FF delay (``HOLD_PAD_CELLS``). In cause-1 the repair
still chose 242 buffers (180 BUFx2, 62 BUFx4) among 8,449 hold cells, 233
of them on a net with a single pin. Why it took a buffer there was not
traced.

The ``ing_`` ends
-----------------

On closing-5, from the trunk report at SS, the partitions' registers have
a mean arrival of 453.1 to 483.9 ps and the top's 514.3 ps. The top's gates
are padded to the scheduler tree, the deepest, whose registers sit 330 ps
below its gate, while a partition's registers sit about 175 ps behind its
pin. The partitions' pins are not even among themselves either. Routed,
they see the clock between 278.7 ps (``u_port4``) and 309.3 ps
(``u_port0``), although the branches are matched in length. After the new
global route of cause-1 that spread was 45 ps (u_port5 at 258.7 ps, u_port0 at
304.0 ps), and the block skew went to 113.9 ps against 100.

cause-2 moved the w1 registers' inferred gates up the scheduler tree, to
nets about 60 ps earlier at the gates' inputs in the tree stage's estimate
(38 ps at the registers). It was not kept. The
144 gates loaded the tree's upper buffers, and with routed wires the top's
registers came 31 ps later at FF on average (latest 378.8 to 451.9 ps)
while the w1 registers moved 8 ps. Hold cells rose from 8,449 to 11,247.

The fix is at the partitions' launch instead. The partition branches take
their final routes in the ECO's first round, and from the second round's
extraction each partition gets delay buffers (BUFx4, 24.5 ps each at SS as
measured) behind both of its gates, the same count on ``core_clk`` and
``core_free_clk``. cause-4 brought every pin up to the latest one, and
cause-5 to the scheduler registers' mean less ``PARTITION_LATENCY`` (170
ps) and ``PAD_TOLERANCE``, which came to 333.3 ps. The gates stay two buffers from the root.

In cause-4 and cause-5 the w1 hold cells did not fall (2,416 and 2,392),
since the first round had already padded the ``ing_`` paths against the
early pins, and hold repair never takes a cell out. cause-6 therefore takes
the hold cells before the w1 registers out when the pins move, and the
repair pads again.

=========  ===============  =====================  ====================  ===========
Run        Partition pins   Partition register     w1 hold cells         Block skew
           at SS (ps)       means at SS (ps)                             at SS (ps)
=========  ===============  =====================  ====================  ===========
closing-5  278.7 to 309.3   453.1 to 483.9         2,819                 96.2
cause-1    258.7 to 304.0   433.0 to 478.9         2,429                 113.9
cause-4    293.4 to 307.6   468.2 to 480.3         2,416                 78.8
cause-5    327.7 to 353.8   500.2 to 526.6         2,392                 60.6
cause-6    327.7 to 353.8   500.2 to 526.6         1,008                 60.9
cause-7    327.7 to 343.3   500.2 to 515.9         1,057                 56.2
=========  ===============  =====================  ====================  ===========

The top's registers have a mean of 513.1 to 514.3 ps at SS in all of these.
cause-5 and cause-6 counted 22 ps for a buffer where it gives 24.5 ps, so
``u_port1`` and ``u_port4`` took a third one and came 20 ps past the
target; cause-7 counts 24.5 ps.

The ``egr_`` inputs, which these delays make later, had at least 33.6 ps of
hold slack at FF at the top in cause-4 (one corner loaded, through the
partition's views), 6.3 ps in cause-6 at ``u_port4``, and 9.7 ps in
cause-7 at ``u_port7``. The hold cells on the partitions' inputs other
than ``scan_in`` stayed at about 70 from cause-1 on. Delaying the
partitions further would take the ``egr_`` margin below the repair's.

Scan links
----------

scan-order-1 ordered the top's chains by leaf at the start of the tree
stage's repair. Rerun on closing-5's tree (a scratch run of the stage), the
repair's setup table shows why it then kept placement's buffers. In
closing-5, sizing alone left five ends failing, so the buffering step ran
and rebuilt the buffer trees; on the reordered chains sizing alone met
timing, and the buffering step was taken back::

   closing-5     1s |     0 | 17104 |    0 | ... |  14.095 |  -12.9 |  5
                 2b |  7009 | 37621 | 4588 | ... |  -4.567 | -140.1 | 17
               final| 10955 | 42138 | 5246 | ... |  22.369 |    0.0 |  0
   reordered     1s |     0 | 17307 |    0 | ... |  27.122 |    0.0 |  0
                2bx |     0 | 17307 |    0 | ... |  27.079 |    0.0 |  0
               final|     0 | 18443 |    1 | ... |  48.355 |    0.0 |  0

That order also ended chain 4 at ``u_egr_path.egr_data[953]``, far from
``scan_out[4]``, whose functional budget of a tenth of the period then
failed by 276.3 ps. In a second scratch run, which ordered the chains after
the repair, the SI pins moved onto the QN nets themselves as in the
partition, and ``u_buf_mgr.read_bank[1]`` then took 176.8 ps at SS with
15.2 fF, 74.6 ps short.

cause-3 ordered the chains after the setup repair, kept each chain's first
and last flop, and put each SI pin on the net that its predecessor's old
successor had used, so no functional net gained a load. The tree stage then
removed 10,955 buffers as in closing-5, and 10,794 of 12,083 links joined
flops of one leaf. The scan links lost 1,398 of their 1,721 hold cells, but
the links grew from 51,796 to 61,838 um (links over 50 um: 97 to 180), and
the global-route repair's last step added 22,646 buffers against the
tightened reset bound. The top came to 104,971 cells, so the order by
location stays.

Runs
----

Each run is judged on its final layout. Flow figures are the ECO's last
extraction. Sign-off ran ``--only slack,electrical`` on the runs that were
candidates, and both checks passed on each of them.

=========  ===========================================  =======  ======  ===============  ==================
Run        Change                                       Cells    Hold    Flow setup /     Sign-off setup /
                                                                 cells   hold (ps)        hold (ps)
=========  ===========================================  =======  ======  ===============  ==================
closing-5  none (release 1.1)                           92,519   15,118  +25.3 / +6.1     +25.7 / +6.1 (1)
cause-1    hold repair with HB1xp67 to HB4xp67          85,812   8,449   +25.2 / +6.1     +25.1 / +6.1
cause-2    cause-1, w1 gates up the scheduler tree      89,775   11,247  +26.6 / +6.0     not run
cause-3    cause-1, chains ordered by leaf              104,971  6,363   +3.9 / +6.0      not run
cause-4    cause-1, partition pins to the latest        85,817   8,442   +25.7 / +6.1     +26.2 / +6.1
cause-5    cause-1, partition pins to the top's target  85,831   8,432   +25.2 / +6.1     +24.8 / +6.0
cause-6    cause-5, w1 hold cells out and padded again  84,473   7,074   +27.0 / +6.1     +26.6 / +6.1
cause-7    cause-6, 24.5 ps a partition pad             84,519   7,124   +26.2 / +6.1     +26.2 / +6.1
=========  ===========================================  =======  ======  ===============  ==================

(1) The whole sign-off of closing-5 (run record Fourth and fifth closing
runs). The other sign-off figures are from ``--only slack,electrical``
on each run's final layout.

By class, in cells and um2:

=========================================  ================  ==============  ==============
Hold cells end at                          closing-5         cause-1         cause-7
=========================================  ================  ==============  ==============
``p<n>_tx_data`` ports                     5,307 / 519.3     2,460 / 233.6   2,460 / 233.6
``u_ing_select`` w1 D pins                 2,819 / 227.6     2,429 / 186.3   1,057 / 66.9
scan links (SI pins)                       3,164 / 265.5     1,721 / 135.9   1,722 / 136.0
partitions' ``scan_in`` pins               522 / 43.0        232 / 18.6      247 / 19.7
other                                      3,306 / 284.5     1,607 / 135.6   1,638 / 137.8
all                                        15,118 / 1,339.9  8,449 / 710.0   7,124 / 593.9
=========================================  ================  ==============  ==============

=====================================  =================  =================
Top cells                              closing-5          cause-7
=====================================  =================  =================
logic and synthesis buffers            45,883 / 7,785.8   45,883 / 7,785.8
clock trees, gates and their pads      1,700 / 590.0      1,732 / 593.2
repair buffers (placement, repairs)    28,621 / 2,633.8   28,583 / 2,633.6
port buffers                           1,197 / 93.1       1,197 / 88.4
hold cells                             15,118 / 1,339.9   7,124 / 593.9
all                                    92,519 / 12,442.6  84,519 / 11,694.9
=====================================  =================  =================

The clock class gains the 32 delay buffers behind the partition gates.

Margins
-------

From ``make trunk-report`` on each run's layouts (flat at SS and FF, both
levels, parasitics from sign-off's extractor), core_clk in ps:

========================  ===========  ===========  ===========  ===========  ===========
Figure (limit)            closing-5    cause-1      cause-4      cause-6      cause-7
========================  ===========  ===========  ===========  ===========  ===========
block skew, SS (100)      96.2         113.9        78.8         60.9         56.2
block skew, FF (100)      62.3         77.3         62.3         62.4         62.4
insertion, SS (595)       542.4        539.6        539.8        544.5        539.8
top skew, SS / FF (80)    57.1 / 61.1  56.2 / 62.5  56.3 / 62.3  56.1 / 62.4  56.2 / 62.4
partition skew (80)       25.5         25.6         25.6         25.6         25.6
========================  ===========  ===========  ===========  ===========  ===========

Every regional gate stays two buffers from the pin. The partition pins are
now three to five, behind their gates. port_clk stays at 297.9 ps of
insertion and 22.0 ps of skew. Sign-off's slack check, per mode and corner:

=====================  ====================  ====================
Setup / hold (ps)      closing-5             cause-7
=====================  ====================  ====================
func, SS               +25.7 / +8.1          +26.2 / +8.5
func, TT               +296.4 / +6.3         +280.8 / +9.7
func, FF               +430.1 / +6.1         +421.1 / +6.1
shift, SS              +268.2 / +8.1         +251.1 / +8.5
shift, TT              +448.0 / +6.3         +435.1 / +10.5
shift, FF              +548.7 / +6.1         +538.1 / +6.1
=====================  ====================  ====================

Closing-5's column is from ``--only slack`` on a rebuild of its layouts
(the worst figures equal its record). cause-7's worst setup path is the
same kind as closing-5's, ``u_buf_mgr.read_bank[1]`` to
``u_egr_path.cast_data[64]``, and its worst hold ends are three scan links
behind ``u_ing_select`` registers and two ``rx_data`` pins.


Open and unchecked
------------------

- The ``p<n>_tx_data`` padding (2,460 cells in cause-7) is what the
  shift-mode budget asks for, as above. Only a change of what that budget
  counts from would remove it, and no budget is relaxed here.
- The scan links keep 1,722 hold cells. Lock-up latches were not tried.
  In cause-7, 1,291 of the 12,083 links carry cells, 933 of them one cell
  and 358 two or more, about 0.11 um2 a link, while a DLLx1 takes
  0.22 um2. They would also need a ``latch`` entry under ``[[allow]]`` in
  ``signoff/cresset_tsch.toml`` and a scan shift run through them.
- The partition branches' arrivals changed by up to 24 ps with a new
  global route (cause-1 against closing-5), although their lengths are
  matched. The ECO now pads them from the routed extraction, so the block
  skew no longer depends on that, but the cause in the routing was not
  found.
- In cause-7 the hold repair still chose 181 buffers (143 BUFx2, 38 BUFx4)
  among its 7,124 hold cells. Why it took a buffer there was not traced.
- Only the slack and electrical checks of sign-off ran on the new layouts.
  The own checks were not run: ``clock_tree`` and ``flat_timing`` need the
  partition's sign-off parasitics, which this build does not hold, so the
  trunk report's flat sessions stand in for the skew figures, and flat hold
  (the ``egr_`` margin above is through the partition's views) is
  unchecked. DRC, LVS, IR drop, the scan shift run and the rest of sign-off
  were not run on these layouts.
- The README's figures and the routed picture still show closing-5.
