Spare cells trial round
=======================

The trial round built the spare stage on the routed 1.1 layout in the
project's own build folder, read its worst paths and its picture, and ran
the sign-off command on it, in order to set the goals of the 1.2
configuration before they were written into it. The first pass had a full
sign-off run, and the second and third passes a partial one on the checks
that the layout changes reach. Three passes were needed, each fixing what
the run before it found.

.. image:: img/spares_trial.png
   :width: 435

The picture (``make spares-picture``) marks the 1,378 cells that the stage
added: 71 clusters spread over the die, with some in every macro pin channel,
and the hold buffers beside the clusters' registers.

First pass
----------

The first pass placed 70 clusters, 1,210 spare cells. Its full sign-off run
(8 jobs, 54 minutes) passed 28 checks and failed two: the record, which a
run without ``--record`` cannot write, and the equivalence check::

    ERROR equiv        5 of 6 items passed, 339 s
            error registers: 31 of 20307 registers' next states are undecided: spare_01_flop_1, spare_02_flop_1, spare_03_flop_1, spare_04_flop_1, spare_05_flop_1 and 26 more

The frozen check had first failed with ``except`` naming only ``spare_*``::

    FAIL  frozen       7 of 8 items passed, 161 s
            fail logic: 45 changes: u_ctrl.u_regs.cmd_isn[12] (its cell or an input differs), u_ctrl.u_regs.u_sync_rst.sync_out (its cell or an input differs), ...

These are the 45 start flops whose scan input moved to a spare register
(finding S3). They are now listed by name, as the check prints them. Names
with brackets written as ``[[]`` matched nothing, so the names stand as
printed.

Worst hold moved by 8.0 ps at SS, 4.1 ps at TT and 3.9 ps at FF, more than
the few ps that the plan expects, all on one path::

    hold/func/SS: 0.020773 ns (at least 0), u_pipe.u_tables.g_row[151].head[1]$_DFF_P_/QN to u_pipe.u_tables.g_row[246].head[1]$_DFF_P_/SI

It is a scan link between two start flops, which the stage does not touch.
The capture flop's clock leaf, ``u_pipe.u_tables._0503_``, is driven directly
by a clock gate and had three sinks. Cluster 22 hung its two registers on it,
as its nearest leaf, and the two extra loads on the gate's weak output
delayed the capture clock. Leaves that a clock gate drives directly are now
left out, which leaves 951 of the tree's 1,298 leaves to choose from.

Second and third passes
-----------------------

The second pass, without those leaves, needed 71 clusters for the same
cover, since one more cluster was needed for the register cover in the west
strip. Its hold came back to within 0.7 ps of release 1.1's. The equivalence
check still left the same 31 registers undecided.

The 31 registers are the second register of each cluster whose pair hangs on
a leaf behind a clock gate. Partial runs of the equivalence check on trial
layouts in a scratch folder narrowed the cause:

.. list-table::
   :header-rows: 1

   * - Trial layout
     - Equivalence
   * - no spare registers
     - pass
   * - registers clocked, with scan input tied low and no chain
     - pass
   * - registers stitched, without hold repair
     - 31 undecided
   * - registers stitched, the second register's D tied high
     - pass

On a gated leaf a spare register holds its state until the gate enables it.
Two registers of a cluster with the same tied D on one leaf are then clones
of each other from free start states, which the check pairs and cannot
decide. The third pass ties the second register's D high, and changed
nothing else: the clusters, the leaves, the chains and the repair are those
of the second pass.

Figures
-------

The figures are those of the third pass, which is the layout of release
1.2 as ``make spares-layout`` builds it (final DEF MD5 298610f4).

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - With registers
     - Cells of 1.1
     - Decap removed
     - Decap capacitance removed
   * - west strip
     - 6
     - 3
     - 7,682
     - 38 of 16,977
     - 0.212 of 88.674 pF
   * - north-west
     - 12
     - 9
     - 20,726
     - 95 of 14,779
     - 0.519 of 58.023 pF
   * - south-centre
     - 14
     - 8
     - 9,793
     - 107 of 17,136
     - 0.508 of 83.020 pF
   * - north-east
     - 17
     - 8
     - 21,095
     - 114 of 28,014
     - 0.602 of 129.912 pF
   * - south-east
     - 17
     - 14
     - 39,789
     - 128 of 30,073
     - 0.724 of 117.570 pF
   * - north-centre
     - 5
     - 3
     - 9,866
     - 33 of 5,797
     - 0.154 of 18.590 pF
   * - total
     - 71
     - 45
     - 108,951
     - 515 of 112,776
     - 2.719 of 495.787 pF

The decap capacitance is an estimate (``make spares-decap``): each decap
cell's fins from the kit's netlist times a gate capacitance per fin taken
from INVx1's TT input capacitance. Static IR drop does not depend on it.

Cover, from the spare check (``make spares-checks``):

.. list-table::
   :header-rows: 1

   * - Cover
     - Limit
     - Worst
     - At
   * - a whole set of spare gates, 110,329 standard cells
     - 40 um
     - 34.40 um
     - ``u_framer.u_marker._08223_`` (231.77, 86.40), from cluster 5
   * - a ``clk`` spare register, 20,147 registers
     - 60 um
     - 48.71 um
     - ``u_pipe.command_isn[31]`` (50.44, 299.70)
   * - a ``pclk`` spare register, 115 registers
     - 60 um
     - 35.64 um
     - ``u_ctrl.u_regs.u_sync_ack.sync_meta`` (145.64, 203.31)

Along the pin channels stand six clusters (record banks 0 and 1), five
(record banks 2 and 3), six (completion rings), four (scoreboard pair) and
three (coarse index pair). The spare registers lie at most 6.10 um from
their leaf's nearest sink after legalization. 32 of the 45 pairs hang on
gated leaves.

Chain lengths: chain 0 (``pclk``) 119, chain 1 1,374, chain 4 1,343, chains 3
and 14 1,345, chains 2, 5 to 9, 13 and 15 1,347, chain 11 1,349, chain 12
1,350, chain 10 1,351.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - INVx1, BUFx2, NAND2x1, NOR2x1
     - 142 each
   * - AND2x2, OR2x2, XOR2x1, AOI22x1, OAI21x1, AO22x1
     - 71 each
   * - TIEHIx1, TIELOx1
     - 71 each
   * - SDFHx1 spare registers
     - 90
   * - hold buffers (HB1xp67 122, HB2xp67 17, HB3xp67 10)
     - 149
   * - slew buffers (BUFx2) on the scan enable nets that the spare
       registers joined
     - 3
   * - total
     - 1,378

The frozen check of the third pass: ports, pins, pin order, outline,
placement, clock tree and logic kept, with 90 clock tree changes (the spare
registers) and 135 logic changes (the spare registers and the 45 successors)
allowed by ``except``; no start cell moved, resized or removed. The second
pass rerouted 594 nets.

Worst slack with the grade, in picoseconds, from the sign-off command:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.1 setup, hold
     - First pass
     - Third pass
   * - func SS
     - +34.3, +28.8
     - +32.6, +20.8
     - +32.7, +28.7
   * - func TT
     - +164.9, +15.8
     - +165.2, +11.6
     - +164.1, +15.8
   * - func FF
     - +218.7, +9.2
     - +217.6, +5.3
     - +217.7, +8.5
   * - shift SS
     - +758.2, +28.8
     - +758.2, +20.8
     - +758.2, +28.7
   * - shift TT
     - +843.7, +15.8
     - +843.7, +11.6
     - +843.7, +15.8
   * - shift FF
     - +885.7, +9.2
     - +885.7, +5.3
     - +885.7, +8.5

In the third pass the worst hold at SS and FF is the scan link from
``u_framer.u_mpa.block[199]`` into ``block[228]``, 0.7 ps below release
1.1's worst, which was a scan link in the head group table. Setup moved by
at most 1.6 ps, on the same ``frm_ready`` path as in 1.1.

Goals
-----

The goals of ``signoff/rangiora_rtx_spares.toml`` follow from the third
pass: cells added at most 1,416 (the 1,226 spare cells and ties and the 152
repair buffers with a quarter in hand, 1,226 + 1.25 x 152 = 1,416), cells
resized at most 0, nets rerouted recorded.

Not checked in the trial round
------------------------------

The second and third passes ran only the structure, crossings, frozen,
equivalence, electrical, parasitics, slack and corner checks. The release
run of the same layout runs every check. DRC ran with seeds 1 and 2 on the
first pass, both clean; the draws of the released layout are in run
release_1_2.
