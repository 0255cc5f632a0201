Second pass: reset handshake and fitted RC table
================================================

Two changes reached the layout in this pass. The RTL got the reset handshake of review finding 11 (commit aafaaea),
which adds request, release and pending registers and four synchronizers in ``stream_input`` and takes the raw reset
pins away from every register but their own ``reset_sync``. The flow then started to estimate wires with the bounded
RC table (commit 01a94ea). Run routed 5 built the new RTL with the kit's RC values (commit 030a7a6), and run final 2
built it with the table from an empty build folder. Both went through the whole sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed 5, kit values
     - Final 2, fitted table
   * - cells after synthesis
     - 41,086
     - 41,086
   * - placed standard cells, cell area
     - 46,260, 6,956.6 um2
     - 46,600, 6,976.7 um2
   * - setup slack at sign-off (SS)
     - +55.0 ps
     - +38.7 ps
   * - hold slack at sign-off (FF, SS, TT)
     - +11.8, +35.6, +23.0 ps
     - +7.9, +31.7, +17.8 ps
   * - clock skew, port skew at sign-off
     - 15.4 ps, 8.4 ps
     - 19.4 ps, 4.9 ps
   * - IR drop, VDD
     - 1.88%
     - 1.88%
   * - wire delay error, total capacitance (global-route estimate)
     - not measured
     - 8.3%, 0.0%
   * - flow's own final setup and hold
     - 42.0 ps, 10.5 ps
     - 28.0 ps, 6.9 ps

Routed 5 failed three sign-off checks, none of them on the layout: the testbench had 17 runs where the sign-off admits
12, the crossing list named the acknowledgement synchronizers by their outputs rather than their registers and did not
list the handshake registers that clear the pointer synchronizers, and the count of timing exceptions had risen from
18 to 26 against the record. The runs were folded into twelve and the crossings listed (commit 3acaf69), the crossing
check then passed on the same netlist, and final 2 recorded the new figures.

The fitted table takes away the kit values' pessimism. With the kit's values the global-route estimate was 12% to 15%
off in wire delay on these paths and 14% high in total capacitance, so repair worked to a tighter target than needed,
and the routed block kept the difference as margin. With the table the estimate is within 8.3% of extraction, and setup at sign-off is 16 ps lower at the same
outline and a cell area 0.3% larger. Hold at the fast corner fell from +11.8 to +7.9 ps, because the hold repair
margin of 10 ps is now spent against a more accurate estimate.

Target checks of final 2
------------------------

::

    SLVT_SHARE PASS 0.00% (0 of 46600)
    CLOCK_SKEW PASS skew=28.4ps limit=80ps corner=slow latency=243.7-272.1ps
    RC_CORRELATION PASS wire_delay_error=8.3% total_capacitance_error=+0.0% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=42.5/60 cts=13.2/40 global_route=-28.9/20
    IDLE_POWER PASS 8.91% idle 1.1946 mW busy 13.4092 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 8870 flops, 8 chains inverted
    VIEWS PASS 0 of 78 checks failed

The scan shift check first failed on its static trace, not on the simulation. Repair had buffered ``scan_en`` in
front of the AND gates at the scan outputs, and the trace looked for the port's own net. The trace now follows the
enable through buffers (commit 1b5df79), and the same netlist passed.

Not covered
-----------

The placement seed and the hold margin were left as they were, so the fast-corner hold figure is the first that this
table gave. Hold at a chip top, which the closing notes put 4 to 6 ps below the block's own figure, was not measured.
