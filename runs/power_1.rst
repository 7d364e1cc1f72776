.. ==========================================================================
.. power_1.rst   Workload power and placed cells for release 1.2
.. ==========================================================================

==========================================================
power-1: clock trees, top clock gating and shared tie cells
==========================================================

Release 1.1 (run clean-3) signed off 77.59 mW of workload power at the
typical corner and 151,119 placed cells over both levels. The sign-off's
per-instance power (``power/instances.tsv`` of each level) puts the power
in the clock trees and flip-flops and the surplus cells in tie cells.

Release 1.1, by group (run clean-3). The following table gives the figures
that this record starts from.

=========================  ===========  ======================================
Group                      Power (mW)   Where it goes
=========================  ===========  ======================================
Tile clock                 4.78         669 ``sg13g2_buf_16`` (4.61 mW), 96
                                        dummy loads (0.37 mW); 107 buffers
                                        for 358 ungated flip-flops (2.73 mW)
Tile sequential            2.61         2,323 flip-flops
Tile combinational         1.23
Tile total                 8.61         six tiles 51.67
Top clock                  13.38        908 ``sg13g2_buf_16`` (12.13 mW);
                                        1,789 flip-flops on the ungated root
                                        tree (380 buffers, 10.44 mW)
Top sequential             9.40         3,324 flip-flops
Top SRAMs                  2.57         ten macros
Whole block                77.59
=========================  ===========  ======================================

1. Expected savings
===================

Each figure below was written before the run that measures it.

Clock trees sized by level. The tree builder took the largest buffer of
its list for every level. Each level now gets its own: ``sg13g2_buf_4``
at the leaves (up to eight clock pins) and ``sg13g2_buf_8`` on the
branches and at the root, with no dummy loads. On the release 1.1
placements the builder's own estimate of clock power (default activity)
falls from 6.00 to 2.41 mW in the tile and from 13.8 to 7.6 mW at the top
(60% and 45%). Applied to the workload figures this is about 2.9 mW a tile
(17 mW for six, the dummy loads included) and 6 mW at the top.

Clock gating at the top. 18 new clock gates hold 1,134 flip-flops whose
load enables are low in most cycles of the workload (loader capture and
write data, the boundary's broadcast register, fold read data, score
records and totals, register port parameters). Their flip-flops' internal
power and their share of the leaf buffers, times the fraction of idle
cycles, come to 8.7 mW at release 1.1's buffer sizes, and to about 6 mW
once the leaves are ``sg13g2_buf_4``. The two savings overlap on the root
tree, so the top is expected to fall by about 10 mW in all.

Shared tie cells. The flip-flops without reset tie their reset pins high,
one tie cell each: 2,314 in a tile and 4,982 at the top. Groups of up to 8
nearby pins (``flow/common/ties.tcl``) need 290 and 650, which removes
12,144 cells from the six tiles and 4,332 from the top. Tie cells draw no
switching power.

Expected result: about 50 mW (77.59 - 17 - 10) and about 134,600 placed
cells (151,119 - 16,476 - 576 dummy loads + changes in hold buffers).

2. Runs
=======

The runs below were made in order. Each changed what the one before it
showed to be wrong. The tile runs used six threads and the top runs eight.

Run tile-r13 (the tree settings of d2aa0c3, before its leaf balance and tie
cells were added) built the tile with the sized trees alone. The flow's
final timing read setup -0.09 ns, and the
register arrivals spread 0.395 ns at the slow corner (own reading of the
flow's extraction, ``flow/tile/clock.tcl``), against 0.225 ns in release
1.1 and the tile's share of 0.3 ns::

    GRP gate:g_pe\[5\].u_pe/u_param_gate/u_cell   n 225 min 1.267 max 1.592 depth 3 4
    CHAIN ...param_q\[94\]: u_param_gate -> clkbuf_0 -> clkbuf_1_0_0 -> clkbuf_3_1_0
    CHAIN ...param_q\[192\]: u_param_gate -> clkbuf_0 -> clkbuf_1_1_0 -> clkbuf_3_4_0 -> clkbuf_leaf_4

The builder hangs a flip-flop that it left alone in a cluster straight on a
branch buffer, one leaf stage ahead of its neighbours. With
``sg13g2_buf_16`` leaves that stage cost about 0.1 ns, with
``sg13g2_buf_4`` about 0.25 ns. ``flow/tile/post_cts.tcl`` now pads such
flip-flops and widens late leaves. On the same placement the spread before
routing fell from 0.320 to 0.156 ns with 9 pad buffers and 14 widened
leaves.

Run tile-r15 (d2aa0c3) added the leaf balance and the shared tie cells. The
spread after routing was 0.182 ns (slow), 0.115 ns (typical) and 0.072 ns
(fast), and the largest clock-pin slew at the typical corner 117 ps (limit
150 ps). The tile has 20,070 placed cells (release 1.1: 22,293). Its
sign-off stopped on one setup path::

    fail setup/func/slow_1p08V_125C: -0.27923 ns (at least 0), res_code_in[0] to
        g_pe[0].u_pe/emission_q[7]$_DFF_P_/D; 1 of 4662 endpoints miss

The path ends in an ``sg13g2_o21ai_1`` that drives a 470 um net (126 fF,
1.88 ns slew) at sign-off's slow extraction. Release 1.1 had the same
placement of those two cells and passed at +0.018 ns on this path. The flow
read +0.05 ns, so setup is now repaired to 0.3 ns (run tile-r16).

Run top-t1 (d2aa0c3, the tile of run tile-r13) was the first
top with the 44 clock gates. Its gate balance moved late gates up the top
tree until they hung on the top root, which then drove 24 pins (fanout limit
8), and the top's registers spread 0.362 ns before routing. Sign-off of its
power, slack and clocks (``--only``) read the top's own power at 13.07 mW
against 25.93 mW in release 1.1 (clock 5.00 mW, sequential 4.68 mW, SRAMs
2.56 mW), with setup +0.089 ns and hold +0.012 ns.

Each gated branch arrives later than the ungated registers by the gate and
the branch below it, from 0.2 ns for a short branch to 0.8 ns for the
widely spread ones (the loader's and the fold's read capture, the broadcast
register, the register port). The balance now delays every group to the
latest group's mean with ``sg13g2_buf_2`` stages ahead of its gate, or ahead
of the ungated tree's root, and never moves a gate. On top-t1's placement
that took 300 buffers. The SRAM clock buffers then turned out to be the
largest source of spread left: placed beside the SRAM pins, up to 536 um
from their leaf, they loaded the leaf's parent net, and the leaves beside
it arrived up to 0.25 ns late. Beside the leaf, as ``sg13g2_buf_8``, the
spread before routing fell from 0.357 to 0.194 ns.

Run top-t2 (f44c55d, the tile of run tile-r15) passed the sign-off's slack,
clocks, electrical, routing, antenna and power checks (``--only``): setup
+0.399 ns, hold +0.001 ns, the top's own power 13.33 mW. The own clock
check read the top's registers from 4.626 to 5.192 ns at the slow corner,
over the insertion limit of 5.1 ns. The latest were the hit FIFO's, behind
ten gate pads each::

    1  0.009  0.046  0.132  11.386 ^ clk_gate_pad_201/X (sg13g2_buf_2)
    1  0.011  0.051  0.117  11.503 ^ clk_gate_pad_202/X (sg13g2_buf_2)
    ...
    1  0.014  0.060  0.116  12.432 ^ clk_gate_pad_210/X (sg13g2_buf_2)

Legalization had spread each gate's pads in the full area around the gate,
so at sign-off a stage took 0.107 to 0.133 ns against the 0.097 ns that the
balance measured on their unlegalized places. Each padding round is now
legalized before it is measured, and the top's hold repair margin is
0.13 ns.

The tile's sign-off then failed in its gate-level simulation, which runs
the top's RTL around the tile's netlist from random starts: BATCH_COUNT and
STATUS.refused read their random start values. A simulation that starts
inside reset applies an asynchronous reset only at a clock edge, and the
top's access, sequence and total gates held their clocks off through reset.
Those gates now also open in reset (4d2dce0). The bench's reset test then
caught a read in flight over a core reset that returned 0: the read data
register, behind the opened access gate, loaded during the reset. The
registers without a reset behind those gates keep their own load condition
again (4e8f119).

Run tile-r16 (f44c55d) repaired setup to 0.3 ns and signed off setup at
+0.156 ns, at 20,414 cells a tile (1,293 over the cell target with the top
of run top-t2). The paths that needed it are one family only: in tile-r15's
sign-off every other path had 0.57 ns or more::

    -0.279  g_pe[0].u_pe/emission_q[7]$_DFF_P_/D  res_code_in[0]
    +0.084  g_pe[0].u_pe/emission_q[6]$_DFF_P_/D  res_code_in[3]
    ...
    +0.282  g_pe[0].u_pe/emission_q[3]$_DFF_P_/D  res_code_in[3]
    +0.570  g_pe[3].u_pe/emission_q[7]$_DFF_P_/D  g_pe[2].u_pe/code_out[0]$_DFF_P_/Q

The flow's merged mode now times ``res_code_in`` 0.4 ns later than its
budget, with the margin back at 0.1 ns (70b9767).

3. Result
=========

Runs tile-r17 and top-r17 (4e8f119, built in a second checkout with six and
eight threads) are the main branch's layouts. The tile was signed off in
full (SIGNOFF PASS, figures recorded with ``--record``). The top's full
sign-off followed: SIGNOFF OPEN, 29 checks pass, open only on the mutant
draw (25 of 30 against 26, its ``tool:`` row), figures recorded with
``--record``. The following table compares them with release 1.1.

==========================================  ======================  ======================  ============================
Figure                                      Release 1.1 (clean-3)   Main (tile-r17,         Check
                                                                    top-r17)
==========================================  ======================  ======================  ============================
Workload power, top with six tiles          77.59 mW                47.10 mW                sign-off
Tile power                                  8.611 mW                5.657 mW                sign-off
Tile clock network                          4.78 mW                 1.85 mW                 sign-off
Top's own cells and SRAMs                   25.93 mW                13.15 mW                sign-off
Placed cells over both levels               151,119                 134,885                 own, limit 135,000
Placed cells, tile                          22,293                  20,074                  own
Placed cells, top                           17,361                  14,441                  own
Tile setup, slow                            +0.015 ns               +0.051 ns               sign-off
Tile hold, fast                             +0.075 ns               +0.084 ns               sign-off
Top setup, slow                             +0.395 ns               +0.191 ns               sign-off
Top hold, fast                              +0.041 ns               +0.048 ns               sign-off
Insertion delay, slow                       4.842 ns                4.883 ns                own, limit 5.1 ns
Skew, all registers, slow                   0.327 ns                0.464 ns                own, limit 0.7 ns
Skew inside a tile, slow                    0.255 ns                0.193 ns                own, share 0.3 ns
Skew inside the top, slow                   0.200 ns                0.413 ns, over          own, share 0.2 ns
Hold buffers, tile                          2.69%                   2.76%                   own, limit 8%
Hold buffers, top                           2.33%                   9.81%, over             own, limit 8%
Tile utilization                            58.0%                   55.2%                   own
Top region utilization                      53.5%                   52.3%                   own
==========================================  ======================  ======================  ============================

The top's power by group is the sign-off's per-instance file
(``power/instances.tsv``) summed by cell class: clock gates and the cells
of the clock network, flip-flops, the rest, and the SRAMs. The same sums
over release 1.1's file give its report's 13.38, 9.40 and 0.59 mW exactly.
The whole block adds the six tiles at the 5.657 mW of the tile's own run,
as the sign-off's power check does (its note: "each vsa_tile counts with
the 5.657 mW of its own run").

The power target is met by a wide margin, and the cell target by 115
cells. Two release 1.1 targets are now missed at the top, both from its
gated branches. The top's registers spread 0.413 ns against the top's share
of 0.2 ns (the block-wide 0.7 ns holds at 0.464 ns), and its hold buffers
take 9.81% of its cell area against 8%: 2,037 hold cells against 522 in
release 1.1. Run top-t2, with a hold repair margin of 0.10 ns, had 7.14%
and +0.001 ns of hold at sign-off; top-r17's 0.13 ns took 595 more hold
cells. Where the added hold cells sit (SRAM inputs, whose clock buffers
moved beside their leaves, or the paths between gated groups) was not
analysed in this run. Both misses stay open, with the top's register
spread as their common cause.

Not run or not checked: ``make views`` on these layouts, the
``RECOVER_POWER`` sizing for power (tried later, in ``power_3.rst``), and removal of
synthesis buffers beyond the flow's existing ``REMOVE_ABC_BUFFERS``.

The layout picture of run top-r17 is ``power_1.png`` (``make -f
flow/top/Makefile.inc top-image``): SRAM rows at the west end, six tiles to
the east.

Report excerpts of runs tile-r17 and top-r17 (``signoff run`` with
``--record``, then ``scripts/checks.mk`` on the sign-off netlists and
extraction)::

    SIGNOFF PASS vsa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF OPEN vsa_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    FAIL clock_tree slow: insertion 4.883 ns (5.1), skew 0.464 (0.7), taps 0.023 (0.1), tile 0.193 in u_tile_5 (0.3),
         top 0.413 (0.2), top to tile mean 0.076 (0.2); 17267 register clock pins; over: top skew
    FAIL clock_tree fast: insertion 2.007 ns (5.1), skew 0.237 (0.7), taps 0.012 (0.1), tile 0.071 in u_tile_0 (0.3),
         top 0.226 (0.2), top to tile mean 0.031 (0.2); 17267 register clock pins; over: top skew
    PASS hold_area tile: 2.76% of cell area (8622 of 312565 um2; 528 hold<N> cells, 0 other delay cells; limit 8%)
    FAIL hold_area top: 9.81% of cell area (33263 of 339204 um2; 2037 hold<N> cells, 0 other delay cells; limit 8%)
    PASS flat_timing func slow: setup +0.017 ns (TNS 0.000), hold +0.218 ns; tile crossings setup +0.790, hold +0.274 ns
    PASS flat_timing func fast: setup +3.062 ns (TNS 0.000), hold +0.027 ns; tile crossings setup +4.176, hold +0.034 ns
    PASS cell_count 134885 placed cells, at most 135000

The top's skew is over its share at the fast corner too (0.226 ns).
