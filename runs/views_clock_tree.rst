views-clock-tree
================

The top's SS timing view of release 1.0, written by ``flow/scripts/views.tcl``
through OpenSTA's ``write_timing_model``, gave ``clk`` a rising
``min_clock_tree_path`` of 403.5 ps over a rising ``max_clock_tree_path`` of
262.3 ps (falling 265.9 and 519.7 ps). An integrator balances the SoC's clock
tree to the block from these figures. This record finds where each comes from,
corrects them in the hand-off, and adds a check.

What was run, on the release-1.0 rebuild of both levels (the flow's
``final.odb``, views and SPEF of each level, read in place) with the scripts of
e424705:

#. ``make handoff-views`` (OpenSTA 3.1.0 in OpenROAD 26Q2, 2 threads a session):
   the top's three views as the release wrote them, then the corrected copies of
   both levels (``view_clock_tree.tcl``).
#. An analysis session per level on the view session's database and SPEF:
   ``report_clock_latency`` with and without ``-include_internal_latency``, with
   the SDC's derates and after ``unset_timing_derate``.
#. ``checks/view_clock_range.tcl`` per level and corner. For the slice it ran
   through make on signoff's netlist and SPEF. The top's sign-off had not run,
   so the top's ranges were taken by hand from the flow's ``final.v`` of both
   levels with the SPEF of the views' sessions.
#. ``checks/view_clock_check.tcl`` on the corrected views and on the top's SS view
   as OpenSTA wrote it.

Cause
-----

``write_timing_model`` sets the clock tree paths of a clock pin from OpenSTA's
``ClkLatency::findClkDelays``, which ranges over every register clock vertex
(flip-flops, SRAM clock pins and, at the top, the slices' ``clk`` pins) and
picks the earliest and latest sink by its latency: the clock's arrival at the
pin plus, for a block, the block's own clock tree path from its Liberty view.
``MakeTimingModel::makeClkTreePaths`` then writes that sink's network latency
alone and drops the block's own tree. The session of the SS view shows the
sums that chose the sinks and the parts that were written (derates unset, as
``write_timing_model`` has them):

.. code-block:: text

   rise -> rise
       min     max
    403.46         network latency u_readout.queue_word[1121]_reg/CLK
            262.30 network latency g_slice[5].u_slice/clk
      0.00  224.78 internal clock latency
   ---------------
    403.46  487.07 latency

   fall -> fall
    265.90         network latency g_slice[1].u_slice/clk
            519.72 network latency mbist_fail_bits[47]_reg/CLK
    157.88    0.00 internal clock latency
   ---------------
    423.78  519.72 latency

So the rising max (262.3 ps) and the falling min (265.9 ps) are the trunk's
delay to a slice's ``clk`` pin without the slice's own 224.8 and 157.9 ps, and
are wrong. The rising min (403.5 ps) and the falling max (519.7 ps) are top
registers, which have no tree of their own, and are right. Flat timing of both
netlists with SPEF, timed the same way (below), reads 403.5 to 492.0 ps rising
(the latest sink is the read clock of ``g_slice[5]``'s window bank 2) and 428.7
to 519.7 ps falling. At TT and FF the same mechanism set the min paths to a
slice's pin (200.96 and 174.28 ps rising, against 323.1 and 278.4 ps flat).

Other parts of the question:

- Derates. ``write_timing_model`` moves the SDC's derates aside while it works: at
  FF the slice's session wrote the same view with the SDC's derates and after
  ``unset_timing_derate``, line for line. Every figure of the views is therefore
  nominal, and the 0.95/1.05 early and late derates that ``rga_top.sdc`` puts on
  the slices' views enter none of them. Flat with the SDC's derates reads 383.3 ps
  early to 516.6 ps late at SS, and ``make flat-timing``'s 449.1 to 521.6 ps are
  late arrivals alone, from a port with the SDC's ``BUFx4`` driver. Neither is the
  quantity that the view holds.
- Sense. The ``clk`` tree inverts nowhere: the views hold positive unate groups
  on ``clk`` only. ``tck`` reaches ``tdo_reg`` inverted (``tdo`` is launched on the
  falling edge) and has negative unate groups, which were right, since no slice
  is on ``tck``.
- Slices. The slice's own views were right at every corner, since no sink of the
  slice has a tree of its own: the max paths are SRAM clock pins (224.8 ps at SS,
  ``u_window_bank2.u_ram/rclk``), which ``write_timing_model`` counts as register
  clock pins. The flat range is taken over the same sinks.
- Input transition. The slice's view was written at the sharp edge of its own
  session, while the trunk delivers a slower one. The slice's latest sink comes
  6.5 ps later at SS for a 40 ps edge at its pin (224.8 to 231.2 ps), and the top's
  rising max composed from the slice's scalar read 487.1 ps against 492.0 ps flat.

Fix
---

``make handoff-views`` writes each view's clock tree paths again in the view's
own session (``flow/scripts/view_clock_tree.tcl``): derates unset, each figure set
to the latency that ``report_clock_latency -include_internal_latency`` gives,
which is the sum that chose the sink. The figures are written as tables over the
input transition at the clock pins (0, 20, 40, 80 and 160 ps), so that the next
level reads them at the edge that it delivers. The slice's corrected views are
written first, and the top's session reads them. ``make handoff`` ships these
copies. No flow stage or hashed file changed.

.. list-table:: Clock tree paths of ``clk`` at a sharp edge (ps)
   :header-rows: 1

   * - level, corner, edge
     - v1.0 min
     - v1.0 max
     - corrected min
     - corrected max
     - flat
   * - top SS rise
     - 403.46
     - 262.30
     - 403.46
     - 493.95
     - 403.5 to 492.0
   * - top SS fall
     - 265.90
     - 519.72
     - 430.36
     - 519.72
     - 428.7 to 519.7
   * - top TT rise
     - 200.96
     - 392.55
     - 323.13
     - 394.80
     - 323.1 to 393.6
   * - top TT fall
     - 211.41
     - 417.19
     - 339.80
     - 419.16
     - 338.2 to 418.1
   * - top FF rise
     - 174.28
     - 343.37
     - 279.17
     - 346.24
     - 278.4 to 345.5
   * - top FF fall
     - 182.39
     - 363.35
     - 291.47
     - 367.83
     - 290.3 to 367.1
   * - slice SS rise
     - 153.95
     - 224.78
     - 153.95
     - 224.78
     - 154.0 to 224.8
   * - slice SS fall
     - 157.88
     - 231.10
     - 157.88
     - 231.10
     - 157.9 to 231.1
   * - slice TT rise
     - 120.42
     - 175.32
     - 120.42
     - 175.32
     - 120.4 to 175.3
   * - slice TT fall
     - 122.86
     - 182.84
     - 122.86
     - 182.84
     - 122.9 to 182.8
   * - slice FF rise
     - 102.66
     - 152.41
     - 102.66
     - 152.41
     - 102.7 to 152.4
   * - slice FF fall
     - 104.57
     - 158.59
     - 104.57
     - 158.59
     - 104.6 to 158.6

Check
-----

``make handoff-clock-check`` (in ``make handoff``) reads the view of each level at
each corner and the flat range of that level and corner, and fails when, at any
input transition of the view and for any edge, min exceeds max or either figure
lies more than 5 ps from the earliest or latest flat arrival. The flat range
comes from ``checks/view_clock_range.tcl``: both netlists that signoff wrote out,
each with its corner's SPEF from the hand-off, linked as ``make flat-timing``
links them, with the SDC read as the views' sessions read it (no driving cell, no
derates) and the same input transitions at the clock pins. A missing file, a
line that it cannot read or a view without clock tree paths fails the check.

The corrected views came within 2.0 ps of the flat arrivals (SS, rising max at
every transition), and all 360 comparisons passed. On the top's SS view as OpenSTA
wrote it:

.. code-block:: text

   FAIL rga_top_SS.lib clk rise to rise at 0 ps: min not above max (min 403.5, max 262.3 ps; flat 403.5 to 492.0 ps)
   FAIL rga_top_SS.lib clk rise to rise at 0 ps: min and max within the flat range +/- 5 ps (min 403.5, max 262.3 ps; flat 403.5 to 492.0 ps)
   FAIL rga_top_SS.lib clk rise to rise at 0 ps: min and max within 5 ps of the earliest and latest flat arrival (+0.0, -229.7 ps)
   PASS rga_top_SS.lib clk fall to fall at 0 ps: min not above max (min 265.9, max 519.7 ps; flat 428.7 to 519.7 ps)
   FAIL rga_top_SS.lib clk fall to fall at 0 ps: min and max within the flat range +/- 5 ps (min 265.9, max 519.7 ps; flat 428.7 to 519.7 ps)
   FAIL rga_top_SS.lib clk fall to fall at 0 ps: min and max within 5 ps of the earliest and latest flat arrival (-162.8, +0.0 ps)
   ...
   view clock check: FAIL (5 failed)

The ``tck`` groups of that view passed.

Not done
--------

- ``make handoff`` itself was not run: the top's sign-off folder did not exist yet,
  so the top's flat ranges come from the flow's netlists and the views' own SPEF
  rather than signoff's. For the slice, signoff's SPEF and the view session's
  gave the same figures.
- The arcs of the views were not examined beyond their clock tree paths.
