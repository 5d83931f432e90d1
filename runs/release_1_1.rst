Release 1.1 sign-off
====================

Release 1.1 is commit 4ca5393: release 1.0 (commit c6a4433) with ECO 1 on
its routed layout. Its sign-off is one ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of that commit, followed by the sign-off command's
release run of the ECO's configuration on the same build::

    signoff run signoff/rangiora_rtx_eco1.toml --release -j 8 --out build/signoff_release

The checkout sat beside the project's own folder, so both runs found the
locked limits, with ``build`` linked to an empty folder. Both ran in a bare
environment (``env -i`` with only ``PATH``, ``HOME`` as an empty folder,
``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and ``PYTHON_EXE``) on this machine,
15 cores and 47 GB, with 8 sign-off jobs. The make run built release 1.0 from
the unchanged sources, patched the copy, ran the two ECO stages and the 1.0
finishing steps in the ECO's folder, the project's own checks and planted
cases on the ECO's layout and copy, the equivalence proof, and the sign-off
command. It took 60 minutes, 53 of them in the sign-off command, while a
dry run of CI and two DRC draws of the same layout ran beside it for
part of the time.

.. image:: img/release_1_1.png
   :width: 435

The picture (``make eco1-picture``) marks the 205 cells that the ECO added,
in the west half of the die around the event pipeline. It has the same
SHA-256 as the trial round's, and the final DEF the same MD5 sum as the one
the trial round built. The 1.0 layout that the ECO started from has the same
MD5 sum as the one built for release 1.0's sign-off.

Recording run
-------------

The sign-off command's report of the make run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  structure    7 of 7 items passed, 87 s
            note: unread inputs that are listed: 21
    PASS  design       14 of 14 items passed, 99 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  frozen       7 of 7 items passed, 241 s
            note: clock_tree: frozen.except allows 33 changes
    PASS  parasitics   3 of 3 items passed, 372 s
    PASS  electrical   13 of 13 items passed, 373 s
    PASS  slack        36 of 36 items passed, 386 s
    PASS  corners      11 of 11 items passed, 394 s
    PASS  crossings    9 of 9 items passed, 395 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  equiv        6 of 6 items passed, 714 s
    PASS  bench        16 of 16 items passed, 1011 s
    PASS  coverage     3 of 3 items passed, 1280 s
    PASS  power        4 of 4 items passed, 1312 s
    PASS  rtl          7 of 7 items passed, 1467 s
            note: not a full proof: 252 of 62994 compare points rest on 20000 random cycles (u_framer.u_crc.fine_state[15], ...)
    PASS  macros       19 of 19 items passed, 1483 s
    PASS  gatesim      24 of 24 items passed, 1574 s
    PASS  ir           2 of 2 items passed, 1668 s
    PASS  routing      6 of 6 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 2395 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 80568 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2413 s
            note: survivor 3 (all): .../eco1/rtl/rtx_staging.v:24: u_framer.u_input.u_staging.count[0] inverted in 'count > 7'd1', ...
    PASS  exceptions   3 of 3 items passed, 3180 s
    PASS  clocks       16 of 16 items passed, 3181 s
    PASS  constrained  19 of 19 items passed, 3181 s
    PASS  sdc          23 of 23 items passed, 3182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 299, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rangiora_rtx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock was judged (0 of 2 locked files changed, the ECO's locked limits
included), and the goals were the locked die area and bench figures and the
ECO's own: cells added 205 against at most 236, cells resized 0 against 0,
and nets rerouted 299, recorded. The frozen check compared the final layout
with the routed 1.0 layout (``build/final/rangiora_rtx.def`` of the same
build) and kept ports, pins, pin order, outline, placement and the clock
tree, with the 33 tag registers as the tree's only new sinks. The survivor
among the mutants is the equivalent one of run mutants_1. The record wrote
15 figures of ``rangiora_rtx_eco1`` to ``runs/signoff.csv``, whose rows for
release 1.0 stayed as they were.

Project's own checks
--------------------

From the same make run, on the ECO's layout and patched copy::

    check_clock: every check passed at the slow corner
      clk skew 43.7 ps, ... clk insertion 296.6 ps
    check_clock: every check passed at the fast corner
      clk skew 24.7 ps, ... clk insertion 186.3 ps
    check_slvt: SLVT share 4.98%, limit 35%
    PASS chain 1 on clk: 64 bits through 1374 flops
    PASS liberty/slow/points: 5128 arcs, 10256 tables, 41024 corner points compared, 0 faults
    PASS liberty/slow/optimism: largest optimism -0.00 ps at scan_out[9] clk late - rise at 119.002, 184.32 (limit 0.5)
    check_views: slow largest setup pessimism 4.52 ps at ack_reserved[10] clk setup - fall at 0, 0
    PASS liberty/fast/points: 5128 arcs, 10256 tables, 41024 corner points compared, 0 faults
    PASS liberty/fast/optimism: largest optimism -0.00 ps at scan_out[9] clk late - rise at 0, 184.32 (limit 0.5)
    check_views: fast largest setup pessimism 4.55 ps at ack_reserved[10] clk setup - rise at 118.809, 0
    PASS spef/slow/nets: 112116 nets with 112116 ends, 0 of the layout's missing, 0 extra
    PASS spef/fast/nets: 112116 nets with 112116 ends, 0 of the layout's missing, 0 extra
    check_views: PASS
    feeds: signoff/rangiora_rtx.feeds.toml matches the final layout
    xcheck: pass
    clock-check-case: the check failed the faulty tree, as it should
    slvt-check-case: the check failed the layout over the share, as it should
    scan-check-case: the simulation failed the broken chain, as it should
    handoff-check-case: the check failed a fast model with slow delays, as it should
    handoff-check-case: the check failed a slow model graded 2 ps short, as it should
    handoff-check-case: the check failed a fast SPEF cut off, as it should
    handoff-check-case: the check failed an abstract with M8 shapes, as it should
    xcheck-case: the check failed the register without reset, as it should
    reopen-case: the bench failed the planted stale release, as it should
    staging-hold-case: the bench failed the staging SRAM that loses its read data, as it should
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_enable=0, scan_mode=0
    eco1: the LEF abstract equals the one of release 1.0

The other 15 chains have their 1.0 lengths (115 on ``pclk``, 1,340 and
1,341 on ``clk``). The largest pessimism of the timing models is on the tag
check bit's setup arc, where the model writer's own figure is 4.3 ps below
flat timing. In release 1.0 the largest was 3.19 ps at SS and 3.23 ps at FF,
on ``pay_data[126]``.

Release run
-----------

The release run runs every check again, compares the recorded figures with
``runs/signoff.csv`` instead of writing them, and fails on anything open. It
took 53 minutes with 8 jobs, with nothing else running, and printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  frozen       7 of 7 items passed, 292 s
            note: clock_tree: frozen.except allows 33 changes
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  parasitics   3 of 3 items passed, 495 s
    PASS  electrical   13 of 13 items passed, 496 s
    PASS  slack        36 of 36 items passed, 500 s
    PASS  corners      11 of 11 items passed, 500 s
    PASS  crossings    9 of 9 items passed, 685 s
    PASS  bench        16 of 16 items passed, 761 s
    PASS  macros       19 of 19 items passed, 815 s
    PASS  power        4 of 4 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1323 s
    PASS  gatesim      24 of 24 items passed, 1382 s
    PASS  routing      6 of 6 items passed, 1558 s
    PASS  rtl          7 of 7 items passed, 1578 s
    PASS  mutants      2 of 2 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 2152 s
    PASS  exceptions   3 of 3 items passed, 3186 s
    PASS  clocks       16 of 16 items passed, 3186 s
    PASS  constrained  19 of 19 items passed, 3186 s
    PASS  sdc          23 of 23 items passed, 3188 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 299, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run without ``--record``, it compared the 15 figures that the first run
wrote for ``rangiora_rtx_eco1`` (record, 17 of 17 items). The release bars
found nothing open, so ``signoff/pending`` stays absent. Every other check
gave the same items and figures as the first run, but for the folders named
in them and the simulation time. The checkout's ``runs/signoff.csv``, with
the 15 new rows and the rows of release 1.0 unchanged, is committed after
the release commit.

Frozen figures and goals
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Trial round (eco1_trial)
     - Release 1.1
   * - Cells added
     - at most 236
     - 205
     - 205
   * - Cells removed
     - none (placement keep)
     - 0
     - 0
   * - Cells resized
     - at most 0
     - 0
     - 0
   * - Cells moved
     - none (placement keep)
     - 0
     - 0
   * - Nets rerouted
     - recorded
     - 299
     - 299

The 205 cells are the 83 of the change (33 tag registers, 23 inverters, 10
XOR2, two OR5, one OAI21, three AND2 and 11 port buffers) and 122 repair
buffers (43 for slew on the tag nets, 79 for hold at the tag ports, between
the tag stages and on the scan links).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - release_1_1
   * - Worst setup, func SS, TT, FF
     - +31.7, +164.0, +218.9 ps
     - +34.3, +164.9, +218.7 ps
   * - Worst setup, shift SS, TT, FF
     - +757.9, +843.6, +885.5 ps
     - +758.2, +843.7, +885.7 ps
   * - Worst hold, both modes, SS, TT, FF
     - +28.8, +15.8, +9.2 ps
     - +28.8, +15.8, +9.2 ps
   * - Checks passed, recording run and release run
     - 28, 29 (frozen not applicable)
     - 29, 30
   * - Instances after synthesis (sign-off's count)
     - 72,332
     - 72,136
   * - Cell area, wire length
     - 15,886 um², 723,781 um
     - 15,911 um², 729,381 um
   * - Timed endpoints
     - 86,618
     - 86,750
   * - ``clk`` skew and insertion, SS (own check)
     - 43.7 ps, 296.4 ps
     - 43.7 ps, 296.6 ps
   * - Static IR drop, VDD and VSS
     - 0.76%, 0.91%
     - 0.80%, 0.91%
   * - Power, sustained workload, TT
     - 86.25 mW
     - 86.38 mW
   * - Coverage, lines and branches
     - 99.46%, 97.31%
     - 99.46%, 97.09%
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - RTL check points on random cycles
     - 249 of 62,895
     - 252 of 62,994
   * - Timing model, largest pessimism SS and FF
     - 3.19 ps, 3.23 ps
     - 4.52 ps, 4.55 ps
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,394
     - 80,568

The worst setup path is the same in both, from ``frm_ready`` into the
framer's spill clock gate at SS, and so is the worst hold path, a scan link
in the head group table at FF. Its 2.6 ps gain at SS was not traced
further. The synthesized netlist of the patched RTL has 33 registers more
and 196 cells fewer than release 1.0's: synthesis of the whole design moves
with any change, and the routed layout keeps release 1.0's cells.

Not checked, or checked elsewhere
---------------------------------

DRC ran on 168 of the die's 837 windows in each of the two runs (seed 1).
Seeds 2 and 3 ran on the same layout in the project's own build folder
(the final DEF has the same MD5 sum), each clean, in 28 and 26 minutes with
4 jobs. Which windows they covered, and so whether every wire that the ECO
rerouted was drawn, is not known. The patched testbench's seeds outside the
sign-off list are in run seeds_2.

Release 1.0 on the same commit
------------------------------

``make signoff-1.0`` ran in the project's own build folder on the code of
commit 4ca5393 (the files that the build reads are those of the release
commit; only documents differed), with 8 jobs, after the release run. It
built nothing new, since the 1.0 layout there has the same MD5 sum as
release 1.0's, ran the project's own checks and planted cases on it with the
fixed testbench, and the sign-off command on ``signoff/rangiora_rtx.toml``
without ``--record``. It took 61 minutes and ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock was judged there too, since the project's folder sits beside the
locked limits. Release 1.0's recorded figures held with the fixed testbench.
