Release 1.2 sign-off
====================

Release 1.2 is commit 3a0d889: release 1.1 (commit 4ca5393) with 71 clusters
of spare cells on its routed layout. Its sign-off is one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit, followed by the
sign-off command's release run of the 1.2 configuration on the same build::

    signoff run signoff/rangiora_rtx_spares.toml --release -j 8 --out build/signoff_release

The checkout sat beside the project's own folder, so both runs found the
locked limits, with ``build`` linked to an empty folder. Both ran in a bare
environment (``env -i`` with only ``PATH``, ``HOME`` as an empty folder,
``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and ``PYTHON_EXE``) on this machine,
15 cores and 47 GB, with 8 sign-off jobs. The make run synthesized and built
release 1.0, patched and synthesized ECO 1's copy and built its layout, ran
the spare stage and the 1.0 finishing steps in ``build/spares``, the
project's own checks and planted cases on the 1.2 layout, the equivalence
proof, the LEF comparison, the decap and routing figures, the cluster
table's check, and the sign-off command. It took 65 minutes, 54 of them in
the sign-off command, with up to three DRC draws of the same layout running
beside it.

.. image:: img/release_1_2.png
   :width: 435

The picture (``make spares-picture``) marks the 1,378 cells that the stage
added: the 71 clusters all over the die and the hold buffers beside their
registers. The release build's final DEF has the same MD5 sum (298610f4) as
the third pass of the trial round, from whose build the picture was drawn.
The 1.1 layout that the stage started from has the same MD5 sum (197dd0f4) as
the one that release_1_1 built.

Recording run
-------------

The sign-off command's report of the make run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  design       14 of 14 items passed, 261 s
    PASS  frozen       8 of 8 items passed, 420 s
            note: clock_tree: frozen.except allows 90 changes
            note: logic: frozen.except allows 135 changes
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  electrical   13 of 13 items passed, 430 s
    PASS  slack        36 of 36 items passed, 441 s
    PASS  corners      11 of 11 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 620 s
    PASS  crossings    9 of 9 items passed, 969 s
    PASS  equiv        6 of 6 items passed, 1269 s
    PASS  power        4 of 4 items passed, 1318 s
    PASS  bench        16 of 16 items passed, 1372 s
    PASS  macros       19 of 19 items passed, 1467 s
    PASS  ir           2 of 2 items passed, 1675 s
    PASS  routing      6 of 6 items passed, 1771 s
    PASS  coverage     3 of 3 items passed, 1862 s
    PASS  gatesim      24 of 24 items passed, 1944 s
    PASS  rtl          7 of 7 items passed, 2035 s
            note: not a full proof: 246 of 63029 compare points rest on 20000 random cycles (u_framer.u_crc.fine_state[15], ...)
    PASS  drc          3 of 3 items passed, 2666 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 80964 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2666 s
    PASS  exceptions   3 of 3 items passed, 3226 s
    PASS  constrained  19 of 19 items passed, 3226 s
    PASS  clocks       16 of 16 items passed, 3226 s
    PASS  sdc          23 of 23 items passed, 3228 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 593, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rangiora_rtx_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check proved all 20,283 registers' next states, the spare
registers among them, and the RTL check all but the 246 points above. The
rows of ``rangiora_rtx_spares`` in ``runs/signoff.csv`` are the figures that
this run wrote.

Release run
-----------

``signoff run signoff/rangiora_rtx_spares.toml --release -j 8 --out
build/signoff_release`` on the same build took 51 minutes with 8 jobs, with
DRC draws and a dry run of CI beside it for part of the time, and printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  frozen       8 of 8 items passed, 294 s
    PASS  crossings    9 of 9 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 431 s
    PASS  electrical   13 of 13 items passed, 452 s
    PASS  parasitics   3 of 3 items passed, 455 s
    PASS  slack        36 of 36 items passed, 461 s
    PASS  corners      11 of 11 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 949 s
    PASS  macros       19 of 19 items passed, 976 s
    PASS  bench        16 of 16 items passed, 1087 s
    PASS  equiv        6 of 6 items passed, 1118 s
    PASS  power        4 of 4 items passed, 1242 s
    PASS  routing      6 of 6 items passed, 1529 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  gatesim      24 of 24 items passed, 1746 s
    PASS  rtl          7 of 7 items passed, 1818 s
    PASS  mutants      2 of 2 items passed, 2288 s
    PASS  drc          3 of 3 items passed, 2289 s
    PASS  exceptions   3 of 3 items passed, 3066 s
    PASS  constrained  19 of 19 items passed, 3067 s
    PASS  clocks       16 of 16 items passed, 3067 s
    PASS  sdc          23 of 23 items passed, 3068 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record compared each of the 15 figures that the first run wrote, all
equal, and found none missing either way. Nothing was open, and ``signoff/pending`` does not exist. The
figures and notes were those of the recording run.

Frozen figures
--------------

From the frozen check and its goals, against the routed 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2
   * - Cells added
     - at most 1,416
     - 1,378: 1,226 spare cells (INVx1, BUFx2, NAND2x1 and NOR2x1 142
       each; AND2x2, OR2x2, XOR2x1, AOI22x1, OAI21x1 and AO22x1 71 each;
       TIEHIx1 and TIELOx1 71 each; 90 SDFHx1), 149 hold buffers on the new
       scan links (HB1xp67 122, HB2xp67 17, HB3xp67 10) and 3 BUFx2 slew
       buffers on scan enable nets
   * - Cells removed, resized, moved
     - none
     - 0, 0, 0
   * - Nets rerouted
     - recorded
     - 593
   * - Ports, pins, pin order, outline, placement, clock tree, logic
     - kept, but for ``spare_*`` and the 45 listed successors
     - kept; 90 clock tree and 135 logic changes, all under ``except``

Project's own checks
--------------------

``make spares-checks`` and ``make spares-cases`` ran on the 1.2 layout in
the make run, with these results:

- Clock tree: ``clk`` skew 43.7 ps and insertion 296.6 ps at SS (24.7 ps and
  186.3 ps at FF), ``pclk`` 8.9 ps and 108.5 ps at SS, trunk nets on M5 to
  M7 only. The planted faulty tree failed.
- SLVT share 4.92% (5,424 of 110,342 instances, macros counted). The planted
  case failed.
- Scan shift through all 16 chains: chain 0 (``pclk``) 119 flops, chain 1
  1,374, chains 2 to 15 1,343 to 1,351, each passing. The planted broken
  chain failed.
- Spare check: 71 clusters, all whole; worst cell 34.40 um from a whole set
  of gates; worst ``clk`` register 48.71 um and worst ``pclk`` register
  35.64 um from a spare register of its clock; 0 of 2,149 spare inputs
  untied; every spare register clocked, enabled, chained and driving one
  scan input only; dont_touch on all 1,136 spare gates and ties and on no
  spare register. The planted case failed each of its four faults (a deleted
  cluster leaving a cell 47.74 um from a whole set, an open input, a cleared
  dont_touch, a loaded spare register).
- Four-state reset check and its planted case, the reopen and staging hold
  bench cases, the feed points, and the hand-off views with their four
  planted cases: as in release 1.1. The LEF abstract equals release 1.1's
  byte for byte, and the timing models are pessimistic by at most 4.52 ps
  (SS) and 4.55 ps (FF) at the corners of every table, with no optimism.
- The equivalence checker proved the routed 1.2 netlist equivalent to ECO 1's RTL
  (EQUIVALENT, registers free, scan inputs held at 0).
- Decap taken by the spares: 515 of 112,776 cells, 2.719 of 495.787 pF
  (estimate), by region as in run spares_trial.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_1
     - release_1_2
   * - Worst setup, func SS
     - +34.3 ps
     - +32.7 ps
   * - Worst setup, func TT and FF
     - +164.9 ps, +218.7 ps
     - +164.1 ps, +217.7 ps
   * - Worst setup, shift SS
     - +758.2 ps
     - +758.2 ps
   * - Worst hold, SS, TT, FF (both modes)
     - +28.8 ps, +15.8 ps, +9.2 ps
     - +28.7 ps, +15.8 ps, +8.5 ps
   * - Placed cells besides fill and taps
     - 108,951
     - 110,329
   * - Cell area
     - 15,911 um²
     - 16,054 um²
   * - Wire length
     - 729,381 um
     - 731,076 um
   * - Timed endpoints
     - 86,750
     - 86,930
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.91%
     - 0.80%, 0.91%
   * - Power on the sustained workload, TT
     - 86.38 mW
     - 86.43 mW
   * - Coverage, lines and branches
     - 99.46%, 97.09%
     - 99.46%, 97.09%
   * - Mutants, all and control logic
     - 96.7%, 100%
     - 96.7%, 100%
   * - RTL check points on random cycles
     - 252 of 62,994
     - 246 of 63,029
   * - SLVT share
     - 4.98%
     - 4.92%
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,568
     - 80,964

The worst setup path is still the one from ``frm_ready`` into the framer's
spill clock gate at SS. The worst hold at SS and FF moved to a scan link in
the framer's MPA block (``block[199]`` to ``block[228]``), 0.7 ps below 1.1's
worst, while 1.1's worst, a scan link of the head group table, still binds
at TT. The trial round traced the one larger move it found (run
spares_trial).

DRC draws
---------

The sign-off command's DRC draws 168 of the die's 837 windows. Both runs of
release_1_2 used the default draw. Seeds 1 to 8 (``signoff run
signoff/rangiora_rtx_spares.toml --only drc --seed N -j 4``) ran on the same
layout in the project's own build folder of the trial round, whose final DEF
has the same MD5 sum (298610f4), two or three at a time beside the release
runs. Every draw was clean:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in rules that stock blocks break (not judged)
     - Time with 4 jobs
   * - default (release_1_2, recording run)
     - 3 of 3 items passed
     - 80,964 in 14 rules
     - with 8 jobs, in the whole run
   * - seed 1
     - 3 of 3 items passed
     - 82,456 in 14 rules
     - 1,837 s
   * - seed 2
     - 3 of 3 items passed
     - 83,178 in 14 rules
     - 1,852 s
   * - seed 3
     - 3 of 3 items passed
     - 80,831 in 14 rules
     - 1,777 s
   * - seed 4
     - 3 of 3 items passed
     - 82,028 in 14 rules
     - 1,644 s
   * - seed 5
     - 3 of 3 items passed
     - 80,379 in 14 rules
     - 1,629 s
   * - seed 6
     - 3 of 3 items passed
     - 80,071 in 13 rules
     - 1,461 s
   * - seed 7
     - 3 of 3 items passed
     - 82,591 in 14 rules
     - 1,541 s
   * - seed 8
     - 3 of 3 items passed
     - 82,005 in 14 rules
     - 1,576 s

The default draw's marker count differs from seed 1's, so the default is a
draw of its own. Which windows each draw took is not reported, so the union
of the nine draws is not known.

Release 1.1 on the same commit
------------------------------

``make signoff-1.1`` ran in the release checkout's build folder after the
release run, with 8 jobs and nothing else running. It built nothing new,
since the 1.1 layout there has the same MD5 sum as release 1.1's, ran the
project's own checks and planted cases on the 1.1 layout and the
equivalence proof (EQUIVALENT), and then the sign-off command on
``signoff/rangiora_rtx_eco1.toml`` with the testbench of this commit. It
took 46 minutes and ended::

    PASS  frozen       7 of 7 items passed, 204 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 299, with no bound
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

so release 1.1's recorded figures hold with the testbench whose phases keep
the 28-FPDU credit. ``make signoff-1.0`` was not run in full this time: the
release build's 1.0 layout has the same MD5 sum as release 1.0's, and CI ran
the lock, design, bench, coverage and mutant checks of the 1.0
configuration on this commit.

Not checked
-----------

The spare gates are not simulated or tested, since their outputs are open.
DRC ran on 168 of the die's 837 windows in each draw, and which windows is
not reported, so the union of the draws is not known. The runs and timings
here are those of one machine; the make run's time grows with other work on
it.
