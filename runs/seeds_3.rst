Testbench runs at the credit of 28 FPDUs, seeds 1 to 200
=========================================================

Run seeds_2 found that test=random with seed 19 fails on ECO 1 because one
of its random phases ran the sender at a credit of 32 FPDUs, above the 28 of
the interface specification, section Sequence numbers. The random phases
drew 32 in three of ten phases, and the spacing phases of test=sameconn
alternated between 28 and 32. Every random and sameconn phase now runs at
28 FPDUs, and the note of each random phase still prints the credit. The
broken credit is exercised only by the directed case ``broken_credit_hold``
at the end of test=sameconn, which is unchanged. The RTL is unchanged.

The ECO's patch was made again on the changed testbench. The old patch was
applied to a copy of the old sources, the same change was made in that
copy, and the copy was compared with the new 1.0 sources by ``git diff``,
which gives the old patch byte for byte when run on the old sources. Only
the index line and the line numbers of the three hunks of the test file
moved, and the RTL and model hunks are as they were. The patch sets no
credit of its own. The random phase no longer draws its credit, so the
random sequence moves and the seeds do not repeat the traffic of runs
seeds_1 and seeds_2.

Seed runs
---------

test=random and test=sameconn were run with seeds 1 to 200 each in the
simulator, on the 1.0 RTL and on the patched copy of ECO 1 that ``make
eco1-sources`` writes, 800 runs in all. Each run had a five-minute limit,
and three ran at a time, since each simulator process keeps two threads
busy and the runs were held to six threads. A run passed when its last line
was ``BENCH PASS`` and it printed no ``BENCH FAIL``, as in ``make sim``.
Each run took 1.5 to 3.9 s, and the 800 runs took 9 min 24 s. The columns
of runs seeds_1 and seeds_2 were made with the testbench before this change.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Failed, 1.0 RTL (seeds_1)
     - Failed, 1.0 RTL
     - Failed, ECO 1 (seeds_2)
     - Failed, ECO 1
   * - test=random
     - 1 to 200
     - none
     - none
     - 19
     - none
   * - test=sameconn
     - 1 to 200
     - none
     - none
     - none
     - none

test=random with seed 19 now passes on ECO 1. It is the longest of these
runs in cycles, with the largest final drain::

    [20148] random phase: fetch 0, frame 2, completion 1, ack rate 576, credit 28
    [28678] drain: 3116 DMA jobs with 42592 payload beats queued, limit 185169 cycles
    [96384] drain: settled in 67706 cycles
    BENCH PASS

Its phases differ from those of run seeds_2, because the credit draw is
gone. A scratch copy of the ECO's testbench that still made the draw and
discarded it repeated the first six phases of run seeds_2 at 28 FPDUs, and
seed 19 passed there too::

    [20148] random phase: fetch 3, frame 1, completion 0, ack rate 535, credit 28
    [67928] drain: settled in 39150 cycles
    BENCH PASS

The ECO's testbench before the change, patched again from the old sources,
still fails seed 19 as in run seeds_2, with the phase at cycle 20,148 at
credit 32 and the watchdog at cycle 200,001.

Each of the 1,400 random phases of each RTL printed a credit of 28. No
random run held a record, and every sameconn run held exactly one, in the
directed case, which passed its own check::

    [12399] broken credit: record held for 1000 cycles with rec_ready low and no completion released

The largest final drain used 37% of its limit, and the longest run ended at
cycle 96,389, inside the watchdog of 200,000 cycles.

Sign-off runs
-------------

The twelve runs of the sign-off list pass in the simulator and in Verilator,
on the 1.0 sources and on the ECO's copy, with the figures recorded for
both configurations (``ack_to_fetch_cycles`` 9, ``ack_interval_cycles``
2.000). The sign-off command's lock, design and bench checks of the ECO's
configuration pass (2 of 2, 14 of 14 and 16 of 16 items), and the command
reports SIGNOFF PARTIAL because its other checks were not run::

    PASS  bench        16 of 16 items passed, 55 s
    SIGNOFF PARTIAL rangiora_rtx_eco1 (not signed off): 3 passed; not run: coverage, mutants, ...

Not changed or not run
----------------------

No random or sameconn phase reaches the hold of a record that opens the
head group any more. The hold is now exercised only by directed cases:
``broken_credit_hold`` in test=sameconn, the wrap of every record ring in
test=timeout, and the stale timeout on a held record in the ECO's
test=review.

The seed runs were made in the simulator only, not in Verilator, and no seed
above 200 was run.
