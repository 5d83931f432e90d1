Testbench runs with other seeds
===============================

The sign-off command runs test=random with seeds 1 and 2 and test=sameconn
with its default seed. The same runs were made with other seeds in the
simulator, each under a five-minute time limit, on the testbench of
commit c6a4433. Each took 3 to 5 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Failed
   * - test=random
     - 3 to 60
     - 4
   * - test=sameconn
     - 1 to 60
     - 3, 14, 50, 52

Neither failure comes from the RTL.

test=random, seed 4::

    BENCH FAIL: cycle 68738: bench did not settle: 0 fetches, 1 frames, 187 DMA jobs, 0 releases pending

Every phase ran at the credit of 28 FPDUs. The testbench's DMA model takes
every fetch and returns payload with gaps of its own, so its backlog grows
while traffic runs. When the final drain began at cycle 28,738 it held 2,354
jobs (about 25,000 payload beats). The block was not the bottleneck: in
cycles 40,000 to 41,000 there were 636 payload and 620 framed beats,
``pay_ready`` was low in 4 cycles and ``frm_ready`` high throughout. The
drain's limit of 40,000 cycles ran out with 187 jobs still streaming. With a
limit of 80,000 cycles the run settled at cycle 72,329 with all 2,905 frames
matched. Seeds 27 and 45 pass but end within about 7,000 cycles of the limit.

test=sameconn, seeds 3, 14, 50 and 52: the last phase raises the testbench's
credit to 32 FPDUs, above the 28 of the interface specification, section
Record and completion appends. With seed 3, connection 0 reached 29
unacknowledged FPDUs with ``una`` in slot 31. The record of the 30th went to
slot 28, which opens group 7 while group 7 still holds the head, so the
record was held (``rtl/rtx_rec_append.v``, the opener stall), and
``rec_ready`` stayed low from cycle 10,923. The phase then stopped sending
events, so ``una`` could not leave group 7 and the watchdog fired at cycle
40,988. This is the behaviour that the specification, section Sequence space
and credits, gives for a broken credit.

A change of the testbench that waits for the held appends before the drain,
and gives the drain 80,000 cycles, passed test=sameconn with seeds 1 to 60 and
test=random with seeds 1, 2, 4, 27 and 45. It was not applied, so that the
testbench stays the one of the release's sign-off, and these runs stand as
listed misses.
