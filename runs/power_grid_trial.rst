Trial of a denser upper power mesh
==================================

The VDD drop of the final layout is 1.88%, which leaves the SoC grid above the block 0.12% of the 2% limit. The drop
map of that run put the worst nodes at the south end of the center column, where the FFT RAMs sit below the lowest
row of feed points. The current there comes over M8 and M9 straps 1.6 um wide on a 20 um pitch, at the sign-off's
0.4 ohm a square, so the upper mesh carries most of the drop. M8 and M9 carry no signals, and their width limit is
2 um, so the trial halved their pitch to 10 um and left everything else as in commit f6219d1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final 2, 20 um mesh
     - Trial, 10 um mesh
   * - IR drop, VDD and VSS
     - 1.88%, not read
     - 1.54% (10.8 mV), 1.26%
   * - worst node
     - ``u_fft_bank[0]`` supply pin, 13.2 mV
     - ``u_fft_bank[0]`` supply pin, 10.8 mV
   * - setup and hold slack at sign-off
     - +38.7 ps, +7.9 ps (FF)
     - +51.2 ps, +6.7 ps (FF)
   * - sign-off verdict
     - pass
     - pass, DRC clean
   * - wire delay error, total capacitance
     - 8.3%, 0.0%
     - 14.3%, -0.3%

The mesh works as intended, and the remaining drop sits in the macros' own connection through the M5 straps. The
trial was not adopted, because the RC correlation check failed on it. Its global-route estimate reads 8.6% high on
the median path (bias) against 4.1% on the final layout, and the 500 worst paths are a different set, with setup at
+50.6 ps instead of +38.3 ps in the check's extraction. The table was fitted on a layout with the sparse mesh, and the
figure depends on which paths are worst. A table fitted on the trial layout itself, within the same bands, read
13.9% there (the fit's own model of the error gave 10.2%), so a refit alone would not have passed either. The
per-layer table meets the target on the final layout, but the figure moves by several points between layouts that
differ only above the signal layers, and the 10% target is not met robustly.

::

    table    estimate      |delay|% bias%   cap%    est pF    ext pF  est WNS  ext WNS
    table    global_route    14.3    +8.6    -0.3     40.96     41.07     49.1     50.6
    RC_CORRELATION FAIL wire_delay_error=14.3% total_capacitance_error=-0.3% paths=500 outside_band=0

A second trial that also raised the hold repair margin from 10 to 15 ps was stopped during sign-off once the
correlation result of the first was known. Its flow reported +30.9 ps setup and +9.9 ps hold after routing, against
+40.7 and +8.3 ps for the first trial.

Adoption
--------

The correlation figure that kept the mesh out came from the detailed router moving long nets to other layers than the
global route gave them, not from the mesh (``rc_correlation.rst``). With the router held to the guides' layers the
same mesh reads 7.3%, and the mesh was adopted in run final 3, which reads 1.54% VDD drop and passes the whole
sign-off (``closure.rst``).
