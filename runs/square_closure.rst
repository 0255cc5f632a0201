Square-slot derivative: closure
===============================

The layout of release 3.0 is run square 4: the plan's arrangement (``runs/square_floorplan.rst``) with 138 spare
clusters by clock branch, 8 of them packed at the frame parser's status and header fields
(``runs/square_spares.rst``). Like run square 2, which had 126 clusters and no packed ones, it met timing in both modes
at every corner at its first routing, with no violation of the router, so no repair beyond the flow's own and no ECO
was needed. The flow repeats a run exactly: a second run of square 2 in another build folder, and a second run of
square 4, at the same thread counts, gave the same routed DEF and netlist byte for byte.

Sign-off
--------

Both layouts went through the whole sign-off, which ended ``SIGNOFF PASS audio_decoder_square: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` each time, and ``runs/signoff.csv`` holds the figures
of run square 4. A trial of the spare script rebuilt the layout in the same build folder while the sign-off of square
2 ran its last checks (the RTL check among them), so only that run's timing, power and IR figures are quoted here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Square 2
     - Square 4
   * - setup, func, SS / TT / FF
     - +34.2 / +297.3 / +362.4 ps
     - +26.3 / +288.5 / +369.9 ps
   * - hold, func, FF / TT / SS
     - +10.1 / +17.8 / +32.1 ps
     - +10.2 / +18.9 / +31.9 ps
   * - setup, shift, SS
     - +1,867.5 ps
     - +1,866.8 ps
   * - IR drop, VDD / VSS
     - 1.85% / 1.29%
     - 1.85% / 1.29%
   * - power in the workload window, TT
     - 46.43 mW
     - 46.40 mW
   * - placed cells
     - 50,865
     - 51,149

With the packed clusters the butterfly paths lost 8 ps at SS. The cause was not analysed, since the layout met every target.
The worst hold paths at FF run between the output stage's own ``m_axis_tdata`` registers (+10.2 ps) and from
``scan_in[1]`` (+10.6 ps). The worst IR drop lies at the south end of the first FFT bank, between the two lowest rows
of feed points.

Worst setup paths by class
--------------------------

The 200 worst setup paths of run square 4 at SS, timed by the layout tool with the sign-off's extracted parasitics
(``scripts/path_classes.py --stage routed``), grouped by start unit and endpoint register, with the share of RVT and
LVT among their cells. No SLVT is used.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Median (ps)
     - Paths
     - RVT / LVT
   * - transform, butterfly sum ``operand_imaginary``
     - +24.8
     - +36.6
     - 24
     - 1 / 99%
   * - transform, butterfly sum ``operand_real``
     - +31.6
     - +41.6
     - 24
     - 3 / 97%
   * - transform, partial products ``partial_low``
     - +42.0
     - +109.1
     - 50
     - 22 / 78%
   * - transform, partial products ``partial_high``
     - +46.2
     - +105.1
     - 52
     - 24 / 76%
   * - allocation lanes, ``excite``
     - +53.5
     - +75.5
     - 10
     - 6 / 94%
   * - transform, ``product_imaginary_sine``
     - +70.1
     - +72.5
     - 2
     - 4 / 96%
   * - dequantizer, ``stage2_noise_high``
     - +95.4
     - +129.1
     - 3
     - 16 / 84%

The binding class is the one that binds releases 1.x, the transform's butterfly sums of about 45 cells. The frame
buffer's new read path, from the macro's row through the slot select into the parser and the dequantizer, is not
among the 200 worst paths, so its slack is above +137.8 ps. The band trial of ``runs/square_floorplan.rst`` gained
placement slack on the butterfly paths but not global-route slack.

Estimates and stages
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Square 2
     - Square 4
     - Bound
   * - RC correlation, median wire-delay error of the 500 worst paths
     - 6.7%
     - 7.3%
     - within 10%
   * - RC correlation, total net capacitance
     - -3.8%
     - -3.8%
     - within 5%
   * - stage margins, loss from the stage to routed (place, clock tree, global route)
     - 30.5, 13.0 and 11.8 ps
     - 44.0, 27.0 and 15.8 ps
     - 60, 40 and 20 ps
   * - core-clock skew (SS)
     - 27.5 ps
     - 28.4 ps
     - 80 ps

The RC table fitted on releases 1.x meets both correlation targets on the derivative's routed layout, so it is kept,
as the specification provides. The global route's margin is the tightest: its stage lost 15.8 of its 20 ps to the
routed layout of run square 4, against 11.8 on run square 2. Placement with scan flip-flops, clock gates, derates and uncertainty read +68.8 ps on
run square 4 against +26.3 ps at sign-off, 42.5 ps or 3.8% of the period.
