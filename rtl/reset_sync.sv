// ============================================================================
// reset_sync.sv
// Reset synchronizer, assert and release on the clock
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // The raw port is sampled as data, so the domain's logic sees the reset
    // rise and fall on its own clock edge and never through an asynchronous arc.
    always_ff @(posedge clk) begin
        stage1 <= rst_async_n;
        stage2 <= stage1;
    end

    // Scan bypass, so the tester drives the reset directly in shift mode
    assign rst_n = scan_mode ? rst_async_n : stage2;

endmodule
