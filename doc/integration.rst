.. ==========================================================================
.. integration.rst   VSA integration notes for the chip
.. ==========================================================================

=======================
VSA Integration Notes
=======================

1. Design
=========

The VSA is a profile-HMM Viterbi systolic array for protein database search.
It is delivered as one hard macro, ``vsa_top``, on IHP SG13G2 at 117.5 MHz.
The macro holds six hardened tiles (``vsa_tile``) in a row and a top region
with ten SRAMs at its west end. Each coprocessor carries two instances in the
strip between the companion engine to the north and the host interface to the
south. Every signal pin sits on the west edge. The function is given in the
VSA Specification and the ports and registers in the VSA Interface.

Release 1.4 keeps the function, the outline, the pins and the port
budgets of release 1.3. It launches the tile's outputs at their pins, so
that the filled macro meets the project's timing checks with its fill
grounded, and measures the clock figures with fill (section 2.5). Sections
1, 2.5, 2.6 and 10 give the figures of run clean-7, one ``make signoff``
from a clean checkout of commit 5e82598 in one invocation. Section 2.3
gives release 1.3's run clean-6 (commit f4747b0), whose outline and edges
release 1.4 keeps. Sections 4.2, 4.3, 5 and 9.3 give release 1.2's run
clean-4 (commit 941a03d) unless their tables say otherwise, and the other
sections the runs named in their tables: release 1.1's run clean-3
(commit 87b2483) and its hand-off runs, or release 1.0's run top-r10
(commit fd59dbb). The outlines, pins, straps and channels are those of
release 1.1.

Each figure stands in a table with its source. Sign-off figures are
read by the ``signoff`` command on the extracted layout. Own figures come
from the project's checks on the sign-off netlists and extraction. Layout
figures are read from the run's final database or GDS. An estimate is a
hand calculation from those figures and is marked as one.

The following table gives the placed cells of release 1.4 (own check
``cell_count`` on the final databases of run clean-7), against the
specification's limit of 135,000 over both levels. Placed cells leave out
fill, decap, antenna diodes and spare cells.

=====================  ==============  =================  ============  ===============
Level                  Placed cells    Sign-off figure    Spare cells   Source
=====================  ==============  =================  ============  ===============
One tile               20,050          21,204             200           clean-7
Top, own cells         13,308          13,609             140           clean-7
Both levels            133,608         106,084            1,340         clean-7
=====================  ==============  =================  ============  ===============

The sign-off figures are ``placed_cells`` of each level, which counts the
antenna diodes (954 in the tile, 161 at the top) and the spare cells as
well, and, for both levels, ``all_levels_cells`` (logic cells without
buffers and ties). Release 1.2 placed 133,908 cells over both levels and
release 1.1 151,119 (runs clean-4 and clean-3, own).

2. Placement
============

2.1 Outline
-----------

The outline is a strip of 7,149.72 x 895.86 um. The top region fills its west
end, with one row of five SRAMs along the north edge, one along the south
edge and the logic channel between them. The six tiles follow to the east,
each with a channel to its west, above a clock lane along the south edge. A
margin closes the east end. The top's core is inset from the outline by
0.96 um at the west, 1.08 um at the east and 3.78 um (one row) at the south
and north. The following table gives the outline as built.

=====================  ===================================================  ====================
Item                   Value                                                Source
=====================  ===================================================  ====================
Die (LEF size)         7,149.72 x 895.86 um, 6.405 mm2                      top-r10, layout
Core                   (0.96, 3.78) to (7,148.64, 892.08) um                clean-3, layout
Top region             x = 0 to 3,373.44 um, 53.5% utilization placed       clean-3, layout
SRAM rows              3,216.74 um long from x = 0.96 um, north row R0      clean-3, layout
                       ending at y = 892.08 um, south row MX from 3.78 um
Tile                   616.80 x 880.74 um                                   tile-r11, LEF
Tiles in the block     R0 at x = 3,383.52 + 626.88 k um (k = 0 to 5),       clean-3, layout
                       y = 13.86 to 894.60 um
Channels               10.08 um west of each tile                           clean-3, layout
Clock lane             one row, y = 3.78 to 7.56 um under the tiles         clean-3, layout
Lane supply            TopMetal2 pair at y = 4.18 to 6.18 um (VDD) and      clean-3, layout
                       8.18 to 10.18 um (VSS)
East margin            15.00 um                                             clean-3, layout
=====================  ===================================================  ====================

2.2 Orientation
---------------

The pins stay on the west edge in two orientations, R0 and MX. MX mirrors the
block about its horizontal axis. A pin at height y in R0 therefore sits at
895.86 - y in MX. Every other orientation moves the pins off the west edge and
is not allowed. The following table gives what each allowed orientation does.
Heights are pin centres from the south edge of the instance.

=============  ======================================  ==================  =================  ===============
Item           R0                                      MX                  Unit               Source
=============  ======================================  ==================  =================  ===============
Groups         test, hit, residue, register            register, residue,  south to north     top-r10, layout
                                                       hit, test
Bit order      lowest bit of each bus at the south     reversed
Pin span       240.66 to 650.16                        245.70 to 655.20    um                 top-r10, layout
``clk``        457.38                                  438.48              um                 top-r10, layout
``reg_clk``    593.04                                  302.82              um                 top-r10, layout
VDD straps     4.18 (2 um), 25.78 + 60 k (10 um,       20.08 + 60 k and    um, lower edge     clean-3, layout
               k = 0 to 14)                            889.68
VSS straps     8.18 (2 um), 55.78 + 60 k (10 um,       50.08 + 60 k and    um, lower edge     clean-3, layout
               k = 0 to 13)                            885.68
Clock lane     south edge                              north edge
=============  ======================================  ==================  =================  ===============

A pair made of one R0 and one MX instance that face each other across their
shared side puts the same groups at equal distance from that side.

2.3 Spacing and keep-outs
-------------------------

Every shape of the layout lies inside the outline, and so does every pin and
obstruction rectangle of the abstract view: the abstract's outline is the
only keep-out. The own check ``check-outline`` (``scripts/gds_outline.py``)
reads each level's final GDS with KLayout and fails on any layer that
reaches past the outline; ``make views`` runs it on the handed-off GDS and
abstract too. It failed on the layouts of release 1.0, whose top reached
0.63 um past its south and north edges, 0.24 um past the west and 0.12 um
past the east (run record ``runs/outline_1.rst``). The following table gives
the distance from each edge to the nearest shape of the final top layout
of release 1.3, fill included (``scripts/edge_distances.py`` on the GDS of
run clean-6).

=====  ==========================================  ==========================================  ===============
Edge   Shapes on the edge                          Nearest other shapes                        Source
=====  ==========================================  ==========================================  ===============
West   signal pins (Metal3), TopMetal2 strap ends  Metal2, Metal4, Metal5 wires at the pins,   clean-6, GDS
                                                   0.34 to 0.39 um; Activ fill 0.50 um; NWell
                                                   0.72 um; metal fill 0.96 um
East   TopMetal2 strap ends                        NWell 0.84 um; Activ and Metal1 1.08 um;    clean-6, GDS
                                                   metal fill 1.24 um; Activ fill 2.60 um
South  none                                        Activ fill 0.50 um; signal wires on Metal2  clean-6, GDS
                                                   and Metal3 2.74 um; TopMetal1 3.15 um;
                                                   metal fill 3.78 um
North  none                                        TopMetal1 straps of the tiles 1.26 um;      clean-6, GDS
                                                   Activ fill 1.28 um; everything else 3.39
                                                   um or more (TopMetal2 fill 4.67 um)
=====  ==========================================  ==========================================  ===============

Two instances may therefore abut along their south and north edges, in
either orientation. Across a shared edge the nearest TopMetal1 shapes stand
at least 1.26 + 1.26 = 2.52 um apart against the kit's spacing of 1.64 um,
the TopMetal2 straps at least 4.18 + 4.18 = 8.36 um apart against 2.0 um,
Activ fill at least 0.50 + 0.50 = 1.00 um apart against the fill rule's
0.6 um, and every lower layer at least 2.74 um apart. The chip's own fill
keeps out of the outline; with the block's Activ fill 0.50 um inside the
west and south edges, the chip's Activ fill must stand at least 0.1 um
outside the outline to keep the fill rule's 0.6 um, and its metal fill
anywhere outside keeps the rule's 0.42 um from the block's metal fill.

Each signal pin is a 0.60 x 0.30 um rectangle on Metal3 at the west edge.
The chip keeps the Metal3 tracks in front of the pin span free for the
connections. The block needs no other keep-out outside its outline.

2.4 Routing over the block
--------------------------

Signals route on Metal2 to Metal5 inside the block, and supply uses the
Metal1 rails, TopMetal1 and TopMetal2. The abstract view obstructs every
layer from Metal1 to TopMetal2 over the whole outline. The chip therefore
routes no signal over the block. The following table gives the use of each
layer.

=================  ===============================================  ================  =======================
Layer              Use in the block                                 Wire length       Source
=================  ===============================================  ================  =======================
Metal1             cell pins and supply rails                       0                 top-r10, sign-off
Metal2             signals                                          402,160 um        top-r10, sign-off
Metal3             signals, signal pins                             917,906 um        top-r10, sign-off
Metal4             signals                                          138,149 um        top-r10, sign-off
Metal5             signals, supply straps over the SRAMs            419,900 um        top-r10, sign-off
TopMetal1          vertical supply straps, tile supply pins         supply only       top-r10, layout
TopMetal2          horizontal supply straps, block supply pins      supply only       top-r10, layout
=================  ===============================================  ================  =======================

Sign-off found no signal net above Metal5 and no supply net above TopMetal2
at either level.

2.5 Fill and density
--------------------

The block is filled on every layer that the kit's density rules judge and
meets those rules alone, with sign-off's DRC run with the density deck at
both levels. The chip's fill must keep out of the outline, as the abstract
view's obstructions and its opening comment state. The tile's abstract,
handed off beside the top's, opens with the same statement. The metal fill stands on
datatype 22 of Metal1 to TopMetal2, 0.42 um or more from other metal on
Metal1 to Metal5 and 3 um or more on the top metals, and at least 0.5 um
(3 um on the top metals) inside the outline, so that two instances may
still abut; inside the block, the tile's lowest TopMetal2 fill row starts
1.5 um above the tile's own south edge. Activ fill stands on datatype 22
of Activ, clear of every cell. The VSA Specification, section 9.7, gives
the shapes and the keep-outs round slow nets. The following table gives
the densities of the release's layouts (run clean-7, sign-off's density
deck on each level's final GDS).

=========  ==================  ==================  ==================
Layer      Tile                Top, whole die      Rule (min to max)
=========  ==================  ==================  ==================
Activ      36.18%              37.14%              35 to 55%
GatPoly    21.87%              24.02%              at least 15%
Metal1     45.99%              44.34%              35 to 60%
Metal2     35.54%              40.80%              35 to 60%
Metal3     37.33%              40.13%              35 to 60%
Metal4     45.89%              50.70%              35 to 60%
Metal5     53.33%              55.23%              35 to 60%
TopMetal1  45.17%              44.81%              25 to 70%
TopMetal2  25.56%              57.83%              25 to 70%
=========  ==================  ==================  ==================

No window of 800 x 800 um breaks its rule (the rules' local minimum of 25%
and maximum of 65% for Activ and 75% for the metals). A tile's TopMetal2
fill stands in rows between the top's straps, 5 um from each, and the
tile's abstract obstructs those rows only. A top that places the tiles
other than 13.86 um above its own origin must move the fill rows with them
(``TILE_FILL_TM2_LANE`` in ``flow/fill/Makefile.inc``).

Sign-off's timing is of the unfilled layout, since its extraction reads no
fill. The own check ``check-fill-timing`` times both levels with every fill
shape grounded, which bounds the fill's capacitance from above, and runs
the clock checks on the flat extraction both ways (VSA Specification,
section 9.8). The following table gives the worst slack of each level
unfilled and with grounded fill.

=====  ==========================  ==========  ==============  ==========  ===========
Level  Check                       Unfilled    Grounded fill   Change      Source
=====  ==========================  ==========  ==============  ==========  ===========
Tile   setup, func slow            +0.1784 ns  +0.1676 ns      -0.0108 ns  clean-7
Tile   hold, func fast             +0.0630 ns  +0.0608 ns      -0.0023 ns  clean-7
Top    setup, func slow            +0.4743 ns  +0.3663 ns      -0.1080 ns  clean-7
Top    hold, func fast             +0.0773 ns  +0.1024 ns      +0.0252 ns  clean-7
Flat   setup, func slow            +0.5072 ns  +0.3517 ns      -0.1554 ns  clean-7
Flat   hold, func and shift fast   +0.0684 ns  +0.0929 ns      +0.0245 ns  clean-7
=====  ==========================  ==========  ==============  ==========  ===========

Every level meets with grounded fill in both modes at the slow, typical
and fast corners, and so do the clock limits: the block's insertion delay
is 5.029 ns with grounded fill at the slow corner against 5.1 ns, and the
top's register mean stays within 0.047 ns of the tiles'. The chip sees the
flat figures at its ports.

2.6 Spare cells
---------------

Both levels carry spare groups for metal-only changes (VSA Specification,
section 9.6): 20 groups in each tile and 14 in the top's logic band, each of
a two-input NAND and NOR, an inverter, an AOI21, an OAI21, a 2:1 mux, a scan
flip-flop on ``clk`` and their tie cells. Every input is tied, every output
is open, and every cell is ``dont_touch``. ``make check-spares`` lists every
spare by name, group and place in ``build/scripts/spares/LEVEL.txt``. The
following table gives the map of the groups, by the centre of each group's
cells.

==========  =====================================  ==========================  =================
Level       Columns, x of the group centres (um)   Rows, y (um)                Groups, numbering
==========  =====================================  ==========================  =================
Tile        91 to 97, 237 to 242, 385 to 389,      83 to 86, 256 to 263, 436   20, g00 to g04 in
            530 to 536                             to 440, 611 to 613, 785     the west column,
                                                   to 789                      south to north
Top         238 to 241, 719 to 721, 1,203 to       329 to 333, 552 to 556      14, g00 and g01
            1,204, 1,688, 2,171 to 2,172, 2,654,                               in the west
            3,137                                                              column
==========  =====================================  ==========================  =================

The map is that of run clean-5; each group's ten cells stand within about
30 um of its centre.

Every logic cell of a tile lies within 200 um (x plus y) of a group, and
every logic cell of the top within 400 um. The chip needs no keep-out for
them beyond the block's outline.

3. Pins and port budgets
========================

3.1 Pins by interface
---------------------

The block has 230 signal pins, all on the west edge on Metal3. They lie at a
pitch of 1.68 um (four Metal3 tracks) in four groups about 10 um apart, with
each clock in the middle of its group. The following table summarises the
groups in R0 from south to north. The Pin order document lists every pin with
its position.

==============  ===========================================================  =====  ==================  ===============
Group           Pins, south to north                                         Count  Centres (R0)        Source
==============  ===========================================================  =====  ==================  ===============
Test            ``scan_in[0:7]``, ``scan_en``, ``test_mode``,                18     240.66 to 269.22    top-r10, layout
                ``scan_out[0:7]``                                                   um
Hit stream      ``hit_data[0:31]``, ``hit_valid``, ``hit_ready``,            66     279.30 to 388.50    top-r10, layout
                ``hit_data[32:63]``                                                 um
Residue stream  ``res_data[0:31]``, ``res_valid``, ``res_last``,             69     398.58 to 512.82    top-r10, layout
                ``res_ready``, ``clk``, ``rst_n``, ``res_data[32:63]``              um
Register port   ``reg_wdata[0:31]``, ``reg_addr[0:7]``, ``reg_write``,       77     522.48 to 650.16    top-r10, layout
                ``reg_req``, ``reg_clk``, ``reg_rst_n``, ``reg_ack``,               um
                ``reg_rdata[0:31]``
==============  ===========================================================  =====  ==================  ===============

3.2 Port budgets
----------------

The port budgets count from the mean arrival of the clock at the port
registers of the block, not from the clock pin. Section 5 gives that arrival
at each corner. An input must reach its pin no later than its outside budget
after that instant. An output reaches its pin early enough to leave the chip
its outside budget, setup included, before the next edge. The minimum delay
is 0 ns at every port. Inputs must not change before that instant, and
outputs may change from it. Setup holds at the slow corner and hold at every
corner, with a ``sg13g2_buf_4`` driving each input, clocks included, and
20 fF on each output. The following table gives the budgets in mode func.

==============  =============================================  ===========  =========  =========  ==============  ===============
Interface       Ports                                          Clock        Inputs     Outputs    Inside, after   Source
                                                                            max / min  max / min  uncertainty
==============  =============================================  ===========  =========  =========  ==============  ===============
Residue stream  ``res_valid``, ``res_last``, ``res_data`` in,  ``clk``      3.8 / 0    3.8 / 0    4.46 ns         specification,
                ``res_ready`` out                              8.51 ns      ns         ns                         constraints
Hit stream      ``hit_ready`` in, ``hit_valid``, ``hit_data``  ``clk``      3.4 / 0    3.4 / 0    4.86 ns         specification,
                out                                            8.51 ns      ns         ns                         constraints
Register port   ``reg_req``, ``reg_write``, ``reg_addr``,      ``reg_clk``  10 / 0     10 / 0     9.4 ns          specification,
                ``reg_wdata`` in, ``reg_ack``, ``reg_rdata``   20 ns        ns         ns                         constraints
                out
Test            ``scan_in``, ``scan_out``, ``scan_en``,        own clock    30% / 0    30% / 0                    constraints
                ``test_mode``                                               of period  of period
==============  =============================================  ===========  =========  =========  ==============  ===============

Every input except ``hit_ready`` is registered before use. ``hit_ready``
selects the next value of the hit output register directly. In mode shift
every port has 12 ns each way, 30% of the 40 ns period.

A chip register clocked at the mean arrival of the block sees these budgets
as its own path delays. A chip clock that arrives a time t earlier gives its
inputs t more for setup and needs t more of minimum delay on them, and it
takes t from the outputs' budget.

4. Power
========

4.1 Supply pins
---------------

The supply pins are the horizontal TopMetal2 straps. Each runs the whole
width of the block, from x = 0 to 7,149.72 um, and ends on the west and east
edges. They feed the TopMetal1 straps of the top region and, through
TopVia2, the TopMetal1 straps of the tiles. The two straps of the clock lane
feed its rails through short TopMetal1 stubs. The following table gives
them in R0.

=====  ======  =========================================  =======  ===============
Net    Straps  Lower edge (R0)                            Width    Source
=====  ======  =========================================  =======  ===============
VDD    15      25.78 to 865.78 um every 60 um             10.0 um  clean-3, layout
VSS    14      55.78 to 835.78 um every 60 um             10.0 um  clean-3, layout
VDD    1       4.18 um, over the clock lane               2.0 um   clean-3, layout
VSS    1       8.18 um, over the clock lane               2.0 um   clean-3, layout
=====  ======  =========================================  =======  ===============

The chip feeds every strap at both ends, on the west and on the east edge,
for example by continuing each strap at its own height on TopMetal2 into
its own vertical supply straps beside the block (VSA Specification, section
10.2). Sign-off holds the supply ideal only at those ends, 1 um inside each
end of each strap, and nowhere along the straps; section 4.3 gives the
drop.

4.2 Supply current
------------------

Sign-off took the power from the workload run of the testbench, sustained
scoring at 117.5 MHz with ``reg_clk`` at 50 MHz in mode func, at the typical
corner (1.20 V, 25 C). The activity comes from a run without cell delays, so
glitch power is left out. Each tile counts with the figure of its own
sign-off run. The following table gives the power and the current on each
rail for release 1.2 (run clean-4); the figures by group of release 1.1 are
in the VSA Specification, section 10.4.

==============================  ==========  ======================  =============================
Item                            Power       Current at 1.20 V       Source
==============================  ==========  ======================  =============================
One instance                    47.18 mW    39.3 mA                 clean-4, sign-off
Six tiles, 5.657 mW each        33.94 mW    28.3 mA                 clean-4, sign-off
Ten SRAMs                       2.57 mW     2.1 mA                  clean-4, sign-off
Clock network of the top        5.24 mW     4.4 mA                  clean-4, sign-off
Registers of the top            4.72 mW     3.9 mA                  clean-4, sign-off
Logic of the top                0.71 mW     0.6 mA                  clean-4, sign-off
==============================  ==========  ======================  =============================

4.3 Static IR drop
------------------

The specification limits the static drop to 3% per rail and shares it
between the levels, 1.5% to the tile and 1.5% to the top. Sign-off read the
drops in the following table at the power of the workload and a supply of
1.20 V. The tile's supply was held ideal at its TopMetal1 pin shapes, which
the top's TopMetal2 straps cross. The top's supply was held ideal only at
the ends of its TopMetal2 straps, 1 um inside the west and east edges
(section 4.1), so the drop along the straps is in the figure.

======  =====  ==================  ======  ===============================  ==================
Level   Rail   Drop                Limit   Supply held ideal at             Source
======  =====  ==================  ======  ===============================  ==================
Tile    VDD    0.47 mV (0.040%)    1.5%    24 TopMetal1 pin shapes          clean-4, sign-off
Tile    VSS    0.52 mV (0.043%)    1.5%    24 TopMetal1 pin shapes          clean-4, sign-off
Top     VDD    3.54 mV (0.295%)    1.5%    both ends of 16 VDD straps       clean-4, sign-off
Top     VSS    3.66 mV (0.305%)    1.5%    both ends of 15 VSS straps       clean-4, sign-off
======  =====  ==================  ======  ===============================  ==================

The two levels together use 0.34% on VDD and 0.35% on VSS, about 4.2 mV,
in release 1.2. Release 1.1 used 0.49% and 0.52% (tile 0.091% and 0.082%
in run tile-r11, top 0.400% and 0.438% in run clean-3), and the chip's
share was set from those figures: the rest of the 3%, 2.48% per rail or
29.8 mV at 1.20 V, from the chip supply up to the strap ends on both
edges. That share stands for release 1.2, which leaves it about 0.17% of
margin.

The chip must feed every strap at both ends. Fed from the west end alone,
the top alone drops more than its share, as the following own figure gives;
it comes from the sign-off command's power and IR checks run on a copy of
the configuration with the west-end points only (``scripts/ir_west.py``).

===========================  ==================  =========================
Feed                         Top drop            Source
===========================  ==================  =========================
West and east ends           VDD 4.80 mV         clean-3, sign-off
                             (0.40%), VSS
                             5.25 mV (0.44%)
West end only                VDD 20.0 mV         top-r12, own
                             (1.67%), VSS
                             21.6 mV (1.80%)
===========================  ==================  =========================

Fed from the west alone, the block with its tiles would take 1.9% of the 3%
and leave the chip 1.1% (13 mV), against 2.48% with both ends fed. The
west-end case was run on release 1.1's layout only, not on release 1.2's. The
straps' sizing is derived in section 10.3 of the VSA Specification.

5. Clocks
=========

``clk`` enters on the west edge and drives a trunk of ``sg13g2_buf_8``
through the logic channel of the top region, down into the clock lane and
east under the tiles. Taps of equal delay feed the six tile clock pins, and
the top's own registers are padded with buffers to the tiles' latency.
In release 1.2, 44 clock gates hold 2,544 of the top's 3,329 flip-flops
(VSA Specification, section 8.6), and each gated branch is padded to the
latest group's mean. ``reg_clk`` enters on the same edge and clocks the 125 registers of the
register port. It is asynchronous to ``clk``. The following table gives the
delay from each clock pin to the registers.

=========================  ==================  ==================  ==================  ==============
Figure                     Slow, 1.08 V 125 C  Typical, 1.20 V     Fast, 1.32 V -40 C  Source
                                               25 C
=========================  ==================  ==================  ==================  ==============
``clk``, earliest to       4.543 to 4.926 ns   not measured        1.803 to 2.064 ns   clean-4, own
latest register
``clk``, skew over all     0.382 ns            not measured        0.261 ns            clean-4, own
registers
``clk``, mean at the port  4.478 ns            2.768 ns            1.840 ns            clean-4,
registers                                                                              sign-off
``reg_clk``, earliest to   0.937 to 1.030 ns   not measured        0.370 to 0.424 ns   clean-4, own
latest register
``reg_clk``, mean at the   0.924 ns            0.572 ns            0.373 ns            clean-4,
port registers                                                                         sign-off
=========================  ==================  ==================  ==================  ==============

The specification limits the insertion delay to 5.1 ns and the skew to
0.7 ns over all registers of both levels. The own check takes the late
arrival with the constraints' 5% derate at all 17,267 register clock pins.
Sign-off takes the mean over the port registers (140 on ``clk`` and 76 on
``reg_clk``), which is the reference of the port budgets. The following
table gives the spread inside the block, against the shares of the VSA
Specification, section 8.4 (from release 1.2, 0.45 ns inside the top and
0.1 ns between the means; 0.2 ns and 0.2 ns until release 1.1).

==========================================  =================  =================  =======  ==================
Figure                                      Slow               Fast               Limit    Source
==========================================  =================  =================  =======  ==================
Spread of the six tile clock taps           0.023 ns           0.012 ns           0.1 ns   clean-4, own
Skew inside a tile, worst                   0.193 ns           0.071 ns           0.3 ns   clean-4, own
Skew inside the top                         0.382 ns           0.261 ns           0.45 ns  clean-4, own
Top mean against the tiles' mean            0.025 ns           0.012 ns           0.1 ns   clean-4, own
``clk`` port registers against their mean   0.115 ns           0.066 ns           0.5 ns   clean-4, sign-off
``reg_clk`` port registers against mean     0.040 ns           0.025 ns           0.6 ns   clean-4, sign-off
SRAM clock pins                             4.304 to 4.719 ns  1.803 to 1.983 ns           clean-4, own
==========================================  =================  =================  =======  ==================

For the clock tree of the chip each instance is one sink on ``clk`` whose port
registers see the clock 4.48 ns (slow), 2.77 ns (typical) and 1.84 ns (fast)
after the pin. The chip balances the registers that exchange data with an
instance to those figures. The two instances may be balanced apart, since no
path joins them inside the block.

6. Resets
=========

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer in its own domain, and the core reset then
runs east through the tiles, one stage per tile. The chip may therefore
release either reset without regard to the clocks. Both clocks must run
during a reset, and the resets may be asserted alone or together in any
cycle. The following table gives the minimum low time of each reset, derived
in the VSA Specification, section 6.3.

=============  ==================================  ==============  ===============
Reset          Minimum low time                    In mode func    Source
=============  ==================================  ==============  ===============
``rst_n``      4 ``clk`` and 3 ``reg_clk`` cycles  60 ns           specification
``reg_rst_n``  4 ``reg_clk`` and 5 ``clk`` cycles  80 ns           specification
=============  ==================================  ==============  ===============

The following table gives what each reset does alone. The VSA Interface,
section 5.3, gives the outcome at the ports in every case.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Empties both batch buffers and the hit FIFO, fills the array with
       bubbles and returns the registers to their reset values. The
       parameter SRAMs keep their contents, except a position whose commit
       meets the reset. ``res_ready`` and ``hit_valid`` are low from the
       assertion until at most 16 ``clk`` cycles after the release, and
       ``res_ready`` then stays low until MODEL_LEN is written.
   * - ``reg_rst_n`` alone
     - Clears the register-port handshake only. ``reg_ack`` is low and no
       request is taken. The streams and the scoring continue unchanged.
   * - Both
     - The union of the two. A register transfer in flight is not
       acknowledged, and its effect on the core is cleared.

In mode func the constraints bound each assertion to two ``clk`` periods
(17.02 ns) from the pin to every register. In mode shift ``test_mode`` takes
both resets straight from their pins to every register, past the
synchronizers and the tiles' release stages, and the chip holds both resets
high while the chains shift.

7. Scan
=======

Scan is full, and every flip-flop is on one of eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk``
flip-flops. Each runs east through the six tiles, back west and through a
band of the top's flip-flops. Chain 7 holds the ``reg_clk`` flip-flops. The
following table gives the chains of the routed block.

=======  ===========  ===========  ========================
Chain    Clock        Flip-flops   Source
=======  ===========  ===========  ========================
0        ``clk``      2,443        top-r10, own
1 to 6   ``clk``      2,449 each   top-r10, own
7        ``reg_clk``  125          top-r10, own
All                   17,262       top-r10, own
=======  ===========  ===========  ========================

The own scan check shifted patterns through every chain of the routed
netlist at 25 MHz and read them back intact, with each of the six tile
release flip-flops held at 0 and at 1. A full load of the longest chain
takes 2,449 cycles, 98.0 us at 25 MHz.

Two static pins set the mode, as the following table gives. They change only
while the clocks are stopped. The constraints allow them one shift period,
40 ns, to reach the last tile through the tiles' feedthroughs.

=====  ===========  =============  ==========  ===========  ==========================
Mode   ``scan_en``  ``test_mode``  ``clk``     ``reg_clk``  Resets
=====  ===========  =============  ==========  ===========  ==========================
func   0            0              117.5 MHz   50 MHz       in use
shift  1            1              25 MHz      25 MHz       held high
=====  ===========  =============  ==========  ===========  ==========================

Capture (``scan_en`` 0, ``test_mode`` 1) is not a sign-off mode. The flow's
constraints leave both pins free at the functional periods, and placement and
repair see those paths. Sign-off gives no figure for capture.

8. Antenna and DRC
==================

The following table gives the state of the checks at the boundary in the
sign-off runs of both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 24 30 34

   * - Check
     - Tile, tile-r11
     - Top, top-r10
     - Note
   * - DRC
     - 0 violations of 862 KLayout rules
     - 0 violations of 862 KLayout rules
     - The top checks the tiles and SRAMs as black boxes. The SRAMs are the
       kit's own. Density was checked at neither level in these runs; from
       release 1.3 sign-off's DRC runs the kit's density deck at both
       levels on the filled GDS (section 2.5).
   * - LVS
     - clean, 779 ports
     - clean, 232 ports, 121,718 instances, 20,371 nets
     - The top compares the tiles and SRAMs at their edges.
   * - Antenna
     - 0 nets
     - 0 nets
     - The top's sign-off read the flow's tile abstract, which holds no
       antenna values, so it could not check the tile inputs. The tile
       places a diode on the net of every pin.
   * - Routing
     - 0 violations, opens or shorts
     - 0 violations, opens or shorts
     - No signal above Metal5 and no supply above TopMetal2 at either level.

The abstract view of each level gives the antenna areas of its signal pins,
so that the antenna check of the chip sees the gates and diffusion behind
them. The generator ``flow/handoff/antenna.py`` follows each signal pin's
net inside the level to the cell pins on it and takes their areas from the
kit's abstracts (the standard-cell LEF and the LEF of each SRAM). A top pin
whose net reaches a tile pin takes the areas of the tile's hand-off abstract.
The following table gives what each pin carries.

====================  ===================================================================
Statement             Value
====================  ===================================================================
``ANTENNAGATEAREA``   Sum of the gate areas of the cell inputs on the net, under
                      ``ANTENNAMODEL OXIDE1``. Written at every input, 0 where the net
                      reaches no gate.
``ANTENNADIFFAREA``   Sum of the diffusion areas of the driver and the antenna diodes on
                      the net. Written at every output and at every input with a diode.
Layer                 None, so the areas hold on every layer at which the chip meets the
                      pin. The kit gives each cell pin one area on Metal1 (SRAMs on
                      Metal2). Where a cell gives areas by layer, the smallest is taken.
====================  ===================================================================

The abstracts give no partial metal area for the wiring inside the block. A
comment line in each abstract names the generator. ``make views`` fails when
a signal pin of either abstract lacks the area that its direction needs. The
following table gives the pins of run handoff-h on the release 1.0
databases.

=====  ======================================  =====  =========================  ===========
Level  Pins                                    Count  Areas (um2)                Source
=====  ======================================  =====  =========================  ===========
Tile   inputs, gate and diode                  388    gate 0.1092 to 2.9016,     handoff-h
                                                      diffusion 2.0154 or
                                                      4.0308
Tile   outputs, driver and diode               389    diffusion 2.7222 to        handoff-h
                                                      4.8426
Top    inputs, gate only                       99     gate 0.1092 to 1.4508      handoff-h
Top    inputs, gate and diode                  16     gate 0.1807 to 0.7254,     handoff-h
                                                      diffusion 2.0154
Top    inputs that reach no gate               8      gate 0                     handoff-h
       (``res_data[5 + 8 k]``)
Top    outputs, driver only                    107    diffusion 0.7086           handoff-h
=====  ======================================  =====  =========================  ===========

Each top input reaches the input of exactly one cell, a ``sg13g2_dlygate4sd3_1``
(0.1092 um2), a buffer from ``sg13g2_buf_1`` to ``sg13g2_buf_16`` (0.1807 to
1.4508 um2), or none. Every top output is driven by a ``sg13g2_buf_1``.

8.1 Antenna ratio in the GDS
----------------------------

The router's antenna check, which sign-off runs, reads the abstracts of the
SRAMs and tiles, so it sees neither their metal nor their gates, and it takes
a driver's diffusion as protection for the whole net. During manufacture a
driver or a diode protects a gate only from the metal level at which it is
joined to it. The own check ``check-antenna`` (``scripts/antenna_strict.py``)
runs a copy of the kit's KLayout antenna deck on each level's final GDS,
SRAMs and tiles included, in which a layer's area counts only while no
diffusion is joined to the gate through that layer and the ones below it,
and every net is held to the limits without a diode: 200 for the cumulative
metal ratio and 20 for the cumulative via ratio. Every item fails the
check. The following table gives the results.

=====================  ==========================================  ==========================================
Level                  Release 1.4 (layouts rebuilt, run base-8)   Release 1.5 (run dev-8)
=====================  ==========================================  ==========================================
Tile                   no item                                     no item (the same tile)
Top, tiles and SRAMs   5 nets into SRAM inputs over the limit,     no item
included               cumulative 205.5 to 248.0
=====================  ==========================================  ==========================================

An SRAM's own wire from an input pin to its gate takes up to 41% of the
limit (the two-port SRAM's address pin, 16.38 um2 of Metal2 over
0.2009 um2 of gate in its abstract), and in release 1.4 the top's wire to
the pin added the rest before the driver joined on a higher layer. From
release 1.5 the top places, after its clock tree and in the free sites
nearest to each point (``flow/top/antenna.tcl``, ``flow/common/diodes.tcl``),
a diode beside:

- each SRAM input pin, tied pins included (2,568 in all), outside the SRAM's
  keep-out ring across from the pin's Metal2 escape;
- each top-level gate that a tile or an SRAM output drives (449);
- each input port of the top, each gate that an input port reaches and
  each output port's driver (123 pins, and 223 gates and drivers).

The tile keeps the diodes of release 1.4: one beside every gate that an
input reaches (its port buffer) and one beside the driver of each output,
778 in all. A tile input has no diode at the pin itself: the nearest diode
on the net of an input lies 20.1 um from the pin at the median and 285 um
at most (``res_code_in[3]``, release 1.4's tile, which release 1.5 keeps
unchanged). A chip that routes to the tile's pins reaches them only through
the top, whose wires between tiles cross a 10 um channel; the check above
reads those wires with the tiles' gates and diodes. A tile with a diode at
each of its 388 input pins was built and signed off at the tile (run
dev-6), but over its views the top's clock tree spread its registers
0.533 ns at slow against the top's share of 0.45 ns, so release 1.5 does
not carry it (``runs/antenna_1.rst``).

Up to release 1.2 the GDS held no fill, and every metal layer lay below
the kit's minimum density (Metal2 14.7% and TopMetal1 5.7% over the top's
die, run top-r10). From release 1.3 both levels are filled and meet the
kit's density rules, globally and in windows; section 2.5 gives the
densities by layer.

9. Hand-off views
=================

9.1 Files
---------

``make views`` builds the hand-off views of both levels into
``build/handoff`` and then reads each level's views alone in a plain
OpenSTA session. A stage of the flow reruns only when its inputs change, so
from a clean checkout the command first runs the tile from synthesis
through its ECO and the top to GDS. The following table lists the files.

===========================  =================================================================
File                         Content
===========================  =================================================================
``LEVEL.gds``                Final layout (the tile after its ECO)
``LEVEL.lef``                Abstract with the signal pins and their antenna areas (section
                             8), the Metal1 to Metal5 obstructions and the supply pins
                             (TopMetal1 at the tile, TopMetal1 and TopMetal2 at the top)
``LEVEL.v``                  Final netlist with the antenna diodes, without fill
``LEVEL_CORNER.spef``        Extraction at slow, typ and fast, as sign-off reads it
                             (section 9.2)
``LEVEL_MODE_CORNER.sdc``    Stand-alone constraints of mode func or shift at one corner,
                             with every port budget resolved to a number
``LEVEL_CORNER.lib``         Timing model of mode func at one corner, library
                             ``LEVEL_CORNER``
``LEVEL_shift_CORNER.lib``   Timing model of mode shift at one corner, library
                             ``LEVEL_shift_CORNER``
===========================  =================================================================

LEVEL is ``vsa_tile`` or ``vsa_top`` and CORNER is ``slow``, ``typ`` or
``fast``. Each Liberty file is written in a session of its own, because with
several corners loaded the fast view would get the slow delays. The top's
sessions read only the tile's view of the same corner and mode.

Each Liberty view gives VDD and VSS as supply pins, ``pg_pin`` groups of
type ``primary_power`` and ``primary_ground``, with a ``voltage_map`` at the
corner's supply (1.08 V slow, 1.20 V typ, 1.32 V fast, from the standard
cells' ``nom_voltage``) and 0 V. Every signal pin names them as its
``related_power_pin`` and ``related_ground_pin``. ``make views`` fails on a
view that lists a supply pin of the level's abstract as a signal pin, or
that lacks its ``pg_pin`` group or voltage.

A pin that the constraints hold at a constant gets no arc in a timing model.
The shift views are therefore written from the shift constraints without
their case analysis on ``scan_en`` and ``test_mode`` (``scan_en_in`` and
``test_mode_in`` at the tile). They time both pins and the scan ports over
the functional and the scan paths at the shift period, and the chip holds
both pins at 1 in its own shift constraints. ``scan_en`` reaches the last
tile through the tiles' feedthroughs, so the top's slow shift view asks
18.44 ns of setup to ``clk`` at that pin, within the shift period of 40 ns
(section 7). ``make views`` fails when a shift view has no arc at one of
the test ports (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` at the
top, and their counterparts at the tile).

9.2 Parasitics
--------------

The kit has one set of extraction rules for OpenRCX
(``IHP_rcx_patterns.rules``), fitted to its reference extractor and nominal
only. The hand-off extracts as sign-off does. OpenRCX reads the final
database with these rules and with the resistance that the kit's technology
LEF gives each cut layer (``Cont`` 22.0 ohm, ``Via1`` to ``Via4`` 20 ohm,
``TopVia1`` 4.0 ohm, ``TopVia2`` 2.2 ohm). The database holds a tenth of
these on the vias, from the platform's layer settings, but the installed
OpenRCX gives the same values with either setting. The corners differ in
the capacitance unit of the SPEF file alone, as the following table gives.

======  ================  ==============
Corner  Capacitance unit  Resistance
======  ================  ==============
slow    1.12 pF           as extracted
typ     1 pF              as extracted
fast    0.88 pF           as extracted
======  ================  ==============

Every SPEF file of run handoff-h equals sign-off's file of the same corner
(tile-r11 and top-r10) net for net. They differ only in how names that hold
a slash are escaped.

9.3 Timing on the views
-----------------------

``make views`` ends by reading each level's netlist, Liberty (standard
cells, SRAMs and, at the top, the tile's hand-off view), SPEF and SDC in a
plain ``sta`` session, in both modes at every corner. A warning while the
views are read, or a loaded net without parasitics, fails. Each worst setup
and hold slack is then compared with the sign-off report of the same
database, which the following make variables name.

===========================  ======================================  =====================
Variable                     Default                                 Meaning
===========================  ======================================  =====================
``SIGNOFF_REPORT_vsa_tile``  ``build/signoff/vsa_tile/report.json``  tile's sign-off report
``SIGNOFF_REPORT_vsa_top``   ``build/signoff/vsa_top/report.json``   top's sign-off report
``HANDOFF_SLACK_TOLERANCE``  0.002 ns                                largest difference
===========================  ======================================  =====================

The step fails when a figure differs from sign-off's by more than the
tolerance, and also when a report is missing, lacks a figure, or does not
list the SHA-256 of the final database among its inputs. ``make views``
therefore needs the reports that ``make signoff`` writes for the same
databases. Setup includes the recovery and output checks and hold the
removal checks, as sign-off counts them. The following table gives the
figures of run handoff-h on the release 1.0 databases (tile of tile-r11, top
of top-r10) against the sign-off runs tile-r11 and top-r10.

=====  =====  ======  ==============  ==============  ==============  ==============
Level  Mode   Corner  Setup,          Setup,          Hold,           Hold,
                      hand-off (ns)   sign-off (ns)   hand-off (ns)   sign-off (ns)
=====  =====  ======  ==============  ==============  ==============  ==============
Tile   func   slow    +0.0151         +0.0151         +0.3117         +0.3117
Tile   func   typ     +0.5074         +0.5074         +0.1780         +0.1780
Tile   func   fast    +0.7839         +0.7840         +0.0755         +0.0754
Tile   shift  slow    +10.1518        +10.1518        +0.3117         +0.3117
Tile   shift  typ     +10.9294        +10.9294        +0.1779         +0.1779
Tile   shift  fast    +11.3550        +11.3550        +0.0755         +0.0754
Top    func   slow    +0.6877         +0.6877         +0.1861         +0.1861
Top    func   typ     +2.4240         +2.4240         +0.1119         +0.1119
Top    func   fast    +3.3325         +3.3325         +0.0377         +0.0377
Top    shift  slow    +23.6235        +23.6235        +0.1862         +0.1862
Top    shift  typ     +25.3140        +25.3140        +0.1122         +0.1122
Top    shift  fast    +26.2225        +26.2225        +0.0377         +0.0377
=====  =====  ======  ==============  ==============  ==============  ==============

Every figure agrees with sign-off within 0.1 ps. The top's sessions read the
tile's hand-off views, and sign-off read the flow's tile views, which leave
the test pins free in every mode.

In run clean-3 (release 1.1, the top of top-r12), ``make views`` read
every one of the 12 figures of each level within 0.1 ps of that run's
sign-off reports: the top's func slow setup +0.3949 ns and fast hold
+0.0414 ns, the tile's as above (``runs/clean_build_3.rst``).

In run clean-4 (release 1.2), ``make views`` read every one of the 12
figures of each level within 0.1 ps of that run's sign-off reports: the
top's func slow setup +0.3868 ns and fast hold +0.0581 ns, the tile's func
slow setup +0.0513 ns and fast hold +0.0842 ns (``runs/clean_build_4.rst``).

9.4 Sensitivity to the kit's corner spread
------------------------------------------

The kit also has min, nom and max rule sets made with Magic. They read 2.7
times the capacitance of the fitted rules and cannot serve directly, but
their ratios give a second reading of the corner spread. The target
``handoff-sensitivity`` extracts each layout with all three sets and takes
the ratio of the total resistance, ground capacitance and coupling
capacitance, max over nom for slow and min over nom for fast
(``flow/handoff/rc_spread.py``). It scales the nominal extraction by these
ratios, resolves the SDC again on the result and times both levels as in
section 9.3. Its files stay in ``build/handoff/work/spread`` and are not
handed off. The top reads the hand-off tile views, so its figures vary only
the top's own parasitics. The following table gives the ratios on the
release 1.0 layouts.

=====  ======  ==========  ==================  ====================  ===========
Level  Corner  Resistance  Ground capacitance  Coupling capacitance  Source
=====  ======  ==========  ==================  ====================  ===========
Tile   slow    1.0253      1.1411              1.1059                handoff-h
Tile   fast    0.9747      0.8635              0.8921                handoff-h
Top    slow    1.0473      1.1342              1.1067                handoff-h
Top    fast    0.9527      0.8681              0.8885                handoff-h
=====  ======  ==========  ==================  ====================  ===========

The following table gives the worst slack on this reading, from run
handoff-h on the release 1.0 databases, against the figures of section 9.3.

=====  =====  ======  ==============  ==============  ==============  ==============
Level  Mode   Corner  Setup,          Setup,          Hold,           Hold,
                      spread (ns)     sign-off (ns)   spread (ns)     sign-off (ns)
=====  =====  ======  ==============  ==============  ==============  ==============
Tile   func   slow    -0.0037         +0.0151         +0.3116         +0.3117
Tile   func   fast    +0.7841         +0.7840         +0.0752         +0.0754
Tile   shift  slow    +10.1448        +10.1518        +0.3116         +0.3117
Tile   shift  fast    +11.3571        +11.3550        +0.0752         +0.0754
Top    func   slow    +0.6878         +0.6877         +0.1880         +0.1861
Top    func   fast    +3.3370         +3.3325         +0.0374         +0.0377
Top    shift  slow    +23.6179        +23.6235        +0.1881         +0.1862
Top    shift  fast    +26.2270        +26.2225        +0.0374         +0.0377
=====  =====  ======  ==============  ==============  ==============  ==============

On this reading the tile's worst setup path, ``res_code_in[0]`` into
``g_pe[0].u_pe/emission_q[7]``, misses by 3.7 ps, against +17.9 ps at
sign-off. Its slow corner has 2.5% more resistance and 2.1 points more
ground capacitance than sign-off's, and 1.4 points less coupling
capacitance. The tile's margin at the slow corner is thus smaller than the
difference between the two readings of the kit's spread. The hand-off views
of release 1.0 read this way, and the tile's slow setup stood at -3.7 ps on
them. Hold at the fast corner moves by 0.3 ps at most on either level.

9.5 Commands
------------

The views are rebuilt from a clean checkout by the following commands, in
which ``CORES`` sets the number of threads. The first writes the sign-off
reports that the second compares with. ::

    make signoff CORES=8
    make views CORES=8

The sensitivity runs on the views of ``build/handoff`` with the following
command. ::

    make -f flow/handoff/Makefile.inc handoff-sensitivity HANDOFF_THREADS=8

On three threads, run handoff-h took 9 minutes for the views of both levels
and 6 minutes for the sensitivity. ``make pin-tables`` writes the Pin order
documents from the two abstracts.

10. Open items
==============

Release 1.4 comes from run clean-7, one ``make signoff`` from a clean
checkout of commit 5e82598. Both levels are signed off (SIGNOFF PASS)
with the kit's density rules in their DRC, and every own check passes.
``signoff/pending`` holds one row, the hand-off views' hold at the top
(below). The top's mutant draw passes, but its verdict follows the speed
of the machine (README, section "Open items"). The following table gives
every item that was open for the hand-off at release 1.0 or later, and
its state now.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Item
     - State
     - Figure
   * - Mutant draw over the whole design
     - Passed in release 1.2, and removed from ``signoff/pending``. The
       sign-off's proof of mutant 0 ends within its limit of 20 s of CPU
       on a fast machine only; where it stops, the draw is 25 of 30 and
       fails.
     - 26 of 30 caught, 86.7% against 85% (clean-4, sign-off); 25 of 30
       where the proof stopped (top-r17)
   * - Tile setup on the hand-off's slow parasitics
     - Done. The hand-off's corner files are now sign-off's, and the plain
       session repeats every sign-off slack of both levels within 0.1 ps
       (section 9.3).
     - +0.0151 ns, as sign-off (run handoff-h on the release 1.0
       databases)
   * - Corner extraction
     - Open in the kit, which has nominal extraction rules only. The slow
       and fast files read the spread as sign-off does, capacitance times
       1.12 and 0.88 (section 9.2). The spread of the kit's min and max
       rule sets is given as a sensitivity (section 9.4).
     - Tile slow setup -0.0037 ns on the kit's spread, +0.0151 ns on
       sign-off's (run handoff-h on the release 1.0 databases)
   * - Test-pin arcs in the timing models
     - Done. The shift views ``LEVEL_shift_CORNER.lib`` time ``scan_en``,
       ``test_mode`` and the scan ports, and ``make views`` fails without
       those arcs (section 9.1).
     - Top, slow: 4 arcs each at ``scan_en`` and ``test_mode``, 16 at the
       eight ``scan_in``, 8 at the eight ``scan_out`` (run handoff-h on the
       release 1.0 databases)
   * - Metal density and fill
     - Done in release 1.3. Both levels carry metal fill on Metal1 to
       TopMetal2 and Activ fill, and sign-off's DRC runs the kit's density
       rules at both levels (section 2.5). The chip's fill keeps out of the
       outline.
     - Lowest margins: tile Metal2 35.54% and TopMetal2 25.56% against 35% and
       25%; highest die Metal5 55.23% against 60% (clean-7, sign-off)
   * - Timing with fill
     - Done in release 1.4. Sign-off's extraction reads no fill. The own
       check ``check-fill-timing`` times each level and the flat netlist
       with grounded fill, and runs the clock checks both ways; all meet
       (section 2.5).
     - Tile func slow setup +0.168 ns with grounded fill; flat +0.352 ns;
       insertion 5.029 ns (clean-7, own)
   * - Hand-off timing views
     - Open. The top read with the handed-off views gives hold 17 ps below
       its sign-off at fast, through a tile output, since the tile views
       of the top's flow and sign-off are written from nominal extraction
       and the hand-off's from sign-off's corner-scaled extraction.
     - Top hold +0.0604 ns with the hand-off views against +0.0773 ns at
       sign-off and +0.068 ns flat (clean-7); views from the scaled
       extraction repeat every slack, but the top's spread then misses its
       share by 1 ps (dev-5)
   * - Spare cells
     - Done in release 1.3: 20 groups in each tile and 14 in the top, each
       of ten cells, for metal-only changes (section 2.6).
     - 1,340 spare cells beside 133,608 placed cells (clean-7, own)
   * - Antenna values
     - Done. Both abstracts give the gate area of every input and the
       diffusion area of every output and of every input with a diode, and
       ``make views`` fails on a pin without them (section 8).
     - Tile 388 inputs and 389 outputs, top 123 inputs (16 with a diode, 8
       at 0) and 107 outputs (run handoff-h on the release 1.0 databases)
   * - Antenna ratio in the GDS
     - Done in release 1.5. The top places a diode beside every SRAM input
       pin and every gate that a tile or SRAM drives, and the own check
       ``check-antenna`` reads each level's GDS with the blocks inside, a
       diode or driver counting only from the metal that joins it (section
       8.1). The tile's inputs have no diode at the pin itself.
     - No item at either level (dev-8, own); release 1.4's top had five
       SRAM input nets at 205.5 to 248.0 against 200 (base-8, own)
   * - Supply along the straps
     - Done. The chip feeds every TopMetal2 strap at both ends, and
       sign-off holds the supply ideal only there (section 4.3). The straps
       are 10 um wide, sized for it in the specification.
     - VDD 0.278%, VSS 0.296% at both ends (clean-6, sign-off);
       1.67% and 1.80% from the west end alone (top-r12, own)
   * - Layout past the outline
     - Done. Every shape of both levels and every abstract rectangle lies
       inside the outline, checked by ``check-outline`` and in ``make
       views``; two instances may abut (section 2.3).
     - Nearest shapes, fill included: 0.50 um (Activ fill, west and south),
       0.84 um (east), 1.26 um (north) inside the top's outline (clean-6,
       GDS)
