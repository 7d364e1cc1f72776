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

The figures in this document come from run top-r10 (commit fd59dbb), which
holds the tile of run tile-r11 (commit a5bf5fc). Run clean-2, a ``make signoff``
from a clean checkout of 535441b, rebuilt both layouts byte for byte and
read the same sign-off figures. Each figure stands in a
table with its source. Sign-off figures are read by the ``signoff`` command
on the extracted layout. Own figures come from the project's checks on the
sign-off netlists and extraction. Layout figures are read from the run's
final database or GDS. An estimate is a hand calculation from those figures
and is marked as one.

2. Placement
============

2.1 Outline
-----------

The outline is a strip of 7,149.72 x 895.86 um. The top region fills its west
end, with one row of five SRAMs along the north edge, one along the south
edge and the logic channel between them. The six tiles follow to the east,
each with a channel to its west, above a clock lane along the south edge. A
margin closes the east end. The following table gives the outline as built.

=====================  ===================================================  ====================
Item                   Value                                                Source
=====================  ===================================================  ====================
Die (LEF size)         7,149.72 x 895.86 um, 6.405 mm2                      top-r10, layout
Top region             x = 0 to 3,373.44 um                                 top-r10, layout
SRAM rows              3,216.74 um long from the west edge, north row R0,   top-r10, layout
                       south row MX
Tile                   616.80 x 880.74 um                                   tile-r11, LEF
Tiles in the block     R0 at x = 3,383.52 + 626.88 k um (k = 0 to 5),       top-r10, layout
                       y = 15.12 to 895.86 um
Channels               10.08 um west of each tile                           top-r10, layout
Clock lane             y = 0 to 15.12 um under the tiles                    top-r10, layout
East margin            15.00 um                                             top-r10, layout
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
VDD straps     0 and 58 + 60 k                         53.86 + 60 k and    um, lower edge     top-r10, layout
                                                       891.86
VSS straps     28 + 60 k                               23.86 + 60 k        um, lower edge     top-r10, layout
Clock lane     south edge                              north edge
=============  ======================================  ==================  =================  ===============

A pair made of one R0 and one MX instance that face each other across their
shared side puts the same groups at equal distance from that side.

2.3 Spacing and keep-outs
-------------------------

The layout reaches past the outline on every side, as the following table
gives. The obstructions of the abstract view cover the same band on the
south and north sides (y = -0.63 to 896.49 um).

=====  ========  ==================================================  ===============
Side   Overhang  Shapes                                              Source
=====  ========  ==================================================  ===============
West   0.24 um   NWell and pSD of the cells in the edge rows         top-r10, GDS
East   0.12 um   NWell of the cells in the edge rows                 top-r10, GDS
South  0.63 um   cell layers of the edge row (up to 0.18 um), VSS    top-r10, GDS
                 rail on Metal1 (0.22 um) and Metal5 (0.31 um),
                 TopMetal1 strap ends and their vias in the clock
                 lane (0.63 um)
North  0.63 um   NWell of the edge row (0.39 um), VDD rail on        top-r10, GDS
                 Metal1, Metal5 and TopMetal1 between x = 3,216.96
                 and 3,373.44 um (0.63 um)
=====  ========  ==================================================  ===============

The two instances must therefore not abut. Placed R0 over R0 without a gap,
the VDD rail at the north edge of the lower instance would lie on the VSS
rail at the south edge of the upper one. Between two outlines the chip keeps
both overhangs plus the kit's spacing for the layer. For TopMetal1, whose
spacing of 1.64 um is the largest among the overhanging metals, this is
0.63 + 0.63 + 1.64 = 2.90 um between the facing edges.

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
width of the block, from x = 0 to 7,149.60 um. They feed the TopMetal1
straps of the top region and, through TopVia2, the TopMetal1 straps of the
tiles. The following table gives them in R0.

=====  ======  =========================================  ======  ===============
Net    Straps  Lower edge (R0)                            Width   Source
=====  ======  =========================================  ======  ===============
VDD    15      0 um, and 58 to 838 um every 60 um         4.0 um  top-r10, layout
VSS    15      28 to 868 um every 60 um                   4.0 um  top-r10, layout
VSS    1       9 um, from x = 3,338.90 um to the east     2.0 um  top-r10, layout
               edge, over the clock lane
=====  ======  =========================================  ======  ===============

The chip joins the block by continuing each strap at its own height on
TopMetal2 past the west and east edges. Section 4.3 shows why both ends are
needed. The abstract view also lists, as supply pin shapes, the ends of the
Metal1 rails and the Metal5 SRAM straps at the west edge and the ends of the
TopMetal1 straps at the north and south edges. Sign-off fed the block over
the TopMetal2 straps alone, and the chip connects there.

4.2 Supply current
------------------

Sign-off took the power from the workload run of the testbench, sustained
scoring at 117.5 MHz with ``reg_clk`` at 50 MHz in mode func, at the typical
corner (1.20 V, 25 C). The activity comes from a run without cell delays, so
glitch power is left out. Each tile counts with the figure of its own
sign-off run. The following table gives the power and the current on each
rail.

==============================  ==========  ======================  =============================
Item                            Power       Current at 1.20 V       Source
==============================  ==========  ======================  =============================
One instance                    77.91 mW    64.9 mA                 top-r10, sign-off
Six tiles, 8.611 mW each        51.67 mW    43.1 mA                 tile-r11, sign-off
Ten SRAMs (macros less tiles)   2.57 mW     2.1 mA                  top-r10, sign-off
Clock network of the top        13.64 mW    11.4 mA                 top-r10, sign-off
Registers of the top            9.38 mW     7.8 mA                  top-r10, sign-off
Logic of the top                0.66 mW     0.5 mA                  top-r10, sign-off
Two instances                   155.8 mW    129.8 mA                estimate from top-r10
==============================  ==========  ======================  =============================

4.3 Static IR drop
------------------

The specification limits the static drop to 3% per rail and shares it
between the levels, 1.5% to the tile and 1.5% to the top. Sign-off read the
drops in the following table at the power of the workload and a supply of
1.20 V. It held the supply ideal at the pin shapes of each level, which at
the top means along the whole length of every TopMetal2 strap.

======  =====  ==================  ======  ===========================  ==================
Level   Rail   Drop                Limit   Supply held ideal at         Source
======  =====  ==================  ======  ===========================  ==================
Tile    VDD    1.09 mV (0.091%)    1.5%    24 TopMetal1 pin shapes      tile-r11, sign-off
Tile    VSS    0.98 mV (0.082%)    1.5%    24 TopMetal1 pin shapes      tile-r11, sign-off
Top     VDD    1.10 mV (0.092%)    1.5%    30 TopMetal2 pin shapes      top-r10, sign-off
Top     VSS    1.04 mV (0.087%)    1.5%    31 TopMetal2 pin shapes      top-r10, sign-off
======  =====  ==================  ======  ===========================  ==================

The two levels together use 0.18% on VDD and 0.17% on VSS, about 2.2 mV.
The specification's 1.5% per level is the limit that each level was signed
off against. The measured drops are fixed for these layouts, and the share
of the chip is the rest of the 3%, 2.8% per rail or 33.8 mV at 1.20 V. It
covers the path from the chip supply to the TopMetal2 straps of the block and
the drop along the straps themselves, which the figures of the block leave
out.

The chip can feed a strap only at its ends, because TopMetal2 is the top
layer and the straps run from edge to edge. A strap of 4.0 x 7,149.6 um has
25.9 ohm at the kit's 0.0145 ohm per square. The following table estimates
the drop along the straps alone. Each strap carries one fifteenth of the rail
current, the tiles' share spread evenly over the tile row and the rest over
the top region.

===========================  ================  ============  =======================
Feed                         Drop              Of 1.20 V     Source
===========================  ================  ============  =======================
West end only                64 mV             5.3%          estimate from top-r10
West and east ends           14 mV             1.2%          estimate from top-r10
===========================  ================  ============  =======================

Fed from the west end alone, the straps exceed the whole 3%. The chip must
therefore feed every strap at both ends. That leaves about 19 mV of its
share for the chip grid up to the strap ends.

5. Clocks
=========

``clk`` enters on the west edge and drives a trunk of ``sg13g2_buf_8``
through the logic channel of the top region, down into the clock lane and
east under the tiles. Taps of equal delay feed the six tile clock pins, and
the top's own registers are padded with buffers to the tiles' latency.
``reg_clk`` enters on the same edge and clocks the 125 registers of the
register port. It is asynchronous to ``clk``. The following table gives the
delay from each clock pin to the registers.

=========================  ==================  ==================  ==================  ==============
Figure                     Slow, 1.08 V 125 C  Typical, 1.20 V     Fast, 1.32 V -40 C  Source
                                               25 C
=========================  ==================  ==================  ==================  ==============
``clk``, earliest to       4.479 to 4.867 ns   not measured        1.883 to 2.052 ns   top-r10, own
latest register
``clk``, skew over all     0.388 ns            not measured        0.169 ns            top-r10, own
registers
``clk``, mean at the port  4.327 ns            2.700 ns            1.816 ns            top-r10,
registers                                                                              sign-off
``reg_clk``, earliest to   0.749 to 0.789 ns   not measured        0.312 to 0.338 ns   top-r10, own
latest register
``reg_clk``, mean at the   0.721 ns            0.457 ns            0.305 ns            top-r10,
port registers                                                                         sign-off
=========================  ==================  ==================  ==================  ==============

The specification limits the insertion delay to 5.1 ns and the skew to
0.7 ns over all registers of both levels. The own check takes the late
arrival with the constraints' 5% derate at all 17,262 register clock pins.
Sign-off takes the mean over the port registers (137 on ``clk`` and 77 on
``reg_clk``), which is the reference of the port budgets. The following
table gives the spread inside the block.

==========================================  =================  =================  ======  ==================
Figure                                      Slow               Fast               Limit   Source
==========================================  =================  =================  ======  ==================
Spread of the six tile clock taps           0.058 ns           0.020 ns           0.1 ns  top-r10, own
Skew inside a tile, worst                   0.255 ns           0.123 ns           0.3 ns  top-r10, own
Skew inside the top                         0.180 ns           0.084 ns           0.2 ns  top-r10, own
Top mean against the tiles' mean            0.156 ns           0.068 ns           0.2 ns  top-r10, own
``clk`` port registers against their mean   0.051 ns           0.038 ns           0.5 ns  top-r10, sign-off
``reg_clk`` port registers against mean     0.019 ns           0.013 ns           0.6 ns  top-r10, sign-off
SRAM clock pins                             4.561 to 4.604 ns  1.913 to 1.939 ns          top-r10, own
==========================================  =================  =================  ======  ==================

For the clock tree of the chip each instance is one sink on ``clk`` whose port
registers see the clock 4.33 ns (slow), 2.70 ns (typical) and 1.82 ns (fast)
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
``reg_rst_n``  4 ``reg_clk`` and 3 ``clk`` cycles  80 ns           specification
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
       kit's own. Density was checked at neither level.
   * - LVS
     - clean, 779 ports
     - clean, 232 ports, 121,718 instances, 20,371 nets
     - The top compares the tiles and SRAMs at their edges.
   * - Antenna
     - 0 nets
     - 0 nets
     - The top cannot check the tile inputs, because the tile's abstract
       holds no antenna values. The tile places a diode beside every gate
       that its inputs reach.
   * - Routing
     - 0 violations, opens or shorts
     - 0 violations, opens or shorts
     - No signal above Metal5 and no supply above TopMetal2 at either level.

Neither abstract view carries antenna values, and an antenna check of the
chip cannot see the gates behind the inputs of the block. Each input pin
reaches the input of exactly one cell, and 16 of the 123 inputs also carry a
diode. The eight reserved residue bits (``res_data[5 + 8 k]``) reach no gate.
Every output is driven by a buffer. The following table gives the gate areas,
taken from the kit's LEF, for the antenna check of the chip nets into the
block.

====================  =====================  ======  ===============
Cell at the input     Gate area on Metal1    Inputs  Source
====================  =====================  ======  ===============
sg13g2_dlygate4sd3_1  0.1092 um2             62      top-r10, layout
sg13g2_buf_1          0.1807 um2             41      top-r10, layout
sg13g2_buf_2          0.2132 um2             3       top-r10, layout
sg13g2_buf_8          0.7254 um2             8       top-r10, layout
sg13g2_buf_16         1.4508 um2             1       top-r10, layout
none                                         8       top-r10, layout
====================  =====================  ======  ===============

The GDS holds no metal fill. Averaged over the die, every metal layer lies
below the kit's minimum density, as the following table gives. The figures
are the merged area of each layer over the die area, measured in KLayout on
the top's GDS. They are not a windowed density check.

==========  =============  ==============  ===============
Layer       Die average    Kit minimum     Source
==========  =============  ==============  ===============
Metal1      27.9%          35%             top-r10, GDS
Metal2      14.7%          35%             top-r10, GDS
Metal3      18.2%          35%             top-r10, GDS
Metal4      16.0%          35%             top-r10, GDS
Metal5      8.9%           35%             top-r10, GDS
TopMetal1   5.7%           25%             top-r10, GDS
TopMetal2   13.5%          25%             top-r10, GDS
==========  =============  ==============  ===============

9. Hand-off views
=================

``make views`` builds the hand-off views of both levels into
``build/handoff`` and then reads each level's views alone in a plain
OpenSTA session. A stage of the flow reruns only when its inputs change, so
from a clean checkout the command first runs the tile from synthesis
through its ECO and the top to GDS. The following table lists the files.

=========================  ===================================================================
File                       Content
=========================  ===================================================================
``LEVEL.gds``              Final layout (the tile after its ECO)
``LEVEL.lef``              Abstract with the signal pins, the Metal1 to Metal5 obstructions
                           and the supply pins (TopMetal1 at the tile, TopMetal1 and TopMetal2
                           at the top)
``LEVEL.v``                Final netlist with the antenna diodes, without fill
``LEVEL_CORNER.spef``      Extraction at slow, typ and fast
``LEVEL_MODE_CORNER.sdc``  Stand-alone constraints of mode func or shift at one corner, with
                           every port budget resolved to a number
``LEVEL_CORNER.lib``       Timing model of one corner, library ``LEVEL_CORNER``, written with
                           the func constraints of that corner
=========================  ===================================================================

LEVEL is ``vsa_tile`` or ``vsa_top``. Each Liberty file is written in a
session of its own, and the top's reads only the tile's view of the same
corner. The kit has nominal extraction rules only. Typical is the nominal
extraction, and slow and fast scale it by the spread of the kit's own min,
nom and max rule sets, measured on each layout at build time (at the top
1.047 in resistance and 1.134 in ground capacitance at slow). Sign-off
scales the nominal extraction by 1.12 and 0.88 in capacitance alone.

The following table gives the worst slack that the plain session reads on
the views of run handoff-1 (tiles of tile-r11, top of top-r10) against the
sign-off runs.

=====  =====  ============  ==============  ===============
Level  Mode   Check         Hand-off views  Sign-off
=====  =====  ============  ==============  ===============
Top    func   setup, slow   +0.6878 ns      +0.688 ns
Top    func   hold, fast    +0.0374 ns      +0.038 ns
Top    shift  setup, slow   +23.618 ns      +23.623 ns
Tile   func   setup, slow   -0.0037 ns      +0.015 ns
Tile   func   hold, fast    +0.0752 ns      +0.075 ns
=====  =====  ============  ==============  ===============

The tile's worst setup path (``res_code_in[0]`` into
``g_pe[0].u_pe/emission_q[7]``) misses by 3.7 ps on the hand-off's slow
parasitics, whose ground capacitance is 1.4 points above sign-off's. The
tile's margin at the slow corner is thus smaller than the difference
between the two readings of the corner spread.

The views are rebuilt from a clean checkout by the following command, in
which ``CORES`` sets the number of threads. ::

    make views CORES=8

``make pin-tables`` writes the Pin order documents from the two abstracts.

10. Open items
==============

The tile is signed off (run tile-r11, SIGNOFF PASS). The top is not. Its
sign-off run top-r10 passed 29 checks and left the mutant draw open. The
following table gives every item that is open for the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Item
     - State
     - Figure
   * - Mutant draw over the whole design
     - Open in sign-off and listed in ``signoff/pending`` with the reason
       for each of the six survivors.
     - 24 of 30 caught, 80% against 85% (top-r10, sign-off)
   * - Tile setup on the hand-off's slow parasitics
     - The scaled slow extraction reads the tile's worst setup path 3.7 ps
       short. Sign-off passes it with its own scaling.
     - -0.0037 ns (handoff-1), +0.015 ns (tile-r11, sign-off)
   * - Corner extraction
     - The kit has nominal extraction rules only. The slow and fast SPEF
       files are scaled extractions (section 9).
     -
   * - Test-pin arcs in the timing models
     - The Liberty files are written with the func constraints, so the
       top's has no arcs at ``scan_en`` and ``test_mode``.
     -
   * - Metal density and fill
     - Not checked at either level. The GDS holds no metal fill.
     - Die averages under the kit's minimum on every metal (section 8)
   * - Antenna values
     - Neither abstract view carries them. Section 8 gives the gate areas.
     -
   * - Supply along the straps
     - Sign-off held the TopMetal2 straps ideal along their length. The
       chip feeds them only at their ends.
     - 14 mV fed at both ends, 64 mV from the west alone (estimate,
       section 4.3)
   * - Layout past the outline
     - The GDS and the abstract's obstructions reach past the LEF size.
     - 0.63 um south and north, 0.24 um west, 0.12 um east (section 2.3)
