// ============================================================================
// correlator_column_buffer.sv
// Shadow and circular buffers of one profile column
// ============================================================================

module correlator_column_buffer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              shadow_shift,
    input  logic              shadow_rotate,
    input  logic [15:0]       feed,
    input  logic              buffer_run,
    input  logic              buffer_load,
    output logic [64*16-1:0]  taps
);

    logic        shadow_clk;
    logic        circular_clk;
    logic [15:0] shadow [64];
    logic [15:0] circular [64];
    logic [15:0] shadow_in;

    // Clock gates
    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_shift),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    clock_gate u_circular_gate (
        .clk         (clk),
        .enable      (buffer_run),
        .test_enable (scan_en),
        .gated_clk   (circular_clk)
    );

    // Shadow shift register
    // Words enter at the top and move down one place a shift, so the first
    // word of a load ends in position 0.
    assign shadow_in = shadow_rotate ? shadow[0] : feed;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 64; i++) begin
                shadow[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 63; i++) begin
                shadow[i] <= shadow[i+1];
            end
            shadow[63] <= shadow_in;
        end
    end

    // Circular buffer
    always_ff @(posedge circular_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 64; i++) begin
                circular[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 64; i++) begin
                circular[i] <= buffer_load ? shadow[i] : circular[(i + 1) % 64];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            taps[16*i +: 16] = circular[i];
        end
    end

endmodule
