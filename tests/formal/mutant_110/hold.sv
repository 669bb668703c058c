// Mutant 110, hold part: u_cfr0's output register from its own slot markers
module mutant_110_hold (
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
    logic [31:0] out_data;

    cfr_stage u_cfr0 (
        .clk, .rst, .bypass, .pulse_taps, .in_first, .in_valid, .in_data, .out_first, .out_valid(), .out_data,
        .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data(), .bus_error()
    );

    // The bad case checks a copy of the subtractor with output_strobe_high stuck at 1, so it must fail.
    logic [31:0] checked_data;

`ifdef BAD
    cfr_subtractor_mutant u_mutant_subtractor (
        .clk, .rst,
        .stage_marker(u_cfr0.first_delay[75]),
        .output_marker(u_cfr0.first_delay[77]),
        .parts(u_cfr0.parts),
        .delayed_data(u_cfr0.delayed_data),
        .delayed_valid_low(u_cfr0.delayed_valid_low),
        .delayed_valid_high(u_cfr0.delayed_valid_high),
        .delayed_bypass_low(u_cfr0.delayed_bypass_low),
        .delayed_bypass_high(u_cfr0.delayed_bypass_high),
        .out_valid(),
        .out_data(checked_data)
    );
`else
    assign checked_data = out_data;
`endif

    logic [31:0] data_before = '0;
    logic        reset_before = 1'b0;

    always_ff @(posedge clk) begin
        data_before <= checked_data;
        reset_before <= rst;
    end

    // cycles since the last reset, up to 5
    logic [2:0] settle = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            settle <= 3'd0;
        end else if (settle != 3'd5) begin
            settle <= settle + 3'd1;
        end
    end

    // The sample changes only into the first cycle of a slot, or to 0 after a reset, and no
    // slot begins in the five cycles after a reset.
    always_comb begin
        assert (reset_before ? checked_data == 32'd0 : out_first || checked_data == data_before);
        assert (settle == 3'd5 || !out_first);
    end

endmodule
