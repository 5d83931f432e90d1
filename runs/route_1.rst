First routed layout of the released RTL
=======================================

``make final`` took the released RTL (72,345 instances after synthesis) from
synthesis to a routed, filled and merged GDS. The core is 258.98 by 297.81 um
(height over width 1.150) at 56.00% utilization at the floorplan and 60% at
the end. The final design has 108,757 cell instances besides fill.

.. image:: img/route_1.png
   :width: 435

Global routing first overflowed at the east pin edge of the upper staging
macro. The overflowing nets were the macro's read data, whose loads the placer
had put in the band between the macro and the ``pay_`` pins, so every wire
turned the macro's corner on M6. A soft placement blockage over that band
removed the overflow. Placement and repair had also left 75 ports without a
buffer of their own (sign-off's electrical check named ``ack_valid``), so each
repairing stage now buffers every such port, and finishing stops on any that
is left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WHS (ps)
     - Other
   * - placement
     - -82.4
     - +19.9
     - ideal clocks, 58%
   * - clock tree
     - +32.5
     - -39.1 before repair
     -
   * - global route
     - +24.6
     - +2.9
     - overflow 0, 59%
   * - detailed route
     -
     -
     - 0 router violations, 0 antenna
   * - ECO
     - +35.8
     - +7.9 (from -2.15)
     - 5,996 nets rerouted, 0 violations
   * - final, slow and fast
     - +35.8, +205.0
     - +29.1, +7.9
     - 60%

The project's own checks passed: ``clk`` skew 43.7 ps and insertion delay
296.4 ps at the slow corner (24.6 and 186.1 ps at the fast one), ``pclk``
10.1 and 108.5 ps, every clock net above the leaf buffers on M5 to M7, SLVT
at 4.98% of instances, and a shift through all 16 chains.

The sign-off command's slack and electrical checks on this layout:

::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
    setup_slack_func_SS_ns 0.0317   hold_slack_func_SS_ns 0.028783
    setup_slack_func_FF_ns 0.218856 hold_slack_func_FF_ns 0.009151
    setup_slack_shift_SS_ns 0.757866 hold_slack_shift_FF_ns -0.004216

The one miss is hold in shift mode at FF, 4.2 ps, from ``presetn`` into the
first stage of its synchronizer. The flow repairs hold in func mode, where the
reset pins are asynchronous and carry no hold check; in shift mode they are
clocked inputs. The ECO stage now puts one hold cell ahead of each reset
synchronizer's first stage (route_2). The sign-off command's clock check ran
for over 30 minutes without finishing and was stopped; routing, DRC, LVS,
power, IR drop and the remaining checks were not run on this layout.

route_2
-------

The same layout with the ECO's two reset hold cells, from ``make final``
restarting at the ECO stage. The sign-off command's slack and electrical
checks then passed in every mode and corner:

::

    PASS  electrical   13 of 13 items passed, 460 s
    PASS  slack        36 of 36 items passed, 463 s
    figures: period_ns=1 setup_slack_ns=0.0317 hold_slack_ns=0.009151

.. list-table::
   :header-rows: 1

   * - Figure
     - route_1
     - route_2
   * - Worst setup, all modes and corners (ps)
     - +31.7 (func, SS)
     - +31.7 (func, SS)
   * - Worst hold, all modes and corners (ps)
     - -4.2 (shift, FF)
     - +9.2 (func, FF)
   * - Electrical items passed
     - 13 of 13
     - 13 of 13

Partial sign-off of route_2
---------------------------

The sign-off command then ran on the same layout with the groups that do not
need the DRC and LVS decks, the clock check or gate-level simulation
(``--only size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,sdc,constrained,exceptions,goals``):

::

    PASS  size         2 of 2 items passed
    FAIL  structure    6 of 7 items passed
          fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": rec_seq[20], ...
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules

Static IR drop at the typical corner was 0.51% on VDD and 0.45% on VSS,
against 2%. These figures are estimates: the command fed each net over all
24 of its M7 pin shapes with ideal supplies, not over the points where the
top's M8 grid would cross, and the macros' power is only the figures that the
specification gives. The structure miss is the upper 12 bits of ``rec_seq``,
which the engine never reads because records and completions keep 20-bit
sequence values. The configuration now lists them under ``[[allow]]`` with
that reason; the check was not run again. The sdc, constrained, exceptions
and goals checks were still running when this record was written. The DRC,
LVS, clock, gate-level simulation, equivalence and RTL checks have not run on
this layout, so the block is not signed off.
