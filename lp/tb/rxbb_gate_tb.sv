// ============================================================================
// rxbb_gate_tb.sv
// Report and end words behind the sequencer's word gate
// ============================================================================

`timescale 1ns/1ps

module rxbb_gate_tb;

    import rxbb_tb_pkg::*;

    localparam int LANES        = 32;
    localparam int SEARCH_TOTAL = 4202;
    localparam int AXI_LIMIT    = 400;
    localparam int WORD_LIMIT   = 60000;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk_core;
    logic        clk_cfg;
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic [47:0] adc_energy;
    logic        adc_valid;
    logic [4:0]  adc_phase;
    logic        dec_bit;
    logic        dec_valid;
    logic        tx_trigger;
    logic [63:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_ready;
    logic        axi_awvalid;
    logic        axi_awready;
    logic [15:0] axi_awaddr;
    logic        axi_wvalid;
    logic        axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bvalid;
    logic        axi_bready;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [15:0] axi_araddr;
    logic        axi_rvalid;
    logic        axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        irq;
    logic [8:0]  scan_out;

    rxbb dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .adc_energy  (adc_energy),
        .adc_valid   (adc_valid),
        .adc_phase   (adc_phase),
        .dec_bit     (dec_bit),
        .dec_valid   (dec_valid),
        .tx_trigger  (tx_trigger),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (rpt_ready),
        .clk_cfg     (clk_cfg),
        .rst_cfg_n   (rst_cfg_n),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_awprot  (3'd0),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arprot  (3'd0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .irq         (irq),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    typedef struct {
        logic [63:0] data;
        longint      visible;
    } report_t;

    string       test_name = "end_words";
    real         period_ns = 8.333;
    int          error_count = 0;
    longint      cycle_limit = 300000;
    longint      bench_cycles = 0;
    bit          started = 1'b0;

    logic [31:0] case_mem [0:CASE_WORDS-1];
    string       case_name = "";
    int          frame_flags = 0;

    // Core cycle count as the block keeps it, from the end of core reset
    logic        core_sync1 = 1'b0;
    logic        core_sync2 = 1'b0;
    longint      cycle = 0;

    preamble_t   preamble;
    payload_t    payload;
    bit          preamble_on = 1'b0;
    bit          payload_on = 1'b0;
    longint      anchor = 0;
    longint      payload_cycle = 0;
    logic [4:0]  phase_previous = 5'd0;

    report_t     reports [$];
    longint      decision_cycles [$];
    bit          decision_bits [$];
    int          trigger_count = 0;

    int          frame_tag = 0;
    int          frame_candidate = 0;
    longint      frame_acquire = 0;
    logic [39:0] frame_stamp = 40'd0;

    // Result registers as the last frame that loaded them left them
    logic [31:0] kept_detect_lag = 32'd0;
    logic [31:0] kept_detect_value = 32'd0;
    logic [31:0] kept_search_cycles = 32'd0;
    logic [31:0] kept_timestamp_high = 32'd0;
    logic [63:0] end_word_before = 64'd0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk_cfg toggles on clk_core rising edges, at half the rate
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_core = 1'b0;
        clk_cfg = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        core_sync1 <= rst_core_n;
        core_sync2 <= core_sync1;
        cycle <= core_sync2 ? cycle + 1 : 0;
        bench_cycles <= bench_cycles + 1;
    end

    // ------------------------------------------------------------------------
    // Messages and watchdog
    // ------------------------------------------------------------------------

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 40)
            $display("ERROR [%s] cycle %0d: %s", case_name, cycle, message);
    endfunction

    function automatic void check_equal(input string what, input longint seen, input longint expected);
        if (seen != expected)
            fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    endfunction

    task automatic finish_bench();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fatal(input string message);
        fail(message);
        finish_bench();
    endtask

    always @(posedge clk_core) begin
        if (bench_cycles > cycle_limit) begin
            fail($sformatf("watchdog after %0d cycles", bench_cycles));
            finish_bench();
        end
    end

    // ------------------------------------------------------------------------
    // ADC, report sink and monitors
    // ------------------------------------------------------------------------

    always @(negedge clk_core) begin
        longint      next_cycle;
        logic [47:0] energy;
        logic        valid;

        if (started && core_sync2) begin
            if (rpt_valid)
                reports.push_back('{data: rpt_data, visible: cycle});
            if (dec_valid) begin
                decision_cycles.push_back(cycle);
                decision_bits.push_back(dec_bit);
            end
            if (tx_trigger)
                trigger_count++;
        end

        // Samples of the next cycle, with the phase the ADC applies
        next_cycle = cycle + 1;
        valid = 1'b1;
        energy = 48'd0;
        if (payload_on && next_cycle >= payload_cycle) begin
            valid = payload_valid(payload, next_cycle - payload_cycle);
            for (int slot = 0; slot < 8; slot++)
                energy[6 * slot +: 6] = payload_sample(payload, 8 * (next_cycle - payload_cycle) + slot);
        end else if (preamble_on) begin
            valid = preamble_valid(preamble, next_cycle - anchor);
            for (int slot = 0; slot < 8; slot++)
                energy[6 * slot +: 6] = frame_sample(preamble, payload, 8 * (next_cycle - anchor) + slot,
                                                     int'(phase_previous));
        end else begin
            for (int slot = 0; slot < 8; slot++)
                energy[6 * slot +: 6] = 6'(keyed_hash(int'(8 * next_cycle + slot), 32'h77) & 3);
        end
        if (!valid)
            energy = 48'({keyed_hash(int'(next_cycle), 32'hBAD), keyed_hash(int'(next_cycle), 32'hF00)});
        adc_energy = energy;
        adc_valid = valid;
        phase_previous = adc_phase;
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // Drive a quarter into a clk_cfg cycle; the next clk_core falling edge
    // samples just ahead of the clk_cfg rising edge
    task automatic cfg_drive_point();
        @(posedge clk_cfg);
        @(negedge clk_core);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        bit address_sent;
        bit data_sent;
        int waited;
        cfg_drive_point();
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_bready = 1'b1;
        address_sent = 1'b0;
        data_sent = 1'b0;
        waited = 0;
        while (!(address_sent && data_sent)) begin
            @(negedge clk_core);
            if (axi_awvalid && axi_awready)
                address_sent = 1'b1;
            if (axi_wvalid && axi_wready)
                data_sent = 1'b1;
            cfg_drive_point();
            if (address_sent)
                axi_awvalid = 1'b0;
            if (data_sent)
                axi_wvalid = 1'b0;
            if (++waited > AXI_LIMIT)
                fatal($sformatf("write 0x%04h not accepted", address));
        end
        forever begin
            @(negedge clk_core);
            if (axi_bvalid)
                break;
            cfg_drive_point();
            if (++waited > AXI_LIMIT)
                fatal($sformatf("no write response for 0x%04h", address));
        end
        if (axi_bresp != RESP_OKAY)
            fail($sformatf("write 0x%04h: response %0d", address, axi_bresp));
        cfg_drive_point();
        axi_bready = 1'b0;
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        int waited;
        cfg_drive_point();
        axi_araddr = address;
        axi_arvalid = 1'b1;
        axi_rready = 1'b1;
        waited = 0;
        forever begin
            @(negedge clk_core);
            if (axi_arready)
                break;
            cfg_drive_point();
            if (++waited > AXI_LIMIT)
                fatal($sformatf("read 0x%04h not accepted", address));
        end
        cfg_drive_point();
        axi_arvalid = 1'b0;
        forever begin
            @(negedge clk_core);
            if (axi_rvalid)
                break;
            cfg_drive_point();
            if (++waited > AXI_LIMIT)
                fatal($sformatf("no read response for 0x%04h", address));
        end
        if (axi_rresp != RESP_OKAY)
            fail($sformatf("read 0x%04h: response %0d", address, axi_rresp));
        data = axi_rdata;
        cfg_drive_point();
        axi_rready = 1'b0;
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        check_equal($sformatf("%s (0x%04h)", what, address), data, expected);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    task automatic load_case(input string folder, input string name);
        string path;
        path = {folder, name, ".hex"};
        for (int index = 0; index < CASE_WORDS; index++)
            case_mem[index] = 32'd0;
        $readmemh(path, case_mem);
        case_name = name;
        if (case_mem[F_MAGIC] != CASE_MAGIC)
            fatal($sformatf("case file %s missing or not readable", path));
        frame_flags = int'(case_mem[F_FLAGS]);
    endtask

    function automatic int field(input int index);
        return int'(case_mem[index]);
    endfunction

    function automatic int candidate_field(input int index);
        return int'(case_mem[C_BASE + C_STRIDE * frame_candidate + index]);
    endfunction

    // Code, settings and DELIMITER; a case without the marker clears it
    task automatic program_case();
        logic [15:0] addresses [11] = '{REG_DETECT, REG_DETECT_THRESHOLD, REG_ACQUIRE, REG_CODE, REG_FIRST_PATH,
                                        REG_LOOP, REG_PAYLOAD, REG_WINDOW, REG_SLICER, REG_OOK_LEVEL,
                                        REG_TURNAROUND};
        for (int word = 0; word < 4; word++)
            reg_write(WINDOW_CODE + 16'(4 * (4 * field(F_CODE_INDEX) + word)), case_mem[F_CODE0 + word]);
        for (int index = 0; index < 11; index++)
            reg_write(addresses[index], case_mem[F_REGISTERS + 1 + index]);
        reg_write(REG_DELIMITER, (frame_flags & FL_DELIMITER) ? case_mem[F_DELIMITER] : 32'd0);
    endtask

    task automatic set_stimulus();
        preamble.seed = case_mem[F_SEED];
        preamble.noise_mask = case_mem[F_NOISE_MASK];
        preamble.periodic = (frame_flags & FL_PERIODIC) != 0;
        preamble.gaps = (frame_flags & FL_GAPS) != 0;
        preamble.position = longint'(signed'(case_mem[F_POSITION]));
        preamble.paths = field(F_PATHS);
        preamble.delay[0] = longint'(signed'(case_mem[F_DELAY0]));
        preamble.amplitude[0] = field(F_AMP0);
        preamble.delay[1] = longint'(signed'(case_mem[F_DELAY1]));
        preamble.amplitude[1] = field(F_AMP1);
        preamble.ppm = longint'(signed'(case_mem[F_PPM]));
        preamble.chip_start = longint'(signed'(case_mem[F_CHIP_START]));
        preamble.plus = {case_mem[F_PLUS_HI], case_mem[F_PLUS_LO]};
        for (int chip = 0; chip < 64; chip++)
            preamble.minus[chip] = case_mem[F_CODE0 + 2 * (chip >> 5) + ((chip >> 4) & 1)][2 * (chip % 16) +: 2] == 2'b11;
        preamble.delimiter_length = field(F_DELIM_LENGTH);
        preamble.delimiter_bits = {case_mem[F_DELIM_BITS_HI], case_mem[F_DELIM_BITS]};
        preamble.delimiter_chip = longint'(signed'(case_mem[F_DELIM_CHIP]));
        preamble.embedded = (frame_flags & FL_EMBEDDED) != 0;
        preamble.payload_start = longint'(signed'(case_mem[F_PAY_START]));
        payload.ook = case_mem[F_PAY_OOK] != 0;
        payload.gaps = (frame_flags & FL_PAY_GAPS) != 0;
        payload.bit_cycles = field(F_PAY_BIT_CYCLES);
        payload.bits = field(F_PAY_BITS);
        payload.seed = case_mem[F_PAY_SEED];
        payload.position = field(F_PAY_POSITION);
        payload.strong_amplitude = field(F_PAY_STRONG);
        payload.weak_amplitude = field(F_PAY_WEAK);
        payload.noise_mask = case_mem[F_PAY_NOISE_MASK];
        payload.noise_seed = case_mem[F_PAY_NOISE_SEED];
        payload.burst = field(F_PAY_BURST);
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    task automatic start_frame();
        set_stimulus();
        reports.delete();
        decision_cycles.delete();
        decision_bits.delete();
        trigger_count = 0;
        frame_candidate = 0;
        @(negedge clk_core);
        anchor = (cycle / 256) * 256;
        preamble_on = 1'b1;
        payload_on = 1'b0;
        frame_tag = (frame_tag + 1) & 255;
        reg_write(REG_CTRL, case_mem[F_REGISTERS]);
    endtask

    task automatic stop_frame();
        reg_write(REG_CTRL, 32'd0);
        preamble_on = 1'b0;
        payload_on = 1'b0;
    endtask

    task automatic wait_reports(input int count, input int limit);
        int waited;
        waited = 0;
        while (reports.size() < count) begin
            @(negedge clk_core);
            if (++waited > limit)
                fatal($sformatf("%0d report words after %0d cycles, %0d expected", reports.size(), limit, count));
        end
    endtask

    task automatic wait_end_word(input int limit);
        int waited;
        waited = 0;
        while (reports.size() == 0 || reports[reports.size() - 1].data[63:60] != 4'hF) begin
            @(negedge clk_core);
            if (++waited > limit)
                fatal($sformatf("no end-of-frame word after %0d cycles", limit));
        end
    endtask

    task automatic wait_idle();
        logic [31:0] status;
        int          tries;
        tries = 0;
        do begin
            reg_read(REG_STATUS, status);
            if (++tries > 200)
                fatal("sequencer stays busy");
        end while (status[8]);
        reg_write(REG_STATUS, 32'h3F);
    endtask

    // Acquisition start from the detection word, which shows at R + 5
    task automatic follow_detection();
        wait_reports(1, WORD_LIMIT);
        if (reports[0].data[63:60] != 4'd1)
            fatal($sformatf("first word of type %0d, detection expected", reports[0].data[63:60]));
        frame_acquire = 256 * ((reports[0].visible - 2) / 256 + 1);
        if (frame_flags & FL_DRIFT) begin
            frame_candidate = int'((frame_acquire - anchor) / 256) - field(F_CAND_FIRST);
            if (frame_candidate < 0 || frame_candidate >= field(F_CANDIDATES))
                fatal($sformatf("acquisition start %0d outside the modelled range", frame_acquire - anchor));
        end
    endtask

    function automatic logic [39:0] expected_timestamp();
        longint last_symbol;
        longint sample;
        last_symbol = frame_acquire + 256 * (field(F_ACQ_SYMBOLS) - 1);
        sample = 8 * last_symbol + longint'(signed'(candidate_field(C_FP_OFFSET)));
        return {sample[34:3], sample[2:0], 5'(candidate_field(C_PHASE))};
    endfunction

    // Detection word, with the value as seen when it lies in the model's range
    function automatic logic [63:0] detection_word();
        int value;
        value = int'(signed'(reports[0].data[23:0]));
        if (value < int'(signed'(case_mem[F_DET_VALUE][23:0])) || value > int'(signed'(case_mem[F_DET_VALUE_MAX][23:0])))
            value = int'(signed'(case_mem[F_DET_VALUE][23:0]));
        return {4'd1, 8'(field(F_TRIES)), 17'd0, 11'(field(F_DET_LAG)), 24'(value)};
    endfunction

    // Detection, search, peak and timestamp words, then the payload grid
    task automatic check_head_words();
        logic [63:0] expected [4];
        int          base;
        longint      base_cycle;
        wait_reports(4, WORD_LIMIT + 256 * field(F_ACQ_SYMBOLS));
        frame_stamp = expected_timestamp();
        expected[0] = detection_word();
        expected[1] = {4'd2, 12'd0, 16'(SEARCH_TOTAL), 16'd0, 16'(64 * ((2048 + LANES - 1) / LANES))};
        expected[2] = {4'd3, 1'b0, 11'(candidate_field(C_PEAK_LAG)), 24'(candidate_field(C_PEAK_VALUE)),
                       24'(candidate_field(C_NOISE))};
        expected[3] = {4'd4, 1'b0, 11'(candidate_field(C_FP_LAG)), 8'(frame_tag), frame_stamp};
        for (int index = 0; index < 4; index++)
            check_equal($sformatf("report word %0d", index), reports[index].data, expected[index]);

        // With the marker the payload follows the delimiter, so the model
        // gives its start for each acquisition start
        if (field(F_PAYLOAD_BITS) > 0) begin
            base = candidate_field(C_PAYLOAD_BASE);
            base_cycle = reports[3].visible - 16;
            base_cycle = base_cycle + ((longint'(base) - base_cycle) % 256 + 256) % 256;
            payload_cycle = base_cycle + 256 * field(F_START_SYMBOLS);
            if (frame_flags & FL_MARKER)
                payload_cycle = frame_acquire + candidate_field(C_PAYLOAD_CYCLE);
            payload_on = 1'b1;
        end
    endtask

    // Each end word must differ from the one before, or a lost load of the
    // end word would leave the port trace unchanged
    task automatic check_end_word(input logic [63:0] expected);
        logic [63:0] seen;
        if (reports.size() == 0)
            fatal("no end-of-frame word");
        seen = reports[reports.size() - 1].data;
        if (expected == end_word_before)
            fatal($sformatf("end word 0x%016h repeats the frame before, so a lost load would not show", expected));
        check_equal("end-of-frame word", seen, expected);
        end_word_before = expected;
    endtask

    task automatic check_result_registers(input bit detected, input bit searched, input bit stamped,
                                          input int decisions, input int flagged);
        if (detected) begin
            kept_detect_lag = case_mem[F_DET_LAG];
            kept_detect_value = {8'd0, reports[0].data[23:0]};
        end
        if (searched)
            kept_search_cycles = {16'(SEARCH_TOTAL), 16'(64 * ((2048 + LANES - 1) / LANES))};
        if (stamped)
            kept_timestamp_high = {8'd0, 8'(frame_tag), 8'd0, frame_stamp[39:32]};
        expect_read(REG_DETECT_LAG, kept_detect_lag, "DETECT_LAG");
        expect_read(REG_DETECT_VALUE, kept_detect_value, "DETECT_VALUE");
        expect_read(REG_SEARCH_CYCLES, kept_search_cycles, "SEARCH_CYCLES");
        expect_read(REG_TIMESTAMP_HI, kept_timestamp_high, "TIMESTAMP_HI");
        expect_read(REG_FRAME, {12'(flagged), 12'(decisions), 8'(frame_tag)}, "FRAME");
    endtask

    // ------------------------------------------------------------------------
    // Frame kinds
    // ------------------------------------------------------------------------

    // A complete frame with its payload, closed from TRIGGER. A frame with
    // the marker takes its counts and end word from the model's acquisition
    // start.
    task automatic run_complete(input string folder, input string name);
        int          payload_words;
        int          decisions;
        int          flagged;
        logic [63:0] end_word;
        load_case(folder, name);
        program_case();
        start_frame();
        follow_detection();
        check_head_words();
        payload_words = field(F_PAYLOAD_WORDS);
        decisions = field(F_DECISIONS);
        flagged = field(F_FLAGGED);
        end_word = {case_mem[F_END_HI], case_mem[F_END_LO]};
        if (frame_flags & FL_MARKER) begin
            if (candidate_field(C_OUTCOME) != 0)
                fatal("case does not find the delimiter");
            payload_words = candidate_field(C_PAYLOAD_WORDS);
            decisions = candidate_field(C_DECISIONS);
            flagged = candidate_field(C_FLAGGED);
            end_word = {32'(candidate_field(C_END_HI)), 32'(candidate_field(C_END_LO))};
        end
        wait_end_word(WORD_LIMIT + field(F_PAYLOAD_BITS) * field(F_BIT_CYCLES) + field(F_TURNAROUND));
        check_equal("report words", reports.size(), 4 + payload_words + 1);
        for (int index = 0; index < payload_words && 4 + index < reports.size() - 1; index++)
            check_equal($sformatf("payload word %0d", index), reports[4 + index].data,
                        {case_mem[S_WORDS + 2 * index + 1], case_mem[S_WORDS + 2 * index]});
        check_end_word(end_word);
        while (cycle < payload_cycle + longint'(field(F_PAYLOAD_BITS)) * field(F_BIT_CYCLES) + field(F_TURNAROUND) + 8)
            @(negedge clk_core);
        check_equal("decisions", decision_cycles.size(), decisions);
        check_equal("triggers", trigger_count, (decisions > 0) ? 1 : 0);
        wait_idle();
        check_result_registers(1'b1, 1'b1, 1'b1, decisions, flagged);
        stop_frame();
        $display("frame %s: tag %0d, candidate %0d, %0d words, %0d decisions, end word 0x%016h", case_name, frame_tag,
                 frame_candidate, reports.size(), decision_cycles.size(), end_word_before);
    endtask

    // Every detection try fails, and the end word is loaded in DETECT_DECIDE
    task automatic run_detection_timeout(input string folder, input string name);
        load_case(folder, name);
        program_case();
        start_frame();
        wait_end_word(WORD_LIMIT);
        check_equal("report words of a detection timeout", reports.size(), 1);
        check_end_word({case_mem[F_END_HI], case_mem[F_END_LO]});
        wait_idle();
        kept_detect_lag = case_mem[F_DET_LAG];
        kept_detect_value = case_mem[F_DET_VALUE] & 32'hFF_FFFF;
        check_result_registers(1'b0, 1'b0, 1'b0, 0, 0);
        stop_frame();
        $display("frame %s: tag %0d, detection timeout, end word 0x%016h", case_name, frame_tag, end_word_before);
    endtask

    // The delimiter is not found, during the full search or after it
    task automatic run_delimiter_timeout(input string folder, input string name);
        load_case(folder, name);
        program_case();
        start_frame();
        follow_detection();
        if (candidate_field(C_OUTCOME) != 1)
            fatal("case does not end in a delimiter timeout");
        wait_end_word(WORD_LIMIT + 256 * 256);
        check_equal("report words of a delimiter timeout", reports.size(), 2);
        check_equal("detection word", reports[0].data, detection_word());
        check_end_word({case_mem[C_BASE + C_STRIDE * frame_candidate + C_END_HI],
                        case_mem[C_BASE + C_STRIDE * frame_candidate + C_END_LO]});
        wait_idle();
        check_result_registers(1'b1, 1'b1, 1'b0, 0, 0);
        stop_frame();
        $display("frame %s: tag %0d, candidate %0d, delimiter timeout, end word 0x%016h", case_name, frame_tag,
                 frame_candidate, end_word_before);
    endtask

    // Cleared rx_enable in detection, before any word
    task automatic run_detection_abort(input string folder, input string name);
        load_case(folder, name);
        program_case();
        start_frame();
        repeat (300)
            @(negedge clk_core);
        stop_frame();
        wait_end_word(2000);
        check_equal("report words of a frame aborted in detection", reports.size(), 1);
        check_end_word({4'hF, 1'b0, 1'b1, 1'b0, 57'd0});
        wait_idle();
        check_result_registers(1'b0, 1'b0, 1'b0, 0, 0);
        $display("frame %s aborted in detection: tag %0d, end word 0x%016h", case_name, frame_tag, end_word_before);
    endtask

    // Cleared rx_enable in the payload. The open word is flushed and the end
    // word carries the decisions counted up to the abort.
    task automatic run_payload_abort(input string folder, input string name, input int bits);
        int          count;
        int          flagged;
        int          payload_words;
        logic [63:0] word;
        load_case(folder, name);
        program_case();
        start_frame();
        follow_detection();
        check_head_words();
        while (cycle < payload_cycle + longint'(bits) * field(F_BIT_CYCLES) + 1)
            @(negedge clk_core);
        stop_frame();
        wait_end_word(2000);
        repeat (16)
            @(negedge clk_core);
        count = decision_cycles.size();
        if (count == 0 || count >= field(F_PAYLOAD_BITS))
            fatal($sformatf("%0d decisions before the abort", count));
        flagged = 0;
        for (int index = 0; index < count; index++) begin
            flagged += int'(case_mem[S_FLAGGED + index / 32][index % 32]);
            check_equal($sformatf("decision %0d", index), decision_bits[index],
                        case_mem[S_DECISIONS + index / 32][index % 32]);
        end
        payload_words = (count + 55) / 56;
        check_equal("report words of a frame aborted in its payload", reports.size(), 4 + payload_words + 1);
        for (int index = 0; index < payload_words && 4 + index < reports.size() - 1; index++) begin
            word = {case_mem[S_WORDS + 2 * index + 1], case_mem[S_WORDS + 2 * index]};
            if (index == payload_words - 1 && count % 56 != 0)
                word[55:0] = word[55:0] & ((56'd1 << (count % 56)) - 56'd1);
            check_equal($sformatf("payload word %0d", index), reports[4 + index].data, word);
        end
        check_equal("triggers after an abort", trigger_count, 0);
        check_end_word({4'hF, 1'b0, 1'b1, 1'b0, 9'd0, 12'(flagged), 12'(count), 24'd0});
        wait_idle();
        check_result_registers(1'b1, 1'b1, 1'b1, count, flagged);
        $display("frame %s aborted in its payload: tag %0d, %0d decisions, %0d flagged, end word 0x%016h", case_name,
                 frame_tag, count, flagged, end_word_before);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Every step that loads the end word, in an order in which each end word
    // differs from the one held before it. The delimiter timeout after the
    // full search follows an aborted frame, because a timeout during the
    // search leaves the same end word as its own. The frame with the
    // delimiter found takes its first path base on marker_found.
    task automatic test_end_words();
        run_complete("tests/cases/", "payload_ppm");
        run_detection_timeout("tests/cases/", "detect_timeout");
        run_delimiter_timeout("eco/cases/", "sfd_timeout");
        run_detection_abort("tests/cases/", "payload_ppm");
        run_delimiter_timeout("eco/cases/", "sfd_timeout_late");
        run_payload_abort("tests/cases/", "payload_ppm", 70);
        run_complete("eco/cases/", "sfd_early");
        run_complete("tests/cases/", "payload_ppm");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        adc_energy = 48'd0;
        adc_valid = 1'b0;
        rpt_ready = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = 16'd0;
        axi_wvalid = 1'b0;
        axi_wdata = 32'd0;
        axi_wstrb = 4'd0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = 16'd0;
        axi_rready = 1'b0;

        repeat (8)
            @(negedge clk_core);
        rst_cfg_n = 1'b1;
        rst_core_n = 1'b1;
        while (!core_sync2)
            @(negedge clk_core);
        repeat (8)
            @(negedge clk_core);
        started = 1'b1;

        case (test_name)
            "end_words": test_end_words();
            default:     fatal($sformatf("unknown test %s", test_name));
        endcase
        finish_bench();
    end

endmodule
