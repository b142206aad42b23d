slice-route-5
=============

The slice's ECO alone, run again on slice-route-4's routed database
(``5_2_route``, copied with its stamps into a build folder of its own) with
the two-round ECO of commit db5f7f7, 4 threads. Flow only: no ``signoff run``
was completed on it (one was started and stopped for slice-route-6), and no
top was built on it.

What changed in the ECO since slice-route-4:

- Nets that repair changes are timed with placement estimates. Before, no
  parasitics source was set when ``repair_design`` ran, so the nets it changed
  were never estimated again (EST-0027, wire load models): at the top, the
  first round read +30.7 ps after repair and -43.3 ps once routed
  (top-route-3). ``repair_timing`` is kept from switching a routed design to
  global-route estimates, which stopped ``repair_design`` with RSZ-0074 in a
  trial on this database.
- Only the nets whose cells or pins changed lose their wires and are routed
  again; the router falls back to every net if it fails.
- Useful skew: a BUFx2 ahead of a register's clock pin where repair leaves
  setup under its 30 ps margin and the register's launch paths and data hold
  allow it (one buffer gained 14 to 16 ps at SS in a trial).
- A second round starts from the first one's routed and extracted result.

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - round 1, before (route SPEF)
     - -63.3
     - -270.2
     - -4.5
     - 1 register moved off a branch net
   * - round 1, repaired and skewed (estimate)
     - +3.5
     -
     -
     - 9 registers given a clock buffer (``scan_x[31:29]``, ``scan_y[31:30]``
       and others), 271 cells resized or removed
   * - round 1, after (extracted)
     - -31.1
     - -143.7
     - +0.7
     - 4,410 nets changed, 1,846 wires cleared; incremental route clean
   * - round 2, repaired and skewed (estimate)
     - +1.8
     -
     -
     - 2 more registers skewed, 32 cells resized or removed
   * - round 2, after (extracted)
     - -10.8
     - -19.3
     - +8.5
     - the incremental route stopped on a pin without access (DRT-1231,
       ``u_window_load.aborts_held[1]_reg/D``); every net routed again

Final database: 43,179 cells, 5,528.8 um^2, SLVT 11.6%.

The worst paths after both rounds are the ``beat_data`` and ``beat_valid``
inputs into ``u_window_load.beat_data_q``: ``beat_data[386]`` passes three
hold buffers (``hold13016`` to ``hold13018``, from the clock-tree stage), and
``hold13017`` drives a long wire with 75 ps of slew. The first round's route
lengthened those wires by 35 ps against the estimate; the second round's full
reroute undid most of what its repair gained. From this run the ECO clears the
wires around a pin that the router cannot reach and routes again, three times
at most, before it falls back to every net (slice-route-6).
