.. ==========================================================================
.. fill_2.rst   Outputs at their pins, timing and clocks with fill
.. ==========================================================================

==========================================================
fill-2: outputs at their pins, timing and clocks with fill
==========================================================

Release 1.3 (run clean-6, f4747b0) passed sign-off at both levels, but its
own check ``check-fill-timing`` failed at two tile outputs with the fill
grounded, so ``make signoff`` ended with exit status 2. The check timed
every endpoint with fill but measured no clock figure with it, and the top's
setup came out 0.15 ns better with grounded fill, which extra capacitance
cannot do. This record covers the causes and fixes that release 1.4 carries:
the tile outputs launched at their pins, a transition limit in the tile
flow, the clock checks with fill and the keep-out that they needed, the
trace of the top's gain with fill, and the top's lone worst path. The runs
are dev-1 and dev-2 (development builds) and the release run clean-7
(``clean_build_7.rst``).

1. Starting point
=================

The following table gives the figures of release 1.3 that this record
starts from (run clean-6, func mode, slow corner unless named).

==============================================  ==================  ==================
Figure                                          Unfilled            Grounded fill
==============================================  ==================  ==================
Tile setup, ``scan_w_out[5]`` (worst)           +0.006 ns           -0.021 ns
Tile, ``par_index_out[0]``                      +0.015 ns           -0.006 ns
Top setup                                       +0.121 ns           +0.273 ns
Flat setup, both levels                         +0.088 ns           +0.240 ns
Clock insertion, block-wide                     4.955 ns            5.269 ns
Top mean against the tiles' mean                0.034 ns            0.136 ns
==============================================  ==================  ==================

The grounded clock figures are from the extended check of section 4, run
on the layouts of clean-6. Both clock figures over their limits (5.1 ns and
0.1 ns) were not measured in release 1.3.

2. Tile outputs launched at their pins
======================================

2.1 Cause
---------

The tile's worst output, ``scan_w_out[5]``, was launched by
``par_data_out[81]``, a broadcast register. The floorplan put every
broadcast register in a band at the tile's west side, while its output pin
is on the east edge, so each one drove a net across the whole tile (580 to
610 um) to the port buffer at the east edge and to the parameter registers
of all six elements on the way. The scan stitcher ended chain 5 on that
register, since it stood in the westmost column of the chain's band, so
the same heavy net also fed the west scan output. The register's output
took 0.79 ns at 178 fF at the slow corner against 0.46 ns into a short net.
``par_index_out[0]`` had the same cause. The whole broadcast family sat
within 0.06 ns of its budget with grounded fill (``par_data_out[88]``
+0.014 ns). The three attempts of release 1.3 (``fill_1.rst``, section 3)
changed the fill or the flow's output margin and left the launch as it was.

2.2 Rule and check
------------------

The specification (section 8.3) now requires every net between a clocked
tile output's launching register and its pin, the register's own output
net included, to have all its pins within 300 um of the pin. The floorplan
check (``check-floorplans``) traces each output back through buffers to its
register and measures every pin of those nets. On the placed tile of
clean-6 it fails, as it must::

    FAIL  launch: par_data_out[209] from par_data_out\[209\]$_DFF_P_ reaches g_pe\[0\].u_pe/param_q\[209\]$_DFF_P_ at 950.7 um from its pin
    FAIL  launch: 238 of 386 clocked outputs reach beyond 300 um

The 238 outputs are the 232 broadcast outputs, five west scan outputs and
``rst_n_out``, whose release register also stood in the west band.

2.3 Fix
-------

The floorplan puts every register that launches an east-edge output in the
east slice. After global placement, such a register that still stands more
than 150 um (half the limit) from its pin moves beside it with its port
buffer, and the loads of its output net that lie beyond 150 um move behind
a branch buffer (``launch_branch_*``, ``sg13g2_buf_4``) placed beside the
register. Each scan chain ends on the flip-flop nearest its scan output
whose output net keeps within 150 um of that pin, and the synchronizer's
first stage is still excluded. The register is not duplicated in the RTL:
duplicating the 232 broadcast registers would add 1,392 flip-flops over the
six tiles, against 500 cells left under the limit of 135,000, and the branch
buffer keeps the far loads off the launch net as a duplicate would.

Expected before dev-1: every output within about 200 um of its launching
register, the broadcast outputs about 0.3 ns faster, and the tile's worst
endpoint an internal path.

2.4 Result (dev-1)
------------------

Run dev-1 rebuilt the tile from its floorplan in the working checkout
(23fee1e). Global placement left 56 launch registers more than 150 um from
their pins, which moved, and 241 far load groups went behind branch
buffers. The floorplan check passed::

    ok    launch: 386 clocked outputs within 300 um of their pins, largest 199.2 um (par_data_out[172])

The following table compares the tile's sign-off figures.

========================  ==================  ==================
Figure (sign-off)         clean-6             dev-1
========================  ==================  ==================
Setup, func slow          +0.006 ns           +0.126 ns
Hold, func fast           +0.066 ns           +0.060 ns
Cell area                 321,884 um2         315,030 um2
Placed cells (own)        20,166              19,907
Power                     5.839 mW            6.003 mW
========================  ==================  ==================

The outputs gained as expected: the worst output became ``m_out[8]`` at
+0.231 ns and the broadcast outputs cleared +0.24 ns. With grounded fill,
however, the tile missed at an internal path (section 3).

3. Transition limit in the tile flow
====================================

With the outputs fixed, the worst endpoint of dev-1 with grounded fill was
``g_pe[4].u_pe/emission_q[7]`` at -0.184 ns (+0.126 ns unfilled), a path
from the previous element's residue code through drive-1 cells on long
nets::

     2    0.163    1.028    1.044    2.621 ^ g_pe[3].u_pe/code_out[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     8    0.196    1.237    1.194    3.815 ^ fanout4380/X (sg13g2_buf_1)
     1    0.097    1.459    1.198    9.241 ^ g_pe[4].u_pe/_4104_/Y (sg13g2_o21ai_1)

A cell whose transition is already above 1 ns turns each femtofarad of
fill into delay at its weakest. At the slow corner 171 driver pins of the
dev-1 tile had transitions above 0.75 ns and 71 above 1 ns (sign-off's
extraction, unfilled). The tile flow now keeps every transition within
0.75 ns at the slow corner (``set_max_transition`` in the flow's merged
mode only; sign-off and the timing views keep the library's limits), so
that placement repair upsizes or buffers those drivers. A flow setup margin
of 0.3 ns had cost 344 cells a tile in an earlier release (run tile-r16),
more than the cell limit leaves.

Expected before dev-2: no transition above 0.75 ns at the slow corner in
the flow's estimate, the emission paths above +0.3 ns unfilled and positive
with grounded fill, and fewer than 100 more cells a tile.

Run dev-2 rebuilt the tile from synthesis at 29a55e9 in a build folder of
its own. On sign-off's extraction 39 driver pins kept transitions above
0.75 ns and one above 1 ns, against 171 and 71 in dev-1. The flow's own
estimate of them was not read. The emission paths of ``emission_q[7]`` kept at least
+0.591 ns with grounded fill, and the tile met with fill at every corner
and in both modes. The following table gives the tile's figures of the
three runs (func mode; setup at slow, hold at fast).

==============================  ==========  ==========  ==========
Figure                          clean-6     dev-1       dev-2
==============================  ==========  ==========  ==========
Setup, sign-off                 +0.006 ns   +0.126 ns   +0.178 ns
Setup, grounded fill            -0.021 ns   -0.184 ns   +0.168 ns
Hold, sign-off                  +0.066 ns   +0.060 ns   +0.063 ns
Hold, grounded fill             +0.071 ns   +0.057 ns   +0.061 ns
Worst endpoint with fill        scan_w_out  emission_q  m_out[8]
                                [5]         [7], PE 4
Placed cells (own)              20,166      19,907      20,050
Cell area, sign-off             321,884     315,030     317,103
Power, sign-off                 5.839 mW    6.003 mW    5.858 mW
==============================  ==========  ==========  ==========

The limit cost 143 cells a tile against dev-1, and the tile stays below
release 1.3's count.

4. Clock figures with fill
==========================

``check-fill-timing`` now also runs the block's own clock checks
(``scripts/clock_tree.tcl``: insertion, skew over all register clock pins,
taps, the shares of tile and top, top mean against the tiles' mean) on the
flat extraction of both levels, unfilled and with grounded fill, at the slow
and fast corners, and lists each figure both ways. Its flat timing now
covers the typical corner as well. On a copy of a grounded SPEF with one
tile tap net raised by 0.88 pF, the extended check failed on the taps and
the top-to-tile mean, as it must.

On the layouts of clean-6 grounded fill took the insertion delay from
4.955 to 5.269 ns and the distance between the top's mean and the tiles'
mean from 0.034 to 0.136 ns, both over their limits. The top's tree to the tile taps grew by
0.26 ns, and the largest single step was a leaf net of 2,034 um, 1,730 um of
it on Metal3, that gained 54% of capacitance (section 5). The top's fill
kept 1.5 um from clock wires on Metal5 only and came up to the rule's
0.42 um beside them on Metal2 to Metal4. It now keeps 1.5 um beside clock
wires on every signal layer.

Expected before the top's fill of dev-1: the grounded insertion within
5.1 ns and the mean within 0.1 ns. Measured on dev-1 (the tile of section 2
and the top of section 6):

========================  =====  ==========  =========
Figure, slow corner       Limit  Unfilled    Grounded
========================  =====  ==========  =========
Insertion                 5.10   4.886 ns    5.001 ns
Skew, block-wide          0.70   0.411 ns    0.379 ns
Taps                      0.10   0.023 ns    0.021 ns
Skew inside a tile        0.30   0.211 ns    0.224 ns
Skew inside the top       0.45   0.411 ns    0.329 ns
Top mean to tiles' mean   0.10   0.002 ns    0.090 ns
========================  =====  ==========  =========

At the fast corner every figure stays further from its limit (insertion
2.050 ns grounded). With grounded fill the tiles' mean still moves 0.09 ns
later than the top's, since the trunk to the tile taps gains more than the
top's leaves (section 9).

5. Setup with grounded fill at the top
======================================

The worst setup path of the top of clean-6 at func slow is the fold read
from ``u_fold.g_bank[1].g_half[0]`` pin ``B_DOUT[15]`` into
``u_fold.read_data[15]``, for the top alone and flat. With every fill shape
grounded its launch clock at the SRAM's ``B_CLK`` arrives 0.182 ns later
and its data 0.212 ns later, but its capture clock 0.359 ns later, so the
slack grows by 0.152 ns. No delay became shorter.

The two clocks part at ``clk_top_root``. The SRAM is clocked from the
register tree through ``clk_sram_4``, whose nets gain 0.077 pF in all. The
register is clocked through ``clkbuf_leaf_9_clk_top_root_out`` and the
capture gate of fold bank 1. That leaf net is 2,034 um long and reaches four
loads between x = 954 um and x = 2,689 um from one ``sg13g2_buf_4``.
Grounded fill raises its capacitance from 0.232 to 0.358 pF, the largest
increase of any clock net of the top (the next is 0.041 pF). The leaf's
delay grows by 0.130 ns and its transition from 0.40 to 0.60 ns, which slows
the capture gate by another 0.041 ns::

                        0.1011    0.0101    4.6713 ^ u_fold.g_bank[1].g_half[0].u_sram.u_macro/B_CLK
         4    0.2458    0.3999    0.4884   11.6789 ^ clkbuf_leaf_9_clk_top_root_out/X (sg13g2_buf_4)
                        0.0488    0.0025   12.5354 ^ u_fold.read_data[15]$_DFF_P_/CLK
    grounded:
                        0.1036    0.0105    4.8532 ^ u_fold.g_bank[1].g_half[0].u_sram.u_macro/B_CLK
         4    0.3718    0.5968    0.6183   11.9419 ^ clkbuf_leaf_9_clk_top_root_out/X (sg13g2_buf_4)
                        0.0505    0.0027   12.8940 ^ u_fold.read_data[15]$_DFF_P_/CLK

The following table gives the path at func slow, in ns; the capture clock
counts from the capturing edge.

==============================  ========  ========  ========  ========  ========  ========
Figure                          Top       Top       Change    Flat      Flat      Change
                                unfilled  grounded            unfilled  grounded
==============================  ========  ========  ========  ========  ========  ========
Launch clock at ``B_CLK``          4.671     4.853    +0.182     4.701     4.882    +0.182
Data arrival at D                 12.049    12.261    +0.212    12.080    12.292    +0.212
Capture clock at CLK               4.025     4.384    +0.359     3.995     4.354    +0.359
Slack                             +0.121    +0.273    +0.152    +0.088    +0.240    +0.152
==============================  ========  ========  ========  ========  ========  ========

Every top endpoint that gains more than 0.1 ns with grounded fill (163 of
10,020) is captured below that leaf: fold bank 1, loader banks 2 and 3, and
one boundary register. Elsewhere grounded fill costs setup as expected
(2,762 top endpoints lose more than 0.1 ns). The reference register of the
port budgets moved too (mean arrival 4.516 to 4.702 ns), which costs the
input paths (``hit_ready`` into ``u_score.hit_data[16]`` loses 0.133 ns).

Hold paths captured below the same leaf lose about as much, and none comes
near its limit. The following table gives the worst hold slack and the
largest loss, in ns.

=========================  ========  ========  ==========================================
Session                    Unfilled  Grounded  Largest loss
=========================  ========  ========  ==========================================
Top alone, func fast         +0.071    +0.102  ``read_data[8]`` SCD, +0.516 to +0.434
Top alone, func slow         +0.276    +0.294  ``read_data[8]`` SCD, +1.234 to +0.985
Flat, func fast              +0.052    +0.058  ``read_data[8]`` SCD, +0.494 to +0.411
Flat, func slow              +0.206    +0.206  ``read_data[8]`` SCD, +1.194 to +0.946
=========================  ========  ========  ==========================================

The clock keep-out of section 4 removes most of the leaf's gain. On dev-1
the top's setup lost 0.154 ns with grounded fill (+0.662 to +0.508 ns) and
its hold gained 0.007 ns at fast, as extra capacitance should.

6. The top's worst setup path
=============================

In clean-6 the capture register ``u_fold.read_data[15]`` stood 452 um from
the SRAM pin that drives it, where each neighbour stood within 55 um.
Global placement had put it beside its only functional load, since on wire
length alone a register with one input and one load costs the same anywhere
between the two, and before the tree is built the capture clock's lead over
the SRAM clock is not seen. Placement repair then added a ``sg13g2_buf_4``
halfway and the post-tree rule for SRAM outputs a ``sg13g2_buf_2`` at the
pin. The two took 0.446 ns, the whole gap to the next path (+0.550 ns). The
routes are straight and each net has one load. Bit 15 of bank 1, half 0,
was the only one of the 128 fold read bits with a cell between pin and
register, so the cause is local.

The following table compares bit 15 with its neighbours and with the same
bit of the other banks (clean-6, func slow, ns; distance in um).

========================  ===============  ========  =====  =======  =======  ======
SRAM and bit              Register         Distance  Cells  Data at  Capture  Slack
                                                            D        clock
========================  ===============  ========  =====  =======  =======  ======
Bank 1, half 0, bit 15    read_data[15]         452      2   12.049    4.025  +0.121
Bank 1, half 0, bit 14    read_data[14]          23      0   11.608    4.048  +0.597
Bank 1, half 0, bit 16    read_data[16]          55      0   11.616    4.021  +0.557
Bank 1, half 1, bit 15    read_data[47]          27      0   11.615    4.163  +0.704
Bank 0, half 0, bit 15    read_data[79]          46      0   11.517    4.327  +0.962
========================  ===============  ========  =====  =======  =======  ======

After global placement the top flow now moves every register whose D is
the only load of an SRAM output to 8 um in front of that pin, if it stands
more than 60 um away. Expected: bit 15 near +0.57 ns and the top's worst
setup near +0.55 ns (bank 1's other read bits), about 0.43 ns better. In
dev-1 the rule moved 110 registers (fold, loader and feeder), and the top's
worst setup at func slow was +0.662 ns, unfilled, against +0.121 ns in
clean-6. Its hold at fast was +0.062 ns (clean-6 +0.071 ns) and its power
49.06 mW (48.23 mW). In dev-2, with the tile of section 3, the top's worst
setup was +0.447 ns at ``u_score.hit_data[25]``, a path from the input
``hit_ready``, and ``u_fold.read_data[15]`` kept +0.632 ns.

7. Liberty of the flat checks
=============================

The flat checks (``check-flat-timing``, ``check-clock-tree`` and the flat
part of ``check-fill-timing``) read the kit's standard-cell Liberty, a
revision newer than the platform's copy that sign-off and the level timing
read, and its tables differ. The fold path of section 5 read +0.088 ns flat
against +0.121 ns alone for that reason alone. The flat checks now read the
platform's copy, and the platform's SRAM views where it has them, as
sign-off does. The flat figures of release 1.3 in the README were made with
the kit's revision.

8. Metal5 density of the whole die
==================================

The top's sign-off of run dev-2 failed one DRC rule, the global maximum of
Metal5::

    FAIL  drc          3 of 4 items passed, 2238 s
            fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.' at (3574.86, 447.93) in vsa_top

The die's Metal5 stood at 60.24% (clean-6: 52.44%). The top's own Metal5
fill was unchanged (27.79% of the die), but the tile's Metal5 rose from
37.90% to 53.33%. The tile keeps fill clear of the nets of paths under
1.2 ns of setup slack, and with the faster tile of section 3 those
keep-outs fell from 4,718 to 2,257 boxes. The six tiles cover half of the
die. The top's Metal5 fill now keeps 1.0 um between its squares instead of
the rule's 0.42 um (``flow/fill/top.json``), which took the top's Metal5 fill
from 27.79% to 22.79% of the die on the same routed top, about 55.2% in
all. The tile's fill is left as it is, since its Metal5 passes in the tile
and its own lowest density (Metal2, 35.54%) leaves no room to move.

9. Clock balance in the fill window
===================================

The extended clock check of section 4 failed on run dev-2 at the slow
corner::

    slow   top to tile mean     0.10     0.065     0.152   +0.087  over with fill

The check reports the distance between the means. The top's mean stood
0.065 ns before the tiles' mean unfilled and 0.152 ns before it with
grounded fill: the fill moves the tiles' registers, behind the long trunk to
the taps, 0.087 to 0.088 ns later than the top's at slow and 0.028 ns at
fast (dev-1 and dev-2), so the unfilled offset must lie between about
-0.01 and +0.1 ns at slow for both layouts to meet the limit. The top's
tree is balanced after the tree is built, on the placement estimate, with a
shift for what routing changes (+0.18 ns at slow, +0.10 ns at fast).

Run dev-3 (cbfc9d9) read the sign of the fill's shift the wrong way, moved
the aim 0.044 ns early and took the routed shift from dev-1 alone, whose
figures had been read as the top being late. It put one pad buffer fewer
ahead of the top's root, and the top's mean landed 0.159 ns before the
tiles' unfilled and 0.247 ns with grounded fill. Its placement-to-routed
shift (+0.181 ns at slow, +0.091 ns at fast) equals dev-2's (+0.177 and
+0.090) within 4 ps, so the flow keeps its shift of +0.18 and +0.10 ns.
The balance now aims half the grounded fill's shift late, 0.044 ns after
the tiles' mean at slow and 0.014 ns at fast (5e82598).

Expected before dev-4: one pad buffer more than dev-2 (16 against 15),
the top's mean about 0.035 ns after the tiles' unfilled and 0.053 ns before
them with grounded fill at slow, and within 0.02 ns either way at fast.

Run dev-4 (5e82598) put 16 pad buffers ahead of the top's root, as
expected, and met every clock limit unfilled and with grounded fill. The
following table gives the figures at the slow corner (``check-fill-timing``
on dev-4's own sign-off extraction).

========================  =====  ==========  ==========  ==========  ==========
Figure, slow corner       Limit  dev-2       dev-2       dev-4       dev-4
                                 unfilled    grounded    unfilled    grounded
========================  =====  ==========  ==========  ==========  ==========
Insertion                 5.10   4.854 ns    5.030 ns    4.943 ns    5.029 ns
Skew, block-wide          0.70   0.453 ns    0.471 ns    0.441 ns    0.369 ns
Skew inside the top       0.45   0.439 ns    0.333 ns    0.441 ns    0.336 ns
Top to tiles' mean        0.10   0.065 ns    0.152 ns    0.040 ns    0.047 ns
========================  =====  ==========  ==========  ==========  ==========

The top's mean stands 0.040 ns after the tiles' unfilled and 0.047 ns
before them with grounded fill, against an expected +0.035 and -0.053 ns.
At the fast corner the distance is 0.019 and 0.010 ns. The top's setup at
func slow is +0.474 ns and its hold at fast +0.077 ns on sign-off's
extraction.

10. Tile views for the top
==========================

The release run clean-7 passed every check of ``make signoff``, but
``make views`` found the top's hold with the handed-off views 17 ps below
sign-off's at fast (+0.0604 against +0.0773 ns) and 43 ps above it at slow,
on the path ``u_tile_0/ret_data_out[1]`` into ``boundary_ret_data[1]``
(``clean_build_7.rst``, section 6). The tile's views for the top were
written from the flow's extraction at nominal capacitance for every
corner, and the hand-off's from an extraction with sign-off's capacitance
scale of each corner. Release 1.3's views had the same source, but no path
through a tile output set the top's worst hold then.

The tile's views are now written from the hand-off's extraction, one file a
corner (7fd84d8). On the tile of dev-2 and clean-7 the new fast view gives
``ret_data_out[1]`` 0.72343 ns into 1 fF, against 0.73739 ns before and
0.72341 ns in the hand-off's Liberty; the slow view equals the hand-off's.
Expected: the top rebuilt over these views reads the hold that the
hand-off reads, and ``make views`` repeats every slack of both levels.

Run dev-5 rebuilt the top at 7fd84d8 over the new views of dev-2's tile
and ran sign-off's parasitics, slack and clocks checks, the hand-off
(``make handoff``) and ``check-fill-timing`` at the top. Sign-off read the
top's setup at +0.598 ns and its hold at fast at +0.079 ns, and the
hand-off repeated every one of the 24 slack figures of both levels within
0.1 ps. The fill check, however, failed on one clock figure::

    slow   top skew             0.45     0.451     0.353   -0.098  over unfilled

The spread of the top's registers at slow rose from 0.441 to 0.451 ns
against its share of 0.45 ns, and the top's mean landed 0.076 ns after the
tiles' unfilled (0.003 ns with grounded fill). The views fix is therefore
not in a release: the top's register spread needs margin first. Every
other figure of dev-5 met, insertion 4.991 ns unfilled and 5.037 ns with
grounded fill.
