// ============================================================================
// correlator_bank.sv
// Profile correlator with code table and lane array
// ============================================================================

module correlator_bank #(
    parameter int LANES = 64
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic                   search_go,
    input  logic                   search_detect,
    input  logic                   abort,
    input  logic [6:0]             code_index,
    output logic                   col_req,
    output logic [1:0]             col_bank,
    output logic [7:0]             col_addr,
    input  logic [31:0]            col_data,
    output logic [LANES/32-1:0]    res_valid,
    output logic [11*LANES/32-1:0] res_lag,
    output logic [24*LANES/32-1:0] res_value,
    output logic                   search_done,
    output logic [63:0]            plus_mask,
    output logic [15:0]            search_cycles,
    input  logic                   mem_req,
    input  logic                   mem_write,
    input  logic [12:0]            mem_addr,
    input  logic [31:0]            mem_wdata,
    output logic [31:0]            mem_rdata,
    output logic                   mem_ack
);

    localparam int GROUPS       = LANES / 32;
    localparam int BROADCASTS   = LANES / 8;
    localparam int BUFFERS      = (LANES > 64) ? 2 : 1;
    localparam int DETECT_LANES = LANES / 4;

    logic bank_clk;
    logic bank_enable;
    logic busy;
    logic detect;

    // Code table port
    logic         ram_enable;
    logic         ram_write;
    logic         ram_read;
    logic [7:0]   ram_addr;
    logic [31:0]  ram_wdata;
    logic         ram_half;
    logic [63:0]  ram_rdata;
    logic [63:0]  ram_q;
    logic [3:0]   fetch;
    logic [127:0] code;

    // Memory window
    logic       mem_accept;
    logic [2:0] mem_stage;
    logic [2:0] mem_stage_read;
    logic [2:0] mem_stage_half;

    // Column feed
    logic [31:0]      col_word;
    logic             feed_half;
    logic             shadow_shift_a;
    logic             shadow_shift_b;
    logic             shadow_rotate_b;
    logic             buffer_run;
    logic             buffer_load;
    logic [64*16-1:0] taps [BUFFERS];

    // Broadcast
    logic                  lanes_run;
    logic                  chip_first;
    logic                  chip_enable;
    logic                  chip_negate;
    logic [BROADCASTS-1:0] group_first;
    logic [BROADCASTS-1:0] group_enable;
    logic [BROADCASTS-1:0] group_negate;
    logic [LANES-1:0]      lane_clk;
    logic [24:0]           hold [LANES];

    // ------------------------------------------------------------------------
    // Bank clock
    // ------------------------------------------------------------------------

    assign bank_enable = search_go | busy | search_done | abort | mem_req | (|mem_stage) | mem_ack;

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // ------------------------------------------------------------------------
    // Code table
    // ------------------------------------------------------------------------

    // The memory window reaches the table only while no search runs
    assign mem_accept = mem_req && !busy && !search_go;

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
            ram_read   <= 1'b0;
            ram_addr   <= '0;
            ram_wdata  <= '0;
            ram_half   <= 1'b0;
            fetch      <= '0;
        end else begin
            fetch <= abort ? '0 : {fetch[2:0], search_go};
            if (abort) begin
                ram_enable <= 1'b0;
                ram_write  <= 1'b0;
                ram_read   <= 1'b0;
            end else if (search_go) begin
                ram_enable <= 1'b1;
                ram_write  <= 1'b0;
                ram_read   <= 1'b1;
                ram_addr   <= {code_index, 1'b0};
            end else if (fetch[0]) begin
                ram_addr   <= {code_index, 1'b1};
            end else if (mem_accept) begin
                ram_enable <= 1'b1;
                ram_write  <= mem_write;
                ram_read   <= !mem_write;
                ram_addr   <= mem_addr[8:1];
                ram_wdata  <= mem_wdata;
                ram_half   <= mem_addr[0];
            end else begin
                ram_enable <= 1'b0;
                ram_write  <= 1'b0;
                ram_read   <= 1'b0;
            end
        end
    end

    ram_1p_256x64 u_code_table (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (ram_enable),
        .write     (ram_write),
        .read      (ram_read),
        .addr      (ram_addr),
        .wdata     ({ram_wdata, ram_wdata}),
        .wmask     (ram_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}}),
        .rdata     (ram_rdata)
    );

    // Read data register and code register, two entries a code
    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_q <= '0;
            code  <= '0;
        end else begin
            ram_q <= ram_rdata;
            if (fetch[2]) begin
                code[63:0] <= ram_q;
            end
            if (fetch[3]) begin
                code[127:64] <= ram_q;
            end
        end
    end

    // Chips equal to +1
    always_comb begin
        for (int j = 0; j < 64; j++) begin
            plus_mask[j] = code[2*j] & ~code[2*j+1];
        end
    end

    // Memory window response
    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_stage      <= '0;
            mem_stage_read <= '0;
            mem_stage_half <= '0;
            mem_ack        <= 1'b0;
            mem_rdata      <= '0;
        end else begin
            mem_stage      <= {mem_stage[1:0], mem_req};
            mem_stage_read <= {mem_stage_read[1:0], mem_accept && !mem_write};
            mem_stage_half <= {mem_stage_half[1:0], mem_addr[0]};
            mem_ack        <= mem_stage[2];
            if (mem_stage[2]) begin
                if (!mem_stage_read[2]) begin
                    mem_rdata <= '0;
                end else if (mem_stage_half[2]) begin
                    mem_rdata <= ram_q[63:32];
                end else begin
                    mem_rdata <= ram_q[31:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    correlator_control #(
        .LANES (LANES)
    ) u_control (
        .clk             (bank_clk),
        .rst_n           (rst_n),
        .search_go       (search_go),
        .search_detect   (search_detect),
        .abort           (abort),
        .code            (code),
        .busy            (busy),
        .detect          (detect),
        .col_req         (col_req),
        .col_bank        (col_bank),
        .col_addr        (col_addr),
        .feed_half       (feed_half),
        .shadow_shift_a  (shadow_shift_a),
        .shadow_shift_b  (shadow_shift_b),
        .shadow_rotate_b (shadow_rotate_b),
        .buffer_run      (buffer_run),
        .buffer_load     (buffer_load),
        .lanes_run       (lanes_run),
        .chip_first      (chip_first),
        .chip_enable     (chip_enable),
        .chip_negate     (chip_negate),
        .res_valid       (res_valid),
        .res_lag         (res_lag),
        .search_done     (search_done),
        .search_cycles   (search_cycles)
    );

    // ------------------------------------------------------------------------
    // Column buffers
    // ------------------------------------------------------------------------

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            col_word <= '0;
        end else begin
            col_word <= col_data;
        end
    end

    correlator_column_buffer u_buffer_a (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .shadow_shift  (shadow_shift_a),
        .shadow_rotate (1'b0),
        .feed          (feed_half ? col_word[31:16] : col_word[15:0]),
        .buffer_run    (buffer_run),
        .buffer_load   (buffer_load),
        .taps          (taps[0])
    );

    // Buffer B takes the other half of each word
    if (BUFFERS > 1) begin : gen_buffer_b
        correlator_column_buffer u_buffer_b (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .shadow_shift  (shadow_shift_b),
            .shadow_rotate (shadow_rotate_b),
            .feed          (feed_half ? col_word[15:0] : col_word[31:16]),
            .buffer_run    (buffer_run && !detect),
            .buffer_load   (buffer_load),
            .taps          (taps[BUFFERS-1])
        );
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < LANES; k++) begin : gen_lanes
        logic        lane_enable;
        logic [15:0] bin;
        logic [24:0] hold_in;

        // Lanes above the first quarter rest during detection
        if (k < DETECT_LANES) begin : gen_detect_lane
            assign lane_enable = lanes_run;
        end else begin : gen_full_lane
            assign lane_enable = lanes_run && !detect;
        end

        clock_gate u_lane_gate (
            .clk         (clk),
            .enable      (lane_enable),
            .test_enable (scan_en),
            .gated_clk   (lane_clk[k])
        );

        assign bin = taps[k / 64][16*(k % 64) +: 16];

        if (k % 32 == 31) begin : gen_chain_end
            assign hold_in = '0;
        end else begin : gen_chain
            assign hold_in = hold[k+1];
        end

        correlator_lane u_lane (
            .clk         (lane_clk[k]),
            .rst_n       (rst_n),
            .chip_first  (group_first[k/8]),
            .chip_enable (group_enable[k/8]),
            .chip_negate (group_negate[k/8]),
            .bin         (bin),
            .hold_in     (hold_in),
            .hold_out    (hold[k])
        );
    end

    // ------------------------------------------------------------------------
    // Chip broadcast, one register for each eight lanes
    // ------------------------------------------------------------------------

    // Each group register runs on the clock of the first lane of its group.
    // On a common clock the copies would be merged in synthesis into one
    // register driving every lane.
    for (genvar q = 0; q < BROADCASTS; q++) begin : gen_broadcast
        always_ff @(posedge lane_clk[8*q] or negedge rst_n) begin
            if (!rst_n) begin
                group_first[q]  <= 1'b0;
                group_enable[q] <= 1'b0;
                group_negate[q] <= 1'b0;
            end else begin
                group_first[q]  <= chip_first;
                group_enable[q] <= chip_enable;
                group_negate[q] <= chip_negate;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result stream, one hold chain for each 32 lanes
    // ------------------------------------------------------------------------

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_value <= '0;
        end else begin
            // Pending carry of the lower half joins the upper byte here
            for (int g = 0; g < GROUPS; g++) begin
                res_value[24*g +: 24] <= {hold[32*g][23:16] + {7'd0, hold[32*g][24]}, hold[32*g][15:0]};
            end
        end
    end

endmodule
