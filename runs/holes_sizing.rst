HOLES sizing at the first synthesis
===================================

The specification sets ``HOLES`` after the first synthesis, within 3 to 5, to
bring the instance count nearest 50,000. The full RTL was synthesized at each
value with the project's synthesis script, slow corner, LVT and SLVT, 4
threads. Counts are instances of the synthesized netlist, before scan, taps,
the clock tree and repair buffers.

.. list-table::
   :header-rows: 1

   * - HOLES
     - Instances
     - Registers
     - Area (um^2, macros included)
   * - 3
     - 61,346
     - 14,510
     - 38,579
   * - 4
     - 61,761
     - 14,608
     - 38,728
   * - 5
     - 65,579
     - 14,706
     - 39,155

``HOLES`` = 3 comes nearest, so it is the release value. The count is 23%
above the plan's estimate because the framer alone takes about 25,000
instances (the 512-bit shifter, the CRC32c tree and the staging control),
against the plan's assumption of about 9,000 um^2 of standard cells for the
whole block. The scoreboard word is 32 + 120 + 3 + 3 + 10 = 168 of its 256
bits at ``HOLES`` = 3.
