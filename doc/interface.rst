Rangiora-RTX interface
======================

Rangiora-RTX sits between the receive pipeline, the transmit pipeline and the
host DMA engine of one NIC port. It takes ACK events, keeps the SACK holes of
256 connections, asks the DMA engine for the payload of each lost FPDU, frames
that payload again as an MPA FPDU and holds back send completions until the
cumulative ACK covers them. This document gives what you see at the ports and
registers, with enough detail to build a checker from it.

This specification gives release 3.1, which ``ID`` reads as 0x52545803. It
repairs three faults of the earlier releases, whose differences are noted
where they apply (sections Clocks and resets and Framed stream):

- Releases 1.0 to 3.0 send the CRC field most significant byte first.
- Releases 1.0 to 3.0 compute the CRC over the unmarked FPDU, so it leaves
  out the markers.
- In releases 1.0 to 3.0 an APB reset clears ``ISN`` and the options word on
  the edge that drops a command request, so a command that the core captures
  just after that edge runs with both at 0.

Releases 1.3, 2.0 and 3.0 have the same ports, registers and cycles as
release 3.1 otherwise, and ``ID`` reads 0x52545802 in each. Release 2.0, the
1.125 GHz grade, runs ``clk`` at 1.125 GHz (888 ps) in place of 1.0 GHz.
Releases 3.0 and 3.1 sit in the compact outline, whose die and pin places the
integration notes give. Release 3.1's framer takes two cycles more from
``pay_`` to ``frm_`` than release 3.0's, which this specification does not
bound.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Function
   * - ``clk``
     - west
     - Core clock, 1.0 GHz. Every port except APB is sampled on its rising edge.
   * - ``rst_n``
     - west
     - Core reset, active low, asynchronous to ``clk``.
   * - ``pclk``
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - north
     - APB reset, active low, asynchronous to ``pclk``.

Each reset pin is synchronized into its own clock by two flops and then acts
synchronously, so the core enters and leaves reset two to three ``clk``
cycles after ``rst_n`` changes. Hold each reset pin low for at least 40 ns
with both clocks running.

A core reset closes every connection and drops all work in flight: events in
the pipeline, queued fetch requests, payload beats and queued completions.
While the core is in reset ``ack_ready``, ``rec_ready``, ``pay_ready``,
``fch_valid``, ``frm_valid`` and ``cpl_valid`` are low. The APB side keeps
answering. A command that is in progress when the core reset is seen is
aborted (see `Commands`_). After a core reset the framer discards ``pay_``
beats until one with ``pay_first`` set.

An APB reset clears the APB registers and leaves the core running, with every
connection and all traffic unchanged. ``apb_pready`` is low while the APB side
is in reset. A command that the core had already captured completes, and one
that it had not is lost. ``ISN``, ``OPT_LO`` and ``OPT_HI`` clear at the
first ``pclk`` edge of the reset at which no command request is pending, one
edge after the reset drops the request, so that a command that the core
captures as the reset starts runs with the values written for it. Releases
1.0 to 3.0 clear them on the edge that drops the request. Busy reads 0 after the reset, also while the core
still runs the captured command, which ends with no acknowledge (see
`Commands`_).

The register arrays that hold per-connection record and completion state are
not cleared by a core reset. Opening a connection initializes them.

Handshakes
----------

Every stream port uses valid/ready. A transfer takes place in each cycle in
which both are high. Once valid is high, the sender holds it and the other
signals of the port stable until the transfer. Ready may rise and fall at any
time and does not depend on valid. A port's other signals are not defined
while its valid is low, except where stated.

Sequence numbers
----------------

Sequence numbers at the ports are 32-bit TCP sequence numbers. Inside the
engine every stored sequence value is the low 20 bits, and comparisons are
serial. In this document ``a - b`` on sequence numbers is taken modulo 2^32
unless it says modulo 2^20, and ``rel(x)`` is ``(x - una) mod 2^20`` read as a
signed 20-bit number, from -2^19 to 2^19 - 1, where ``una`` is the
connection's stored cumulative ACK.

The engine relies on these preconditions of the transmit pipeline:

- A connection's outstanding window plus one FPDU is less than 2^19 bytes.
- At most 28 FPDUs of a connection are unacknowledged, and at most eight of
  its completions are unreleased. The pipeline holds these as credits, which
  it gets back as ``una`` advances and with each ``cpl_`` transfer.
- The record of an FPDU is appended before the FPDU is first sent.
- A message's completion is appended after the record of the message's last
  FPDU and before that FPDU is sent.
- An event refers to an FPDU (by its cumulative ACK, a SACK block or a
  timeout) only eight or more cycles after the transfer of the FPDU's record.
  The round trip through the network keeps this.
- An ACK event offered with ``ack_reserved[10]`` clear is never one of a
  connection's earlier ``Open`` once the connection is opened again.
  Release 1.0 needs this of every event.
- Each ``Open`` of a connection uses a generation number that differs from
  that of every earlier ``Open`` whose payload can still arrive or whose ACK
  events can still be offered. Counting up modulo 1024 for each connection
  meets this as long as no ACK event is offered after 1,024 or more later
  ``Open`` commands of its connection. A generation that repeats within that
  span (a host counter restarted after a core reset, or an ``Open`` that
  reuses a generation) lets an event of the earlier ``Open`` pass the check
  and act on the new connection, as every such event does in release 1.0.
  Release 1.0 needs this for payload only.

ACK events
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``ack_valid``
     - 1
     - in
     - Event offered
   * - ``ack_ready``
     - 1
     - out
     - Event accepted in this cycle if ``ack_valid`` is high
   * - ``ack_conn``
     - 8
     - in
     - Connection
   * - ``ack_cum``
     - 32
     - in
     - Cumulative ACK
   * - ``ack_sack_start``
     - 96
     - in
     - Start of SACK block i in bits ``32i+31:32i``, i = 0 to 2
   * - ``ack_sack_end``
     - 96
     - in
     - End of SACK block i (first byte after the block)
   * - ``ack_sack_valid``
     - 3
     - in
     - Bit i set when block i is present
   * - ``ack_timeout``
     - 1
     - in
     - Retransmission timeout of the connection
   * - ``ack_reserved``
     - 20
     - in
     - Generation tag. Bits 9:0 hold the generation of the ``Open`` under
       which the receive pipeline built the event, and bit 10 (the check
       bit) is set when they do. Bits 19:11 are reserved and not read.
       Release 1.0 reads none of these bits.

Acceptance
~~~~~~~~~~

The engine has one event slot every second cycle, given by a phase bit that
toggles in every cycle and is 0 in the first cycle after a core reset. The
slots are the cycles in which the phase bit is 0. ``ack_ready`` is registered,
so it is low in that first slot and can first be high in the second.
``rec_ready`` and ``pay_ready`` can first be high in the second cycle after
the reset. ``ack_ready`` is high only in slot cycles, and only when the
release queue has room for every event in flight and no command takes the
slot. A command's slot has priority over an ACK event. A timeout replay takes
only a slot in which no ACK event is transferred, so ``ack_ready`` can be high
in a slot that a replay then takes. With ``cpl_ready`` high and no commands,
an event is accepted in every slot, one every two cycles, whether or not the
events are on one connection, as long as each event releases at most one
completion. The release engine puts out fewer than one completion a cycle, so
a burst of events that release more fills the release queue of 16 requests,
and ``ack_ready`` then falls in some slots until it drains. Acceptance never
waits on ``fch_ready``.

An event for a connection that is not open when the event is accepted is
consumed with no effect.

Generation check
~~~~~~~~~~~~~~~~

The engine takes the tag only from an event transferred at ``ack_``, that is
in a cycle with ``ack_valid`` and ``ack_ready`` both high. A timeout replay
carries no tag, so the check never drops it. An event with the check bit set
is compared with the connection's current generation, which is the one
written by the connection's last ``Open`` and the one that its fetch requests
carry on ``fch_gen``. When ``ack_reserved[9:0]`` differs from it,
the event is consumed with no effect, exactly as an event for a closed
connection:

- ``una``, the ranges, the requested flags and the head group are left
  unchanged.
- The event makes no fetch request and no release request.
- The pending-timeout bit is left as it is, set or clear.

A dropped event still takes its slot, and acceptance is the same as for any
other event. The next event on the connection sees the state that the events
before the dropped one left, also when it follows in the next slot. With the
check bit clear, the event is applied as in release 1.0.

Release 1.0 ignores ``ack_reserved`` and applies every event on an open
connection, whatever ``Open`` it belongs to.

Scoreboard state
~~~~~~~~~~~~~~~~

Each connection holds ``una`` (32 bits), up to ``HOLES`` SACKed ranges
``R0 < R1 < ...`` as offsets from ``una``, and one requested flag per hole.
``HOLES`` is 3 in this release. Hole k runs from the end of range k-1 (from
``una`` for k = 0) to the start of range k, so the hole count equals the
range count. Every range starts above ``una``, and no two ranges overlap or
touch.

Update
~~~~~~

An accepted event on an open connection that the generation check keeps,
with cumulative ACK ``A``, changes the state from (``U``, ranges, flags) as
follows. The result is the same as if events were applied one at a time in
acceptance order, including back-to-back events on one connection.

#. If ``A - U`` is below 2^19, the new ``una`` ``U'`` is ``A``. Otherwise
   the ACK is stale or out of the window, ``U'`` is ``U`` and the event's
   SACK blocks are ignored.
#. A present SACK block of an accepted ACK is kept when
   ``0 < S - A < E - A <= 2^19``, with start ``S`` and end ``E``. Any other
   block is dropped.
#. Each stored range is moved to the new base by subtracting ``U' - U``. A
   range whose new start is 0 or below is dropped.
#. The kept blocks and the moved ranges are merged: ranges that overlap or
   touch become one. The lowest ``HOLES`` ranges are kept, and all SACK
   information above them is dropped.
#. Hole k keeps its requested flag when the old state had a hole k with the
   flag set that started at the same sequence number, and the event has no
   timeout. Every other flag is cleared.

Request
~~~~~~~

After the update the event selects at most one hole to request:

- With ``ack_timeout`` set, the start is ``U'``, whatever the hole count.
- Otherwise it is the lowest hole whose requested flag is clear. With no
  such hole the event requests nothing.

If the fetch queue has room for the request (it always has while
``fch_ready`` stays high), the selected hole's flag is set and the start is
looked up. If it has no room, the event requests nothing and the flag stays
clear, so a later event retries. A timeout event refused this way also sets
the connection's pending-timeout bit. In a slot that no command or ACK event
takes, the lowest connection with its pending-timeout bit set gets a timeout
replay: an event with ``ack_timeout`` set, ``A`` equal to the stored ``una``
and no SACK blocks. The bit is cleared when the replay is accepted, and set
again if the replay is refused. A timeout event refused in the slot before an
accepted replay of its connection sets the bit again, so the connection gets
one more replay. While the fetch queue is full, the order in which
connections with their bit set meet room is free, and each keeps its bit
until a replay of it is accepted. Open and close clear it.

Lookup
~~~~~~

Records form a ring of 32 slots per connection, in append order. The lookup
of start ``P`` finds the valid record with the greatest ``rel(start)`` that is
not above ``rel(P)``. It then issues a fetch request for that record. When no
valid record qualifies, nothing is requested, and the hole's flag stays set. The
lookup has no upper bound, so a timeout that meets an ACK covering every
record fetches the newest record again. The receiver discards that copy.

The same lookup on ``U'`` sets the connection's head group, which is the group
of four slots holding the record that contains ``una``.

Record and completion appends
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``rec_valid``
     - 1
     - in
     - Append offered
   * - ``rec_ready``
     - 1
     - out
     - Append accepted in this cycle if ``rec_valid`` is high
   * - ``rec_kind``
     - 1
     - in
     - 0 for an FPDU record, 1 for a completion
   * - ``rec_conn``
     - 8
     - in
     - Connection
   * - ``rec_seq``
     - 32
     - in
     - Record: sequence number of the FPDU's first byte. Completion:
       sequence number just after the message's last byte.
   * - ``rec_info``
     - 55
     - in
     - Record: ULPDU length in bits 13:0, bits 54:14 ignored. Completion:
       cookie.

An append for a connection that is not open is consumed with no effect. A
record goes into the next slot of the connection's ring. A record whose slot
starts a group of four (slot 0, 4, 8 and so on) clears the other three slots
of that group. Such a record is taken, at most one more append can follow
it, and ``rec_ready`` then stays low until the record is written. That takes
four cycles, and longer while its group is the connection's head group and
holds a valid record. Under the credit precondition the wait can last only
until the engine has processed the ACK that returned the credit. A
group-opening record that waits for its group is dropped when its connection
is closed or opened again.

A completion goes into the connection's ring of eight. Only a broken credit
precondition can leave eight completions unreleased when another arrives. That
append is then taken and waits in the engine until one of the eight is
released. While it waits, records are still taken, and the next completion
append, on any connection, is taken and then holds ``rec_ready`` low until the
waiting completion has gone into its ring. A ``Close`` of the connection waits
for it too. The connection is closed as the ``Close`` is taken, so an ACK
event offered after that is dropped, and only a release request queued before
the ``Close`` or a core reset ends it. From release 1.3 the waiting completion
sets the ``overrun`` bit of ``CMD`` (see Completion overrun), so that software
can tell such a ``Close`` from one held by ``cpl_ready``.

Records that do not start a group and completions are each taken at one
every two cycles, so a stream that mixes them can reach one append per cycle.
Records are written in even cycles, so a record taken in an even cycle costs
one cycle more.

Fetch requests
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``fch_valid``
     - 1
     - out
     - Request present
   * - ``fch_ready``
     - 1
     - in
     - Request taken in this cycle if ``fch_valid`` is high
   * - ``fch_conn``
     - 8
     - out
     - Connection
   * - ``fch_seq``
     - 32
     - out
     - Sequence number of the FPDU's first byte: ``U' + rel(start)``
   * - ``fch_len``
     - 14
     - out
     - ULPDU length from the record
   * - ``fch_gen``
     - 10
     - out
     - Generation of the connection's ``Open``

Requests leave in the order of the events that made them. With the fetch queue
empty and ``fch_ready`` high, ``fch_valid`` rises for an event's request nine
cycles after the cycle in which the event was accepted. The fetch queue holds
eight requests.

Payload
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``pay_valid``
     - 1
     - in
     - Beat offered
   * - ``pay_ready``
     - 1
     - out
     - Beat accepted in this cycle if ``pay_valid`` is high
   * - ``pay_data``
     - 512
     - in
     - Payload bytes; byte i, the i-th in stream order, is bits ``8i+7:8i``
   * - ``pay_first``
     - 1
     - in
     - First beat of an FPDU's payload
   * - ``pay_last``
     - 1
     - in
     - Last beat of an FPDU's payload
   * - ``pay_bytes``
     - 7
     - in
     - Number of valid bytes, 1 to 64; below 64 only on the last beat
   * - ``pay_conn``, ``pay_seq``, ``pay_len``, ``pay_gen``
     - 8, 32, 14, 10
     - in
     - The request's fields, echoed; read on the first beat only

The DMA engine returns the ULPDU of each request, ``pay_len`` bytes, in
request order. A beat with ``pay_first`` and ``pay_last`` both set carries a
whole ULPDU.

Framed stream
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``frm_valid``
     - 1
     - out
     - Beat present
   * - ``frm_ready``
     - 1
     - in
     - Beat taken in this cycle if ``frm_valid`` is high
   * - ``frm_data``
     - 512
     - out
     - Framed bytes, byte i in bits ``8i+7:8i``; bytes past ``frm_bytes``
       are zero
   * - ``frm_first``, ``frm_last``
     - 1, 1
     - out
     - First and last beat of an FPDU
   * - ``frm_bytes``
     - 7
     - out
     - Number of valid bytes, 1 to 64; below 64 only on the last beat
   * - ``frm_conn``
     - 8
     - out
     - Connection
   * - ``frm_seq``
     - 32
     - out
     - Sequence number of byte 0 of the beat

At the first beat of each FPDU the framer reads the connection's options word
and its open flag. If the connection is not open, or ``pay_gen`` differs from
the generation in the options word, every beat of that FPDU is consumed and
nothing is sent. Otherwise the FPDU is framed as follows, and FPDUs leave in
payload order, each starting a new beat.

#. The unmarked FPDU is the ULPDU length ``pay_len`` as two bytes, most
   significant first, then the ULPDU, then ``(4 - (2 + pay_len) mod 4) mod 4``
   zero pad bytes, then the four CRC bytes.
#. The CRC is CRC32c (reflected polynomial 0x82F63B78, initial value
   0xFFFFFFFF, final XOR 0xFFFFFFFF), as in MPA (RFC 5044) and iSCSI
   (RFC 3720), over every framed byte of the FPDU ahead of the first CRC
   byte, markers included (step 3). Its 32-bit value is sent least
   significant byte first, bits 7:0 first: the CRC of 32 zero bytes,
   0x8A9136AA, goes out as aa 36 91 8a. With CRC disabled in the options
   word, the four bytes are zero. Releases 1.0 to 3.0 compute it over the
   length, the ULPDU and the pad alone and send it most significant byte
   first.
#. With markers enabled, the framed FPDU occupies sequence numbers from
   ``pay_seq`` on. Every position ``p`` in it with ``p mod 512`` equal to the
   marker offset holds a 4-byte marker, two zero bytes followed by
   ``p - pay_seq`` as a 16-bit number, most significant byte first. The
   bytes of the unmarked FPDU fill the other positions in order, and the
   FPDU ends with its last CRC byte. A marker position right after the last
   CRC byte belongs to the next FPDU.
#. The framed bytes are sent in beats of 64, with ``frm_seq`` equal to
   ``pay_seq`` plus 64 times the beat number.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``cpl_valid``
     - 1
     - out
     - Completion present
   * - ``cpl_ready``
     - 1
     - in
     - Completion taken in this cycle if ``cpl_valid`` is high
   * - ``cpl_conn``
     - 8
     - out
     - Connection
   * - ``cpl_status``
     - 1
     - out
     - 0 when released by an ACK, 1 when flushed by a close
   * - ``cpl_cookie``
     - 55
     - out
     - Cookie from the append

When an event on an open connection moves ``una``, a release request is
queued with the connection, ``U'`` and the ring's tail at that moment. The
release engine takes requests in order. For each, it walks the ring from its
head and releases every completion with ``U' - end`` modulo 2^20 below 2^19,
stopping at the first completion that is not covered or at the stored tail.
A completion appended after the request was queued is released by a later
request. Completions of a connection therefore leave in append order. A close
releases every remaining completion of the connection with ``cpl_status``
set.

APB registers
-------------

The APB port follows APB3 with no wait states: ``apb_pready`` is high
whenever the APB side is out of reset. Addresses are byte addresses of 32-bit
registers. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - read
     - 0x52545803 in release 3.1, 0x52545802 in releases 1.3 to 3.0,
       0x52545801 in releases 1.0 to 1.2
   * - 0x004
     - ``CMD``
     - read, write
     - Write: bits 2:0 operation, bits 15:8 connection. Read: bit 0 busy,
       bit 1 aborted, bit 2 overrun (release 1.3; reads 0 before).
   * - 0x008
     - ``ISN``
     - read, write
     - Initial sequence number for ``Open``
   * - 0x00C
     - ``OPT_LO``
     - read, write
     - Options word, bits 31:0
   * - 0x010
     - ``OPT_HI``
     - read, write
     - Options word, bits 63:32

The options word of a connection:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Markers enabled
   * - 1
     - CRC enabled
   * - 10:2
     - Marker offset (sequence number modulo 512 of the marker positions).
       It equals ``pay_seq`` modulo 4 for every FPDU of the connection, as
       in MPA. Other offsets are not supported.
   * - 20:11
     - Generation
   * - 63:21
     - Stored and read back, not used by the engine

``apb_pslverr`` is set, and the access has no effect and reads zero, for:

- an access to an offset not listed above, or a write to ``ID``;
- an access to ``CMD`` while the core is in reset as the APB side sees it.
  The APB side sees the core reset start and end two to three ``pclk``
  cycles after the core does;
- a write to ``CMD``, ``ISN``, ``OPT_LO`` or ``OPT_HI`` while busy;
- a write to ``CMD`` with an operation other than 1 to 4.

Completion overrun
~~~~~~~~~~~~~~~~~~

``CMD`` bit 2, ``overrun``, is set when a completion is offered to its
connection's ring while the ring holds eight unreleased completions. Only a
broken credit precondition can cause this, so the bit is never set while the
precondition holds, including for a completion whose credit a ``cpl_``
transfer returns in the cycle of its append. The ring alone counts: a
completion already released to the ``cpl_`` output (four at most) does not,
so a completion appended while the ring holds fewer than eight finds room and
sets no bit. The bit stays set until the next
core reset. An APB reset alone leaves it.

The flag is kept in the core clock domain and reaches the APB registers
through two ``pclk`` flip-flops. A ``CMD`` read reads ``overrun`` as 1 when its
access phase ends at the fourth rising ``pclk`` edge after the ``rec_``
transfer of the completion that found the ring full, or later. The third
edge is enough when the first edge comes more than four ``clk`` cycles after
the transfer. A read at the first or second edge still reads 0.

A core reset clears the flag at once, while the APB side sees the reset two to
three ``pclk`` cycles later. For one ``pclk`` cycle at the start of a core
reset, a ``CMD`` read can therefore read ``overrun`` as 0 before ``CMD``
accesses end with ``apb_pslverr``.

A driver that finds ``busy`` set for longer than it expects reads ``CMD``
again: ``overrun`` set means that the transmit pipeline broke the credit
precondition, and only a core reset recovers. ``overrun`` clear means that
the command waits for ``cpl_ready`` or for earlier release requests.

Commands
~~~~~~~~

A write to ``CMD`` starts a command, sets busy, and hands the command to the
core through a request and acknowledge handshake. Busy clears when the core
has finished. ``ISN``, ``OPT_LO`` and ``OPT_HI`` are read at the start.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Effect
   * - 1
     - ``Open``
     - Closes the connection as ``Close`` does, then writes the options word
       from ``OPT_HI`` and ``OPT_LO``, sets ``una`` to ``ISN`` with no
       ranges, no flags and the options word's generation, empties the record
       ring and the completion ring, and marks the connection open.
   * - 2
     - ``Close``
     - Marks the connection closed, clears its pending-timeout bit and
       flushes its completions with status 1. The options word is left.
   * - 3
     - ``Options read``
     - Loads the options word into ``OPT_HI`` and ``OPT_LO``.
   * - 4
     - ``Options write``
     - Writes ``OPT_HI`` and ``OPT_LO`` to the options word. A new
       generation field does not change the generation that fetch requests
       carry and that ACK events are checked against, which only ``Open``
       sets.

``Close`` waits until fewer than three release requests are queued, queues
its flush and ends, so its completions can leave on ``cpl_`` after busy
clears. ``Open`` waits until every earlier release request and its own flush
have drained, so it follows them. Both can keep busy set as long as
``cpl_ready`` stays low. Busy also stays set while the core's acknowledge of
an earlier command is still high, which can follow an APB reset. After an APB
reset busy reads 0, even while the core still runs a command that it had
captured. To know that a command has taken effect, write it again: its busy
lasts until both have run. When the APB side sees a core reset, a
command in progress is aborted: busy clears and aborted sets. Whatever the
core had done of it, the core reset closes every connection. Aborted clears at
the next write to ``CMD``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``scan_enable``
     - 1
     - in
     - Shift enable of every scan flop and clock gate; 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     - Test mode: the reset pins drive the resets directly; 0 in functional
       mode
   * - ``scan_in``
     - 16
     - in
     - Chain inputs; chain 0 is clocked by ``pclk``, chains 1 to 15 by
       ``clk``
   * - ``scan_out``
     - 16
     - out
     - Chain outputs

In shift mode both clocks run at 10 ns with ``scan_enable`` and ``scan_mode``
high. The chains are stitched after placement, so the RTL ties ``scan_out``
low and leaves ``scan_in`` unread.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Events on one connection in consecutive slots or further apart
     - Each event sees the state that all earlier events left.
   * - An append and a lookup on one connection
     - An event accepted eight or more cycles after the append's transfer sees
       the record. An event accepted earlier may or may not see it. A record
       held by the head-group rule counts from the cycle in which
       ``rec_ready`` rises again.
   * - A command and events in flight on its connection
     - Events accepted before a close takes effect complete and can request
       fetches. ``Open`` marks the connection open after its state is written,
       so an event accepted after that sees the new state.
   * - A completion append and a release on one connection
     - A completion whose append transfer was eight or more cycles before the
       event's acceptance is covered by that event's release request. For one
       appended later the order is free: it is released by this or a later
       request.
   * - An options access and the framer's options read
     - The order is free. A first beat that meets an ``Options write`` sees
       the old or the new word.
   * - Payload from before a close, or from an earlier ``Open``
     - Dropped, because the connection is closed or the generation differs.
   * - An ACK event of an earlier ``Open``, offered after a reopen
     - Dropped when its check bit is set. Release 1.0 applies it to the
       reopened connection.
   * - Core reset alone, in mid-traffic
     - Everything in flight is dropped, every connection is closed, and the
       APB side aborts a command in progress.
   * - APB reset alone, in mid-traffic
     - Traffic and connections are unchanged.
