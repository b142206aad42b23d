release-1.1
===========

Release 1.1 brings in the repairs of design review R26 to R29: the ingress takes
no beat at the two edges after a header that cuts a group short (ad18771), the
TAP latches its update registers on the falling ``tck`` edge and the BIST fail
bits and the STATUS snapshot stay whole across ``rst_n`` (a1a979a), and the top's
timing views keep the setup of ``scan_in`` (8934ec2). The slice's RTL,
constraints and flow are unchanged since release 1.0, so its layout was built
again from them, and the top was laid out anew on it. The build folder of
release 1.0 was gone, and both levels were built into an empty folder at the
default thread counts (8 for the slice, 12 for the top).

Both levels read SIGNOFF PASS: the slice under the release bars, and the top in
a recorded run (``--record``), since its new layout moves the recorded figures
(excepted endpoints from 484 to 580, wire length by 1.7%) and a release run
compares with the record. A release-bar run of the top has not been made.

What was run
------------

#. ``make final-slice`` in a clean clone of 0b38654 from 11:13 UTC (99 minutes to
   the picture). 0b38654 and 7351d6b hold the same input for every slice stage.
#. ``make final-top`` at 7351d6b in the same clone and build folder from 12:52 UTC.
#. ``signoff run signoff/rga_slice.toml -j 4 --release --out
   build/signoff/rga_slice`` at 7351d6b beside the top's flow (50 minutes).
#. ``make scan-flush-slice`` on the slice's final netlist, and after the top's
   flow ``make -k targets scan-flush-top reset-x`` and ``make density-top``.
#. ``signoff run signoff/rga_top.toml --only lock,design,bench,coverage,mutants -j 3
   --out build/signoff/full_final`` at f654a17, the repaired RTL with every new
   bench check.
#. ``signoff run signoff/rga_top.toml -j 12 --record --out build/signoff/rga_top``
   at 7351d6b once the top's GDS was written (51.3 minutes), then ``make
   flat-timing clock-ir ir-drop`` on its output (``CHECK_THREADS=3``).
#. ``make header-cuts`` and ``make interface-figures`` at edfcbd3, and ``.ci/run``
   on a clean clone of 7351d6b with an empty HOME (rc 0, 20.2 minutes on the
   loaded machine).

Slice
-----

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2632 s
   PASS  mutants      2 of 2 items passed, 2992 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=35661 die_area_um2=23519 core_area_um2=22861 cell_area_um2=5751.8
     wire_length_um=2.5561e+05 power_mw=71.792 period_ns=1 setup_slack_ns=0.028334
     hold_slack_ns=0.010917 timed_endpoints=27237 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rga_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``"release": true``. Every figure equals release 1.0's (setup
+28.3 ps, hold +10.9 ps, cell area, wire length and virus power to the digit),
and the flow's threshold swap again changed 5 cells (setup 30.06 ps, hold
10.92 ps after it), so the rebuilt slice is taken to be release 1.0's layout. The
bench passes its twelve runs with the new header-cut, TAP and ``rst_n`` checks on
the RTL and on both netlists, coverage is 100% of lines and branches, and the
mutants stay at 27 of 30 and 16 of 20 in control logic with the same seven
survivors. The scan flush passed through the slice's 4 chains (5,300 bits, 0
mismatches).

Top function run
----------------

``full_final`` passes 16 of 16 bench items with 99.8% of lines (1,332 of 1,335)
and 97.3% of branches (511 of 525). The mutants of the third draw give 30 of 30
(one set aside by rule) and 19 of 20 in control logic. Survivor 100 keeps the
slice's BIST engine running after its March, which the held fail bits of R28
hide from the TAP (argument g of the verification notes).

Top
---

The top's flow ran every stage without error, from synthesis at 12:52 UTC to its
GDS at 15:24 (152 minutes). The worst setup and hold slack of the flow's own
session after each routed stage, from the SPEF of that stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - detailed route
     - -10.67
     - +4.02
     - 0 violations after the router's 6th stubborn-tiles iteration
   * - first ECO round
     - +32.88
     - +9.42
     - 179 hold buffers, 105 cells resized or removed, 862 nets routed again
   * - second ECO round
     - +32.87
     - +12.00
     - route repair found no violation, no slew buffer, no cell swapped

.. code-block:: text

   FINAL cells 32154, cell area 4824.8 um2, SLVT 3.8%
   CONGESTION whole die: horizontal peak 57.0%, vertical peak 40.0%

Release 1.0's top had 32,303 cells and 4,821.6 um^2 of cell area. The picture
(``make density-top``, runs/release_1_1.png) shows the same use of the west strip
and the spine as release 1.0's.

.. image:: release_1_1.png

Own checks on the flow's databases and netlists:

.. code-block:: text

   PASS slice utilization 54.6% within 1 points of the specification's 54%
   PASS SLVT share of the top 3.8% (1215 of 32154 cells), limit 32%
   PASS SLVT share of the whole design (6 slices) 10.6% (31407 of 296724 cells), limit 32%
   PASS widest top channel 10.03 um, limit 12 um
   SCAN FLUSH 2586 cycles, 37267 bits compared, 0 mismatches, 0 unknown
   RESET-X 0 of 2000 cycles with an unknown control output

Sign-off of the top:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1106 s
   PASS  ir           2 of 2 items passed, 2636 s
   figures: ... synth_cells=22351 die_area_um2=1.9497e+05 core_area_um2=1.9302e+05
     cell_area_um2=4824.8 wire_length_um=6.4127e+05 power_mw=445.92 period_ns=1
     setup_slack_ns=0.030341 hold_slack_ns=0.010421 timed_endpoints=31562 exceptions=10
     excepted_endpoints=580 max_delays_ns=1
   SIGNOFF PASS rga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path ends at ``m_axis_tdata[44]`` (+30.3 ps at SS), and the worst
register path at ``seed_data[4]_reg`` (+37.7 ps). IR drop is 1.13% on VDD and 1.17%
on VSS, the bench passes its twelve runs on the RTL and both netlists, and the
top's mutants in this run give 30 of 30 and 19 of 20, as in ``full_final``. The
crossings check passes with the falling-edge update registers and the held fail
bits. The new half-period paths of the ``tck`` domain need no exception: read
through the hand-off views at SS, the worst into the update registers
(``u_tap.instruction[1]_reg``) has 9,762.2 ps of slack against a required time of
10,171.8 ps, and the worst from them into the shift register
(``u_tap.data_shift[33]_reg``) 9,341.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS (signoff)
     - +24.9 ps
     - +30.3 ps
   * - hold (signoff)
     - +11.9 ps
     - +10.4 ps
   * - flat setup at SS, hold at FF (``make flat-timing``)
     - +24.9 ps, +10.9 ps
     - +30.1 ps, +10.4 ps
   * - insertion delay at SS, SRAM clock pins
     - 521.6 ps, 527.1 ps
     - 513.6 ps, 534.5 ps
   * - skew at SS and FF
     - 72.6 ps, 58.1 ps
     - 48.7 ps, 51.3 ps
   * - IR drop, VDD and VSS
     - 1.13%, 1.17%
     - 1.13%, 1.17%
   * - IR at 1.25 times virus power, worst instance
     - 11.32 mV, 11.67 mV
     - 11.32 mV, 11.66 mV
   * - worst clock cell IR, levels added (``make clock-ir``)
     - 9.05 mV, 9.33 mV
     - 9.05 mV, 9.33 mV
   * - virus power
     - 446.1 mW
     - 445.9 mW
   * - top cells, cell area
     - 32,303, 4,821.6 um^2
     - 32,154, 4,824.8 um^2
   * - wire length
     - 652,504 um
     - 641,270 um

The drop at the clock cells and at 1.25 times virus power lies in the slices and
their feed from the top, which kept its grid and bumps, so it is the same
within 0.01 mV.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - note
   * - slice, synthesis to views and picture
     - 99 minutes
     - 8 threads; detailed route 32.3, ECO rounds 21.4 and 20.1
   * - slice ``signoff run --release``
     - 50 minutes
     - 4 jobs, beside the top's flow
   * - top, synthesis to global route
     - 33 minutes
     - 12 threads; clock tree 5.5, global route 22.0
   * - top, synthesis to GDS
     - 152 minutes
     - 12 threads; detailed route 52.9, ECO rounds 38.7 and 23.4
   * - top ``signoff run --record``
     - 51.3 minutes
     - 12 jobs, alone on the machine

Hand-off
--------

``make -j 3 handoff HANDOFF_THREADS=4`` and ``make -j 3 view-paths
HANDOFF_THREADS=4`` ran on this build after the top's sign-off. The clock check
compared 360 figures of both levels' views with flat arrivals, and the scan arc
check found setup and hold on all 28 ``scan_in`` pins and ``scan_en`` in every
top view:

.. code-block:: text

   PASS rga_top_SS.lib clk rise to rise at 0 ps: min and max within 5 ps of the earliest and latest flat arrival (+2.3, +1.9 ps)
   view clock check: PASS (0 failed)
   view scan arcs: PASS
   PATHS SS shift scan_in[22] setup view   8632.85 flat   8565.15 (worst of 28 scan_in pins), difference up to  +67.70 ps
   view-paths rc=0

The largest difference from flat arrivals was 2.5 ps. Through the views the
SoC's port paths read up to 49.6 ps optimistic for input setup and 46.5 ps for
output hold at SS, and the shift paths up to 84.3 ps (``scan_en`` setup); the
integration notes give the tables. ``make integration-tables
INTEGRATION_RUN=release-1.1`` wrote the generated tables from this build.

Not run: a release-bar sign-off of the top, and the tag.
