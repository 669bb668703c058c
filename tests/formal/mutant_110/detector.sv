// Mutant 110, detector part: u_cfr1's peak detector beside the mutant's, on samples held for their slot
module mutant_110_detector (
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

    cfr_stage u_cfr1 (
        .clk, .rst, .bypass, .pulse_taps, .in_first, .in_valid, .in_data, .out_first(), .out_valid(), .out_data(),
        .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data(), .bus_error()
    );

    logic peak;

    cfr_peak_detector_mutant u_mutant_detector (
        .clk, .rst, .in_first, .marker(u_cfr1.first_delay[3]), .square_data(u_cfr1.square_data),
        .split_data(u_cfr1.split_data), .slot_bypass(u_cfr1.slot_bypass), .threshold_sq(u_cfr1.threshold_sq),
        .power(), .peak
    );

    // the products and squares parts, taken as proved
    logic steady;

    mutant_110_steady #(.PART(3)) u_steady (
        .clk, .rst, .in_first, .in_data, .first_delay(u_cfr1.first_delay[4:1]), .square_data(u_cfr1.square_data),
        .split_data(u_cfr1.split_data), .partials_i(u_cfr1.u_detector.partials_i),
        .partials_q(u_cfr1.u_detector.partials_q), .square_i(u_cfr1.u_detector.square_i),
        .square_q(u_cfr1.u_detector.square_q), .power(u_cfr1.u_detector.power),
        .power_previous(u_cfr1.u_detector.power_previous), .steady
    );

    `define SAME(name) (u_cfr1.u_detector.name == u_mutant_detector.name)

    // The held power of the mutant is the power of the cycle before, which equals the
    // original's from the fifth cycle after a reset, when the pipeline holds the reset's 0.
    always_comb begin
        assert (`SAME(partials_i) && `SAME(partials_q) && `SAME(square_i) && `SAME(square_q) && `SAME(power)
            && `SAME(threshold_strobe_low) && `SAME(threshold_strobe_high) && `SAME(strobe_low)
            && `SAME(strobe_high) && `SAME(strobe_decide) && `SAME(threshold_held) && `SAME(power_previous[31:16]));
        assert (peak == u_cfr1.peak && `SAME(candidate));
        assert (!steady || `SAME(power_previous));
    end

endmodule
