Spare cells of release 1.2
==========================

Release 1.2 is release 1.1's patched sources laid out again by the whole flow at 1.111 ns, in ``build/spares``
(``flow/spares.mk``), with the spare clusters of the specification (section Spare cells) created by
``flow/spares.tcl`` after global placement and scan stitching. Its configuration is
``signoff/audio_decoder_spares.toml``, with the release limits and release 1.1's outline, pins and pin order frozen.
Every run used the layout's pinned 8 threads. Slacks are setup at the slow corner from the flow's stage reports unless
a column says otherwise. Classes are the start unit and the endpoint register with bit indices taken off, as
``scripts/path_classes.py`` prints them.

Runs
----

Each run built the whole flow from synthesis to GDS in a build folder of its own. The three runs differ only in how
the spare flip-flops take their clock gate. The lattice, the cluster content and every other cell are the same in all
three, and so is the placement of everything but the spares' own neighbours.

.. list-table::
   :header-rows: 1

   * - Run
     - Spare flip-flop clocks
     - Spare flip-flops per unit gate
     - Placed
     - Routed (flow)
   * - spares 1
     - both flops of a cluster on the gate with the most registers within 16 um
     - inverse transform 48, dequantizer 22, lanes 12 and 12, parser 8, config loader, exponent decoder and PCM output
       4 each
     - +80.8
     - +37.4
   * - spares 2
     - the two gates with the most registers within 16 um
     - 45, 16, 10 and 15, 14, 3, 3 and 8
     - +80.8
     - +45.4
   * - spares 3
     - as spares 2, and a unit with fewer than six takes over flops from gates with more
     - 42, 15, 10 and 14, 13, 6, 6 and 8
     - +80.8
     - +42.4

In spares 1 the config loader and the exponent decoder had two clusters each, so four spare flip-flops, fewer than
the five registers of the dialnorm change. Hanging the second flop of each cluster on the second gate around it
(spares 2) raised the parser to 14 but left both units at three, because few sites see their registers. Spares 3 adds
the minimum of six, taken from the gates with the most spares, and is the flow of release 1.2. Its final build in
``build/spares`` gave the same figures as spares 3.

A first sign-off of spares 1 was stopped: a target check started beside it rebuilt the layout under it once the
gate rule had changed, so its results were not used.

Placement against release 1.1
-----------------------------

Release 1.1 has no placement of its own, since it is an ECO on release 1.0, so release 1.0's placement stands in for
it. Both are timing-driven from the same seed, and the spares come after the placer, so the two placements differ
only around the clusters and by the dialnorm registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 placed
     - Release 1.2 placed
   * - worst setup, SS (margin 60 ps)
     - +80.4 ps
     - +80.8 ps
   * - worst hold, SS and FF, ideal clocks
     - +33.2 ps
     - +41.1 ps
   * - utilization after legalization
     - 56.9%
     - 57.3%
   * - global route overflow, first pass
     - 158 tracks on 150 edges
     - 120 tracks on 114 edges

The 100 worst paths at placement (``path_classes.py --stage place``) are the same classes in both, 97% LVT:

::

    release 1.0: 100 worst setup paths, slack +80.4 to +143.3 ps, RVT 2.9%, LVT 97.1%
       +80.4    +90.1    24  u_inverse_transform -> u_inverse_transform.operand_real[*]
       +81.1    +90.0    24  u_inverse_transform -> u_inverse_transform.operand_imaginary[*]
       +81.2    +86.3     3  u_inverse_transform -> u_inverse_transform.product_imaginary_sine[*]
       +92.5   +110.3    18  u_inverse_transform -> u_inverse_transform.partial_high[*][*]
       +99.9   +109.8     6  u_allocation_lane[*] -> u_allocation_lane[*].u_lane.excite[*]
    release 1.2: 100 worst setup paths, slack +80.8 to +143.8 ps, RVT 2.9%, LVT 97.1%
       +80.8    +87.5    24  u_inverse_transform -> u_inverse_transform.operand_real[*]
       +81.0    +89.9    24  u_inverse_transform -> u_inverse_transform.operand_imaginary[*]
       +94.2   +115.6    18  u_inverse_transform -> u_inverse_transform.partial_high[*][*]
       +99.8   +102.9     2  u_mantissa_dequantizer -> u_mantissa_dequantizer.stage2_noise_high[*]
      +100.0   +108.8     6  u_allocation_lane[*] -> u_allocation_lane[*].u_lane.excite[*]

Placed timing was 20.8 ps inside the placement margin, so the layout went on to routing. The placement picture shows
the clusters on the lattice over every standard-cell region, including the empty rows in the southwest and the
northwest corner, and the extra sites along the center column and the delay lines.

Routed and signed off
---------------------

The final build went through the clock tree, routing and the whole sign-off under the release bars, with the
project's target checks and the spare check (``make spares_release``). The figures below are that build's. Release
1.1's are those of its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, sign-off, SS
     - +36.6 ps
     - +52.1 ps
   * - hold, sign-off, FF
     - +11.0 ps
     - +3.4 ps
   * - core-clock skew (FF), latency
     - 28.1 ps, 146.1 to 174.2 ps
     - 24.4 ps, 150.8 to 175.2 ps
   * - idle over busy standard-cell power
     - 8.79% (1.202 of 13.683 mW)
     - 8.65% (1.168 of 13.506 mW)
   * - power at sign-off, TT, macros included
     - 46.01 mW
     - 45.82 mW
   * - VDD and VSS drop
     - 1.54%, 1.26%
     - 1.53%, 1.25%
   * - wire delay error, total capacitance
     - 8.2%, -0.1%
     - 5.2%, -1.2%
   * - stage losses against margins (place, tree, global route)
     - 44.4/60, 13.6/40, 10.7/20 ps
     - 29.3/60, 9.6/40, 6.1/20 ps
   * - cell area, placed cells
     - 6,993.3 um2, 46,656
     - 7,081.8 um2, 47,534
   * - wire length
     - 273,845 um
     - 265,543 um

The spare flip-flops add 114 sinks to the gated branches. The tree builder balanced them with their gates, and the
skew over all registers and SRAM clock pins fell by 3.7 ps, since the whole tree was built anew. Idle power fell by
0.03 mW, since the spares' gates stop in idle and the rest of the layout is new. The hold slack fell to
+3.4 ps on the path from ``scan_in[1]`` to the first flip-flop of chain 1 in the functional mode at FF, where the flow's
own estimate read +8.2 ps against its 10 ps margin. It passes, and is left as it is.

The worst path of each class at 900 MHz, routed and extracted (``path_classes.py --stage routed``, 1,000 paths):

::

    release 1.1  release 1.2  class
        +36.1        +51.5    u_inverse_transform -> u_inverse_transform.operand_imaginary[*]
        +48.0        +55.1    u_inverse_transform -> u_inverse_transform.operand_real[*]
        +55.1        +67.2    u_inverse_transform -> u_inverse_transform.partial_high[*][*]
        +63.0        +58.1    u_inverse_transform -> u_inverse_transform.partial_low[*][*]
        +57.6        +82.3    u_inverse_transform -> u_inverse_transform.product_imaginary_sine[*]
        +82.2        +82.0    u_inverse_transform -> u_fft_bank[*].u_sram.u_macro/addr_in[*]
       +110.2        +83.0    u_inverse_transform -> u_inverse_transform.add_part[*]
       +118.1        +85.1    u_mantissa_dequantizer -> u_mantissa_dequantizer.stage2_noise_high[*]
        +91.4        +86.7    u_allocation_lane[*] -> u_allocation_lane[*].u_lane.excite[*]
        +96.4       +139.2    u_frame_parser -> u_frame_parser.state[*]
        +97.7       +152.9    u_exponent_decoder -> u_exponent_decoder.range_error
       +136.7       +167.4    u_pcm_output -> u_pcm_output.m_axis_tdata[*]

Spare figures against their bounds
----------------------------------

``scripts/spare_cells.py`` on the routed DEF:

::

    kind   spares  worst um  over  worst register
    flop   114     16.2      0     u_inverse_transform.operand_sine[4]$_DFFE_PP_
    nand2  57      16.9      0     u_allocation_lane[0].u_lane.words_written[2]$_SDFFE_PP0P_
    gate                  flops  clusters
    allocation_lane[0]    10     9
    allocation_lane[1]    14     11
    config_loader         6      3
    exponent_decoder      6      4
    frame_parser          13     12
    inverse_transform     42     27
    mantissa_dequantizer  15     13
    pcm_output            8      8
    cluster spread: median 1.5 um, largest 2.6 um
    SPARE_CELLS PASS 57 clusters, 912 spares, 228 ties, cells 2.40% (1140 of 47534), area 1.75% (123.8 um2 of
    7081.8 um2), worst reach 16.9 um, limit 20.0 um, 8 gates, at least 6 flops a gate
    BAD_SPARES PASS 5 of 5 spoilt layouts rejected

The derivation holds on the layout. The lattice gave 39 sites and 18 were added for registers out of reach, along the
center column, the delay lines and the corners. The worst reach of any kind is 16.9 um against the bound of 20 um, and
the largest cluster spread, 2.6 um, stays inside the 4 um that the bound leaves over the lattice's 16 um. The spares
take 2.40% of the cells (bound 3%) and 1.75% of the cell area (bound 2%), which leaves room for six or seven more
clusters at most. Every tie drives only its own cluster, every output is open, and every spare flip-flop traces back
to a unit gate. Of the five spoilt layouts, the one with cluster 0 removed fails on the gap in the numbering and the
one with cluster 1 stacked on cluster 0 fails on reach, with 40 to 60 registers beyond 20 um for each kind.

Not run
-------

No metal-only ECO was made with the spares, so the procedure of the specification is untried. Removing any one of 15
of the 57 clusters keeps every register within reach, so the check relies on the cluster numbers to find a lost
cluster, and would pass a layout that lost its last one. The spare map gives each cluster's centre, not the place of
each spare.
