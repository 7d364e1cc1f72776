.. ==========================================================================
.. tile_eco_1.rst   Hold and antenna ECO on the routed tile
.. ==========================================================================

===========================================================
tile-r11: hold and antenna ECO on the routed tile, sign-off
===========================================================

Run tile-r10 (config 2ccbd57) missed two items in its whole sign-off run:
hold by -0.063 ns at the fast corner, in modes func and shift, at three
fold-return inputs (``ret_data_in[22]``, ``[37]``, ``[31]`` into their
``ret_data_out`` registers in the west band), and one antenna net
(``net4629`` on Metal2 at ``g_pe[1].u_pe/param_q[209]`` D, ratio 242.6
against 200). Run tile-r11 is tile-r10 with the scripted ECO of
``flow/tile/eco.tcl`` (``make tile-eco``), committed at a5bf5fc.

Cause. The flow's hold repair after global routing read +0.068 ns at
``ret_data_out[37]``, so these three inputs got no delay cell while 61
neighbours did. On the final layout the flow's own report reads -0.06 ns at
``ret_data_in[22]``, as sign-off does. Two effects nearly cancel there: the
merged SDC keeps the reference register chosen at the clock tree step, which
arrives 13 ps earlier than the one sign-off chooses on the routed layout,
and the flow's nominal-RC extraction reads about 15 ps better than
sign-off's fast corner (capacitance times 0.88). Why global routing read
+0.068 ns was not found: reloading ``5_1_grt.odb`` outside the flow's
session gives -0.03 ns.

ECO. The script loads the base variant's ``6_final`` at the fast corner
alone with the func constraints and the flow's extraction, so a clean build
repeats it. Each endpoint under 0.06 ns of hold gets an
``sg13g2_dlygate4sd3_1`` beside its register (it refuses an endpoint with
less than 3 ns of setup); the antenna gate gets an ``sg13g2_antennanp`` on
its own site, since the flow's diodes for that net stand 30 to 50 um away,
above the layer that breaks the rule. Unchanged cells are locked during
legalization, only the touched nets are rerouted, and antenna repair runs
again after routing (one more diode, beside the new delay cell on
``ret_data_in[22]``'s net)::

    eco: hold -0.0478 ns at ret_data_out[22]$_DFF_P_/D     (flow extraction)
    eco: hold -0.0170 ns at ret_data_out[37]$_DFF_P_/D
    eco: hold  0.0193 ns at ret_data_out[31]$_DFF_P_/D
    eco: antenna violation on net4629 at g_pe[1].u_pe/param_q[209]/D
    eco before: fast func worst hold -0.0478 ns, worst setup 0.7610 ns
    eco after route, extracted: fast func worst hold 0.0821 ns

The stage took 14 minutes on six threads. The first trial failed sign-off's
routing and DRC checks with 7,690 Metal2 minimum-area violations: the
script extracted parasitics before writing the database, which drops the
router's patches. It now writes the database first.

Sign-off. The whole run of ``signoff run signoff/vsa_tile.toml --record``
on tile-r11 ended in SIGNOFF PASS, 28 checks (excerpt in
``tile_signoff_r11.txt``):

==========================================  =================  ==============
Figure (sign-off)                           tile-r10           tile-r11
==========================================  =================  ==============
Worst hold, fast corner, func and shift     -0.063 ns          +0.075 ns
Hold at the three fold-return inputs        -0.063 / -0.037    +0.274 / +0.236
                                            / -0.004 ns        / +0.271 ns
Worst setup, slow corner                    +0.019 ns          +0.015 ns
Antenna                                     1 net              none
DRC, LVS, IR, gate simulation, mutants      pass (gatesim      pass
                                            failed)
==========================================  =================  ==============

The per-input figures come from a session with sign-off's fast parasitics
of the ECO trial, since sign-off's report lists only the ten worst paths.
The ECO's detailed route also rerouted 54 untouched nets, most of them
clock nets, which cost 3.5 ps of the output setup slack; holding those
wires as special nets was not tried.

Open. The ECO session reads only the func constraints: loading the shift
mode in the same session crashed OpenSTA (``set_mode``). Sign-off reads the
shift mode on the result and passes.
