Top hold repair: the buffers between the partitions and the band
================================================================

The corrected cell count of closing-2 (run record Cell counts, section
Hold cells between the bus registers) put 5,913 hold cells on the ``ing_``
bits between the band's select muxes and ``u_ing_select``'s w1 registers,
and 5,414 more on the paths from the partitions' ``tx_data`` to the
``p<n>_tx_data`` ports: about 11,000 of the top's 20,721 hold cells. The
runs below look for the cause. Each starts from closing-2's builds (commit
``620a967``) in a scratch folder, 4 threads, and is judged at the end of
the top's ECO, whose timing uses sign-off's extractor.

What the paths need
-------------------

Timed alone at FF (one corner loaded) on closing-2's final database with
sign-off's FF parasitics, ``u_port4/ing_data[132]`` reaches
``u_ing_select.w1_data[132]`` through the select mux and eight BUFx2 hold
buffers, 98 ps of them, and meets hold by 88.8 ps, in both modes::

    0.3  184.1 ^ u_port4/core_clk (tsch_port)
  144.8  328.9 v u_port4/ing_data[132] (tsch_port)
   20.8  349.7 v _082983_/Y (AO32x1_ASAP7_75t_R)
   ...   447.8 v u_ing_select.w1_data[132]$_DFFE_PP_/D    (eight hold buffers)
         343.2 ^ u_ing_select.w1_data[132]$_DFFE_PP_/CLK
         88.8   slack (MET)

On the routed database ahead of the ECO, with the parasitics of the ECO's
first round, the same end missed hold by only 4.7 ps at FF and met it by
34.6 ps at SS; the worst of the ``ing_`` ends, from ``u_port2``, missed by
32.5 ps at FF. The same figures came out of a session with both corners
loaded, so the corner trap of the sign-off notes is not the cause here.

Two causes
----------

1. At global route the flow leaves the paths into and out of the
   partitions to the ECO, because the partition branches reach their
   matched length only in detailed routing. The exception named the
   partitions' output pins with ``-from``, and a block's output pin is no
   startpoint: the timer warned that no path can start at
   ``u_port0/core_wake`` or at 3,047 more of the list, and the repair
   padded those paths anyway, against inner partitions that see the clock
   up to 80 ps early there. Named with ``-through``, the exception holds.
2. The router's hold repair, given a margin of 0 or more, also keeps slack
   in hand at ends that already meet it. On the routed database above, the
   ECO's first round alone gave:

   ===============================  ============  ======================  ======================
   Hold repair                      Hold buffers  w1_data[132] at FF      w1_data[575] at FF
   ===============================  ============  ======================  ======================
   none                             0             -4.7 ps                 -32.5 ps
   margin 6 ps (the flow's)         13,272        +86.3 ps                +76.1 ps
   margin 6 ps, missed ends only    6,823         +12.7 ps                +11.8 ps
   margin just under 0              5,969         +7.4 ps                 +6.2 ps
   ===============================  ============  ======================  ======================

   The flow now pads only the ends that miss its margin, at global route
   and in every ECO round (the router's hook in tools/).

Layouts
-------

==========  ========================================  ==========  =========  ==============  ===========
Run         Change against closing-2                  Top cells   Hold       Hold into w1    ECO setup /
                                                                  cells      / p<n>_tx_data  hold (ps)
==========  ========================================  ==========  =========  ==============  ===========
closing-2   none                                      97,444      20,721     5,505 / 5,414   +25.5 / +6.0
hold-1      partition registers 32 ps later           107,768     22,202     5,485 / 6,431   +24.8 / +6.1
            (delay buffer behind the core pins)
hold-2      exception with ``-through``               97,518      20,823     4,253 / 5,516   +24.9 / +6.1
hold-3      hold-2, and only missed ends padded       89,508      12,842     2,636 / 4,433   +25.9 / +4.9
==========  ========================================  ==========  =========  ==============  ===========

hold-1 tested the first guess, that the partitions' registers, 24 ps
early against the top's on average after the clock entry change, caused
the padding. One BUFx8 behind each core clock pin moved them 32 ps later
(the kit's buffers step in 18, 32 and 45 ps here); the ``ing_`` padding
did not fall and the ``egr_`` and tx padding rose, so that change was
dropped. hold-2 alone moved the padding from global route (15,744 to 6,274
buffers) into the ECO, which then added it back on the extracted wires.
hold-3 cut the top by 7,936 cells and its hold cells by 7,879, at the same
setup and with hold still met in the flow's timing. In hold-3 the repair
was called with its options in the flow script; the committed flow calls
it through the hook, and hold-4 repeated hold-3 with the committed scripts: the same five rounds, the same final setup +25.9 ps and hold +4.9 ps, and the same 89,508 cells.

On hold-4's top, with closing-2's partition, ``signoff run
signoff/cresset_tsch.toml --only slack,electrical`` passed both checks (42
and 13 items): setup +26.0 ps (func SS) and hold +6.0 ps (func and shift
FF), against +25.5 and +6.0 ps for closing-3's top. The other checks of
sign-off and the own checks have not run on it, and v1.0 (closing-3) keeps
the old flow. The closing run closing-5 carries both changes and passed the
whole sign-off and the own checks (run record Fourth and fifth closing runs).

Scan chains by leaf at the top: scan-order-1 (tried, not kept)
--------------------------------------------------------------

On egr-1's top (commit ``b595cde``; the same layout, cell for cell, as the
closing run closing-4) 3,164 of the 15,118 hold cells end at scan flops' SI
pins, traced from each hold cell to the pin its chain ends at. The top's
six chains are stitched by location before the trees stand, like the
partition's, and only 6,287 of their 12,083 links join two flops on one
clock leaf. The partition orders its chains by leaf after the tree
(port-route-13: 655 to 170 hold cells on scan links), and scan-order-1
ran the same ordering at the top, as a procedure that both levels share,
at the start of the top's repair stage after the tree. The partition's
layout came out identical to the byte. Scan links in the top's own chains
then ran between flops of one leaf 10,801 times; their length rose from
51,797 um to 61,730 um in all (links over 50 um: 97 to 175).

==============================  ===============  ===============
Top figure                      egr-1            scan-order-1
==============================  ===============  ===============
Cells after the tree stage      75,647           81,792
Cells after global route        81,271           84,758
Final cells                     92,547           102,211
Hold cells                      15,118           15,908
on scan links (SI)              3,164            780
on ``u_ing_select`` D pins      2,838            5,262
ECO round 1 setup / hold        -37.1 / -164.5   -112.9 / -162.1
ECO final setup / hold          +25.3 / +6.1 ps  +24.8 / +6.1 ps
==============================  ===============  ===============

The scan links lost 2,384 hold cells, but the top gained 9,664 cells, and
the ``ing_`` select-mux ends took 2,424 more hold cells. The tree stage
accounts for 6,145 of the cells, few of them on the new links: its
repair_design added 300 buffers on 151 nets (22 on 13 in egr-1), while its
setup repair, which in egr-1 started from -212.6 ps, removed 10,955 of
placement's buffers, inserted 5,246 and ended at +22.4 ps, in
scan-order-1 started from -276.3 ps, removed none, inserted one and ended
at +48.4 ps. The ordering is therefore not in the flow; with it, the top
would need the setup repair to shed placement's buffers as it did before.
The trace of an SI pin back to its flop also had to pass more than 16
buffers at the top (``u_bank0.link_wd[6]``), where the partition's never
passed that many.


Why the tree stage's repair kept placement's buffers on the reordered
chains, and a second try that ordered them after that repair (cause-3), are
in run record Top hold cells at their causes, section Scan links.
