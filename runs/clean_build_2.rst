.. ==========================================================================
.. clean_build_2.rst   Clean-checkout make signoff
.. ==========================================================================

===================================================
clean-2: make signoff from a clean checkout
===================================================

A fresh clone with ``build/`` linked to an empty cache folder ran
``make -k signoff`` once, from 15:56 to 19:45 (3 h 49 min, exit 0): both levels to GDS with the
tile's ECO, the ``signoff`` command on each level, then the project's own
checks. The clone was made at 5b5ee2b and brought to 535441b before the top's
first stage. The commits in between changed only the bench, the model, the
documents and the hand-off targets, none of them an input of a tile stage,
and every later stage read 535441b. ``make views CORES=2`` then ran in the
same clone and found every stage up to date.

The following table gives the stages, from the times at which their keys
were written.

===============================  ===========  ================================
Stage                            Minutes      Note
===============================  ===========  ================================
Tile synthesis to placement      5            six threads
Tile clock tree and routing      55           detailed routing 53
Tile final, ECO and views        17           same three delay cells and diode
Tile sign-off                    18           eight cores
Top synthesis to GDS             22           eight threads
Top sign-off                     63           eight cores
Own checks                       50           one thread each
Hand-off views (``make views``)  10           two threads, afterwards
===============================  ===========  ================================

Verdicts. The tile ended in SIGNOFF PASS with 30 checks, its outline goal
and the record check against ``runs/signoff.csv`` among them. The top ended
in SIGNOFF OPEN, 30 checks passed and the mutant draw over all modules open
(24 of 30 against 26, as in ``signoff/pending``), its outline goal and the
record check passed. Runs of ``--release`` on the same databases, each in a
folder of its own, gave SIGNOFF PASS for the tile and SIGNOFF FAIL for the
top on the mutant item alone (30 passed). The check lines are in
``clean2_signoff.txt``::

    SIGNOFF PASS vsa_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF OPEN vsa_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL vsa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults   (--release)

Against the signed-off runs. The tile's ECO ``6_final.def`` and netlist and
the top's ``6_final.def`` and netlist are byte for byte those of tile-r11
and top-r10. The ECO read sign-off's fast parasitics this time and chose the
same endpoints::

    eco before: fast func worst hold -0.0628 ns, worst setup 0.7865 ns
    eco after route, extracted: fast func worst hold 0.0759 ns, worst setup 0.7845 ns

The tile views now name their libraries per corner, and the top's logs hold
no OpenSTA warning. Every sign-off figure equals the one recorded from
tile-r11 and top-r10 (setup +0.015 and +0.688 ns, hold +0.075 and +0.038 ns,
IR 0.091% and 0.092%).

Own checks. Every own check passed. The run showed one fault of the chain
itself: inside ``make signoff`` the project Makefile's ``TILE_RESULTS``, the
tile's base variant, overrode the checks' default, so the tile's scan
shift, hold area and cell count read the tile before its ECO (2.67% of hold
area, 22,290 cells). 83230fe gives the checks names of their own. The
floorplan, hold-area, cell, channel, clock-tree and flat-timing checks were
run again in the same clone on the ECO'd tile, in folders of their own
(``build/scripts_par``, ``build/scripts_fix``), and the table gives those
figures. They equal top-r10's except the tile's hold area, which now counts
the ECO's three delay cells. The tile's scan shift on the ECO'd netlist
passed as well (14 chains, 2,323 flip-flops). The top's scan shift, rerun with
the ECO'd tile netlist, passed with the same figures (8 chains, 17,262
flip-flops, 6 release flip-flops held at 0 and 1), and so did the
floorplan check of both placed levels (tile utilization 58.0%, 777 pins on
their sides, 14 chains; top region 52.9%).

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
four_state                  control outputs known for 400 cycles after reset
scan_shift                  tile 14 chains, 2,323 flip-flops; top 8 chains, 17,262
                            flip-flops, 6 release flip-flops held at 0 and 1
flat_timing                 setup +0.150 ns (func slow), hold +0.034 ns (fast, func
                            and shift)
clock_tree                  insertion 4.867 ns, skew 0.388 ns, taps 0.058 ns, tile
                            0.255 ns, top 0.180 ns, top to tiles +0.156 ns (slow)
hold_area                   tile 2.69%, top 2.43% (limit 8%)
channel_crossing            1,935 connections, worst 10.92 um in a 10.08 um channel
check_floorplan (top)       region utilization 52.9%, 230 ports west, 8 chains
cell_count                  tile 22,293, top 17,368, block 151,126 placed cells
==========================  ===========================================================

The block holds 136% of the estimate of about 111,000 placed cells. A tile
has 17,568 cells after synthesis and 22,293 placed, of which 5,466 are
buffers, inverters and delay cells from the clock tree, repair and hold
fixing.

Not covered. The commits after 535441b change documents, run records,
``signoff/pending`` (the mutant row's reason, now a ``tool:`` row), the
``formal`` target and the own checks' floorplan entry, which now checks the
placed tile as well. No flow input changed, which the stage keys of the
final commit confirm, but the two whole sign-off runs were not repeated at it. The mutant check
alone was run at 879b804 and ended OPEN on the new ``tool:`` row, 24 of 30
as before.
