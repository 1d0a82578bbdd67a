// ============================================================================
// correlator_schedule.sv
// Columns, offsets and result counts of one set
// ============================================================================

module correlator_schedule #(
    parameter int LANES = 64
) (
    input  logic       detect,
    input  logic [6:0] set_index,
    output logic [4:0] column_a,
    output logic [5:0] offset_a,
    output logic [4:0] column_b,
    output logic [5:0] offset_b,
    output logic       load_b,
    output logic       rotate_b,
    output logic [5:0] count_low,
    output logic [5:0] count_high,
    output logic [5:0] count_b
);

    logic [3:0] unit;
    logic [8:0] column_product;
    logic [2:0] column_group;
    logic [6:0] column_step;

    assign unit = set_index[4:1];

    // Division by three for the detection sets below 24
    assign column_product = {2'b00, set_index} * 9'd11;
    assign column_group   = column_product[7:5];
    assign column_step    = set_index - 7'd3 * {4'b0000, column_group};

    always_comb begin
        column_a   = '0;
        offset_a   = '0;
        column_b   = '0;
        offset_b   = '0;
        load_b     = 1'b0;
        rotate_b   = 1'b0;
        count_low  = 6'd32;
        count_high = '0;
        count_b    = '0;

        if (LANES == 32) begin
            // Detection: eight lags a set, eight sets a column
            if (detect) begin
                column_a  = {set_index[5:3], 2'b00};
                offset_a  = {set_index[2:0], 3'b000};
                count_low = 6'd8;
            end else begin
                column_a = set_index[5:1];
                offset_a = {set_index[0], 5'b00000};
            end
        end else if (LANES == 64) begin
            // Detection: sixteen lags a set, four sets a column
            if (detect) begin
                column_a  = {set_index[4:2], 2'b00};
                offset_a  = {set_index[1:0], 4'b0000};
                count_low = 6'd16;
            end else begin
                column_a   = set_index[4:0];
                count_high = 6'd32;
            end
        end else begin
            // Detection: 24 lags a set, three sets a column, the last one
            // holding 16 new lags
            if (detect) begin
                column_a = {column_group, 2'b00};
                case (column_step[1:0])
                    2'd0:    offset_a = 6'd0;
                    2'd1:    offset_a = 6'd24;
                    default: offset_a = 6'd48;
                endcase
                count_low = (column_step[1:0] == 2'd2) ? 6'd16 : 6'd24;
            end else begin
                count_high = 6'd32;

                // Pairs of sets: buffer B takes the partner column of
                // buffer A from the same words, then turns it by half a
                // column while buffer A reads a column of the same parity
                // from the upper pairs. The last two sets run buffer A alone.
                if (set_index < 7'd20) begin
                    column_b = {unit, ~unit[0]};
                    count_b  = 6'd32;
                    if (set_index[0]) begin
                        column_a = 5'd20 + {1'b0, unit};
                        offset_b = 6'd32;
                        rotate_b = 1'b1;
                    end else begin
                        column_a = {unit, unit[0]};
                        load_b   = 1'b1;
                    end
                end else begin
                    column_a = set_index[4:0] + 5'd10;
                end
            end
        end
    end

endmodule
