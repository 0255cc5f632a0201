Release 1.2
===========

Release 1.2 is commit 49e87a7, built as a new user builds it: a fresh clone of the repository, ``build`` a link to a
new empty folder, and only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` in the environment. The commands are
the README's, each run once, with the thread counts that the Makefile pins (synthesis 4, layout 8, target checks 4).
``make -j2 -k signoff`` builds releases 1.0, 1.1 (the ECO), 2.0 and 1.2 to GDS, compares the first three with
``runs/release_checksums.sha256``, and signs off releases 1.2 and 2.0 under the release bars, each followed by its
target checks and, for release 1.2, the spare check. The two sign-offs ran side by side on the machine's 15 cores.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -j2 -k signoff``
     - 73 min 12 s
     - release 1.2: ``SIGNOFF PASS audio_decoder_spares: 30 passed; not applicable: antenna, rebuilt, levels,
       faults`` under the release bars; release 2.0: ``SIGNOFF PASS audio_decoder_1ghz: 30 passed; not applicable:
       antenna, rebuilt, levels, faults`` under the release bars; the netlists, DEFs and GDS of releases 1.0, 1.1
       and 2.0 equal to their checksums, 12 of 12
   * - ``make views_1_2_check`` (views of release 1.2 and their check)
     - 2 min 9 s
     - ``VIEWS PASS 0 of 78 checks failed``, and the five spoilt view sets rejected; the abstract is the same file
       as release 1.1's
   * - ``make views_1ghz_check`` (views of release 2.0 and their check)
     - 1 min 59 s
     - ``VIEWS FAIL 3 of 78 checks failed``, the three hold arcs of ``s_axis_tvalid``, as in the release 2.0 run;
       make stopped there, so the check on spoilt views did not run for the grade
   * - ``make spare_image spare_map``
     - 13 s
     - the picture with 57 clusters framed, and ``doc/spare_map.rst``
   * - ``make four_state reset_domains clock_gates`` (release 1.0 sources)
     - 40 s
     - ``FOUR_STATE PASS``, ``RESET_DOMAINS PASS``, ``CLOCK_GATES PASS``, the last two with their bad inputs
       rejected

A first run of the same commands at commit 4db5a60 ended both sign-offs with ``SIGNOFF FAIL ...: 29 passed; failed:
frozen``: under ``-j2`` they started before the ECO of release 1.1 had been built, and the frozen check found no
reference DEF. Every other check passed. Commit 49e87a7 makes both sign-offs wait for release 1.1's routed layout,
and the run above started again from a fresh clone.

Target checks
-------------

Every own target passed on both signed-off layouts. Release 1.2:

::

    SLVT_SHARE PASS 0.00% (0 of 47534)
    CLOCK_SKEW PASS skew=24.4ps limit=80ps corner=fast latency=150.8-175.2ps
    RC_CORRELATION PASS wire_delay_error=5.2% total_capacitance_error=-1.2% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=29.3/60 cts=9.6/40 global_route=6.1/20
    IDLE_POWER PASS 8.65% idle 1.1680 mW busy 13.5064 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 8875 flops, 1 chains inverted
    SPARE_CELLS PASS 57 clusters, 912 spares, 228 ties, cells 2.40% (1140 of 47534), area 1.75% (123.8 um2 of
    7081.8 um2), worst reach 16.9 um, limit 20.0 um, 8 gates, at least 6 flops a gate
    BAD_SPARES PASS 5 of 5 spoilt layouts rejected
    FOUR_STATE PASS: 0 faults in 186305 samples over 2482 core cycles, 513 beats sent, status 0x20
    CLOCK_GATES PASS

Release 2.0 gave the figures of its own release run to the last digit (setup +36.1 ps, hold +12.6 ps, skew 31.8 ps,
SLVT 6.86%, RC 7.0%, margins 53.5, 13.9 and 8.6 ps). Release 1.2's DEF, netlist and GDS are the same files, byte for
byte, as those of the final build of ``runs/spare_cells.rst``, so its figures are that build's.

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func at SS
     - +36.6 ps
     - +52.1 ps
   * - hold slack at FF
     - +11.0 ps
     - +3.4 ps
   * - VDD and VSS drop
     - 1.54%, 1.26%
     - 1.53%, 1.25%
   * - cell area, placed cells
     - 6,993.3 um2, 46,656
     - 7,081.8 um2, 47,534 (1,140 spares and ties)
   * - power at sign-off
     - 46.01 mW
     - 45.82 mW
   * - wire length
     - 273,845 um
     - 265,543 um
   * - abstract (LEF)
     - the reference
     - the same file

Not run or open
---------------

``make signoff`` no longer signs off releases 1.0 and 1.1 in full: it rebuilds them and compares their files with the
checksums, which are those of the release 2.0 run for the netlists and DEFs. ``make signoff_all`` signs off all four
layouts and was not run here. The views check of release 2.0 still fails on three hold arcs of ``s_axis_tvalid``
(``signoff/pending``). No metal-only ECO was made with the spares.
