Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. Each finding below was shown with a failing case, and the plan was changed as listed. The last column names the
testbench run or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The dequantizer can fill an FFT bank only during the previous channel's window pass, and the parser waited for
       the last mantissa of a block. A stereo block took 300 + 2,000 + 300 + 640 + 300 = 3,540 cycles, so 1,770 per
       channel block and a product of 3,540.
     - high
     - Lanes count each channel's mantissa bits, the parser moves on once a block is allocated, and the dequantizer
       reads mantissas with its own bit reader from the stored block start. Exponent and pointer regions alternate in
       frames of four channels or fewer and are released channel by channel in larger frames.
     - testbench runs ``workload``, ``stereo`` and ``surround``, each printing ``block_cycles``; sign-off goal
       ``lane_block_cycles``
   * - 2
     - The sizing rule (nearest 50,000 instances) picked three lanes from the plan's estimates, and with one transform
       at about 1,050 cycles per channel the product is above 3,150.
     - high
     - The lane count is chosen among the values that meet the throughput goal. Three lanes are excluded unless the
       transform gets faster.
     - cell counts of the first synthesis for each lane count in ``runs/``; ``block_cycles`` with the chosen count
   * - 3
     - A reset of one domain alone left the other side of the FIFO running. After a transport reset in mid-frame the
       core read stale entries, and after a core reset it read entries again while ``s_axis_tready`` stayed high.
     - high
     - Each reset is synchronized into the other domain as a listed reset crossing. Either reset clears both sides and
       holds them until both are released. ``s_axis_tready`` is low while the transport domain sees either reset, and
       the core reports a frame lost to a transport reset.
     - testbench runs ``core_reset`` and ``transport_reset`` (reset in mid-frame, a beat offered in the first cycle
       after the reset ends); sign-off crossings
   * - 4
     - Units gated off when idle never saw their synchronous reset. After a core reset the configuration unit kept
       table-valid and the old slot map, and after power-up ``m_axis_tvalid`` could be unknown.
     - high
     - Every unit clock gate is forced on while the core reset is asserted.
     - testbench run ``core_reset`` (the first frame after the reset is refused with ``NO_TABLE``); four-state
       simulation after reset
   * - 5
     - Coupling, rematrixing and delta bit allocation can start in any block, so a frame found unsupported in block 3
       had already sent the PCM of blocks 0 to 2, and the rule that such a frame produces no PCM could not hold.
     - high
     - The rule is applied per block. From the first unsupported block to the end of the frame the service's channel
       blocks leave as PCM packets of zeros, the status names the block, and the delay-valid flags are cleared.
     - testbench run ``unsupported`` (rematrixing in block 3, coupling in block 0, delta bit allocation in block 2)
   * - 6
     - When the main service changed from 3/2 with LFE to 2/0, slot 1 overlapped the right channel with the centre
       channel's old tail, and slots 2 to 5 kept tails that clicked when 3/2 returned.
     - medium
     - A service's delay-valid flags are cleared when its ``acmod`` or ``lfeon`` differs from its previous decoded
       frame.
     - testbench run ``acmod`` (3/2 with LFE, 2/0, 3/2 with LFE)
   * - 7
     - For a short block each window cycle needs a value of each 64-point transform, which lay in two bank words, so
       the window pass needed two reads per cycle from a single-port bank.
     - medium
     - The last FFT pass of a short block interleaves the two transforms' outputs so that one word holds what one
       window cycle needs.
     - testbench run ``blockswitch`` (block switching on every channel); the transform's unit test cycle count for a
       short block
   * - 8
     - With the center column in the middle, the west band held about 60% of the cells at about 57% local density
       against 28% in the east, heading for 65 to 75% after scan and repair.
     - medium
     - The center column stands east of the middle, giving a west band of about 45 um and an east band of about 30 um.
     - density and congestion maps of the first placed run; the floorplan check's utilization per band

Coupling and rematrixing are common in broadcast AC-3, so blocks that use them are decoded as silence. They are
outside the function that the requirements list, and the specification states the limitation. No change was made for
this.

Second review
-------------

A second review worked further cases through the plan. The five below held for the plan as written. Each has a
testbench run or check that shows it on the design, and the table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - Block 1 of a 5.1 frame reuses every exponent but sends new SNR offsets. The exponent decoder writes nothing,
       so the plan's wait for the exponent region never applies, and the lanes write block 1's baps over block 0's
       before the dequantizer has read them. The LFE channel, with seven bins, goes first.
     - high
     - Already in the design. Every pointer region has a busy flag that is set when a dequantizer job that reads it is
       issued and cleared when that job is finished, and a lane starts only when its pointer region is free. The
       specification states the rule.
     - testbench run ``region_stalls`` (new SNR offsets with reused exponents in 5.1, 3/0 with LFE, 2/2 and 2/0
       frames, with long output stalls), which fails when the lane's wait is removed
   * - 10
     - In AC-3 syntax every channel's exponents precede the SNR offsets, so the parser waits at block N + 1's LFE
       exponents until the dequantizer has finished block N's LFE, and only then starts the lanes. With the plan's
       2,000 cycles per lane, a 5.1 block with new exponents everywhere takes about 11,600 cycles, a product of about
       3,870.
     - high
     - None needed. The lanes take about 570 cycles for a long channel, so the wait costs about 1,700 cycles a block.
       Measured ``block_cycles`` is 1,172 with new exponents in every block, a product of 2,344.
     - testbench run ``surround`` (four 3/2 frames with LFE and new exponents in every channel of every block)
   * - 11
     - Each reset was synchronized into the other domain by a ``reset_sync``, which asserts asynchronously into
       flip-flops that reset synchronously. At a clock edge some of them could take the reset and others not, so a
       FIFO pointer could clear while its synchronized copy did not, and a core reset pulled ``s_axis_tready`` low at
       any point of the transport cycle.
     - high
     - Each domain raises a reset request that the other domain takes through a ``sync_cell`` and acknowledges. The
       request is held until acknowledged, so a pulse of any width reaches both domains, and a new reset during an
       unacknowledged release is kept pending. The raw reset pins reach only their own ``reset_sync``.
     - ``tests/reset_domains/check.py`` (46 pins of the other domain reached before the change, none after); unit
       test of ``stream_input`` with pulses of 0.3 ns; testbench runs ``core_reset`` and ``transport_reset``, whose
       later resets are pulses of 0.6 and 0.4 ns between edges of the other clock; sign-off crossings
   * - 12
     - A 5.1 frame is followed at once by a stereo frame, whose channels own regions 2c and 2c + 1. The plan gives no
       wait in frames of four channels or fewer, so stereo channel 1 writes region 2 while the dequantizer still reads
       the 5.1 frame's channel 2. A long output stall within a stereo frame has the same effect two blocks later.
     - high
     - Already in the design. Every exponent region has the same busy flag as the pointer regions, across blocks and
       frames, and the parser waits for it before it starts a channel's exponents.
     - testbench runs ``region_stalls``, ``surround`` and ``workload``, which fail when the exponent wait is removed
   * - 13
     - A table reload cut off by a transport reset, or a load packet that ends early, left the table-valid flag set
       from the load before, so the next frame was decoded with a mixed table and reported as good.
     - high
     - Already in the specification and the design. The flag is cleared with the first beat of every table load and set
       only when a load of exactly 513 beats completes.
     - testbench runs ``transport_reset`` (a load cut after 256 beats, then frames refused with ``NO_TABLE``) and
       ``errors`` (a load of 300 beats, then a frame refused with ``NO_TABLE``)

Review of the square-slot derivative
------------------------------------

The plan of the square-slot derivative (release 3.0) was reviewed in the same way before its design work, against the
requirements, the plan and the specification and interface of the released design. Each finding below was shown with
a failing case, and the plan was changed as listed. The numbers continue those of the reviews above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The plan took the square slot as ruling out the 166.6 um frame buffer. A die of 165.85 x 174.0 um (28,858 um2,
       aspect 1.049) met the slot as then written (area at most 28,869 um2, aspect within 5%) and held the 2048x39
       with its halo with 1.4 um to spare, so the outline did not call for the RTL change.
     - medium
     - The slot is a die of at most 169.9 um on each side, held by goals on die width, height and area. The memory
       change is an input of its own, because the memory list of the target SoC holds the 256 x 256 macro in place of
       the 2048-deep one.
     - sign-off goals ``die_width_um``, ``die_height_um`` and ``die_area_um2``; the outline in the floorplan check
       (``scripts/check_floorplan.py --plan square``, run by ``make square_check``)
   * - 15
     - All new logic of the derivative (gather register, row write, zero fill, slot select) is in the frame store,
       which is never gated, while the plan hung spare flip-flops only on unit gates. A one-register fix to the row
       write, mapped to a spare on the parser's gate, gets no clock edge while the first frame after idle is received
       (up to 640 words, about 2,300 core cycles), before the descriptor opens that gate. The transport domain had no
       spare flip-flops.
     - medium
     - Spares are sized for each clock branch, the ungated core branch and the transport tree included. At least ten
       spare flip-flops on the ungated branch stand within 20 um of the gather control and the frame buffer pin edge,
       and a few hang on the transport tree near the FIFO.
     - the spare check by clock branch on the derivative's layout; dry-run mappings of release 1.3's held-dialnorm
       cone and of a one-register fix to the row write onto the derivative's spares within the reach bound (run
       record of the derivative's spares)
   * - 16
     - Stacked, the center RAMs need 88 and 93.2 um against a half core of 83 um, so each pair stands side by side,
       with the pins of one macro facing the back of the other across two 2 um halos, which are keep-outs. The table
       RAM on the inside lost the room for about 370 hold buffers on its 74 inputs, and its 139 signals had to cross
       the FFT banks.
     - low
     - In each pair the macro with fewer inputs stands inside, and the gap is the two halos plus at least 2 um of
       rows, counted in the band budget. The 266 inputs of the frame buffer get hold room at its pin edge.
     - the floorplan check of keep-outs, pair order and pair rows; hold at FF on the macro inputs in the sign-off
   * - 17
     - The plan held the derivative to every target, one of which sets the outline from a starting utilization of
       53%. By the plan's own figures the start was 56.6%, and 53% would need a die of about 175.4 um square
       (30,770 um2), larger than the slot. On release 1.0's basis the same core gives about 51%.
     - low
     - The slot replaces the outline rule for the derivative, and the specification states the starting utilization
       on release 1.0's basis (synthesized cells and Liberty macro areas over the core).
     - the floorplan check's starting utilization on that basis

No fault was found in the data through the new organization (legal frames fill whole rows, the last row is written
before the descriptor, frame-too-long trips at beat 1,024, the slot register stays aligned under the write-first
arbiter), nor in throughput, the read path, the pin pitch at the frame buffer edge, area, cell count, idle share,
skew or IR drop.
