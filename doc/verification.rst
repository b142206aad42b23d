Bobbinet-RGA verification
=========================

We check the RTL against a bit-exact Python model of the interface document
(``model/rga_model.py``). The model writes each test case as a command file and an
expected-readout file in ``tests/cases/``, and the top-level testbench
(``tb/rga_tb.sv``) plays the commands into ``rga_top`` and compares every readout beat.
The slices are tested where they stand, inside the top. The model, the cases and the
testbench all use the design's SLICES = 6, so a group has 193 beats and a readout
6,144.

Bench runs
----------

``signoff`` runs the testbench once for each of these, at both levels. Every run
compares each readout beat with the model and checks the ports as it goes:
``s_axis_tready`` and ``m_axis_tvalid`` change only at ``clk`` rising edges, both are
low at every rising edge from the fifth after ``rst_n`` falls and at the first four
after it rises (interface document, Resets),
a beat stalled by ``m_axis_tready`` holds its data and ``m_axis_tlast``, and
``m_axis_tlast`` comes on the last beat of a readout only. A watchdog fails a run
that makes no progress for 50,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - case
   * - ``workload``
     - four whole frames with the stream never idle, then a readout; prints the
       frame length (``FIGURE frame_cycles``) and the window that power analysis uses
   * - ``frames``
     - poses straddling y = 0 and beyond the far limit, scales, k and seed flag
       changed right after group 31, short frames, a seed frame with group 18 cut at
       its header; three readouts
   * - ``frames +gap_pct=20 +seed=2``
     - the same case with ``s_axis_tvalid`` low for 1 to 4 cycles before 20% of the
       beats
   * - ``snapshot``
     - a READOUT between groups 0 and 1 of a frame, a second READOUT while the first
       runs, then a whole frame right behind a READOUT, whose updates run while the
       readout goes on (design review R22)
   * - ``malformed``
     - stray, misordered and unknown packets, early, late and missing
       ``s_axis_tlast``, headers where payload is due, with the error counters read
       through STATUS three times (``err_type`` saturated in the last), then every
       kind of header cutting a group right after row 31 (see below) and a fourth
       STATUS read
   * - ``backpressure``
     - every other complete readout sees ``m_axis_tready`` random, changing every
       2,048 beats between even odds, bursts of 1 to 64 cycles and 15% high; the
       third readout is cut by ``rst_n`` on a stalled beat
   * - ``reset_group``
     - ``rst_n`` after 60 payload beats of a group, then a plain frame over invalid
       tiles
   * - ``reset_readout``
     - ``rst_n`` cutting a running readout, then a readout of an empty grid
   * - ``mbist``
     - memory BIST between frames, and ``rst_n`` and ``trst_n`` in each cycle of the
       run level's crossing, during a run and after it
   * - ``mbist_stuck``
     - memory BIST with a stuck-at bit planted in one window macro and one grid
       macro, and ``rst_n`` pulsed between captures of that run's result
   * - ``jtag +tck_ns=80``
     - TAP traffic and ``trst_n`` beside the streams with ``tck`` at 80 ns, then both
       resets together and a readout in the first cycle after them, then the update
       edge and STATUS checks below
   * - ``aborts``
     - groups cut short by header, payload and READOUT, updates held behind a
       running readout, POSEs behind cut groups (see below)

Readout rate
~~~~~~~~~~~~

The interface document (Readout stream) gives one beat a cycle while
``m_axis_tready`` is high. Its table of requests that meet (Where requests meet)
lets the readout of a tile wait for an update from a group ahead of the READOUT
until the update has written the tile, and the specification (Readout) keeps that
rule at tile granularity in each slice. The testbench holds every readout to it,
those of ``backpressure`` with a random ``m_axis_tready`` included.

- As it drives the stream, the testbench follows the parser of the interface
  document (Malformed packets). A window of slice s is complete when row 31 of
  slice s is accepted in a WINDOW GROUP of the tile due, also in a group that is
  cut later. Complete windows are counted for each slice and tile, and a reset or
  BIST drops those not yet written.
- The grid bank models report every write of a tile's last word, which ends that
  tile's update. At each READOUT the testbench notes, for each slice and tile, the
  complete windows whose updates are still unwritten, and the cycle in which the
  last of them is written.
- From the second beat on, a beat is due in the cycle after the beat before it. A
  beat of a tile that has such an update may also wait until 6 cycles after the
  update's last write, the latency that the interface document (Readout stream)
  gives.

Each cycle in which a beat is due, ``m_axis_tready`` is high and no beat comes
makes that beat late. The first four late beats of a readout are each an error
that gives the readout, beat, slice, tile, the cycles late and the update it
waited for, with the cycle of its last write, or states that none was left. A
line at the end of the readout counts the rest. The time from the READOUT to the
first beat is not checked. With 5 cycles instead of 6, beat 192 of readout 1 of
``frames`` is late by one cycle on the present RTL, so the figure has no slack.

``make readout-rule-negative`` applies ``tests/cases/readout_rate_late.patch`` to
a copy of the RTL under ``build/``, which holds a tile's readout one cycle past
its update's last write, builds the testbench on it and runs ``frames`` and
``aborts``. It passes only if each run fails with late beats and nothing else.
They come at beat 192 of readout 1 of ``frames`` and in readouts 18 and 19 of
``aborts``. The
earlier check, which let any beat wait in a tile that took payload less than
1,500 cycles before the readout's first beat, passed that copy in all twelve
runs. With one read credit (``CREDITS`` set to 1 in ``rga_readout``) ``snapshot``,
``frames``, ``frames +gap_pct=20 +seed=2`` and ``aborts`` fail on late beats, for
example 105 in readout 2 of ``snapshot``. ``workload`` passes with one credit,
because no update runs behind its readout. The directed sweeps below ran with the
earlier check.

With the present RTL all 76 readouts of the twelve runs pass at both levels (runs
``rate_slice`` and ``rate_top``). Beats wait for updates in readout 1 of ``frames``
(64 cycles, 70 with ``+gap_pct=20``) and in readouts 18 and 19 of ``aborts`` (310
and 118 cycles), and the run record readout-rate-rule has the details.

The aborts run
~~~~~~~~~~~~~~

``aborts`` has 51 readouts. The later ones were added for the faults R23 to R25 and
for mutants of the slice's tile state.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - readouts
     - stream ahead of them
   * - 0 to 3
     - a seed frame, then plain frames with runs of groups cut at the header and
       after 2 payload beats
   * - 4 to 7
     - a seed frame whose groups 5, 12 and 31 are cut by the READOUT after 100, 0
       and 190 payload beats, with no readout running at the cut (R23)
   * - 8
     - tile 2 updated twice in a row in grid bank 2, a POSE and two cut groups
       between, with the second window's rows 31 held back 37 to 43 cycles
   * - 9, 10
     - a window of tile 16 completes while readout 9 runs, so its update is held;
       the seed frame behind it has group 16 cut by READOUT 10 after 100 payload
       beats, so readout 10 must read tile 16 as 0 (R24)
   * - 11, 12
     - two complete windows of tile 31 held behind readout 11; readout 12 must wait
       for both updates (R24)
   * - 13
     - a POSE straight behind a seed frame's group 22 cut after 2 payload beats, and
       a seed frame's POSE behind a plain frame's group 25 cut after 20 (R25)
   * - 14
     - a seed frame clears tiles 16 and 31 while readout 13 has still to read them,
       and windows of both complete behind the clears; readout 14 must show them
       gathered as seed tiles, with tile 16's second window averaged on (R24)
   * - 15, 16
     - a plain frame, then a seed frame whose every group is cut after 100 payload
       beats, once its context has arrived: readout 15 must read all 32 tiles as 0;
       a plain frame follows, and readout 16 must show every tile seeded
   * - 17 to 48
     - one readout a tile: a window of tile 31 held behind the running readout, a
       window of the tile under test behind it, then a seed frame that clears that
       tile; the next readout must wait for the update and read the tile as 0
   * - 49, 50
     - READOUT 49 straight after group 29, while slices 4 and 5 still write its row
       31; a window of tile 31 held behind readout 49 and two windows of tile 16
       behind it, the first still being written when READOUT 50 comes, so readout
       50 must wait for both updates

TAP update edge and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

IEEE 1149.1 latches the run level, the STATUS request and the instruction on the
falling ``tck`` edge in Update-DR or Update-IR. The testbench times the ports from
that edge (1.5 ``tck`` periods after Exit1-DR is entered) in every BIST run, and the
``jtag`` run drives ``tck`` at 80 ns, so that half a ``tck`` period is 40 ``clk``
cycles and an update on the wrong edge cannot hide in the allowances. The limits are:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from the 6th rising ``clk`` edge
  after the Update-DR that raises the run level.
- ``s_axis_tready`` is high again by the 64th rising edge after the run level falls,
  counted from the falling edge in Update-DR, or from the fall of ``trst_n``.
- The capture straight after the Update-DR that lowers the run level or withdraws
  the STATUS request (``tms`` high in Update-DR) reads ``done`` or ``ready`` as 0
  with zeros above it. This runs after every BIST run and every STATUS read.
- In ``jtag``, one run level is lowered with ``tck`` held low for 400 ns after its
  falling edge in Update-DR, which IEEE 1149.1 allows. The ports must still open
  within the 64 cycles.
- In ``jtag``, the STATUS request is raised while headers of an unknown type arrive
  one a cycle, from 30 cycles before that falling edge on, 90 in all. The snapshot
  must hold every error whose beat was accepted more than 4 cycles before the edge
  and none accepted more than 4 cycles after it. We take an error as counted within
  4 cycles of its beat, which the parser meets with one cycle.

The results must stay whole across ``rst_n``:

- In ``mbist_stuck``, the first run with two fail bits is followed by eight steps.
  Each finishes a run with the run level left high, then pulses ``rst_n`` for 3
  ``clk`` periods, falling 2.1 to 42.4 ns ahead of the ``tck`` edge that loads
  Capture-DR, so the capture lands on the first or the second rising ``tck`` edge
  after the reset has acted. The capture must read ``done`` 1 with the run's own
  fail bits or ``done`` 0 with zeros, and a capture after the reset must read
  ``done`` 0 with zeros, since ``rst_n`` clears ``done`` (interface document, Test
  access port). ``mbist`` checks the later capture for a run without faults.
- In ``jtag``, a STATUS request is held through new errors and 8 ``rst_n`` pulses
  placed the same way over two ``tck`` periods. Every capture must read ``ready``
  with the first snapshot. A new request then reads the counters cleared by the
  reset, and requests raised while ``rst_n`` is low or during a BIST run must read
  ``ready`` 0 until that ends and are then answered.

The instruction register's update edge cannot be seen at the ports. The instruction
is only used from Capture-DR on, at least one rising edge after Update-IR, so both
edges give the same scans, and the testbench does not check it.

On the RTL of 0b38654, which updated on the rising edge leaving Update-DR and let
``rst_n`` clear the fail bits, ``mbist``, ``mbist_stuck``, ``jtag +tck_ns=80`` and
``malformed`` fail these checks. The ports closed at the 14th ``clk`` edge after the
falling edge (the 44th at 80 ns), the snapshot held 70 of the 90 errors where 25 to
33 were allowed, the capture after a lowering or withdrawal read ``done`` or
``ready`` 1, and ``mbist_stuck`` read ``done`` 1 with its fail bits cleared at 6 of
the 8 placements (7.9 to 36.6 ns). All twelve runs pass after a1a979a, in 20.4 s
of simulation (``signoff run --only lock,design,bench``).

Header cuts
~~~~~~~~~~~

A header where payload is due cuts the group short, and a slice whose window
already has its row 31 must still gather that window (interface document,
Malformed packets). The hazard is the slice's next row 0, which can follow its
row 31 within two or three cycles while the slice's window loader still writes
that row for four. ``malformed`` ends with twelve scenarios for it, each of them
in two frames of its own:

- a seed frame of tiles 0 to 3, then a plain frame whose group 0 is complete,
  and 1,200 idle cycles;
- group 1 cut after 31 * SLICES + 1 or + 2 payload beats, so slice 0, or slices
  0 and 1, take row 31 one or two cycles before the cutting header;
- the cutting header, which is one of: the header of group 2 (the tile due), the
  same header with ``s_axis_tlast``, a group header for tile 9, a POSE, a READOUT
  and a header of type 5;
- the next group straight behind it (group 3 after group 2 with ``s_axis_tlast``,
  group 0 after the POSE, group 2 otherwise);
- a READOUT, the rest of the frame and a second READOUT.

The plain frame uses a coarse pose (0.5 range bins a metre, 50 azimuth bins a
unit of sine), so a tile spans about six range bins and five azimuth bins. The
cut window's origins put the tile's farthest cells on row 30 and sample 30, so
that 23 cells of slice 0 and 21 of slice 1 interpolate in samples 24 to 31 of row
31.
The next window's origins put its nearest cells on row 0. The model's update
keeps slices 0 (and 1) of group 1 and aborts the others, and the generator
checks the number of aborts. A lost window credit holds ``s_axis_tready`` low
for good, and the watchdog then fails the run.

``make header-cuts`` runs the same twelve scenarios as cases of their own at
SLICES = 6 and 8 (``header-cuts-6`` and ``header-cuts-8``). ``make_cases.py
--header-cuts DIRECTORY --slices N`` writes them into ``build/header_cuts/N``,
where a copy of the testbench with its SLICES and the dut's parameter set to N is
built with Verilator, as ``readout-rule-negative`` builds it. The target fails
when any run fails. Both sizes gave the same passes and failures on each RTL,
and the cell counts below are from SLICES = 6:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - scenario
     - RTL at 0b38654
     - RTL with the ingress fix (ad18771)
   * - group 2's header after + 1
     - every cell of slice 0 in tiles 1 and 2 wrong in readout 0 (64 beats), then
       ``s_axis_tready`` low for good (watchdog)
     - pass
   * - group 2's header after + 2
     - 68 cells of slices 0 and 1 in tiles 1 and 2 wrong in each readout (16
       beats)
     - pass
   * - tile 9, POSE or type 5 after + 1
     - 24 or 25 cells of slice 0 wrong in each readout (6 beats): the 23 cells of
       tile 1 that interpolate in samples 24 to 31 of row 31, and one or two
       cells of the next group's tile
     - pass
   * - the other seven
     - pass
     - pass

The cell counts come from a run of the failing cases with the testbench's list of
mismatches lengthened. The seven that passed before the fix still cover the rule.
A group header with ``s_axis_tlast`` that cuts a group, and a READOUT that cuts
one, already held the port for at least a cycle, and after + 2 a POSE, tile 9 or
type 5 brings slice 0's row 0 four cycles after its row 31.

``malformed`` failed at 0b38654 on its first scenario (readout 2 wrong, then the
watchdog) and passes with the fix. The twelve runs took 13.4 s of simulation
before the scenarios were added and 19.1 s after (``signoff run --only
lock,design,bench``, figure ``rtl_simulation_s``).

Case files
----------

``tests/cases/NAME.cmd`` is read with ``$readmemh``. Each line is one command of 640
bits (160 hex digits): bits [639:632] are the opcode, [631:512] the arguments and
[511:0] a beat's data. ``NAME.exp`` holds every readout beat that the case expects,
in order, one 128-bit word (32 hex digits) a line.

.. list-table::
   :header-rows: 1

   * - op
     - command
     - arguments
   * - 0x00
     - end of case
     -
   * - 0x01
     - send a header beat (``s_axis_tuser`` high) with the data field
     - [0] ``s_axis_tlast``
   * - 0x02
     - send payload beats, generated as below
     - [15:0] count, [31:16] index of the first payload beat, [32] ``s_axis_tlast`` on
       the last beat of this command, [39:36] mode, [79:48] sample seed, [84:80] tile
   * - 0x03
     - hold ``s_axis_tvalid`` low
     - [31:0] cycles
   * - 0x04
     - pulse ``rst_n`` low
     - [15:0] length in ``clk`` cycles
   * - 0x05
     - wait until every readout requested so far has been received in full
     -
   * - 0x06
     - run memory BIST through the TAP and give the macros back
     -
   * - 0x07
     - read the error counters through STATUS and compare
     - [31:0] ``{err_order, err_header, err_tlast, err_type}``

Payload beat b carries row ``r = b / SLICES`` of slice ``s = b % SLICES``. Its sample a
is, by mode:

- 0: ``hash32(seed ^ (tile << 20) ^ (s << 15) ^ (r << 10) ^ (a << 5)) & 0xFFFF``
- 1: ``0xFFFF`` where ``r + a + seed`` is odd and ``0x0000`` where it is even
- 2: ``seed & 0xFFFF``

where, modulo 2^32::

    hash32(x): x ^= x >> 16; x *= 0x7feb352d; x ^= x >> 15; x *= 0x846ca68b; x ^= x >> 16

A reset (0x04) or BIST (0x06) cuts a readout that has not been waited for by 0x05.
The model leaves such a readout out of the expected file, and the testbench drops the
beats that it had received of it and checks that none carried ``m_axis_tlast``. In
the model, BIST has the effect of ``rst_n`` on the ``clk`` domain.

Directed sweeps
---------------

Beside the bench we ran sweeps of directed cases around the faults R23 to R25 on
the RTL at a087e88. Their generators used the case builder of
``model/make_cases.py`` and are not in the repository, since the largest expected
file runs to 1.5 million lines. The testbench had a deeper expected table, a higher
error limit and a plusarg that holds ``m_axis_tready`` high for every readout or
gives every readout the random pattern of ``backpressure``. Each sweep ran both
ways, and every readout of every sweep matched the model.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - sweep
     - cases
     - readouts
     - checked
   * - cut by READOUT
     - seed frame with the groups ahead cut at the header and one group cut by the
       READOUT after 0 to 191 payload beats, tiles 0, 1, 3, 5, 12 and 31, with and
       without a readout running (three sweeps)
     - 465
     - 465
   * - gather backlog
     - two frames build a backlog of windows, then a seed frame's group is cut by
       the READOUT
     - 23
     - 23
   * - held update
     - a window held behind a running readout, then a seed frame cutting the same
       tile by READOUT or at the header, tiles 0, 1, 5, 16 and 31 (two sweeps)
     - 146
     - 146
   * - clear behind a readout
     - a seed-frame clear of a tile behind a running readout, cut after 0, 2, 100
       or 190 payload beats, then one or two windows of the tile, idle gaps of 0 to
       5,000 cycles, nine tiles
     - 187
     - 187
   * - POSE behind a cut
     - a POSE straight behind a group cut by ``s_axis_tlast`` after 0 to 100 payload
       beats, both seed-flag orders, gaps of 1 to 50 cycles
     - 119
     - 119
   * - resets
     - ``rst_n`` after a clear behind a readout, behind a cut group's POSE, 200 and
       3,000 cycles into a readout with a window held, behind a clear and a held
       window, after a window and in mid-group, each followed by a readout of zeros,
       a plain frame over invalid tiles and a held window; tiles 0, 5, 16 and 31
     - 101
     - 85
   * - three windows
     - three or four complete windows of one tile, with and without a readout
       running and a seed-frame clear ahead of them, and a clear between the
       windows; tiles 0, 1, 5, 16, 30 and 31
     - 85
     - 85
   * - many readouts
     - every sequence of 4 or 5 steps of READOUT, seed-frame clear and window with
       at least three READOUTs and a clear, then a READOUT (39 sequences for tile
       16, 29 for tiles 0 and 31)
     - 405
     - 405
   * - POSE behind a READOUT cut
     - a POSE straight behind a group cut by the READOUT after 0 to 190 payload
       beats, three seed-flag pairs, with and without a readout running; tiles 0, 5
       and 31
     - 271
     - 271
   * - POSE cutting a group
     - a POSE header where payload is due, after 0 to 100 payload beats, so that it
       cuts the group while the tile-seed generator may still be busy; all four
       seed-flag pairs, tiles 0, 5 and 31, and with a readout running for tiles 0,
       16 and 31
     - 205
     - 205

The readouts column counts the readouts requested, the checked column those
received in full. The 16 others are cut by ``rst_n`` and dropped as the case file
demands. The runs with ``m_axis_tready`` held high applied the readout rate check
above to all 1,991 readouts they received (testbench of commit 5c02f91). The random
runs of every sweep except the reset and many-readouts sweeps used the testbench of
91ee5e7, before the rate check and the reset fix below, neither of which acts in
them.

The reset sweep with random ``m_axis_tready`` found a fault in the testbench, not in
the RTL. A ``rst_n`` that cut a readout while its beat was stalled was failed as a
dropped beat, since the stall carried over the reset. The testbench now tracks a
stall only while ``rst_n`` is high and BIST does not own the macros. The
``backpressure`` run covers the case, and fails with the old rule.

Checks beside signoff
---------------------

``signoff`` judges the benches, netlists and layouts of each level. These checks
of our own cover what it does not, and ``make signoff`` runs them after it. Each
exits non-zero on a failure, on a missing file and on an input it cannot read.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen to fail on
   * - ``scan-flush-slice``, ``scan-flush-top``
     - traces every chain from ``scan_in`` to ``scan_out`` through the final netlists
       (buffers, inverters and scan flops only), then shifts a pattern through all
       chains at once with ``scan_en`` and ``test_mode`` high and compares each output
       with the delayed input, corrected for the inverting links; every scan flop
       must lie on a chain
     - a cut link, two swapped links, one flop's ``scan_en`` tied low, an unstitched
       netlist, a missing netlist
   * - ``reset-x``
     - four-state Icarus run of the synthesized netlists (Icarus does not elaborate
       the RTL): ``rst_n`` low for 3 ``clk`` edges and ``trst_n`` for 20 ns with idle
       inputs, then 2,000 cycles in which ``s_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tlast`` and ``tdo`` must never be unknown, and ``m_axis_tdata`` only
       while ``m_axis_tvalid`` is low
     - a run without reset, a netlist with the ``tdo`` register's reset removed
   * - ``flat-timing``
     - links both levels' final netlists with each copy's SPEF in one session a
       corner (SS, FF); setup and hold across the hierarchy, clock insertion delay at
       every register (600 ps) and skew (100 ps); the port delays count from the
       reference pin that the top's sign-off chose at that corner, read from the
       constraints it wrote out
     - a missing SPEF, a SPEF with nets left out, a broken link, lowered limits, a
       sign-off folder without its written constraints
   * - ``clock-ir``
     - static drop at every clock buffer and clock gate on each supply net, the
       slice's own drop plus the top's drop at that copy's worst pin of the same
       net, against 1.6% (11.2 mV); the sum of both nets is printed and not judged
     - a changed CSV header, a missing voltage file, a lowered limit
   * - ``ir-drop``
     - static drop at 1.25 times virus power on each supply net: a slice instance
       gets the slice's own drop plus the top's drop at its copy, a top instance its
       own, and the sum is scaled by 1.25; the worst instance against 3% (21.0 mV)
       and the worst clock buffer or gate against 2% (14.0 mV); maps of the slice,
       the top and the whole block
     - an unreadable voltage in the slice's VDD file, a top run without its VSS
       file
   * - ``targets``
     - SLVT share of each level and of the whole (32%), slice utilization (54%
       within 8 points), widest top channel (12 um)
     - lowered limits
   * - ``interface-figures``
     - plays each case of ``tests/cases/interface`` into the RTL with a Verilator
       testbench of its own (``checks/interface_tb.sv``), at SLICES = 6 and for
       two cases also at 8, and compares the edge counts and TAP captures that it
       prints with the case's expected file. These are the figures of the
       interface document (Throughput and back-pressure, Readout stream, Resets,
       Test access port) and of the specification (Tile contexts)
     - one expected figure changed by one, a case file without its last line

The failing inputs of ``ir-drop`` were made by command and are not kept. A copy of
the slice's run folder linked every file but ``ir/VDD.voltage.csv``, a copy whose
line 1000 had its voltage changed to ``0.69x``; ``make ir-drop
SLICE_SIGNOFF=<copy>`` reported the line as unparsed and ended in ``IR drop: FAIL``,
and the map script stopped on the same line. A copy of the top's folder without
``ir/VSS.voltage.csv`` (``make ir-drop TOP_SIGNOFF=<copy>``) failed on the missing
input in both.

``make handoff`` checks two of the views that it writes. Each mode's SDC is
written by OpenSTA from the project's SDC and read back in a session of its own,
which must give no error or warning and the same slack on every path of a list
(the 50 worst of each kind, and the worst from every input and to every output
port). It failed once: written with six digits, the slices' early derate of
0.95 / 1.05 became 0.904762, and one path of the top's 1,679 read 0.001 ps apart,
so the files are written with nine. A SPEF for a corner that signoff did not write
is extracted from its database; extracted that way from a folder without
``parasitics/`` (``make build/handoff/rga_slice_TT.spef SLICE_SIGNOFF=<copy>``),
slice-route-8's SPEF matched signoff's line for line but for its date.

The scan and reset runs are zero-delay, so they find no hold or race fault. The
reset run covers one reset length with both resets together and idle inputs; the
reset cases of the testbench cover each reset alone and in mid-traffic.

Mutant survivors
----------------

``signoff`` draws its mutants into the RTL as Yosys reads it and counts one as caught
when a testbench run fails or hangs. The slice's configuration runs the same top-level
testbench with the mutant in all six slices, and the top's configuration puts each of
its mutants in one instance. A change that a slice output shows but the top hides
survives at the slice level. We answer each survivor of the default draw with a test
or with a proof or argument that no port of ``rga_top`` shows it. A test is confirmed
by applying the mutant by hand to a copy of the RTL outside the repository and running
the affected runs with Verilator as ``signoff`` builds them: the run fails with the
mutant and passes without it. ``make mutant-proofs`` runs the formal proofs
(SymbiYosys, PDR), each of which pairs the module with its changed copy from reset
and has a control with the property relaxed, which must fail.

.. list-table::
   :header-rows: 1

   * - level, number
     - place and change
     - answer
     - caught by, or proof
   * - slice 4
     - ``rga_slice_readout.sv:158``, tile 11's clear never leaves ``clear_pending``
     - test
     - ``test=aborts``, tile 11 of readout 16
   * - slice 7
     - ``rga_gather.sv:95``, bank 2's busy flag never set
     - test
     - ``test=aborts``, tile 2 word 0 of readout 8
   * - slice 13
     - ``rga_cell_scan.sv:137``, ``slot_count == 2'd0`` in ``remove``
     - not reachable from the top
     - argument (a) below
   * - slice 15
     - ``rga_slice_readout.sv:138``, ``closing`` set for tile 13 whenever it is the newest context's tile
     - test
     - ``test=aborts``, tile 13 of readout 15
   * - slice 17
     - ``rga_cell_scan.sv:99``, word 3 also takes the default branch for tile, k, seed and tag
     - not reachable from the top
     - argument (b)
   * - slice 19
     - ``rga_slice_readout.sv:147``, bit 0 of tile 14's unwritten count dropped from ``wait_count``
     - test
     - ``test=aborts``, tile 14 of readout 31
   * - slice 26
     - ``rga_gather.sv:206``, ``gather_valid`` resets to 1
     - not visible at the top
     - argument (c)
   * - slice 93
     - ``rga_cell_scan.sv:92``, tag written whenever ``word_index`` is 5
     - not visible at the top
     - argument (d)
   * - slice 94
     - ``rga_slice_readout.sv:160``, tile 24's ``clear_wait`` counts down in every cycle
     - test
     - ``test=aborts``, tile 24 of readout 41
   * - slice 95
     - ``rga_mbist.sv:67``, ``finishing`` set in reset
     - not visible at the top
     - proof ``mbist_finishing`` and argument (e)
   * - slice 96
     - ``rga_bilinear.sv:47``, ``valid_stage`` without reset
     - not visible at the top
     - argument (c)
   * - slice 97
     - ``rga_mbist.sv:123``, the reset value of the done logic stuck at 1
     - test
     - ``test=mbist_stuck``, fail bits after done
   * - slice 100
     - ``rga_slice_readout.sv:161``, tile 10's ``clear_wait`` never counts down
     - test
     - ``test=aborts``, tile 10 of readout 27
   * - slice 103
     - ``rga_slice_readout.sv:160``, tile 18's ``clear_wait`` ignores tile starts
     - test
     - ``test=aborts``, tile 18 of readout 35
   * - slice 107
     - ``rga_log_average.sv:164``, readout bank enabled in every cycle
     - not visible at the top
     - argument (f)
   * - top 4
     - ``rga_mbist.sv:87`` in slice 4, bit 2 of ``element + 1`` stuck at 1 (March ends after w0, r0)
     - test
     - ``test=mbist_stuck``, second BIST run
   * - top 20
     - ``rga_reset_sync.sv:19``, test-mode bypass stuck at 0
     - test
     - ``test=reset_group``, test-mode reset at the end
   * - top 30
     - ``rga_polar.sv:123`` in slice 2, bit pair 10 gives the sine shift of pair 8
     - test
     - ``test=frames`` and ``test=frames,gap_pct=20,seed=2``, readout 3
   * - top 97
     - ``rga_mbist.sv:87`` in slice 5, ``running`` stays high after the last element
     - test
     - ``test=mbist`` and ``test=mbist_stuck``, fail bits after done
   * - top 109
     - ``rga_tile_seed.sv:134``, ``stage_valid[4]`` without reset
     - no effect with resets of two cycles or more
     - proof ``tile_seed_stage4``
   * - top 4 (second draw)
     - ``rga_slice_readout.sv:138`` in slice 4, ``closing`` of tile 29 compares the newest context's tile with 28
     - test
     - ``test=aborts``, tile 29 of readout 49
   * - top 106 (second draw)
     - ``rga_slice_readout.sv:112`` in slice 3, bit 1 of tile 16's ``wait_count`` stuck at 0
     - test
     - ``test=aborts``, tile 16 of readout 50
   * - top 100 (third draw)
     - ``rga_mbist.sv:87`` in slice 5, ``running`` stays high after the last element
     - not visible at the top
     - argument (g)

The tests added for them:

- ``aborts`` ends with tile 2 updated twice in a row, a POSE and two cut groups between,
  and slice rows 31 of the second window held back 37 to 43 cycles. The second update's
  first cell then reaches the gather 1 to 7 cycles after the first update's last one.
  At a gap of 4 its first word read falls on the cycle of the last write, the write
  wins the bank, and without the busy flag the word is averaged with stale data. The
  window of delays was measured on the RTL, so a change of the pipeline depth can move
  it, and it is timed for bank 2 only.
- ``mbist_stuck`` runs BIST a second time with a stuck-at fault in one window bank and
  one grid bank of every slice, at opposite values, so a March that skips elements in
  any slice misses one of them.
- After every BIST run, with the run level still high, faults appear at the last word
  of every bank and the fail bits must not change, because the TAP reads them across
  the crossing as static.
- ``reset_group`` ends with ``rst_n`` low and ``test_mode`` high. The ports must close
  at the first ``clk`` edge, ``test_mode`` falls before ``rst_n`` rises through the
  synchronizer, and a readout then shows every tile cleared.
- ``frames`` adds a seed frame with the radar 2 m south of slice 2, so 244 inside cells
  of slice 2 have s from 2^20 to 2^22 (bit pair 10 of the leading-bit search).
- ``aborts`` adds readouts 15 to 48 for the tile state of the slice readout, over all
  32 tiles. Readout 15 follows a seed frame whose every group is cut after 100 payload
  beats, when the slices hold its context, and must read 0. Readout 16 follows a plain
  frame that seeds every tile. Each of readouts 17 to 48 runs while a window of tile 31
  is held behind it and a window of the tile under test (readout 17 + tile) waits
  behind that one, when a seed frame clears the tile. The clear must wait for that
  window to start, and the next READOUT must wait for its update and read the tile as
  0. Each per-tile mutant of the draw sits at one tile (11, 13, 14, 24, 10 and 18 in the
  order of the table), so a test has to reach that tile's state. These readouts add 223,798 cycles to ``aborts`` (115,462 to
  339,260) and 6.9 MB to its expected beats.
- ``aborts`` adds readouts 49 and 50 for the top's second draw. READOUT 49 follows the
  last payload beat of group 29 with no gap, so it reaches slices 4 and 5 while they
  still write that window's row 31, and the readout must wait for its update. With
  tile 29's compare moved to tile 28, slice 4 does not count the window, the update
  waits behind the readout, and tile 29 reads as before the window (0, since the seed
  frame ahead of readout 48 cleared it). A window of tile 31 then waits behind readout
  49, and two windows of tile 16 queue behind it. The second loads only once the
  gather releases tile 31's half, so READOUT 50 reaches the slices about 70 cycles
  before the first of them is written and counts two windows. With bit 1 of that
  count stuck at 0 the second update waits behind readout 50, which reads tile 16
  with one update. Both timings were measured on the RTL, and the first needs the
  stream without gaps. The two readouts add 14,155 cycles to ``aborts`` (339,260 to
  353,415).

The arguments:

a. ``remove`` keeps the newest context when the scanner pops it in the cycle of the
   abort. That needs the scanner to finish the context of the window still loading, whose
   cells wait at the gather unless a complete window with the same tag heads the
   gather's queue, which in turn needs a window that completed without its context. At
   the top a slice's context arrives within about 90 cycles of its group header and its
   window needs 187 beats or more, so this never happens.
b. The changed compare lets word 3 also write tile, k, seed and tag of the slot being
   filled, and word 5 writes them again two cycles later. That slot is read for cells
   only when it is also the head, with no context held (no valid cell) or with three. The
   third context belongs to a window still loading, and the next group header either
   follows that window's rows, which wait for the half that the head's release frees, or
   cuts it, and the abort reaches the slice before the new context's words.
c. In the cycles after a datapath reset one cell (24), or up to the cells that were in
   the interpolator (95), reach the log average and may write grid words. The reset
   clears every tile valid bit, an invalid tile reads as 0 without a bank access, and its
   next update is a seed update that writes all its words. These writes come within 10
   cycles of the reset, before any tile can start, and a BIST run holds the reset long
   enough to drain the pipeline.
d. The tile-seed generator sends a slice's six words in six consecutive cycles, so
   ``word_index`` is 5 without ``seed_valid_q`` only in the one or two cycles between the
   top's rst and the slice's datapath reset. The tag then goes to the slot being
   filled, which the reset empties and which every later context rewrites before its
   commit.
e. The proof shows that, with ``mbist_run`` low while the BIST reset is high and in the
   cycle after it, as ``rga_top`` drives it, the changed engine differs from the
   reference only in ``mbist_done`` and only in the second cycle after the reset. Its
   control, which asks for equal done, fails. At the top this pulse reaches
   ``done_level`` only if the run level rose within a few cycles of the end of ``rst_n``,
   and then for one ``clk`` cycle at most 8 cycles after the ``tck`` edge that raised the
   level. The TAP samples ``done_level`` on rising ``tck`` edges, the first of them 20 ns
   after that edge, so ``tdo`` never shows it.
f. The extra reads change the bank's read data only in cycles without a readout issue.
   ``rga_slice_readout`` registers ``read_data`` in every cycle, so the slice output
   changes while ``read_valid`` is low, but ``rga_readout`` stores a slot's word only with
   its valid. Words with ``read_valid`` come from the read of their own send cycle, and
   update reads keep the address.
g. With ``running`` held high, slice 5 reads the last word of every bank again in every
   cycle after its March ends, and may set a fail bit later. The TAP reads only the
   copy of the fail bits that the BIST sequencer takes as ``done`` rises and keeps until
   the run level falls (design review R28), and the run level's fall resets
   ``running``. All slices run the same March and finish in the same cycle, so no fail
   bit set after the end reaches the copy. The run that plants faults at the last
   words after BIST would show such a bit if the TAP read the slices' fail bits
   directly; with the copy no test reaches the mutant, and it stays a survivor.

For 109, the top's rst is ``port_close`` a cycle later. It comes from ``rst_n`` through
the synchronizer (3 periods at least, so 3 cycles), from ``rst_n`` directly in test mode,
or from ``mbist_run``, which follows a run level held for a ``tck`` period at least.
The proof assumes two cycles, and its control with one-cycle resets fails.

The slice rows and the top rows marked second draw are numbered as drawn from the
RTL with the counted tile state (design review R24 and R25), the other top rows as
drawn before it. With the tests above the default draw gives, in ``signoff run ...
--only lock,design,bench,coverage,mutants -j 3`` (folders
``build/signoff/mut_new_slice`` and ``mut_new_top``):

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - slice
     - 27 of 30
     - 16 of 20
     - 13, 17, 26, 93, 95, 96, 107, answered above
   * - top
     - 30 of 30 (one set aside by rule)
     - 19 of 20
     - 100 (third draw), answered above

The top's row is from the third draw, on the RTL with the repairs of design review
R26 to R28 and the bench with their tests (function run ``full_final`` at f654a17,
16 of 16 bench items, 99.8% of lines and 97.3% of branches); the second draw had
given 30 of 30 and 20 of 20. Before readouts 15 to 48 of ``aborts`` the slice gave 24 of 30 and 13 of 20 (folder
``build/signoff/mut_merge_slice``). Before readouts 49 and 50 the top gave 29 of 30
and 19 of 20, with 4 and 106 surviving (``mut_base``), and the slice gave the figures
above (``mut2_slice``). The twelve runs now take 764,145 cycles together, against
749,990 before readouts 49 and 50 and 526,192 before readouts 15 to 48.
``rtl_simulation_s`` was 14.4 s in ``mut_new_slice`` and 15.3 s in ``mut_new_top``,
against 14.9 s in ``mut_base``, and the mutants check took 590 s, 733 s and 806 s.
Wall time depends on the machine's load.
