// ============================================================================
// timing_loop_tb.sv
// Unit testbench of the fine search and timing loop
// ============================================================================

`timescale 1ns/1ps

module timing_loop_tb;

    localparam realtime HALF_PERIOD = 4.167;
    localparam int      SYMBOL      = 256;
    localparam int      BINS        = 2048;
    localparam int      CYCLE_LIMIT = 200000;
    localparam int      FRAME_LEAD  = 300;

    // Cycles from acquisition start
    localparam int SEARCH_LAST  = 763;
    localparam int TRACK_FIRST  = 1020;

    // Stimulus segments, by cycle from acquisition start
    localparam int BEFORE   = 0;
    localparam int WINDOW0  = 1;
    localparam int WINDOW1  = 2;
    localparam int WINDOW2  = 3;
    localparam int WINDOW3  = 4;
    localparam int TRACKING = 5;
    localparam int TURNED   = 6;
    localparam int SEGMENTS = 7;

    localparam int SEARCH_WINDOWS = (1 << WINDOW0) | (1 << WINDOW1) | (1 << WINDOW2);
    localparam int ALL_SEGMENTS   = (1 << SEGMENTS) - 1;

    localparam logic [63:0] MASK_SPARSE = 64'h8421_0842_1084_2109;
    localparam logic [63:0] MASK_HALF   = 64'h9C3A_65E1_4B87_D2F0;
    localparam logic [63:0] MASK_FULL   = 64'hFFFF_FFFF_FFFF_FFFF;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [47:0] sample = '0;
    logic [10:0] offset = '0;
    logic        frame_start = 1'b0;
    logic        abort = 1'b0;
    logic        acq_start = 1'b0;
    logic [10:0] acq_symbols = 11'd1;
    logic        loop_enable = 1'b0;
    logic [3:0]  kp = 4'd2;
    logic [3:0]  ki = 4'd9;
    logic [10:0] track_bin = '0;
    logic [63:0] plus_mask = '0;
    logic [4:0]  adc_phase;
    logic        slip_up;
    logic        slip_down;

    timing_loop dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample      (sample),
        .offset      (offset),
        .frame_start (frame_start),
        .abort       (abort),
        .acq_start   (acq_start),
        .acq_symbols (acq_symbols),
        .loop_enable (loop_enable),
        .kp          (kp),
        .ki          (ki),
        .track_bin   (track_bin),
        .plus_mask   (plus_mask),
        .adc_phase   (adc_phase),
        .slip_up     (slip_up),
        .slip_down   (slip_down)
    );

    // With no loop update the tracked bin reaches no port, so the register
    // that holds it is read inside the loop.
    wire [10:0] tracked_bin = dut.track_bin_q;

    always #(HALF_PERIOD) clk = ~clk;

    // ------------------------------------------------------------------------
    // Frame settings and stimulus
    // ------------------------------------------------------------------------

    string       frame_name;
    int          t0;
    int          symbols;
    bit          loop_on;
    int          gain_p;
    int          gain_i;
    logic [63:0] plus;
    int          word_lead;
    int          noise;
    int          planned_pick;

    // A feature sets one bin in the given segments, either as given or
    // moved to one +1 chip (by rank), to every +1 chip or to every chip
    localparam int ALL_CHIPS  = -3;
    localparam int AS_GIVEN   = -2;
    localparam int EVERY_CHIP = -1;

    typedef struct {
        int segments;
        int bin;
        int value;
        int rank;
    } feature_t;

    feature_t     features [$];
    int           turn_window;
    byte unsigned energy [SEGMENTS][BINS];

    int unsigned noise_state = 32'h1234_5678;
    bit          tracing     = $test$plusargs("trace");

    function automatic int wrap(input int value);
        return ((value % BINS) + BINS) % BINS;
    endfunction

    function automatic int segment_of(input int relative);
        if (relative < 0)           return BEFORE;
        if (relative < 252)         return WINDOW0;
        if (relative < 508)         return WINDOW1;
        if (relative <= SEARCH_LAST) return WINDOW2;
        if (relative < TRACK_FIRST) return WINDOW3;
        if (relative < SYMBOL * turn_window - 4) return TRACKING;
        return TURNED;
    endfunction

    function automatic void clear_frame(input string name);
        frame_name   = name;
        symbols      = 6;
        loop_on      = 1'b1;
        gain_p       = 0;
        gain_i       = 9;
        plus         = MASK_SPARSE;
        word_lead    = 1;
        noise        = 0;
        planned_pick = 0;
        turn_window  = 1 << 20;
        features.delete();
    endfunction

    function automatic void put(input int segments, input int bin, input int value);
        features.push_back('{segments, bin, value, AS_GIVEN});
    endfunction

    function automatic void put_chip(input int segments, input int rank, input int bin, input int value);
        features.push_back('{segments, bin, value, rank});
    endfunction

    function automatic void put_chips(input int segments, input int bin, input int value);
        features.push_back('{segments, bin, value, EVERY_CHIP});
    endfunction

    function automatic int plus_chip(input int rank);
        int found = 0;
        for (int chip = 0; chip < 64; chip++) begin
            if (plus[chip]) begin
                if (found == rank) return chip;
                found++;
            end
        end
        return -1;
    endfunction

    function automatic void draw_energy();
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            for (int bin = 0; bin < BINS; bin++) begin
                energy[segment][bin] = 8'd0;
            end
        end
        foreach (features[index]) begin
            feature_t feature = features[index];
            int       ranked  = plus_chip(feature.rank);
            // One loop over chip and segment, which the compiler keeps rolled
            for (int step = 0; step < 64 * SEGMENTS; step++) begin
                int chip    = step / SEGMENTS;
                int segment = step % SEGMENTS;
                bit placed  = (feature.rank == AS_GIVEN) ? (chip == 0)
                            : (feature.rank == EVERY_CHIP) ? plus[chip]
                            : (feature.rank == ALL_CHIPS) ? 1'b1
                            : (chip == ranked);
                int bin     = (feature.rank == AS_GIVEN) ? feature.bin : feature.bin + 32 * chip;
                if (placed && feature.segments[segment]) energy[segment][wrap(bin)] = 8'(feature.value);
            end
        end
    endfunction

    // Tracking pulse that tells t0 - 2, t0 + 1 and t0 + 4 apart. Late bin
    // t + 2 at 60 and early bin t - 3 at 20 on four +1 chips move the phase
    // by +2 at the right bin, and by 0, +1 or a negative step at the others.
    function automatic void put_marker(input int tracked);
        for (int rank = 0; rank < 4; rank++) begin
            put_chip(1 << TRACKING, rank, tracked + 2, 60);
            put_chip(1 << TRACKING, rank, tracked - 3, 20);
        end
    endfunction

    function automatic int sample_value(input int relative, input int bin);
        int value = int'(energy[segment_of(relative)][bin]);
        if (noise > 0) begin
            noise_state ^= noise_state << 13;
            noise_state ^= noise_state >> 17;
            noise_state ^= noise_state << 5;
            value += int'(noise_state % (noise + 1));
        end
        return (value > 63) ? 63 : value;
    endfunction

    // ------------------------------------------------------------------------
    // Expected behaviour
    // ------------------------------------------------------------------------

    int     now;
    int     acquisition;
    int     frame_begin;
    int     checking_from;
    int     offset_now;
    int     pending_slip;
    int     pending_cycle;
    longint group_sum [3];
    int     pick;
    int     tracked_expected;
    longint early_sum;
    longint late_sum;
    longint integral;
    longint accumulator;
    int     phase_expected;
    int     phase_next;
    int     update_cycle;
    int     slip_expected;
    int     frame_updates;
    int     frame_slips_up;
    int     frame_slips_down;
    int     slips_up_total;
    int     slips_down_total;
    int     picks_seen [3];

    string failure   = "";
    bit    completed = 1'b0;

    function automatic string signed_text(input int value);
        return $sformatf("%s%0d", (value < 0) ? "-" : "+", (value < 0) ? -value : value);
    endfunction

    function automatic void fail(input string reason);
        if (failure == "") begin
            failure = $sformatf("frame %s, cycle A%s: %s", frame_name, signed_text(now - acquisition), reason);
        end
        $finish;
    endfunction

    function automatic longint saturate24(input longint value);
        if (value > 64'sd8388607)  return 64'sd8388607;
        if (value < -64'sd8388608) return -64'sd8388608;
        return value;
    endfunction

    function automatic bit on_plus_chip(input int distance);
        return (distance % 32 == 0) && plus[distance / 32];
    endfunction

    // Group sums over windows 0 to 2
    function automatic void add_search(input int bin, input int value);
        for (int group = 0; group < 3; group++) begin
            for (int k = -1; k <= 1; k++) begin
                if (on_plus_chip(wrap(bin - t0 - (3 * group - 2) - k))) begin
                    group_sum[group] += longint'(value);
                end
            end
        end
    endfunction

    // Early and late sums from window 4 on
    function automatic void add_track(input int bin, input int value);
        for (int d = 1; d <= 3; d++) begin
            if (on_plus_chip(wrap(bin - tracked_expected + d))) early_sum += longint'(value);
            if (on_plus_chip(wrap(bin - tracked_expected - d))) late_sum += longint'(value);
        end
    endfunction

    // Group -2 wins when it beats +1 and at least ties +4, group +4 when it
    // beats both, and +1 otherwise.
    function automatic int choose(input longint lower, input longint middle, input longint upper);
        if (lower > middle || upper > middle) begin
            return (lower >= upper) ? -2 : 4;
        end
        return 1;
    endfunction

    function automatic void update_loop();
        longint error;
        longint move;
        int     phase_sum;

        error       = late_sum - early_sum;
        integral    = saturate24(integral + error);
        accumulator = saturate24(accumulator + (error >>> gain_p) + (integral >>> gain_i));
        move        = accumulator >>> 6;
        if (move > 4)  move = 4;
        if (move < -4) move = -4;
        accumulator = accumulator - 64 * move;
        phase_sum   = phase_expected + int'(move);

        phase_next    = wrap(phase_sum) % 32;
        if (tracing) begin
            $display("%s update A%s: early %0d late %0d integ %0d acc %0d move %0d phase %0d",
                     frame_name, signed_text(now - acquisition), early_sum, late_sum, integral, accumulator,
                     move, phase_next);
        end
        update_cycle  = now + 3;
        slip_expected = (phase_sum > 31) ? -1 : (phase_sum < 0) ? 1 : 0;
        frame_updates++;
    endfunction

    // ------------------------------------------------------------------------
    // One clock cycle
    // ------------------------------------------------------------------------

    // Called at the falling edge, so that the inputs of the cycle settle
    // before its closing edge and the outputs registered at its opening
    // edge are read
    function automatic void next_cycle();
        int relative;
        int window;

        now++;
        relative = now - acquisition;

        frame_start = (now == frame_begin);
        acq_start   = (relative == 0);
        if (relative == -word_lead) track_bin = 11'(t0);

        // Offset of the accumulator, moved at the first symbol start at
        // least two cycles after a slip pulse
        if (now == frame_begin + 1) begin
            offset_now   = 0;
            pending_slip = 0;
        end else if (pending_slip != 0 && now % SYMBOL == 0 && now - pending_cycle >= 2) begin
            offset_now   = wrap(offset_now + pending_slip);
            pending_slip = 0;
        end
        offset = 11'(offset_now);

        // Samples and their sums
        if (relative == 0) group_sum = '{0, 0, 0};
        if (relative == 1) tracked_expected = wrap(t0 + 1);
        window = (relative + 4) / SYMBOL;
        if (relative >= TRACK_FIRST && (relative + 4) % SYMBOL == 0) begin
            early_sum = 0;
            late_sum  = 0;
        end
        for (int s = 0; s < 8; s++) begin
            int bin   = wrap(8 * now + s + offset_now);
            int value = sample_value(relative, bin);
            sample[6*s +: 6] = 6'(value);
            if (relative >= 0 && relative <= SEARCH_LAST) add_search(bin, value);
            if (relative >= TRACK_FIRST) add_track(bin, value);
        end

        // Fine search, decided after window 2 of an acquisition that reaches
        // window 3
        if (relative == SEARCH_LAST && symbols >= 3) begin
            pick = choose(group_sum[0], group_sum[1], group_sum[2]);
            if (planned_pick != 0 && pick != planned_pick) begin
                fail($sformatf("pattern gives group %s, planned %s", signed_text(pick),
                               signed_text(planned_pick)));
            end
            picks_seen[(pick + 2) / 3]++;
        end
        if (relative == SEARCH_LAST + 2 && symbols >= 3) begin
            tracked_expected = wrap(t0 + pick);
        end

        // Loop update after windows 4 to N - 2
        if (relative >= TRACK_FIRST && (relative - 251) % SYMBOL == 0
                && window >= 4 && window <= symbols - 2 && loop_on) begin
            update_loop();
        end
        if (now == update_cycle) phase_expected = phase_next;
        if (now == frame_begin) begin
            phase_expected = 0;
            integral       = 0;
            accumulator    = 0;
        end

        // Ports and the tracked bin
        if (now > frame_begin + 2 && adc_phase != 5'(phase_expected)) begin
            fail($sformatf("adc_phase %0d, expected %0d", adc_phase, phase_expected));
        end
        if (slip_up != (now == update_cycle && slip_expected == 1)) begin
            fail($sformatf("slip_up %0b, expected %0b", slip_up, !slip_up));
        end
        if (slip_down != (now == update_cycle && slip_expected == -1)) begin
            fail($sformatf("slip_down %0b, expected %0b", slip_down, !slip_down));
        end
        if (now >= checking_from && tracked_bin != 11'(tracked_expected)) begin
            fail($sformatf("tracked bin %0d, expected %0d", tracked_bin, tracked_expected));
        end

        // Slips seen by the accumulator
        if (slip_up || slip_down) begin
            pending_slip  = slip_up ? 1 : -1;
            pending_cycle = now;
            if (slip_up) frame_slips_up++;
            else frame_slips_down++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // One frame
    // ------------------------------------------------------------------------

    function automatic void show_row(input string name, input string first_bin, input string lower,
                                     input string middle, input string upper, input string chosen,
                                     input string length, input string updates, input string ups,
                                     input string downs);
        $display("%-18s %5s %7s %7s %7s %5s %3s %8s %8s %s", name, first_bin, lower, middle, upper,
                 chosen, length, updates, ups, downs);
    endfunction

    function automatic void start_frame();
        acquisition = ((now + FRAME_LEAD) / SYMBOL + 1) * SYMBOL;
        frame_begin = acquisition - FRAME_LEAD + 20;
        update_cycle     = -1;
        frame_updates    = 0;
        frame_slips_up   = 0;
        frame_slips_down = 0;

        draw_energy();
        acq_symbols = 11'(symbols);
        loop_enable = loop_on;
        kp          = 4'(gain_p);
        ki          = 4'(gain_i);
        plus_mask   = plus;

        if (checking_from > acquisition) checking_from = acquisition;
    endfunction

    function automatic void end_frame();
        slips_up_total   += frame_slips_up;
        slips_down_total += frame_slips_down;
        if (failure == "") begin
            show_row(frame_name, $sformatf("%0d", t0), $sformatf("%0d", group_sum[0]),
                     $sformatf("%0d", group_sum[1]), $sformatf("%0d", group_sum[2]),
                     (symbols >= 3) ? signed_text(pick) : "none", $sformatf("%0d", symbols),
                     $sformatf("%0d", frame_updates), $sformatf("%0d", frame_slips_up),
                     $sformatf("%0d", frame_slips_down));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    // Flat sums keep the middle group
    function automatic void plan_flat();
        clear_frame("flat_sums");
        t0           = 700;
        symbols      = 8;
        word_lead    = 150;
        planned_pick = 1;
        put_marker(t0 + 1);
    endfunction

    // One group alone, with t0 at the chip wrap and at the bin wrap
    function automatic void plan_single(input string name, input int centre, input int first_bin);
        clear_frame(name);
        t0           = first_bin;
        planned_pick = centre;
        for (int k = -1; k <= 1; k++) begin
            put_chips(SEARCH_WINDOWS, t0 + centre + k, 30);
        end
        put_marker(t0 + centre);
    endfunction

    // Three groups of set weights, each on one bin of its own chip, spread
    // over windows 0 to 2. With the weights on an outer bin of each group
    // (side -1 or +1), the bins just outside the groups carry full scale.
    function automatic void plan_weights(input string name, input int first_bin, input int lower,
                                         input int middle, input int upper, input int expected,
                                         input int side = 0);
        int weights [3] = '{lower, middle, upper};
        clear_frame(name);
        t0           = first_bin;
        planned_pick = expected;
        for (int group = 0; group < 3; group++) begin
            for (int window = 0; window < 3; window++) begin
                if (weights[group] > 0) begin
                    put_chip(1 << (WINDOW0 + window), group + 1, t0 + 3 * group - 2 + side,
                             weights[group] / 3 + ((window < weights[group] % 3) ? 1 : 0));
                end
            end
        end
        if (side != 0) begin
            put_chips(SEARCH_WINDOWS, t0 - 4, 63);
            put_chips(SEARCH_WINDOWS, t0 + 6, 63);
        end
        put_marker(t0 + expected);
    endfunction

    // Every bin at full scale, less a few units in one window
    function automatic void plan_full(input string name, input int lower_less, input int middle_less,
                                      input int expected);
        clear_frame(name);
        t0           = 1500;
        plus         = MASK_FULL;
        planned_pick = expected;
        for (int bin = 0; bin < BINS; bin++) put(SEARCH_WINDOWS, bin, 63);
        for (int unit = 0; unit < lower_less; unit++) put(1 << WINDOW0, t0 - 2 + 32 * (5 + unit), 62);
        for (int unit = 0; unit < middle_less; unit++) put(1 << WINDOW1, t0 + 1 + 32 * (9 + unit), 62);
        put_marker(t0 + expected);
    endfunction

    // Group +4 is strong before window 0 and in window 3, where it must not
    // count. The last chip's bins are sampled in cycles A - 3 and A + 765.
    function automatic void plan_window_edges();
        clear_frame("window_edges");
        t0           = 10;
        plus         = MASK_HALF | 64'h8000_0000_0000_0001;
        planned_pick = 1;
        for (int k = -1; k <= 1; k++) begin
            put_chips((1 << BEFORE) | (1 << WINDOW3), t0 + 4 + k, 63);
        end
        put_chip(1 << WINDOW1, 2, t0 + 1, 5);
        put_marker(t0 + 1);
    endfunction

    // The gates straddle the window boundary at cycle 252. The early bins of
    // chip 0 come in cycle 251 and the late ones in cycle 252, and the centre
    // and the bins just outside the gates carry full scale.
    function automatic void plan_window_boundary();
        clear_frame("window_boundary");
        t0           = 2015;
        symbols      = 8;
        planned_pick = 1;
        for (int d = 1; d <= 3; d++) begin
            put(1 << TRACKING, t0 + 1 - d, 30);
            put(1 << TRACKING, t0 + 1 + d, 63);
        end
        put(1 << TRACKING, t0 + 1 - 4, 63);
        put(1 << TRACKING, t0 + 1, 63);
        put(1 << TRACKING, t0 + 1 + 4, 63);
    endfunction

    // A slip takes effect at a symbol start, and the gates of the first two
    // cycles after it must already use the new offset. Chip 0 carries a
    // ramp over bins t - 3 to t + 3 (5 to 11), which cycles 0 and 1 of a
    // symbol hold, so that a gate one bin off changes the sums. The update
    // after window 4 moves -1 and slips +1, the next moves +1 and slips -1.
    function automatic void plan_slip_pair();
        int early_ramp  [3] = '{63, 40, 20};
        int late_ramp   [3] = '{10, 30, 50};
        int early_after [3] = '{63, 0, 0};
        int late_after  [3] = '{63, 52, 40};
        clear_frame("slip_pair");
        t0           = 7;
        symbols      = 12;
        turn_window  = 5;
        planned_pick = 1;
        put(1 << TRACKING, t0 + 1, 5);
        put(1 << TURNED, t0 + 1, 63);
        for (int d = 1; d <= 3; d++) begin
            put(1 << TRACKING, t0 + 1 - d, early_ramp[d - 1]);
            put(1 << TRACKING, t0 + 1 + d, late_ramp[d - 1]);
            put(1 << TURNED, t0 + 1 - d, early_after[d - 1]);
            put(1 << TURNED, t0 + 1 + d, late_after[d - 1]);
        end
    endfunction

    // A strong first window drives the move to its limit, and the
    // remainder left in acc then shows in the free moves of the weaker
    // windows after it (side +1 upwards, -1 downwards).
    function automatic void plan_limit(input string name, input int side);
        clear_frame(name);
        t0           = 600;
        symbols      = 10;
        turn_window  = 5;
        planned_pick = 1;
        for (int rank = 0; rank < 4; rank++) begin
            for (int d = 1; d <= 3; d++) put_chip(1 << TRACKING, rank, t0 + 1 + side * d, 63);
        end
        for (int d = 1; d <= 3; d++) put_chip(1 << TURNED, 0, t0 + 1 - side * d, 50);
    endfunction

    // The detection word is written in cycle A - 1, and only the samples of
    // cycle A carry energy. The former frame's t0 of 7 would place them in
    // group -2.
    function automatic void plan_word_before();
        clear_frame("late_word_before");
        t0           = 7;
        symbols      = 3;
        planned_pick = 1;
    endfunction

    function automatic void plan_late_word();
        clear_frame("late_word");
        t0           = 1;
        plus         = MASK_SPARSE;
        word_lead    = 1;
        planned_pick = 4;
        for (int bin = 1; bin <= 3; bin++) put(1 << WINDOW0, bin, 20);
        for (int bin = 4; bin <= 6; bin++) put(1 << WINDOW0, bin, 63);
        put_marker(t0 + 4);
    endfunction

    // Acquisitions of one and two symbols never end the search, however
    // strong an outer group is, also after the acquisition
    function automatic void plan_short(input string name, input int length, input int centre);
        clear_frame(name);
        t0      = 900;
        symbols = length;
        for (int k = -1; k <= 1; k++) begin
            put_chips(ALL_SEGMENTS & ~(1 << BEFORE), t0 + centre + k, 63);
        end
    endfunction

    // The search ends but no update follows, with three symbols and with
    // five, whose window 4 is the last symbol's
    function automatic void plan_no_update(input string name, input int length);
        clear_frame(name);
        t0           = 2040;
        symbols      = length;
        planned_pick = 4;
        for (int k = -1; k <= 1; k++) begin
            put_chips(SEARCH_WINDOWS, t0 + 4 + k, 40);
        end
        for (int d = 1; d <= 3; d++) put_chips(1 << TRACKING, t0 + 4 + d, 63);
    endfunction

    // Long tracking with the move at its limit and wraps of the phase. The
    // search runs with the loop disabled too.
    function automatic void plan_track(input string name, input int length, input int centre,
                                       input int side, input int first_bin, input bit enabled);
        clear_frame(name);
        t0           = first_bin;
        symbols      = length;
        loop_on      = enabled;
        plus         = MASK_HALF;
        word_lead    = 40;
        planned_pick = centre;
        for (int k = -1; k <= 1; k++) begin
            put_chip(SEARCH_WINDOWS, 5, t0 + centre + k, 12);
        end
        for (int d = 1; d <= 3; d++) begin
            for (int rank = 0; rank < 8; rank++) begin
                put_chip(1 << TRACKING, rank, t0 + centre + side * d, 40);
            end
        end
    endfunction

    // Noise on every sample, with a pulse on both sides of t0 + 4
    function automatic void plan_noise(input string name, input int length, input int kp_value,
                                       input int ki_value, input int first_bin);
        clear_frame(name);
        t0      = first_bin;
        symbols = length;
        gain_p  = kp_value;
        gain_i  = ki_value;
        plus    = MASK_HALF | 64'h1;
        noise   = 24;
        put_chip(ALL_SEGMENTS, ALL_CHIPS, t0 + 3, 30);
        put_chip(ALL_SEGMENTS, ALL_CHIPS, t0 + 5, 28);
    endfunction

    localparam int FRAMES = 34;

    function automatic void plan_frame(input int index);
        case (index)
            0:  plan_flat();
            1:  plan_single("lower_group", -2, 1200);
            2:  plan_single("upper_group", 4, 2046);
            3:  plan_single("middle_group", 1, 30);
            4:  plan_weights("lower_upper_tie", 300, 90, 60, 90, -2);
            5:  plan_weights("middle_upper_tie", 301, 60, 90, 90, 1);
            6:  plan_weights("middle_lower_tie", 302, 90, 90, 0, 1);
            7:  plan_weights("upper_by_one", 303, 40, 39, 41, 4);
            8:  plan_weights("lower_by_one", 304, 41, 40, 40, -2);
            9:  plan_weights("middle_by_one", 305, 40, 41, 40, 1);
            10: plan_weights("upper_high_edge", 306, 40, 39, 41, 4, 1);
            11: plan_weights("lower_high_edge", 307, 41, 39, 40, -2, 1);
            12: plan_weights("middle_high_edge", 308, 40, 41, 40, 1, 1);
            13: plan_weights("upper_low_edge", 309, 40, 39, 41, 4, -1);
            14: plan_weights("lower_low_edge", 310, 41, 39, 40, -2, -1);
            15: plan_weights("middle_low_edge", 311, 40, 41, 40, 1, -1);
            16: plan_full("full_scale_tie", 0, 1, -2);
            17: plan_full("full_scale_upper", 1, 2, 4);
            18: plan_window_edges();
            19: plan_word_before();
            20: plan_late_word();
            21: plan_short("one_symbol", 1, 4);
            22: plan_short("two_symbols", 2, -2);
            23: plan_no_update("three_symbols", 3);
            24: plan_no_update("five_symbols", 5);
            25: plan_window_boundary();
            26: plan_slip_pair();
            27: plan_limit("limit_up", 1);
            28: plan_limit("limit_down", -1);
            29: plan_track("track_late", 16, 1, 1, 520, 1'b1);
            30: plan_track("track_early", 12, -2, -1, 1000, 1'b1);
            31: plan_track("loop_disabled", 10, 4, 1, 1700, 1'b0);
            32: plan_noise("noise_default", 20, 2, 9, 2030);
            default: plan_noise("noise_strong", 14, 0, 4, 64);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int  frame_index = -1;
    int  bench_cycles = 0;
    bit  running = 1'b0;

    function automatic void end_bench();
        frame_name = "all";
        if (slips_up_total == 0 || slips_down_total == 0) begin
            fail($sformatf("slips up %0d, down %0d, both directions expected", slips_up_total,
                           slips_down_total));
        end
        if (picks_seen[0] == 0 || picks_seen[1] == 0 || picks_seen[2] == 0) begin
            fail("not every group was picked");
        end
        completed = 1'b1;
        running   = 1'b0;
        $finish;
    endfunction

    initial begin
        now           = -1;
        acquisition   = 1 << 30;
        frame_begin   = -100;
        checking_from = 1 << 30;
        update_cycle  = -1;
        clear_frame("reset");
        t0 = 0;
        repeat (4) @(posedge clk);
        #1;
        rst_n   = 1'b1;
        running = 1'b1;
        show_row("frame", "t0", "G(-2)", "G(+1)", "G(+4)", "pick", "N", "updates", "slip_up",
                 "slip_down");
    end

    always @(negedge clk) begin
        if (running && (frame_index < 0 || now - acquisition >= SYMBOL * symbols + 8)) begin
            if (frame_index >= 0) end_frame();
            frame_index++;
            if (frame_index == FRAMES) begin
                end_bench();
            end else begin
                plan_frame(frame_index);
                start_frame();
            end
        end
        if (running) next_cycle();
    end

    always @(posedge clk) begin
        bench_cycles++;
        if (bench_cycles > CYCLE_LIMIT) begin
            if (failure == "") failure = $sformatf("watchdog after %0d cycles", CYCLE_LIMIT);
            $finish;
        end
    end

    // The verdict comes last, after the simulator's own $finish line
    final begin
        if (failure != "") begin
            $display("BENCH FAIL: %s", failure);
        end else if (!completed) begin
            $display("BENCH FAIL: the bench stopped before its last frame");
        end else begin
            $display("BENCH PASS");
        end
    end

endmodule
