Rangiora-RTX release notes
==========================

Release 3.1
-----------

Release 3.1 of ``rangiora_rtx`` is commit ea9098d. It is release 3.0's
block with three faults repaired (specification, section Release 3.1: framer
CRC and command register repair), laid out once at 1.0 GHz in 3.0's outline
and slot. The framer's CRC32c covers the framed bytes ahead of the CRC field,
markers included, and is sent least significant byte first, as MPA and the
iSCSI CRC32c ask; an APB reset clears ``ISN`` and the options word only once
the command request is low; ``ID`` reads 0x52545803. Releases 1.0 to 3.0
keep their layouts and slots, and ``make signoff-3.0`` to ``make
signoff-1.0`` build them as released; each of them carries the three faults.

The release was signed off by run release_3_1. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clean checkout of the release commit and
gave SIGNOFF PASS with 30 checks passed, the lock, the frozen ports, pins, pin order and outline against 3.0, the goals and the three planted faults judged (run release_3_1), and wrote the recorded figures of ``rangiora_rtx_eco3``.
The default DRC draw is clean on the 3.1 layout; no other draw was run.

The limits are those of release 3.0 (``signoff/rangiora_rtx_eco3.limits.toml``).

Worst slack of run release_3_1, in ps, against release 3.0:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 3.1
     - Hold, 3.1
     - Setup, 3.0
     - Hold, 3.0
   * - func
     - SS
     - +25.9
     - +28.2
     - +45.5
     - +28.7
   * - func
     - TT
     - +165.9
     - +15.4
     - +168.6
     - +15.8
   * - func
     - FF
     - +216.9
     - +9.0
     - +223.3
     - +9.2
   * - shift
     - SS
     - +731.7
     - +28.2
     - +760.3
     - +28.7
   * - shift
     - TT
     - +825.3
     - +15.4
     - +848.5
     - +15.8
   * - shift
     - FF
     - +873.4
     - +9.0
     - +889.1
     - +9.2

Against release 3.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (release_3_0)
     - Release 3.1 (release_3_1)
   * - Die area, utilization at the floorplan and of the finished layout
     - 68,586 um², 65.03%, 70.01%
     - 68,586 um², 65.71%, 71.24%
   * - Instances after synthesis, placed cells besides fill and taps
     - 72,233, 114,385
     - 73,988, 122,334
   * - ``clk`` skew and insertion at SS (own check)
     - 49.6 ps, 308.9 ps
     - 46.7 ps, 292.6 ps
   * - SLVT share
     - 7.10%
     - 10.16%
   * - Static IR drop, VDD and VSS
     - 1.03%, 1.11%
     - 0.99%, 1.00%
   * - Power on the sustained workload, TT
     - 86.79 mW
     - 86.64 mW
   * - ACK interval, ACK to fetch (test=workload, test=latency)
     - 2.000 cycles, 9 cycles
     - 2.000 cycles, 9 cycles
   * - Coverage, lines and branches
     - 99.47%, 97.55%
     - 99.48%, 97.31%
   * - Mutants, all and control logic
     - 96.7%, 100%
     - 96.7%, 100%
   * - Largest timing model pessimism, SS and FF
     - 4.05 ps, 4.09 ps
     - 2.25 ps, 2.34 ps
   * - Spare cells, gate cover, register cover ``clk`` and ``pclk``
     - 966; 35.37, 46.82 and 45.95 um
     - 1,032; 35.21, 50.17 and 49.90 um
   * - Longest scan chain
     - 1,351 flops
     - 1,428 flops
   * - DRC
     - clean on 144 of 720 windows in each of 9 draws
     - pass on the default draw, 144 of 720 windows

Changes from release 3.0:

- ``eco/eco3.patch`` on ECO 2's copy: the framer's CRC engine takes the
  framed beats in two stages after the marker window (``rtx_framer_output``,
  ``rtx_crc32c``), the unmarked block feeds no CRC engine (``rtx_framer``,
  ``rtx_framer_mpa``), and the APB registers keep the command data through
  an APB reset's first edge (``rtx_apb_regs``). ``frm_`` carries each beat
  two cycles later than in 3.0, at the same rate.
- The model and the testbench, in the same patch: the CRC of the framed
  bytes, least significant byte first; the two worked FPDUs byte for byte;
  an independent CRC32c of every CRC field in every run; marker cases around
  the CRC field in test=framer; the double APB reset at 40 offsets in
  test=apb_reset; and a command cut by an APB reset no longer counted as
  running, which had turned the free-slot check off in test=apb_reset.
- The layout is new, with release 3.0's stages and ``flow/settings_repair.tcl``
  (3.0's core and pins, M6 at 5% in hand, four spare registers on each
  ungated ``pclk`` leaf, chains of up to 1,432 flops). 3.0's final DEF
  (``7198d8a5``) joins the release sums.
- ``make signoff`` signs off release 3.1 on ``signoff/rangiora_rtx_eco3.toml``,
  with three planted faults, and ``make signoff-3.0`` release 3.0. CI runs
  the lock, design and bench checks of 3.1's configuration and ``make
  eco3-bench-cases``.

The hand-off views are built from the 3.1 layout by ``make repair-layout``
under ``build/repair/spares/handoff/`` and checked by ``make repair-checks``.

The open items of release 3.0 carry over, and release 3.1 adds these:

- A marker offset other than ``pay_seq`` modulo 4 is not supported. The
  framer still frames it as before and covers every framed byte ahead of the
  CRC field's first byte, so a marker inside the field is not covered.
- The framer's latency from ``pay_`` to ``frm_`` grew by two cycles; no
  limit or rule bounds it, and no test measures it.
- The layout closed global routing only with 5% of M6 kept in hand instead
  of 15% (run repair_trial); a later change to the netlist or the settings may overflow again at a macro edge.
- Setup at SS has +25.9 ps against +45.5 ps in 3.0.
- The longest scan chain is 77 flops longer than 3.0's (1,428 against 1,351).
- The independent CRC check places markers by the same rule as the model,
  so a misreading shared by both would pass it; only the worked FPDUs and
  the model's literal cases pin the placement down. The double APB reset
  fault was seen at 2 of the 40 offsets only, so a shifted window would need
  the sweep moved.
- The sign-off run of test=sameconn frames with CRC off.
- The sign-off command's RTL check rests 852 of 66,412 compare points on
  random cycles, most of them the framer's output bits behind the new CRC
  stages (255 of 63,046 in 3.0), as its report notes.
- The testbench's runs take 41 s in all, over the 40 s past which the
  sign-off command's gate-level and mutant checks slow down; the double APB
  reset sweep added about 3 s.
- The mutant check leaves one survivor of 30, in the staging buffer's count
  compare, as in 3.0.
- No spare cell of release 3.1 is used or tested.

Release 3.0
-----------

Release 3.0 of ``rangiora_rtx`` is commit 0041cad. It is the block of
release 1.3, with ECO 1 and ECO 2, at 1.0 GHz, in a compact outline for a
new slot (specification, section Release 3.0: the compact outline): a die of
231.984 x 295.650 um (68,586 um², against 79,552 um² for 1.0 to 2.0 and the
goal of at most 68,800 um²), with a core of 227.664 x 291.330 um sized from
65.03% utilization at the floorplan. Its ports, registers, cycles and
behaviour are those of 1.3, ``ID`` reads 0x52545802, and every pin keeps
its edge, layer, shape and its order along the edge; the pin places are new.
Releases 1.3 and 2.0 keep their outlines and slots, and ``make signoff-1.3``
and ``make signoff-2.0`` build them as released.

The release was signed off by run release_3_0. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clean checkout of the release commit and
gave SIGNOFF PASS with 29 checks passed, the lock, the frozen ports and pin
order against 1.3's final DEF and the goals judged, and wrote the recorded
figures of ``rangiora_rtx_compact``. The release run on that build,
``signoff run signoff/rangiora_rtx_compact.toml --release``, gave SIGNOFF
PASS with 30 checks passed, every recorded figure equal, and ``make signoff-1.3`` on that build gave SIGNOFF PASS
with 30 passed.
The default draw and DRC seeds 1 to 8 are clean on the 3.0 layout.

The limits are those of release 1.3 with the die goal of at most
68,800 um² (``signoff/rangiora_rtx_compact.limits.toml``).

Worst slack of run release_3_0, in ps, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 3.0
     - Hold, 3.0
     - Setup, 1.3
     - Hold, 1.3
   * - func
     - SS
     - +45.5
     - +28.7
     - +33.3
     - +28.7
   * - func
     - TT
     - +168.6
     - +15.8
     - +164.0
     - +15.8
   * - func
     - FF
     - +223.3
     - +9.2
     - +217.2
     - +8.5
   * - shift
     - SS
     - +760.3
     - +28.7
     - +757.4
     - +28.7
   * - shift
     - TT
     - +848.5
     - +15.8
     - +843.2
     - +15.8
   * - shift
     - FF
     - +889.1
     - +9.2
     - +885.3
     - +8.5

Against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release_1_3)
     - Release 3.0 (release_3_0)
   * - Die area, utilization at the floorplan and of the finished layout
     - 79,552 um², 56.00%, not reported
     - 68,586 um², 65.03%, 70.01%
   * - Instances after synthesis, placed cells besides fill and taps
     - 72,233, 110,329
     - 72,233, 114,385
   * - ``clk`` skew and insertion at SS (own check)
     - 43.7 ps, 296.6 ps
     - 49.6 ps, 308.9 ps
   * - SLVT share
     - 4.92%
     - 7.10%
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.91%
     - 1.03%, 1.11%
   * - Power on the sustained workload, TT
     - 86.43 mW
     - 86.79 mW
   * - ACK interval, ACK to fetch (test=workload, test=latency)
     - 2.000 cycles, 9 cycles
     - 2.000 cycles, 9 cycles
   * - Coverage, lines and branches
     - 99.47%, 97.55%
     - 99.47%, 97.55%
   * - Mutants, all and control logic
     - 96.7%, 100%
     - 96.7%, 100%
   * - Largest timing model pessimism, SS and FF
     - 4.52 ps, 4.55 ps
     - 4.05 ps, 4.09 ps
   * - Spare cells used, gate cover, register cover ``clk`` and ``pclk``
     - 13; 45.25, 48.71 and 133.65 um
     - 0; 35.37, 46.82 and 45.95 um
   * - DRC
     - clean on 168 of 837 windows in each draw
     - clean on 144 of 720 windows in each of 9 draws

Changes from release 1.3:

- The outline and the pins as above; the macros keep the 1.x columns in
  the taller core.
- The layout is new, from the 1.x stage scripts with the settings of
  ``flow/settings_compact.tcl``: the core from 65% at a height to width of
  1.28 and the die goal, 1.3's pins in 1.3's order from its final DEF, a 10 um
  east strip, cells between the banks and the tables at most 40% dense in
  global placement, each synchronizer's first stage at its second, SLVT port
  buffers, a 10 ps setup margin for the routed ECO in two rounds, and release
  2.0's spare settings. No RTL patch.
- The feed points follow the new die in
  ``signoff/rangiora_rtx_compact.feeds.toml``.
- The floorplan check reads each level's utilization target from its
  settings and holds the compact die, the order of every edge and each
  pin's track and spacing; ``make releases-md5`` holds 2.0's final DEF
  (``4ba714fc``) too, with a planted case for 1.3's and 2.0's DEFs.
- ``make signoff`` signs off release 3.0 on
  ``signoff/rangiora_rtx_compact.toml``, ``make signoff-2.0`` release 2.0.
  CI runs the lock and design checks of 3.0's configuration, its floorplan
  check with its planted faults and its early checks.

The hand-off views are built from the 3.0 layout by ``make compact-layout``
under ``build/compact/spares/handoff/`` and checked by ``make
compact-checks``. ``make compact-lef-compare`` holds the abstract's pin
names, directions, layers, shape sizes and order along each edge equal to
1.3's and lists the new outline and pin places; the integration notes,
section Release 3.0 in the compact slot, give them.

The design's own weaknesses listed for release 1.3 below carry over to
release 3.0, since the function is 1.3's. The open items of release 3.0 are
these:

- Mirrored (MY) with its origin on a multiple of 0.048 um, the block puts
  its north and south pins 0.024 um off the top's M5 tracks, since the die
  is a whole number of pitches wide (1.x's is a whole number and a half).
  The chip must offset the origin by 0.024 um in x in MY. A die 0.216 um
  wider would have avoided it, and overflowed global routing in 15 narrow
  channels (run compact_trial_4).
- DRC ran on 144 of the die's 720 windows in each draw, and the report
  does not name them, so their union is not known. The default draw and seeds 1 to 8 are clean.
- The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins and extracted no device.
- The SRAM macros' timing comes from typical-only views, and their power
  from those views and the specification's macro power, so the macro paths,
  power and IR drop are estimates.
- The RTL check rests 255 of 63,046 compare points on random cycles (CRC
  state bits in the framer), as the report notes.
- The layout passed global routing with no overflow by a small margin: a
  first full pass overflowed on 5 gcell edges above a record bank until the
  gap between banks and tables was thinned (run compact_trial_2), and a die
  0.216 um wider overflowed in 15 (run compact_trial_4). A later change to
  the netlist or the settings may need the gap's density looked at again.
- No spare cell of release 3.0 is used or tested.
- The synchronizers' first stages are placed at their second stages by the
  flow; no check holds the distance between the stages.
- The whole sign-off does not run in CI, only the lock and design checks of
  3.0's configuration, its floorplan check and its early checks.

Release 2.0
-----------

Release 2.0 of ``rangiora_rtx`` is commit 582f7fa. It is the
block of release 1.3, with ECO 1 and ECO 2, closed in a new layout at
1.125 GHz, with ``clk`` at 888 ps (specification, section Release 2.0: the
1.125 GHz grade). At one ACK event every two cycles it takes 563 M events per
second, 1.3% above the 555.6 M/s of SACK ACKs without timestamps that a
400 GbE port can deliver, where 1.3 takes 500 M/s. Its ports, registers,
cycles and behaviour are those of 1.3, ``ID`` reads 0x52545802, and its die,
core, pins and macro places are 1.3's, so it takes the slot of 1.3 in the
chip floorplan. Releases 1.0 to 1.3 stay the 1.0 GHz product. ``make
signoff`` builds 1.0 to 1.3 and then 2.0 from a clean checkout.

The release was signed off by run release_2_0. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clean checkout of the release commit and
passed 29 checks with the lock and the frozen outline judged, writing the
recorded figures of ``rangiora_rtx_fast``. The release run on that build did
not reach its verdict before the machine was reset, so the release runs were
made again on a second clean build of the same build inputs (commit 38c6313,
which adds only release 3.0's locked limits, read by no build step of 2.0):
``signoff run signoff/rangiora_rtx_fast.toml --release`` gave SIGNOFF PASS
with 30 checks passed and every recorded figure equal, ``make signoff``
gave SIGNOFF PASS with 30 passed, and ``make signoff-1.3`` on that build gave SIGNOFF PASS with
30 passed. Release 2.0 is released
at commit 582f7fa. DRC seeds 1 to 8 and the default draw are clean on the
2.0 layout.

The limits are those of release 1.3, except that the ``clk`` period and the
longest maximum delay, which bounds the reset pins and the clock crossings,
are both 888 ps (``signoff/rangiora_rtx_fast.limits.toml``).

Worst slack of run release_2_0, with the grade, in ps, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 2.0
     - Hold, 2.0
     - Setup, 1.3
     - Hold, 1.3
   * - func
     - SS
     - +16.7
     - +8.9
     - +33.3
     - +28.7
   * - func
     - TT
     - +112.4
     - +7.9
     - +164.0
     - +15.8
   * - func
     - FF
     - +149.5
     - +0.7
     - +217.2
     - +8.5
   * - shift
     - SS
     - +657.4
     - +8.9
     - +757.4
     - +28.7
   * - shift
     - TT
     - +739.0
     - +7.9
     - +843.2
     - +15.8
   * - shift
     - FF
     - +776.9
     - +0.7
     - +885.3
     - +8.5

The frozen check starts from release 1.3's final DEF and keeps the ports,
the pins, their order and the outline, which the run found unchanged.

Against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release_1_3)
     - Release 2.0 (release_2_0)
   * - Instances after synthesis (sign-off's count)
     - 72,233
     - 72,086
   * - Placed cells besides fill and taps
     - 110,329
     - 100,078
   * - Utilization after layout
     - not reported
     - 59.07%
   * - Die area
     - 79,552 um²
     - 79,552 um²
   * - ``clk`` skew and insertion at SS (own check)
     - 43.7 ps, 296.6 ps
     - 48.4 ps, 292.0 ps
   * - SLVT share
     - 4.92%
     - 12.88%
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.91%
     - 0.91%, 1.12%
   * - Power on the sustained workload, TT
     - 86.43 mW
     - 93.42 mW
   * - ACK interval, ACK to fetch (test=workload, test=latency)
     - 2.000 cycles, 9 cycles
     - 2.000 cycles, 9 cycles
   * - Coverage, lines and branches
     - 99.47%, 97.55%
     - 99.05%, 96.98%
   * - Mutants, all and control logic
     - 96.7%, 100%
     - 96.7%, 100%
   * - Largest timing model pessimism, SS and FF
     - 4.52 ps, 4.55 ps
     - 2.24 ps, 2.35 ps
   * - Spare cells used, gate cover, register cover ``clk`` and ``pclk``
     - 13; 45.25, 48.71 and 133.65 um
     - 0; 34.78, 51.89 and
       39.37 um
   * - DRC
     - clean on 168 of 837 windows in each draw
     - pass on the default draw (168 of 837 windows) and seeds 4 to 6 (run release_2_0); LVS to cell pins

Changes from release 1.3:

- ``clk`` runs at 888 ps. The constraints take the core period from
  ``CORE_PERIOD_PS``, which the grade sets to 888 and which is 1000 when
  unset, so the 1.x builds are unchanged.
- ``grade/fast.patch``, applied to a copy after both ECO patches, changes the
  framer in three places: the payload input's beat register gates open from
  registered terms, the payload length and options request counters select
  their next count late, and ``frm_ready`` selects a recirculation of the
  output register instead of driving its gate. No port's cycles and no
  macro's phase change.
- The layout is new, from the 1.x stage scripts with the grade's settings:
  the core of 1.3 fixed and every pin copied from the 1.0 floorplan, hold
  repair on the routes padding only the ends that miss, a hold margin of
  2 ps, two timing ECO rounds with a 10 ps setup margin, and SLVT port
  buffers.
- The spare clusters of release 1.2 are placed on the new layout, with every
  ``pclk`` spare register on an ungated leaf.
- ``make signoff`` signed off release 2.0 on
  ``signoff/rangiora_rtx_fast.toml`` (``make signoff-2.0`` since release
  3.0), and ``make signoff-1.3`` release 1.3. ``make releases-md5`` holds the final
  DEFs of 1.0 to 1.3 to their released MD5 sums, and CI runs the lock, design
  and bench checks of the grade's configuration as well.

The hand-off views are built from the 2.0 layout by ``make fast-layout``
under ``build/fast/spares/handoff/`` and checked by ``make fast-checks``.
``make fast-lef-compare`` finds the outline, the signal pins and the supply
pins of the abstract equal to 1.3's. The integration notes, section Changes
from release 1.3, give what changes in the chip, the power and the spare
cells.

The design's own weaknesses listed for release 1.3 below carry over to
release 2.0, since the function is 1.3's. The open items of release 2.0 are
these:

- DRC ran on 168 of the die's 837 windows in each draw: the default draw of
  each sign-off run and seeds 1 to 8 on the 2.0 layout, all clean. The
  report does not name the windows, so their union is not known.
- The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins and extracted no device.
- The hold slack at FF is +0.7 ps, on payload input bits into the framer's
  beat registers, against +8.5 ps in release 1.3. The grade's hold repair
  keeps a margin of 2 ps so that these inputs keep their setup slack.
- The SRAM macros' timing comes from typical-only views with the grade's
  derate, and their power from those views and the specification's macro
  power, so the macro paths, power and IR drop are estimates.
- The RTL check rests 257 of 63,033 compare points on random cycles (CRC
  state bits in the framer), as the report notes.
- No spare cell of release 2.0 is used or tested. 26 of the 43 register
  pairs hang on leaves behind a clock gate, and the two ``pclk`` pairs on
  ungated leaves.
- The seeds at 888 ps (1 to 50 of test=random and test=sameconn) ran in
  Verilator only, and the twelve bench runs in both simulators.
- The whole sign-off does not run in CI, only the lock, design and bench
  checks of the grade's configuration beside those of the 1.x releases.

Release 1.3
-----------

Release 1.3 of ``rangiora_rtx`` is commit ba4b26f. It is release 1.2 with
ECO 2 made in metal and vias on its spare cells (specification, section
ECO 2 and release 1.3): ``CMD`` bit 2 reads ``overrun``, set when a
completion finds its ring holding eight unreleased completions, which only
a broken completion credit causes, and ``ID`` reads 0x52545802 (interface
specification, section Completion overrun). No port, other register or
behaviour changes. The RTL change is ``eco/eco2.patch``, which make applies
to the copy after ECO 1's patch, and the netlist change is a scripted stage
on the routed 1.2 layout that uses 13 spare cells. ``make signoff`` builds
1.0, 1.1, 1.2 and 1.3 from a clean checkout.

The release was signed off by run release_1_3 (``runs/release_1_3.rst``).
``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the
release commit beside the project's folder, and then ``signoff run
signoff/rangiora_rtx_eco2.toml --release`` ran on the same build. The first
gave SIGNOFF PASS, 29 checks passed with the lock, the frozen layout and the
goals judged, and wrote the recorded figures of ``rangiora_rtx_eco2``. The
release run passed 30 checks, the recorded figures compared among them, and
found nothing open. The project's own spare check misses two of its limits
on 1.3, listed in ``signoff/pending`` (below).

Worst slack of run release_1_3, with the grade, in ps, against release 1.2:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.3
     - Hold, 1.3
     - Setup, 1.2
     - Hold, 1.2
   * - func
     - SS
     - +33.3
     - +28.7
     - +32.7
     - +28.7
   * - func
     - TT
     - +164.0
     - +15.8
     - +164.1
     - +15.8
   * - func
     - FF
     - +217.2
     - +8.5
     - +217.7
     - +8.5
   * - shift
     - SS
     - +757.4
     - +28.7
     - +758.2
     - +28.7
   * - shift
     - TT
     - +843.2
     - +15.8
     - +843.7
     - +15.8
   * - shift
     - FF
     - +885.3
     - +8.5
     - +885.7
     - +8.5

No figure moved by more than 0.8 ps. The worst setup path is still the one
from ``frm_ready`` into the framer's spill clock gate, which the change does
not touch; it moved with the register that the port budgets take as the mean
clock arrival (run eco2_trial).

Frozen figures and goals (frozen check, start the routed 1.2 layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.3
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - Nets rerouted
     - recorded
     - 29
   * - Ports, pins, pin order, outline, placement, base layers, clock tree
     - kept
     - kept

Mask list, the layers whose shapes differ from the 1.2 GDS, with their XOR
area in um² (``make eco2-masks``): M2 0.698, V1 0.021, V2 0.041, M3 1.196,
V3 0.028, M4 1.489, V4 0.014, M5 0.946, V5 0.017, M6 1.807, V6 0.016,
M7 3.754. No base layer, M1 or layer above M7 changed.

Against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release_1_2)
     - Release 1.3 (release_1_3)
   * - Checks passed, recording run and release run
     - 29, 30
     - 29, 30
   * - Instances after synthesis (sign-off's count)
     - 72,136
     - 72,233 (ECO 2's netlist)
   * - Placed cells besides fill and taps
     - 110,329
     - 110,329
   * - Cell area
     - 16,054 um²
     - 16,054 um²
   * - Wire length
     - 731,076 um
     - 731,393 um
   * - Timed endpoints
     - 86,930
     - 86,936
   * - ``clk`` skew and insertion at SS, ``pclk`` skew (own check)
     - 43.7 ps, 296.6 ps, 8.9 ps
     - 43.7 ps, 296.6 ps, 8.9 ps
   * - SLVT share
     - 4.92%
     - 4.92%
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.91%
     - 0.80%, 0.91%
   * - Power on the sustained workload, TT
     - 86.43 mW
     - 86.43 mW
   * - Coverage, lines and branches
     - 99.46%, 97.09%
     - 99.47%, 97.55%
   * - Mutants, all and control logic
     - 96.7%, 100%
     - 96.7%, 100%
   * - Largest timing model pessimism, SS and FF
     - 4.52 ps, 4.55 ps
     - 4.52 ps, 4.55 ps
   * - RTL check points on random cycles
     - 246 of 63,029
     - 244 of 63,037
   * - Spare cells used, gate cover, register cover ``clk`` and ``pclk``
     - 0; 34.40, 48.71 and 35.64 um
     - 13; 45.25, 48.71 and 133.65 um, the first and last listed misses
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,964
     - 80,981

The limits are those of the earlier releases
(``signoff/rangiora_rtx_eco2.limits.toml`` has the same figures as
``signoff/rangiora_rtx_spares.limits.toml``).

The hand-off views are built from the 1.3 layout by ``make eco2-layout``
under ``build/eco2/handoff/`` and checked by ``make eco2-checks``. The LEF
abstract equals release 1.2's byte for byte. The Liberty models have the
same arcs, and ``apb_prdata[2]`` now depends on ``apb_paddr`` and
``apb_pwrite`` through the CMD select. The scan chains keep their order and
lengths. The integration notes, sections Software, Spares used by release
1.3 and Changes from release 1.2, give what the driver reads, the spares
used and the cover left.

Weaknesses and open items of release 1.3 are those of release 1.2 below, and
these:

- Two limits of the project's own spare check are missed and listed in
  ``signoff/pending``: the gate cover is 45.25 um against 40 um around
  cluster 6, which gave the second buffer that the synchronizer's 131 um wire
  needed to keep the 120 ps slew limit, and the ``pclk`` register cover is
  133.65 um against 60 um, since the synchronizer took the one free-running
  ``pclk`` pair. Neither can be mended in metal.
- The bit's bound is checked exactly at one ratio of the clocks and two
  ``pclk`` phases, and the one-cycle window at the start of a core reset was
  not seen in simulation.
- DRC of the 1.3 layout ran with the default draw in both runs of
  release_1_3 and with seeds 1 to 8 on the same layout in the project's own
  build folder, all clean, each on 168 of 837 windows. The union of the
  draws is not known.

Release 1.2
-----------

Release 1.2 of ``rangiora_rtx`` is commit 3a0d889. It is release 1.1 with 71
clusters of spare cells placed on its routed layout, for a later fix in
metal and vias alone (specification, section Release 1.2: spare cells). The
function, the ports, the pins, the outline and every cell of 1.1 are
unchanged, and no RTL changed. The spares are built by a scripted stage on
ECO 1's routed layout, and ``make signoff`` builds 1.0, 1.1 and 1.2 from a
clean checkout.

The release was signed off by run release_1_2 (``runs/release_1_2.rst``).
``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the
release commit beside the project's folder, and then ``signoff run
signoff/rangiora_rtx_spares.toml --release`` ran on the same build. Both
gave SIGNOFF PASS. The first passed 29 checks with the lock, the
frozen layout and the goals judged, and wrote the recorded figures of
``rangiora_rtx_spares``. The release run passed 30 checks, the
recorded figures compared among them, and found nothing open.

Worst slack of run release_1_2, with the grade, in ps, against release 1.1:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.2
     - Hold, 1.2
     - Setup, 1.1
     - Hold, 1.1
   * - func
     - SS
     - +32.7
     - +28.7
     - +34.3
     - +28.8
   * - func
     - TT
     - +164.1
     - +15.8
     - +164.9
     - +15.8
   * - func
     - FF
     - +217.7
     - +8.5
     - +218.7
     - +9.2
   * - shift
     - SS
     - +758.2
     - +28.7
     - +758.2
     - +28.8
   * - shift
     - TT
     - +843.7
     - +15.8
     - +843.7
     - +15.8
   * - shift
     - FF
     - +885.7
     - +8.5
     - +885.7
     - +9.2

Setup moved by at most 1.6 ps and hold by at most 0.7 ps. The worst hold at
SS and FF is now a scan link in the framer's MPA block, 0.7 ps below 1.1's
worst, which was a scan link of the head group table. The trial round's
first pass had moved hold by 8.0 ps through a clock leaf that a clock gate
drives directly, and such leaves take no spare registers since
(run spares_trial).

Frozen figures and goals (frozen check, start the routed 1.1 layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2
   * - Cells added
     - at most 1,416 (the 1,226 spare cells and ties and the trial round's
       152 of repair, with a quarter in hand)
     - 1,378
   * - Cells removed, resized, moved
     - none (placement keep, and resized at most 0)
     - 0, 0, 0
   * - Nets rerouted
     - recorded
     - 593
   * - Ports, pins, pin order, outline, placement, clock tree, logic
     - kept; ``except`` names the spares and the 45 start flops whose scan
       input moved to a spare register
     - kept

Against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release_1_1)
     - Release 1.2 (release_1_2)
   * - Checks passed, recording run and release run
     - 29, 30
     - 29, 30
   * - Instances after synthesis (sign-off's count)
     - 72,136
     - 72,136 (the same netlist, ECO 1's)
   * - Placed cells besides fill and taps
     - 108,951
     - 110,329
   * - Cell area
     - 15,911 um²
     - 16,054 um²
   * - Wire length
     - 729,381 um
     - 731,076 um
   * - Die area
     - 79,552 um²
     - 79,552 um²
   * - Timed endpoints
     - 86,750
     - 86,930
   * - ``clk`` skew and insertion at SS (own check)
     - 43.7 ps, 296.6 ps
     - 43.7 ps, 296.6 ps
   * - SLVT share
     - 4.98%
     - 4.92%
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
   * - Largest timing model pessimism, SS and FF
     - 4.52 ps, 4.55 ps
     - 4.52 ps, 4.55 ps
   * - RTL check points on random cycles
     - 252 of 62,994
     - 246 of 63,029
   * - Scan chains
     - 16, chain 1 at 1,374 flops
     - 16, chain 1 at 1,374 flops, the others but chain 0 at 1,343 to 1,351
   * - Spare clusters, spare cells
     - none
     - 71, 1,226
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,568
     - 80,964

The limits are those of releases 1.0 and 1.1
(``signoff/rangiora_rtx_spares.limits.toml`` has the same figures as
``signoff/rangiora_rtx_eco1.limits.toml``).

The hand-off views are built from the 1.2 layout by ``make spares-layout``
under ``build/spares/handoff/`` and checked by ``make spares-checks``. The LEF
abstract equals release 1.1's byte for byte. The netlist has the spare cells
and the spare registers in the scan chains, 15 of which are longer, none
beyond 1,374 flops. The integration notes, sections Spare cells and Changes
from release 1.1, give the cluster table, how to use a spare, the views'
changes and how to build releases 1.1 and 1.0.

Weaknesses and open items of release 1.2 are those of release 1.1 below, with
the testbench's credit phases fixed (run seeds_3: every random and sameconn
phase at 28 FPDUs, seeds 1 to 200 of both tests passing on the 1.0 RTL and
on ECO 1), and these:

- The spare gates are not tested until a fix uses them. The spare
  registers shift with the scan chains.
- 32 of the 45 spare register pairs hang on leaves behind a clock gate.
- The spares are LVT, while most of the design's gates are RVT.
- The decap capacitance that the spares took (2.7 pF of 496 pF) is an
  estimate from the kit's netlists.
- DRC of the 1.2 layout ran with the default draw in both runs of
  release_1_2, and with seeds 1 to 8 on the same layout in the project's own
  build folder, all clean, each on 168 of 837 windows. The union of the
  draws is not known.

Release 1.1
-----------

Release 1.1 of ``rangiora_rtx`` is commit 4ca5393. It is release 1.0 with
ECO 1, which tags each ACK event with the generation of its connection's
``Open`` and drops an event of an earlier ``Open`` (specification, section
ECO 1). The 1.0 RTL and layout scripts are unchanged. The ECO's RTL, model
and testbench are ``eco/eco1.patch``, which make applies to a copy of the
sources, and its layout is a scripted ECO on the routed 1.0 layout, with the
1.0 outline, pins and placement kept.

The release was signed off by run release_1_1 (``runs/release_1_1.rst``).
``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the
release commit beside the project's folder, and then ``signoff run
signoff/rangiora_rtx_eco1.toml --release`` ran on the same build.
Both gave SIGNOFF PASS. The first passed 29 checks with the lock, the frozen
layout and the goals judged, and wrote the recorded figures of
``rangiora_rtx_eco1``. The release run passed 30 checks, the recorded
figures compared among them, and found nothing open.

Worst slack of run release_1_1, with the grade, in ps, against release 1.0:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.1
     - Hold, 1.1
     - Setup, 1.0
     - Hold, 1.0
   * - func
     - SS
     - +34.3
     - +28.8
     - +31.7
     - +28.8
   * - func
     - TT
     - +164.9
     - +15.8
     - +164.0
     - +15.8
   * - func
     - FF
     - +218.7
     - +9.2
     - +218.9
     - +9.2
   * - shift
     - SS
     - +758.2
     - +28.8
     - +757.9
     - +28.8
   * - shift
     - TT
     - +843.7
     - +15.8
     - +843.6
     - +15.8
   * - shift
     - FF
     - +885.7
     - +9.2
     - +885.5
     - +9.2

The worst paths are those of release 1.0: setup from ``frm_ready`` into the
framer's spill clock gate at SS, hold on a scan link of the head group table
at FF. The setup path starts at a port, whose budget counts from the mean
clock arrival. Its 2.6 ps gain against release 1.0 was not traced further.

Frozen figures and goals of ECO 1 (frozen check, start the routed 1.0
layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
   * - Cells added
     - at most 236 (the change's 83 and the trial round's 122 of repair,
       with a quarter in hand)
     - 205
   * - Cells removed, resized, moved
     - none (placement keep, and resized at most 0)
     - 0, 0, 0
   * - Nets rerouted
     - recorded
     - 299
   * - Ports, pins, pin order, outline, placement, clock tree
     - kept (the 33 tag registers are the tree's only new sinks)
     - kept

Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release_1_0)
     - Release 1.1 (release_1_1)
   * - Checks passed, recording run and release run
     - 28, 29 (frozen not applicable)
     - 29, 30
   * - Instances after synthesis (sign-off's count)
     - 72,332
     - 72,136 (the patched RTL synthesized anew, 33 registers more)
   * - Placed cells besides fill and taps
     - 108,746
     - 108,951
   * - Cell area
     - 15,886 um²
     - 15,911 um²
   * - Wire length
     - 723,781 um
     - 729,381 um
   * - Die area
     - 79,552 um²
     - 79,552 um²
   * - Timed endpoints
     - 86,618
     - 86,750
   * - ``clk`` skew and insertion at SS (own check)
     - 43.7 ps, 296.4 ps
     - 43.7 ps, 296.6 ps
   * - SLVT share
     - 4.98%
     - 4.98%
   * - Static IR drop, VDD and VSS
     - 0.76%, 0.91%
     - 0.80%, 0.91%
   * - Power on the sustained workload, TT
     - 86.25 mW
     - 86.38 mW
   * - Coverage, lines and branches
     - 99.46%, 97.31%
     - 99.46%, 97.09%
   * - Mutants, all and control logic
     - 96.7%, 100%
     - 96.7%, 100%
   * - Largest timing model pessimism, SS and FF
     - 3.19 ps, 3.23 ps
     - 4.52 ps, 4.55 ps
   * - Scan chains
     - 16, at most 1,341 flops
     - 16, chain 1 at 1,374 flops
   * - DRC markers in rules that stock blocks break (not judged)
     - 80,394
     - 80,568

The limits are those of release 1.0 (``signoff/rangiora_rtx_eco1.limits.toml``
has the same figures as ``signoff/rangiora_rtx.limits.toml``).

The hand-off views are built from the ECO's layout by ``make eco1-layout``
under ``build/eco1/handoff/`` and checked by ``make eco1-checks``. The LEF
abstract equals release 1.0's byte for byte. The Liberty models carry setup
and hold arcs on ``ack_reserved[10:0]``, the netlist has the ECO's cells and
scan chain 1 is 33 flops longer, and the SDC refers its port delays to
another register at the mean clock arrival. The integration notes, section
Changes from release 1.0, list the changes view by view and tell you how to
build release 1.0.

Weaknesses and open items of release 1.1 are those of release 1.0 below,
with the testbench defects of run seed_probe fixed, and these:

- The generation check protects only tagged events, and only while no
  generation repeats within 1,024 ``Open`` commands of a connection.
- test=random with seed 19 fails on ECO 1 in the testbench: a random phase
  breaks the 28-FPDU credit, and the run then waits for an ``Open`` behind a
  held record (run seeds_2). Other random and sameconn phases still run at
  32 FPDUs.
- The model writer's setup figure on ``ack_reserved[10]`` is 4.3 ps below
  timing, so the view check's limit on the plain model is 5 ps. The shipped
  models are graded from timing and show no optimism.
- DRC of the ECO's layout ran with seed 1 in run release_1_1, and with
  seeds 2 and 3 on the same layout in the project's own build folder, all
  clean, each on 168 of 837 windows.

Release 1.0
-----------

Release 1.0 of ``rangiora_rtx`` is commit c6a4433. It is the
routed block of the RTL frozen at commit e69a46d, closed flat on ASAP7 at
1.0 GHz to the long-life grade, with 13 SRAM macros and 72,345 standard-cell
instances after synthesis.

The release was signed off by run release_1_0 (``runs/release_1_0.rst``).
``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the
release commit, placed so that the sign-off command found the locked limits
(run signoff_3), and then ``signoff run signoff/rangiora_rtx.toml --release``
ran on the same build. Both gave SIGNOFF PASS. The first passed 28 checks
with the lock and the die area goal judged and wrote the recorded figures,
equal to the committed ones. The release run passed 29 checks, the recorded
figures compared among them, and found nothing open.

Worst slack of run release_1_0, with the grade, in ps:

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

Limits
~~~~~~

The block was signed off against the limits of the block implementation
specification as locked at RTL freeze, with the outline goal added then: a
1.0 GHz ``clk`` and a 100 MHz ``pclk`` in func mode, 100 MHz on every clock in
shift mode, 10 ps hold and 30 ps setup uncertainty, 120 ps maximum transition,
the port budget of each interface, 2% static IR drop, signal routing on M1 to
M7 with the supply pins on M7, the macro power of the specification, a size
of 100,000 instances (twice the requirements' estimate), at most 2 cycles per ACK event and 10 cycles from ACK to
fetch, and a die of at most 79,553 um². The project's own checks add the
clock skew and insertion delay, the clock layers, the SLVT share, scan shift,
the four-state reset and the hand-off views.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the GDS, the LEF abstract, the netlist with scan, the
SDC of each mode, a Liberty model for SS and for FF with the grade applied,
and the SPEF at both corners under ``build/handoff/``. ``make handoff-check``
holds each to the routed layout and to the others, and runs in ``make
signoff``. The integration notes, section Hand-off views, list each file and
what it contains.

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has not changed since commit e69a46d. Since the freeze was declared
with run signoff_1, these changed:

- The Liberty models are now graded table by table at the corners of every
  arc's table, and the view check compares every arc with graded timing
  there, checks both SPEFs against the layout, and holds the abstract to M1
  to M7. The models of signoff_1 and signoff_2 carried the grade twice on the
  checks and were up to 29.6 ps optimistic on early delays.
- The testbench checks at the completion port that no release request of an
  earlier ``Open`` releases a reopened connection's completions, and the
  review run sweeps a reopen at full APB speed across the release window.
- ``make signoff`` runs two more planted bench cases: a stale release
  request, and a staging SRAM that loses its read data while idle.
- The four-state reset check has a planted case, in CI and in ``make
  signoff``.
- The limits carry the die area goal, and the equivalence target is called
  ``make equivalence``.
- The specification gives the measured size by unit, the SRAM read-data
  hold that the staging buffer needs, and the APB outputs that follow their
  inputs in the same cycle. The integration notes are written as a guide.

Weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~

- Release requests carry no generation. The testbench check and the reopen
  sweep found no request of an earlier ``Open`` reaching a reopened
  connection, but the safety rests on the ``Close`` and ``Open`` sequence
  outlasting the four cycles from an event's acceptance to the holdback.
- A timeout that meets an ACK covering every record refetches the newest
  FPDU.
- The staging buffer relies on the SRAM holding its read data while idle.
- DRC runs on 168 of the 837 windows in each draw, and the report does not
  say which, so the union of the draws is not known. The kit has no LVS
  deck, and no antenna rules.
- The RTL check rests 249 of 62,895 compare points on random cycles.
- SRAM timing, power and IR drop are estimates from typical-only views and
  the specification's macro power.
- The Liberty models are checked at the corners of each table only.
- Testbench runs with seeds outside the sign-off list fail for reasons in
  the testbench, not the RTL (run seed_probe). With seed 4, the only one of
  3 to 60 that fails, test=random ends its final drain
  at the bench's 40,000-cycle limit while its DMA model still streams a
  backlog of its own making, and with seeds 3, 14, 50 and 52 (of 1 to 60)
  test=sameconn breaks the 28-FPDU credit in its last phase and then stops
  sending ACKs while a record is held, which the specification says only an
  ACK releases. The bench was left as signed off, and these runs stood as
  listed misses. Release 1.1 fixes both defects (run seeds_1).
