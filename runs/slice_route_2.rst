slice-route-2
=============

Second pass of the slice to GDS, with the fixes that slice-route-1 called for:
SRAM clock pins on a leaf of their own clock, the SDC read with scan and test
mode free in the flow, the fast corner loaded for hold repair at the clock tree
and global route, and clock clusters of at most 12 sinks within 25 um. Flow at
commit 4687b90, slice RTL unchanged since 8b31ea2.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold, both corners (ps)
     - note
   * - clock tree
     - -15.5
     - -53.4
     - +9.1
     - 2,691 hold buffers, most of them on shift paths and at the SRAM inputs
   * - global route
     - -22.4
     - -79.3
     - +2.4
     - no overflow, 20.7% of the resources used
   * - detailed route
     - -8.0
     - -13.8
     - +17.5 (SS alone)
     - 0 violations, 18 minutes on 8 threads

``signoff run`` (19 minutes on four jobs) passed equiv, rtl, gatesim (all twelve
cases on both netlists), power, placement, routing, DRC (0 violations on 45
windows), LVS, grid, macros, crossings, exceptions, sdc, constrained, bench,
coverage and mutants. What it still finds:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - setup, func, SS
     - -23.2 ps on 14 endpoints, ``beat_valid`` to ``u_window_load.beat_data_q``
     - 0
   * - hold, FF
     - -3.4 ps on one endpoint, an SRAM address pin
     - 0
   * - clock-pin slew, TT
     - 79.5 ps on 37 of 4,820 pins
     - 60 ps
   * - data slew
     - 376 ps on 35 pins
     - 320 ps
   * - IR drop
     - 0.578% (4.05 mV) at ``u_window_bank0``
     - 0.3%

Virus power is 70.6 mW, of which the SRAMs take 52.5 mW at the specification's
estimate. Clock latency at SS is 240 ps and skew 61 ps.

The ECO stage (``flow/scripts/eco.tcl``) was tried on this database. Its
incremental global route first stopped with GRT-0116 on the fully routed grid;
with congestion allowed, its detailed route left nets with broken connectivity
(``checkConnectivity break``), and the run ended with signal 11. The views are
therefore written from the routed database, and the five misses above stay in
``signoff/pending``.
