diff -ruN a/tb/rxbb_tb.sv b/tb/rxbb_tb.sv
--- a/tb/rxbb_tb.sv
+++ b/tb/rxbb_tb.sv
@@ -17,6 +17,8 @@
     localparam int WORD_LIMIT     = 60000;
     localparam int TRIGGER_WINDOW = 16;
 
+    localparam logic [31:0] DELIMITER_RESET = 32'd0;
+
     // ------------------------------------------------------------------------
     // Ports
     // ------------------------------------------------------------------------
@@ -122,6 +124,7 @@
     bit          started = 1'b0;
 
     logic [31:0] case_mem [0:CASE_WORDS-1];
+    string       case_folder = "tests/cases/";
     string       case_name = "";
     logic [31:0] results_kept [2048];
     bit          results_known = 1'b0;
@@ -222,6 +225,14 @@
     int          truth_passed [2] = '{0, 0};
     int          truth_frames [2] = '{0, 0};
 
+    // Frame marker
+    bit          delimiter_kept = 1'b0;
+    bit          frame_aligned = 1'b0;
+    int          aligned_candidate = -1;
+    longint      marker_sample = 0;
+    logic [4:0]  marker_phase = 5'd0;
+    string       marker_case = "";
+
     // ------------------------------------------------------------------------
     // Clocks
     // ------------------------------------------------------------------------
@@ -378,7 +389,7 @@
             if (quiet_from >= 0 && next_cycle >= quiet_from && next_cycle < quiet_from + quiet_cycles)
                 valid = 1'b0;
             for (int slot = 0; slot < 8; slot++)
-                energy[6 * slot +: 6] = preamble_sample(preamble, 8 * (next_cycle - anchor) + slot, int'(phase_previous));
+                energy[6 * slot +: 6] = frame_sample(preamble, payload, 8 * (next_cycle - anchor) + slot, int'(phase_previous));
         end else begin
             for (int slot = 0; slot < 8; slot++)
                 energy[6 * slot +: 6] = 6'(keyed_hash(int'(8 * next_cycle + slot), 32'h77) & 3);
@@ -719,7 +730,7 @@
 
     task automatic load_case(input string name);
         string path;
-        path = {"tests/cases/", name, ".hex"};
+        path = {case_folder, name, ".hex"};
         for (int index = 0; index < CASE_WORDS; index++)
             case_mem[index] = 32'd0;
         $readmemh(path, case_mem);
@@ -731,7 +742,7 @@
         // Kept results and registers stay valid only up to the next unchecked frame
         if (!(frame_flags & FL_CHECK_DETECTION))
             results_known = 1'b0;
-        if (!(frame_flags & FL_TIMEOUT))
+        if (!(frame_flags & (FL_TIMEOUT | FL_MARKER)))
             registers_known = 1'b0;
     endtask
 
@@ -755,6 +766,27 @@
         program_code(field(F_CODE_INDEX), F_CODE0);
         for (int index = 0; index < 11; index++)
             reg_write(addresses[index], case_mem[F_REGISTERS + 1 + index]);
+        if ((frame_flags & FL_DELIMITER) && !delimiter_kept)
+            reg_write(REG_DELIMITER, delimiter_word());
+    endtask
+
+    // A timed case holds a DELIMITER word for each acquisition start, and its
+    // frame starts where the aligned frame before it did
+    function automatic logic [31:0] delimiter_word();
+        if (!(frame_flags & FL_TIMED))
+            return case_mem[F_DELIMITER];
+        if (aligned_candidate < 0)
+            return 32'd0;
+        return case_mem[C_BASE + C_STRIDE * aligned_candidate + C_DELIMITER];
+    endfunction
+
+    // Start the next frame at cycle 100 or 101 of a period, whichever is a
+    // clk_cfg edge, so that it reaches the same acquisition start each time
+    task automatic align_frame();
+        while (cycle % 256 != 16)
+            @(negedge clk_core);
+        frame_enable_position = 100 + int'(bvalid_rise & 1);
+        frame_enable_exact = 1'b1;
     endtask
 
     task automatic set_stimulus();
@@ -771,6 +803,13 @@
         preamble.ppm = longint'(signed'(case_mem[F_PPM]));
         preamble.chip_start = longint'(signed'(case_mem[F_CHIP_START]));
         preamble.plus = {case_mem[F_PLUS_HI], case_mem[F_PLUS_LO]};
+        for (int chip = 0; chip < 64; chip++)
+            preamble.minus[chip] = case_mem[F_CODE0 + 2 * (chip >> 5) + ((chip >> 4) & 1)][2 * (chip % 16) +: 2] == 2'b11;
+        preamble.delimiter_length = field(F_DELIM_LENGTH);
+        preamble.delimiter_bits = {case_mem[F_DELIM_BITS_HI], case_mem[F_DELIM_BITS]};
+        preamble.delimiter_chip = longint'(signed'(case_mem[F_DELIM_CHIP]));
+        preamble.embedded = (frame_flags & FL_EMBEDDED) != 0;
+        preamble.payload_start = longint'(signed'(case_mem[F_PAY_START]));
         payload.ook = case_mem[F_PAY_OOK] != 0;
         payload.gaps = (frame_flags & FL_PAY_GAPS) != 0;
         payload.bit_cycles = field(F_PAY_BIT_CYCLES);
@@ -1037,6 +1076,15 @@
                      case_name, flipped, field(F_OOK_CARRIED));
     endtask
 
+    // Marker frames keep the phases of the search after those of acquisition
+    function automatic int phase_room();
+        return (frame_flags & FL_MARKER) ? 256 : 64;
+    endfunction
+
+    function automatic int phase_section();
+        return (frame_flags & FL_MARKER) ? S_MARKER_PHASES : S_PHASES;
+    endfunction
+
     // adc_phase changes of the first symbols of the acquisition, and no others
     task automatic check_phase(input int symbols);
         longint     first_change;
@@ -1061,11 +1109,11 @@
             return;
         end
         expected_count = 0;
-        for (int symbol = 1; symbol < symbols && symbol < 64; symbol++) begin
+        for (int symbol = 1; symbol < symbols && symbol < phase_room(); symbol++) begin
             logic [4:0] phase_before;
             logic [4:0] phase_after;
-            phase_before = 5'(case_mem[S_PHASES + 64 * frame_candidate + symbol - 1]);
-            phase_after = 5'(case_mem[S_PHASES + 64 * frame_candidate + symbol]);
+            phase_before = 5'(case_mem[phase_section() + phase_room() * frame_candidate + symbol - 1]);
+            phase_after = 5'(case_mem[phase_section() + phase_room() * frame_candidate + symbol]);
             if (phase_before == phase_after)
                 continue;
             first_change = frame_acquire + 256 * (symbol - 1) + 254;
@@ -1477,7 +1525,10 @@
         forever begin
             wait (frame_requests != frames_served);
             load_case(frame_request_case);
-            run_frame(frame_request_ready, frame_request_accepted);
+            if (frame_flags & FL_MARKER)
+                run_marker_frame();
+            else
+                run_frame(frame_request_ready, frame_request_accepted);
             frames_served = frame_requests;
         end
     end
@@ -2479,6 +2530,524 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Frame marker
+    // ------------------------------------------------------------------------
+
+    // Cycle R that ends the full search of the frame
+    function automatic longint search_end_cycle();
+        return frame_acquire + 256 * field(F_ACQ_SYMBOLS) + 2 + SEARCH_TOTAL - 1;
+    endfunction
+
+    function automatic int search_back_window();
+        return int'((case_mem[F_REGISTERS + 5] >> 16) & 32'h3F) + 1;
+    endfunction
+
+    // First path done T of a frame with the delimiter search on
+    function automatic longint marker_first_path_done();
+        return frame_acquire + candidate_field(frame_candidate, C_FP_GO) + 16 + search_back_window();
+    endfunction
+
+    // Words of a frame with the delimiter search on. A delimiter timeout leaves
+    // the detection word and the end-of-frame word, a missed payload no payload
+    // words.
+    task automatic marker_words(output logic [63:0] words [$]);
+        logic [63:0] expected [$];
+        int          dropped;
+        expected_words(-1, expected, dropped);
+        words.delete();
+        words.push_back(expected[0]);
+        if (candidate_field(frame_candidate, C_OUTCOME) != 1) begin
+            for (int index = 1; index < 4; index++)
+                words.push_back(expected[index]);
+            for (int index = 0; index < candidate_field(frame_candidate, C_PAYLOAD_WORDS); index++)
+                words.push_back({case_mem[S_WORDS + 2 * index + 1], case_mem[S_WORDS + 2 * index]});
+        end
+        words.push_back({case_mem[candidate_base + C_END_HI], case_mem[candidate_base + C_END_LO]});
+    endtask
+
+    task automatic check_marker_reports();
+        logic [63:0] expected [$];
+        marker_words(expected);
+        if (reports.size() != expected.size())
+            fail($sformatf("%0d report words, %0d expected", reports.size(), expected.size()));
+        for (int index = 0; index < reports.size() && index < expected.size(); index++) begin
+            if (index == 1 && expected.size() > 2) begin
+                check_equal("search word type and zero bits", {reports[1].data[63:48], reports[1].data[31:16]},
+                            {4'd2, 28'd0});
+                frame_search_total = int'(reports[1].data[47:32]);
+                frame_search_cycles = int'(reports[1].data[15:0]);
+            end else begin
+                check_equal($sformatf("report word %0d", index), reports[index].data, expected[index]);
+            end
+        end
+    endtask
+
+    // The timestamp against the stimulus anchor, and against the twin frame
+    // sent earlier, less the twin's shift. At a clock offset each try has a
+    // loop of its own, so the two need only agree within the tolerance.
+    task automatic check_marker_twin();
+        logic [39:0] stamp;
+        longint      sample;
+        longint      apart;
+        stamp = reports[3].data[39:0];
+        sample = longint'({stamp[39:8], stamp[7:5]}) - 8 * anchor;
+        if (frame_flags & FL_TWIN) begin
+            apart = 32 * (sample - longint'(signed'(case_mem[F_SHIFT])) - marker_sample)
+                  + longint'(stamp[4:0]) - longint'(marker_phase);
+            if (marker_case == "") begin
+                fail("no earlier frame with a marker to compare with");
+            end else if (case_mem[F_PPM] != 0) begin
+                if (apart > field(F_TS_TOLERANCE) || -apart > field(F_TS_TOLERANCE))
+                    fail($sformatf("timestamp %0d/32 window from that of %s against the frame, tolerance %0d/32",
+                                   apart, marker_case, field(F_TS_TOLERANCE)));
+                $display("%s: marker timestamp at sample %0d of the frame, %0d/32 window from %s",
+                         case_name, sample, apart, marker_case);
+            end else begin
+                check_equal($sformatf("timestamp sample against the frame, less the shift from %s", marker_case),
+                            sample - longint'(signed'(case_mem[F_SHIFT])), marker_sample);
+                check_equal($sformatf("timestamp phase against %s", marker_case), stamp[4:0], marker_phase);
+                $display("%s: marker timestamp at sample %0d of the frame, %0d after %s, the shift of the frame",
+                         case_name, sample, sample - marker_sample, marker_case);
+            end
+        end
+        marker_sample = sample;
+        marker_phase = stamp[4:0];
+        marker_case = case_name;
+    endtask
+
+    task automatic check_marker_registers();
+        logic [39:0] stamp;
+        bit          timeout;
+        timeout = candidate_field(frame_candidate, C_OUTCOME) == 1;
+        expect_read(REG_DELIMITER, delimiter_word(), "DELIMITER after the frame");
+        expect_read(REG_PEAK, {!timeout, 20'd0, 11'(candidate_field(frame_candidate, C_PEAK_LAG))}, "PEAK");
+        expect_read(REG_PEAK_VALUE, {8'd0, 24'(candidate_field(frame_candidate, C_PEAK_VALUE))}, "PEAK_VALUE");
+        expect_read(REG_NOISE, {8'd0, 24'(candidate_field(frame_candidate, C_NOISE))}, "NOISE");
+        expect_read(REG_DROPPED, 32'd0, "DROPPED");
+        expect_read(REG_DETECT_LAG, case_mem[F_DET_LAG], "DETECT_LAG");
+        expect_read(REG_DETECT_VALUE, {8'd0, reports[0].data[23:0]}, "DETECT_VALUE");
+        expect_read(REG_FRAME, {12'(candidate_field(frame_candidate, C_FLAGGED)),
+                                12'(candidate_field(frame_candidate, C_DECISIONS)), 8'(frame_tag)}, "FRAME");
+        if (timeout) begin
+            expect_read(REG_SEARCH_CYCLES, {16'(SEARCH_TOTAL), 16'(64 * ((2048 + LANES - 1) / LANES))},
+                        "SEARCH_CYCLES after a delimiter timeout");
+            if (registers_known) begin
+                expect_read(REG_FIRST_PATH_LAG, {21'd0, registers_fp_lag}, "FIRST_PATH_LAG kept through a delimiter timeout");
+                expect_read(REG_TIMESTAMP_LO, registers_stamp[31:0], "TIMESTAMP_LO kept through a delimiter timeout");
+                expect_read(REG_TIMESTAMP_HI, {8'd0, registers_tag, 8'd0, registers_stamp[39:32]},
+                            "TIMESTAMP_HI kept through a delimiter timeout");
+            end
+            return;
+        end
+        stamp = expected_timestamp(frame_acquire, frame_candidate);
+        expect_read(REG_FIRST_PATH_LAG, {21'd0, 11'(candidate_field(frame_candidate, C_FP_LAG))}, "FIRST_PATH_LAG");
+        expect_read(REG_TIMESTAMP_LO, stamp[31:0], "TIMESTAMP_LO");
+        expect_read(REG_TIMESTAMP_HI, {8'd0, 8'(frame_tag), 8'd0, stamp[39:32]}, "TIMESTAMP_HI");
+        expect_read(REG_SEARCH_CYCLES, {16'(frame_search_total), 16'(frame_search_cycles)}, "SEARCH_CYCLES");
+        expect_read(WINDOW_LOG + 16'(8 * frame_tag), stamp[31:0], "log entry, half 0");
+        expect_read(WINDOW_LOG + 16'(8 * frame_tag + 4), {16'd0, 8'(frame_tag), stamp[39:32]}, "log entry, half 1");
+        check_equal("search_cycles", frame_search_cycles, 64 * ((2048 + LANES - 1) / LANES));
+        check_equal("search_total_cycles", frame_search_total, SEARCH_TOTAL);
+        registers_fp_lag = 11'(candidate_field(frame_candidate, C_FP_LAG));
+        registers_stamp = stamp;
+        registers_tag = 8'(frame_tag);
+        registers_known = 1'b1;
+    endtask
+
+    // Run the loaded case, a frame with the delimiter search on, with every check
+    task automatic run_marker_frame();
+        logic [31:0] status;
+        longint      search_end;
+        longint      done;
+        longint      base_cycle;
+        longint      waiting_until;
+        longint      decided;
+        longint      pushed;
+        int          outcome;
+        int          bits;
+        if ((frame_flags & FL_TIMED) && !frame_aligned)
+            fatal("a timed case needs an aligned start");
+        program_case();
+        if (frame_aligned)
+            align_frame();
+        frame_start_time = longint'($time);
+        start_frame(0);
+        frame_enable_position = -1;
+        frame_enable_exact = 1'b0;
+        follow_detection();
+        if (reports[0].data[63:60] != 4'd1) begin
+            fail($sformatf("first word of type %0d, detection expected", reports[0].data[63:60]));
+            return;
+        end
+        if (frame_aligned && (frame_flags & FL_TIMED))
+            check_equal("acquisition start of a timed case against the aligned frame before", frame_candidate,
+                        aligned_candidate);
+        else if (frame_aligned)
+            aligned_candidate = frame_candidate;
+        outcome = candidate_field(frame_candidate, C_OUTCOME);
+        search_end = search_end_cycle();
+
+        // The sequencer stays in the search state while it waits for the delimiter
+        waiting_until = frame_acquire + candidate_field(frame_candidate, (outcome == 1) ? C_SEARCH_END : C_FP_GO);
+        if (waiting_until > search_end + 100) begin
+            wait_cycle(search_end + 20);
+            reg_read(REG_STATUS, status);
+            check_equal("state while waiting for the delimiter after the search", status[11:9], 3);
+            check_equal("search_done while waiting for the delimiter", status[2], 1);
+        end
+
+        bits = candidate_field(frame_candidate, C_DECISIONS);
+        if (outcome == 1) begin
+            wait_end_of_frame(WORD_LIMIT + 256 * 256);
+            core_cycles(TRIGGER_WINDOW + 64);
+
+            // Pushed at R + 1 after a timeout before R, otherwise at x + 3 of the timeout decision
+            decided = frame_acquire + candidate_field(frame_candidate, C_DECIDE);
+            pushed = (decided < search_end) ? search_end + 1 : decided + 3;
+            if (ready_mode == 0)
+                check_equal("cycle of the delimiter timeout end-of-frame word on rpt_data",
+                            reports[reports.size() - 1].visible, pushed + 3);
+        end else begin
+            wait_reports(4, WORD_LIMIT + 256 * 256);
+            frame_timestamp_visible = reports[3].visible;
+            done = marker_first_path_done();
+            check_equal("cycle of the search word on rpt_data", reports[1].visible, done + 3);
+            if (ready_mode == 0)
+                check_equal("cycle of the timestamp word on rpt_data", frame_timestamp_visible, done + 5);
+
+            // Payload grid from the base cycle after the first path done seen at the ports
+            base_cycle = reports[1].visible - 2;
+            base_cycle = base_cycle
+                       + ((longint'(candidate_field(frame_candidate, C_PAYLOAD_BASE)) - base_cycle) % 256 + 256) % 256;
+            check_equal("base cycle after first path done", base_cycle - frame_acquire,
+                        candidate_field(frame_candidate, C_BASE_CYCLE));
+            payload_cycle = frame_acquire + candidate_field(frame_candidate, C_PAYLOAD_CYCLE);
+            check_equal("payload start against the base cycle", payload_cycle,
+                        base_cycle + 256 * (field(F_START_SYMBOLS) - candidate_field(frame_candidate, C_EXTRA)));
+            wait_end_of_frame(WORD_LIMIT + bits * field(F_BIT_CYCLES) + field(F_TURNAROUND));
+            if (outcome == 2 && ready_mode == 0)
+                check_equal("cycle of the payload missed end-of-frame word on rpt_data",
+                            reports[reports.size() - 1].visible, done + 7);
+            if (bits > 0)
+                wait_cycle(payload_cycle + longint'(bits) * field(F_BIT_CYCLES) + field(F_TURNAROUND) + 8);
+            core_cycles(TRIGGER_WINDOW);
+        end
+        check_marker_reports();
+        check_decisions(bits, 1'b1);
+        check_phase(candidate_field(frame_candidate, C_PHASE_SYMBOLS));
+        if (outcome != 1)
+            check_marker_twin();
+        wait_idle();
+        reg_read(REG_STATUS, status);
+        check_equal("STATUS busy and state", status[11:8], 0);
+        check_equal("STATUS", status[5:0], (outcome == 1) ? 6'b010101 : 6'b011101);
+        reg_write(REG_STATUS, 32'h3F);
+        check_marker_registers();
+        reg_write(REG_CTRL, 32'd0);
+        preamble_on = 1'b0;
+        payload_on = 1'b0;
+        $display("frame %s: tag %0d, acquisition at %0d (symbol %0d of the stimulus), %s, %0d words, %0d decisions",
+                 case_name, frame_tag, frame_acquire, (frame_acquire - anchor) / 256,
+                 (outcome == 1) ? "delimiter timeout"
+                                : $sformatf("delimiter found at decision %0d, marker %0d, e %0d",
+                                            candidate_field(frame_candidate, C_FOUND),
+                                            candidate_field(frame_candidate, C_MARKER),
+                                            candidate_field(frame_candidate, C_EXTRA)),
+                 reports.size(), decisions.size());
+    endtask
+
+    task automatic wait_config_out_of_reset();
+        while (!cfg_sync2)
+            @(negedge clk_core);
+        core_cycles(4);
+    endtask
+
+    // DELIMITER alone, then frames with the marker: a frame detected on its
+    // first try and its twin on the second, under random back-pressure,
+    // tracking at +40 ppm, a delimiter found during the full search with the
+    // payload reached and missed and with the loop held from it at -40 ppm,
+    // and delimiter timeouts during and after the full search. Length 0 gives
+    // the release 1.0 frame. A configuration reset while the sequencer waits for
+    // the delimiter aborts the frame and turns the search off for the next one.
+    task automatic test_sfd();
+        logic [31:0] data;
+        longint      first_path_start;
+        case_folder = "eco/cases/";
+
+        expect_read(REG_DELIMITER, DELIMITER_RESET, "DELIMITER reset value");
+        reg_write(REG_DELIMITER, 32'hFFFF_FFFF);
+        expect_read(REG_DELIMITER, 32'h00FF_0FFF, "DELIMITER with all ones written");
+        reg_write(REG_DELIMITER, 32'd0);
+        expect_read(REG_DELIMITER, 32'd0, "DELIMITER with zero written");
+        reg_write(REG_DELIMITER, 32'h0012_0345);
+        core_reset(6);
+        wait_core_out_of_reset();
+        core_cycles(8);
+        expect_read(REG_DELIMITER, 32'h0012_0345, "DELIMITER kept through a core reset");
+        config_reset(4);
+        wait_config_out_of_reset();
+        expect_read(REG_DELIMITER, DELIMITER_RESET, "DELIMITER after a configuration reset");
+
+        run_case("sfd_first");
+        frame_ready_initial = 1;
+        run_case("sfd_later");
+        frame_ready_initial = 0;
+        run_case("sfd_tracked");
+        run_case("sfd_early");
+        run_case("sfd_missed");
+        run_case("sfd_tracked_early");
+        run_case("sfd_timeout");
+        run_case("sfd_timeout_late");
+
+        // Search off: the first path starts at R + 1
+        run_case("sfd_off");
+        first_path_start = search_end_cycle() + 1;
+        check_equal("cycle of the timestamp word with the search off", frame_timestamp_visible,
+                    first_path_start + 16 + search_back_window() + 5);
+
+        // Configuration reset while the sequencer waits for the delimiter
+        load_case("sfd_first");
+        program_case();
+        start_frame(0);
+        follow_detection();
+        wait_cycle(search_end_cycle() + 300);
+        reg_read(REG_STATUS, data);
+        check_equal("state while waiting for the delimiter", data[11:9], 3);
+        config_reset(4);
+        wait_end_of_frame(2000);
+        wait_config_out_of_reset();
+        core_cycles(TRIGGER_WINDOW);
+        check_equal("words of a frame aborted while waiting for the delimiter", reports.size(), 2);
+        check_equal("first word of the aborted frame", reports[0].data[63:60], 1);
+        check_equal("end-of-frame word of the aborted frame", reports[reports.size() - 1].data,
+                    {4'hF, 1'b0, 1'b1, 1'b0, 57'd0});
+        check_equal("decisions of the aborted frame", decisions.size(), 0);
+        expect_read(REG_DELIMITER, DELIMITER_RESET, "DELIMITER after a configuration reset in a frame");
+        wait_idle();
+        reg_write(REG_STATUS, 32'h3F);
+        preamble_on = 1'b0;
+        delimiter_kept = 1'b1;
+        run_case("sfd_off");
+        delimiter_kept = 1'b0;
+        expect_read(REG_DELIMITER, DELIMITER_RESET, "DELIMITER left at its reset value");
+    endtask
+
+    // Pulse one window from lag 0 at +40 and -40 ppm, so that t - o and
+    // peak - o fall on either side of the period boundary at the marker, on
+    // the first try and the same frame on the second. Then the same pulses
+    // past a slip that puts two anchors into one decision, or none, and
+    // decisions in cycles 253 and 252 of a period, for which fp_go waits for
+    // cycle 0 with the update of cycle 252 made and not made.
+    task automatic test_sfd_edges();
+        case_folder = "eco/cases/";
+        run_case("sfd_edge_plus_1");
+        run_case("sfd_edge_plus_2");
+        run_case("sfd_edge_minus_1");
+        run_case("sfd_edge_minus_2");
+        run_case("sfd_slip_plus");
+        run_case("sfd_slip_minus");
+        run_case("sfd_hold_slip");
+        run_case("sfd_hold");
+    endtask
+
+    // Patterns completed early by one inverted preamble symbol (1010) and not
+    // (1101), a missed delimiter that the count of ones ends, the weighted
+    // decision on a weak pulse, lengths above 8 and the timeout boundary
+    task automatic test_sfd_patterns();
+        case_folder = "eco/cases/";
+        run_case("sfd_overlap_1010");
+        $display("sfd_overlap_1010: marker at counted symbol %0d, two symbols before the symbol after the delimiter sent",
+                 candidate_field(frame_candidate, C_MARKER));
+        run_case("sfd_overlap_1101");
+        run_case("sfd_give_up");
+        run_case("sfd_weighted_22_10");
+        run_case("sfd_weighted_30_2");
+        frame_aligned = 1'b1;
+        run_case("sfd_length_12");
+        run_case("sfd_timeout_on");
+        run_case("sfd_timeout_before");
+        frame_aligned = 1'b0;
+        aligned_candidate = -1;
+        run_case("sfd_timeout_short");
+    endtask
+
+    // Cut the loaded frame at cycle U = x + offset of its deciding decision,
+    // by clearing rx_enable or by a configuration reset that reaches the core
+    // in U. Only the aborted end-of-frame word may follow the detection word,
+    // and neither the log entry nor the timestamp registers may change.
+    task automatic cut_at_decision(input int offset, input bit by_reset);
+        logic [63:0] expected [$];
+        logic [31:0] status;
+        longint      target;
+        longint      entered;
+        int          dropped;
+        int          tag;
+        bit          timeout;
+        string       how;
+        string       which;
+        timeout = candidate_field(0, C_OUTCOME) == 1;
+        program_case();
+        tag = (frame_tag + 1) & 255;
+        reg_write(WINDOW_LOG + 16'(8 * tag), 32'h5A5A_0000 | tag);
+        reg_write(WINDOW_LOG + 16'(8 * tag + 4), 32'h0000_C300 | tag);
+        start_frame(0);
+        follow_detection();
+        target = frame_acquire + candidate_field(frame_candidate, C_DECIDE) + offset;
+        if (by_reset) begin
+            wait_cycle(target - 3);
+            rst_cfg_n = 1'b0;
+            while (cfg_sync2)
+                @(negedge clk_core);
+            entered = cycle;
+            core_cycles(4);
+            rst_cfg_n = 1'b1;
+            check_equal("cycle in which the configuration reset reaches the core", entered, target);
+            wait_config_out_of_reset();
+        end else begin
+            write_at(REG_CTRL, 32'd0, target);
+        end
+        wait_end_of_frame(2000);
+        core_cycles(TRIGGER_WINDOW + 64);
+        expected_words(-1, expected, dropped);
+        check_equal("words of a frame cut at its deciding decision", reports.size(), 2);
+        if (reports.size() > 0)
+            check_equal("detection word of the cut frame", reports[0].data, expected[0]);
+        if (reports.size() > 1) begin
+            check_equal("end-of-frame word of the cut frame", reports[reports.size() - 1].data,
+                        {4'hF, 1'b0, 1'b1, 1'b0, 57'd0});
+            check_equal("cycle of the aborted end-of-frame word on rpt_data", reports[reports.size() - 1].visible,
+                        target + 5);
+        end
+        check_equal("decisions of the cut frame", decisions.size(), 0);
+        check_equal("triggers of the cut frame", triggers.size(), 0);
+        wait_idle();
+        reg_read(REG_STATUS, status);
+        check_equal("STATUS after the cut", status[5:0], by_reset ? 6'd0 : 6'b010101);
+        expect_read(REG_PEAK, {1'b0, 20'd0, 11'(candidate_field(frame_candidate, C_PEAK_LAG))}, "PEAK after the cut");
+        expect_read(REG_DELIMITER, by_reset ? DELIMITER_RESET : delimiter_word(), "DELIMITER after the cut");
+        expect_read(WINDOW_LOG + 16'(8 * tag), 32'h5A5A_0000 | tag, "log entry, half 0, after the cut");
+        expect_read(WINDOW_LOG + 16'(8 * tag + 4), 32'h0000_C300 | tag, "log entry, half 1, after the cut");
+        if (registers_known) begin
+            expect_read(REG_TIMESTAMP_LO, registers_stamp[31:0], "TIMESTAMP_LO kept through the cut");
+            expect_read(REG_TIMESTAMP_HI, {8'd0, registers_tag, 8'd0, registers_stamp[39:32]},
+                        "TIMESTAMP_HI kept through the cut");
+        end
+        reg_write(REG_STATUS, 32'h3F);
+        reg_write(REG_CTRL, 32'd0);
+        preamble_on = 1'b0;
+        how = by_reset ? "by a configuration reset" : "by clearing rx_enable";
+        which = timeout ? "timeout" : "deciding";
+        $display("frame %s cut %s at x + %0d of its %s decision (cycle %0d), %0d words", case_name, how, offset,
+                 which, target, reports.size());
+    endtask
+
+    // Fill the FIFO with rpt_ready low from the start of a nine-word frame,
+    // whose end word takes the last entry, then run the loaded case behind
+    // it. Its words are dropped, its end word waits with busy set, and a start
+    // request waits for it. Draining gives the filler's words, the end word
+    // with truncated, the drop count and its own flags, then the next frame.
+    task automatic run_behind_full_fifo(input string name, input int dropped);
+        logic [63:0] filler_end;
+        logic [63:0] end_word;
+        logic [31:0] data;
+        int          tag;
+        int          waited;
+        load_case("sfd_filler");
+        program_case();
+        filler_end = {case_mem[F_END_HI], case_mem[F_END_LO]} | {4'h0, 1'b1, 43'd0, 16'd1};
+        frame_ready_initial = 2;
+        start_frame(2);
+        waited = 0;
+        do begin
+            reg_read(REG_STATUS, data);
+            if (++waited > 20000)
+                fatal("the filler frame never ended");
+        end while (!data[4] || data[11:8] != 0);
+        check_equal("words taken while rpt_ready is low", reports.size(), 0);
+        expect_read(REG_DROPPED, 32'd1, "DROPPED of the filler frame");
+        reg_write(REG_STATUS, 32'h3F);
+        reg_write(REG_CTRL, 32'd0);
+        preamble_on = 1'b0;
+
+        load_case(name);
+        program_case();
+        end_word = {case_mem[C_BASE + C_END_HI], case_mem[C_BASE + C_END_LO]} | {4'h0, 1'b1, 43'd0, 16'(dropped)};
+        start_frame(2);
+        frame_ready_initial = 0;
+        tag = frame_tag;
+        waited = 0;
+        do begin
+            reg_read(REG_STATUS, data);
+            if (++waited > 20000)
+                fatal($sformatf("frame %s never reached the end state", name));
+        end while (data[11:9] != 3'd6);
+        check_equal("busy while the end word waits", data[8], 1);
+        expect_read(REG_DROPPED, dropped, "DROPPED while the end word waits");
+
+        // Start request while the end word waits
+        reg_write(REG_CTRL, 32'd0);
+        reg_write(REG_CTRL, case_mem[F_REGISTERS]);
+        core_cycles(400);
+        reg_read(REG_STATUS, data);
+        check_equal("busy and state after a start request while the end word waits", data[11:8], 4'b0001);
+        reg_read(REG_FRAME, data);
+        check_equal("frame tag while the end word waits", data[7:0], tag);
+        check_equal("words taken while rpt_ready is low", reports.size(), 0);
+
+        // Drain
+        preamble_on = 1'b0;
+        ready_mode = 0;
+        wait_reports(9, 2000);
+        foreach (reports[index])
+            if (index < 7)
+                check_equal($sformatf("type of filler word %0d", index), reports[index].data[63:60],
+                            (index < 4) ? index + 1 : 5);
+        check_equal("end word of the filler frame", reports[7].data, filler_end);
+        check_equal($sformatf("end word of %s behind the full FIFO", name), reports[8].data, end_word);
+        waited = 0;
+        do begin
+            reg_read(REG_FRAME, data);
+            if (++waited > 200)
+                fatal("the next frame did not start after the end word left");
+        end while (data[7:0] != 8'(tag + 1));
+        frame_tag = tag + 1;
+        reg_write(REG_CTRL, 32'd0);
+        wait_reports(10, 2000);
+        check_equal("end word of the next frame", reports[9].data, {4'hF, 1'b0, 1'b1, 1'b0, 57'd0});
+        wait_idle();
+        reg_write(REG_STATUS, 32'h3F);
+        $display("frame %s behind a full FIFO: end word 0x%016h after %0d dropped", name, reports[8].data, dropped);
+    endtask
+
+    // Aborts at x to x + 3 of the decision that starts the first path, by
+    // rx_enable and by a configuration reset, and at the timeout decision.
+    // The frames of each pair lie one cycle apart, so the clk_cfg edges reach
+    // every offset. Then a delimiter timeout and a missed payload behind a
+    // full FIFO.
+    task automatic test_sfd_abort();
+        case_folder = "eco/cases/";
+        run_case("sfd_cut_0");
+        for (int parity = 0; parity < 2; parity++) begin
+            load_case($sformatf("sfd_cut_%0d", parity));
+            for (int offset = 0; offset < 4; offset++)
+                if (((candidate_field(0, C_DECIDE) + offset - bvalid_rise) & 1) == 0) begin
+                    load_case($sformatf("sfd_cut_%0d", parity));
+                    cut_at_decision(offset, 1'b0);
+                    load_case($sformatf("sfd_cut_%0d", parity));
+                    cut_at_decision(offset, 1'b1);
+                end
+            load_case($sformatf("sfd_cut_timeout_%0d", parity));
+            for (int offset = 0; offset < 2; offset++)
+                if (((candidate_field(0, C_DECIDE) + offset - bvalid_rise) & 1) == 0) begin
+                    load_case($sformatf("sfd_cut_timeout_%0d", parity));
+                    cut_at_decision(offset, 1'b0);
+                end
+        end
+        run_behind_full_fifo("sfd_cut_timeout_0", 1);
+        run_behind_full_fifo("sfd_cut_missed", 4);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
 
@@ -2527,6 +3096,10 @@
             "abort":               begin cycle_limit = 200000; test_abort(); end
             "profile_range":       begin cycle_limit = 500000; run_case("profile_range_0"); end
             "drift":               begin cycle_limit = 700000; test_drift(); end
+            "sfd":                 begin cycle_limit = 400000; test_sfd(); end
+            "sfd_edges":           begin cycle_limit = 500000; test_sfd_edges(); end
+            "sfd_patterns":        begin cycle_limit = 400000; test_sfd_patterns(); end
+            "sfd_abort":           begin cycle_limit = 400000; test_sfd_abort(); end
             default:               fatal($sformatf("unknown test %s", test_name));
         endcase
         finish_bench();
diff -ruN a/tb/rxbb_tb_pkg.sv b/tb/rxbb_tb_pkg.sv
--- a/tb/rxbb_tb_pkg.sv
+++ b/tb/rxbb_tb_pkg.sv
@@ -46,6 +46,13 @@
     localparam int F_OOK_CARRIED      = 52;
     localparam int F_OOK_FLIPPED      = 53;
     localparam int F_QUIET            = 54;
+    localparam int F_DELIMITER        = 55;
+    localparam int F_DELIM_LENGTH     = 56;
+    localparam int F_DELIM_BITS       = 57;
+    localparam int F_DELIM_CHIP       = 58;
+    localparam int F_PAY_START        = 59;
+    localparam int F_SHIFT            = 60;
+    localparam int F_DELIM_BITS_HI    = 61;
     localparam int F_TRIES            = 64;
     localparam int F_DET_LAG          = 65;
     localparam int F_DET_VALUE        = 66;
@@ -77,6 +84,22 @@
     localparam int C_PEAK_BIN         = 10;
     localparam int C_TRACK_BIN        = 11;
     localparam int C_COARSE_BIN       = 12;
+    localparam int C_FP_GO            = 13;
+    localparam int C_PAYLOAD_CYCLE    = 14;
+    localparam int C_EXTRA            = 15;
+    localparam int C_MARKER           = 16;
+    localparam int C_OUTCOME          = 17;
+    localparam int C_SEARCH_END       = 18;
+    localparam int C_PHASE_SYMBOLS    = 19;
+    localparam int C_END_LO           = 20;
+    localparam int C_END_HI           = 21;
+    localparam int C_DECISIONS        = 22;
+    localparam int C_PAYLOAD_WORDS    = 23;
+    localparam int C_FLAGGED          = 24;
+    localparam int C_FOUND            = 25;
+    localparam int C_BASE_CYCLE       = 26;
+    localparam int C_DELIMITER        = 27;
+    localparam int C_DECIDE           = 28;
 
     localparam int S_DECISIONS        = 'h400;
     localparam int S_FLAGGED          = 'h600;
@@ -84,7 +107,8 @@
     localparam int S_PROFILE          = 'h1000;
     localparam int S_PHASES           = 'h4800;
     localparam int S_WORDS            = 'h4C00;
-    localparam int CASE_WORDS         = 'h5000;
+    localparam int S_MARKER_PHASES    = 'h5000;
+    localparam int CASE_WORDS         = 'h6000;
 
     localparam int FL_PERIODIC        = 1 << 0;
     localparam int FL_GAPS            = 1 << 1;
@@ -102,6 +126,11 @@
     localparam int FL_IDEAL           = 1 << 13;
     localparam int FL_CHECK_BITS      = 1 << 14;
     localparam int FL_TRUTH           = 1 << 15;
+    localparam int FL_DELIMITER       = 1 << 16;
+    localparam int FL_MARKER          = 1 << 17;
+    localparam int FL_TWIN            = 1 << 18;
+    localparam int FL_EMBEDDED        = 1 << 19;
+    localparam int FL_TIMED           = 1 << 20;
 
     localparam int unsigned CASE_MAGIC = 32'h52584243;
 
@@ -124,6 +153,7 @@
     localparam logic [15:0] REG_SLICER           = 16'h0030;
     localparam logic [15:0] REG_OOK_LEVEL        = 16'h0034;
     localparam logic [15:0] REG_TURNAROUND       = 16'h0038;
+    localparam logic [15:0] REG_DELIMITER        = 16'h003C;
     localparam logic [15:0] REG_PEAK             = 16'h0040;
     localparam logic [15:0] REG_PEAK_VALUE       = 16'h0044;
     localparam logic [15:0] REG_NOISE            = 16'h0048;
@@ -161,6 +191,12 @@
         longint      ppm;
         longint      chip_start;
         logic [63:0] plus;
+        logic [63:0] minus;
+        int          delimiter_length;
+        logic [63:0] delimiter_bits;
+        longint      delimiter_chip;
+        bit          embedded;
+        longint      payload_start;
     } preamble_t;
 
     typedef struct {
@@ -214,6 +250,18 @@
         return int'(keyed_hash(key, stimulus.seed) & stimulus.noise_mask);
     endfunction
 
+    // Delimiter symbol i is bit i of delimiter_bits, 1 for an inverted symbol
+    // with pulses at the -1 chips. No pulses follow the delimiter.
+    function automatic bit carries(preamble_t stimulus, longint chip);
+        longint symbol;
+        if (chip < stimulus.delimiter_chip)
+            return stimulus.plus[chip & 63];
+        symbol = floor_div(chip - stimulus.delimiter_chip, 64);
+        if (symbol >= stimulus.delimiter_length)
+            return 1'b0;
+        return stimulus.delimiter_bits[symbol] ? stimulus.minus[chip & 63] : stimulus.plus[chip & 63];
+    endfunction
+
     function automatic int pulse_energy(preamble_t stimulus, longint rel, int phase);
         int     total;
         longint base;
@@ -228,7 +276,8 @@
             base = stimulus.position + stimulus.delay[path];
             estimate = floor_div((32 * rel - base) * 1000000, 1024 * (1000000 + stimulus.ppm));
             for (longint chip = estimate - 1; chip <= estimate + 1; chip++) begin
-                if (chip >= stimulus.chip_start && stimulus.plus[chip & 63]) begin
+                if (chip >= stimulus.chip_start
+                    && (stimulus.delimiter_length == 0 ? stimulus.plus[chip & 63] : carries(stimulus, chip))) begin
                     fine = 1024 * chip + base + floor_div(1024 * chip * stimulus.ppm, 1000000) - longint'(phase);
                     window = fine >>> 5;
                     fraction = int'(fine & 31);
@@ -293,4 +342,13 @@
         return !(payload.gaps && (cycle_rel % 61) == 17);
     endfunction
 
+    // A payload sent as part of the frame replaces the preamble noise from its start
+    function automatic logic [5:0] frame_sample(preamble_t stimulus, payload_t payload, longint rel, int phase);
+        int value;
+        if (!stimulus.embedded || rel < stimulus.payload_start)
+            return preamble_sample(stimulus, rel, phase);
+        value = int'(payload_sample(payload, rel - stimulus.payload_start)) + pulse_energy(stimulus, rel, phase);
+        return (value > 63) ? 6'd63 : 6'(value);
+    endfunction
+
 endpackage
