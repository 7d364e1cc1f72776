.. ==========================================================================
.. antenna_1.rst   Antenna ratios in the GDS at the hardened blocks' pins
.. ==========================================================================

==========================================================
antenna-1: antenna ratios in the GDS at the blocks' pins
==========================================================

Sign-off's antenna check runs the router's ``check_antennas``, which reads
the kit's abstracts: it sees neither the metal nor the gates inside an SRAM
or a tile, and takes a driver's diffusion as a protection for the whole net.
The kit's KLayout deck ``antenna.drc`` (IHP SG13G2 rule deck, section 7.1
of the kit's rules, rules Ant.a to Ant.i) measures the GDS with everything
inside the blocks, but it too counts any diffusion on a net as a diode for
every layer. During manufacture a driver or diode protects a gate only from
the metal level at which it is joined to it. This record covers the check
that measures that (``scripts/antenna_strict.py``), the faults it found in
the layout of release 1.4, the diodes that fix them, and the attempt whose
tile change moved the top's clock tree. The runs are base-8 (release 1.4's
layouts rebuilt), dev-6 and dev-7 (development builds) and dev-8, whose
layouts are those of release 1.5.

1. The check
============

``scripts/antenna_strict.py`` writes a copy of the kit's ``antenna.drc``
into its work folder at run time and makes four edits, each of which must
match the deck's text exactly once (else the check fails):

- each layer's ratio is computed with the diffusion that is joined to the
  gate through that layer and the ones below it, and the layer's metal or
  via area counts only while none over 0.16 um2 is joined;
- every net is then held to the limits without a diode: 200 for the
  cumulative metal ratio (rule Ant.b) and 20 for the cumulative via ratio
  (Ant.d), the limits of the technology LEF's ``ANTENNACUMAREARATIO``;
- the copy reads the kit's rule values from the kit's folder.

KLayout then reads the level's final GDS with its whole hierarchy, and the
check fails on every item of the report. The cumulative rules report a gate
once for each layer from the first that breaks the limit upwards; the check
prints one line a gate with its first rule, its highest cumulative ratio
and the ratio of each layer, and the cell at that place. ``make signoff``
runs it on both levels as the own check ``check-antenna``
(``scripts/checks.mk``), on four threads.

``make test`` runs ``tests/antenna/selftest.py``, which generates three
layouts of one 0.04 um2 gate whose polysilicon reaches a 100 um2 Metal1
plate (ratio 2,500): bare, the plate joined to 1 um2 of diffusion on
Metal1, and the same diffusion joined only through Via1 and Metal2. The
check must fail the first and third and pass the second, and the kit's
deck as installed must pass the third. On this machine each verdict came
out as expected (12 s)::

    antenna selftest bare: expected FAIL, got FAIL (1 gates listed) ok
        Ant.b_Metal1 at (0.10, 0.10) in antenna_test: cumulative 2500.0 (m1 2500.0); 7 rules
    antenna selftest joined: expected PASS, got PASS (0 gates listed) ok
    antenna selftest high: expected FAIL, got FAIL (1 gates listed) ok
        Ant.b_Metal1 at (0.10, 0.10) in antenna_test: cumulative 2500.0 (m1 2500.0, v1 1.0); 7 rules
    antenna selftest high, kit deck: expected 0 items, got 0 ok
    antenna selftest: PASS, 4 verdicts as expected

2. Release 1.4: run base-8
==========================

The checkout at acca1e4, whose flow inputs are those of release 1.4 (run
clean-7, 5e82598; the commits between change documents, the model and
``signoff/pending`` only), ran ``make -k top-fill CORES=14`` on an empty
build folder from 02:02:52 to 03:05:47 on 2026-12-27, ending with exit
status 0. The check then read both final GDS files:

=====  ======  ========  ================================================
Level  Result  Time      Items
=====  ======  ========  ================================================
Tile   pass    5.1 min   none (two threads)
Top    fail    22.9 min  10 gates on 5 nets, 48 items (four threads)
=====  ======  ========  ================================================

Each of the five nets reaches two gates inside an SRAM, at the same ratio:

=================================================  ==================  ==========  =======================================
SRAM (gates at)                                    First rule          Cumulative  Ratio by layer (the larger ones)
=================================================  ==================  ==========  =======================================
``u_loader.g_bank[0]`` (2036.08, 744.36)           Ant.b_Metal4        248.0       Metal2 71.9, Metal4 173.0
``u_loader.g_bank[2]`` (2036.08, 149.69)           Ant.b_Metal4        245.3       Metal2 70.4, Metal4 173.0
``u_loader.g_bank[3]`` (2830.56, 154.14)           Ant.b_Metal2        226.3       Metal2 225.3
``u_fold.g_bank[1].g_half[1]`` (1061.09, 207.77)   Ant.b_Metal2        208.7       Metal2 207.8
``u_fold.g_bank[0].g_half[1]`` (1311.49, 719.88)   Ant.b_Metal4        205.5       Metal2 78.4, Metal3 111.2, Metal4 14.9
=================================================  ==================  ==========  =======================================

The gates lie inside the SRAMs, above their address pins; the ratio of
about 70 on Metal2 at the first two is the SRAM's own wire (its abstract
gives ``ANTENNAMAXAREACAR`` up to 82.4 on an address pin of the two-port
SRAM, 41% of the limit), and the top's wire adds the rest before the driver
joins on a higher layer. The release 1.4 top had diodes only beside the
gates that the tiles drive (73); nothing protected an SRAM input.

3. The diodes (run dev-6)
=========================

The first fix (a26f20c) gave every input of a hardened block a diode beside
its pin and one beside each gate that a block drives, with a slot search of
its own (``flow/common/diodes.tcl``) that puts each diode in the free sites
nearest to its point without moving a placed cell:

- the tile: a diode fixed beside each of its 388 input pins after global
  placement (legalization moves the placed cells off, 6.5 um median from
  the pin, 8.4 um at most), and the 778 diodes beside the gates of its
  inputs and the drivers of its outputs in the nearest free sites before
  global routing (5.0 um median, 48 um at most);
- the top: a diode fixed beside each of the 2,568 SRAM input pins and each
  of its 123 input ports after global placement (8.3 um median from the
  pin, 14.8 um at most), and 672 beside the gates that a tile or SRAM
  drives and the gates and drivers of its ports before global routing.

The working checkout (the files of a26f20c) ran ``make -k top-fill
CORES=14`` on an empty build folder from 02:21:58 to 03:42:21. The antenna
check passed at both levels, with no item (top 24.9 min, tile 7.9 min).
Both levels' sign-off (``--record``) passed: the tile (03:20 to 03:39)
with setup +0.253 ns, hold +0.058 ns and 6.053 mW against release 1.4's
+0.178 ns, +0.063 ns and 5.858 mW, the top (03:42 to 04:40, 30 checks)
with setup +0.523 ns, hold +0.056 ns and 49.49 mW, DRC clean with the
density deck.

The top's clock tree did not take it. The own ``check-clock-tree`` on the
top's sign-off netlists gave the top's registers a spread of 0.533 ns at
slow (4.446 to 4.979 ns) against the top's share of 0.45 ns; fast 0.274 ns
passed. The flow's own figure at the clock-tree stage had been 0.284 ns,
against release 1.4's 0.198 ns. ``flow/top/post_cts.tcl`` pads every gated
group of the top toward the latest group's mean; with the new tile views
the latest was ``u_boundary_gate``, 3.157 ns, 96 ps later than in release
1.4, and 316 pads went in (276 in release 1.4). After routing the boundary
registers came out the earliest (4.446 ns) and the padded leaves of
``u_score.g_entry[12]`` and ``g_entry[10]`` the latest (4.95 to 4.98 ns):
the placement estimate had read the boundary group's tree slow.

4. The top's diodes alone (run dev-7)
=====================================

Run dev-7 kept dev-6's tile and placed every top diode after the clock tree
in the nearest free sites (SRAM pins 9.1 um median from the pin, 22.4 um at
most). Its clock-tree stage padded toward the same 3.157 ns and read a top
spread of 0.335 ns, so the top's diodes did not cause the spread; the tile's
views did, through the top's placement. Run dev-7 went on to its fill
(03:56:51 to 04:29:25) and its top passed the antenna check with no item
(26.3 min on four threads), as dev-6's had with the diodes fixed at
placement; no sign-off ran on it.

5. Release 1.5 (run dev-8)
==========================

Release 1.5 keeps the tile's flow of release 1.4 and the top's diodes of
dev-7 (472d5a8). A checkout of 472d5a8, its build folder holding run
base-8's tile, ran ``make -k top-fill CORES=14`` from 03:57:21 to 05:17:59,
ending with exit status 0: the tile's synthesis was up to date, and every
later stage of both levels ran again, since ``flow/common`` had changed.
The tile's placed, clock-tree and final databases (base, ECO and fill
variants) equal base-8's byte for byte, and so do the top's placed and
clock-tree databases: the flow repeated release 1.4 up to the new diodes.
The top's antenna stage placed 3,363 diodes, 8.1 um from their points at
the median and 45.4 um at most (the SRAM pins' 9.1 and 22.4 um, the input
ports' 23.4 and 41.1 um, from the same slot search run on the identical
clock-tree database of base-8); with the router's repair the top holds
3,376.

Sign-off and the own checks then ran one by one in the same checkout:

==================================================  ===================  ======================
Run                                                 Time                 Verdict
==================================================  ===================  ======================
``signoff run signoff/vsa_tile.toml -j 6``          04:51 to 05:08       PASS, 30 checks
``signoff run signoff/vsa_tile.toml --release``     05:11 to 05:29       PASS, 30 checks
``signoff run signoff/vsa_top.toml --record``       05:18 to 06:10       PASS, 30, record N/A
``signoff run signoff/vsa_top.toml --release``      06:12 to 07:03       PASS, 31 checks
``make check-antenna``                              05:18 to 05:49       pass at both levels
``make check-clock-tree``                           05:27 (3.5 min)      pass at slow and fast
the other own checks of ``make checks``             05:30 to 05:49       pass
``make check-fill-timing``                          06:12 to 06:34       pass at every level
==================================================  ===================  ======================

The antenna check found no item at either level (tile 6.2 min, top
24.3 min, four threads each; ``runs/antenna1_excerpt.txt`` holds the check's
lines of base-8 and dev-8). The own figures:

==========================================  ======================================  =========================
Figure                                      Release 1.4 (clean-7)                   Release 1.5 (dev-8)
==========================================  ======================================  =========================
Top setup, func slow (sign-off)             +0.474 ns                               +0.550 ns
Top hold, fast (sign-off)                   +0.077 ns                               +0.074 ns
Power, top with six tiles (sign-off)        48.01 mW                                48.01 mW
Top cell area (sign-off)                    324,306 um2                             341,650 um2
Top wire length (sign-off)                  1,896,377 um                            1,908,648 um
Top IR drop, VDD / VSS (sign-off)           0.273% / 0.291%                         0.273% / 0.291%
Die Metal5 density (sign-off DRC)           55.23%                                  55.13%
Flat setup, func slow                       +0.507 ns                               +0.580 ns
Flat hold, fast                             +0.068 ns                               +0.072 ns
Top register spread, slow / fast            0.441 / 0.252 ns                        0.416 / 0.245 ns
Insertion delay, slow                       4.943 ns                                4.968 ns
Top mean against the tiles' mean, slow      0.040 ns                                0.037 ns
Grounded fill: top setup / hold             +0.366 / +0.102 ns                      +0.380 / +0.087 ns
Grounded fill: flat setup / hold            +0.352 / +0.093 ns                      +0.328 / +0.087 ns
Grounded fill: insertion, top spread        5.029 / 0.336 ns                        5.058 / 0.313 ns
Top hold buffers                            5.21%                                   5.12%
Placed cells, both levels (own)             133,608                                 133,601
Antenna diodes, top                         161                                     3,376
Mutants, top, all modules                   26 of 30                                26 of 30
==========================================  ======================================  =========================

The tile's figures are release 1.4's to the last digit (sign-off setup
+0.178 ns, hold +0.063 ns, 5.858 mW). The top's placed cells fell by seven
(13,301), as the routing and its repair changed; the diodes count apart.
The top's setup gained 76 ps and its register spread fell by 25 ps with
the new routes, and its hold lost 3 ps.

The picture ``runs/antenna_sram_pin.png`` shows the diode of
``u_loader.g_bank[0]``'s ``A_ADDR[5]`` (the net at 248.0 in release 1.4),
9 um below the SRAM's edge, drawn from dev-8's final GDS with ``L`` the
kit's ``sg13g2.lyp``::

    klayout -zz -rd gds=build/top/results/ihp-sg13g2/vsa_top/fill/6_final.gds \
        -rd image=runs/antenna_sram_pin.png -rd layers=$L -rd size=1000x600 \
        -rd box=2016,680,2056,704 -rd show=1/0,8/0,10/0,19/0,30/0,189/0 \
        -rd mark=2034.72,687.96,2036.16,691.74 -r scripts/layout_image.py

6. Not done
===========

- No clean clone ran ``make signoff`` in one invocation on release 1.5.
- ``make views`` ran afterwards in the same checkout (07:10 to 07:16) and
  failed its slack comparison at the top, as on release 1.4: hold
  +0.0639 ns at fast and +0.3209 ns at slow with the hand-off views against
  sign-off's +0.0737 and +0.2848 ns; the tile within 2 ps
  (``signoff/pending``, row ``make-views``).
- The tile's input pins carry no diode at the pin (section 3 gives the
  attempt and why it is not carried).
- ``flow/common/diodes.tcl`` keeps the procedures that fixed diodes at
  placement in run dev-6; neither level calls them.
