top-route-7
===========

The top built by ``make signoff SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=6
TOP_SIGNOFF_JOBS=12`` from an empty build folder on a new machine (clean
checkout of 99be9b8, moved to eed3b42 while the slice was placed), on the
slice of the same run, slice-route-8. The top's stages ran at 12 threads
(TOP_THREADS, eed3b42), the slice's at 8. The scripts are top-route-6's; the
thread count changed the global placement, so the stages below differ from
top-route-6's.

Synthesis of the top: 22,133 cells, 4,929 flops, SLVT 5.9%, 16 s.

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - global placement (estimate)
     - -207.6
     - -207.6
     - not read
     - 3 minutes
   * - placement, repaired (estimate)
     - 0
     - 0
     - not read
     - 736 buffers on 356 nets over the slew limit (top-route-6: 827 on 412)
   * - clock tree (estimate)
     - 0
     - 0
     - +7.8
     - trunk columns 9.8 ps apart; top registers 434.1 to 545.6 ps before the
       late-leaf step, 437.4 to 526.1 ps after it (one leaf fed a level up);
       8 delay buffers; 1,216 hold buffers; 3 minutes
   * - global route, repaired (estimate)
     - -38.4
     - -79.2
     - -6.2
     - no overflow; 368 buffers on 237 slew nets, 75 hold buffers; 8 minutes
       (top-route-6: -22.0, -50.6, +4.8)
   * - detailed route (extracted)
     - -54.7
     - -218.8
     - +12.8
     - 0 violations; 45 minutes at 12 threads (top-route-6: -10.1, -25.0,
       +24.4, 62 minutes at 8)
   * - ECO round 1 (extracted)
     - -34.9
     - -64.6
     - +10.8
     - trim, setup repair to +30.1 (estimate), 257 hold buffers, 178 buffers
       on 143 slew nets; 5,521 nets changed; the route stopped twice
       (DRT-1231) and went on with 256 and 174 more wires cleared; 116
       minutes
   * - ECO round 2 (extracted)
     - -28.3
     - -51.4
     - +11.8
     - setup repair to +30.1 (estimate) with 20 cells resized and no buffer;
       23 hold buffers; 2,254 nets changed; the route stopped twice
       (DRT-1231 at ``u_readout.queue_word[963]_reg`` and ``[719]_reg``) and
       went on with 267 and 240 more wires cleared; 93 minutes

The worst path after detailed routing runs from ``beat_data[449]_reg`` in the
west strip to ``g_slice[5].u_slice/beat_data[449]``, the far column: from
the register's output an inverter and six placement buffers (BUFx3 and
BUFx5) carry the bit to the pin in 641 ps, the register's
clock arrives 296 ps after the slice's clock pin, and the slack is -54.7 ps.
The same bit to slice 2 reads -49.5 ps.

In the first ECO round the trim read the trunk's columns 26.6 ps apart as
routed and balanced them to 2.9 ps; the delay chain lost one buffer, and the
top's registers read 498.9 to 582.3 ps, the slices' 511.7 to 576.3 ps, a
spread of 83.4 ps over both levels (the round's estimate at SS). Its setup
repair reached +30.1 ps (estimate, 88 endpoints), and hold repair inserted
257 buffers; 5,521 nets changed. The route stopped at
``u_tile_seed.pending_origin[137]_reg`` (DRT-1231) and went on with 256 more
wires cleared, and once more at ``u_spine.dealt_data[249]_reg`` (174 more).

After the round only ``beat_data[449]`` misses setup: -34.9 ps to slice 5 and
-29.7 ps to slice 2; the next endpoint has +17.4 ps. Its data path is the
one of detailed routing (the same inverter and six placement buffers, 635 ps
from the register's output to the pin, 6 ps less since the setup repair
moved ``place17132`` to SLVT), and the clock trim moved the launching
register's clock 14 ps earlier. The setup repair's own figure (+30.1 ps,
with its estimated parasitics) read the path as met; the 65 ps between that
estimate and the extraction after the route were not traced to a cause.

After the second round ``beat_data[449]`` still misses: -28.3 ps to slice 5
and -23.1 ps to slice 2; the next endpoint, ``beat_data[451]`` to slice 5,
has +8.5 ps. Again the round's setup repair had read it as met.

Final: 30,328 cells (fill and taps aside), 4,568.8 um^2 of cell area, SLVT
2.7% (the final stage's summary). Then the GDS, the views, and the top's
``signoff run --record`` (twelve jobs).

Own checks on this pair, run beside the top's ``signoff run`` in the same
build folder (``make targets scan-flush-top``):

- scan flush of the final netlists of both levels, 28 chains (24 in the six
  slices, 4 of the top's own flops), 33,749 scan flops, 35,691 bits
  compared, 0 mismatches, 0 unknown: SCAN FLUSH PASS;
- ``checks/targets.tcl``: slice utilization 57.6% (within 8 points of the
  specification's 54%), SLVT 12.0% of the slice, 2.7% of the top, 11.0% of
  the whole design (30,959 of 281,320 cells with six slices), widest top
  channel 10.01 um: all PASS.
- ``make flat-timing`` (both levels' final netlists and signoff's SPEF in
  one STA session a corner): at SS setup -22.2 ps (TNS -38.0 ps,
  ``beat_data[449]_reg`` to ``g_slice[5].u_slice/u_window_load.beat_data_q[449]_reg``,
  slice 2 -15.8 ps), hold +25.7 ps, insertion 582.9 ps, skew 76.8 ps
  (506.1 to 582.9 ps over 33,753 registers); at FF setup +192.2 ps, hold
  -11.6 ps (TNS -260.3 ps, ``s_axis_tdata[337]`` to
  ``ingress_data[337]_reg``; every reported miss starts at an
  ``s_axis_tdata`` port), insertion 405.9 ps, skew 67.4 ps. FAIL on setup
  at SS and hold at FF.
- ``make clock-ir`` (after the top's ``ir`` check): worst clock cell on VDD
  ``g_slice[4].u_slice/clkbuf_macro_7``, 10.14 mV (1.10 mV in the slice,
  9.03 mV from the top); on VSS ``g_slice[1].u_slice/clkbuf_macro_7``, 9.58
  mV; limit 11.2 mV: PASS.

The top's ``signoff run --record`` (twelve jobs, 64 minutes): **SIGNOFF FAIL
rga_top**, 27 passed; failed: electrical; open: slack. Slack, 35 of 36 items:
setup -28.3 ps at SS (``beat_data[449]_reg/QN`` to
``g_slice[5].u_slice/beat_data[449]``, 2 of 13,061 endpoints, listed in
``signoff/pending`` before the run), hold +12.3 ps at FF. Electrical, 11 of
13 items: slew 102.4 ps at ``g_slice[4].u_slice/beat_data[11]`` against the
view's 100 ps, func and shift at SS; it was not listed when the run started
and is now in ``signoff/pending``. IR drop 1.29% (9.03 mV) on VDD and 1.17%
(8.19 mV) on VSS against the specification's 1.3%; virus power 438.7 mW.
Pass: lock, size, equiv, structure, design, bench (16 of 16), coverage,
gatesim (24 of 24), crossings, rtl, mutants, placement, lvs, grid, power,
macros, drc (the tool's sampled windows), ir, parasitics, corners,
constrained, clocks, exceptions, sdc, routing, levels (the slice's run,
slice-route-8, is PASS), goals. The run's pending file lacked the
``rga_top:levels`` row of top-route-5 and held the slack row. Figures in
runs/signoff.csv.

.. image:: top_route_7.png

Power and IR maps of this run and of slice-route-8 (``make maps`` on the two
``signoff run`` folders): ``top_power.png``, ``top_ir.png``,
``slice_power.png``, ``slice_ir.png``.
