Runs
====

One row per run that reached a layout stage. Slacks are at the slow corner; hold is with ideal clocks before the clock
tree. The records beside this file describe the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial 1
     - before befe665
     - detailed placement
     - +123.2
     - 0
     - +6.9
     -
     -
     -
     - trial_placement.rst
   * - trial 2
     - before befe665
     - detailed placement
     - +80.3
     - 0
     - +0.6
     -
     -
     -
     - trial_placement.rst
   * - trial 4
     - befe665
     - detailed placement
     - +80.1
     - 0
     - -2.0
     -
     -
     - 5,858.5 after synthesis
     - trial_placement.rst
   * - trial 4, global route
     - befe665
     - global route (trial)
     - +74.6
     - 0
     -
     - 0
     -
     -
     - trial_placement.rst
   * - routed 1
     - before a679549
     - GDS
     - +36.9
     - 0
     - +2.6
     - 0
     - 0
     - 7,152
     - first_signoff.rst
   * - routed 2
     - before a679549
     - GDS, scratch
     - +44.2
     - 0
     - +4.4
     - 0
     - 0
     - 7,106
     -
   * - routed 3
     - before a679549
     - GDS, scratch
     - +49.1
     - 0
     - +9.1
     - 0
     - 0
     - 7,116
     -
   * - routed 4
     - a679549
     - GDS
     - +45.2
     - 0
     - +8.9
     - 0
     - 0
     - 7,123
     - first_signoff.rst
   * - final
     - 09ff55b
     - GDS and whole sign-off
     - +53.5 (sign-off)
     - 0
     - +8.6 (sign-off, FF)
     - 0
     - 0
     - 7,009.7
     - final_run.rst
   * - routed 5
     - 030a7a6
     - GDS and whole sign-off, kit RC values
     - +55.0 (sign-off)
     - 0
     - +11.8 (sign-off, FF)
     - 0
     - 0
     - 6,956.6
     - second_pass.rst
   * - final 2
     - 01a94ea
     - GDS, whole sign-off with ``--record``, targets and views
     - +38.7 (sign-off)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 6,976.7
     - second_pass.rst
   * - grid trial
     - f6219d1, M8 and M9 at 10 um pitch
     - GDS and whole sign-off
     - +51.2 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 6,980.9
     - power_grid_trial.rst

Routed runs give the flow's own slack at the slow corner with extracted parasitics, hold over the slow and fast corners
after the clock tree, and the standard-cell area without the 8,673 um2 of macros.

Other records: ``lane_count.rst`` (cell counts and throughput for one to three lanes), ``netlist_reading.rst`` (a
delay-line construct read differently by the mutant check's netlist), ``first_signoff.rst`` (the IR drop and port
buffers of the first full sign-off), ``rc_correlation.rst`` (the RC fit, the cause of the correlation miss and the
bounded table), ``second_pass.rst`` (the reset handshake and the fitted table on the layout) and
``power_grid_trial.rst`` (a denser M8 and M9 mesh, which lowers the drop but was not adopted).
