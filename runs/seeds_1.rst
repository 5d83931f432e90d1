Testbench runs with seeds 1 to 200
==================================

Run seed_probe found two defects in the testbench of release 1.0. Both are
fixed, and the seed runs were repeated on the 1.0 RTL with the fixed
testbench. The RTL is unchanged.

The final drain of test=random gave up after a fixed 40,000 cycles, while the
testbench's own DMA model can hold a backlog of more than 2,000 jobs when the
drain begins. The drain now adds twice the mean time of that backlog to the
40,000 cycles. The DMA model presents a beat every 1 + g cycles, where g is
its mean gap, and one framed beat more is counted for each FPDU. Each drain
prints the backlog and its limit, and the cycles it took.

The last phase of test=sameconn raised the credit to 32 FPDUs, above the 28
of the interface specification, section Sequence numbers, and then drained
while a record was held. It now runs at 28 FPDUs. The broken credit is kept
as a directed case at the end of the same run, on connection 2: 29 FPDUs are
unacknowledged with ``una`` in slot 31, and the record of the 30th goes to
slot 28, which opens group 7 while group 7 holds the head. The case checks
for 1,000 cycles that the record is held, that at most one append follows
it, that ``rec_ready`` stays low and that no completion is released. An ACK
that moves ``una`` to slot 0 must then let the record in and release exactly
the one completion it covers, and an ACK of every FPDU the other three. This
is what the specification, section Record and completion appends, gives for
a broken credit.

Seed runs
---------

test=random and test=sameconn were run with seeds 1 to 200 each in the
simulator, each under a five-minute time limit and eight at a time. The same
400 runs were made on the testbench of release 1.0 for comparison. Each run
took 1.8 to 4.6 s with eight running, and the 400 runs took 2 min 18 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Failed, testbench of 1.0
     - Failed, fixed testbench
   * - test=random
     - 1 to 200
     - 4, 127
     - none
   * - test=sameconn
     - 1 to 200
     - 3, 14, 50, 52, 80, 81, 98, 102, 106, 116, 134, 153, 172, 184, 198
     - none

On the testbench of 1.0, seed 127 fails as seed 4 does::

    BENCH FAIL: cycle 68798: bench did not settle: 0 fetches, 1 frames, 371 DMA jobs, 0 releases pending

Every test=sameconn failure except seed 116 is the watchdog 30,000 cycles
after the drain began at cycle 10,968, with records held as in seed 3. With
seed 116 the last phase held no record, so its own check failed::

    BENCH FAIL: cycle 10968: no record waited for its head group

The longest final drains of test=random on the fixed testbench are listed
below. Seeds 4 and 127 settle past the old limit, and the largest drain uses
a third of its new limit.

.. list-table::
   :header-rows: 1

   * - Seed
     - DMA jobs
     - Payload beats
     - Settled in (cycles)
     - Limit (cycles)
   * - 27
     - 1,771
     - 18,688
     - 32,614
     - 111,566
   * - 45
     - 2,081
     - 21,611
     - 35,162
     - 116,596
   * - 113
     - 1,512
     - 17,265
     - 39,389
     - 125,172
   * - 4
     - 2,354
     - 26,959
     - 43,586
     - 135,355
   * - 127
     - 1,912
     - 23,202
     - 49,462
     - 146,282

The longest run ended at cycle 78,265, well inside the testbench's watchdog
of 200,000 cycles.

Planted faults
--------------

The directed case was run on two scratch copies of the RTL, which were not
kept. With the opener stall of the record append tied low, so that the held
record is let through, test=sameconn failed::

    BENCH FAIL: cycle 11395: more than one append taken behind a record that waits for its head group
    BENCH FAIL: cycle 11397: rec_ready high while a record of conn 2 waits for its head group

These are the testbench's own hold checks. With them switched off in a
scratch copy of the testbench, the directed case failed on its own::

    BENCH FAIL: cycle 12389: 3 appends taken with a record held for its head group
    BENCH FAIL: cycle 12389: rec_ready high in 980 cycles while a record waits for una to leave its group

With the release path given a request of its own, carrying the completion's
end as ``una``, at the fourth completion append of connection 2 (which the
case makes during the hold), test=sameconn failed with ``+keep_going``::

    BENCH FAIL: cycle 11410: completion conn 2 cookie 00000000003100 end ad2e4ce4 released before una covered it
    BENCH FAIL: cycle 12399: cpl_valid high in 4 cycles with no ACK since the hold began
    BENCH FAIL: cycle 12462: completions released by the ACK that ends the hold: 4, expected 1

Sign-off runs
-------------

The twelve runs of the sign-off list pass in the simulator and in Verilator,
and take 19.0 s in all in Verilator. test=sameconn takes 0.83 s there. The
sign-off command's design and bench checks pass (14 of 14 and 16 of 16
items).

Not changed or not run
----------------------

The spacing phases 4 and 8 of test=sameconn still run the sender at 32 FPDUs,
and test=random still draws 32 FPDUs in three of ten phases (186 of the 200
random runs had such a phase, and 50 ended with one). In these 400 runs the
testbench saw no record held outside the directed case, so those phases never
reached the hold, but they remain above the credit of the specification.

The seed runs were made in the simulator only, not in Verilator, and no seed
above 200 was run.
