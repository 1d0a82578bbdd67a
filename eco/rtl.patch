diff -ruN a/rtl/correlator_bank.sv b/rtl/correlator_bank.sv
--- a/rtl/correlator_bank.sv
+++ b/rtl/correlator_bank.sv
@@ -23,6 +23,10 @@
     output logic [24*LANES/32-1:0] res_value,
     output logic                   search_done,
     output logic [63:0]            plus_mask,
+    input  logic [4:0]             chip_index,
+    output logic [1:0]             chip_code,
+    output logic [5:0]             plus_count,
+    output logic [5:0]             minus_count,
     output logic [15:0]            search_cycles,
     input  logic                   mem_req,
     input  logic                   mem_write,
@@ -173,6 +177,19 @@
         end
     end
 
+    // Code of one of chips 0 to 31, and the counts of each sign among them,
+    // for the frame marker
+    assign chip_code = code[2*chip_index +: 2];
+
+    always_comb begin
+        plus_count  = '0;
+        minus_count = '0;
+        for (int j = 0; j < 32; j++) begin
+            plus_count  = plus_count + 6'(code[2*j +: 2] == 2'b01);
+            minus_count = minus_count + 6'(code[2*j +: 2] == 2'b11);
+        end
+    end
+
     // Memory window response
     always_ff @(posedge bank_clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/frame_marker.sv b/rtl/frame_marker.sv
--- a/rtl/frame_marker.sv
+++ b/rtl/frame_marker.sv
@@ -0,0 +1,327 @@
+// ============================================================================
+// frame_marker.sv
+// Symbol decisions and start-of-frame delimiter search
+// ============================================================================
+
+module frame_marker (
+    input  logic        clk,
+    input  logic        rst_n,
+
+    // DELIMITER and payload fields
+    input  logic [7:0]  pattern,
+    input  logic [3:0]  length,
+    input  logic [7:0]  timeout,
+    input  logic [3:0]  start_symbols,
+
+    // Frame state
+    input  logic        frame_start,
+    input  logic        abort,
+    input  logic        acquired,
+    input  logic        searching,
+    input  logic        searched,
+
+    // Samples, positions and chip codes
+    input  logic [47:0] sample,
+    input  logic [7:0]  cycle,
+    input  logic [10:0] offset,
+    input  logic [10:0] track_bin,
+    output logic [4:0]  chip_index,
+    input  logic [1:0]  chip_code,
+    input  logic [5:0]  plus_count,
+    input  logic [5:0]  minus_count,
+
+    // Search state
+    output logic        track,
+    output logic        ended,
+    output logic        found,
+    output logic        ready,
+    output logic        timed_out,
+    output logic [3:0]  payload_symbols,
+    output logic        payload_missed
+);
+
+    logic       search_on;
+    logic [3:0] span;
+
+    assign search_on = (length != 4'd0);
+    assign span      = (length > 4'd8) ? 4'd8 : length;
+
+    // ========================================================================
+    // Sample positions
+    // ========================================================================
+
+    // Sample s of cycle c lies at r = (8 (c mod 256) + s + o - t) mod 2048,
+    // and position is r of slot 0. The bins t - 1, t and t + 1 of chip j
+    // (r + 1 = 32j to 32j + 2) fall in this cycle exactly when
+    // position[4:0] is 24 to 31 or 0 to 1, and then (position + 8)[10:5]
+    // is j.
+    logic [10:0] position;
+    logic        anchor;
+    logic        window;
+
+    assign position = {cycle, 3'b000} + offset - track_bin;
+
+    // r = 0 in this cycle, and slot 0 at r = 1000 to 1008
+    assign anchor = (position >= 11'd2041) | (position == 11'd0);
+    assign window = (position >= 11'd1000) & (position <= 11'd1008);
+
+    // ========================================================================
+    // Symbol sum
+    // ========================================================================
+
+    // Bin g of the chip (t - 1 + g) holds slot g - 1 - position[4:0]
+    logic [5:0]         bin_value [3];
+    logic [7:0]         chip_value;
+    logic [5:0]         chip_ahead;
+    logic               chip_plus_q;
+    logic               chip_minus_q;
+    logic signed [18:0] sum_q;
+    logic               decide_q;
+    logic               searched_q;
+
+    always_comb begin
+        for (int g = 0; g < 3; g++) begin
+            bin_value[g] = '0;
+            for (int s = 0; s < 8; s++) begin
+                bin_value[g] = bin_value[g] | (sample[6*s +: 6] & {6{position[4:0] == 5'(g - 1 - s)}});
+            end
+        end
+    end
+
+    assign chip_value = 8'(bin_value[0]) + 8'(bin_value[1]) + 8'(bin_value[2]);
+
+    // The chip code is looked up a cycle ahead, for the chip whose bins come
+    // next, to keep the code table's multiplexer off the sum. position moves
+    // by 8 a cycle, and a slip by one more or less, so the chip of the next
+    // cycle's bins is position[10:5] up to position[4:0] = 7 and the one
+    // after it from 8. Codes are 01 for +1 and 11 for -1, chips 0 to 31 only.
+    assign chip_ahead = position[10:5] + {5'd0, position[4] | position[3]};
+    assign chip_index = chip_ahead[4:0];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            chip_plus_q  <= 1'b0;
+            chip_minus_q <= 1'b0;
+        end else begin
+            chip_plus_q  <= ~chip_ahead[5] & (chip_code == 2'b01);
+            chip_minus_q <= ~chip_ahead[5] & (chip_code == 2'b11);
+        end
+    end
+
+    // A +1 chip's bins count N times and a -1 chip's P times, so that the
+    // noise floor cancels whatever the balance of signs in chips 0 to 31.
+    // The chip's bin sum and its signed weight (N, -P or 0) are registered,
+    // and their product is added into the sum in the next cycle: the sum then
+    // takes each chip in the cycle after its bins, and the bin selection and
+    // the multiplier sit in different cycles. The cycle before the window
+    // holds the last bin of chip 31, so the sum is complete when the decision
+    // reads it.
+    logic        [5:0]  plus_count_q;
+    logic        [5:0]  minus_count_q;
+    logic signed [6:0]  weight;
+    logic        [7:0]  chip_value_q;
+    logic signed [6:0]  weight_q;
+
+    assign weight = chip_minus_q ? -$signed({1'b0, plus_count_q}) :
+                    (chip_plus_q ? $signed({1'b0, minus_count_q}) : 7'sd0);
+
+    // P and N are counted over the bank's code register, which loads only as
+    // a search starts, and are registered here, off the bin sum's cycle
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            plus_count_q  <= '0;
+            minus_count_q <= '0;
+        end else begin
+            plus_count_q  <= plus_count;
+            minus_count_q <= minus_count;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            chip_value_q <= '0;
+            weight_q     <= '0;
+        end else begin
+            chip_value_q <= chip_value;
+            weight_q     <= weight;
+        end
+    end
+
+    // The product enters the sum as partial products in carry-save form:
+    // bits 0 to 5 of the weight add the bin sum shifted by the bit, and the
+    // sign bit 6 subtracts it shifted by 6, as its complement and a carry in.
+    // Three-input carry-save adders reduce the sum and the seven rows to two,
+    // and one carry-propagate adder ends the cycle (a multiplier and then an
+    // adder missed the period by 0.55 ns at placement, run eco-r5).
+    logic [18:0] rows [8];
+    logic [18:0] level_1 [4];
+    logic [18:0] level_2 [4];
+    logic [18:0] level_3 [2];
+    logic [18:0] level_4 [2];
+    logic [18:0] sum_next;
+
+    function automatic logic [37:0] carry_save(logic [18:0] a, logic [18:0] b, logic [18:0] c);
+        return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
+    endfunction
+
+    always_comb begin
+        rows[0] = sum_q;
+        for (int k = 0; k < 6; k++) begin
+            rows[k + 1] = weight_q[k] ? (19'(chip_value_q) << k) : 19'd0;
+        end
+        rows[7] = ~(weight_q[6] ? (19'(chip_value_q) << 6) : 19'd0);
+        {level_1[1], level_1[0]} = carry_save(rows[0], rows[1], rows[2]);
+        {level_1[3], level_1[2]} = carry_save(rows[3], rows[4], rows[5]);
+        {level_2[1], level_2[0]} = carry_save(level_1[0], level_1[1], level_1[2]);
+        {level_2[3], level_2[2]} = carry_save(level_1[3], rows[6], rows[7]);
+        {level_3[1], level_3[0]} = carry_save(level_2[0], level_2[1], level_2[2]);
+        {level_4[1], level_4[0]} = carry_save(level_3[0], level_3[1], level_2[3]);
+        sum_next = level_4[0] + level_4[1] + 19'd1;
+    end
+
+    // 32 chips of at most 3 x 63, times at most 32, keep the sum within 19
+    // bits. The sum restarts in the cycle after the window opens, which
+    // holds no bin of chips 0 to 31.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sum_q <= '0;
+        end else if (decide_q | ~search_on) begin
+            sum_q <= '0;
+        end else begin
+            sum_q <= $signed(sum_next);
+        end
+    end
+
+    // The window holds slot 0 in one to three cycles, and the first of them
+    // is x. A -1 slip can bring a third one two cycles on, so only r up to
+    // 1008 opens the window and decide_q keeps the second one out. The
+    // decision is formed in x + 1 (decide_q) and registered, so it acts from
+    // the decision cycle x + 2.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            decide_q   <= 1'b0;
+            searched_q <= 1'b0;
+        end else begin
+            decide_q   <= window & ~decide_q;
+            searched_q <= searched;
+        end
+    end
+
+    // ========================================================================
+    // Decisions
+    // ========================================================================
+
+    logic       counting_q;
+    logic       found_q;
+    logic       timed_out_q;
+    logic       ready_q;
+    logic [6:0] history_q;
+    logic [7:0] count_q;
+    logic [3:0] ones_q;
+
+    logic       count_start;
+    logic       decision;
+    logic [7:0] history;
+    logic [7:0] compare_mask;
+    logic       match;
+    logic       last_try;
+    logic       counted;
+    logic       qualify;
+    logic [3:0] pattern_ones;
+    logic [3:0] ones_next;
+    logic       give_up;
+
+    // Symbols count from the first anchor at or after the end of acquisition
+    assign count_start = anchor & acquired & ~counting_q;
+
+    assign decision = sum_q[18];
+    assign history  = {history_q, decision};
+
+    always_comb begin
+        compare_mask = ~(8'hFF << span);
+        pattern_ones = '0;
+        for (int i = 0; i < 8; i++) begin
+            pattern_ones = pattern_ones + 4'(pattern[i] & compare_mask[i]);
+        end
+    end
+
+    // More 1s than the pattern holds, and one wrong preamble decision,
+    // means the delimiter was missed. Stopping here keeps the payload's
+    // decisions from matching it by chance.
+    assign ones_next = (ones_q == 4'd15) ? ones_q : ones_q + 4'(decision);
+    assign give_up   = (ones_next > pattern_ones + 4'd1);
+
+    // count_q holds the counted decisions before this one, so decision k is
+    // count_q + 1 and the delimiter length L needs count_q >= L - 1
+    assign match    = (count_q >= {4'd0, span - 4'd1}) & (((history ^ pattern) & compare_mask) == 8'd0);
+    assign last_try = (count_q == timeout);
+    assign counted  = decide_q & counting_q & searching & ~timed_out_q;
+
+    // The full search had ended by x, a cycle before this one
+    assign qualify  = counted & (found_q | match) & searched_q;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            counting_q  <= 1'b0;
+            found_q     <= 1'b0;
+            timed_out_q <= 1'b0;
+            ready_q     <= 1'b0;
+            history_q   <= '0;
+            count_q     <= '0;
+            ones_q      <= '0;
+        end else begin
+            ready_q <= qualify & ~abort;
+
+            if (frame_start | abort) begin
+                counting_q  <= 1'b0;
+                found_q     <= 1'b0;
+                timed_out_q <= 1'b0;
+                count_q     <= '0;
+                ones_q      <= '0;
+            end else begin
+                if (count_start) begin
+                    counting_q <= 1'b1;
+                end
+
+                // Until the delimiter is found count_q counts the decisions,
+                // and from then on those that wait for the full search (e)
+                if (counted) begin
+                    history_q <= history[6:0];
+                    if (!found_q) begin
+                        ones_q <= ones_next;
+                    end
+                    if (found_q) begin
+                        count_q <= count_q + 8'd1;
+                    end else if (match) begin
+                        found_q <= 1'b1;
+                        count_q <= 8'd0;
+                    end else if (last_try | give_up) begin
+                        timed_out_q <= 1'b1;
+                    end else begin
+                        count_q <= count_q + 8'd1;
+                    end
+                end
+            end
+        end
+    end
+
+    // ========================================================================
+    // Outputs
+    // ========================================================================
+
+    assign track     = search_on & ~found_q & ~timed_out_q;
+    assign ended     = found_q | timed_out_q;
+    assign ready     = ready_q;
+    assign timed_out = timed_out_q;
+
+    // The decision that finds the delimiter, in whose cycle the sequencer
+    // takes the first path base
+    assign found = counted & ~found_q & match;
+
+    // Symbols from the first-path base to the payload, less e
+    logic start_passed;
+
+    assign {start_passed, payload_symbols} = {1'b0, start_symbols} - {1'b0, count_q[3:0]};
+    assign payload_missed = found_q & (start_passed | (count_q[7:4] != 4'd0));
+
+endmodule
diff -ruN a/rtl/profile_accumulator.sv b/rtl/profile_accumulator.sv
--- a/rtl/profile_accumulator.sv
+++ b/rtl/profile_accumulator.sv
@@ -68,7 +68,6 @@
     logic       first_symbol;
     logic       last_cycle;
     logic       tail_ahead;
-    logic       boundary_ahead;
     logic       read_ahead;
 
     // Current cycle, with acc_start marking cycle 0 of symbol 0
@@ -80,12 +79,11 @@
     assign first_symbol = (symbol == 10'd0);
     assign last_cycle   = active & (symbol_cycle == 8'd255) & (symbol == last_symbol);
 
-    // Two cycles ahead, for the read port and the offset
-    assign tail_ahead     = (symbol_cycle_q >= 8'd254);
-    assign boundary_ahead = run_q & (symbol_cycle_q == 8'd254) & (symbol_q != last_symbol_q);
-    assign read_ahead     = run_q
-                          & ((symbol_q != 10'd0) | tail_ahead)
-                          & ~((symbol_q == last_symbol_q) & tail_ahead);
+    // Two cycles ahead, for the read port
+    assign tail_ahead = (symbol_cycle_q >= 8'd254);
+    assign read_ahead = run_q
+                      & ((symbol_q != 10'd0) | tail_ahead)
+                      & ~((symbol_q == last_symbol_q) & tail_ahead);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -132,6 +130,7 @@
     // Offset and slips
     // ========================================================================
 
+    logic        boundary_ahead;
     logic        pending_up_q;
     logic        pending_down_q;
     logic        want_up;
@@ -146,11 +145,14 @@
     logic        up_q;
     logic        down_q;
 
-    // A slip waits for the next symbol start at least two cycles away.
-    assign want_up    = pending_up_q | slip_up;
-    assign want_down  = pending_down_q | slip_down;
-    assign apply_up   = boundary_ahead & want_up & ~want_down;
-    assign apply_down = boundary_ahead & want_down & ~want_up;
+    // A slip waits for the next symbol start at least two cycles away. Slips
+    // come in cycle 254 of a symbol, and also after acquisition while the
+    // frame marker searches, so the boundary comes from the free cycle count.
+    assign boundary_ahead = (cycle_q == 8'd254);
+    assign want_up        = pending_up_q | slip_up;
+    assign want_down      = pending_down_q | slip_down;
+    assign apply_up       = boundary_ahead & want_up & ~want_down;
+    assign apply_down     = boundary_ahead & want_down & ~want_up;
 
     always_comb begin
         offset_lead_d = offset_lead_q;
diff -ruN a/rtl/receive_sequencer.sv b/rtl/receive_sequencer.sv
--- a/rtl/receive_sequencer.sv
+++ b/rtl/receive_sequencer.sv
@@ -50,6 +50,15 @@
     input  logic [39:0] timestamp,
     input  logic        fp_done,
 
+    // Frame marker
+    input  logic        marker_on,
+    input  logic        marker_found,
+    input  logic        marker_ready,
+    input  logic        marker_timeout,
+    input  logic        payload_missed,
+    output logic        marker_search,
+    output logic        marker_wait,
+
     // Slicer and responder
     output logic        pay_go,
     input  logic        dec_valid,
@@ -93,6 +102,7 @@
         ACQUIRE_ALIGN,
         ACQUIRE,
         SEARCH,
+        MARKER,
         FIRST_PATH,
         REPORT,
         PAYLOAD,
@@ -135,6 +145,12 @@
     logic detect_hit;
     logic tries_exhausted;
     logic payload_enabled;
+    logic payload_start;
+
+    // Frame marker
+    logic        marker_go;
+    logic        marker_hold;
+    logic [63:0] end_word;
 
     // An aborted frame pushes its end word from IDLE, one cycle before
     // eof_pending rises, so the push itself counts
@@ -152,8 +168,18 @@
     assign detect_hit      = ($signed(peak_value) >= $signed(detect_threshold));
     assign tries_exhausted = (detect_tries != 8'd0) && (tries >= detect_tries);
     assign payload_enabled = (payload_bits != 12'd0);
+    assign payload_start   = payload_enabled && !payload_missed;
+    // fp_go stays out of cycles 252 to 255, so that a loop update in flight
+    // has moved the offset and phase before the first path samples them
+    assign marker_hold     = (cycle[7:0] >= 8'd251) && (cycle[7:0] <= 8'd254);
+    assign marker_search   = (step == SEARCH) || (step == MARKER);
+    assign marker_wait     = (step == MARKER);
+
+    // The marker's flags are levels that hold to the next frame. An abort
+    // clears them a cycle before the aborted frame's end word is pushed.
+    assign eof_word = end_word | {7'd0, marker_timeout, payload_enabled && payload_missed, 55'd0};
 
-    assign pay_go          = !abort_seen && (step == FIRST_PATH) && fp_done && payload_enabled;
+    assign pay_go          = !abort_seen && (step == FIRST_PATH) && fp_done && payload_start;
     assign frame_dec_valid = dec_valid && payload_open;
     assign frame_last_bit  = last_bit && payload_open;
 
@@ -182,11 +208,12 @@
             search_detect       <= 1'b0;
             fp_go               <= 1'b0;
             last_symbol_cycle   <= 32'd0;
+            marker_go           <= 1'b0;
             push                <= 1'b0;
             push_word           <= 64'd0;
             pay_flush           <= 1'b0;
             eof_push            <= 1'b0;
-            eof_word            <= 64'd0;
+            end_word            <= 64'd0;
             peak_valid          <= 1'b0;
             detect_lag          <= 11'd0;
             detect_value        <= 24'd0;
@@ -204,6 +231,9 @@
             push        <= 1'b0;
             pay_flush   <= 1'b0;
             eof_push    <= 1'b0;
+            if (step != MARKER) begin
+                marker_go <= 1'b0;
+            end
 
             // One frame for each rise of rx_enable
             if (!rx_enable) begin
@@ -218,6 +248,12 @@
                 frame_flagged   <= flagged;
             end
 
+            // With the marker, the first path places the peak among the 2,048
+            // samples from the cycle of the decision that found the delimiter
+            if (marker_found) begin
+                last_symbol_cycle <= cycle;
+            end
+
             // The units stop on the abort pulse of the next cycle. The payload
             // stays open through that cycle, so that a decision still leaving
             // the slicer then is packed and counted.
@@ -282,7 +318,7 @@
                             step      <= ACQUIRE_ALIGN;
                         end else if (tries_exhausted) begin
                             eof_push <= 1'b1;
-                            eof_word <= {WORD_END, 3'b001, 33'd0, 24'd0};
+                            end_word <= {WORD_END, 3'b001, 33'd0, 24'd0};
                             step     <= CLOSE;
                         end else begin
                             step <= DETECT_START;
@@ -320,8 +356,32 @@
                         end
                         if (search_complete) begin
                             last_search_cycles <= search_cycles;
-                            fp_go              <= 1'b1;
-                            step               <= FIRST_PATH;
+                            if (!marker_on) begin
+                                fp_go <= 1'b1;
+                                step  <= FIRST_PATH;
+                            end else if (marker_timeout) begin
+                                eof_push <= 1'b1;
+                                end_word <= {WORD_END, 3'b000, 33'd0, 24'd0};
+                                step     <= CLOSE;
+                            end else begin
+                                step <= MARKER;
+                            end
+                        end
+                    end
+
+                    // Full search ended, waiting for a decision after the
+                    // delimiter
+                    MARKER: begin
+                        if ((marker_ready || marker_go) && !marker_hold) begin
+                            fp_go     <= 1'b1;
+                            marker_go <= 1'b0;
+                            step      <= FIRST_PATH;
+                        end else if (marker_ready) begin
+                            marker_go <= 1'b1;
+                        end else if (marker_timeout) begin
+                            eof_push <= 1'b1;
+                            end_word <= {WORD_END, 3'b000, 33'd0, 24'd0};
+                            step     <= CLOSE;
                         end
                     end
 
@@ -329,8 +389,8 @@
                     FIRST_PATH: begin
                         if (fp_done) begin
                             peak_valid    <= 1'b1;
-                            payload_open  <= payload_enabled;
-                            payload_ran   <= payload_enabled;
+                            payload_open  <= payload_start;
+                            payload_ran   <= payload_start;
                             push          <= 1'b1;
                             push_word     <= {WORD_SEARCH, 12'd0, search_total_cycles, 16'd0, last_search_cycles};
                             report_second <= 1'b0;
@@ -366,7 +426,7 @@
                     TRIGGER: begin
                         if (!payload_ran || (trigger_armed && !trigger_pending)) begin
                             eof_push <= 1'b1;
-                            eof_word <= {WORD_END, 3'b000, 9'd0, frame_flagged, frame_decisions, 24'd0};
+                            end_word <= {WORD_END, 3'b000, 9'd0, frame_flagged, frame_decisions, 24'd0};
                             step     <= CLOSE;
                         end
                     end
@@ -385,7 +445,7 @@
                             payload_open <= 1'b0;
                         end else begin
                             eof_push <= 1'b1;
-                            eof_word <= {WORD_END, 3'b010, 9'd0, frame_flagged, frame_decisions, 24'd0};
+                            end_word <= {WORD_END, 3'b010, 9'd0, frame_flagged, frame_decisions, 24'd0};
                             step     <= IDLE;
                         end
                     end
@@ -440,7 +500,8 @@
             DETECT_DECIDE:     state = 3'd1;
             ACQUIRE_ALIGN,
             ACQUIRE:           state = 3'd2;
-            SEARCH:            state = 3'd3;
+            SEARCH,
+            MARKER:            state = 3'd3;
             FIRST_PATH,
             REPORT:            state = 3'd4;
             PAYLOAD:           state = 3'd5;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -56,6 +56,9 @@
     output logic [3:0]  ook_shift,
     output logic [17:0] ook_level,
     output logic [19:0] turnaround,
+    output logic [7:0]  delimiter_pattern,
+    output logic [3:0]  delimiter_length,
+    output logic [7:0]  delimiter_timeout,
 
     output logic        irq
 );
@@ -78,6 +81,7 @@
     localparam logic [5:0] ADDR_SLICER           = 6'h0C;
     localparam logic [5:0] ADDR_OOK_LEVEL        = 6'h0D;
     localparam logic [5:0] ADDR_TURNAROUND       = 6'h0E;
+    localparam logic [5:0] ADDR_DELIMITER        = 6'h0F;
     localparam logic [5:0] ADDR_PEAK             = 6'h10;
     localparam logic [5:0] ADDR_PEAK_VALUE       = 6'h11;
     localparam logic [5:0] ADDR_NOISE            = 6'h12;
@@ -122,6 +126,7 @@
     logic write_slicer;
     logic write_ook_level;
     logic write_turnaround;
+    logic write_delimiter;
 
     assign write_ctrl             = reg_write && (reg_address == ADDR_CTRL);
     assign write_status           = reg_write && (reg_address == ADDR_STATUS);
@@ -137,6 +142,7 @@
     assign write_slicer           = reg_write && (reg_address == ADDR_SLICER);
     assign write_ook_level        = reg_write && (reg_address == ADDR_OOK_LEVEL);
     assign write_turnaround       = reg_write && (reg_address == ADDR_TURNAROUND);
+    assign write_delimiter        = reg_write && (reg_address == ADDR_DELIMITER);
 
     // ------------------------------------------------------------------------
     // Read-write registers
@@ -163,6 +169,11 @@
             ook_shift            <= 4'd3;
             ook_level            <= 18'd256;
             turnaround           <= 20'd1000;
+            // The timeout resets to 0, so that the whole register reads 0
+            // at reset as the empty offset of release 1.0 did
+            delimiter_pattern    <= 8'd0;
+            delimiter_length     <= 4'd0;
+            delimiter_timeout    <= 8'd0;
         end else begin
             if (write_ctrl) begin
                 ctrl <= (ctrl & ~mask[2:0]) | (reg_wdata[2:0] & mask[2:0]);
@@ -210,6 +221,11 @@
             if (write_turnaround) begin
                 turnaround <= (turnaround & ~mask[19:0]) | (reg_wdata[19:0] & mask[19:0]);
             end
+            if (write_delimiter) begin
+                delimiter_pattern <= (delimiter_pattern & ~mask[7:0]) | (reg_wdata[7:0] & mask[7:0]);
+                delimiter_length  <= (delimiter_length & ~mask[11:8]) | (reg_wdata[11:8] & mask[11:8]);
+                delimiter_timeout <= (delimiter_timeout & ~mask[23:16]) | (reg_wdata[23:16] & mask[23:16]);
+            end
         end
     end
 
@@ -269,6 +285,7 @@
             ADDR_SLICER:           reg_rdata = {12'd0, ook_shift, ppm_threshold};
             ADDR_OOK_LEVEL:        reg_rdata = {14'd0, ook_level};
             ADDR_TURNAROUND:       reg_rdata = {12'd0, turnaround};
+            ADDR_DELIMITER:        reg_rdata = {8'd0, delimiter_timeout, 4'd0, delimiter_length, delimiter_pattern};
             ADDR_PEAK:             reg_rdata = {peak_valid, 20'd0, peak_lag};
             ADDR_PEAK_VALUE:       reg_rdata = {8'd0, peak_value};
             ADDR_NOISE:            reg_rdata = {8'd0, noise};
diff -ruN a/rtl/rxbb.sv b/rtl/rxbb.sv
--- a/rtl/rxbb.sv
+++ b/rtl/rxbb.sv
@@ -121,6 +121,9 @@
     logic [3:0]  ook_shift;
     logic [17:0] ook_level;
     logic [19:0] turnaround;
+    logic [7:0]  delimiter_pattern;
+    logic [3:0]  delimiter_length;
+    logic [7:0]  delimiter_timeout;
 
     // ------------------------------------------------------------------------
     // Unit signals
@@ -145,6 +148,9 @@
 
     // Profile and timing
     logic [10:0] offset;
+    logic [10:0] offset_next;
+    logic [10:0] tracked_bin;
+    logic        acquired;
     logic        slip_up;
     logic        slip_down;
     logic        col_req;
@@ -152,6 +158,22 @@
     logic [7:0]  col_addr;
     logic [31:0] col_data;
     logic [63:0] plus_mask;
+    logic [4:0]  chip_index;
+    logic [1:0]  chip_code;
+    logic [5:0]  plus_count;
+    logic [5:0]  minus_count;
+
+    // Frame marker
+    logic        marker_on;
+    logic        marker_search;
+    logic        marker_wait;
+    logic        marker_track;
+    logic        marker_ended;
+    logic        marker_found;
+    logic        marker_ready;
+    logic        marker_timeout;
+    logic [3:0]  payload_symbols;
+    logic        payload_missed;
 
     // Search results
     logic [GROUPS-1:0]    res_valid;
@@ -308,6 +330,9 @@
         .ook_shift           (ook_shift),
         .ook_level           (ook_level),
         .turnaround          (turnaround),
+        .delimiter_pattern   (delimiter_pattern),
+        .delimiter_length    (delimiter_length),
+        .delimiter_timeout   (delimiter_timeout),
         .irq                 (irq)
     );
 
@@ -380,6 +405,13 @@
         .fp_lag              (fp_lag),
         .timestamp           (timestamp),
         .fp_done             (fp_done),
+        .marker_on           (marker_on),
+        .marker_found        (marker_found),
+        .marker_ready        (marker_ready),
+        .marker_timeout      (marker_timeout),
+        .payload_missed      (payload_missed),
+        .marker_search       (marker_search),
+        .marker_wait         (marker_wait),
         .pay_go              (pay_go),
         .dec_valid           (dec_valid),
         .last_bit            (last_bit),
@@ -453,9 +485,48 @@
         .ki           (ki),
         .track_bin    (track_bin),
         .plus_mask    (plus_mask),
+        .track        (marker_track),
+        .track_end    (marker_ended),
         .adc_phase    (adc_phase),
         .slip_up      (slip_up),
-        .slip_down    (slip_down)
+        .slip_down    (slip_down),
+        .acquired     (acquired),
+        .tracked_bin  (tracked_bin),
+        .offset_next  (offset_next)
+    );
+
+    // ------------------------------------------------------------------------
+    // Frame marker
+    // ------------------------------------------------------------------------
+    assign marker_on = (delimiter_length != 4'd0);
+
+    frame_marker u_frame_marker (
+        .clk             (clk_core),
+        .rst_n           (core_rst_n),
+        .pattern         (delimiter_pattern),
+        .length          (delimiter_length),
+        .timeout         (delimiter_timeout),
+        .start_symbols   (start_symbols),
+        .frame_start     (frame_start),
+        .abort           (abort),
+        .acquired        (acquired),
+        .searching       (marker_search),
+        .searched        (marker_wait),
+        .sample          (sample),
+        .cycle           (cycle[7:0]),
+        .offset          (offset),
+        .track_bin       (tracked_bin),
+        .chip_index      (chip_index),
+        .chip_code       (chip_code),
+        .plus_count      (plus_count),
+        .minus_count     (minus_count),
+        .track           (marker_track),
+        .ended           (marker_ended),
+        .found           (marker_found),
+        .ready           (marker_ready),
+        .timed_out       (marker_timeout),
+        .payload_symbols (payload_symbols),
+        .payload_missed  (payload_missed)
     );
 
     // ------------------------------------------------------------------------
@@ -481,6 +552,10 @@
         .res_value     (res_value),
         .search_done   (search_done),
         .plus_mask     (plus_mask),
+        .chip_index    (chip_index),
+        .chip_code     (chip_code),
+        .plus_count    (plus_count),
+        .minus_count   (minus_count),
         .search_cycles (search_cycles),
         .mem_req       (code_req),
         .mem_write     (mem_write),
@@ -507,7 +582,9 @@
         .fraction          (fraction),
         .window            (search_window),
         .last_symbol_cycle (last_symbol_cycle),
-        .offset            (offset),
+        // The offset with a slip already issued, to match the phase taken
+        // with it when the first path starts in cycle 254 or 255
+        .offset            (offset_next),
         .adc_phase         (adc_phase),
         .tag               (tag),
         .peak_lag          (peak_lag),
@@ -540,7 +617,7 @@
         .ook           (ook),
         .bit_cycles    (bit_cycles),
         .payload_bits  (payload_bits),
-        .start_symbols (start_symbols),
+        .start_symbols (payload_symbols),
         .window_start  (window_start),
         .window_length (window_length),
         .ppm_threshold (ppm_threshold),
diff -ruN a/rtl/timing_loop.sv b/rtl/timing_loop.sv
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -18,10 +18,15 @@
     input  logic [3:0]  ki,
     input  logic [10:0] track_bin,
     input  logic [63:0] plus_mask,
+    input  logic        track,
+    input  logic        track_end,
 
     output logic [4:0]  adc_phase,
     output logic        slip_up,
-    output logic        slip_down
+    output logic        slip_down,
+    output logic        acquired,
+    output logic [10:0] tracked_bin,
+    output logic [10:0] offset_next
 );
 
     // ========================================================================
@@ -44,7 +49,11 @@
 
     // Acquisition starts on a symbol boundary, so cycle_q is the cycle
     // within the symbol throughout. Cycle 252 is decoded a cycle early.
+    // While the frame marker searches, the loop runs on past the last
+    // symbol (past_q) and updates after every window from 4 on, until the
+    // marker ends the search.
     logic       run_q;
+    logic       past_q;
     logic [9:0] symbol_q;
     logic [9:0] last_symbol_q;
     logic       restart_q;
@@ -55,11 +64,17 @@
     logic       window_first;
     logic       search_end;
     logic       update_due;
+    logic       at_last;
 
     assign acquiring    = acq_start | run_q;
     assign window_first = acq_start | restart_q;
     assign search_end   = search_end_q & ~abort;
-    assign update_due   = due_q & loop_enable;
+    assign at_last      = (symbol_q == last_symbol_q) | past_q;
+    assign acquired     = past_q;
+
+    // The update of a window is dropped when the marker's decision that ends
+    // the search comes in or before its first cycle
+    assign update_due   = due_q & loop_enable & ~track_end;
 
     // Windows 0 to 2 form one sum for the fine search, which ends in the
     // first cycle of window 3. The first loop update follows window 4.
@@ -70,32 +85,36 @@
             due_q        <= 1'b0;
         end else begin
             restart_q    <= (cycle_q == 8'd251) & ~(run_q & (symbol_q < 10'd2));
-            search_end_q <= run_q & ~abort & (cycle_q == 8'd251) & (symbol_q == 10'd2);
+            search_end_q <= run_q & ~abort & (cycle_q == 8'd251) & (symbol_q == 10'd2) & ~past_q;
             due_q        <= run_q & ~abort & (cycle_q == 8'd251) & (symbol_q >= 10'd4)
-                          & (symbol_q != last_symbol_q);
+                          & (~at_last | track);
         end
     end
 
-    // Symbol count. The gates serve the fine search through symbols 0 to 2
-    // and outside acquisition.
+    // Symbol count, held at its top past 1,023 symbols. The gates serve the
+    // fine search through symbols 0 to 2 and outside acquisition.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             run_q         <= 1'b0;
+            past_q        <= 1'b0;
             symbol_q      <= '0;
             last_symbol_q <= '0;
             search_q      <= 1'b1;
         end else begin
-            if (abort) begin
+            if (abort | frame_start) begin
                 run_q    <= 1'b0;
+                past_q   <= 1'b0;
                 search_q <= 1'b1;
             end else if (acq_start) begin
                 run_q         <= 1'b1;
+                past_q        <= 1'b0;
                 symbol_q      <= '0;
                 last_symbol_q <= 10'(acq_symbols - 11'd1);
             end else if (run_q & (cycle_q == 8'd255)) begin
-                run_q    <= (symbol_q != last_symbol_q);
-                symbol_q <= symbol_q + 10'd1;
-                search_q <= (symbol_q < 10'd2) | (symbol_q == last_symbol_q);
+                run_q    <= ~at_last | track;
+                past_q   <= at_last & track;
+                symbol_q <= symbol_q + {9'd0, ~&symbol_q};
+                search_q <= (symbol_q < 10'd2) | (at_last & ~track);
             end
         end
     end
@@ -138,6 +157,7 @@
     // j = -distance[10:5], for s < g the distance wraps below a multiple of
     // 32 and the chip is one further on.
     assign position_ahead = {cycle_q + 8'd2, 3'b000} + offset_ahead;
+    assign offset_next    = offset_ahead;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -539,6 +559,8 @@
         end
     end
 
+    assign tracked_bin = track_bin_q;
+
     // ========================================================================
     // Loop filter, step 1 (cycle 252): terms and their carry-save sum
     // ========================================================================
