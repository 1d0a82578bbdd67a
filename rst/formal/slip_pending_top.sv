// ============================================================================
// slip_pending_top.sv
// Timing loop and accumulator with the slip assertions
// ============================================================================

module slip_pending_top (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        scan_mode,
    input logic [47:0] sample,
    input logic        frame_start,
    input logic        abort,
    input logic        acq_start,
    input logic [10:0] acq_symbols,
    input logic        loop_enable,
    input logic [3:0]  kp,
    input logic [3:0]  ki,
    input logic [10:0] track_bin,
    input logic [63:0] plus_mask,
    input logic        track,
    input logic        track_end,
    input logic        acc_start,
    input logic        acc_coarse,
    input logic [10:0] acc_symbols,
    input logic        col_req,
    input logic [1:0]  col_bank,
    input logic [7:0]  col_addr,
    input logic        mem_req,
    input logic        mem_write,
    input logic [12:0] mem_addr,
    input logic [31:0] mem_wdata
);

    logic [10:0] offset;
    logic        slip_up;
    logic        slip_down;

    timing_loop u_loop (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .sample (sample), .offset (offset),
        .frame_start (frame_start), .abort (abort), .acq_start (acq_start), .acq_symbols (acq_symbols),
        .loop_enable (loop_enable), .kp (kp), .ki (ki), .track_bin (track_bin), .plus_mask (plus_mask),
        .track (track), .track_end (track_end), .adc_phase (), .slip_up (slip_up), .slip_down (slip_down),
        .acquired (), .tracked_bin (), .offset_next ()
    );

    profile_accumulator u_acc (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode), .sample (sample),
        .frame_start (frame_start), .abort (abort), .acc_start (acc_start), .acc_coarse (acc_coarse),
        .acc_symbols (acc_symbols), .slip_up (slip_up), .slip_down (slip_down), .acc_busy (), .acc_done (),
        .offset (offset), .col_req (col_req), .col_bank (col_bank), .col_addr (col_addr), .col_data (),
        .mem_req (mem_req), .mem_write (mem_write), .mem_addr (mem_addr), .mem_wdata (mem_wdata),
        .mem_rdata (), .mem_ack ()
    );

    // Reset in the first cycle, every other input free
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // Both free counts agree, a slip comes only in cycle 254, when the
    // boundary is ahead, so neither slip ever waits
    always_comb begin
        assert (u_acc.cycle_q == u_loop.cycle_q);
        assert (!u_loop.due_q || u_loop.cycle_q == 8'd252);
        assert (!u_loop.step1_q || u_loop.cycle_q == 8'd253);
        assert (!(slip_up || slip_down) || u_loop.cycle_q == 8'd254);
        assert (!u_acc.pending_down_q);
        assert (!u_acc.pending_up_q);
    end

endmodule
