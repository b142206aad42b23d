readout-rate-rule
=================

The testbench's readout rate check now follows the readout rule of the interface
document (Where requests meet) as the specification (Readout) keeps it at tile
granularity in each slice. A readout beat may come later than the cycle after the
beat before it only when a window of its own tile and slice was complete ahead of
the READOUT and its update was still unwritten, and then only until 6 cycles after
that update's last grid write. This applies in every readout, at every cycle with
``m_axis_tready`` high. The bench changed in 0a3c386, and 899bb88 added the
negative run.

Before, a beat could come late in any tile that had taken payload less than 1,500
cycles before the readout's first beat, and only readouts with ``m_axis_tready``
held high were checked. A design that slowed the readout in such a tile passed.

What changed
------------

- The testbench follows the parser of the interface document (Malformed packets)
  as it drives the stream. It counts the complete windows of each slice and tile,
  a window being complete with its slice's row 31 in a group of the tile due, and
  a reset or BIST drops the windows not yet written.
- The grid bank models report each write of a tile's last word to the testbench's
  package. At a READOUT the testbench notes which slice and tile still have an
  unwritten update, and the cycle in which the last of them is written.
- The 6 cycles are the bank read in the cycle after the write, the slice's pin
  register, the return queue, the output register and the skid buffer that drives
  the port. With 5 the unchanged RTL fails ``frames`` at beat 192 of readout 1 by
  one cycle, so the figure has no slack.
- The testbench fails if fewer than the 24 grid models register at the start, since
  the check could not follow their updates.

The time from the READOUT to the first beat is still not checked.

Negative run
------------

``tests/cases/readout_rate_late.patch`` holds a tile's readout in
``rga_slice_readout`` one cycle past its update's last write. ``make
readout-rule-negative`` applies it to a copy of the RTL in
``build/readout_rule_negative``, builds the testbench as signoff does and runs
``frames`` and ``aborts``, 61 s in all::

    ERROR 17229.5 ns cycle 17230: readout 1 beat 192 (slice 0 tile 1) is late by 1 cycle with m_axis_tready high: it waited for the update of group 65, whose last word was written at cycle 17223, so it was due at cycle 17229
    BENCH FAIL 1 errors
    READOUT RULE frames: caught, 1 late-beat errors
    ERROR 148401.5 ns cycle 148402: readout 18 beat 192 (slice 0 tile 1) is late by 1 cycle with m_axis_tready high: it waited for the update of group 608, whose last word was written at cycle 148395, so it was due at cycle 148401
    ERROR 154865.5 ns cycle 154866: readout 19 beat 384 (slice 0 tile 2) is late by 1 cycle with m_axis_tready high: it waited for the update of group 645, whose last word was written at cycle 154859, so it was due at cycle 154865
    BENCH FAIL 2 errors
    READOUT RULE aborts: caught, 2 late-beat errors

With ``RULE_PATCH=/dev/null`` the same target builds the RTL unchanged, both runs
print ``BENCH PASS``, and the target fails as it should. We also ran all twelve
runs by hand on scratch copies outside the repository, with the old and the new
testbench.

.. list-table::
   :header-rows: 1

   * - RTL
     - old check (1,500 cycles)
     - readout rule
   * - as is
     - 12 of 12 pass
     - 12 of 12 pass
   * - readout held one cycle past its update (the patch)
     - 12 of 12 pass
     - ``frames``, ``frames +gap_pct=20 +seed=2``, ``aborts`` fail (1, 2 and 2 late
       beats)
   * - one read credit (``CREDITS`` set to 1 in ``rga_readout``)
     - ``snapshot``, ``frames``, ``frames +gap_pct=20 +seed=2``, ``aborts`` fail (9
       readouts)
     - the same four fail (10 readouts, readout 4 of ``aborts`` added with 9 late
       beats)

With one credit the rule also counts more late beats in the same readouts, for
example 105 against 98 empty cycles in readout 2 of ``snapshot``::

    ERROR 22079.5 ns cycle 22080: readout 2: 105 beats late by 105 cycles in all, the first at beat 1554

Sign-off runs
-------------

Bench at both levels, ``signoff run ... --only lock,design,bench -j 3``:

.. list-table::
   :header-rows: 1

   * - level
     - folder
     - bench
     - wall time
   * - slice
     - ``build/signoff/rate_slice``
     - PASS, 15 of 15 items
     - 62 s
   * - top
     - ``build/signoff/rate_top``
     - PASS, 16 of 16 items
     - 64 s

All 76 readouts of the twelve runs pass at both levels, with no late beat. Beats
waited for updates in readout 1 of ``frames`` (64 empty cycles, 70 with
``+gap_pct=20``) and in readouts 18 and 19 of ``aborts`` (310 and 118)::

    NOTE cycle 23180: readout 1 complete, 77 cycles from request to first beat, 6208 cycles for the beats (64 empty cycles allowed, 0 late), 0 mismatches

Bench, coverage and mutants, ``signoff run ... --only
lock,design,bench,coverage,mutants -j 3``, against the earlier runs ``mut2_slice``
and ``mut2_top``:

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - survivors after
     - folder
   * - slice
     - 27 of 30, control 16 of 20
     - 27 of 30, control 16 of 20
     - 13, 17, 26, 93, 95, 96, 107
     - ``build/signoff/rate_mut_slice``
   * - top
     - 29 of 30, control 19 of 20
     - 29 of 30, control 19 of 20
     - 4, 106
     - ``build/signoff/rate_mut_top``

Coverage passed at both levels (slice 854 of 854 lines and 286 of 286 branches, top
1,325 of 1,330 lines and 507 of 522 branches). The runs took 12 min 16 s and
13 min 24 s. ``rtl_simulation_s`` read 19.3 s and 12.7 s, against 11.3 s and 7.5 s
in ``mut2_slice`` and ``mut2_top``, while a layout run shared the machine. Back to
back on the same load, ``aborts`` took 5.4 s with the new testbench and 5.6 s with
the old one, so we put the difference down to the load.

Not checked
-----------

- The time from a READOUT to its first beat, so a wait for an update of tile 0 in
  slice 0 is not judged.
- A readout beat that comes too early, before its update has written the tile. The
  data compare covers that.
- The gate-level benches, which were not run. The grid models find their slice and
  bank by the instance names of the specification (Naming), and the testbench is
  written to fail at the start where a netlist renames them.
- A readout word delayed by a bank conflict with another update right after the
  wait ends. The interface document lets the update win the bank, and the rule
  would count the delay as late. No run showed it.
