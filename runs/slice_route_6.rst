slice-route-6
=============

The slice's two ECO rounds run again on slice-route-4's routed database
(``5_2_route``, copied with its stamps into a build folder of its own) with
the flow of commit 47ae3ad, 6 threads, then finish, views and the full
``signoff run --record`` (six jobs). No top was built on this slice: the top
of this session (top-route-4) uses slice-route-4's abstract and views.

New since slice-route-5: when the router stops on a pin it cannot reach
(DRT-1231), the wires of every cell within 3 um of that pin's cell are cleared
and the incremental route runs again, three times at most, before every net
is routed again.

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - round 1, after (extracted)
     - -31.1
     - -143.7
     - +0.7
     - as slice-route-5's round 1 (the same figures); 9 registers skewed
   * - round 2, repaired and skewed (estimate)
     - +1.8
     -
     -
     - 2 registers skewed, 32 cells resized or removed, 507 nets changed
   * - round 2, after (extracted)
     - -4.2
     - -8.1
     - +9.1
     - first route stopped at ``u_window_load.aborts_held[1]_reg/D``
       (DRT-1231); 301 more wires cleared, second route clean

Round times: 28 and 39 minutes. Final database: 43,179 cells, 5,528.8 um^2,
SLVT 11.6%. Clock latency of the registers from ``clk``: mean 235.1 ps at SS
(217.0 to 281.8 ps; the 11 skewed registers are the late end), 179.1 ps at TT.

``signoff run --record``: SIGNOFF OPEN, 26 checks pass, among them hold
(worst +11.7 ps over the corners, was +1.8), clocks, DRC (45 of 225 windows, the tool's
sampling), LVS, equiv, gatesim (24 of 24), power (70.8 mW), coverage and
mutants. Open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - setup, SS
     - -8.1 ps on 3 of 10,513 endpoints (``beat_data[386]`` to
       ``u_window_load.beat_data_q[386]_reg``; ``beat_valid`` to
       ``beat_data_q[14]``), 18.8 ps in all
     - 0
   * - IR drop
     - 0.348% (2.44 mV) on VDD, 0.323% (2.26 mV) on VSS, at ``clkbuf_macro_4``
       (54.16, 38.61), as in slice-route-4
     - 0.3%

The misses are now the input paths of the beat bus, which carry three hold
buffers from the clock-tree stage, one of them on a long wire. The flow's own
figure after the ECO (-4.2 ps) and signoff's (-8.1 ps) differ by 3.9 ps. The
register-to-register paths that failed in slice-route-4 (``scan_x[31]`` and
the like) pass with their skew buffers.

IR, read from signoff's ``ir`` outputs of slice-route-4: the largest via
currents in the grid, 0.45 mA each, are on the M5-to-M6 vias at x = 47.47 um
every 5.4 um (one net's M6 straps) from y = 12.8 to 34.4 um, which feed the
window bank below; the worst nodes are the cells at the left ends of rows 138
and 139 (x = 53.7 um, y = 38.61 um) just above it. Macro current and cell
current share those M5 straps between M6 crossings 5.4 um apart. A grid change
there means a new floorplan for both levels; it was not made.

.. image:: slice_routed.png

Power and IR maps from this run: ``slice_power.png``, ``slice_ir.png``.
