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
    // within the symbol throughout.
    logic       run_q;
    logic [9:0] symbol_q;
    logic [9:0] last_symbol_q;
    logic       acquiring;
    logic       window_first;
    logic       update_due;

    assign acquiring    = acq_start | run_q;
    assign window_first = acq_start | (cycle_q == 8'd252);
    assign update_due   = run_q & loop_enable & (cycle_q == 8'd252) & (symbol_q != last_symbol_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q         <= 1'b0;
            symbol_q      <= '0;
            last_symbol_q <= '0;
        end else begin
            if (acq_start) begin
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
    // Early and late bins of the next cycle
    // ========================================================================

    logic        slip_up_q2;
    logic        slip_down_q2;
    logic [10:0] offset_next;
    logic [10:0] position_next;
    logic [10:0] early_distance;
    logic [10:0] late_distance;
    logic [63:0] plus_by_distance;
    logic        early_hit_q;
    logic        late_hit_q;
    logic [2:0]  early_slot_q;
    logic [2:0]  late_slot_q;

    // The accumulator applies a slip at the symbol start that follows it.
    always_comb begin
        offset_next = offset;
        if (slip_up_q2) begin
            offset_next = offset + 11'd1;
        end else if (slip_down_q2) begin
            offset_next = offset - 11'd1;
        end
    end

    // Sample s of the next cycle lands on bin position_next + s. It is the
    // bin of chip j when distance = s - 32j (mod 2048), that is for
    // distance[4:3] = 0, s = distance[2:0] and j = -distance[10:5] (mod 64).
    assign position_next  = {cycle_q + 8'd1, 3'b000} + offset_next;
    assign early_distance = track_bin - 11'd1 - position_next;
    assign late_distance  = track_bin + 11'd1 - position_next;

    always_comb begin
        for (int m = 0; m < 64; m++) begin
            plus_by_distance[m] = plus_mask[(64 - m) % 64];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_hit_q  <= 1'b0;
            late_hit_q   <= 1'b0;
            early_slot_q <= '0;
            late_slot_q  <= '0;
        end else begin
            early_hit_q  <= (early_distance[4:3] == 2'b00) & plus_by_distance[early_distance[10:5]];
            late_hit_q   <= (late_distance[4:3] == 2'b00) & plus_by_distance[late_distance[10:5]];
            early_slot_q <= early_distance[2:0];
            late_slot_q  <= late_distance[2:0];
        end
    end

    // ========================================================================
    // Window sum of late minus early
    // ========================================================================

    // One signed sum of L - E replaces the two window sums, so the error is
    // ready at the window end. Neither sum reaches 2^18, so e is exact.
    logic [5:0]         early_value;
    logic [5:0]         late_value;
    logic signed [18:0] error_q;

    assign early_value = early_hit_q ? sample[6*early_slot_q +: 6] : 6'd0;
    assign late_value  = late_hit_q ? sample[6*late_slot_q +: 6] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q <= '0;
        end else if (acquiring) begin
            if (window_first) begin
                error_q <= 19'(late_value) - 19'(early_value);
            end else begin
                error_q <= error_q + 19'(late_value) - 19'(early_value);
            end
        end
    end

    // ========================================================================
    // Loop filter, first step: integrator and scaling
    // ========================================================================

    logic signed [24:0] integral_sum;
    logic signed [23:0] integral_new;
    logic signed [23:0] integral_q;
    logic signed [23:0] integral_scaled_q;
    logic signed [23:0] error_scaled_q;
    logic               step_q;

    assign integral_sum = 25'(integral_q) + 25'(error_q);
    assign integral_new = saturate24(26'(integral_sum));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_q        <= '0;
            integral_scaled_q <= '0;
            error_scaled_q    <= '0;
            step_q            <= 1'b0;
        end else begin
            step_q <= update_due;
            if (frame_start) begin
                integral_q <= '0;
            end else if (update_due) begin
                integral_q        <= integral_new;
                integral_scaled_q <= integral_new >>> ki;
                error_scaled_q    <= 24'(error_q) >>> kp;
            end
        end
    end

    // ========================================================================
    // Loop filter, second step: accumulator, move and phase
    // ========================================================================

    logic signed [25:0] acc_sum;
    logic signed [23:0] acc_saturated;
    logic signed [17:0] acc_whole;
    logic signed [2:0]  move;
    logic signed [23:0] acc_q;
    logic signed [6:0]  phase_sum;

    assign acc_sum         = 26'(acc_q) + 26'(error_scaled_q) + 26'(integral_scaled_q);
    assign acc_saturated   = saturate24(acc_sum);
    assign acc_whole       = 18'(acc_saturated >>> 6);

    always_comb begin
        if (acc_whole > 18'sd3) begin
            move = 3'sd3;
        end else if (acc_whole < -18'sd3) begin
            move = -3'sd3;
        end else begin
            move = 3'(acc_whole);
        end
    end

    assign phase_sum = $signed({2'b00, adc_phase}) + 7'(move);

    // A wrap of the phase moves the profile by one bin.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_q        <= '0;
            adc_phase    <= '0;
            slip_up      <= 1'b0;
            slip_down    <= 1'b0;
            slip_up_q2   <= 1'b0;
            slip_down_q2 <= 1'b0;
        end else begin
            slip_up_q2   <= slip_up;
            slip_down_q2 <= slip_down;
            if (frame_start) begin
                acc_q     <= '0;
                adc_phase <= '0;
                slip_up   <= 1'b0;
                slip_down <= 1'b0;
            end else if (step_q) begin
                acc_q     <= acc_saturated - 24'(move) * 24'sd64;
                adc_phase <= phase_sum[4:0];
                slip_up   <= (phase_sum > 7'sd31);
                slip_down <= (phase_sum < 7'sd0);
            end else begin
                slip_up   <= 1'b0;
                slip_down <= 1'b0;
            end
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
