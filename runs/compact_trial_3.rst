Compact outline, trial 3: SLVT port buffers and the ECO's margin
================================================================

With the synchronizer stages together and the gap between the banks and the
tables at 40% (trial 2), the first full pass met setup by only 1.1 ps after
the routed timing ECO, on a payload input bit into the framer's beat register
(``pay_data[500]`` to ``u_framer.u_input.beat_data[500]``, +0.8 ps at SS on
the finished layout). On that path the RVT port buffer took 47.1 ps, and two
hold delay cells 186.5 ps, which the fast corner's hold needs. The ECO aims at
zero setup slack by its own estimates. This trial took release 2.0's answers
to the same class: SLVT port buffers, and an ECO aiming 10 ps past zero in two
rounds, each on a new extraction. It ran the whole layout with the spares from
``make compact-final compact-classes`` at 8 threads.

.. image:: img/compact_trial_3.png
   :width: 390

The picture is the placement density of the trial.

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Setup WNS (ps)
     - Hold WHS (ps)
   * - placement, ideal clocks (reference only)
     - -161.0, TNS -4,999
     - 
   * - clock tree and its repair
     - +27.7, TNS 0
     - -39.4, before hold repair
   * - global route and repair
     - +28.3
     - +5.4
   * - routed, two ECO rounds
     - +41.0
     - +9.0
   * - with the spare cells
     - +41.0
     - +9.0

The first global routes overflowed 9,327 tracks on 5,273 gcell edges, and
the router's rounds left 1 track of the adjusted capacity on 1 edge, none
short of tracks, with an empty report. The ``clk`` tree had 247.4 to 289.1 ps
latency and 41.7 ps skew. On the finished layout every class met at SS by
40 ps or more (``scripts/report_classes.tcl`` on ``6_final``): payload in
+40.6 ps, record comparators +46.4 ps, normalizer +48.6 ps, scoreboard loop
+54.8 ps, ``frm_ready`` into the spill gate +60.8 ps, framer CRC +61.1 ps, the
others above +67 ps. The settings take both changes.
