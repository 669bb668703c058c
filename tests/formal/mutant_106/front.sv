// Mutant 106, front part: u_cfr0 beside a copy of its front end fed the mutant's sample
module mutant_106_front (
    input logic             clk,
    input logic             rst,
    input logic             bypass,
    input logic [31*32-1:0] pulse_taps,
    input logic             in_first,
    input logic             in_valid,
    input logic [31:0]      in_data,
    input logic             bus_request,
    input logic             bus_write,
    input logic [3:0]       bus_address,
    input logic [31:0]      bus_write_data
);

    cfr_stage u_cfr0 (
        .clk, .rst, .bypass, .pulse_taps, .in_first, .in_valid, .in_data, .out_first(), .out_valid(), .out_data(),
        .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data(), .bus_error()
    );

    logic [31:0] square_data;
    logic [31:0] split_data;

    logic sample_cycle;

    // The bad case shows the copy the sample in the second cycle of a slot, so it must fail.
`ifdef BAD
    assign sample_cycle = u_cfr0.first_delay[1];
`else
    assign sample_cycle = in_first;
`endif

    always_ff @(posedge clk) begin
        square_data <= sample_cycle ? in_data : 32'd0;
        split_data <= sample_cycle ? in_data : 32'd0;
    end

    logic [31:0]        power;
    logic               peak;
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;

    cfr_peak_detector u_mutant_detector (
        .clk, .rst, .in_first, .marker(u_cfr0.first_delay[3]), .square_data, .split_data,
        .slot_bypass(u_cfr0.slot_bypass), .threshold_sq(u_cfr0.threshold_sq), .power, .peak
    );

    cfr_peak_scaler u_mutant_scaler (
        .clk, .rst, .in_first, .data_marker(u_cfr0.first_delay[4]), .power, .threshold(u_cfr0.threshold),
        .slot_data(u_cfr0.slot_data), .error_i, .error_q
    );

    // Each pipeline register agrees when it holds a value that began in the
    // first cycle of a slot, k cycles ago for aligned[k].
    logic [10:1] aligned;

    assign aligned = u_cfr0.first_delay[10:1];

    `define DETECTOR(name) (u_cfr0.u_detector.name == u_mutant_detector.name)
    `define SCALER(name) (u_cfr0.u_scaler.name == u_mutant_scaler.name)

    logic same;

    always_comb begin
        same = (!aligned[1] || square_data == u_cfr0.square_data && split_data == u_cfr0.split_data)
            && `DETECTOR(threshold_strobe_low) && `DETECTOR(threshold_strobe_high) && `DETECTOR(strobe_low)
            && `DETECTOR(strobe_high) && `DETECTOR(strobe_decide) && `DETECTOR(threshold_held)
            && `DETECTOR(power_previous) && `DETECTOR(candidate)
            && (!aligned[2] || `DETECTOR(partials_i) && `DETECTOR(partials_q))
            && (!aligned[3] || `DETECTOR(square_i) && `DETECTOR(square_q))
            && (!aligned[4] || `DETECTOR(power))
            && peak == u_cfr0.peak
            && `SCALER(threshold_strobe) && `SCALER(data_strobe_low) && `SCALER(data_strobe_high)
            && `SCALER(threshold_held) && `SCALER(held_i) && `SCALER(held_q)
            && (!aligned[5] || `SCALER(shift) && `SCALER(index_low) && `SCALER(index_high))
            && (!aligned[6] || `SCALER(rsqrt) && `SCALER(threshold_shifted) && `SCALER(threshold_overflow))
            && (!aligned[7] || `SCALER(partials_ratio) && `SCALER(ratio_overflow))
            && (!aligned[8] || `SCALER(gain_i) && `SCALER(gain_q) && `SCALER(zero[0]))
            && (!aligned[9] || `SCALER(zero[1]) && `SCALER(partials_i) && `SCALER(partials_q))
            && (!aligned[10] || `SCALER(zero_i) && `SCALER(zero_q) && `SCALER(error_raw_i) && `SCALER(error_raw_q)
                && {error_i, error_q} == {u_cfr0.error_i, u_cfr0.error_q});
    end

    always_comb assert (same);

endmodule
