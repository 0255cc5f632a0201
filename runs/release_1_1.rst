Release 1.1
===========

Release 1.1 is commit 47c7712, built as a new user builds it: a fresh clone of the repository, ``build`` a link to a
new empty folder, and only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` in the environment. The commands are
the README's, each run once, with the thread counts that the Makefile pins (synthesis 4, layout 8, target checks 4).
``make signoff`` builds release 1.0 to GDS, then the patched copy of the sources, its synthesis, the ECO on the routed
release 1.0 database and its GDS, and runs the whole sign-off and the own target checks on both layouts.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -k signoff``
     - 92 min 57 s
     - release 1.0: ``SIGNOFF PASS audio_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; release 1.1: ``SIGNOFF PASS audio_decoder_dialnorm: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``make views_check`` (views of release 1.1 and their check)
     - 3 min 31 s
     - ``VIEWS PASS 0 of 78 checks failed``, and the five spoilt view sets rejected
   * - ``make four_state reset_domains clock_gates`` (release 1.0 sources)
     - 41 s
     - ``FOUR_STATE PASS``, ``RESET_DOMAINS PASS``, ``CLOCK_GATES PASS``, the last two with their bad inputs
       rejected
   * - ``signoff run signoff/audio_decoder_dialnorm.toml --release --out build/dialnorm/release``
     - 30 min 8 s
     - ``SIGNOFF PASS audio_decoder_dialnorm: 30 passed; not applicable: antenna, rebuilt, levels, faults``

Target checks
-------------

Every own target passed on both layouts. Release 1.0 gave the figures of its own release run to the last digit, and
its sign-off's record check passed 22 of 22. Release 1.1:

::

    SLVT_SHARE PASS 0.00% (0 of 46656)
    CLOCK_SKEW PASS skew=28.1ps limit=80ps corner=fast latency=146.1-174.2ps
    RC_CORRELATION PASS wire_delay_error=8.2% total_capacitance_error=-0.1% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=44.4/60 cts=13.6/40 global_route=10.7/20
    IDLE_POWER PASS 8.79% idle 1.2021 mW busy 13.6825 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 8875 flops, 7 chains inverted
    FOUR_STATE PASS: 0 faults in 186305 samples over 2482 core cycles, 513 beats sent, status 0x20
    CLOCK_GATES PASS
    VIEWS PASS 0 of 78 checks failed

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func at SS
     - +36.6 ps
     - +36.6 ps
   * - hold slack at FF
     - +10.9 ps
     - +11.0 ps
   * - VDD and VSS drop
     - 1.54%, 1.26%
     - 1.54%, 1.26%
   * - cell area, placed cells
     - 6,990.1 um2, 46,633
     - 6,993.3 um2, 46,656
   * - scan flip-flops, chain 2
     - 8,870, 1,183
     - 8,875, 1,188
   * - power at sign-off
     - 46.01 mW
     - 46.01 mW
   * - wire length
     - 272,912 um
     - 273,845 um
   * - wire delay error, total capacitance
     - 7.4%, -0.1%
     - 8.2%, -0.1%
   * - stage losses (place, clock tree, global route)
     - 44.4, 13.6, 10.7 ps
     - 44.4, 13.6, 10.7 ps
   * - core-clock skew
     - 27.9 ps
     - 28.1 ps
   * - idle over sustained-decode power
     - 8.79%
     - 8.79%

The sign-off's figures of release 1.1 equal those of run ECO 2 (``runs/signoff.csv``), and its record check passed
22 of 22, so the flow and the ECO repeated exactly at the pinned thread counts. The wire delay error of release 1.1 is
measured with the guides that the ECO's incremental global route wrote, where release 1.0's comes from the flow's own
global route; the cause of the 0.8 points between them was not looked into.

Release bars
------------

The run with ``--release`` passed the same 30 checks as the ordinary run of release 1.1, with the same verdict line and
the same notes, so the release bars found nothing that the ordinary run had not. Nothing is open: ``signoff/pending``
is empty and the project lists no faults of its own. The frozen check passed with the five swept gates and the five
new clock sinks as its only exceptions, and the ECO's goals held (28 cells added, 5 removed, 0 moved, 66 nets
rerouted).

One mutant of the sign-off's draw survives the bench, as it did in release 1.0: the parser's clock gate with its test
enable inverted (survivor 13). It keeps the parser's clock running and changes nothing at the ports, and the bench sees
only the ports. The clock gate check, whose monitor compares every gated clock with its enable and which rejects a gate
with an inverted test enable, passed on the sources of both releases. Release 1.0's record called its mutant check
free of survivors, which was wrong: the same mutant survived there too.

Notes of the run that bound the result: the macros are black boxes with typical views, so their paths, power and the
drop are estimates; one set of RC rules serves the slow and the fast corner; the equivalence check against the RTL
compares with ``scan_en`` low, leaves the scan outputs out, and rests 303 of its 27,380 compare points on 20,000
random cycles; the activity for power comes from a simulation without cell delays, so glitch power is left out.

Not run
-------

Hold at a chip top was not timed, since there is no top. The antenna check is not applicable, because the ASAP7
technology file has no antenna rules, and the kit has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins without extracting devices. The SRAMs are black boxes with typical timing views only, so paths through
them, the skew at their clock pins, the macros' arcs in the timing models and the IR drop are estimates. The reset
domain check ran on the sources of release 1.0 only; the patch adds no reset and no register of another domain.
