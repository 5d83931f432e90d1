Rangiora-RTX design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows 1 to 10
are the faults found in that review. The changes that followed (credits,
release requests, generations, timeout replay) were reviewed again, and rows
S1 to S5 are the cases that this second review found. Every case was upheld,
and the plan was fixed as the table says. The last column names the
testbench run (by its plusargs) or the flow run in which you can see the case
covered.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A completion appended before its large message is sent stores an end
       more than 2^19 above ``una``. The serial compare reads it as covered,
       and the next ACK that moves ``una`` releases it.
     - high
     - The completion is appended after the record of the message's last
       FPDU and before that FPDU is sent, and the window plus one FPDU stays
       below 2^19.
     - test=review (completion end above 2^19), test=random
   * - 2
     - With more than 32 FPDUs outstanding, record 32 overwrites record 0.
       Every group start then lies above hole 0, nothing is fetched and the
       connection hangs.
     - high
     - An FPDU credit on ``rec_`` (now 28, see S1), and a head group per
       connection that holds ``rec_ready`` low rather than overwrite a live
       record.
     - test=review
   * - 3
     - The last FPDU is lost with nothing SACKed above it, so there is no
       hole. A timeout clears the flags, finds no hole and resends nothing.
     - high
     - A timeout requests the FPDU that holds ``una``, whatever the hole
       count.
     - test=review, test=timeout
   * - 4
     - A ninth completion on one connection stalls ``rec_`` for the whole
       port for a round trip. With acceptance waiting on ``fch_ready``, the
       loop through the DMA engine, the framer, the transmit pipeline and
       ``rec_`` can deadlock.
     - high
     - A credit of eight completions per connection, returned with each
       ``cpl_`` transfer. Acceptance no longer waits on ``fch_ready``. With
       no room for a fetch, the event updates the scoreboard and leaves its
       hole unrequested.
     - test=timeout, test=workload
   * - 5
     - Lookups read the banks on even cycles, where appends also wrote them.
       Events on one connection accepted in cycles 0 and 3 collide on the
       scoreboard port and miss the one-deep bypass.
     - medium
     - Events are accepted only on even cycles of a free-running phase bit,
       and appends write the banks on odd cycles.
     - test=sameconn
   * - 6
     - A core reset in mid-payload leaves the DMA engine part way through an
       FPDU. The framer takes its next beat as a first beat and misframes
       every later FPDU.
     - medium
     - ``pay_`` and ``frm_`` carry a first-beat bit. After a core reset the
       framer discards beats until a first beat, and drops payload for closed
       connections.
     - test=core_reset
   * - 7
     - ``Open`` wrote only the scoreboard, so stale or power-up coarse index
       words survived. A reopened connection's lookup picked a stale group
       and fetched a stale record.
     - medium
     - ``Open`` also writes the coarse index word with every group invalid
       and clears the record tail, head group and completion ring state.
     - test=commands
   * - 8
     - The kit's SRAM models OR each write into the word, and the 64x256 model
       is empty. A rewritten scoreboard word keeps old ones in simulation.
     - medium
     - A behavioural model of each macro type, in which a write replaces the
       word, is used in every simulation.
     - every simulation (the project's SRAM models), test=review
   * - 9
     - One insertion stall per FPDU sends a beat into the staging macros.
       Every later beat then needs a write and a read of the single-port
       macros, and resends run at half rate (256 Gb/s).
     - medium
     - A two-beat register skid absorbs insertion cycles. The staging macros
       take beats only while ``frm_ready`` is low, and drain at one beat a
       cycle with ``pay_ready`` low before cut-through resumes.
     - test=framer, test=workload
   * - 10
     - Appends at one every four cycles (250 M/s) fall short of 64-byte RDMA
       Writes at line rate (287 M FPDUs/s plus their completions).
     - medium
     - Record tails move to a register array, banks are written on odd
       cycles, and only a group-opening record does a read-modify-write of
       the coarse index. Records are taken every two cycles, with
       completions beside them.
     - test=workload
   * - S1
     - With 32 FPDU credits, a new record overwrote the coarse index entry of
       a group that still held live records, and the connection hung.
     - high
     - A credit of 28 FPDUs with the 32-slot ring, so the group being opened
       never holds an unacknowledged record.
     - test=review
   * - S2
     - A release request that waited in the queue compared a later
       completion against its old ``una`` and released it early.
     - high
     - Each release request stores the ring tail at the time it is queued,
       and the walk stops there.
     - test=review
   * - S3
     - Payload fetched before a close was framed on the reopened connection.
     - medium
     - A generation number per ``Open``, carried by fetch requests and echoed
       with the payload. The framer drops payload of another generation, and
       ``Open`` waits for the release queue to drain.
     - test=commands, test=review
   * - S4
     - A timeout refused by a full fetch queue on a connection with no holes
       was lost, because no later event requests ``una``.
     - high
     - A pending-timeout bit per connection, and a timeout replay in a free
       event slot.
     - test=timeout
   * - S5
     - Stale records left in a partly filled group matched a lookup.
     - high
     - A group-opening record clears the other three slots of its group.
     - test=review

The first review recomputed these budgets and found them to close: the macro
area of 29,754 um², a core of 247 by 284 um at about 55% utilization, six
166.6 um macros each in its own column with 10 to 12 um pin channels, the
pin count of each edge, a derated SRAM clock-to-output of about 249 ps and
setup of 57 ps with every read registered at the macro, and ``fch_valid`` in
cycle 9 of the 10 allowed. U1 closes only with a carry-save compare, since
it is estimated at 790 ps if built plainly. The clock insertion delay from a
west pin to the far east corners is estimated at 310 to 360 ps against 350
ps, so the clock pin and root are placed with care. The pin counts in the
specification are taken from the RTL port list, which has the generation
fields added after the second review.

The first review did not check static IR drop, congestion beyond track
counts, hold on the macro inputs, or the APB command handshake cut by a core
reset. Each is now covered by a run. Hold at the macro inputs at SS and FF is
covered by the sign-off command's slack check on the routed layout (signoff_1
in ``runs/``, worst hold +9.2 ps), congestion by the router's overflow and
violation counts and the routing check of the same run, and static IR drop by
its IR check, fed where the top's M8 straps cross (0.91% on the worse rail,
against 2%). The test=core_reset run covers the handshake cut by a core
reset.

Every testbench run named above exists and passes, on the RTL and on the
synthesized and final netlists (signoff_1, bench and gatesim checks).

Implementation review
---------------------

After the first whole sign-off (runs signoff_1 and signoff_2), what had been
built was reviewed in the same way. The table gives the cases found, the fix
and the run that covers each.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The Liberty views added the grade to each arc as one shift, taken at
       the port's worst path. The model writer already grades the checks, so
       they carried the grade twice, and the early delays were up to 29.6 ps
       (SS) and 13.5 ps (FF) faster than graded timing at a large load,
       which is optimistic for hold at the top.
     - high
     - The model is written with the grade, and each delay table is scaled
       and shifted, and each check table shifted, to meet graded timing at
       the four corners of the table.
     - ``make handoff-check`` (every table at its corners, 0.5 ps
       tolerance), its planted model graded 2 ps short, run signoff_3
   * - I2
     - The fast SPEF was checked only for its design name.
     - low
     - Both SPEFs are held to the layout's nets, with their ends, units and
       corner.
     - ``make handoff-check``, its planted SPEF cut short, run signoff_3
   * - I3
     - The surviving mutant was called equivalent only in a closing note.
     - low
     - The argument is recorded: ``count > 1`` does not depend on bit 0 of
       ``count``.
     - run mutants_1
   * - I4
     - Release requests carry no generation. A request of an earlier Open
       that reached a reopened connection's ring would release its
       completions.
     - medium
     - None in the RTL: the check below never fired. The testbench checks
       every completion released by an ACK against the Open of its request.
     - test=review (a reopen at full APB speed with an ACK at each of 13
       offsets, alone and after a Close, at three core clock periods),
       ``make reopen-case``
   * - I5
     - The specification gave the requirements' estimate of about 50,000
       instances as the planned size.
     - low
     - The specification gives the measured count by unit and the sources
       of the growth.
     - run holdback_rate (instances by unit)
   * - I6
     - The README listed the checks that did not apply without reasons.
     - low
     - Each has its reason from the report.
     - run signoff_3
   * - I7
     - A top-level make target was named after a tool.
     - low
     - The target is ``make equivalence``.
     - CI
   * - I8
     - The staging buffer relies on an SRAM holding its read data while
       idle, which no document required of a replacement macro.
     - medium
     - The specification and the integration notes state it.
     - ``make staging-hold-case``
   * - I9
     - DRC runs on a fifth of the windows in each draw, and the overlap of
       the draws was not measured.
     - medium
     - None: the report gives the count of windows, not which ones.
     - runs signoff_1 and signoff_3

ECO 1 review
------------

The plan of ECO 1, which tags ACK events with the generation of their
``Open``, was reviewed against the requirements and the released design by
working cases through it. The table gives the cases found, the fix now in
the design and the test or run that covers each. The testbench cases are
phases of the named runs in the patched testbench, and each can be run
alone with ``+case=NAME``.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An ``Open`` takes a slot while the receive pipeline holds an event of
       another connection with the check bit set. Tag registers that capture
       that event's tag with the inject drop the ``Open``'s scoreboard write,
       and the connection is marked open with its old word.
     - high
     - The tag is taken only from an event transferred at ``ack_``: the
       check bit is registered as the take and ``ack_reserved[10]``, so the
       ``Open`` inject and the timeout replay carry it clear.
     - test=review (``open_beside_tagged``, ``open_beside_stale``: an
       ``Open`` while tagged or stale events fill every slot, its slot
       meeting a tagged event that waits at ``ack_``), test=timeout
       (``replay_pending``: a replay granted while a tagged event waits)
   * - E2
     - A stale event with A − U = 1,000 reaches a connection reopened at a
       newer generation. The scoreboard write is gated, but a release
       request that leaves U1 on its own valid releases completions whose
       bytes are not acknowledged.
     - high
     - Both valids that leave U1 are gated: ``c4_valid``, which carries the
       write-back, the fetch grant, the pending timeout, the bypass and the
       lookup, and ``rel_req_valid``.
     - test=review (``stale_newer_generation``), test=directed
       (``stale_release``), stale events in every random run
   * - E3
     - A connection is opened at generation 5, closed and opened at 5 again.
       A late event of the first ``Open`` matches and moves ``una``. A host
       counter restarted after a core reset, or an event 1,024 ``Open``
       commands late, does the same.
     - medium
     - The generation precondition covers ACK events, and the interface
       specification and the integration notes state that counting modulo
       1024 meets it only while no event is 1,024 ``Open`` commands late.
     - test=review (``repeated_generation``: the late event is applied, as
       the interface specification states), test=directed
       (``generation_wrap``: 1023 to 0)
   * - E4
     - Repair upsizes a start buffer on a new path, and legalization at
       about 60% utilization moves it or its neighbour, so that the frozen
       placement fails. A buffer removed by repair fails it too.
     - medium
     - Repair holds every start cell and every start net that the change
       does not reach, adds cells in free sites only, and legalization
       moves only new cells. No start cell is listed under the frozen
       table's exceptions, which name only the 33 tag registers as new sinks
       of the clock tree.
     - runs eco1_trial and release_1_1 (frozen: none moved, resized or
       removed)
   * - E5
     - Goals on cells added and nets rerouted taken from synthesis fail on a
       correct ECO, because rerouting and hold repair reach beyond the new
       logic.
     - medium
     - The trial round measured the repair allowance (122 cells beside the
       83 of the change). Cells added are held to 236, and nets rerouted are
       recorded.
     - run eco1_trial (goals set), run release_1_1 (205 cells added, 299
       nets rerouted)

The review also worked these cases through and found them to hold, and the
patched testbench covers each: a dropped event leaves the macro word as
every earlier write left it, so that the next event on the connection reads
the right state through the bypass (test=review, ``stale_back_to_back``);
stale events before, during and after a ``Close`` and an ``Open`` are
dropped (test=commands, ``stale_around_reopen``); a stale timeout neither
sets the pending-timeout bit nor ends a head-group hold (test=timeout,
``replay_pending``, and test=review, ``stale_head_group``); with the check
bit clear the engine acts as release 1.0 (test=directed, ``check_clear``); an
``Options write`` of a new generation field does not change the generation
that events are compared with (test=directed, ``options_write_generation``).
Resets, scan mode and the ten-cycle bound are unaffected (test=core_reset,
test=latency, and the scan shift through every chain of the ECO's layout).

Spare cells review
------------------

The plan of release 1.2, which places spare cells on the routed 1.1 layout,
was reviewed against the requirements and the 1.1 design by working cases
through it. The table gives the cases found, the fix now in the design and
the run or check that covers each.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One cluster per 1,500 cells puts one or two clusters in the
       south-centre region, at its density centre. A hold buffer halfway
       along a 166.6 um record bank pin channel (16 um wide) is then over
       100 um from any cluster, and the 40 um cover fails. The 84 um table
       channels fail the same way.
     - high
     - Clusters are placed by cover: from the cell nearest the centre of each
       region's cells, a cluster is added at the worst-covered cell until
       every cell is within 33 um of a cluster point, which keeps 7 um for
       the spread of a cluster's cells. The count is what the cover needs.
     - the spare check in ``make spares-checks`` (worst cell 34.40 um from a
       whole set; planted case: a deleted cluster leaves a cell 47.74 um
       away and fails), runs spares_trial and release_1_2 (71 clusters;
       five or six along each 166.6 um channel, three and four along the
       84 um ones)
   * - S2
     - dont_touch set on a spare register when it is made stops the stage
       when its clock or scan pins are connected. Set after stitching, it
       stops hold repair on the new link into the spare's scan input, or
       leaves that hold miss at FF, where the worst hold is already a scan
       link at +9.2 ps.
     - high
     - dont_touch goes on the spare gates and ties at the end of the repair
       stage only. The spare registers stay free, and hold repair buffers
       their links and the successors' scan inputs to a margin of 20 ps.
     - the spare check (every gate and tie with dont_touch, no register
       with it; planted case: a cleared dont_touch fails), runs
       spares_trial and release_1_2 (hold buffers on the new links, worst
       hold per mode and corner in the run records)
   * - S3
     - A spare register stitched between start flops A and B moves B's scan
       input from A to the spare. The frozen ``logic`` keep allows no new
       register there, and an ``except`` that names the spares alone does
       not cover B.
     - high
     - A cluster's two registers are stitched next to each other, so each
       cluster moves one start flop's scan input. ``except`` lists the 45
       successors by name beside ``spare_*``, with the reason.
     - the sign-off command's frozen check in runs spares_trial and
       release_1_2 (logic kept but for the listed names; a first run with
       ``spare_*`` alone failed on the 45 successors)
   * - S4
     - The north-centre region's registers are on ``pclk``. A spare register
       there on a ``clk`` leaf and chain cannot serve an APB fix: on
       ``clk`` it makes an unlisted crossing, and re-hung to ``pclk`` it puts
       a ``pclk`` flop in a ``clk`` chain.
     - medium
     - North-centre clusters hang their registers on a ``pclk`` leaf and
       join the ``pclk`` chain (chain 0, 115 to 119 flops). Each register is
       covered by a spare register of its own clock, so cluster 69, added in
       the north-centre box for the ``clk`` registers of ``u_ctrl.u_exec``,
       is on ``clk``.
     - the spare check (``pclk`` registers within 35.64 um of a ``pclk``
       spare register), the scan shift check through chain 0, and the sign-off
       command's crossings check in runs spares_trial and release_1_2
   * - S5
     - A cluster at mid-channel is 60 to 80 um from the nearest leaf's sinks.
       Hung there, its register draws the leaf wire out against the 60 ps
       clock transition limit and adds skew. Moved to the leaf, as ECO 1
       moved its registers, it leaves its cluster.
     - medium
     - A cluster gets registers only where a leaf has a sink within 5 um of
       its point, with at most two more sinks a leaf, ECO 1's tag registers
       counted, and never on a leaf that a clock gate drives directly. Spare
       registers have their own cover: every register within 60 um of one.
     - the spare check (worst ``clk`` register 48.71 um from a spare
       register), the clock check in ``make spares-checks`` (skew, insertion
       and transition), runs spares_trial and release_1_2 (registers at most
       6.10 um from their leaf's nearest sink after legalization)

The review also fixed these smaller points in the plan. The chains of 1.1
are not within a few flops of each other (1,374 against 1,340), so the bound
is that no chain ends longer than 1,374 flops. Static IR drop does not depend
on decap, so the decap capacitance that the spares took is recorded by
region instead. A tied-off spare clock would leave unclocked registers and
fail the rule that every flop is on a chain, so every spare register is
clocked.

ECO 2 review
------------

The plan of ECO 2 and release 1.3, a completion overrun flag made in metal
on the 1.2 spare cells, was reviewed against the requirements and the 1.2
design by working cases through it. The table gives the cases found, the fix
now in the design and the test or run that covers each.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A set term of ``append_full`` alone, which is computed in every cycle
       for the last connection offered, is 1 after a legal eighth completion
       with no completion behind it, so the flag sets with the credit kept.
       ``!cpl_app_ready`` is low for a cycle in ordinary back-to-back
       completions. Random runs need not fill a ring to eight, so they pass
       with either fault.
     - high
     - The set term is ``cpl_app_valid & append_full``, and the model sets
       its flag only when a completion waits at a full ring.
     - test=directed case ``legal_eight``: exactly eight legal completions,
       held once by ``cpl_ready`` low and once by withheld ACKs, then a ninth
       appended in the cycle that a ``cpl_`` transfer returns the credit, with
       the flag read 0 throughout; it fails with ``append_full`` alone,
       ``!cpl_app_ready`` or ``cpl_app_valid & !cpl_app_ready`` as the set
       term. test=random and test=sameconn read the flag clear after every
       phase (run seeds_4, 400 seeds).
   * - F2
     - A flag register on a gated leaf: the gates beside the holdback are shut
       while a completion waits and during a core reset, so the flag never
       sets or clears, and equivalence with the RTL fails in that state.
     - medium
     - The flag register hangs on an ungated ``clk`` leaf
       (``clknet_leaf_301_clk``, cluster 38). The stage looks up each used
       register's leaf and stops if a clock gate is above it.
     - the stage's leaf lookup in runs eco2_trial and release_1_3 (each
       register reached from its port through buffers alone), the proof of
       the routed netlist against ECO 2's RTL (``make eco2-equivalence``) and
       the sign-off command's equiv and rtl checks
   * - F3
     - 107 of chain 0's 115 flops are behind the four APB register gates,
       which stay shut while busy. A spare ``pclk`` pair on such a leaf never
       samples, so ``CMD`` reads busy 1 and overrun 0 while a ``Close`` is held
       by the overrun, the one case the flag is for.
     - medium
     - The synchronizer is cluster 71's pair, which hangs on
       ``clknet_leaf_0_pclk``, a ``pclk`` leaf with no clock gate above it, so
       no clock pin moves. Its first stage is not the last flop of chain 0.
     - the stage's leaf lookup, the clock check (``pclk`` skew 8.9 ps at SS,
       as in 1.2), test=apb_reset case ``overrun_flag`` (a ``Close`` held by
       the overrun reads busy 1 and overrun 1), and the sign-off command's
       crossings check
   * - F4
     - Clusters 23 and 71, the only ``pclk`` pairs, are about 135 um apart, so
       using either leaves ``pclk`` registers about 130 um from a spare
       register. A cluster that gives up a gate is no longer a whole set, and
       a wrong choice breaks the gate cover (1.2's planted case: 47.74 um).
     - medium
     - The spare check keeps its 40 um and 60 um limits and prints each
       cluster's worst cell without it. The logic's gates come from two
       clusters, 38 and 23, each taken only if the cover without it stays
       within 40 um (38.88 um). The ``pclk`` register cover miss stands as a
       listed miss in ``signoff/pending`` with its figure and cause. Not held:
       the synchronizer's 131 um wire to the read data gates breaks the
       120 ps slew limit with one buffer (122.2 ps at SS), and the only
       cluster halfway, 6, gives up a second buffer at a gate cover of
       45.25 um, which is a second listed miss.
     - the spare check on the 1.3 layout (gate cover 45.25 um and ``pclk``
       register cover 133.65 um, both listed; ``make eco2-pending-case``),
       the sign-off command's electrical check in runs eco2_trial and
       release_1_3, the README and the integration notes, section Spare
       cells

The review also settled smaller points in the plan. A hold miss on the link
between the synchronizer stages would be fixed by a routed detour, not a
buffer, since that would put a gate between them; the link met hold with no
detour. The set term leaves the not-full terms of the append enable through
the cluster's own OR2, since the netlist has no ``append_full`` net. For one
``pclk`` cycle at the start of a core reset ``CMD`` can read overrun 0 before
its reads end with ``pslverr``, which the interface specification states.

Grade review (release 2.0)
--------------------------

The plan of release 2.0, which closes the block of release 1.3 at 1.125 GHz
in a new layout, was reviewed against the requirements and the 1.3 design by
working cases through it. The table gives the cases found, the fix now in the
design and the test or run that covers each.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A stage added to close the clock, or a register put at a pin, makes
       ``fch_valid`` rise ten cycles after acceptance. The interface
       specification and the locked bench's latency case require nine.
     - high
     - No stage is added and no register is put at a pin.
     - test=latency (``ack_to_fetch_cycles`` 9) on the grade's RTL at 888 ps
       in both simulators and in the sign-off command's bench and gatesim
       checks, and ``bench_max_ack_to_fetch_cycles`` in run release_2_0
   * - G2
     - A stage added in C1 to C4 or at the group comparators moves a macro
       access out of its phase, since the scoreboard is written only when
       ``~phase & c4_valid`` and the record banks are read only in phase 1.
     - high
     - Every macro keeps its phase of 1.3. U1, U2, the group comparators
       and the bank address close by logic alone and needed no change.
     - the twelve bench runs (test=sameconn with back-to-back events on one
       connection, test=workload at 2.000 cycles per event), seeds 1 to 50
       of test=random and test=sameconn (``make fast-seeds``), and the
       equivalence proof
   * - G3
     - The 1.x floorplan sizes the core from 56% utilization and stops when
       it is more than half a point off. Left to size the core, it would
       grow the die and move the pins.
     - high
     - The grade's own floorplan settings take the core and die of 1.3 as
       fixed, copy every signal pin from the 1.0 floorplan and report the
       utilization.
     - ``make fast-pnr-check`` (outline and pin places) and its planted
       case, and the sign-off command's frozen check, which keeps the ports,
       pins, pin order and outline of 1.3's final DEF
   * - G4
     - A change to the base RTL near the scoreboard's C4 register would stop
       ECO 1's patch from applying.
     - medium
     - One grade patch is applied after ``eco/eco2.patch``, and ``rtl/``
       and both ECO patches stay unchanged.
     - the sign-off command's lock check (locked ECO patches and bench), and
       ``make releases-md5``, in which the final DEFs of 1.0 to 1.3 keep
       their sums on the same checkout, with its planted case
   * - G5
     - The slack after placement, before the tree and repair, misleads. In
       run route_1 it was -82.4 ps placed and +32.5 ps after the tree and
       repair.
     - medium
     - The -44 ps gate at which a trial is routed is read after the tree and
       repair.
     - run fast_trial_1 (-179.5 ps placed, kept for reference, and
       -34.96 ps after the tree and repair, so the trial was routed)

Compact outline review (release 3.0)
------------------------------------

The plan of release 3.0, which puts the block of release 1.3 at 1.0 GHz in a
smaller outline, was reviewed against the requirements and the released
design's documents, flow, settings, checks and run records by working cases
through it. The table gives the cases found, the fix now in the design and
the test or run that covers each.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Pins placed by the 1.x spreading rule or by scaling lose 1.3's order.
       The rule cuts regions at macro edges, so new macro places give a new
       north-edge order, where scan chains sit inside the APB group.
       Scaling 1.3's places by 0.929 puts the payload pins, at three tracks
       in 1.3, off the 0.048 um grid.
     - high
     - The floorplan reads 1.3's final DEF through its pins input and writes
       every pin in 1.3's order along its edge, on 1.3's layer, shape and
       inset, each run of pins spread over a stretch chosen for the
       arrangement on the layer's tracks, at three tracks or more.
     - the floorplan check's ``pin_order`` item on every 3.0 placement
       (``make compact-pnr-check``, in CI through ``make ci-compact``) and
       its planted swap of two neighbouring ACK pins (``make
       compact-pnr-check-case``); ``make compact-lef-compare`` and its case
       with two pins swapped in the abstract; the sign-off command's frozen
       ``pin_order`` against 1.3's final DEF
   * - C2
     - ``grade/fast.patch`` applied to 3.0 would set the design's ``clk``
       period to 888 ps, so the bench and the power workload would run at
       888 ps against a 1000 ps SDC, and the power and sdc checks would
       fail.
     - high
     - Only the RTL hunks of the grade's patch may be taken, as 3.0's own
       patch; 3.0 needed none and has no patch, and ``grade/fast.patch``
       is not applied to it and does not change.
     - the sign-off command's design, bench and power checks on
       ``signoff/rangiora_rtx_compact.toml``, whose design is ECO 2's copy
       with ``clk`` at 1000 ps; ``make signoff-compact-lock`` in CI
   * - C3
     - The spare stage's defaults leave ``pclk`` spares off ungated leaves
       unchecked, charge ECO 1's tag registers against their leaves as added
       sinks, and allow no cover register at a free sink, which stopped the
       stage on 2.0.
     - medium
     - 3.0 takes release 2.0's spare settings: ``pclk`` spares on ungated
       leaves, checked so, no added-sink pattern, and a cover register
       allowed at a free sink.
     - the spare check on the 3.0 layout (``make compact-checks``) and its
       planted ``pclk`` spare register on a gated leaf (``make
       compact-spares-pclk-case``)
   * - C4
     - The floorplan check fails any core sized from utilization unless the
       figure is within half a point of 56% and the setting is 0.56, so a
       65% floorplan fails the check that CI runs; the plan's count left
       out taps; the finished layout reads higher than the floorplan.
     - medium
     - Utilization is counted as the floorplan counts it, taps included; the
       check reads each level's target from its own settings (56% for 1.x,
       65% for 3.0); the finished figure is reported beside it.
     - the floorplan check's ``utilization`` item on 1.0 (``make place``)
       and on 3.0 (``make ci-compact``), each with its planted fault; the
       sign-off command's utilization figure on the 3.0 layout
   * - C5
     - The release sums held only the 1.0 to 1.3 DEFs, so an edit for 3.0 to
       files that only 2.0 read (the pins input, the spare and closure
       settings) could change 2.0's cells and still pass.
     - medium
     - The sum check holds 2.0's final DEF too, with a planted case; 3.0 has
       its own settings file, and 2.0's settings and patch stay unchanged.
     - ``make releases-md5`` in ``make signoff`` (1.0 to 2.0) and ``make
       releases-md5-case``, which changes one byte of 1.3's and then of
       2.0's final DEF and must fail on each
