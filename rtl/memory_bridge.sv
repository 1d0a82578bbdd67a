// ============================================================================
// memory_bridge.sv
// Core side of the AXI memory windows
// ============================================================================

module memory_bridge (
    input  logic        clk,
    input  logic        rst_n,

    // Request from the configuration side
    input  logic        cfg_ready,
    input  logic        request_toggle,
    input  logic        request_write,
    input  logic [1:0]  request_unit,
    input  logic [12:0] request_address,
    input  logic [31:0] request_wdata,
    input  logic [3:0]  request_wstrb,
    output logic        core_ready,
    output logic        response_toggle,
    output logic        response_error,
    output logic [31:0] response_rdata,

    // Sequencer
    input  logic        quiet,
    output logic        hold,

    // Unit ports
    output logic        mem_write,
    output logic [12:0] mem_addr,
    output logic [31:0] mem_wdata,
    output logic        profile_req,
    input  logic        profile_ack,
    input  logic [31:0] profile_rdata,
    output logic        code_req,
    input  logic        code_ack,
    input  logic [31:0] code_rdata,
    output logic        result_req,
    input  logic        result_ack,
    input  logic [31:0] result_rdata
);

    localparam logic [1:0] UNIT_PROFILE = 2'd0;
    localparam logic [1:0] UNIT_CODE    = 2'd1;

    // ------------------------------------------------------------------------
    // Core side ready
    // ------------------------------------------------------------------------
    // Two stages, so that core_ready stays low for at least three core cycles
    // after a reset. The configuration side is sure to see it low and to
    // clear its request toggle before this side looks at the toggle again.
    logic ready_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_stage <= 1'b0;
            core_ready  <= 1'b0;
        end else begin
            ready_stage <= 1'b1;
            core_ready  <= ready_stage;
        end
    end

    // ------------------------------------------------------------------------
    // Request detection
    // ------------------------------------------------------------------------
    logic        request_seen;
    logic        request_new;
    logic        active;
    logic        merge_pending;
    logic        discard;
    logic [1:0]  unit;
    logic        ack;
    logic [31:0] rdata;
    logic [31:0] byte_mask;
    logic        abandon;

    assign request_new = core_ready && cfg_ready && (request_toggle != request_seen);
    assign hold        = request_new || active;

    always_comb begin
        case (unit)
            UNIT_PROFILE: begin
                ack   = profile_ack;
                rdata = profile_rdata;
            end
            UNIT_CODE: begin
                ack   = code_ack;
                rdata = code_rdata;
            end
            default: begin
                ack   = result_ack;
                rdata = result_rdata;
            end
        endcase
    end

    assign abandon   = discard || !cfg_ready;
    assign byte_mask = {{8{request_wstrb[3]}}, {8{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------
    // A write with a partial strobe is a read followed by a merged write,
    // because the unit ports carry no byte mask.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen    <= 1'b0;
            response_toggle <= 1'b0;
            response_error  <= 1'b0;
            response_rdata  <= 32'd0;
            active          <= 1'b0;
            merge_pending   <= 1'b0;
            discard         <= 1'b0;
            unit            <= UNIT_PROFILE;
            mem_write       <= 1'b0;
            mem_addr        <= 13'd0;
            mem_wdata       <= 32'd0;
            profile_req     <= 1'b0;
            code_req        <= 1'b0;
            result_req      <= 1'b0;
        end else begin
            profile_req <= 1'b0;
            code_req    <= 1'b0;
            result_req  <= 1'b0;

            if (!active) begin
                if (request_new) begin
                    request_seen <= request_toggle;
                    if (!quiet) begin
                        response_error  <= 1'b1;
                        response_rdata  <= 32'd0;
                        response_toggle <= !response_toggle;
                    end else if (request_write && (request_wstrb == 4'd0)) begin
                        response_error  <= 1'b0;
                        response_rdata  <= 32'd0;
                        response_toggle <= !response_toggle;
                    end else begin
                        active        <= 1'b1;
                        merge_pending <= request_write && (request_wstrb != 4'hF);
                        unit          <= request_unit;
                        mem_write     <= request_write && (request_wstrb == 4'hF);
                        mem_addr      <= request_address;
                        mem_wdata     <= request_wdata;
                        profile_req   <= (request_unit == UNIT_PROFILE);
                        code_req      <= (request_unit == UNIT_CODE);
                        result_req    <= (request_unit != UNIT_PROFILE) && (request_unit != UNIT_CODE);
                    end
                end
            end else if (ack) begin
                if (abandon) begin
                    active        <= 1'b0;
                    merge_pending <= 1'b0;
                    discard       <= 1'b0;
                end else if (merge_pending) begin
                    merge_pending <= 1'b0;
                    mem_write     <= 1'b1;
                    mem_wdata     <= (rdata & ~byte_mask) | (request_wdata & byte_mask);
                    profile_req   <= (unit == UNIT_PROFILE);
                    code_req      <= (unit == UNIT_CODE);
                    result_req    <= (unit != UNIT_PROFILE) && (unit != UNIT_CODE);
                end else begin
                    active          <= 1'b0;
                    response_error  <= 1'b0;
                    response_rdata  <= mem_write ? 32'd0 : rdata;
                    response_toggle <= !response_toggle;
                end
            end

            // A configuration reset abandons the access: the unit still
            // finishes it, but no merge and no response follow
            if (!cfg_ready) begin
                request_seen    <= 1'b0;
                response_toggle <= 1'b0;
                if (active && !ack) begin
                    discard <= 1'b1;
                end
            end
        end
    end

endmodule
