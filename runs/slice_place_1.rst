slice-place-1: first placement of the slice
===========================================

Run ``make place-slice abstract-slice synth-top floorplan-top THREADS=8`` at
commit 06c94d5, 6 min 43 s in all. The slice was synthesized at SS, floorplanned,
placed globally, scan-swapped and stitched, repaired and placed in detail.

.. image:: slice_placed.png
   :width: 300

The grid banks stand against the north edge as two facing pairs, with 34.46 um
between their halos, and the window banks sit in the near band, 1.6 to 22.7 um
from the beat input registers. The logic spreads from the near band up into the
two channels.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - cells at synthesis
     - 33,667
     - 27,767 (slices as black boxes)
   * - flops
     - 4,818
     - 5,519
   * - SLVT share at synthesis
     - 7.9%
     - 9.7%
   * - placed cells, taps excluded
     - 38,718 (SLVT 8.6%)
     - not placed
   * - core
     - 145.80 x 145.80 um
     - die 747.36 x 346.68 um
   * - utilization after detailed placement
     - 56.2%
     -
   * - scan chains
     - 1,204, 1,205, 1,204, 1,205 flops
     - not stitched

Both levels exceed their own cell estimates (28,000 and 16,000) and stay under the
specification's planned sizes (56,000 and 32,000).

Timing
------

After global placement the worst paths were all single-cycle multiplies and
wide adds::

    Startpoint: u_polar.correction[10]_reg
    Endpoint: u_polar.seed_correction[26]_reg
                                   -129.15   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - slack before repair (ps)
   * - polar unit
     - Newton step, 18 x 11 signed multiply
     - -164
   * - bilinear interpolator
     - range lerp, 17 x 9 multiply
     - -141
   * - cell scanner
     - 32-bit step adders
     - -124
   * - log average
     - variable shift and add
     - -122

Mapping carry chains to Kogge-Stone adders gained about 60 ps; Booth encoding lost
130 ps and was taken out. ``repair_timing`` in the repair stage then brought the
slice to WNS -3.8 ps and TNS -35.8 ps after detailed placement, within the 50 ps
that the placed slice may miss by, with hold at +14.9 ps in ``func`` and +39.8 ps
in ``shift``.

What was not run
----------------

Clock trees, routing and parasitic extraction were not run, so the figures above
use ideal clocks and placement estimates. The top was floorplanned but not
placed, and its bump straps on M8 and M9 are not built.
