First sign-off of the 1.125 GHz grade
=====================================

The sign-off command ran whole on the grade's layout with its spare cells
(``signoff run signoff/rangiora_rtx_fast.toml -j 8``), built by ``make
fast-layout`` in the project's build folder from the files of commit 582f7fa
(only comments of the grade's settings differed), with the settings of run
fast_trial_6. The final DEF has MD5 ``4ba714fc``. It took 55 minutes, with a
DRC draw and other builds on the machine for part of it. The picture marks
the spare cells.

.. image:: img/signoff_fast_1.png
   :width: 435

Every check passed but ``record``, which failed because ``runs/signoff.csv``
had no row for ``rangiora_rtx_fast`` yet, which only a run with ``--record``
writes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 287 s
    PASS  crossings    10 of 10 items passed, 375 s
    PASS  electrical   13 of 13 items passed, 430 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 2144 s
    PASS  mutants      2 of 2 items passed, 2208 s
    PASS  clocks       16 of 16 items passed, 3321 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rangiora_rtx_fast: run once with --record, and commit it
    SIGNOFF FAIL rangiora_rtx_fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Worst slack in ps, with the grade:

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

The worst setup path at SS and the worst hold path at FF are both payload
input bits into the framer's front beat register, through the port buffer, the
byte mask and the register's select, with no delay cell. Their window is the
550 ps input budget less the derates on the clock tree: the budget counts from
the registers' mean arrival (254.3 ps at SS, 164.9 ps at FF), and these
registers are clocked 12 ps after it::

    Startpoint: pay_data[248] (input port clocked by clk)
    Endpoint: u_framer.u_input.beat_data[248]$_DFF_P_
        0.0168    0.1780 v input478/Y (BUFx2_ASAP7_75t_R)
        0.0101    0.1880 v u_framer.u_input._4219_/Y (AND2x4_ASAP7_75t_SL)
        0.0136    0.2016 v u_framer.u_input._4455_/Y (AO222x2_ASAP7_75t_L)
        0.1840 ^ u_framer.u_input.beat_data[248]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.0007   slack (MET)

The frozen check found 0 changes in the ports, the pins, their order and the
outline against release 1.3's final DEF, and counted 18,671 cells added and
81,401 moved, as a new layout has. The other main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (this run)
     - Release 1.3 (release_1_3)
   * - Instances after synthesis, as the command counts them
     - 72,086
     - 72,233
   * - Placed cells besides fill, utilization
     - 100,078, 59.07%
     - 110,329, not reported
   * - Power on the sustained workload at TT, in the macros (estimate)
     - 93.42 mW, 72.45 mW
     - 86.43 mW, 68.02 mW
   * - Static IR drop, VDD and VSS
     - 0.91%, 1.12%
     - 0.80%, 0.91%
   * - Worst data transition at SS
     - 100.7 ps
     - 107.9 ps
   * - ``clk`` port registers from the mean arrival, at most
     - 13.1 ps (limit 44.4 ps)
     - not recorded here
   * - DRC on the default draw
     - 0 violations, 79,476 stock markers
     - 0 violations
   * - Coverage, lines and branches
     - 99.05%, 96.98%
     - 99.47%, 97.55%
   * - Mutants, all and control logic
     - 96.7% (29 of 30), 100%
     - 96.7%, 100%

The project's own checks passed on the same layout: ``clk`` skew 48.4 ps and
insertion 292.0 ps at SS (30.6 and 187.9 ps at FF), ``pclk`` skew 7.9 ps and
insertion 106.2 ps at SS, clock nets above the leaves on M5 to M7, SLVT at
12.88% of instances, shifts through all 16 chains, the floorplan check with
the outline and every pin of the 1.0 floorplan, the spare check (67 clusters,
43 with registers, 1,158 spare cells, gate cover 34.78 um, register cover
51.89 um on ``clk`` and 39.37 um on ``pclk``, every ``pclk`` spare register
on an ungated leaf), the hand-off views, and the equivalence proof of the
final netlist. ``make fast-lef-compare`` found the abstract equal to 1.3's,
byte for byte. Seeds 1 to 50 of test=random and test=sameconn passed at
888 ps, and the twelve bench runs in both simulators.

The hold slack at FF is thin because the repair's margin is 2 ps, which the
grade chose over 5 ps to keep the payload inputs' setup (runs fast_trial_3
and fast_trial_4). The release run repeats this layout from a clean checkout.
