slice-route-7
=============

The slice from its floorplan with two changes, each from a cause found in
slice-route-6 (commits 9390de3 and 51ffdbf; ``make eco-slice`` in a build
folder that kept the synthesized netlist, 8 threads, beside the top's run
top-route-5), then finish, views, GDS and the full ``signoff run`` (four jobs).

- Hold cells. Hold repair at every stage may use the kit's hold buffers
  HB1xp67 to HB4xp67, which the platform's dont-use list bars with every
  ``*xp*`` cell. In slice-route-6 three BUFx2 hold buffers on a beat-bus input
  cost 180 ps at SS and those inputs missed setup by 8.1 ps. Judged first at
  global route with the old grid (same build, 4 threads): 1,568 hold buffers,
  all HB4xp67, for 2,427 BUFx2; setup after repair -24.4 ps (TNS -138.2 ps)
  and hold +7.8 ps, against -38.3 ps (TNS -230.6 ps) and -7.5 ps in
  slice-route-4's global route.
- M5 straps at 1.35 um for 2.7 um. The worst drop of slice-route-6 was on
  cells at the row ends beside the window banks' halos, fed along the 18 nm
  followpins from the nearest M5 strap. A scratch drop analysis of
  slice-route-6's routed database with the instance powers of its signoff
  run (OpenROAD's ``analyze_power_grid``, sources at the M6 pins, the grid
  built again with each variant) read 2.36 mV as built (signoff: 2.44 mV),
  1.04 mV with M5 at 1.35 um, 1.83 mV at 1.8 um, 2.34 mV at 2.16 um, 2.00 mV
  with 0.216 um M5 straps and 2.29 mV with M6 at 1.35 um. No script of that
  analysis is kept; signoff's ``ir`` below is the measurement.

The first ECO round stopped in setup repair with GRT-0703 (no segment of the
global route reaches the pin position): the repair had swapped a hold buffer
on a beat-bus input, whose pins then lay off the route that the incremental
global router keeps. The ECO now holds the kit's hold buffers
(``dont_touch``) through its setup repair (51ffdbf), and the round ran again.

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - clock tree (estimate)
     - -5.8
     - -5.8
     - +9.3
     - 332 hold buffers in the stage's last repair
   * - global route, repaired (estimate)
     - -31.5
     - -98.1
     - +4.3
     - no overflow; M5 9.5% used
   * - detailed route (extracted)
     - -5.5
     - -13.7
     - +11.2
     - 0 violations
   * - ECO round 1 (extracted)
     - +6.9
     - 0
     - +8.5
     - 1,636 hold cells kept through setup repair, 17 registers skewed,
       72 hold buffers; 3,584 nets changed; the first route stopped at
       ``u_cell_scan.row_y[22]_reg`` (DRT-1231), 223 more wires cleared,
       second route clean
   * - ECO round 2 (extracted)
     - +15.5
     - 0
     - +8.5
     - 3 registers skewed, 42 hold buffers, 367 nets changed

Stage times: detailed route 32 minutes, ECO rounds 39 and 16 minutes.
Final: 41,834 cells (slice-route-6: 43,179), 5,493.1 um^2 (5,528.8), SLVT
12.0%; 2,208 hold buffers, all HB4xp67, against 3,541 BUFx2 in
slice-route-6. Clock latency of the registers from ``clk``:
mean 233.8 ps at SS (216.7 to 278.8 ps).

``signoff run`` (first run): slack and IR now pass: setup +14.7 ps at SS,
hold +12.3 ps at FF (both modes); IR 0.16% (1.11 mV) on VDD and 0.20% (1.39
mV) on VSS against 0.3% (slice-route-6: 0.348% and 0.323%). The run read FAIL
only because the pending rows for slack and IR had no miss under them.
The rows were removed and the run repeated in full with ``--record`` (four
jobs, 26 minutes): SIGNOFF PASS, 28 checks pass, among them slack (setup
+14.7 ps, hold +12.3 ps), ir, clocks, electrical, DRC (45 of 225 windows, the
tool's sampling), LVS, equiv, gatesim (24 of 24), power (70.6 mW), coverage
and mutants. Figures in runs/signoff.csv.

Own checks on this slice: scan flush of the final netlist, 4 chains, 5,076
bits, 0 mismatches, 0 unknown; utilization 57.6%, SLVT 12.0% (``checks/targets.tcl``).
No top has been built on this slice: top-route-5 uses slice-route-6. The
flat checks across the hierarchy and the summed clock-cell drop therefore
have not been run with it.

.. image:: slice_routed.png

Power and IR maps from this run: ``slice_power.png``, ``slice_ir.png``.
