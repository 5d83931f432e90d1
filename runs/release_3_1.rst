Release 3.1 sign-off
====================

Release 3.1 is commit ea9098d: release 3.0's block with the framer's
CRC32c and the command registers repaired (``eco/eco3.patch``), laid out at
1.0 GHz in release 3.0's outline with ``flow/settings_repair.tcl``. Its
sign-off is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of that commit, beside the project's own folder so that the run found the
locked limits, with ``build`` linked to an empty folder, in a bare
environment (``env -i`` with only ``PATH``, ``HOME`` as an empty folder,
``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and ``PYTHON_EXE``), on this machine
(15 cores, 47 GB), with a CI dry run and a partial sign-off of the project's
own build sharing it for part of the time.

The first attempt, at commit 0c95578, built releases 1.0 to 3.0 from
nothing (27 minutes, every final DEF with its released sum) and stopped in
the repair's spare stage: no ``clk`` scan chain had room for a cluster's
registers under 1.1's bound of 1,374 flops, since the repair's chains hold
1,418 or 1,419 before the spares. Commit ea9098d lets the repair's chains
reach 1,432 flops. The checkout moved to it, and the same ``make signoff``
rebuilt only the repair's layout, whose final DEF has MD5 ``8f0d61de``, the
same as the project's own build, then ran the release sums, the project's own
checks and planted cases on it, the proof of its netlist against the
repair's RTL, the comparison of its abstract with 3.0's, the repair's bench
cases and the sign-off command with 8 jobs: 96 minutes, 85 of them (5,070 s) in the sign-off command.

.. image:: img/release_3_1.png
   :width: 435

The picture (``make repair-picture``) shows the 3.1 layout's macros with its
1,032 spare cells marked.

Recording run
-------------

The sign-off command's report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 97 s
    PASS  size         2 of 2 items passed, 112 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  structure    7 of 7 items passed, 154 s
    PASS  design       14 of 14 items passed, 161 s
    PASS  frozen       4 of 4 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 535 s
    PASS  electrical   13 of 13 items passed, 536 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  corners      11 of 11 items passed, 575 s
    PASS  crossings    10 of 10 items passed, 770 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  equiv        6 of 6 items passed, 1692 s
    PASS  coverage     3 of 3 items passed, 1823 s
    PASS  bench        16 of 16 items passed, 2016 s
    PASS  power        4 of 4 items passed, 2224 s
    PASS  macros       19 of 19 items passed, 2280 s
    PASS  ir           2 of 2 items passed, 2579 s
    PASS  gatesim      24 of 24 items passed, 2815 s
    PASS  routing      6 of 6 items passed, 2907 s
    PASS  rtl          7 of 7 items passed, 3602 s
    PASS  drc          3 of 3 items passed, 3614 s
    PASS  mutants      2 of 2 items passed, 3795 s
    PASS  exceptions   3 of 3 items passed, 4499 s
    PASS  clocks       16 of 16 items passed, 4502 s
    PASS  constrained  19 of 19 items passed, 4502 s
    PASS  sdc          23 of 23 items passed, 4506 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 563 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rangiora_rtx_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

Own checks on the 3.1 layout, from the same run:

- Floorplan: 65.71% utilization at the floorplan, outline and pin places
  equal to 3.0's floorplan, pin order equal to 1.3's; every planted fault
  caught.
- ``clk`` skew and insertion 46.7 ps and 292.6 ps at SS, 28.7 ps and
  179.3 ps at FF; ``pclk`` 7.3 ps and 124.5 ps at SS. SLVT 10.16% of
  122,347 instances.
- Hand-off views: no optimism; at most 2.25 ps (SS) and 2.34 ps (FF)
  pessimism.
- Spares: 58 clusters, 52 with registers, 1,032 cells; gate cover 35.21 um,
  register cover 50.17 um (``clk``) and 49.90 um (``pclk``), all six
  ``pclk`` spare registers on ungated leaves; 15 of 58 clusters could be
  given up within the gate cover.
- Scan: ``clk`` chains of 1,422 to 1,428 flops, the ``pclk`` chain of 123.
- Feed points equal to ``signoff/rangiora_rtx_compact.feeds.toml``.
- The equivalence checker: the final netlist EQUIVALENT to the repair's RTL.
- Abstract: outline, 1,757 pins and the supplies equal to 3.0's.
- Bench cases: ``crc-order-case`` and ``crc-marker-case`` fail test=directed
  on worked FPDU A and B, ``apb-clear-case`` fails the double APB reset at
  2 ns; the sign-off command's three planted faults fail the bench too.

Notes of the report: DRC ran on 144 of the die's 720 windows, and 69,092
markers of 13 rules that stock blocks break too were not judged; the RTL
check rests 852 of 66,412 compare points on random cycles, most of them
``frm_data`` bits behind the new CRC stages; the mutant check caught 29 of 30
mutants, with the survivor in the staging buffer's count compare; coverage
is 99.48% of lines and 97.31% of branches.

Worst slack, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +25.9, +28.2
     - +165.9, +15.4
     - +216.9, +9.0
   * - shift
     - +731.7, +28.2
     - +825.3, +15.4
     - +873.4, +9.0

Not run: the release run (``--release``) on this build, DRC seeds other
than the default draw, and ``make signoff-3.0`` to ``make signoff-1.0`` on
this build, since every earlier release's final DEF kept its sum.
