Whole sign-off run repeated on a bare environment
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran again on a clean checkout, with
``build`` linked to an empty folder, under ``env -i`` with only ``PATH``,
``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set, and
8 sign-off jobs (``-j 8``), as in signoff_1. It asked whether the committed
Makefile rebuilds the sign-off from nothing but the checkout and the
installed tools, with the checks added after signoff_1 (the four-state
reset check's planted case, the hand-off view check and its planted case,
the feed-point comparison) in the same target.

First attempt, commit c1340b0: failed
-------------------------------------

Synthesis, placement, clock tree, routing, ECO and finish ran. The GDS merge
then stopped::

    /bin/sh: 1: scripts/merge_gds.py: Permission denied
    make: *** [tools/pnr_back.mk:40: build/pnr/6_final.gds] Error 1

The merge and the hand-off view check ran ``$(PYTHON_EXE)``, which only the
interactive environment set, so the shell tried to run the script itself.
Commit d8a200b gives ``PYTHON_EXE`` a default of ``python3`` in the Makefile,
and the README names the variable and the klayout module it needs.

Second attempt, commit d8a200b: SIGNOFF PASS
--------------------------------------------

The run went on from the finished layout of the first attempt (the layout
stages' inputs were unchanged), merged the GDS and ran every check of
``make signoff``. The project's own checks printed::

    check_clock: every check passed at the slow corner
    check_clock: every check passed at the fast corner
    check_slvt: SLVT share 4.98%, limit 35%
    scan_shift: 16 chains checked over 1405 cycles
    handoff-check-case: the check failed the fast model with slow delays, as it should
    xcheck: pass
    xcheck-case: the check failed the register without reset, as it should
    feeds: signoff/rangiora_rtx.feeds.toml matches the final layout

The sign-off command (version 1.6d) printed, in part::

    PASS  slack        36 of 36 items passed, 513 s
    PASS  electrical   13 of 13 items passed, 508 s
    PASS  ir           2 of 2 items passed, 1731 s
    PASS  gatesim      24 of 24 items passed, 1823 s
    PASS  rtl          7 of 7 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 2767 s
    PASS  mutants      2 of 2 items passed, 2790 s
    PASS  clocks       16 of 16 items passed, 3760 s
    PASS  sdc          23 of 23 items passed, 3762 s
    SIGNOFF PASS rangiora_rtx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_ack_to_fetch_cycles=9 bench_ack_interval_cycles=2 synth_cells=72332 die_area_um2=79552 core_area_um2=77128 cell_area_um2=15886 wire_length_um=7.2378e+05 power_mw=86.251 period_ns=1 setup_slack_ns=0.0317 hold_slack_ns=0.009151 timed_endpoints=86618 exceptions=12 excepted_endpoints=704 max_delays_ns=1

The figures written to ``signoff.csv`` are equal to those of signoff_1, and
the layout picture (``make build/pnr/6_final.png``) has the same SHA-256 as
``img/signoff_1.png``, so the layout and every figure of signoff_1 stand
for commit d8a200b. The sign-off command took 63 minutes this time against
118 in signoff_1; nothing else ran on the machine beside it here.

.. image:: img/signoff_1.png
   :width: 435

What this run did not show: the same limits as signoff_1 (DRC on 168 of 837
windows with seed 1 only in this run, LVS traced metal to cell pins, the RTL
check partly on random cycles, SRAM power and timing estimated). The lock
check again had no locked files beside the clean checkout.
