Closing layout
==============

Run final 3 is the layout of the final RTL and flow, built from an empty build folder at 8 threads from commit
ad158e5 and taken through the whole sign-off with ``--record`` and the project's own target checks. Three flow changes
separate it from final 2: the M8 and M9 mesh at a 10 um pitch, the detailed router held to the layers of the global
route (``rc_correlation.rst``), and the RC table fitted jointly on three layouts. The RTL and the outline are those of
final 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final 2
     - Final 3
   * - cells after synthesis, placed standard cells
     - 41,086, 46,600
     - 41,086, 46,633
   * - standard-cell area
     - 6,976.7 um2
     - 6,990.1 um2
   * - setup slack at sign-off (func, SS)
     - +38.7 ps
     - +36.6 ps
   * - hold slack at sign-off (FF, SS, TT)
     - +7.9, +31.7, +17.8 ps
     - +10.9, +34.5, +20.6 ps
   * - static IR drop, VDD and VSS
     - 1.88%, not read
     - 1.54% (10.8 mV), 1.26% (8.8 mV)
   * - core-clock skew, own check (worst corner)
     - 28.4 ps
     - 27.9 ps (FF)
   * - wire delay error, total capacitance
     - 8.3%, 0.0%
     - 7.4%, -0.1%
   * - stage losses against margins (place, clock tree, global route)
     - 42.0/60, 20.7/40, 3.4/20 ps
     - 44.4/60, 13.6/40, 10.7/20 ps
   * - idle over sustained-decode standard-cell power
     - 8.91%
     - 8.79%
   * - power at sign-off
     - 45.7 mW
     - 46.0 mW (32.5 mW of it the macros)

Final 2's stage losses are those of its rebuild (run base 3), judged in the layout tool as the check now does.

Upper mesh
----------

The 10 um mesh is adopted. It lowers the VDD drop from 1.88% to 1.54%, and the correlation and margin figures hold on
it (``rc_correlation.rst``). M8 and M9 carry no signals, so it takes no routing. The SoC feed points of the sign-off
stay where they were, since every fourth strap of the new mesh lies on the old positions. The worst node is the VDD
pin of ``u_fft_bank[0]`` at 10.8 mV, and that of ``u_fft_bank[1]`` follows at 9.6 mV. The worst standard cell, beside
the same macros at x = 86.9 um, reads 7.9 mV. About 3 mV of the worst drop is therefore in the macros' own path from
their M4 supply pins through the M5 straps above them, which the upper mesh does not reach. The macros' power at
sign-off is 32.5 mW for the eight, from their Liberty views and the 1.5 mW each that the locked limits add, so this
figure is an estimate. The block leaves 0.46% of the 2% limit to
the SoC grid.

Worst paths
-----------

The sign-off's reports of final 3 give these paths. Setup is the functional mode at SS, hold is at FF.

.. list-table:: Worst setup paths, func at SS
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Limited by
   * - ``u_inverse_transform.select_inputs[0][26]``
     - ``u_inverse_transform.operand_imaginary[11]``
     - +36.6 ps
     - radix-4 butterfly sum of four points with quarter turns at 27 bits, saturated to 24 bits ahead of the twiddle
       multiply, 35 cells deep
   * - ``u_inverse_transform.select_inputs[0][26]``
     - ``u_inverse_transform.operand_imaginary[16]``, ``[7]``, ``[14]``, ``[21]``
     - +38.2 to +39.8 ps
     - the same butterfly sum, other bits
   * - ``u_inverse_transform.pass_index[1]``
     - ``u_fft_bank[0]`` address pin ``addr_in[4]``
     - +88.3 ps
     - FFT bank address decode into the SRAM setup, with the 10% derate of its typical-only view (estimate)
   * - ``u_allocation_lane[1].u_lane.slow_copy[1]``
     - ``u_allocation_lane[1].u_lane.excite[12]``
     - +91.8 ps
     - band integration and excitation in the bit allocation lane
   * - ``u_frame_parser.bit_offset[4]``
     - ``u_frame_parser.state[2]``
     - +97.4 ps
     - parser field decode from the bit offset

The worst setup path of the shift mode is the input budget of ``s_axis_tvalid`` into ``u_stream_input.entries[13]``
at +2.34 ns, since the shift clocks have a 5 ns period. Among the other kinds in the functional mode, the worst port
budget is ``m_axis_tvalid`` at +243 ps, and the worst crossing bound is the Gray write pointer into
``u_stream_input.u_write_sync`` at +914 ps.

.. list-table:: Worst hold paths, FF
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Limited by
   * - ``u_inverse_transform.capture_points[5][23]``
     - ``u_mantissa_dequantizer.fill_queue[33]`` scan input
     - +10.9 ps
     - scan chain hop between neighbouring flops
   * - ``u_frame_store.queue_entry[3][7]``
     - ``u_mantissa_dequantizer.stage1_exponent[0]`` scan input
     - +11.2 ps
     - scan chain hop
   * - ``u_pcm_output.m_axis_tdata[62]``
     - ``u_pcm_output.m_axis_tdata[44]`` scan input
     - +11.3 ps
     - scan chain hop
   * - ``u_pcm_output.m_axis_tdata[57]``
     - ``u_pcm_output.m_axis_tdata[34]`` scan input
     - +11.6 ps
     - scan chain hop
   * - ``u_inverse_transform.queue[4][59]``
     - ``u_frame_parser.jobs_issued[2]`` scan input
     - +11.8 ps
     - scan chain hop

Every hold-limited path is a scan hop, whose data path is one flop and a wire and whose margin is the flow's 10 ps
hold repair margin. The functional paths hold with more.

Faster speed grade
------------------

The first change would be to split the radix-4 butterfly sum in ``inverse_transform`` over two cycles, adding the
pairs in one and the pair sums with the saturation in the next. That takes the five worst paths away and adds a
register stage to each FFT pass. The next three kinds stand at 88 to 97 ps. The SRAM address path
can be registered at the macro. The band integration is the loop that the plan names as one that pipelining cannot
open, since each bin depends on the one before. It must then be shortened in logic or served by a third allocation
lane (``lane_count.rst``).

Not covered
-----------

The SRAMs' timing views are typical only, so the SRAM paths above are estimates. Hold at a chip top, which may read a
few ps below the block's own figure, was not measured. The M5 straps above the macros were left as they are.
