// ============================================================================
// ram_2p_256x32.sv
// Two-port 256x32 SRAM wrapper, port A reads, port B writes
// ============================================================================

module ram_2p_256x32 (
    input  logic        clk,
    input  logic        scan_mode,

    input  logic        a_enable,
    input  logic        a_read,
    input  logic [7:0]  a_addr,
    output logic [31:0] a_rdata,

    input  logic        b_enable,
    input  logic        b_write,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,
    input  logic [31:0] b_wmask
);

    logic a_macro_enable;
    logic b_macro_enable;

    // Both ports are off in shift mode
    assign a_macro_enable = a_enable & ~scan_mode;
    assign b_macro_enable = b_enable & ~scan_mode;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_macro_enable),
        .A_WEN       (1'b0),
        .A_REN       (a_read),
        .A_ADDR      (a_addr),
        .A_DIN       (32'b0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        (32'b0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'b0),
        .A_BIST_DIN  (32'b0),
        .A_BIST_BM   (32'b0),
        .B_CLK       (clk),
        .B_MEN       (b_macro_enable),
        .B_WEN       (b_write),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (b_wmask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'b0),
        .B_BIST_DIN  (32'b0),
        .B_BIST_BM   (32'b0)
    );

endmodule
