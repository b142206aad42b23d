slice-wire-trial
================

The slice with repeaters at most 80 um apart from the placement's repair on
(3abe074), taken from slice-route-9's scan-inserted placement to its final stage,
at 4 threads (slice-route-9 ran at 8). Its purpose was to see whether the
``beat_valid`` net, which read -13.78 ps routed after its ECO round had estimated
+30.0 ps in slice-route-9, closes without the late threshold swap.

.. list-table::
   :header-rows: 1

   * - step
     - trial WNS (ps)
     - trial TNS (ps)
     - slice-route-9 WNS (ps)
     - slice-route-9 TNS (ps)
   * - placement repair (estimate)
     - 0
     - 0
     - 
     - 
   * - detailed route (extracted)
     - -34.24
     - -746.4
     - -22.29
     - -397.0
   * - ECO round 2 (extracted)
     - -18.73
     - -354.6
     - -9.66
     - -102.7
   * - threshold swap
     - +21.01
     - 0
     - +28.33
     - 0

The worst path is still ``beat_valid`` (input port) to
``u_window_load.beat_data_q[385]_reg``, and the swap again took 5 cells to SLVT.
Final: 44,392 cells, 5,790.8 um^2 of cells, SLVT 11.5%, utilization 54.8% (the
same formula as ``make targets``), against 44,095, 5,751.8 um^2 and 54.6%.

The spacing did not remove the late swap and left 7.3 ps less setup, so it is not
in the release flow (52d04e5). Not run: the trial's sign-off and the top on it. The
trial ran at 4 threads and slice-route-9 at 8, and we have not measured how much
of the difference comes from the thread count.
