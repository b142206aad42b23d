slice-route-3
=============

Third pass of the slice to GDS, with the fixes that slice-route-2 called for:
M5 straps every 2.7 um in place of 5.4 um, a clock slew bound of 50 ps at SS in
place of 70 ps, each SRAM clocked by a twin of its nearest leaf buffer instead of
hanging on that leaf, and the ECO stage in the main path. Flow at commit
f65809d, slice RTL unchanged since 8b31ea2, 8 threads.

The ECO stage now reads the route stage's SPEF instead of extracting in its own
session, since extraction drops the router's pin-access patches from the
database and the incremental route then found broken nets; it clears every
signal wire and routes the design again from the updated guides. The same
script was first tried on slice-route-2's database: setup went from -24.1 to
+10.4 ps and hold from -5.7 to +10.0 ps, with 263 hold buffers and 31 cells
swapped to a faster threshold, 0 router violations, 21 minutes.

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
     - 186 hold buffers; 8 macro leaf buffers
   * - global route
     - -23.5
     - -54.1
     - -0.2
     - no overflow, 21.3% of the resources used; 120 hold buffers
   * - detailed route
     - -8.4
     - -13.4
     - +17.5 (SS alone)
     - 0 violations, 18 minutes
   * - ECO, before (route SPEF)
     - -17.2
     - -32.9
     - +2.1
     - 35 pins over the 320 ps slew limit
   * - ECO, after
     - +10.0
     - 0
     - +10.0
     - no slew miss; 43,111 signal wires routed again, 0 violations, 20 minutes

Final database: 42,352 cells (fill and taps aside), 5,465.8 um^2 of cells, SLVT
11.2%, 58% utilization of the 145.80 um core with the macros. Mean clock latency
of the 4,820 registers from the ``clk`` pin, written with each timing view:
169.8 ps at SS (126.9 to 185.8 ps), 124.2 ps at TT, 98.7 ps at FF.

``signoff run`` with ``--record`` (four jobs): setup +1.1 ps at SS and hold +9.2 ps
at FF pass, as do electrical (no slew miss), equiv, rtl, gatesim (all twelve
cases on both netlists), power (70.6 mW), DRC, LVS, routing, grid, macros,
crossings, bench, coverage and mutants. What it still finds:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - clock-pin slew, TT
     - 78.5 ps on 1 of 4,820 pins, ``u_window_load.beat_data_q[107]_reg/CLK``
     - 60 ps
   * - IR drop
     - 0.368% (2.57 mV) on VDD at ``u_window_bank3``, 0.373% (2.61 mV) on VSS
       at ``u_window_bank1``
     - 0.3%

The one slow clock pin hangs straight on a branch net of the tree
(``clknet_4_8__leaf_clk_regs``), whose driver stands about 46 um away; the other
13 loads of that net are leaf buffers. The drop fell from 0.578% with the
denser M5 straps and now peaks at the window banks' M4 rails, whose only
connection is the M5 straps that cross them; a macro grid with more M5 over the
window banks is the next step.

Scan flush on the final netlist (``make scan-flush-slice``) passes: four chains
of 1,205 flops, 5,076 bits compared, no mismatch.
