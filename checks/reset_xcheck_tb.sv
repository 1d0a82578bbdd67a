// ============================================================================
// reset_xcheck_tb.sv
// Output values through both resets, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    // clk_cfg rises with every other clk_core rising edge. Both clocks toggle
    // in the active region of the same time step, so every register sees its
    // edge before any register updates, which a clk_cfg divided from clk_core
    // in the bench would not give. The half periods are whole picoseconds so
    // that the edges stay together.
    localparam realtime CORE_HALF = 4.167;
    localparam realtime CFG_HALF  = 8.334;

    localparam int RESET_CFG_CYCLES = 8;
    localparam int SETTLE_CYCLES    = 8;
    localparam int WINDOW_CYCLES    = 64;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk_core    = 1'b0;
    logic        clk_cfg     = 1'b0;
    logic        rst_core_n  = 1'b0;
    logic        rst_cfg_n   = 1'b0;
    logic [47:0] adc_energy  = 48'h0;
    logic        adc_valid   = 1'b0;
    logic        rpt_ready   = 1'b1;
    logic        axi_awvalid = 1'b0;
    logic [15:0] axi_awaddr  = 16'h0;
    logic [2:0]  axi_awprot  = 3'b0;
    logic        axi_wvalid  = 1'b0;
    logic [31:0] axi_wdata   = 32'h0;
    logic [3:0]  axi_wstrb   = 4'h0;
    logic        axi_bready  = 1'b1;
    logic        axi_arvalid = 1'b0;
    logic [15:0] axi_araddr  = 16'h0;
    logic [2:0]  axi_arprot  = 3'b0;
    logic        axi_rready  = 1'b1;
    logic        scan_en     = 1'b0;
    logic        scan_mode   = 1'b0;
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
    // Clocks
    // ------------------------------------------------------------------------

    always #(CORE_HALF) clk_core = ~clk_core;

    initial begin
        #(CORE_HALF);
        forever begin
            clk_cfg = ~clk_cfg;
            #(CFG_HALF);
        end
    end

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    // One line per output port and sample, read by reset_xcheck.py
    task automatic sample(input string phase, input int cycle);
        $display("SAMPLE %s %0d adc_phase %b",   phase, cycle, adc_phase);
        $display("SAMPLE %s %0d dec_bit %b",     phase, cycle, dec_bit);
        $display("SAMPLE %s %0d dec_valid %b",   phase, cycle, dec_valid);
        $display("SAMPLE %s %0d tx_trigger %b",  phase, cycle, tx_trigger);
        $display("SAMPLE %s %0d rpt_data %b",    phase, cycle, rpt_data);
        $display("SAMPLE %s %0d rpt_valid %b",   phase, cycle, rpt_valid);
        $display("SAMPLE %s %0d axi_awready %b", phase, cycle, axi_awready);
        $display("SAMPLE %s %0d axi_wready %b",  phase, cycle, axi_wready);
        $display("SAMPLE %s %0d axi_bvalid %b",  phase, cycle, axi_bvalid);
        $display("SAMPLE %s %0d axi_bresp %b",   phase, cycle, axi_bresp);
        $display("SAMPLE %s %0d axi_arready %b", phase, cycle, axi_arready);
        $display("SAMPLE %s %0d axi_rvalid %b",  phase, cycle, axi_rvalid);
        $display("SAMPLE %s %0d axi_rdata %b",   phase, cycle, axi_rdata);
        $display("SAMPLE %s %0d axi_rresp %b",   phase, cycle, axi_rresp);
        $display("SAMPLE %s %0d irq %b",         phase, cycle, irq);
        $display("SAMPLE %s %0d scan_out %b",    phase, cycle, scan_out);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Samples are taken at the falling edge of clk_core, half a cycle clear
    // of every register update. The power-up sample comes before the reset
    // has passed the synchronizers, where registers are still unknown.
    initial begin
        @(negedge clk_core);
        @(negedge clk_core);
        sample("powerup", 0);

        repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
        @(negedge clk_core);
        sample("reset", 0);

        // Release both ports away from any clock edge
        #(CORE_HALF / 2);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        $display("RELEASE %0t", $time);

        repeat (SETTLE_CYCLES) @(posedge clk_core);
        for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
            @(negedge clk_core);
            sample("release", cycle);
        end
        $display("DONE");
        $finish;
    end

endmodule
