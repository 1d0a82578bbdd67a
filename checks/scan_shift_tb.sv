// ============================================================================
// scan_shift_tb.sv
// Shift of a pattern file through all nine scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam realtime SHIFT_PERIOD = 40.0;
    localparam int      MAX_CYCLES   = 65536;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk_core    = 1'b0;
    logic        clk_cfg     = 1'b0;
    logic        rst_core_n  = 1'b1;
    logic        rst_cfg_n   = 1'b1;
    logic [47:0] adc_energy  = 48'h0;
    logic        adc_valid   = 1'b0;
    logic        rpt_ready   = 1'b0;
    logic        axi_awvalid = 1'b0;
    logic [15:0] axi_awaddr  = 16'h0;
    logic [2:0]  axi_awprot  = 3'b0;
    logic        axi_wvalid  = 1'b0;
    logic [31:0] axi_wdata   = 32'h0;
    logic [3:0]  axi_wstrb   = 4'h0;
    logic        axi_bready  = 1'b0;
    logic        axi_arvalid = 1'b0;
    logic [15:0] axi_araddr  = 16'h0;
    logic [2:0]  axi_arprot  = 3'b0;
    logic        axi_rready  = 1'b0;
    logic        scan_en     = 1'b1;
    logic        scan_mode   = 1'b1;
    logic [8:0]  scan_in     = 9'h0;

    wire  [4:0]  adc_phase;
    wire         dec_bit;
    wire         dec_valid;
    wire         tx_trigger;
    wire  [63:0] rpt_data;
    wire         rpt_valid;
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire  [1:0]  axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire  [31:0] axi_rdata;
    wire  [1:0]  axi_rresp;
    wire         irq;
    wire  [8:0]  scan_out;

    rxbb dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .adc_energy  (adc_energy),
        .adc_valid   (adc_valid),
        .adc_phase   (adc_phase),
        .dec_bit     (dec_bit),
        .dec_valid   (dec_valid),
        .tx_trigger  (tx_trigger),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (rpt_ready),
        .clk_cfg     (clk_cfg),
        .rst_cfg_n   (rst_cfg_n),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_awprot  (axi_awprot),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arprot  (axi_arprot),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .irq         (irq),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Both clocks run at the shift period with common rising edges. scan_in
    // changes and scan_out is sampled at the falling edge.
    logic [8:0] pattern [0:MAX_CYCLES-1];
    string      pattern_file;
    int         cycles;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("ERROR +pattern and +cycles are required");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("ERROR %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);

        scan_in = pattern[0];
        #(SHIFT_PERIOD / 2);
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            clk_core = 1'b1;
            clk_cfg  = 1'b1;
            #(SHIFT_PERIOD / 2);
            clk_core = 1'b0;
            clk_cfg  = 1'b0;
            $display("OUT %0d %b", cycle, scan_out);
            if (cycle < cycles) begin
                scan_in = pattern[cycle];
            end
            #(SHIFT_PERIOD / 2);
        end
        $display("DONE");
        $finish;
    end

endmodule
