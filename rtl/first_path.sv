// ============================================================================
// first_path.sv
// Peak, noise, first-path search and timestamp log
// ============================================================================

module first_path #(
    parameter  int LANES  = 64,
    localparam int GROUPS = LANES / 32
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  scan_mode,

    input  logic [GROUPS-1:0]     res_valid,
    input  logic [11*GROUPS-1:0]  res_lag,
    input  logic [24*GROUPS-1:0]  res_value,

    input  logic                  search_go,
    input  logic                  search_detect,
    input  logic                  abort,
    input  logic                  fp_go,
    input  logic [7:0]            fraction,
    input  logic [6:0]            window,
    input  logic [31:0]           last_symbol_cycle,
    input  logic [10:0]           offset,
    input  logic [4:0]            adc_phase,
    input  logic [7:0]            tag,

    output logic [10:0]           peak_lag,
    output logic [23:0]           peak_value,
    output logic [23:0]           noise,
    output logic [10:0]           fp_lag,
    output logic [39:0]           timestamp,
    output logic                  fp_done,
    output logic                  last_write,

    input  logic                  mem_req,
    input  logic                  mem_write,
    input  logic [12:0]           mem_addr,
    input  logic [31:0]           mem_wdata,
    output logic [31:0]           mem_rdata,
    output logic                  mem_ack
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        MULTIPLY,
        THRESHOLD,
        SCAN,
        FINISH,
        STAMP
    } state_t;

    function automatic logic [23:0] magnitude_of(input logic [23:0] value);
        return value[23] ? -value : value;
    endfunction

    // Larger value wins, then the lower lag. Inverting the sign bit and the
    // lag turns both rules into one unsigned compare.
    function automatic logic wins(
        input logic        a_valid,
        input logic [23:0] a_value,
        input logic [10:0] a_lag,
        input logic        b_valid,
        input logic [23:0] b_value,
        input logic [10:0] b_lag
    );
        return {a_valid, ~a_value[23], a_value[22:0], ~a_lag} > {b_valid, ~b_value[23], b_value[22:0], ~b_lag};
    endfunction

    state_t             state;
    logic               unit_active;
    logic               gated_clk;

    logic [GROUPS-1:0]    in_valid;
    logic [11*GROUPS-1:0] in_lag;
    logic [24*GROUPS-1:0] in_value;
    logic [2:0]           lane_valid;
    logic [2:0][10:0]     lane_lag;
    logic [2:0][23:0]     lane_value;

    logic               stage1_active;
    logic               stage2_active;
    logic               peak_take;
    logic               pair_valid;
    logic [23:0]        pair_value;
    logic [10:0]        pair_lag;
    logic               best_valid;
    logic [23:0]        best_value;
    logic [10:0]        best_lag;
    logic               peak_found;
    logic [2:0][23:0]   magnitude;
    logic [24:0]        magnitude_sum;
    logic [34:0]        noise_sum;
    logic               detect_mode;
    logic [11:0]        result_count;
    logic [11:0]        count_next;
    logic [11:0]        result_total;
    logic [1:0]         lane_count;

    logic [1:0]         stream_take;
    logic [1:0][8:0]    stream_word;
    logic [1:0]         stream_low;
    logic [1:0]         stream_high;
    logic [1:0][31:0]   stream_low_value;
    logic [1:0][31:0]   stream_high_value;
    logic [10:0]        merge_lag;
    logic [23:0]        merge_value;

    logic               mem_results;
    logic               mem_log;
    logic [1:0]         mem_take;
    logic [2:0]         mem_step;
    logic               mem_region;
    logic               mem_macro;
    logic               mem_half;
    logic               mem_read_op;
    logic [63:0]        mem_word;

    logic [1:0]         result_enable;
    logic [1:0]         result_write;
    logic [1:0]         result_read;
    logic [1:0][8:0]    result_addr;
    logic [1:0][63:0]   result_wdata;
    logic [1:0]         result_low;
    logic [1:0]         result_high;
    logic [1:0][63:0]   result_rdata;
    logic [1:0][63:0]   result_data;

    logic               log_enable;
    logic               log_write;
    logic               log_read;
    logic [7:0]         log_addr;
    logic [47:0]        log_wdata;
    logic               log_low;
    logic               log_high;
    logic [47:0]        log_rdata;
    logic [47:0]        log_data;

    logic               drained;
    logic [10:0]        offset_l;
    logic [4:0]         phase_l;
    logic [24:0]        difference;
    logic [32:0]        product;
    logic [7:0]         fraction_q;
    logic [2:0]         bit_index;
    logic [10:0]        peak_index;
    logic [11:0]        fp_index;
    logic [25:0]        threshold;
    logic [6:0]         issue_count;
    logic [10:0]        issue_lag;
    logic [10:0]        compare_lag;
    logic [2:0]         scan_step;
    logic               scan_issue;
    logic [1:0]         scan_take;
    logic [63:0]        scan_word;
    logic [23:0]        scan_value;
    logic               crossing;
    logic               found;
    logic [10:0]        candidate;
    logic [10:0]        distance;
    logic [39:0]        stamp_value;
    logic               stamp_write;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // Every gated register changes only in a cycle where one of these terms
    // is set, so the unit settles to its idle values before the gate closes.
    assign unit_active = (|res_valid) | (|in_valid) | stage1_active | stage2_active
                       | search_go | fp_go | (state != IDLE) | mem_req | (|mem_step) | (|scan_step);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (unit_active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Result stream input
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid      <= '0;
            stage1_active <= 1'b0;
            stage2_active <= 1'b0;
        end else begin
            in_valid      <= res_valid;
            stage1_active <= |in_valid;
            stage2_active <= stage1_active;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_lag   <= '0;
            in_value <= '0;
        end else begin
            in_lag   <= res_lag;
            in_value <= res_value;
        end
    end

    // Three lanes, unused groups tied off
    for (genvar g = 0; g < 3; g++) begin : g_lane
        if (g < GROUPS) begin : g_used
            assign lane_valid[g] = in_valid[g];
            assign lane_lag[g]   = in_lag[11*g +: 11];
            assign lane_value[g] = in_value[24*g +: 24];
        end else begin : g_unused
            assign lane_valid[g] = 1'b0;
            assign lane_lag[g]   = '0;
            assign lane_value[g] = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Result memory writes
    // ------------------------------------------------------------------------

    // Lag l goes to memory l[0], word l[9:1], half l[10]. Results of one cycle
    // that meet in one memory share its word and differ in the half.
    always_comb begin
        merge_lag   = '0;
        merge_value = '0;
        for (int m = 0; m < 2; m++) begin
            stream_take[m]       = 1'b0;
            stream_word[m]       = '0;
            stream_low[m]        = 1'b0;
            stream_high[m]       = 1'b0;
            stream_low_value[m]  = '0;
            stream_high_value[m] = '0;
            for (int g = 0; g < 3; g++) begin
                merge_lag   = lane_lag[g];
                merge_value = lane_value[g];
                if (lane_valid[g] && (merge_lag[0] == m[0])) begin
                    stream_take[m] = 1'b1;
                    stream_word[m] = merge_lag[9:1];
                    if (merge_lag[10]) begin
                        stream_high[m]       = 1'b1;
                        stream_high_value[m] = {{8{merge_value[23]}}, merge_value};
                    end else begin
                        stream_low[m]       = 1'b1;
                        stream_low_value[m] = {{8{merge_value[23]}}, merge_value};
                    end
                end
            end
        end
    end

    // Result count for the last-write pulse
    always_comb begin
        lane_count = '0;
        for (int g = 0; g < 3; g++) begin
            lane_count = lane_count + {1'b0, lane_valid[g]};
        end
        count_next   = result_count + {10'd0, lane_count};
        result_total = detect_mode ? 12'd512 : 12'd2048;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_mode  <= 1'b0;
            result_count <= '0;
        end else if (search_go) begin
            detect_mode  <= search_detect;
            result_count <= '0;
        end else if (|in_valid) begin
            result_count <= count_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_write <= 1'b0;
        end else begin
            last_write <= (|in_valid) && (count_next == result_total);
        end
    end

    // ------------------------------------------------------------------------
    // Peak
    // ------------------------------------------------------------------------

    // Stage 1 pair
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_value <= '0;
            pair_lag   <= '0;
        end else if (wins(lane_valid[0], lane_value[0], lane_lag[0], lane_valid[1], lane_value[1], lane_lag[1])) begin
            pair_valid <= lane_valid[0];
            pair_value <= lane_value[0];
            pair_lag   <= lane_lag[0];
        end else begin
            pair_valid <= lane_valid[1];
            pair_value <= lane_value[1];
            pair_lag   <= lane_lag[1];
        end
    end

    // Stage 2 against the third lane
    if (GROUPS == 3) begin : g_third
        logic        third_valid;
        logic [23:0] third_value;
        logic [10:0] third_lag;

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                third_valid <= 1'b0;
                third_value <= '0;
                third_lag   <= '0;
            end else begin
                third_valid <= lane_valid[2];
                third_value <= lane_value[2];
                third_lag   <= lane_lag[2];
            end
        end

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                best_valid <= 1'b0;
                best_value <= '0;
                best_lag   <= '0;
            end else if (wins(pair_valid, pair_value, pair_lag, third_valid, third_value, third_lag)) begin
                best_valid <= pair_valid;
                best_value <= pair_value;
                best_lag   <= pair_lag;
            end else begin
                best_valid <= third_valid;
                best_value <= third_value;
                best_lag   <= third_lag;
            end
        end

        assign peak_take = stage2_active;
    end else begin : g_pair
        assign best_valid = pair_valid;
        assign best_value = pair_value;
        assign best_lag   = pair_lag;
        assign peak_take  = stage1_active;
    end

    // Running peak
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_found <= 1'b0;
            peak_value <= '0;
            peak_lag   <= '0;
        end else if (search_go) begin
            peak_found <= 1'b0;
            peak_value <= '0;
            peak_lag   <= '0;
        end else if (peak_take && best_valid && wins(best_valid, best_value, best_lag, peak_found, peak_value, peak_lag)) begin
            peak_found <= 1'b1;
            peak_value <= best_value;
            peak_lag   <= best_lag;
        end
    end

    // ------------------------------------------------------------------------
    // Noise
    // ------------------------------------------------------------------------

    // Stage 1 magnitudes
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= '0;
        end else begin
            for (int g = 0; g < 3; g++) begin
                magnitude[g] <= lane_valid[g] ? magnitude_of(lane_value[g]) : 24'd0;
            end
        end
    end

    // Stage 2 lane sum
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_sum <= '0;
        end else begin
            magnitude_sum <= {1'b0, magnitude[0]} + {1'b0, magnitude[1]} + {1'b0, magnitude[2]};
        end
    end

    // Stage 3 accumulate, full search only
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_sum <= '0;
        end else if (search_go) begin
            noise_sum <= '0;
        end else if (stage2_active && !detect_mode) begin
            noise_sum <= noise_sum + {10'd0, magnitude_sum};
        end
    end

    assign noise = noise_sum[34:11];

    // ------------------------------------------------------------------------
    // Search control
    // ------------------------------------------------------------------------

    assign drained    = ~(|res_valid) & ~(|in_valid) & ~stage1_active & ~stage2_active;
    assign scan_issue = (state == SCAN) && (issue_count != 0) && !mem_req && !abort;

    // A window access arrives only with the sequencer idle, so one that meets
    // a running search ends it without a log write or done pulse, as an
    // abort does.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            scan_step <= '0;
            fp_done   <= 1'b0;
        end else begin
            scan_step <= {scan_step[1:0], scan_issue};
            fp_done   <= stamp_write;
            if (mem_req || abort) begin
                state <= IDLE;
            end else begin
                case (state)
                    IDLE:      if (fp_go) state <= DRAIN;
                    DRAIN:     if (drained) state <= MULTIPLY;
                    MULTIPLY:  if (bit_index == 3'd0) state <= THRESHOLD;
                    THRESHOLD: state <= SCAN;
                    SCAN:      if ((issue_count == 0) && (scan_step[1:0] == 2'b00)) state <= FINISH;
                    FINISH:    state <= STAMP;
                    STAMP:     state <= IDLE;
                    default:   state <= IDLE;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Threshold
    // ------------------------------------------------------------------------

    // Offset and phase of the last symbol
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_l <= '0;
            phase_l  <= '0;
        end else if ((state == IDLE) && fp_go) begin
            offset_l <= offset;
            phase_l  <= adc_phase;
        end
    end

    // Fraction times (peak - noise), one bit a cycle from the top. The
    // fraction is copied into this clock domain first, so that the adder
    // is not on a path from the clk_cfg register.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '0;
            product    <= '0;
            fraction_q <= '0;
            bit_index  <= '0;
            threshold  <= '0;
        end else begin
            case (state)
                DRAIN: begin
                    difference <= {peak_value[23], peak_value} - {1'b0, noise};
                    product    <= '0;
                    fraction_q <= fraction;
                    bit_index  <= 3'd7;
                end
                MULTIPLY: begin
                    product   <= {product[31:0], 1'b0} + (fraction_q[bit_index] ? {{8{difference[24]}}, difference} : 33'd0);
                    bit_index <= bit_index - 3'd1;
                end
                THRESHOLD: begin
                    threshold <= {2'b00, noise} + {product[32], product[32:8]};
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Search-back
    // ------------------------------------------------------------------------

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            scan_take[m] = scan_issue && (issue_lag[0] == m[0]);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_count <= '0;
            issue_lag   <= '0;
        end else if (state == THRESHOLD) begin
            issue_count <= window;
            issue_lag   <= peak_lag - {4'd0, window};
        end else if (scan_issue) begin
            issue_count <= issue_count - 7'd1;
            issue_lag   <= issue_lag + 11'd1;
        end
    end

    // Compare three cycles after the read is issued
    always_comb begin
        scan_word  = result_data[compare_lag[0]];
        scan_value = compare_lag[10] ? scan_word[55:32] : scan_word[23:0];
        crossing   = $signed({{2{scan_value[23]}}, scan_value}) >= $signed(threshold);
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_lag <= '0;
            found       <= 1'b0;
            candidate   <= '0;
        end else if (state == THRESHOLD) begin
            compare_lag <= peak_lag - {4'd0, window};
            found       <= 1'b0;
        end else if (scan_step[2]) begin
            compare_lag <= compare_lag + 11'd1;
            if (crossing && !found) begin
                found     <= 1'b1;
                candidate <= compare_lag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timestamp
    // ------------------------------------------------------------------------

    // The peak bin of the last symbol holds sample 8 * last_symbol_cycle + peak_index.
    // The first path lies distance samples earlier, which can reach into the
    // symbol before when the search-back wraps below lag 0.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_index <= '0;
        end else if (state == DRAIN) begin
            peak_index <= peak_lag - offset_l - {last_symbol_cycle[7:0], 3'b000};
        end
    end

    assign distance = found ? peak_lag - candidate : 11'd0;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fp_lag   <= '0;
            fp_index <= '0;
        end else if (state == FINISH) begin
            fp_lag   <= found ? candidate : peak_lag;
            fp_index <= {1'b0, peak_index} - {1'b0, distance};
        end
    end

    assign stamp_value = {{last_symbol_cycle, 3'b000} + {{23{fp_index[11]}}, fp_index}, phase_l};
    assign stamp_write = (state == STAMP) && !mem_req && !abort;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            timestamp <= '0;
        end else if (stamp_write) begin
            timestamp <= stamp_value;
        end
    end

    // ------------------------------------------------------------------------
    // Memory window
    // ------------------------------------------------------------------------

    // Local word address bit 11 selects the log (0x6000 above the 0x4000 base)
    assign mem_results = mem_req && !mem_addr[11];
    assign mem_log     = mem_req && mem_addr[11];

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            mem_take[m] = mem_results && (mem_addr[10] == m[0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_step <= '0;
            mem_ack  <= 1'b0;
        end else begin
            mem_step <= {mem_step[1:0], mem_req};
            mem_ack  <= mem_step[2];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_region  <= 1'b0;
            mem_macro   <= 1'b0;
            mem_half    <= 1'b0;
            mem_read_op <= 1'b0;
        end else if (mem_req) begin
            mem_region  <= mem_addr[11];
            mem_macro   <= mem_addr[10];
            mem_half    <= mem_addr[0];
            mem_read_op <= !mem_write;
        end
    end

    assign mem_word = result_data[mem_macro];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rdata <= '0;
        end else if (mem_step[2]) begin
            if (!mem_read_op) begin
                mem_rdata <= '0;
            end else if (mem_region) begin
                mem_rdata <= mem_half ? {16'd0, log_data[47:32]} : log_data[31:0];
            end else begin
                mem_rdata <= mem_half ? mem_word[63:32] : mem_word[31:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result memory ports
    // ------------------------------------------------------------------------

    // Window access first, then the search-back read, then the stream write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_enable <= '0;
            result_write  <= '0;
            result_read   <= '0;
        end else begin
            for (int m = 0; m < 2; m++) begin
                result_enable[m] <= mem_take[m] || scan_take[m] || stream_take[m];
                result_write[m]  <= mem_take[m] ? mem_write : (!scan_take[m] && stream_take[m]);
                result_read[m]   <= mem_take[m] ? !mem_write : scan_take[m];
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_addr  <= '0;
            result_wdata <= '0;
            result_low   <= '0;
            result_high  <= '0;
        end else begin
            for (int m = 0; m < 2; m++) begin
                if (mem_take[m]) begin
                    result_addr[m]  <= mem_addr[9:1];
                    result_wdata[m] <= {mem_wdata, mem_wdata};
                    result_low[m]   <= !mem_addr[0];
                    result_high[m]  <= mem_addr[0];
                end else if (scan_take[m]) begin
                    result_addr[m] <= issue_lag[9:1];
                end else if (stream_take[m]) begin
                    result_addr[m]  <= stream_word[m];
                    result_wdata[m] <= {stream_high_value[m], stream_low_value[m]};
                    result_low[m]   <= stream_low[m];
                    result_high[m]  <= stream_high[m];
                end
            end
        end
    end

    ram_1p_512x64 u_result0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (result_enable[0]),
        .write     (result_write[0]),
        .read      (result_read[0]),
        .addr      (result_addr[0]),
        .wdata     (result_wdata[0]),
        .wmask     ({{32{result_high[0]}}, {32{result_low[0]}}}),
        .rdata     (result_rdata[0])
    );

    ram_1p_512x64 u_result1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (result_enable[1]),
        .write     (result_write[1]),
        .read      (result_read[1]),
        .addr      (result_addr[1]),
        .wdata     (result_wdata[1]),
        .wmask     ({{32{result_high[1]}}, {32{result_low[1]}}}),
        .rdata     (result_rdata[1])
    );

    // Read data registered at the macro, nothing in front
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_data <= '0;
        end else begin
            result_data <= result_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Timestamp log port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_enable <= 1'b0;
            log_write  <= 1'b0;
            log_read   <= 1'b0;
        end else begin
            log_enable <= mem_log || stamp_write;
            log_write  <= mem_log ? mem_write : stamp_write;
            log_read   <= mem_log && !mem_write;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            log_addr  <= '0;
            log_wdata <= '0;
            log_low   <= 1'b0;
            log_high  <= 1'b0;
        end else if (mem_log) begin
            log_addr  <= mem_addr[8:1];
            log_wdata <= {mem_wdata[15:0], mem_wdata};
            log_low   <= !mem_addr[0];
            log_high  <= mem_addr[0];
        end else if (stamp_write) begin
            log_addr  <= tag;
            log_wdata <= {tag, stamp_value};
            log_low   <= 1'b1;
            log_high  <= 1'b1;
        end
    end

    ram_1p_256x48 u_timestamp_log (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (log_enable),
        .write     (log_write),
        .read      (log_read),
        .addr      (log_addr),
        .wdata     (log_wdata),
        .wmask     ({{16{log_high}}, {32{log_low}}}),
        .rdata     (log_rdata)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            log_data <= '0;
        end else begin
            log_data <= log_rdata;
        end
    end

endmodule
