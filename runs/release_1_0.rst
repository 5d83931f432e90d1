Release 1.0 sign-off
====================

Release 1.0 is commit c6a4433. Its sign-off is one
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of that commit,
recorded as signoff_3, followed by the sign-off command's release run on the
same build::

    signoff run signoff/rangiora_rtx.toml --release -j 8 --out build/signoff_release

The checkout sat beside the project's own folder, so both runs found the
locked limits. Both ran in a bare environment (``env -i``) with nothing in
the checkout but the release commit's files and the ``signoff.csv`` that the
first run wrote again, equal to the committed one.

.. image:: img/release_1_0.png
   :width: 435

Release run
-----------

The release run runs every check again, compares the recorded figures with
``runs/signoff.csv`` instead of writing them, and fails on anything open. It
took 68 minutes and printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  coverage     3 of 3 items passed, 554 s
    PASS  parasitics   3 of 3 items passed, 630 s
    PASS  electrical   13 of 13 items passed, 630 s
    PASS  crossings    9 of 9 items passed, 636 s
    PASS  slack        36 of 36 items passed, 637 s
    PASS  corners      11 of 11 items passed, 638 s
    PASS  bench        16 of 16 items passed, 878 s
    PASS  power        4 of 4 items passed, 1162 s
    PASS  macros       19 of 19 items passed, 1260 s
    PASS  ir           2 of 2 items passed, 1637 s
    PASS  routing      6 of 6 items passed, 1840 s
    PASS  gatesim      24 of 24 items passed, 1866 s
    PASS  rtl          7 of 7 items passed, 2105 s
            note: not a full proof: 249 of 62895 compare points rest on 20000 random cycles (u_framer.u_crc.fine_state[15], ...)
    PASS  drc          3 of 3 items passed, 2775 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 80394 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2808 s
            note: survivor 3 (all): rtl/rtx_staging.v:24: u_framer.u_input.u_staging.count[0] inverted in 'count > 7'd1', ...
    PASS  exceptions   3 of 3 items passed, 4045 s
    PASS  clocks       16 of 16 items passed, 4046 s
    PASS  constrained  19 of 19 items passed, 4046 s
    PASS  sdc          23 of 23 items passed, 4047 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run without ``--record``, it compared the 15 recorded figures with
``runs/signoff.csv`` (record, 17 of 17 items). The release bars found
nothing open, so ``signoff/pending`` stays absent. Every other check gave the
same items and figures as in signoff_3, but for the folders named in them
and the simulation time.

Trial on an earlier commit
--------------------------

Before the release commit, ``make signoff SIGNOFF_FLAGS=--release`` ran on a
clean checkout of commit addcf1b beside the project's folder, to see what the
release bars add. It built the same layout (the final DEF has the same MD5
sum) with the earlier hand-off views and bench, and gave SIGNOFF PASS with
29 passed, the lock, the goals and the record judged. Its sign-off command
took 62 minutes.

Worst slack of the release, with the grade, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +31.7
     - +28.8
   * - func
     - TT
     - +164.0
     - +15.8
   * - func
     - FF
     - +218.9
     - +9.2
   * - shift
     - SS
     - +757.9
     - +28.8
   * - shift
     - TT
     - +843.6
     - +15.8
   * - shift
     - FF
     - +885.5
     - +9.2

Not applicable in both runs, with the report's reasons: frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no committed view is listed), levels (no macro is a hardened block
with a GDS and no netlist) and faults (no project fault is listed). What the
release does not show is listed in the release notes and in signoff_3: DRC
is sampled, LVS traces metal to cell pins only, the RTL check rests 249
compare points on random cycles, and the SRAM macros' timing, power and IR
drop are estimates.
