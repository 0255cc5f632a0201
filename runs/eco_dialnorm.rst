ECO: dialnorm in the status packet
==================================

Release 1.1 carries the frame's ``dialnorm`` in bits 23 to 19 of the status packet. The change was made as an ECO on
the routed database of release 1.0, so that release 1.0's pins, outline, placement and clock tree stand. The RTL,
model, testbench and case changes are one patch, ``eco/dialnorm.patch``, which ``eco/dialnorm.mk`` applies to a copy
of the sources in ``build/dialnorm/tree``. The files of release 1.0 are unchanged, and ``make`` still builds its
database exactly: the release 1.0 layout rebuilt after the ECO stage was added equals the one of the release run byte
for byte (DEF and netlist).

The change
----------

The parser takes ``dialnorm`` from the bit stream information together with ``lfeon`` and passes it into status bits
23 to 19 under the same condition as ``acmod`` and ``lfeon``. In release 1.0 those five status bits were registers
held at zero, because synthesis keeps every register of the RTL. The patched synthesis therefore differs from release
1.0 in ten register inputs only:

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``u_frame_parser.dialnorm[4:0]``
     - new, loaded with ``lfeon`` in state ``S_LFEON``, cleared by the core reset
   * - ``u_frame_parser.st_data[23:19]``
     - next state takes ``dialnorm`` when the frame fields are reported, where it was zero

``scripts/eco_patch.py`` found them by simulating both netlists over 16,384 random values of every register output,
port and macro output. Every other register input of the 8,874 that both netlists share agreed in all of them. The
sign-off's equivalence check then proved all 8,879 registers of the patched layout equal to the resynthesized netlist.

The patch
---------

For each changed register the script takes the fan-in cone from the resynthesized netlist and stops wherever a routed
net of release 1.0 computes the same function or its complement. Of the cone's nets, 15 are routed nets reused as they
are (6 of them through a new inverter), and the rest are copied:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - ``SDFHx1`` scan flip-flops (``dialnorm[4:0]``)
     - 5
   * - ``AO32x1``, next state of ``dialnorm`` and ``st_data[23:19]``
     - 10
   * - ``INVx1``
     - 12
   * - ``AND2x2``, load condition of ``dialnorm``
     - 1
   * - removed: ``NOR2x1`` that held ``st_data[23:19]`` at zero
     - 5

``flow/eco.tcl`` reads release 1.0's ``6_final.odb``, removes the fill, creates the cells and reconnects the five
register inputs, and sweeps the five gates that then drive nothing. Each new cell starts at the middle of the placed
drivers of its inputs and loads of its outputs, and the legalizer places it in free sites with every existing cell
locked. Each new flip-flop takes the clock leaf and the scan enable of the nearest flip-flop behind the parser's
clock gate and joins the scan chain just ahead of it, so chain 2 grows from 1,183 to 1,188 flip-flops. The 51 nets
whose pins changed (28 new ones and 23 that gained or lost a pin) lose their wires, and the incremental global route and
the detailed router route them again. The detailed router cleared its 19 first-pass violations in three more passes,
in about a second, and moved the wires of 10 neighbouring nets on the way. With the five nets of the swept gates, the
sign-off counts 66 nets rerouted. The stage ends with fill and writes the database, DEF, netlist and guides of
release 1.1.

Figures against their goals
---------------------------

The goals in ``signoff/audio_decoder_dialnorm.toml`` were set from the change before the first sign-off run: ten
register bits, five of them new, each with a cone of at most three gates ahead of it, a few gates shared, and one gate
swept for each of the five old bits.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``)
     - Goal
     - ECO 1
     - ECO 2 (release 1.1)
   * - cells added
     - 40 or fewer
     - 28
     - 28
   * - cells removed
     - 5 or fewer
     - 5
     - 5
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     -
     - 0
     - 0
   * - nets rerouted
     - 120 or fewer
     - 66
     - 66
   * - wire added
     -
     - 1,241 um
     - 933 um

Items of the report of the sign-off of release 1.1 with the release bars:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 5 changes
            note: clock_tree: frozen.except allows 5 changes
    PASS  goals        6 of 6 items passed
            pass cells_added: 28 (at most 40)
            pass cells_removed: 5 (at most 5)
            pass cells_moved: 0 (at most 0)
            pass nets_rerouted: 66 (at most 120)
    PASS  equiv        6 of 6 items passed
            pass registers: 8879 of 8879 registers' next states proved equal to the synthesised netlist

ECO 1 started each new cell at the middle of every pin on the nets that it touches. A reused net's other loads then
pulled the cells toward the middle of nets that reach across the die, and the five next-state gates of the status bits
stood about 50 um from their registers. ECO 2 takes only the drivers of a cell's inputs and the loads of its outputs.
The status registers lie about 75 um from ``final_frame_fields`` and the new ``dialnorm`` registers, so the five
next-state nets still run 47 to 50 um. The frozen check passes with the five swept gates and the five new clock sinks
listed under ``except``: ports, pins, pin order, outline and the placement of every other cell are those of release
1.0.

Timing, IR drop and power
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
   * - setup slack, worst of every mode and corner (func at SS)
     - +36.6 ps
     - +36.6 ps
   * - hold slack, worst of every mode and corner (FF)
     - +10.9 ps
     - +11.0 ps
   * - IR drop VDD, VSS
     - 1.54%, 1.26%
     - 1.54%, 1.26%
   * - power on the workload
     - 46.01 mW
     - 46.01 mW
   * - standard-cell area
     - 6,990.2 um2
     - 6,993.3 um2
   * - wire length
     - 272,912 um
     - 273,845 um
   * - timed endpoints
     - 36,956
     - 36,976

The worst paths of the block are those of release 1.0 (``closure.rst``). The paths through the new cells, timed by the
ECO stage on its own extraction, are:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Slack
     - Path
   * - setup
     - SS
     - +170.8 ps
     - ``u_frame_parser.channel[0]`` through the load condition into ``dialnorm[3]``
   * - setup
     - FF
     - +617.3 ps
     - the same path
   * - hold
     - SS
     - +59.2 ps
     - ``u_frame_parser.state[1]`` into ``dialnorm[0]``
   * - hold
     - FF
     - +22.7 ps
     - scan hop from ``u_frame_parser.blksw[2]`` into ``dialnorm[1]``

The worst setup and hold paths of the whole block do not pass through the new cells. Setup stays at +36.6 ps on the
radix-4 butterfly sum of the inverse transform, and hold is +11.0 ps on the same scan hop into the dequantizer as in
release 1.0, 0.03 ps more.

Not run
-------

No functional ECO tool computed the patch; the cones come from the resynthesized netlist, and the random simulation
that chose the reused nets is no proof by itself. The sign-off's equivalence check is the proof. No spare cells were
placed in release 1.0, so the patch takes free sites, which the fill had taken before. Antenna rules are not judged,
because the kit has none.
