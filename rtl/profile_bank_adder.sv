// ============================================================================
// profile_bank_adder.sv
// Read register and saturating adders of one profile bank
// ============================================================================

module profile_bank_adder (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] read_data,
    input  logic [7:0]  half0_in,
    input  logic [5:0]  half1_in,
    input  logic        replace,

    output logic [31:0] stored_data,
    output logic [31:0] write_data
);

    logic [7:0]  half0_q;
    logic [5:0]  half1_q;
    logic        replace_q;
    logic [15:0] old0;
    logic [15:0] old1;
    logic [16:0] sum0;
    logic [16:0] sum1;

    // Macro output taken straight into the register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_data <= '0;
        end else begin
            stored_data <= read_data;
        end
    end

    // Samples of the word
    always_ff @(posedge clk or negedge rst_n) begin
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

endmodule
