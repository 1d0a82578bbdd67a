// ============================================================================
// correlator_lane.sv
// One correlator lane with its accumulator and hold register
// ============================================================================

module correlator_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        chip_first,
    input  logic        chip_enable,
    input  logic        chip_negate,
    input  logic [15:0] bin,
    input  logic [24:0] hold_in,
    output logic [24:0] hold_out
);

    // The accumulator is split at bit 16. The carry out of the low half
    // enters the upper byte one cycle later, which keeps the carry chain of
    // a cycle to 17 bits. A value is {upper + carry, lower}, and the hold
    // chain carries the three fields so the sum is resolved at the chain head.
    logic [15:0] lower;
    logic [7:0]  upper;
    logic        carry;

    logic        subtract;
    logic [15:0] lower_base;
    logic [7:0]  upper_base;
    logic        carry_base;
    logic [15:0] term;
    logic [17:0] lower_sum;
    logic [7:0]  upper_sum;

    // Signed term
    always_comb begin
        subtract   = chip_enable && chip_negate;
        lower_base = chip_first ? '0 : lower;
        upper_base = chip_first ? '0 : upper;
        carry_base = chip_first ? 1'b0 : carry;
        term       = '0;
        if (chip_enable) begin
            term = chip_negate ? ~bin : bin;
        end
    end

    // The increment of the two's complement rides in an extra low bit
    assign lower_sum = {1'b0, lower_base, 1'b1} + {1'b0, term, subtract};
    assign upper_sum = upper_base + {8{subtract}} + {7'd0, carry_base};

    // Accumulator and hold register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower    <= '0;
            upper    <= '0;
            carry    <= 1'b0;
            hold_out <= '0;
        end else begin
            lower    <= lower_sum[16:1];
            upper    <= upper_sum;
            carry    <= lower_sum[17];
            hold_out <= chip_first ? {carry, upper, lower} : hold_in;
        end
    end

endmodule
