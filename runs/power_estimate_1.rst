power-estimate-1: virus power of the placed slice against the IR split
======================================================================

Run ``make power-slice`` (``POWER_ACTIVITY`` 0.5, then 0.2) on the placed slice
of slice-place-2, commit 8b31ea2. The estimate uses the TT libraries, placement
parasitics and ideal clocks, with every input toggling each cycle and every other
net at the set activity. It is not the workload's activity, which comes from
simulating the final netlist. The macros' own Liberty power exceeds the
specification's figures for IR (19.2 mW a slice), so it is kept.

.. list-table::
   :header-rows: 1

   * - activity
     - sequential
     - combinational
     - macros
     - slice total
     - density over the core
   * - 0.5
     - 128 mW
     - 18 mW
     - 34.1 mW
     - 181 mW
     - 8.5 W/mm^2
   * - 0.2
     -
     -
     - 33.6 mW
     - 96 mW
     - 4.5 W/mm^2

From the report at activity 0.5::

    Sequential             1.26e-01   1.79e-03   1.26e-05   1.28e-01  70.8%
    Combinational          8.30e-03   9.65e-03   3.33e-05   1.80e-02   9.9%
    Macro                  3.24e-02   7.26e-04   1.03e-03   3.41e-02  18.9%
    Total                  1.67e-01   1.28e-02   1.08e-03   1.81e-01 100.0%

The flops' internal power (4,820 flops clocked every cycle in the virus) is most
of the slice's power. At 4.5 to 8.5 W/mm^2 the slices draw three to five times
the density at which a 50 um bump grid on ASAP7 has been seen to drop about 1.3%
with sources over each bump's width. The split of 1.3% at the top and 0.3% in the
slice is therefore at risk. The top's M8 and M9 straps, the slice's M5 and M6
straps and the clock gating of idle pipeline stages must be sized against the
workload's power once the netlist is simulated; that power and the IR analysis
were not run.
