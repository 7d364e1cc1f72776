.. ==========================================================================
.. clean_build_7.rst   Clean-checkout make signoff of release 1.4
.. ==========================================================================

=============================================
clean-7: make signoff from a clean checkout
=============================================

Release 1.4 launches the tile's outputs at their pins, limits transitions
in the tile flow, measures the clock figures with fill, keeps the top's
fill off its clock wires on every layer, aims the top's clock balance at
the middle of the fill window and places the top's SRAM capture registers
at their pins (``fill_2.rst``). Run clean-7 built its layouts.

Expected before the run: every sign-off figure of the tile equals run
dev-2's (same flow inputs), the top's equal dev-4's for setup, hold and the
clock figures, both levels pass with the record check against the figures
that dev-2 wrote to ``runs/signoff.csv``, and every own check passes, so
that ``make signoff`` ends with exit status 0.

1. The run
==========

A fresh clone of commit 5e82598, with ``build/`` linked to an empty cache
folder and the lock folder beside the clone, ran ``make -k signoff
CORES=14`` in one invocation from 07:02:16 to 08:40:23 on 2026-12-26
(1 h 38 min 7 s) and ended with exit status 0: both levels from synthesis
to sign-off, then the project's own checks. ``make views CORES=6`` then ran
in the same clone from 08:40:51 to 08:44:48 and ended with exit status 2
(section 4). An earlier clean clone of 6d03f92 was stopped during its tile
stage at 06:31, once run dev-2's own checks had shown that its top would
miss the clock limit with fill (``fill_2.rst``, section 9).

The machine was not the run's alone: run dev-4's sign-off subset and its
fill check (to 07:27), the tile's ``--release`` run (07:45 to 08:00, four
threads) and the top's ``--release`` run (from 08:34, nine threads) shared
it. The following table gives the stages, from the times at which their
keys and reports were written.

===============================  ===========  ========================================
Stage                            Minutes      Note
===============================  ===========  ========================================
Tile synthesis to placement      2.5          six threads (``NUM_CORES``)
Tile clock tree and routing      16.6         detailed routing 15.6
Tile final and ECO               7.6
Tile fill and views              2.0
Tile sign-off                    5.5          14 cores; ``drc`` with the density
                                              rules 308 s
Top synthesis to GDS and fill    18.4         eight threads; routing 7.6, fill 5.7
Top sign-off                     29.6         14 cores; ``drc`` with the density
                                              rules 1,772 s
Own checks                       16.1         four side by side, one thread each
Hand-off views (``make views``)  4.0          six threads; stopped at the slack
                                              comparison of the top
===============================  ===========  ========================================

2. Verdicts
===========

Both levels ended in SIGNOFF PASS in the one invocation, the record check
among the passed ones (``clean7_signoff.txt``)::

    SIGNOFF PASS vsa_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS vsa_top: 31 passed; not applicable: frozen, rebuilt, faults

Runs of ``--release`` on the same databases, each with its own ``--out``,
gave the following verdicts (the tile's from 07:45 to 08:00, the top's from
08:34 to 09:01, its DRC 1,567 s)::

    SIGNOFF PASS vsa_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS vsa_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutant draw over all modules passed again, 26 of 30 caught
(86.7%, bar 85%).

3. Against release 1.3
======================

Every sign-off figure of the tile equals run dev-2's, and the top's setup
and hold equal run dev-4's, to the last digit of the report. The following
table gives the sign-off figures against release 1.3 (run clean-6).

==============================  ====================  ====================
Figure (sign-off)               clean-6 (1.3)         clean-7 (1.4)
==============================  ====================  ====================
Tile setup, func slow           +0.006 ns             +0.178 ns
Tile hold, func fast            +0.066 ns             +0.063 ns
Tile IR drop, VDD / VSS         0.037% / 0.042%       0.046% / 0.035%
Tile power                      5.839 mW              5.858 mW
Tile cell area                  321,884 um2           317,103 um2
Tile wire length                1,074,760 um          1,090,544 um
Top setup, func slow            +0.121 ns             +0.474 ns
Top hold, func fast             +0.071 ns             +0.077 ns
Top IR drop, VDD / VSS          0.278% / 0.296%       0.273% / 0.291%
Power, top with six tiles       48.23 mW              48.01 mW
Top cell area                   326,648 um2           324,306 um2
Top wire length                 1,904,134 um          1,896,377 um
All levels' logic cells         106,084               106,084
Mutants, top, all modules       26 of 30              26 of 30
Tile DRC time                   497 s                 308 s
Top DRC time                    2,169 s               1,772 s
==============================  ====================  ====================

The top's power by group is 4.82 mW in its clock network, 4.73 mW
sequential, 0.74 mW combinational and 37.71 mW in its macros (six tiles at
5.858 mW and ten SRAMs). The tile's is 1.90 mW clock, 2.67 mW sequential
and 1.29 mW combinational.

4. Own checks
=============

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
four_state                  control outputs known for 400 cycles after reset
scan_shift                  tile 14 chains, 2,323 flip-flops; top 8 chains, 17,267
                            flip-flops; 20 and 134 spare flip-flops off the chains
flat_timing                 func slow setup +0.507 ns, hold +0.272 ns; func and shift
                            fast hold +0.068 ns; shift slow setup +23.397 ns
clock_tree slow             insertion 4.943 ns, skew 0.441, taps 0.023, tile 0.223,
                            top 0.441 (limit 0.45), top to tile mean 0.040 (limit 0.1)
clock_tree fast             insertion 2.045 ns, skew 0.252, taps 0.012, tile 0.084,
                            top 0.252, top to tile mean 0.019
hold_area                   tile 1.78% (332 hold cells), top 5.21% (1,031) of cell
                            area (limit 8%)
channel_crossing            1,935 connections, worst 10.92 um in 10.08 um
check_floorplan             tile 55.9%, top region 52.4%, every clocked tile output
                            within 199.1 um of its launch (limit 300 um), 0 misses
cell_count                  133,608 placed cells (6 x 20,050 + 13,308), limit 135,000;
                            1,340 spare cells beside them
spares                      tile 20 groups of 10, every logic cell within 167.1 um;
                            top 14 groups of 10, within 363.9 um
gds_outline                 tile 37 layers and its abstract, top 48 layers, inside
fill_effect                 pass at the tile, the top and flat, in both modes at the
                            slow, typical and fast corners, and every clock figure
                            with grounded fill (section 5)
==========================  ===========================================================

The flat figures read the platform's Liberty since release 1.4, so they
differ from release 1.3's in part for that reason (``fill_2.rst``,
section 7).

5. Timing and clocks with fill
==============================

The following table gives the worst slack of each level unfilled, as
sign-off times it, and with every fill shape grounded (func mode).

=====  ======================  ==========  ==========  ==========
Level  Check                   Unfilled    Grounded    Change
=====  ======================  ==========  ==========  ==========
Tile   setup, slow             +0.1784 ns  +0.1676 ns  -0.0108 ns
Tile   hold, fast              +0.0630 ns  +0.0608 ns  -0.0023 ns
Top    setup, slow             +0.4743 ns  +0.3663 ns  -0.1080 ns
Top    hold, fast              +0.0773 ns  +0.1024 ns  +0.0252 ns
Flat   setup, slow             +0.5072 ns  +0.3517 ns  -0.1554 ns
Flat   hold, fast              +0.0684 ns  +0.0929 ns  +0.0245 ns
=====  ======================  ==========  ==========  ==========

The tile's worst setup endpoints at func slow are the following, the
four worst of each extraction (slack in ns). Grounded fill gives some
outputs more slack, since their budget counts from the clock's mean
arrival, which the fill moves later too.

=======================  ==========  ==========
Endpoint                 Unfilled    Grounded
=======================  ==========  ==========
``m_out[8]``             +0.1784     +0.1676
``i_out[12]``            +0.1934     +0.1888
``m_out[5]``             +0.2378     +0.2408
``i_out[14]``            +0.2437     +0.2496
``par_data_out[212]``    +0.2512        +0.2407
=======================  ==========  ==========

The clock figures of the flat extraction, slow corner (fast in brackets),
are the following.

========================  =====  =================  =================
Figure                    Limit  Unfilled           Grounded
========================  =====  =================  =================
Insertion                 5.10   4.943 (2.045) ns   5.029 (2.062) ns
Skew, block-wide          0.70   0.441 (0.252) ns   0.369 (0.219) ns
Taps                      0.10   0.023 (0.012) ns   0.021 (0.012) ns
Skew inside a tile        0.30   0.223 (0.084) ns   0.233 (0.084) ns
Skew inside the top       0.45   0.441 (0.252) ns   0.336 (0.219) ns
Top mean to tiles' mean   0.10   0.040 (0.019) ns   0.047 (0.010) ns
========================  =====  =================  =================

6. Hand-off views
=================

``make views`` wrote both levels' views from the filled databases and read
each level alone in plain OpenSTA. Every one of the tile's 12 slack figures
lies within 0.1 ps of its sign-off report. Four of the top's do not, all of
them hold::

    func   slow_1p08V_125C  hold      +0.3221    +0.2791     +0.0430  over
    func   fast_1p32V_m40C  hold      +0.0604    +0.0773     -0.0169  over
    slack_compare: 4 figures differ from .../signoff/vsa_top/report.json by more than 0.002 ns

The shift mode repeats the two. The path is ``u_tile_0/ret_data_out[1]``
into the top's ``boundary_ret_data[1]``, a tile output that now sets the
top's worst hold. The top's flow and sign-off read the tile's timing views
from the tile's flow, which writes them from the flow's own extraction at
nominal capacitance for every corner. The hand-off writes the tile's
Liberty from an extraction with sign-off's corner scaling (0.88 at fast,
1.12 at slow), whose clock-to-output at ``ret_data_out[1]`` is 14 ps
shorter at fast (0.7234 against 0.7374 ns into 1 fF). The own flat
timing of both levels, which reads the tile's own netlist and sign-off's
scaled extraction, gives +0.068 ns at fast, close to the hand-off's
figure. Every figure stays positive, but the tile views that the top was
built and signed off with are 14 to 17 ps optimistic for hold through tile
outputs at fast. The miss stands in ``signoff/pending`` (``make-views``)
and in the README's open items, with one attempt at its cause after this
run (``fill_2.rst``, section 10). Release 1.3's views had the same source,
and its top's worst hold path did not pass through a tile output.

The views stopped at the comparison, so ``make views`` did not run its
outline check on the handed-off GDS and abstracts; the own check
``check-outline`` passed on the same final GDS of both levels in the
release run.

7. Other runs on the release
============================

``make formal`` ran in the working checkout at 29a55e9 (05:41 to 05:45,
3 min 58 s):
all 19 runs gave their expected verdicts. The RTL and ``tests/formal`` are
the same at 5e82598. The tile corner picture ``fill_tile_corner.png`` was
redrawn from this run's final GDS (``fill_1.rst``, section 7).

CI (``.ci/run``) ran from a clean clone of 06ec394, the commit that lands
this record with every input of the release run unchanged, with an empty
HOME and a stripped environment (``env -i``): it passed in 6 min 28 s, the
tile's floorplan check with its launch rule among its steps.
