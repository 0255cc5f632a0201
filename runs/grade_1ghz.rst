The 1 GHz grade
===============

Release 2.0 is release 1.1 at a core period of 1.000 ns in place of 1.111 ns, with the same RTL, outline, pins and pin
order. Its limits are the release limits with the faster clock (``signoff/audio_decoder_1ghz.limits.toml``). It is
built by the whole flow from release 1.1's patched sources in ``build/grade_1ghz`` (``flow/grade_1ghz.mk``), with the
grade's row of ``constraints/func.sdc`` and the grade's production platform. This record gives the worst paths before
any change, each attempt with its worst paths by class, threshold voltages, power and figures, and what was not run.

Slacks are setup at the slow corner unless a column says otherwise. "Flow" figures are the stage reports of the layout
tool; "extracted" is OpenRCX extraction timed in the layout tool (the measurement of the correlation and margin
checks); "sign-off" is the sign-off's own timing. Classes are the start unit and the endpoint register, with bit
indices taken off, as ``scripts/path_classes.py`` prints them. Every run used the layout's pinned 8 threads.

Before: release 1.1 at 1.000 ns
-------------------------------

The routed and extracted release 1.1 layout, timed with the grade's constraints (``path_classes.py --stage routed``),
misses by 74.9 ps. Its 100 worst paths use 8.5% RVT and 91.5% LVT cells and no SLVT:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, median (ps)
     - Paths
     - RVT, LVT (%)
   * - inverse transform, radix-4 butterfly sum (``operand_imaginary``)
     - -74.9, -69.4
     - 24
     - 3, 97
   * - inverse transform, butterfly sum (``operand_real``)
     - -63.0, -55.6
     - 24
     - 3, 97
   * - inverse transform, partial products (``partial_high``, ``partial_low``)
     - -55.9, -48.0
     - 31
     - 13, 87
   * - inverse transform, twiddle products (``product_*``)
     - -53.4 to -15.6
     - 5
     - 0 to 4, 96 to 100
   * - inverse transform, delay-line data (``add_delay``)
     - -33.7, -26.1
     - 9
     - 22, 78
   * - FFT bank address into its SRAM (``u_fft_bank[*]``, ``addr_in``)
     - -28.8
     - 1
     - 22, 78
   * - allocation lanes, excitation and slow floor (``excite``, ``slow_floor``)
     - -19.6, -18.9
     - 4
     - 4 to 93, 7 to 96
   * - parser state (``u_frame_parser.state``)
     - -14.6
     - 1
     - 42, 58
   * - exponent decoder range check (``range_error``)
     - -13.3
     - 1
     - 73, 27

Grade 0: synthesized again at 1.000 ns, RVT and LVT
---------------------------------------------------

Release 1.1's sources synthesized at the grade's period with the releases' platform, and placed: +36.9 ps after
placement, 23.1 ps short of the 60 ps placement margin, with hold at +27.8 ps before the tree. The 100 worst placed
paths are 4.1% RVT and 95.9% LVT: repair had already given every cell on them the faster of the two threshold
voltages, and sizing had nothing left to give. Every class is arithmetic between registers:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, median (ps)
     - Paths
   * - inverse transform, butterfly sums (``operand_imaginary``, ``operand_real``)
     - +36.9, +42.5 and +39.0, +44.3
     - 48
   * - exponent decoder range check
     - +50.2
     - 1
   * - inverse transform, partial products
     - +56.9, +80.1 and +68.8, +76.4
     - 36
   * - dequantizer noise (``stage2_noise_high``, ``stage2_noise_low``)
     - +62.0 and +73.5
     - 4
   * - allocation lanes, excitation
     - +63.9
     - 2
   * - inverse transform, twiddle products; parser ``sum_bits`` and ``mantissa_end``
     - +69.4 to +91.7
     - 9

The cells: 33,718 RVT and 10,912 LVT placed, 5.30 and 15.94 uW of leakage at TT (``scripts/slvt_share.py
--leakage``, the mean over each cell's Liberty states). The run was not taken further: detailed routing starts only
with placed timing inside the placement margin.

This decided the threshold-voltage policy of the specification: SLVT for the logic cells of paths that are short of
their margin, by the layout's timing repair, and for nothing else (``doc/specification.rst``, Speed grades).

Attempt 1 (grade 1): SLVT in timing repair
------------------------------------------

The grade's platform reads the SLVT libraries and admits SLVT for logic cells in the layout. Synthesis bars SLVT, so
the netlist is grade 0's (41,936 cells), and registers, clock gates, tree cells, hold buffers, ties, taps and fill
stay out of it. The first run failed on SLVT fill (the filler placer needs SLVT fillers beside SLVT cells) and was
run again with them in the filler list.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - placement
     - +80.8
     - +32.6 (ideal clocks)
   * - clock tree
     - +53.3
     - +10.1
   * - global route
     - +54.0
     - +10.8
   * - routed, flow
     - +32.1
     - +7.4
   * - sign-off, func at SS; hold at FF
     - +42.4
     - +7.1

The 100 worst placed paths moved to 5.7% RVT, 47.9% LVT and 46.3% SLVT, all of the same classes, from +80.8 to +132.9
ps. After routing, 3,042 of 46,901 cells (6.49%) are SLVT. Leakage at TT is 5.44 uW RVT, 11.67 uW LVT and 38.10 uW
SLVT (55.2 uW, against 19.2 uW on release 1.1). Idle over busy power is 8.74% (idle 1.3101 mW, busy 14.9824 mW),
against 8.79% on release 1.1: the busy power rises with the clock, and the SLVT leakage adds about 0.04 mW to the idle
power. Skew 25.9 ps, stage margins 38.5 of 60, 11.0 of 40 and 11.0 of 20 ps, scan shift through all 8 chains.

Two checks failed:

* Frozen pins: 68 pins moved and 64 changed their order on the east edge. The floorplan placed the pins afresh for
  the grade's netlist. The grade now copies every signal pin from release 1.0's floorplan, which releases 1.1 and 2.0
  keep (``flow/pins.tcl``).
* RC correlation: 12.2% (limit 10%), total capacitance -2.5%. 138 of the 500 worst paths start at ``m_axis_tready``,
  whose budget stays at 445 ps while the period shrinks, and pass the many-pin nets of the output stream's skid
  buffer enable. Their wire delay was estimated 25.6% high (median), against 7.9% on the 249 paths of the inverse
  transform.

Attempt 2 (grade 2): the pins of release 1.0
--------------------------------------------

Grade 1 with the pins copied: the routed PINS section equals release 1.1's byte for byte, and the frozen check passed
4 of 4. The 100 worst placed paths, from +83.6 to +118.5 ps, use 2.7% RVT, 48.4% LVT and 48.9% SLVT cells and are
grade 1's classes in another order: the butterfly sums (+83.6 and +84.7 ps), the partial products (+89.7 and +90.9),
the allocation lanes into the parser's ``sum_bits`` (+90.3) and the exponent decoder's range check (+92.9). Placement +83.6 ps, clock tree +53.5, global route +48.9, routed (flow) +30.0, extracted +38.4, hold (flow)
+8.3 ps; 3,253 of 47,190 cells SLVT (6.89%), skew 27.2 ps.

The RC correlation still failed, at 11.5% (total capacitance -1.2%), with other paths this time: the ``m_axis_tready``
paths read 6.7%, and the 275 paths of the inverse transform 12.6%, with a bias of -6.6%. Net by net, the error sat on
nets of many pins. Nets of 18 pins or more carried 44% of the worst paths' extracted wire delay, and the global-route
estimate of the wire to each of their loads was 25% off on the median arc (14% to 21% on smaller nets). The
estimate follows the global route's tree to each load and the detailed router builds another; with many pins in a
few gcells the two part most. Release 1.1's worst paths also hold such nets (48% of their wire delay, 15% median arc
error), but there the errors cancel to 8.2%. The grade's SLVT drivers let repair leave these nets unbuffered: the
largest on the worst paths had 62 pins.

Three ways were measured before the next attempt:

* Refitting the table as ``rc_correlation.rst`` describes, jointly on the layouts of grade 1 and of both releases:
  11.0% on grade 1 (10.1% as the fit models it), 8.4% and 9.0% on the releases. The error is not in the layer values,
  and a new table would also change the layouts of releases 1.0 and 1.1, which must build as they do. Not adopted.
* Global route without timing (``-critical_nets_percentage 0``), so that no critical net is lifted to upper layers: on
  grade 1 the correlation read 9.3% but extracted setup fell from +42.3 to +32.0 ps; on grade 2, 7.8%, with extracted
  setup at +26.4 ps against +47.5 estimated at global route, a loss of 21.1 ps that the 20 ps global-route margin does
  not cover. Not adopted.
* A cap on fanout in the grade's repair, so that the worst paths keep no net of many pins: attempt 3.

Attempt 3 (grade 3): fanout capped at 16
----------------------------------------

The grade's platform sets a fanout of 16 in the flow's constraints (``flow/read_constraints.tcl``), above which
repair buffers a net. The sign-off's constraints set no fanout limit. This is the grade's layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - placement
     - +89.4
     - +27.7 (ideal clocks)
   * - clock tree
     - +49.8
     - +10.0
   * - global route
     - +45.7
     - +11.1
   * - routed, flow
     - +25.0
     - +12.6
   * - extracted
     - +35.9
     -
   * - sign-off, func at SS; hold at FF
     - +36.1
     - +12.6

The correlation passed at 7.0% (total capacitance -1.8%). No net on the 500 worst paths has more than 17 pins, and
nets of 9 to 17 pins carry 38% of their wire delay at a 15% median arc error. The cap added 1,855 cells to grade 2
(49,045 against 47,190) and cost 2.5 ps of extracted setup slack (+35.9 against +38.4 ps).

The 100 worst placed paths, from +89.4 to +135.1 ps, use 1.3% RVT, 46.6% LVT and 52.1% SLVT cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, median (ps)
     - Paths
     - RVT, LVT, SLVT (%)
   * - inverse transform, butterfly sum (``operand_imaginary``)
     - +89.4, +100.4
     - 24
     - 0, 31, 68
   * - inverse transform, partial products (``partial_low``, ``partial_high``)
     - +90.8, +120.4 and +93.8, +117.0
     - 43
     - 0 to 1, 45 to 57, 42 to 55
   * - inverse transform, butterfly sum (``operand_real``)
     - +103.0, +107.7
     - 23
     - 0, 53, 46
   * - dequantizer noise and code
     - +106.8 to +129.5
     - 4
     - 0 to 58, 33 to 77, 8 to 40
   * - inverse transform, twiddle product (``product_real_sine``)
     - +108.6
     - 2
     - 16, 37, 47
   * - parser ``mantissa_end``; allocation lanes into parser ``sum_bits``
     - +110.2 and +133.4
     - 4
     - 0 to 14, 62 to 76, 10 to 38

After routing, timed on the extracted layout (``path_classes.py --stage routed``, 1,000 paths so that the address, lane
and parser classes show too), the 100 worst paths run from +35.9 to +80.5 ps and use 7.9% RVT, 37.6% LVT and 54.5% SLVT cells.
The worst path of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, median (ps)
     - RVT, LVT, SLVT (%)
     - Before (release 1.1 at 1.000 ns)
   * - inverse transform, radix-4 butterfly sum (``operand_imaginary``)
     - +35.9, +49.9
     - 1, 15, 83
     - -74.9
   * - inverse transform, butterfly sum (``operand_real``)
     - +49.7, +62.0
     - 6, 30, 64
     - -63.0
   * - inverse transform, partial products (``partial_high``, ``partial_low``)
     - +53.4 and +57.4
     - 11, 60, 29 and 8, 62, 30
     - -55.9 and -48.0
   * - FFT bank address into its SRAM (``addr_in``)
     - +54.1, +78.3
     - 53, 22, 25
     - -28.8
   * - table RAM address (``u_table_ram``)
     - +70.6
     - 60, 28, 11
     - above -11.1
   * - exponent decoder range check
     - +103.1
     - 53, 41, 6
     - -13.3
   * - allocation lanes, band integration (``band_psd``)
     - +128.3
     - 42, 52, 6
     - above -11.1
   * - allocation lanes, excitation (``excite``)
     - +130.8
     - 5, 15, 80
     - -19.6
   * - parser state (``u_frame_parser.state``)
     - +143.7
     - 41, 18, 41
     - -14.6
   * - output stream ready into the skid buffer (``m_axis_tready``)
     - +163.0
     - 29, 33, 38
     - above -11.1

"Above -11.1" marks a class that was not among the 100 worst paths of release 1.1 at 1.000 ns, whose 100th path stood
at -11.1 ps. The fanout cap also moved the ``m_axis_tready`` paths from +52.0 ps (grade 1) to +163.0 ps, since their
skid-buffer enable nets are now buffered trees.

The whole sign-off of grade 3 passed every check but ``record``, which failed only because ``runs/signoff.csv`` had no
row of the grade yet: ``SIGNOFF FAIL audio_decoder_1ghz (not signed off): 29 passed; failed: record``. Setup +36.1 ps
(func, SS), hold +12.6 ps (FF, from ``u_pcm_output.m_axis_tdata[12]`` to ``skid_data[14]``, against the scan hops'
+11.0 ps on release 1.1), frozen 4 of 4 (ports, pins, pin order and outline of release 1.1), IR drop 1.69% on
VDD (11.8 mV), power 50.55 mW in the workload window at TT (46.01 mW on release 1.1). A second whole run with
``--record`` wrote the grade's rows. The project's own checks on the same layout::

    SLVT_SHARE PASS 6.86% (3365 of 49045)
    CLOCK_SKEW PASS skew=31.8ps limit=80ps corner=fast latency=146.7-178.5ps
    RC_CORRELATION PASS wire_delay_error=7.0% total_capacitance_error=-1.8% paths=500 outside_band=0
    STAGE_MARGINS PASS loss/margin ps place=53.5/60 cts=13.9/40 global_route=8.6/20
    IDLE_POWER PASS 8.44% idle 1.3538 mW busy 16.0422 mW
    SCAN_SHIFT PASS: 8 of 8 chains, 8875 flops, 1 chains inverted
    FOUR_STATE PASS: 0 faults in 186305 samples over 2482 core cycles, 513 beats sent, status 0x20

The views check failed 3 of 78 items: the timing models read hold from ``s_axis_tvalid`` 12.8, 9.0 and 6.8 ps below
flat timing at SS, TT and FF, over the check's tolerance of 9.0, 6.1 and 5.0 ps. The model is pessimistic, so a top
that reads it adds hold delay that flat timing would not ask for. The models come from the layout tool's timer, and
the check's flat reference from OpenSTA; on the worst path the two agree on every cell but the AO32x1 ``_74908_``,
whose inputs A2 and A3 share one net: 28.0 ps in the layout tool, 44.1 ps in OpenSTA, at the same input slew of
54.5 ps. OpenSTA's own model writer was tried in place of the layout tool's: it ignored the propagated clock
arrivals (35 of 78 items failed, the outputs' setup arcs up to 102 ps off) and was not adopted. The miss stays open in
``signoff/pending``; the check's tolerance was not changed.

The global route's incremental pass after repair reported 37 tracks of overflow before its reroute passes and printed no
overflow after them; the detailed route ended with no violations.

Threshold voltages, leakage and power
-------------------------------------

Leakage is at TT, the mean over each cell's Liberty states, from ``scripts/slvt_share.py --leakage``; fill, taps and
decaps are left out. Power is ``scripts/idle_power.py`` on the routed netlist with the sign-off's TT parasitics, the
bench's workload run at the layout's own core period.

.. list-table::
   :header-rows: 1

   * - Layout
     - RVT cells, uW
     - LVT cells, uW
     - SLVT cells, uW
     - SLVT share
     - Idle, busy (mW)
     - Idle over busy
   * - release 1.1 (900 MHz)
     - 38,297, 5.72
     - 8,359, 13.51
     - 0, 0
     - 0.00%
     - 1.2021, 13.6825
     - 8.79%
   * - grade 0, placed
     - 33,718, 5.30
     - 10,912, 15.94
     - 0, 0
     - 0.00%
     - not measured
     -
   * - grade 1, routed
     - 36,748, 5.44
     - 7,111, 11.67
     - 3,042, 38.10
     - 6.49%
     - 1.3101, 14.9824
     - 8.74%
   * - grade 3, routed (release 2.0)
     - 37,770, 5.40
     - 7,910, 13.82
     - 3,365, 39.59
     - 6.86%
     - 1.3538, 16.0422
     - 8.44%

Not run
-------

* No attempt changed the RTL, and no attempt was needed for a path class: every class met at the first attempt with
  SLVT. The second and third attempts mended the pins and the RC correlation.
* The refit table and the untimed global route were measured on grades 1 and 2 and not carried to sign-off.
* Grades 0 and 2 had no sign-off run, grade 1 only ``--only slack,electrical``; the whole sign-off ran on grade 3.
* Power was measured on grade 1 and grade 3 only; grade 0 was placed and not routed.
