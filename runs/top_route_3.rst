top-route-3
===========

The top on slice-route-4, built by the same ``make signoff`` from a clean
checkout (commit 5aaecda, 8 threads). Only part of ``signoff run`` was made on
it (``--only parasitics,slack,clocks,electrical,power,ir``, eight jobs), then
``make flat-timing`` and ``make clock-ir``; there was no time left for the
full run (DRC, LVS, gatesim and the rest were not run on this database).

New in the flow since top-route-2: slice views timed with extracted parasitics
(mean slice latency 234.5 ps at SS, was 169.8 ps wire-free), clock layers M6
and M7 for the trunk and the tree's inner nets, via resistance in every
extraction, and the ECO's trunk trim (``flow/scripts/trunk_trim.tcl``). Its log:

- columns as routed 325.5 / 295.2 / 296.5 ps at the slice pins (spread
  30.3 ps); two inner buffers of column 0 grown back, spread 1.9 ps;
- one late leaf chain (``wire13886``) fed one tree level up;
- delay chain: two buffers taken out; the flow's view of the spread over both
  levels' registers went from 85.5 to 64.2 ps.

Flow: global route WNS -35.5 ps, hold -8.9 ps; detailed route (extracted)
-58.3 ps; ECO after -43.3 ps setup, +9.5 ps hold (flow's view, both corners),
0 router violations. Final: 29,325 cells, 4,407.9 um^2, SLVT 4.2%.

Own checks (flat, both levels' final netlists and signoff's parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - top-route-3
     - top-route-2
     - limit
   * - setup, SS
     - -22.3 ps (TNS -631.7 ps)
     - -69.4 ps
     - 0
   * - hold, FF
     - +1.8 ps
     - -6.0 ps
     - 0
   * - insertion, SS
     - 566.7 ps
     - 578.2 ps
     - 600 ps
   * - skew, SS / FF
     - 56.0 / 68.0 ps (510.7 to 566.7 ps over 33,753 registers)
     - 118.0 / 85.9 ps
     - 100 ps

``signoff`` (partial): power passes; clocks pass on every pin (the pending row
for the two slow pins of top-route-2 was stale, which the run reports as a
failure); open: output setup -27.2 ps at SS on 51 of 132 output endpoints
(``u_readout.skid_read_pointer_reg`` to ``m_axis_tdata[57]``), data slew on 79
pins at SS (worst 435.1 ps at ``place11311/A``). The IR run stopped: two
delay buffers added by the trim, ``clkbuf_top_trim_delay_*``, have no supply
connection, since they were set dont_touch before the ECO's global_connect,
which passes over such cells. The trim no longer sets dont_touch on them;
that fix has not been run. ``make clock-ir`` therefore had no top IR result
and failed on its missing inputs.

This database is therefore not a hand-off: it has two unpowered buffers.
