ECO 1 trial round
=================

The trial round built ECO 1 on the routed 1.0 layout in the project's own
build folder, read its worst paths and its picture, and ran every layout
check of the sign-off command on it, in order to set the ECO's goals before
they were written into its configuration. The patched testbench was not yet
part of the patch, so the checks that run the bench (design, bench,
coverage, mutants, gatesim, power, IR drop) and the record were left out of
this round.

.. image:: img/eco1_trial.png
   :width: 435

The picture (``make eco1-picture``) marks the 205 cells that the ECO added.
They lie around the event pipeline in the west half of the die: the first
tag stage near the ACK pins on the west edge, the third among the
scoreboard's U1 registers, and the hold and slew buffers beside them.

First pass
----------

The edit stage added the 83 cells of the change, and the repair stage 78
buffers (43 for slew, 35 for hold) at the flow's hold margin of 5 ps. The
frozen check passed with 161 cells added, none moved, resized or removed,
and 255 nets rerouted. The flow's own timing gave +35.8 ps of setup and
+7.9 ps of hold, the compare path to ``c4_valid`` +502 ps of setup at SS.

Two earlier attempts were set aside before the first pass was kept. Left
free, hold repair put about 800 buffers on paths that the change does not
reach, so every start cell and every start net that the change does not
reach is now held with dont-touch. Ten new registers on one leaf of the
clock tree broke the clock slew limit (65.7 ps against 60 ps), and a leaf
drawn out to registers beyond its sinks broke it by twice as much, so each
register now goes among the sinks of the nearest leaf, two to a leaf at most.

A partial sign-off run on the first pass failed two items::

    fail TT: 110 of 112051 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_0_u_pipe__3478_, clknet_leaf_147_clk, ...
    fail hold/func/FF: -0.002232 ns (at least 0), u_pipe.c3_tag_gen[2]$_DFF_P_/QN to u_pipe.c3_tag_gen[3]$_DFF_P_/SI; 1 of 42517 endpoints miss, by 0.002232 ns in all

The 110 nets were those of the new registers, which the edit stage had
named with bare brackets. The DEF then wrote them unescaped, unlike every
other register, and the parasitics did not reach their pins. The registers
now carry escaped brackets as the rest of the layout. The hold miss was on
a scan link between two tag registers, for which the flow's timing had at
least 5 ps. Since repair reaches only the change's nets, the ECO's hold
margin was raised to 20 ps.

Second pass
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Cells of the change
     - 83
     - 83
   * - Slew buffers
     - 43
     - 43
   * - Hold buffers
     - 35
     - 79
   * - Cells added (frozen check)
     - 161
     - 205
   * - Cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted (frozen check)
     - 255
     - 299
   * - Worst setup, func SS (sign-off)
     - not judged
     - +34.3 ps
   * - Worst hold, func FF (sign-off)
     - -2.2 ps
     - +9.2 ps
   * - Parasitics
     - 110 nets partial
     - pass

The second pass passed 21 checks of the sign-off command, with lock, frozen
(ports, pins, pin order, outline, placement and clock tree, with the 33 tag
registers as the tree's only exceptions), equivalence, the RTL check, DRC,
LVS, slack, clocks and exceptions among them. The worst paths at SS and FF
are the ones of release 1.0, in the framer (setup) and the head group table
(hold), and no path of the change comes near them. The goals on the bench
figures were not judged, since the bench did not run.

Goals
-----

From the second pass, the ECO's configuration holds cells added to 236: the
83 cells of the change and the 122 cells of repair with a quarter in hand.
Cells resized are held to 0, and nets rerouted are recorded. The allowance
is set from the round, not from synthesis, because repair reaches beyond
the change's own cells (E5 of the design review).
