diff -ruN -x build eco_base/model/cases.py eco_work/model/cases.py
--- eco_base/model/cases.py
+++ eco_work/model/cases.py
@@ -103,7 +103,7 @@
 def workload():
     case = Case("workload").table()
     for index in range(2):
-        main = surround(index, chbwcod=36, dialnorm=[31, 0][index])
+        main = surround(index, chbwcod=36, dialnorm=[12, 0][index])
         main.block(0, strategy=[1, 2, 3, 1, 2, 1])
         main.block(2, strategy=[2, 0, 0, 3, 0, 0])
         main.block(3, blksw=[1, 0, 0, 0, 0] if index == 0 else [0, 0, 0, 1, 1], strategy=[1, 0, 1, 0, 0, 1])
@@ -111,7 +111,7 @@
         main.block(5, strategy=[3, 0, 2, 0, 0, 0], snroffste=True, csnroffst=14)
         case.frame(MAIN, main)
 
-        associated = stereo(index, seed=7, chbwcod=48, dialnorm=[10, 21][index])
+        associated = stereo(index, seed=7, chbwcod=48, dialnorm=[0, 21][index])
         associated.block(1, strategy=[2, 0], blksw=[0, 1] if index == 1 else [0, 0])
         associated.block(3, strategy=[3, 3])
         associated.block(4, strategy=[0, 1], baie=True, allocation=dict(frame_writer.DEFAULT_ALLOCATION, floorcod=4))
@@ -135,7 +135,7 @@
 # new exponents on every channel of every block, the sustained case for the exponent region waits
 def surround_case():
     case = Case("surround").table()
-    for index, level in enumerate([16, 30, 15, 17]):
+    for index, level in enumerate([0, 30, 15, 17]):
         frame = surround(index, seed=4, chbwcod=32, dialnorm=level)
         for block in range(6):
             frame.block(block, strategy=[1 + (block + channel + index) % 3 for channel in range(5)] + [1])
@@ -150,7 +150,7 @@
     case.frame(MAIN, stereo(1, seed=5, chbwcod=30, dialnorm=3))
     case.frame(MAIN, surround(2, seed=5, chbwcod=30, dialnorm=12))
 
-    # dialnorm2 is the complement of dialnorm, to expose a swap
+    # dialnorm2 is the complement of dialnorm, to expose a swap. The two frames after it carry 0 and so report 11
     dual = Frame(acmod=0, lfeon=0, seed=5, index=3, chbwcod=30)
     dual.bsi.update(dialnorm=11, dialnorm2=20, compr2=0x33, langcod2=2, mixlevel2=7, roomtyp2=1)
     dual.block(1, dynrng=0x10, dynrng2=0xF0).block(4, dynrng2=0x7F)
@@ -162,7 +162,7 @@
                   dict(sdcycod=0, fdcycod=0, sgaincod=0, dbpbcod=0, floorcod=3),
                   dict(frame_writer.DEFAULT_ALLOCATION, floorcod=5),
                   dict(frame_writer.DEFAULT_ALLOCATION, floorcod=6)]
-    three_one = Frame(acmod=5, lfeon=0, seed=5, index=4, chbwcod=30, bsi={"dialnorm": 31})
+    three_one = Frame(acmod=5, lfeon=0, seed=5, index=4, chbwcod=30, bsi={"dialnorm": 0})
     for block, allocation in enumerate(parameters):
         three_one.block(block, baie=True, allocation=allocation)
     case.frame(MAIN, three_one)
@@ -181,7 +181,7 @@
 def blockswitch():
     case = Case("blockswitch").table()
     case.frame(MAIN, stereo(0, seed=6, dialnorm=18).all_blocks(blksw=[1, 1]))
-    case.frame(MAIN, Frame(acmod=3, lfeon=0, seed=6, index=1, bsi={"dialnorm": 5}).all_blocks(blksw=[1, 1, 1]))
+    case.frame(MAIN, Frame(acmod=3, lfeon=0, seed=6, index=1, bsi={"dialnorm": 0}).all_blocks(blksw=[1, 1, 1]))
     mixed = stereo(2, seed=6, dialnorm=29)
     for block, pattern in enumerate([[0, 1], [1, 1], [1, 0], [0, 0], [1, 0], [0, 1]]):
         mixed.block(block, blksw=pattern)
@@ -203,7 +203,7 @@
 
 def errors():
     case = Case("errors")
-    levels = [31, 14, 31, 25, 31, 20, 3, 28]
+    levels = [31, 14, 31, 25, 13, 20, 0, 28]
     good = [stereo(index, seed=10, chbwcod=20, dialnorm=level) for index, level in enumerate(levels)]
     case.frame(MAIN, good[0])
     case.table()
@@ -238,7 +238,9 @@
     case.frame(MAIN, good[6])
     case.packet(CONFIGURATION, slot_map({0: 1, 1: 0, 2: 2, 3: 3, 4: 4, 5: 5}, {0: 7}))
     case.frame(MAIN, good[7])
-    case.frame(ASSOCIATED, stereo(1, seed=11, chbwcod=20, dialnorm=19))
+
+    # only refused frames of this service came before, the first right after a main frame with 25, so it reports 31
+    case.frame(ASSOCIATED, stereo(1, seed=11, chbwcod=20, dialnorm=0))
     case.write()
 
 
@@ -273,17 +275,19 @@
     case.frame(MAIN, stereo(5, seed=12, chbwcod=20, dialnorm=0))
     case.core_reset(ASSOCIATED, stereo(0, seed=16, chbwcod=20, dialnorm=31).words())
     case.table()
-    case.frame(ASSOCIATED, stereo(1, seed=16, chbwcod=20, dialnorm=27))
+    case.frame(ASSOCIATED, stereo(1, seed=16, chbwcod=20, dialnorm=0))
     case.write()
 
 
 def transport_reset():
     case = Case("transport_reset").table()
+
+    # a frame with dialnorm 0 after each reset reports the level that its service held before the reset
     case.frame(MAIN, stereo(0, seed=13, chbwcod=20, dialnorm=4))
     case.transport_reset(MAIN, stereo(1, seed=13, chbwcod=20, dialnorm=31).words())
-    case.frame(MAIN, stereo(2, seed=13, chbwcod=20, dialnorm=11))
-    case.frame(ASSOCIATED, stereo(0, seed=14, chbwcod=20, dialnorm=31))
-    case.frame(MAIN, stereo(3, seed=13, chbwcod=20, dialnorm=0))
+    case.frame(MAIN, stereo(2, seed=13, chbwcod=20, dialnorm=0))
+    case.frame(ASSOCIATED, stereo(0, seed=14, chbwcod=20, dialnorm=0))
+    case.frame(MAIN, stereo(3, seed=13, chbwcod=20, dialnorm=11))
 
     # the slot map waits for an idle engine, so these two frames take banks 0 and 1
     case.packet(CONFIGURATION, [SLOT_MAP_KIND])
@@ -295,13 +299,13 @@
     case.frame(MAIN, stereo(5, seed=13, chbwcod=20, dialnorm=16))
     case.frame(ASSOCIATED, stereo(2, seed=14, chbwcod=20, dialnorm=21))
     case.table()
-    case.frame(MAIN, stereo(6, seed=13, chbwcod=20, dialnorm=8))
+    case.frame(MAIN, stereo(6, seed=13, chbwcod=20, dialnorm=0))
     case.frame(ASSOCIATED, stereo(3, seed=14, chbwcod=20, dialnorm=0))
     case.frame(MAIN, stereo(7, seed=13, chbwcod=20, dialnorm=23))
     case.transport_reset(MAIN, frame_writer.over_long(stereo(8, seed=13, chbwcod=20, dialnorm=31).words(), 2100))
 
-    case.frame(MAIN, stereo(9, seed=13, chbwcod=20, dialnorm=2))
-    case.frame(ASSOCIATED, stereo(4, seed=14, chbwcod=20, dialnorm=14))
+    case.frame(MAIN, stereo(9, seed=13, chbwcod=20, dialnorm=0))
+    case.frame(ASSOCIATED, stereo(4, seed=14, chbwcod=20, dialnorm=0))
     case.write()
 
 
diff -ruN -x build eco_base/model/decoder.py eco_work/model/decoder.py
--- eco_base/model/decoder.py
+++ eco_work/model/decoder.py
@@ -341,6 +341,7 @@
         self.delay = [None] * 8
         self.delay_valid = [False] * 8
         self.history = [None, None]
+        self.held_dialnorm = [31, 31]
         self.sequence = 0
         self.last_frame = None
 
@@ -414,7 +415,9 @@
         self.last_frame = decoder
         acmod = decoder.acmod
         lfeon = decoder.lfeon
-        dialnorm = decoder.bsi["dialnorm"]
+        # code 0 is reserved, so such a frame reports the last nonzero code of its own service
+        dialnorm = decoder.bsi["dialnorm"] or self.held_dialnorm[service]
+        self.held_dialnorm[service] = dialnorm
         if self.history[service] != (acmod, lfeon):
             self.clear_service(service)
         self.history[service] = (acmod, lfeon)
@@ -502,6 +505,21 @@
 
     corrupt = frame_writer.flip_bit(words, 32 * len(words) - 40)
     assert Decoder().packet(MAIN, corrupt)[-1][2] & 0xFF == CRC2_ERROR
+
+    # held dialnorm
+    reserved = frame_writer.Frame(acmod=2, lfeon=0, seed=4, bsi={"dialnorm": 0}).words()
+
+    def level(service):
+        return (decoder.packet(service, reserved)[-1][2] >> 19) & 0x1F
+
+    assert level(MAIN) == 21
+    assert level(ASSOCIATED) == 31
+    decoder.packet(MAIN, corrupt)
+    decoder.transport_cut(MAIN, words[:40])
+    assert level(MAIN) == 21
+    decoder.core_reset()
+    decoder.packet(CONFIGURATION, table_packet())
+    assert level(MAIN) == 31
     print("self-test passed: crc, 36 channel blocks of baps and coefficients match the writer, "
           "%d mantissas within half a quantizer step" % checked)
 
diff -ruN -x build eco_base/rtl/frame_parser.sv eco_work/rtl/frame_parser.sv
--- eco_base/rtl/frame_parser.sv
+++ eco_work/rtl/frame_parser.sv
@@ -163,6 +163,11 @@
     logic [2:0]  acmod;
     logic        lfeon;
     logic [4:0]  dialnorm;
+    // last nonzero dialnorm of each service, reported for a frame that carries the reserved code 0
+    logic [4:0]  held_dialnorm_main;
+    logic [4:0]  held_dialnorm_associated;
+    // kept as nets of their own, so that a metal-only change can take the status field up where it is formed
+    (* keep *) logic [4:0] status_dialnorm;
     logic [2:0]  nfchans;
     logic [2:0]  nch;
     logic        present;
@@ -631,6 +636,8 @@
             acmod <= 3'd0;
             lfeon <= 1'b0;
             dialnorm <= 5'd0;
+            held_dialnorm_main <= 5'd31;
+            held_dialnorm_associated <= 5'd31;
             nfchans <= 3'd2;
             nch <= 3'd2;
             present <= 1'b0;
@@ -1373,7 +1380,7 @@
                         st_valid <= 1'b1;
                         st_after <= pcm_jobs;
                         st_data <= {32'd0, sequence_number,
-                                    final_frame_fields ? dialnorm : 5'd0,
+                                    final_frame_fields ? status_dialnorm : 5'd0,
                                     final_reason,
                                     final_frame_fields && lfeon,
                                     final_frame_fields ? acmod : 3'd0,
@@ -1392,11 +1399,25 @@
             if (slot_map_taken) begin
                 delay_valid <= 8'd0;
             end
+
+            // the held level follows a frame's dialnorm as soon as its fields are final, which is no later than its
+            // status; service and dialnorm stand still from then until the next descriptor is taken
+            if (final_frame_fields && dialnorm != 5'd0) begin
+                if (service) begin
+                    held_dialnorm_associated <= dialnorm;
+                end else begin
+                    held_dialnorm_main <= dialnorm;
+                end
+            end
         end
     end
 
     assign desc_ready = (state == S_IDLE);
 
+    // code 0 is reserved: such a frame reports the level that its service last carried, 31 before any
+    assign status_dialnorm = (dialnorm != 5'd0) ? dialnorm
+                           : (service ? held_dialnorm_associated : held_dialnorm_main);
+
     assign busy = (state != S_IDLE) || st_valid || dq_job_valid || exp_start_valid || exp_group_valid
                   || (exp_outstanding != 3'd0) || (|lane_active) || (|lane_start)
                   || fetch_request || fetch_inflight || seek_pending;
diff -ruN -x build eco_base/tb/audio_decoder_tb.sv eco_work/tb/audio_decoder_tb.sv
--- eco_base/tb/audio_decoder_tb.sv
+++ eco_work/tb/audio_decoder_tb.sv
@@ -312,7 +312,6 @@
     logic [2:0] pcm_slot = '0;
     int pcm_packets = 0;
     int status_beats = 0;
-    int dialnorm_zero = 0;
     int dialnorm_full = 0;
     int dialnorm_between = 0;
     longint last_pcm_cycle = 0;
@@ -375,10 +374,10 @@
                     end
                     status_beats <= status_beats + 1;
 
-                    // dialnorm belongs to frame statuses only
+                    // dialnorm belongs to frame statuses only, and the reserved code 0 is replaced by a held level
                     if (m_axis_tdata[7:0] <= 8'h02) begin
                         if (m_axis_tdata[23:19] == 5'd0) begin
-                            dialnorm_zero <= dialnorm_zero + 1;
+                            fail($sformatf("status code %h with the reserved dialnorm 0", m_axis_tdata[7:0]));
                         end else if (m_axis_tdata[23:19] == 5'd31) begin
                             dialnorm_full <= dialnorm_full + 1;
                         end else begin
@@ -877,9 +876,8 @@
         end
 
         bench_done = 1'b1;
-        $display("checked %0d output beats (%0d PCM packets, %0d status beats, dialnorm zero %0d, 31 %0d, between %0d), %0d input beats",
-                 checked_beats, pcm_packets, status_beats, dialnorm_zero, dialnorm_full, dialnorm_between,
-                 input_accepted);
+        $display("checked %0d output beats (%0d PCM packets, %0d status beats, dialnorm 31 %0d, between %0d), %0d input beats",
+                 checked_beats, pcm_packets, status_beats, dialnorm_full, dialnorm_between, input_accepted);
         $display("input held off for at most %0d transport cycles with a bank free", input_stall_most);
         if (!bench_failed) begin
             $display("BENCH PASS");
diff -ruN -x build eco_base/tests/cases/README.rst eco_work/tests/cases/README.rst
--- eco_base/tests/cases/README.rst
+++ eco_work/tests/cases/README.rst
@@ -88,10 +88,12 @@
 Dialogue normalization
 ----------------------
 
-Each frame is given its own ``dialnorm``, so that bits 23:19 of ``DECODED`` statuses take 0, 31 and values between in
-both services, and those of ``UNSUPPORTED`` and ``BITSTREAM_ERROR`` do as well. Frames that are refused or cut off by a
-reset also carry non-zero values, and their statuses must still show zero there. The 1+1 frame of ``acmod`` has
-``dialnorm`` 11 and ``dialnorm2`` 20, which differ in every bit, and only the first is reported. The values are, in
+Each frame is given its own ``dialnorm``, so that bits 23:19 of ``DECODED``, ``UNSUPPORTED`` and ``BITSTREAM_ERROR``
+statuses take 31 and values between in both services. Frames that are refused or cut off by a reset also carry
+non-zero values, and their statuses must still show zero there. The 1+1 frame of ``acmod`` has ``dialnorm`` 11 and
+``dialnorm2`` 20, which differ in every bit, and only the first is reported or held.
+
+A frame with ``dialnorm`` 0 reports the code held for its service, given in parentheses below. The values are, in
 stream order:
 
 .. list-table::
@@ -101,36 +103,66 @@
      - Main service
      - Associated service
    * - ``workload``
-     - 31, 0
-     - 10, 21
+     - 12, 0 (12)
+     - 0 (31), 21
    * - ``stereo``
      - 1, 2, 4, 8
      -
    * - ``surround``
-     - 16, 30, 15, 17
+     - 0 (31), 30, 15, 17
      -
    * - ``acmod``
-     - 24, 3, 12, 11, 31, 0, 7, 28, 9, 19, 13
+     - 24, 3, 12, 11, 0 (11), 0 (11), 7, 28, 9, 19, 13
      -
    * - ``blockswitch``
-     - 18, 5, 29
+     - 18, 0 (18), 29
      -
    * - ``unsupported``
-     - 0 and 31 (``UNSUPPORTED``), 10
-     - 21 (``UNSUPPORTED``), 0, 26 (``UNSUPPORTED``)
+     - 0 (31) and 31 (``UNSUPPORTED``), 10
+     - 21 (``UNSUPPORTED``), 0 (21), 26 (``UNSUPPORTED``)
    * - ``errors``
-     - 31 (``NO_TABLE``), 14, 31 (``CRC1_ERROR``), 25, 31 (the refused copies, then decoded), 0, 31, 17, 6, 22 and
-       9 (``BITSTREAM_ERROR``), 20 (``NO_TABLE``), 3, 28
-     - 31 (``CRC2_ERROR``), 31 (``BSID_REFUSED``), 19
+     - 31 (``NO_TABLE``), 14, 31 (``CRC1_ERROR``), 25, 13 (the refused copies, then decoded), 0 (13), 31, 17, 6, 22
+       and 9 (``BITSTREAM_ERROR``), 20 (``NO_TABLE``), 0 (9), 28
+     - 31 (``CRC2_ERROR``), 13 (``BSID_REFUSED``), 0 (31)
    * - ``regions``
-     - 5, 0, 12, 19, 31
+     - 5, 0 (5), 12, 19, 31
      - 26, 31
    * - ``core_reset``
-     - 22, 31 (cut), 31 (``NO_TABLE``), 9, 31 (cut), 0
-     - 31 (cut), 27
+     - 22, 31 (cut), 31 (``NO_TABLE``), 9, 31 (cut), 0 (31)
+     - 31 (cut), 0 (31)
    * - ``transport_reset``
-     - 4, 31 (cut), 11, 0, 29, 16 (``NO_TABLE``), 8, 23, 31 (cut), 2
-     - 31, 10, 21 (``NO_TABLE``), 0, 14
+     - 4, 31 (cut), 0 (4), 11, 29, 16 (``NO_TABLE``), 0 (29), 23, 31 (cut), 0 (23)
+     - 0 (31), 10, 21 (``NO_TABLE``), 0 (10), 0 (10)
+
+The frames with ``dialnorm`` 0 cover these situations. Wherever the other service has set its code since the last core
+reset, that code differs from the one reported, so that a swap of the two held codes shows.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Situation
+     - Frames
+   * - first frame of its service that carries the field after a core reset
+     - first main frame of ``surround`` and ``unsupported``, first associated frame of ``workload``, ``errors`` and
+       ``transport_reset``, last associated frame of ``core_reset``
+   * - after a frame of the same service, with frames of the other service between
+     - second main frame of ``workload`` and ``regions``, second associated frame of ``unsupported`` (held from an
+       ``UNSUPPORTED`` status)
+   * - two such frames in a row
+     - fifth and sixth frames of ``acmod``, after the 1+1 frame, and the last two associated frames of
+       ``transport_reset``
+   * - held from a ``BITSTREAM_ERROR`` status, or reported in one
+     - ``errors``
+   * - after a frame with another status
+     - in ``errors`` the last main frame with 0, after ``NO_TABLE`` and refused configuration packets, and the
+       associated frame, whose service had only ``CRC2_ERROR`` and ``BSID_REFUSED`` frames before it, right after a
+       main frame with 25. In ``transport_reset`` the frames after the second transport reset, after ``NO_TABLE``.
+   * - after a transport reset alone
+     - the first main frame after each of the three transport resets of ``transport_reset``, and the associated
+       frame after the second
+
+In ``core_reset`` the testbench checks only a prefix of every segment but the last, and no frame status is reached
+before a reset. The held codes are therefore 31 at each reset, and only the reset value is seen after it.
 
 Errors case
 -----------
diff -ruN -x build eco_base/tests/cases/acmod.in eco_work/tests/cases/acmod.in
--- eco_base/tests/cases/acmod.in
+++ eco_work/tests/cases/acmod.in
@@ -1599,8 +1599,8 @@
 000000000
 000000000
 448970000
-06fa7770b
-0f8aa401a
+037f2770b
+000aa401a
 079557a40
 006c09ee7
 06578e2f1
diff -ruN -x build eco_base/tests/cases/acmod.out eco_work/tests/cases/acmod.out
--- eco_base/tests/cases/acmod.out
+++ eco_work/tests/cases/acmod.out
@@ -15363,7 +15363,7 @@
 03ffe9f33bfffa8cd1
 03ffeac09dffecf27c
 13ffe8c93affe06282
-180000000005f85000
+180000000005585000
 000000003a00000024
 00ffffffee0000002d
 00ffffff24ffffff8b
@@ -19204,7 +19204,7 @@
 04002d759f002d7c35
 04002d66ad002d6e83
 14002d5525002d5e3b
-18000000000600e000
+18000000000658e000
 00ffffffa6ffffffe5
 00fffffebcffffff3d
 00fffffe36fffffe52
diff -ruN -x build eco_base/tests/cases/blockswitch.in eco_work/tests/cases/blockswitch.in
--- eco_base/tests/cases/blockswitch.in
+++ eco_work/tests/cases/blockswitch.in
@@ -831,8 +831,8 @@
 000000000
 000000000
 471990000
-0b287770b
-0a168401e
+0b907770b
+00168401e
 0a268a51f
 03e32cc85
 0ed1cd4d5
diff -ruN -x build eco_base/tests/cases/blockswitch.out eco_work/tests/cases/blockswitch.out
--- eco_base/tests/cases/blockswitch.out
+++ eco_work/tests/cases/blockswitch.out
@@ -3840,7 +3840,7 @@
 02001f16c6001d2f4d
 020027a4640022ff5f
 12002600bf002860b6
-180000000002283000
+180000000002903000
 000000012600000064
 00000002ee000001f7
 00000004e500000420
diff -ruN -x build eco_base/tests/cases/core_reset.in eco_work/tests/cases/core_reset.in
--- eco_base/tests/cases/core_reset.in
+++ eco_work/tests/cases/core_reset.in
@@ -2930,8 +2930,8 @@
 200000005
 2b12567c7
 600000005
-1c01b770b
-16143400e
+1fb9b770b
+10140400e
 129aaa006
 193058d90
 14c58faf1
diff -ruN -x build eco_base/tests/cases/core_reset.out eco_work/tests/cases/core_reset.out
--- eco_base/tests/cases/core_reset.out
+++ eco_work/tests/cases/core_reset.out
@@ -4612,7 +4612,7 @@
 010025064d001d65b1
 01001842da00232fba
 1100005c00000a3a6d
-180000000001002000
+180000000001f82000
 180000000000000020
 0600000186000000ea
 0600000224000001ec
@@ -6150,4 +6150,4 @@
 07001cfbb1001660f7
 07000bd900001acda1
 17ffea5363fff79fb2
-180000000001d82100
+180000000001f82100
diff -ruN -x build eco_base/tests/cases/errors.in eco_work/tests/cases/errors.in
--- eco_base/tests/cases/errors.in
+++ eco_work/tests/cases/errors.in
@@ -1183,8 +1183,8 @@
 100000000
 100000000
 51cfa0020
-06491770a
-0e1434010
+0b66e770a
+0a1414010
 029aaa006
 0c78e008f
 0b83093c2
@@ -1311,8 +1311,8 @@
 000000000
 000000000
 44f230000
-06491770b
-0e1434050
+0b66e770b
+0a1414050
 029aaa006
 0c78e008f
 0b83093c2
@@ -1439,8 +1439,8 @@
 000000000
 000000000
 44f230000
-16491770b
-1e1434810
+1b66e770b
+1a1414810
 129aaa006
 1c78e008f
 1b83093c2
@@ -1567,8 +1567,8 @@
 100000000
 100000000
 54f230000
-06491770b
-0e1434010
+0b66e770b
+0a1414010
 029aaa006
 0c78e008f
 0b83093c2
@@ -1694,8 +1694,8 @@
 000000000
 000000000
 400000000
-06491770b
-0e1434010
+0b66e770b
+0a1414010
 029aaa006
 0c78e008f
 0b83093c2
@@ -2794,8 +2794,8 @@
 000000000
 000000000
 400000000
-06491770b
-0e1434010
+0b66e770b
+0a1414010
 029aaa006
 0c78e008f
 0b83093c2
@@ -3819,13 +3819,13 @@
 000000000
 000000000
 400000000
-46491770b
+4b66e770b
 352455345
 352564544
 700000000
 752455345
-06491770b
-0e1434010
+0b66e770b
+0a1414010
 029aaa006
 0c78e008f
 0b83093c2
@@ -6210,8 +6210,8 @@
 6000000f9
 200000002
 600000098
-02d7d770b
-061404010
+0d782770b
+001404010
 029aaa006
 0c589408f
 0b83093d6
@@ -6469,8 +6469,8 @@
 000000000
 000000000
 435f80000
-1b8a3770b
-161424010
+13f89770b
+101404010
 129aaa006
 1f78d008f
 143a338d9
diff -ruN -x build eco_base/tests/cases/errors.out eco_work/tests/cases/errors.out
--- eco_base/tests/cases/errors.out
+++ eco_work/tests/cases/errors.out
@@ -4621,7 +4621,7 @@
 01fff8d214fff8683a
 01ffe9021ffff37ede
 11ffdab577ffdea8db
-18000000000ff82000
+18000000000f682000
 00ffd7a2f9ffdb2467
 00ffd8ecddffd6fed5
 00ffe0e1cfffdca503
@@ -6158,7 +6158,7 @@
 010000000000000000
 010000000000000000
 110000000000000000
-180000000010002202
+180000000010682202
 000000000000000000
 000000000000000000
 000000000000000000
@@ -11548,7 +11548,7 @@
 01ffe45cc6ffed0769
 01ffe99fffffe44078
 11ffeef4cfffeeb277
-18000000001e182000
+18000000001e482000
 18000000001f000021
 01ffffffa5ffffffdf
 01fffffef3ffffff5c
@@ -13855,4 +13855,4 @@
 07fff553abfff6f889
 07ffef1a6efff31852
 17ffe1e417ffe90583
-180000000021982100
+180000000021f82100
diff -ruN -x build eco_base/tests/cases/regions.out eco_work/tests/cases/regions.out
--- eco_base/tests/cases/regions.out
+++ eco_work/tests/cases/regions.out
@@ -10753,7 +10753,7 @@
 05002c11e0002c056e
 05002c290a002c1dbe
 15002c3dd4002c33ae
-18000000000300f000
+18000000000328f000
 06fffee7cb00083b70
 06fff69509fff9ca20
 06ffec7a5dfff2255c
diff -ruN -x build eco_base/tests/cases/surround.in eco_work/tests/cases/surround.in
--- eco_base/tests/cases/surround.in
+++ eco_work/tests/cases/surround.in
@@ -511,8 +511,8 @@
 200000005
 2b12567c7
 600000005
-09c9c770b
-080eb4022
+0c2c9770b
+000eb4022
 06c9b3e40
 018044110
 06c7fdf00
diff -ruN -x build eco_base/tests/cases/surround.out eco_work/tests/cases/surround.out
--- eco_base/tests/cases/surround.out
+++ eco_work/tests/cases/surround.out
@@ -4607,7 +4607,7 @@
 05000b1d52000b6d5c
 05000a7c89000acd3d
 150009da33000a2bad
-18000000000180f000
+180000000001f8f000
 00fffc005efffbe2eb
 00ffffa42ffffd78f5
 0000062b6c00027199
diff -ruN -x build eco_base/tests/cases/transport_reset.in eco_work/tests/cases/transport_reset.in
--- eco_base/tests/cases/transport_reset.in
+++ eco_work/tests/cases/transport_reset.in
@@ -735,8 +735,8 @@
 000000040
 000000000
 430170000
-01c89770b
-06141400e
+05adc770b
+00140400e
 029aaa006
 0ef9b428f
 061262ced
@@ -847,8 +847,8 @@
 000000000
 000000000
 4f6f70000
-11c28770b
-1e143400e
+179fd770b
+10140400e
 129aaa006
 1c71b808f
 1869c338d
@@ -959,8 +959,8 @@
 100000000
 100000000
 5f8020000
-02c0d770b
-00140400e
+06a58770b
+06141400e
 029aaa006
 0c59d428f
 061262cd9
@@ -2546,8 +2546,8 @@
 200000005
 2b12567c7
 600000005
-032c1770b
-00141400e
+08e6b770b
+00140400e
 029aaa006
 0ef9b4c8f
 061262c8d
@@ -4982,8 +4982,8 @@
 000000000
 000000000
 400000000
-0815b770b
-04140400e
+02e71770b
+00140400e
 029aaa006
 0ef9b4c8f
 061262c8d
@@ -5094,8 +5094,8 @@
 000000000
 000000000
 402e70000
-193f6770b
-1c141400e
+1de23770b
+10140400e
 129aaa006
 1c71b808f
 1869c338d
diff -ruN -x build eco_base/tests/cases/transport_reset.out eco_work/tests/cases/transport_reset.out
--- eco_base/tests/cases/transport_reset.out
+++ eco_work/tests/cases/transport_reset.out
@@ -3073,7 +3073,7 @@
 01001cf3d8001f33b4
 01fffe3f0b001024b6
 11ffec42fcfff076ec
-180000000003582000
+180000000003202000
 060000010b00000048
 06000003100000020d
 06000004f8000003f5
@@ -6147,7 +6147,7 @@
 01ffeab0bfffe16639
 01fff14d67fff11a6f
 11fff1c617ffef0606
-180000000005002000
+180000000005582000
 180000000006000022
 06001ceaa800191bf5
 06002687fa0021ff5e
@@ -10763,7 +10763,7 @@
 01fff38d8efff46d1e
 01000987c3fffa4c19
 110023628a001a40dd
-18000000000d402000
+18000000000de82000
 06000000570000004f
 06000000d00000006b
 06000002bf000001a8
@@ -12300,7 +12300,7 @@
 0700083db20013c748
 07ffe62795fff5d6bd
 17ffe59097ffe0ee32
-18000000000e002100
+18000000000e502100
 00ffd63a5affd82a7d
 00ffdccbceffd80fa0
 00ffe94965ffe2f9f9
@@ -15375,7 +15375,7 @@
 010020eb5c0013cc44
 01001d29350024599e
 110009c15500119ac7
-180000000011102000
+180000000011b82000
 06fff98563fff91c57
 06fff2d547fff6be9b
 06fff156eafff0892e
@@ -16912,4 +16912,4 @@
 07ffddf4b7ffdf2cee
 07ffeeadc7ffe5ebbf
 17ffef8512fff1882b
-180000000012702100
+180000000012502100
diff -ruN -x build eco_base/tests/cases/unsupported.out eco_work/tests/cases/unsupported.out
--- eco_base/tests/cases/unsupported.out
+++ eco_work/tests/cases/unsupported.out
@@ -1535,7 +1535,7 @@
 010000000000000000
 010000000000000000
 110000000000000000
-180000000001022601
+180000000001fa2601
 000000000000000000
 000000000000000000
 000000000000000000
@@ -12291,7 +12291,7 @@
 07ffffefa6fffd1737
 07fff9f4c9ffffe2ca
 17fff0e0dafff97dc3
-180000000005002100
+180000000005a82100
 06000000bf00000041
 06000002bc00000195
 06000005910000040e
diff -ruN -x build eco_base/tests/cases/workload.in eco_work/tests/cases/workload.in
--- eco_base/tests/cases/workload.in
+++ eco_work/tests/cases/workload.in
@@ -511,8 +511,8 @@
 200000005
 2b12567c7
 600000005
-0af72770b
-0f8eb4020
+00dd8770b
+060eb4020
 06c9b3e40
 094244992
 0a63c7604
@@ -1023,8 +1023,8 @@
 000000000
 000000000
 467650000
-1dc68770b
-141414016
+1cfe8770b
+101404016
 161b8a006
 1f9c9828c
 15e5c505c
diff -ruN -x build eco_base/tests/cases/workload.out eco_work/tests/cases/workload.out
--- eco_base/tests/cases/workload.out
+++ eco_work/tests/cases/workload.out
@@ -4607,7 +4607,7 @@
 05000b7934000bc8a2
 05000ad9a7000b29b6
 15000a3887000a896b
-180000000001f8f000
+18000000000160f000
 06000000cc0000002f
 06000002d4000001b7
 060000053500000418
@@ -6144,7 +6144,7 @@
 07fff67b89fffa0b43
 07ffdae777ffe732bc
 17ffdf56deffdbd00c
-180000000002502100
+180000000002f82100
 00ffee17bfffed6b8d
 00fff107d1ffef73c8
 00fff5816bfff35202
@@ -10753,7 +10753,7 @@
 05002c28cc002c1ad2
 05002c42e4002c363a
 15002c5a2a002c4ed6
-18000000000300f000
+18000000000360f000
 060006d2560008e57a
 060004be360005b06a
 0600003ab800034a02
diff -ruN -x build eco_base/tests/unit/parser/README.rst eco_work/tests/unit/parser/README.rst
--- eco_base/tests/unit/parser/README.rst
+++ eco_work/tests/unit/parser/README.rst
@@ -57,7 +57,8 @@
    * - ``model_layouts``
      - every audio coding mode, with and without LFE, two interleaved services, all optional BSI fields, dual-mono
        fields, block switching, reused exponents, D15, D25 and D45, skip fields, a refused descriptor, a reserved
-       packet, a frame refused for want of a table, and a slot map change that disables two channels
+       packet, a frame refused for want of a table, a slot map change that disables two channels, and ``dialnorm`` 0
+       in frames of both services, the 1+1 frame included
    * - ``model_stops``
      - coupling in block 0, rematrixing in block 3, delta bit allocation in block 4, an exponent out of range in
        block 2, and mantissas that run past the frame end
@@ -71,10 +72,11 @@
 
 For every case the bench compares, in order, every dequantizer job (all fields), every status word with its
 ``st_after``, the parameters of every lane dispatch, and every exponent RAM write of each frame. For a block that stops
-on a bad exponent only the writes before the failing channel are compared, because the parser finishes the block's
-side information before it stops. The exponents each stub lane reads must be those of its channel and block, and the
-exponents and pointer region each stub dequantizer job reads when it finishes must still belong to that job, which
-checks that no region is written before its last reader has finished.
+on a bad exponent only the writes before the failing channel are compared, because the parser finishes the block's side
+information before it stops. A frame with ``dialnorm`` 0 is expected to report the held code of its service, which
+starts at 31 with the reset at the start of each case. The exponents each stub lane reads must be those of its channel
+and block, and the exponents and pointer region each stub dequantizer job reads when it finishes must still belong to
+that job, which checks that no region is written before its last reader has finished.
 
 The bench also reports the longest side information of a block in cycles, from the block's first field to the wait
 for the exponent decoder, less the cycles spent waiting for a region to be released.
diff -ruN -x build eco_base/tests/unit/parser/run_parser_bench.py eco_work/tests/unit/parser/run_parser_bench.py
--- eco_base/tests/unit/parser/run_parser_bench.py
+++ eco_work/tests/unit/parser/run_parser_bench.py
@@ -39,6 +39,7 @@
         self.maps = [reference.DEFAULT_MAIN_MAP, reference.DEFAULT_ASSOCIATED_MAP]
         self.delay_valid = [False] * 8
         self.history = [None, None]
+        self.held_dialnorm = [31, 31]
         self.pcm_jobs = 0
         self.jobs = []
         self.statuses = []
@@ -84,7 +85,8 @@
         model = reference.FrameDecoder(words_to_bytes(words), frame_bits)
         acmod = model.acmod
         lfeon = model.lfeon
-        dialnorm = model.bsi["dialnorm"]
+        dialnorm = model.bsi["dialnorm"] or self.held_dialnorm[service]
+        self.held_dialnorm[service] = dialnorm
         full = model.full
         channels = model.channels
         if self.history[service] is not None and self.history[service] != (acmod, lfeon):
@@ -266,8 +268,8 @@
 def build_cases():
     cases = []
 
-    full_bsi = {"cmixlev": 2, "surmixlev": 1, "compr": 0x5A, "langcod": 9, "mixlevel": 20, "roomtyp": 2,
-                "timecod1": 0x1234, "timecod2": 0x0ABC, "addbsi": bytes(range(1, 12))}
+    full_bsi = {"dialnorm": 9, "cmixlev": 2, "surmixlev": 1, "compr": 0x5A, "langcod": 9, "mixlevel": 20,
+                "roomtyp": 2, "timecod1": 0x1234, "timecod2": 0x0ABC, "addbsi": bytes(range(1, 12))}
 
     case = Case("model_layouts")
 
@@ -280,26 +282,27 @@
         frame.block(4, strategy=[3, 3, 3, 3, 3, 1], dithflag=[0, 1, 0, 1, 0])
 
     case.add_frame(model_frame(7, 1, 3, bsi=full_bsi, setup=surround))
-    case.add_frame(model_frame(2, 0, 4, setup=lambda frame: frame.block(2, strategy=[1, 0], skip=0)), service=1)
+    case.add_frame(model_frame(2, 0, 4, bsi={"dialnorm": 0},
+                               setup=lambda frame: frame.block(2, strategy=[1, 0], skip=0)), service=1)
 
     def dual(frame):
         frame.all_blocks(dynrng=0x12, dynrng2=0x80)
         frame.block(3, strategy=[3, 2], chbwcod=[5, 50])
 
-    case.add_frame(model_frame(0, 0, 5, bsi={"dialnorm2": 3, "compr2": 7, "langcod2": 1, "mixlevel2": 4},
-                               setup=dual))
+    case.add_frame(model_frame(0, 0, 5, bsi={"dialnorm": 0, "dialnorm2": 3, "compr2": 7, "langcod2": 1,
+                                             "mixlevel2": 4}, setup=dual))
     case.add_frame(model_frame(1, 1, 6, setup=lambda frame: frame.block(1, strategy=[2, 1])))
-    case.add_frame(model_frame(2, 0, 7, index=1), service=1)
+    case.add_frame(model_frame(2, 0, 7, index=1, bsi={"dialnorm": 6}), service=1)
     case.add_frame(model_frame(6, 0, 8, setup=lambda frame: frame.block(5, strategy=[1, 1, 0, 2])))
     case.add_frame(model_frame(7, 1, 9, index=1))
     case.add_frame(model_frame(3, 1, 10))
     case.add_refused(0x16, service=1)
-    case.add_frame(model_frame(2, 0, 11, index=2), service=1)
+    case.add_frame(model_frame(2, 0, 11, index=2, bsi={"dialnorm": 0}), service=1)
     case.add_frame(model_frame(4, 0, 12), table=False)
     case.add_refused(0x10)
     case.add_frame(model_frame(2, 0, 13, index=3), service=1)
     case.add_frame(model_frame(7, 1, 14, index=2), map_word=(0xFE << 24) | 0xD0BA08)
-    case.add_frame(model_frame(5, 1, 15))
+    case.add_frame(model_frame(5, 1, 15, bsi={"dialnorm": 0}))
     cases.append(case)
 
     case = Case("model_stops")
