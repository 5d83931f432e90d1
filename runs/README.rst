Runs
====

Each run that decided something has a record beside this table. Slacks are in
ps with the long-life grade (5% OCV, 4% aging at SS, 30 ps setup and 10 ps hold
uncertainty). Placement runs give the slow corner (SS, 0.63 V, 100 C) in func
mode with ideal clocks and wire estimates from placement. Routed runs give the
sign-off command's worst slack over both modes and all corners, on extracted
parasitics; overflow is the global router's and DRC the router's own check.
Area is the design area that the layout reports, macros included.
``signoff.csv`` holds the main figures of the latest whole sign-off run of
each configuration, ``rangiora_rtx`` for release 1.0, ``rangiora_rtx_eco1``
for release 1.1, ``rangiora_rtx_spares`` for release 1.2,
``rangiora_rtx_eco2`` for release 1.3, ``rangiora_rtx_fast`` for release
2.0, ``rangiora_rtx_compact`` for release 3.0 and ``rangiora_rtx_eco3`` for
release 3.1. It is written by the sign-off command under ``make signoff
SIGNOFF_FLAGS=--record`` (``make signoff-3.0``, ``make signoff-2.0``, ``make signoff-1.2``, ``make signoff-1.1`` and ``make
signoff-1.0`` for the earlier releases), and later runs compare their
figures with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um^2)
   * - `placement_1 <placement_1.rst>`_
     - placement
     - -62.2
     - -222.0
     - +16.3
     - not run
     - not run
     - 41,580
   * - `placement_2 <placement_1.rst>`_
     - placement
     - 0.0
     - 0.0
     - +20.2
     - not run
     - not run
     - 41,592
   * - `holdback_rate <holdback_rate.rst>`_
     - placement
     - 0.0
     - 0.0
     - +8.1
     - not run
     - not run
     - not recorded
   * - `route_1 <route_1.rst>`_
     - routed, GDS
     - +31.7
     - 0.0
     - -4.2 (shift, FF)
     - 0
     - 0
     - 45,990
   * - `route_2 <route_1.rst>`_
     - routed, GDS
     - +31.7
     - 0.0
     - +9.2 (func, FF)
     - 0
     - 0
     - 45,990
   * - `signoff_1 <signoff_1.rst>`_
     - routed, GDS, whole sign-off (PASS)
     - +31.7
     - 0.0
     - +9.2 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows)
     - 45,991
   * - `signoff_2 <signoff_2.rst>`_
     - routed, GDS, whole sign-off (PASS), figures equal to signoff_1
     - +31.7
     - 0.0
     - +9.2 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows)
     - 45,991
   * - `signoff_3 <signoff_3.rst>`_
     - routed, GDS, whole sign-off (PASS) with the lock and the die area
       goal judged, figures equal to signoff_1
     - +31.7
     - 0.0
     - +9.2 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows, and seeds 5 to 8)
     - 45,991
   * - `release_1_0 <release_1_0.rst>`_
     - signoff_3 and the release run on its build (PASS), release 1.0
     - +31.7
     - 0.0
     - +9.2 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows)
     - 45,991
   * - `eco1_trial <eco1_trial.rst>`_
     - ECO 1 on the routed 1.0 layout, every layout check of the sign-off
       (PASS but the bench figures, not run)
     - +34.3
     - 0.0
     - +9.2 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows)
     - 46,016
   * - `release_1_1 <release_1_1.rst>`_
     - ECO 1, whole sign-off with the lock, frozen and goals judged, and the
       release run on its build (PASS), release 1.1
     - +34.3
     - 0.0
     - +9.2 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows, and seeds 2 and 3)
     - 46,016

   * - `spares_trial <spares_trial.rst>`_
     - spare cells on the 1.1 layout, three passes, a whole sign-off on the
       first and partial ones after
     - +32.7
     - 0.0
     - +8.5 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows, seeds 1 and 2 on the first pass)
     - 46,158
   * - `release_1_2 <release_1_2.rst>`_
     - spare cells, whole sign-off with the lock, frozen and goals judged,
       and the release run on its build (PASS), release 1.2
     - +32.7
     - 0.0
     - +8.5 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows, and seeds 1 to 8)
     - 46,158
   * - `eco2_trial <eco2_trial.rst>`_
     - ECO 2 in metal on the 1.2 layout, a whole sign-off on the first pass
       (electrical failed on one slew) and a partial one on the second
     - +33.3
     - 0.0
     - +8.5 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows, and seed 1 on the first pass)
     - 46,158
   * - `release_1_3 <release_1_3.rst>`_
     - ECO 2, whole sign-off with the lock, frozen and goals judged, and the
       release run on its build, release 1.3
     - +33.3
     - 0.0
     - +8.5 (func, FF)
     - 0
     - 0 (DRC deck on 168 of 837 windows, and seeds 1 to 8)
     - 46,158
   * - `fast_trial_1 <fast_trial_1.rst>`_
     - the 1.125 GHz grade: release 1.3's RTL at 888 ps, routed, timing ECO
       (layout timing at SS)
     - -41.1
     - -308
     - +8.0 (FF)
     - 0
     - 0
     - 45,758 at global route
   * - `fast_trial_2 to fast_trial_6 <fast_trial_2.rst>`_
     - the grade's RTL patch and repair settings, routed, timing ECO, last
       run fast_trial_6 (layout timing at SS)
     - +9.7
     - 0.0
     - +2.1 (FF)
     - 0
     - 0
     - 45,427
   * - `signoff_fast_1 <signoff_fast_1.rst>`_
     - the grade's layout with its spare cells, whole sign-off (FAIL on
       record alone, before the first recording run)
     - +16.7
     - 0.0
     - +0.7 (func and shift, FF)
     - 0
     - 0 (DRC deck on the default draw)
     - 45,563
   * - `release_2_0 <release_2_0.rst>`_
     - release 2.0 (582f7fa) from a clean checkout, recording run SIGNOFF
       PASS; on a second clean build, the release run, make signoff and
       make signoff-1.3 SIGNOFF PASS
     - +16.7
     - 0.0
     - +0.7 (func and shift, FF)
     - 0
     - 0 (default draw and seeds 1 to 8)
     - 45,563

   * - `compact_trial_1 <compact_trial_1.rst>`_
     - release 3.0: the 1.x columns in the compact core of 1.28, to global
       routing (layout timing at SS after the tree and after global routing)
     - +8.2
     - 0.0
     - +4.2
     - 0
     - not run
     - 46,112 at global route
   * - `compact_trial_2 <compact_trial_2.rst>`_
     - the gap between banks and tables at 40% and 30% placement density,
       after runs compact_1 and compact_2 (40%, layout timing at SS after
       global routing)
     - -1.4
     - not recorded
     - +5.2
     - 0 (40%), 3 edges (30%)
     - not run
     - not recorded
   * - `compact_trial_3 <compact_trial_3.rst>`_
     - SLVT port buffers and a 10 ps ECO margin in two rounds, routed,
       spares, finished (layout timing at SS)
     - +41.0
     - 0.0
     - +9.0
     - 0
     - 0
     - not recorded
   * - `compact_trial_4 <compact_trial_4.rst>`_
     - a die width that keeps mirrored pins on tracks (not taken)
     - not reached
     - not reached
     - not reached
     - 15 edges
     - not run
     - not recorded

   * - `release_3_0 <release_3_0.rst>`_
     - release 3.0 (0041cad) from a clean checkout, recording run SIGNOFF
       PASS with the lock, frozen and goals judged; release run SIGNOFF PASS, make signoff-1.3 SIGNOFF PASS
     - +45.5
     - 0.0
     - +9.2 (func and shift, FF)
     - 0
     - 0 (default draw and seeds 1 to 8)
     - 46,141

   * - `repair_trial <repair_trial.rst>`_
     - global route, the repair's netlist in release 3.0's outline, trials 1
       to 4; M6 keeps 5% in hand (trial 4 taken)
     - +20.5
     - 0.0
     - +5.2
     - 0 (trial 4; 6 and 4 edges in trials 1 and 2)
     - not run
     - not recorded

   * - `release_3_1 <release_3_1.rst>`_
     - release 3.1 (ea9098d) from a clean checkout, recording run SIGNOFF
       PASS with the lock, frozen, goals and planted faults judged
     - +25.9
     - 0.0
     - +9.0 (func and shift, FF)
     - 0
     - 0 (default draw)
     - 46,957

Records of runs that did not build a layout:

- `mutants_1 <mutants_1.rst>`_: the surviving mutant of the whole sign-off
  runs and why it is equivalent.
- `seed_probe <seed_probe.rst>`_: testbench runs with seeds outside the
  sign-off list, and why two of them fail.
- `seeds_1 <seeds_1.rst>`_: the two testbench defects that run seed_probe
  found, fixed, and test=random and test=sameconn with seeds 1 to 200 each,
  all passing.
- `eco1_trial <eco1_trial.rst>`_: the trial round of ECO 1 on the routed 1.0
  layout, its two passes and the goals set from it.
- `seeds_2 <seeds_2.rst>`_: test=random and test=sameconn with seeds 1 to
  200 each on ECO 1, with the one failing seed diagnosed.
- `seeds_3 <seeds_3.rst>`_: every phase of test=random and test=sameconn at
  the credit of 28 FPDUs, and seeds 1 to 200 of each on the 1.0 RTL and on
  ECO 1, all passing.
- `seeds_4 <seeds_4.rst>`_: test=random and test=sameconn with seeds 1 to
  200 each on ECO 2, with the overrun bit checked in every ``CMD`` read, all
  passing.
