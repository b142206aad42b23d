top-route-5
===========

``make signoff SIGNOFF_FLAGS=--record`` at commit e723589, in a fresh
checkout on a build folder that held slice-route-6's stages (commit 47ae3ad,
whose flow scripts are the same). Every slice stage's stamp matched, so the
slice was not built again; its GDS, views and picture were made again, since
their rules then went by the scripts' dates (content stamps since b6ffe2e;
the views came out byte for byte the same). The top was built from its
floorplan on slice-route-6's abstract and views, two ECO rounds, finish, GDS,
then the full ``signoff run --record`` at both levels (four jobs) and our
own checks. 8 threads. This is the first top built by ``make`` in one piece
from its floorplan with the ECO stages of the current flow.

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - clock tree (estimate)
     - 0
     - 0
     - +8.9
     -
   * - global route, repaired (estimate)
     - -21.4
     - -92.8
     - -6.5
     - top-route-3: -35.5, -1,323.6, -8.9
   * - detailed route (extracted)
     - -45.2
     - -342.2
     - +17.8
     - 75 minutes
   * - ECO round 1 (extracted)
     - +23.7
     - 0
     - +9.3
     - trim, 57 slew buffers on 41 nets, 367 hold buffers; 4,515 nets changed,
       3,628 wires cleared; 62 minutes
   * - ECO round 2 (extracted)
     - +25.6
     - 0
     - +12.0
     - 34 hold buffers, 1 slew buffer; 168 nets changed; 45 minutes

Final: 29,409 cells, 4,425.4 um^2, SLVT 2.6%.

The trim of the first round balanced the three columns' pins to 2.9 ps
(27.1 ps as routed), but moved no late leaf, and the top's own registers
spread over 108 ps as routed (534.1 to 642.4 ps at SS in the trim's timing,
slices 511.9 to 579.7 ps). The delay chain lost four buffers, which brought
the top's registers to 475.2 to 583.5 ps (spread over both levels 108.4 ps).
After the round (extracted) the top's registers arrive from 477.1 ps
(``u_spine.dealt_data[276]_reg``) to 570.8 ps; the latest are the 16
registers ``mbist_fail_bits[32]`` to ``[47]``. The slices' registers spread
over 67.8 ps in the trim's timing, against 35.8 ps with slice-route-4's views
in top-route-4: slice-route-6's useful-skew buffers are its late end.

``signoff run --record`` of the top (four jobs, 2 hours, most of it the
sampled DRC deck on 413 of 2,065 windows): SIGNOFF OPEN, 28 checks pass, open
only on ``levels``, since the slice's own run under it (slice-route-6) is
OPEN. Among the passes: slack (setup +24.7 ps at SS, hold +12.4 ps at FF, both
modes, on slice-route-6's views), electrical, clocks, crossings, ir (1.29% on
VDD, 1.17% on VSS, against 1.3%), power (440.2 mW, each slice counted at its
own run's 70.78 mW), DRC, LVS, routing, grid, equiv, gatesim (24 of 24),
bench (16 of 16), coverage and mutants. Figures in runs/signoff.csv.

Own checks on this top with slice-route-6 (scripts of the current commit,
run beside the top's signoff on its outputs):

.. list-table::
   :header-rows: 1

   * - check
     - top-route-5
     - top-route-4
     - limit
   * - flat setup, SS
     - -134.8 ps (TNS -299.2 ps): ``beat_data[370]_reg`` to
       ``g_slice[5].u_slice/u_window_load.beat_data_q[370]_reg``
     - -33.5 ps
     - 0
   * - flat hold, FF / SS
     - +11.1 / +27.6 ps
     - +1.8 ps at FF
     - 0
   * - insertion, SS
     - 586.1 ps (SRAM clock pins 589.8 ps)
     - 567.6 ps
     - 600 ps
   * - skew, SS / FF
     - 109.0 / 78.4 ps over 33,753 registers (SS fails)
     - 55.8 / 68.5 ps
     - 100 ps
   * - IR at clock cells, each supply net
     - VDD 11.50 mV at ``g_slice[4].u_slice/clkbuf_macro_4`` (2.44 mV in the
       slice, 9.07 mV from the top), fails; VSS 10.48 mV
     - the same figures, re-read with the per-net check
     - 11.2 mV
   * - scan flush
     - slice 4 chains, top 28 chains (35,691 bits), 0 mismatches, 0 unknown
     -
     -
   * - reset, four-state
     - 0 of 2,000 cycles with an unknown control output
     -
     -
   * - SLVT, channels, utilization
     - top 2.6%, all 10.7%; widest channel 10.01 um; slice 57.7%
     - top 4.0%, all 10.4%
     - 32%, 12 um, 54% +- 8

The flat setup miss is on the beat bus. ``place11488`` (BUFx8) drives one
net of 133.2 fF to the same pin of all six slices; in the top's timing with
the views its transition at ``g_slice[5].u_slice/beat_data[370]`` is 1,130.9
ps and the arrival 1,172.8 ps, against a required time of 1,226.6 ps from the
view's setup arc (slack +53.9 ps). Flat, the slice's hold buffer behind that
pin takes 577.4 ps, wire included. The view's input pins carry no transition
limit, so neither the top's repair, the ECO's slew step nor signoff's
``electrical`` check flags the transition.

With slice-route-7's drop in place of slice-route-6's, a pair that was not
built, the clock-cell check reads 10.17 mV on VDD and 9.61 mV on VSS.

.. image:: top_routed.png

Power and IR maps from this run: ``top_power.png``, ``top_ir.png``.
