// ============================================================================
// report_stream.sv
// Report FIFO with payload packer and drop control
// ============================================================================

module report_stream (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        frame_start,
    input  logic        push,
    input  logic [63:0] push_word,
    input  logic        dec_valid,
    input  logic        dec_bit,
    input  logic        pay_flush,
    input  logic        eof_push,
    input  logic [63:0] eof_word,

    input  logic        rpt_ready,
    output logic [63:0] rpt_data,
    output logic        rpt_valid,
    output logic        eof_done,
    output logic [15:0] dropped
);

    localparam logic [3:0] TYPE_PAYLOAD = 4'd5;
    localparam int         DEPTH        = 7;

    logic [55:0]       pack_bits;
    logic [5:0]        pack_count;
    logic [5:0]        pack_count_next;
    logic              flush_pending;
    logic              emit_ready;
    logic              emit;

    logic              eof_pending;
    logic [3:0]        eof_type;
    logic [42:0]       eof_fields;
    logic              truncated;

    logic [63:0]       store [DEPTH];
    logic [2:0]        read_ptr;
    logic [2:0]        write_ptr;
    logic [2:0]        store_count;
    logic [3:0]        fill;
    logic              room_for_report;
    logic              room_for_eof;
    logic              attempt;
    logic              accept;
    logic              drop;
    logic              eof_write;
    logic              write;
    logic [63:0]       write_word;
    logic              out_free;
    logic              out_load;

    // ------------------------------------------------------------------------
    // Payload packer
    // ------------------------------------------------------------------------

    // A finished word waits one cycle for a pushed report word to pass
    assign emit_ready = (pack_count == 6'd56) || flush_pending;
    assign emit       = emit_ready && !push;

    always_comb begin
        if (emit) begin
            pack_count_next = {5'd0, dec_valid};
        end else if (dec_valid && (pack_count != 6'd56)) begin
            pack_count_next = pack_count + 6'd1;
        end else begin
            pack_count_next = pack_count;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_bits     <= '0;
            pack_count    <= '0;
            flush_pending <= 1'b0;
        end else if (frame_start) begin
            pack_bits     <= '0;
            pack_count    <= '0;
            flush_pending <= 1'b0;
        end else begin
            pack_count    <= pack_count_next;
            flush_pending <= (pay_flush || (flush_pending && !emit)) && (pack_count_next != 6'd0);
            if (emit) begin
                pack_bits <= {55'd0, dec_valid && dec_bit};
            end else if (dec_valid && (pack_count != 6'd56)) begin
                pack_bits[pack_count] <= dec_bit;
            end
        end
    end

    // ------------------------------------------------------------------------
    // End-of-frame word
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eof_pending <= 1'b0;
            eof_type    <= '0;
            eof_fields  <= '0;
        end else if (eof_push) begin
            eof_pending <= 1'b1;
            eof_type    <= eof_word[63:60];
            eof_fields  <= eof_word[58:16];
        end else if (eof_write) begin
            eof_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eof_done <= 1'b0;
        end else begin
            eof_done <= eof_write;
        end
    end

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    // Free entries are counted before the word leaving in this cycle. A report
    // word needs two, so one entry always stays free for the end-of-frame word.
    assign fill            = {3'd0, rpt_valid} + {1'b0, store_count};
    assign room_for_report = (fill <= 4'd6);
    assign room_for_eof    = (fill <= 4'd7);

    assign attempt   = push || emit;
    assign accept    = attempt && room_for_report && !truncated;
    assign drop      = attempt && !accept;
    assign eof_write = eof_pending && !emit_ready && !push && room_for_eof;
    assign write     = accept || eof_write;

    always_comb begin
        if (eof_write) begin
            write_word = {eof_type, truncated, eof_fields, dropped};
        end else if (push) begin
            write_word = push_word;
        end else begin
            write_word = {TYPE_PAYLOAD, 4'd0, pack_bits};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            truncated <= 1'b0;
            dropped   <= '0;
        end else if (frame_start) begin
            truncated <= 1'b0;
            dropped   <= '0;
        end else if (drop) begin
            truncated <= 1'b1;
            dropped   <= dropped + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Seven entries behind the output register make the eight of the FIFO
    assign out_free = !rpt_valid || rpt_ready;
    assign out_load = out_free && (store_count != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                store[i] <= '0;
            end
        end else if (write) begin
            store[write_ptr] <= write_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
        end else if (write) begin
            write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
        end else if (out_load) begin
            read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_count <= '0;
        end else if (write && !out_load) begin
            store_count <= store_count + 3'd1;
        end else if (out_load && !write) begin
            store_count <= store_count - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            rpt_data  <= '0;
        end else if (out_free) begin
            rpt_valid <= out_load;
            if (out_load) begin
                rpt_data <= store[read_ptr];
            end
        end
    end

endmodule
