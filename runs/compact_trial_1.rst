Compact outline, trial 1: the 1.x columns in a core of 1.28
==========================================================

The first floorplan trial of release 3.0 took release 1.3's synthesized
netlist (ECO 2's patched copy, 72,246 cells) through the 1.x stages in a core
sized from 65% utilization, up to global routing, and reported the worst
path of each class after the clock tree and its repair. It ran from ``make
compact-trial`` with the compact settings as committed with this record, at
4 threads beside a sign-off run (``LAYOUT_THREADS=4``), with the pin order
read from the 1.0 floorplan, whose pins release 1.3 keeps. ``make
compact-congestion`` drew the congestion map.

.. image:: img/compact_trial_1.png
   :width: 390

.. image:: img/compact_trial_1_congestion.png
   :width: 390

The first picture is the placement density over the macros, the second the
congestion of the open tool's own global routes of the same placement (its
routes are close to the router's, not the same).

Arrangement
-----------

At 1.15, the ratio of 1.x, the core would be 276.5 um tall and leave about
11 um between the record banks and the table pairs. At 1.28 the core is
227.664 x 291.330 um and the die 231.984 x 295.650 um, 68,586 um² against
the goal of 68,800 um², with 65.03% utilization at the floorplan. The
macros keep the 1.x columns: table pairs flush north-west, record banks over
the south band, staging macros east of the banks, completion ring flush
north-east, options between the coarse index and the ring. The east strip
is 10 um instead of 16 um, because the options channel was 15.56 um against
its rule of 16.3 um at a ratio of 1.29 with the 1.x strip. The room between
stacked macros is 29.9 um between banks and tables (36.4 um in 1.x) and
18.3 um between the staging macros and the ring (24.8 um in 1.x).

Pins were written in 1.3's order on the stretches of the specification's
section Pins; the floorplan check held all four edges to the order, every
pin to its layer, shape, inset and track, and the closest two pins to 3
tracks, and failed its planted faults, a swap of two neighbouring ACK pins
and a core one database unit wider among them (``make
compact-pnr-check-case``: all ten checks failed on their faults).

Timing and routing
------------------

At SS with OCV, aging and uncertainty, scan flops and clock gates in:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WHS (ps)
   * - placement, ideal clocks (reference only)
     - -111.1
     - -1,077
     - 
   * - clock tree and its repair
     - +11.0
     - 0
     - -36.2, before hold repair
   * - global route and repair
     - +8.2
     - 0
     - +4.2

The ``clk`` tree has 246.4 to 286.8 ps latency (40.4 ps skew) and 1,477
buffers, ``pclk`` 112.7 to 121.2 ps. The first global routes overflowed
13,129 tracks on 7,536 gcell edges, about twice the 6,333 of release 1.0's
layout, and the router's rounds brought that to 2 tracks of the adjusted
capacity on 2 edges with no edge short of tracks, so the congestion report
stayed empty: no overflow. The map shows the most use between the banks and
the tables, where the lookup stages sit, and over the framer east of the
staging macros.

The worst path of each class after the tree and its repair
(``scripts/report_classes.tcl`` on ``4_cts``):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Worst path
   * - ``frm_ready`` into the spill clock gate
     - +64.6
     - ``frm_ready`` to ``u_framer.u_output.u_spill_gate`` enable
   * - payload in
     - +44.6
     - ``pay_first`` to ``u_framer.u_input.queue_count[3]``
   * - ``pay_ready``
     - +115.4
     - ``u_framer.u_input.spare_valid`` to ``pay_ready``
   * - U1 to U2 scoreboard loop
     - +50.5
     - ``c3_word[93]`` to ``c4_block_end_le_range_end[4]``
   * - normalizer
     - +36.9
     - ``c2_end_offset[41]`` to ``c3_start_final[1]``
   * - group comparators
     - +67.0
     - ``c4_una_new[10]`` to ``c5_at_una[0]``
   * - bank address and write data
     - +433.3
     - ``bank_data[32]`` to bank 0's ``wd_in[32]``
   * - record comparators
     - +32.6
     - bank 0's ``rd_out[1]`` to ``c8_found``
   * - fetch queue
     - +12.1
     - ``fch_ready`` to ``u_pipe.u_fetch.ring_count[2]``
   * - fetch request out
     - +245.1
     - ``u_pipe.u_fetch.fch_conn[2]`` to ``fch_conn[2]``
   * - completion out
     - +58.8
     - ``u_holdback.u_out.read_ptr[0]`` to ``cpl_conn[0]``
   * - record append in
     - +96.2
     - ``rec_valid`` to ``u_pipe.u_append.rec_ready``
   * - ACK in
     - +165.4
     - ``ack_valid`` to ``u_pipe.c1_valid``
   * - holdback
     - +50.2
     - ``u_holdback.u_queue.read_ptr[1]`` to ``u_holdback.u_engine.next_start[2]``
   * - framer CRC
     - +38.4
     - ``u_framer.u_input.queue[0][1]`` to ``u_framer.u_crc.partial_data``
   * - framer marker
     - +48.4
     - ``u_framer.u_marker.remaining[5]`` to ``final_beat``
   * - framer output
     - +92.5
     - ``u_framer.u_crc.read_pointer[1]`` to ``u_framer.u_output.frm_data[491]``
   * - framer options
     - +51.7
     - ``pay_first`` to ``u_framer.u_options.request_count[3]``
   * - clock gate enables
     - +48.7
     - ``pay_first`` to ``u_framer.u_input.u_spare_gate`` enable
   * - APB to core, core to APB
     - +653.1, +843.6
     - the command and options-read crossings

Every class met at SS after the tree and repair, the worst the fetch
queue's ``fch_ready`` input at +12.1 ps, and global routing left no
overflow, so the arrangement passed the gate for routing (no overflow, worst
slack within -50 ps) and the full pass ran as run compact_1 with the same
settings at 8 threads. No second arrangement, density or logic attempt was
needed for 65%.
