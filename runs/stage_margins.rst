Stage margins measured as the flow sees them
============================================

Each stage of the flow repairs setup to a margin above zero, 60 ps after placement, 40 ps after the clock tree and
20 ps after global routing, written into the platform by ``flow/platform.py``. ``scripts/stage_margins.py`` times
each stage's database as the flow saw it and compares its worst setup slack with the routed design timed on OpenRCX
extraction with the kit's via resistances. The loss of a stage is its slack less the routed one, and its margin must
cover it.

Method
------

Until this pass every stage was timed in OpenROAD, whose global router puts about twice the routed length on M2 and
M3 and a third of it on M7, so the global-route loss read -28.9 ps on final 2. The check now times every stage and the
routed reference in the layout tool that runs the flow, with OpenROAD beside it for comparison, and judges on the
layout tool. Each stage sets the routing layers as the flow does, since the layout tool prices estimated wires by them.
The global-route stage reads the guides that the stage wrote, which are the routes that it timed last. On base 3 the
place and clock tree slacks matched the flow's stage logs to 0.1 ps (80.3 and 59.0 ps), and a new global route of the
same placement read 41.7 ps against 42.3 ps in the log.

Results
-------

.. list-table:: Loss to the routed and extracted design in ps, judged in the layout tool, against the margin
   :header-rows: 1

   * - Stage
     - Margin
     - Base 3
     - Base 4
     - Mesh 3
     - Mesh 4
     - Final 3
   * - placement
     - 60
     - 42.0
     - 47.2
     - 39.0
     - 50.3
     - 44.4
   * - clock tree
     - 40
     - 20.7
     - 25.9
     - 10.3
     - 18.5
     - 13.6
   * - global route
     - 20
     - 3.4
     - 6.8
     - 7.2
     - 11.3
     - 10.7
   * - routed slack
     -
     - 38.3
     - 33.1
     - 41.3
     - 31.3
     - 36.1

Base 3 routes in the router's timing mode, the other runs keep the router to the global route's layers
(``rc_correlation.rst``), which raised the global-route loss from about 1 to 4 ps to 7 to 11 ps. OpenROAD reads
-12.3 to -1.3 ps of global-route loss on the same layouts, because its own route is not the flow's.

Margins kept
------------

No margin is more than twice its loss on every layout, so all three are kept. The global-route margin is more than
twice the loss on base 3, base 4 and mesh 3, and the clock tree margin on mesh 3, mesh 4 and final 3. The global route
stage found no setup violation on any layout (it ended at 42 to 51 ps), so its margin added no cell. The clock tree
stage ended at 49.6 to 59.0 ps, found one endpoint below its margin on final 3 and none on the others, and its setup
repair ended with 0.0% to 0.1% less area. The placement margin is the one that repairs (38 to 52 endpoints below it
on every run), and it covers its loss with 10 to 21 ps to spare. A margin costs area only where a stage ends below
it, so the two margins that seldom bind are kept for RTL or constraint changes that would bring a stage below them.

Bad input
---------

``tests/correlation/bad_inputs.py --cases zero_margins missing_margin margin_below_loss`` failed all three checks as
intended on mesh 3, judged in the layout tool: margins of 0 (``place=39.0/0``), a platform without the clock tree
margin (not measured) and a global-route margin 1 ps below its measured loss (``global_route=7.2/6.2``).

Not covered
-----------

The routed reference is OpenRCX extraction timed in the layout tool. The flow's own extraction after routing reads
about 10 ps less on every layout (28.0 against 38.3 ps on base 3), and against it every loss would be about 10 ps
larger. Hold margins are not part of this check.
