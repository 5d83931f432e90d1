Release 3.0 sign-off
====================

Release 3.0 is commit 0041cad: release 1.3's function, with ECO 1 and ECO 2,
at 1.0 GHz, in the compact outline: die 231.984 x 295.650 um (68,586 um²),
core 227.664 x 291.330 um, 65.03% utilization at the floorplan, 1.3's pins in
1.3's order along each edge on new stretches. Its sign-off is one ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of that commit, followed
by the sign-off command's release run of the compact configuration on the
same build, and ``make signoff-1.3`` on that build::

    signoff run signoff/rangiora_rtx_compact.toml --release -j 6 --out build/signoff_release

The checkout sat beside the project's own folder, so the
runs found the locked limits, with ``build`` linked to an empty folder. All
ran in a bare environment (``env -i`` with only ``PATH``, ``HOME`` as an
empty folder, ``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and ``PYTHON_EXE``) on
this machine, 15 cores and 47 GB, with release 2.0's release runs and DRC
draws sharing it. The layouts were built first by ``make releases-md5
compact-layout`` on the same checkout and build (18 minutes): releases 1.0
to 1.3 and 2.0 from nothing, all five final DEFs kept their sums (1.0
``d381d053``, 1.1 ``197dd0f4``, 1.2 ``298610f4``, 1.3 ``5eafe3c3``, 2.0
``4ba714fc``), and then 3.0's layout, whose final DEF has MD5 ``7198d8a5``,
the same as the project's own build. ``make signoff SIGNOFF_FLAGS=--record``
then found every layout built, ran the release sums again, the project's own
checks and planted cases on the 3.0 layout, its equivalence proof and the
LEF comparison with 1.3, and the sign-off command with 6 jobs: 52 minutes,
49 of them (2,939 s) in the sign-off command.

.. image:: img/release_3_0.png
   :width: 435

The picture (``make compact-picture``) shows the 3.0 layout's macros with
its 966 spare cells marked.

Recording run
-------------

The sign-off command's report of the make run::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 208 s
    PASS  frozen       2 of 2 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  electrical   13 of 13 items passed, 290 s
    PASS  slack        36 of 36 items passed, 300 s
    PASS  corners      11 of 11 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  crossings    10 of 10 items passed, 420 s
    PASS  equiv        6 of 6 items passed, 1165 s
    PASS  coverage     3 of 3 items passed, 1363 s
    PASS  power        4 of 4 items passed, 1503 s
    PASS  macros       19 of 19 items passed, 1718 s
    PASS  routing      6 of 6 items passed, 1799 s
    PASS  bench        16 of 16 items passed, 1853 s
    PASS  ir           2 of 2 items passed, 1924 s
    PASS  gatesim      24 of 24 items passed, 1978 s
    PASS  rtl          7 of 7 items passed, 2163 s
            note: not a full proof: 255 of 63046 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2692 s
            note: the deck ran on 144 of the die's 720 windows; --seed draws others
            note: 67938 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2844 s
    PASS  exceptions   3 of 3 items passed, 2936 s
    PASS  constrained  19 of 19 items passed, 2937 s
    PASS  clocks       16 of 16 items passed, 2937 s
    PASS  sdc          23 of 23 items passed, 2939 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rangiora_rtx_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes of ports and 0 of the pin order against
release 1.3's final DEF, and the goals were met: ``die_area_um2`` 68,586
(at most 68,800), 2 cycles per ACK event and 9 cycles from ACK to fetch
request. The recorded figures: setup slack 0.045481 ns, hold slack
0.009183 ns, period 1 ns, 72,233 cells after synthesis, core 66,325 um²,
cell area 16,387 um², 86,966 timed endpoints, 12 exceptions over 708
endpoints, wire length 860,287 um and power 86.79 mW. They are committed in
``runs/signoff.csv`` as written.

Release run
-----------

The release run on the same build, after the recording run, with 6 jobs
beside release 2.0's ``make signoff-1.3``, two DRC draws and this build's
``make signoff-1.3``: SIGNOFF PASS, 30 passed, in 3,648 s (61 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 252 s
    PASS  frozen       2 of 2 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  crossings    10 of 10 items passed, 461 s
    PASS  electrical   13 of 13 items passed, 587 s
    PASS  parasitics   3 of 3 items passed, 592 s
    PASS  slack        36 of 36 items passed, 598 s
    PASS  corners      11 of 11 items passed, 599 s
    PASS  equiv        6 of 6 items passed, 907 s
    PASS  coverage     3 of 3 items passed, 1038 s
    PASS  power        4 of 4 items passed, 1375 s
    PASS  bench        16 of 16 items passed, 1437 s
    PASS  macros       19 of 19 items passed, 1466 s
    PASS  ir           2 of 2 items passed, 1597 s
    PASS  routing      6 of 6 items passed, 1753 s
    PASS  rtl          7 of 7 items passed, 1862 s
    PASS  gatesim      24 of 24 items passed, 1900 s
    PASS  drc          3 of 3 items passed, 2708 s
    PASS  mutants      2 of 2 items passed, 2792 s
    PASS  exceptions   3 of 3 items passed, 3640 s
    PASS  clocks       16 of 16 items passed, 3641 s
    PASS  constrained  19 of 19 items passed, 3641 s
    PASS  sdc          23 of 23 items passed, 3642 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rangiora_rtx_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with the 15 that the
recording run wrote and found every one equal (setup slack 0.045481 ns,
hold slack 0.009183 ns, 86.79 mW, 86,966 endpoints). The one surviving
mutant is the staging count's survivor of every earlier release (run
mutants_1).

``make signoff-1.3`` on the same build: SIGNOFF PASS, 30 passed, with the lock,
the frozen layout of 1.3 against 1.2 (7 of 7 items), its goals (7 of 7) and
its recorded figures (``record``, 17 of 17) judged, in 78 minutes (4,652 s)
with 6 sign-off jobs, after the project's own checks and cases on the 1.3
layout, beside the release run and two DRC draws.

Worst slack per mode and corner
-------------------------------

In ps, with the grade (5% OCV, 4% aging at SS, 30 ps setup and 10 ps hold
uncertainty), from the recording run:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +45.5, +28.7
     - +168.6, +15.8
     - +223.3, +9.2
   * - shift
     - +760.3, +28.7
     - +848.5, +15.8
     - +889.1, +9.2

The worst setup path at SS is a payload input into the framer's front beat
register (``pay_bytes[3]`` to ``u_framer.u_input.beat_data[363]``), with a
record bank's read data into ``u_pipe.u_lookup.c8_found`` at +46.7 ps next.
The worst hold path at FF is between two head registers of the connection
tables (``u_pipe.u_tables.g_row[101].head[1]`` to ``g_row[99].head[1]``).

Project's own checks
--------------------

``make signoff`` ran these on the 3.0 layout ahead of the sign-off command;
each passed, and each planted case failed as it should:

- floorplan check: core 227.664 x 291.330 um, die 231.984 x 295.650 um
  (68,586.1 um², goal 68,800), height over width 1.280, utilization 65.03%
  at the floorplan (82,305 instances), all four edges in the order of 1.3's
  final DEF with the closest pins 3 tracks apart, 16 chains; its planted
  faults failed all ten items, the swapped ACK pins and the wider core among
  them;
- clock tree: ``clk`` skew 49.6 ps and insertion 308.9 ps at SS, 31.6 and
  195.2 ps at FF; ``pclk`` skew 5.7 ps and insertion 134.4 ps at SS, 3.8 and
  78.3 ps at FF; trunks on M5 to M7;
- SLVT share 7.10% (8,117 of 114,398 instances), limit 35%;
- scan shift through all 16 chains over 1,415 cycles;
- spare check: 54 clusters, 51 with registers, 966 spare cells; gate cover
  35.37 um, register cover 46.82 um (``clk``) and 45.95 um (``pclk``), all
  four ``pclk`` spare registers on ungated leaves; the planted ``pclk``
  spare register on a gated leaf failed;
- feed points match ``signoff/rangiora_rtx_compact.feeds.toml`` (21 straps
  each, 168 VDD and 147 VSS feed points); four-state reset passes;
- hand-off views: no optimism; setup pessimism at most 4.05 ps (SS) and
  4.09 ps (FF);
- the LEF against 1.3's: 1,757 signal pins equal in name, direction, use,
  layer and shape size, in the same order along every edge; outline and
  pin places new; two swapped pins failed;
- ``make releases-md5``: the five earlier DEFs kept their sums, and
  ``make releases-md5-case`` failed the changed 1.3 DEF and then the changed
  2.0 DEF;
- equivalence of the final netlist with ECO 2's RTL.

DRC draws
---------

Beside the default draw of each sign-off run, seeds ran on the 3.0 layout
(final DEF ``7198d8a5``) with 4 jobs each, beside the sign-off runs, with
``signoff run signoff/rangiora_rtx_compact.toml --only drc --seed N -j 4``.
The smaller die has 720 windows, and each draw covers 144 of them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Time
     - Markers in rules that stock blocks break (not judged)
   * - default (both sign-off runs)
     - PASS, 3 of 3 items
     - in the sign-off runs
     - 67,938 in 13 rules
   * - seed 1
     - PASS, 3 of 3 items
     - 1,110 s
     - 69,729 in 13 rules
   * - seed 2
     - PASS, 3 of 3 items
     - 1,168 s
     - 72,603 in 14 rules
   * - seed 3
     - PASS, 3 of 3 items
     - 1,175 s
     - 70,835 in 14 rules
   * - seed 4
     - PASS, 3 of 3 items
     - 1,303 s
     - 70,511 in 13 rules
   * - seed 5
     - PASS, 3 of 3 items
     - 1,118 s
     - 72,372 in 13 rules
   * - seed 6
     - PASS, 3 of 3 items
     - 1,125 s
     - 70,034 in 13 rules
   * - seed 7
     - PASS, 3 of 3 items
     - 1,325 s
     - 68,994 in 13 rules
   * - seed 8
     - PASS, 3 of 3 items
     - 1,263 s
     - 69,858 in 12 rules

Seeds 1 to 4 ran one at a time beside the sign-off runs, seeds 5 to 8 two at
a time once release 2.0's runs had ended. The report does not name the
windows, so how far the nine draws overlap is not known.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release_1_3)
     - Release 3.0 (this run)
   * - Die, core
     - 79,552 um², 77,128 um²
     - 68,586 um², 66,325 um²
   * - Utilization at the floorplan, finished layout
     - 56.00%, not reported
     - 65.03%, 70.01%
   * - Worst setup, func SS and shift SS
     - +33.3, +757.4 ps
     - +45.5, +760.3 ps
   * - Worst hold, func and shift at FF
     - +8.5 ps
     - +9.2 ps
   * - Instances after synthesis, placed cells besides fill and taps
     - 72,233, 110,329
     - 72,233, 114,385
   * - Wire length
     - 731,393 um
     - 860,287 um
   * - Power on the sustained workload at TT, of it in the SRAM macros
     - 86.43 mW, 68.02 mW
     - 86.79 mW, 68.04 mW
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.91%
     - 1.03%, 1.11%
   * - ``clk`` skew and insertion at SS
     - 43.7, 296.6 ps
     - 49.6, 308.9 ps
   * - SLVT share
     - 4.92%
     - 7.10%
   * - RTL check points on random cycles
     - 244 of 63,037
     - 255 of 63,046
   * - Spare cells, gate cover, register covers
     - 1,226; 45.25, 48.71, 133.65 um (two listed misses)
     - 966; 35.37, 46.82, 45.95 um
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,981
     - 67,938

The wire grows by 18%: the die is smaller, but the layout is new and takes
more repair buffers, SLVT port buffers and hold cells (114,385 placed cells
against 110,329). The IR drop rises with the power density, 1.31 mW per
1,000 um² of core against 1.12, and stays within half of the limit.

Not run or not checked
----------------------

- DRC beyond the drawn windows; device LVS and antenna rules, for which the
  kit has no decks.
- No spare cell is used, so none is tested.

