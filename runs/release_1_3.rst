Release 1.3
===========

Release 1.3 is commit 470f4aa, built as a new user builds it: a fresh clone of the repository, ``build`` a link to a
new empty folder, and only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` in the environment, so that the system's
Python 3.13 runs the project's scripts. The commands are the README's, each run once, with the thread counts that the
Makefile pins (synthesis 4, layout 8, target checks 4). ``make -j2 -k signoff`` builds releases 1.0, 1.1 (its ECO),
1.2 and 2.0 to GDS and compares them with ``runs/release_checksums.sha256``, makes the metal-only ECO of release 1.3
on release 1.2's routed layout, and signs off releases 1.3 and 2.0 under the release bars, each followed by its target
checks and, for release 1.3, the spare check against ``doc/spare_map.rst``. The release 1.3 sign-off is the run of
``signoff run signoff/audio_decoder_dialnorm_hold.toml --release --out build/dialnorm_hold/signoff`` that
``make dialnorm_hold_release`` makes.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -j2 -k signoff``
     - 76 min 13 s
     - release 1.3: ``SIGNOFF PASS audio_decoder_dialnorm_hold: 30 passed; not applicable: antenna, rebuilt, levels,
       faults`` under the release bars; release 2.0: ``SIGNOFF PASS audio_decoder_1ghz: 30 passed; not applicable:
       antenna, rebuilt, levels, faults`` under the release bars; the netlists, DEFs and GDS of releases 1.0, 1.1,
       1.2 and 2.0 equal to their checksums, 16 of 16
   * - ``make views_1_3_check`` (views of release 1.3 and their check)
     - 2 min 29 s
     - ``VIEWS PASS 0 of 78 checks failed``, and the five spoilt view sets rejected
   * - ``make views_1ghz_check`` (views of release 2.0 and their check)
     - 1 min 43 s
     - ``VIEWS FAIL 3 of 78 checks failed``, the three hold arcs of ``s_axis_tvalid``, as in the release 2.0 run
   * - ``make four_state reset_domains clock_gates`` (release 1.0 sources)
     - 36 s
     - ``FOUR_STATE PASS``, ``RESET_DOMAINS PASS``, ``CLOCK_GATES PASS``, the last two with their bad inputs
       rejected

The two sign-offs ran side by side, and a run of continuous integration on a clean clone shared the machine with them
for its 24 minutes, so the release 1.3 sign-off reached its last check after 2,660 s, against 1,428 s in the recorded
sign-off before it, which had the machine to itself. The clone's working tree was clean after every command.

Three earlier runs of the same commands did not count. At 8c11be0 the release 1.3 sign-off could only fail, since
``runs/signoff.csv`` had no row for its configuration yet, and the run was stopped. At 4d5a04e make stopped the ECO on
the missing routed DEF of release 1.2, which a fresh clone builds later, and at 7bcb3ea the rule added for that DEF
replaced the layout rule inside release 1.2's own build. The first of those runs also showed that the spare mapping
depended on the Python version (``runs/eco_dialnorm_hold.rst``, run hold 12).

Target checks
-------------

Every own target passed on both signed-off layouts. Release 1.3:

::

    SLVT_SHARE PASS 0.00% (0 of 47534)
    CLOCK_SKEW PASS skew=26.1ps limit=80ps corner=slow latency=257.4-283.5ps
    RC_CORRELATION PASS wire_delay_error=5.2% total_capacitance_error=-1.4% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=29.3/60 cts=9.6/40 global_route=6.1/20
    IDLE_POWER PASS 8.65% idle 1.1682 mW busy 13.5100 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 8885 flops, 3 chains inverted
    FOUR_STATE PASS: 0 faults in 186305 samples over 2482 core cycles, 513 beats sent, status 0x20
    CLOCK_GATES PASS
    SPARE_CELLS PASS 57 clusters, 912 spares, 90 used, 228 ties, cells 2.40% (1140 of 47534), area 1.75%
    (123.8 um2 of 7081.8 um2), worst reach 16.9 um, free spares 54.4 um, limit 20.0 um, 8 gates, at least 6 flops a gate
    BAD_SPARES PASS 9 of 9 spoilt layouts rejected, the used spares accepted

The stage margins are release 1.2's stages against release 1.3's routed layout, since release 1.3 has no stages of
its own. Release 2.0 gave the figures of its own release run to the last digit (setup +36.1 ps, hold +12.6 ps, skew
31.8 ps, SLVT 6.86%, RC 7.0%, margins 53.5, 13.9 and 8.6 ps, idle 8.44%).

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, func at SS
     - +52.1 ps
     - +52.1 ps
   * - hold slack at FF
     - +3.4 ps
     - +4.1 ps
   * - VDD and VSS drop
     - 1.53%, 1.25%
     - 1.53%, 1.25%
   * - placed cells, cell area
     - 47,534, 7,081.8 um2
     - 47,534, 7,081.8 um2, the same cells in the same places
   * - spares in use
     - none
     - 90 (72 gates, 8 buffers, 10 flip-flops) in 16 clusters
   * - nets routed again
     -
     - 160, on M2 to M7
   * - power at sign-off
     - 45.82 mW
     - 45.82 mW
   * - wire length
     - 265,543 um
     - 270,154 um
   * - abstract (LEF)
     - the reference
     - the same pins, shapes and obstructions, with the supply pins written first

Not run or open
---------------

``make signoff`` rebuilds releases 1.0, 1.1 and 1.2 and compares their files with the checksums; it signs off only
releases 1.3 and 2.0. ``make signoff_all`` signs off all five layouts and was not run here. The views check of release
2.0 still fails on three hold arcs of ``s_axis_tvalid`` (``signoff/pending``).
