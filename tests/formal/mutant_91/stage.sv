// Mutant 91, stage part: u_cfr1 beside the mutated subtractor
module mutant_91_stage (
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

    logic        out_first;
    logic        out_valid;
    logic [31:0] out_data;

    cfr_stage u_cfr1 (
        .clk, .rst, .bypass, .pulse_taps, .in_first, .in_valid, .in_data, .out_first, .out_valid, .out_data,
        .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data(), .bus_error()
    );

    logic        mutant_valid;
    logic [31:0] mutant_data;

    cfr_subtractor_mutant u_mutant_subtractor (
        .clk, .rst,
        .stage_marker(u_cfr1.first_delay[75]),
        .output_marker(u_cfr1.first_delay[77]),
        .parts(u_cfr1.parts),
        .delayed_data(u_cfr1.delayed_data),
        .delayed_valid_low(u_cfr1.delayed_valid_low),
        .delayed_valid_high(u_cfr1.delayed_valid_high),
        .delayed_bypass_low(u_cfr1.delayed_bypass_low),
        .delayed_bypass_high(u_cfr1.delayed_bypass_high),
        .out_valid(mutant_valid),
        .out_data(mutant_data)
    );

    // The held low half equals what the mutant loads except while a new
    // slot's correction or sample is on its way in.
    logic [15:0] low_next;

    assign low_next = u_cfr1.delayed_valid_low ? u_cfr1.u_subtractor.y_i : 16'd0;

    always_comb begin
        assert (out_valid == mutant_valid && out_data[31:16] == mutant_data[31:16]);
        assert (u_cfr1.first_delay[78] && !out_first || out_data[15:0] == mutant_data[15:0]);
        assert (u_cfr1.u_delay.read_strobe_low || u_cfr1.first_delay[78] || out_data[15:0] == low_next);
    end

endmodule
