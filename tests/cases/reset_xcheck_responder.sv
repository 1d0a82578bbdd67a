// ============================================================================
// reset_xcheck_responder.sv
// Responder without its counter reset, reset check input
// ============================================================================

// Deliberately broken copy of the responder for the reset check's self-test.
// The turnaround counter has lost its reset, so tx_trigger stays unknown after
// both resets. The check must fail on it.

module responder (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        last_bit,
    input  logic        abort,
    input  logic [19:0] turnaround,

    output logic        tx_trigger
);

    logic [19:0] count_q;
    logic        counting_q;
    logic        fire;
    logic        trigger_cross_q;

    // last_bit comes from the decision register, two cycles ahead of
    // dec_valid, so the trigger takes the same two registers across the die.
    assign fire = ~abort
                & ((last_bit & (turnaround == 20'd0))
                   | (counting_q & (count_q == 20'd1)));

    // Turnaround count
    always_ff @(posedge clk) begin
        if (abort) begin
            counting_q <= 1'b0;
        end else if (last_bit) begin
            count_q    <= turnaround;
            counting_q <= (turnaround != 20'd0);
        end else if (counting_q) begin
            count_q    <= count_q - 20'd1;
            counting_q <= (count_q != 20'd1);
        end
    end

    // Crossing and output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_cross_q <= 1'b0;
            tx_trigger      <= 1'b0;
        end else begin
            trigger_cross_q <= fire;
            tx_trigger      <= trigger_cross_q & ~abort;
        end
    end

endmodule
