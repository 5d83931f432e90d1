Release 1.3 sign-off
====================

Release 1.3 is commit ba4b26f: release 1.2 (commit 3a0d889) with ECO 2 made
in metal and vias on its spare cells. ``CMD`` bit 2 reads ``overrun``, set
when a completion finds its connection's ring holding eight unreleased
completions, and ``ID`` reads 0x52545802. After a broken completion credit a
ninth completion waits in the engine and a ``Close`` of its connection waits
for it, and a driver that read only busy could not tell that from
back-pressure on ``cpl_ready``; the bit tells it. Its sign-off is one ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of that commit, followed
by the sign-off command's release run of the 1.3 configuration on the same
build::

    signoff run signoff/rangiora_rtx_eco2.toml --release -j 8 --out build/signoff_release

and then ``make signoff-1.2`` and ``make signoff-1.0`` once on that build.
The checkout sat beside the project's own folder, so the runs found the
locked limits, with ``build`` linked to an empty folder. All ran in a bare
environment (``env -i`` with only ``PATH``, ``HOME`` as an empty folder,
``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and ``PYTHON_EXE``) on this machine,
15 cores and 47 GB. The make run synthesized and built release 1.0, patched
and synthesized ECO 1's copy and built its layout, ran the spare stage, then
patched and synthesized ECO 2's copy and ran its edit and repair stages and
the 1.0 finishing steps in ``build/eco2``, the project's own checks and
planted cases on the 1.3 layout, the overrun flag's bench cases, the
equivalence proof, the LEF comparison, the mask list and its planted case,
and the sign-off command with 8 jobs. It took 75 minutes, 49 of them in the
sign-off command, with two DRC draws of the same layout and a CI dry run
beside it.

.. image:: img/release_1_3.png
   :width: 435

The picture (``make eco2-picture``) marks the 13 spare cells that ECO 2 uses
and highlights its new wires: the one long wire runs from cluster 38, beside
the synchronizer's cluster 71 in the middle of the die, through cluster 6 to
cluster 23 at the north edge. The release build's final DEFs have the same
MD5 sums as the project's own build, from which the picture was drawn: 1.0
``d381d053``, 1.1 ``197dd0f4`` and 1.2 ``298610f4``, as in their releases,
and 1.3 ``5eafe3c3``, as in pass b of run eco2_trial.

Recording run
-------------

The sign-off command's report of the make run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 233 s
    PASS  crossings    10 of 10 items passed, 332 s
    PASS  frozen       7 of 7 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  parasitics   3 of 3 items passed, 497 s
    PASS  electrical   13 of 13 items passed, 497 s
    PASS  slack        36 of 36 items passed, 501 s
    PASS  corners      11 of 11 items passed, 501 s
    PASS  coverage     3 of 3 items passed, 594 s
    PASS  bench        16 of 16 items passed, 765 s
    PASS  macros       19 of 19 items passed, 1067 s
    PASS  equiv        6 of 6 items passed, 1227 s
    PASS  gatesim      24 of 24 items passed, 1331 s
    PASS  power        4 of 4 items passed, 1356 s
    PASS  routing      6 of 6 items passed, 1525 s
    PASS  ir           2 of 2 items passed, 1636 s
    PASS  rtl          7 of 7 items passed, 1810 s
            note: not a full proof: 244 of 63037 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2149 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 80981 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2163 s
    PASS  exceptions   3 of 3 items passed, 2958 s
    PASS  constrained  19 of 19 items passed, 2959 s
    PASS  clocks       16 of 16 items passed, 2960 s
    PASS  sdc          23 of 23 items passed, 2962 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 29, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rangiora_rtx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The crossings check found the overrun flag's crossing as listed, a
synchronizer from ``spare_38_flop_0`` (1 crossing), beside the three
crossings of 1.2. The equivalence check proved all 20,285 registers' next
states against ECO 2's synthesized netlist, and the RTL check 20,041 of them
against the RTL, the rest over 64 random runs with no difference. The one
surviving mutant is the staging buffer's of run mutants_1.

Release run
-----------

The sign-off command's release run on the same build, after the recording
run::

    signoff run signoff/rangiora_rtx_eco2.toml --release -j 8 --out build/signoff_release_2

    PASS  frozen       7 of 7 items passed, 252 s
    PASS  crossings    10 of 10 items passed, 252 s
    PASS  electrical   13 of 13 items passed, 381 s
    PASS  slack        36 of 36 items passed, 385 s
    PASS  routing      6 of 6 items passed, 1494 s
    PASS  rtl          7 of 7 items passed, 1696 s
    PASS  drc          3 of 3 items passed, 2135 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

It compared the 17 recorded figures of ``rangiora_rtx_eco2`` with those that
the recording run wrote, found nothing open, and took 49 minutes. The
two rows of ``signoff/pending`` are the project's own, under keys the
command does not judge. A first release run, in ``build/signoff_release``,
failed its routing check: ``openroad exited with -9`` on one tile, which the
kernel had killed for memory (12 GB) while three sign-off runs shared the
machine. The release run above was made again with two.

Frozen figures
--------------

The frozen check compared the 1.3 layout with the routed 1.2 layout that
the release build made, DEF ``298610f4``:

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Result
   * - ports, pins, pin_order, outline
     - 0 changes each
   * - placement
     - 0 changes: no start cell moved or removed
   * - base_layers
     - 0 changes: the same cells in the same places, fill and decap too
   * - clock_tree
     - 0 changes: no sink moved to another leaf
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0, each against a goal of at most 0
   * - nets rerouted
     - 29, recorded

Mask list
---------

``make eco2-masks`` compared the 1.2 and 1.3 GDS of the release build layer
by layer, in 334 s::

    mask_list: M2 drawing        20/0   xor     0.6982 um2 in 256 shapes
    mask_list: V1 drawing        21/0   xor     0.0214 um2 in 66 shapes
    mask_list: V2 drawing        25/0   xor     0.0405 um2 in 125 shapes
    mask_list: M3 drawing        30/0   xor     1.1957 um2 in 268 shapes
    mask_list: V3 drawing        35/0   xor     0.0281 um2 in 65 shapes
    mask_list: M4 drawing        40/0   xor     1.4886 um2 in 139 shapes
    mask_list: V4 drawing        45/0   xor     0.0138 um2 in 24 shapes
    mask_list: M5 drawing        50/0   xor     0.9458 um2 in 90 shapes
    mask_list: V5 drawing        55/0   xor     0.0169 um2 in 22 shapes
    mask_list: M6 drawing        60/0   xor     1.8072 um2 in 57 shapes
    mask_list: V6 drawing        65/0   xor     0.0164 um2 in 16 shapes
    mask_list: M7 drawing        70/0   xor     3.7535 um2 in 24 shapes
    mask_list: 39 layers compared, 12 changed, in 334 s
    mask_list: every change lies on the layers of a metal-only change

These twelve masks are what the change hands to the mask shop; no base
layer, M1, label or pin layer changed. The planted case moved one AND2 by a
site in a copy of the 1.3 GDS, and the list failed it on 13 layers: well,
fin, gate, gate cut, active, both selects, LIG, LISD, V0, M1, SDT and the
cell boundary::

    mask_list: FAIL well drawing (1/0) changed by 0.0073 um2, a layer below M2
    mask_list: FAIL Gate drawing (7/0) changed by 0.0054 um2, a layer below M2

Project's own checks
--------------------

``make signoff`` ran these ahead of the sign-off command on the 1.3 layout;
each passed, and each planted case failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on 1.3
   * - Clock tree (``make clock-check``)
     - ``clk`` skew 43.7 ps, insertion 296.6 ps at SS; ``pclk`` skew 8.9 ps
       at SS, 3.5 ps at FF, as in 1.2; trunk layers M5 to M7
   * - SLVT share
     - 4.92%
   * - Scan shift
     - all 16 chains, chain 0 at 119 flops with the two synchronizer stages,
       chain 1 at 1,374
   * - Four-state reset
     - pass, with ``CMD`` read after each core reset and bit 2 known and 0
   * - Feed points
     - the committed list matches the layout
   * - Hand-off views
     - pass; no optimism, at most 4.52 ps (SS) and 4.55 ps (FF) of setup
       pessimism at the table corners; LEF equal to 1.2's byte for byte
   * - Spare check
     - 13 spares in use (clusters 6, 23 and 38 no longer whole); gate cover
       45.25 um and ``pclk`` register cover 133.65 um, both listed; ``clk``
       register cover 48.71 um; every unused input tied, dont_touch on every
       unused gate and tie and on no used one
   * - Spare check's listed rows on 1.2 (``make eco2-pending-case``)
     - both rows failed, as nothing fails under them there
   * - Overrun bench cases (``make eco2-bench-cases``)
     - a flag set by a full ring alone fails ``legal_eight``; a bit that an
       APB reset clears fails ``overrun_flag``
   * - Equivalence with ECO 2's RTL (equivalence checker)
     - EQUIVALENT, registers free, with the three spare registers under
       their synthesized names
   * - Mask list and its planted case
     - above

The spare check's listed misses, as the release build printed them::

    LISTED gate_cover: worst 45.25 um, limit 40 um, at load_slew28554 (147.37, 218.43) from cluster 30, over 110329 standard cells and 68 whole sets
    LISTED register_cover/pclk: worst 133.65 um, limit 60 um, at u_ctrl.u_regs.u_sync_rst.sync_meta$_DFF_P_ (126.36, 186.03) from spare_23_flop_0, over 115 pclk registers and 2 spare registers

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release_1_2)
     - Release 1.3 (release_1_3)
   * - Worst setup, func SS and shift SS
     - +32.7, +758.2 ps
     - +33.3, +757.4 ps
   * - Worst hold, func and shift at FF
     - +8.5 ps
     - +8.5 ps
   * - Worst data transition at SS
     - within 120 ps
     - 107.9 ps (an ECO 1 inverter); the new long wire is below it
   * - Instances after synthesis
     - 72,136
     - 72,233
   * - Wire length
     - 731,076 um
     - 731,393 um
   * - Timed endpoints
     - 86,930
     - 86,936
   * - Coverage, lines and branches
     - 99.46%, 97.09%
     - 99.47%, 97.55%
   * - RTL check points on random cycles
     - 246 of 63,029
     - 244 of 63,037
   * - Spare cells used
     - 0
     - 13
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,964
     - 80,981

Every slack of the six mode and corner pairs moved by 0.8 ps or less; the
worst setup path, from ``frm_ready`` into the framer's spill clock gate, is
the same and moved with the port budget's reference register (run
eco2_trial).

DRC draws
---------

Beside the default draw of both runs, seeds 1 to 8 ran on the same layout
(DEF ``5eafe3c3``) in the project's own build folder, two at a time with 4
jobs each, all clean::

    seed 1: PASS  drc  3 of 3 items passed, 1711 s   (82,464 stock markers)
    seed 2: PASS  drc  3 of 3 items passed, 1720 s   (83,123)
    seed 3: PASS  drc  3 of 3 items passed, 1406 s   (80,847)
    seed 4: PASS  drc  3 of 3 items passed, 1437 s   (82,037)
    seed 5: PASS  drc  3 of 3 items passed, 1444 s   (80,392)
    seed 6: PASS  drc  3 of 3 items passed, 1423 s   (80,087, in 13 rules)
    seed 7: PASS  drc  3 of 3 items passed, 1509 s   (82,607)
    seed 8: PASS  drc  3 of 3 items passed, 1483 s   (82,013)

Each draw covers 168 of the die's 837 windows. The report does not name
them, so the union of the draws is not known.

Earlier releases on the same commit
-----------------------------------

After the release run, ``make signoff-1.2`` and ``make signoff-1.0`` ran once
each on the same build, with 4 sign-off jobs each, the first beside the
release run's first attempt and the second beside its second:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make signoff-1.2``
     - its own checks and planted cases on the 1.2 layout (DEF ``298610f4``),
       then ``SIGNOFF PASS rangiora_rtx_spares: 30 passed``, frozen 8 of 8,
       goals 5 of 5, record 17 of 17 against release 1.2's recorded figures
     - 82 minutes
   * - ``make signoff-1.0``
     - its own checks and planted cases on the 1.0 layout (DEF ``d381d053``),
       then ``SIGNOFF PASS rangiora_rtx: 29 passed``, goals 3 of 3, record
       17 of 17 against release 1.0's recorded figures; frozen not applicable
     - 71 minutes

Release 1.0 had not been signed off in full on release 1.2's commit; it now
is on release 1.3's.

Not checked
-----------

- DRC beyond the drawn windows, device LVS and antenna rules: the kit has no
  decks for them.
- The spare gates that ECO 2 left unused are not tested until a fix uses
  them.
- The ``overrun`` bit's bound at other clock ratios and phases than the two
  directed cases take.
