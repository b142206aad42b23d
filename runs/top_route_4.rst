top-route-4
===========

The top on slice-route-4's abstract and views, from top-route-3's routed
database (``5_2_route``, commit 5aaecda, same build folder). The ECO ran
again in two rounds: the first with the flow of commit 3029ca6, the second
with that of ef0fe69 (``make`` with ``-o`` on the slice's outputs and, for the
second round, on the first round's database, so that neither was built
again with the later scripts). Then finish, GDS, two full ``signoff run``
(eight jobs, then seven with ``--record``) and every own check. 8 threads.

New in the ECO since top-route-3:

- The nets that repair changes are timed with placement estimates; before,
  ``repair_design`` left them without parasitics (EST-0027), which is why
  top-route-3 read +30.7 ps after repair and -43.3 ps once routed.
- Only the changed nets are routed again.
- A buffer halfway along a routed net whose far loads break the slew limit
  (``repair_design`` judges the driver on its own wire estimate and left them).
- Useful skew where repair leaves setup under its margin (no top register
  qualified).
- The trim's delay buffers are no longer dont_touch, so they get their
  supplies.

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold, both corners (ps)
     - note
   * - round 1, before (route SPEF)
     - -58.3
     - -2,610.7
     - -16.6
     - trim as in top-route-3 (columns 30.3 to 1.9 ps, two chain buffers
       out); 2 registers moved off branch nets
   * - round 1, repaired (estimate)
     - +29.5 (3 endpoints below the 30 ps margin)
     - 0
     - +12.0
     - 88 buffers on 63 slew nets, 101 cells resized, 15 buffers, 162 hold
       buffers
   * - round 1, after (extracted)
     - +12.0
     - 0
     - +8.9
     - 4,091 nets changed, 3,046 wires cleared, 0 router violations;
       13 slew misses (worst 433.4 ps at ``place11311/A``)
   * - round 2, after (extracted)
     - +3.8
     - 0
     - +8.9
     - 6 slew buffers, 10 cells resized, 2 buffers, 28 hold buffers;
       2,119 nets changed, 0 router violations, no slew misses

The first round's session ended with an error after its last report
(``invalid command name "ets,"``): ``eco.tcl`` had been edited while it ran,
and OpenROAD read on into the new file's tail. Its database, SPEF and reports
had been written before that, and its log shows every step of the script of
3029ca6. Runs have since been started from clones that are not edited.

Each round took 63 to 64 minutes, 59 of them in the detailed router; routing only
the changed nets saved little time at the top against a full reroute (65
minutes in an earlier build). Final: 29,386 cells, 4,423.5 um^2, SLVT 4.0%.

``signoff run`` (first run, eight jobs): 27 checks pass, among them slack
(setup +3.8 ps at SS, hold +8.9 ps at FF, both modes), electrical, clocks,
power (439.9 mW, 424.5 mW of it the slices), DRC (413 of 2,065 windows, the
tool's sampling), LVS, equiv, gatesim (24 of 24), crossings, routing, grid,
coverage and mutants. IR drop now passes: 1.295% (9.06 mV) against 1.3%, with
the bumps as sources (top-route-2: 2.20%). That run read FAIL, since the pending
row for the top's IR no longer had a miss under it; the row was removed and
the run repeated in full with ``--record`` (seven jobs, 80 minutes): SIGNOFF
OPEN, 28 checks pass, open only on ``levels``, since the slice's own run
(slice-route-4's recorded run) is OPEN. Figures in runs/signoff.csv.

Own checks (``make targets scan-flush-slice scan-flush-top reset-x flat-timing
clock-ir`` on this database and slice-route-4):

.. list-table::
   :header-rows: 1

   * - check
     - top-route-4
     - top-route-3
     - limit
   * - flat setup, SS
     - -33.5 ps (TNS -143.7 ps): the top's ``beat_data[369]_reg`` to
       ``g_slice[5].u_slice/u_window_load.beat_data_q[369]_reg``
     - -22.3 ps
     - 0
   * - flat hold, FF
     - +1.8 ps
     - +1.8 ps
     - 0
   * - insertion, SS
     - 567.6 ps (SRAM clock pins 587.8 ps)
     - 566.7 ps
     - 600 ps
   * - skew, SS / FF
     - 55.8 / 68.5 ps over 33,753 registers
     - 56.0 / 68.0 ps
     - 100 ps
   * - IR at clock cells, summed
     - 21.97 mV at ``g_slice[4].u_slice/clkbuf_macro_4``, 4.70 mV in the
       slice and 17.27 mV from the top
     - not run
     - 11.2 mV
   * - scan flush
     - slice 4 chains, top 28 chains, 0 mismatches, 0 unknown
     -
     -
   * - reset, four-state
     - 0 of 2,000 cycles with an unknown control output
     -
     -
   * - SLVT, channels, utilization
     - top 4.0%, all 10.4%; widest channel 10.01 um; slice 57.7%
     -
     - 32%, 12 um, 54% +- 8

Flat setup fails where signoff's top run passes: the top times the slices
from their views, while the flat check times the beat bus through the
slice's input paths, which carry hold buffers from the slice's clock-tree
stage (three on ``beat_data[386]``, the slice's own worst path in
slice-route-6).

.. image:: top_routed.png

Power and IR maps from this run: ``top_power.png``, ``top_ir.png``.
