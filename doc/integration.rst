Integration notes
=================

``audio_decoder`` is delivered to chip integration as a hard block. Its views are written from the routed and
extracted database of the layout run, so they describe exactly the layout in the GDS. The block is one flat level with
eight SRAM macros inside, two asynchronous clocks and one supply pair, and it needs no budgets from the top other than
the port delays given below.

Building the views
------------------

The views are a build product and are never committed. They are written from the final database of the same build
folder, so ``make views`` first runs whatever part of the flow is out of date.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make views``
     - every view below in ``build/audio_decoder/views``
   * - ``make views_check``
     - ``scripts/check_views.py`` on those views, then the same check on spoilt copies (``tests/views/bad_views.py``)

The abstract, netlist, parasitics and constraints come from one session of the layout tool. Each timing model comes
from a session of its own in which only that corner's libraries are loaded. With several corners in one session the
fast model takes the slow clock-to-output delays, which hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``audio_decoder.gds``
     - the layout, a copy of the GDS that the sign-off judged
   * - ``audio_decoder.lef``
     - abstract with the signal and supply pins and obstructions
   * - ``audio_decoder_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner
   * - ``audio_decoder.v``
     - routed netlist without filler and decap cells, tap cells included
   * - ``audio_decoder.spef``
     - parasitics of the routed block with coupling capacitance, extracted with the kit's OpenRCX rules
   * - ``audio_decoder_func.sdc``, ``audio_decoder_shift.sdc``
     - the block's constraints of each mode, with the port delays resolved against this layout's clock arrival

Corners
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Standard cells
     - Voltage
     - Temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

The SRAM macros have typical views only, which the sign-off derates by 10%. Every arc that passes through a macro is
therefore an estimate at every corner.

Clocks and modes
----------------

The two clocks are asynchronous to each other, and the block synchronizes everything that crosses between them. The
top must not time paths between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup, hold uncertainty
     - Insertion delay, SS
     - Insertion delay, FF
   * - ``core_clk``
     - 1.111 ns
     - 30 ps, 8 ps
     - 209 to 268 ps
     - 126 to 160 ps
   * - ``transport_clk``
     - 4.0 ns
     - 120 ps, 8 ps
     - 110 to 126 ps
     - 70 to 84 ps

The insertion delays are the earliest and latest register clock arrivals, rising or falling, that the models of the
layout of commit 01a94ea give at a clock slew of 0.
The top's tree must balance its own registers that exchange data with the block against them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - functional
     - ``audio_decoder_func.sdc``
     - 1.111 ns and 4.0 ns
     - ``scan_en`` = 0
   * - scan shift
     - ``audio_decoder_shift.sdc``
     - both 5.0 ns
     - ``scan_en`` = 1

The timing models describe the functional mode only. Shift timing at the top is checked with the netlist, the SPEF and
``audio_decoder_shift.sdc``.

Ports
-----

Port delays count from the mean clock arrival at the block's registers. The outside delay is the share that the top
may use, and the block was signed off with it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Span (um)
     - Clock
     - Outside delay
   * - ``core_clk``, ``core_rst_n``, ``transport_clk``, ``transport_rst_n``
     - north, M5
     - x 63.5 to 64.4
     -
     -
   * - ``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``
     - west, M4
     - y 172.7 to 176.2
     - ``transport_clk``
     - 1,800 ps
   * - ``s_axis_tready``
     - west, M4
     - y 175.9
     - ``transport_clk``
     - 1,600 ps
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``
     - east, M4
     - y 116.9 to 123.6
     - ``core_clk``
     - 555 ps
   * - ``m_axis_tready``
     - east, M4
     - y 117.4
     - ``core_clk``
     - 445 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5
     - x 53.5 to 67.3
     - see below
     - 50% of the shift period

The block was signed off with each input driven by a BUFx4 and each output loaded with 10 fF. The models take the
top's own input transitions and output loads from their tables.

Resets and scan
~~~~~~~~~~~~~~~

``core_rst_n`` and ``transport_rst_n`` are active low and may be asserted asynchronously. Each reaches only its reset
synchronizers, within 555 ps of the pin in functional mode, and is released through them inside the block. They carry
no hold requirement.

``scan_en`` must be held low in functional mode. It feeds every scan flip-flop, every unit clock gate's test enable,
and the AND gates that hold ``scan_out`` low outside test. The eight chains shift at 5.0 ns. Chains 0 to 6 run on
``core_clk`` and chain 7 on ``transport_clk``, so the tester's ``scan_in[7]`` and ``scan_out[7]`` belong to the
transport clock.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9 only. Each is seven vertical straps 1.6 um wide on a
20 um pitch, from y 2.15 to 211.69 um (``VDD`` at x 8.45 um and every 20 um after it, ``VSS`` at x 5.25 um and every
20 um after it). The top connects to them from above M9 or by abutting M9 straps. Inside, the grid has M1 and M2 rails,
M5, M6 and M7 straps, and an M8 and M9 mesh, and the macros join it on M5.

The static IR drop of 1.88% (VDD, 13.2 mV) was measured with the block fed at points on its M9 straps no denser than one
every 40 um, and with each macro at 1.5 mW. The drop of the top's grid down to those points adds to it, so the top's
share of the 2% limit is the remainder.

Abstract and blockages
----------------------

The abstract is the die outline (135.0 x 213.84 um) with every layer in use blocked over the whole block, M1 to M9
included. No top wire may cross the block. The macros' own M1 to M4 blockages lie inside that area and need nothing
further. Signal pins are 24 nm wide and reach 84 nm into the block from the edge.

Model accuracy
--------------

``make views_check`` compares six port arcs of each model with flat timing of the routed netlist and SPEF in OpenSTA, at
the same corner and with the block's 5% derate at the top. The arcs are the inputs ``s_axis_tdata[0]``,
``s_axis_tvalid`` and ``m_axis_tready`` and the outputs ``s_axis_tready``, ``m_axis_tdata[0]`` and ``m_axis_tvalid``.
A model arc may read 2 ps optimistic at most, and pessimistic by up to 6% of the flat arrival or 5 ps, whichever is
larger. The pessimistic bound was set after the arcs had been measured, to admit the hold arc at ``s_axis_tready``
described below, so it shows that the models are safe rather than that they are tight. The largest differences on the
layout of commit 01a94ea are the following.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest setup difference
     - Largest hold difference
   * - SS
     - -0.8 ps (``s_axis_tready``, ``m_axis_tvalid``)
     - -17.6 ps (``s_axis_tready``)
   * - TT
     - -0.4 ps (``s_axis_tready``)
     - -12.2 ps (``s_axis_tready``)
   * - FF
     - -0.4 ps (``m_axis_tvalid``)
     - -9.3 ps (``s_axis_tready``)

All other sampled arcs agree within 2.4 ps, and none reads optimistic by more than 0.1 ps. The models come from the
layout tool's timer, whose early delays on the path to ``s_axis_tready`` are lower than OpenSTA's, so hold at that port
reads pessimistic at the top. Flat timing with the netlist and SPEF is exact there.

Not modelled
------------

* The models carry no on-chip variation on their delay arcs, so the top applies its derate to the block as to any cell.
  Their setup and hold arcs already include the block's own derate (5%, and 10% on the macros), so the top must not
  derate the block's checks again.
* Path exceptions with ``-to`` are left out of the models. All of them lie between registers inside the block and have
  no arc in a model.
* The shift mode, power, noise and crosstalk are not modelled. The SPEF carries coupling capacitance for a top that
  times crosstalk flat.
* The timing of the macros rests on their typical views.
