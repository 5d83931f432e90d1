Rangiora-RTX release notes
==========================

Release 1.0
-----------

Release 1.0 of ``rangiora_rtx`` is commit c6a4433, tagged ``v1.0``. It is the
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
------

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
--------------

``make handoff`` builds the GDS, the LEF abstract, the netlist with scan, the
SDC of each mode, a Liberty model for SS and for FF with the grade applied,
and the SPEF at both corners under ``build/handoff/``. ``make handoff-check``
holds each to the routed layout and to the others, and runs in ``make
signoff``. The integration notes, section Hand-off views, list each file and
what it contains.

Changes since RTL freeze
------------------------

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
-------------------------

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
  ACK releases. The bench was left as signed off, and these runs stand as
  listed misses.
