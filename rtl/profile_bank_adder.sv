// ============================================================================
// profile_bank_adder.sv
// Port registers, read register and adders of one profile bank
// ============================================================================

module profile_bank_adder #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic        clk,
    input  logic        adder_clk,
    input  logic        rst_n,

    input  logic        read_ahead,
    input  logic [7:0]  read_addr_d,
    input  logic [7:0]  write_addr_d,
    input  logic        write_d,
    input  logic        col_req,
    input  logic [1:0]  col_bank,
    input  logic [7:0]  col_addr,
    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [9:0]  mem_addr,
    input  logic [31:0] mem_wdata,

    input  logic [31:0] read_data,
    input  logic [7:0]  half0_in,
    input  logic [5:0]  half1_in,
    input  logic        replace,

    output logic        a_read,
    output logic [7:0]  a_addr,
    output logic        b_write,
    output logic [7:0]  b_addr,
    output logic [31:0] b_wdata,
    output logic [31:0] stored_data
);

    // ========================================================================
    // Port registers
    // ========================================================================

    // Every bank keeps its own copy of the read strobe and the window
    // request, so that the registers sit beside the bank's pins. Shared,
    // they drove all four banks in two SRAM stacks from the middle of the
    // die.
    logic        read_q;
    logic        mem_read_q;
    logic        mem_write_q;
    logic [1:0]  mem_bank_q;
    logic [7:0]  mem_word_q;
    logic [31:0] mem_wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q      <= 1'b0;
            mem_read_q  <= 1'b0;
            mem_write_q <= 1'b0;
            mem_bank_q  <= '0;
            mem_word_q  <= '0;
            mem_wdata_q <= '0;
        end else begin
            read_q      <= read_ahead;
            mem_read_q  <= mem_req & ~mem_write;
            mem_write_q <= mem_req & mem_write;
            if (mem_req) begin
                mem_bank_q  <= mem_addr[9:8];
                mem_word_q  <= mem_addr[7:0];
                mem_wdata_q <= mem_wdata;
            end
        end
    end

    logic [7:0] read_addr_q;
    logic [7:0] write_addr_q;
    logic       write_q;

    always_ff @(posedge adder_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr_q  <= '0;
            write_addr_q <= '0;
            write_q      <= 1'b0;
        end else begin
            read_addr_q  <= read_addr_d;
            write_addr_q <= write_addr_d;
            write_q      <= write_d;
        end
    end

    // ========================================================================
    // Read-modify-write
    // ========================================================================

    logic [7:0]  half0_q;
    logic [5:0]  half1_q;
    logic        replace_q;
    logic [15:0] old0;
    logic [15:0] old1;
    logic [16:0] sum0;
    logic [16:0] sum1;
    logic [31:0] write_data;

    // Macro output taken straight into the register
    always_ff @(posedge adder_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_data <= '0;
        end else begin
            stored_data <= read_data;
        end
    end

    // Samples of the word
    always_ff @(posedge adder_clk or negedge rst_n) begin
        if (!rst_n) begin
            half0_q   <= '0;
            half1_q   <= '0;
            replace_q <= 1'b0;
        end else begin
            half0_q   <= half0_in;
            half1_q   <= half1_in;
            replace_q <= replace;
        end
    end

    // Saturating adds
    assign old0 = replace_q ? 16'd0 : stored_data[15:0];
    assign old1 = replace_q ? 16'd0 : stored_data[31:16];
    assign sum0 = {1'b0, old0} + {9'd0, half0_q};
    assign sum1 = {1'b0, old1} + {11'd0, half1_q};

    assign write_data[15:0]  = sum0[16] ? 16'hFFFF : sum0[15:0];
    assign write_data[31:16] = sum1[16] ? 16'hFFFF : sum1[15:0];

    // ========================================================================
    // Bank ports
    // ========================================================================

    // Port A serves the accumulator, the column port and the window reads.
    // Port B serves the accumulator and the window writes.
    assign a_read  = read_q
                   | (col_req & (col_bank == BANK))
                   | (mem_read_q & (mem_bank_q == BANK));
    assign a_addr  = read_q ? read_addr_q : (col_req ? col_addr : mem_word_q);
    assign b_write = write_q | (mem_write_q & (mem_bank_q == BANK));
    assign b_addr  = mem_write_q ? mem_word_q : write_addr_q;
    assign b_wdata = mem_write_q ? mem_wdata_q : write_data;

endmodule
