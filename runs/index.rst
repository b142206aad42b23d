Runs
====

One row for each run that decided something. Timing is at the SS corner (0.63 V,
100 C) with placement parasitics and ideal clocks unless the row says otherwise;
routed rows give the flow's own extraction, and signoff's figure where it ran.
Macros have only a typical Liberty view, so every timing figure here is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `slice-place-1 <slice_place_1.rst>`_
     - 06c94d5
     - rga_slice
     - global placement
     - -129.2
     - -13,652
     - not read
     - not routed
     - not routed
     - 11,490 um^2, 54%
   * - `slice-place-1 <slice_place_1.rst>`_
     - 06c94d5
     - rga_slice
     - detailed placement
     - -3.8
     - -35.8
     - +14.9
     - not routed
     - not routed
     - 11,941 um^2, 56.2%
   * - `slice-place-2 <slice_place_2.rst>`_
     - 8b31ea2
     - rga_slice
     - global placement
     - -149.8
     - -18,678
     - not read
     - not routed
     - not routed
     - 54%
   * - `slice-place-2 <slice_place_2.rst>`_
     - 8b31ea2
     - rga_slice
     - detailed placement
     - -7.7
     - -48.4
     - +39.2
     - not routed
     - not routed
     - 11,935 um^2, 56%
   * - `slice-place-2 <slice_place_2.rst>`_
     - 8b31ea2
     - rga_top
     - floorplan, six slices
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - die 589.68 x 346.68 um
   * - `top-floorplan-1 <slice_place_1.rst>`_
     - 06c94d5
     - rga_top
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - die 747.36 x 346.68 um
   * - `slice-route-1 <slice_route_1.rst>`_
     - e54b3eb
     - rga_slice
     - detailed route, GDS
     - -1.8
     - -1.8
     - -9.5
     - 0
     - 0
     - 40,024 cells
   * - `slice-route-2 <slice_route_2.rst>`_
     - 4687b90
     - rga_slice
     - detailed route, GDS, full signoff (OPEN)
     - -8.0 (signoff -23.2)
     - -13.8
     - +17.5 (signoff -3.4 at FF)
     - 0
     - 0
     - 42,360 cells, 57.9%
   * - `top-route-1 <top_route_1.rst>`_
     - 41e6a2b
     - rga_top
     - detailed route, GDS, full signoff
     - -242 (reset bound; signoff -17.1)
     - -9,215
     - +26.2
     - 0
     - 0
     - 29,446 cells, 67% with the slices
   * - `slice-route-3 <slice_route_3.rst>`_
     - f65809d
     - rga_slice
     - ECO, GDS, full signoff (OPEN)
     - +10.0 (signoff +1.1)
     - 0
     - +10.0 (signoff +9.2 at FF)
     - 0
     - 0
     - 42,352 cells, 58%
   * - `slice-route-4 <slice_route_4.rst>`_
     - 5aaecda
     - rga_slice
     - ECO, GDS, full signoff (FAIL: setup; IR open)
     - -8.4 (signoff -8.4)
     - -14.8
     - -0.4 (signoff +1.8 at FF)
     - 0
     - 0
     - 43,055 cells
   * - `top-route-2 <top_route_2.rst>`_
     - f65809d
     - rga_top
     - ECO, GDS, full signoff
     - +16.6 after the ECO
     - 0
     - +10.0
     - 0
     - 0
     - 29,498 cells, 67% with the slices
   * - `top-route-3 <top_route_3.rst>`_
     - 5aaecda
     - rga_top
     - ECO, GDS, partial signoff
     - -43.3 (flat -22.3)
     - -1,613
     - +9.5 (flat +1.8 at FF)
     - 0
     - not run
     - 29,325 cells
   * - `slice-route-5 <slice_route_5.rst>`_
     - db5f7f7
     - rga_slice
     - two ECO rounds on slice-route-4's route, GDS; no signoff
     - -10.8
     - -19.3
     - +8.5
     - 0
     - not run
     - 43,179 cells
   * - `slice-route-6 <slice_route_6.rst>`_
     - 47ae3ad
     - rga_slice
     - two ECO rounds on slice-route-4's route, GDS, full signoff (OPEN: setup, IR)
     - -4.2 (signoff -8.1)
     - -8.1
     - +9.1 (signoff +11.7)
     - 0
     - 0
     - 43,179 cells
   * - `top-route-4 <top_route_4.rst>`_
     - 3029ca6, ef0fe69
     - rga_top
     - two ECO rounds on top-route-3's route, GDS, full signoff (OPEN: levels)
     - +3.8 (signoff +3.8; flat -33.5)
     - 0
     - +8.9 (flat +1.8 at FF)
     - 0
     - 0
     - 29,386 cells
   * - `slice-route-7 <slice_route_7.rst>`_
     - 9390de3, 51ffdbf
     - rga_slice
     - from the floorplan: hold cells, M5 at 1.35 um; two ECO rounds, GDS,
       full signoff (PASS)
     - +15.5 (signoff +14.7)
     - 0
     - +8.5 (signoff +12.3)
     - 0
     - 0
     - 41,834 cells
   * - `top-route-5 <top_route_5.rst>`_
     - e723589
     - rga_top
     - ``make signoff`` from the floorplan on slice-route-6, two ECO rounds,
       GDS, full signoff (OPEN: levels)
     - +25.6 (signoff +24.7; flat -134.8)
     - 0
     - +12.0 (signoff +12.4; flat +11.1 at FF)
     - 0
     - 0
     - 29,409 cells
   * - `top-route-6 <top_route_6.rst>`_
     - 2fe80f4, e49d6a5, 99be9b8
     - rga_top
     - from the floorplan on slice-route-7 (its views at 100 ps input
       transition; slice signoff PASS), late leaf, two ECO rounds; cut off
       while the GDS was streamed (no signoff)
     - +30.4 (ECO round 2 estimate)
     - 0
     - not read
     - 0
     - 0
     - 30,407 cells
   * - `slice-route-8 <slice_route_8.rst>`_
     - 99be9b8
     - rga_slice
     - ``make signoff`` from an empty build folder: two ECO rounds, GDS,
       full signoff (PASS)
     - +15.7 (signoff +13.6)
     - 0
     - +8.5 (signoff +12.3)
     - 0
     - 0
     - 41,832 cells
   * - `top-route-7 <top_route_7.rst>`_
     - 99be9b8, eed3b42
     - rga_top
     - ``make signoff`` from an empty build folder on slice-route-8, 12
       threads; two ECO rounds, GDS, full signoff (FAIL: electrical; open:
       slack)
     - -28.3 (signoff -28.3; flat -22.2)
     - -51.4
     - +11.8 (signoff +12.3; flat -11.6 at FF)
     - 0
     - 0
     - 30,328 cells
   * - `top-route-8 <top_route_8.rst>`_
     - d06427f, bbc4691, 34a8b1f
     - rga_top
     - from synthesis on slice-route-8, 12 threads, resistance-aware global
       routing for the critical nets; two ECO rounds, route repair, GDS, full
       signoff with the SDC of bbc4691 (PASS)
     - +3.27 (signoff +3.3; flat +8.2)
     - 0
     - +7.84 (signoff +7.8; flat +2.7 at FF)
     - 0
     - 0
     - 30,655 cells
   * - `top-route-9 <top_route_9.rst>`_
     - 9a22552, c3b586b, fddcffb
     - rga_top
     - make signoff from synthesis on slice-route-8, 12 threads; two ECO
       rounds, route repair, new slew buffer and threshold swap stages, GDS,
       full signoff (PASS)
     - +12.40 (signoff +12.4; flat +18.2)
     - 0
     - +11.99 (signoff +12.0; flat +2.7 at FF)
     - 0
     - 0
     - 30,624 cells
   * - `slice-place-3 <slice_place_3.rst>`_
     - dc814b8
     - rga_slice
     - detailed placement from slice-route-8's global placement, 4 threads,
       planned ``scan_en`` tree
     - -6.59
     - -55.6
     - +33.7
     - not routed
     - not routed
     - 11,964 um^2, 56%
   * - `slice-route-9 <slice_route_9.rst>`_
     - e16abe9, 740fcfe
     - rga_slice
     - make final-slice from an empty folder on the frozen outline (core 151.2
       um), 8 threads; two ECO rounds, route repair, slew buffers, threshold
       swap; full signoff at 6466175 (PASS)
     - +30.06 (signoff +28.3)
     - 0
     - +10.92 (signoff +10.9)
     - 0
     - 0
     - 44,095 cells, 5,751.8 um^2, 54.6%
   * - `top-route-10 <top_route_10.rst>`_
     - 740fcfe, 6466175
     - rga_top
     - make route-top and final-top on slice-route-9, 12 threads, frozen outline;
       two ECO rounds, route repair, slew buffers, threshold swap (no cell),
       full signoff (PASS)
     - +30.91 (signoff +24.9; flat +24.9)
     - 0
     - +11.89 (signoff +11.9; flat +10.9 at FF)
     - 0
     - 0
     - 32,303 cells
   * - `top-grt-10 <top_grt_10.rst>`_
     - 0cc66cd
     - rga_top
     - global route, 4 threads, 60 um west strip, on scratch views of the new
       slice before its ECO
     - 0
     - 0
     - +6.70
     - 0
     - not routed
     - 29,696 cells placed
   * - `slice-wire-trial <slice_wire_trial.rst>`_
     - 3abe074 on 52d04e5
     - rga_slice
     - final stage from slice-route-9's placement, 4 threads, repeaters at most
       80 um apart; not signed off
     - +21.01 after a 5-cell threshold swap (-34.24 routed)
     - 0
     - +10.76
     - 0
     - 0
     - 44,392 cells, 54.8%
   * - `release-1.0 <release_1_0.rst>`_
     - 52d04e5
     - rga_slice, rga_top
     - make signoff from an empty folder in a clean clone, signoff run --release
       at both levels
     - slice +28.3, top +24.9 (signoff)
     - 0
     - slice +10.9, top +11.9 (signoff)
     - 0
     - 0
     - slice 44,095 cells, top 32,303 cells
   * - `slice-beat-valid <slice_beat_valid.rst>`_
     - 5444d2d on release-1.0's build
     - rga_slice
     - analysis of the first ECO round's output (no layout change): vias in
       series on the ``beat_valid`` tree's M2 and M3 leaf nets
     - -13.78 routed (+56.33 estimated on the same endpoint; +38.19 without
       the tree's cut resistance)
     - -200.9
     - +11.40
     - not run
     - not run
     - release-1.0's databases
   * - `release-1.0.1 <release_1_0_1.rst>`_
     - v1.0 (flow), d4aecdd (sign-off)
     - rga_slice, rga_top
     - v1.0 rebuilt from an empty folder; slice signoff run --release with the
       readout rule; top flow to GDS, its sign-off not run
     - slice +28.3 (signoff); top +30.91 (flow)
     - 0
     - slice +10.9 (signoff)
     - 0
     - 0
     - slice 44,095 cells
   * - `release-1.1 <release_1_1.rst>`_
     - 0b38654 (slice flow), 7351d6b (top flow, sign-off)
     - rga_slice, rga_top
     - slice rebuilt from unchanged inputs, signoff run --release; top laid out
       anew with the repairs of R26 to R29, signoff run --record
     - slice +28.3, top +30.3 (signoff)
     - 0
     - slice +10.9, top +10.4 (signoff)
     - 0
     - 0
     - slice 44,095 cells, top 32,154 cells

The virus power estimate against the IR split is in
`power-estimate-1 <power_estimate_1.rst>`_, and the drop at 1.25 times virus
power of top-route-9 on slice-route-8 in
`top-route-9 IR <top_route_9_ir125.rst>`_.
The bump lattice of the 60 um west strip floorplan was chosen with an
exploration model of the top's drop in `top-ir-plan <top_ir_plan.rst>`_.
The two signed-off pairs, before and after the frozen outline, are compared by
class in `closure on the frozen outline <outline_closure.rst>`_.
The testbench's readout rate check against the readout rule, with its negative
run and the bench, coverage and mutant figures at both levels, is in
`readout-rate-rule <readout_rate_rule.rst>`_.
The clock tree paths of the timing views of release 1.0 are traced, corrected and
checked in `views-clock-tree <views_clock_tree.rst>`_.
