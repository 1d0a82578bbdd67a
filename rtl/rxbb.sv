// ============================================================================
// rxbb.sv
// LRP receive baseband top level
// ============================================================================

module rxbb #(
    parameter int LANES = 32
) (
    // ADC and core clock
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [47:0] adc_energy,
    input  logic        adc_valid,
    output logic [4:0]  adc_phase,

    // Decisions, trigger and reports
    output logic        dec_bit,
    output logic        dec_valid,
    output logic        tx_trigger,
    output logic [63:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,

    // Configuration clock and AXI4-Lite
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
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
    output logic        irq,

    // Protection bits are ignored. Scan data reach the chains only after
    // scan insertion.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  axi_awprot,
    input  logic [2:0]  axi_arprot,
    input  logic [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */

    // Test
    input  logic        scan_en,
    input  logic        scan_mode,
    output logic [8:0]  scan_out
);

    localparam int GROUPS = LANES / 32;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_rst_n;
    logic cfg_rst_n;

    reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk         (clk_cfg),
        .rst_async_n (rst_cfg_n),
        .scan_mode   (scan_mode),
        .rst_n       (cfg_rst_n)
    );

    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Input register and cycle counter
    // ------------------------------------------------------------------------
    logic [47:0] sample;
    logic [31:0] cycle;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample <= 48'd0;
            cycle  <= 32'd0;
        end else begin
            sample <= adc_valid ? adc_energy : 48'd0;
            cycle  <= cycle + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration fields
    // ------------------------------------------------------------------------
    logic        rx_enable;
    logic        loop_enable;
    logic        ook;
    logic [4:0]  detect_symbols;
    logic [7:0]  detect_tries;
    logic [23:0] detect_threshold;
    logic [10:0] acquire_symbols;
    logic [6:0]  code_index;
    logic [7:0]  fraction;
    logic [6:0]  search_window;
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [7:0]  bit_cycles;
    logic [11:0] payload_bits;
    logic [3:0]  start_symbols;
    logic [10:0] window_start;
    logic [10:0] window_length;
    logic [15:0] ppm_threshold;
    logic [3:0]  ook_shift;
    logic [17:0] ook_level;
    logic [19:0] turnaround;

    // ------------------------------------------------------------------------
    // Unit signals
    // ------------------------------------------------------------------------
    // Sequencer controls
    logic        frame_start;
    logic        abort;
    logic        acc_start;
    logic        acc_coarse;
    logic [10:0] acc_symbols;
    logic        acc_busy;
    logic        acc_done;
    logic        acq_start;
    logic [10:0] track_bin;
    logic        search_go;
    logic        search_detect;
    logic        fp_go;
    logic [31:0] last_symbol_cycle;
    logic [7:0]  tag;
    logic [7:0]  timestamp_tag;
    logic        pay_go;

    // Profile and timing
    logic [10:0] offset;
    logic        slip_up;
    logic        slip_down;
    logic        col_req;
    logic [1:0]  col_bank;
    logic [7:0]  col_addr;
    logic [31:0] col_data;
    logic [63:0] plus_mask;

    // Search results
    logic [GROUPS-1:0]    res_valid;
    logic [11*GROUPS-1:0] res_lag;
    logic [24*GROUPS-1:0] res_value;
    logic        search_done;
    logic [15:0] search_cycles;
    logic [10:0] peak_lag;
    logic [23:0] peak_value;
    logic [23:0] noise;
    logic [10:0] fp_lag;
    logic [39:0] timestamp;
    logic        fp_done;
    logic        last_write;

    // Payload and reports
    logic        last_bit;
    logic [11:0] decisions;
    logic [11:0] flagged;
    logic        pay_done;
    logic        frame_dec_valid;
    logic        frame_last_bit;
    logic        push;
    logic [63:0] push_word;
    logic        pay_flush;
    logic        eof_push;
    logic [63:0] eof_word;
    logic        eof_done;
    logic [15:0] dropped;

    // Status and results
    logic [2:0]  state;
    logic        busy;
    logic [5:0]  status_event;
    logic        peak_valid;
    logic [10:0] detect_lag;
    logic [23:0] detect_value;
    logic [11:0] frame_decisions;
    logic [11:0] frame_flagged;
    logic [15:0] last_search_cycles;
    logic [15:0] search_total_cycles;

    // Memory window
    logic        reg_write;
    logic [31:0] reg_rdata;
    logic        cfg_ready;
    logic        core_ready;
    logic        request_toggle;
    logic        request_write;
    logic [1:0]  request_unit;
    logic [12:0] request_address;
    logic [31:0] request_wdata;
    logic [3:0]  request_wstrb;
    logic        response_toggle;
    logic        response_error;
    logic [31:0] response_rdata;
    logic        quiet;
    logic        bridge_hold;
    logic        mem_write;
    logic [12:0] mem_addr;
    logic [31:0] mem_wdata;
    logic        profile_req;
    logic        profile_ack;
    logic [31:0] profile_rdata;
    logic        code_req;
    logic        code_ack;
    logic [31:0] code_rdata;
    logic        result_req;
    logic        result_ack;
    logic [31:0] result_rdata;

    // ------------------------------------------------------------------------
    // Configuration domain
    // ------------------------------------------------------------------------
    axi_lite_slave u_axi_lite_slave (
        .clk             (clk_cfg),
        .rst_n           (cfg_rst_n),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .reg_write       (reg_write),
        .reg_rdata       (reg_rdata),
        .cfg_ready       (cfg_ready),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_unit    (request_unit),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .core_ready      (core_ready),
        .response_toggle (response_toggle),
        .response_error  (response_error),
        .response_rdata  (response_rdata)
    );

    register_file u_register_file (
        .clk                 (clk_cfg),
        .rst_n               (cfg_rst_n),
        .reg_write           (reg_write),
        .reg_address         (request_address[5:0]),
        .reg_wdata           (request_wdata[27:0]),
        .reg_wstrb           (request_wstrb),
        .reg_rdata           (reg_rdata),
        .status_event        (status_event),
        .busy                (busy),
        .state               (state),
        .peak_valid          (peak_valid),
        .peak_lag            (peak_lag),
        .peak_value          (peak_value),
        .noise               (noise),
        .fp_lag              (fp_lag),
        .timestamp           (timestamp),
        .tag                 (tag),
        .timestamp_tag       (timestamp_tag),
        .dropped             (dropped),
        .detect_lag          (detect_lag),
        .detect_value        (detect_value),
        .decisions           (frame_decisions),
        .flagged             (frame_flagged),
        .search_cycles       (last_search_cycles),
        .search_total_cycles (search_total_cycles),
        .rx_enable           (rx_enable),
        .loop_enable         (loop_enable),
        .ook                 (ook),
        .detect_symbols      (detect_symbols),
        .detect_tries        (detect_tries),
        .detect_threshold    (detect_threshold),
        .acquire_symbols     (acquire_symbols),
        .code_index          (code_index),
        .fraction            (fraction),
        .search_window       (search_window),
        .kp                  (kp),
        .ki                  (ki),
        .bit_cycles          (bit_cycles),
        .payload_bits        (payload_bits),
        .start_symbols       (start_symbols),
        .window_start        (window_start),
        .window_length       (window_length),
        .ppm_threshold       (ppm_threshold),
        .ook_shift           (ook_shift),
        .ook_level           (ook_level),
        .turnaround          (turnaround),
        .irq                 (irq)
    );

    // ------------------------------------------------------------------------
    // Core control
    // ------------------------------------------------------------------------
    memory_bridge u_memory_bridge (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .cfg_ready       (cfg_ready),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_unit    (request_unit),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .core_ready      (core_ready),
        .response_toggle (response_toggle),
        .response_error  (response_error),
        .response_rdata  (response_rdata),
        .quiet           (quiet),
        .hold            (bridge_hold),
        .mem_write       (mem_write),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .profile_req     (profile_req),
        .profile_ack     (profile_ack),
        .profile_rdata   (profile_rdata),
        .code_req        (code_req),
        .code_ack        (code_ack),
        .code_rdata      (code_rdata),
        .result_req      (result_req),
        .result_ack      (result_ack),
        .result_rdata    (result_rdata)
    );

    receive_sequencer u_receive_sequencer (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .rx_enable           (rx_enable),
        .detect_symbols      (detect_symbols),
        .detect_tries        (detect_tries),
        .detect_threshold    (detect_threshold),
        .acquire_symbols     (acquire_symbols),
        .payload_bits        (payload_bits),
        .cycle               (cycle),
        .bridge_hold         (bridge_hold),
        .quiet               (quiet),
        .frame_start         (frame_start),
        .abort               (abort),
        .acc_start           (acc_start),
        .acc_coarse          (acc_coarse),
        .acc_symbols         (acc_symbols),
        .acc_busy            (acc_busy),
        .acc_done            (acc_done),
        .acq_start           (acq_start),
        .track_bin           (track_bin),
        .search_go           (search_go),
        .search_detect       (search_detect),
        .search_done         (search_done),
        .search_cycles       (search_cycles),
        .last_write          (last_write),
        .fp_go               (fp_go),
        .last_symbol_cycle   (last_symbol_cycle),
        .tag                 (tag),
        .timestamp_tag       (timestamp_tag),
        .peak_lag            (peak_lag),
        .peak_value          (peak_value),
        .noise               (noise),
        .fp_lag              (fp_lag),
        .timestamp           (timestamp),
        .fp_done             (fp_done),
        .pay_go              (pay_go),
        .dec_valid           (dec_valid),
        .last_bit            (last_bit),
        .decisions           (decisions),
        .flagged             (flagged),
        .pay_done            (pay_done),
        .frame_dec_valid     (frame_dec_valid),
        .frame_last_bit      (frame_last_bit),
        .tx_trigger          (tx_trigger),
        .push                (push),
        .push_word           (push_word),
        .pay_flush           (pay_flush),
        .eof_push            (eof_push),
        .eof_word            (eof_word),
        .eof_done            (eof_done),
        .dropped             (dropped),
        .state               (state),
        .busy                (busy),
        .status_event        (status_event),
        .peak_valid          (peak_valid),
        .detect_lag          (detect_lag),
        .detect_value        (detect_value),
        .frame_decisions     (frame_decisions),
        .frame_flagged       (frame_flagged),
        .last_search_cycles  (last_search_cycles),
        .search_total_cycles (search_total_cycles)
    );

    // ------------------------------------------------------------------------
    // Profile and timing
    // ------------------------------------------------------------------------
    profile_accumulator u_profile_accumulator (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .sample      (sample),
        .frame_start (frame_start),
        .abort       (abort),
        .acc_start   (acc_start),
        .acc_coarse  (acc_coarse),
        .acc_symbols (acc_symbols),
        .slip_up     (slip_up),
        .slip_down   (slip_down),
        .acc_busy    (acc_busy),
        .acc_done    (acc_done),
        .offset      (offset),
        .col_req     (col_req),
        .col_bank    (col_bank),
        .col_addr    (col_addr),
        .col_data    (col_data),
        .mem_req     (profile_req),
        .mem_write   (mem_write),
        .mem_addr    (mem_addr),
        .mem_wdata   (mem_wdata),
        .mem_rdata   (profile_rdata),
        .mem_ack     (profile_ack)
    );

    timing_loop u_timing_loop (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .sample       (sample),
        .offset       (offset),
        .frame_start  (frame_start),
        .abort        (abort),
        .acq_start    (acq_start),
        .acq_symbols  (acquire_symbols),
        .loop_enable  (loop_enable),
        .kp           (kp),
        .ki           (ki),
        .track_bin    (track_bin),
        .plus_mask    (plus_mask),
        .adc_phase    (adc_phase),
        .slip_up      (slip_up),
        .slip_down    (slip_down)
    );

    // ------------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------------
    correlator_bank #(
        .LANES (LANES)
    ) u_correlator_bank (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .search_go     (search_go),
        .search_detect (search_detect),
        .abort         (abort),
        .code_index    (code_index),
        .col_req       (col_req),
        .col_bank      (col_bank),
        .col_addr      (col_addr),
        .col_data      (col_data),
        .res_valid     (res_valid),
        .res_lag       (res_lag),
        .res_value     (res_value),
        .search_done   (search_done),
        .plus_mask     (plus_mask),
        .search_cycles (search_cycles),
        .mem_req       (code_req),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_rdata     (code_rdata),
        .mem_ack       (code_ack)
    );

    first_path #(
        .LANES (LANES)
    ) u_first_path (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .res_valid         (res_valid),
        .res_lag           (res_lag),
        .res_value         (res_value),
        .search_go         (search_go),
        .search_detect     (search_detect),
        .abort             (abort),
        .fp_go             (fp_go),
        .fraction          (fraction),
        .window            (search_window),
        .last_symbol_cycle (last_symbol_cycle),
        .offset            (offset),
        .adc_phase         (adc_phase),
        .tag               (tag),
        .peak_lag          (peak_lag),
        .peak_value        (peak_value),
        .noise             (noise),
        .fp_lag            (fp_lag),
        .timestamp         (timestamp),
        .fp_done           (fp_done),
        .last_write        (last_write),
        .mem_req           (result_req),
        .mem_write         (mem_write),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .mem_rdata         (result_rdata),
        .mem_ack           (result_ack)
    );

    // ------------------------------------------------------------------------
    // Payload, reply and reports
    // ------------------------------------------------------------------------
    slicer u_slicer (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .sample        (sample),
        .offset        (offset),
        .fp_lag        (fp_lag),
        .pay_go        (pay_go),
        .abort         (abort),
        .ook           (ook),
        .bit_cycles    (bit_cycles),
        .payload_bits  (payload_bits),
        .start_symbols (start_symbols),
        .window_start  (window_start),
        .window_length (window_length),
        .ppm_threshold (ppm_threshold),
        .ook_shift     (ook_shift),
        .ook_level     (ook_level),
        .dec_bit       (dec_bit),
        .dec_valid     (dec_valid),
        .last_bit      (last_bit),
        .decisions     (decisions),
        .flagged       (flagged),
        .pay_done      (pay_done)
    );

    responder u_responder (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .last_bit   (frame_last_bit),
        .abort      (abort),
        .turnaround (turnaround),
        .tx_trigger (tx_trigger)
    );

    report_stream u_report_stream (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .frame_start (frame_start),
        .push        (push),
        .push_word   (push_word),
        .dec_valid   (frame_dec_valid),
        .dec_bit     (dec_bit),
        .pay_flush   (pay_flush),
        .eof_push    (eof_push),
        .eof_word    (eof_word),
        .rpt_ready   (rpt_ready),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .eof_done    (eof_done),
        .dropped     (dropped)
    );

endmodule
