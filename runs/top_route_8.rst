top-route-8
===========

The top rebuilt by ``make signoff SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=6
TOP_SIGNOFF_JOBS=12`` at commit d06427f in a build folder that held
slice-route-8 and top-route-7 (the slice's stages did not run again; its
``signoff run --record`` did, beside the top's flow, and read SIGNOFF PASS, 28
checks, as in slice-route-8). The top ran from synthesis at 12 threads with
three changes against top-route-7:

- the route and ECO stages run through ``top_stage.tcl``: global routing takes
  the 10% most critical nets first with resistance-aware layers
  (``-critical_nets_percentage 10 -resistance_aware``), each SPEF is read for
  both corners of a session that repairs hold, and ``repair_design`` keeps a
  10% slew margin;
- the top's SDC derated the slice views' delay arcs 1.0 late and 0.95/1.05
  early;
- flat timing takes the top sign-off's port reference pin.

Sign-off's ``sdc`` check failed the views' late derate of 1.0 (``signoff run
--early`` on this run's synthesized top, in a clean clone, while the first ECO
round ran). The make that ran the flow was stopped after its second ECO round
had started, so that it would not go on to the sign-off runs with that SDC;
its sub-make for the top's stages ran on to the final database and GDS. The
second ECO round's route ended with 362 violations, so a route repair stage
was added (34a8b1f) and run by hand with ``make -o`` on the second round's
database, followed by the final database, GDS and picture again. Commit
bbc4691 gives the views the top's late derate again (0.95/1.05 early is
kept), and the top's ``signoff run --record`` and our own checks ran with
that SDC on this layout, also started with ``make -o`` on the built files. On the first ECO round's
database, that SDC moved the worst setup from a slice output from +128.3 ps to
+103.6 ps and left the top's worst setup and hold as they were (-0.63 ps,
+9.94 ps; scratch session with the SPEF read for both corners). ``make``
rebuilds the top from its placement with the committed SDC; that run has not
been made.

Synthesis: 22,133 cells, 4,929 flops, SLVT 5.9%, 15 s (the netlist of
top-route-7).

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - global placement (estimate)
     - -127.4
     - -127.4
     - not read
     - 26,195 cells; 3 minutes
   * - placement, repaired (estimate)
     - 0
     - 0
     - not read
     - 802 buffers on 397 nets over the slew limit; 27,672 cells
   * - clock tree (estimate)
     - 0
     - 0
     - +9.35
     - trunk columns 9.8 ps apart; top registers 430.1 to 563.7 ps before the
       late-leaf step; 7 delay buffers; 1,236 hold buffers; 3 minutes
   * - global route, before repair (estimate)
     - 0
     - 0
     - +7.55
     - no overflow
   * - global route, repaired (estimate)
     - 0
     - 0
     - +4.33
     - no overflow; 644 buffers on 378 nets at the 10% slew margin, 22 hold
       buffers; 15 minutes (top-route-7: -38.4, -79.2, -6.2)
   * - detailed route (extracted)
     - -30.4
     - -80.9
     - not read (the stage loads SS alone)
     - 0 violations; 42 minutes (top-route-7: -54.7, -218.8, 45 minutes)
   * - ECO round 1 (extracted)
     - -0.63
     - -0.63
     - +9.94
     - trim: columns 4.4 ps apart as routed, one delay buffer added, top
       registers 507.0 to 586.8 ps; 257 buffers on 175 slew nets, setup
       repair to +30.4 (estimate), 239 hold buffers; 5,460 nets changed; the
       route ran once without a stop; 43 minutes (top-route-7: 116)
   * - ECO round 2 (extracted)
     - +6.03
     - 0
     - +11.20
     - 11 buffers on 15 slew nets, setup repair to +30.2 (estimate: one
       buffer, 17 cells to a faster threshold), 25 hold buffers; 3,672 nets
       changed; the route stopped once (DRT-1231 at
       ``beat_data[293]_reg/SI``) and went on with 148 more wires cleared,
       then ended its 64 iterations with 362 violations, the same from its
       fourth iteration on; 67 minutes
   * - route repair (extracted)
     - +3.27
     - 0
     - +7.84
     - new stage (34a8b1f): the wires of the nets in the 362 violations and
       of every net of a cell within 2 um of one, 10,346 in all, routed
       again; 18,515 violations after the first iteration, 0 after the
       seventh; 45 minutes

Final: 30,655 cells (fill and taps aside), 4,620.4 um^2 of cell area, SLVT
2.8% (the final stage's summary). Then the GDS and the picture.

In top-route-7 the worst path ran from ``beat_data[449]_reg`` through six
placement buffers to the far column, and one 102 um hop between two of them
was routed 160 um long, 111 um of it on M2 and M3. Of the beat bus's wires
(the nets that reach a slice's ``beat_data`` pin, from the final DEFs),
49.3% lay on M2 and M3 and 2.4% on M6 and M7 in top-route-7; in this run
36.0% and 21.2%. The worst beat
path after detailed routing was -6.6 ps (``beat_data[456]`` to slice 5;
top-route-7: -54.7 ps), and the worst path of the stage was in the readout
arbiter (-30.4 ps, ``u_readout.take_turn[0]_reg`` to
``u_readout.out_word[60]_reg``), both repaired by the first ECO round.

Track usage of the final layout over the spine strip (``make
congestion-top``; wires in their layer's preferred direction against every
track of the layer, with no allowance for straps, blockages or pin access):
M2 18.8% mean and 38.8% peak in a 5 um bin, M4 33.6% and 78.4%, M6 36.4% and
69.1%, the horizontal layers together 28.1% and 52.5%; on top-route-7's final
layout M4 read 35.1% and 75.7%, M6 24.0% and 61.7%.

.. image:: top_route_8.png

.. image:: top_congestion.png

Own checks on this pair (``make -o`` on the built files, beside the top's
sign-off run; ``flat-timing`` and ``clock-ir`` on that run's parasitics,
constraints and drop):

- scan flush of the final netlists, 28 chains of the top (24 in the six
  slices, 4 of the top's own flops), 33,749 scan flops, 35,691 bits compared,
  0 mismatches, 0 unknown; the slice's 4 chains, 5,076 bits, 0 mismatches:
  SCAN FLUSH PASS at both;
- four-state reset run: 0 of 2,000 cycles with an unknown control output,
  RESET-X PASS;
- ``checks/targets.tcl``: slice utilization 57.6%, SLVT 12.0% of the slice,
  2.8% of the top, 11.0% of the whole design (31,013 of 281,647 cells), widest
  top channel 10.01 um: all PASS;
- ``make flat-timing``: at SS setup +8.2 ps, hold +26.1 ps, insertion
  591.7 ps (``mbist_fail_bits[33]_reg``), skew 68.6 ps (523.1 to 591.7 ps over
  33,753 registers); at FF setup +255.8 ps, hold +2.7 ps, insertion 414.9 ps,
  skew 73.9 ps: PASS at both. The port delays counted from the reference pins
  that the top's sign-off chose (``beat_data[52]_reg/CLK`` at SS,
  ``u_tile_seed.operand_low[22]_reg/CLK`` at FF). On top-route-7 the same
  check, with that change, no longer read the ingress hold misses at FF
  (-11.6 ps before) and read -0.8 ps on a slice-to-top path
  (``g_slice[1].u_slice/read_data[38]_reg`` to ``u_readout.queue_word[422]_reg``),
  which the top's own timing reads 9.8 ps better through the view's
  late-derated arc (204.8 ps from the slice's clk pin against 195.0 ps with
  the early derate of bbc4691; scratch sessions on top-route-7's sign-off
  database). In a session with both corners and the SPEF read without
  ``-corner``, as the ECO rounds of top-route-7 were, the same register's
  clock read 365.2 ps at FF against 379.9 ps;
- ``make clock-ir`` (after the top's ``ir`` check): worst clock cell on VDD
  ``g_slice[4].u_slice/clkbuf_macro_7``, 10.14 mV (1.10 mV in the slice, 9.04
  mV from the top); on VSS ``g_slice[1].u_slice/clkbuf_macro_7``, 9.58 mV;
  limit 11.2 mV: PASS.

The top's ``signoff run --record`` (twelve jobs) was first started on this
layout with the rows ``rga_top:slack`` and ``rga_top:electrical`` of
top-route-7 still in ``signoff/pending``: both checks failed only because
nothing failed under those rows any more ("remove the row"), and that run was
stopped while its routing check ran. With the rows removed, the full run
(67 minutes): **SIGNOFF PASS rga_top**, 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record. Setup +3.3 ps at SS (``beat_data[456]_reg``
to ``g_slice[5].u_slice/beat_data[456]``), hold +7.8 ps at FF, slew at most
90.9 ps at a slice's beat pin (``g_slice[5].u_slice/beat_data[370]``, limit
100 ps), IR drop 1.29% (9.04 mV) on VDD and 1.17% (8.19 mV) on VSS against
the specification's 1.3%, virus power 439.0 mW; lock, size, design, equiv,
structure, bench (16 of 16), coverage, gatesim (24 of 24), rtl, mutants,
crossings, placement, grid, lvs, macros, power, drc (the tool's sampled
windows), parasitics, electrical, slack, corners, ir, constrained, clocks,
exceptions, sdc, routing, levels (the slice's run is PASS) and goals pass.
Figures in runs/signoff.csv.

Power and IR maps of this run (``flow/scripts/maps.py`` on its sign-off
folder): ``top_route_8_power.png``, ``top_route_8_ir.png``; the files
``top_power.png`` and ``top_ir.png`` stay those of top-route-7.
