// ============================================================================
// timing_loop.sv
// Early-late discriminator and second-order phase loop
// ============================================================================

module timing_loop (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [47:0] sample,
    input  logic [10:0] offset,
    input  logic        frame_start,
    input  logic        abort,
    input  logic        acq_start,
    input  logic [10:0] acq_symbols,
    input  logic        loop_enable,
    input  logic [3:0]  kp,
    input  logic [3:0]  ki,
    input  logic [10:0] track_bin,
    input  logic [63:0] plus_mask,

    output logic [4:0]  adc_phase,
    output logic        slip_up,
    output logic        slip_down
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
    // Acquisition timing
    // ========================================================================

    // Acquisition starts on a symbol boundary, so cycle_q is the cycle
    // within the symbol throughout. Cycle 252 is decoded a cycle early.
    logic       run_q;
    logic [9:0] symbol_q;
    logic [9:0] last_symbol_q;
    logic       window_end_q;
    logic       due_q;
    logic       acquiring;
    logic       window_first;
    logic       update_due;

    assign acquiring    = acq_start | run_q;
    assign window_first = acq_start | window_end_q;
    assign update_due   = due_q & loop_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_end_q <= 1'b0;
            due_q        <= 1'b0;
        end else begin
            window_end_q <= (cycle_q == 8'd251);
            due_q        <= run_q & ~abort & (cycle_q == 8'd251) & (symbol_q != last_symbol_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q         <= 1'b0;
            symbol_q      <= '0;
            last_symbol_q <= '0;
        end else begin
            if (abort) begin
                run_q <= 1'b0;
            end else if (acq_start) begin
                run_q         <= 1'b1;
                symbol_q      <= '0;
                last_symbol_q <= 10'(acq_symbols - 11'd1);
            end else if (run_q & (cycle_q == 8'd255)) begin
                run_q    <= (symbol_q != last_symbol_q);
                symbol_q <= symbol_q + 10'd1;
            end
        end
    end

    // ========================================================================
    // Early and late bins, two cycles ahead
    // ========================================================================

    logic        slip_up_q;
    logic        slip_down_q;
    logic [10:0] offset_ahead;
    logic [10:0] position_ahead;
    logic [10:0] early_distance_q;
    logic [10:0] late_distance_q;
    logic [63:0] plus_by_distance;
    logic [7:0]  early_select_q;
    logic [7:0]  late_select_q;

    // The accumulator moves offset at the symbol start two cycles after a
    // slip pulse, so the pulse and its delayed copy correct the bins of the
    // two cycles in between.
    always_comb begin
        offset_ahead = offset;
        if (slip_up | slip_up_q) begin
            offset_ahead = offset + 11'd1;
        end else if (slip_down | slip_down_q) begin
            offset_ahead = offset - 11'd1;
        end
    end

    // Sample s of a cycle lands on bin position + s. It is the bin of chip j
    // when distance = s - 32j (mod 2048), that is for distance[4:3] = 0,
    // s = distance[2:0] and j = -distance[10:5] (mod 64).
    assign position_ahead = {cycle_q + 8'd2, 3'b000} + offset_ahead;

    always_comb begin
        for (int m = 0; m < 64; m++) begin
            plus_by_distance[m] = plus_mask[(64 - m) % 64];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_distance_q <= '0;
            late_distance_q  <= '0;
            early_select_q   <= '0;
            late_select_q    <= '0;
        end else begin
            early_distance_q <= track_bin - 11'd1 - position_ahead;
            late_distance_q  <= track_bin + 11'd1 - position_ahead;
            for (int s = 0; s < 8; s++) begin
                early_select_q[s] <= (early_distance_q[4:0] == 5'(s)) & plus_by_distance[early_distance_q[10:5]];
                late_select_q[s]  <= (late_distance_q[4:0] == 5'(s)) & plus_by_distance[late_distance_q[10:5]];
            end
        end
    end

    // ========================================================================
    // Window sums
    // ========================================================================

    // One signed sum of L - E replaces the two window sums, so the error is
    // ready at the window end. Neither sum reaches 2^18, so e is exact.
    // integral_run_q carries the integrator plus the same sum, so that the
    // integrator's add is finished with the window.
    logic [5:0]         early_value;
    logic [5:0]         late_value;
    logic signed [18:0] error_q;
    logic signed [23:0] integral_q;
    logic signed [23:0] integral_new;
    logic signed [23:0] integral_start;
    logic signed [24:0] integral_run_q;

    // One-hot sample selects keep the select fanout off the adder path
    always_comb begin
        early_value = '0;
        late_value  = '0;
        for (int s = 0; s < 8; s++) begin
            early_value = early_value | (sample[6*s +: 6] & {6{early_select_q[s]}});
            late_value  = late_value | (sample[6*s +: 6] & {6{late_select_q[s]}});
        end
    end

    assign integral_new   = saturate24(26'(integral_run_q));
    assign integral_start = update_due ? integral_new : integral_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q        <= '0;
            integral_run_q <= '0;
        end else if (acquiring) begin
            if (window_first) begin
                error_q        <= 19'(late_value) - 19'(early_value);
                integral_run_q <= 25'(integral_start) + 25'(late_value) - 25'(early_value);
            end else begin
                error_q        <= error_q + 19'(late_value) - 19'(early_value);
                integral_run_q <= integral_run_q + 25'(late_value) - 25'(early_value);
            end
        end
    end

    // ========================================================================
    // Loop filter, step 1 (cycle 252): terms and their carry-save sum
    // ========================================================================

    // The three terms of acc are reduced to a sum and a carry word, and the
    // low nine bits are added at once, so step 2 is left with a 17-bit add.
    // The true sum stays below 2^25 in magnitude, so 26 bits hold it.
    logic [3:0]         kp_q;
    logic [3:0]         ki_q;
    logic signed [23:0] acc_q;
    logic [25:0]        term_acc;
    logic [25:0]        term_error;
    logic [25:0]        term_integral;
    logic [25:0]        save_sum;
    logic [25:0]        save_carry;
    logic [9:0]         low_sum;
    logic [16:0]        high_sum_q;
    logic [16:0]        high_carry_q;
    logic [9:0]         low_sum_q;
    logic               step1_q;

    // The gains are copied beside the filter, because the register file sits
    // far away and each field fans out to a whole shifter. LOOP is written
    // only while the sequencer is idle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kp_q <= '0;
            ki_q <= '0;
        end else begin
            kp_q <= kp;
            ki_q <= ki;
        end
    end

    assign term_acc      = 26'(acc_q);
    assign term_error    = 26'(24'(error_q) >>> kp_q);
    assign term_integral = 26'(integral_new >>> ki_q);
    assign save_sum      = term_acc ^ term_error ^ term_integral;
    assign save_carry    = {(term_acc[24:0] & term_error[24:0])
                            | (term_acc[24:0] & term_integral[24:0])
                            | (term_error[24:0] & term_integral[24:0]), 1'b0};
    assign low_sum       = {1'b0, save_sum[8:0]} + {1'b0, save_carry[8:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_q   <= '0;
            high_sum_q   <= '0;
            high_carry_q <= '0;
            low_sum_q    <= '0;
            step1_q      <= 1'b0;
        end else begin
            step1_q <= update_due & ~abort;
            if (frame_start) begin
                integral_q <= '0;
            end else if (update_due) begin
                integral_q   <= integral_new;
                high_sum_q   <= save_sum[25:9];
                high_carry_q <= save_carry[25:9];
                low_sum_q    <= low_sum;
            end
        end
    end

    // ========================================================================
    // Loop filter, step 2 (cycle 253): sum, move and phase
    // ========================================================================

    // The clamp reads the unsaturated sum, because both saturation limits lie
    // far outside the clamp range. acc >>> 6 exceeds 3 from 256 up and falls
    // below -3 under -192.
    logic signed [25:0] acc_sum;
    logic               move_up;
    logic               move_down;
    logic signed [2:0]  move;
    logic signed [6:0]  phase_option [8];
    logic signed [6:0]  phase_sum;
    logic signed [25:0] acc_sum_q;
    logic signed [2:0]  move_q;
    logic               step2_q;

    assign acc_sum   = {high_sum_q + high_carry_q + 17'(low_sum_q[9]), low_sum_q[8:0]};
    assign move_up   = ~acc_sum[25] & (|acc_sum[24:8]);
    assign move_down = acc_sum[25] & ~((&acc_sum[24:8]) & (acc_sum[7] | acc_sum[6]));

    always_comb begin
        if (move_up) begin
            move = 3'sd3;
        end else if (move_down) begin
            move = -3'sd3;
        end else begin
            move = acc_sum[8:6];
        end
    end

    // New phase for each move, formed while the sum settles
    always_comb begin
        for (int m = 0; m < 8; m++) begin
            phase_option[m] = $signed({2'b00, adc_phase}) + 7'($signed(3'(m)));
        end
    end

    assign phase_sum = phase_option[move[2:0]];

    // A wrap of the phase moves the profile by one bin.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_phase   <= '0;
            slip_up     <= 1'b0;
            slip_down   <= 1'b0;
            slip_up_q   <= 1'b0;
            slip_down_q <= 1'b0;
            acc_sum_q   <= '0;
            move_q      <= '0;
            step2_q     <= 1'b0;
        end else begin
            slip_up_q   <= slip_up;
            slip_down_q <= slip_down;
            step2_q     <= step1_q & ~abort;
            if (frame_start) begin
                adc_phase <= '0;
                slip_up   <= 1'b0;
                slip_down <= 1'b0;
            end else if (step1_q & ~abort) begin
                adc_phase <= phase_sum[4:0];
                slip_up   <= (phase_sum > 7'sd31);
                slip_down <= (phase_sum < 7'sd0);
                acc_sum_q <= acc_sum;
                move_q    <= move;
            end else begin
                slip_up   <= 1'b0;
                slip_down <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Loop filter, step 3 (cycle 254): accumulator remainder
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_q <= '0;
        end else if (frame_start) begin
            acc_q <= '0;
        end else if (step2_q) begin
            acc_q <= saturate24(acc_sum_q) - {{15{move_q[2]}}, move_q, 6'd0};
        end
    end

    function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
        if (value > 26'sd8388607) begin
            return 24'sh7FFFFF;
        end else if (value < -26'sd8388608) begin
            return 24'sh800000;
        end else begin
            return value[23:0];
        end
    endfunction

endmodule
