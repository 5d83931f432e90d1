Release 1.3's RTL at 888 ps
===========================

The first run of the 1.125 GHz grade took release 1.3's function (the RTL
with both ECO patches, and a grade patch that only set the copy's period to
888 ps) through synthesis at 888 ps and the 1.x layout stages, in 1.3's core
and die with 1.3's pins and macro places. The grade's settings held only the
fixed core and the pins. It ran from ``make fast-classes`` and was repeated
from the committed files with that patch and those settings, to the same
figures, which the picture shows.

.. image:: img/fast_trial_1.png
   :width: 435

Synthesis gave 71,985 cells, 20,265 of them registers, with 5,075 SLVT cells
(7.1%), and estimated the clock missed by 33 ps from ``spare_valid`` to
``pay_ready``. Utilization was 56.00% at the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WHS (ps)
   * - placement, ideal clocks (reference only)
     - -179.5 (``scan_out[13]``)
     - -4,538
     - +20.0
   * - clock tree and its repair
     - -35.0
     - -170
     - -33.8, before hold repair
   * - global route and repair
     - -29.1
     - -195
     - +5.3
   * - routed, timing ECO, extracted
     - -41.1
     - -308
     - +8.0

After the tree and its repair, 18 endpoints failed, all in the framer's
payload input. The worst path by class at SS, from
``scripts/report_classes.tcl`` on the tree's database:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Worst path
   * - ``frm_ready`` into the spill clock gate
     - +36.3
     - ``frm_ready`` to ``u_framer.u_output.u_spill_gate`` enable
   * - payload in
     - -34.8
     - ``pay_first`` to ``u_framer.u_input.u_front_gate`` enable
   * - payload in, length queue
     - -16.6
     - ``pay_first`` to ``u_framer.u_input.queue_full``
   * - payload in, options request queue
     - -15.8
     - ``pay_first`` to ``u_framer.u_options.request_count[0]``
   * - ``pay_ready``
     - +10.9
     - ``ready_stage`` to ``pay_ready``
   * - U1 to U2 scoreboard loop
     - +13.2
     - ``c3_end_abs[41]`` to ``c4_block_end_le_range_end[8]``
   * - normalizer
     - +13.9
     - ``c1_sack_end[33]`` to ``c2_keep[1]``
   * - group comparators
     - +52.4
     - ``c4_una_new[0]`` to ``c5_at_una[5]``
   * - bank address and write data
     - +354.0
     - ``bank_data[2]`` to a bank's ``wd_in[2]``
   * - record comparators, sequence rebuild
     - +21.8
     - ``c6_target[0]`` to ``c8_seq[31]``
   * - fetch queue, ``fch_`` out
     - +25.0, +178.7
     - ``fch_ready`` to ``used[2]``, ``fch_seq[2]`` to its pin
   * - completions out
     - +40.5
     - ``read_ptr[1]`` to ``cpl_cookie[6]``
   * - record appends, ACK events in
     - +22.1, +64.4
     - ``rec_valid`` to ``rec_ready``'s register, ``ack_valid`` to ``c1_conn[7]``
   * - holdback
     - +12.6
     - ``u_queue.read_ptr[1]`` to ``u_engine.next_start[3]``
   * - framer CRC, marker
     - +13.2, +29.9
     - ``partial[108]`` to ``fine_state[18]``, options read data to ``marker_here``
   * - crossings, ``pclk`` to ``clk`` and back
     - +633.3, +707.7
     - command registers to ``u_exec``, options read result to ``u_regs``

The payload class missed at a clock gate. ``pay_first`` decides whether a beat
arrives, and the arrival opened the gates of the front and spare beat
registers, 1,024 flip-flops. A gate's clock pin sits above the leaf buffers,
151 ps into the tree against the registers' 294 ps mean, so the 550 ps input
budget left the gate about 118 ps, less its 47 ps setup::

       294.1  294.1   clock network delay (propagated)
       550.0  844.1 ^ input external delay
        54.8  914.8 ^ port_buffer_pay_first33483/Y (BUFx4_ASAP7_75t_R)
         3.9  997.1 ^ u_framer.u_input.u_front_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
       151.0 1039.0   clock network delay (propagated)
       -46.7  962.3   library setup time
                -34.8   slack (VIOLATED)

The length and options request counters took their next value through the
push from ``pay_valid`` and ``pay_first`` and the take, added and compared
after both. These were the classes that the RTL changes of the grade patch
take on (run fast_trial_2). Every other class met after the tree, and none
needed a macro to move.

The run was within the gate of -44 ps after the tree and repair, so it was
also routed. On the routed design the worst path was a payload data bit,
``pay_data[313]`` to ``beat_data[313]``, with two delay cells that hold repair
had put in after the port buffer (62 and 85 ps at SS). Its hold slack at FF
was 31 ps, so the cells were more than it needed. That is a fault of the
repair settings, taken on in runs fast_trial_2 to fast_trial_6.

Not run here: sign-off, the spare stage, scan shift and the own checks.
