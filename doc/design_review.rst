Design review
=============

The plan was read by reviewers who had only the requirements and the plan, and who
worked concrete cases through it. Each fault they could show is listed below with
the fix that is now in the specification and the test or run that covers it. R1 to
R16 come from the first review, R17 to R21 from a second one, and R22 from the
change to six slices, worked through the same way. R23 is a fault that showed in
simulation of the RTL, and R24 and R25 ones that directed cases found after the RTL
freeze, which changed the slice's tile-state rule and the parser's back-pressure.
R26 to R28 are faults that simulation of the top against the interface document
and IEEE 1149.1 found after release 1.0, and R29 one that a reading of the
hand-off flow found. The result column gives what the named
run showed at the commit recorded in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A POSE lands while tile 31 is still in the slices, so tile 31 is binned with the
       new scales and a new seed flag overwrites the old frame's tile.
     - serious
     - Each tile carries its whole context (seed, steps, scales, origin, k, seed flag)
       on the seed bus, and a slice holds three contexts.
     - bench run ``frames``
   * - R2
     - Cells at (x, +y) and (x, -y) have the same range and sine, so cells behind the
       radar take the power of their mirror image.
     - serious
     - The sign of the forward coordinate travels through the polar unit, and y <= 0
       is outside the window.
     - bench run ``frames`` (tiles straddling y = 0)
   * - R3
     - A seed frame leaves uncovered cells at power-up contents, which differ between
       random starts and cannot match the model.
     - serious
     - In a seed tile an uncovered cell is written with 0.
     - every bench run, from random macro contents; gate-level runs later
   * - R4
     - A 3-word readout store cannot cover the 5 to 7 cycle credit loop, so a readout
       runs at half rate or loses words under back-pressure.
     - serious
     - 8-word return FIFO with one credit a word; the skid buffer only registers
       ``m_axis_tready``.
     - bench run ``backpressure``
   * - R5
     - POSE, group 0, READOUT: the slices read tile 0 before its update is written.
     - serious
     - The snapshot rule works both ways; a readout word waits for every update ahead
       of the READOUT.
     - bench run ``snapshot``
   * - R6
     - At SLICES = 6 a group has 193 beats but every slice still needs 256 gathers a
       tile, so the planned 6,177-cycle frame is wrong.
     - minor
     - The frame is the longer of the stream's beats and the gathers.
     - model at SLICES = 6; ``FIGURE frame_cycles`` at SLICES = 8
   * - R7
     - ``rst_n`` falls just before an edge, ``s_axis_tready`` is still 1 and the DSP
       counts a beat that the reset throws away.
     - serious
     - Superseded by R21: ready and valid are cleared at an edge, and the logic behind
       them is reset one cycle later.
     - bench runs ``reset_group``, ``reset_readout``
   * - R8
     - The MBIST request and done toggles are reset by different resets, so either
       reset alone starts a run or reads a false pass.
     - serious
     - Level handshake with the run level in the TAP, a start edge reference reset
       to 1, abort on a falling level, done cleared by ``rst_n``.
     - bench run ``mbist``
   * - R9
     - A WINDOW GROUP cut short has already written rows into every slice, which
       misaligns later windows or loses a credit.
     - serious
     - Only complete windows are gathered; a group cut short aborts the incomplete
       slices, which rewind and return the credit; errors are counted.
     - bench run ``malformed``
   * - R10
     - ``rst_n`` in mid-packet: the resumed packet's payload is taken as a header.
     - serious
     - ``s_axis_tuser`` marks headers, and the parser discards until one after reset
       or an error.
     - bench run ``reset_group``
   * - R11
     - ``rst_n`` in mid-readout leaves the sink's packet open.
     - minor
     - A readout cut by reset ends without ``m_axis_tlast``; the integration notes tell
       the sink to drop it.
     - bench run ``reset_readout``
   * - R12
     - A 30 um spine holds too few east-west tracks for about 700 to 830 nets.
     - serious
     - 40 um spine, one launch stage at the west end, scan and BIST status by the
       channels.
     - the top's global route, with no overflow in every top run of the run
       table (top-route-1 to top-route-8), and ``make congestion-top`` on the
       routed top: over the spine strip in top-route-8, M4 33.6% of its tracks
       on average and 78.4% in the fullest 5 um bin, M6 36.4% and 69.1%, the
       horizontal layers together 28.1% and 52.5% (picture
       ``runs/top_congestion.png``)
   * - R13
     - The longest clock route to a slice pin is about 0.8 mm, so insertion exceeds
       600 ps.
     - serious
     - Trunk on M6 and M7 with a double-width, double-spacing rule and SLVT buffers;
       300 ps top, 260 ps slice, 40 ps margin. At six slices the trunk enters west
       of the middle column and its longest route is about 0.7 mm.
     - ``make flat-timing`` (top-route-1: insertion 751.0 ps and skew 233.1 ps at SS,
       failing; top-route-2, with the trunk built with the floorplan: insertion
       578.2 ps at SS passes, skew 118.0 ps at SS fails and 85.9 ps at FF passes).
       As built, the rule is double spacing at minimum width on M6 and M7: the
       kit's deck wants each via as wide as the M6 or M7 wire it lands on
       (V5.M6.AUX.2, V6.M7.AUX.2). In top-route-2 the router had put the trunk on
       M4 and M5, outside the rule; the clock layers are now M6 and M7.
       top-route-3, with the ECO's trunk trim: insertion 566.7 ps, skew 56.0 ps
       at SS and 68.0 ps at FF, passing. top-route-5 on slice-route-6: skew
       109.0 ps at SS, failing (the top's ``mbist_fail_bits`` registers the
       latest). top-route-7 on slice-route-8, with the late-leaf step:
       insertion 582.9 ps, skew 76.8 ps at SS and 67.4 ps at FF, passing.
   * - R14
     - The top took the whole clock-cell IR allowance, leaving none to the slices.
     - serious
     - 1.3% top and 0.3% slice; a script sums both levels at every clock cell,
       on each supply net.
     - ``ir`` at both levels and ``make clock-ir`` (slice 0.578%, top 2.95% on VDD and
       11.75% on VSS, worst clock cell 50.67 mV; all failing, in slice-route-2 and
       top-route-1; slice 0.373%, top 2.26%, worst clock cell 36.06 mV, still
       failing, in slice-route-3 and top-route-2; slice 0.348% with M6 at 2.7 um,
       failing, in slice-route-4; top 1.295%, passing, in top-route-4, worst
       clock cell 11.50 mV on VDD, failing; slice 0.16% and 0.20% with M5 at
       1.35 um, passing, in slice-route-7, with no top built on it yet;
       top-route-7 on slice-route-8: top drop passing, worst clock cell 10.14
       mV on VDD and 9.58 mV on VSS, passing)
   * - R15
     - Alternating VDD and VSS on one 50 um grid roughly doubles the top's drop.
     - serious
     - Replaced by R19, which shows that the plan's fix breaks the bump pitch.
     - see R19
   * - R16
     - The 84 um grid banks do not fit a 70 um far half.
     - minor
     - Channels of about 33 um and a near band of about 54 um.
     - floorplan target script on the placed slice
   * - R17
     - A READOUT arrives while the previous readout still runs and is accepted before
       its type is seen; the slices have no rule for a second ``read_start``, so one
       snapshot is lost or cut.
     - serious
     - The parser holds a READOUT accepted during a readout, and the packets behind
       it, until the running readout has sent its last beat.
     - bench run ``snapshot``
   * - R18
     - An early abort reaches the slices before the tile's context, so the late
       context is paired with the next window and every later tile is one behind.
     - serious
     - Contexts carry the group's 2-bit tag and a stale one is discarded. The seed
       generator queues one group behind the one it is sending, and a further group
       header waits in the parser's input register (specification, Tile contexts).
     - bench run ``malformed`` (group cut after 2 payload beats)
   * - R19
     - The plan's two offset 50 um bump lattices put a VDD and a VSS bump 35 um apart,
       twice as many bumps as a 50 um pitch allows, so static IR would be signed off
       on sources that do not exist.
     - serious
     - One 50 um lattice with VDD and VSS on alternate sites; the M8 and M9 straps
       are sized for that spacing and the 1.3% and 0.3% split is rechecked.
     - ``ir`` at the top with those bump sources, ``signoff/rga_top_bumps.toml`` (top-route-1:
       VDD 2.95%, VSS 11.75% along one spine row; top-route-2, with that row's vias
       restored and M7 at 5.4 um: VDD 2.20%, VSS 2.26%; failing)
   * - R20
     - A seed frame whose group is cut short leaves power-up contents in that tile,
       and later frames only average them away slowly.
     - serious
     - A valid bit for each tile, cleared by reset, BIST and a seed window cut short;
       an invalid tile reads 0 and its next complete window is a seed.
     - bench run ``malformed`` (seed frame with group 7 cut short)
   * - R21
     - ``rst_n`` gates ``s_axis_tready`` and ``m_axis_tvalid`` asynchronously, so both
       can change mid-cycle while the DSP keeps running.
     - serious
     - ``rst_n`` is synchronized on both edges; the port registers clear at an edge
       and the logic behind them is reset one cycle later.
     - bench runs ``reset_group``, ``reset_readout`` (ports change only after clock
       edges)
   * - R22
     - At SLICES = 6 a slice's slot comes round every 6 cycles, but its credit loop
       takes about 8, so with one credit a slice a readout behind running updates
       falls below one beat a cycle (6,249 cycles for 6,144 beats in the frames run).
     - serious
     - A second credit for each slice below eight slices, with a two-word return
       queue per slice in place of the shared 8-word FIFO.
     - bench runs ``snapshot`` (readout 2, a whole frame right behind the READOUT)
       and ``frames`` (readouts 0 and 1), by the bench's readout rate check on every
       readout with ``m_axis_tready`` held high. With one credit a slice they take
       6,249 cycles (snapshot) and 6,249 and 6,270 (frames) and fail. ``workload``
       reads 6,144 beats in 6,144 cycles with one credit too, so it does not guard
       this case. Since the rate check follows the readout rule of the interface
       document (run record readout-rate-rule), one credit a slice also fails
       ``aborts`` and ``frames +gap_pct=20 +seed=2`` on late beats
   * - R23
     - In a seed frame a READOUT cuts a WINDOW GROUP short. The slices get the abort in
       the same cycle as ``read_start``, or the group's context only after it, and
       take the tile's clear as coming from a group behind the READOUT, so that
       readout shows the tile's old data where it must read 0.
     - serious
     - The parser sends ``read_start`` only once the seed generator has sent the
       contexts of the groups ahead of the READOUT, and a cycle after the abort of a
       group that the READOUT cuts. The change is in the top's ingress alone, and
       ``s_axis_tready`` stays low while the READOUT waits (about 40 cycles in the run).
     - bench run ``aborts``, whose last seed frame has groups 5, 12 and 31 cut by the
       READOUT after 100, 0 and 190 payload beats (15 errors before the fix). Its
       later part fails on the present RTL. A readout runs while a window of tile 16
       completes, so that update is held until the readout has read tile 16. The
       seed frame behind it has group 16 cut by the next READOUT after 100 payload
       beats. The clear of tile 16 waits for the same readout, both are released in
       one cycle and the held update's valid bit wins, so the next readout reads
       tile 16 of all six slices (192 beats) with that update's data where 0 is due.
       The same part holds two complete windows of tile 31 behind a readout, and the
       next readout waits for the first update only (192 beats differ). Both are
       R24, fixed in the slice.
   * - R24
     - A POSE restarts the frame while a readout runs, so that a tile has complete
       windows held behind the readout. (a) A seed frame then cuts that tile's group
       short: the tile's clear and its held update are released in the same cycle
       and the update's valid bit wins, so a later readout shows the update's data
       where 0 is due. (b) Two complete windows of one tile are held, and the next
       READOUT's snapshot waits for the first of them only, since the slice kept one
       bit a tile.
     - serious
     - The slice counts complete windows a tile, written and not yet gathered, and
       a READOUT waits for as many updates as the tile had unwritten. A seed-frame
       clear takes effect in stream order: once the updates of the tile's windows
       that completed ahead of it have started, and once a readout that was running
       when it came has read the tile. The gather and the readout see the clear in
       the cycle it takes effect, which is the cycle a readout ahead of it leaves the
       tile, so a window that completes after the clear is treated as a seed tile.
     - bench run ``aborts``, readouts 9 and 11 (192 beats wrong each before the fix),
       and readout 14: with the clear taking effect a cycle after the readout left
       the tile, a window held behind both was averaged onto the old data (tiles 16
       and 31, 192 beats each)
   * - R25
     - A group is cut short by tlast and a POSE follows at once. The ready lookahead
       lets the POSE in while the tile-seed generator still sends the cut group's
       contexts, which it computes from the pose registers word by word, so the
       rest of them carry the new POSE's seed flag and position.
     - serious
     - The parser holds a POSE in the ingress register while the tile-seed generator
       is busy, with ``s_axis_tready`` low, as it holds a READOUT (interface
       document, Throughput and back-pressure).
     - bench run ``aborts``, readout 12 (a seed-frame clear of tile 22 lost, 192
       beats; a plain frame's cut of tile 25 clearing slices 3 to 5, 96 beats)
   * - R26
     - A header cuts a group right after a slice's row 31 and the next group
       follows at once (directly, or behind a POSE, an unknown header or a group
       header for a tile not due). The slice's row 0 then comes two or three
       cycles after its row 31, while its window loader writes a beat for four:
       the last word of row 31 is never written, or the window never completes
       and the slice's window half and credit stay wrong, so ``s_axis_tready``
       stays low for good.
     - serious
     - The port takes no beat at the two edges after a header that cuts a group
       short (interface document, Throughput and back-pressure).
     - bench run ``malformed``, twelve header cuts after 31 * SLICES + 1 and + 2
       payload beats by six kinds of header; ``make header-cuts`` at SLICES = 6
       and 8
   * - R27
     - The TAP latched the run level, the STATUS request and the instruction on the
       rising ``tck`` edge that leaves Update-DR or Update-IR, half a period after
       the falling edge that IEEE 1149.1 names. At a ``tck`` of 80 ns the ports
       closed 45 ``clk`` cycles after that edge and reopened more than 64 cycles
       after it, and a STATUS snapshot took errors counted up to 37 cycles after
       the request's update.
     - moderate
     - The update registers latch on the falling ``tck`` edge (interface document,
       Test access port).
     - bench runs ``mbist`` and ``mbist_stuck`` (ports closed by the sixth ``clk``
       edge after the falling edge), ``jtag`` at ``tck`` 80 ns (reopening with
       ``tck`` held low in Update-DR, the snapshot's boundary)
   * - R28
     - ``rst_n`` cleared the BIST fail bits and the STATUS snapshot at the edge at
       which it cleared ``done`` and ``ready``, while the TAP's synchronized copies
       stayed high two more ``tck`` edges, so a capture could read a failing macro
       as passing, or ``ready`` with a cleared snapshot.
     - serious
     - The fail bits are taken as ``done`` rises and kept until the run level falls,
       the snapshot is cleared only by the request's fall, and the TAP qualifies
       ``done`` and ``ready`` with its own run level and request (interface
       document, Test access port).
     - bench run ``mbist_stuck`` (captures with ``rst_n`` falling 2.1 to 42.4 ns
       before Capture-DR after a failing run), ``jtag`` (a request held through
       eight ``rst_n`` pulses)
   * - R29
     - The top's timing views are written in the flow's mode, in which the SDC
       false-paths the setup of ``scan_in``, and ``write_timing_model`` drops the
       setup arc of such an input. The views' ``scan_in`` pins carry no setup
       check, so a slow SoC path into them passes chip-level timing in shift mode.
     - moderate
     - The SDC keeps the setup of ``scan_in`` when a view is written, as it does
       for ``scan_en`` (integration notes, Hand-off views).
     - ``make handoff-clock-check`` (scan arcs of every view) and ``make
       view-paths`` (scan shift through each view against flat timing);
       ``make view-scan-in-negative`` shows both failing on a view without the
       arcs
