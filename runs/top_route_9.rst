top-route-9
===========

The top rebuilt by ``make signoff SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=6
TOP_SIGNOFF_JOBS=12`` in the build folder that held slice-route-8 and
top-route-8, at 12 threads, in three makes:

1. started at 9a22552: the slice's stages did not run again (its ``signoff
   run --record`` read SIGNOFF PASS, 28 checks); the top's ran from
   synthesis, since the SDC (bbc4691, the slice views' late derate back at
   1.05) had changed since top-route-8's flow. The route repair found no
   violations, and the top's sign-off run was started on a layout that
   missed setup by 8.13 ps in the flow's own timing (below). That run and
   the make were stopped after 22 minutes, with every check so far passing.
2. started at c3b586b, which added the threshold swap stage
   (``vt_swap.tcl``): every stage up to the route repair was up to date by
   its stamp, so the make ran the swap (setup +12.40 ps), the final
   database, GDS, picture and views, both levels' ``signoff run --record``
   (slice: SIGNOFF PASS, 28 checks) and the top's. The top's run was stopped
   in its routing check, after 26 of its checks had read: all passed
   (setup and hold among them) except ``electrical``, where one pin,
   ``wire20535/A``, read 339 ps of transition against the Liberty limit of
   320 ps in both modes at every corner (337 ps at TT). It is the input of a
   BUFx16f on the net that carries a slice's scan output to the top
   (``g_slice[5].u_slice_scan_out_1``, through three BUFx16f), about 155 um
   from its driver with 25.4 fF of wire between them. The flow's own slew
   report listed the same pin after each ECO round (479.72 ps after the
   route, 328.01 ps after the first round, 339.05 ps after the second); the
   second round's repair_design, timed on placement estimates, repaired 36
   other nets, and its routed-slew step (``eco.tcl`` puts a buffer on each
   net still over the limit after repair_design) added none. Why that step
   did not see this pin was not traced.
3. started at fddcffb, which added the slew buffer stage (``slew_fix.tcl``)
   ahead of the swap: the make ran the new stage, the swap again, the final
   database and everything after it, as above.

Synthesis: 22,133 cells, 4,929 flops, SLVT 5.9% (the netlist of top-route-8).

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
     - 2 minutes (top-route-8: -127.4, with the views 1.0 late)
   * - placement, repaired (estimate)
     - 0
     - 0
     - not read
     - 736 buffers on 356 nets over the slew limit
   * - clock tree (estimate)
     - 0
     - 0
     - +7.84
     - top registers 434.1 to 545.6 ps before the late-leaf step; 1,222
       hold buffers; 3 minutes
   * - global route, before repair (estimate)
     - -6.35
     - -9.09
     - +8.13
     - no overflow
   * - global route, repaired (estimate)
     - 0
     - 0
     - +6.29
     - no overflow; 675 buffers on 392 nets at the 10% slew margin, 21 hold
       buffers; 13 minutes
   * - detailed route (extracted)
     - -34.4
     - -152.3
     - not read (the stage loads SS alone)
     - 0 violations; 38 minutes; worst path in the readout arbiter
       (``u_readout.take_turn[2]_reg`` to ``u_readout.out_word[48]_reg``)
   * - ECO round 1 (extracted)
     - -17.86
     - -50.70
     - +11.09
     - trim: columns 5.7 ps apart as routed, one delay buffer added, top
       registers 528.0 to 590.2 ps; 266 buffers on 193 slew nets, setup
       repair to +30.8 (estimate), 203 hold buffers; 5,288 nets changed; no
       route stop; 38 minutes
   * - ECO round 2 (extracted)
     - -8.13
     - -11.21
     - +11.99
     - 42 buffers on 36 slew nets, setup repair to +30.0 (estimate), 6 hold
       buffers; 3,471 nets changed; route ended with 0 violations; 35
       minutes
   * - route repair
     - -8.13
     - -11.21
     - +11.99
     - no violations to repair; 1 minute
   * - slew buffers (extracted)
     - -8.13
     - -11.21
     - +11.99
     - new stage (fddcffb): one BUFx6f halfway along ``net23379``, the
       two split nets routed again; the route's first pass left 230
       violations, 0 after its second; 30 minutes
   * - threshold swap (extracted, wires unchanged)
     - +12.40
     - 0
     - +11.99
     - new stage (c3b586b): 14 cells to their SLVT twins on two beat paths,
       none undone; 1 minute

After the second ECO round the two paths under the stage's 10 ps margin were
beat bus bits to slice 5: ``beat_data[447]`` (-8.13 ps, also -3.08 ps to
slice 2) and ``beat_data[416]`` (+8.19 ps once the first was swapped). Each
runs from its register through an inverter and six buffers (on the first,
three BUFx3 each drive a hop of 25 to 31 fF); the second round's repair had
estimated +30.0 ps before its route. The swap changed the inverter and the
six buffers of each path (BUFx3, BUFx5, BUFx6f and BUFx12f of LVT or RVT) to
SLVT.

Final: 30,624 cells (fill and taps aside), 4,619.4 um^2 of cell area, SLVT
2.9% (the final stage's summary). Then the GDS and the picture.

.. image:: top_route_9.png

Track usage of the final layout over the spine strip (``python3
flow/scripts/congestion_map.py`` with the arguments of ``make
congestion-top``, picture ``top_route_9_congestion.png``): M2 18.4% mean and
38.2% peak in a 5 um bin, M4 33.4% and 77.9%, M6 37.0% and 74.2%, the
horizontal layers together 28.1% and 52.3% (top-route-8: M4 33.6% and 78.4%,
M6 36.4% and 69.1%).

.. image:: top_route_9_congestion.png

The top's ``signoff run --record`` (twelve jobs, 67 minutes): **SIGNOFF PASS
rga_top**, 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record. Setup +12.4 ps at SS (``beat_data[448]_reg`` to
``g_slice[5].u_slice``), hold +12.0 ps at FF (``g_slice[4].u_slice`` to
``u_readout.queue_word[1069]_reg``, and two top paths alike), slew at most
90.0 ps at a slice's beat pin (``g_slice[1].u_slice/beat_data[29]``, limit
100 ps), IR drop 1.29% (9.03 mV) on VDD and 1.17% (8.19 mV) on VSS against
the specification's 1.3%, virus power 438.9 mW; lock, size, design, equiv,
structure, bench (16 of 16), coverage, gatesim (24 of 24), rtl, mutants,
crossings, placement, grid, lvs, macros, power, drc (the tool's sampled
windows), parasitics, electrical, slack, corners, ir, constrained, clocks,
exceptions, sdc, routing, levels (the slice's run is PASS) and goals pass.
The slice's run in the same make: SIGNOFF PASS rga_slice, 28 passed, as in
slice-route-8. Figures in runs/signoff.csv.

Power and IR maps of this run (``flow/scripts/maps.py`` on its sign-off
folder): ``top_route_9_power.png``, ``top_route_9_ir.png``.

.. image:: top_route_9_power.png

.. image:: top_route_9_ir.png

Own checks, run by the same make after the top's sign-off:

- ``make targets``: slice utilization 57.6%, SLVT 12.0% of the slice (5,025
  of 41,832 cells), 2.9% of the top (888 of 30,624), 11.0% of the whole
  design (31,038 of 281,616 cells), widest top channel 10.01 um: all PASS;
- scan flush of the final netlists: the slice's 4 chains (4,820 scan flops,
  5,076 bits compared) and the top's 28 chains (33,749 scan flops, 35,691
  bits), 0 mismatches, 0 unknown: SCAN FLUSH PASS at both;
- four-state reset run: 0 of 2,000 cycles with an unknown control output,
  RESET-X PASS;
- ``make flat-timing``: at SS setup +18.2 ps, hold +26.0 ps, insertion
  594.8 ps (``mbist_fail_bits[33]_reg``; SRAM clock pins 596.7 ps), skew
  69.5 ps (525.3 to 594.8 ps over 33,753 registers); at FF setup +232.9 ps,
  hold +2.7 ps, insertion 415.7 ps, skew 73.1 ps: PASS at both;
- ``make clock-ir``: worst clock cell on VDD
  ``g_slice[4].u_slice/clkbuf_macro_7``, 10.14 mV (1.10 mV in the slice,
  9.03 mV from the top); on VSS ``g_slice[1].u_slice/clkbuf_macro_7``,
  9.58 mV; limit 11.2 mV: PASS.
