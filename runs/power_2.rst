.. ==========================================================================
.. power_2.rst   The top's hold buffers and register skew for release 1.2
.. ==========================================================================

===================================================
power-2: the top's hold buffers and its skew shares
===================================================

Run top-r17 (record power-1) left two release 1.1 targets missed at the
top: its hold buffers took 9.81% of its cell area against 8%, and its
registers spread 0.413 ns at the slow corner against the top's skew share of
0.2 ns. This record finds where the hold buffers sit, gives the change made
for them and for the shares, and the run that measures the change.

1. Where the hold buffers sit
=============================

Each of top-r17's 2,037 hold cells (``hold<N>``) was followed forward
through further hold cells to the cells that end its chain, on the final
database of the run (an OpenROAD script that walks the nets; a chain that
ends at several pins counts once a pin, 2,319 ends in all). The ends divide
as follows.

==========================================  =======
End of the hold chain                       Ends
==========================================  =======
Scan input (``SCD``) of a flip-flop         1,369
  of which in the hit FIFO (``g_entry``)    953
Data input (``D``) of a flip-flop           222
SRAM data and address inputs                113
Inputs of logic cells                       615
==========================================  =======

Most hold buffers therefore sit on shift paths, between adjacent flip-flops
of a scan chain. The top's chains ran through bands of flip-flops in the
order of their places alone, so that consecutive flip-flops often hang on
different clock branches: on the placement of top-r17, 1,719 of the 3,321
shift paths join two branches (a clock gate's branch, or the ungated tree).
In the hit FIFO the location order interleaves the sixteen entries, each
behind a gate of its own. A shift path inside one branch needs no buffer:
at the fast corner a flip-flop's clock-to-output of about 0.17 ns and its
scan input's hold time of about -0.10 ns leave about 0.2 ns above the SDC's
0.05 ns of uncertainty, more than the 0.13 ns margin of the flow's hold
repair. Between two branches the skew of the branches comes off that.

The sign-off's per-endpoint hold slack of top-r17 (mode shift, fast corner)
agrees: the worst endpoint of the top, +0.048 ns, is a scan input fed from
another gated branch (``u_fold.read_data[0]`` into
``u_feeder.capture[1][3]``).

2. Change and expected result
=============================

Each scan band of the top is now chained branch by branch
(``top_scan_order_by_branch`` in ``flow/top/scan.tcl``). A branch's
flip-flops in the band are cut into pieces of at most 400 um along the
sweep, each piece is chained in the band's column order, and the pieces
follow one another by their centre along the sweep. On the placement of
top-r17 this leaves 391 shift paths between branches instead of 1,719, for
about 93 mm more scan wire (Manhattan length of the shift hops, 67 mm to
160 mm; the top routes about 1,830 mm in all). Pieces of 150, 300 and
1,000 um gave 611, 410 and 265 paths between branches for 133, 159 and
189 mm.

Expected before the run: the scan-input share of the hold chains falls with
the paths between branches, from 1,369 to about 300, so the top keeps about
1,000 hold cells, about 5% of its cell area, and about 1,000 fewer placed
cells. The scan wire adds about 19 pF to flip-flop outputs, most of them
gated, which is expected to add under 0.2 mW.

The skew shares. The top's spread comes from the gated branches, each
padded to the latest group's mean, and the spread of the groups around
that mean. Release 1.2 re-derives the top's two shares from the block-wide
0.7 ns, as the VSA Specification, section 8.4, now gives: 0.45 ns inside the
top and 0.1 ns between the top's mean and the tiles' mean, in place of
0.2 ns and 0.2 ns. The block-wide limits of 0.7 ns and 5.1 ns are
unchanged and checked on their own. The own clock check
(``scripts/clock_tree.tcl``) follows the new shares. No layout change is
made for the skew.

3. Run
======

Run top-r18 rebuilds the top from its floorplan on the tile of run tile-r17
(f05a6de, eight threads), in the second checkout of record power-1.

Measured on the flow's database of top-r18 (own checks ``hold_area`` and
``cell_count``), against top-r17:

==========================================  ==============  ==============
Figure                                      top-r17         top-r18
==========================================  ==============  ==============
Hold buffers inserted after the tree        1,695           571
Hold cells in the final database            2,037           788
Hold buffers, share of the top's cell area  9.81%           4.03%
Top cell area                               339,204 um2     319,028 um2
Placed cells, top                           14,441          13,206
Placed cells over both levels               134,885         133,650
==========================================  ==============  ==============

The hold cells fell by 1,249, more than the 1,000 expected, and the top's
hold-buffer share is back under the 8% limit.

The sign-off's timing, layout and logic groups on top-r18 (``signoff run
--only timing,layout,logic``, tile of tile-r17) passed all 20 checks that
they hold: setup +0.029 ns (func slow, ``hit_ready`` into
``u_score.hit_data[14]``), hold +0.022 ns (fast, the scan input of
``u_score.g_entry[0].record[14]`` from ``u_fold.read_data[24]``), power
47.18 mW. The own checks on its sign-off netlists and extraction:

::

    PASS clock_tree slow: insertion 4.954 ns (5.1), skew 0.420 (0.7), taps 0.023 (0.1), tile 0.193 in u_tile_2 (0.3),
         top 0.420 (0.45), top to tile mean 0.036 (0.1); 17267 register clock pins
    PASS clock_tree fast: insertion 2.065 ns (5.1), skew 0.267 (0.7), taps 0.012 (0.1), tile 0.071 in u_tile_1 (0.3),
         top 0.267 (0.45), top to tile mean 0.017 (0.1); 17267 register clock pins
    FAIL flat_timing func slow: setup -0.111 ns (TNS -0.271), hold +0.243 ns; tile crossings setup +0.743, hold +0.345 ns
    PASS flat_timing func fast: setup +2.996 ns (TNS 0.000), hold +0.001 ns; tile crossings setup +4.081, hold +0.053 ns
    PASS flat_timing shift slow: setup +22.779 ns (TNS 0.000), hold +0.243 ns; tile crossings setup +23.747, hold +0.345 ns
    PASS flat_timing shift fast: setup +25.886 ns (TNS 0.000), hold +0.001 ns; tile crossings setup +26.124, hold +0.053 ns
    PASS scan_shift tile: 14 chains of 165-166 flip-flops (2323 in all) shift 3235 bits intact in 396 cycles

(The clock check's log printed the top's share rounded to one place as
0.5; it prints two places since 536b3e6.)

4. Second change: setup margin and hold uncertainty at branch crossings
=======================================================================

Two findings of top-r18 led to two more changes, both in the flow's repair
after the tree.

- Flat setup. The flat timing of both levels missed setup by 0.111 ns at
  ``hit_ready`` into ``u_score.hit_data[45]``, which the level's sign-off
  read at +0.029 ns. The same path read +0.017 ns flat and +0.191 ns at
  sign-off in top-r17. The flat reading is 0.14 to 0.17 ns below the
  sign-off's on this port path, and the sign-off's about 0.06 ns below the
  repair's estimate after the tree. The top's repair now aims 0.25 ns above
  zero in setup (``SETUP_SLACK_MARGIN``, 536b3e6); before, it had no margin.
- Hold at branch crossings. Repair left every endpoint at least 0.13 ns, yet
  sign-off read +0.022 ns and the flat timing +0.001 ns at scan inputs fed
  from another clock branch. A flip-flop whose scan input comes from a
  flip-flop of another branch now counts 0.15 ns of hold uncertainty in
  repair instead of the SDC's 0.05 ns (05d7b59): 389 flip-flops on the tree
  of this placement.

Expected (written while run top-r19 was in its tree step): the flat setup at ``hit_ready`` near +0.05 ns,
the worst hold at a branch crossing near +0.1 ns at sign-off, and up to
about 400 more hold cells (hold buffers still under 6%).
