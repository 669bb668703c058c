// Peak scaler. For every sample it forms the peak error c = x * (1 - T/|x|),
// with 1/|x| read from a normalized reciprocal-square-root table and no
// refinement, so a peak never waits for a shared multiplier. The threshold is
// shifted by the normalization before the product, so no shifter follows it.
module cfr_peak_scaler (
    input  logic               clk,
    input  logic               rst,
    input  logic               power_load,
    input  logic               in_first,
    input  logic               data_marker,
    input  logic [31:0]        power,
    input  logic [15:0]        threshold,
    input  logic [31:0]        slot_data,
    output logic signed [15:0] error_i,
    output logic signed [15:0] error_q
);

    // strobes: threshold in cycle 1, sample in cycle 5
    logic threshold_strobe;
    logic data_strobe_low;
    logic data_strobe_high;

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            threshold_strobe <= 1'b0;
            data_strobe_low <= 1'b0;
            data_strobe_high <= 1'b0;
        end else begin
            threshold_strobe <= in_first;
            data_strobe_low <= data_marker;
            data_strobe_high <= data_marker;
        end
    end

    logic [15:0] threshold_held;

    always_ff @(posedge clk) begin
        if (threshold_strobe) begin
            threshold_held <= threshold;
        end
    end

    // cycle 4: normalize by an even shift, index once per table byte
    logic [3:0]  shift_next;
    logic [31:0] normalized;
    logic [3:0]  shift;
    logic [7:0]  index_low;
    logic [7:0]  index_high;

    always_comb begin
        shift_next = 4'd15;
        for (int pair = 0; pair < 16; pair++) begin
            if (power[2*pair +: 2] != 2'b00) begin
                shift_next = 4'(15 - pair);
            end
        end
    end

    assign normalized = power << {shift_next, 1'b0};

    // stage loads, as in the detector
    logic index_load;
    logic table_load;
    logic ratio_load;
    logic gain_load;
    logic scale_load;
    logic error_load;

    always_ff @(posedge clk) begin
        index_load <= rst || power_load;
        table_load <= rst || index_load || threshold_strobe;
        ratio_load <= rst || table_load;
        gain_load <= rst || ratio_load;
        scale_load <= rst || gain_load || data_strobe_low || data_strobe_high;
        error_load <= rst || scale_load;
    end

    always_ff @(posedge clk) begin
        if (index_load) begin
            shift <= shift_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (index_load) begin
            index_low <= normalized[31:24];
            index_high <= normalized[31:24];
        end
    end

    // cycle 5: table and shifted threshold
    logic [15:0] rsqrt_value;
    logic [31:0] threshold_wide;
    logic [15:0] rsqrt;
    logic [15:0] threshold_shifted;
    logic        threshold_overflow;

    cfr_rsqrt_table u_table (
        .index_low  (index_low),
        .index_high (index_high),
        .value      (rsqrt_value)
    );

    assign threshold_wide = {16'd0, threshold_held} << shift;

    always_ff @(posedge clk) begin
        if (table_load) begin
            rsqrt <= rsqrt_value;
            threshold_shifted <= threshold_wide[15:0];
            threshold_overflow <= threshold_wide[31:16] != 16'd0;
        end
    end

    // cycle 6: partial products of T * R
    logic [3:0][21:0] partials_ratio;
    logic             ratio_overflow;

    cfr_multiplier u_ratio (
        .clk      (clk),
        .enable   (ratio_load),
        .a        ({1'b0, threshold_shifted}),
        .b        ({1'b0, rsqrt}),
        .partials (partials_ratio)
    );

    always_ff @(posedge clk) begin
        ratio_overflow <= threshold_overflow;
    end

    // cycle 7: g = 1 - T/|x| rounded, one copy per multiplier. The clamp at 0
    // is applied to the peak error in cycle 10, where there is time for it.
    logic signed [34:0] gain_sum;
    logic [15:0]        gain_i;
    logic [15:0]        gain_q;
    logic [1:0]         zero;
    logic               zero_i;
    logic               zero_q;

    assign gain_sum = 35'sd1073758208 - 35'($signed(partials_ratio[0])) - (35'($signed(partials_ratio[1])) <<< 4) - (35'($signed(partials_ratio[2])) <<< 8) - (35'($signed(partials_ratio[3])) <<< 12);

    (* keep *)
    always_ff @(posedge clk) begin
        if (gain_load) begin
            gain_i <= gain_sum[30:15];
            gain_q <= gain_sum[30:15];
        end
    end

    always_ff @(posedge clk) begin
        zero <= {zero[0], ratio_overflow | gain_sum[34]};
    end

    (* keep *)
    always_ff @(posedge clk) begin
        zero_i <= zero[1];
        zero_q <= zero[1];
    end

    // sample, held from cycle 6
    logic [15:0] held_i;
    logic [15:0] held_q;

    always_ff @(posedge clk) begin
        if (data_strobe_low) begin
            held_i <= slot_data[15:0];
        end
        if (data_strobe_high) begin
            held_q <= slot_data[31:16];
        end
    end

    // cycle 8: partial products of x * g
    logic [3:0][21:0] partials_i;
    logic [3:0][21:0] partials_q;

    cfr_multiplier u_scale_i (
        .clk      (clk),
        .enable   (scale_load),
        .a        (17'($signed(held_i))),
        .b        ({1'b0, gain_i}),
        .partials (partials_i)
    );

    cfr_multiplier u_scale_q (
        .clk      (clk),
        .enable   (scale_load),
        .a        (17'($signed(held_q))),
        .b        ({1'b0, gain_q}),
        .partials (partials_q)
    );

    // cycle 9: round by 15 bits; g is at most 1.0, so c never overflows
    logic signed [33:0] error_sum_i;
    logic signed [33:0] error_sum_q;
    logic signed [15:0] error_raw_i;
    logic signed [15:0] error_raw_q;

    assign error_sum_i = 34'($signed(partials_i[0])) + (34'($signed(partials_i[1])) <<< 4) + (34'($signed(partials_i[2])) <<< 8) + (34'($signed(partials_i[3])) <<< 12) + 34'sd16384;
    assign error_sum_q = 34'($signed(partials_q[0])) + (34'($signed(partials_q[1])) <<< 4) + (34'($signed(partials_q[2])) <<< 8) + (34'($signed(partials_q[3])) <<< 12) + 34'sd16384;

    always_ff @(posedge clk) begin
        if (error_load) begin
            error_raw_i <= error_sum_i[30:15];
            error_raw_q <= error_sum_q[30:15];
        end
    end

    // cycle 10: the clamp
    assign error_i = zero_i ? 16'sd0 : error_raw_i;
    assign error_q = zero_q ? 16'sd0 : error_raw_q;

endmodule
