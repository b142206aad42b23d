Bobbinet-RGA specification
==========================

Bobbinet-RGA is the range-angle grid accumulator of a 4D imaging radar SoC. Each
frame it takes the range-azimuth log-power map from the beamforming DSP, warps it
by the ego-motion pose into a fixed grid of 0.5 m cells, resamples it bilinearly
and averages it into the grid, G += (P - G) / 2^k. The grid is 256 cells wide and
32 * SLICES cells deep, held as 16 x 16-cell tiles. Each of the SLICES grid slices
owns a band of 32 grid rows (32 tiles) and resolves one cell per cycle. The block
runs at 1.0 GHz in ASAP7 at the SS corner (0.63 V, 100 C).

We build SLICES = 6, a grid of 256 x 192 cells with 48 macros. The choice follows
the first measured cell counts, 38,718 placed cells a slice and 27,767 synthesized
cells at the top. Six slices come to about 260,000 cells, seven to about 300,000
and eight to about 338,000, so six come nearest the specification's 240,000 placed
cells. The top synthesized at six slices has 24,404 cells, which brings the block to
about 257,000.

What is seen at the ports, the packet formats and the arithmetic are in the
interface document. This one covers the structure behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``rga_top``
     - ingress parser, configuration registers, tile-seed generator, spine, readout
       arbiter, TAP, BIST sequencer, reset synchronizer, SLICES slices
   * - slice
     - ``rga_slice``
     - window loader, cell scanner, polar unit, gather, bilinear interpolator, log
       average, readout engine, March BIST; 4 window banks and 4 grid banks

``rga_slice`` is hardened once and placed SLICES times, the north row in R0 and the
south row in MX, so that every slice's ports face the spine.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 1.0 ns in ``func``, 10.0 ns in ``shift``
     - datapath, spine, slices, BIST
   * - ``tck``
     - 20.0 ns
     - TAP only; asynchronous to ``clk``

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` ``test_mode`` is 1,
``clk`` runs at 100 MHz and ``scan_en`` is left free, since it falls for each capture
and rises again to shift. Its change is timed at the 10 ns period against the test
pins' budget: 40% of the period at the top's pin, and 40% from a slice's pin to its
flops. The slice has no ``tck``, so every crossing is at the top.

Slice ports
-----------

Every data port is registered inside the slice at its pin, and the top drives or
takes each from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_sync``
     - in
     - 1
     - synchronous reset, active high, from a top register
   * - ``beat_valid``
     - in
     - 1
     - a window row for this slice
   * - ``beat_abort``
     - in
     - 1
     - the group was cut short; abort the window being loaded
   * - ``beat_data``
     - in
     - 512
     - one window row, shared by all slices
   * - ``window_credit``
     - out
     - 1
     - one-cycle pulse: a window half is free again
   * - ``seed_valid``
     - in
     - 1
     - a context word for this slice
   * - ``seed_data``
     - in
     - 32
     - context word, shared by all slices
   * - ``read_start``
     - in
     - 1
     - one-cycle pulse: start a readout
   * - ``read_valid``
     - out
     - 1
     - one-cycle pulse with a readout word
   * - ``read_data``
     - out
     - 128
     - readout word
   * - ``read_credit``
     - in
     - 1
     - one-cycle pulse: one more word may be sent
   * - ``mbist_run``
     - in
     - 1
     - level: BIST owns the macros and runs once
   * - ``mbist_done``
     - out
     - 1
     - level: the run has finished
   * - ``mbist_fail``
     - out
     - 8
     - one bit a macro, static while ``mbist_done`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains; ``scan_out`` is tied low in RTL

Beat path
~~~~~~~~~

A payload beat accepted at the port passes the ingress register, the deal stage,
the spine launch register and the slice input register, and the window loader
writes it to the banks in the next 4 cycles: 8 cycles from the port to the last
bank write. ``beat_abort`` and ``read_start`` travel the same stages as the beats, so
a slice sees beats, aborts and readout requests in stream order.

The slice counts its own rows. Row r of a window goes to the two window banks of
range parity r % 2, 4 words in each. After row 31 the window is complete. On
``beat_abort`` the slice drops the window being loaded. If it had received a row, it
returns a ``window_credit``; the top took the credit at row 0.

Every group produces exactly one complete window or one abort in every slice. Both
sides count groups with a 2-bit tag that reset sets to 0: the top at each accepted
WINDOW GROUP header, the slice at each complete or aborted window.

Window credits
~~~~~~~~~~~~~~

Each slice has two window halves. The ingress keeps a credit count for each slice,
2 after reset. It takes one when it accepts row 0 of that slice's window and gets
it back at each ``window_credit``. ``s_axis_tready`` for row 0 needs a credit.

Tile contexts
~~~~~~~~~~~~~

For each accepted WINDOW GROUP the tile-seed generator sends every slice 6 words on
``seed_data``, in this order, with that slice's ``seed_valid``:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0
     - [31:0]
     - ``seed_x``
   * - 1
     - [31:0]
     - ``seed_y``
   * - 2
     - [15:0], [31:16]
     - ``cos``, ``sin``
   * - 3
     - [15:0], [31:16]
     - ``range_scale``, ``az_scale``
   * - 4
     - [15:0], [31:16]
     - ``r0``, ``a0`` of this slice
   * - 5
     - [4:0], [10:8], [12], [17:16]
     - tile, ``k``, ``seed``, tag

The generator sends a group's 6 * SLICES words in consecutive cycles, and the last
slice takes the last word at the 43rd ``clk`` edge after the header is taken (55th at
SLICES = 8). It keeps one more group queued behind the one it is sending, and a
WINDOW GROUP header that finds both taken waits in the parser's input register
(interface document, Throughput and back-pressure). The last context of a group
therefore arrives at most 123 edges after its header (159 at SLICES = 8), measured
by ``make interface-figures`` (case ``generator``) for the third of three headers
with ``s_axis_tlast``. A window needs 32 * SLICES payload beats and the 8-cycle beat
path, so it never completes before its context has arrived. A context whose tag is not that of the
window being loaded belongs to a window that was aborted, and the slice discards it.
A slice holds three contexts: the one for the window being loaded and two for
complete windows.

Readout
~~~~~~~

``read_start`` makes the slice send its 1024 words in order, tile 0 word 0 first,
each word as the interface document gives it. The slice sends a word only while it
has a credit. It starts with one after reset, and the top returns one with each
``read_credit`` as it takes that slice's word. The top keeps a return queue for each
slice and takes the queues in readout order into its output register, which is
followed by a two-entry skid buffer.

A slice's next word can be taken at the earliest 6 cycles after the take that
returned its credit. With fewer than 8 slices one credit therefore leaves no margin
for a slice that waits on its grid bank, and a readout behind running updates slows
down: in the frames run at SLICES = 6 one took 6,249 cycles for 6,144 beats with one
credit and 6,144 with two. Below 8 slices the top gives each slice a second credit,
as a single ``read_credit`` pulse in the third cycle after the arbiter leaves reset,
which is the slice's second cycle out of reset. Each return queue holds one word a
credit, two at SLICES = 6, so no word is ever dropped.

The snapshot rule is kept at tile granularity inside the slice. At ``read_start`` the
slice notes which tiles have complete windows whose updates are not yet written.
The readout of such a tile waits for its update. A window that completes after
``read_start`` is gathered only once the readout has read its tile.

Naming
~~~~~~

The top instantiates slices as ``g_slice[i].u_slice``. A slice's macros are
``u_window_bank0`` to ``u_window_bank3`` and ``u_grid_bank0`` to ``u_grid_bank3``
(instances of ``rga_sram_window`` and ``rga_sram_grid``), each holding its macro as
``u_ram``.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - window loader
     - ``rga_window_load``
     - row counting, abort, 4 write cycles a beat into the 2 banks of its range parity
   * - cell scanner
     - ``rga_cell_scan``
     - steps the tile's 256 cells from the seed
   * - polar unit
     - ``rga_polar``
     - far and behind tests, x^2 + y^2, reciprocal square root, range, sine, bins
   * - gather
     - ``rga_gather``
     - bank addresses, then bank read, word select and neighbour swap in one cycle
   * - bilinear interpolator
     - ``rga_bilinear``
     - two azimuth lerps, then the range lerp
   * - log average
     - ``rga_log_average``
     - read-modify-write of 8-cell words in the grid banks; readout source
   * - March BIST
     - ``rga_mbist``
     - March C- on all 8 macros in parallel

The cell scanner and polar unit run ahead of the window. Their registers share a
gated clock, which stops when the gather cannot take the next cell, so only the
gather waits for a window. A tile's 256 gathers then start the cycle after its
window's last write.

Window sample (r, a) is in window bank ``2 (r % 2) + (a % 2)``, word
``64 h + 4 (r / 2) + (a / 2) / 4`` and lane ``(a / 2) % 4`` (bits [16 lane + 15 : 16 lane]),
where h is the window half. The four neighbours of a cell are in four different
banks, so one read of each bank serves a cell.

Grid tile t is in grid bank ``t % 4``, words ``32 (t / 4)`` to ``32 (t / 4) + 31``. Word
``32 (t / 4) + 2 cy + (cx / 8)`` holds the 8 cells of one tile row half, lane ``cx % 8``.
The update reads and writes each word once, so each bank sees two accesses every 8
cycles, and consecutive tiles are in different banks. Update accesses win the
single port; readout takes the free cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - size (um)
     - ports
   * - window banks
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1 write (``wclk``), 1 read (``rclk``), both on ``clk``
   * - grid banks
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 1 read or write

Both macros ship only a typical Liberty view, so every figure that rests on their
timing or power is an estimate. The kit's behavioural model of the register file
has other ports than its LEF, and the RAM's model ORs each write into the old word,
so the testbench uses models of its own. RTL reaches the macros only through
``rga_sram_window`` and ``rga_sram_grid``, which hold the BIST muxes and keep the
enables low in test mode, because scan patterns would otherwise write random data
into macros that BIST covers.

Reset and test
--------------

``rst_n`` is synchronized into ``clk`` on both edges by ``rga_reset_sync``. Its output
first clears the ``s_axis_tready`` and ``m_axis_tvalid`` registers and one cycle later
resets the rest of the top, and a register sends it to the slices as ``rst_sync``.
All flops outside the TAP reset synchronously, because ASAP7's scan flops have no
asynchronous reset. In test mode the synchronizer is bypassed, so that scan
patterns control the reset directly. The TAP resets asynchronously on ``trst_n``
and stays off the scan chains, as does the reset synchronizer.

Crossings between ``tck`` and ``clk`` are levels, each through a two-flop
synchronizer (``rga_sync``): the MBIST run level and the STATUS request into ``clk``,
and ``done`` and ``ready`` into ``tck``. The fail bits are taken as ``done`` rises and
the counter snapshot as ``ready`` rises, and each is cleared only once the TAP's own
run level or request has fallen. The TAP reads them only while its own level and the
synchronized ``done`` or ``ready`` are both high, so they are static whenever they are
read, also across ``rst_n``, which clears ``done`` but neither the fail bits nor the
snapshot. The TAP's update registers (instruction, run level, request) latch on the
falling edge of ``tck``, as IEEE 1149.1 asks.

Scan uses SDFH flops, 4 chains a slice and 4 for the top. Clock gates are
``rga_clock_gate`` (an ICG cell with its test enable on ``scan_en``).

``scan_en`` reaches the SE pins through a buffer tree that the flow builds as soon
as the chains are stitched (``flow/scripts/scan_enable_tree.tcl``):

- the SE pins are split by place into clusters of at most 24, each driven by a leaf
  buffer at its centre,
- the leaf buffers are grouped the same way under branch buffers, at most 16 to a
  branch in the slice and 8 at the top, up to one root,
- a small buffer at the pin drives the root, so the next level sees one buffer's
  input at the port.

The tree's nets and the buffers below the root are dont-touch, so the later repairs
neither chain buffers along it nor resize it. Left to repair_design, the slice's
``scan_en`` had become a chain of 13 levels of large buffers with up to 76 loads a
net, and its SE pins saw up to 301.7 ps of transition after routing. In the slice
the tree has 201 leaves of 23 or 24 pins (the clock gate among them) and 13
branches. At the top, the six slices' ``scan_en`` pins are sinks like the top's
own scan flops.

Clock distribution
------------------

The ``clk`` pin is at the southwest corner, beside the SoC's clock generator. The
top's trunk runs east below the spine on a route of its own, enters the spine at the
channel west of the middle slice column and branches east and west to the slices'
``clk`` pins, which sit at the middle of each spine-facing edge. The longest route,
to the east column, is about 0.7 mm (270 um east, 170 um north and 240 um along the
spine). The trunk runs on M6 and M7 with a double-spacing rule and SLVT buffers,
placed in a band reserved for them in the spine, clear of the spine's registers.
The plan's double width is not used: the kit's rule deck wants every via on M6
and M7 exactly as wide as the wire it lands on (V5.M6.AUX.2, V6.M7.AUX.2), and
the kit's vias have the minimum width.

.. list-table::
   :header-rows: 1

   * - budget
     - top
     - slice
     - margin
     - flat limit
   * - insertion delay
     - 300 ps to the slice pins
     - 260 ps
     - 40 ps
     - 600 ps
   * - skew
     - 20 ps between slice pins
     - 40 ps
     -
     - 100 ps

The top's own flops are balanced to the mean arrival at the slices' flops.

The trunk is built with the floorplan (``flow/scripts/clock_trunk.tcl``): fixed
SLVT buffers about every 90 um along the route, the same number of buffers on
each column's branch, and the last of them on the spine's centre line between
the column's two ``clk`` pins. After the tree of the top's registers is built,
the inner buffers of the nearer columns are made smaller until the pins arrive
together, and the top's registers, which hang on a tap at the spine junction,
are delayed by buffers to the slices' pins plus the slice's mean clock latency
at SS (``flow/scripts/trunk_balance.tcl``). Before that delay is set, a leaf
that the tree builder reaches through a long wire is fed one tree level higher,
while that narrows the spread of the top's registers and keeps the clock slew
limit: a cluster of 16 registers in the channel between slices 4 and 5 had
arrived 33 ps after every other top register. The ECO stage balances both again on
the routed parasitics (``flow/scripts/trunk_trim.tcl``): the branches by the size
of their inner buffers, a far cluster of the top's registers by feeding its
repair buffers one tree level higher, and the delay chain by the narrowest
spread of clock arrivals over both levels' registers, with no arrival beyond
590 ps where it can. The band is held by soft placement
blockages along the spine's centre line and around each trunk buffer; the
buffers sit on the top's ordinary followpins and straps, with no straps of
their own.

At both levels the ECO stage may put one clock buffer (``eco_skew_*``, a BUFx2)
ahead of a register's clock pin where timing repair leaves a setup endpoint
under its 30 ps margin, and only where the paths that register launches keep
that margin and its data input keeps the 12 ps hold margin after the buffer's
delay (about 15 ps at SS). These buffers are part of the clock tree: they count
in the insertion delay and skew that the flat timing check measures.

The slice's timing views give each data input one setup and one hold value
against ``clk``. Setup is timed with 100 ps of transition at the input and hold
with none, and each data input pin of the view carries a ``max_transition`` of
100 ps, so that the top's repair and sign-off's electrical check keep the nets
into the slices within the transition the view was timed at. Without the limit,
each ``beat_data`` bit reached the far slices with over 1 ns of transition, and
the slice's first stage then took hundreds of picoseconds that the view did not
show.

Hold repair at every stage may use the kit's hold buffers (HB1xp67 to HB4xp67),
which the platform's dont-use list otherwise bars. One of them gives the delay
of two or three BUFx2 on a short path. The ECO keeps them as they are during
its setup repair.

Floorplan
---------

Two rows of three slices sit either side of a horizontal spine strip of 40 um. Over
the slices the top has only M7, which is vertical, so the strip carries about 700
east-west nets on M4 and M6 at under 80% of the usable tracks. Both streams enter on
the west edge, where the ingress, readout arbiter, configuration, tile-seed
generator and TAP sit in a west strip of 60 um. Channels between slices and
to the die edge are at most 12 um. Signals route on M1 to M7; M8 and M9 carry power
from the bumps.

The bumps stand on a single 50 um lattice with VDD and VSS on alternate sites, so
that no two bumps are closer than the specification's 50 um pitch. Each rail
therefore has a bump every 70.7 um on the diagonal, and the M8 and M9 straps are
sized for that spacing. Static IR analysis feeds each rail at its own bumps,
modelled over each bump's width.

M8 and M9 are a dense mesh of 1.5 um straps, VDD and VSS alternating at a 2.5 um
spacing of centres, which leaves the 1.0 um that the technology LEF asks between
wide wires. They lie over M7 straps of 0.544 um at a 2.7 um pitch that join the
slices' M6 power pins. A bump pad is 20 um square, so it covers four straps of its
own rail on M9, and IR analysis feeds the rail at three points along each of them.
The lattice is not centred on the die: one column runs down the centre line of the
middle slice column, so that each slice draws on its rail's bumps evenly (run record
top-ir-plan).

A slice has a square core of 151.2 um and a die of 153.36 um, the outline set at
RTL freeze from 5,466 um^2 of routed cells and 6,742 um^2 of macros at 54%. Its data
ports are on the spine-facing edge and its scan ports on the side edges. The four
grid banks (84 um tall) stand against the far edge as two facing pairs, whose pin
edges open onto two logic channels of 41.2 um that hold the log-average word
buffers. The near band holds the input registers, the four window banks around the
gather within 30 um of the beat input register, and the polar unit. Slices route on
M1 to M6, with power pins on M6.

The slice's grid has M1 and M2 followpins, vertical M5 straps at a 1.35 um
pitch that also cross the macros' M4 rails, and horizontal M6 straps at 2.7 um,
which are the slice's power pins.

The west strip's width follows from the top's own cells, its pins and the clock
trunk. In top-route-9, with a strip of 120 um, the top had 4,619 um^2 of cells (fill
and taps aside), 6.3% of the 73,077 um^2 outside the slices. 1,996 um^2 of them stood
in the strip, and all but 30 um^2 of those within a band 100 um tall around the
spine, since every path of the strip's logic starts or ends in the spine. The rest
of the strip held no cells. The pins need only the west edge's length, about 720 of
them on 357 um. A strip of 60 um holds those cells at about 33% of that band, well
under the placement density of 55%, with room for the repair and ECO buffers. Every
micrometre beyond it lengthens the clock trunk from the southwest corner to the
centre channel and the path from the ingress to the far slices, and holds no cells.

The die then comes out as follows. Across, the west strip, three slices, two 10 um
channels and a 5 um edge channel come to 60 + 3 x 153.36 + 2 x 10 + 5, which is
545.08 um. Up, two slices, the spine and two 5 um edge channels come to
2 x 153.36 + 40 + 2 x 5, which is 356.72 um. On the 1.08 um grid that is
545.40 x 357.48 um (194,970 um^2), about 1.53 to 1. The 2.2 to 1 of the requirements
assumed two rows of four slices, and the narrower strip moves the die further from
it. We accept that, since a wider die would hold no cells and would lengthen the
trunk and the beat bus.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - cells
     - about 240,000 in all; measured 38,718 placed a slice and 27,767 synthesized at
       the top, so SLICES = 6 (about 260,000)
   * - cycle at SS
     - 1,000 ps less 30 ps uncertainty and 5% OCV; placed WNS within 50 ps
   * - slice ports
     - registered at the pin; 60% of the period outside the slice, 40% inside
   * - port to bank
     - 8 cycles
   * - frame
     - 8,192 cycles at SLICES = 6 (8,225 at SLICES = 8), goal at most 8,300
   * - IR drop at virus power
     - 1.3% top and 0.3% slice (2.4% in all); 1.6% at clock cells over both levels
   * - SLVT
     - at most 32% of cells
   * - macro power for IR
     - at least 3.0 mW a grid bank and 1.8 mW a window bank

The IR split follows from the specification's 3% of 0.7 V at 1.25 times virus
power, which is 2.4% at virus power, and 2% at clock cells, which is 1.6%. Clock
cells lie everywhere, so each level's share must hold at every clock cell. Like
the specification's limits, each figure is the static drop on one supply net:
the drop on VDD and the rise on VSS are judged each on its own.
