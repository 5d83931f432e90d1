ECO 2 trial round
=================

ECO 2 adds the ``overrun`` bit to the ``CMD`` read and moves ``ID`` to
0x52545802. After a broken completion credit a ninth completion waits in the
engine and a ``Close`` of its connection waits for it, and software that read
only busy could not tell that from back-pressure on ``cpl_ready``. The change
was made with spare cells on the routed 1.2 layout, in the project's own build
folder, first by working the edit stage, then in two sign-off passes. Run
release_1_3 rebuilt the second pass's layout on a clean checkout.

Stage
-----

Each step below was one run of ``flow/eco2_edit.tcl`` on the routed 1.2
database (10 to 12 s with 8 threads), judged by its own timing report and the
proof of its netlist.

#. The flag register was first the ungated ``clk`` spare nearest the append
   enable, ``spare_31_flop_0``, 6.3 um away, with its gates from the nearest
   cluster whose loss keeps the 40 um gate cover. Clusters 31, 50 and 52
   would leave 40.66 and 40.93 um, so the gates came from cluster 63, 43 um
   away, and the register's output drove them and the synchronizer 60 um
   away at 210 ps of transition. The flag register now comes from the same
   cluster as its gates, the nearest with an ungated ``clk`` pair whose loss
   keeps the cover: cluster 38, 43 um from the append enable, leaving
   38.88 um.
#. The second synchronizer stage, in cluster 71, drives the read data gates
   in cluster 23, 131 um north. From the register alone that wire reached
   191 to 214 ps. Holding it to M5 to M7 left 214 ps, since the load decides
   it, so it took the spare buffer of cluster 38, 23 um from the register,
   and the stage's own timing then showed no slew miss.
#. The proof of the edited netlist against ECO 2's RTL ended twice as
   inconclusive after 10 to 15 minutes, with 7,846 and 7,921 registers of
   the reference unknown and differences reported at ``apb_prdata`` and
   ``apb_pslverr``. The checker pairs registers by the names that synthesis
   leaves, and the three spare registers have their own. With the
   synthesized names in the proof's copy of the netlist it was proved in
   about 30 s, as it has been since (``tools/rename_registers.tcl``).
   Cone by cone, the read data bits over 20,000 random register and address
   values and the flag's next state over 4,000 random ring states agreed
   with the RTL's formulas before that, in a probe that is not kept.
#. ``ID`` bit 0 was first cleared by tying its gate's ID select input to
   cluster 23's tie-high net. It is now cleared by a spare INV and NAND2 on
   the bit's complement, so that the tie cells tie spare inputs alone. The
   tie version was not proved with the synthesized names, so whether it
   would have passed is not known.

Pass a
------

The layout had 12 used spares (clusters 23, 38 and 71) and final DEF
``ba435d28``. ``signoff run signoff/rangiora_rtx_eco2.toml -j 8`` gave 28
passed and failed two checks::

    FAIL  electrical   11 of 13 items passed, 273 s
            fail slew/func/SS: 1 pins over; worst spare_23_oai21_0/A2 0.1222 ns (at most 0.12)
            fail slew/shift/SS: 1 pins over; worst spare_23_oai21_0/A2 0.1222 ns (at most 0.12)
    PASS  frozen       7 of 7 items passed, 305 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 27, with no bound
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rangiora_rtx_eco2: run once with --record, and commit it

The record check needs the first ``--record`` run, which the release makes.
The slew miss is the synchronizer's wire: one spare BUFx2 drives 16 fF of it
(15.4 fF of wire), and the transition at the far end is 122.2 ps at SS,
88.8 at TT and 72.4 at FF. Two trials in a scratch copy of the build, each
judged by ``--only electrical``, did not mend it: double spacing on the wire
gave 127.0 ps, and a second buffer in series ahead of the first moved the
driving buffer's transition by 0.6 ps in the stage's own timing. The wire
now takes two buffers, the first beside the register in cluster 38 and the
second halfway in cluster 6, so that no driver has more than 74 um. No
cluster along the wire can be given up within the gate cover: cluster 6's
loss leaves 45.25 um at 553 cells around it. The slew limit is the
specification's and is kept, and the gate cover stands in
``signoff/pending`` as a listed miss of the spare check, beside the ``pclk``
register cover.

The DRC deck's default draw in pass a and seed 1 on its layout were clean;
seeds 2 to 8 were stopped when the layout changed.

Pass b
------

The layout has 13 used spares and final DEF ``5eafe3c3``.
``signoff run ... --only electrical,slack,clocks,crossings,frozen,goals,structure,routing,lvs,equiv,rtl,gatesim``::

    PASS  structure    7 of 7 items passed, 72 s
    PASS  crossings    10 of 10 items passed, 164 s
    PASS  electrical   13 of 13 items passed, 253 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  frozen       7 of 7 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 791 s
    PASS  equiv        6 of 6 items passed, 793 s
    PASS  routing      6 of 6 items passed, 1027 s
    PASS  rtl          7 of 7 items passed, 1404 s
    PASS  clocks       16 of 16 items passed, 2899 s
    ERROR goals        4 of 7 items passed, 0 s
            note: nets_rerouted = 29, with no bound

The goals of cells added, removed, resized and moved passed at 0, and 29
nets were rerouted. The three goals in error take their figures from the
bench and placement checks, which this partial run left out.

The own checks on the same layout (``make eco2-checks eco2-cases``) pass,
with the two listed misses of the spare check and every planted case failed
as it should. The equivalence checker proved the routed netlist equal to ECO 2's RTL.

Used spares
-----------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Leaf or function
   * - 38
     - ``flop_0``; ``or2_0``, ``oai21_0``, ``and2_0``; ``buf_0``
     - flag register on ``clknet_leaf_301_clk``; its next state; first
       buffer of the second stage's output
   * - 71
     - ``flop_0``, ``flop_1``
     - synchronizer stages on ``clknet_leaf_0_pclk``, in chain 0 order
   * - 6
     - ``buf_1``
     - second buffer of the second stage's output
   * - 23
     - ``oai21_0``, ``inv_0``; ``and2_0``; ``inv_1``, ``nand2_0``
     - read data bits 2, 1 and 0

The stage found each register's leaf from its port through buffers alone,
with no clock gate above it. Nets touched: the ten new nets, the tie nets
of clusters 6, 23, 38 and 71, the two not-full terms, the inverted
``cpl_app_valid`` and the inverted reset taps, the three bits'
complements and the ID and CMD selects, the first stage's output and the
flag register's output. The stage took the wires off 29 nets in pass b
and routed them again, and the frozen check counted 27 nets rerouted in
pass a. The mask list of pass a's layout against 1.2 changed only
M2 to M7 and V1 to V6 (``make eco2-masks``, 299 to 331 s); release_1_3
gives the one of the released layout.

Timing
------

Worst slack with the grade, ps, from the sign-off command's timing reports;
1.2 is this build's own ``--only slack`` run on the 1.2 layout, which gave
release_1_2's figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.2
     - Setup a
     - Setup b
     - Hold 1.2, a, b
   * - func
     - SS
     - +32.7
     - +34.8
     - +33.3
     - +28.7
   * - func
     - TT
     - +164.0
     - +164.1
     - +164.0
     - +15.8
   * - func
     - FF
     - +217.7
     - +217.6
     - +217.2
     - +8.5
   * - shift
     - SS
     - +758.2
     - +758.2
     - +757.4
     - +28.7
   * - shift
     - TT
     - +843.7
     - +843.7
     - +843.2
     - +15.8
   * - shift
     - FF
     - +885.7
     - +885.7
     - +885.3
     - +8.5

The worst setup path is in every run the one from ``frm_ready`` into the
framer's spill clock gate, and it does not pass the change. Its move is the
port budget's reference: ``at_mean_arrival`` takes the ``clk`` register
nearest the mean clock arrival, and that register was ``fch_gen[9]`` at
284.0 ps in 1.2, a ring tail register at 282.0 ps in pass a and
``c3_word[53]`` at 283.5 ps in pass b. Every input port's budget moves with
it.

The new paths, from the repair stage's report (the stage's own timing, with
the grade):

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - Set term, ``cpl_app_conn`` to the flag register, setup
     - +266.4
     - +570.1
   * - Set term, ``cpl_app_valid`` to the flag register, hold
     - +50.5
     - +18.3
   * - First to second synchronizer stage, hold
     -
     - +13.1
   * - ``CMD`` read, ``apb_paddr`` to ``apb_prdata[2]``, setup
     - +1,236.4
     - +1,617.8
   * - ``CMD`` read, ``apb_paddr`` to ``apb_prdata[2]``, hold
     - +161.7
     - +71.8

The link between the synchronizer stages met hold with no detour. The
crossing's wire from the flag register, 23 um with the register's own scan
link, carries 5.3 to 5.9 fF, and the sign-off command's electrical check
found no transition over the limit in pass b.

Not run
-------

Pass b was not a whole sign-off run: lock, design, bench, coverage,
mutants, size, placement, macros, grid, power, ir, drc, corners, parasitics,
sdc, constrained, exceptions and record were left to run release_1_3. The
paths through the change were taken from the stage's own timing, not from
the sign-off command's reports.

.. image:: img/eco2_trial.png
   :width: 300

The picture marks the 13 used spares and highlights ECO 2's new nets.
