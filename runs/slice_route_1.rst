slice-route-1
=============

First pass of the slice from placement to GDS, at commit e54b3eb's flow with the
slice RTL of 8b31ea2: clock tree, global route, detailed route, fill, GDS and the
three timing views, then a full ``signoff run`` (22 minutes on four jobs).

Flow figures at SS with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - clock tree
     - -0.06
     - -0.06
     - +8.4
     - 629 hold buffers, latency about 290 ps
   * - global route
     - -31.2
     - -119.0
     - +3.7
     - no overflow, M2 at 33%
   * - detailed route
     - -1.8
     - -1.8
     - -9.5
     - 0 violations after 64 iterations at most, 24 minutes on 8 threads

``signoff run`` passed placement, routing, DRC (on 45 of 225 windows), LVS, grid,
macros, crossings, sdc, constrained, bench, coverage and mutants. It showed four
faults of the flow:

- ``equiv`` and ``rtl``: ``8 of 1140 macro inputs differ``. The clock pins of the
  window banks had been hung on the nearest register leaf, which lay behind the
  pipeline clock gate. The SRAM clock pins now join only a leaf of the tree that
  grew from their own clock net. The gate-level runs of all twelve cases failed on
  the final netlist for the same reason, and so did ``power`` and ``ir``, which
  need the workload.
- ``electrical``: 4,822 SE pins with a slew of 196 ns. The flow read the SDC in
  function mode, where ``scan_en`` is a constant, so nothing buffered it. The flow
  now reads the SDC with no mode, with scan and test mode free.
- ``slack``: hold at FF -43.5 ps on 926 endpoints, the worst at the grid banks'
  write data (``grid_write_data[11]_reg`` to ``u_grid_bank0.u_ram/wd_in[11]``). The
  flow repaired hold at SS alone. The clock tree and global route stages now load
  the fast corner beside the slow one.
- ``clocks``: clock-pin slew 144.8 ps at TT on 73 pins, against the
  specification's 60 ps. The tree now clusters at most 12 sinks within 25 um and
  repairs clock nets to 70 ps at SS.

The remaining rows of ``signoff/pending`` that named checks which now pass were
reported as stale. Setup missed by 3.7 ps on two endpoints in the polar unit.
