Rangiora-RTX specification
==========================

Rangiora-RTX is the TCP retransmit and recovery engine of one port of a
400 GbE iWARP RDMA NIC. Each NIC port has its own instance, which serves 256
cached connections. The engine takes ACK events from the receive pipeline,
keeps the SACK holes of each connection, asks the host DMA engine for the
payload of each lost MPA FPDU, frames that payload again and holds back send
completions until the cumulative ACK covers them.

The block, ``rangiora_rtx``, is hardened as one level and closed flat on
ASAP7 at 1.0 GHz to the long-life grade, in release 2.0 at 1.125 GHz
(section Release 2.0: the 1.125 GHz grade), and in release 3.0 at 1.0 GHz in a
smaller outline (section Release 3.0: the compact outline). It contains 13 SRAM macros and, in
release 1.0, 72,345 standard-cell instances after synthesis, where the
requirements estimate about 50,000. The ports, the registers and the behaviour
that you see at them are given in the interface specification. This document
gives the structure behind them and derives the sizes and margins of the
layout.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - ACK normalizer
     - Registers the event, drops SACK blocks that are empty or lie outside
       2^19 bytes above the cumulative ACK, converts the rest to 20-bit
       offsets, and sorts and merges them. It holds no state.
     - none
   * - SACK scoreboard
     - Keeps ``una``, the SACKed ranges and the requested flags of each
       connection in one 256-bit word, updated by a read-modify-write.
     - 2 x 256x128
   * - Hole-to-record lookup
     - Picks the hole to request, finds the record of the FPDU that holds its
       start, and queues a fetch request. The transmit pipeline fills the
       records over ``rec_``.
     - 4 x 2048x39 (records), 2 x 256x128 (coarse index)
   * - Resend framer
     - Rebuilds the MPA header, the markers, the pad and the CRC32c around
       the payload returned by the DMA engine.
     - 2 x 64x256 (staging)
   * - Completion holdback
     - Keeps eight completions per connection and releases them in order
       once ``una`` covers them.
     - 2 x 2048x39
   * - Control
     - APB registers, the command crossing into ``clk``, the options words
       and the open flags.
     - 1 x 256x64

An ACK event enters at the west edge and reads the scoreboard and the coarse
index. The scoreboard update then selects one hole, whose start is matched
first against the coarse index and then against one group of four records.
The fetch request leaves at the south edge. The DMA engine returns the
payload at the south edge, the framer builds the FPDU and sends it from the
east edge. When the update moves ``una``, a release request goes to the
completion holdback, which sends covered completions from the east edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - Every unit and every SRAM
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB registers and the APB side of the command handshake

Commands cross from ``pclk`` to ``clk`` with a four-phase request and
acknowledge handshake through two-flop synchronizers. The command data
(operation, connection, ``ISN`` and the options word) is held stable from
the request until the acknowledge, so it crosses without synchronizers. Its
paths carry a maximum delay of one ``clk`` period instead of a false path.
The core reset state also crosses into ``pclk`` through a two-flop
synchronizer. There is no other crossing. Clock gates, synchronizers and
SRAMs sit behind wrapper modules.

Resets
------

Each reset pin is synchronized into its own clock and then acts
synchronously, because the ASAP7 scan flop has no asynchronous reset. The
interface specification gives the pin timing and the pulse-width rule.

A core reset acts alone as follows:

- Every connection is closed and its pending-timeout bit is cleared.
- Events in the pipeline, the fetch queue, the release queue, the payload
  skid and staging buffer and the completion output are emptied.
- The phase bit is 0 in the first cycle after the reset, and cycles with the
  phase bit at 0 are event slots, so that cycle is a slot. ``ack_ready`` is
  low in that first slot and can first be high in the second. ``rec_ready``
  and ``pay_ready`` can first be high in the second cycle.
- The framer discards ``pay_`` beats until one with ``pay_first`` set.
- The per-connection register arrays (record tail, head group, completion
  ring head and count) and the SRAM contents are left as they are. ``Open``
  initializes them for its connection.
- The APB side keeps running. It sees the core reset two to three ``pclk``
  cycles late at both edges, aborts a command in progress, and ends every
  ``CMD`` access with ``apb_pslverr`` while it sees the core in reset.

An APB reset acts alone as follows:

- The APB registers are cleared and ``apb_pready`` is low.
- The core runs on, with every connection and all traffic unchanged.
- A command that the core had captured completes. One that it had not
  captured is lost. Busy stays set after the reset while the core still
  holds the acknowledge of an earlier command, and reads 0 while the core
  still runs the captured command, which ends with no acknowledge.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset
     - During an APB reset
   * - ``ack_``, ``rec_``, ``pay_``
     - ready low
     - unchanged
   * - ``fch_``, ``frm_``, ``cpl_``
     - valid low
     - unchanged
   * - ``apb_``
     - answers, ``CMD`` ends with ``apb_pslverr``
     - ``apb_pready`` low

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``, with one set of
constraints for each. In ``func`` both ``scan_enable`` and ``scan_mode`` are
0. In ``shift`` both are 1 and both clocks run at 10 ns.

Every flop is on a scan chain. There are 16 chains, one on ``pclk`` and 15
on ``clk``, and no chain mixes clocks. ``scan_enable`` selects the scan path
of every flop and holds every clock gate open. ``scan_mode`` connects each
reset pin straight to the logic behind it, bypassing the synchronizer, so
that the reset is controllable from the tester. The chains are stitched by
location after the first global placement.

Sequence space and credits
--------------------------

Every stored sequence value is the low 20 bits of the TCP sequence number,
and every comparison is serial, relative to the connection's ``una``. Only
``una`` is held as a full 32-bit value, and a fetch request rebuilds the full
sequence number from it. The comparisons are exact because the transmit
pipeline keeps the preconditions listed in the interface specification. The
outstanding window plus one FPDU stays below 2^19 bytes, and a message's
completion is appended after the record of its last FPDU and before that
FPDU is sent, so a stored completion end is never more than 2^19 above
``una``.

The transmit pipeline holds two kinds of credit per connection. It may have
28 unacknowledged FPDUs and eight unreleased completions, and gets the
credits back as ``una`` advances and with each ``cpl_`` transfer. The ring
holds 32 records, and a record that opens a group of four clears the other
three slots of its group. With at most 28 FPDUs unacknowledged, their records
fill at most the seven groups behind the new record, so the group being
opened never holds an unacknowledged record. The record of a 29th FPDU would
sit in the last slot of that group and be cleared.

The engine never overwrites a live record or completion. A group-opening
record is held with ``rec_ready`` low while its group is the connection's
head group and holds a valid record. Under the credit precondition this
lasts only until the engine has processed the ACK that returned the credit.
A completion is held while the connection's ring is full, which only a
broken credit precondition can cause.

Each ``Open`` carries a 10-bit generation number, stored in the options word
and in the scoreboard word. Every fetch request carries the generation of its
connection on ``fch_gen``, and the DMA engine echoes it on ``pay_gen``. The
framer drops payload whose generation differs from the options word, so
payload fetched before a close is never framed on a reopened connection.
In release 1.0 ACK events carry no generation, and the engine relies on the
receive pipeline to offer no event of an earlier ``Open`` once the
connection is opened again. ECO 1 lets an event carry the generation and
drops a stale one (section ECO 1: generation tag on ACK events).

Pipeline
--------

Events are accepted only in slot cycles, every second cycle of a free-running
phase bit. The slots of the single-port macros follow from it:

.. list-table::
   :header-rows: 1

   * - Macros
     - Odd cycles
     - Even cycles
   * - Scoreboard
     - event reads
     - event and ``Open`` writes
   * - Coarse index
     - event reads
     - group-opening read-modify-writes, ``Open`` writes
   * - Record banks
     - append writes
     - lookup reads
   * - Completion ring
     - release reads
     - append writes

An event accepted in cycle 0 moves through these steps:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - event registered at the ``ack_`` pins
   * - 1
     - scoreboard and coarse index read, normalizer
   * - 2
     - read data registered at the macros
   * - 3
     - U1: stored boundaries rebased to the new ``una`` and compared with the
       SACK blocks, and in ECO 1 the event's generation tag checked
   * - 4
     - U2: ranges merged and compacted, scoreboard write, hole select
   * - 5
     - group comparators on the hole start and on ``una``
   * - 6
     - record bank read
   * - 7
     - bank data registered
   * - 8
     - four record comparators, full sequence number rebuilt
   * - 9
     - ``fch_valid`` from the output register

The scoreboard write falls three cycles after the read. A second event on the
same connection, accepted in cycle 2, reads the old word in cycle 3 and takes
the new one from a one-deep bypass from U2 to the U1 input. Events further
apart read the written word. The requirements allow ten cycles from
acceptance to the fetch request, and the pipeline uses nine.

Scoreboard word
~~~~~~~~~~~~~~~

The word is split over two 256x128 macros at the same address.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits, HOLES = 3
     - Bits, HOLES = 5
   * - ``una``, full sequence
     - 32
     - 32
   * - boundaries b1 to b(2 x HOLES), offsets from ``una``
     - 120
     - 200
   * - hole count
     - 3
     - 3
   * - requested flag per hole
     - 3
     - 5
   * - generation
     - 10
     - 10
   * - total of 256
     - 168
     - 250

Hole 0 starts at ``una``, SACKed ranges and holes alternate, and the last
boundary is the highest SACKed byte. A 256-bit register holds the open flag
of each connection, and another the pending-timeout bit.

Lookup
~~~~~~

Record r of a connection is in bank r mod 4 at address connection x 8 + r/4,
so the four records of a group share one address across the four banks. A
record holds the 20-bit FPDU start, the 14-bit ULPDU length and a valid bit
(35 of 39 bits). The coarse index word holds the start of the first record
of each of the eight groups and a valid bit per group (168 of 256 bits). Two
register arrays hold each connection's record tail (5 bits) and head group
(3 bits).

Eight comparators on the hole start pick the group, and eight more on
``una`` set the head group. The four banks are read at the chosen group's
address, and four comparators pick the record. A record that does not open a
group writes its bank on an odd cycle. A group-opening record writes its own
slot, clears the other three slots in the same odd cycle, and does a
read-modify-write of the coarse index on two even cycles, so it takes four
cycles.

Completion holdback
~~~~~~~~~~~~~~~~~~~

Each connection has a ring of eight completions at address connection x 8 +
slot, across two 2048x39 macros (20-bit end, 55-bit cookie and a valid bit,
76 of 78 bits). Register arrays hold each ring's head and tail as 4-bit
pointers, so that a full ring of eight is told from an empty one, and the end
of the ring's head completion with a bit that says whether it is known. When
an event moves ``una``, a release request with the connection and the new
``una`` reaches the holdback, takes the ring tail of that moment, and is
dropped at once when the ring is empty or the known head end is not covered.
A request that follows one of the same connection at the end of the queue
merges into it. The release queue holds 16 requests. The release engine takes
them in order and walks the ring from its head, reading the macros in every
cycle that no append writes them. It stops at the first completion that
``una`` does not cover, or at the stored tail, so a completion appended after
the request waits for a later one.

The head-end array is what lets the engine keep up with one event every two
cycles. Without it, every request needs at least one ring read, and the
sustained workload at 287 M completions a second asks for more reads than
one macro port a cycle can give (``runs/``, holdback release rate).

Framer
~~~~~~

The framer reads the connection's options word and open flag at the first
beat of each FPDU. It inserts the 2-byte MPA header, the markers, the pad and
the CRC through a 512-bit byte shifter. The CRC32c is computed 64 bytes a
cycle. Its data XOR tree is pipelined, and only the 32-bit state is in the
loop. The framer takes one beat a cycle, except in a cycle in which it
inserts bytes, and ``pay_ready`` follows it through a two-beat register skid.
Releases 1.0 to 3.0 compute the CRC over the unmarked blocks ahead of the
marker stage; release 3.1 computes it over the framed beats after it
(section Release 3.1).

The staging buffer holds 64 beats as two 256-bit halves in the two 64x256
macros, and the beat sideband in a register array beside them. It takes
beats only while ``frm_ready`` is low. When ``frm_ready`` returns, the
buffer drains at one beat a cycle with ``pay_ready`` low, because its macros
are single port, and then cut-through resumes.

Commands
~~~~~~~~

``Options read`` and ``Options write`` take no event slot and no append
cycle. ``Close`` takes neither, but ``ack_ready`` is low while its flush waits
to enter the release queue: one cycle with fewer than three requests queued,
and longer with more. ``Open`` does the same for its close step, then takes
one event slot for its scoreboard write and one even cycle of the append path
for the record and ring initialization. From its slot until it ends, an
append that the core holds waits, with ``rec_ready`` low. ``Open`` first
closes the connection as ``Close`` does and waits until the release queue is
empty, so that no release request of the old connection acts on the new
ring. It then writes the options word, writes the scoreboard word with
``una`` at ``ISN`` and the generation, writes the coarse index word with
every group invalid, clears the record tail, head group and completion ring
state, and sets the open flag last.

Backpressure
------------

An event is accepted only when the release queue has room for a request from
it and from each event ahead of it in the pipeline. When ``cpl_ready`` stays
low, the release queue fills and ``ack_ready`` falls. With ``cpl_ready`` high,
an event is accepted in every slot that no command takes, as long as each
event releases at most one completion. The release engine puts out fewer
than one completion a cycle, so a burst of events that release more fills
the release queue of 16 requests, and ``ack_ready`` then falls in some slots
until it drains.

Acceptance never waits on ``fch_ready``. When the fetch queue (eight
requests) has no room for the events in flight, an event still updates the
scoreboard, requests nothing and leaves its hole's flag clear, so a later
event asks again. A timeout event refused this way sets the connection's
pending-timeout bit. In a slot that no command or ACK event takes, the lowest
connection with the bit set gets a timeout replay. A connection with no holes
would otherwise lose the timeout, because no later event would request its
``una``. Because acceptance does not depend on the DMA engine, the loop
through the DMA engine, the framer, the transmit pipeline and ``rec_`` cannot
deadlock.

Only the APB read data and error (``apb_prdata``, ``apb_pslverr``) depend
on input ports in the same cycle. They are decoded from the APB address and
control inputs in the access phase, as the APB protocol expects, and timed
from the ``pclk`` inputs to the ``pclk`` outputs. Every other output is
decoded from registers, and every ready and valid output by a few gates at
most.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Area (um²)
   * - record banks 0 to 3
     - fakeram7_2048x39
     - 4
     - 2048 x 39
     - 20.33 x 166.6
     - 13,547.9
   * - completion ring, low and high halves
     - fakeram7_2048x39
     - 2
     - 2048 x 39
     - 20.33 x 166.6
     - 6,774.0
   * - scoreboard, low and high halves
     - fakeram_256x128
     - 2
     - 256 x 128
     - 16.72 x 84.0
     - 2,809.0
   * - coarse index, low and high halves
     - fakeram_256x128
     - 2
     - 256 x 128
     - 16.72 x 84.0
     - 2,809.0
   * - connection options
     - fakeram_256x64
     - 1
     - 256 x 64
     - 16.72 x 42.0
     - 702.2
   * - payload staging, low and high halves
     - fakeram7_64x256
     - 2
     - 64 x 256
     - 33.25 x 46.8
     - 3,112.2
   * - total
     -
     - 13
     -
     -
     - 29,754.2

Every macro is single port, and every read is registered at the macro. A read
enabled at a clock edge puts the word on the macro output after that edge, so
the read latency is one cycle. A write replaces the whole word. The kit's
Verilog models of these macros OR each write into the word, and the 64x256
model is empty, so every simulation uses the project's own behavioural model
of each type instead. The payload staging buffer reads its head beat ahead
into the output of its two 64x256 macros and leaves it there until the framer
takes it, so it relies on a macro keeping its read data on its output while it
is not enabled (``ce`` low), until its next read or write. It does not use the
output after a write, and reads the head beat again instead. Any macro that
replaces one of these must do the same (integration notes, section SRAM
macros). A testbench run with a 64x256 model whose output changes while the
macro is idle fails (``make staging-hold-case``, run by make and not by CI).

The kit gives these macros a typical view only, at 0.7 V and 25 C. The four
types share the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty, typical
     - With the SS late derate of 1.144
   * - clock to read data
     - 218 ps
     - 249 ps
   * - setup of address, data and enables
     - 50 ps
     - 57 ps
   * - hold of address, data and enables
     - 50 ps
     -
   * - minimum clock period
     - 157 ps
     -

These figures are estimates, because they rest on typical-only models. Each
input needs about 50 ps of hold at every corner, which takes a few delay
buffers per pin in the macro's channel.

Holes per connection
--------------------

``HOLES`` is a parameter of the top (the ``RTX_HOLES`` define), 3 to 5, with
4 planned and 3 chosen. It sets the scoreboard word, the U1 and U2 logic and the hole
select, and moves the size more than any other choice. You set it after the
first synthesis to the value that brings the instance count nearest the
requirements' estimate of 50,000,
and then fix the outline from the measured cell area. The first synthesis of
the full RTL gave 61,346, 61,761 and 65,579 instances at 3, 4 and 5, so
``HOLES`` is 3. When an event
would leave more than ``HOLES`` holes, the lowest ``HOLES`` are kept and the
SACK information above them is dropped.

Floorplan
---------

Utilization is cells, taps and macros over the core, and the requirements
start it at 56%. The core area is therefore

   A_core = (A_macro + A_cell + A_tap) / 0.56

With the macro area of 29,754 um², about 9,000 um² of cells for 50,000
instances and about 500 um² of taps, the core is about 70,100 um². At a
height-to-width ratio of 1.15 that is about 247 um wide and 284 um tall.
These figures are estimates until synthesis measures the cell area. The
outline is fixed at RTL freeze from that measurement. Synthesis of the frozen
RTL gives 40,961 um² with the macros, and with scan flops and taps the
floorplan holds 43,192 um² of instances. At 56.00% that is a core of 258.984
by 297.810 um (77,128 um², height to width 1.150) and a die of 263.304 by
302.130 um (79,552 um²), as built by ``make final`` in run signoff_1.

The six 2048x39 macros are 166.6 um tall, 59% of the core height, so no two
of them can be stacked. Each gets its own column, and the six columns take
122 um of the 247 um width. The four 84 um scoreboard and coarse index
macros stand in one row, which fits in the 117 um above the record banks.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Reason
   * - west strip
     - event register, normalizer, record append logic
     - ``ack_`` and ``rec_`` arrive on the west edge, and both feed the
       macro reads of the next cycle
   * - north-west
     - scoreboard and coarse index macros as two facing pairs, with U1, U2
       and the group comparators between them
     - both are read in cycle 1 from the event register, and the U2 to U1
       bypass must stay short
   * - south-centre
     - record banks as two facing pairs
     - the address pins at the top of each bank face the group comparators,
       and the read data at the bottom leaves by the ``fch_`` pins
   * - north-east
     - completion ring pair facing the release logic
     - the ``cpl_`` pins are at the north end of the east edge
   * - south-east
     - staging macros by the ``pay_`` pins, framer between them and the
       ``frm_`` pins
     - payload goes from the south edge to the east edge with no detour
   * - north-centre
     - options macro, APB logic and the command crossing
     - by the north pins

Every macro has all its pins on one long edge, on M4. Macros are placed in R0
or MY only, with the pins of a facing pair towards a common channel of 10 to
12 um, sized for the routing and hold buffers of both. Macros and pins are
placed by scripts that find them by name and by port prefix.

The pin counts come from the port list of the RTL. The edge lengths are
those of the planned outline, and the built die is 302.130 um tall and
263.304 um wide, which only widens the pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Edge length
     - Pitch per pin
   * - west
     - ``clk``, ``rst_n``, ``ack_``, ``rec_``
     - 358
     - 284 um
     - 0.79 um
   * - south
     - ``fch_``, ``pay_``
     - 653
     - 247 um
     - 0.38 um
   * - east
     - ``frm_``, ``cpl_``
     - 629
     - 284 um
     - 0.45 um
   * - north
     - ``pclk``, ``presetn``, ``apb_``, ``scan_``
     - 117
     - 247 um
     - 2.1 um

The densest edge, south, has about eight M5 tracks (48 nm pitch) for each
pin.

Power grid and clock tree
-------------------------

The grid has M1 and M2 followpins along the rows, M5 and M6 straps, and M7
straps that carry the block's supply pins. The macros connect from their M4
rails to the M5 straps, and every macro is crossed by at least two M5 straps
of each net. M8 and M9 are left to the top, which crosses the M7 straps with
its own grid. Signals route on M1 to M7.

The clock pin ``clk`` is on the west edge at mid-height. The tree has its
trunk on M5 to M7 only, 60 ps transition on clock nets at every corner, at
most 80 ps skew and at most 350 ps insertion delay. The SRAM clock pins are
balanced with the registers on one tree. From a west pin to the far east
corners the insertion delay is estimated at 310 to 360 ps, so the root is
placed near the centre of the sinks and the pin-to-root wire runs on M7. The
``pclk`` tree is small and stays in the north-centre region.

Timing grade
------------

A script applied at build time writes the grade into the constraints, and
every flow step that times the design uses the same derates.

.. list-table::
   :header-rows: 1

   * - Applies to
     - Early
     - Late at SS
     - Late at FF
   * - cells
     - 0.95
     - 1.092 (5% OCV and 4% aging)
     - 1.05
   * - nets
     - 0.95
     - 1.05
     - 1.05
   * - SRAM macros, typical view only
     - 0.90
     - 1.144 (10% and 4% aging)
     - 1.10

The maximum transition is 120 ps on data nets and 60 ps on clock nets. Setup
binds at SS, 0.63 V and 100 C, and has 30 ps uncertainty. Hold is checked at
SS and FF with 10 ps uncertainty. At most 35% of instances may be SLVT, so
the aging derate cannot be bought back by Vt swaps alone.

Period budget
~~~~~~~~~~~~~

A register is a DFFHQNx1 (LVT) from the kit's SS Liberty, at 60 ps clock
transition and light load.

.. list-table::
   :header-rows: 1

   * - Item
     - Typical or SS figure
     - Derated
   * - register clock to output
     - 79 ps
     - 86 ps
   * - register setup
     - 14 ps
     - 15 ps
   * - macro clock to read data
     - 218 ps
     - 249 ps
   * - macro setup
     - 50 ps
     - 57 ps

From the 1000 ps period less 30 ps uncertainty, the time left for logic and
wire is:

.. list-table::
   :header-rows: 1

   * - Path
     - Left for logic and wire
   * - register to register
     - 869 ps
   * - register to macro
     - 827 ps
   * - macro to register
     - 706 ps

These figures leave out skew. Up to the 80 ps skew limit can fall against a
path. Port paths count from the mean clock arrival at the registers, and
their budgets are in the integration notes.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Left
     - Logic on the path
   * - 0
     - ``ack_`` pins to event register
     - 505 ps
     - input buffers only
   * - 1
     - event register to scoreboard and coarse index
     - 827 ps
     - select among command, event and replay, wire to the north-west
   * - 1
     - event register to normalizer register
     - 869 ps
     - three subtractions, window test, sort and merge
   * - 2
     - macros to read register
     - 706 ps
     - none, the register is at the macro pins
   * - 3
     - U1
     - 869 ps
     - bypass select, rebase, compare
   * - 4
     - U2 to scoreboard write
     - 827 ps
     - merge, compact, hole select
   * - 5
     - group comparators
     - 869 ps
     - sixteen 20-bit serial compares
   * - 6
     - group register to record banks
     - 827 ps
     - address select, wire to the top of the banks
   * - 7
     - banks to bank register
     - 706 ps
     - none
   * - 8
     - record comparators
     - 869 ps
     - four compares, 32-bit sequence rebuild
   * - 9
     - output register to ``fch_`` pins
     - 434 ps
     - output buffers only

U1 is the tightest stage. Built plainly it is estimated at 790 ps, which
leaves less than the skew limit, so U1 rebases and compares in carry-save
form and takes one carry chain off the path. These logic delays are the
plan's estimates. The routed layout meets the clock with +31.7 ps of setup
slack at SS (signoff_1).

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Path
     - Capacity
     - Needed
     - Margin
   * - ACK events
     - 500 M/s, one every two cycles, also on one connection
     - 490 M/s of timestamped SACK ACKs
     - 2%
   * - records, every fourth opening a group
     - 400 M/s, four records in ten cycles
     - 287 M/s, 64-byte RDMA Writes at 400 GbE
     - 39%
   * - completions, beside the records
     - 500 M/s
     - 287 M/s, one per message
     - 74%
   * - framed FPDUs of 84 bytes (64-byte RDMA Write)
     - 500 M/s, two beats each
     - 287 M/s
     - 74%
   * - ACK to fetch request
     - 9 cycles
     - 10 cycles
     - 1 cycle

The ACK rate holds only while ``cpl_ready`` is high, no commands take slots
and each event releases at most one completion. A 64-byte RDMA Write is one FPDU of 84 bytes (2-byte MPA header,
14-byte DDP and RDMAP header, 64 bytes of data and the CRC), which with the
TCP, IP and Ethernet overhead takes 174 bytes on the wire. The testbench run
test=workload measures the ACK interval and test=latency the ACK-to-fetch
time, and the README gives each release's figures.

Static IR drop
--------------

The limit is 2% of the supply on each rail, 14 mV at the 0.70 V of the
typical corner at which the drop is computed. The feed points are on the M7
straps, where an M8 grid of the top would cross them. The macro power is
fixed by the requirements:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Current each at 0.70 V
     - Power total
   * - fakeram7_2048x39
     - 6
     - 3.0 mW
     - 4.3 mA
     - 18.0 mW
   * - fakeram_256x128
     - 4
     - 2.0 mW
     - 2.9 mA
     - 8.0 mW
   * - fakeram7_64x256
     - 2
     - 2.0 mW
     - 2.9 mA
     - 4.0 mW
   * - fakeram_256x64
     - 1
     - 1.2 mW
     - 1.7 mA
     - 1.2 mW
   * - total
     - 13
     -
     -
     - 31.2 mW

The macros draw 44.6 mA per rail. The six 2048x39 columns carry the densest
load, 0.89 W/mm² over their own area, against 0.45 W/mm² for all macro power
spread over the core. The sign-off run signoff_1 takes the cell power from
the activity of the sustained workload and gives 86.25 mW in all, and a drop of 0.76% on VDD and 0.91% on VSS.

Estimates against measurements
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
     - Run
   * - instance count after synthesis
     - 50,000 (estimate)
     - 72,345
     - holdback_rate
   * - ``HOLES`` and core outline
     - 4, 247 x 284 um
     - 3, 258.98 x 297.81 um at 56.00%
     - HOLES sizing, signoff_1
   * - clock insertion delay and skew at SS
     - 310 to 360 ps (estimate)
     - 296.4 ps and 43.7 ps
     - signoff_1
   * - worst setup and hold over modes and corners
     - met
     - +31.7 ps and +9.2 ps
     - signoff_1
   * - ACK interval, ACK to fetch
     - 2 cycles, 9 cycles
     - 2.000 cycles, 9 cycles
     - test=workload, test=latency
   * - static IR drop
     - 2% per rail
     - 0.76% VDD, 0.91% VSS, fed where the top's M8 straps cross
     - signoff_1
   * - macro timing
     - 249 ps and 57 ps derated
     - stays an estimate, from typical-only models
     -

The instance count is 45% above the requirements' estimate of about 50,000.
Neither the design nor the outline was changed to meet the estimate: the
outline was computed again from the measured cell area at the 56% utilization
that the requirements set, which keeps the height-to-width ratio at 1.15. The
table gives the instances of each unit (macros included) after synthesis of the frozen RTL
(``make synth``, the netlist of run signoff_1) and of the RTL before the
holdback was redesigned for its release rate (commit ac76f1e, synthesized
with the same script, run holdback_rate).

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Before the release-rate redesign
     - Frozen RTL
     - Registers, frozen RTL
   * - Completion holdback (``u_holdback``)
     - 10,771
     - 22,248
     - 8,527
   * - Resend framer (``u_framer``)
     - 25,675
     - 25,378
     - 5,855
   * - Event pipeline: normalizer, scoreboard, lookup, fetch queue
       (``u_pipe``)
     - 21,509
     - 21,367
     - 5,550
   * - Control (``u_ctrl``)
     - 726
     - 731
     - 293
   * - Top level and reset synchronizers
     - 2,243
     - 2,621
     - 4
   * - Total
     - 60,924
     - 72,345
     - 20,229

Most of the growth over the estimate lies in state that is kept in
registers for each of the 256 connections, and in the 512-bit datapath of
the framer:

- The holdback's release rate (run holdback_rate) needs the end of each
  ring's head completion in a register array and a ring read in every free
  cycle. This added 11,477 instances to the holdback. The head-end array is
  7,301 instances with 5,376 registers, and the ring pointers of all 256
  connections are 7,795 instances with 2,048 registers.
- The framer handles a 64-byte beat in every cycle. The marker insertion is
  6,713 instances, the CRC32c over a whole beat 5,919, the output alignment
  4,389 and the payload input 3,328.
- The record tables keep a tail pointer for each connection in registers
  (3,315 instances, 2,048 of them registers), and the open flags and
  pending timeouts of all connections take another 3,673.
- Synthesis keeps every register, including those that are constant or
  equal to another from reset on, so that the sign-off command's RTL check
  can follow them. How many instances this adds was not measured.

ECO 1: generation tag on ACK events
-----------------------------------

ECO 1 lets the receive pipeline tag each ACK event with the generation of the
``Open`` under which it built the event. An event whose tag differs from the
connection's current generation is dropped at U1, so an event of an earlier
``Open`` that arrives after a reopen no longer acts on the new connection.
This removes the release 1.0 precondition that no such event is offered. The
tag's bits and the rule for a dropped event are given in the interface
specification, sections ACK events and Generation check. An event with the
check bit clear is handled as in release 1.0.

The 1.0 sources are left unchanged, and make still builds and signs off the
1.0 layout from them. The ECO is a patch to the RTL (``eco/eco1.patch``),
which make applies to a copy of the sources, and its cells are added to the
routed 1.0 layout.

Compare and gating
~~~~~~~~~~~~~~~~~~

The tag moves with the event through one register per cycle, from the event
register (stage C1) to U1 (stage C3). Stage Cn is the register that holds
the event in cycle n of the table in section Pipeline. The check bit is
registered as the AND of the event take (``ack_valid`` and ``ack_ready``) and
``ack_reserved[10]``. The ``Open`` inject and the timeout replay share the
event register with port events, and they carry the check bit clear, so the
check never drops them.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Stage
     - Clock
     - Reset
   * - ``c1_tag_check``
     - 1
     - C1
     - ``clk``
     - none
   * - ``c1_tag_gen``
     - 10
     - C1
     - gated clock of the event register, enabled by the take
     - none
   * - ``c2_tag_check``, ``c2_tag_gen``
     - 1, 10
     - C2
     - ``clk``
     - none
   * - ``c3_tag_check``, ``c3_tag_gen``
     - 1, 10
     - C3 (U1)
     - ``clk``
     - none

The tag registers need no reset, because the tag is read only together with
the event's valid, which is reset.

The compare is placed at U1 because U1 is the first stage at which the
stored generation is available. The scoreboard read issued in cycle 1
returns in cycle 2 and is registered, with the bypass from U2, into the U1
word register, which holds the generation in bits 167:158 (``HOLES`` = 3).
Comparing there needs no new pipeline stage, so the latency from acceptance
to fetch request stays at nine cycles. The compare reads two registers and
drives the two valids' registers through four gates, and in the first pass
of the trial round it had 502 ps of setup slack at SS in the flow's timing,
so it takes nothing from the period budget of U1.

Because the event register's gated clock holds ``c1_tag_gen`` until the next
take, at least two cycles later, ``c2_tag_gen`` is not needed for the
result: ``c3_tag_gen`` could be loaded from ``c1_tag_gen`` directly. The
mutant that does so passed every run of the patched testbench, for this
reason. ``c2_tag_gen`` is kept so that the tag moves with its event one
stage a cycle, as the other event fields do, and stays right if the slot
spacing ever changes, at the cost of ten registers.

Only ``Open`` writes the generation into the scoreboard word, and events
write it back unchanged, so an ``Options write`` does not move it.

An event is stale when its check bit is set and its tag differs from the
word's generation. Each valid that leaves U1 is gated with the inverse of
this condition:

.. list-table::
   :header-rows: 1

   * - Valid
     - Carries
   * - ``c4_valid``
     - the event into U2: the scoreboard write-back, the merge that grants a
       fetch and sets the pending-timeout bit, the bypass to the next event on
       the connection, and the lookup's request in cycle 5, which also sets
       the head group
   * - ``rel_req_valid``
     - the release request to the completion holdback

A stale event therefore writes no word, requests no fetch or release, leaves
the pending-timeout bit and the head group as they were, and is not seen by
the bypass. The next event on the connection reads the word that the events
before the stale one left. Acceptance is decided before U1 and is unchanged.

Size
~~~~

The edit stage of the layout adds the change as these cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Function
   * - SDFHx1 scan registers
     - 33
     - tag registers, 11 bits at each of C1, C2 and C3
   * - inverters
     - 23
     - each register's inverted output into the next stage, and the C3 check
       bit into the gate
   * - XOR2
     - 10
     - bitwise compare with the word's generation
   * - OR5
     - 2
     - any bit differs
   * - OAI21
     - 1
     - keep the event unless it is checked and differs
   * - AND2
     - 3
     - the check bit's take, and the gates on the two valids
   * - port buffers
     - 11
     - ``ack_reserved[10:0]``
   * - total
     - 83
     -

In the trial round and in release 1.1 (runs eco1_trial and release_1_1),
repair added 43 slew buffers on the tag nets and 79 hold buffers at the tag
ports, between the tag stages and on the scan links, at the ECO's hold
margin of 20 ps, and moved, resized or removed no start cell.

Synthesis of the patched copy (``make eco1-synth``) gives 20,262 registers
against 20,229 for release 1.0, which are the 33 tag registers. Its total of
72,149 cells against 72,345 moves with any change to the RTL, so it is not a
measure of the change.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The ECO is built on the routed 1.0 layout in these steps:

#. Make builds the 1.0 layout from the unchanged sources.
#. It copies the RTL, the model and the testbench under ``build/eco1``,
   applies the patch to the copy, and synthesizes the copy for the
   equivalence check and the sign-off.
#. The edit stage places the new cells in free sites with every start cell
   locked. Each register is clocked from the nearest leaf of the existing
   clock tree and placed among that leaf's sinks, with at most two new
   registers on a leaf, so that no leaf breaks the clock slew limit. Its scan
   enable is that of the nearest scan flop. The 33 registers are stitched in
   pipeline order into one ``clk`` chain, between two neighbouring flops of
   that chain. The touched nets are routed by incremental global and detailed
   routing.
#. The repair stage holds every start cell, and every start net that the
   change does not reach, with dont-touch, so that repair adds buffers only
   on the change's nets. It repairs slew, setup and hold, the hold of the
   change's endpoints to a margin of 20 ps, and routes the touched nets
   again.
#. The 1.0 finishing steps (fill, checks, GDS and views) run in the ECO's
   folder.

You run these steps and the ECO's checks with the following targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco1-sources``
     - the patched copy of the sources under ``build/eco1``, made again only
       when an input changes
   * - ``make eco1-synth``
     - synthesis of the patched copy
   * - ``make eco1-layout``
     - the 1.0 layout, the edit and repair stages on it, and the finished
       ECO layout and its views
   * - ``make eco1-checks``
     - the layout checks, the feed point check and the X check on the ECO
   * - ``make eco1-cases``
     - the planted cases of the layout checks and the X check, the reopen
       case and the staging hold case, on the ECO
   * - ``make eco1-equivalence``
     - equivalence of the routed ECO netlist with the patched RTL
   * - ``make eco1-picture``
     - a picture of the ECO layout with the added cells marked
   * - ``make signoff-eco1-lock``
     - the sign-off command's lock, design and bench checks on the patched
       copy, run in CI
   * - ``make signoff-1.1``
     - the 1.0 layout and views, ``eco1-layout``, ``eco1-checks``,
       ``eco1-cases``, ``eco1-equivalence`` and the comparison of the two
       LEF abstracts, then the sign-off run on the ECO's configuration
       (``make signoff`` until release 1.2)
   * - ``make signoff-1.0``
     - the sign-off of release 1.0 on its own layout, with its own checks

The ECO's sign-off configuration has the limits of release 1.0. It takes
the routed 1.0 layout as its frozen start, keeping the ports, the pins, their
order, the outline, the placement and the clock tree, whose only new sinks
are the 33 tag registers, and it lists ``ack_reserved[19:11]`` as unread
inputs. Its goals bound the size of the ECO:

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Trial round
     - Release 1.1
   * - cells added
     - 236 at most
     - 205
     - 205
   * - cells resized
     - 0
     - 0
     - 0
   * - nets rerouted
     - recorded
     - 299
     - 299

The limit on added cells is the 83 cells of the change and the trial round's
122 repair cells with a quarter in hand (83 + 1.25 x 122 = 235.5, rounded
up).

Release 1.2: spare cells
------------------------

Release 1.1 has no spare cells, so a fix found after tape-out would need new
cells and with them every mask. Release 1.2 places clusters of spare cells on
the routed 1.1 layout, so that a later fix can be made in metal and vias
alone, with the base layers of 1.2 kept. The function, the ports, the pins,
the outline and every cell of 1.1 stay as they are.

Cluster contents
~~~~~~~~~~~~~~~~

Each cluster holds 16 spare cells and its own tie cells. The gates are LVT,
and the registers are the design's scan flop. The kit has no multiplexer,
so an AO22 takes its place.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied
   * - ``inv``
     - INVx1
     - 2
     - low
   * - ``buf``
     - BUFx2
     - 2
     - low
   * - ``nand2``
     - NAND2x1
     - 2
     - high
   * - ``nor2``
     - NOR2x1
     - 2
     - low
   * - ``and2``
     - AND2x2
     - 1
     - high
   * - ``or2``
     - OR2x2
     - 1
     - low
   * - ``xor2``
     - XOR2x1
     - 1
     - low
   * - ``aoi22``
     - AOI22x1
     - 1
     - high
   * - ``oai21``
     - OAI21x1
     - 1
     - low
   * - ``ao22``
     - AO22x1
     - 1
     - low
   * - ``flop``
     - SDFHx1
     - 2, in some clusters
     - D of ``flop_0`` low, of ``flop_1`` high
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
     -

A cell is named ``spare_NN_KIND_K`` (cluster number, kind, index), and the
tie nets are ``spare_NN_high`` and ``spare_NN_low``. Gates whose inputs are
ANDed are tied high and the rest low, so that both tie cells drive loads and
every output sits at a known level. Outputs are left open. The 14 gates of a
cluster are its whole set.

Note that 69% of the design's gates are RVT and 26% LVT (the flops and the
port buffers). The spares are LVT, so a spare that replaces an RVT gate is
faster than it, which helps setup and takes a little from hold.

Count and places
~~~~~~~~~~~~~~~~

Clusters are placed by cover, not by density. Every standard cell of the
block (every placed cell but macros, taps, fill and decap) must have a whole
set of spare gates within 40 um, the Manhattan distance between cell
origins. The stage starts one cluster at the cell nearest the centre of the
cells of each region of the floorplan table, then adds a cluster at the
worst-covered cell until every cell is within 33 um of a cluster point. The
7 um kept in hand is the spread of a cluster's cells about its point once
they are legalized. The regions are found from the macros:

.. list-table::
   :header-rows: 1

   * - Region
     - Bounds
   * - west strip
     - west of the record banks and the scoreboard macros (x below 22.25 um)
   * - north-centre
     - the box of the options macro and the ``pclk`` registers (x 126.36 to
       158.81 um, y above 186.03 um)
   * - south-centre
     - below the record banks' top (y below 179.56 um), west of the staging
       macros (x below 140.40 um)
   * - north-west
     - above the record banks' top, west of the north-centre box
   * - south-east
     - east of the staging macros' west edge, below the completion rings
       (y below 133.34 um)
   * - north-east
     - the rest: the completion rings and the release logic west of them

The cover needs 71 clusters (run spares_trial). Along each 166.6 um pin
channel stand five or six clusters (record banks 0 and 1: six, record banks
2 and 3: five, completion rings: six), and along the 84 um channels of the
scoreboard and coarse index pairs four and three.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - With registers
     - Standard cells
   * - west strip
     - 6
     - 3
     - 7,682
   * - north-west
     - 12
     - 9
     - 20,726
   * - south-centre
     - 14
     - 8
     - 9,793
   * - north-east
     - 17
     - 8
     - 21,095
   * - south-east
     - 17
     - 14
     - 39,789
   * - north-centre
     - 5
     - 3
     - 9,866
   * - total
     - 71
     - 45
     - 108,951

The counts are by cluster point, and the cells are those of release 1.1.
The worst-covered cell of 1.2 is 34.40 um from a whole set. The cluster
cells go into free sites near their point: the stage removes the fill and
decap, creates each cluster's cells on a small grid of sites about the
point, and legalizes them with every start cell locked, so that no cell
lands on a macro halo, a tap or a blockage. The fill and decap are written
again afterwards. The 1,226 spare cells took the sites of 515 decap cells,
2.7 pF of the block's 496 pF (estimate from the kit's netlists, run
spares_trial).

Spare registers
~~~~~~~~~~~~~~~

Every flop must be on a scan chain and every clock pin clocked, so the spare
registers are clocked and chained. Their scan enable is that of the nearest
scan flop. The first register's D is tied low and the second's high. On a
gated leaf each register holds its state until the gate enables it, so two
registers with the same D would be clones from free start states, and in
the trial round the sign-off command's equivalence check could not decide
the next state of the second register of 31 such pairs.

* A cluster gets its two registers only where an existing leaf of the clock
  tree has a sink within 5 um of the cluster point, so that hanging them
  draws no leaf wire out. A leaf takes at most two more sinks, ECO 1's tag
  registers counted. A leaf with no clock gate above it is taken first. A
  leaf that a clock gate drives directly is never taken, since its few sinks
  hang on the gate's weak output: in the first pass of the trial round two
  spare registers on such a leaf of three sinks delayed its clock and took
  8.0 ps at SS and 3.9 ps at FF from the hold of a scan link into it.
* In the north-centre region the registers hang on a ``pclk`` leaf and join
  the ``pclk`` chain, elsewhere they hang on ``clk`` and join a ``clk``
  chain. No chain mixes clocks.
* Every register has a spare register of its own clock within 60 um. Where
  the clusters of the gate cover leave a register beyond that, a cluster is
  added at that register, on its clock. The core side of the command
  crossing (``u_ctrl.u_exec``, on ``clk``) lies in the north-centre box, so
  one cluster there (69) was added for it and has ``clk`` registers.
* A cluster's two registers are stitched next to each other, so that each
  cluster cuts a chain at one point. A cluster takes the chain link that
  costs the least wire, with each flop by which a chain is longer than the
  shortest counted as 4 um, so that the shorter chains fill first. No chain
  ends longer than 1,374 flops, the longest chain of 1.1.

In run spares_trial, 45 clusters have registers (90 registers): 43 on
``clk`` and 2 on ``pclk`` (clusters 23 and 71). 32 of the 45 pairs hang on leaves behind a clock
gate, since only 219 of the 951 leaves driven by a buffer have none above
them, so such a register is clocked only when that gate is enabled, and in
scan shift. The worst register is 48.71 um from a ``clk`` spare register, and
the worst ``pclk`` register 35.64 um from a ``pclk`` one.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - 1.1
     - 1.2
   * - 0
     - ``pclk``
     - 115
     - 119
   * - 1
     - ``clk``
     - 1,374
     - 1,374
   * - 2 to 11, 13 to 15
     - ``clk``
     - 1,341
     - 1,343 to 1,351
   * - 12
     - ``clk``
     - 1,340
     - 1,350

Each cluster's stitch moves the scan input of one start flop, the one after
the two spare registers, from its old predecessor to a spare register.

Repair and dont_touch
~~~~~~~~~~~~~~~~~~~~~

The repair stage leaves free only the spare registers and the 45 start
flops behind them, and the nets on the registers' scan and enable pins, and
holds every other cell and net with dont_touch. It repairs slew and the hold
of the new scan links to ECO 1's margin of 20 ps, which adds buffers on
those links only, and routes the touched nets again. In runs spares_trial
and release_1_2 it added 149 hold buffers on the scan links and 3 slew
buffers on scan enable nets that the spare registers joined. It then sets
dont_touch on every spare gate and tie cell, so that no later repair uses,
resizes or removes one by accident. The spare registers stay free of it,
because the tree builder and the database refuse to connect or disconnect
a pin of a dont_touch cell, and a later fix must be able to hang and stitch
them.

Build and sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Make builds 1.0, then ECO 1 on it, then the spare stage on ECO 1's routed
layout, in ``build/spares``. The spares change no RTL, so release 1.2 is
proved and simulated against ECO 1's patched sources and synthesized
netlist.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make spares-layout``
     - the 1.0 and ECO 1 layouts, the place and repair stages on ECO 1's
       layout, and the finished 1.2 layout and its views
   * - ``make spares-checks``
     - the layout checks, the spare check, the feed point check and the X
       check on 1.2
   * - ``make spares-cases``
     - the planted cases of those checks, the reopen case and the staging
       hold case, on 1.2
   * - ``make spares-equivalence``
     - equivalence of the routed 1.2 netlist with ECO 1's RTL
   * - ``make spares-decap``
     - the decap cells and capacitance that the spares took, by region
   * - ``make spares-table``
     - the cluster table of the integration notes, written from the layout
   * - ``make spares-picture``
     - a picture of the 1.2 layout with the spares marked
   * - ``make signoff-spares-lock``
     - the sign-off command's lock, design and bench checks of 1.2, run in CI
   * - ``make signoff``
     - all of the above but the picture, the comparison of the 1.1 and 1.2
       LEF abstracts and of the cluster table with the layout, then the
       sign-off run on the 1.2 configuration
   * - ``make signoff-1.1``, ``make signoff-1.0``
     - the sign-off of the earlier releases on their own layouts

The spare check measures the gate and register cover, checks that every
cluster is whole, that every spare input is tied to its own cluster's tie
net, that every spare register is clocked, enabled and chained, and that
every spare gate and tie cell has dont_touch and no spare register has it.
Its planted case deletes the cluster whose loss breaks the gate cover,
leaves one input open and clears one dont_touch, and the check fails each.

The 1.2 configuration has the limits of releases 1.0 and 1.1. Its frozen
start is the routed 1.1 layout, and it keeps the ports, the pins, their
order, the outline, the placement, the clock tree and the logic. Its
``except`` names the spares and each start flop whose scan input now comes
from a spare register.

ECO 2 and release 1.3: completion overrun flag
-----------------------------------------------

After a broken completion credit, a ninth completion of a connection is
taken and waits in the engine until one of the eight is released, and a
``Close`` of that connection waits for it (interface specification, section
Record and completion appends). Software saw only busy, so such a ``Close``
looked the same as one held by ``cpl_ready`` low, and a driver could not
tell a fault of the transmit pipeline from back-pressure. ECO 2 adds the
``overrun`` bit to the ``CMD`` read and changes ``ID`` to 0x52545802, so that
software knows that the bit exists (interface specification, section
Completion overrun). No port, other register or behaviour changes. Release
1.3 is ECO 2 made in metal and vias alone on the routed 1.2 layout, with its
spare cells, so the base layers of 1.2 are kept.

RTL change
~~~~~~~~~~

``eco/eco2.patch`` is applied to the copy after ``eco/eco1.patch``; the 1.0
sources and the ECO 1 patch stay as they are. It adds three registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Next state
   * - ``u_holdback.overrun``
     - ``clk``, free-running
     - 0 at the core reset, else 1 when ``cpl_app_valid & append_full``, else
       held
   * - ``u_ctrl.u_regs.overrun_meta_n``
     - ``pclk``, free-running
     - ``!overrun``
   * - ``u_ctrl.u_regs.overrun_seen``
     - ``pclk``, free-running
     - ``!overrun_meta_n``, read as ``CMD`` bit 2

The set term is a completion offered while its ring is full. ``append_full``
alone is computed in every cycle for the last connection offered, so it is 1
after a legal eighth completion with nothing behind it, and
``!cpl_app_ready`` is low for a cycle in ordinary back-to-back completions;
neither may set the flag. The two synchronizer stages hold opposite
polarities, as the layout builds them: a spare register has only an inverted
output, and the first stage's output goes to the second's D through no gate.

Netlist change
~~~~~~~~~~~~~~

The stage ``flow/eco2_edit.tcl`` makes the change on the routed 1.2
database with spare cells alone, and ``flow/eco2_repair.tcl`` reports the
new paths. No cell is added, removed, moved or resized, fill and decap are
not touched, and the touched nets are routed incrementally. The stage finds
its objects by query, not by the netlist's generated names:

- The set term's sources. The netlist has no net for ``append_full``:
  synthesis merged it into the append enable, an AND of two not-full terms
  with the offered completion that the staging register can take. The stage
  finds that gate from the registers of ``cpl_app_valid`` and the two staging
  registers and takes its two not-full terms. An OR of them is the full
  ring, inverted.
- The core reset tree, from the ring's write-slot register, whose next state
  is its inverted output ANDed with the inverted reset.
- The read data gates, from the ports ``apb_prdata[0]`` to ``[2]``: each bit
  is an inverter of an AND-of-ORs gate. The ID select is the one input that
  the gates of exactly the bits that the ID sets share, and the CMD select the
  OR of the terms that bit 1's gate ORs with the aborted bit.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_38_or2_0``
     - OR of the two not-full terms
   * - ``spare_38_oai21_0``
     - the flag or the set term, from the inverted ``cpl_app_valid``, the OR
       and the flag register's output
   * - ``spare_38_and2_0``
     - that ANDed with the inverted core reset, to the flag register's D
   * - ``spare_38_flop_0``
     - ``u_holdback.overrun``, on ``clk`` leaf ``clknet_leaf_301_clk``
   * - ``spare_71_flop_0``
     - ``u_ctrl.u_regs.overrun_meta_n``, on ``pclk`` leaf
       ``clknet_leaf_0_pclk``, D from the flag register's output
   * - ``spare_71_flop_1``
     - ``u_ctrl.u_regs.overrun_seen``, on the same leaf, D from the first
       stage's output
   * - ``spare_38_buf_0``, ``spare_06_buf_1``
     - the second stage's output to the read data gates, 131 um away: the
       first buffer 23 um from the register, the second halfway
   * - ``spare_23_oai21_0``, ``spare_23_inv_0``
     - bit 2: the bit's complement ANDed with the CMD select or the
       inverted overrun bit, into the bit's inverter
   * - ``spare_23_and2_0``
     - bit 1: the bit's complement ANDed with the inverted ID select, into
       the bit's inverter
   * - ``spare_23_inv_1``, ``spare_23_nand2_0``
     - bit 0: the bit's complement ORed with the ID select, into the bit's
       inverter

The flag register hangs on a ``clk`` leaf with no clock gate above it. On a
gated leaf it would miss the set and the clear, because the gates beside the
holdback are shut exactly while a completion waits and during a core reset.
The two ``pclk`` registers hang on the one ``pclk`` leaf that no clock gate
drives and that holds a spare pair: 107 of chain 0's flops are behind the
four APB register gates, which stay shut while a command is busy, so a
synchronizer there would read the flag clear in exactly the case it is for.
The first stage is not the last flop of chain 0, the second is its scan
successor, and both keep their scan inputs, enables and links. The stage
looks up the leaf of each register it uses and stops if a clock gate is
above it.

The logic needs two AND2 and two OAI21, and a cluster has one of each, so
its gates come from two clusters, each taken only if the gate cover without
it stays within 40 um. The clusters nearest the append enable, 31, 50 and
52, would leave 40.66 and 40.93 um, so the flag register and its gates come
from cluster 38, 43 um away, whose loss leaves 38.88 um; cluster 23 is 7 um
from the read data gates and also leaves 38.88 um.

The wire from the second stage to the read data gates, 131 um from the
middle of the die to its north edge, is the one long new wire. Driven by the
register alone it reached 191 to 214 ps of transition, and by one spare
buffer 122.2 ps at SS in the sign-off command's electrical check, against
the 120 ps limit (run eco2_trial). The load decides it: double spacing on the
wire gave 127 ps. It therefore takes two buffers, one of cluster 38 beside
the register and one halfway, which leaves at most 74 um to a driver. The
only cluster halfway, 6, cannot be given up within the gate cover: without
it a cell is 45.25 um from a whole set. The slew limit is the
specification's and is kept; the gate cover is a listed miss.

Each used input is cut from its tie net, and the unused inputs of the used
spares stay tied. dont_touch is cleared on the used spare gates and on no
other spare. The tie cells tie spare inputs alone.

Build and sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Make builds 1.0, ECO 1, the spares and then ECO 2 on the routed 1.2 layout,
in ``build/eco2``, with ECO 2's patched sources and their own synthesized
netlist.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco2-layout``
     - the 1.0, 1.1 and 1.2 layouts, the edit and repair stages on the 1.2
       layout, and the finished 1.3 layout and its views
   * - ``make eco2-checks``
     - the layout checks, the spare check, the feed point check and the X
       check on 1.3
   * - ``make eco2-cases``
     - the planted cases of those checks, the reopen case and the staging
       hold case, on 1.3, and the spare check's listed rows on 1.2
   * - ``make eco2-bench-cases``
     - the overrun checks of the bench on two planted faults of the patched
       RTL, run in CI
   * - ``make eco2-equivalence``
     - equivalence of the routed 1.3 netlist with ECO 2's RTL
   * - ``make eco2-masks``
     - the mask list: the layers whose shapes differ between the 1.2 and 1.3
       GDS, with their XOR area; a layer below M2 or outside V1 to V6 and
       M2 to M7 fails it
   * - ``make eco2-masks-case``
     - the mask list on a copy of the 1.3 GDS with one cell moved by a
       site, which must fail
   * - ``make eco2-lef-compare``
     - the comparison of the 1.2 and 1.3 LEF abstracts
   * - ``make eco2-picture``
     - a picture of the 1.3 layout with the used spares marked
   * - ``make signoff-eco2-lock``
     - the sign-off command's lock, design and bench checks of 1.3, run in CI
   * - ``make signoff``
     - all of the above but the picture, then the sign-off run on the 1.3
       configuration
   * - ``make signoff-1.2``, ``make signoff-1.1``, ``make signoff-1.0``
     - the sign-off of the earlier releases on their own layouts

The equivalence proof gives the three spare registers, in its own copy of
the netlist, the names that synthesis gave the RTL's registers, from the
stage's list ``eco2_registers.txt``, because the checker pairs registers by
those names. The layout keeps the spare names.

The spare check no longer counts a used spare as spare: a cluster with a
used gate is no whole set, and a used register covers no register. It prints
the worst cell without each unused cluster. Two items miss their limits on
1.3, and no fix in metal can mend either. The gate cover is 45.25 um against
40 um, around cluster 6. The ``pclk`` register cover is 133.65 um against
60 um: with cluster 71's pair used, every ``pclk`` register is measured to
cluster 23's pair, and no register can be added or moved in metal. Both
stand in ``signoff/pending`` with their figures and causes. The check reports
an item as listed while its worst figure is no worse than its row's, fails
it beyond that, and fails a listed row under which nothing fails
(``make eco2-pending-case`` runs it on the 1.2 layout, which misses neither).

The 1.3 configuration has the limits of the earlier releases. Its frozen
start is the routed 1.2 layout, and it keeps the ports, the pins, their
order, the outline, the placement, the base layers and the clock tree. Its
goals hold cells added, removed, resized and moved to 0, and record the nets
rerouted. The crossing is listed as a synchronizer from ``spare_38_flop_0``,
the flag register's name in the final netlist.

Release 2.0: the 1.125 GHz grade
--------------------------------

Release 2.0 is the block of release 1.3, with ECO 1 and ECO 2, closed in a
new layout at 1.125 GHz. Its ports, registers and cycles are those of 1.3,
and so are its die, core, pins and macro places, so it takes the slot of 1.3
in the chip floorplan. Releases 1.0 to 1.3 stay the 1.0 GHz product, and make
still builds each of them as released.

Rate
~~~~

A 400 GbE port can deliver 555.6 M SACK ACKs per second from a peer that does
not negotiate timestamps. Such an ACK on IPv4 with one SACK block is a 70-byte
frame, which takes 90 bytes or 720 bits on the wire with the preamble and the
gap. At one event every two cycles this needs a clock of 1.111 GHz. Releases
1.0 to 1.3 take 500 M/s, which covers the 490 M/s of timestamped SACK ACKs
(section Throughput) but not the others.

Release 2.0 runs ``clk`` at 888 ps, which is 1.125 GHz rounded down to the
picosecond. It takes 563 M events per second, 1.3% above the need (1.25% at
exactly 1.125 GHz). The cycle counts of section Throughput are unchanged, so
every other rate there grows with the clock in the same proportion.

What stays
~~~~~~~~~~

The function and the cycle behaviour of release 1.3 hold at every port, as
the interface specification gives them. ``fch_valid`` rises nine cycles
after acceptance, an event accepted eight or more cycles after an append sees
the record, and records are written in even cycles. No stage is added and no
register is put at a pin. Every macro is read and written in the cycles that
it has in release 1.3 (section Pipeline). The testbench and the model of
release 1.3 therefore judge 2.0 unchanged.

The timing grade, the power grid, the clock tree rules and the spare cell
rules of release 1.2 carry over. The locked limits differ from those of 1.3
only in the ``clk`` period and in the longest maximum delay, which bounds the
reset pins and the clock crossings to one core period.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - ``clk`` period, setup at SS, 0.63 V and 100 C with 5% OCV and 4% aging
     - 888 ps (1.0 ns in 1.x), 30 ps uncertainty, slack >= 0, reset pins and
       crossings at most 888 ps
   * - Hold at SS, TT and FF, both modes
     - 10 ps uncertainty, slack >= 0
   * - Port budgets, ``pclk`` and scan shift
     - the external delays of 1.x (next section), APB 4 ns, ``pclk`` and
       shift at 100 MHz
   * - Maximum transition, ``clk`` skew and insertion delay
     - 120 ps data and 60 ps clock, 80 ps and 350 ps, clock nets above the
       leaf buffers on M5 to M7
   * - SLVT share of instances (own check), instances
     - at most 35%, 100,000
   * - Static IR drop, signal layers
     - 2% per rail, M1 to M7 (routing on M2 to M7)
   * - Die and core
     - die 263.304 x 302.130 um (79,552 um², limit 79,553 um²), core
       258.984 x 297.810 um, pins and pin order of 1.3
   * - ACK events, ACK to fetch request
     - 2 cycles per event, 10 cycles in the limits and 9 in the interface

Period budget at 888 ps
~~~~~~~~~~~~~~~~~~~~~~~

The budget is computed as in section Period budget, with the same derated
register and macro figures. From 888 ps less 30 ps of uncertainty, 858 ps
are left, so every path loses 112 ps against the 1.0 GHz figure. Port paths
count from the mean clock arrival at the registers, with the derated register
setup (15 ps) or clock to output (86 ps) and the port's external delay, given
in parentheses. The APB and shift budgets do not depend on ``clk``.

.. list-table::
   :header-rows: 1

   * - Path, stage or port
     - At 1.0 GHz
     - At 888 ps
   * - register to register, in cycles 1 (event register to normalizer
       register), 3 (U1), 5 (group comparators) and 8 (record comparators)
     - 869 ps
     - 757 ps
   * - register to macro, in cycles 1 (event register to scoreboard and
       coarse index), 4 (U2 to scoreboard write) and 6 (group register to
       record banks)
     - 827 ps
     - 715 ps
   * - macro to register, in cycles 2 (macros to read register) and 7
       (banks to bank register)
     - 706 ps
     - 594 ps
   * - cycle 0, ``ack_`` pins to event register, and ``fch_ready``, in
       (450 ps)
     - 505 ps
     - 393 ps
   * - ``rec_`` and ``cpl_ready`` in (400 ps)
     - 555 ps
     - 443 ps
   * - ``pay_`` in (550 ps)
     - 405 ps
     - 293 ps
   * - ``frm_ready`` in (500 ps)
     - 455 ps
     - 343 ps
   * - cycle 9, output register to ``fch_`` pins, and ``ack_ready``, out
       (450 ps)
     - 434 ps
     - 322 ps
   * - ``cpl_`` and ``rec_ready`` out (400 ps)
     - 484 ps
     - 372 ps
   * - ``frm_`` out (500 ps)
     - 384 ps
     - 272 ps
   * - ``pay_ready`` out (550 ps)
     - 334 ps
     - 222 ps

U1 built plainly is estimated at 790 ps and would not fit in 757 ps, so its
carry-save compare is kept. The routed layout of release 2.0 meets the clock
with +16.7 ps of setup slack at SS (run release_2_0).

RTL changes
~~~~~~~~~~~

Run fast_trial_1 laid out the RTL of release 1.3 at 888 ps in the core, pins
and macro places of 1.3. After the tree and repair at SS it missed by
34.96 ps on 18 endpoints, all in the framer's payload input (the placed
figure with ideal clocks, -179.5 ps, is for reference only). Routed, it ended
at -41.1 ps on ``pay_data[313]`` to ``beat_data[313]``, a path that carried
two hold delay cells. ``grade/fast.patch`` makes three changes in the framer.
Make applies it to a copy after ``eco/eco1.patch`` and ``eco/eco2.patch``.
The patch also sets the copy's ``clk`` period to 888 ps, at which the
testbench runs.

.. list-table::
   :header-rows: 1

   * - Change
     - Path class and run
   * - In the payload input (``rtx_pay_input``), the clock gates of the
       front and spare beat registers are enabled from registered terms alone (the
       port's registered ready and the staging and spare flags), so no
       payload pin reaches a gate enable. The registers are also loaded
       while the port is ready and no beat arrives, with their valid flags
       left clear, and no consumer reads a beat register whose flag is clear.
     - Payload in. ``pay_first`` to the front beat register's gate enable
       had -34.8 ps after the tree and repair in fast_trial_1, because the
       gate's clock arrives about 143 ps before the registers' and its setup
       is 47 ps.
   * - In the counters of the payload length queue (``rtx_pay_input``) and
       of the options request queue (``rtx_framer_options``), the next count
       and the full flag are computed from the registered count alone and
       selected late by the push (from ``pay_valid`` and ``pay_first``) and
       the take.
     - Payload in. ``pay_first`` to ``queue_full`` had -16.6 ps and to the
       request count -15.8 ps in fast_trial_1.
   * - In the framer output (``rtx_framer_output``), the output register's
       gate opens from registered terms (the spill flag or a beat to send), and
       ``frm_ready`` selects a recirculation of the output register instead
       of driving the gate's enable. The spill register's gate opens on
       every beat sent, and the spill flag is set only when the output is
       stalled.
     - ``frm_ready`` into the spill clock gate, +36.3 ps after the tree in
       fast_trial_1 and -30.9 ps on the routed layout of fast_trial_2.

Each change keeps the cycles of every port and the phase of every macro. The
twelve testbench runs pass at 888 ps in both simulators, with
``ack_to_fetch_cycles`` 9 and ``ack_interval_cycles`` 2.000. The scoreboard
loop through U1 and U2, the group and record comparators, the bank address,
the CRC and the marker closed without a change, each with positive slack at
SS after the tree and repair in every trial. In fast_trial_1 the scoreboard
loop had +13.2 ps, the group compare +52.4 ps, the record compare +21.8 ps,
the CRC +13.2 ps and the marker +29.9 ps. ``make fast-classes`` reports the
worst path of each class after the tree and on the finished layout.

Layout settings
~~~~~~~~~~~~~~~

The grade runs the stage scripts of 1.x, with ``flow/settings_fast.tcl``
sourced after the 1.x settings and late settings. The macros keep their
places of 1.3, since no path's wire called for a move.

.. list-table::
   :header-rows: 1

   * - Setting
     - Reason
     - Run
   * - The core is given (258.984 x 297.810 um), and every signal pin's
       layer, shape and place is copied from the 1.0 floorplan.
       Utilization is reported, not used to size the core.
     - The 1.x floorplan sizes the core from 56% utilization and stops
       beyond half a point, so the die would grow and the pins would move.
     - 55.98% at the floorplan in fast_trial_2
   * - Hold repair on the global and detailed routes pads only the ends that
       miss the hold margin, and setup is repaired again after it.
     - The payload input bits took two or three delay cells each, 57 ps of
       hold slack at FF, which routed timing read as setup misses of 41 to
       44 ps at SS.
     - fast_trial_1 to fast_trial_3
   * - Hold margin of the repairs 2 ps instead of 5 ps.
     - At 5 ps the ECO padded 300 ends that met hold, and the payload input
       bits among them missed setup by 36 ps. At 2 ps sign-off read +0.7 ps
       of hold at FF (signoff_fast_1).
     - fast_trial_3, fast_trial_4
   * - Two timing ECO rounds on the routed design.
     - The ECO met setup by its own estimates and missed by 40 ps on
       extraction.
     - fast_trial_4
   * - ECO setup margin 10 ps, and SLVT port buffers.
     - Setup was met by 0.2 ps, and the RVT port buffer was 51 ps of the
       worst path.
     - fast_trial_5, fast_trial_6

The spare stage of release 1.2 then places the clusters on the grade's
finished layout, under ``build/fast/spares``. Its ``pclk`` spare registers
take ungated leaves alone, because one behind an APB register gate cannot
serve a fix while a command is busy (design review, case F3). A register
cover cluster starts at the nearest leaf with room, because the grade's
worst-covered ``clk`` register hangs on a leaf that its row's clock gate
drives directly.

Build and sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fast-sources`` writes the patched copy under ``build/fast``. The
constraints take the core period from ``CORE_PERIOD_PS``, which the grade
sets to 888 and which is 1000 when unset, so the 1.x flow is unchanged.
``make signoff`` builds 1.0 to 1.3 first and holds their final DEFs to their
released MD5 sums (``make releases-md5``), because the grade's frozen check
starts from the 1.3 layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make fast-layout``
     - synthesis of the copy, the grade's layout, the spare stage, and the
       finished layout and its views under ``build/fast/spares``
   * - ``make fast-checks``, ``make fast-cases``, ``make fast-equivalence``
     - the project's own checks, the floorplan check among them, their
       planted cases, and the proof of the final netlist against the RTL
   * - ``make fast-lef-compare``, ``make fast-lef-compare-case``
     - the abstract against 1.3's (outline, pins and supplies equal), and the
       same on 1.3's abstract with one pin moved, which must fail
   * - ``make fast-seeds``
     - seeds 1 to 50 of test=random and test=sameconn at 888 ps
   * - ``make signoff-2.0``
     - all of the above, then the sign-off run of release 2.0 (``make
       signoff`` until release 3.0)
   * - ``make signoff-1.3`` to ``make signoff-1.0``
     - the sign-off of the 1.x releases on their own layouts

The configuration ``signoff/rangiora_rtx_fast.toml`` includes the grade's
locked limits and passes ``CORE_PERIOD_PS`` to both modes. CI runs its lock,
design and bench checks (``make signoff-fast-lock``). Its frozen start is
release 1.3's final DEF, and it keeps the ports, the pins, their order and
the outline, so the sign-off command itself judges that 2.0 keeps the ports,
pin shapes and places, die and core of 1.3. The placement and the clock tree
are new and are not kept.

Release 3.0: the compact outline
--------------------------------

Release 3.0 is the block of release 1.3, with ECO 1 and ECO 2, at 1.0 GHz,
in a new and smaller outline for a chip that gives the block a new slot.
Releases 1.0 to 2.0 sit in a die of 79,552 um², sized at RTL freeze from the
starting utilization of 56% that die cost set. Their layouts show room: at
1.0 GHz release 1.3 closed with +33.3 ps of setup (run release_1_3), with no
global routing overflow, and standard cells fill about a third of the area
that the macros leave. Release 3.0 sizes the core from 65% starting
utilization and has a die of at most 68,800 um², 13.5% below 1.x. Releases
1.3 and 2.0 keep their outlines, layouts and slots, and make still builds
each of them as released.

What stays
~~~~~~~~~~

The function, the cycle behaviour and ``ID`` (0x52545802) of release 1.3 hold
at every port, as the interface specification gives them. The design is the
same patched copy as 1.3's, ``rtl/`` with ``eco/eco1.patch`` and
``eco/eco2.patch``, synthesized on its own as for the 1.3 proofs; release 3.0
has no RTL patch of its own. The testbench and the model of 1.3 judge it
unchanged.

Every limit of 1.3 carries over: ``clk`` at 1.0 GHz at SS, 0.63 V and 100 C
with 5% OCV and the 4% aging derate, TT and FF, 30 ps setup and 10 ps hold
uncertainty, 120 ps data and 60 ps clock transition, clock nets above the
leaf buffers on M5 to M7, the port budgets of section Period budget, APB at
4 ns, ``pclk`` and scan shift at 100 MHz, 80 ps skew and 350 ps insertion
delay, at most 35% SLVT instances, 2% static IR drop per rail with the
stated macro powers, and signals on M1 to M7 with M8 and M9 left to the top.
The locked limits differ from 1.3's only in the die goal: ``die_area_um2``
at most 68,800.

The 13 macros, full scan with 16 chains, clock gating and the spare cell
clusters stay. The clusters are placed on the new layout with release 2.0's
spare settings and held to the spare check's covers (gates 40 um, registers
60 um, ``pclk`` spare registers on ungated leaves). The pin edges stay: west
ACK events and record appends with ``clk`` and ``rst_n`` at mid-height, south
payload and fetch requests, east framed stream and completions, north APB and
scan. The port names and the order of the pins along each edge equal 1.3's,
so the chip's bus routing keeps its order; only the places along each edge
are new.

Outline
~~~~~~~

Utilization is counted as the 1.x floorplan counts it: cells with the scan
flops at their own size, taps and macros, over the core (the figure that read
56.00% on the 1.3 core). The floorplan sizes the core in two passes, the
second with the taps of the first, and stops when the figure misses the
setting by more than half a point or the die exceeds the goal.

   A_core = (A_cell + A_macro + A_tap) / 0.65

The synthesized 1.3 netlist holds 13,082.8 um² of cells with its 20,265 scan
flops and 29,754.2 um² of macros, and with 294 um² of taps the count is
43,131 um². At 65% the core is about 66,355 um².

The height-to-width ratio is the arrangement's, within the 1:1 to 1.3:1 that
the requirements allow. The record banks and the completion ring macros are
166.6 um tall, and the record banks stand over the 10.8 um south band under
the 84 um scoreboard and coarse index pairs in the same columns: with the
four 1 um halos that stack takes 265.4 um. At 1.15, the 1.x ratio, the core
is 276.5 um tall and leaves about 11 um between the banks and the table
pairs, too little for the lookup stages that sit there, and the completion
ring over the staging macros in the east has the same problem. At 1.28 the
core is 291.330 um tall, 6.5 um less than 1.x's, and leaves 29.9 um between
the banks and the tables (36.4 um in 1.x) and 18.3 um between the staging
macros and the ring (24.8 um in 1.x), while the width, 227.664 um, still
takes the 1.x columns. The die is the core with
the 1.x margin of 2.16 um on each side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 3.0
   * - Core
     - 258.984 x 297.810 um (77,128 um²)
     - 227.664 x 291.330 um (66,325 um²), height to width 1.280
   * - Die
     - 263.304 x 302.130 um (79,552 um²)
     - 231.984 x 295.650 um (68,586 um², goal at most 68,800)
   * - Utilization at the floorplan
     - 56.00%
     - 65.03%
   * - Area left by the macros and their 1 um halos, and the share of it
       that cells and taps fill at the floorplan
     - 43,835 um², 30.5%
     - 33,032 um², 40.5%

The floorplan check holds each level's utilization to the target in its own
settings, 56% for 1.x and 65% or more for 3.0, so a 3.0 floorplan does not
fail the 1.x check and a 1.x floorplan keeps its figure. Utilization of the
finished layout, as the sign-off command counts every placed cell, is higher
and is reported beside the floorplan's figure (section Build and sign-off of
release 3.0).

Macro arrangement
~~~~~~~~~~~~~~~~~

The macros keep the columns of 1.x, because they follow the data flow, and
the taller core gives the regions between them their room back. Places are
the lower-left corners in core coordinates, from the floorplan of run
release_3_0.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (um), orientation
     - Reason
   * - scoreboard pair, ``u_pipe.u_scoreboard.u_word_high`` and
       ``u_word_low``
     - (22.248, 209.472) MY and (56.808, 209.472) R0, flush with the north
       edge of the core
     - an ACK event enters at the west edge, and the normalizer in the west
       strip reads the scoreboard in cycle 1; the U2 to U1 bypass stays in
       the pair's channel
   * - coarse index pair, ``u_pipe.u_lookup.u_coarse_high`` and
       ``u_coarse_low``
     - (75.600, 209.472) MY and (110.160, 209.472) R0
     - read in cycle 1 from the same event register, beside the scoreboard,
       with the group comparators below them
   * - record banks 0 to 3, ``u_pipe.u_lookup.g_bank[0..3]``
     - (22.248, 12.960) MY, (58.968, 12.960) R0, (81.324, 12.960) MY,
       (118.044, 12.960) R0, over the south band
     - the hole start goes down from the comparators to the address pins at
       the top of each bank, 29.9 um below the tables, and the read data at
       the bottom leaves by the ``fch_`` pins under the banks
   * - staging macros, ``u_framer.u_input.u_staging.u_high`` and ``u_low``
     - (140.400, 12.960) MY and (140.400, 61.776) MY, east of the banks over
       the band, pins facing east
     - payload enters at the south edge below them, and the framer sits
       between their pins and the ``frm_`` pins on the east edge
   * - completion ring pair, ``u_holdback.u_ring_high`` and ``u_ring_low``
     - (162.864, 126.864) MY and (199.584, 126.864) R0, flush with the north
       edge, 10 um from the east edge of the core
     - completions leave at the east edge beside the ring, and the release
       logic sits in the pair's channel; the framer keeps the 18.3 um below
       the ring and the region east of the staging macros
   * - options macro, ``u_ctrl.u_options``
     - (128.952, 251.472) MY, flush with the north edge, back to the coarse
       index pair, pins facing east
     - written from the APB side under the north pins, read by the framer's
       options request; its pin channel to the ring is 17.2 um

Each facing pair keeps the 1.x channel rule: wide enough for the routes that
leave it at 30 tracks per micron, for five hold buffers at every input, and
for rows long enough to take a tap. The east strip beside the ring is 10 um
instead of 16 um, because on the narrower core the options macro's channel
needs the room, and the strip carries only the completion pins' logic: the
framed stream pins sit below the ring. The floorplan stops if a channel is
narrower than its rule, if the staging macros and the ring leave fewer than
ten rows between them, or if the framer has less than 36 um east of the
staging macros.

Pins
~~~~

The floorplan reads 1.3's final DEF through its pins input and writes every
signal pin in 1.3's order along its edge, on 1.3's layer (M4 on the west and
east edges, M5 on the south and north edges), shape and inset. Neither the
1.x spreading rule nor scaling keeps that order: the rule cuts regions at
macro edges, so new macro places give a new north-edge order, and scaling
1.3's places by 0.929 would put the payload pins, at three tracks in 1.3, off
the track grid (design review, case C1). Each run of pins takes a stretch of
its edge chosen for the arrangement and is spread evenly over it on the
layer's tracks, at no fewer than three tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch along the edge (um, die coordinates)
     - Tracks apart
   * - west
     - ``rec_`` (98)
     - 3.036 to 142.716, from the south corner to mid-height
     - 30
   * - west
     - ``rst_n``, ``clk``
     - 146.604 and 147.804, at mid-height
     - 25
   * - west
     - ``ack_`` (258)
     - 150.828 to 286.524, from mid-height to the north corner
     - 11
   * - south
     - ``fch_`` (66)
     - 22.188 to 137.628, under the record banks
     - 37
   * - south
     - ``pay_`` (587)
     - 140.412 to 224.796, under the staging macros and the framer
     - 3
   * - east
     - ``frm_`` (563)
     - 3.036 to 110.940, below the completion ring
     - 4
   * - east
     - ``cpl_`` (66)
     - 127.884 to 290.124, beside the ring
     - 52
   * - north
     - ``apb_``, ``scan_``, ``pclk``, ``presetn`` (117, in 1.3's interleaved
       order)
     - 128.892 to 162.300, over the options macro's channel
     - 6

The floorplan check compares each edge's order with 1.3's final DEF and holds
every pin's layer, shape, inset, track and spacing; a planted swap of two
neighbouring ACK pins fails it, so a trial fails before the sign-off
command's ``pin_order`` item does.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is 1.x's over the new outline: M1 and M2 followpins, M5 and M6
straps at 5.4 um, M7 straps at 10.8 um that carry the block's supply pins,
and M8 and M9 left to the top. The top's M8 straps cross the M7 straps 40 um
apart per rail, as the integration notes state, and the feed points follow
the new die in their own list, ``signoff/rangiora_rtx_compact.feeds.toml``,
written from the final layout by ``make compact-feeds`` and held to it by
the feed check. The same power in 13.5% less area raises the power density,
so static IR drop is measured per rail by the sign-off command:
in run release_3_0, 1.03% on VDD (7.2 mV) and 1.11% on VSS (7.8 mV) at
86.79 mW on the sustained workload at TT, 1.31 mW per 1,000 um² of core,
against 0.80% and 0.91% at 1.12 mW per 1,000 um² in release 1.3, within the
limit of 2% per rail.

Spare clusters
~~~~~~~~~~~~~~

The spare stage of release 1.2 places the clusters on the finished 3.0
layout with release 2.0's spare settings (design review, case C3): ``pclk``
spare registers take ungated leaves alone and are checked so, no sink is
charged against its leaf as added after the tree (ECO 1's tag registers are
in the netlist from the start), and a register cover cluster may start at
the nearest leaf with room. The covers are those of the spare check: gates
40 um, registers 60 um. On the 3.0 layout the stage placed 54 clusters, 51
with registers, 966 spare cells; the spare check read a gate cover of
35.37 um and register covers of 46.82 um (``clk``) and 45.95 um (``pclk``),
with all four ``pclk`` spare registers on ungated leaves (run
release_3_0).

Layout settings
~~~~~~~~~~~~~~~

Release 3.0 runs the stage scripts of 1.x with ``flow/settings_compact.tcl``
sourced after the 1.x settings; 2.0's ``flow/settings_fast.tcl`` and
``grade/fast.patch`` stay as they are (design review, case C5).

.. list-table::
   :header-rows: 1

   * - Setting
     - Reason
     - Run
   * - Core from 65% utilization (target 65%), height to width 1.28, die
       goal 68,800 um²
     - the compact outline, with room between the stacked macros
     - compact_trial_1
   * - East strip 10 um
     - the options macro's pin channel on the narrower core
     - compact_trial_1
   * - Pins in 1.3's order on the stretches of section Pins
     - case C1
     - compact_trial_1
   * - Cells between the record banks and the table pairs at most 40%
       dense in global placement
     - the gap carries the wires between the west and the east over the
       banks' top edge; global routing overflowed there on 5 gcell edges
     - compact_2, compact_trial_2
   * - Each synchronizer's first stage placed at its second stage after
       global placement, with the buffers and inverters between them
     - the placer put the first stages by their sources in the other
       clock, up to 236 um from the second stage, and left one
       ``pclk`` register where no ungated leaf could give it a spare
       register
     - compact_1
   * - SLVT port buffers, a 10 ps setup margin for the routed timing ECO,
       two ECO rounds
     - the payload inputs met setup by 0.8 ps on the finished layout; the
       RVT port buffer was 47 ps of the path
     - compact_1, compact_trial_3
   * - Spare settings of release 2.0
     - case C3
     - release_3_0

Build and sign-off of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-layout`` takes ECO 2's patched copy and its netlist (``make
eco2-synth``), writes the floorplan with 1.3's final DEF as the pin order,
and runs the 1.x stages, the spare stage and the finishing steps under
``build/compact``. ``make signoff`` builds 1.0 to 1.3 and 2.0 first and
holds their final DEFs to their released sums (``make releases-md5``),
because 3.0's frozen check starts from the 1.3 layout and 3.0 is built with
files that 2.0 reads too (case C5).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make compact-trial``, ``make compact-congestion``
     - a floorplan trial through placement, the tree and its repair and
       global routing, with the worst path of each class after the tree,
       and the open tool's congestion map
   * - ``make compact-layout``
     - the finished layout and views under ``build/compact/spares``
   * - ``make compact-checks``, ``make compact-cases``, ``make
       compact-equivalence``
     - the project's own checks, the floorplan and spare checks among them,
       their planted cases, and the proof of the final netlist against
       ECO 2's RTL
   * - ``make compact-lef-compare``, ``make compact-lef-compare-case``
     - the abstract against 1.3's: pin names, directions, layers, sizes and
       the order along each edge equal, outline and pin places listed; and
       the same with two pins swapped, which must fail
   * - ``make signoff-3.0``
     - all of the above, then the sign-off run of release 3.0 (``make
       signoff`` until release 3.1)
   * - ``make signoff-2.0``, ``make signoff-1.3`` to ``make signoff-1.0``
     - the sign-off of the earlier releases on their own layouts

The configuration ``signoff/rangiora_rtx_compact.toml`` includes the locked
limits of 3.0 and the feed points of the new die. Its frozen start is
release 1.3's final DEF, and it keeps the ports and the pin order, so the
sign-off command itself judges that 3.0 keeps 1.3's ports and the order of
the pins along every edge. The die, the core, the pin places, the placement
and the clock tree are new and are not kept. CI runs its lock and design
checks (``make signoff-compact-lock``), its floorplan check with the planted
faults and its early checks (``make ci-compact``).

Release 3.1: framer CRC and command register repair
---------------------------------------------------

Release 3.1 repairs three faults that releases 1.0 to 3.0 carry, and is laid
out once at 1.0 GHz in release 3.0's outline, so it takes 3.0's slot. Two
are faults of the resend framer against MPA (RFC 5044), which uses the
CRC32c of iSCSI (RFC 3720). The CRC field went out most significant byte
first, while the standard sends it least significant byte first, and the CRC
was computed over the unmarked FPDU, while the standard covers the FPDU as
it is sent, markers included. A peer drops every resend with CRC on, so
recovery on such a connection cannot complete. The third fault breaks the
rule that an APB reset loses a command or lets it complete: a second APB
reset could run a waiting command with cleared data. ``ID`` reads
0x52545803. The interface specification gives the rules as they are now and
notes the behaviour of the earlier releases.

RTL change
~~~~~~~~~~

``eco/eco3.patch`` applies to ECO 2's copy and changes these modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``rtx_framer_output``
     - opens the marker gap one stage after the window, on the words of the
       FPDU with the CRC slot still zero, and gives each byte lane a flag
       when a CRC byte lands in it; clears, for the CRC, the word that
       starts the CRC field and every word after it; carries the beat through
       two stages while the CRC is folded and rewound; fills the CRC lanes in
       the second stage, bits 7:0 in the lane of the first CRC byte
   * - ``rtx_crc32c``
     - folds the framed beats of an FPDU up to the one in which its CRC field
       starts, 64 bytes a cycle with only the 32-bit state in the loop, then
       undoes the 1 to 16 zero words from the field to the end of that beat:
       up to three words with the fold and up to twelve in the next stage
   * - ``rtx_framer``, ``rtx_framer_mpa``
     - the unmarked block no longer feeds a CRC engine
   * - ``rtx_apb_regs``
     - the clock gates of ``ISN``, ``OPT_LO`` and ``OPT_HI`` open in an APB
       reset only while no command request is pending; ``ID`` 0x52545803

The markers are placed after the unmarked block, and each one moves every
later byte by four, so the CRC of the unmarked FPDU cannot be corrected by a
term of its own. The engine therefore takes the framed beats. The CRC field
still starts on a word boundary from the FPDU's first byte, since the
unmarked FPDU before the field is a whole number of words and every marker
is one word, so the rewind stays in words for every marker offset. A marker
that falls inside the CRC field, which only an offset other than ``pay_seq``
modulo 4 gives, comes after the field's first byte and is not covered. The
framer's output register takes each beat two cycles later than in 3.0, and
it still takes one beat a cycle.

The command data crosses into ``clk`` without synchronizers because it is
held from the request until the acknowledge. An APB reset drops the request
at its first ``pclk`` edge, while the core's synchronized request stays high
for two to three ``clk`` cycles more, and a command that ends in that window
captures the data again. The data now clears at the next ``pclk`` edge, 10 ns
later, so whatever the core captures is the data written for the request.
The reset pin's rule of at least 40 ns gives four edges.

Testbench and model
~~~~~~~~~~~~~~~~~~~

The model frames the CRC as the interface specification gives it, and checks
itself against the CRC of the four 32-byte vectors of RFC 3720, appendix B.4,
and against the two worked FPDUs below. The testbench adds:

- test=directed: the two FPDUs byte for byte against their literal bytes,
  after the same APB writes, record, ACK event and payload: connection 151,
  ISN 0x20000000, CRC on and markers off, 13 bytes, which give
  ``00 0d 00 01 ... 0c 00 73 a1 8b 10``; and connection 150, ISN 0x10000000,
  markers at offset 8 and CRC on, 17 bytes, which give ``00 11 00 01 02 03
  04 05 00 00 00 08 06 ... 10 00 8f 3a e0 6c``.
- Every run: each framed FPDU with CRC on has its CRC field, read least
  significant byte first, compared with a bit-serial CRC32c of the bytes
  received before it, written in the testbench apart from the model's.
- test=framer: FPDUs whose marker falls at the first byte, just before the
  CRC field, inside it and just after it; the run fails if none of these
  fields was checked.
- test=apb_reset: the double APB reset of connections X and Y at 40 offsets
  of the release queue's drain, 1 ns apart around the edge at which the
  registers clear; Y must keep its old options word or get the new one, and
  the sweep must see both.

With the repair taken out again (``make eco3-bench-cases``, and the sign-off
command's planted faults in ``tests/faults``), test=directed fails on each of
the two FPDUs and test=apb_reset on the double reset.

Layout
~~~~~~

``flow/settings_repair.tcl`` takes release 3.0's settings and fixes the core
at 3.0's, 227.664 x 291.330 um, because sized from 65% the repair's 73,988
instances would have needed a die of 69,315 um². The pins are written in
1.3's order as in 3.0, and the floorplan check holds them to the places of
3.0's floorplan. Utilization at the floorplan is 65.71%. Two settings
differ from 3.0's, each from the trial that asked for it (runs
repair_trial):

.. list-table::
   :header-rows: 1

   * - Setting
     - Reason
   * - M6 keeps 5% of its routing capacity in hand for the detailed router
       instead of 15%
     - global routing left 6 gcell edges over capacity at the completion
       ring's west edge, and 4 at record bank 0's once the ring's channel
       was thinned; M6 is the only horizontal layer over the macros
   * - each ungated ``pclk`` leaf takes four spare registers instead of two
     - the repair's ``pclk`` tree has two ungated leaves, and the register
       cover's second ``pclk`` cluster found no leaf with room

Build and sign-off of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make repair-layout`` takes the repair's patched copy and its netlist
(``make eco3-synth``) and runs release 3.0's stages and spare stage with
``flow/settings_repair.tcl`` under ``build/repair``. ``make signoff`` builds
1.0 to 3.0 first and holds their final DEFs to their released sums, because
3.1's frozen check starts from the 3.0 layout and 3.1 is built with 3.0's
stages and settings.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make repair-trial``, ``make repair-congestion``
     - a trial through placement, the tree and its repair and global
       routing, and the congestion map
   * - ``make repair-layout``
     - the finished layout and views under ``build/repair/spares``
   * - ``make repair-checks``, ``make repair-cases``, ``make
       repair-equivalence``
     - the project's own checks and their planted cases on the repair's
       layout, and the proof of its final netlist against the repair's RTL
   * - ``make repair-lef-compare``
     - the abstract against 3.0's: pin names, directions, layers, shapes and
       places, and the outline, equal
   * - ``make eco3-bench-cases``
     - the testbench run on each of the repair's mends taken out again,
       which must fail
   * - ``make signoff``
     - all of the above, then the sign-off run of release 3.1
   * - ``make signoff-3.0`` to ``make signoff-1.0``
     - the sign-off of the earlier releases on their own layouts

The configuration ``signoff/rangiora_rtx_eco3.toml`` includes the locked
limits of 3.1, which are 3.0's, and 3.0's feed points. Its frozen start is
release 3.0's final DEF, and it keeps the ports, the pins, the pin order and
the outline, so the sign-off command itself judges that 3.1 keeps 3.0's
slot. Its three planted faults take each mend out again in a copy of the
build and must fail the testbench. CI runs its lock, design and bench checks
(``make signoff-eco3-lock``) and ``make eco3-bench-cases``.
