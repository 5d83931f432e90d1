Compact outline, trial 2: fewer cells between the banks and the tables
=====================================================================

The first two full passes of release 3.0 (runs compact_1 and compact_2)
each stopped before sign-off. In compact_1 the routed design met setup by
1.1 ps after the ECO, and the spare stage found no cells in its north-west
region: the first stage of the synchronizer that brings the core reset state
into ``pclk`` sat at (17.2, 159.6) um by the west pins, 236 um from its second
stage, so the box of ``pclk`` registers that bounds the north-centre region
took in the whole north-west. The completion overrun's first stage, at
(54.3, 188.2) um, then had no ``pclk`` leaf with room within reach for a
spare register. The placement now puts each synchronizer's first stage, with
the buffers and inverters after it, at its second stage, and the legalizer
takes them to free sites (``synchronizer_first_stages``). In compact_2, with
that change alone, global routing left horizontal overflow on 5 gcell edges
just above record bank 1, at (66.1 to 80.9, 181.3 to 184.7) um, on nets of
the holdback and the lookup that cross the gap between the banks and the
tables, where M2 and M4 cannot cross the banks.

This trial thinned the cells in that gap during global placement with a
density limit over the box from the banks' top halo to the tables' bottom
halo, across the banks, removed after global placement like the escape zones
in front of the macro pin edges. It ran from ``make compact-trial`` at 4
threads beside a sign-off run, once at 40% and once at 30%, with the
synchronizer change in.

.. image:: img/compact_trial_2.png
   :width: 390

.. image:: img/compact_trial_2_congestion.png
   :width: 390

The pictures are the 40% placement density and the open tool's congestion
map of it.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - 40%
     - 30%
   * - Placement, ideal clocks (reference only)
     - -96.2 ps, TNS -2,476 ps
     - -123.7 ps, TNS -1,762 ps
   * - After the tree and its repair, setup
     - +12.1 ps
     - +27.9 ps
   * - ``clk`` latency and skew
     - 258.9 to 284.8 ps, 25.9 ps
     - 244.5 to 281.6 ps, 37.1 ps
   * - Overflow of the first global routes
     - 11,722 tracks on 7,149 gcell edges
     - 9,657 tracks on 6,378 gcell edges
   * - Overflow left by the router's rounds
     - 2 tracks of the adjusted capacity on 2 edges, none short of
       tracks; report empty
     - 3 edges of capacity 7 beside the staging macros (138, 174) um and
       by the ring's west edge (163, 280) um; the stage stopped
   * - After global routing and repair, setup
     - -1.4 ps
     - not reached

At 40% the gap routed with no overflow, and every class met after the tree
and repair, the worst the payload inputs into the framer's options request
at +8.7 ps. At 30% the cells pushed out of the gap congested the narrow
channels beside the staging macros and the ring instead. The settings take
40% (``bank_gap_density``).
