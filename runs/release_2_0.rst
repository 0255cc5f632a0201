Release 2.0
===========

Release 2.0 is commit 1033e8a, built as a new user builds it: a fresh clone of the repository, ``build`` a link to a
new empty folder, and only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` in the environment. The commands are
the README's, each run once, with the thread counts that the Makefile pins (synthesis 4, layout 8, target checks 4).
``make signoff`` builds release 1.0 to GDS, the ECO of release 1.1 and the 1 GHz grade to GDS, and runs the whole
sign-off and the own target checks on all three layouts. The grade's sign-off with the release bars reads only files,
so it started as soon as the grade's layout was built and ran beside the rest of ``make signoff``; the two sign-offs
shared the machine's 15 cores, which slowed both.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -k signoff``
     - 160 min 22 s
     - release 1.0: ``SIGNOFF PASS audio_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults``; release 1.1: ``SIGNOFF PASS audio_decoder_dialnorm: 30 passed; not applicable: antenna, rebuilt,
       levels, faults``; release 2.0: ``SIGNOFF PASS audio_decoder_1ghz: 30 passed; not applicable: antenna, rebuilt,
       levels, faults``
   * - ``signoff run signoff/audio_decoder_1ghz.toml --release --out build/grade_1ghz/release``, started 95 min in
     - 47 min 18 s
     - ``SIGNOFF PASS audio_decoder_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``make views_1ghz_check`` (views of release 2.0 and their check)
     - 2 min 30 s
     - ``VIEWS FAIL 3 of 78 checks failed``, the three hold arcs of ``s_axis_tvalid``; make stopped there, so the check
       on spoilt views did not run for the grade
   * - ``make views_check`` (views of release 1.1 and their check)
     - 3 min 22 s
     - ``VIEWS PASS 0 of 78 checks failed``, and the five spoilt view sets rejected
   * - ``make four_state reset_domains clock_gates`` (release 1.0 sources)
     - 37 s
     - ``FOUR_STATE PASS``, ``RESET_DOMAINS PASS``, ``CLOCK_GATES PASS``, the last two with their bad inputs
       rejected

Target checks
-------------

Every own target passed on all three layouts. Releases 1.0 and 1.1 gave the figures of their own release runs, and
their sign-offs' record checks passed. The grade:

::

    SLVT_SHARE PASS 6.86% (3365 of 49045)
    leakage at the typical corner: R 5.40 uW, L 13.82 uW, SL 39.59 uW
    CLOCK_SKEW PASS skew=31.8ps limit=80ps corner=fast latency=146.7-178.5ps
    RC_CORRELATION PASS wire_delay_error=7.0% total_capacitance_error=-1.8% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=53.5/60 cts=13.9/40 global_route=8.6/20
    IDLE_POWER PASS 8.44% idle 1.3538 mW busy 16.0422 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 8875 flops, 1 chains inverted
    FOUR_STATE PASS: 0 faults in 186305 samples over 2482 core cycles, 513 beats sent, status 0x20
    CLOCK_GATES PASS
    VIEWS FAIL 3 of 78 checks failed

The grade's layout is the one of run grade 3 byte for byte (DEF and picture), and so are its figures.

Release 2.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (900 MHz)
     - Release 2.0 (1 GHz)
   * - setup slack, func at SS
     - +36.6 ps
     - +36.1 ps
   * - hold slack at FF
     - +11.0 ps
     - +12.6 ps
   * - VDD and VSS drop
     - 1.54%, 1.26%
     - 1.69%, 1.37%
   * - cell area, placed cells
     - 6,993.3 um2, 46,656
     - 7,142.6 um2, 49,045
   * - SLVT cells
     - 0
     - 3,365 (6.86%)
   * - power at sign-off, workload window at TT
     - 46.01 mW
     - 50.55 mW
   * - idle over sustained-decode power
     - 8.79% (1.20 of 13.68 mW)
     - 8.44% (1.35 of 16.04 mW)
   * - wire length
     - 273,845 um
     - 280,586 um
   * - wire delay error, total capacitance
     - 8.2%, -0.1%
     - 7.0%, -1.8%
   * - stage losses (place, clock tree, global route)
     - 44.4, 13.6, 10.7 ps
     - 53.5, 13.9, 8.6 ps
   * - core-clock skew
     - 28.1 ps
     - 31.8 ps
   * - block cycles x lanes
     - 1,056 x 2
     - 1,058 x 2

The grade's sign-off figures equal those of run grade 3 (``runs/signoff.csv``), and its record check passed 22 of 22.
In the bench the grade takes two more core cycles a block than release 1.1, with the same 4.0 ns transport clock; the
cause was not traced. Its frozen check passed 4 of 4: ports, pins, pin order and outline equal release 1.1's
routed layout.

Release bars
------------

The grade's run with ``--release`` passed the same 30 checks as the ordinary run, with the same verdict line:
``SIGNOFF PASS audio_decoder_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults``. No row of
``signoff/pending`` names a check of the sign-off; the one row there is the project's own, the views check of the
grade, whose three pessimistic hold arcs are described in ``runs/grade_1ghz.rst``.

One mutant of the sign-off's draw survives the bench, as in release 1.1, since the RTL is the same: the parser's clock
gate with its test enable inverted (survivor 13). The clock gate check, which rejects such a gate, passed on release
1.1's sources in this run.

Notes of the run that bound the result: the macros are black boxes with typical views, so their paths, power and the
drop are estimates; one set of RC rules serves the slow and the fast corner; the equivalence check compares with
``scan_en`` low and leaves the scan outputs out; the activity for power comes from a simulation without cell delays,
so glitch power is left out.

Not run
-------

Hold at a chip top was not timed, since there is no top. The antenna check is not applicable, because the ASAP7
technology file has no antenna rules, and the kit has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins without extracting devices. The SRAMs are black boxes with typical timing views only, so paths through
them, the skew at their clock pins, the macros' arcs in the timing models and the IR drop are estimates. The reset
domain check ran on the sources of release 1.0 only; the grade adds no reset and no register to release 1.1's
sources. The views of release 1.0 were not built in this run, and the grade's views check stopped before its spoilt views.
