.. ==========================================================================
.. correlation_1.rst   Flow timer against sign-off, tile hold and top clock
.. ==========================================================================

==================================================================
correlation-1: the flow's hold and clock figures against sign-off
==================================================================

Run tile-r10 repaired hold at global route with 0.06 ns of margin, yet
sign-off found three fold-return inputs short by up to 0.063 ns that the
repair had read as met. This record traces that gap on the tile-r10
databases one factor at a time, and asks the same question of the top's
clock balance on run top-r10. No flow script, constraint or setting was
changed. The sessions ran in ``build/corr`` on three threads. The
global-route step of tile-r10 was run again from its ``4_cts.odb``, and it
repeated the flow's repair table line for line. Sign-off's slack check was
run once on tile-r10 (a copy of the tile's configuration aimed at the base
variant, ``--only slack``), for its fast parasitics and its paths::

    final |  0 |  42 |  0 | +0.2% |  0.068 |  0.000 | ret_data_out[37]$_DFF_P_/D      (flow, global route)
    fail hold/func/fast_1p32V_m40C: -0.062792 ns (at least 0), ret_data_in[22] to
        ret_data_out[22]$_DFF_P_/D; 3 of 4658 endpoints miss, by 0.103 ns in all   (sign-off)

Tile
====

The table gives hold at the fast corner at the three ``ret_data_out`` D pins,
in ns, for each session.

=============================================================  ========  ========  ========
Session (tile-r10)                                             [22]      [37]      [31]
=============================================================  ========  ========  ========
Global route, the flow's session, at its hold repair           +0.072    +0.068    +0.083
Same, after the legalization and incremental route             -0.049    +0.068    +0.084
``5_1_grt.odb`` reloaded, both corners or fast alone           -0.032    +0.067    +0.084
Routed, flow extraction, reference from the tree step          -0.060    -0.029    +0.007
Routed, flow extraction, func sourced, fast alone              -0.048    -0.017    +0.019
Same with both corners loaded                                  -0.048    -0.017    +0.019
Same with merged in place of func                              -0.048    -0.017    +0.019
Routed, flow extraction times 0.88, func, fast alone           -0.063    -0.037    -0.004
Sign-off, func and shift                                       -0.063    -0.037    -0.004
=============================================================  ========  ========  ========

Taken in that order, the steps split the change from the repair's figure to
sign-off's as follows. Loaded corners and mode are side steps, outside the
sum.

=============================================================  ========  ========  ========
Factor (ns of hold slack)                                      [22]      [37]      [31]
=============================================================  ========  ========  ========
Legalization and reroute after the repair                      -0.121    +0.000    +0.001
Antenna repair at global route                                 +0.017    -0.000    +0.000
Global-route estimate against extraction                       -0.029    -0.097    -0.077
  of which the reference register's clock                      -0.068    -0.068    -0.068
  of which the capture register's clock                        +0.035    +0.038    +0.034
  of which the data path                                       +0.003    -0.054    -0.035
  of which the hold time (data slew)                           +0.002    -0.012    -0.007
Reference register chosen again on the routed layout           +0.012    +0.012    +0.012
Capacitance times 0.88 (sign-off's fast corner)                -0.015    -0.020    -0.023
Total                                                          -0.135    -0.104    -0.087
Both corners loaded against fast alone                         -0.000    -0.000    -0.000
Merged against func                                             0.000     0.000     0.000
=============================================================  ========  ========  ========

Estimate. The global-route estimate takes the platform's layer resistance
(2.54, 1.54, 0.63 and 0.68 ohm/um on Metal2 to Metal5, 2 ohm a cut). A fit
over the 22,581 routed nets of tile-r10 against the rules extraction gives
0.81, 0.59, 0.46 and 0.38 ohm/um and about 21 ohm a cut on Via1 and Via2
(the LEF gives 0.49 to 0.52 ohm/um at minimum width). Each fold-return input
crosses the whole tile, from its buffer at the east edge to its register in
the west band. For ``ret_data_out[37]`` that is 567 um of Metal3 in both the
guides and the routed wire. The estimate loads its ``sg13g2_buf_1`` with
108 fF and gives the wire 45 ps, where extraction finds 84 fF, 331 ohm and
15 ps::

    0.1079  0.2291  0.1695  0.6438 v input2662/X (sg13g2_buf_1)     global-route estimate
    0.0844  0.1816  0.1467  0.5516 v input2662/X (sg13g2_buf_1)     flow extraction

The same resistance makes the clock late in the estimate, and later on the
reference register's branch than on the capture registers'. The first net
of that branch, about 540 um from the ``clk`` pin to ``clkbuf_0_clk``,
alone accounts for 35 ps of the reference's 68 ps. The estimate thus credits
hold with 30 to 35 ps of skew that the routed tree does not have.

Reroute. The repair judged ``ret_data_in[22]`` on its first route, 601 um of
Metal3. Legalizing the 42 new hold buffers then moved its input buffer by about
6 um, and the incremental route put the net on Metal5 (496 um in the
flow's database). At the
platform's resistances the data path fell from 0.217 to 0.122 ns after the
repair had finished, and nothing timed hold again before detailed routing.
With resistance and capacitance fitted to the extraction, the same move
costs 41 ps instead of 95.

Reference and extraction. The tree step chose
``g_pe[4].u_pe/param_q[135]``, which on the routed layout arrives 12 ps
before sign-off's choice ``g_pe[0].u_pe/param_q[205]``. Sign-off's fast
parasitics are the rules extraction with ``*C_UNIT 0.88 PF``. The flow's
``6_final.spef`` with that unit, or ``extract_parasitics`` followed by
``adjust_rc -cc_factor 0.88 -gndc_factor 0.88``, reproduces sign-off's hold
to 0.1 ps at all three inputs, and on tile-r11 too (+0.0754 ns worst). Over
all 6,977 register inputs of tile-r10 the nominal extraction reads hold
0.008 ns better on average and 0.064 ns at most.

ECO. ``flow/tile/eco.tcl`` already judges hold at the fast corner alone, with
the func constraints sourced on the routed layout, so its reference register
is chosen as sign-off chooses it. It reads the nominal extraction, which
leaves 15 to 23 ps at the three inputs and 6.5 ps at the worst endpoint left
(``g_pe[0].u_pe/d_out[15]``, +0.082 against +0.0755 ns), all inside its
0.06 ns margin. Its closing figure is not the extraction's. The timer keeps
the SPEF read at the start, since ``extract_parasitics`` alone does not
annotate it (on tile-r10 the figures moved only after ``write_spef`` and
``read_spef``)::

    eco after edits: fast func worst hold 0.0821 ns, worst setup 0.7610 ns
    eco after route, extracted: fast func worst hold 0.0821 ns, worst setup 0.7610 ns

The flow's extraction of tile-r11 reads +0.0818 ns there.

Fix. Since 5b5ee2b the ECO reads the flow's extraction with
``*C_UNIT 0.88 PF``, sign-off's fast capacitance, and its closing figure
comes from the new layout's extraction, written and read back at that
scale. On tile-r10 its first lines then read sign-off's figures and pick the
same three endpoints at 0.06 ns (the next reads +0.0755 ns)::

    eco before: fast func worst hold -0.0628 ns, worst setup 0.7865 ns
    eco: hold -0.0628 ns at ret_data_out[22]$_DFF_P_/D
    eco: hold -0.0366 ns at ret_data_out[37]$_DFF_P_/D
    eco: hold -0.0036 ns at ret_data_out[31]$_DFF_P_/D

An ECO that converges on this timer therefore converges at sign-off, to
within the router's changes to neighbouring nets.

The cause upstream, the global-route estimate, is not fixed in the flow.
The change below would alter the hold repair of the whole tile and so the
layout that is signed off, and no flow run has been made with it. At global route the fast
corner takes the fitted resistance and 0.88 times the platform's
capacitance, and the slow corner keeps the platform's values. The table
compares that estimate with sign-off on the post-repair ``5_1_grt.odb``, as
the estimate's hold minus sign-off's over the register D pins of tile-r10,
with the func constraints in both.

=========================================  ===================  ===================  ==============
Estimate at global route                   Under 0.1 ns at      Under 0.3 ns at      Sign-off misses
                                           sign-off, 8 pins     sign-off, 876 pins   read over 0.06
=========================================  ===================  ===================  ==============
Platform layer RC, as now                  +0.051 / +0.097 ns   +0.012 / +0.114 ns   1
Fast corner from the extraction            +0.016 / +0.039 ns   -0.004 / +0.052 ns   0
=========================================  ===================  ===================  ==============

Each cell gives the mean and the largest difference. With that estimate
``5_1_grt.odb`` reads the three inputs at -0.075, +0.004 and +0.012 ns
against the tree step's reference, so a repair at 0.06 ns would have
buffered all three. Setup at the slow corner stays
at -0.092 ns. A trial that also gave the slow corner the fitted resistance
read setup 0.63 ns worse than sign-off at ``g_pe[3].u_pe/emission_q[7]``
(-0.72 against +0.31 ns), on nets that a ``sg13g2_buf_1`` drives with
180 fF, so the slow corner is left alone.

Top
===

The tile clock taps and the top's register mean were read on top-r10 in a
session of both corners and in sessions of one corner, on the tree step's
database (placement estimate, clock wires as Metal4) and on the routed
layout with the flow's extraction. Top minus tiles counts the tiles' mean as
tap plus the view's clock insertion, as ``post_cts.tcl`` does.

==========================================  ===============  =======  ===============  =======
Session (top-r10)                           Slow taps        Top -    Fast taps        Top -
                                                             tiles                     tiles
==========================================  ===============  =======  ===============  =======
Tree step, its log before its own repair    3.516-3.521 ns   -0.404   1.486-1.488 ns   -0.192
``4_cts.odb``, both corners or one          3.516-3.521 ns   -0.367   1.486-1.488 ns   -0.178
Routed, one corner a session                3.043-3.090 ns   -0.045   1.337-1.355 ns   -0.059
Routed, both corners, SPEF for each         3.043-3.090 ns   -0.045   1.337-1.355 ns   -0.059
Routed, both corners, SPEF read once        3.043-3.090 ns   -0.045   1.317-1.338 ns   -0.073
==========================================  ===============  =======  ===============  =======

With the same parasitics, both corners loaded read the taps exactly as one
corner does. The 0.24 ns that ``post_cts.tcl`` and ``eco_clock.tcl`` put
down to the loaded corners did not appear. The one effect of two corners is
``read_spef`` without ``-corner``, which leaves the fast taps 20 ps early
and the top mean 33 ps early. The shift is the estimate's. The trunk and tap
nets are routed on Metal3 (10,199 of 10,725 um, with Metal2 tapers), not on
Metal4 and Metal5, at about 0.10 fF/um and 0.73 ohm/um with their vias, against
the estimate's 0.17 fF/um and 0.63 ohm/um. A 400 um trunk stage takes
about 173 ps at slow in the estimate and about 150 ps routed, so the taps come
0.456 ns earlier and the top mean 0.134 ns earlier. The repair and
legalization that follow the balance in the same step add +0.037 and
+0.014 ns. The whole shift on top-r10 is +0.359 ns at slow and +0.133 ns at
fast, against the 0.342 and 0.130 ns that the balance allows for.

The views' clock insertion, the middle of the shortest and longest clock
tree path, is 1.214 ns at slow and 0.568 ns at fast. The registers of
tile-r11 arrive at 1.243 and 0.579 ns on average, the same with one corner
loaded or both. Top minus tiles is therefore 29 and 11 ps lower than the
balance computes (-0.074 and -0.070 ns on top-r10), inside the 0.2 ns
budget.

Since 5b5ee2b the comments in ``post_cts.tcl`` and ``eco_clock.tcl`` give
the measured cause. ``route_shift`` stays at 0.342 and 0.130 ns, within
17 ps of top-r10's measured shift. Any session of two corners must read a
SPEF with ``-corner`` for each.

Not checked
===========

- The fast-corner resistance was fitted on tile-r10 and tried only on its
  databases. No run has been made with it, and its hold-buffer count at
  global route was not measured.
- No flow session loaded the shift mode. Sign-off's shift figures equal its
  func figures at these inputs.
- Hold at the typical corner (sign-off +0.072 ns on tile-r10) and at the
  slow corner was not traced.
- The 0.24 ns attributed to two loaded corners came from top-r7, whose
  sessions were not run again.
