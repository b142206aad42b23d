top-route-6
===========

The top built again from its floorplan on slice-route-7, with three changes
from causes found in top-route-5, in a fresh checkout whose build folder held
slice-route-7's stages (8 threads):

- Slice views (3ec4e54). The slice's timing views time each data input's
  setup at 100 ps of input transition (hold at none), and each data input pin
  of the view carries ``max_transition : 100``. In top-route-5 the views had
  no limit and were timed with a sharp edge: each ``beat_data`` bit was one
  133 fF net to all six slices with 1,130.9 ps of transition at the far
  column, and flat setup read -134.8 ps. On slice-route-7's SS view the median
  input setup rose by 32.2 ps.
- Late leaf of the top's tree (3ec4e54, e49d6a5). After the tree, a leaf far
  from the tree buffer that feeds it is fed a level up or gets a driver of its
  own (``clkbuf_late_*``), while the top's spread narrows and the clock slew
  limits hold. In top-route-5 the 16 ``mbist_fail_bits[32]`` to ``[47]``
  registers in the channel between slices 4 and 5 arrived 35 ps after every
  other top register and set the flat skew of 109.0 ps.
- The top's second ECO round repairs setup without removing buffers (99be9b8,
  below).

How it ran. ``make signoff SIGNOFF_FLAGS=--record`` at 2fe80f4 wrote the
slice's views again (the only slice stage whose inputs changed; its GDS was
streamed again, since slice-route-7's folder had no GDS stamp yet), ran the
slice's full ``signoff run --record`` beside the top's flow, and built the
top through placement and its tree. A first start at 3ec4e54 had stopped at
once: the two makes that ``make signoff`` runs side by side shared one
temporary stamp file, so one failed and the other replaced the slice's
synthesis stamp unchanged (synthesis ran again and gave the same netlist).
Each make now writes its own temporary file (2fe80f4). The first version of
the late-leaf step moved nothing on this tree (below); the flow was stopped
at global route, the step extended (e49d6a5), and ``make final-top`` went on
from the tree stage. The second ECO round stopped in setup repair with
GRT-0703 (below); with 99be9b8 it ran again by ``make -o
build/flow/rga_slice/final.odb -o build/flow/rga_top/5_3_eco.odb final-top``,
which kept the slice and the first ECO round, both built with the eco.tcl of
e49d6a5 (the change leaves rounds without ECO_SETUP_ARGS as they were).

Slice: ``signoff run --record`` on slice-route-7's layout with the new views
(six jobs): **SIGNOFF PASS**, 28 checks, the same layout and GDS figures as
slice-route-7's own run.

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - placement, repaired (estimate)
     - 0
     - 0
     - not read
     - 827 buffers on 412 nets over the slew limit (top-route-5: 670 on 270),
       most of them on nets into the slices' pins
   * - clock tree (estimate)
     - 0
     - 0
     - +8.9
     - late leaf: top registers 95.8 -> 53.4 ps; 8 delay buffers
   * - global route, repaired (estimate)
     - -22.0
     - -50.6
     - +4.8
     - no overflow; 414 buffers on 273 slew nets (top-route-5: 135 on 78);
       top-route-5: -21.4, -92.8, -6.5
   * - detailed route (extracted)
     - -10.1
     - -25.0
     - +24.4
     - 0 violations, 62 minutes (top-route-5: -45.2, -342.2)
   * - ECO round 1 (extracted)
     - +4.8
     - 0
     - +11.0
     - trim; 157 buffers on 112 slew nets, 322 hold buffers; 5,766 nets
       changed; the route stopped once on a pin without access
       (``u_readout.out_word[28]_reg``) and went on with 256 more wires
       cleared; 108 minutes
   * - ECO round 2, setup repair (estimate)
     - +30.4
     - 0
     - not read
     - with ``-skip_buffer_removal``; hold repair at 16 endpoints; 1,393
       nets changed; detailed route 0 violations. The extracted slack at the
       end of the round was not read

The late-leaf step. On this tree, two leaves (``clkbuf_leaf_405`` and
``_406``, 16 registers) stood 140 um from their tree buffer
``clkbuf_5_29_0_clk_top`` and saw 166 ps of clock slew; the top's registers
spread from 436.5 to 532.3 ps (placement estimates). Feeding the leaf a level
up gave 145.4 ps of slew at its input and was refused; the step's first
version then stopped. The second gives the leaves a driver of their own:

.. list-table::
   :header-rows: 1

   * - place of ``clkbuf_late_0``
     - top spread (ps)
     - its input slew (ps)
     - leaves' input slew (ps)
   * - at the tree buffer
     - 67.3
     - 29.5
     - 100.9
   * - a quarter of the way (kept)
     - 53.4
     - 48.6
     - 64.7
   * - half way
     - 46.7
     - 76.7 (over 50)
     - 37.9
   * - three quarters
     - 45.5
     - 114.4 (over 50)
     - 22.0

Routed, the first ECO round's trim read the top's registers from 524.5 to
579.7 ps and the slices' from 510.4 to 579.0 ps, a spread of 69.3 ps over
both levels, and added or took out no delay buffer.

The second ECO round first stopped in its setup repair with GRT-0703 (no
segment of the global route reaches a pin), at its first pass, twice alike.
Copies of that round up to its setup repair (four threads, scratch folder):
as it was, it stopped again in the 38th pass; with ``-skip_buffer_removal``
it finished at +30.4 ps. The move that stopped it was not identified.

End of the run. The final stage wrote the top's database: 30,407 cells
(fill and taps aside), 4,580.0 um^2 of cell area, 2.7% of the cells SLVT
(the stage's own summary lines). The machine then stopped while the top's GDS
was streamed, and the build folder, which lay on that machine, was lost. So
the top of this run has no GDS, no timing views, no ``signoff run`` and none
of our own checks (flat timing, clock-cell IR, scan flush, targets), and its
final slack was not read. The figures above are those read from the stage
logs while it ran; no picture of its layout was kept.

The next top is built by ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder at 99be9b8 (top-route-7).
