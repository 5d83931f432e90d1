Placement of the full RTL
=========================

The first placement of the full RTL (``HOLES`` = 3, 61,346 instances after
synthesis) on the planned floorplan, with ``make place``. The core is 250.45
by 287.82 um (height over width 1.149), at 56.02% utilization at the
floorplan and 58% after placement. Every macro is in its planned region in R0
or MY, and the floorplan check passes its eight checks. The sixteen chains
hold 115 flops on ``pclk`` and 959 or 960 each on ``clk``.

.. image:: img/placement_2.png
   :width: 436

Setup missed the clock by 62.2 ps (TNS -222 ps, 16 endpoints). The paths fell
into two causes:

- ``pay_valid`` arrives 550 ps into the cycle and drove the write enables of
  331 queue flops and, through a chain of four full adders, the
  ``pay_ready`` register (-62.2 ps).
- The record comparators of the lookup fed the fetch queue's occupancy
  counter in the same cycle, across about 200 um between the scoreboard and
  the ``fch_`` pins (-43.1 ps).

::

     550.0  550.0 ^ input external delay
      ...
      47.3  924.1 v u_framer._4315_/SN (FAx1_ASAP7_75t_SL)
      10.1 1004.0 ^ u_framer.u_input.pay_ready$_DFF_P_/D
                   -62.2   slack (VIOLATED)

The fixes were all in the RTL, with the ports unchanged cycle for cycle. The
payload queues now write their free slot in every cycle, counts choose
between precomputed values, and ``pay_ready`` is the AND of four registered
flags. The record compares moved to the bank-data cycle. Four paths that came
within 5 ps in later runs were also shortened: the group select (one-hot),
the hole comparators (halves side by side), the CRC rewind (one matrix on the
state path) and the replay encoder (one-hot mask).

.. list-table::
   :header-rows: 1

   * - Figure
     - placement_1
     - placement_2
   * - WNS (ps)
     - -62.2
     - 0.0 (worst +2.4)
   * - TNS (ps)
     - -222.0
     - 0.0
   * - Endpoints below +20 ps
     - 346
     - 2
   * - Worst hold (ps)
     - +16.3
     - +20.2
   * - Design area (um^2)
     - 41,580
     - 41,592

The two endpoints left below +20 ps are the SACK window check into
``c2_keep`` (+2.4 ps) and the bank data into the rebuilt sequence (+17.6 ps).
Placement moves slack by about 20 ps from run to run, so both stay on the
watch list for the clock tree stage. Shift mode, the clock tree, routing and
static IR drop were not run here.
