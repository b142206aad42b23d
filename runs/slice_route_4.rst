slice-route-4
=============

Fourth pass of the slice to GDS, from a clean checkout with ``make signoff``
(build folder empty at the start; the make was restarted three times at the
ECO stage, after the changes below, each time reusing the finished earlier
stages). Flow at commit 5aaecda, slice RTL unchanged since 8b31ea2, 8 threads.

What changed since slice-route-3:

- The timing views and the clock latency file were written from a session in
  which extraction ran but its result was never read back: OpenROAD's
  extraction does not annotate the timer, so the views of slice-route-3 and
  earlier were timed without wires. The same held for the route stage's own
  reports, which came from placement estimates (the cause of the route/ECO
  disagreement noted in top-route-2). Each extraction now writes the SPEF and
  reads it back, with the platform's via resistance given to the cut layers
  (``flow/scripts/via_rc.tcl``; the technology LEF has none). On the
  slice-route-3 database, the mean clock latency at SS went from 169.8 ps
  (wire-free) to 222.2 ps.
- M6 straps every 2.7 um in place of 5.4 um (IR drop).
- The ECO moves a register that the tree builder left on a branch net to the
  nearest leaf of the same tree (one register, ``u_window_load.beat_data_q[107]``,
  the pin that read 78.5 ps of clock slew in slice-route-3).
- ECO repair margins of their own, 30 ps setup and 12 ps hold. With the stage
  margins of 10 ps the ECO repaired to +11.0 ps and the reroute of every net
  left -15.7 ps setup and -2.6 ps hold (first attempt of this run, extracted
  with via resistance). A hold margin of 20 ps found 4,698 endpoints below it
  and stopped at the buffer limit (RSZ-0060).
- In the ECO's legalization, cells that repair resized stay free (a locked,
  grown buffer kept an overlap with a new neighbour and the check failed after
  the route in the second attempt), and legality is checked before the reroute.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold, both corners (ps)
     - note
   * - clock tree
     - -20.3
     - -223.3
     - +9.1
     - 186 hold buffers
   * - global route
     - -38.3
     - -230.6
     - -7.5
     - no overflow, 17.3% of M6 used; 171 hold buffers
   * - detailed route (extracted, via resistance)
     - -63.3
     - -270.2
     - +9.9 (SS alone)
     - 0 violations, 20 minutes
   * - ECO, before (route SPEF)
     - -63.3
     - -270.2
     - -4.5
     - 1 register moved off a branch net
   * - ECO, repaired (estimate)
     - +29.7 (1 endpoint left below the margin)
     - 0
     - +12.0
     - 86 cells resized, 882 hold buffers
   * - ECO, after (extracted)
     - -8.4
     - -14.8
     - -0.4
     - 42,282 signal wires routed again, 0 violations, 21 minutes

Final database: 43,055 cells (fill and taps aside), 5,518.6 um^2 of cells, SLVT
11.1%. Clock latency of the 4,820 registers from the ``clk`` pin, written with
each timing view (now extracted): mean 234.5 ps at SS (216.7 to 250.6 ps),
178.6 ps at TT (168.7 to 196.8 ps).

``signoff run`` (four jobs, part of ``make signoff``): hold +1.8 ps at FF and
clocks now pass (worst clock-pin slew 24.0 ps, skew 31.3 ps), and equiv, rtl, gatesim (24 of 24), power (70.7 mW), DRC (45 of 225
windows, the tool's sampling), LVS, routing, grid, macros, crossings,
electrical, bench, coverage and mutants pass. What it still finds:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - setup, SS
     - -8.4 ps on 3 of 10,513 endpoints (``_59730_`` to ``scan_x[31]_reg``,
       ``beat_valid`` to ``u_window_load.beat_data_q[335]_reg``), 18.0 ps in all
     - 0
   * - IR drop
     - 0.348% (2.44 mV) on VDD, 0.323% (2.26 mV) on VSS, both at
       ``clkbuf_macro_4`` (54.16, 38.61), the clock twin of ``u_window_bank0``
     - 0.3%

The run also failed its record check on the pending row for the clock pin,
which no longer failed; the row was removed and the run repeated in full with
``--record`` (runs/signoff.csv): SIGNOFF OPEN, 26 checks passed, open on slack
and ir.

The denser M6 took the drop from 0.368%/0.373% to 0.348%/0.323%
(``runs/slice_ir.png``). The worst nodes are now at the left ends of rows 138
and 139, just above the window banks, where the SRAM clock twin buffers stand;
why the drop gathers there was not traced. The twins' placement and the
straps beside the banks' halos are the places to look next.

The reroute after repair moved the worst setup path by up to 38 ps (from
+29.7 to -8.4 ps), so the ECO's repair and its full reroute do not converge in
one round.

Two builds of this commit, one in the project's usual build folder and this
one, gave the same netlists up to the repair stage and different detailed
placements and trees from there on (same thread count, other jobs running
beside them); their route-stage WNS were -61.5 and -63.3 ps. The cause was
not traced.

.. image:: slice_routed.png

Power and IR maps from this run: ``slice_power.png``, ``slice_ir.png``.
