RC correlation of the routed block
==================================

The flow estimates wires from per-layer resistance and capacitance (``set_layer_rc``) after global routing and from
one value per net class (``set_wire_rc``) before it. Both come from ``flow/rc_table.tcl``, which ``scripts/rc_fit.py``
fits to OpenRCX extraction of this block. ``flow/platform.py`` copies the table into the platform's ``rc.tcl``, which
every stage reads, and writes the kit's values to ``rc_kit.tcl`` beside it for comparison. The platform refuses a
table that lacks a layer or a net class, or that changes a via resistance, because the flow's own extraction takes the
via resistance from the same settings. This record gives the cause of the jump in the correlation figure between two
layouts, the bounded fit that replaced the first one, the runs with it, and the layers of the detailed route, which
decided the figure once the values were right. The committed table is fitted jointly on three layouts of the final
RTL and flow.

Method
------

The reference is OpenRCX extraction of the routed DEF with the kit's rules file, after the kit's via resistances have
been set on the cut layers, as the sign-off extraction does. The technology LEF has no via resistance, so without that
step every via is extracted as 0 ohm. ``rc_fit.py`` rejects a reference whose resistance per via, fitted over all nets
against their detailed route lengths, is below half of the smallest via value of the kit.

The 500 worst setup paths are taken from extracted timing, one per endpoint. The wire delay of a path is the sum of
its driver to load arcs after the startpoint (the mean of the rising and falling late delays). The same arcs are then
timed with placement estimates, and with the global-route estimate made from the guides that the flow's global route
stage wrote. The netlist does not change after that stage, so these are the routes that the flow timed last before
detailed routing. Until the third attempt below, the measurement routed the placement again instead. The path error is the estimated wire delay over the extracted one, less one, and the figure
is the median of its absolute value. Total net capacitance is summed over every net. The check passes at 10% and 5% or
less, with the table inside the bands it states.

``rc_fit.py --command`` names the timer that runs the estimates. The figures below are from the layout tool that the
flow runs (``tools/README.rst``) unless the table says OpenROAD. The reference is always extracted by OpenROAD.

Cause of the jump
-----------------

.. list-table:: Median path wire delay error and total capacitance error of the global-route estimate
   :header-rows: 1

   * - Reference
     - Timer
     - Table
     - Earlier layout
     - 09ff55b
   * - vias at 0 ohm
     - OpenROAD
     - kit
     -
     - 150.7%, +38.8%
   * - vias at 0 ohm
     - OpenROAD
     - first fit
     -
     - 86.4%, -1.7%
   * - kit's via values
     - OpenROAD
     - kit
     - 32.4%, +41.6%
     - 40.1%, +38.8%
   * - kit's via values
     - OpenROAD
     - first fit
     - 7.7%, +0.0%
     - 9.2%, -1.7%
   * - kit's via values
     - layout tool
     - kit
     - 12.3%, +15.3%
     - 12.4%, +13.7%
   * - kit's via values
     - layout tool
     - first fit
     -
     - 12.5%, -7.8%

The jump came from the reference, not from the layout. ``make clock_skew`` extracts the routed design first and leaves
the SPEF for the correlation and margin checks, and its session sets no via resistance. On the 09ff55b layout that
SPEF holds 6,843 kohm of net resistance, 1.0 ohm a via, where the sign-off extraction of the same layout holds 14,299
kohm and 16.7 ohm a via. The SPEF of the earlier layout had been extracted with the via values (14,264 kohm), and the
same layout extracted without them gives 6,834 kohm. With both layouts extracted alike the kit's values read 32.4% and
40.1%, and the first fit 7.7% and 9.2%.

The missing vias weigh so much because the measured delays are small and sit on short nets. On 09ff55b the 500 paths
hold 9,689 wire arcs, 19.4 a path. The median path has 8.1 ps of extracted wire delay (3.6 to 24.0 ps from the 10th to
the 90th percentile), and 4.3 ps without via resistance. Of the arcs, 83% lie on nets shorter than 5 um (median 1.3
um), whose resistance is mostly vias and whose load is mostly pins, and they carry 22% of the wire delay. The two
largest arcs of a path carry 60% of it (median). No arc lies on a clock net, because the arcs start after the
startpoint, and 15 arcs end at or start from an SRAM pin.

The measurement also estimated another routing than the flow's. OpenROAD's global router puts 111,344 um on M2 and
151,627 um on M3, against 51,275 and 79,026 um after detailed routing, and 8,043 um on M7 against 23,348 um. The
layout tool's global router puts 53,940, 122,096 and 35,565 um there. The first fit took OpenROAD's layer assignment
into its coefficients, which is why its M2 and M6 resistances came out at 47% and 45% of the kit's values and why it
reads 12.5% and -7.8% on the estimate that the flow makes.

Bounded fit
-----------

Each layer's value is bounded by the kit's value at one end and by a value of this block's own wires at the other. For
resistance that is the extraction rules' resistance of a minimum width wire, which all signal routes use. For
capacitance it is the per-layer capacitance that a least-squares fit of every extracted net over its detailed route
lengths (with a term for each via and each net) gives on the layout that the table is fitted on. The capacitances are
fitted by bounded least squares to the extracted totals of every net, with the estimator's own length on each layer
taken from the run with the kit's values, and are then scaled once for the total capacitance, within the bands. The
resistances are searched within their bands for the smallest median path error, modelled from each arc's net
resistance and its half wire and pin capacitance. M1, M8, M9 and the vias keep the kit's values. The ``set_wire_rc``
values are ratios of totals over the Steiner lengths of the signal and of the clock nets. The table states its bands,
and the check fails a table outside them or a band that leaves out the kit's value or the rules' resistance.

.. list-table:: The table fitted on run 1, in kohm/um and fF/um
   :header-rows: 1

   * - Layer
     - Kit R
     - Rules R
     - Fitted R
     - Kit C
     - Routed C
     - Fitted C
   * - M2
     - 0.0462
     - 0.0297
     - 0.0297
     - 0.185
     - 0.124
     - 0.128
   * - M3
     - 0.0363
     - 0.0313
     - 0.0353
     - 0.154
     - 0.176
     - 0.159
   * - M4
     - 0.0203
     - 0.0180
     - 0.0203
     - 0.189
     - 0.125
     - 0.129
   * - M5
     - 0.0193
     - 0.0190
     - 0.0193
     - 0.172
     - 0.170
     - 0.172
   * - M6
     - 0.0119
     - 0.0119
     - 0.0119
     - 0.176
     - 0.116
     - 0.137
   * - M7
     - 0.0125
     - 0.0125
     - 0.0125
     - 0.147
     - 0.187
     - 0.155

The fitted ``set_wire_rc`` is 0.0388 kohm/um and 0.154 fF/um for signal nets and 0.0272 kohm/um and 0.136 fF/um for
clock nets.

Each fit was checked on the layouts it was not fitted on. Runs 1 to 3 are the current RTL laid out with a fitted table
(run 1 with the fit on 09ff55b, runs 2 and 3 with the fit on run 1, run 3 with a placement seed of 2).

.. list-table:: Median path wire delay error and total capacitance error of the global-route estimate
   :header-rows: 1

   * - Table
     - Earlier layout
     - 09ff55b
     - Run 1
     - Run 2
     - Run 3
   * - kit
     - 12.3%, +15.3%
     - 12.4%, +13.7%
     - 12.0%, +14.0%
     - 13.7%, +14.4%
     - 15.2%, +13.8%
   * - fitted on the earlier layout
     - 12.3%, -0.5%
     - 11.8%, -1.7%
     -
     -
     -
   * - fitted on 09ff55b
     - 12.2%, +0.7%
     - 10.9%, -0.6%
     - 10.1%, -0.6%
     -
     -
   * - fitted on run 1, committed
     - 11.5%, +0.8%
     - 12.2%, -0.4%
     - 10.3%, -0.3%
     - 8.3%, +0.0%
     - 8.6%, -0.2%

The bounded table brings the total capacitance from +14% to within 2% on every layout and keeps it there on layouts it
was not fitted on. The wire delay error moves only from 12 to 15% down to 8 to 12%. What is left is not a matter of
layer values. Arcs on nets shorter than 2 um are estimated 10% high and arcs on nets longer than 10 um 4% low, so the
sign of a path's error follows its mix of short and long nets (the quarters of the paths by extracted wire delay read
median errors of +7.5%, +12.1%, -6.5% and -2.5% on 09ff55b with the table fitted there). The short nets' resistance is
mostly vias, whose values the extraction shares, so they are not fitted.

Runs with the table
-------------------

The current RTL was laid out from synthesis to the final database four times: with the kit's values (run 0), with the
table fitted on 09ff55b (run 1) and with the committed table (runs 2 and 3). The slacks are those that the flow's
stage reports give (setup at the slow corner, hold the worst of the slow and fast corners), and the routed rows use
the layout tool's own extraction. The last row is OpenRCX extraction with the kit's via values, timed in the layout
tool.

.. list-table:: Worst setup and hold slack in ps
   :header-rows: 1

   * - Stage
     - Run 0, kit
     - Run 1
     - Run 2
     - Run 3
   * - placement
     - 80.3, 36.8
     - 80.5, 36.1
     - 80.3, 33.6
     - 81.6, 39.2
   * - clock tree
     - 51.1, 10.0
     - 55.3, 10.3
     - 59.0, 10.2
     - 53.0, 9.9
   * - global route
     - 34.4, 12.5
     - 36.7, 11.3
     - 42.3, 11.2
     - 45.8, 11.2
   * - routed
     - 42.4, 10.5
     - 25.1, 10.9
     - 28.5, 6.9
     - 36.8, 10.8
   * - final
     - 42.0, 10.5
     - 24.7, 10.9
     - 28.0, 6.9
     - 36.5, 10.9
   * - final, OpenRCX setup
     - 52.0
     - 34.6
     - 38.3
     - 46.1

On run 2 the check passes with the committed table::

    table    estimate      |delay|% bias%   cap%    est pF    ext pF  est WNS  ext WNS
    table    placement       15.9    -6.6    -2.8     39.77     40.93     37.6     38.3
    table    global_route     8.3    +4.1    +0.0     40.93     40.93     41.6     38.3
    RC_CORRELATION PASS wire_delay_error=8.3% total_capacitance_error=+0.0% paths=500 outside_band=0

The estimate's worst setup slack after global routing is 3.3 ps above the extracted one, where the kit's values put it
14.7 ps below (23.6 against 38.3 ps). Run 3 passes as well, at 8.6% and -0.2%, with the estimate 1.3 ps below the
extracted slack of 46.1 ps. With the kit's values the flow repaired against their pessimism after global routing, so
run 0 ends with more extracted setup slack (52.0 ps) than runs 2 and 3 (38.3 and 46.1 ps) at the same area (15,743
against 15,763 um2 on run 2). With the table, the global-route margin of 20 ps is all that the flow keeps for routing.

On run 1 ``make clock_skew rc_correlation stage_margins`` gave a skew of 28.3 ps (pass) and stage margin losses of
41.3, 18.0 and -28.2 ps against 60, 40 and 20 ps (pass), and the correlation check rejected the skew check's SPEF for
its 1.0 ohm a via.

Layers of the detailed route
----------------------------

The bounded table read 8.3% and 8.6% on the two layouts built with it, but 14.3% on the layout with the denser upper
mesh (``power_grid_trial.rst``), so a third attempt compared the estimate with the routed design net by net. It used
the arcs of the 500 worst paths of three layouts of the same RTL: run base 3 (the final 2 layout built again, with
equal figures), run mesh 1 (the 10 um mesh) and run mesh 2 (the same with a placement seed of 2).

Short nets are estimated high. On base 3, arcs on nets under 2 um are 64% of the arcs and 12% of the wire delay, and
their estimated driver to load resistance is 11% to 12% above the extracted one. On two-pin nets of that length with
pins on M1 alone the estimate has 4.15 vias against 3.84 in the routed design, and 25.5 ohm of wire against 20.8 ohm.
The 188 cell pins of the kit that also have an M2 shape (the XOR, full adder and AO332 inputs among them) are reached
on M2 by the router and through an M1 via stack in the estimate, which adds up to two vias to each of them. This error
is smaller than it looks on paths, because it is mostly vias and pins, and making the short arcs exact would bring the
median only from 8.3% to 6.9%.

Long nets decide the figure. Arcs on nets of 10 um and more carry 70% of the wire delay, and their error is set by
the resistance from driver to load (correlation 0.71 on base 3 and 0.80 on mesh 1), not by capacitance (0.11). With
these arcs made exact the median falls to 2.3% on both layouts. The layers differ: on mesh 1 the quarter of long arcs
that the estimate puts highest has 41% of its global route on M3 where the routed design has 19%, with the rest moved
to M5 to M7, and the quarter it puts lowest has 21% on M7 where the routed design has 8%. The guides that the flow's
global route stage wrote give the same layers as a new global route, so the router moves these nets after the flow
has timed them. Its timing-driven mode promotes the long nets of the worst paths to other layers, which the flow's
estimate cannot foresee and which no per-layer value can follow.

.. list-table:: Median path wire delay error and total capacitance error of the global-route estimate, committed table
   :header-rows: 1

   * - Estimate or flow setting
     - Base 3
     - Mesh 1
   * - new global route of the routed placement, as before
     - 8.3%, +0.0%
     - 14.3%, -0.3%
   * - with the detailed router's pin access computed first
     - 8.3%, +0.0%
     -
   * - kit's extraction rules in the estimate instead of the table
     - 11.2%, +6.2%
     -
   * - estimate to gcell centers
     - 10.2%, +15.1%
     -
   * - layer adjustments of 0.3, 0.2 and 0.1
     - 9.3%, +0.1%
     -
   * - global route without timing
     -
     - 12.9%, -0.1%
   * - Steiner trees of minimum length (routing alpha 0)
     -
     - 10.9%, -0.2%
   * - the flow's own guides
     - 9.8%, +0.1%
     - 11.1%, -0.3%
   * - the flow's own guides, detailed route without its timing mode
     - 9.2%, -0.8% (run base 4)
     - 7.3%, -1.1% (run mesh 3)

The correlation now reads the guides that the global route stage wrote, which are the routes that the flow timed
last before detailed routing, since the netlist does not change after that stage. The detailed router keeps to their
layers (``DETAILED_ROUTE_ARGS`` in ``tools/tools.mk``). This costs setup slack, which the flow gave away to the
router's own repair: the flow's routed slack fell from 40.7 to 30.5 ps on mesh 1 and from 33.2 to 20.7 ps with seed
2, and OpenRCX extraction timed in the layout tool reads 41.3 and 31.3 ps against 50.6 and 43.0 ps. The global route
stage now loses 7 to 11 ps to the routed design, which its 20 ps margin covers (``stage_margins.rst``).

The table was then fitted jointly on runs base 4, mesh 3 and mesh 4, which are built with the router held to the
guides' layers. ``rc_fit.py --layout`` measures each layout with the kit's values, widens each capacitance band to
the farthest routed value of the three, fits the capacitances to the net totals of all three, and searches the
resistances for the smallest worst median of the three. Run final 3 was built afterwards with the fitted table, so
the fit did not use it.

.. list-table:: Median path wire delay error and total capacitance error, the flow's own guides
   :header-rows: 1

   * - Table
     - Base 4
     - Mesh 3
     - Mesh 4
     - Final 3
   * - kit
     - 11.3%, +13.6%
     - 12.0%, +13.2%
     - 9.9%, +12.5%
     -
   * - fitted on run 1 (the earlier table)
     - 9.2%, -0.8%
     - 7.3%, -1.1%
     - 8.5%, -1.4%
     -
   * - fitted jointly, committed
     - 9.4%, +0.3%
     - 7.2%, -0.1%
     - 7.5%, -0.4%
     - 7.4%, -0.1%

.. list-table:: The joint table in kohm/um and fF/um, with the bands that it states
   :header-rows: 1

   * - Layer
     - R band
     - Fitted R
     - C band
     - Fitted C
   * - M2
     - 0.0297 to 0.0462
     - 0.0347
     - 0.120 to 0.185
     - 0.125
   * - M3
     - 0.0313 to 0.0363
     - 0.0363
     - 0.154 to 0.174
     - 0.161
   * - M4
     - 0.0180 to 0.0203
     - 0.0185
     - 0.128 to 0.189
     - 0.134
   * - M5
     - 0.0190 to 0.0193
     - 0.0193
     - 0.165 to 0.172
     - 0.172
   * - M6
     - 0.0119 to 0.0119
     - 0.0119
     - 0.097 to 0.176
     - 0.142
   * - M7
     - 0.0125 to 0.0125
     - 0.0125
     - 0.147 to 0.194
     - 0.156

The ``set_wire_rc`` values are 0.0388 kohm/um and 0.156 fF/um for signal nets and 0.0272 kohm/um and 0.138 fF/um for
clock nets. The joint table is no better than the earlier one on the worst of the three layouts (9.4% against 9.2% on
base 4) and better on the other two. Base 4, the sparse mesh, is the closest to the limit, where the fit's own model
of the error gave 8.6%.

Clock skew and stage margins of the earlier layout
--------------------------------------------------

These were measured on the earlier layout with the kit's values, on a SPEF that had the via values.
``scripts/clock_skew.py`` takes the clock arrival at every register of ``core_clk`` and at the eight SRAM clock pins,
at each corner with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Latency
     - SRAM clock pins
     - Skew
   * - slow
     - 8,286
     - 256.3 to 279.8 ps
     - 256.3 to 279.8 ps
     - 23.5 ps
   * - typical
     - 8,286
     - 189.7 to 208.7 ps
     - 191.5 to 208.7 ps
     - 19.0 ps
   * - fast
     - 8,286
     - 148.9 to 173.9 ps
     - 153.0 to 173.9 ps
     - 25.1 ps

At the slow corner both ends are SRAM clock pins (``u_frame_buffer`` and ``u_delay_line[0]``). A routed trial that
hung each SRAM on the leaf net of its nearest flip-flop, without the macro branch of the flow, read 191.3 ps at the
slow corner, with ``u_delay_line[0]`` at 435.3 ps against 331.0 ps for the latest register.

``scripts/stage_margins.py`` times each stage's database as the flow sees it (ideal clocks and placement estimates
after placement, propagated clocks after the tree, the global router's estimate after global routing) with the
platform's RC table and compares it with the extracted routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Loss to routed and extracted (56.0 ps)
     - Margin
   * - placement
     - 81.2 ps
     - 25.2 ps
     - 60 ps
   * - clock tree
     - 57.6 ps
     - 1.6 ps
     - 40 ps
   * - global route
     - 16.9 ps
     - -39.1 ps
     - 20 ps

Bad inputs
----------

``tests/correlation/bad_inputs.py`` runs each check on a spoilt input and passes only when the check fails for that
reason. All eight cases failed their checks as intended on run 1, and the five correlation and platform cases again on
run 2 with the committed table: the extracted capacitance scaled by 1.3 (-23.1%), a missing routed design, the
reference resistance cut to a tenth (rejected for its vias), the table with half its M6 resistance (outside its band,
while the errors alone would pass at 8.6% and +0.1%), a table with another V2 resistance (refused by the platform), a
core clock leaf net with 300 times its resistance (skew 102.6 ps), stage margins of 0 and a platform without the clock
tree margin.

On final 3 the cases ran again with the flow's own guides and the layout tool as the timer. The capacitance case read
-23.2%, the band case was outside its band at 8.4%, and the routed design, via, platform and three stage margin cases
failed as before (``stage_margins.rst``). The clock leaf case did not fail: the first leaf net in the SPEF, which it
spoilt, raised the skew only to 72.3 ps. The case now spoils the leaf net with the largest load, and on final 3 it then
failed the check at 907.4 ps.

Not covered
-----------

The wire delay target holds on the four layouts built with the router held to the guides' layers (7.2% to 9.4%),
with base 4 0.6 points from the limit. On layouts routed in the router's timing mode the same measurement read 8.7%
to 11.1%. The short-net excess (vias at the M2 pin shapes and the pin stubs) is still in the estimate, since no setting
of the flow's estimate changed it. A capacitance band's end comes from the layouts of the fit and moves between them
(M6 0.097 to 0.117 fF/um). Sign-off was run on final 3, and in the earlier pass on the layout of mesh 1, but not on
base 4, mesh 3 and mesh 4. The transport clock and the shift mode were not examined here.
