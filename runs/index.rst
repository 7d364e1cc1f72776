.. ==========================================================================
.. index.rst   Table of flow runs
.. ==========================================================================

====
Runs
====

Each row is a run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) for setup and at the fast corner for hold, with 5%
derates and the specification's uncertainty, from the flow's own timer
unless the row says otherwise. Area is standard-cell area without fill.
The records beside this table give the cause and the fix.

========  =====  ========  ===============  ========  ========  ========  ========  =====  ===============  =======================
Run       Level  Commit    Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)       Record
========  =====  ========  ===============  ========  ========  ========  ========  =====  ===============  =======================
tile-p1   tile   3a741af   detailed place   -0.010    -0.040    -0.165 i  not run   -      290,130 (58.0%)  tile_place_1.rst
top-p1    top    8a9a947   detailed place   +0.197    0.000     -0.41 i   1,456 t   -      253,379 (54.4%)  top_place_1.rst
tile-r8   tile   955399a   sign-off         +0.016 s  0.000     +0.028 s  0         0      348,383 (69.7%)  tile_route_1.rst
top-r7    top    4c0985e   detailed route   +0.590    0.000     -0.031    0         0      365,340 (53.0%)  top_route_1.rst
tile-r9   tile   519a1b8   sign-off         -0.211 s  -1.4 s    +0.036 s  0         0      347,540 (58.0%)  tile_route_2.rst
tile-r10  tile   2ccbd57   sign-off         +0.019 s  0.000     -0.063 s  0         0      (58.0%)          tile_route_2.rst
tile-r11  tile   a5bf5fc   sign-off, PASS   +0.015 s  0.000     +0.075 s  0         0      350,847 (58.0%)  tile_eco_1.rst
top-r8    top    04f8ba8   sign-off         +0.739 s  0.000     -0.057 s  0         0      367,980 (53%)    top_route_2.rst
top-r8b   top    04f8ba8   final report     +0.808    0.000     +0.078 f  0         -      -                top_route_2.rst
top-r8d   top    4a62315   final report     +0.723    0.000     +0.067 f  0         -      -                top_route_2.rst
top-r9    top    a5bf5fc   sign-off, part   +0.726    0.000     +0.089 f  0         -      (52.9%)          top_route_2.rst
top-r10   top    fd59dbb   sign-off, OPEN   +0.688 s  0.000     +0.038 s  0         0      371,126 (52.9%)  top_route_2.rst
clean-2   tile   535441b   sign-off, PASS   +0.015 s  0.000     +0.075 s  0         0      350,847 (58.0%)  clean_build_2.rst
clean-2   top    535441b   sign-off, OPEN   +0.688 s  0.000     +0.038 s  0         0      371,126 (52.9%)  clean_build_2.rst
top-r11   top    3540161   sign-off, part   +0.402 s  0.000     +0.034 s  0         -      367,327 (53.5%)  top_route_3.rst
top-r12   top    87b2483   sign-off, part   +0.395 s  0.000     +0.041 s  0         -      367,331 (53.5%)  top_route_3.rst
clean-3   tile   87b2483   sign-off, PASS   +0.015 s  0.000     +0.075 s  0         0      350,847 (58.0%)  clean_build_3.rst
clean-3   top    87b2483   sign-off, OPEN   +0.395 s  0.000     +0.041 s  0         0      367,331 (53.5%)  clean_build_3.rst
tile-r13  tile   d2aa0c3   final report     -0.09     -0.20     -         0         -      -                power_1.rst
tile-r15  tile   d2aa0c3   sign-off, part   -0.279 s  -0.279 s  -         0         0      -                power_1.rst
tile-r16  tile   f44c55d   sign-off, FAIL   +0.156 s  0.000     +0.079 s  0         0      325,964          power_1.rst
top-t1    top    d2aa0c3   sign-off, part   +0.089 s  0.000     +0.012 s  0         -      -                power_1.rst
top-t2    top    f44c55d   sign-off, part   +0.399 s  0.000     +0.001 s  0         -      -                power_1.rst
tile-r17  tile   4e8f119   sign-off, PASS   +0.051 s  0.000     +0.084 s  0         0      317,262 (55.2%)  power_1.rst
top-r17   top    4e8f119   sign-off, OPEN   +0.191 s  0.000     +0.048 s  0         0      339,204 (52.3%)  power_1.rst
top-r18   top    f05a6de   sign-off, part   +0.029 s  0.000     +0.022 s  0         -      319,028          power_2.rst
top-r19   top    05d7b59   sign-off, part   -0.139 s  -         +0.040 s  0         -      323,290          power_2.rst
top-r20   top    722034a   sign-off, part   +0.387 s  0.000     +0.058 s  0         -      323,241          power_2.rst
tile-t1   tile   941a03d   sign-off, part   -0.310 s  -2.734 s  +0.084 s  0         -      -                power_3.rst
top-t3    top    112e1a9   sign-off, part   -0.035 s  -0.035 s  +0.058 s  0         -      -                power_3.rst
tile-s1   tile   2404188   sign-off, part   -0.111 s  -0.151 s  +0.065 s  -         -      321,107          spares_1.rst
top-s1    top    2404188   sign-off, part   +0.350 s  0.000     +0.041 s  -         -      326,411          spares_1.rst
tile-s2   tile   2d6edcd   sign-off, part   +0.006 s  0.000     +0.066 s  0         0      321,884 (55.7%)  spares_1.rst
top-s2    top    1adec99   sign-off, part   +0.144 s  0.000     +0.047 s  0         0      327,327 (52.4%)  spares_1.rst
top-s3    top    17dbb62   sign-off, part   +0.121 s  0.000     +0.071 s  0         0      326,648 (52.4%)  spares_1.rst
fill-t1   tile   56a9aba+  sign-off, PASS   +0.051 s  0.000     +0.084 s  0         0      317,262 (55.2%)  fill_1.rst
fill-t2   top    56a9aba+  sign-off, FAIL   +0.387 s  0.000     +0.058 s  0         6      324,079 (52.3%)  fill_1.rst
tile-m1   tile   e2b5799   sign-off, part   -0.232 s  -         -         0         -      -                fill_1.rst
clean-5   tile   30d536a   sign-off, PASS   +0.006 s  0.000     +0.066 s  0         0      321,884 (55.7%)  clean_build_6.rst
rec-6     tile   ae86316   sign-off, PASS   +0.006 s  0.000     +0.066 s  0         0      321,884 (55.7%)  clean_build_6.rst
rec-6     top    ae86316   sign-off, FAIL   +0.121 s  0.000     +0.071 s  0         0      326,648 (52.4%)  clean_build_6.rst
fix-ir-1  top    ae86316+  floorplan        -         -         -         -         -      -                fill_1.rst
fix-ir-2  top    f4747b0   sign-off, part   -         -         -         0         -      -                fill_1.rst
clean-6   tile   f4747b0   sign-off, PASS   +0.006 s  0.000     +0.066 s  0         0      321,884 (55.7%)  clean_build_6.rst
clean-6   top    f4747b0   sign-off, PASS   +0.121 s  0.000     +0.071 s  0         0      326,648 (52.4%)  clean_build_6.rst
dev-1     tile   23fee1e   sign-off, FAIL   +0.126 s  0.000     +0.060 s  0         0      315,030          fill_2.rst
dev-1     top    31b345f+  sign-off, part   +0.662 s  0.000     +0.062 s  0         -      -                fill_2.rst
dev-2     tile   29a55e9   sign-off, PASS   +0.178 s  0.000     +0.063 s  0         0      317,103          fill_2.rst
dev-2     top    29a55e9   sign-off, FAIL   +0.447 s  0.000     +0.086 s  0         1      324,320          fill_2.rst
dev-3     top    cbfc9d9   sign-off, part   +0.483 s  -         +0.084 s  0         -      -                fill_2.rst
dev-4     top    5e82598   sign-off, part   +0.474 s  -         +0.077 s  0         -      -                fill_2.rst
clean-7   tile   5e82598   sign-off, PASS   +0.178 s  0.000     +0.063 s  0         0      317,103 (55.9%)  clean_build_7.rst
clean-7   top    5e82598   sign-off, PASS   +0.474 s  0.000     +0.077 s  0         0      324,306 (52.4%)  clean_build_7.rst
dev-5     top    7fd84d8   sign-off, part   +0.598 s  -         +0.079 s  0         -      -                fill_2.rst
base-8    top    acca1e4   fill, own        -         -         -         0         -      -                antenna_1.rst
dev-6     tile   a26f20c   sign-off, PASS   +0.253 s  0.000     +0.058 s  0         0      319,620          antenna_1.rst
dev-6     top    a26f20c   sign-off, PASS   +0.523 s  0.000     +0.056 s  0         0      342,930          antenna_1.rst
dev-7     top    -         fill, own        -         -         -         0         -      -                antenna_1.rst
dev-8     tile   472d5a8   sign-off, PASS   +0.178 s  0.000     +0.063 s  0         0      317,103 (55.9%)  antenna_1.rst
dev-8     top    472d5a8   sign-off, PASS   +0.550 s  0.000     +0.074 s  0         0      341,650 (52.4%)  antenna_1.rst
========  =====  ========  ===============  ========  ========  ========  ========  =====  ===============  =======================

Marks: ``i`` hold with ideal clocks before the clock tree; ``t`` overflow of a
trial global route without a clock tree; ``s`` read by the sign-off
command on the extracted layout; ``f`` the flow's extraction, one corner a
session, at the worst SRAM input (the flow adds 0.10 ns of hold uncertainty
there, which this figure leaves out). Rows top-p1 to top-r7 use an early
abstract or an earlier view of the tile, so figures that cross into a tile
are estimates. Run tile-t1 is commit 941a03d with ``power_3_trial.diff``
applied, and run top-t3 commit 112e1a9 with ``power_3_top_trial.diff``;
neither trial was adopted. Runs fill-t1 and fill-t2 ran the fill stage of
the working tree between 56a9aba and a94bc01 on the layouts of run
clean-4, and fix-ir-1 commit ae86316 with one TopMetal2 obstruction for
each fill square in the tile's abstract (not adopted). Run tile-m1 is the
tile of the release attempt at e2b5799, with a flow margin on the clocked
outputs (reverted at 24df92f). The sign-off of rec-6's top failed on its
drop check alone (a supply strap cut, fixed at f4747b0); fix-ir-2 checked
the straps at the top's floorplan and passed sign-off's routing check, and
was stopped once clean-6's drop check had passed. Runs dev-1 to dev-4 are
development builds of release 1.4. Dev-1 rebuilt both levels in the
working checkout (the top at 31b345f with the dev-1 tile) and ran a subset
of the top's sign-off; its tile failed the record check alone, whose
figures had moved. Dev-2 built both levels from an empty build folder at
29a55e9 and recorded both levels' figures with ``--record``; its top failed
the die's Metal5 maximum (one DRC item), and its fill was then redone with
the Metal5 spacing of 6d03f92 for the own checks. Dev-3 and dev-4 rebuilt
the top alone over dev-2's tile and ran sign-off's parasitics, slack and
clocks checks and ``check-fill-timing``; dev-5 did the same over dev-2's
tile with views rewritten at 7fd84d8, and ran the hand-off. Run base-8
rebuilt release 1.4's layouts at acca1e4 (same flow inputs as 5e82598) for
the own antenna check alone. Dev-6 built both levels from an empty build
folder on the files of a26f20c (diodes at the tile's pins) and ran both
levels' sign-off with ``--record``; its top failed the own clock check
alone (top spread 0.533 ns). Dev-7 rebuilt the top alone over dev-6's tile
on the working tree of 472d5a8's top scripts and ran the own antenna check.
Dev-8 built release 1.5 at 472d5a8 with base-8's tile synthesis reused; its
top's sign-off ran with ``--record``.

Other records
=============

The following records hold analyses, proofs and verification runs that
changed no layout.

=============  =====================================================================  ====================
Record         Content                                                                File
=============  =====================================================================  ====================
correlation-1  The flow's hold and clock figures against sign-off, and the ECO's fix  correlation_1.rst
bench-m1       Mutant survivors against legal inputs, and requests that meet          mutants_1.rst
mutants-p      The top's mutant draw at patience 16 and 64                            mutants_2.rst
mutants-f1     Module-level proofs of mutant survivors 1 and 9                        mutants_formal_1.rst
handoff-1      Hand-off views of tile-r11 and top-r10 in plain OpenSTA                handoff_1.rst
clean-1        Clean-clone rebuild of both levels at fd59dbb                          clean_build_1.rst
clean-2        Clean-clone make signoff at 535441b                                    clean_build_2.rst
clean-3        Clean-clone make signoff and make views at 87b2483 (release 1.1)       clean_build_3.rst
clean-4        Clean-clone make signoff and make views at 941a03d (release 1.2)       clean_build_4.rst
outline-1      Every GDS shape inside the outline: fails on 1.0, passes on top-r11     outline_1.rst
supply-1       The top's static drop with the supply held only at the strap ends      supply_1.rst
handoff-2      Antenna areas, sign-off's corner parasitics and shift Liberty          handoff_2.rst
formal-g1      Release 1.2 clock gating against release 1.1, six units by induction   formal_gating_1.rst
spares-1       Spare cells at both levels: placement, count, reach, power and skew    spares_1.rst
fill-1         Metal and Activ fill, density, keep-outs and timing with fill          fill_1.rst
clean-6        Clean-clone make signoff and make views at f4747b0 (release 1.3)       clean_build_6.rst
fill-2         Tile outputs at their pins, timing and clocks with fill                fill_2.rst
clean-7        Clean-clone make signoff and make views at 5e82598 (release 1.4)       clean_build_7.rst
=============  =====================================================================  ====================
