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

Two findings of top-r18 led to two changes, both in the flow's repair after
the tree.

- Flat setup. The flat timing of both levels missed setup by 0.111 ns at
  ``hit_ready`` into ``u_score.hit_data[45]``, which the level's sign-off
  read at +0.029 ns. The same path read +0.017 ns flat and +0.191 ns at
  sign-off in top-r17. The top's repair was set to aim 0.25 ns above zero
  in setup (``SETUP_SLACK_MARGIN``, 536b3e6); before, it had no margin.
- Hold at branch crossings. Repair left every endpoint at least 0.13 ns, yet
  sign-off read +0.022 ns and the flat timing +0.001 ns at scan inputs fed
  from another clock branch. A flip-flop whose scan input comes from a
  flip-flop of another branch now counts 0.15 ns of hold uncertainty in
  repair instead of the SDC's 0.05 ns (05d7b59): 389 flip-flops on the tree
  of this placement.

Expected (written while run top-r19 was in its tree step): the flat setup
at ``hit_ready`` near +0.05 ns, the worst hold at a branch crossing near
+0.1 ns at sign-off, and up to about 400 more hold cells.

Run top-r19 (05d7b59, from the placement of top-r18, eight threads) had
1,049 hold cells (5.30% of the top's cell area) and 133,911 placed cells
over both levels. The sign-off's timing, layout and logic groups failed
on setup alone: -0.139 ns at ``hit_ready`` into ``u_score.hit_data[15]``
(func slow), with hold +0.040 ns (an SRAM data input at fast) and power
47.18 mW. The path shows the cause::

    8.087  input external delay, hit_ready
    9.150  hold13850/X   sg13g2_dlygate4sd3_1   0.991 ns
    9.431  input4995/X   sg13g2_buf_1
   10.199  _05460_/Y     sg13g2_nand2_1         74 fF
   11.850  _08682_/Y     sg13g2_a21oi_1         122 fF, 413 um to its load
   12.310  u_score.hit_data[15]/D

The delay cell at the port was put there by hold repair after global
routing, for the short paths from ``hit_ready`` to ``u_score.hit_valid``
and ``u_score.transfer`` (hold +0.451 ns at fast on the flow's extraction
with the cell). After the tree the path had 1.391 ns of slack on the
placement estimate and no delay cell; the flow's own extraction of the
final layout read +0.112 ns, the sign-off -0.139 ns. Run top-r18 had the
same delay cell (1.014 ns) at the port, which explains its flat miss too.
The 0.25 ns margin did not protect the path, since the repair after global
routing still saw 0.39 ns with the cell, and it held hold repair back at
other endpoints.

5. Third change: setup uncertainty behind hit_ready
===================================================

The setup margin is withdrawn. The 75 registers that ``hit_ready`` reaches
count 0.5 ns more setup uncertainty in the flow's repair (0.75 ns against
the SDC's 0.25 ns; 722034a), so that hold repair sets a delay only where
those paths keep their slack. The sign-off's SDC is unchanged.

Expected (written when run top-r20 started): no delay cell at
``hit_ready``; setup at ``hit_ready`` into the hit data near +0.8 ns at
sign-off; hold from ``hit_ready`` to ``u_score.hit_valid`` near +0.09 ns at
the fast corner (the 0.451 ns above less the cell's 0.354 ns); other
figures as in top-r19.

Run top-r20 (722034a, from the placement of top-r18, eight threads) put
no delay cell at the port: hold repair after the tree put a
``sg13g2_dlygate4sd3_1`` after the port buffer instead (``hold13841``),
still ahead of the hit data paths, and after global routing it could not
bring one endpoint (``u_score.g_entry[14].record[17]``) above 0.092 ns of
its 0.13 ns margin (RSZ-0064). The sign-off's timing, layout and logic
groups passed all 20 checks: setup +0.387 ns (func slow, ``hit_ready``
into ``u_score.hit_data[15]``), hold +0.058 ns (fast, an SRAM data input of
the fold buffer), power 47.18 mW. The own checks on its sign-off netlists
and extraction all passed::

    PASS hold_area top: 5.28% of cell area (17081 of 323241 um2; 1046 hold<N> cells, 0 other delay cells; limit 8%)
    PASS cell_count 133908 placed cells, at most 135000
    PASS clock_tree slow: insertion 4.926 ns (5.1), skew 0.382 (0.7), taps 0.023 (0.1), tile 0.193 in u_tile_5 (0.3),
         top 0.382 (0.45), top to tile mean 0.025 (0.1); 17267 register clock pins
    PASS clock_tree fast: insertion 2.064 ns (5.1), skew 0.261 (0.7), taps 0.012 (0.1), tile 0.071 in u_tile_3 (0.3),
         top 0.261 (0.45), top to tile mean 0.012 (0.1); 17267 register clock pins
    PASS flat_timing func slow: setup +0.268 ns (TNS 0.000), hold +0.232 ns; tile crossings setup +0.680, hold +0.336 ns
    PASS flat_timing func fast: setup +3.130 ns (TNS 0.000), hold +0.046 ns; tile crossings setup +4.115, hold +0.050 ns
    PASS flat_timing shift slow: setup +23.158 ns (TNS 0.000), hold +0.232 ns; tile crossings setup +23.839, hold +0.336 ns
    PASS flat_timing shift fast: setup +26.020 ns (TNS 0.000), hold +0.046 ns; tile crossings setup +26.158, hold +0.050 ns
    PASS scan_shift top: 8 chains of 125-2450 flip-flops (17267 in all) shift 22453 bits intact in 4964 cycles

Against the expectation: setup at ``hit_ready`` came out at +0.387 ns, not
+0.8 ns, since a smaller delay cell still sits ahead of the hit data; the
flat hold is +0.046 ns at fast. The sign-off figures of top-r20 were
recorded in ``runs/signoff.csv`` (``signoff run --only
timing,layout,logic --record``), and run clean-4 rebuilt this commit from a
clean checkout (``clean_build_4.rst``).

The layout picture of run top-r20 is ``power_2.png`` (``make -f
flow/top/Makefile.inc top-image`` on top-r20's final database): SRAM rows at
the west end, six tiles to the east.

6. What remains
===============

- The top's register spread, 0.382 ns at slow, is inside the re-derived
  share of 0.45 ns but over the share of 0.2 ns that release 1.1 met; no
  layout change was made for it.
- The delay cell behind ``hit_ready`` still serves the short paths of all
  loads; its place follows from the repair's choice, not from a rule of the
  flow.
- Hold at the fast corner is +0.058 ns at sign-off and +0.046 ns flat, thin
  against the flow's 0.13 ns margin.
