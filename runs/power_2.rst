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
