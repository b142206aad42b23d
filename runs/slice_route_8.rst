slice-route-8
=============

The slice built by ``make signoff SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=6
TOP_SIGNOFF_JOBS=12`` from an empty build folder on a new machine, in a clean
checkout of 99be9b8 (the checkout moved to eed3b42, which changes only the
top's thread count, while the slice was placed). 8 threads. The slice's
scripts and settings are slice-route-7's but for the views' input
transition (3ec4e54) and an ECO option that the slice does not set (99be9b8).

Up to detailed routing every stage figure equals slice-route-7's. The first
ECO round then came out 1.5 ps better with one hold buffer fewer; the run is
not bit-identical to slice-route-7's, whose build folder was made in a
different order (stage by stage over several commits).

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
     - 332 hold buffers in the stage's last repair; 3 minutes
   * - global route, repaired (estimate)
     - -31.5
     - -98.1
     - +4.3
     - no overflow; 3 minutes
   * - detailed route (extracted)
     - -5.5
     - -13.7
     - +11.2
     - 0 violations; 21 minutes
   * - ECO round 1 (extracted)
     - +8.4
     - 0
     - +8.5
     - 17 registers skewed, 71 hold buffers; 3,579 nets changed; the first
       route stopped at ``u_cell_scan.row_y[22]_reg`` (DRT-1231), 223 more
       wires cleared; 33 minutes
   * - ECO round 2 (extracted)
     - +15.7
     - 0
     - +8.5
     - 3 registers skewed, 41 hold buffers; 358 nets changed; the route
       stopped twice (DRT-1231 at ``u_polar.r0_stage[0][34]_reg`` and
       ``u_cell_scan.row_y[25]_reg``) and went on with 352 and 314 more
       wires cleared; 30 minutes

Final: 41,832 cells, 5,492.8 um^2, SLVT 12.0% (the final stage's summary).

``signoff run --record`` (six jobs, beside the top's flow, 17 minutes):
**SIGNOFF PASS**, 28 checks pass: setup +13.6 ps at SS
(``beat_data[267]`` to ``u_window_load.beat_data_q[267]_reg``), hold +12.3
ps, IR drop 0.159% (1.11 mV) on VDD and 0.198% (1.39 mV) on VSS against the
specification's 0.3%, power 70.58 mW, coverage 99.8% of lines and 99.6% of
branches, mutants 26 of 30 and 15 of 20 in control logic, gatesim 24 of 24,
DRC on 45 of the 225 windows (the tool's sampling), LVS, equiv. Figures in
runs/signoff.csv.

Own checks on this build (``make scan-flush-slice reset-x`` in the same build
folder, while the top was routed): scan flush of the final netlist, 4 chains
of 1,205 flops, 5,076 bits compared, 0 mismatches, 0 unknown (SCAN FLUSH
PASS); the four-state reset run on the synthesized netlists of both levels,
0 of 2,000 cycles with an unknown control output (RESET-X PASS).

The layout picture is the same as slice-route-7's (``slice_routed.png``,
byte for byte at its scale).
