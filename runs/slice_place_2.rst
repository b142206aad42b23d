slice-place-2: the slice after the abort fixes, the top at six slices
=====================================================================

Run ``make place-slice abstract-slice synth-top floorplan-top THREADS=8`` at
commit 8b31ea2. The slice's RTL had changed in the window loader and the cell
scanner (aborts of groups cut short in a row), and the top now holds six slices.

.. image:: slice_placed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-1
     - slice-place-2
   * - slice cells at synthesis
     - 33,667
     - 33,612
   * - slice flops
     - 4,818
     - 4,820
   * - slice placed cells (SLVT)
     - 38,718 (8.6%)
     - 38,632 (8.0%)
   * - WNS / TNS after global placement
     - -129.2 / -13,652 ps
     - -149.8 / -18,678 ps
   * - WNS / TNS after detailed placement
     - -3.8 / -35.8 ps
     - -7.7 / -48.4 ps
   * - top cells at synthesis
     - 27,767 (eight slices)
     - 24,411 (six slices)
   * - top die
     - 747.36 x 346.68 um
     - 589.68 x 346.68 um

The worst path after detailed placement is still in the polar unit::

    Startpoint: u_polar.rsqrt[3]_reg
    Endpoint: u_polar.sine_low[25]_reg
                                     -7.66   slack (VIOLATED)

The placed slice stays within the 50 ps that it may miss by before routing. The
floorplan and scan targets passed (``TARGET PASS``), and ``signoff run --early``
passed on the placed slice and the synthesized top at the previous commit.

With six slices the block comes to about 6 x 38,632 + 24,411 = 256,000 cells, the
count nearest the specification's 240,000 within six to eight slices.

Clock trees, routing and extraction were not run, and the top was not placed.
