top-route-1
===========

First pass of the top to GDS with six copies of the routed slice of
slice-route-2, read as its abstract and its SS, TT and FF timing views. Flow at
commit 4687b90 with the tile-seed pipeline of 537a4f4; the sign-off run read the
SDC of 41e6a2b, whose reset inputs start at the clock source.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold, both corners (ps)
     - note
   * - detailed placement
     - 0
     - 0
     -
     - 25,056 cells, 4,738 flops on four chains of 1,184 to 1,185
   * - clock tree
     - -27.6
     - -346
     - +8.1
     - SLVT tree, 74 trunk nets on the double rule, 2,424 hold buffers
   * - global route
     - -123.6
     - -4,443
     - -1.1
     - no overflow, 11.6% of the resources used
   * - detailed route
     - -242.0
     - -9,215
     - +26.2 (SS alone)
     - 0 violations after six iterations, 58 minutes on 8 threads

The -242 ps was ``rst_n`` to ``mbist_fail_bits[44]_reg`` under its one-period
bound. The reset's zero input delay counted from the tree's mean arrival, which
put the 662 ps of clock latency at the top's flops into the bound; the SDC now
starts the reset inputs at the clock's source, and ``signoff`` read that SDC.

``signoff run`` (patience 4, six jobs) judged the top with the slices as their
Liberty views. It passed design, bench, coverage, mutants, equiv, rtl, gatesim
(every case on both netlists), structure, placement, grid, macros, exceptions,
constrained, sdc, routing, DRC and LVS (metal traced to the pins, the slices to
their pins). Its verdict, FAIL, came from the rows of ``signoff/pending`` written
before the first routed run, under which nothing failed any longer; the list has
been rewritten since. The figures are recorded in ``runs/signoff.csv``.
Power and IR first stopped because ``power.macro_mw`` named the SRAMs, which
are not macros of the top; with that entry removed they ran again alone
(``--only power,ir``). What it still finds:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - setup, func, SS
     - -17.1 ps on 2 endpoints in the readout arbiter
     - 0
   * - output setup, func, SS
     - -29.8 ps on 4 of the ``m_axis_tdata`` outputs
     - 0
   * - data slew
     - 502 ps on 287 pins at SS
     - 320 ps
   * - clock-pin slew, TT
     - 147.5 ps on 32 of the TAP's ``tck`` pins
     - 60 ps
   * - crossings
     - 132 crossings with no entry; entries were written after the run
     - none unlisted
   * - IR drop (``--only power,ir``)
     - VDD 2.95% (20.6 mV) at ``g_slice[1]``; VSS 11.75% (82.2 mV) at (370.1, 191.7) um
     - 1.3%

Virus power is 438.5 mW, each slice counting with the 70.6 mW of its own run.
The IR map (``runs/top_ir.png``, from ``make maps``) shows the VSS rise along a
single row of the spine at y = 191.7 um, which points at a poor connection of
that row's VSS rail to the straps; the cause was not traced in this session. DRC passed on 413 of the die's 2,065 windows (0 violations outside the
rules that stock blocks break too).

.. image:: top_ir.png

Our own checks on these databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-flush-slice``, ``scan-flush-top``
     - pass: 4 chains of 1,205 in the slice; 28 chains at the top, 24 of 1,205 through
       the slices and 4 of 1,205 to 1,208 through the top, 33,749 flops
   * - ``targets``
     - pass: SLVT 11.3% of the slice, 2.7% of the top, 10.4% of all 283,606 cells;
       slice utilization 57.4%; widest channel 10.01 um
   * - ``flat-timing``
     - fail: setup -147.0 ps and hold -13.8 ps at SS, hold -92.9 ps at FF; insertion
       751.0 ps at SS (550.8 ps at FF) against 600 ps; skew 233.1 ps at SS and
       189.1 ps at FF against 100 ps
   * - ``clock-ir``
     - fail: 50.67 mV at the top's ``clkbuf_2_2_0_clk_regs``, against 11.2 mV
   * - ``reset-x``
     - pass on the synthesized netlists

The flat run shows what the slices' timing views hide. At SS the top's flops see
518 to 603 ps of clock latency and the slices' flops 560 to 751 ps, the latest in
``g_slice[0]`` and the earliest in ``g_slice[4]``, so flat skew is 233 ps, and hold
misses by up to 93 ps at FF across the boundary. The tree builder balanced the
top's flops against the views' insertion delay but did not bring the six slice
pins together; the trunk needs its own balanced structure to them before the top
can close.
