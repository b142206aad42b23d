views-clock-tree
================

The SS timing view of ``rga_top`` in release 1.0, as OpenSTA's
``write_timing_model`` wrote it, carries on ``clk`` a rising
``min_clock_tree_path`` of 403.5 ps above its rising ``max_clock_tree_path`` of
262.3 ps (falling 265.9 and 519.7 ps). Flat timing across both levels reads the
registers' clock at 449.1 to 521.6 ps at SS (``make flat-timing``,
release-1.0). An integrator balances the SoC's tree to those two attributes, so
the shipped view was wrong.

Cause
-----

``write_timing_model`` picks the earliest and the latest clock sink by their
latency with a block's own clock tree counted (the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the slice's view at its ``clk`` pin), and then writes
that sink's network latency alone. Where the chosen sink is a slice's ``clk``
pin, the figure loses the slice's own tree, 146 to 243 ps at SS.

We saw it on the top's clock tree stage of this build (``4_cts.odb``, placement
parasitics, 2 threads). ``report_clock_latency`` with and without
``-include_internal_latency`` and the view written in the same session:

.. code-block:: text

   without internal latency, rise:  min 367.77 at g_slice[0].u_slice/clk, max 670.37 at mbist_fail_bits[47]_reg/CLK
   with internal latency, rise:     min 366.44 + 159.80 = 526.24 at g_slice[1].u_slice/clk
                                    max 441.39 + 232.57 = 673.95 at g_slice[5].u_slice/clk
   with internal latency, fall:     min 401.63 + 166.65 = 568.28 at g_slice[1].u_slice/clk
                                    max 737.58 at mbist_fail_bits[47]_reg/CLK
   view written:  min_clock_tree_path rise 366.43970, fall 401.63046
                  max_clock_tree_path rise 441.38663, fall 737.57794

Every figure of the view is the network latency of the sink that the internal
latency chose: the rising max is ``g_slice[5]``'s 441.39 ps without its 232.57 ps,
and only the falling max, whose sink is a top register, is whole. On the routed
top of release 1.0 the rising max (262.3 ps) is a slice pin's trunk latency, and
adding the slice's latest internal latency gives about the 521.6 ps of flat
timing. The slice's FF view written with and without the SDC's derates came out
byte for byte the same, so the derate plays no part in the
figures. The rising and falling figures differ because different sinks were
chosen for them (a slice pin for the rising max, a top register for the falling
one). We did not examine the trunk's rise and fall sense beyond that.

The slice's own views are not affected, since none of its sinks has a tree of its
own. Its SS view gives 153.95 and 224.78 ps rising, which equal the earliest and
latest flat arrivals within the slice (``u_polar.range_high[9]_reg/CLK`` and
``u_window_bank2.u_ram/rclk``).

Fix
---

The hand-off writes each view's clock tree paths again after
``write_timing_model``, in a session of the view's own database, SDC and SPEF
(``flow/scripts/view_clock_tree.tcl``), as ``report_clock_latency
-include_internal_latency`` gives them. They are written as tables over the
clock pin's input transition (0 to 160 ps), since the next level drives that pin
through its own tree. The flow's own slice views, which the top's stages read,
are left as they are, so no layout changes. ``make handoff-clock-check``
(``checks/view_clock_check.tcl``) then holds every shipped view of both levels at
every corner to the flat arrivals of its level and corner
(``checks/view_clock_range.tcl``): per edge, min must not exceed max, and each
must lie within 5 ps of the earliest and latest flat arrival. ``make handoff``
runs it.

Runs
----

On the slice's rebuilt release-1.0 views, with the flat ranges from the slice's
release-1.0.1 sign-off netlist and the hand-off's SPEF:

.. code-block:: text

   rewritten views, SS, TT and FF:        view clock check: PASS (0 failed), 91 items
   flow's SS view as written:             PASS rga_slice_SS.lib clk rise to rise at 0 ps: min and max
                                          within 5 ps of the earliest and latest flat arrival (-0.0, +0.0 ps)
   SS view with the rising min at 300 ps: FAIL bad_SS.lib clk rise to rise at 0 ps: min not above max
                                          (min 300.0, max 224.8 ps; flat 154.0 to 224.8 ps)
                                          view clock check: FAIL (3 failed)
   missing view:                          FAIL missing.lib: couldn't open "missing.lib" ...
   truncated range file:                  FAIL rga_slice_SS.lib: unparsed line in trunc.txt ...

Not run yet: the top's views, its flat ranges and the check on them, since the
top's rebuild had not reached its final database in this session. The check has
not been seen to fail on the v1.0 top SS view itself, the corrected top views
have not been compared with flat timing, and the port paths through the views
against the netlists with SPEF (``make view-paths``, ``tests/cases/soc_wrapper.v``)
have not run.
