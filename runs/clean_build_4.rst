.. ==========================================================================
.. clean_build_4.rst   Clean-checkout make signoff of release 1.2
.. ==========================================================================

=============================================
clean-4: make signoff from a clean checkout
=============================================

A fresh clone of commit 941a03d, with ``build/`` linked to an empty cache
folder and the lock folder beside the clone, ran ``make -k signoff
CORES=14`` in one invocation from 16:44:22 to 17:57:11 (1 h 12 min 49 s,
exit 0): both levels from synthesis to sign-off, then the project's own
checks. ``make views CORES=8`` then ran in the same clone from 17:58:08 to
18:01:49 (3 min 41 s, exit 0). The ``--release`` runs followed, each in a
folder of its own. The machine was a new one, with faster cores than the
runs before; no other run shared it until the own checks had ended.

The following table gives the stages, from the times at which their keys
and reports were written.

===============================  ===========  ================================
Stage                            Minutes      Note
===============================  ===========  ================================
Tile synthesis to placement      2            six threads (``NUM_CORES``)
Tile clock tree and routing      13           detailed routing 11
Tile final, ECO and views        5            the ECO found nothing to mend
Tile sign-off                    5            14 cores
Top synthesis to GDS             11           eight threads (``NUM_CORES``)
Top sign-off                     23           14 cores; ``drc`` 1,362 s
Own checks                       14           four side by side, one thread
                                              each
Hand-off views (``make views``)  4            eight threads
===============================  ===========  ================================

The tile's ECO stage read the fast corner's extraction and found hold
+0.0837 ns and no net to mend, so the tile's final layout is the routed
one with its fill.

Verdicts
========

Both levels ended in SIGNOFF PASS: the tile with 30 checks and the top
with 31, the outline goals, the levels check and the record check among
them. The check lines are in ``clean4_signoff.txt``::

    SIGNOFF PASS vsa_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS vsa_top: 31 passed; not applicable: frozen, rebuilt, faults

Runs of ``--release`` on the same databases, each with its own ``--out``,
gave the verdicts in the following lines::

    SIGNOFF PASS vsa_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS vsa_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``--release`` runs shared the machine with each other, with a trial
run of the tile and with ``make formal``; the top's mutant check took 793 s
there against 406 s in ``make signoff``, with the same draw and verdict.

The top's mutant draw over all modules passed for the first time: 26 of 30
caught (86.7%, bar 85%), one more proved equivalent and two set aside by
the sign-off's rule. The draw is the same as in run top-r17 (survivors 1,
15, 25 and 27, with 9 and 28 set aside), since the RTL has not changed
since 4e8f119. The difference is mutant 0 (``u_feeder.ready_q`` never
reset): in top-r17 its proof stopped at the sign-off's limit of 20 s of
CPU and it counted as a survivor, and in this run the proof ended within
the limit and found it equivalent. The limit is in CPU time, so the
verdict follows the speed of the machine. The sign-off noted that
nothing failed under the item's pending row, and the row was removed
after this run (README, section "Open items"). Survivor 1 is bit 1 of ``side_sum`` in the positive clamp of
``best_match``, the bit that ``make formal`` proves equivalent on
``vsa_pe`` (``mutants_formal_1.rst``).

Against release 1.1
===================

The tile's sign-off figures equal those of run tile-r17 and the top's
those of run top-r20, to the last digit of the report. The following
table gives the sign-off figures against release 1.1 (run clean-3).

==============================  ====================  ====================
Figure (sign-off)               clean-3 (1.1)         clean-4 (1.2)
==============================  ====================  ====================
Tile setup, func slow           +0.015 ns             +0.051 ns
Tile hold, func fast            +0.075 ns             +0.084 ns
Tile IR drop, VDD / VSS         0.091% / 0.082%       0.040% / 0.043%
Tile power                      8.61 mW               5.657 mW
Tile cell area                  350,847 um2           317,262 um2
Tile wire length                1,086,470 um          1,056,006 um
Top setup, func slow            +0.395 ns             +0.387 ns
Top hold, func fast             +0.041 ns             +0.058 ns
Top IR drop, VDD / VSS          0.400% / 0.438%       0.295% / 0.305%
Power, top with six tiles       77.59 mW              47.18 mW
Top core area                   6,349,284 um2         6,349,284 um2
Top cell area                   367,331 um2           324,079 um2
Top wire length                 1,799,917 um          1,903,810 um
All levels' logic cells         106,259               106,084
Mutants, top, all modules       24 of 30              26 of 30
==============================  ====================  ====================

The sign-off's ``placed_cells`` is 20,937 for the tile and 13,618 for the
top. It counts the antenna diodes too (863 in the tile, 154 at the top),
which the own count below leaves out; release 1.1's own count was 22,293
and 17,361.

The top's setup path is ``hit_ready`` into ``u_score.hit_data`` and its
hold path the fold SRAM's ``A_DIN[30]`` at the fast corner, as in
top-r20 (``power_2.rst``). The record check passed against
``runs/signoff.csv`` as renewed from top-r20 (941a03d).

Power by group
==============

=============================  =================  =================
Group (sign-off, typical)      clean-3 (1.1)      clean-4 (1.2)
=============================  =================  =================
Tile, clock network            4.78 mW            1.854 mW
Tile, sequential               2.61 mW            2.586 mW
Tile, combinational            1.23 mW            1.217 mW
Tile, total                    8.61 mW            5.657 mW
Six tiles                      51.67 mW           33.942 mW
Top, clock network             13.38 mW           5.241 mW
Top, sequential                9.40 mW            4.722 mW
Top, combinational             0.59 mW            0.709 mW
Ten SRAMs                      2.57 mW            2.566 mW
Whole block                    77.59 mW           47.179 mW
=============================  =================  =================

The SRAMs' figure is the top's macro power (36.508 mW) less the six
tiles. The whole block is 39.2% below release 1.1, against the goal of
25% (58.2 mW).

Own checks
==========

Every own check passed:

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
four_state                  control outputs known for 400 cycles after reset
scan_shift                  tile 14 chains, 2,323 flip-flops; top 8 chains, 17,267
                            flip-flops, 6 release flip-flops held at 0 and 1
flat_timing                 func slow setup +0.268 ns, hold +0.232 ns; func and shift
                            fast hold +0.046 ns; shift slow setup +23.158 ns
clock_tree slow             insertion 4.926 ns, skew 0.382, taps 0.023, tile 0.193,
                            top 0.382 (limit 0.45), top to tile mean 0.025 (limit 0.1)
clock_tree fast             insertion 2.064 ns, skew 0.261, taps 0.012, tile 0.071,
                            top 0.261, top to tile mean 0.012
hold_area                   tile 2.76% (528 hold cells), top 5.28% (1,046) of cell
                            area (limit 8%)
channel_crossing            1,935 connections, worst 10.92 um in 10.08 um
check_floorplan             tile 55.2%, 0 misses; top region 52.3%, 0 misses
cell_count                  133,908 placed cells (6 x 20,074 + 13,464), limit 135,000
gds_outline                 tile 29 layers and its abstract, top 40 layers, inside
==========================  ===========================================================

Hand-off views
==============

``make views`` wrote both levels' views, put antenna areas in both
abstracts (tile 388 inputs and 389 outputs), found the test-port arcs in
every shift view, found VDD and VSS only as ``pg_pin`` groups in every
Liberty view, and read each level alone in plain OpenSTA: every one of the
12 slack figures of each level lies within 0.1 ps of the level's sign-off
report (top func slow setup +0.3868 ns, fast hold +0.0581 ns; tile func
slow setup +0.0513 ns, fast hold +0.0842 ns). Every shape of the
handed-off GDS and every abstract rectangle lies inside the outline.

The layout picture of this run's top (``make -f flow/top/Makefile.inc
top-image``) is byte for byte ``power_2.png``, the picture of top-r20.

``make formal`` ran on the same commit in the main checkout (not in the
clean clone): all 7 proofs gave their expected verdicts, among them bit 1
of ``side_sum`` in the positive clamp proved equivalent on ``vsa_pe``
(1 s) and bit 15, the bad input, refuted.

``make pin-tables`` then ran in the same clone on this run's hand-off
abstracts: only the abstracts' SHA-256 lines of the Pin order documents
changed, every table stayed the same.

Not run here: the kit-spread sensitivity of the views
(``handoff-sensitivity``).
