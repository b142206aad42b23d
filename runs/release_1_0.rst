release-1.0
===========

The release build of both levels from an empty build folder, in a clean clone of
52d04e5 (the flow of slice-route-9 and top-route-10, with the slice's repeater
spacing of 3abe074 taken out again). The clone's ``build`` was a link to a new,
empty folder. Slice at 8 threads, top at 12.

What was run, in order:

#. ``make signoff SIGNOFF_FLAGS="--record --release" SLICE_SIGNOFF_JOBS=6
   TOP_SIGNOFF_JOBS=12`` from 10:35 UTC. It built the slice from synthesis to its
   GDS and views (65 minutes) and started the top's flow. The slice's ``signoff
   run`` stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
   with the record; write it in a run of your own``, since ``--record`` and
   ``--release`` can't be given together, so nothing was judged by it. The
   recipe's shell was then stopped so that the same error would not end the top's
   sign-off, and its ``make final-top`` went on to the top's GDS.
#. ``make signoff-slice SIGNOFF_FLAGS=--release SLICE_SIGNOFF_JOBS=6`` beside the
   top's flow (24 minutes): **SIGNOFF PASS rga_slice** under the release bars.
#. Once ``final-top`` had ended, the recipe's last line, ``make -k signoff-top
   targets scan-flush-slice scan-flush-top reset-x flat-timing clock-ir ir-drop
   SIGNOFF_FLAGS=--release TOP_SIGNOFF_JOBS=12``.
#. The clone was brought forward to c960f63, which changes the hand-off's SDC
   read-back compare, the bump table generator and documents but no input of a
   flow stage, and ``make handoff`` and ``make integration-tables
   INTEGRATION_RUN=release-1.0`` ran there. The whole-die picture came from
   ``flow/scripts/congestion_map.py`` at f5731e0 with the arguments of ``make
   density-top``, on this build's DEF files.

The release runs compare their figures with ``runs/signoff.csv``, which holds the
recorded runs of slice-route-9 and top-route-10 (``record`` passes within 2%).

Same databases as slice-route-9 and top-route-10
------------------------------------------------

Every stage of the slice wrote the same database as in slice-route-9's folder
(SHA-256 of each ``.odb`` from the floorplan to ``final.odb``, and of the LEF,
the three timing views, the DEF and the netlist). The GDS files differ only in the
library and structure dates of their headers: with those bytes set to zero both
hash the same (8,211,993 records). At the top, the databases of synthesis,
floorplan, placement and clock tree are byte-equal as well. From global route on
the files differ in their bytes while the stage logs are equal line for line apart
from run times and memory (global route and detailed route), and the top's final
GDS, with its dates set to zero, hashes the same as top-route-10's (24,611,013
records). The release's figures are those of top-route-10.

Results
-------

.. code-block:: text

   SIGNOFF PASS rga_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rga_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true``. The figures are those of slice-route-9 and
top-route-10:

.. list-table::
   :header-rows: 1

   * - figure
     - rga_slice
     - rga_top
   * - setup at SS (ps)
     - +28.3
     - +24.9
   * - hold at FF (ps)
     - +10.9
     - +11.9
   * - IR drop, worse rail
     - 0.165% (1.15 mV)
     - 1.169% (8.18 mV)
   * - die (um^2)
     - 23,519
     - 194,970
   * - virus power (mW)
     - 71.8
     - 446.1
   * - placed cells
     - 44,095
     - 32,303
   * - lines, branches covered
     - 100%, 100%
     - 99.6%, 97.1%
   * - mutants caught, all and control
     - 90%, 80%
     - 96.7%, 95%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own checks, ``make -k`` after the top's run, all PASS:

.. code-block:: text

   PASS slice utilization 54.6% within 1 points of the specification's 54%
   PASS SLVT share of the whole design (6 slices) 10.6% (31384 of 296873 cells), limit 32%
   PASS widest top channel 10.03 um, limit 12 um
   SCAN 35093 scan flops, 35093 on 28 chains
   SCAN FLUSH PASS
   RESET-X PASS
   PASS insertion delay at SS: 521.6 ps at mbist_fail_bits[47]_reg/CLK, limit 600 ps
   PASS skew at SS: 72.6 ps (449.1 to 521.6 ps over 35097 registers), limit 100 ps
   PASS worst clock cell on VSS g_slice[0].u_slice/clkbuf_macro_7 (BUFx8_ASAP7_75t_SL): 9.33 mV, ...
   PASS worst instance on VSS at 1.25 x virus power: g_slice[0].u_slice/FILLER_139_1766, 11.67 mV ...
   PASS worst clock buffer or gate on VSS at 1.25 x virus power: g_slice[0].u_slice/clkbuf_macro_7, 11.67 mV ...

The IR maps at 1.25 times virus power, each bin's worse rail, are
``release_1_0_ir125_slice.png`` (0 to 1.44 mV), ``release_1_0_ir125_top.png`` and
``release_1_0_ir125_block.png`` (0 to 21.0 mV, the specification's limit), written by
``make ir-drop``:

.. code-block:: text

   MAPS slice at 1.25 x virus power: worst 1.39 mV on VDD, 1.44 mV on VSS, limit 21.0 mV
   MAPS top at 1.25 x virus power: worst 9.93 mV on VDD, 10.23 mV on VSS, limit 21.0 mV
   MAPS block at 1.25 x virus power: worst 11.32 mV on VDD, 11.67 mV on VSS, limit 21.0 mV

``make handoff`` then took 3.1 minutes. Its four mode SDC files read back with the
same slack on every listed path (1,679 and 2,697 paths at the top, 1,498 and 2,386
in the slice). Every file that it gathered equals the one gathered from
top-route-10's build, apart from the dates in the GDS and SPEF headers, the
paths and run times in the workload log, and the bytes of the top's database
(``rga_top.odb``), as above. The tables in doc/generated were written
again from this build, and only their run name changed. The whole-die wiring
picture ``release_1_0.png`` shows the routed wires of the top and of the six
slices against their tracks.

Not run in this release: a capture pattern through the scan chains, DRC of the
top outside the 396 windows that signoff samples, and a sign-off of the
slice-wire-trial flow.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - note
   * - slice, synthesis to views and picture
     - 65 minutes
     - 8 threads; detailed route 21.9, ECO rounds 13.1 and 13.4
   * - slice ``signoff run --release``
     - 23.8 minutes
     - 6 jobs, beside the top's flow
   * - top, synthesis to GDS
     - 128 minutes
     - 12 threads, beside the slice's sign-off and a trial at 4 threads;
       global route 17.2, detailed route 43.7, ECO rounds 29.3 and 27.0
   * - top ``signoff run --release``
     - 51.6 minutes
     - 12 jobs
   * - own checks
     - 12.6 minutes
     - targets, scan flush, reset, flat timing, clock IR, IR at 1.25 times
   * - ``make handoff``
     - 3.1 minutes
     - 2 threads a session, 3 jobs
   * - CI (``.ci/run`` on a clean clone, empty HOME)
     - 684.7 s (11.4 minutes)
     - at f5731e0 on this machine with nothing else running
