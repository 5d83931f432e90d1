First whole sign-off run
========================

``make signoff`` ran on a clean checkout of commit 7144aa9, with ``build``
linked to an empty folder and ``SIGNOFF_FLAGS=--record``. It synthesized,
placed, routed and finished the block, merged the GDS, wrote the hand-off
views, ran the project's own layout checks and their planted cases, the
four-state reset check and the feed-point check, and then the whole sign-off
command in both modes. It took 125 minutes on 15 cores, 118 of them in the
sign-off command. The verdict was SIGNOFF PASS.

.. image:: img/signoff_1.png
   :width: 435

The picture is written by ``make build/pnr/6_final.png`` (``flow/picture.tcl``)
from the same layout.

The layout is the one of route_2, rebuilt from the committed files: 108,746
placed cells besides fill and taps, a core of 258.984 by 297.810 um at 56.00%
utilization at the floorplan and 59.63% at the end as the sign-off command
counts it. Static IR drop is now fed at the 192 VDD and 168 VSS points where
an M8 grid of the top, with each rail's straps 40 um apart, crosses the M7
straps, instead of over the whole length of every M7 strap as in route_2.

Sign-off command
----------------

::

    PASS  size         2 of 2 items passed, 101 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  structure    7 of 7 items passed, 133 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  design       14 of 14 items passed, 192 s
    PASS  crossings    9 of 9 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 653 s
    PASS  lvs          7 of 7 items passed, 684 s
    PASS  bench        16 of 16 items passed, 1406 s
    PASS  coverage     3 of 3 items passed, 1476 s
    PASS  electrical   13 of 13 items passed, 1883 s
    PASS  slack        36 of 36 items passed, 1895 s
    PASS  corners      11 of 11 items passed, 1897 s
    PASS  power        4 of 4 items passed, 1901 s
    PASS  ir           2 of 2 items passed, 2422 s
            note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 168 points of power.sources
    PASS  routing      6 of 6 items passed, 2690 s
    PASS  macros       19 of 19 items passed, 2812 s
    PASS  gatesim      24 of 24 items passed, 2843 s
    PASS  rtl          7 of 7 items passed, 3303 s
            note: not a full proof: 249 of 62895 compare points rest on 20000 random cycles (u_framer.u_crc.fine_state[15], ...)
    PASS  mutants      2 of 2 items passed, 4208 s
    PASS  drc          3 of 3 items passed, 4224 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 80394 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 7086 s
    PASS  constrained  19 of 19 items passed, 7088 s
    PASS  clocks       16 of 16 items passed, 7089 s
    PASS  sdc          23 of 23 items passed, 7092 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rangiora_rtx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Worst setup slack, SS (ps)
     - +31.7 (``u_framer.u_output.u_spill_gate`` clock gate enable)
     - +757.9
   * - Worst setup slack, FF (ps)
     - +218.9
     - +885.5
   * - Worst hold slack, SS (ps)
     - +28.8
     - +28.8
   * - Worst hold slack, FF (ps)
     - +9.2 (a scan input of ``u_pipe.u_tables``)
     - +9.2

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_1
   * - Power at TT on the sustained workload
     - 86.25 mW, of which 68.02 mW are in the SRAM macros (36.8 mW from
       their Liberty views and 31.2 mW from the requirements' figures, which
       the sign-off command adds to each macro)
   * - Static IR drop, worst rail
     - 0.91% (6.4 mV, VSS); VDD 0.76%
   * - Wire length, vias
     - 723,781 um, 986,809
   * - Mean ``clk`` arrival at the registers, SS and FF
     - 258.4 ps, 165.1 ps
   * - Timed endpoints, endpoints under an exception
     - 86,618, 704 (12 exceptions)
   * - Coverage, lines and branches
     - 99.46%, 97.31%
   * - Mutants caught, all and control
     - 96.7% (29 of 30), 100% (20 of 20)

The run wrote its main figures to ``runs/signoff.csv``, which later runs
compare with.

Project checks
--------------

In the same ``make signoff``, before the sign-off command:

::

    clk skew 43.7 ps, from u_pipe.u_lookup.u_coarse_low.u_macro/clk at 252.7 to u_pipe.u_tables.g_row[228].tail[3]$_DFF_P_/CLK at 296.4
    clk insertion 296.4 ps at u_pipe.u_tables.g_row[228].tail[3]$_DFF_P_/CLK
    clk skew 24.6 ps (fast corner), insertion 186.1 ps
    pclk skew 10.1 ps, insertion 108.5 ps
    PASS sinks  PASS trunk_layers  (every clock net above the leaf buffers on M5 to M7)
    check_slvt: SLVT share 4.98%, limit 35%
    PASS chain 0 on pclk: 1290 bits through 115 flops
    PASS chain 1 on clk: 64 bits through 1341 flops   (and chains 2 to 15)
    xcheck: pass
    feeds: signoff/rangiora_rtx.feeds.toml matches the final layout

Each planted case failed its check as it should (a faulty clock tree, a
layout over the SLVT share, a broken scan chain). The four-state check's own
case (``make xcheck-case``, a copy in which ``fch_valid`` has no reset) was
added after this run and fails as it should. The feed-point comparison was
seen to fail once by hand, on a list with one point moved by 1 um. The hand-off view check
(``make handoff-check``) was added after this run, together with the grade
shift of the timing models, and ran on this run's layout afterwards.

Hand-off views
--------------

After the run, ``make handoff handoff-check handoff-check-case`` on the same
build wrote the views again from commit c71863f, with the grade applied to the
timing models:

::

    derate_model:   745 rising_edge                shifted by +26.1 to +58.5 ps    (slow)
    derate_model:   976 setup_rising               shifted by +6.3 to +57.5 ps     (slow)
    derate_model:   974 hold_rising                shifted by +3.8 to +15.4 ps     (fast)
    derate_model:   745 rising_edge early          shifted by -17.1 to -5.9 ps     (fast)
    PASS lef/size: SIZE 263.304 by 302.13 against the die
    PASS lef/pins: 1757 signal pins, 0 missing, 0 extra
    PASS netlist/ports: 1757 ports
    PASS liberty/slow/grade: clock-to-output later by 26.1 to 58.5 ps on 745 outputs
    PASS liberty/fast/grade: clock-to-output later by 7.6 to 18.8 ps on 745 outputs
    PASS liberty/corners: the fast model is faster on 745 of 745 clock-to-output arcs
    PASS spef/slow: 111911 nets
    PASS gds: top cells ['rangiora_rtx'], extent (0,0;263.304,302.13)
    check_views: PASS
    handoff-check-case: the check failed the fast model with slow delays, as it should

The shift at ``fch_valid`` in the slow model, +33.8 ps, equals the change in
its arrival that timing reports with and without the grade (420.2 and
386.4 ps). The shift is constant across each arc's slew and load table, so it
is exact only at the port's worst path.

What this run does not show
---------------------------

- The lock check was not applicable in the clean checkout, which had no
  locked files beside it. It passes when run alone in the working tree (``signoff lock``).
- DRC ran on 168 of the die's 837 windows. Three more draws on the same
  layout (``--only drc --seed 2``, ``3`` and ``4``, 168 windows each) passed
  too. How far the four draws overlap was not measured, so some windows may
  not have been checked. The 80,394 to 82,662 markers of each draw in rules
  that stock blocks break too were not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and took the SRAM macros as their LEF pins.
- The RTL check proved all but 249 of 62,895 compare points, which rest on
  20,000 random cycles (CRC state bits in the framer).
- Power and IR drop take the SRAM macros' power from the figures that the
  specification states, and the fakeram timing views are typical only.
- The sign-off command took 118 minutes. It is not part of CI, which runs
  the lock, function and early checks.
