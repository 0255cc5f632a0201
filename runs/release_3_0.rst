Release 3.0
===========

Release 3.0 is commit def41c0, built as a new user builds it: a fresh clone of the repository, ``build`` a link to a
new empty folder, and only ``HOME``, ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` in the environment. The commands are the
README's, each run once, with the thread counts that the Makefile pins (synthesis 4, layout 8, target checks 4).
``make -j2 -k signoff`` builds releases 1.0, 1.1, 1.2 and 2.0 to GDS and compares them with
``runs/release_checksums.sha256``, makes the metal-only ECO of release 1.3, builds the square-slot derivative from
release 1.3's sources with its own patch, and signs off releases 1.3, 2.0 and 3.0 under the release bars, each
followed by its target checks and, for releases 1.3 and 3.0, the spare check against its map. The release 3.0
sign-off is the run of ``signoff run signoff/audio_decoder_square.toml --release --out build/square/signoff`` that
``make square_release`` makes, followed by the dry runs of the spare mappings.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make -j2 -k signoff``
     - 126 min 48 s
     - release 3.0: ``SIGNOFF PASS audio_decoder_square: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults``; release 2.0: ``SIGNOFF PASS audio_decoder_1ghz: 30 passed; not applicable: antenna, rebuilt,
       levels, faults``; release 1.3: ``SIGNOFF PASS audio_decoder_dialnorm_hold: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``, all under the release bars; the netlists, DEFs and GDS of releases 1.0, 1.1, 1.2
       and 2.0 equal to their checksums, 16 of 16
   * - ``make views_3_0_check`` (views of release 3.0 and their check)
     - 3 min 11 s
     - ``VIEWS PASS 0 of 78 checks failed``, and the five spoilt view sets rejected
   * - ``make square_spare_dry_run`` (again, after ``make signoff`` had run it)
     - 1 min 30 s
     - cone of release 1.3: longest connection 19.6 um, 0 of 228 over 20 um; row-write fix: 6.3 um, 0 of 5
   * - ``make views_1_3_check`` (views of release 1.3 and their check)
     - 2 min 53 s
     - ``VIEWS PASS 0 of 78 checks failed``, and the five spoilt view sets rejected
   * - ``make views_1ghz_check`` (views of release 2.0 and their check)
     - 1 min 57 s
     - ``VIEWS FAIL 3 of 78 checks failed``, the three hold arcs of ``s_axis_tvalid``, as in the release 2.0 run;
       make stopped there, so the check on spoilt views did not run for release 2.0
   * - ``make four_state reset_domains clock_gates`` (release 1.0 sources)
     - 37 s
     - ``FOUR_STATE PASS``, ``RESET_DOMAINS PASS``, ``CLOCK_GATES PASS``, the last two with their bad inputs
       rejected

A run of continuous integration on a clean clone of the same commit shared the machine for the first 17 minutes, and
the three sign-offs ran side by side with the layouts of the other releases, so the release 3.0 sign-off reached its
last check after 2,686 s. The clone's working tree was clean after the last command.

The four files of release 3.0 that join the checksums (synthesized netlist, routed netlist, DEF and GDS) were then
rebuilt with ``make square`` in a second checkout and build folder, and were equal to those of this run, 4 of 4.

Target checks
-------------

Every own target passed on release 3.0's layout:

::

    SLVT_SHARE PASS 0.00% (0 of 51149)
    CLOCK_SKEW PASS skew=28.4ps limit=80ps corner=slow latency=241.1-269.4ps
    RC_CORRELATION PASS wire_delay_error=7.3% total_capacitance_error=-3.8% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=44.0/60 cts=27.0/40 global_route=15.8/20
    IDLE_POWER PASS 8.96% idle 1.2618 mW busy 14.0861 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 9112 flops, 2 chains inverted
    FOUR_STATE PASS: 0 faults in 186305 samples over 2482 core cycles, 513 beats sent, status 0x20
    CLOCK_GATES PASS
    RESET_DOMAINS PASS 2607 register pins and outputs reached, each in its reset's own domain
    SPARE_CELLS PASS 138 clusters, 2208 spares, 0 used, 552 ties, cells 5.40% (2760 of 51149), area 3.99%
    (299.8 um2 of 7519.0 um2), worst reach 16.6 um, free spares 16.6 um, limit 20.0 um, 10 branches,
    at least 8 flops a branch, branch reach 16.7 um
    BAD_SPARES PASS 12 of 12 spoilt layouts rejected, the used spares accepted

The sign-off's goals put the die at 169.88 by 169.83 um and 28,851 um2, against the slot's 169.9 um and 28,869 um2,
and its record check found each figure of the recorded run square 4 again (setup +26.3 ps, hold +10.2 ps, 46.40 mW,
42,350 cells at synthesis). The four-state, reset-domain and clock gate checks ran on the derivative's sources, and
the last two rejected their bad inputs. Releases 1.3 and 2.0 gave the figures of their own release runs to the last
digit.

The worst setup path at SS runs from ``select_quarters[0][0]`` to ``operand_imaginary[9]`` in the inverse transform,
+26.3 ps. The worst hold path at FF is the output register's shift from ``m_axis_tdata[27]`` to
``m_axis_tdata[4]``, +10.2 ps.

Bench cases after the release commit
------------------------------------

Commit e53564f adds two cases to the derivative's bench for survivors of a second mutant draw (seed 2): a 3/2 frame
with LFE whose six channels have different fast-gain codes in every block, and 16 pairs of core resets after the
``core_reset`` run, with ``s_axis_tready`` checked low at the fifth and sixth transport edges after every core reset.
The RTL and the layout are unchanged. ``make square_release`` at that commit, in a second checkout and build folder
whose rebuilt layout equalled the release's checksums, gave ``SIGNOFF PASS audio_decoder_square: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` under the release bars, with the bench 16 of 16, the gate
simulations 24 of 24 on the synthesized and routed netlists, the mutants 29 of 30 and 20 of 20 and the coverage 99.4%
of lines and 96.3% of branches, as at the release commit. Its target checks, spare check and dry runs gave the figures
above to the last digit, and the whole command took 51 min 13 s with the machine to itself.

With seed 2 the draw caught 27 of 30 and 17 of 20 before these cases and 27 of 30 and 19 of 20 after them; both cases
fail on their mutants and pass without them. The remaining survivors are described in the README's open points.

Release 3.0 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 3.0
   * - die
     - 135.0 x 213.84 um, 28,868 um2
     - 169.884 x 169.83 um, 28,851 um2
   * - frame-buffer macro
     - 2048 x 39, one word a row
     - 256 x 256, eight words a row behind the gather register
   * - macro area
     - 8,673.8 um2
     - 8,079.9 um2
   * - cells at synthesis, registers
     - 41,271, 8,889
     - 42,350, 9,116
   * - placed cells, cell area, utilization
     - 47,534, 7,081.8 um2, 57.9%
     - 51,149, 7,519.0 um2, 57.3%
   * - spares
     - 57 clusters, 1.75% of the cell area
     - 138 clusters by clock branch, 3.99% of the cell area
   * - setup slack, func at SS
     - +52.1 ps
     - +26.3 ps
   * - hold slack at FF
     - +4.1 ps
     - +10.2 ps
   * - core-clock skew at SS
     - 26.1 ps
     - 28.4 ps
   * - power at sign-off, of it the macros
     - 45.82 mW, 32.5 mW
     - 46.40 mW, 32.5 mW
   * - IR drop (VDD)
     - 1.53%
     - 1.85%
   * - wire length
     - 270,154 um
     - 288,811 um
   * - block cycles in the bench
     - 1,056
     - 1,056

Not run or open
---------------

``make signoff_all``, which signs off all six layouts, was not run here. The views check of release 2.0 still fails on
three hold arcs of ``s_axis_tvalid`` (``signoff/pending``). The floorplan check of release 3.0 is part of ``make ci``
and ``make square_check``, not of ``make signoff``, and passed in the continuous integration run of this commit.

The antenna check is not applicable, because the ASAP7 technology file has no antenna rules, and the kit has no LVS
deck, so the sign-off traced the GDS's metal and vias to the cells' pins without extracting devices. The SRAMs are
black boxes with typical timing views only, so paths through them, the skew at their clock pins, the macros' arcs in
the timing models and the IR drop are estimates. No chip top was timed.
