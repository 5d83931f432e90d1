Repair, trials 1 to 4: routing the repair in release 3.0's outline
===================================================================

Release 3.1 lays out the repair's netlist (``make eco3-synth``) with release
3.0's stages and settings. Sized from 65% starting utilization, its core came
out 228.852 x 292.950 um and the die 69,315 um², over the goal of 68,800 um²,
because synthesis gave 73,988 instances against 3.0's 72,233: the framer's
two beat stages of 627 registers each, for the CRC over the framed bytes,
less the old engine's queue. The repair therefore takes 3.0's core as fixed,
227.664 x 291.330 um (``flow/settings_repair.tcl``), at 65.71% utilization
at the floorplan (65.03% in 3.0), with the pins written in 1.3's order and
held by the floorplan check to the places of 3.0's floorplan.

Each trial ran placement, the clock tree with its repair and global routing
at 8 threads, beside other jobs. Trial 1 took its pin order from the 1.0
floorplan, trials 2 to 4 from 1.3's final DEF, which hold the same order;
the floorplan check passed the pin places against 3.0's floorplan in trials
2 to 4.

.. image:: img/repair_trial_1_congestion.png
   :width: 390

The picture is the open tool's congestion map of trial 1, from a copy of the
global routing stage that kept its overflow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After the tree and repair, SS setup
     - Overflow of the first global routes
     - Overflow left by the router's rounds
     - After global routing and repair, SS setup and hold
   * - 1
     - 3.0's settings, core fixed
     - +30.5 ps
     - 16,205 tracks on 8,693 edges (3.0: 9,470 on 5,330)
     - 6 edges of horizontal capacity at the completion ring's west edge,
       x 162.5 um, y 243 to 264 um; the stage stopped
     - +25.9 ps, +5.2 ps (on the copy)
   * - 2
     - cells between the ring macros at most 40% dense in global placement
     - not recorded
     - 14,365 tracks on 7,998 edges
     - 4 edges at record bank 0's west edge, x 21.7 to 23.9 um, y 169.3 um;
       the stage stopped
     - not reached
   * - 3
     - as 2, and 5% of M6 kept back instead of 15%
     - +17.6 ps
     - 13,315 tracks on 7,587 edges
     - none
     - +17.3 ps, +5.8 ps
   * - 4
     - 5% of M6 kept back instead of 15%, with no density limit between the
       ring macros
     - +30.5 ps
     - 13,402 tracks on 7,640 edges
     - none
     - +20.5 ps, +5.2 ps

In trial 1 the placement filled the channel between the ring macros to 47%
of its area (42% in 3.0), with 2,177 holdback cells where 3.0 had 519, and
3,605 framer cells west of the ring where 3.0 had 1,157: the framer's new
registers pushed the holdback's logic east into the channel, and its wires
back to the west crossed the west ring macro. Both overflows lay where wires
cross the west edge of a macro, which blocks M1 to M4, so that M6 is the only
horizontal layer over it. Thinning the channel (trial 2) moved the overflow
to bank 0's west edge. Keeping less of M6 in hand for the detailed router
removed it with or without the thinned channel. The settings take trial 4,
the smaller change: ``routing_adjustments`` with M6 at 0.05.

Not checked in these trials: detailed routing, the router's DRC and the
sign-off timing, which the repair's layout run gives.
