Protocol models
===============

The retransmit rules and the scoreboard pipeline of Rangiora-RTX are checked
with two Murphi models, run by the rumur model checker. The message model
applies whole messages one at a time to one connection and checks that the
rules of the interface specification keep records, completions and payload
correct and that every lost FPDU is resent. The pipeline model steps the
scoreboard, lookup, append and release logic cycle by cycle and checks that
the pipelined result equals one event at a time, that no single-port macro
is accessed twice in a cycle, and that nothing waits forever.

Both models are sized at the smallest point where requests collide: two
holes, two records per group, a record ring that wraps, and a sequence space
small enough that serial arithmetic wraps inside a run.

Running the models
------------------

``make model`` builds and runs both models under ``build/model/``. It needs
the Debian package ``rumur`` and a C compiler, and it installs nothing: with
rumur missing it stops with a message. Each verifier is compiled with
``-O2 -mcx16``, runs with four threads and is stopped after five minutes. The
target fails when a verifier reports an error, when it runs past five
minutes, or when its log has no verdict. The target is not part of CI.

Each verifier writes its log to ``build/model/NAME.log``. A failing run ends
its log with the shortest trace to the failure, one rule per step, showing
only the variables that changed.

The constants ``FIX_...`` at the top of each model select the rules proposed
below. Setting one to ``false`` replays the counterexample that led to it,
which is also how you can see each check fail. The generation counterexample
also needs ``OPENS`` set to 2, and the ring tail counterexample is found
quickest with the assertion described under Findings.

Message model
-------------

``model/protocol/rtx_messages.m`` holds the engine state of one connection
(``una``, the SACK ranges and requested flags, the pending-timeout bit, the
record ring with its tail and head group, the completion ring, the fetch
queue, one release request and the generation) together with the transmit
pipeline, the receiver and the DMA engine as rules. The transmit rules carry
the preconditions of the interface specification as guards: the FPDU and
completion credits, the window limit, a record before its FPDU is sent, and a
completion after its last record and before that FPDU is sent. The receiver
loses units at will, and its ACK events report one SACK run at a time and
may carry the timeout flag. An event is applied as the
Update, Request and Lookup steps of the interface specification say.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Sequence space
     - 16 units, serial half 8
     - 2^20 bytes, serial half 2^19
   * - FPDU length
     - 1 or 2 units
     - up to 16,392 bytes
   * - Holes
     - 2
     - 4
   * - Record ring
     - 4 slots in 2 groups of 2
     - 32 slots in 8 groups of 4
   * - FPDU credit
     - 2
     - 28
   * - Completion ring and credit
     - 2
     - 8
   * - Fetch queue
     - 1
     - 8
   * - ACK events in flight
     - 1
     - receive pipeline depth
   * - Commands
     - one reopen (``Open`` or ``Close`` then ``Open``)
     - any

The checks are:

- ownership: a record append never overwrites or clears a record whose FPDU
  the engine has not seen acknowledged, and a completion append never
  overwrites a valid entry;
- data: every fetch names the FPDU that holds the start it was made for, and
  payload is framed only for the incarnation that requested it;
- order: completions leave in append order, and one released by an ACK is
  covered by the cumulative ACK and belongs to the current incarnation;
- progress, as one liveness property that rumur proves from every
  reachable state: a state can always be reached in which a lost unit at
  ``una`` has been requested, no covered completion waits, and no record is
  held by the head-group rule.

The model leaves out the following, to finish within five minutes:

- every event carries at most one SACK block, and the merging of several
  blocks in one event is left to the testbench;
- no ACK event is older than the engine's ``una``, so the rule for stale
  ACKs is left to the testbench, and timeout events carry no SACK block;
- a unit can be lost alone only as the second unit of an FPDU;
- the DMA engine and the framer are one step, so payload returns whole and
  in request order;
- commands are only possible until the third record of the first
  incarnation, and a second start state without commands keeps the progress
  checks meaningful, because a close would otherwise satisfy them;
- markers, CRC, the framed byte stream and APB are not modelled.

Every stored sequence value is shifted after each step so that ``una`` is 0,
the rings are rotated so that the record tail lies in group 0 and the
completion head in slot 0, and the generation is renumbered once nothing of
an earlier incarnation is left. These are exact symmetries of the rules and
do not reduce what is checked.

Pipeline model
--------------

``model/protocol/rtx_pipeline.m`` takes one step per clock cycle. Each step
chooses the inputs (an ACK event, a record or completion offer, and
``fch_ready`` with ``cpl_ready``) and then runs every stage from the output
back to acceptance:

.. list-table:: Pipeline steps
   :header-rows: 1

   * - Cycle after acceptance
     - Step in the model
     - Macro access
   * - 0
     - event accepted when the phase bit is 0 and the release queue has
       room for every event in stages 1 to 4
     -
   * - 1
     - scoreboard and coarse index read
     - both read, odd cycle
   * - 3
     - U1, which takes the bypass when the event of the previous slot was on
       the same connection
     -
   * - 4
     - U2, fetch room check, scoreboard write, release request, bypass load
     - scoreboard write, even cycle
   * - 5
     - group comparators for the hole start and for ``una``, head group set
     -
   * - 6
     - bank read
     - every bank read, even cycle
   * - 8
     - record comparators
     -
   * - 9
     - request into the fetch queue
     -

The append unit writes a record into its bank on the first odd cycle after
the transfer. A record that opens a group reads the coarse index on the
first even cycle after the transfer, writes it two cycles later, and then
writes its bank and clears the other bank of the group on the next odd
cycle. A completion writes the ring on the first even cycle after the
transfer, and the release engine reads the ring on odd cycles. A pending
timeout is replayed in a slot with no ACK event.

The scoreboard word is abstracted to ``una``, one hole and its requested
flag, because the message model already covers the range arithmetic. A
reference copy of every word is updated at U2 from the event alone, with the
same fetch room decision, and the pipelined word must equal it.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Model
   * - Connections
     - 2, the second with scoreboard events only
   * - Sequence space
     - 8 FPDUs, serial half 4, every FPDU one unit
   * - Record ring
     - 4 slots in 2 groups of 2, two banks
   * - FPDU credit
     - 2
   * - Completion ring
     - 1
   * - Fetch queue
     - 1
   * - Release queue
     - 2

The checks are: the pipelined scoreboard word equals the reference at every
write; the scoreboard, the coarse index, each bank and the completion ring
are accessed at most once per cycle, and the scoreboard and bank accesses
fall on the cycles planned for them; the fetch queue and the release queue
never overflow; a request names the record that holds its start, and a
request for an FPDU whose record was complete when the event read the coarse
index finds it; a completion leaves only when covered; no live record is
overwritten; and, as liveness, events keep being accepted.

The pipeline model leaves out commands, the options macro, the framer,
duplicate ACK events, SACK range arithmetic and FPDUs longer than one unit.
The second connection never has two events before U2 at once, because the
same-connection bypass is already covered by the first. Progress of a held
record is checked in the message model only. The release walk takes two
cycles per completion.

Rules decided
-------------

The interface specification left these points open. The models take them
as follows, and the specification should state them.

.. list-table::
   :header-rows: 1

   * - Point
     - Rule taken
   * - When the transmit pipeline gets an FPDU credit back
     - When its own TCP sees the ACK, which can be before the engine accepts
       the event. The head-group hold covers the difference.
   * - ACK events of an earlier incarnation
     - None is offered on ``ack_`` after the ``Open`` command is written,
       because events carry no generation.
   * - Close and the completion ring
     - The flush leaves every completion in append order with status 1,
       before any later release.
   * - Head group after a lookup on ``una`` finds no record
     - Unchanged. The lookup on ``una`` for the head group does not apply
       the end check below, so with everything acknowledged the head group
       is the group of the newest record.
   * - Head-group hold
     - Applies only while the head group holds a valid record. ``Open``
       clears the head group's valid bit.
   * - Timeout with SACK ranges stored
     - Sets the flag of hole 0, whose start is ``una``.
   * - Release request with an empty ring
     - Queued whenever ``una`` moves, as the specification says, and
       finished at once by the tail test.
   * - Record length used by the lookup
     - The FPDU's span in sequence space (header, ULPDU, pad, CRC and any
       markers), derived from the ULPDU length and the options word.
   * - Completion ring port
     - Appends write on even cycles, the release engine reads on odd
       cycles.
   * - Fetch room
     - At U2, the queue's free entries must exceed the requests in stages
       5 to 8.
   * - Release room
     - At acceptance, the queue's free entries must exceed the events in
       stages 1 to 4.
   * - Bypass
     - Holds the U2 result for one cycle only.

Findings
--------

Each counterexample below is the shortest trace the checker found. The
testbench should add the case in the last column. The second one was traced
with an assertion that a release request never stops at a covered
completion, because the liveness proof without the fix runs past five
minutes.

.. list-table::
   :header-rows: 1

   * - Model and check
     - Trace
     - Rule at fault and fix
     - Testbench case
   * - Message, ownership: release walked into an empty slot
     - Records 0 and 1 appended, FPDU 0 sent and acknowledged. The event
       queues a release request with the ring empty (tail 0). A completion
       is appended and ``Close`` flushes it, moving the head to 1. The
       release engine then walks from head 1 towards tail 0.
     - A release request outlives the close of its connection. The request
       carries the generation, and the release engine drops a request whose
       connection is closed or whose generation differs from the current
       one.
     - Hold ``cpl_ready`` low, let an ACK queue a release, append a
       completion, close the connection, raise ``cpl_ready``. Expect one
       completion with status 1 and nothing else. Repeat with ``Open`` in
       place of ``Close`` and a completion appended after it.
   * - Message, progress: covered completion never released
     - Record 0 and its completion (end 1) are appended and FPDU 0 is sent,
       then record 1 and its completion (end 2) fill the ring of two. The
       ACK of FPDU 0 queues a release request whose stored tail equals the
       head, so the walk stops at once with completion 0 covered. Every
       later request does the same, and the transmit pipeline has no
       completion credit left.
     - With eight completions unreleased the 3-bit tail equals the head.
       The ring head and the stored tail carry one more bit (4 bits), and
       the walk stops when they are equal.
     - Append eight completions on one connection, then ACK past all of
       them. Expect all eight on ``cpl_``.
   * - Message, data: payload framed for another connection
     - A lost FPDU is requested under generation 0, the connection is
       opened again with generation 1 and again with generation 0, and the
       old payload then arrives and is framed.
     - Differing only from the previous ``Open`` is not enough. The
       generation must not repeat while a request or payload of an earlier
       ``Open`` with that generation can be outstanding. Each ``Open``
       should take the previous generation plus one, modulo 1024.
     - Request a fetch under generation g, hold ``pay_``, open the
       connection twice (generations g+1 and g+2), then return the old
       payload. Expect it to be dropped.
   * - Message, data: fetch of an acknowledged FPDU
     - FPDU 0 sent and received. An event with the timeout flag and
       cumulative ACK 1 moves ``una`` to the end of the only record. The
       lookup of start 1 returns record 0, whose FPDU does not hold it.
     - The lookup takes the greatest start not above P, with no upper
       bound. The found record must also satisfy ``rel(P) < rel(start) +
       span``, else nothing is requested.
     - Send all data, then offer an ACK covering it with ``ack_timeout``
       set. Expect no fetch request.
   * - Pipeline, data: same failure through the timeout replay
     - Record 0 is taken in cycle 1. Timeout events in cycles 6 and 8 meet
       ``fch_ready`` low: the first fills the fetch queue of one, the second
       is refused and sets the pending-timeout bit. An ACK in cycle 10
       covers FPDU 0, and the replay in cycle 12 looks up ``una`` = 1 and
       fetches FPDU 0.
     - As above.
     - Hold ``fch_ready`` low, offer timeouts until one is refused, then
       ACK everything. Expect no fetch request after the ACK.
   * - Pipeline, progress: timeout request lost
     - Record 0 is taken in cycle 1 and a timeout event is accepted in
       cycle 2. Its coarse index read in cycle 3 precedes the group-opening
       write, no group is valid, and the timeout requests nothing and is not
       retried.
     - The specification allows a lookup within eight cycles of an append to
       miss the record. This needs a precondition: an event may refer to an
       FPDU (ACK, SACK or timeout) only eight or more cycles after the
       transfer of its record, which the round trip guarantees.
     - A directed case that ACKs or times out an FPDU eight cycles after its
       record append, and expects the request.

Results
-------

Both runs are with every ``FIX_...`` constant true, on four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rtx_messages``
     - 10,793,382
     - 46,664,615
     - 172 s
     - no error
   * - ``rtx_pipeline``
     - 1,324,465
     - 14,365,788
     - 123 s
     - no error

The liveness proof takes more than half of each run, and the times were
taken on a busy machine with a load average near 8. Earlier versions of both
models ran past five minutes and were cut down to the sizes above.

How the design takes the findings
---------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - In the design
   * - Release walked into an empty slot
     - Taken another way. The holdback takes the tail snapshot when a
       request reaches it, drops a request whose ring is empty, and ``Open``
       waits for the release queue to drain. A request from an event still in
       flight at a ``Close`` finds the flushed ring empty. A request would
       have to outlive a whole ``Close`` and ``Open`` sequence to meet the new
       ring, and that sequence is longer than the four cycles from acceptance
       to U2. Release requests carry no generation, which stays listed as a
       weakness.
   * - Covered completion never released
     - Adopted: the ring pointers and the stored tail are 4 bits.
   * - Payload framed for another connection
     - Adopted as the generation precondition of the interface specification.
   * - Fetch of an acknowledged FPDU, directly and through a replay
     - Not adopted. The span of an FPDU depends on its markers, which the
       lookup does not see. The refetch happens only when a timeout meets an
       ACK that covers every record, the receiver discards the copy, and the
       interface specification states it.
   * - Timeout request lost right after an append
     - Adopted as a precondition: an event refers to an FPDU only eight or
       more cycles after its record's transfer.

The rule that the completion ring is written in even cycles and read in odd
ones was the plan's. The design now reads the ring in every cycle that no
append writes it, which the pipeline model does not cover.
