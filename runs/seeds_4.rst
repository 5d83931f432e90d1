Testbench runs of ECO 2, seeds 1 to 200
=======================================

ECO 2 adds bit 2 ``overrun`` to the ``CMD`` read and moves ``ID`` to
0x52545802. The testbench now checks bit 2 in every ``CMD`` read against the
model's flag, which the model sets only when a completion waits at the
holdback because its ring holds eight unreleased completions, clears at a
core reset and keeps through an APB reset. test=random reads ``CMD`` after
each of its seven phases and at its end, and test=sameconn after each
spacing, after the ring at the credit and at its end. These reads must show
the flag clear, and the model must not have seen a full ring, since both
runs keep every completion credit. Reads that complete in the first six
``pclk`` periods of a core reset may see the flag either way.

The runs were made on the release 1.3 sources, the 1.0 RTL, model and
testbench with the ECO 1 patch and then the ECO 2 change applied.

Seed runs
---------

test=random and test=sameconn were run with seeds 1 to 200 each in
Verilator, with the bench built as the sign-off command builds it, 400 runs
in all. Six ran at a time, each with a five-minute limit. A run passed when
its last line was ``BENCH PASS`` and it printed no ``BENCH FAIL``, as in
``make sim``. The bench was built once, and each run was one command with
its test and seed, started six at a time by ``xargs -P 6``::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -j 4 --top-module rtx_tb -Mdir verilator -o rtx_tb -f rtx_tb.f
    timeout 300 ./rtx_tb +test=random +seed=17 +period_ns=1.0 > logs/random_17.log 2>&1

The file list ``rtx_tb.f`` holds the same files as the one that ``make
sim`` writes for a patched copy. A test=random run took 1.9 to 6.8 s and a test=sameconn run 0.8 to
1.4 s, and the 400 runs took 2 min 13 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Failed, ECO 1 (seeds_3)
     - Failed, ECO 2
   * - test=random
     - 1 to 200
     - none
     - none
   * - test=sameconn
     - 1 to 200
     - none
     - none

No run set the flag or took a completion while eight of its connection's
completions were unreleased. Every run ended with this line::

    overrun flag set 0 times, 0 completions may have found a full ring, 0 of 1269 CMD reads set

The 400 runs checked 283,643 ``CMD`` reads, 1,117 to 1,811 in each
test=random run and 18 in each test=sameconn run, and all read the flag
clear. The longest run was test=random with seed 110, which ended at cycle
82,383, and its final drain used 34% of its limit, the largest share of any
run.

The added ``CMD`` reads change the number of idle APB cycles, whose bus
values the bench draws from the random sequence, so the seeds do not repeat
the traffic of run seeds_3.

Sign-off runs
-------------

The twelve runs of the sign-off list pass in the simulator and in
Verilator on the release 1.3 sources, with ``ack_to_fetch_cycles`` 9 and
``ack_interval_cycles`` 2.000. The four-state reset check passes, and now
also reads ``CMD`` after each core reset and requires bit 2 known and clear.

.. list-table::
   :header-rows: 1

   * - Sources
     - Verilator, all twelve runs
     - Simulator, all twelve runs
   * - ECO 1 (release 1.2)
     - 22.6 s
     - not run
   * - ECO 2 (release 1.3)
     - 23.7 s
     - 21.6 s

The directed cases of ECO 2 run as phases of test=directed (``id_value``,
``legal_eight``) and test=apb_reset (``overrun_flag``,
``overrun_fast_sync``). The two cases of test=apb_reset take the ninth
completion at two phases of ``pclk``, and the flag reads set at the fourth
and the third ``pclk`` edge after the transfer::

    [528] overrun: first pclk edge 0.8 ns after the transfer, CMD first reads overrun 1 at edge 4
    [2258] overrun: first pclk edge 9.8 ns after the transfer, CMD first reads overrun 1 at edge 3

Not run
-------

The seed runs were made in Verilator only, not in the simulator, and no
seed above 200 was run. The sign-off command's checks were not run on the
ECO 2 configuration.
