// ============================================================================
// correlator_control.sv
// Set sequencing, column feed and chip broadcast root
// ============================================================================

module correlator_control #(
    parameter int LANES = 64
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                search_go,
    input  logic                search_detect,
    input  logic                abort,
    input  logic [127:0]        code,
    output logic                busy,
    output logic                detect,
    output logic                col_req,
    output logic [1:0]          col_bank,
    output logic [7:0]          col_addr,
    output logic                feed_half,
    output logic                shadow_shift_a,
    output logic                shadow_shift_b,
    output logic                shadow_rotate_b,
    output logic                buffer_run,
    output logic                buffer_load,
    output logic                lanes_run,
    output logic                chip_first,
    output logic                chip_enable,
    output logic                chip_negate,
    output logic [LANES/32-1:0] res_valid,
    output logic [11*LANES/32-1:0] res_lag,
    output logic                search_done,
    output logic [15:0]         search_cycles
);

    localparam int GROUPS      = LANES / 32;
    localparam int FULL_SETS   = (LANES == 32) ? 64 : (LANES == 64) ? 32 : 22;
    localparam int DETECT_SETS = (LANES == 32) ? 64 : (LANES == 64) ? 32 : 24;

    // Tick 0 is the cycle after search_go. Column words requested in tick t
    // enter the shadow buffer at the end of tick t+4, so the buffer of set n
    // is full in tick 64n+68 and copied to the circular buffer at its end.
    // Chips leave the select two ticks before the lanes use them.
    localparam int FEED_DELAY  = 4;
    localparam int CHIP_START  = 64 + FEED_DELAY - 1;
    localparam int LANE_START  = CHIP_START + 2;
    localparam int OUT_START   = CHIP_START + 64 + 3;

    logic [12:0] tick;
    logic [6:0]  set_count;
    logic [12:0] done_tick;

    // Request stage
    logic [6:0]  request_set;
    logic        request_active;
    logic [4:0]  request_column;
    logic [5:0]  request_offset;
    logic        request_load_b;
    logic        request_rotate_b;
    logic [5:0]  request_slot;
    logic [FEED_DELAY-1:0] shift_a_pipe;
    logic [FEED_DELAY-1:0] shift_b_pipe;
    logic [FEED_DELAY-1:0] rotate_b_pipe;
    logic [FEED_DELAY-1:0] half_pipe;

    // Chip select stage
    logic [12:0] chip_tick;
    logic        chip_started;
    logic        chip_active;
    logic        chip_boundary;
    logic [5:0]  chip_index;
    logic        compute_lanes;
    logic [15:0] span;

    // Result stage
    logic [12:0] out_tick;
    logic        out_started;
    logic [6:0]  out_set;
    logic [5:0]  out_slot;
    logic [4:0]  out_column_a;
    logic [5:0]  out_offset_a;
    logic [4:0]  out_column_b;
    logic [5:0]  out_offset_b;
    logic [5:0]  out_count_low;
    logic [5:0]  out_count_high;
    logic [5:0]  out_count_b;

    logic [GROUPS-1:0]    out_valid;
    logic [11*GROUPS-1:0] out_lag;

    // ------------------------------------------------------------------------
    // Search state
    // ------------------------------------------------------------------------

    // Last result on the result port
    assign done_tick = {set_count, 6'd0} + 13'(OUT_START - 64 + 32);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            detect      <= 1'b0;
            set_count   <= '0;
            tick        <= '0;
            search_done <= 1'b0;
        end else begin
            search_done <= 1'b0;
            if (abort) begin
                busy <= 1'b0;
            end else if (search_go) begin
                busy      <= 1'b1;
                detect    <= search_detect;
                set_count <= search_detect ? 7'(DETECT_SETS) : 7'(FULL_SETS);
                tick      <= '0;
            end else if (busy) begin
                tick <= tick + 13'd1;
                if (tick == done_tick) begin
                    busy        <= 1'b0;
                    search_done <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column requests
    // ------------------------------------------------------------------------

    assign request_set    = tick[12:6];
    assign request_active = busy && (request_set < set_count);
    assign request_slot   = request_offset + tick[5:0];

    correlator_schedule #(
        .LANES (LANES)
    ) u_request_schedule (
        .detect     (detect),
        .set_index  (request_set),
        .column_a   (request_column),
        .offset_a   (request_offset),
        .column_b   (),
        .offset_b   (),
        .load_b     (request_load_b),
        .rotate_b   (request_rotate_b),
        .count_low  (),
        .count_high (),
        .count_b    ()
    );

    // Column r holds bins 32m + r, found in bank (r >> 1) & 3 at word
    // 4m + (r >> 3), half r & 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_req  <= 1'b0;
            col_bank <= '0;
            col_addr <= '0;
        end else begin
            col_req  <= request_active & ~abort;
            col_bank <= request_column[2:1];
            col_addr <= {request_slot, request_column[4:3]};
        end
    end

    // Feed controls, delayed to the word arriving at the shadow buffers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_a_pipe  <= '0;
            shift_b_pipe  <= '0;
            rotate_b_pipe <= '0;
            half_pipe     <= '0;
        end else begin
            if (abort) begin
                shift_a_pipe  <= '0;
                shift_b_pipe  <= '0;
                rotate_b_pipe <= '0;
            end else begin
                shift_a_pipe  <= {shift_a_pipe[FEED_DELAY-2:0], request_active};
                shift_b_pipe  <= {shift_b_pipe[FEED_DELAY-2:0], request_active && request_load_b};
                rotate_b_pipe <= {rotate_b_pipe[FEED_DELAY-2:0], request_active && request_rotate_b && !tick[5]};
            end
            half_pipe <= {half_pipe[FEED_DELAY-2:0], request_column[0]};
        end
    end

    assign shadow_shift_a  = shift_a_pipe[FEED_DELAY-1];
    assign shadow_shift_b  = shift_b_pipe[FEED_DELAY-1] || rotate_b_pipe[FEED_DELAY-1];
    assign shadow_rotate_b = rotate_b_pipe[FEED_DELAY-1];
    assign feed_half       = half_pipe[FEED_DELAY-1];

    // ------------------------------------------------------------------------
    // Chip select and broadcast root
    // ------------------------------------------------------------------------

    assign chip_tick     = tick - 13'(CHIP_START);
    assign chip_started  = busy && (tick >= 13'(CHIP_START));
    assign chip_index    = chip_tick[5:0];
    assign chip_active   = chip_started && (chip_tick[12:6] < set_count);

    // The boundary after the last set copies its sums into the hold registers
    assign chip_boundary = chip_started && (chip_index == 6'd0) && (chip_tick[12:6] <= set_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_first    <= 1'b0;
            chip_enable   <= 1'b0;
            chip_negate   <= 1'b0;
            buffer_load   <= 1'b0;
            buffer_run    <= 1'b0;
            lanes_run     <= 1'b0;
            compute_lanes <= 1'b0;
        end else if (abort) begin
            // The lane clocks stop with the group registers as they are. The
            // one lane edge that reads them in the next search comes before
            // its first boundary, which replaces every sum and hold word.
            chip_first    <= 1'b0;
            chip_enable   <= 1'b0;
            chip_negate   <= 1'b0;
            buffer_load   <= 1'b0;
            buffer_run    <= 1'b0;
            lanes_run     <= 1'b0;
            compute_lanes <= 1'b0;
        end else begin
            chip_first    <= chip_boundary;
            chip_enable   <= chip_active && code[2*chip_index];
            chip_negate   <= chip_active && code[2*chip_index+1];
            buffer_load   <= chip_active && (chip_index == 6'd0);
            buffer_run    <= chip_active;
            compute_lanes <= buffer_run;

            // Lane clocks start one tick ahead of the first chip, because
            // the group broadcast registers run on them
            lanes_run     <= busy && (tick >= 13'(LANE_START - 2)) && (tick != done_tick);
        end
    end

    // Compute span, first accumulation to last
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span          <= '0;
            search_cycles <= '0;
        end else begin
            if (search_go) begin
                span <= '0;
            end else if (compute_lanes) begin
                span <= span + 16'd1;
            end
            if (busy && (tick == done_tick) && !detect) begin
                search_cycles <= span;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result tags
    // ------------------------------------------------------------------------

    assign out_tick    = tick - 13'(OUT_START);
    assign out_started = busy && (tick >= 13'(OUT_START));
    assign out_set     = out_tick[12:6];
    assign out_slot    = out_tick[5:0];

    correlator_schedule #(
        .LANES (LANES)
    ) u_result_schedule (
        .detect     (detect),
        .set_index  (out_set),
        .column_a   (out_column_a),
        .offset_a   (out_offset_a),
        .column_b   (out_column_b),
        .offset_b   (out_offset_b),
        .load_b     (),
        .rotate_b   (),
        .count_low  (out_count_low),
        .count_high (out_count_high),
        .count_b    (out_count_b)
    );

    // Lane 32g + u of a group finished lag 32(offset + 32g + u) + column
    for (genvar g = 0; g < GROUPS; g++) begin : gen_tags
        logic [5:0] slot;
        logic [5:0] count;
        logic [4:0] column;

        if (g < 2) begin : gen_buffer_a
            assign slot   = out_offset_a + 6'(32 * g) + out_slot;
            assign count  = (g == 0) ? out_count_low : out_count_high;
            assign column = out_column_a;
        end else begin : gen_buffer_b
            assign slot   = out_offset_b + out_slot;
            assign count  = out_count_b;
            assign column = out_column_b;
        end

        assign out_valid[g]        = out_started && (out_set < set_count) && (out_slot < count);
        assign out_lag[11*g +: 11] = {slot, column};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= '0;
            res_lag   <= '0;
        end else begin
            res_valid <= abort ? '0 : out_valid;
            res_lag   <= out_lag;
        end
    end

endmodule
