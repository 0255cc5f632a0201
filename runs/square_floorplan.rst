Square-slot derivative: first synthesis and floorplan
=====================================================

The derivative's sources (release 1.3 with the frame buffer on the 256 x 256 macro) were synthesized at 1.111 ns at
the slow corner with the flow's settings of release 1.2, and laid out in the slot's outline of 169.884 x 169.83 um
with the macro arrangement of ``flow/square/macros.tcl`` (west band 30 um, pair rows 2 um, output band 20 um, clock
root area 14 um).

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Derivative
   * - Cells
     - 41,279
     - 42,358
   * - Registers
     - 8,889
     - 9,116
   * - Area with the macros' Liberty areas
     - 14,401.9 um2
     - 13,938.8 um2
   * - Standard-cell area
     -
     - 6,027.1 um2 (macros 7,911.7 um2)

The 227 extra registers are the gather register (7 x 32 bits), the row's last slot and the read slot. With the
2,520 spare cells the count is 44,878, against the plan's estimate of about 49,000 with spares; the routed layout
holds 50,865 cells with the clock tree, the hold and repair buffers and the taps. The starting utilization on release
1.0's basis is 13,938.8 / 27,438.2 um2 = 50.8%.

Runs
----

Slacks are the flow's own at the slow corner, hold after the clock tree at the fast corner. The sign-off columns are
the sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Clock tree
     - Global route
     - Routed
     - Sign-off setup SS / hold FF
   * - square 1
     - plan's arrangement, no spares
     - +76.8
     - +56.3 / +10.4
     - +53.9 / +11.1
     - +36.6 / +10.3, 0 DRC
     - +47.1 / +10.4 ps
   * - square 2
     - spare clusters by clock branch (126)
     - +64.6
     - +47.1 / +10.1
     - +46.1 / +10.0
     - +23.1 / +10.2, 0 DRC
     - +34.2 / +10.1 ps
   * - square 3
     - west band 26 um, pair rows 3 um, output band 19 um
     - +85.8
     - +56.5 / +10.1
     - +46.2 / +10.7
     - not routed
     -

Run square 1 passed every layout, logic and timing check of the sign-off that it ran (the bench was not run, so the
``lane_block_cycles`` goal had no figure): IR drop 1.84% of the 2% limit, power 46.23 mW, wire 286,815 um, skew
13.8 ps. The worst setup paths at sign-off are the transform's butterfly sums (``operand_imaginary`` and
``operand_real``), about 40 cells deep, the class that also binds releases 1.x.

Square 2 is run 1 with the spare clusters. They cost 12 ps at placement and 13 ps at sign-off, on the same butterfly
paths, and the global route stayed clean.

Maps and band trial
-------------------

The placement density and global-route congestion of square 2 (``scripts/layout_maps.py``, 5 um bins, guides counted
against each layer's tracks) showed three crowded places: the 2 um of rows between the table RAM and the FFT banks
(bins at 99 to 100% after hold repair), a strip along the frame buffer's pin edge, and the channel between the south
pair and the southern delay line (mean 53% of the tracks, 41 gcells over 100%). The south of the west band and the
northeast quadrant were nearly empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Density p95 / max
     - Gcells over 80% / 100% (worst layer)
     - M3 gcells over 100%
   * - release 1.2, global route
     - 66.1 / 78.0%
     - 2,459 / 197
     - 172
   * - square 2, global route
     - 75.2 / 100.0%
     - 2,167 / 129
     - 111
   * - square 3, global route
     - 75.8 / 96.6%
     - 2,238 / 207
     - 176

Square 3 narrowed the west band by 4 um into the empty south of that band, and gave the channel 4 um and the south
pair's gap 1 um more. Placement gained 21 ps, but at global route the slack was the same (+46.2 against +46.1 ps) and
the gcells over capacity rose from 129 to 207, since the placer moved the output logic out of the output band into the
wider channel. The plan's arrangement (square 2) was kept. The maps are in ``doc/images/density_3_0.png`` and
``doc/images/congestion_3_0.png``.

Not checked here: the congestion figures leave out the power grid's wires, so they read lower than the router's own
resource figures, and 475 gcells at macro pin edges with under a quarter of their tracks free are counted apart.
