Whole sign-off run with the lock judged
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
c6a4433 in a folder beside the project's own, so that the sign-off command
found the locked limits and judged the lock and the die area goal. ``build``
was linked to an empty folder, and the run had a bare environment (``env
-i`` with only ``PATH``, ``HOME`` as an empty folder, ``FLOW_HOME``,
``PDK_ROOT`` and ``TMPDIR``) and 8 sign-off jobs. The release run that
followed on the same build is recorded as release_1_0. The make run took 89
minutes, 83 of them in the sign-off command, while a DRC draw and a
testbench probe ran beside it. The verdict was SIGNOFF PASS.

.. image:: img/release_1_0.png
   :width: 435

The layout is the one of signoff_1: the final DEF has the same MD5 sum as
the one built for signoff_2, which equals signoff_1's, and the picture (``make build/pnr/6_final.png``)
has the same SHA-256 as ``img/signoff_1.png``. Since signoff_1 the RTL and the
layout scripts are unchanged. The hand-off timing models are graded at the
corners of every table, the view check covers every arc, both SPEFs and the
abstract's layers, the testbench checks released completions against the
``Open`` of their release request, and two more planted bench cases run.

Project's own checks
--------------------

::

    check_clock: every check passed at the slow corner
      clk skew 43.7 ps, ... clk insertion 296.4 ps
    check_clock: every check passed at the fast corner
      clk skew 24.6 ps, ... clk insertion 186.1 ps
    check_slvt: SLVT share 4.98%, limit 35%
    scan_shift: 16 chains checked over 1405 cycles
    PASS lef/layers: pin and obstruction layers above M7: none, unknown: none
    PASS lef/supplies: VDD POWER and VSS GROUND on the 24 and 24 M7 straps
    PASS liberty/slow/points: 5106 arcs, 10212 tables, 40848 corner points compared, 0 faults
    PASS liberty/slow/optimism: largest optimism -0.00 ps at scan_out[9] clk late - rise at 119.002, 184.32 (limit 0.5)
    PASS liberty/fast/points: 5106 arcs, 10212 tables, 40848 corner points compared, 0 faults
    PASS liberty/fast/optimism: largest optimism -0.00 ps at scan_out[9] clk late - rise at 118.809, 1.0434 (limit 0.5)
    check_views: slow largest setup pessimism 3.19 ps at pay_data[126] clk setup - rise at 119.002, 0
    check_views: fast largest setup pessimism 3.23 ps at pay_data[126] clk setup - fall at 118.809, 0
    PASS spef/slow/nets: 111911 nets with 111911 ends, 0 of the layout's missing, 0 extra
    PASS spef/fast/header: *DESIGN "rangiora_rtx", *DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE" "CORNER fast"
    PASS spef/fast/units: C_UNIT 1 PF L_UNIT 1 HENRY R_UNIT 1 OHM T_UNIT 1 NS
    PASS spef/fast/nets: 111911 nets with 111911 ends, 0 of the layout's missing, 0 extra
    check_views: PASS
    handoff-check-case: the check failed a fast model with slow delays, as it should
    handoff-check-case: the check failed a slow model graded 2 ps short, as it should
    handoff-check-case: the check failed a fast SPEF cut off, as it should
    handoff-check-case: the check failed an abstract with M8 shapes, as it should
    xcheck: pass
    xcheck-case: the check failed the register without reset, as it should
    reopen-case: the bench failed the planted stale release, as it should
    staging-hold-case: the bench failed the staging SRAM that loses its read data, as it should
    feeds: signoff/rangiora_rtx.feeds.toml matches the final layout

The extractor leaves the supply nets and 1,176 unwired nets on a single cell
pin out of each SPEF, which the view check counts before it compares.

Hand-off views
--------------

The views check compared every table of every arc of each model, rise and
fall apart, at its four corners with graded timing of the routed block:
40,848 points at each corner. No point is optimistic. The largest pessimism
is 3.19 ps at SS and 3.23 ps at FF, on the setup check of ``pay_data[126]``
at the largest clock transition and the smallest data transition. On delays
it is at most 0.63 ps late (SS) and 0.05 ps early. Points inside the tables
are not compared. A probe before this run timed two inner points of the SS
tables (a transition of 40 ps with a load of 46.08 fF, and 80 ps with
11.52 fF) and found at most 0.15 ps of optimism, within the 0.5 ps tolerance.

Measured the same way, the models of signoff_1 and signoff_2 were optimistic
by up to 29.6 ps at SS and 13.5 ps at FF, on early delays at a large load,
and pessimistic by up to 57 ps on setup checks, which carried the grade
twice.

Sign-off command
----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  crossings    9 of 9 items passed, 236 s
    PASS  bench        16 of 16 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 846 s
    PASS  parasitics   3 of 3 items passed, 848 s
    PASS  slack        36 of 36 items passed, 853 s
    PASS  corners      11 of 11 items passed, 853 s
    PASS  power        4 of 4 items passed, 1269 s
    PASS  macros       19 of 19 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1697 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  routing      6 of 6 items passed, 1825 s
    PASS  rtl          7 of 7 items passed, 2525 s
            note: not a full proof: 249 of 62895 compare points rest on 20000 random cycles (u_framer.u_crc.fine_state[15], ...)
    PASS  drc          3 of 3 items passed, 3035 s
            note: the deck ran on 168 of the die's 837 windows; --seed draws others
            note: 80394 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3046 s
            note: survivor 3 (all): rtl/rtx_staging.v:24: u_framer.u_input.u_staging.count[0] inverted in 'count > 7'd1', ...
    PASS  exceptions   3 of 3 items passed, 4963 s
    PASS  constrained  19 of 19 items passed, 4965 s
    PASS  clocks       16 of 16 items passed, 4965 s
    PASS  sdc          23 of 23 items passed, 4968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rangiora_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock and goal items::

    lock   files           pass  0 of 1 locked files are missing or changed
    lock   limits          pass  0 locked limits files of this name are not included
    goals  bench_ack_interval_cycles      pass  2 (at most 2)
    goals  bench_max_ack_to_fetch_cycles  pass  9 (at most 10)
    goals  die_area_um2                   pass  79552 (at most 79553)

The figures that ``--record`` wrote are equal to the committed
``signoff.csv``, which therefore did not change. The surviving mutant is the
equivalent one of signoff_1 (run mutants_1).

Worst slack with the grade, in ps, from the slack check's items:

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

Against signoff_1
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_1
     - signoff_3
   * - Verdict
     - PASS, 27 passed
     - PASS, 28 passed
   * - Lock, die area goal
     - not applicable (no locked files beside the checkout), no goal
     - pass, 79,552 um² against at most 79,553
   * - Worst setup slack, func SS and shift SS
     - +31.7 ps, +757.9 ps
     - +31.7 ps, +757.9 ps
   * - Worst hold slack, func FF
     - +9.2 ps
     - +9.2 ps
   * - Static IR drop, VDD and VSS
     - 0.76%, 0.91%
     - 0.76%, 0.91%
   * - Power at TT
     - 86.25 mW
     - 86.25 mW
   * - Coverage, lines and branches
     - 99.46%, 97.31%
     - 99.46%, 97.31%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Liberty models against graded timing at the table corners
     - not compared (optimistic by up to 29.6 ps, measured later)
     - no optimism, at most 3.23 ps pessimism
   * - SPEFs checked
     - slow in full, fast by its name
     - both: nets, ends, units, corner
   * - Sign-off command time
     - 118 min
     - 83 min

More DRC draws
--------------

While this run and the release run went on, and after them, the DRC check
ran alone (``signoff run --only drc``) with seeds 5, 6, 7 and 8 on the same
layout, 168 windows each, and passed every time::

    seed 5  PASS  drc  3 of 3 items passed   79883 stock markers, not judged
    seed 6  PASS  drc  3 of 3 items passed   79665 stock markers, not judged
    seed 7  PASS  drc  3 of 3 items passed   82137 stock markers, not judged
    seed 8  PASS  drc  3 of 3 items passed   81534 stock markers, not judged

The report gives how many windows a draw checked but not which ones, so the
union of the draws so far (seeds 1 to 8) is not known as a share of the
die's 837 windows.

What this run did not show: DRC is sampled, LVS traces metal to cell pins
only, the RTL check rests 249 compare points on random cycles, and the SRAM
macros' timing and power are estimates from typical-only views and the
specification's macro power.
