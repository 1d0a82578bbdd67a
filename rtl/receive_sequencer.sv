// ============================================================================
// receive_sequencer.sv
// Frame sequence, report words and status events
// ============================================================================

module receive_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // Configuration
    input  logic        rx_enable,
    input  logic [4:0]  detect_symbols,
    input  logic [7:0]  detect_tries,
    input  logic [23:0] detect_threshold,
    input  logic [10:0] acquire_symbols,
    input  logic [11:0] payload_bits,

    // Time base and memory bridge
    input  logic [31:0] cycle,
    input  logic        bridge_hold,
    output logic        quiet,

    // Frame control of every unit
    output logic        frame_start,
    output logic        abort,

    // Profile accumulator and timing loop
    output logic        acc_start,
    output logic        acc_coarse,
    output logic [10:0] acc_symbols,
    input  logic        acc_busy,
    input  logic        acc_done,
    output logic        acq_start,
    output logic [10:0] track_bin,

    // Correlator bank and first path
    output logic        search_go,
    output logic        search_detect,
    input  logic        search_done,
    input  logic [15:0] search_cycles,
    input  logic        last_write,
    output logic        fp_go,
    output logic [31:0] last_symbol_cycle,
    output logic [7:0]  tag,
    output logic [7:0]  timestamp_tag,
    input  logic [10:0] peak_lag,
    input  logic [23:0] peak_value,
    input  logic [23:0] noise,
    input  logic [10:0] fp_lag,
    input  logic [39:0] timestamp,
    input  logic        fp_done,

    // Slicer and responder
    output logic        pay_go,
    input  logic        dec_valid,
    input  logic        last_bit,
    input  logic [11:0] decisions,
    input  logic [11:0] flagged,
    input  logic        pay_done,
    output logic        frame_dec_valid,
    output logic        frame_last_bit,
    input  logic        tx_trigger,

    // Report stream
    output logic        push,
    output logic [63:0] push_word,
    output logic        pay_flush,
    output logic        eof_push,
    output logic [63:0] eof_word,
    input  logic        eof_done,
    input  logic [15:0] dropped,

    // Status and results
    output logic [2:0]  state,
    output logic        busy,
    output logic [5:0]  status_event,
    output logic        peak_valid,
    output logic [10:0] detect_lag,
    output logic [23:0] detect_value,
    output logic [11:0] frame_decisions,
    output logic [11:0] frame_flagged,
    output logic [15:0] last_search_cycles,
    output logic [15:0] search_total_cycles
);

    typedef enum logic [3:0] {
        IDLE,
        DETECT_START,
        DETECT_ACCUMULATE,
        DETECT_SEARCH,
        DETECT_SETTLE,
        DETECT_DECIDE,
        ACQUIRE_ALIGN,
        ACQUIRE,
        SEARCH,
        FIRST_PATH,
        REPORT,
        PAYLOAD,
        TRIGGER,
        CLOSE,
        ABORT
    } step_t;

    localparam logic [3:0] WORD_DETECTION = 4'h1;
    localparam logic [3:0] WORD_SEARCH    = 4'h2;
    localparam logic [3:0] WORD_PEAK      = 4'h3;
    localparam logic [3:0] WORD_TIMESTAMP = 4'h4;
    localparam logic [3:0] WORD_END       = 4'hF;

    step_t       step;
    logic        armed;
    logic [7:0]  tries;
    logic        report_second;
    logic [15:0] search_counter;
    logic        payload_open;
    logic        payload_ran;
    logic        trigger_armed;

    // Outstanding unit operations
    logic        acc_pending;
    logic        correlator_pending;
    logic        write_pending;
    logic        fp_pending;
    logic        pay_pending;
    logic        trigger_pending;
    logic        eof_pending;
    logic        pending;

    // ------------------------------------------------------------------------
    // Conditions
    // ------------------------------------------------------------------------
    logic abort_seen;
    logic start;
    logic search_complete;
    logic detect_hit;
    logic tries_exhausted;
    logic payload_enabled;

    // An aborted frame pushes its end word from IDLE, one cycle before
    // eof_pending rises, so the push itself counts
    assign pending = acc_pending || acc_busy || correlator_pending || write_pending || fp_pending
                  || pay_pending || trigger_pending || eof_pending || eof_push;

    assign quiet = (step == IDLE) && !pending;
    assign busy  = (step != IDLE) || pending;

    assign abort_seen = !rx_enable && (step != IDLE) && (step != ABORT);
    assign start = quiet && rx_enable && armed && !bridge_hold;

    // The pending flags rise one cycle after search_go, so that cycle is left out
    assign search_complete = !search_go && (!correlator_pending || search_done) && (!write_pending || last_write);
    assign detect_hit      = ($signed(peak_value) >= $signed(detect_threshold));
    assign tries_exhausted = (detect_tries != 8'd0) && (tries >= detect_tries);
    assign payload_enabled = (payload_bits != 12'd0);

    assign pay_go          = !abort_seen && (step == FIRST_PATH) && fp_done && payload_enabled;
    assign frame_dec_valid = dec_valid && payload_open;
    assign frame_last_bit  = last_bit && payload_open;

    // ------------------------------------------------------------------------
    // Frame sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step                <= IDLE;
            armed               <= 1'b0;
            tag                 <= 8'd0;
            timestamp_tag       <= 8'd0;
            tries               <= 8'd0;
            report_second       <= 1'b0;
            search_counter      <= 16'd0;
            payload_open        <= 1'b0;
            payload_ran         <= 1'b0;
            frame_start         <= 1'b0;
            abort               <= 1'b0;
            acc_start           <= 1'b0;
            acc_coarse          <= 1'b0;
            acc_symbols         <= 11'd0;
            acq_start           <= 1'b0;
            track_bin           <= 11'd0;
            search_go           <= 1'b0;
            search_detect       <= 1'b0;
            fp_go               <= 1'b0;
            last_symbol_cycle   <= 32'd0;
            push                <= 1'b0;
            push_word           <= 64'd0;
            pay_flush           <= 1'b0;
            eof_push            <= 1'b0;
            eof_word            <= 64'd0;
            peak_valid          <= 1'b0;
            detect_lag          <= 11'd0;
            detect_value        <= 24'd0;
            frame_decisions     <= 12'd0;
            frame_flagged       <= 12'd0;
            last_search_cycles  <= 16'd0;
            search_total_cycles <= 16'd0;
        end else begin
            frame_start <= 1'b0;
            abort       <= abort_seen;
            acc_start   <= 1'b0;
            acq_start   <= 1'b0;
            search_go   <= 1'b0;
            fp_go       <= 1'b0;
            push        <= 1'b0;
            pay_flush   <= 1'b0;
            eof_push    <= 1'b0;

            // One frame for each rise of rx_enable
            if (!rx_enable) begin
                armed <= 1'b1;
            end else if (start) begin
                armed <= 1'b0;
            end

            // Decision counts, frozen when the payload closes
            if (payload_open) begin
                frame_decisions <= decisions;
                frame_flagged   <= flagged;
            end

            // The units stop on the abort pulse of the next cycle. The payload
            // stays open through that cycle, so that a decision still leaving
            // the slicer then is packed and counted.
            if (abort_seen) begin
                if (step == CLOSE) begin
                    step <= IDLE;
                end else begin
                    step <= ABORT;
                end
            end else begin
                case (step)
                    IDLE: begin
                        if (start) begin
                            frame_start     <= 1'b1;
                            tag             <= tag + 8'd1;
                            tries           <= 8'd0;
                            peak_valid      <= 1'b0;
                            payload_ran     <= 1'b0;
                            frame_decisions <= 12'd0;
                            frame_flagged   <= 12'd0;
                            step            <= DETECT_START;
                        end
                    end

                    // Detection
                    DETECT_START: begin
                        acc_start   <= 1'b1;
                        acc_coarse  <= 1'b1;
                        acc_symbols <= {6'd0, detect_symbols};
                        step        <= DETECT_ACCUMULATE;
                    end

                    DETECT_ACCUMULATE: begin
                        if (acc_done) begin
                            search_go     <= 1'b1;
                            search_detect <= 1'b1;
                            tries         <= (tries == 8'hFF) ? tries : tries + 8'd1;
                            step          <= DETECT_SEARCH;
                        end
                    end

                    // The running peak of first_path settles up to two
                    // cycles after its last result write
                    DETECT_SEARCH: begin
                        if (search_complete) begin
                            step <= DETECT_SETTLE;
                        end
                    end

                    DETECT_SETTLE: begin
                        step <= DETECT_DECIDE;
                    end

                    // The detection result registers show every try
                    DETECT_DECIDE: begin
                        detect_lag   <= peak_lag;
                        detect_value <= peak_value;
                        if (detect_hit) begin
                            push      <= 1'b1;
                            push_word <= {WORD_DETECTION, tries, 17'd0, peak_lag, peak_value};
                            track_bin <= peak_lag + 11'd1;
                            step      <= ACQUIRE_ALIGN;
                        end else if (tries_exhausted) begin
                            eof_push <= 1'b1;
                            eof_word <= {WORD_END, 3'b001, 33'd0, 24'd0};
                            step     <= CLOSE;
                        end else begin
                            step <= DETECT_START;
                        end
                    end

                    // Acquisition, from the next 256-cycle boundary
                    ACQUIRE_ALIGN: begin
                        if (cycle[7:0] == 8'hFF) begin
                            acc_start         <= 1'b1;
                            acq_start         <= 1'b1;
                            acc_coarse        <= 1'b0;
                            acc_symbols       <= acquire_symbols;
                            last_symbol_cycle <= {cycle[31:8] + {13'd0, acquire_symbols}, 8'd0};
                            step              <= ACQUIRE;
                        end
                    end

                    ACQUIRE: begin
                        if (acc_done) begin
                            search_go      <= 1'b1;
                            search_detect  <= 1'b0;
                            search_counter <= 16'd1;
                            step           <= SEARCH;
                        end
                    end

                    // Full search
                    SEARCH: begin
                        if (search_counter != 16'hFFFF) begin
                            search_counter <= search_counter + 16'd1;
                        end
                        if (last_write) begin
                            search_total_cycles <= search_counter;
                        end
                        if (search_complete) begin
                            last_search_cycles <= search_cycles;
                            fp_go              <= 1'b1;
                            step               <= FIRST_PATH;
                        end
                    end

                    // First path, then the search, peak and timestamp words
                    FIRST_PATH: begin
                        if (fp_done) begin
                            peak_valid    <= 1'b1;
                            payload_open  <= payload_enabled;
                            payload_ran   <= payload_enabled;
                            push          <= 1'b1;
                            push_word     <= {WORD_SEARCH, 12'd0, search_total_cycles, 16'd0, last_search_cycles};
                            report_second <= 1'b0;
                            step          <= REPORT;
                        end
                    end

                    REPORT: begin
                        push          <= 1'b1;
                        report_second <= 1'b1;
                        if (!report_second) begin
                            push_word <= {WORD_PEAK, 1'b0, peak_lag, peak_value, noise};
                        end else if (payload_ran) begin
                            push_word     <= {WORD_TIMESTAMP, 1'b0, fp_lag, tag, timestamp};
                            timestamp_tag <= tag;
                            step          <= PAYLOAD;
                        end else begin
                            push_word     <= {WORD_TIMESTAMP, 1'b0, fp_lag, tag, timestamp};
                            timestamp_tag <= tag;
                            step          <= TRIGGER;
                        end
                    end

                    // Payload, then the reply trigger
                    PAYLOAD: begin
                        if (!pay_pending) begin
                            pay_flush    <= 1'b1;
                            payload_open <= 1'b0;
                            step         <= TRIGGER;
                        end
                    end

                    TRIGGER: begin
                        if (!payload_ran || (trigger_armed && !trigger_pending)) begin
                            eof_push <= 1'b1;
                            eof_word <= {WORD_END, 3'b000, 9'd0, frame_flagged, frame_decisions, 24'd0};
                            step     <= CLOSE;
                        end
                    end

                    CLOSE: begin
                        if (eof_done) begin
                            step <= IDLE;
                        end
                    end

                    // An open payload is closed and flushed first, one cycle
                    // ahead of the end word
                    ABORT: begin
                        if (payload_open) begin
                            pay_flush    <= 1'b1;
                            payload_open <= 1'b0;
                        end else begin
                            eof_push <= 1'b1;
                            eof_word <= {WORD_END, 3'b010, 9'd0, frame_flagged, frame_decisions, 24'd0};
                            step     <= IDLE;
                        end
                    end

                    default: begin
                        step <= IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outstanding operations
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_pending        <= 1'b0;
            correlator_pending <= 1'b0;
            write_pending      <= 1'b0;
            fp_pending         <= 1'b0;
            pay_pending        <= 1'b0;
            trigger_pending    <= 1'b0;
            trigger_armed      <= 1'b0;
            eof_pending        <= 1'b0;
        end else begin
            acc_pending        <= !abort && (acc_start || (acc_pending && !acc_done));
            correlator_pending <= !abort && (search_go || (correlator_pending && !search_done));
            write_pending      <= !abort && (search_go || (write_pending && !last_write));
            fp_pending         <= !abort && (fp_go || (fp_pending && !fp_done));
            pay_pending        <= !abort && (pay_go || (pay_pending && !pay_done));
            trigger_pending    <= !abort && (trigger_pending || frame_last_bit) && !tx_trigger;
            eof_pending        <= eof_push || (eof_pending && !eof_done);

            if (frame_start) begin
                trigger_armed <= 1'b0;
            end else if (frame_last_bit) begin
                trigger_armed <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status code
    // ------------------------------------------------------------------------
    always_comb begin
        case (step)
            DETECT_START,
            DETECT_ACCUMULATE,
            DETECT_SEARCH,
            DETECT_SETTLE,
            DETECT_DECIDE:     state = 3'd1;
            ACQUIRE_ALIGN,
            ACQUIRE:           state = 3'd2;
            SEARCH:            state = 3'd3;
            FIRST_PATH,
            REPORT:            state = 3'd4;
            PAYLOAD:           state = 3'd5;
            TRIGGER,
            CLOSE:             state = 3'd6;
            default:           state = 3'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------
    // Every event is held for two core cycles, so the configuration clock
    // samples it at least once whatever its phase.
    logic [5:0]  event_now;
    logic [5:0]  event_last;
    logic [15:0] dropped_last;

    assign event_now[0] = !abort_seen && (step == DETECT_DECIDE) && detect_hit;
    assign event_now[1] = !abort_seen && (step == DETECT_DECIDE) && !detect_hit && tries_exhausted;
    assign event_now[2] = !abort_seen && (step == SEARCH) && search_complete;
    assign event_now[3] = !abort_seen && (step == FIRST_PATH) && fp_done;
    assign event_now[4] = eof_pending && eof_done;
    assign event_now[5] = (dropped != dropped_last) && (dropped != 16'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_last   <= 6'd0;
            status_event <= 6'd0;
            dropped_last <= 16'd0;
        end else begin
            event_last   <= event_now;
            status_event <= event_now | event_last;
            dropped_last <= dropped;
        end
    end

endmodule
