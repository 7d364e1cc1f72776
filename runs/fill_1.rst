.. ==========================================================================
.. fill_1.rst   Metal fill and density at both levels, with its timing
.. ==========================================================================

==========================================================
fill-1: metal fill, density and timing with fill
==========================================================

Release 1.2 had no fill on any layer, and the kit's density rules were not
run. The limits of release 1.3 run them with the DRC at both levels. This
record covers the fill stage (``flow/fill``) as it was worked out on the
routed layouts of release 1.2 (run clean-4): the starting densities, the
choice of spacings, the keep-outs round slow nets, the top's Activ, and the
trial sign-off of both filled levels (runs fill-t1 and fill-t2). The
release run with spare cells is ``clean_build_5.rst``.

1. Starting point and expected result
=====================================

The kit's density deck on the unfilled GDS of run clean-4 gave the
following densities (global, over the outline).

=========  ========  ========  ==================
Layer      Tile      Top       Rule (min to max)
=========  ========  ========  ==================
Activ      35.58%    33.82%    35 to 55%
GatPoly    22.02%    23.46%    at least 15%
Metal1     28.65%    26.89%    35 to 60%
Metal2     10.56%    14.60%    35 to 60%
Metal3     12.65%    18.21%    35 to 60%
Metal4     11.18%    15.78%    35 to 60%
Metal5     6.48%     8.62%     35 to 60%
TopMetal1  5.71%     5.64%     25 to 70%
TopMetal2  0.00%     32.82%    25 to 70%
=========  ========  ========  ==================

Expected before the first fill: Metal2 and Metal3 of the tile, with their
wiring spread over the whole core, are the hardest to bring to 35%; fill at
a small spacing from signal wires adds capacitance, and the tile's setup
slack of +0.051 ns leaves little for it. Activ at the top needs area clear
of cells, which the top has little of.

2. Fill shapes and spacing
==========================

OpenROAD's ``density_fill`` fills each metal with the shapes and spacings of
a rules file. The platform's file (2 x 5 um shapes, 1 um from other metal)
reached 14.1% on Metal2 and 16.7% on Metal3 of the tile. Smaller shapes down
to the rule's 1 um and the rule's spacing of 0.42 um reached them: 36.07%
and 39.07%. A spacing of 1 um with the same shapes gave 18.8% and 21.2%, so
the spacing to signal wires is the rule's 0.42 um on every metal. Density
is then met on every layer of the tile (table in section 5).

3. Timing with fill
===================

Sign-off's extraction reads no fill. The sign-off SPEF of the filled tile
(run fill-t1) equals that of the unfilled tile of run clean-4 line for line
but for its date, and its log names no fill. The fill's effect was
therefore measured with the fill as wires of a grounded net, which the
extractor counts as ground capacitance (``scripts/fill_spef.tcl``); floating
fill adds less. The unfilled extraction of the same script equals
sign-off's figures to 0.1 ps.

With fill at 0.42 um everywhere, the tile's worst setup path at the slow
corner went from +0.051 to -0.237 ns. The lines of the worst path::

    unfilled  0.104 pF  1.477 ns slew  1.194 ns  g_pe[3].u_pe/_4026_/Y (sg13g2_nand3_1)
    grounded  0.132 pF  1.838 ns slew  1.488 ns
    slack     +0.739 ns unfilled, -0.174 ns grounded (emission_q[1] of g_pe[3])

The paths of the emission broadcast run long nets from small drivers
through eight to ten stages of ``sg13g2_buf_1`` fanout trees, with slews near
1 ns, so a few percent more capacitance on each stage adds up. Fill on one
layer pair at a time cost less than 0.06 ns; fill on all of them together
cost 0.29 ns. The fill stage keeps fill away from the data nets of every
path under 1.2 ns of slack at the slow corner. The first trials kept it
away from their Metal5 wires only, since those nets were first read as
mostly Metal5, and did not help the emission paths: the timer names the
nets inside the elements ``g_pe[3].u_pe/...`` while the database escapes
the brackets, so 123 of the 967 nets, those inside the elements, were
skipped. Once found by their unescaped names, those nets turned out to run
on Metal4 (619 to 746 um each), and fill over and under them on Metal3 and
Metal5 was the cause. The following table gives the trials on the tile,
with the rule's spacing elsewhere (slack at the slow corner, grounded fill).

===============================================  ===========  ===================  ========  ========  ========  ========
Keep-out round slow nets                         Worst setup  emission_q[7], PE 3  Metal2    Metal3    Metal4    Metal5
===============================================  ===========  ===================  ========  ========  ========  ========
none                                             -0.2365 ns   -0.2365 ns           36.07%    39.07%    45.64%    59.75%
Metal5: 2 um beside, 0.3 um over                 +0.0136 ns   +0.0381 ns           36.1%     39.1%     37.2%     39.5%
as above, Metal3 1 um beside                     +0.0204 ns   +0.0842 ns           36.1%     33.6%     37.2%     39.5%
Metal4 and Metal5: 2 um beside, 0.3 um over      +0.0234 ns   +0.3500 ns           36.1%     37.6%     33.5%     37.3%
Metal4 0.3 um over, Metal5 1.5 beside, 0.3 over  +0.0199 ns   +0.3309 ns           36.1%     37.6%     37.2%     39.8%
as above, every layer 1 um round paths < 0.3 ns  +0.0238 ns   +0.3780 ns           32.4%     34.8%     30.7%     39.6%
as above, clock nets 0.3 um over on Metal2-5     +0.0307 ns   +0.3528 ns           35.0%     33.4%     35.7%     36.8%
===============================================  ===========  ===================  ========  ========  ========  ========

The fifth row is the tile's setting (the emission path keeps 0.33 of its
0.66 ns, unfilled). The worst endpoint of the tile is then an output port,
``scan_w_out[5]``, whose path lost 0.02 to 0.03 ns in every trial: its
launching register drives a 0.164 pF net to the port buffer, and the
clock arrivals of the launch and of the budget's reference register move
with the fill too. Keep-outs on every layer round it, or round the clock
nets, bought at most 0.01 ns and broke Metal2, Metal3 or Metal4. A further
attempt timed the tile's clocked outputs 0.1 ns later than their budget in
the flow's merged mode (sign-off's modes keep the budget), to leave the
output paths room for the fill. In the release attempt at e2b5799 the
repair then grew the tile by 6,900 um2 of cell area, setup at sign-off
missed by 0.232 ns at an emission register, and the keep-outs left Metal4
and Metal5 under 35%; the margin was dropped again (24df92f). The tile's
fill keeps the fifth row's setting, and the miss at its output ports stays
an open item (section 6).

The top's density allows keep-outs on every layer, which its flow takes
(Metal2 to Metal5, 0.3 um over and under slow nets, 1.5 um beside on
Metal5). The flat timing of both levels then still missed by 0.086 ns at
``hit_ready``: the data path kept its delay, but the clock arrival at the
tiles, from which the port budgets count, moved 0.53 ns later against 0.25
ns at the top's capturing registers, because fill stood by the clock trunk.
With the same keep-outs round the top's 1,423 clock nets, the flat timing
met with grounded fill (+0.067 ns, func, slow), and every density stayed
above its minimum.

The own check ``check-fill-timing`` (``scripts/fill_effect.py``) times every
endpoint of each level unfilled and grounded, in both modes at the slow,
typical and fast corners, and the top also flat. It failed on the tile
filled without keep-outs, as it must::

    func   slow   setup    +0.0513   +0.0513   -0.2365  -0.2878   -0.9124  misses with fill
    FAIL fill_effect: tile: see build/signoff_fill/fill_effect_bad/fill_effect.rpt

and passed on the tile of the flow (func, slow: +0.0513 unfilled, +0.0130
ns grounded; hold at the fast corner +0.0842 and +0.0849 ns).

4. Activ at the top and decap cells
===================================

Activ is judged over the die. The tiles have 35.6%, the top's SRAM region
about 32%, and the top's die-wide figure was 33.82%. Activ fill can only
stand clear of every cell, and the top's free area (channels, clock lane,
east margin, rings round the SRAMs, gaps between them) took 56,486 um2, or
0.9% of the die (50,566 um2 in a first version, which left alone every
polygon that had no room for the largest square). The fill cells themselves carry Activ (28% of their
extent), and a decap cell carries 38% more per um of row. The fill stage
therefore puts decap cells in every run of fill cells that no signal Metal1
or Via1 and no supply via crosses (81,521 cells at the top; the top routes
no signal on Metal1). With the first version's 50,566 um2 of Activ fill and
none yet in the tiles (now 3,464 um2 a tile), the top's Activ reached
36.74%, with every other density met.

5. Trial sign-off of the filled layouts
=======================================

Run fill-t1 signed off the tile of run clean-4 with its fill (SIGNOFF PASS,
30 checks, the density rules among them); every sign-off figure equals
run clean-4's. Run fill-t2 signed off the filled top of run clean-4, whose
routing was made with the unfilled tile's abstract: ``macros`` failed on the
tile abstract's new TopMetal2 obstructions, as expected, since the layout
was made before them, and ``drc`` failed on six markers::

    fail rule/M3Fil.c: 6 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
         at (0.78, 482.61) in vsa_top, (0.78, 433.89) in vsa_top, ...

Fill on Metal3 stood 0.36 um from the top's own signal pins at the west
edge, which ``density_fill`` does not see; the fill stage now removes fill
within 0.5 um of the level's pins (10 shapes at the top). Routing, LVS, IR,
power (47.24 mW) and the other checks passed. The release run builds the
top from the filled tile's abstract. The following
table gives the densities of run fill-t1 and of the filled top (density
deck on the top's GDS with the tiles' fill of fill-t1 but before their
Activ fill).

=========  =================  ================  ==================
Layer      Tile (fill-t1)     Top (fill-t2)     Rule (min to max)
=========  =================  ================  ==================
Activ      36.22%             36.74%            35 to 55%
GatPoly    22.02%             24.09%            at least 15%
Metal1     46.00%             44.58%            35 to 60%
Metal2     36.07%             42.88%            35 to 60%
Metal3     39.07%             42.40%            35 to 60%
Metal4     37.20%             48.70%            35 to 60%
Metal5     39.54%             53.58%            35 to 60%
TopMetal1  45.17%             44.81%            25 to 70%
TopMetal2  25.56%             57.83%            25 to 70%
=========  =================  ================  ==================

No window of 800 x 800 um broke its rule at either level. The tile's
Metal2 (36.07%) and TopMetal2 (25.56%) have the least margin; the tile's
TopMetal2 fill can only stand in the 13 um rows between the top's straps.

The tile's DRC with the density rules took 242 s (run fill-t1); the
density deck alone took 10.5 minutes on the top's GDS with four threads.

6. Release run
==============

Expected before the release run: the tile's fill at the setting of section
3 costs its output paths 0.02 to 0.03 ns with grounded fill, more than the
tile's setup slack at those outputs after the spare cells (+0.006 ns, run
tile-s2), so ``check-fill-timing`` fails at the tile; the top and the flat
timing pass; every density stays above its minimum.

Run rec-6 (the working checkout at ae86316, the layout of clean-5 with
the same tile) measured the following with ``check-fill-timing``; the
release run clean-6 repeats it line for line (``clean_build_6.rst``).
The excerpt gives the func rows; the shift rows pass at every level::

    Fill effect, tile: 151778 fill shapes, grounded against none

    mode   corner check   sign-off  unfilled  grounded   change  endpoint  verdict
    func   slow   setup    +0.0058   +0.0059   -0.0208  -0.0266   -0.5393  misses with fill
    func   slow   hold     +0.2381   +0.2381   +0.2377  -0.0005   -0.0243  ok
    func   typ    setup    +0.5072   +0.5072   +0.4919  -0.0153   -0.2951  ok
    func   typ    hold     +0.1398   +0.1399   +0.1392  -0.0007   -0.0127  ok
    func   fast   setup    +0.7899   +0.7899   +0.7812  -0.0088   -0.1693  ok
    func   fast   hold     +0.0656   +0.0656   +0.0710  +0.0054   -0.0078  ok

    Fill effect, top: 592156 fill shapes, grounded against none

    mode   corner check   sign-off  unfilled  grounded   change  endpoint  verdict
    func   slow   setup    +0.1214   +0.1214   +0.2733  +0.1519   -0.8660  ok
    func   slow   hold     +0.2756   +0.2756   +0.2939  +0.0183   -0.2489  ok
    func   typ    setup    +2.4745   +2.4745   +2.4064  -0.0681   -0.4904  ok
    func   typ    hold     +0.1482   +0.1482   +0.1691  +0.0209   -0.1435  ok
    func   fast   setup    +3.3428   +3.3428   +3.3074  -0.0354   -0.2920  ok
    func   fast   hold     +0.0711   +0.0711   +0.1015  +0.0304   -0.0826  ok

    Flat, both levels
    mode   corner check   unfilled  grounded   change  verdict
    func   slow   setup    +0.0882   +0.2402  +0.1520  ok
    func   slow   hold     +0.2061   +0.2058  -0.0003  ok
    func   fast   setup    +3.2536   +3.1855  -0.0681  ok
    func   fast   hold     +0.0521   +0.0580  +0.0059  ok

The tile misses at two clocked outputs, ``scan_w_out[5]`` (-0.021 ns) and
``par_index_out[0]`` (-0.006 ns), as expected. The paths that those
outputs begin end at registers of the next tile or of the top, and the
flat timing of both levels times them whole: it meets with grounded fill.
The top's worst setup and the flat worst setup are 0.15 ns better with
grounded fill than without; the cause was not traced endpoint by
endpoint, and no margin is taken from it. The miss stands as an open item after
the three attempts of section 3 (keep-outs on Metal4 and Metal5, on every
layer and round the clock nets, and the flow margin on the outputs).

Run rec-6 also found the top's first VDD strap (y = 30.78 um) cut at the
west edge of the first tile: sign-off's ``ir`` check stopped with
``power.sources: ['TopMetal2', 7148.72, 30.78] lies on no wire of VDD``.
The tile's lowest TopMetal2 fill row stood 3.5 um under that strap, and
the tile's abstract gives each row as one long rectangle, whose spacing
to a 10 um strap over a long run is 5 um in TopMetal2's spacing table; the
top's grid generator dropped the strap over all six tiles. The other rows
stood 5 um (and the last 4.66 um) from their straps, and their straps were
whole. One obstruction for each fill square, which needs only the 2 um
spacing, still left the strap cut at the top's floorplan (run fix-ir-1).
The rows now keep 5 um from every strap, and the lowest row starts 1.5 um
above the tile's south edge to keep the fill rule's width of 5 um, with
the same TopMetal2 area as before; at the top's floorplan every strap then
runs from the west to the east edge (run fix-ir-2), and sign-off's ``ir``
check passed in run clean-6.

The following table gives the densities of run clean-6 against the trial
runs (sign-off's density deck on the final GDS of each level).

=========  ============  ============  ============  ============  ==================
Layer      Tile fill-t1  Tile clean-6  Top fill-t2   Top clean-6   Rule (min to max)
=========  ============  ============  ============  ============  ==================
Activ      36.22%        36.36%        36.74%        37.23%        35 to 55%
GatPoly    22.02%        21.88%        24.09%        24.01%        at least 15%
Metal1     46.00%        45.86%        44.58%        44.26%        35 to 60%
Metal2     36.07%        35.91%        42.88%        41.59%        35 to 60%
Metal3     39.07%        37.25%        42.40%        41.04%        35 to 60%
Metal4     37.20%        36.21%        48.70%        45.80%        35 to 60%
Metal5     39.54%        37.90%        53.58%        52.44%        35 to 60%
TopMetal1  45.17%        45.17%        44.81%        44.81%        25 to 70%
TopMetal2  25.56%        25.56%        57.83%        57.83%        25 to 70%
=========  ============  ============  ============  ============  ==================

The tile's densities differ from fill-t1's by up to 1.8 points (Metal3),
since its layout changed with the spare cells and its fill keeps out
round more slow nets; the top's, from fill-t2's, by up to 2.9 points
(Metal4), since the release's top was built anew with spares, from the
filled tile's abstract, with the fill stage's later settings. The top's DRC with the density
rules took 2,169 s in run clean-6.

7. Pictures
===========

``fill_top.png`` is the whole top of run clean-6 with every layer of the
kit's layer properties, and ``fill_tile_corner.png`` the tile's south-west
corner (0 to 130 um by 0 to 110 um) with Activ, Activ fill, Metal3, Metal3
fill and TopMetal2 fill, the red box marking spare group ``spare_g00``.
The corner was redrawn from run clean-7 (release 1.4), where the narrower
west band moved the group to x = 72 to 97 um, y = 79 to 98 um, with the
mark at 70,77,100,100; in clean-6 it stood at x = 81 to 111 um. Both were
drawn by ``scripts/layout_image.py`` from the final GDS, with ``L`` the
kit's ``sg13g2.lyp`` (the clean-6 commands below)::

    klayout -zz -rd gds=build/top/results/ihp-sg13g2/vsa_top/fill/6_final.gds \
        -rd image=runs/fill_top.png -rd layers=$L -rd size=3200x440 -r scripts/layout_image.py
    klayout -zz -rd gds=build/tile/results/ihp-sg13g2/vsa_tile/fill/6_final.gds \
        -rd image=runs/fill_tile_corner.png -rd layers=$L -rd size=1300x1100 \
        -rd box=0,0,130,110 -rd show=1/0,1/22,30/0,30/22,134/22,189/0 \
        -rd mark=79,81,112,97 -r scripts/layout_image.py
