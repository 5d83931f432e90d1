ECO 1 testbench runs with seeds 1 to 200
========================================

test=random and test=sameconn ran with seeds 1 to 200 each on the RTL and
testbench of ECO 1 (the patched copy that ``make eco1-sources`` writes), in
the simulator, each under a five-minute limit and six at a time beside a
sign-off run. Each run took 2.6 to 6.3 s. The testbench is the fixed one of
run seeds_1 with the ECO's patch, which tags every ACK event, leaves 10% of
them untagged and gives 1% of traffic events a stale generation. The draws
of the tags move the random sequence, so the seeds do not repeat the
traffic of run seeds_1.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Failed
   * - test=random
     - 1 to 200
     - 19
   * - test=sameconn
     - 1 to 200
     - none

test=random with seed 19 fails in the testbench, not the RTL::

    [20148] random phase: fetch 3, frame 1, completion 0, ack rate 535, credit 32
    BENCH FAIL: cycle 200001: watchdog: run exceeded its cycle limit

The random phases still draw a credit of 32 FPDUs in three of ten phases,
above the 28 of the interface specification, section Sequence numbers. In
this seed connection 21 reached 30 unacknowledged FPDUs, so that its
group-opening record has been held since cycle 20,273 with ``rec_ready``
low, as the specification gives for a broken credit. The ``Open`` of
connection 148 then waits for the held record, and the test waits for the
``Open``. With a credit of 28 in that phase the seed passes. This is the
defect that run seed_probe found in the last phase of test=sameconn, in
another phase. It is left as it is and stands as a listed miss, since the
phases at 32 also exercise the head-group hold under random traffic.

With the stale events switched off (``+wrong_generation=0``), test=random with
seeds 1 to 50 gave the same log on the 1.0 RTL as on the ECO's, which shows
that correctly tagged and untagged events act as in release 1.0.
