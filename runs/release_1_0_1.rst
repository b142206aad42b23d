release-1.0.1
=============

Release 1.0.1 keeps the layouts of release 1.0 and brings in the readout rule
of the testbench (run record readout-rate-rule), the ``aborts`` readouts that
catch the top's last two mutants, the cause of the slice's ``beat_valid`` gap
(run record slice-beat-valid) and corrected clock tree figures in the hand-off's
timing views. The build folder of release 1.0 was gone, so its databases were
built again from a clean clone of ``v1.0`` (aa39542) into an empty folder, at
the default thread counts (8 for the slice, 12 for the top).

This record covers the part that ran. The top's flow reached its GDS at 03:29
UTC after 240 minutes. Its release sign-off, which took 52 minutes at 12 jobs in
release 1.0 and would take about twice that here, was not started, since it
could not have ended within the session. The own checks, ``make handoff`` with
the view check and the tag are still to come.

What was run
------------

#. ``make final-slice`` in the ``v1.0`` clone from 21:38 UTC (113.8 minutes),
   then ``make final-top`` from 23:29 UTC.
#. ``signoff run signoff/rga_slice.toml -j 4 --release --out
   build/signoff/rga_slice`` from a clean clone of d4aecdd on the same build
   folder (47.6 minutes, beside the top's flow). d4aecdd changes the bench, its
   cases, the model's case generator and documents against ``v1.0``, and no input
   of a flow stage.
#. ``signoff run signoff/rga_top.toml --only lock,design,bench,coverage,mutants
   -j 3 --out build/signoff/fn_top_101`` on 2034a64, the top's bench with the
   readout rule and the new ``aborts`` readouts together.

Slice
-----

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2847 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=35661 die_area_um2=23519 core_area_um2=22861 cell_area_um2=5751.8
     wire_length_um=2.5561e+05 power_mw=71.792 period_ns=1 setup_slack_ns=0.028334
     hold_slack_ns=0.010917 timed_endpoints=27237 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rga_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``"release": true``, and every figure equals release 1.0's
(setup +28.3 ps, hold +10.9 ps, cell area, wire length and virus power to the
digit), so the rebuilt slice is taken to be release 1.0's. The bench passes its
twelve runs on the RTL and both netlists with the readout rule in force, and the
mutants stay at 27 of 30 and 16 of 20 in control logic, the same seven survivors.
The old databases could not be compared byte for byte, since they were gone.

Top
---

The top's stages ran without error as far as they went, but slower: global
route took 24.1 minutes and detailed route 87.4, against 17.2 and 43.7 in
release 1.0, and the slice's detailed route 40.3 minutes against 21.9. The
machine ran the same stages about twice as slowly, so the top's flow and its
sign-off (about 52 minutes at 12 jobs in release 1.0) could not both end within
the session.

The top's bench, coverage and mutants on the RTL (``fn_top_101``, 11.9 minutes)
pass with the readout rule and readouts 49 and 50 of ``aborts`` together: 16 of
16 bench items, 99.6% of lines and 97.1% of branches as before, and 30 of 30
mutants caught, 20 of 20 in control logic (one set aside by rule), against 29
and 19 in release 1.0. The netlist runs of the top's bench (gatesim) wait for
its release sign-off.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - note
   * - slice, synthesis to views and picture
     - 113.8 minutes
     - 8 threads, beside two function runs at 3 jobs and a CI run; detailed
       route 40.3, ECO rounds 25.4 and 23.5
   * - slice ``signoff run --release``
     - 47.6 minutes
     - 4 jobs (the default), beside the top's flow
   * - top, synthesis to detailed route
     - 123 minutes
     - 12 threads; global route 24.1, detailed route 87.4
   * - top, ECO rounds
     - 53.5 and 55.4 minutes
     - against 29.3 and 27.0 in release 1.0
   * - top, synthesis to GDS
     - 239.6 minutes
     - against 128 in release 1.0; the flow's last stage reads setup +30.91 ps
       and hold +11.89 ps with no cell swapped

The top's rebuilt ``final.odb`` served the timing view work (run record
views-clock-tree): its corrected views came within 2.0 ps of flat arrivals at
every corner, timed from the flow's netlists with each view session's SPEF.

Not run: the top's release sign-off and own checks on the rebuilt databases,
``make handoff`` itself with the timing view check on sign-off's netlists and
SPEF, and the tag ``v1.0.1``.
