Rangiora-RTX integration notes
==============================

Rangiora-RTX is the TCP retransmit and recovery engine of one NIC port. It
is delivered as one hardened block, ``rangiora_rtx``, which you place once
for each port. It takes ACK events from the receive pipeline and FPDU records
and completions from the transmit pipeline, asks the host DMA engine for the
payload of each lost FPDU, and returns the framed FPDUs and the released
completions to the transmit pipeline. The chip reaches it through an APB
slave and its scan pins. The block is closed flat on ASAP7 at 1.0 GHz to the
long-life grade, and at 1.125 GHz in release 2.0 (section Changes from
release 1.3); release 3.0 is the 1.0 GHz block in a smaller outline and a
slot of its own (section Release 3.0 in the compact slot). It contains 13 SRAM macros and 110,329 placed cells besides
fill and taps in release 1.2 (run release_1_2): the 108,746 of release 1.0
(run signoff_1), 205 added by ECO 1 in release 1.1 and 1,378 added with the
spare cells in release 1.2. The behaviour at the ports
and registers is in
the interface specification, and the structure, floorplan and budgets are in
the block specification. These notes give what you need to place, connect,
power, time and test the block in the chip.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run signoff_1)
   * - Die, the outline of the LEF abstract
     - 263.304 x 302.130 um (79,552 um²)
   * - Core
     - 258.984 x 297.810 um, 2.16 um inside the die on every side
   * - Origin
     - lower left corner of the die, at (0, 0) of the abstract
   * - Height to width
     - 1.150

The outline was fixed at RTL freeze from the measured cell area at the
starting utilization of 56% (block specification, section Floorplan), and
releases 1.0 to 2.0 keep it; release 3.0 has its own, smaller outline and
pin places (section Release 3.0 in the compact slot). Every
coordinate in these notes is in the block's own frame, from that origin.

Orientation
-----------

Place the block in R0 (N) or MY (FN). R0 gives the edges of the pin table
below. MY swaps the west and east edges, so the receive pipeline and the
``rec_`` pins then face east, and ``frm_`` and ``cpl_`` face west.

The other orientations are not allowed, for these reasons:

- The west and east pins are on M4, which runs east to west, and the north
  and south pins are on M5, which runs north to south. The M7 supply straps
  run north to south so that the top's M8 straps can cross them. Any
  rotation by 90 degrees would leave every pin on a layer that runs along its
  edge and the M7 straps parallel to the top's M8 straps, and would also turn
  the cell rows.
- Every pin is centred on a track of the kit (0.048 um pitch, 0.012 um
  offset on M4 and M5). With the origin on a multiple of 0.048 um the pins
  stay on the top's tracks in R0 and in MY. The die height of 302.130 um is
  not a whole number of M4 pitches, so MX and R180 would put the west and
  east pins off the top's M4 tracks, and they would also move the feed
  points of the power section.

The abstract has no SYMMETRY statement, so give the orientation explicitly
when you place the block.

Keep-outs
---------

The LEF abstract obstructs M1 to M7 over the whole outline, so the top can
neither place nor route on those layers inside it. The block routes its
signals on M2 to M7 and has no wire on M8 or M9 (run signoff_2), so M8 and
M9 are free over the whole block for the top's power grid and wires. The
block's parasitics were extracted with nothing above M7. A top wire over the
block therefore adds coupling to the block's M7 nets that its SPEF does not
contain, and no run has measured it.

The block's rows lie in the core, 2.16 um inside the outline on every side.
No halo for the top's cells around the block has been set or checked, so keep
the one that your chip's rules give for hard macros.

Pins
----

Each interface has its own edge, chosen from the data flow inside the block.
The positions are pin centres along the edge, from the abstract of run
signoff_2 (the layout of signoff_1). The LEF abstract gives the exact shape
of every pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
     - Position (um)
     - Neighbour
   * - ``ack_``
     - west
     - M4
     - 258
     - y = 154.1 to 299.0
     - receive pipeline
   * - ``clk``, ``rst_n``
     - west
     - M4
     - 2
     - y = 151.1 and 149.9
     - chip clock and reset
   * - ``rec_``
     - west
     - M4
     - 98
     - y = 3.0 to 148.0
     - transmit pipeline
   * - ``fch_``
     - south
     - M5
     - 66
     - x = 46.5 to 56.3
     - DMA engine
   * - ``pay_``
     - south
     - M5
     - 587
     - x = 140.4 to 224.8
     - DMA engine
   * - ``frm_``
     - east
     - M4
     - 563
     - y = 3.0 to 91.7
     - transmit pipeline
   * - ``cpl_``
     - east
     - M4
     - 66
     - y = 216.7 to 226.1
     - transmit pipeline
   * - ``apb_``, ``pclk``, ``presetn``
     - north
     - M5
     - 83
     - x = 146.7 to 161.0
     - APB and chip control
   * - ``scan_``
     - north
     - M5
     - 34
     - x = 104.8 to 159.9
     - scan controller

The edges carry 358 (west), 653 (south), 629 (east) and 117 (north) pins,
1,757 in all. On the north edge ``scan_enable`` is at x = 104.8 um with the
pins of chains 0, 1 and 10 to 15 beside it (x = 106.7 to 108.9 um).
``scan_mode`` is at x = 150.3 um, and the pins of chains 2 to 9 sit among the
APB pins (x = 157.7 to 159.9 um). Each chain's ``scan_in`` is next to its
``scan_out``.

Bring each interface to its own edge, so that no net has to cross the block.
The transmit pipeline reaches two edges, west for ``rec_`` and east for
``frm_`` and ``cpl_``. The DMA engine sits across the die, so its ``pay_``
inputs carry the largest external delay and arrive from the south.

Power
-----

The block's supply pins are its M7 straps. There are 24 VDD and 24 VSS
straps, 0.544 um wide and alternating, each rail every 10.8 um, with VDD
centred at x = 9.56 um plus multiples of 10.8 um and VSS at x = 4.16 um plus
multiples of 10.8 um. They run from y = 2.151 to 299.979 um. The top's M8
straps must run east to west across them and connect to every strap they
cross.

The block's static IR drop was computed with ideal supplies at the points
where the top's M8 straps are assumed to cross, one VDD strap every 40 um
from y = 10 um and one VSS strap every 40 um from y = 30 um. ``make feeds``
writes these points from the final layout and ``make feeds-check`` compares
them with the committed list. Place your M8 straps at these heights, or add
more between them. If they must sit elsewhere or further apart, change
``FEED_ARGS`` in the Makefile, write the points again and run the sign-off
command's IR check again, because the block's drop changes.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top's M8 straps (y, um)
     - Feed points
     - Static drop
     - Share of the 2% limit
   * - VDD
     - 10, 50, ... 290
     - 192
     - 0.80% (5.6 mV)
     - 40%
   * - VSS
     - 30, 70, ... 270
     - 168
     - 0.91% (6.4 mV)
     - 46%

The drop is that of run release_1_2 at the typical corner (0.70 V), with the
power of the sustained workload, 86.43 mW, of which 68.02 mW are in the SRAM
macros (36.8 mW from their Liberty views and 31.2 mW from the specification's
macro power). Release 1.1 dropped the same at 86.38 mW (run release_1_1),
and release 1.0 0.76% on VDD and 0.91% on VSS at 86.25 mW (run signoff_1). The drop of the top's grid down to the feed points adds to
the block's, so the chip's budget must hold both. If the chip's limit is also
2% per rail, the top's grid may drop 1.20% on VDD and 1.09% on VSS at the
block.
The switching activity came from a simulation without cell delays, so glitch
power is left out. Dynamic drop was not analysed.

Clocks
------

``clk`` (1.0 GHz) enters at mid-height of the west edge and ``pclk``
(100 MHz) in the middle of the north edge. The two clocks are asynchronous.
The block's ``clk`` tree was built for at most 80 ps skew and 350 ps
insertion delay (block specification, section Power grid and clock tree).
Insertion delay is the latest arrival at any clock pin of the block, SRAM
clock pins included, and skew is the spread of arrivals over the same pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at the registers, SS and FF
     - Insertion delay, SS and FF
     - Skew, SS and FF
     - Run
   * - ``clk``
     - 258.4 ps, 165.2 ps
     - 296.6 ps, 186.3 ps
     - 43.7 ps, 24.7 ps
     - release_1_2
   * - ``pclk``
     - 96.1 ps, 56.3 ps
     - 108.5 ps, 62.1 ps
     - 8.9 ps, 3.5 ps
     - release_1_2

Every port budget below counts from the mean arrival. Build the top's tree
so that the registers that drive and take the block's ports see the clock at
that mean arrival, which means treating each clock pin of the block as a sink
whose own insertion delay is the mean arrival at the corner that you balance
at. Inside the block no port register is further than 13.2 ps (SS) or 8.9 ps
(FF) from the mean on ``clk``, and 2.8 ps or 2.2 ps on ``pclk`` (the sign-off
command's clock check, run release_1_2). Sign-off timed the ports with that
spread included.

Resets
------

Each reset pin is synchronized by two flops into its own clock and then acts
synchronously, so you can drive both from any source and release them in any
order. Hold each pin low for at least 40 ns with both clocks running. Either
reset may be asserted alone at any time, with the effect given in the
interface specification, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Takes effect
     - Clears
     - Leaves
     - Ports while in reset
   * - ``rst_n`` (core)
     - two to three ``clk`` cycles after the pin changes
     - every connection (closed, pending timeouts cleared), events in the
       pipeline, queued fetch requests, payload beats and queued completions
     - the options words, the per-connection register arrays and the SRAM
       contents, which ``Open`` initializes
     - ``ack_ready``, ``rec_ready``, ``pay_ready``, ``fch_valid``,
       ``frm_valid`` and ``cpl_valid`` low
   * - ``presetn`` (APB)
     - two to three ``pclk`` cycles after the pin changes
     - the APB registers
     - the core, with every connection and all traffic
     - ``apb_pready`` low

During a core reset the APB side keeps answering. It sees the core reset two
to three ``pclk`` cycles late, aborts a command in progress (busy clears,
aborted sets) and ends every ``CMD`` access with ``apb_pslverr``. After a
core reset the framer discards ``pay_`` beats until one with ``pay_first``
set. After an APB reset alone, a command that the core had captured
completes and one that it had not is lost.

Port timing
-----------

The external delays are the specification's limits for each interface. The
specification gives the ready signals no figure of their own, so each takes
its port's delay in the reverse direction, as the constraints do. Minimum
delays are 0 ns on every port, the driver is a BUFx4_ASAP7_75t_L and the load
5 fF. No stream output depends on an input port in the same cycle. On APB,
``apb_prdata`` and ``apb_pslverr`` follow the APB inputs in the same ``pclk``
cycle, because the APB port has no wait states. The last column is what
remains inside the block at SS with the grade's derates, from the clock period
less the 30 ps setup uncertainty, the external delay and the derated register
setup (15 ps) or clock to output (86 ps) of the block specification, section
Period budget. Runs signoff_1, release_1_1 and release_1_2 met every budget
in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - External delay
     - Left inside
   * - ``ack_`` data and valid
     - in
     - ``clk``
     - 450 ps
     - 505 ps
   * - ``ack_ready``
     - out
     - ``clk``
     - 450 ps
     - 434 ps
   * - ``rec_`` data and valid
     - in
     - ``clk``
     - 400 ps
     - 555 ps
   * - ``rec_ready``
     - out
     - ``clk``
     - 400 ps
     - 484 ps
   * - ``pay_`` data and valid
     - in
     - ``clk``
     - 550 ps
     - 405 ps
   * - ``pay_ready``
     - out
     - ``clk``
     - 550 ps
     - 334 ps
   * - ``fch_`` data and valid
     - out
     - ``clk``
     - 450 ps
     - 434 ps
   * - ``fch_ready``
     - in
     - ``clk``
     - 450 ps
     - 505 ps
   * - ``frm_`` data and valid
     - out
     - ``clk``
     - 500 ps
     - 384 ps
   * - ``frm_ready``
     - in
     - ``clk``
     - 500 ps
     - 455 ps
   * - ``cpl_`` data and valid
     - out
     - ``clk``
     - 400 ps
     - 484 ps
   * - ``cpl_ready``
     - in
     - ``clk``
     - 400 ps
     - 555 ps
   * - ``apb_``
     - in and out
     - ``pclk``
     - 4 ns
     - about 5.9 ns to or from a register, about 2.0 ns from an input to
       ``apb_prdata`` or ``apb_pslverr``
   * - every port in shift mode
     - in and out
     - both, 10 ns
     - 4 ns
     - about 5.9 ns

``pay_ready`` and ``frm_`` leave the least time inside the block, so their
registers sit at the pins. The reset pins are asynchronous in functional mode
and have no budget there.

Software
--------

The registers are in the interface specification, section APB registers. To
open a connection:

#. Read ``CMD`` until busy (bit 0) is 0.
#. Write ``ISN`` with the initial sequence number.
#. Write ``OPT_LO`` and ``OPT_HI`` with the options word, which holds the
   markers and CRC enables, the marker offset and the new generation.
#. Write ``CMD`` with operation 1 and the connection in bits 15:8.
#. Read ``CMD`` until busy is 0. If aborted (bit 1) is set, a core reset cut
   the command and every connection is closed, so open them again.
#. Give the transmit pipeline its credits for the connection (28 FPDUs and
   eight completions), and start sending.

Each ``Open`` of a connection must use a generation that differs from that
of every earlier ``Open`` whose payload can still arrive or whose ACK events
can still be offered. Keep a 10-bit counter per connection and add one at
each ``Open``. This meets the rule as long as no ACK event reaches the block
1,024 or more ``Open`` commands of its connection late. Keep the counters
across a core reset, because the reset does not clear the options words, and
never give an ``Open`` a generation that its connection used before within
that span: an event of the earlier ``Open`` would then pass the check and act
on the new connection. The DMA engine must return ``fch_gen`` unchanged on
``pay_gen``, because the framer drops payload of any other generation.

Give the receive pipeline the generation with the ``Open`` of each
connection, and let it tag every ACK event that it builds: the generation in
``ack_reserved[9:0]`` and ``ack_reserved[10]`` set. The block consumes an
event whose tag differs from the connection's current generation with no
effect, exactly as an event for a closed connection, so an event of an
earlier ``Open`` that is still in the receive pipeline when you reopen the
connection does no harm. Drive ``ack_reserved[19:11]`` as you like; the block
does not read them. An event with ``ack_reserved[10]`` clear is applied as in
release 1.0, which reads none of these bits, and must then not be one of an
earlier ``Open``. The interface specification, sections ACK events and
Generation check, gives the rule.

``Options write`` replaces the whole word, generation included. To change
the framing of an open connection, read the word with ``Options read``,
change the fields and write it back with the same generation. A resend that
starts while the write lands is framed with the old or the new options.

To close a connection, write ``CMD`` with operation 2. Its unreleased
completions leave on ``cpl_`` with status 1, and later events, appends and
payload for it have no effect.

From release 1.3, read ``ID`` once at start-up: 0x52545802 or 0x52545803
means that ``CMD`` bit 2, ``overrun``, exists (releases 1.0 to 1.2 read
0x52545801 and bit 2 as 0), and 0x52545803 that the framer sends the CRC of
release 3.1 (interface specification, section Framed stream). If busy stays set for longer than the command should take, read ``CMD``
again. ``overrun`` set means that the transmit pipeline broke its completion
credit and a completion waits for room in its ring, so the ``Close`` that
waits for it ends only with a release queued before it or a core reset: log a
transmit pipeline fault and reset the core. ``overrun`` clear means
back-pressure, a ``Close`` or ``Open`` waiting for ``cpl_ready`` or earlier
release requests. The bit reads 1 at most four ``pclk`` cycles after the
completion's ``rec_`` transfer and stays set until a core reset; an APB reset
leaves it (interface specification, section Completion overrun).

After an APB reset busy reads 0, even while the core still runs a command
that it had captured. To know that a command has taken effect, write it
again: its busy lasts until both have run.

Scan
----

Every flop is on one of 16 chains, and no chain mixes clocks. Both clocks
shift at 100 MHz (10 ns), and every port has 4 ns of the shift period outside
the block. The lengths and polarities below are those of release 1.2's
stitched netlist, spare registers included, on which the scan shift check
passed every chain (run release_1_2). ``make spares-layout`` writes the
chain list, with every flop in order, to ``build/spares/pnr/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against the bit shifted in
   * - 0
     - ``pclk``
     - 119
     - inverted
   * - 1
     - ``clk``
     - 1,374
     - equal
   * - 2, 5 to 9, 13, 15
     - ``clk``
     - 1,347 each
     - inverted
   * - 3, 14
     - ``clk``
     - 1,345 each
     - inverted
   * - 4
     - ``clk``
     - 1,343
     - inverted
   * - 10
     - ``clk``
     - 1,351
     - inverted
   * - 11
     - ``clk``
     - 1,349
     - inverted
   * - 12
     - ``clk``
     - 1,350
     - equal

``scan_enable`` selects the scan path of every flop and holds every clock
gate open. ``scan_mode`` connects each reset pin straight to the logic behind
it, past the synchronizer, whose flops are themselves on the chains. Run a
test in this order:

#. With ``rst_n`` and ``presetn`` high, raise ``scan_mode``, then
   ``scan_enable``.
#. Shift with both clocks at 10 ns, holding both reset pins high.
#. To capture, drop ``scan_enable`` and leave ``scan_mode`` high. Raise
   ``scan_enable`` again to unload.
#. To leave the test, drop ``scan_enable``, then ``scan_mode``. Then hold
   both reset pins low for at least 40 ns with both clocks running, because
   every flop, the synchronizers included, still holds shifted data.

In functional use tie ``scan_enable`` and ``scan_mode`` to 0. Neither pin is
timed in either mode, because each mode holds both constant, so change them
only while both clocks are stopped. The time that they need to settle across
the block was not measured. The RTL drives ``scan_out`` to 0 and leaves
``scan_in`` unread, and only the netlist contains the chains.

SRAM macros
-----------

The block contains 13 single-port macros of four kit types, listed in the
block specification, section Memories. The layout was closed with the kit's
views of these macros, and the hand-off GDS holds them as black boxes,
because the kit has no layout for them. Any macro that takes the place of
one of them must behave as the design relies on:

- A read enabled at a clock edge puts the word on the output after that
  edge, so the read latency is one cycle.
- A write replaces the whole addressed word. The kit's own Verilog models OR
  the write data into the word, so no simulation uses them, and the
  project's behavioural models replace the word.
- The read data stays on the output while the macro is not enabled (``ce``
  low), until its next read or write. The payload staging buffer reads its
  head beat ahead into the output of its two 64x256 macros and leaves it there
  until the framer takes it. It does not use the output after a write, and
  reads the head beat again instead.
- The timing fits the budgets that the layout was closed with: a derated
  clock to read data of 249 ps, a derated setup of 57 ps, and about 50 ps of
  hold on every input at every corner (block specification, sections Memories
  and Period budget).

A testbench run with a 64x256 model whose output changes while the macro is
idle fails (``make staging-hold-case``). Make runs it, and CI does not.
Simulate the testbench with the behavioural model of any replacement macro
before you accept it. A macro with other timing, size or pins needs the
layout done and signed off again.

Timing model
------------

The Liberty models hold the port timing of the routed block with the grade's
derates, one model for SS and one for FF. Each is written in a session that
loads its own corner alone, so that the FF model carries the fast clock to
output that hold at the top depends on. Both are written from constraints
without driving cells, so that no arc counts the driver of the clock pin.
Load one model per corner in your timing sessions.

The model writer grades the checks but not the delays. Each session
therefore times every port with and without the grade at the four corners of
each arc's table (smallest and largest transition at the clock or related
pin, and smallest and largest transition or load at the port). Each delay
table is then scaled and shifted, and each check table shifted, so that at
every one of those points a late delay or a check is never less than graded
timing, and an early delay never more. ``make handoff-check`` compares every
table of every arc, rise and fall apart, with graded timing at those points,
and fails on an optimism above 0.5 ps. In run release_1_2 it compared 41,024
points at each corner and found no optimism. The largest pessimism was
4.52 ps at SS and 4.55 ps at FF, on the setup check of ``ack_reserved[10]``,
where the model writer's own figure is 4.3 ps below timing, and at most
0.62 ps on any delay. In release 1.0 it was 3.19 ps and 3.23 ps (run
signoff_3). Points inside the tables are not compared. A probe at two inner
points of release 1.0's SS tables found at most 0.15 ps of optimism (runs signoff_3, section
Hand-off views).

The reset inputs ``rst_n`` and ``presetn`` have plain setup and hold arcs to
``clk`` and ``pclk`` in the models. The block's constraints time them with a
1 ns maximum delay that ignores the clock latency, which the model writer
leaves out, so time them at the top as your reset tree's constraints say.
The minimum and maximum clock tree path groups of the clock pins are not
graded.

Hand-off views
--------------

``make spares-layout`` writes the views of release 1.2 under
``build/spares/handoff/`` from its final layout, and ``make spares-checks``
compares them with that layout and with each other. ``make spares-cases``
gives the check four planted views that it must fail: a fast model with slow
delays, a slow model graded 2 ps short, a fast SPEF cut short and an
abstract with shapes on M8. All three run in ``make signoff``. For release
1.1 the same steps are ``make eco1-layout``, ``make eco1-checks`` and ``make
eco1-cases``, under ``build/eco1/handoff/``, and for release 1.0 ``make
handoff``, ``make handoff-check`` and ``make handoff-check-case``, under
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Built by
     - Checked by
     - Last built and checked
   * - GDS
     - ``rangiora_rtx.gds``
     - the routed layout with the kit's cells merged and the SRAM macros as
       black boxes
     - ``make handoff``
     - ``make handoff-check``, top cell and extent against the die
     - release_1_2
   * - LEF abstract
     - ``rangiora_rtx.lef``
     - outline, signal pins, M7 supply pins, obstructions on M1 to M7
     - ``make handoff``
     - ``make handoff-check``, size and pins against the layout, no shape
       above M7, obstructions on every layer that the layout uses, supply
       pins on the M7 straps
     - release_1_2
   * - Liberty timing model
     - ``rangiora_rtx_slow.lib``, ``rangiora_rtx_fast.lib``
     - graded port timing at SS and FF, as in the section Timing model
     - ``make handoff``
     - ``make handoff-check``, pins against the layout, every arc against
       graded timing, the fast model faster than the slow one
     - release_1_2
   * - Netlist
     - ``rangiora_rtx.v``
     - Verilog of the routed block with the scan chains stitched
     - ``make handoff``
     - ``make handoff-check``, ports against the layout
     - release_1_2
   * - SPEF
     - ``rangiora_rtx_slow.spef``, ``rangiora_rtx_fast.spef``
     - extracted parasitics, the same at both corners because the kit has
       one set of extraction rules, with the corner named in the header
     - ``make handoff``
     - ``make handoff-check``, design name, corner, units, and every net of
       the layout with its end
     - release_1_2
   * - SDC
     - ``rangiora_rtx_func.sdc``, ``rangiora_rtx_shift.sdc``
     - the constraints that the block was closed with, one file per mode
     - ``make handoff``
     - ``make handoff-check``, both clocks defined
     - release_1_2

No model of the block's power grid or current is delivered for the top's IR
analysis. Take the block's share from the section Power.

Spare cells
-----------

Release 1.2 has 71 clusters of spare cells for a later fix in metal and
vias alone (specification, section Release 1.2: spare cells). Every
standard cell of the block has a whole set of spare gates within 40 um, and
every register a spare register of its own clock within 60 um, both as
Manhattan distance between cell origins (runs spares_trial and
release_1_2).

Each cluster has two INVx1, two BUFx2, two NAND2x1, two NOR2x1, one each of
AND2x2, OR2x2, XOR2x1, AOI22x1, OAI21x1 and AO22x1 (LVT), its own TIEHIx1
and TIELOx1, and in 45 clusters two SDFHx1 scan registers. A cell is named
``spare_NN_KIND_K``, with NN the cluster number, KIND one of ``inv``,
``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``aoi22``,
``oai21``, ``ao22``, ``flop``, ``tiehi`` and ``tielo``, and K the index, so
an ECO script finds them by pattern. The table gives each cluster's region,
the box of its cells' origins, its cell count and its registers. A cluster's
cells lie within a few um of each other.

.. include:: spare_clusters.rst

To use a spare gate:

#. Clear its dont_touch in the ECO session (``$inst setDoNotTouch 0``). The
   spare gates and tie cells carry dont_touch in the database so that no
   repair uses, resizes or removes them, and the database refuses to connect
   or disconnect a pin of a dont_touch cell.
#. Disconnect the inputs that the fix uses from the cluster's tie net,
   ``spare_NN_high`` (NAND2, AND2 and AOI22 inputs, and D of ``flop_1``) or
   ``spare_NN_low`` (every other gate input, and D of ``flop_0``). Leave
   every unused input on its tie net.
#. Connect the inputs and the output to the fix's nets, and route them
   incrementally.

A spare register is already clocked from a leaf of the tree, has the scan
enable of its nearest scan flop and sits in a scan chain, so a fix connects
only its D and its QN's functional loads. Keep its scan input and the scan
link from its QN: the scan chains of 1.2 include every spare register. 32 of
the 45 register pairs hang on leaves behind a clock gate and are clocked only
when that gate is enabled, so take one on an ungated leaf for a free-running
register. The spare registers have no dont_touch.

A metal-only fix keeps the base layers of 1.2, the cells and everything up
to M1, and may change the signal wires on M2 to M7 and the vias V1 to V6.
M8 and M9 belong to the top. The wires of the nets that the fix touches are
routed again, and the incremental router also moves neighbouring wires.

The routing is fullest in the south-east region, over the framer beside the
staging macros, and around the group comparators between the record banks'
tops and the coarse index macros (north-west). There the busiest 10 um tiles
use 33.9% and 34.4% of the M2 to M4 tracks (at 200, 60 um and 110, 180 um),
against 17.9% at most in the south-centre region (``make spares-routing``,
run spares_trial). A fix there finds less room beside its spares.

Spares used by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 (release 1.3) uses 13 spare cells of four clusters (specification,
section ECO 2 and release 1.3). They are no longer spare, and their dont_touch
is cleared.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Holds
   * - 38
     - ``flop_0``, ``or2_0``, ``oai21_0``, ``and2_0``, ``buf_0``
     - the overrun flag and its next state, and the buffer of the second
       synchronizer stage's output
   * - 71
     - ``flop_0``, ``flop_1``
     - the two ``pclk`` synchronizer stages
   * - 6
     - ``buf_1``
     - the second buffer on the synchronizer's wire to the read data gates
   * - 23
     - ``oai21_0``, ``inv_0``, ``inv_1``, ``nand2_0``, ``and2_0``
     - read data bits 0 to 2

The cover left, from the spare check on the 1.3 layout (``make eco2-checks``,
run eco2_trial):

- Gates: 68 whole sets. Clusters 6, 23 and 38 are no longer whole sets, and
  553 standard cells around cluster 6, at (145, 230) um, are now up to
  45.25 um from one, against 40 um (34.40 um in 1.2). This is a listed miss:
  the synchronizer's 131 um wire needed a buffer halfway to keep the 120 ps
  slew limit, and cluster 6 is the only one there. Elsewhere the cover is
  38.88 um at most. The check prints the worst cell without each cluster.
- ``clk`` registers: 85 unused spare registers, every ``clk`` register within
  48.71 um of one, as in 1.2.
- ``pclk`` registers: only cluster 23's pair is left, and it hangs behind an
  APB register gate. The ``pclk`` registers near cluster 71, the two
  synchronizers of the core acknowledge and reset and their neighbours, are
  now up to 133.65 um from it, against 60 um. This is a listed miss of the
  project's own spare check: no register can be added or moved in metal. A
  later fix that needs a free-running ``pclk`` register has none left, and one
  that needs a gated ``pclk`` register has cluster 23's pair alone.

Release 3.0 in the compact slot
-------------------------------

Release 3.0 is the block of release 1.3 at 1.0 GHz in a smaller outline
(specification, section Release 3.0: the compact outline). Its ports,
registers, cycles and behaviour are those of 1.3, ``ID`` reads 0x52545802,
and the steps of sections Software, Resets, Port timing and Scan serve it
unchanged. It needs a slot of its own. What you change in the chip from 1.3
is the slot and the places of the pins along each edge; every pin keeps its
edge, layer, shape and its order along the edge, so your buses keep their
order. The figures of this section come from the 3.0 layout (run
release_3_0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 3.0
   * - Die, the outline of the LEF abstract
     - 263.304 x 302.130 um (79,552 um²)
     - 231.984 x 295.650 um (68,586 um²)
   * - Core, 2.16 um inside the die on every side
     - 258.984 x 297.810 um
     - 227.664 x 291.330 um
   * - Height to width
     - 1.150
     - 1.280
   * - Origin
     - lower left corner of the die
     - the same
   * - M7 supply straps
     - 24 VDD and 24 VSS, y = 2.151 to 299.979 um
     - 21 VDD and 21 VSS, y = 2.151 to 293.499 um, at the same x pitch
       (VDD at x = 9.56 um plus multiples of 10.8 um, VSS at 4.16 um plus
       multiples of 10.8 um)

Pin stretches of release 3.0, pin centres along each edge in the block's
frame; each stretch keeps 1.3's order:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Count
     - Release 1.3 (um)
     - Release 3.0 (um)
     - Pitch in 3.0
   * - ``rec_``
     - west, M4
     - 98
     - y = 3.0 to 148.0
     - y = 3.036 to 142.716
     - 1.44 um
   * - ``rst_n``, ``clk``
     - west, M4
     - 2
     - y = 149.9 and 151.1
     - y = 146.604 and 147.804
     - 1.2 um
   * - ``ack_``
     - west, M4
     - 258
     - y = 154.1 to 299.0
     - y = 150.828 to 286.524
     - 0.528 um
   * - ``fch_``
     - south, M5
     - 66
     - x = 46.5 to 56.3
     - x = 22.188 to 137.628
     - 1.776 um
   * - ``pay_``
     - south, M5
     - 587
     - x = 140.4 to 224.8
     - x = 140.412 to 224.796
     - 0.144 um
   * - ``frm_``
     - east, M4
     - 563
     - y = 3.0 to 91.7
     - y = 3.036 to 110.940
     - 0.192 um
   * - ``cpl_``
     - east, M4
     - 66
     - y = 216.7 to 226.1
     - y = 127.884 to 290.124
     - 2.496 um
   * - ``apb_``, ``scan_``, ``pclk``, ``presetn``
     - north, M5
     - 117
     - x = 104.8 to 161.0
     - x = 128.892 to 162.300
     - 0.288 um

On the north edge the scan and APB pins keep 1.3's interleaved order:
``scan_enable`` first, then the pins of chains 0, 1 and 10 to 15, the APB
group with ``scan_mode``, ``presetn`` and ``pclk`` among it, the pins of
chains 2 to 9, and the last APB pins. ``make compact-lef-compare`` prints the
place of every run of pins on both abstracts and holds names, directions,
layers, shape sizes and the order along each edge equal to 1.3's.

Orientation is R0 or MY, as for 1.3, with one difference. The die of 3.0 is
a whole number of M5 pitches wide (231.984 um), where 1.3's is a whole
number and a half. Mirrored with its origin on a multiple of 0.048 um, the
north and south pins of 3.0 therefore sit 0.024 um off the top's M5 tracks.
In MY, put the block's origin 0.024 um off the 0.048 um grid in x; in R0 no
offset is needed, and the west and east pins are on the top's M4 tracks in
both. MX and R180 stay excluded.

The top's M8 straps keep their heights from the bottom of the die, one VDD
strap every 40 um from y = 10 um and one VSS strap every 40 um from
y = 30 um; on the lower die that gives 8 VDD rows (168 feed points) and 7 VSS
rows (147), listed in ``signoff/rangiora_rtx_compact.feeds.toml``. Power
and static IR drop on the sustained workload at TT:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release_1_3)
     - Release 3.0 (release_3_0)
   * - Power, TT
     - 86.43 mW
     - 86.79 mW
   * - of which in the SRAM macros
     - 68.02 mW
     - 68.04 mW
   * - Power density over the core
     - 1.12 mW per 1,000 um²
     - 1.31 mW per 1,000 um²
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.91%
     - 1.03% (7.2 mV), 1.11% (7.8 mV)

``clk`` at the registers, from the project's clock check on the 3.0 layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release_1_2's tree)
     - Release 3.0
   * - Insertion delay, SS and FF
     - 296.6 ps, 186.3 ps
     - 308.9 ps, 195.2 ps
   * - Skew, SS and FF
     - 43.7 ps, 24.7 ps
     - 49.6 ps, 31.6 ps
   * - ``pclk`` insertion and skew, SS
     - not listed
     - 134.4 ps, 5.7 ps

``make compact-layout`` writes the hand-off views of 3.0 under
``build/compact/spares/handoff/`` with the file names and contents of
section Hand-off views, and ``make compact-checks`` compares them with the
layout and with each other. The 16 scan chains keep their clocks and are
stitched anew, so a test program needs the chain list of 3.0,
``build/compact/spares/pnr/scan_chains.txt``. The spare clusters are placed
anew with the cluster contents, names, tie nets and dont_touch of section
Spare cells, and listed in ``build/compact/spares/pnr/spares_clusters.txt``:
54 clusters, 51 with registers, 966 spare cells, gate cover 35.37 um and
register cover 46.82 um (``clk``) and 45.95 um (``pclk``), with all four
``pclk`` spare registers on ungated leaves.

Release 3.1 in the compact slot
-------------------------------

Release 3.1 is release 3.0's block with the framer's CRC32c and the command
registers repaired (specification, section Release 3.1). It takes 3.0's slot
unchanged: the die, core, origin, pin places, supply straps and feed points
of section Release 3.0 in the compact slot hold for it, and the sign-off
command's frozen check holds its ports, pins, pin order and outline to 3.0's.
What changes in the chip:

- The far end of ``frm_`` sees the CRC field least significant byte first,
  over the framed bytes markers included, as MPA peers expect. A receiver
  that was built to the CRC of releases 1.0 to 3.0 must be changed.
- ``frm_`` carries each beat two cycles later after its ``pay_`` beat. The
  rate is unchanged, and no rule of the interface specification bounds the
  delay.
- ``ID`` reads 0x52545803. Software that reads ``ID`` at start-up can tell
  3.1 from the earlier releases; the steps of section Software hold
  unchanged.
- The scan chains are stitched anew, with 1,422 to 1,428 flops on the
  ``clk`` chains and 123 on the ``pclk`` chain, so a test program needs
  3.1's chain list, ``build/repair/spares/pnr/scan_chains.txt``, and 1,428
  shift cycles for the longest chain, against 1,351 for 3.0.
- The spare clusters are placed anew and listed in
  ``build/repair/spares/pnr/spares_clusters.txt``: 58 clusters, 52 with
  registers, 1,032 spare cells, gate cover 35.21 um and register cover
  50.17 um (``clk``) and 49.90 um (``pclk``), with all six ``pclk`` spare
  registers on ungated leaves.

Figures of the 3.1 layout (run release_3_1) against 3.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (release_3_0)
     - Release 3.1 (release_3_1)
   * - Power, TT, and of it in the SRAM macros
     - 86.79 mW, 68.04 mW
     - 86.64 mW, 68.06 mW
   * - Static IR drop, VDD and VSS
     - 1.03%, 1.11%
     - 0.99%, 1.00%
   * - ``clk`` insertion and skew, SS
     - 308.9 ps, 49.6 ps
     - 292.6 ps, 46.7 ps
   * - ``clk`` insertion and skew, FF
     - 195.2 ps, 31.6 ps
     - 179.3 ps, 28.7 ps
   * - ``pclk`` insertion and skew, SS
     - 134.4 ps, 5.7 ps
     - 124.5 ps, 7.3 ps

``make repair-layout`` writes the hand-off views of 3.1 under
``build/repair/spares/handoff/`` with the file names and contents of section
Hand-off views, and ``make repair-checks`` compares them with the layout and
with each other. ``make repair-lef-compare`` finds the abstract's outline,
pins and supplies equal to 3.0's.

Changes from release 1.3
------------------------

Release 2.0 is the block of release 1.3 closed at 1.125 GHz in a new layout
(specification, section Release 2.0: the 1.125 GHz grade). Its ports,
registers, cycles and behaviour are those of 1.3, and ``ID`` reads
0x52545802, so the steps of section Software serve both. It takes the slot of
1.3 in the chip floorplan, and the only change that you make in the chip is
the core clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.0
   * - ``clk``
     - 1.0 GHz (1,000 ps)
     - 1.125 GHz (888 ps)
   * - ``pclk`` and scan shift
     - 100 MHz
     - the same
   * - Pins, with their layers, shapes, places and order
     - section Pins
     - the same
   * - Abstract outline and M7 supply straps
     - sections Outline and Power
     - the same
   * - Scan pins and test steps
     - section Scan
     - the same, with the chain list of 2.0
   * - APB, registers and ``ID``
     - 0x52545802
     - the same
   * - External delay of each port
     - section Port timing
     - the same in picoseconds

The block keeps 112 ps less of each cycle for itself (specification, section
Period budget at 888 ps), and your logic on the other side of each port must
meet the same external delay in the shorter cycle. The block's constraints
bound the reset pins and the clock crossings to 888 ps in place of 1 ns. The
block's clock tree is new, so the figures that section Clocks gives for
balancing your tree are those of release 2.0:

.. list-table::
   :header-rows: 1

   * - ``clk`` at the registers
     - Release 1.2, tree kept by 1.3 (release_1_2)
     - Release 2.0 (release_2_0)
   * - Mean arrival, SS and FF
     - 258.4 ps, 165.2 ps
     - 254.3 ps, 164.9 ps
   * - Insertion delay, SS and FF
     - 296.6 ps, 186.3 ps
     - 292.0 ps, 187.9 ps
   * - Skew, SS and FF
     - 43.7 ps, 24.7 ps
     - 48.4 ps, 30.6 ps

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fast-layout`` writes the views of release 2.0 under
``build/fast/spares/handoff/`` from its final layout, with the same file
names and contents as in section Hand-off views, and ``make fast-checks``
compares them with that layout and with each other. ``make fast-lef-compare``
holds the outline, every signal pin and the supply pins of the abstract equal
to 1.3's and lists the obstructions. Every other view is new, since the
cells, the wires and the timing are the grade's own. The SDC gives ``clk`` at
888 ps. The 16 scan chains keep their clocks but are stitched
anew, so a test program needs the chain list of 2.0, which ``make
fast-layout`` writes to ``build/fast/spares/pnr/scan_chains.txt``.

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

The power is that of the sustained workload at the typical corner, with the
SRAM macros from their Liberty views and the specification's macro power. The
feed points are those of section Power, so your M8 straps stay where they
are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release_1_3)
     - Release 2.0 (release_2_0)
   * - Power on the sustained workload, TT
     - 86.43 mW
     - 93.42 mW
   * - of which in the SRAM macros
     - 68.02 mW
     - 72.45 mW
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.91%
     - 0.91%, 1.12%

Both are estimates, because the macros' views are typical only and the
activity comes from a simulation without cell delays.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage of release 1.2 places the clusters on the grade's finished
layout, with the same cluster contents, names, tie nets and dont_touch, so
the steps of section Spare cells apply. No spare is used. The cluster table
of that section is release 1.2's, and the clusters of 2.0 are listed in
``build/fast/spares/pnr/spares_clusters.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release_2_0)
   * - Clusters, with registers
     - 67, 43
   * - Spare cells, ties included
     - 1,158
   * - Register pairs on ``pclk``, and pairs behind a clock gate
     - 2, 26
   * - Worst gate cover (limit 40 um)
     - 34.78 um
   * - Worst register cover, ``clk`` and ``pclk`` (limit 60 um)
     - 51.89 um, 39.37 um

Every ``pclk`` spare register of 2.0 hangs on a leaf with no clock gate above
it, so it is free-running.

Changes from release 1.2
------------------------

Release 1.3 is the routed layout of release 1.2 with ECO 2 made in metal and
vias on its spare cells. Every cell, fill and decap included, keeps its master
and place, so the base layers of 1.2 are kept and only the masks of the mask
list change. The function differs only in ``CMD`` bit 2 and in ``ID``
(section Software).

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.2
   * - LEF abstract
     - none: the file is byte for byte the one of release 1.2
   * - GDS
     - wires and vias on M2 to M7 and V1 to V6 (the mask list in run
       release_1_3)
   * - Netlist
     - the 13 used spares connected, their tie connections cut, and the
       inverters of read data bits 0 to 2 fed from the spares
   * - Liberty
     - the same arcs; ``apb_prdata[2]`` now also depends on ``apb_paddr``
       and ``apb_pwrite`` through the CMD select
   * - SPEF
     - the new and rerouted nets
   * - SDC
     - the same constraints

The scan chains keep their order and lengths, so the chain list of 1.2
holds. The views of release 1.3 are under ``build/eco2/handoff``.

Changes from release 1.1
------------------------

Release 1.2 is the routed layout of release 1.1 with the spare cells added
(section Spare cells). The function, the outline, the pins and their order,
the supply straps and the place of every cell of release 1.1 are unchanged,
so a floorplan and a power grid made for 1.1 take 1.2 as they are. The views
differ as follows:

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.1
   * - LEF abstract
     - none: the file is byte for byte the one of release 1.1, and of 1.0
   * - GDS
     - the spare cells and their hold buffers in sites that held fill and
       decap, and the wires of the nets that the stage rerouted
   * - Netlist
     - the spare cells, their tie nets, and the spare registers in the scan
       chains
   * - Liberty
     - the same arcs; the figures move with the timing of the rerouted
       nets
   * - SPEF
     - the tie nets, the scan links and the rerouted nets
   * - SDC
     - the same constraints

The spare registers lengthen 15 of the 16 scan chains (section Spare cells;
chain 1 stays at 1,374 flops), so a test program written for 1.1 needs the
new chain list, which ``make spares-layout`` writes to
``build/spares/pnr/scan_chains.txt``. The views of release 1.2 are under
``build/spares/handoff``.

To build an earlier release instead, check out the same commit: ``make
spares-layout`` builds release 1.2 (its views under ``build/spares/handoff``)
and ``make signoff-1.2`` signs it off, ``make eco1-layout`` builds release
1.1 (its views under ``build/eco1/handoff``) and ``make signoff-1.1`` signs
it off, and ``make final handoff`` builds release 1.0 (views under
``build/handoff``) and ``make signoff-1.0`` signs it off. ``make
eco2-layout`` builds all four, since each release starts from the routed
layout of the one before, and ``make signoff-1.3`` signs off release 1.3.
``make signoff`` builds them too and signs off release 2.0.

Changes from release 1.0
------------------------

Release 1.1 is the routed layout of release 1.0 with ECO 1 added, which
tags ACK events with their generation (specification, section ECO 1). The
outline, the pins and their order, the supply straps and the place of every
cell of release 1.0 are unchanged, so a floorplan and a power grid made for
1.0 take 1.1 as they are. The views differ as follows:

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.0
   * - LEF abstract
     - none: the file is byte for byte the one of release 1.0
   * - GDS
     - the ECO's cells in free sites and the wires of the nets it rerouted
   * - Netlist
     - the 33 tag registers, the compare and gating logic, the port buffers
       of ``ack_reserved[10:0]``, and the repair buffers, with the tag
       registers in scan chain 1
   * - Liberty
     - setup and hold arcs from ``ack_reserved[10:0]`` to ``clk``, which are
       unconstrained pins in release 1.0
   * - SPEF
     - the added and rerouted nets
   * - SDC
     - the same constraints; the register that stands for the mean clock
       arrival, which the port delays refer to, is another one

Scan chain 1 is 33 flops longer than in release 1.0 (1,374 flops), so a
test program written for 1.0 needs the new chain list, which ``make
eco1-layout`` writes to ``build/eco1/pnr/scan_chains.txt``.


Weaknesses and open items
-------------------------

- Release requests carry no generation. A request from an event still in
  flight when its connection closes finds the flushed ring empty, and it
  could reach the ring of a reopened connection only by outlasting the whole
  ``Close`` and ``Open`` sequence. The design relies on that sequence taking
  longer than the four cycles from an event's acceptance to U2, and a
  testbench assertion checks it in every run.
- ACK events are checked against the generation only when the receive
  pipeline tags them (section Software). A generation that repeats within
  1,024 ``Open`` commands of its connection, such as one from a host counter
  restarted after a core reset, lets an event of the earlier ``Open``
  through, as every such event goes through in release 1.0.
- A timeout that meets an ACK covering every record fetches the newest FPDU
  again. The receiver discards the copy.
- The payload staging buffer relies on the SRAM macros holding their read
  data while idle, as the section SRAM macros states.
- DRC ran on 168 of the die's 837 windows in each draw: on release 1.3's
  layout the default draw in run release_1_3 and seeds 1 to 8 on the same
  layout in the project's own build folder (the final DEF has the same MD5
  sum), on release 1.2's layout the default draw in run release_1_2 and seeds
  1 to 8 in the same way, on release 1.1's layout three draws (run
  release_1_1), and on release 1.0's layout eight (runs signoff_1 and
  signoff_3), all clean. The
  report gives the number of windows and not which ones, so how far the
  draws overlap is not known, and some windows may not have been checked.
  The 80,981 markers of release 1.3's default draw in rules that stock blocks
  break too were not judged.
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins, extracted no device and took the SRAM macros as their LEF pins.
- The kit has no antenna rules, so the sign-off command's antenna check did
  not apply.
- SRAM power and timing are estimates. The macros' Liberty views are typical
  only (0.7 V, 25 C) and derated for the other corners, and their power is
  the Liberty figures plus the specification's macro power.
- At the corners of each arc's table the timing model is never faster than
  graded timing, and slower by at most 4.52 ps at SS and 4.55 ps at FF (run
  release_1_2). Inside the tables only two points at SS were probed.
- The RTL check proved all but 246 of 63,029 compare points, which rest on
  20,000 random cycles (CRC state bits in the framer, run release_1_2).
- No test patterns or fault coverage come with the block. Only the shift
  through every chain was simulated.
- The spare gates are not tested until a fix uses them: their outputs are
  open, so no scan test reaches them. The spare registers are in the scan
  chains and shift with them.
- 32 of the 45 spare register pairs hang on leaves behind a clock gate,
  since only 219 of the tree's leaves have none above them. A fix that
  needs a free-running register takes one of the other 13 pairs, which may
  be farther than 60 um from the logic it joins.
- The spares are LVT, while 69% of the design's gates are RVT, so a spare
  that replaces a gate is faster than it, and its hold needs checking.
- Release 1.3 misses two limits of the project's own spare check, both
  listed in ``signoff/pending`` (section Spare cells): the gate cover is
  45.25 um around cluster 6 against 40 um, and the ``pclk`` register cover
  133.65 um against 60 um. Neither can be mended in metal.
- The ``overrun`` bit's bound of four ``pclk`` edges is checked exactly by two
  directed cases at one ratio of the clocks (1 GHz and 100 MHz) and two
  ``pclk`` phases. Random runs accept either value for four ``pclk`` periods
  after a completion waits and for six after ``rst_n`` falls. The one-cycle
  window at the start of a core reset, in which ``CMD`` can read the bit 0,
  was not seen in simulation, where ``apb_pslverr`` begins on the same edge
  as the clear or one edge earlier.
