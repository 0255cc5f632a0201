`timescale 1ns / 1ps

module four_state_tb;

    localparam int RESET_CYCLES = 6;
    localparam int IDLE_CYCLES = 400;
    localparam int STATUS_TIMEOUT = 20000;
    localparam int AFTER_STATUS_CYCLES = 200;
    localparam int MAX_BEATS = 1024;
    localparam int REPORT_LIMIT = 20;
    localparam realtime TIME_LIMIT = 100us;

    logic        core_clk;
    logic        core_rst_n;
    logic        transport_clk;
    logic        transport_rst_n;
    logic [31:0] s_axis_tdata;
    logic [1:0]  s_axis_tuser;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic [3:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    audio_decoder dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .transport_clk  (transport_clk),
        .transport_rst_n(transport_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks
    initial begin
        core_clk = 1'b0;
        forever #0.556 core_clk = !core_clk;
    end

    initial begin
        transport_clk = 1'b0;
        #0.3;
        forever #2.0 transport_clk = !transport_clk;
    end

    // fault bookkeeping
    int      samples;
    int      faults;
    bit      checking;
    bit      in_reset;
    int      fault_count [string];
    realtime fault_first [string];
    realtime fault_last [string];

    function automatic void check(string name, logic bad);
        samples++;
        if (bad) begin
            faults++;
            if (!fault_count.exists(name)) begin
                fault_count[name] = 0;
                fault_first[name] = $realtime;
            end
            fault_count[name]++;
            fault_last[name] = $realtime;
        end
    endfunction

    // a ready only has to be known while its valid is raised
    function automatic void check_ready(string name, logic valid, logic ready);
        if (valid !== 1'b0) begin
            check({name, " unknown"}, $isunknown(ready));
        end
    endfunction

    function automatic void report_faults();
        int listed;
        listed = 0;
        foreach (fault_count[name]) begin
            if (listed < REPORT_LIMIT) begin
                $display("fault: %s in %0d samples from %0.3f ns to %0.3f ns", name, fault_count[name],
                         fault_first[name], fault_last[name]);
            end
            listed++;
        end
    endfunction

    // ports in each clock domain
    always @(negedge core_clk) begin
        if (checking) begin
            check("m_axis_tvalid unknown", $isunknown(m_axis_tvalid));
            check("m_axis_tlast unknown", $isunknown(m_axis_tlast));
            check("m_axis_tuser unknown", $isunknown(m_axis_tuser));
            check("scan_out unknown", $isunknown(scan_out));
        end
        if (in_reset) begin
            check("m_axis_tvalid not low in reset", m_axis_tvalid !== 1'b0);
        end
    end

    always @(negedge transport_clk) begin
        if (checking) begin
            check("s_axis_tready unknown", $isunknown(s_axis_tready));
        end
        if (in_reset) begin
            check("s_axis_tready not low in reset", s_axis_tready !== 1'b0);
        end
    end

    // reset synchronizers and unit clock enables, which must be held on in reset
    always @(negedge core_clk) begin
        if (checking) begin
            check("core_reset_n unknown", $isunknown(dut.core_reset_n));
            check("transport_reset_seen unknown", $isunknown(dut.transport_reset_seen));
            check("core reset acknowledgement unknown", $isunknown(dut.u_stream_input.core_reset_acknowledge));
            check("core reset request unknown", $isunknown({dut.u_stream_input.core_reset_request, dut.u_stream_input.core_reset_release, dut.u_stream_input.core_reset_pending}));
            check("enable_config unknown", $isunknown(dut.enable_config));
            check("enable_parser unknown", $isunknown(dut.enable_parser));
            check("enable_exponent unknown", $isunknown(dut.enable_exponent));
            check("enable_lane unknown", $isunknown(dut.enable_lane));
            check("enable_dequantizer unknown", $isunknown(dut.enable_dequantizer));
            check("enable_transform unknown", $isunknown(dut.enable_transform));
            check("enable_output unknown", $isunknown(dut.enable_output));
            check("pipeline_idle unknown", $isunknown(dut.pipeline_idle));
        end
        if (in_reset) begin
            check("enable_config not on in reset", dut.enable_config !== 1'b1);
            check("enable_parser not on in reset", dut.enable_parser !== 1'b1);
            check("enable_exponent not on in reset", dut.enable_exponent !== 1'b1);
            check("enable_lane not on in reset", dut.enable_lane !== '1);
            check("enable_dequantizer not on in reset", dut.enable_dequantizer !== 1'b1);
            check("enable_transform not on in reset", dut.enable_transform !== 1'b1);
            check("enable_output not on in reset", dut.enable_output !== 1'b1);
        end
    end

    always @(negedge transport_clk) begin
        if (checking) begin
            check("transport_reset_n unknown", $isunknown(dut.transport_reset_n));
            check("core reset seen unknown", $isunknown(dut.u_stream_input.core_reset_seen));
            check("transport reset acknowledgement unknown", $isunknown(dut.u_stream_input.transport_reset_acknowledge));
            check("transport reset request unknown", $isunknown({dut.u_stream_input.transport_reset_request, dut.u_stream_input.transport_reset_release, dut.u_stream_input.transport_reset_pending}));
        end
    end

    // a gated clock is sampled in its high phase, where an unknown latch shows
    always @(posedge core_clk) begin
        #0.25;
        if (checking || in_reset) begin
            check("config_clk unknown", $isunknown(dut.config_clk));
            check("parser_clk unknown", $isunknown(dut.parser_clk));
            check("exponent_clk unknown", $isunknown(dut.exponent_clk));
            check("lane_clk unknown", $isunknown(dut.lane_clk));
            check("dequantizer_clk unknown", $isunknown(dut.dequantizer_clk));
            check("transform_clk unknown", $isunknown(dut.transform_clk));
            check("output_clk unknown", $isunknown(dut.output_clk));
        end
    end

    // unit handshakes, busy flags, requests and macro enables
    always @(negedge core_clk) begin
        if (checking) begin
            check("fifo_valid unknown", $isunknown(dut.fifo_valid));
            check_ready("fifo_ready", dut.fifo_valid, dut.fifo_ready);
            check("desc_valid unknown", $isunknown(dut.desc_valid));
            check_ready("desc_ready", dut.desc_valid, dut.desc_ready);
            check("release_valid unknown", $isunknown(dut.release_valid));
            check("parser_fb_req unknown", $isunknown(dut.parser_fb_req));
            check("parser_fb_gnt unknown", $isunknown(dut.parser_fb_gnt));
            check("dq_fb_req unknown", $isunknown(dut.dq_fb_req));
            check("dq_fb_gnt unknown", $isunknown(dut.dq_fb_gnt));
            check("fb_ce unknown", $isunknown(dut.fb_ce));
            check("fb_we unknown", $isunknown(dut.fb_we));
            check("cfg_valid unknown", $isunknown(dut.cfg_valid));
            check_ready("cfg_ready", dut.cfg_valid, dut.cfg_ready);
            check("cfg_abort unknown", $isunknown(dut.cfg_abort));
            check("table_valid unknown", $isunknown(dut.table_valid));
            check("slot_map_taken unknown", $isunknown(dut.slot_map_taken));
            check("cfg_st_valid unknown", $isunknown(dut.cfg_st_valid));
            check_ready("cfg_st_ready", dut.cfg_st_valid, dut.cfg_st_ready);
            check("tr_table_req unknown", $isunknown(dut.tr_table_req));
            check("table_ce unknown", $isunknown(dut.table_ce));
            check("table_we unknown", $isunknown(dut.table_we));
            check("config_busy unknown", $isunknown(dut.config_busy));
            check("exp_start_valid unknown", $isunknown(dut.exp_start_valid));
            check_ready("exp_start_ready", dut.exp_start_valid, dut.exp_start_ready);
            check("exp_group_valid unknown", $isunknown(dut.exp_group_valid));
            check_ready("exp_group_ready", dut.exp_group_valid, dut.exp_group_ready);
            check("exp_done unknown", $isunknown(dut.exp_done));
            check("lane_start unknown", $isunknown(dut.lane_start));
            check("lane_busy unknown", $isunknown(dut.lane_busy));
            check("lane_done unknown", $isunknown(dut.lane_done));
            check("dq_job_valid unknown", $isunknown(dut.dq_job_valid));
            check_ready("dq_job_ready", dut.dq_job_valid, dut.dq_job_ready);
            check("dq_chan_done unknown", $isunknown(dut.dq_chan_done));
            check("st_valid unknown", $isunknown(dut.st_valid));
            check_ready("st_ready", dut.st_valid, dut.st_ready);
            check("parser_busy unknown", $isunknown(dut.parser_busy));
            check("dq_exp_req unknown", $isunknown(dut.dq_exp_req));
            check("dq_exp_gnt unknown", $isunknown(dut.dq_exp_gnt));
            check("lane_exp_req unknown", $isunknown(dut.lane_exp_req));
            check("lane_exp_gnt unknown", $isunknown(dut.lane_exp_gnt));
            check("exp_ce unknown", $isunknown(dut.exp_ce));
            check("exp_we unknown", $isunknown(dut.exp_we));
            check("exponent_busy unknown", $isunknown(dut.exponent_busy));
            check("lane_ptr_req unknown", $isunknown(dut.lane_ptr_req));
            check("lane_ptr_gnt unknown", $isunknown(dut.lane_ptr_gnt));
            check("lane_unit_busy unknown", $isunknown(dut.lane_unit_busy));
            check("ptr_ce unknown", $isunknown(dut.ptr_ce));
            check("ptr_we unknown", $isunknown(dut.ptr_we));
            check("tr_job_valid unknown", $isunknown(dut.tr_job_valid));
            check_ready("tr_job_ready", dut.tr_job_valid, dut.tr_job_ready);
            check("fill_valid unknown", $isunknown(dut.fill_valid));
            check_ready("fill_ready", dut.fill_valid, dut.fill_ready);
            check("dequantizer_busy unknown", $isunknown(dut.dequantizer_busy));
            check("fft_ce unknown", $isunknown(dut.fft_ce));
            check("fft_we unknown", $isunknown(dut.fft_we));
            check("delay_ce unknown", $isunknown(dut.delay_ce));
            check("delay_we unknown", $isunknown(dut.delay_we));
            check("pcm_valid unknown", $isunknown(dut.pcm_valid));
            check_ready("pcm_ready", dut.pcm_valid, dut.pcm_ready);
            check("transform_busy unknown", $isunknown(dut.transform_busy));
            check("output_st_valid unknown", $isunknown(dut.output_st_valid));
            check_ready("output_st_ready", dut.output_st_valid, dut.output_st_ready);
            check("output_busy unknown", $isunknown(dut.output_busy));
        end
    end

    // configuration packet
    logic [35:0] beats [MAX_BEATS];
    int          beat_count;
    string       packet_file;

    initial begin
        if (!$value$plusargs("packet=%s", packet_file)) begin
            packet_file = "tests/cases/table.in";
        end
        for (int index = 0; index < MAX_BEATS; index++) begin
            beats[index] = 'x;
        end
        $readmemh(packet_file, beats);
        beat_count = 0;
        while (beat_count < MAX_BEATS && !$isunknown(beats[beat_count])) begin
            beat_count++;
        end
    end

    logic ready_seen;

    always @(negedge transport_clk) begin
        ready_seen <= s_axis_tready;
    end

    task automatic send_packet();
        int index;
        index = 0;
        @(posedge transport_clk);
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= beats[0][34:0];
        while (index < beat_count) begin
            @(posedge transport_clk);
            if (ready_seen === 1'b1) begin
                index++;
                if (index < beat_count) begin
                    {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= beats[index][34:0];
                end else begin
                    s_axis_tvalid <= 1'b0;
                    s_axis_tlast <= 1'b0;
                end
            end
        end
    endtask

    // status watch
    logic       output_valid_seen;
    int         status_beats;
    logic [7:0] status_code;
    int         core_cycles;

    always @(negedge core_clk) begin
        output_valid_seen <= m_axis_tvalid;
    end

    always @(posedge core_clk) begin
        core_cycles++;
        if (checking && output_valid_seen === 1'b1 && m_axis_tready && m_axis_tuser === 4'h8) begin
            status_beats++;
            status_code = m_axis_tdata[7:0];
        end
    end

    // a transfer that never completes ends the run here
    initial begin
        #TIME_LIMIT;
        report_faults();
        $display("FOUR_STATE FAIL: run not finished by %0.0f ns, %0d status beats", TIME_LIMIT, status_beats);
        $fatal(1, "time limit");
    end

    // sequence
    int unsigned seed;
    int          status_wait;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        samples = 0;
        faults = 0;
        status_beats = 0;
        core_cycles = 0;
        checking = 1'b0;
        in_reset = 1'b0;

        core_rst_n = 1'b0;
        transport_rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tlast = 1'b0;
        m_axis_tready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;

        // both reset ports low from time zero, released apart by a seed-chosen offset
        repeat (2) @(posedge transport_clk);
        in_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge transport_clk);
        #(0.7 + (seed % 5) * 0.9);
        in_reset = 1'b0;
        core_rst_n = 1'b1;
        #((seed % 3) * 1.3);
        transport_rst_n = 1'b1;
        checking = 1'b1;

        repeat (IDLE_CYCLES) @(posedge core_clk);
        if (beat_count == 0) begin
            $display("FOUR_STATE FAIL: no beats read from %s", packet_file);
            $fatal(1, "configuration packet missing");
        end
        send_packet();

        status_wait = 0;
        while (status_beats == 0 && status_wait < STATUS_TIMEOUT) begin
            @(posedge core_clk);
            status_wait++;
        end
        repeat (AFTER_STATUS_CYCLES) @(posedge core_clk);
        checking = 1'b0;

        report_faults();
        if (faults == 0 && status_beats == 1) begin
            $display("FOUR_STATE PASS: 0 faults in %0d samples over %0d core cycles, %0d beats sent, status 0x%02h",
                     samples, core_cycles, beat_count, status_code);
        end else begin
            $display("FOUR_STATE FAIL: %0d faults in %0d samples over %0d core cycles, %0d beats sent, %0d status beats (code 0x%02h)",
                     faults, samples, core_cycles, beat_count, status_beats, status_code);
            $error("four-state reset check failed");
        end
        $finish;
    end

endmodule
