Release 2.0 sign-off
====================

Release 2.0 is commit 582f7fa: release 1.3's function, with ECO 1 and ECO 2,
closed in a new layout with ``clk`` at 888 ps (1.125 GHz), with 1.3's die,
core, pins, pin order and macro places. Its sign-off is one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit, followed by the
sign-off command's release run of the grade's configuration on the same
build::

    signoff run signoff/rangiora_rtx_fast.toml --release -j 8 --out build/signoff_release

The checkout sat beside the project's own folder, so the runs found the
locked limits, with ``build`` linked to an empty folder. Both ran in a bare
environment (``env -i`` with only ``PATH``, ``HOME`` as an empty folder,
``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and ``PYTHON_EXE``) on this machine,
15 cores and 47 GB. The make run built releases 1.0 to 1.3 and held their
final DEFs to their MD5 sums (``make releases-md5``: 1.0 ``d381d053``, 1.1
``197dd0f4``, 1.2 ``298610f4``, 1.3 ``5eafe3c3``, all kept), patched and
synthesized the grade's copy, built its layout and spare stage, ran the
project's own checks and planted cases on the 2.0 layout, its equivalence
proof, the LEF comparison with 1.3, seeds 1 to 50 at 888 ps, and the
sign-off command with 8 jobs. It took 137 minutes, 110 of them in the
sign-off command, with one DRC draw beside it. The 2.0 final DEF has MD5
``4ba714fc``, the same as the project's own build of run signoff_fast_1.

.. image:: img/release_2_0.png
   :width: 435

The picture (``make fast-picture``) shows the 2.0 layout with its spare
cells marked.

Recording run
-------------

The sign-off command's report of the make run::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 100 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  design       14 of 14 items passed, 437 s
    PASS  frozen       4 of 4 items passed, 560 s
    PASS  parasitics   3 of 3 items passed, 609 s
    PASS  electrical   13 of 13 items passed, 616 s
    PASS  slack        36 of 36 items passed, 632 s
    PASS  corners      11 of 11 items passed, 640 s
    PASS  crossings    10 of 10 items passed, 762 s
    PASS  lvs          7 of 7 items passed, 853 s
    PASS  power        4 of 4 items passed, 1702 s
    PASS  coverage     3 of 3 items passed, 1930 s
    PASS  equiv        6 of 6 items passed, 2548 s
    PASS  ir           2 of 2 items passed, 2578 s
    PASS  macros       19 of 19 items passed, 2617 s
    PASS  bench        16 of 16 items passed, 3114 s
    PASS  gatesim      24 of 24 items passed, 3208 s
    PASS  routing      6 of 6 items passed, 3378 s
    PASS  rtl          7 of 7 items passed, 3872 s
            note: not a full proof: 257 of 63033 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 4656 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 79476 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4668 s
    PASS  exceptions   3 of 3 items passed, 6573 s
    PASS  constrained  19 of 19 items passed, 6575 s
    PASS  clocks       16 of 16 items passed, 6575 s
    PASS  sdc          23 of 23 items passed, 6578 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rangiora_rtx_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures: setup slack 0.016694 ns, hold slack 0.000748 ns,
period and longest maximum delay 0.888 ns, 72,086 cells after synthesis,
86,934 timed endpoints, 12 exceptions over 708 endpoints, wire length
723,763 um, cell area 15,458 um², power 93.42 mW, 9 cycles from ACK to
fetch and 2 cycles per ACK event. They are committed in
``runs/signoff.csv`` as written.

Release runs on a second build
------------------------------

The first release run did not reach its verdict, and the machine's reset
lost that build. The release runs were therefore made again on a new clean
checkout beside the project's folder, with ``build`` linked to an empty
folder and the bare environment above:

1. ``make signoff`` on commit 89e0c08, whose build inputs equal 582f7fa's
   (``git diff --stat 582f7fa 89e0c08`` names only ``README.rst``,
   ``doc/`` and ``runs/``). It built releases 1.0 to 1.3 and 2.0 from
   nothing (``make releases-md5``: all sums kept; 2.0's final DEF
   ``4ba714fc``, equal to the first build's), ran the project's own checks
   and cases and compared the recorded figures (``record``: 17 of 17 items
   passed). It ended in SIGNOFF FAIL on ``lock`` alone, 29 passed, after 76
   minutes: the lock had gained release 3.0's limits,
   ``rangiora_rtx_compact.limits.toml``, which that commit does not hold.
2. The checkout was moved to commit 38c6313, which adds only that limits
   file (``git diff --stat 582f7fa 38c6313`` names ``README.rst``, ``doc/``,
   ``runs/`` and ``signoff/rangiora_rtx_compact.limits.toml``, which no
   build step of 2.0 reads). Git touched no other file, so nothing was
   rebuilt, and on the same build:

   - ``make signoff`` with 6 sign-off jobs: SIGNOFF PASS, 30 passed, the lock,
     the frozen ports, pins, order and outline, the goals and the recorded
     figures (``record``, 17 of 17 items) judged; 82 minutes, 78 of them
     (4,678 s) in the sign-off command, with the release run and DRC draws
     beside it;
   - ``signoff run signoff/rangiora_rtx_fast.toml --release -j 6 --out
     build/signoff_release``, side by side with it: SIGNOFF PASS, 30
     passed, in 4,432 s (74 minutes), with two DRC draws and other builds
     sharing the machine;
   - ``make signoff-1.3 SIGNOFF_CORES=6`` after the release run: SIGNOFF PASS, 30 passed, with the lock,
     the frozen layout of 1.3 against 1.2 (7 of 7 items), its goals (7 of 7)
     and its recorded figures (``record``, 17 of 17) judged, in 70 minutes,
     57 of them (3,390 s) in the sign-off command, after the project's own
     checks and cases on the 1.3 layout.

The release run's report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  crossings    10 of 10 items passed, 287 s
    PASS  frozen       4 of 4 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  parasitics   3 of 3 items passed, 799 s
    PASS  electrical   13 of 13 items passed, 799 s
    PASS  slack        36 of 36 items passed, 804 s
    PASS  corners      11 of 11 items passed, 804 s
    PASS  equiv        6 of 6 items passed, 1236 s
    PASS  coverage     3 of 3 items passed, 1552 s
    PASS  routing      6 of 6 items passed, 1696 s
    PASS  power        4 of 4 items passed, 1825 s
    PASS  macros       19 of 19 items passed, 1943 s
    PASS  bench        16 of 16 items passed, 2001 s
    PASS  ir           2 of 2 items passed, 2277 s
    PASS  gatesim      24 of 24 items passed, 2625 s
    PASS  rtl          7 of 7 items passed, 2712 s
    PASS  drc          3 of 3 items passed, 3739 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 79476 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3827 s
    PASS  exceptions   3 of 3 items passed, 4430 s
    PASS  constrained  19 of 19 items passed, 4430 s
    PASS  clocks       16 of 16 items passed, 4430 s
    PASS  sdc          23 of 23 items passed, 4432 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compared the run's 17 figures with those of
``runs/signoff.csv`` and found them within their bounds: every figure equal
to the recording run's (setup slack 0.016694 ns, hold slack 0.000748 ns,
72,086 cells, 93.422 mW, 86,934 endpoints, 723,763 um of wire). The one
surviving mutant is survivor 3, in ``rtx_staging.v`` (``count > 7'd1``),
as in every sign-off run of 2.0; run mutants_1 gives why such a survivor of
the staging count is equivalent.

Worst slack per mode and corner
-------------------------------

In ps, with the grade (5% OCV, 4% aging at SS, 30 ps setup and 10 ps hold
uncertainty), from the recording run's timing, which gives the same layout
as run signoff_fast_1:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +16.7, +8.9
     - +112.4, +7.9
     - +149.5, +0.7
   * - shift
     - +657.4, +8.9
     - +739.0, +7.9
     - +776.9, +0.7

The worst setup path at SS and the worst hold path at FF are payload input
bits into the framer's front beat register (``pay_data[248]`` into
``u_framer.u_input.beat_data[248]``), through the port buffer, the byte mask
and the register's select; their paths are listed in run signoff_fast_1.

Project's own checks
--------------------

``make signoff`` ran these on the 2.0 layout ahead of the sign-off command;
each passed, and each planted case failed as it should:

- clock tree: ``clk`` skew 48.4 ps and insertion 292.0 ps at SS, 30.6 and
  187.9 ps at FF; ``pclk`` skew 7.9 ps and insertion 106.2 ps at SS, 3.7 ps
  at FF;
- SLVT share 12.88% (12,891 of 100,091 instances), limit 35%;
- scan shift through all 16 chains over 1,417 cycles;
- floorplan check with 1.3's core and die, 1,757 signal pins on the layer,
  shape and place of 1.3, utilization 56.06% at the floorplan (84,112
  instances), and the grade's planted faults failing 9 checks;
- spare check: gate cover 34.78 um, register cover 51.89 um (``clk``) and
  39.37 um (``pclk``), every ``pclk`` spare register on an ungated leaf;
- feed points match the committed list (24 straps each, 192 VDD and 168 VSS
  feed points); four-state reset passes;
- hand-off views: no optimism; setup pessimism at most 2.24 ps (SS) and
  2.35 ps (FF); LEF equal to 1.3's;
- equivalence of the final netlist with the grade's RTL; seeds 1 to 50 of
  test=random and test=sameconn at 888 ps.

DRC draws
---------

Beside the default draw of each sign-off run, seeds ran on the 2.0 layout
(final DEF ``4ba714fc``), one at a time with 4 jobs, beside the sign-off
runs. Seeds 4 to 6 ran on the first release build;
seeds 1, 2, 3, 7 and 8 on the second, with ``signoff run
signoff/rangiora_rtx_fast.toml --only drc --seed N -j 4``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Time
     - Markers in rules that stock blocks break (not judged)
   * - default (both builds)
     - PASS, 3 of 3 items
     - in the sign-off runs
     - 79,476 in 12 rules
   * - seed 1
     - PASS, 3 of 3 items
     - 1,692 s
     - 80,957 in 12 rules
   * - seed 2
     - PASS, 3 of 3 items
     - 1,409 s
     - 81,722 in 14 rules
   * - seed 3
     - PASS, 3 of 3 items
     - 1,431 s
     - 79,954 in 13 rules
   * - seed 4
     - PASS, 3 of 3 items
     - 3,067 s
     - 81,404 in 12 rules
   * - seed 5
     - PASS, 3 of 3 items
     - 3,161 s
     - 78,905 in 14 rules
   * - seed 6
     - PASS, 3 of 3 items
     - 2,916 s
     - 79,459 in 13 rules
   * - seed 7
     - PASS, 3 of 3 items
     - 1,754 s
     - 81,364 in 13 rules
   * - seed 8
     - PASS, 3 of 3 items
     - 1,819 s
     - 80,796 in 12 rules

Each draw covers 168 of the die's 837 windows, and the report does not name
them, so how far the nine draws overlap is not known.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release_1_3)
     - Release 2.0 (this run)
   * - ``clk`` period
     - 1000 ps
     - 888 ps
   * - Worst setup, func SS and shift SS
     - +33.3, +757.4 ps
     - +16.7, +657.4 ps
   * - Worst hold, func and shift at FF
     - +8.5 ps
     - +0.7 ps
   * - Instances after synthesis
     - 72,233
     - 72,086
   * - Wire length
     - 731,393 um
     - 723,763 um
   * - Timed endpoints
     - 86,936
     - 86,934
   * - Power on the sustained workload at TT
     - 86.43 mW
     - 93.42 mW
   * - ``clk`` skew and insertion at SS
     - 43.7, 296.6 ps
     - 48.4, 292.0 ps
   * - SLVT share
     - 4.92%
     - 12.88%
   * - RTL check points on random cycles
     - 244 of 63,037
     - 257 of 63,033
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,981
     - 79,476

Not run or not checked
----------------------

- DRC beyond the drawn windows; device LVS and antenna rules, for which the
  kit has no decks.
- The first release run, stopped before its verdict with the
  machine's reset; the release runs above replace it.
