Integration notes
=================

Bobbinet-RGA is delivered as one hard block, ``rga_top``, of 545.40 x 357.48 um
in ASAP7. It contains six grid slices (``rga_slice``, 153.36 x 153.36 um each), in
two rows of three either side of a 40 um spine, and a 60 um strip on the west
that holds the ingress parser, configuration, readout and TAP. The chip connects
only to ``rga_top``: two AXI4-Stream ports, one core clock, a reset, the JTAG port
and the scan ports, all on the west edge but the clock, which enters at the
southwest corner. Ports, packets and registers are specified in the interface
document, and these notes give what is needed to place, power, time and test the
block.

These notes describe release 1.1. Its figures were measured on the release-1.1
build, in which the slice was built again to release 1.0's layout (slice-route-9)
and the top was laid out anew, and on the hand-off views of that build, unless a
figure names another run. The tables marked as generated come from the
release-1.1 build, are written by ``make integration-tables``
(``flow/scripts/integration_tables.py``) into ``doc/generated/`` and are never
edited by hand.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff/`` once ``make signoff``
has built and judged both levels. It runs no flow stage: it copies what sign-off
judged, and writes the few views that the flow does not make (the top's timing
views, the clock tree paths of both levels' timing views, the SDC of each mode,
the pin table). A missing input stops it.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - layout
     - ``rga_top.gds`` (the slices' GDS merged in), ``rga_slice.gds``
     - ``make final-top``, ``make final-slice`` (both in ``make signoff``)
   * - abstract
     - ``rga_top.lef``, ``rga_slice.lef``
     - ``make final-top``, ``make final-slice``
   * - OpenROAD database
     - ``rga_top.odb``, ``rga_slice.odb``
     - ``make final-top``, ``make final-slice``
   * - netlist
     - ``rga_top.v``, ``rga_slice.v`` (no fill or tap cells); ``rga_top_pg.v``,
       ``rga_slice_pg.v`` (with supply pins, for LVS)
     - signoff's export of the final databases, in ``make signoff``
   * - timing view
     - ``rga_top_SS.lib``, ``rga_top_TT.lib``, ``rga_top_FF.lib``
     - ``make handoff-views``
   * -
     - ``rga_slice_SS.lib``, ``rga_slice_TT.lib``, ``rga_slice_FF.lib``
     - ``make abstract-slice``, clock tree paths by ``make handoff-views``
   * - parasitics
     - ``rga_top_SS.spef``, ``_TT``, ``_FF``; ``rga_slice_SS.spef``, ``_TT``,
       ``_FF``
     - signoff's extraction; ``flow/scripts/spef.tcl`` for a corner that it did
       not write (``make handoff``)
   * - constraints
     - ``rga_top_func.sdc``, ``rga_top_shift.sdc``, ``rga_slice_func.sdc``,
       ``rga_slice_shift.sdc``
     - ``make handoff-sdc``
   * - pin table
     - ``rga_top_pins.csv`` (every signal pin: edge, layer, offset)
     - ``make handoff``
   * - virus testbench
     - ``tb/``: the testbench, its macro models, the workload case (in
       ``tests/cases/``, which the testbench opens below the folder that it runs
       in), and each level's activity and power log from its sign-off power run
     - ``make signoff``
   * - IR maps and data
     - ``ir/``: maps of the slice, the top and the whole block, binned drop,
       clock cells, worst instances
     - ``make ir-drop`` (in ``make signoff``)

Things to know about the views:

- The corners are the kit's: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
  (0.77 V, 0 C). The kit has one set of extraction rules, so the three SPEF files
  of a level hold the same extraction.
- ``rga_top.v`` instantiates ``rga_slice`` six times. Link ``rga_slice.v`` with it
  for flat timing, with each slice copy's SPEF read at its instance path, or use
  ``rga_slice_CORNER.lib`` for the slices and ``rga_top_CORNER.spef`` alone.
- The SDC files are plain OpenSTA output for one mode each, in ps and fF (the
  kit's Liberty units), and need no environment. They were read back in a
  session of their own and gave the same slack on every path listed (for the
  top 1,679 paths in function mode and 2,697 in shift mode, for the slice 1,498
  and 2,386). The lists are compared sorted, because paths of near-equal slack
  may come in another order. Their port delays name a reference register that
  was picked at SS (see Port budgets and Timing the block).
- The SRAM macros have only a typical Liberty view, which serves at every
  corner, so timing and power through them are estimates. The SDC derates
  their cells by 0.90 early and 1.10 late.
- The top's timing views are written without the SDC's driving cell. The
  slice's views time each data input's setup at 100 ps of input transition and
  limit every data input pin to it.
- The top's views are written in the flow's mode, in which the SDC keeps the
  setup of ``scan_in`` and ``scan_en``, so that the SoC can time scan shift from
  the views. Every ``scan_in`` pin and ``scan_en`` carry a setup and a hold
  check against ``clk``, and every ``scan_out`` pin its delay from ``clk``.
  ``make handoff-clock-check`` fails on a top view that lacks one of these arcs.
- The views are nominal: OpenSTA writes them without the SDC's derates, so the
  derates of the level that reads them apply.
- The ``clk`` and ``tck`` pins of each view carry ``min_clock_tree_path`` and
  ``max_clock_tree_path``, the earliest and latest arrival of each clock edge at
  the level's clock sinks (registers and SRAM clock pins, inside the slices too
  at the top), as tables over the input transition at the pin. OpenSTA's
  ``write_timing_model`` left the slices' own tree out of some of the top's
  figures, so the hand-off writes them again, and ``make handoff-clock-check``
  holds every view to flat timing within 5 ps (see Clock).

Outline and pins
----------------

The die is 545.40 x 357.48 um with its origin at the southwest corner. The slices
stand at x = 60.0, 223.392 and 386.736 um, the north row (``g_slice[0]`` to
``g_slice[2]`` from west to east) at y = 199.152 um in orientation N and the south
row (``g_slice[3]`` to ``g_slice[5]``) at y = 5.016 um in FS. Each of the 712
signal pins is a 0.024 x 0.084 um shape at the die edge, on M4 on the west edge
and on M5 for ``clk``. The pin placer orders a bus's bits by wire length and not
by index, so the table gives the bands that hold each port. ``rga_top_pins.csv``
gives every bit.

.. include:: generated/pins.rst

Clock
-----

``clk`` enters on M5 at the south edge, 4.956 um from the southwest corner. It
runs at 1.0 GHz in function mode and at up to 100 MHz for scan shift. A trunk of
fixed buffers carries it along the spine to the six slices' clock pins, and the
top's own registers are delayed to match the slices. Insertion delay from the
``clk`` pin, with both levels linked flat (``make flat-timing``, release-1.1,
35,145 registers and 72 SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ps)
     - skew (ps)
     - SRAM clock pins, latest (ps)
   * - SS
     - 464.9 to 513.6
     - 48.7
     - 534.5
   * - FF
     - 312.1 to 363.3
     - 51.3
     - 372.6

These are late arrivals with the SDC's 5% late derate, from a port that the
SDC's ``BUFx4_ASAP7_75t_R`` drives. The timing views give the tree from the bare
pin and without derates, as tables over the input transition at the pin. At a
sharp edge (release 1.1, held to flat timing of both netlists read the same way by
``make handoff-clock-check``, within 2.5 ps at every corner):

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - rising edge (ps)
     - falling edge (ps)
   * - ``rga_top``
     - SS
     - 417.6 to 501.0
     - 438.9 to 525.5
   * -
     - TT
     - 330.3 to 400.1
     - 346.1 to 425.5
   * -
     - FF
     - 283.9 to 351.2
     - 296.9 to 373.7
   * - ``rga_slice``
     - SS
     - 154.0 to 224.8
     - 157.9 to 231.1
   * -
     - TT
     - 120.4 to 175.3
     - 122.9 to 182.8
   * -
     - FF
     - 102.7 to 152.4
     - 104.6 to 158.6

At SS the top's earliest sink is a register of ``g_slice[1]`` and its latest the
read clock of a window bank in ``g_slice[0]`` (rising) or ``g_slice[5]`` (falling).
A 40 ps edge at ``clk`` moves the top's SS figures about 7.5 ps later (425.1 to
508.5 ps rising).

The specification's targets are at most 600 ps of insertion delay and 100 ps of
skew, to match the DSP cluster, so the SoC's clock reaches the block's ``clk`` pin
and the cluster's clock root together. The port budgets below count from a
register whose clock arrives near the mean over the top's registers at SS. ``tck`` (up to 50 MHz) has a small tree of
its own and is asynchronous to ``clk``.

Port budgets
------------

Every port is registered inside the block. The table gives the external delays
that the SDC of each mode allows (generated), in ps against the clock edge at the
reference register below. Function mode runs ``clk`` at 1,000 ps and shift mode
at 10,000 ps. In shift mode every ``clk`` port takes 40% of the period, and the
JTAG ports take 40% of the 20,000 ps ``tck`` period in both modes.

.. include:: generated/port_budgets.rst

Note that:

- The delays count from the clock pin of the named register, whose arrival is
  nearest the mean over the top's registers at SS (``u_readout.take_count[8]_reg``,
  483.2 ps late after the ``clk`` pin at SS in the top's sign-off). The ``tck``
  ports count from ``u_tap.data_shift[26]_reg`` (188.5 ps late at SS). The
  hand-off's mode SDCs name these registers. Sign-off picks the register nearest
  the mean at each corner, at TT and FF a register of the spine
  (``u_spine.dealt_data[288]_reg`` at FF, 294.2 ps early and 335.4 ps late). A
  register of the SoC whose clock arrives with the same insertion delay sees
  exactly these budgets.
- Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
  10 fF.
- In function mode ``scan_en`` and ``test_mode`` are held at 0, and the setup
  of ``scan_in`` and ``scan_out`` is not timed (their hold is). In shift mode
  ``test_mode`` is held at 1 and ``scan_en`` is timed like ``scan_in``: it falls for
  each capture cycle and must reach the pin within 4 ns (40% of the 10 ns shift
  period) of the ``clk`` edge it follows.
- ``rst_n`` and ``trst_n`` are asynchronous: each is bounded to 1,000 ps from the
  pin with no hold check, and the crossings between ``clk`` and ``tck`` are
  bounded to 1,000 ps with no hold check.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - note
   * - ``rst_n``
     - 3 ``clk`` periods, with ``clk`` running
     - the whole ``clk`` domain: parser, configuration, counters, windows,
       readout, BIST sequencer, every slice
     - keeps the TAP state and the macros' contents; synchronized inside the
       block, so it may be asserted and released at any time
   * - ``trst_n``
     - 20 ns
     - TAP controller (instruction IDCODE), MBIST run level, STATUS request
     - five ``tck`` cycles with ``tms`` high reset the TAP as well

``s_axis_tready`` and ``m_axis_tvalid`` go low at a ``clk`` edge after ``rst_n``
falls and stay low while the logic behind them is in reset. The interface document
(Resets) gives the edges at which they close and open again. A readout cut by
``rst_n`` or by memory BIST ends without ``m_axis_tlast``, so the sink must drop
the beats of an open packet when it sees either.

Scan
----

The chains are stitched after synthesis: chains 0 to 23 run through the slices
(four a slice) and chains 24 to 27 through the top's own flops. Shift at up to
100 MHz on ``clk`` with ``scan_en`` and ``test_mode`` high. In test mode ``rst_n``
reaches the reset logic directly, past its synchronizer. Where the table says that
the output is inverted, ``scan_out`` gives the complement of the bit shifted in
(the chain has an odd number of inverting links). The lengths were traced through
the final netlists of release 1.1 by ``make scan-flush-top``
(generated), which also shifted a pattern through every chain. No capture pattern
has been simulated.

.. include:: generated/scan_chains.rst

Memory BIST and STATUS through the TAP
--------------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and
``tdo`` changes on the falling edge. Registers shift least significant bit first.
Update-IR and Update-DR take effect on the falling edge of ``tck``. The testbench
drives ``tck`` at 20 ns (at 80 ns in its ``jtag`` run) and changes ``tms`` and ``tdi``
on its falling edge.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - ``0001`` (after reset)
     - 32 bits, ``0x1B0B1001``
   * - MBIST
     - ``1000``
     - 65 bits: bit 0 run level (written) and ``done`` (captured), bits [64:1]
       fail bits
   * - STATUS
     - ``1001``
     - 33 bits: bit 0 request (written) and ``ready`` (captured), bits [32:1]
       error counters
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit

A memory BIST run on all 48 macros:

#. Reset the TAP (``trst_n``, or five ``tck`` cycles with ``tms`` high) and go to
   Run-Test/Idle.
#. Load MBIST (``1000``) through Shift-IR.
#. Shift 65 bits with bit 0 at 1 and pass Update-DR. The run level rises, the
   block lowers ``s_axis_tready`` and ``m_axis_tvalid`` and runs March C- on every
   macro at once. The captured ``done`` of this scan is 0.
#. Wait about 2,600 ``clk`` cycles, then shift 65 bits with bit 0 at 1 again (so
   that the run level stays high) and read the captured bits. Repeat until bit 0
   (``done``) is 1. The testbench scans every 1,000 cycles.
#. Read the fail bits: bit ``1 + 8 s + b`` of the register is set for a failing
   macro of slice s, where b is 0 to 3 for window banks 0 to 3 and 4 to 7 for grid
   banks 0 to 3. Fail bits read 0 until ``done`` is 1, and those of slices 6 and 7
   always read 0.
#. Shift 65 bits with bit 0 at 0 and pass Update-DR. The macros return to the
   datapath, which starts from its reset state, and the ports open again at the
   edge that the interface document gives (Resets). The grid is invalid after a
   run, so the next frame seeds it
   whatever its seed flag.

A snapshot of the error counters:

#. Load STATUS (``1001``).
#. Shift 33 bits with bit 0 at 1 and pass Update-DR to request a snapshot.
#. Shift 33 bits with bit 0 at 1 until the captured bit 0 (``ready``) is 1. Bits
   [32:25] are ``err_order``, [24:17] ``err_header``, [16:9] ``err_tlast`` and [8:1]
   ``err_type``.
#. Shift 33 bits with bit 0 at 0 and pass Update-DR to withdraw the request. A
   new snapshot needs a new request.

``rst_n`` alone during a run aborts it, and no new run starts until the run level
has been written 0 and then 1. ``trst_n`` or Test-Logic-Reset during a run aborts
it too and gives the macros back to the datapath.

Power
-----

The block is fed from bumps at a 50 um pitch on M8 and M9, VDD and VSS on
alternate sites of a 10 x 7 lattice (generated, from the feed points that IR
analysis uses). The lattice has VDD at (50.07, 28.74) um and a column on the
centre line of the middle slice column (x = 300.07 um), so that every slice
draws on its rail's bumps evenly. The block's supply pins are its M9 straps
(``VDD`` and ``VSS`` in ``rga_top.lef``), 1.5 um wide, with VDD and VSS
alternating every 2.5 um, so that every bump site lands on straps of both rails
and connects to its own. ``make bumps-top`` writes the feed points again from the
floorplan, and a sign-off run fails if they have moved.

.. include:: generated/bumps.rst

The specification's limits are 3% of 0.7 V (21.0 mV) of static drop on each rail
at 1.25 times virus power, and 2% (14.0 mV) at clock buffers and gates. Static
drop is linear in current, and the drops of the two levels add, so the budget at
virus power is split as 1.3% for the top and 0.3% for each slice. Sign-off
measured each level at virus power, and ``make ir-drop`` added the levels at 1.25
times virus power, on the release-1.1 build:

.. list-table::
   :header-rows: 1

   * - item
     - VDD (mV)
     - VSS (mV)
     - limit (mV)
   * - top at virus power (signoff)
     - 7.94 (1.13%)
     - 8.18 (1.17%)
     - 9.1 (1.3%)
   * - slice at virus power (signoff)
     - 1.11 (0.16%)
     - 1.15 (0.16%)
     - 2.1 (0.3%)
   * - worst instance, levels added, 1.25 times virus power
     - 11.32
     - 11.66
     - 21.0
   * - worst clock buffer or gate, levels added, 1.25 times virus power
     - 11.31
     - 11.66
     - 14.0

The top's worst drop on both rails is at ``g_slice[0]``, the northwest slice, and
the worst clock buffer on both rails is that slice's ``clkbuf_macro_7``.

The virus workload is the testbench run with ``+test=workload``. Sign-off built
the testbench in Verilator with the macros' models in ``tb/macros/`` and ran it
without cell delays (``+test=workload +period_ns=1``) from the folder that holds
``tests/cases/``. It counts the activity from 122 ns to 24,576 ns of that run
(``tb/rga_top_workload.log`` gives the window), with ``clk`` at 1.0 GHz, and
computes power at TT. Virus power is 445.9 mW for the whole block in
release 1.1, of which each slice draws 71.8 mW and the top's own cells 15.2 mW. The SRAMs count at their estimated 3.0 mW per 256x128 and 1.8 mW
per 128x64, so power and IR drop are estimates. The IR maps in ``ir/`` show each
bin's worse rail at 1.25 times virus power.

Timing the block
----------------

The block can be timed in OpenSTA from the hand-off views alone, one corner a
session. The netlist uses cells of all three threshold flavours, so every one of
the kit's Liberty files of the corner is read (``asap7sc7p5t_*_LVT_``, ``_RVT_``
and ``_SLVT_`` of ``lib/NLDM``), then the macros' ``fakeram_256x128.lib`` and
``fakeregfile_128x64.lib`` from the same folder, then the slice's view. Run in
``build/handoff/`` with ``PLATFORM_DIR`` set to the kit's ASAP7 platform folder:

.. code-block:: tcl

   set kit $::env(PLATFORM_DIR)/lib/NLDM
   foreach vt {LVT RVT SLVT} {
     foreach lib [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] { read_liberty $lib }
   }
   read_liberty $kit/fakeram_256x128.lib
   read_liberty $kit/fakeregfile_128x64.lib
   read_liberty rga_slice_SS.lib
   read_verilog rga_top.v
   link_design rga_top
   read_spef rga_top_SS.spef
   read_sdc rga_top_func.sdc
   report_checks -path_delay min_max
   report_worst_slack -max
   report_worst_slack -min

For another corner or mode, change ``SS`` and ``func`` in the file names. A
session takes about 20 s and 0.75 GB with ``sta -threads 2``. At FF the kit's
folder holds the RVT ``SIMPLE`` library under two names (one a link to the
other), so the session warns once that the library already exists, which is
harmless. Read this way (SS and FF in function mode, SS in shift mode), the
hand-off views of release 1.1 gave the following, next to the sign-off figures
of release 1.1:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - sign-off (ps)
   * - func, SS
     - +30.34
     - +32.35
     - +30.34, +32.35
   * - func, FF
     - +207.56
     - +11.34
     - +206.60, +10.42
   * - shift, SS
     - +397.47
     - +32.35
     - +397.47, +32.35

At FF the SDC still names the reference register picked at SS
(``u_readout.take_count[8]_reg``), while sign-off picks
``u_spine.dealt_data[288]_reg`` at that corner, so the port paths read about 0.9 ps
apart from sign-off there. The worst hold path at FF is the input path
``s_axis_tdata[498]`` to ``ingress_data[498]_reg`` in sign-off, which reads 0.9 ps
more here, and the worst setup path the output ``m_axis_tdata[44]``.
With sign-off's recovery, removal and clock gating checks turned on (see below),
the three sessions gave the same figures on top-route-10; that was not repeated
on release 1.1.

Note that:

- The top's timing views count the block's own clock tree into every arc from
  and to the ``clk`` pin, and carry it on that pin as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (see Clock). Time them with the clock propagated to
  that pin. With an ideal clock, OpenSTA takes those figures off the view's arcs.
- ``clk`` is a plain signal pin (``USE SIGNAL``) in ``rga_top.lef``.
- Sign-off times with recovery and removal checks and clock gating checks on,
  which no SDC holds (``sta::set_recovery_removal_checks_enabled 1``,
  ``sta::set_gated_clk_checks_enabled 1``).

Ports through the timing view
-----------------------------

We timed one ingress, one readout and both JTAG data ports between SoC registers
(``DFFHQNx1_ASAP7_75t_R``, each driving or loading the block's pin directly)
through the top's timing view of each corner, and through both netlists with
their SPEF. The wrapper is ``tests/cases/soc_wrapper.v`` and the session
``checks/view_paths.tcl`` (``make view-paths``). The SoC's clocks have the
block's period, uncertainty and 5% derate, and arrive midway between the view's
rising min and max clock tree path at a sharp edge (459.3, 365.2 and 317.5 ps for
``clk`` at SS, TT and FF). OpenSTA keys a net's parasitics to its driver, so the
SPEF of the block's input port nets, which the SoC's registers drive, is not
annotated in the flat session; their wire is set on as a lumped load, as the
view holds it in the pin's capacitance. The release-1.1 sign-off netlists and
SPEF were read. The table gives the flat slack and the view's slack less the
flat one, in ps:

.. list-table::
   :header-rows: 1

   * - port
     - check
     - SS flat
     - SS view
     - TT flat
     - TT view
     - FF flat
     - FF view
   * - ``s_axis_tvalid``
     - setup
     - +438.0
     - +47.8
     - +568.9
     - +37.9
     - +636.7
     - +31.6
   * -
     - hold
     - +203.2
     - +23.6
     - +140.9
     - +19.6
     - +106.4
     - +17.7
   * - ``m_axis_tvalid``
     - setup
     - +764.5
     - -31.9
     - +826.6
     - -24.6
     - +857.8
     - -15.5
   * -
     - hold
     - +73.7
     - +44.3
     - +49.0
     - +31.7
     - +30.5
     - +24.4
   * - ``tdi``
     - setup
     - +19,492.1
     - +49.6
     - +19,630.0
     - +33.8
     - +19,708.5
     - +23.8
   * -
     - hold
     - +297.6
     - -3.3
     - +209.9
     - +1.2
     - +158.9
     - +4.4
   * - ``tdo``
     - setup
     - +9,509.9
     - -34.0
     - +9,652.3
     - -25.4
     - +9,724.0
     - -18.0
   * -
     - hold
     - +10,327.2
     - +46.5
     - +10,234.0
     - +33.4
     - +10,176.0
     - +25.8

The view is optimistic for setup at the inputs, by up to 49.6 ps at SS, and for
hold at the outputs, by up to 46.5 ps. We read three causes in the SS paths of
release 1.0 (the figures below are from its rebuilt databases):

- The view's input arcs are timed at a sharp edge, since the top's view session
  has no driver and no input transition. A weak SoC register driving the pin's
  9.8 fF gives a slow edge (152 ps at SS), which the block's first buffer passes
  on more slowly in flat timing (62.8 ps against 39.9 ps with the pins' load
  alone).
- The view's setup and hold arcs are nominal checks, which the SoC's derates do
  not touch, while flat timing derates the block's clock tree and data paths.
- The view holds one delay from ``clk`` to each output, the late one, which the
  SoC's early derate shortens by 5% (583.2 ps to ``m_axis_tvalid`` against 536.9 ps
  flat).

Setup at the inputs and hold at the outputs must therefore be timed from both
netlists with their SPEF, or with margins of this size.

``make view-paths`` also times scan shift at each corner: SoC registers drive
``scan_en`` and every ``scan_in`` bit (``tests/cases/soc_scan_wrapper.v``), with
``clk`` at 10,000 ps, ``test_mode`` held at 1 and ``scan_en`` free, through the
view and through both netlists. It lists ``scan_en`` and the worst ``scan_in``
pin of each check with the view's difference from flat timing, and it fails when
a pin of the view has no setup or hold path. On release 1.1 every pin has both,
and the view reads optimistic against flat timing by up to 84.3 ps (``scan_en``
setup), 67.7 ps (``scan_in`` setup) and 67.2 ps (``scan_in`` hold) at SS, where
the flat slacks are 7,939.5, 8,565.2 and 148.2 ps. ``make view-scan-in-negative`` runs the arc check
and the shift paths on a view (``VIEW_SCAN_LIB``) and on a copy of it without
the setup checks of ``scan_in``, and passes only when both fail on the copy. With ideal clocks (OpenSTA
taking the view's clock tree paths off its arcs, the SoC's registers clocked at the
edge) every slack read -5.6 to +41.7 ps against the view's with propagated clocks.
