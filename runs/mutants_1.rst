Surviving mutant of the whole sign-off runs
===========================================

The sign-off command's mutant check drew 30 mutants over all modules and 20
more in control logic. In runs signoff_1 and signoff_2 it caught 29 of the 30
and all 20. The survivor is the same in both runs:

.. code-block:: text

    survivor 3 (all): rtl/rtx_staging.v:24: u_framer.u_input.u_staging.count[0]
    inverted in 'count > 7'd1', in the logic of u_framer.u_input.u_staging.read

The line is the read-ahead condition of the payload staging buffer:

.. code-block:: verilog

    wire read = !push & (pop ? (count > 7'd1) : (!head_valid & (count != 7'd0)));

The mutant compares ``{count[6:1], !count[0]}`` with 1 instead of ``count``.
An unsigned 7-bit value is greater than 1 exactly when one of its bits 6 to 1
is set, and bit 0 takes no part in that. Inverting bit 0 therefore leaves the
comparison, and with it ``read``, equal for each of the 128 values of
``count``:

.. list-table::
   :header-rows: 1

   * - ``count``
     - ``count > 1``
     - ``{count[6:1], !count[0]} > 1``
   * - 0
     - 0
     - 0 (1 > 1)
   * - 1
     - 0
     - 0 (0 > 1)
   * - 2k or 2k + 1, k from 1 to 63
     - 1
     - 1

The mutated comparison computes the same function of the same register in
every cycle, so the block's state and outputs are equal for every input
sequence and no test can tell the mutant apart from the design. The mutant is
equivalent, and no test was added for it. The mutant check does not try to
prove equivalence, so it counts the survivor as a miss (0 others proved
equivalent), and its figure stays 96.7%.
