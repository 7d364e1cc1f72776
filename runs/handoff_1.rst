.. ==========================================================================
.. handoff_1.rst   Hand-off views of tile-r11 and top-r10
.. ==========================================================================

=================================================
handoff-1: hand-off views of tile-r11 and top-r10
=================================================

The hand-off views were built by ``make handoff`` from the signed-off tile
(tile-r11, the ECO variant) and the top of run top-r10, with
``HANDOFF=build/handoff_dev`` and ``TOP_RESULTS`` pointed at top-r10's
results. The whole target took 8.5 minutes on two threads and ended without
error. ``make views`` runs the same target once the tile's views and the
top's final stage are built; it was not run here, since from this build
folder it would rebuild both levels first.

1. Views
========

Every view is rebuilt from the final databases by the scripts in
``flow/handoff``. Nothing is copied from a flow run except the GDS and the
tile's abstract. The following table gives what each file holds.

==================================  ========================================================================
File                                Content and origin
==================================  ========================================================================
``LEVEL.gds``                       Copy of ``6_final.gds`` (the tile's ECO variant).
``vsa_tile.lef``                    The tile's abstract from ORFS's generate_abstract (``make tile-views``),
                                    the one the top was built and signed off with.
``vsa_top.lef``                     The top's abstract by ``abstract.tcl``: signal pins and Metal1 to
                                    Metal5 obstructions from OpenROAD, supply pins on TopMetal1 and
                                    TopMetal2 written from the power grid.
``LEVEL.v``                         ``write_verilog`` of ``6_final.odb`` by ``netlist.tcl``, antenna diodes
                                    included, fill and tap cells left out.
``LEVEL_CORNER.spef``               OpenRCX extraction by ``extract.tcl``: the kit's fitted rules, scaled
                                    at slow and fast (section 2).
``LEVEL_MODE_CORNER.sdc``           Stand-alone constraints of mode func or shift by ``sdc.tcl``
                                    (section 3).
``LEVEL_CORNER.lib``                ``write_timing_model`` by ``liberty.tcl``, one session a corner, func
                                    constraints of that corner without driving cells, propagated clocks.
                                    Libraries ``vsa_tile_slow`` to ``vsa_top_fast``.
==================================  ========================================================================

LEVEL is ``vsa_tile`` or ``vsa_top``, CORNER is ``slow``, ``typ`` or
``fast``. The top's sessions read the tile's hand-off Liberty of their own
corner and no other. Logs and the plain OpenSTA reports are in
``build/handoff_dev/work``.

Two flow files could not serve as they stand. ORFS's ``6_final.v`` leaves
out the antenna diodes (897 in the tile, 164 in the top) whose pins the
extraction loads, and the first plain OpenSTA session on it failed with
5,858 warnings, 897 of them one for each missing diode::

    Warning 1648: vsa_tile_slow.spef line 71352, instance ANTENNA_6:A not found.

The netlist is therefore written again from the database. Its cell counts
equal ``6_final.v``'s except for the diodes. OpenROAD's bloated abstract,
as ORFS writes it, covers every occupied layer of the top with one
obstruction the size of the block.
On TopMetal2, the top layer, that buries the supply straps, which are the
top's supply pins, with no way in. Its supply pins also carried edge
pieces on Metal1, Metal5 and TopMetal1 (68, 18 and 139 shapes for VDD).

2. Parasitics
=============

No true corner extraction is available for the kit. Its OpenRCX rules
(``IHP_rcx_patterns.rules``, byte for byte the platform's
``rcx_patterns.rules``) were fitted to a reference extractor and hold one
nominal model. The platform's ``setRC.tcl`` gives one set of layer values
for estimates. The kit also ships min, nom and max rule sets made with
Magic, but on the tile their nominal set reads 473.6 pF of total
capacitance against 173.1 pF from the fitted rules, so they cannot be used
directly.

The nearest honest method was taken. Typical is the fitted extraction,
identical to ORFS's ``6_final.spef`` apart from the header, with the same
totals as sign-off's typical SPEF. Slow and fast are that extraction scaled by ``adjust_rc`` by
the spread of the Magic sets on the same layout, max over nom and min over
nom, computed by ``rc_spread.py`` at every build. The following table gives
the factors of this build.

=====  ======  ==========  ================  ====================
Level  Corner  Resistance  Ground capacit.   Coupling capacitance
=====  ======  ==========  ================  ====================
tile   slow    1.0253      1.1411            1.1059
tile   fast    0.9747      0.8635            0.8921
top    slow    1.0473      1.1342            1.1067
top    fast    0.9527      0.8681            0.8885
=====  ======  ==========  ================  ====================

Sign-off scales the same nominal extraction by 1.12 and 0.88 in
capacitance alone (the ``C_UNIT`` of its corner SPEF files) and keeps the
resistance. Against sign-off's slow corner, the hand-off's has 2.5% (tile)
and 4.7% (top) more resistance, 1.4 to 2.1 points more ground capacitance
and 1.3 to 1.4 points less coupling capacitance.

3. Constraints
==============

The project's SDC counts every port budget from the mean clock arrival at
the registers, through a reference pin that the sign-off tool's helper
picks. ``sdc.tcl`` loads the final database at one corner with its SPEF,
sources the project's SDC of the mode, writes it with ``write_sdc`` and
turns each budget against a reference pin into a plain delay: the budget
plus the reference register's clock arrival for an input, less it for an
output, the late arrival for ``-max`` and the early one for ``-min``. The
values therefore hold at that corner only, and each file names its
reference registers and their arrivals in its header, for example::

    #   clk      u_fold.last_line[14]$_DFF_P_/CLK             early 4.1219 ns, late 4.5558 ns
    #   reg_clk  u_regs.hold_wdata[18]$_DFFE_PP_/CLK          early 0.6890 ns, late 0.7615 ns

None of the twelve files sources a script or names a reference pin.
The resolution was checked once on the tile, mode func at the slow corner:
the setup and hold slack at each of the 779 ports agreed within 0.04 ps
between the project's SDC and the written one. Exceptions keep their values
but not their comments, and the header points to the project's SDC for the
reasons.

4. Plain OpenSTA on the hand-off views
======================================

``make handoff`` ends by reading each level's hand-off netlist, the Liberty
of one corner (standard cells, SRAMs and the tile's hand-off view at the
top), its SPEF and its SDC in a plain ``sta`` session
(``flow/handoff/sta.tcl``), for every mode at the slow and fast corners.
A warning while reading, or a loaded net without parasitics, fails it.
Every session read cleanly. Drivers without parasitics were only those
that drive nothing (561 at the top: the tree's dummy loads and the
reserved residue bits). The following table compares the worst slack with
sign-off. The last column is the same plain session on sign-off's
parasitics (capacitance times 1.12 or 0.88), the tile views that sign-off
read, and constraints resolved on those parasitics.

=====  =====  ==================  ==============  ===============  ===================
Level  Mode   Check               Hand-off views  Sign-off         Sign-off's inputs
=====  =====  ==================  ==============  ===============  ===================
top    func   setup, slow         +0.6878 ns      +0.688 ns        +0.6877 ns
top    func   hold, fast          +0.0374 ns      +0.038 ns        +0.0377 ns
top    func   hold, slow          +0.1880 ns      +0.186 ns        +0.1861 ns
top    func   setup, fast         +3.3370 ns      +3.333 ns        +3.3325 ns
top    shift  setup, slow         +23.6179 ns     +23.623 ns       +23.6235 ns
top    shift  hold, fast          +0.0374 ns      +0.038 ns        +0.0377 ns
tile   func   setup, slow         -0.0037 ns      +0.015 ns        +0.0151 ns
tile   func   hold, fast          +0.0752 ns      +0.075 ns        +0.0755 ns
tile   shift  recovery, slow      +10.1448 ns     +10.152 ns       +10.1518 ns
tile   shift  hold, fast          +0.0752 ns      +0.075 ns        +0.0755 ns
=====  =====  ==================  ==============  ===============  ===================

Sign-off's figures are from runs top-r10 and tile-r11. With sign-off's
inputs the plain session repeats every sign-off figure to 0.1 ps, so the
netlist, the written constraints and the reading of the SPEF add nothing.
The differences in the hand-off column come from the parasitics alone.
Swapping the hand-off tile views for sign-off's left every top figure
unchanged.

At the top, the worst setup path (SRAM ``u_loader.g_bank[1]`` read data
into ``u_loader.capture[1][22]``) arrives 11.3 ps later on the hand-off
parasitics, and its capture clock 11.4 ps later, so the slack stays. The
worst hold path (``hit_ready`` into ``u_score.transfer``) loses 0.3 ps.

The tile's worst setup path, ``res_code_in[0]`` into
``g_pe[0].u_pe/emission_q[7]``, misses by 3.7 ps on the hand-off views,
against +17.9 ps at sign-off. The ground capacitance costs it. With the
hand-off's capacitance factors and no added resistance the path reads
-4.0 ps, and with the added resistance and sign-off's capacitance
+19.7 ps::

    g_pe[0].u_pe/emission_q[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.2457    9.2494   -0.0037 (VIOLATED)
    par_data_out[114] (output)                                 2.7938    2.7782    0.0156 (MET)

The tile's margin at the slow corner is thus smaller than the difference
between two reasonable readings of the kit's corner spread. In the top the
hand-off tile views cost paths at the tile pins up to 0.30 ns at the slow
corner against the views that the top was built with (tile-to-tile setup
+1.733 ns against +2.031 ns on the same parasitics), since those were
characterized on the nominal extraction at every corner. The least slack
at a tile pin stays 0.974 ns for setup (slow) and 0.227 ns for hold
(fast, ``u_tile_0/ret_data_out[33]``).

5. Abstracts
============

The tile's abstract has its 777 signal pins on Metal3, Metal4 (``clk``) and
Metal5, one obstruction over the whole tile on each of Metal1 to Metal5,
and VDD and VSS as its eight TopMetal1 straps each. The tile holds no
TopMetal2. Its abstract also has a TopMetal1 obstruction over the whole
tile, which covers those straps. The top joins them from TopMetal2 through
TopVia2, as its grid does, so this abstract is handed over as the top used
it.

``abstract.tcl`` writes the top's abstract from OpenROAD's
``write_abstract_lef -bloat_occupied_layers``. It replaces the supply pins
by the top's own TopMetal1 and TopMetal2 straps (VDD 94 and 15 shapes, VSS
95 and 16), drops the obstructions on TopMetal1 and TopMetal2, and blocks
TopMetal1 only over the six tiles, whose abstracts hold TopMetal1. It stops
if a signal net uses TopMetal or a supply strap lies over a tile. All 230
signal pins are on the west edge on Metal3. The obstructions on Metal1 to
Metal5 reach from y = -0.63 to 896.49 um, past the outline of 895.86 um,
because the grid's edge rails and their via stacks stand across the die's
south and north edges. Neither abstract carries antenna values.

6. Pin order tables
===================

``make pin-tables`` writes ``doc/pins_tile.rst`` and ``doc/pins_top.rst``
with ``scripts/pin_order.py`` from the two abstracts. The committed tables
come from this build's abstracts (SHA-256 014c850da0f9 for the tile,
26b226c3e322 for the top). Every tile pin on the west edge has its partner
at the same offset on the east edge.

7. Checks seen to fail
======================

The plain OpenSTA step failed on ORFS's ``6_final.v`` (section 1). With one
net's parasitics removed from a copy of the tile's fast SPEF it failed
again::

    Unannotated nets: 1 _53_/Y
    make: *** [flow/handoff/Makefile.inc:167: handoff-sta] Error 1

8. Open
=======

- The tile misses setup by 3.7 ps at the slow corner on the hand-off
  parasitics (section 4). Sign-off passes it on its own corner scaling.
- The slow and fast SPEF files are scaled nominal extractions, not corner
  extractions, and the scaling differs from sign-off's.
- The Liberty views are written with the func constraints. With
  ``scan_en`` and ``test_mode`` held at 0, the top's view has no arc at
  those two ports. The tile's view lacks five arcs of the views written in
  the flow's merged mode: setup and hold at ``scan_en_in`` and
  ``test_mode_in``, and setup at ``rst_port_n_in``.
- ``make views`` was not run from a clean checkout, and ``build/handoff``
  was not written. The views come from top-r10, not from a ``build/top``
  of the same commit.
