.. ==========================================================================
.. power_3.rst   Trials of sizing for power and of fewer placement buffers
.. ==========================================================================

=============================================================
power-3: sizing for power (tile-t1) and buffers (top-t3)
=============================================================

Release 1.2 set out to size cells for power where slack allows, for
example with the power recovery of ``repair_timing`` before detailed
routing, keeping setup at least 0 at sign-off, and to remove buffers that
neither timing nor the port rule needs. This record gives one trial of
each on the layouts of release 1.2: run tile-t1 (sections 1 to 3) and a
census of the buffers with run top-t3 (section 4). Neither trial was
adopted; release 1.2 is built without them.

1. Change and expected result
=============================

The flow's ``RECOVER_POWER`` runs ``repair_timing -recover_power`` at global
route, after timing repair. The trial set it to 100 (every path with
positive slack may be slowed). The flow's procedure ``recover_power_helper``
stopped at once::

    [ERROR STA-0103] -scene keyword required with multi-scene analysis.
    Error: global_route.tcl, 121 STA-0103

since it calls ``report_power``, which needs a scene when two corners are
loaded (the tile's flow loads slow and fast). The trial therefore replaced
that procedure from the tile's ``PRE_GLOBAL_ROUTE_TCL`` with one that runs the
same command with the flow's setup margin of 0.1 ns and reports the worst
slack before and after (``power_3_trial.diff``, against 941a03d; the
trial's commit is not on the main branch).

Expected before the run, from the tile's sign-off power of run tile-r17:
the combinational group is 1.217 mW of the tile's 5.657 mW, and the flip-
flops and clock buffers are not sized by this command. A saving of about
0.1 to 0.2 mW a tile (0.6 to 1.2 mW over six) was the most to expect, with
the tile's setup slack of +0.051 ns at sign-off as the risk.

2. Run
======

The tile ran from synthesis to its ECO on six threads, as in release 1.2,
then ``signoff run signoff/vsa_tile.toml --only timing,power`` in a folder
of its own. The flow's lines at global route::

    Sizing for power on 100% of the paths with slack
    worst slack max 0.106
    repair_timing -recover_power 100 -setup_margin 0.1 -verbose
    [INFO RSZ-0141] Resized 643 instances.
    worst slack max 0.059
    worst slack min 0.061

The following table gives the result against run clean-4.

=====================================  =====================  ====================
Figure                                 clean-4 (release 1.2)  tile-t1 (trial)
=====================================  =====================  ====================
Cells resized for power                0                      643 (-0.6% of area)
Setup at global route (flow)           +0.106 ns (trial,      +0.059 ns
                                       before the recovery)
Setup after routing (flow report)      +0.088 ns              -0.237 ns
Setup, func slow (sign-off)            +0.051 ns              -0.310 ns, 26 of
                                                              387 outputs miss
Hold, func fast (sign-off)             +0.084 ns              +0.084 ns
Tile power (sign-off)                  5.657 mW               5.648 mW
Combinational group                    1.217 mW               1.209 mW
=====================================  =====================  ====================

The saving was 0.009 mW a tile (0.16%), 0.06 mW over six, a twentieth of
the expectation. The power recovery kept no margin: it took the worst setup
slack below the 0.1 ns it was given, and detailed routing then took the
port paths out of the tile further. The worst is ``par_data_out[86]``,
whose register drives 170 fF at a slew of 1.08 ns through a
``sg13g2_buf_1`` to the port, 0.31 ns past the port budget; 26 of the
tile's 387 output ports miss, all on ``par_data_out``.

3. Outcome
==========

Not adopted. The flow's power recovery can only size the combinational
cells, about a fifth of the tile's power, and what it found cost more
setup slack than the tile has.
Release 1.2 meets its power goal without it (47.18 mW against 58.2 mW,
run clean-4). A second attempt would have to keep the port paths out of
the recovery (for example with ``set_dont_touch`` on the port drivers) and
give it a margin that covers the change from global to detailed routing;
it was not made. Not checked in this trial: the top, hold at the typical
corner and every check outside ``timing`` and ``power``.

4. Buffers left in the layouts
==============================

Release 1.2 also set out to remove synthesis buffers that neither timing
nor the port rule needs. The following census reads the final databases
of run clean-4 (OpenROAD, every buffer, inverter and delay cell by master
and by the prefix of its instance name, which names the step that put it
in).

========================================  =========  =========  ==================================
Origin (instance name)                    Tile       Top        Step
========================================  =========  =========  ==================================
Port buffers (``input``, ``output``,      776        213        port buffering, the port rule
``scan_port_*``)
Fanout, slew and load (``fanout``,        1,441      136        repair_design (Liberty fanout
``load_slew``, ``max_cap``, ``wire``)                           limit of 8, slew, capacitance)
Placement repair (``place``)              0          2,008      timing-driven global placement
Timing repair (``rebuffer``)              188        0          repair_timing
Hold cells (``hold``)                     528        1,046      hold repair
Clock buffers and pads                    499        1,377      clock tree and balance
SRAM output buffers                       0          70         post-tree script, slew at SRAM pins
Inverters (logic)                         1,839      470        synthesis, part of the logic
All                                       5,271      5,320      of 20,074 and 13,464 placed cells
========================================  =========  =========  ==================================

No synthesis buffer is left at either level: the flow removes them before
placement (``REMOVE_ABC_BUFFERS``, 1,207 in the tile), and every buffer
in the table was put in by a later step for a rule or for timing. The one
group that a step before the final placement left in is the top's 2,008
``place`` buffers, which the timing-driven global placement inserts and
keeps at an overflow of 0.63 and 0.19.

Trial top-t3 (``power_3_top_trial.diff`` against 112e1a9) made those
placement repairs virtual (``GPL_KEEP_OVERFLOW = 0``), so that buffers go
in only at ``repair_design`` on the final placement, and ran the top from
synthesis to GDS on the tile of clean-4, then ``signoff run --only
timing,power``. Expected before the run: up to 2,008 fewer cells if the
final placement needed none of them, and a little less combinational
power.

=====================================  =====================  ====================
Figure                                 clean-4 (release 1.2)  top-t3 (trial)
=====================================  =====================  ====================
Buffers at ``repair_design`` after     91                     2,203
placement
Top cells (fill, taps, diodes out)     13,464                 13,608
Buffers and delay cells                4,850                  4,974
Setup, func slow (sign-off)            +0.387 ns              -0.035 ns
Hold, func fast (sign-off)             +0.058 ns              +0.058 ns
Electrical checks (sign-off)           pass                   5 slew and 2
                                                              capacitance misses
Power, top with six tiles (sign-off)   47.179 mW              47.624 mW
=====================================  =====================  ====================

The final placement needed as many buffers as the placer had kept, and a
few more: the trial had 144 more cells, 0.45 mW more power, missed setup
at ``u_feeder.sram_addr`` and broke the slow corner's slew and
capacitance limits. It was not adopted, and the placement buffers stay.
Not checked in this trial: hold at the typical corner, the own checks,
and every sign-off check outside ``timing`` and ``power``.
