ECO: held dialnorm code from spare cells
========================================

Release 1.3 reports, for a frame whose ``dialnorm`` is the reserved code 0, the last nonzero ``dialnorm`` of its
service (31 before any). It is made as a metal-only ECO on the routed layout of release 1.2: every base layer, the
clock tree and the power mesh of release 1.2 stay as they are, and the logic is built from its spare cells and new
metal. The RTL, model, testbench and case changes are ``eco/dialnorm_hold.patch``, which ``eco/dialnorm_hold.mk``
applies after release 1.1's patch to a copy of the sources in ``build/dialnorm_hold/tree``. The specification
(section Held dialnorm code) gives the method, and this record the runs that decided it.

The change
----------

The patched synthesis differs from release 1.2's netlist in 15 register inputs:

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``u_frame_parser.held_dialnorm_main[4:0]``, ``held_dialnorm_associated[4:0]``
     - new, set to 31 by the core reset, loaded with ``dialnorm`` while ``final_frame_fields`` is set and the code is
       nonzero, for the frame's service
   * - ``u_frame_parser.st_data[23:19]``
     - next state takes ``status_dialnorm`` where it took ``dialnorm``

Mapping onto the spares
-----------------------

``make`` writes the mapping record to ``build/dialnorm_hold/mapping.rst`` before the layout stage. For the mapping
taken (synthesis 0, no master left out, run hold 13):

.. list-table::
   :header-rows: 1

   * - Kind
     - Needed
     - Free spares
     - Free within 20 um of the cone's registers
   * - ``SDFHx1`` on the frame parser's gate
     - 10
     - 13
     - 1
   * - ``AO32x1``
     - 21
     - 171
     - 15
   * - ``INVx1``
     - 19
     - 228
     - 20
   * - ``OAI22x1``
     - 10
     - 57
     - 5
   * - ``AND2x2``
     - 8
     - 57
     - 5
   * - ``NOR2x1``
     - 7
     - 57
     - 5
   * - ``AO21x1``
     - 4
     - 57
     - 5
   * - ``NAND2x1``
     - 3
     - 57
     - 5
   * - ``BUFx2`` (slew)
     - 8
     - 57
     - not counted

The cone does not fit the reach bound. The frame parser's gate carries 13 spare flip-flops (clusters 10, 12, 16, 19,
23, 25 twice, 27, 29, 30, 36, 42 and 55), and only one of them lies within 20 um of the registers that the cone reads
and writes. Ten are needed, so seven of the registers land 40 to 90 um from their sources. Five of the six gate kinds
that the cone takes have fewer free spares within 20 um than it needs. The longest new connections are the two of 115.8 um between
``spare_12_flop_1`` and ``spare_40_oai22_0``, its own next-state gate, and 182 of the 227 new connections are longer
than 20 um. Timing closes
anyway, because the paths through the new logic start at registers of the parser and have most of the period left:
the bound of the specification assumed a fix that ends at a register of the parser's worst paths.

Runs
----

Each run is the whole ECO from the patch to the read-back layout, about two minutes. Slack is the layout tool's at the
slow corner on extracted wires, before sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Cause of the worst path, or the finding
   * - hold 1
     - cone mapped for area, status register inputs reconnected whole
     - -213.9
     - ``dialnorm != 0`` as a chain of five AND2; an x1 inverter into five AO21 up to 112 um apart (275 ps); the status strobe net gained loads
   * - hold 2
     - masters priced by their free spares near the cone
     - -222.0
     - the mapping taken by the count of connections over 20 um held 25 AO21, one a cluster, spread over the die
   * - hold 3
     - one leg of each status gate rewired
     - not timed
     - a reused net lay after a rewired gate, so 5 gate loops; nets after a rewired gate are no longer reused
   * - hold 4
     - as hold 3 without the loops
     - -297.9
     - the update enable decoded from the parser's state, sent through an x1 inverter across the die (296 ps)
   * - hold 5
     - held codes load on ``final_frame_fields`` instead of the status strobe (RTL)
     - -556.9
     - 93 spares in chains of NAND2, NOR2 and OAI22, again taken by the count of far connections
   * - hold 6
     - mapping taken by its longest chain of wire; held nets next to the router's violations released
     - -424.2
     - 3 end-of-line violations on M2 after 30 rounds, cleared by routing the 35 held nets within 1 um again; the rewired status leg repeated the strobe
   * - hold 7
     - a rewire that repeats another leg is refused; the leg derived with the other legs held at constants
     - -215.5
     - the reset synchronizer's output net reused for the new registers, so ``m_axis_tvalid`` late through the reset tree
   * - hold 8
     - new registers' cones reuse nets near their unit
     - -235.4
     - eleven levels of AO32 and inverters from ``dialnorm[3]`` to ``st_data[21]``
   * - hold 9
     - cone mapped for delay
     - +42.4
     - equivalence failed on ``st_data[19]``: the status leg derived by constants was checked on random values, of which about 2 in 16,384 hit the strobe with ``dialnorm`` 0
   * - hold 10
     - ``status_dialnorm`` kept as a net in the RTL and taken up at the status gate's data leg
     - +42.4
     - sign-off: 12 input pins over the 0.32 ns slew limit at SS, on two nets that x1 spares drove into loads 172 and 178 um apart
   * - hold 11
     - nets with loads more than 150 um apart drive them through a spare ``BUFx2``
     - +42.4
     - 9 buffers, worst slew 300.2 ps at SS in the flow; whole sign-off passed
   * - hold 12
     - places and lengths in whole nanometres
     - +42.4
     - the first release run, under the system's Python 3.13, mapped the cone otherwise than Python 3.11 (longest
       connection 126.4 um against 94.1), since their float sums differ in the last bits and the greedy assignment
       broke ties by them; in whole nanometres both give one mapping, in which one connection of 115.8 um gave 370.8
       ps of slew at ``spare_12_flop_1/D``
   * - hold 13
     - a single connection over 100 um gets a buffer too; buffers stand halfway between the driver and the middle of
       its loads
     - +42.4
     - 8 buffers, worst slew 278.6 ps at SS in the flow, 160 nets routed again; the release

The derivation by constants of run hold 7 was taken out of the flow. In run hold 10 the leg check first counted the
rewired leg itself among the other legs, so it refused the kept net and the status inputs were reconnected whole (+1.0
ps); the check now leaves that leg out. A rewire now takes only a net of the
resynthesized netlist that computes the leg's new function as it stands, and only where the rewired gate feeds the
register alone.

Frozen figures and changed layers
---------------------------------

The sign-off's frozen check compares the layout with release 1.2's routed DEF. Every item passed with no change:
ports, clock tree, base layers (the same cells in the same places, fill included), pins, pin order, outline and the
layers V7, M8, V8 and M9. The goals read 0 cells added, removed, resized or moved and 160 nets rerouted, against 171
at most. The router drew the 160 nets on M2 to M7 and its vias land on the cells' M1 pins, so the masks that change
are M1 (via landings), V1 to V6 and M2 to M7. Nets whose connections did not change keep their wires to the
nanometre, since the routing session held them as special wiring.

Timing against release 1.2
--------------------------

The sign-off figures are those of the release 1.3 run (``runs/release_1_3.rst``), release 1.2's those of its release
run. The worst paths of the block lie outside the new logic, so the worst setup path is the same as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, func at SS, TT and FF
     - +52.1 ps at SS
     - +52.1, +251.1, +316.6 ps
   * - hold slack, func at SS, TT and FF
     - +3.4 ps at FF
     - +34.7, +18.3, +4.1 ps
   * - core-clock skew at the worst corner (target check)
     - 24.4 ps (FF)
     - 26.1 ps (SS)
   * - power at sign-off, TT
     - 45.82 mW
     - 45.82 mW
   * - idle over busy power
     - 8.65%
     - 8.65%
   * - VDD and VSS drop
     - 1.53%, 1.25%
     - 1.53%, 1.25%
   * - wire length
     - 265,543 um
     - 270,154 um

Through the new logic, the layout tool on its own extraction gives +56.0 ps of setup at SS (``dialnorm[4]`` to
``spare_23_flop_0``, the D input of ``held_dialnorm_main[4]``) and +23.9 ps of hold at FF (``window_word[2][3]`` to
``spare_10_flop_1``, a scan hop into a new register). The worst slew of the new nets is 278.6 ps at SS, against the
limit of 320 ps (``spare_40_ao21_0/A2``).

Not run
-------

No mutant of the sign-off's draw falls in the new logic, and none was drawn for it. The test of a core reset that
clears a held code other than 31 is missing from the bench. The reach of the free spares, 54.4 um after this change,
is reported and not judged, so a second fix near the parser would first need more spares there.

