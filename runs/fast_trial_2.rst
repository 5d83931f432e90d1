Grade RTL and repair settings
=============================

Runs fast_trial_2 to fast_trial_6 took the grade from the -41.1 ps of run
fast_trial_1 to a routed layout that met setup and hold in the layout's own
timing. Each run was ``make fast-classes`` on the commit's files of its
time, with one change at a time. Only the last layout was kept, which the
picture shows (fast_trial_6, before the spare stage).

.. image:: img/fast_trial_6.png
   :width: 435

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree and its repair (ps)
     - Routed, extracted (ps)
     - Worst path on the routed layout
   * - fast_trial_1
     - release 1.3's RTL
     - -35.0
     - -41.1, hold +8.0
     - ``pay_data[313]`` to ``beat_data[313]``
   * - fast_trial_2
     - payload gates and counters in the RTL; the ECO's hold repair pads
       only the ends that miss
     - -29.0
     - -44.3, TNS -1,163
     - ``pay_data[126]`` to ``beat_data[126]``, and ``frm_ready`` to the
       spill gate at -30.9
   * - fast_trial_3
     - the same on global routes, and setup repaired again after hold
     - -29.0
     - -36.0, TNS -74
     - ``pay_data[479]`` to ``beat_data[479]``
   * - fast_trial_4
     - the output register held by recirculation in the RTL; hold margin
       2 ps
     - -35.4
     - -40.3, TNS -45
     - ``pay_data[389]`` to ``beat_data[389]``
   * - fast_trial_5
     - two ECO rounds
     - -35.4
     - +0.2, hold +2.1, TNS 0
     - ``pay_valid`` to ``queue_count[3]``
   * - fast_trial_6
     - SLVT port buffers; the ECO aims 10 ps past zero
     - -14.7
     - +9.7, hold +2.1, TNS 0
     - ``pay_bytes[5]`` to ``beat_data[360]``

The RTL changes of the grade patch came first (fast_trial_2 and
fast_trial_4). The payload input's front and spare registers are gated from
registered terms alone, and ``pay_first`` and ``pay_valid`` reach only the
late select of the counters and the valid flags. The framer's output register
takes ``frm_ready`` as the select of a recirculation instead of a gate enable.
After the tree, the worst payload path moved from the front gate's enable
(-34.8 ps) to ``pay_valid`` into the length queue's count (-29.0 ps, then
-34.5 ps with the output change), and ``frm_ready`` into the spill gate went
from +33.3 ps to +61.0 ps.

On the routed layouts every remaining miss was a payload input bit with
delay cells from hold repair. In fast_trial_2, ``pay_data[126]`` carried three
HB1 cells behind a second port buffer, and its hold slack at FF was +57.5 ps
against the 2 ps that it needed::

        47.9  888.0 v port_buffer_pay_data_12643224/Y (BUFx4_ASAP7_75t_R)
        31.0  919.0 v port_buffer_pay_data_12643006/Y (HB1xp67_ASAP7_75t_R)
        54.6  980.5 v input343/Y (HB1xp67_ASAP7_75t_R)
        53.4 1033.9 v hold32189/Y (HB1xp67_ASAP7_75t_R)
                 -44.3   slack (VIOLATED)

Global routing's hold repair added 11,001 cells and took the setup slack of
its own estimate from +10.7 to -32.1 ps, and the repair kept slack in hand at
ends that met the margin. With ``-hold_missed_only`` and setup repaired again
after it (fast_trial_3), global routing ended at -20.8 ps and TNS -157 ps in
place of -32.1 and -1,848. The ECO's hold repair then padded 300 ends within
the 5 ps margin. The layout's fast corner carries the slow aging derate on
late cells, about 7 ps more hold than sign-off sees, so the grade keeps a
margin of 2 ps (fast_trial_4), and the ECO padded 187 ends.

In fast_trial_4 the ECO's own timing read no setup miss after its repairs,
and the next extraction read -40.3 ps at an HB3 cell (87.8 ps) that hold
repair had put on ``pay_data[389]``. The repair times the nets whose wires it
takes off from estimates, so the grade runs the ECO twice, the second time on
the new extraction (fast_trial_5), which met setup by 0.2 ps. The RVT port
buffer was 51 ps of the worst path, so the grade's ports take SLVT buffers,
and the ECO aims 10 ps past zero (fast_trial_6): global routing ended at
-4.5 ps and the routed layout at +9.7 ps setup and +2.1 ps hold, with no
failing end.

The worst path by class on fast_trial_6's routed layout (ps): ``frm_ready``
into the spill gate +62.5 (the clock gates' class), payload in +9.7, length
queue +9.7, options request queue +15.8, ``pay_ready`` +72.7, scoreboard loop
+57.6, normalizer +45.7, group comparators +87.3, record comparators +44.8,
fetch queue +65.8, ``fch_`` out +167.1, completions out +81.4, record appends
+112.5, ACK events +100.3, holdback +38.6, CRC +33.5, marker +75.4, framer
output +50.1. Synthesis of the grade's RTL gave 72,099 cells, 3,723 of them
SLVT (5.2%).

Not run in these trials: sign-off, which ran first on the layout with the
spare cells (run signoff_fast_1).
