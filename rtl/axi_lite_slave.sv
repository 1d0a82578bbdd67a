// ============================================================================
// axi_lite_slave.sv
// AXI4-Lite slave for registers and memory windows
// ============================================================================

module axi_lite_slave (
    input  logic        clk,
    input  logic        rst_n,

    // AXI4-Lite
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // Register file, which takes address and data from the request fields
    output logic        reg_write,
    input  logic [31:0] reg_rdata,

    // Memory request to the core side
    output logic        cfg_ready,
    output logic        request_toggle,
    output logic        request_write,
    output logic [1:0]  request_unit,
    output logic [12:0] request_address,
    output logic [31:0] request_wdata,
    output logic [3:0]  request_wstrb,
    input  logic        core_ready,
    input  logic        response_toggle,
    input  logic        response_error,
    input  logic [31:0] response_rdata
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    localparam logic [1:0] UNIT_PROFILE = 2'd0;
    localparam logic [1:0] UNIT_CODE    = 2'd1;
    localparam logic [1:0] UNIT_RESULT  = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        ACCEPT,
        REGISTER,
        MEMORY,
        RESPOND
    } step_t;

    step_t step;
    logic  is_write;
    logic  write_served_last;
    logic  response_seen;

    // ------------------------------------------------------------------------
    // Address decode at the handshake
    // ------------------------------------------------------------------------
    // Byte offset within the word is ignored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] address;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        in_registers;
    logic        in_profile;
    logic        in_code;
    logic        in_results;
    logic        in_log;
    logic        in_memory;
    logic [1:0]  unit;
    logic [12:0] local_address;

    assign address      = is_write ? axi_awaddr : axi_araddr;
    assign in_registers = (address[15:8] == 8'h00);
    assign in_profile   = (address[15:12] == 4'h1);
    assign in_code      = (address[15:11] == 5'b00100);
    assign in_results   = (address[15:13] == 3'b010);
    assign in_log       = (address[15:11] == 5'b01100);
    assign in_memory    = in_profile || in_code || in_results || in_log;

    // Word address inside the unit, from the window base. Both first path
    // windows count from 0x4000, so the log starts at word 0x800. In the
    // register window the low six bits are the register index.
    assign unit = in_profile ? UNIT_PROFILE
                : in_code    ? UNIT_CODE
                :              UNIT_RESULT;

    assign local_address = in_profile ? {3'd0, address[11:2]}
                         : in_code    ? {4'd0, address[10:2]}
                         :              {1'd0, address[13:2]};

    // ------------------------------------------------------------------------
    // Configuration side ready
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready <= 1'b0;
        end else begin
            cfg_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Transfer sequence
    // ------------------------------------------------------------------------
    // Ready is raised only after valid is seen, for one transfer at a time.
    // A handshake taken when core_ready has just fallen ends with SLVERR.
    logic response_pending;

    assign response_pending = (response_toggle != response_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step              <= IDLE;
            is_write          <= 1'b0;
            write_served_last <= 1'b0;
            axi_awready       <= 1'b0;
            axi_wready        <= 1'b0;
            axi_arready       <= 1'b0;
            axi_bvalid        <= 1'b0;
            axi_bresp         <= RESP_OKAY;
            axi_rvalid        <= 1'b0;
            axi_rresp         <= RESP_OKAY;
            axi_rdata         <= 32'd0;
            reg_write         <= 1'b0;
            request_toggle    <= 1'b0;
            request_write     <= 1'b0;
            request_unit      <= UNIT_PROFILE;
            request_address   <= 13'd0;
            request_wdata     <= 32'd0;
            request_wstrb     <= 4'd0;
            response_seen     <= 1'b0;
        end else begin
            reg_write <= 1'b0;

            case (step)
                IDLE: begin
                    if (core_ready && axi_arvalid && !(axi_awvalid && axi_wvalid && !write_served_last)) begin
                        axi_arready       <= 1'b1;
                        is_write          <= 1'b0;
                        write_served_last <= 1'b0;
                        step              <= ACCEPT;
                    end else if (core_ready && axi_awvalid && axi_wvalid) begin
                        axi_awready       <= 1'b1;
                        axi_wready        <= 1'b1;
                        is_write          <= 1'b1;
                        write_served_last <= 1'b1;
                        step              <= ACCEPT;
                    end
                end

                ACCEPT: begin
                    axi_awready <= 1'b0;
                    axi_wready  <= 1'b0;
                    axi_arready <= 1'b0;

                    request_write   <= is_write;
                    request_unit    <= unit;
                    request_address <= local_address;
                    if (is_write) begin
                        request_wdata <= axi_wdata;
                        request_wstrb <= axi_wstrb;
                    end

                    if (!core_ready) begin
                        axi_rdata <= 32'd0;
                        axi_rresp <= RESP_SLVERR;
                        axi_bresp <= RESP_SLVERR;
                        axi_rvalid <= !is_write;
                        axi_bvalid <= is_write;
                        step      <= RESPOND;
                    end else if (in_registers) begin
                        reg_write <= is_write;
                        step      <= REGISTER;
                    end else if (in_memory) begin
                        request_toggle <= !request_toggle;
                        step           <= MEMORY;
                    end else begin
                        axi_rdata  <= 32'd0;
                        axi_rresp  <= RESP_DECERR;
                        axi_bresp  <= RESP_DECERR;
                        axi_rvalid <= !is_write;
                        axi_bvalid <= is_write;
                        step       <= RESPOND;
                    end
                end

                REGISTER: begin
                    if (!is_write) begin
                        axi_rdata <= reg_rdata;
                    end
                    axi_rresp  <= RESP_OKAY;
                    axi_bresp  <= RESP_OKAY;
                    axi_rvalid <= !is_write;
                    axi_bvalid <= is_write;
                    step       <= RESPOND;
                end

                MEMORY: begin
                    if (!core_ready) begin
                        axi_rdata  <= 32'd0;
                        axi_rresp  <= RESP_SLVERR;
                        axi_bresp  <= RESP_SLVERR;
                        axi_rvalid <= !is_write;
                        axi_bvalid <= is_write;
                        step       <= RESPOND;
                    end else if (response_pending) begin
                        response_seen <= response_toggle;
                        if (!is_write) begin
                            axi_rdata <= response_error ? 32'd0 : response_rdata;
                        end
                        axi_rresp  <= response_error ? RESP_SLVERR : RESP_OKAY;
                        axi_bresp  <= response_error ? RESP_SLVERR : RESP_OKAY;
                        axi_rvalid <= !is_write;
                        axi_bvalid <= is_write;
                        step       <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (axi_rvalid && axi_rready) begin
                        axi_rvalid <= 1'b0;
                        step       <= IDLE;
                    end
                    if (axi_bvalid && axi_bready) begin
                        axi_bvalid <= 1'b0;
                        step       <= IDLE;
                    end
                end

                default: begin
                    step <= IDLE;
                end
            endcase

            // Both toggles restart from 0 while the core side is in reset,
            // because the core side clears its own copies then
            if (!core_ready) begin
                request_toggle <= 1'b0;
                response_seen  <= 1'b0;
            end
        end
    end

endmodule
