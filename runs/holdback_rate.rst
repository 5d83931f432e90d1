Completion release rate under the sustained workload
====================================================

The sustained workload (``test=workload``) offers an ACK event in every cycle
on 32 connections, with one completion for every FPDU, appends at 287 M/s,
payload at line rate and ``cpl_ready`` high. The specification requires one
accepted event every two cycles. The first measurement gave 4.403 cycles per
event.

The completion ring was written in even cycles and read by the release
engine only in odd cycles, and every queued release request needed at least
one ring read. Counting the demand of the window with an ideal holdback gave
6,808 release requests on non-empty rings (2,794 of them with an uncovered
head), 4,129 released completions and 3,744 walks that stop at an uncovered
entry: 10,667 reads against 8,000 odd cycles. The release queue then filled
and its room signal held ACK acceptance back.

The holdback now keeps the end of each ring's head completion in a register
array, drops a request whose ring is empty or whose head is not covered
before it queues, merges a request into the last queued one of the same
connection, and reads the ring in every cycle that no append writes it. The
release queue is 16 deep.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cycles per accepted event (``test=workload``)
     - 4.403
     - 2.000
   * - Instances after synthesis
     - 61,346
     - 72,345
   * - Placed WNS at SS with the grade
     - 0.0 ps
     - 0.0 ps (worst +19.7 ps)

The before figure was measured with a testbench that changed its inputs on
the falling clock edge. The project's clock-gate model can miss an enable
change in Verilator at that instant, which the testbench has since fixed by
driving 125 ps after the edge. The demand count above does not depend on it,
but the old holdback was not measured again with the corrected testbench.
