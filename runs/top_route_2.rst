.. ==========================================================================
.. top_route_2.rst   Top rerouted: scan splice, clock aim, lane row, margins
.. ==========================================================================

==========================================================================
top-r8 and top-r9: scan after the tile row, routed clock balance, sign-off
==========================================================================

Run top-r7 (4c0985e) missed four items: its top registers arrived 0.33 ns
after the tiles' at slow, three parameter-SRAM inputs missed hold, its ECO
stalled on ripped-up trunk nets, and the sign-off's equivalence check found
seven tile inputs (``u_tile_0/scan_e_in[0..6]``) driven by the top's scan
segments instead of ``scan_in``. Rather than patching the routed database
again, the flow was changed and rerun from synthesis; on eight threads the
whole top takes about 20 minutes.

Changes, each traced to a report of top-r7 or of a trial below:

- Scan (``flow/top/scan.tcl``). ``scan_in[k]`` drives ``u_tile_0/scan_e_in[k]``
  as the RTL does (through the port buffer that placement inserts); the
  top's ``clk`` flip-flops form seven bands, one a chain, chained west from
  ``u_tile_0/scan_w_out[k]`` to ``scan_out[k]``. The rule that keeps a
  synchronizer's first stage off a chain's end now moves the last flip-flop
  that is no such stage: top-r8 ended chain 7 on ``u_port_reset.stage_q[0]``,
  because the one flip-flop that the old rule moved was itself a first
  stage, and sign-off's crossings check failed on it.
- Clock (``flow/top/post_cts.tcl``). The latency balance aims early by the
  offset that routing added in top-r7 (+0.342 ns slow, +0.130 ns fast,
  measured one corner a session): top-r8 then landed at +0.019 / -0.030 ns.
- Hold at the SRAMs. In top-r8 two SRAM data inputs missed hold on the
  extracted layout (-0.034 ns fast, -0.038 ns slow, flow; -0.057 ns
  sign-off), though repair had left every endpoint 0.10 ns. An SRAM's clock
  pin hangs on a buffer of its own, whose routed wire comes out later than
  its estimate. Repair now counts 0.10 ns more hold uncertainty at the SRAM
  clock pins (flow only; the sign-off SDCs are unchanged). Trial top-r8b
  read +0.078 ns at its worst SRAM input.
- Floorplan (``flow/top/tapcell.tcl``). The clock lane's top row ended at the
  tiles' south edge, so its VSS rail lay half inside the tiles' abstracts:
  six Metal1 shorts in top-r8's sign-off routing check, and that rail, fed
  only from the west, dropped 1.74% (limit 1.5%). The row is cut back to
  5 um west of the first tile.
- Repair margins (``flow/top/config.mk``). A routed register output carried
  326 fF against Liberty's 300 fF in top-r8: repair now aims 20% under the
  load and slew limits.

======  ========  ==============================================  ===================
Run     Commit    What                                            Result
======  ========  ==============================================  ===================
top-r8  04f8ba8   scan splice, clock aim, hold margin 0.10        routed, 0 markers;
                  (tile-r10 views)                                sign-off: 22 pass,
                                                                  failed equiv
                                                                  (pending row
                                                                  stale), crossings,
                                                                  routing, IR,
                                                                  electrical, hold
top-r8b   04f8ba8   top-r8 with SRAM hold uncertainty             SRAM hold +0.078 ns
                                                                  (flow)
top-r8d   4a62315   every fix above (tile-r10 views)              routed, 0 markers
top-r9    a5bf5fc   committed flow from synthesis, tile-r11 views  sign-off stopped
                                                                  in DRC; failed
                                                                  electrical (see
                                                                  below)
top-r10   fd59dbb   top-r9's placement, SRAM output buffers,       see below
                    load and slew repair on the tree
======  ========  ==============================================  ===================

top-r9. Placement: top region 52.9% (target 53%), all 3,324 flip-flops on 8
chains; global route without overflow (19.2% of the resources); hold
repair 369 buffers after the tree and 137 after global routing; detailed
route with 0 markers and 0 antenna violations in 11 minutes on 8 threads.
Clock on the flow's extraction, one corner a session:

================================  ===============  ===============  ======
Figure (flow, top-r9)             Slow             Fast             Limit
================================  ===============  ===============  ======
Tile taps                         3.040-3.087 ns   1.336-1.354 ns   -
Spread of the taps                0.046 ns         0.019 ns         0.1
Top register spread               0.177 ns         0.083 ns         0.2
Top mean minus tiles' mean        -0.039 ns        -0.058 ns        0.2
Worst setup                       +0.726 ns        +3.270 ns        0
Worst hold at an SRAM input       -                +0.089 ns        0
================================  ===============  ===============  ======

The hold figure leaves out the 0.10 ns that the flow adds at the SRAM
clock pins (read -0.011 ns with it).

The tap spread doubled against top-r7 (0.023 ns), as the trunk and tap
buffers lost the lane's top row; it stays within its 0.1 ns share.

The sign-off of top-r9 passed structure, equivalence, crossings, routing,
IR, LVS, gate simulation and slack (hold met at every corner), and failed
two electrical items: an SRAM output (``u_loader.g_bank[1]`` A_DOUT[45],
70.4 fF against 64 fF, its register 230 um away) and a clock gate's enable
(2.99 ns of slew against 2.51, a ``nor4_1`` driving 400 um after the clock
balance moved the gate from beside it). It was stopped in DRC once top-r10
was routed. The project's own checks ran on top-r9's sign-off netlists and
extraction and passed (flat timing in both modes at slow and fast, clock
tree at both corners, hold-buffer area, channel crossings, scan shift of
the routed top: 8 chains, 17,262 flip-flops, 6 release flip-flops held 0
and 1).

top-r10. ``post_cts.tcl`` now buffers every SRAM output whose farthest load
lies beyond 120 um (80 outputs) and runs the load and slew repair again on
the built tree, which resized the one slow driver. From the same placement
it routed with 0 markers; the flow's check at slow then finds no load or
slew violator. Clock on the flow's extraction, one corner a session:

================================  ===============  ===============  ======
Figure (flow, top-r10)            Slow             Fast             Limit
================================  ===============  ===============  ======
Tile taps                         3.043-3.090 ns   1.337-1.355 ns   -
Spread of the taps                0.046 ns         0.019 ns         0.1
Top register spread               0.164 ns         0.088 ns         0.2
Top mean minus tiles' mean        -0.045 ns        -0.059 ns        0.2
Worst setup                       +0.711 ns        +3.254 ns        0
Worst hold at an SRAM input       -                +0.082 ns        0
================================  ===============  ===============  ======

Sign-off of top-r10. The whole run of ``signoff run signoff/vsa_top.toml
--record`` on top-r10 with the tile of tile-r11 ended in SIGNOFF OPEN, 29
checks passed (excerpt in ``top_signoff_r10.txt``): setup +0.688 ns at the
slow corner (an SRAM read into ``u_loader.capture``), hold +0.038 ns at the
fast corner (``hit_ready`` into ``u_score.transfer``), electrical, clocks,
crossings, equivalence, structure, routing, antenna, DRC (58 minutes of the
run), LVS, IR 0.09% on either supply, gate simulation and the tile's level
check. Open is the mutant draw over the whole design: 24 of 30 caught (80%,
bar 85%), the same six survivors as before, listed with their reasons in
``signoff/pending``. The flow of top-r10 ran in ``build/top_r10`` and its
sign-off took that folder with ``-D top_results=...``.
