// ============================================================================
// profile_accumulator.sv
// Energy profile accumulation in four two-port banks
// ============================================================================

module profile_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    input  logic [47:0] sample,
    input  logic        frame_start,
    input  logic        abort,
    input  logic        acc_start,
    input  logic        acc_coarse,
    input  logic [10:0] acc_symbols,
    input  logic        slip_up,
    input  logic        slip_down,
    output logic        acc_busy,
    output logic        acc_done,
    output logic [10:0] offset,

    input  logic        col_req,
    input  logic [1:0]  col_bank,
    input  logic [7:0]  col_addr,
    output logic [31:0] col_data,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [12:0] mem_addr,
    input  logic [31:0] mem_wdata,
    output logic [31:0] mem_rdata,
    output logic        mem_ack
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
    // Symbol timing
    // ========================================================================

    logic       run_q;
    logic       coarse_q;
    logic [7:0] symbol_cycle_q;
    logic [9:0] symbol_q;
    logic [9:0] last_symbol_q;
    logic       active_d1_q;
    logic       last_d1_q;

    logic       active;
    logic       coarse;
    logic [7:0] symbol_cycle;
    logic [9:0] symbol;
    logic [9:0] last_symbol;
    logic       first_symbol;
    logic       last_cycle;
    logic       tail_ahead;
    logic       boundary_ahead;
    logic       read_ahead;

    // Current cycle, with acc_start marking cycle 0 of symbol 0
    assign active       = acc_start | run_q;
    assign coarse       = acc_start ? acc_coarse : coarse_q;
    assign symbol_cycle = acc_start ? 8'd0 : symbol_cycle_q;
    assign symbol       = acc_start ? 10'd0 : symbol_q;
    assign last_symbol  = acc_start ? 10'(acc_symbols - 11'd1) : last_symbol_q;
    assign first_symbol = (symbol == 10'd0);
    assign last_cycle   = active & (symbol_cycle == 8'd255) & (symbol == last_symbol);

    // Two cycles ahead, for the read port and the offset
    assign tail_ahead     = (symbol_cycle_q >= 8'd254);
    assign boundary_ahead = run_q & (symbol_cycle_q == 8'd254) & (symbol_q != last_symbol_q);
    assign read_ahead     = run_q
                          & ((symbol_q != 10'd0) | tail_ahead)
                          & ~((symbol_q == last_symbol_q) & tail_ahead);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q          <= 1'b0;
            coarse_q       <= 1'b0;
            symbol_cycle_q <= '0;
            symbol_q       <= '0;
            last_symbol_q  <= '0;
        end else begin
            run_q <= active & ~last_cycle & ~abort;
            if (acc_start) begin
                coarse_q      <= acc_coarse;
                last_symbol_q <= last_symbol;
            end
            if (active) begin
                symbol_cycle_q <= symbol_cycle + 8'd1;
                symbol_q       <= symbol + {9'd0, symbol_cycle == 8'd255};
            end
        end
    end

    // Read enable, done and busy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_d1_q <= 1'b0;
            last_d1_q   <= 1'b0;
            acc_done    <= 1'b0;
            acc_busy    <= 1'b0;
        end else begin
            active_d1_q <= active;
            last_d1_q   <= last_cycle & ~abort;
            acc_done    <= last_d1_q;
            if (abort) begin
                acc_busy <= 1'b0;
            end else if (acc_start) begin
                acc_busy <= 1'b1;
            end else if (last_d1_q) begin
                acc_busy <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Offset and slips
    // ========================================================================

    logic        pending_up_q;
    logic        pending_down_q;
    logic        want_up;
    logic        want_down;
    logic        apply_up;
    logic        apply_down;
    logic [10:0] offset_lead_q;
    logic [10:0] offset_lead_d;
    logic [10:0] offset_q;
    logic        up_lead_q;
    logic        down_lead_q;
    logic        up_q;
    logic        down_q;

    // A slip waits for the next symbol start at least two cycles away.
    assign want_up    = pending_up_q | slip_up;
    assign want_down  = pending_down_q | slip_down;
    assign apply_up   = boundary_ahead & want_up & ~want_down;
    assign apply_down = boundary_ahead & want_down & ~want_up;

    always_comb begin
        offset_lead_d = offset_lead_q;
        if (frame_start) begin
            offset_lead_d = '0;
        end else if (apply_up) begin
            offset_lead_d = offset_lead_q + 11'd1;
        end else if (apply_down) begin
            offset_lead_d = offset_lead_q - 11'd1;
        end
    end

    // offset_lead_q holds the offset of the next cycle, offset_q that of this one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_up_q   <= 1'b0;
            pending_down_q <= 1'b0;
            offset_lead_q  <= '0;
            offset_q       <= '0;
            up_lead_q      <= 1'b0;
            down_lead_q    <= 1'b0;
            up_q           <= 1'b0;
            down_q         <= 1'b0;
        end else begin
            pending_up_q   <= want_up & ~boundary_ahead & ~frame_start;
            pending_down_q <= want_down & ~boundary_ahead & ~frame_start;
            offset_lead_q  <= offset_lead_d;
            offset_q       <= frame_start ? 11'd0 : offset_lead_q;
            up_lead_q      <= apply_up & ~frame_start;
            down_lead_q    <= apply_down & ~frame_start;
            up_q           <= up_lead_q;
            down_q         <= down_lead_q;
        end
    end

    assign offset = offset_q;

    // ========================================================================
    // Bank inputs
    // ========================================================================

    logic [5:0]  slot_value [8];
    logic [5:0]  bin_value [8];
    logic [5:0]  previous_last_q;
    logic [7:0]  coarse_low;
    logic [7:0]  coarse_high;
    logic        straddle [4];
    logic [7:0]  half0_in [4];
    logic [5:0]  half1_in [4];
    logic        write_d [4];
    logic [7:0]  read_addr_d [4];
    logic [7:0]  write_addr_d [4];

    // Samples rotated to their bin position within the word
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            slot_value[s] = sample[6*s +: 6];
        end
        for (int p = 0; p < 8; p++) begin
            bin_value[p] = slot_value[3'(p) - offset_q[2:0]];
        end
    end

    // Last sample of the previous cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_last_q <= '0;
        end else begin
            previous_last_q <= slot_value[7];
        end
    end

    assign coarse_low  = 8'(slot_value[0]) + 8'(slot_value[1]) + 8'(slot_value[2]) + 8'(slot_value[3]);
    assign coarse_high = 8'(slot_value[4]) + 8'(slot_value[5]) + 8'(slot_value[6]) + 8'(slot_value[7]);

    // Bank k takes the sample landing on bin 2k+1 of a word, and the one
    // before it for bin 2k. That one is sample 7 of the previous cycle when
    // the word straddles two cycles. After a +1 slip it belongs to another
    // word and is not used. After a -1 slip the straddling bank meets the
    // word of the previous cycle again and writes nothing.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            straddle[k] = (offset_q[2:0] == 3'(2 * k + 1));

            if (coarse) begin
                half1_in[k] = '0;
                if (k == 0) begin
                    half0_in[k] = coarse_low;
                end else if (k == 2) begin
                    half0_in[k] = coarse_high;
                end else begin
                    half0_in[k] = '0;
                end
            end else begin
                half1_in[k] = bin_value[2*k+1];
                if (!straddle[k]) begin
                    half0_in[k] = {2'b00, bin_value[2*k]};
                end else if (up_q) begin
                    half0_in[k] = '0;
                end else begin
                    half0_in[k] = {2'b00, previous_last_q};
                end
            end

            write_d[k] = active & ~(down_q & straddle[k]);

            read_addr_d[k]  = cycle_q + 8'd2 + offset_lead_d[10:3]
                            + {7'd0, offset_lead_d[2:0] > 3'(2 * k + 1)};
            write_addr_d[k] = cycle_q + offset_q[10:3]
                            + {7'd0, offset_q[2:0] > 3'(2 * k + 1)};
        end
    end

    // ========================================================================
    // Adder clock
    // ========================================================================

    logic adder_enable;
    logic adder_clk;
    logic col_req_q;
    logic mem_read_q2;

    assign adder_enable = active | active_d1_q | col_req_q | mem_read_q2;

    clock_gate u_adder_gate (
        .clk         (clk),
        .enable      (adder_enable),
        .test_enable (scan_en),
        .gated_clk   (adder_clk)
    );

    // ========================================================================
    // Column and memory window requests
    // ========================================================================

    logic [1:0]  col_bank_q;
    logic [1:0]  read_bank_q;
    logic        mem_valid_q;
    logic        mem_read_q;
    logic [1:0]  mem_bank_q;
    logic        mem_valid_q2;
    logic [1:0]  mem_bank_q2;
    logic        mem_valid_q3;
    logic        mem_read_q3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_req_q   <= 1'b0;
            col_bank_q  <= '0;
        end else begin
            col_req_q   <= col_req;
            col_bank_q  <= col_bank;
        end
    end

    // Read data of a window request return through these registers. Each
    // bank registers the request for its own pins.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_valid_q  <= 1'b0;
            mem_read_q   <= 1'b0;
            mem_bank_q   <= '0;
            mem_valid_q2 <= 1'b0;
            mem_read_q2  <= 1'b0;
            mem_bank_q2  <= '0;
            mem_valid_q3 <= 1'b0;
            mem_read_q3  <= 1'b0;
        end else begin
            mem_valid_q <= mem_req;
            mem_read_q  <= mem_req & ~mem_write;
            if (mem_req) begin
                mem_bank_q  <= mem_addr[9:8];
            end
            mem_valid_q2 <= mem_valid_q;
            mem_read_q2  <= mem_read_q;
            mem_bank_q2  <= mem_bank_q;
            mem_valid_q3 <= mem_valid_q2;
            mem_read_q3  <= mem_read_q2;
        end
    end

    // ========================================================================
    // Banks and their port logic
    // ========================================================================

    logic        a_read [4];
    logic [7:0]  a_addr [4];
    logic [31:0] a_rdata [4];
    logic        b_write [4];
    logic [7:0]  b_addr [4];
    logic [31:0] b_wdata [4];
    logic [31:0] stored_data [4];

    ram_2p_256x32 u_profile_bank0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .a_enable  (a_read[0]),
        .a_read    (a_read[0]),
        .a_addr    (a_addr[0]),
        .a_rdata   (a_rdata[0]),
        .b_enable  (b_write[0]),
        .b_write   (b_write[0]),
        .b_addr    (b_addr[0]),
        .b_wdata   (b_wdata[0]),
        .b_wmask   (32'hFFFF_FFFF)
    );

    profile_bank_adder #(
        .BANK (2'd0)
    ) u_bank_adder0 (
        .clk          (clk),
        .adder_clk    (adder_clk),
        .rst_n        (rst_n),
        .read_ahead   (read_ahead),
        .read_addr_d  (read_addr_d[0]),
        .write_addr_d (write_addr_d[0]),
        .write_d      (write_d[0]),
        .col_req      (col_req),
        .col_bank     (col_bank),
        .col_addr     (col_addr),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr[9:0]),
        .mem_wdata    (mem_wdata),
        .read_data    (a_rdata[0]),
        .half0_in     (half0_in[0]),
        .half1_in     (half1_in[0]),
        .replace      (first_symbol),
        .a_read       (a_read[0]),
        .a_addr       (a_addr[0]),
        .b_write      (b_write[0]),
        .b_addr       (b_addr[0]),
        .b_wdata      (b_wdata[0]),
        .stored_data  (stored_data[0])
    );

    ram_2p_256x32 u_profile_bank1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .a_enable  (a_read[1]),
        .a_read    (a_read[1]),
        .a_addr    (a_addr[1]),
        .a_rdata   (a_rdata[1]),
        .b_enable  (b_write[1]),
        .b_write   (b_write[1]),
        .b_addr    (b_addr[1]),
        .b_wdata   (b_wdata[1]),
        .b_wmask   (32'hFFFF_FFFF)
    );

    profile_bank_adder #(
        .BANK (2'd1)
    ) u_bank_adder1 (
        .clk          (clk),
        .adder_clk    (adder_clk),
        .rst_n        (rst_n),
        .read_ahead   (read_ahead),
        .read_addr_d  (read_addr_d[1]),
        .write_addr_d (write_addr_d[1]),
        .write_d      (write_d[1]),
        .col_req      (col_req),
        .col_bank     (col_bank),
        .col_addr     (col_addr),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr[9:0]),
        .mem_wdata    (mem_wdata),
        .read_data    (a_rdata[1]),
        .half0_in     (half0_in[1]),
        .half1_in     (half1_in[1]),
        .replace      (first_symbol),
        .a_read       (a_read[1]),
        .a_addr       (a_addr[1]),
        .b_write      (b_write[1]),
        .b_addr       (b_addr[1]),
        .b_wdata      (b_wdata[1]),
        .stored_data  (stored_data[1])
    );

    ram_2p_256x32 u_profile_bank2 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .a_enable  (a_read[2]),
        .a_read    (a_read[2]),
        .a_addr    (a_addr[2]),
        .a_rdata   (a_rdata[2]),
        .b_enable  (b_write[2]),
        .b_write   (b_write[2]),
        .b_addr    (b_addr[2]),
        .b_wdata   (b_wdata[2]),
        .b_wmask   (32'hFFFF_FFFF)
    );

    profile_bank_adder #(
        .BANK (2'd2)
    ) u_bank_adder2 (
        .clk          (clk),
        .adder_clk    (adder_clk),
        .rst_n        (rst_n),
        .read_ahead   (read_ahead),
        .read_addr_d  (read_addr_d[2]),
        .write_addr_d (write_addr_d[2]),
        .write_d      (write_d[2]),
        .col_req      (col_req),
        .col_bank     (col_bank),
        .col_addr     (col_addr),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr[9:0]),
        .mem_wdata    (mem_wdata),
        .read_data    (a_rdata[2]),
        .half0_in     (half0_in[2]),
        .half1_in     (half1_in[2]),
        .replace      (first_symbol),
        .a_read       (a_read[2]),
        .a_addr       (a_addr[2]),
        .b_write      (b_write[2]),
        .b_addr       (b_addr[2]),
        .b_wdata      (b_wdata[2]),
        .stored_data  (stored_data[2])
    );

    ram_2p_256x32 u_profile_bank3 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .a_enable  (a_read[3]),
        .a_read    (a_read[3]),
        .a_addr    (a_addr[3]),
        .a_rdata   (a_rdata[3]),
        .b_enable  (b_write[3]),
        .b_write   (b_write[3]),
        .b_addr    (b_addr[3]),
        .b_wdata   (b_wdata[3]),
        .b_wmask   (32'hFFFF_FFFF)
    );

    profile_bank_adder #(
        .BANK (2'd3)
    ) u_bank_adder3 (
        .clk          (clk),
        .adder_clk    (adder_clk),
        .rst_n        (rst_n),
        .read_ahead   (read_ahead),
        .read_addr_d  (read_addr_d[3]),
        .write_addr_d (write_addr_d[3]),
        .write_d      (write_d[3]),
        .col_req      (col_req),
        .col_bank     (col_bank),
        .col_addr     (col_addr),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr[9:0]),
        .mem_wdata    (mem_wdata),
        .read_data    (a_rdata[3]),
        .half0_in     (half0_in[3]),
        .half1_in     (half1_in[3]),
        .replace      (first_symbol),
        .a_read       (a_read[3]),
        .a_addr       (a_addr[3]),
        .b_write      (b_write[3]),
        .b_addr       (b_addr[3]),
        .b_wdata      (b_wdata[3]),
        .stored_data  (stored_data[3])
    );

    // ========================================================================
    // Read data out
    // ========================================================================

    // Column and window reads share one selection of the bank read
    // registers. Column data leave through it without a further register,
    // which would break the two-cycle latency.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank_q <= '0;
        end else begin
            read_bank_q <= mem_read_q2 ? mem_bank_q2 : col_bank_q;
        end
    end

    assign col_data = stored_data[read_bank_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_ack   <= 1'b0;
            mem_rdata <= '0;
        end else begin
            mem_ack <= mem_valid_q3;
            if (mem_valid_q3) begin
                mem_rdata <= mem_read_q3 ? col_data : 32'd0;
            end
        end
    end

endmodule
