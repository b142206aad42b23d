Bobbinet-RGA interface
======================

Bobbinet-RGA takes one range-azimuth log-power map a frame from the beamforming DSP
on a 512-bit AXI4-Stream, warps it into a fixed Cartesian grid of 0.5 m cells and
averages it there in the log domain. The grid is read back on a 128-bit AXI4-Stream.
This document gives everything that is seen at the ports and registers, exactly
enough to build a bit-exact model from. ``SLICES`` is 6 unless stated otherwise, and
the grid is 256 cells wide and ``32 * SLICES`` cells deep, which is 256 x 192 cells.

Top-level ports
---------------

All ports are synchronous to ``clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, up to 1.0 GHz; 100 MHz during scan shift
   * - ``rst_n``
     - in
     - 1
     - block reset, active low, asynchronous to ``clk``
   * - ``s_axis_tdata``
     - in
     - 512
     - ingress data
   * - ``s_axis_tuser``
     - in
     - 1
     - marks a header beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ingress valid
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ingress ready, driven by a register
   * - ``m_axis_tdata``
     - out
     - 128
     - readout data, 8 cells
   * - ``m_axis_tvalid``
     - out
     - 1
     - readout valid, driven by a register
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a grid readout
   * - ``m_axis_tready``
     - in
     - 1
     - readout ready
   * - ``tck``
     - in
     - 1
     - JTAG test clock, up to 50 MHz, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1
     - JTAG mode select and data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - JTAG data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - JTAG reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in function mode
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in function mode
   * - ``scan_in``
     - in
     - 4 * SLICES + 4 (28)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4 * SLICES + 4 (28)
     - scan chain outputs

Both streams follow AXI4-Stream: a beat is transferred on a rising edge of ``clk``
where valid and ready are both high. The block never asserts ``s_axis_tready`` or
``m_axis_tvalid`` while the logic behind that port is in reset or while memory BIST
owns the macros.

Scan chains 4s to 4s + 3 run through slice s, and the last four chains (24 to 27)
through the top's own flops. The chains are stitched after synthesis. In RTL,
``scan_out`` is tied low.

Ingress stream
--------------

Every packet starts with a header beat (``s_axis_tuser`` high) and ends with a beat
that has ``s_axis_tlast`` high. Bits [3:0] of a header give the packet type. Bits
that no field names are ignored in every header.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats
   * - 1
     - POSE
     - 1 (the header, with ``s_axis_tlast``)
   * - 2
     - WINDOW GROUP
     - 1 + 32 * SLICES
   * - 3
     - READOUT
     - 1 (the header, with ``s_axis_tlast``)

A frame is a POSE and 32 WINDOW GROUPs in tile order 0 to 31. READOUT packets may
stand anywhere between packets.

POSE header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [3:0]
     - type = 1
     -
   * - [8]
     - ``seed``: the frame writes G = P
     - 1 bit
   * - [18:16]
     - ``k``: averaging shift
     - unsigned, 0 to 7
   * - [63:32]
     - ``pos_x``: radar position, grid x
     - signed, LSB 2^-16 m
   * - [95:64]
     - ``pos_y``: radar position, grid y
     - signed, LSB 2^-16 m
   * - [111:96]
     - ``cos``: cosine of the heading
     - signed, LSB 2^-15
   * - [127:112]
     - ``sin``: sine of the heading
     - signed, LSB 2^-15
   * - [143:128]
     - ``range_scale``: range bins per metre
     - unsigned, LSB 2^-8
   * - [159:144]
     - ``az_scale``: azimuth bins per unit of sine
     - unsigned, LSB 2^-8

The heading is the radar's forward direction in the grid
frame, (``cos``, ``sin``). A POSE applies to every WINDOW GROUP that follows it and to
none before it. The specification allows k from 1 to 7. A k of 0 follows the same
formula and gives G = P for covered cells, without the seed frame's floor value.

WINDOW GROUP
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [3:0]
     - type = 2
     -
   * - [12:8]
     - ``tile``: tile index
     - 0 to 31
   * - [32 + 32s + 15 : 32 + 32s]
     - ``r0[s]``: first range bin of slice s's window
     - unsigned
   * - [32 + 32s + 31 : 32 + 32s + 16]
     - ``a0[s]``: first azimuth bin of slice s's window, from boresight
     - signed

The header is followed by ``32 * SLICES`` payload beats. Payload beat b (0 to
32 * SLICES - 1) carries range row ``b / SLICES`` of slice ``b % SLICES``'s window, and
the last payload beat has ``s_axis_tlast``. Azimuth sample a (0 to 31) of a row is
bits [16a + 15 : 16a], an unsigned 16-bit log power.

READOUT
~~~~~~~

Type 3, a single beat with ``s_axis_tlast``. It requests the whole grid as it stands
at the READOUT's place in the stream.

Malformed packets
~~~~~~~~~~~~~~~~~

The parser is in one of three states: waiting for a header, inside a WINDOW GROUP,
or discarding. It starts discarding after reset and after any error, and it leaves
that state at the next beat with ``s_axis_tuser`` high, which it takes as a header.
Discarded beats are accepted and counted nowhere.

.. list-table::
   :header-rows: 1

   * - case
     - counter
     - outcome
   * - header whose type is not 1, 2 or 3
     - ``err_type``
     - packet discarded
   * - beat without ``s_axis_tuser`` while a header is due
     - ``err_type``
     - beat discarded
   * - POSE or READOUT header without ``s_axis_tlast``
     - ``err_tlast``
     - packet discarded, not applied
   * - WINDOW GROUP header for a tile not due, also with ``s_axis_tlast``
     - ``err_order`` alone
     - packet discarded; no slice sees it
   * - WINDOW GROUP header for the tile due, with ``s_axis_tlast``
     - ``err_tlast``
     - group cut short after 0 payload beats
   * - payload beat with ``s_axis_tlast`` before the last
     - ``err_tlast``
     - group cut short after that beat
   * - last payload beat without ``s_axis_tlast``
     - ``err_tlast``
     - group complete; the beats after it are discarded
   * - header (``s_axis_tuser``) where payload is due
     - ``err_header``
     - group cut short before that beat, which is then taken as a header

The tile due is 0 after a POSE and one more than the last accepted group's tile
otherwise. After reset, and after tile 31, no tile is due until the next POSE, so a
WINDOW GROUP there counts in ``err_order``. A group that was cut short still uses up
its tile index.

When a group is cut short, every slice whose window has not received all 32 rows
aborts it: the rows already written are dropped, the window credit is returned and
the tile's context is discarded, also where it arrives after the abort. The cells of
that tile keep G for this frame. Slices whose windows are complete process them
normally. Each counter is 8 bits wide and saturates at 255. Reset clears it.

Throughput and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ready register decides a beat ahead, from the beat in the parser's input
register and the beat on the port. ``s_axis_tready`` is low in these cases, and high
otherwise:

- Row 0 of a slice's window waits until that slice has a free window half.
- The beat after a WINDOW GROUP header is taken to be row 0 of slice 0, so it waits
  for a free half of slice 0 whatever it is. A header that is discarded for its tile
  or has ``s_axis_tlast`` therefore still costs a cycle when slice 0 has no free half.
- The beat after any other header, and the beat after a group's last payload beat,
  wait until the tile-seed generator is idle.
- The generator sends one group's contexts and keeps one more group queued. A
  WINDOW GROUP header that finds both taken waits in the input register.
- After a header that cuts a group short, the port takes no beat at the next two
  edges.
- The parser holds a packet in its input register in these cases: a READOUT while
  a readout is running, a READOUT while the generator still sends the contexts of
  earlier groups, the beat after a group cut short by ``s_axis_tlast`` while the
  group's aborts go out, and a POSE while the generator is busy. The slices thus see an abort before ``read_start``,
  and every context is computed from the POSE it belongs to. Where
  ``s_axis_tready`` was high when the hold began, it falls a cycle later, so one
  beat behind the held packet is taken and waits unprocessed in the input register
  until the hold ends.
- Reset, and memory BIST owning the macros (see `Resets`_).

The table gives, for each case, the edge at which the waiting beat is taken once
its condition has ended. Edges are rising ``clk`` edges counted from the named
event, with the DSP offering every beat as early as it can. ``make
interface-figures`` measured them on the RTL at SLICES = 6 (at SLICES = 8 where
given), with the case named.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - measured
   * - WINDOW GROUP header discarded for its tile
     - stalled readout with tiles 0 and 1 complete in every slice, then a header
       for tile 9 with ``s_axis_tlast`` where tile 2 is due, then a header of
       type 7 (``window_half``)
     - the next beat is taken at the second edge after the header
   * - no free window half in slice 0
     - as above, then tile 2's header and a POSE; the sink resumes after 1,000
       cycles (``window_half``)
     - the POSE is taken at the second edge after slice 0 raises
       ``window_credit``, 435 edges after the sink resumed
   * - generator busy
     - a WINDOW GROUP header with ``s_axis_tlast``, a READOUT, a POSE
       (``generator``)
     - the READOUT at the next edge, the POSE at the 45th edge after the group
       header (57th at SLICES = 8), the second after the last slice takes the
       group's last context word
   * - generator queue full
     - three WINDOW GROUP headers for the tiles due, each with ``s_axis_tlast``,
       then a POSE (``generator``)
     - the headers at consecutive edges, the POSE at the 124th edge after the
       third header (160th at SLICES = 8)
   * - group cut by ``s_axis_tlast``
     - a group cut after 100 payload beats, then a POSE and a READOUT (``cut``)
     - the POSE at the next edge, the READOUT at the fourth edge after the last
       payload beat, which is also when the aborts reach the slices
   * - group cut by ``s_axis_tlast`` while its contexts go out
     - a group cut after 10 payload beats, then a POSE, or a READOUT (``cut``)
     - the POSE or READOUT at the next edge, then held until the generator is
       idle. The beat behind the POSE is taken at the first edge after the last
       slice takes the group's last context word, the 33rd after the POSE.
   * - group cut by a header
     - a group cut after 100 or 187 payload beats by a POSE, by a header of type
       7 or by a header for a tile not due, then another beat (``cut``)
     - the next beat at the third edge after the cutting header
   * - READOUT while a readout runs
     - a READOUT stalled at the sink, then two READOUTs and a POSE
       (``readout_hold``)
     - both READOUTs at consecutive edges; each held READOUT's ``read_start``
       reaches the slices at the third edge after the running readout's last
       beat, and the POSE is taken at the third edge after the second readout's
       last beat; all three readouts are complete and in order

With the stream never idle and the readout sink always ready, a frame takes the
longer of the stream's 1 + 32 * (1 + 32 * SLICES) beats and the slices' 32 tiles of
256 gathers. At SLICES = 6 the stream needs 6,177 cycles and the gathers 8,192, so
``s_axis_tready`` is low for part of every group while the slices wait for a free
window half, and a frame takes 8,192 cycles. At SLICES = 8 the stream sets it at
8,225 cycles.

Readout stream
--------------

A READOUT gives ``1024 * SLICES`` beats. Beat n comes from slice ``n % SLICES``,
word ``j = n / SLICES`` of that slice: tile ``t = j / 32``, tile row ``cy = (j % 32) / 2``
and half ``h = j % 2``. Lane i (bits [16i + 15 : 16i]) is the cell in tile column
``cx = 8h + i``. ``m_axis_tlast`` is high on the last beat only. The cell's grid column
is ``16 * (t % 16) + cx`` and its grid row is ``32 * s + 16 * (t / 16) + cy``.

A tile that holds no valid data reads as 0 (see `Grid state`_). When nothing holds
it, the first beat comes 10 cycles after the READOUT is taken. With
``m_axis_tready`` high it is transferred at the tenth ``clk`` edge after the one that
takes the READOUT (``make interface-figures``, case ``readout``, at SLICES = 6 and
8), and the stream then runs at one beat a cycle. A beat of a tile whose
update from a group before the READOUT is still running waits for that update
(see `Where requests meet`_), and comes at most 6 cycles after the update's last
grid write: the bank read in the next cycle, the slice's pin register, the return
queue, the output register and the skid buffer. The sink may lower
``m_axis_tready`` at any time, and no beat is lost.

A readout is a snapshot at its place in the stream, in both directions: every
update from a group before the READOUT is in it, and no update from a group after
it. Updates behind a running readout wait for it, which can lower ``s_axis_tready``.
A readout cut by ``rst_n`` or by memory BIST ends without ``m_axis_tlast``, and the
sink must drop it.

Grid arithmetic
---------------

This section fixes the datapath bit for bit. All shifts of signed values are
arithmetic (floor). Products are exact before the shift.

Tile seeds
~~~~~~~~~~

Slice s holds grid rows ``32 s`` to ``32 s + 31``. Tile t of slice s has its first cell
at grid column ``col0 = 16 (t % 16)`` and grid row ``row0 = 32 s + 16 (t / 16)``. In
LSB 2^-16 m, the centre of that cell is ``gx = 32768 col0 + 16384`` and
``gy = 32768 row0 + 16384``. With ``dx = gx - pos_x`` and ``dy = gy - pos_y``, both
taken modulo 2^32 as signed 32-bit values, the radar-frame seed is::

    seed_y = (dx * cos + dy * sin) >> 15         forward, truncated to 32 bits
    seed_x = (dx * sin - dy * cos) >> 15         lateral, to the right

Cell scan
~~~~~~~~~

The 256 cells of a tile are visited in row-major order: tile row cy from 0 to 15,
and within it tile column cx from 0 to 15. Cell (cx, cy) is at::

    x_r = seed_x + cx * sin - cy * cos           modulo 2^32, signed
    y_r = seed_y + cx * cos + cy * sin

Polar unit
~~~~~~~~~~

For each cell:

1. The cell is *far* when x_r or y_r lies outside [-2^25, 2^25). Otherwise
   ``x = x_r >> 8`` and ``y = y_r >> 8`` (signed 18-bit, LSB 2^-8 m).
2. The cell is *behind* when y <= 0.
3. ``s = x*x + y*y``, unsigned 36-bit.
4. ``m`` is the index of the highest set bit of s, ``e = (35 - m) / 2`` rounded down,
   and ``sn = s << (2 e)``, 36 bits. ``u = sn >> 18`` (18 bits) and
   ``idx = sn >> 29`` (7 bits, 32 to 127).
5. Reciprocal square root, table and one Newton step::

       q0 = ROM[idx]
       t1 = (q0 * q0) >> 16
       t2 = (u * t1) >> 18
       t3 = 196608 - t2
       q1 = (q0 * t3) >> 17

   with ``ROM[i] = floor(65536 * sqrt(128 / (i + 0.5)) + 0.5)`` for i = 32 to 127.
6. Range and sine::

       r   = (u * q1) >> (14 + e)               LSB 2^-10 m
       sn1 = (x * q1) >> (18 - e)               signed, LSB 2^-16

7. Window position, with the tile's origin (r0, a0) and scales::

       rw = ((r * range_scale) >> 10) - 256 * r0           signed, LSB 2^-8 bin
       aw = ((sn1 * az_scale) >> 16) - 256 * a0            signed, LSB 2^-8 bin

8. The cell is *inside* when it is neither far nor behind and
   0 <= rw < 7936 and 0 <= aw < 7936. Then ``ri = rw >> 8``, ``fr = rw % 256``,
   ``ai = aw >> 8`` and ``fa = aw % 256``.

A cell that is not inside is *uncovered*.

Gather and bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an inside cell, ``w(r, a)`` is sample a of row r of the tile's window, and::

    s00 = w(ri, ai)      s01 = w(ri, ai + 1)
    s10 = w(ri + 1, ai)  s11 = w(ri + 1, ai + 1)
    A0 = s00 + (((s01 - s00) * fa) >> 8)
    A1 = s10 + (((s11 - s10) * fa) >> 8)
    P  = A0  + (((A1  - A0)  * fr) >> 8)

Each result is an unsigned 16-bit value.

Log average
~~~~~~~~~~~

G is the cell's 16-bit grid value. The window's tile is a *seed tile* when its POSE
had ``seed`` set or when the tile holds no valid data. Then:

.. list-table::
   :header-rows: 1

   * - cell
     - seed tile
     - other tile
   * - inside
     - G = P
     - G = G + ((P - G) >> k), the difference taken as 17-bit signed
   * - uncovered
     - G = 0
     - G unchanged

Grid state
~~~~~~~~~~

Each slice keeps a valid bit for each of its 32 tiles. Reset and memory BIST clear
all of them. A complete window sets its tile's bit. A window that is cut short in a
seed frame clears it. A tile whose bit is clear reads out as 0, and its next
complete window is treated as a seed tile, so no cell ever shows the macros'
power-up contents and a frame that follows reset or BIST need not be a seed frame.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 3 ``clk`` periods
     - parser, configuration, counters, contexts, windows, readout, BIST sequencer
       and its done level, every slice, tile valid bits
     - TAP state, grid and window macro contents, the STATUS snapshot and the BIST
       fail bits (see `Test access port`_)
   * - ``trst_n``
     - 20 ns
     - TAP controller, instruction (IDCODE), MBIST run level, status request
     - everything in the ``clk`` domain except as below

``rst_n`` is synchronized into ``clk`` on both edges. Its assertion first drives
``s_axis_tready`` and ``m_axis_tvalid`` low at a ``clk`` edge, and the logic behind them
is reset one cycle later, so both ports change only on clock edges.
``s_axis_tready`` and ``m_axis_tvalid`` are low at every rising ``clk`` edge from the
fourth or fifth after ``rst_n`` falls. A beat accepted before that edge is taken
normally and then lost with the rest of the block's state. After ``rst_n`` rises,
``s_axis_tready`` is low at the first four rising edges and, when no other case
holds it, high from the fifth or sixth. The later edge of each pair applies when the
synchronizer's first flop resolves late. ``make interface-figures`` measured the
earlier one (case ``reset``, ``rst_n`` low for 3 and 10 periods at three phases). After
``rst_n`` the parser discards beats until a header, and no tile is due until a POSE.

``trst_n`` alone lowers the MBIST run level. If a run was going on, the ``clk`` side
aborts it and gives the macros back to the datapath, whose state is reset as after
any BIST run. The ports open again at the sixth or seventh ``clk`` edge after the run
level falls, whether Update-DR, Test-Logic-Reset or ``trst_n`` lowers it (case
``bist``: the sixth, in a finished and in a running BIST). ``rst_n`` alone during a
run aborts it; the run level stays high in the TAP, and because the sequencer's edge
reference resets to 1, no new run starts until the level has been low and rises
again. A run level that rises between one ``clk`` cycle before ``rst_n`` rises and
two cycles after it may or may not start a run, since each of the two synchronizers
may take a cycle more. In simulation (case ``run_after_reset``) a run starts when
the run level rises after the first ``clk`` edge that follows the rise of ``rst_n``,
and none starts when it rises before that edge.

Test access port
----------------

IEEE 1149.1, with a 4-bit instruction register that captures ``0001``.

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
     - 65 bits, see below
   * - STATUS
     - ``1001``
     - 33 bits, see below
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit

The TAP controller enters Test-Logic-Reset on ``trst_n`` or after five ``tck`` cycles
with ``tms`` high, and that state clears the MBIST run level and the STATUS request
as ``trst_n`` does. Update-IR and Update-DR take effect on the falling edge of
``tck``. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside the Shift-IR
and Shift-DR states.

The IDCODE gives version 1 and part number 0xB0B1. Its manufacturer field is 0 and
is set at chip integration.

MBIST data register. Capture-DR loads bit 0 with ``done`` and bits [64:1] with the
fail bits, which read as 0 unless the run level and ``done`` are both high. ``done`` is
0 while the run level is low. Update-DR sets the run level to bit 0. Fail bit
``8 s + b`` belongs to slice s, where b is 0 to 3 for window banks 0 to 3 and 4 to 7
for grid banks 0 to 3. At SLICES = 6 the fail bits
of slices 6 and 7 (bits [64:49] of the register) always read as 0.

A run starts when the run level rises. The ``clk`` side then lowers
``s_axis_tready`` and ``m_axis_tvalid``, resets the datapath, and runs March C-
(⇕w0; ⇑r0,w1; ⇑r1,w0; ⇓r0,w1; ⇓r1,w0; ⇕r0, with all-zero and all-one words) on
all 8 * SLICES macros (48) at once. ``done`` rises when every slice has finished,
which takes about 2,600 ``clk`` cycles. The macros stay with BIST until the run level
is written to 0.
The datapath then starts from its reset state: a BIST run clears everything in the
``clk`` domain that ``rst_n`` clears, except the BIST sequencer itself.

``rst_n`` clears ``done`` (see `Resets`_), but the fail bits that the TAP reads are
taken as ``done`` rises and kept until the run level falls. A capture at either of the
two ``tck`` rising edges after the ``clk`` edge that clears ``done`` therefore reads
``done`` 1 with the run's own fail bits, and a later capture reads ``done`` 0 with
zeros. In case ``bist_reset`` (``tck`` at 20 ns, a stuck bit in one grid bank),
``rst_n`` falling 41 ns or less before the capture edge gave the first and 45 ns or
more the second.

STATUS data register. Update-DR with bit 0 high asks for a snapshot of the error
counters, and with bit 0 low withdraws the request. The ``clk`` side copies the
counters within 4 ``clk`` cycles of the Update-DR that raises the request, and raises
``ready`` with the copy (case ``status``: at the third ``clk`` edge after the falling
``tck`` edge in Update-DR). Capture-DR loads bit 0 with ``ready`` and bits [32:1] with
``{err_order, err_header, err_tlast, err_type}`` while ``ready`` is high, and with 0
otherwise. ``ready`` reads 0 while the request is low. A new snapshot needs the
request to be withdrawn and made again.

Only the request's fall clears the snapshot and ``ready``. A request held across
``rst_n`` or a BIST run keeps its old snapshot, with ``ready`` 1, until it is
withdrawn. A request made while ``rst_n`` or a BIST run holds the datapath in reset
is answered when that reset ends, with the counters as the reset left them (case
``status``: the copy at the fourth ``clk`` edge after ``rst_n`` rises and at the fifth
after the run level falls).

Configuration registers
-----------------------

The configuration is written only by POSE packets. The error counters are read
through STATUS.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset value
     - written by
   * - ``seed``, ``k``
     - 1, 3
     - 0, 0
     - POSE
   * - ``pos_x``, ``pos_y``
     - 32, 32
     - 0
     - POSE
   * - ``cos``, ``sin``
     - 16, 16
     - 0
     - POSE
   * - ``range_scale``, ``az_scale``
     - 16, 16
     - 0
     - POSE
   * - ``err_type``, ``err_tlast``, ``err_header``, ``err_order``
     - 8 each
     - 0
     - parser, saturating

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - READOUT after group g, update of a tile from group g or earlier
     - the readout of that tile waits until the update has written it
   * - READOUT after group g, update of a tile from a later group
     - the update waits until the readout has read that tile
   * - READOUT while a readout is running
     - the parser takes the new READOUT and one beat behind it, and holds them until
       the running readout has sent its last beat; then the new readout starts (see
       `Throughput and back-pressure`_)
   * - POSE while tiles of the previous frame are in the slices
     - those tiles finish with the context they were sent with; the POSE applies
       from the next WINDOW GROUP on
   * - group cut short while its tile context is still on the way
     - the context carries the group's tag and is discarded when it arrives
   * - readout and update on one grid bank in one cycle
     - the update wins; the readout takes the next free cycle
   * - MBIST run level rises during traffic
     - ports close within six ``clk`` cycles of the Update-DR that raises the run
       level. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the fifth or sixth
       ``clk`` edge after the falling ``tck`` edge in Update-DR (the fifth in case
       ``bist``). The datapath is reset a cycle later, and a running readout ends
       without ``m_axis_tlast``.
   * - ``rst_n`` during traffic
     - as in `Resets`_; the DSP resumes its stream, and the parser discards until the
       next header
   * - ``trst_n`` during traffic
     - no effect on the streams unless a BIST run is going on
   * - ``rst_n`` and ``trst_n`` together
     - both sides reset; no run starts afterwards until the run level is written
