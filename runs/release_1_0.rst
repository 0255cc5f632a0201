Release 1.0
===========

Release 1.0 is commit d0ee4ad, built as a new user builds it: a fresh clone of the repository, ``build`` a link to a
new empty folder, and only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` in the environment. The commands are
the README's, each run once, with the thread counts that the Makefile pins (synthesis 4, layout 8, target checks 4).

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -k signoff`` (layout to GDS, whole sign-off, target checks)
     - 44 min 14 s
     - ``SIGNOFF PASS audio_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``make views_check`` (hand-off views and their check)
     - 2 min 8 s
     - ``VIEWS PASS 0 of 78 checks failed``, and the five spoilt view sets rejected
   * - ``make four_state reset_domains clock_gates``
     - 31 s
     - ``FOUR_STATE PASS``, ``RESET_DOMAINS PASS``, ``CLOCK_GATES PASS``, the last two with their bad inputs rejected
       (the four-state check's bad input runs in CI)
   * - ``signoff run signoff/audio_decoder.toml --release --out build/audio_decoder/release``
     - 24 min 15 s
     - ``SIGNOFF PASS audio_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

In the first 8.5 minutes a CI run of the same commit (``.ci/run`` on its own clean clone, 511 s, passed) shared the
machine's 15 cores, so the wall times of the layout and the first checks are longer than on an idle machine.

Target checks
-------------

Every own target passed on the release layout:

::

    SLVT_SHARE PASS 0.00% (0 of 46633)
    CLOCK_SKEW PASS skew=27.9ps limit=80ps corner=fast latency=146.1-174.0ps
    RC_CORRELATION PASS wire_delay_error=7.4% total_capacitance_error=-0.1% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=44.4/60 cts=13.6/40 global_route=10.7/20
    IDLE_POWER PASS 8.79% idle 1.2020 mW busy 13.6754 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 8870 flops, 8 chains inverted
    VIEWS PASS 0 of 78 checks failed
    FOUR_STATE PASS: 0 faults in 186305 samples over 2482 core cycles, 513 beats sent, status 0x20
    RESET_DOMAINS PASS 2592 register pins and outputs reached, each in its reset's own domain
    CLOCK_GATES PASS

The sign-off's own figures equal those of run final 3 (``runs/signoff.csv``) in every one of its 107 figures but the
wall time of its RTL simulation, and its record check passed 22 of 22. The flow repeated exactly at the pinned thread
counts, so the layout of the release is the layout of run final 3, and the records of that run apply to it
(``closure.rst``).

.. list-table:: Release against run final 3
   :header-rows: 1

   * - Figure
     - Run final 3
     - Release 1.0
   * - setup slack, func at SS
     - +36.6 ps
     - +36.6 ps
   * - hold slack at FF
     - +10.9 ps
     - +10.9 ps
   * - VDD and VSS drop
     - 1.54%, 1.26%
     - 1.54%, 1.26%
   * - cell area, placed cells
     - 6,990.1 um2, 46,633
     - 6,990.1 um2, 46,633
   * - power at sign-off
     - 46.0 mW
     - 46.0 mW
   * - wire delay error, total capacitance
     - 7.4%, -0.1%
     - 7.4%, -0.1%
   * - stage losses (place, clock tree, global route)
     - 44.4, 13.6, 10.7 ps
     - 44.4, 13.6, 10.7 ps
   * - core-clock skew
     - 27.9 ps
     - 27.9 ps
   * - idle over sustained-decode power
     - 8.79%
     - 8.79%

Worst paths
-----------

The worst setup path is the radix-4 butterfly sum of ``u_inverse_transform`` into ``operand_imaginary[11]`` at
+36.6 ps (func, SS), and the worst hold path is the scan hop into ``u_mantissa_dequantizer.fill_queue[33]`` at
+10.9 ps (FF). ``closure.rst`` lists the five worst of each.

Release bars
------------

The run with ``--release`` passed the same 29 checks as the ordinary run, with the same verdict line and the same notes,
so the release bars found nothing that the ordinary run had not. Nothing is open: ``signoff/pending`` is empty and the
project lists no faults of its own. One mutant of the draw survived the bench (29 of 30 caught): the parser's clock
gate with its test enable inverted, which changes nothing at the ports. The clock gate check is the test that shows it
(``release_1_1.rst``). Every commit after d0ee4ad changes
documents or the clock leaf bad input of ``tests/correlation/bad_inputs.py``, none of them an input of the layout.

Notes of both runs that bound the result: the macros are black boxes with typical views, so their paths, power and the
drop are estimates; one set of RC rules serves the slow and the fast corner; the equivalence check compares with
``scan_en`` low, leaves the scan outputs out, and rests 303 of its 27,365 compare points on 20,000 random cycles; the
activity for power comes from a simulation without cell delays, so glitch power is left out.

Not run
-------

Hold at a chip top was not timed, since there is no top. The antenna check is not applicable, because the ASAP7
technology file has no antenna rules, and the kit has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins without extracting devices. The SRAMs are black boxes with typical timing views only.
