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

Instances by unit
-----------------

To find where the instances went, the RTL of commit ac76f1e (before the
redesign) and the frozen RTL were synthesized again with the synthesis script
and constraints of commit 78becf4 (``make synth``). The counts include the
13 macros, and the registers were counted in each netlist. The earlier
synthesis script gave 61,346 instances before the redesign, so the script
changes since then account for the difference to 60,924.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Registers before
     - Registers after
   * - ``u_holdback``
     - 10,771
     - 22,248
     - 2,697
     - 8,527
   * - ``u_framer``
     - 25,675
     - 25,378
     - 5,855
     - 5,855
   * - ``u_pipe``
     - 21,509
     - 21,367
     - 5,550
     - 5,550
   * - ``u_ctrl``
     - 726
     - 731
     - 293
     - 293
   * - Top level and reset synchronizers
     - 2,243
     - 2,621
     - 4
     - 4
   * - Total
     - 60,924
     - 72,345
     - 14,399
     - 20,229

In the redesigned holdback the head-end array (``u_holdback.u_ends``) is
7,301 instances with 5,376 registers, and the ring pointers
(``u_holdback.u_pointers``) 7,795 instances with 2,048 registers.
