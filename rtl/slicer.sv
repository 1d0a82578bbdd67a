// ============================================================================
// slicer.sv
// Payload slot sums and OOK or PPM bit decisions
// ============================================================================

module slicer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [47:0] sample,
    input  logic [10:0] offset,
    input  logic [10:0] fp_lag,
    input  logic        pay_go,
    input  logic        abort,
    input  logic        ook,
    input  logic [7:0]  bit_cycles,
    input  logic [11:0] payload_bits,
    input  logic [3:0]  start_symbols,
    input  logic [10:0] window_start,
    input  logic [10:0] window_length,
    input  logic [15:0] ppm_threshold,
    input  logic [3:0]  ook_shift,
    input  logic [17:0] ook_level,

    output logic        dec_bit,
    output logic        dec_valid,
    output logic        last_bit,
    output logic [11:0] decisions,
    output logic [11:0] flagged,
    output logic        pay_done
);

    // ========================================================================
    // Cycle count, modulo one symbol
    // ========================================================================

    logic [7:0] cycle_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_q <= '0;
        end else begin
            cycle_q <= cycle_q + 8'd1;
        end
    end

    // ========================================================================
    // Slicer clock
    // ========================================================================

    logic busy_q;
    logic slicer_clk;
    logic no_payload;

    assign no_payload = (payload_bits == 12'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (abort) begin
            busy_q <= 1'b0;
        end else if (pay_go) begin
            busy_q <= 1'b1;
        end else if (pay_done) begin
            busy_q <= 1'b0;
        end
    end

    clock_gate u_slicer_gate (
        .clk         (clk),
        .enable      (pay_go | busy_q),
        .test_enable (scan_en),
        .gated_clk   (slicer_clk)
    );

    // ========================================================================
    // Payload settings
    // ========================================================================

    // The settings are copied from the clk_cfg registers while the slicer is
    // idle and held while it runs, which keeps the slot counter and window
    // logic off the paths from the other clock. They may change only while
    // no frame runs, so the copy is current at every payload start.
    logic [7:0]  period_ook_q;
    logic [7:0]  period_ppm_q;
    logic [11:0] last_bit_index_q;
    logic [10:0] window_start_q;
    logic [11:0] window_end_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_ook_q     <= '0;
            period_ppm_q     <= '0;
            last_bit_index_q <= '0;
            window_start_q   <= '0;
            window_end_q     <= '0;
        end else if (!busy_q) begin
            period_ook_q     <= bit_cycles - 8'd1;
            period_ppm_q     <= {1'b0, bit_cycles[7:1]} - 8'd1;
            last_bit_index_q <= payload_bits - 12'd1;
            window_start_q   <= window_start;
            window_end_q     <= {1'b0, window_start} + {1'b0, window_length};
        end
    end

    // ========================================================================
    // Payload start
    // ========================================================================

    // The payload starts on the cycle whose first sample falls in the slot of
    // the first path, start_symbols symbols after the first such cycle.
    logic       seek_q;
    logic [3:0] symbols_left_q;
    logic       seeking;
    logic [3:0] symbols_left;
    logic       base_next;
    logic       start_next;

    assign seeking      = (pay_go & ~no_payload) | seek_q;
    assign symbols_left = pay_go ? start_symbols : symbols_left_q;
    assign base_next    = ((cycle_q + 8'd1 + offset[10:3]) == fp_lag[10:3]);

    // Both outcomes are formed ahead of pay_go, which arrives late from the
    // sequencer and only selects between them.
    logic start_on_go;
    logic start_seeking;

    assign start_on_go   = (~no_payload | seek_q) & base_next & (start_symbols == 4'd0);
    assign start_seeking = seek_q & base_next & (symbols_left_q == 4'd0);
    assign start_next    = pay_go ? start_on_go : start_seeking;

    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            seek_q         <= 1'b0;
            symbols_left_q <= '0;
        end else begin
            seek_q         <= seeking & ~start_next & ~abort;
            symbols_left_q <= (seeking & base_next) ? symbols_left - 4'd1 : symbols_left;
        end
    end

    // ========================================================================
    // Bit slots
    // ========================================================================

    logic        slot_active_q;
    logic [7:0]  slot_cycle_q;
    logic        half_q;
    logic [11:0] bit_q;
    logic [7:0]  mask_q;

    logic [7:0]  period_last;
    logic        slot_end;
    logic        bit_end;
    logic        final_bit;
    logic        slot_active_d;
    logic [7:0]  slot_cycle_d;
    logic        half_d;
    logic [11:0] bit_d;
    logic [7:0]  mask_d;

    // A PPM bit is two half slots of bit_cycles/2 cycles
    assign period_last = ook ? period_ook_q : period_ppm_q;
    assign slot_end    = slot_active_q & (slot_cycle_q == period_last);
    assign bit_end     = slot_end & (ook | half_q);
    assign final_bit   = (bit_q == last_bit_index_q);

    always_comb begin
        slot_active_d = slot_active_q;
        slot_cycle_d  = slot_cycle_q + 8'd1;
        half_d        = half_q;
        bit_d         = bit_q;
        if (abort) begin
            slot_active_d = 1'b0;
        end else if (start_next) begin
            slot_active_d = 1'b1;
            slot_cycle_d  = '0;
            half_d        = 1'b0;
            bit_d         = '0;
        end else if (slot_end) begin
            slot_cycle_d = '0;
            if (ook | half_q) begin
                half_d        = 1'b0;
                bit_d         = bit_q + 12'd1;
                slot_active_d = ~final_bit;
            end else begin
                half_d = 1'b1;
            end
        end
    end

    // Sample s of slot cycle j sits at u = 8j + s from the slot start. The
    // masks of the next count and of count 0 are formed apart, so that the
    // payload start only selects between them.
    function automatic logic [7:0] window_mask(input logic [7:0] slot_cycle);
        for (int s = 0; s < 8; s++) begin
            window_mask[s] = ((slot_cycle > window_start_q[10:3])
                              | ((slot_cycle == window_start_q[10:3]) & (3'(s) >= window_start_q[2:0])))
                           & (({1'b0, slot_cycle} < window_end_q[11:3])
                              | (({1'b0, slot_cycle} == window_end_q[11:3]) & (3'(s) < window_end_q[2:0])));
        end
    endfunction

    logic slot_restart;

    assign slot_restart = ~abort & (start_next | slot_end);
    assign mask_d       = slot_restart ? window_mask(8'd0) : window_mask(slot_cycle_q + 8'd1);

    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active_q <= 1'b0;
            slot_cycle_q  <= '0;
            half_q        <= 1'b0;
            bit_q         <= '0;
            mask_q        <= '0;
        end else begin
            slot_active_q <= slot_active_d;
            slot_cycle_q  <= slot_cycle_d;
            half_q        <= half_d;
            bit_q         <= bit_d;
            mask_q        <= mask_d;
        end
    end

    // ========================================================================
    // Slot sum (E1)
    // ========================================================================

    logic [5:0]  masked [8];
    logic [6:0]  pair_sum [4];
    logic [7:0]  quad_sum [2];
    logic [8:0]  cycle_sum;
    logic [16:0] slot_sum_d;
    logic [16:0] slot_sum_q;
    logic [16:0] first_half_q;
    logic        decide_q;
    logic        decide_last_q;

    // Cycle sum as a balanced tree. Written as a running sum, it was
    // mapped as a chain of seven adders that missed the period.
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            masked[s] = mask_q[s] ? sample[6*s +: 6] : 6'd0;
        end
        for (int p = 0; p < 4; p++) begin
            pair_sum[p] = {1'b0, masked[2*p]} + {1'b0, masked[2*p + 1]};
        end
        for (int q = 0; q < 2; q++) begin
            quad_sum[q] = {1'b0, pair_sum[2*q]} + {1'b0, pair_sum[2*q + 1]};
        end
        cycle_sum = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
    end

    assign slot_sum_d = (slot_cycle_q == 8'd0) ? 17'(cycle_sum) : slot_sum_q + 17'(cycle_sum);

    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_sum_q    <= '0;
            first_half_q  <= '0;
            decide_q      <= 1'b0;
            decide_last_q <= 1'b0;
        end else begin
            if (slot_active_q) begin
                slot_sum_q <= slot_sum_d;
            end
            if (slot_end & ~ook & ~half_q) begin
                first_half_q <= slot_sum_d;
            end
            decide_q      <= bit_end & ~abort;
            decide_last_q <= bit_end & final_bit & ~abort;
        end
    end

    // ========================================================================
    // Decision (E2)
    // ========================================================================

    logic [17:0] threshold_q;
    logic        ook_decision;
    logic        ppm_decision;
    logic        ppm_near;
    logic        bit_e2_q;
    logic        valid_e2_q;
    logic        last_e2_q;
    logic        flag_e2_q;

    assign ook_decision = ({1'b0, slot_sum_q} > threshold_q);
    assign ppm_decision = (slot_sum_q > first_half_q);
    assign ppm_near     = ({1'b0, slot_sum_q} < {1'b0, first_half_q} + 18'(ppm_threshold))
                        & ({1'b0, first_half_q} < {1'b0, slot_sum_q} + 18'(ppm_threshold));

    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_e2_q   <= 1'b0;
            valid_e2_q <= 1'b0;
            last_e2_q  <= 1'b0;
            flag_e2_q  <= 1'b0;
        end else begin
            valid_e2_q <= decide_q & ~abort;
            last_e2_q  <= decide_last_q & ~abort;
            if (decide_q) begin
                bit_e2_q  <= ook ? ook_decision : ppm_decision;
                flag_e2_q <= ~ook & ppm_near;
            end
        end
    end

    assign last_bit = last_e2_q;

    // ========================================================================
    // OOK levels
    // ========================================================================

    // The differences to both levels are formed beside the decision, the
    // chosen one is shifted a cycle later and added the cycle after, and the
    // threshold follows. The next decision comes at least four cycles after
    // this one, so it still finds the new threshold.
    logic [3:0]         ook_shift_q;
    logic [17:0]        level_one_q;
    logic [17:0]        level_zero_q;
    logic signed [18:0] gap_one_q;
    logic signed [18:0] gap_zero_q;
    logic signed [18:0] level_step_q;
    logic               level_update_q;
    logic               level_select_q;
    logic [17:0]        level_base;
    logic [17:0]        level_new;
    logic [18:0]        level_total;

    assign level_base  = level_select_q ? level_one_q : level_zero_q;
    assign level_new   = 18'($signed({1'b0, level_base}) + level_step_q);
    assign level_total = {1'b0, level_one_q} + {1'b0, level_zero_q};

    // Differences and step, with the shift copied beside the levels, away
    // from the register file. SLICER is written only while the sequencer is
    // idle.
    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            ook_shift_q    <= '0;
            gap_one_q      <= '0;
            gap_zero_q     <= '0;
            level_step_q   <= '0;
            level_update_q <= 1'b0;
            level_select_q <= 1'b0;
        end else begin
            ook_shift_q    <= ook_shift;
            level_update_q <= valid_e2_q & ook & ~abort;
            if (decide_q) begin
                gap_one_q  <= $signed({2'b00, slot_sum_q}) - $signed({1'b0, level_one_q});
                gap_zero_q <= $signed({2'b00, slot_sum_q}) - $signed({1'b0, level_zero_q});
            end
            if (valid_e2_q) begin
                level_step_q   <= (bit_e2_q ? gap_one_q : gap_zero_q) >>> ook_shift_q;
                level_select_q <= bit_e2_q;
            end
        end
    end

    // Add and threshold
    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            level_one_q  <= '0;
            level_zero_q <= '0;
            threshold_q  <= '0;
        end else begin
            if (pay_go) begin
                level_one_q  <= ook_level;
                level_zero_q <= '0;
            end else if (level_update_q) begin
                if (level_select_q) begin
                    level_one_q <= level_new;
                end else begin
                    level_zero_q <= level_new;
                end
            end
            threshold_q <= level_total[18:1];
        end
    end

    // ========================================================================
    // Crossing (E3) and output (E4) registers
    // ========================================================================

    // E3 sits beside the decision and E4 at the output pins, with nothing
    // between them, because this hop crosses the whole die in one cycle.
    logic bit_e3_q;
    logic valid_e3_q;
    logic last_e3_q;
    logic flag_e3_q;
    logic last_e4_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_e3_q   <= 1'b0;
            valid_e3_q <= 1'b0;
            last_e3_q  <= 1'b0;
            flag_e3_q  <= 1'b0;
        end else begin
            bit_e3_q   <= bit_e2_q;
            valid_e3_q <= valid_e2_q & ~abort;
            last_e3_q  <= last_e2_q & ~abort;
            flag_e3_q  <= valid_e2_q & flag_e2_q & ~abort;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_bit   <= 1'b0;
            dec_valid <= 1'b0;
            last_e4_q <= 1'b0;
            pay_done  <= 1'b0;
        end else begin
            dec_bit   <= bit_e3_q;
            dec_valid <= valid_e3_q & ~abort;
            last_e4_q <= last_e3_q & ~abort;
            pay_done  <= (last_e4_q | (pay_go & no_payload)) & ~abort;
        end
    end

    // ========================================================================
    // Decision counts
    // ========================================================================

    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            decisions <= '0;
            flagged   <= '0;
        end else if (pay_go) begin
            decisions <= '0;
            flagged   <= '0;
        end else begin
            decisions <= decisions + {11'd0, valid_e3_q & ~abort};
            flagged   <= flagged + {11'd0, flag_e3_q & ~abort};
        end
    end

endmodule
