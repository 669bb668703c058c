// Mutant 110, products and squares parts: u_cfr1's squares pipeline on samples held for their slot
module mutant_110_pipeline (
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

`ifndef PART
`define PART 1
`endif

    cfr_stage u_cfr1 (
        .clk, .rst, .bypass, .pulse_taps, .in_first, .in_valid, .in_data, .out_first(), .out_valid(), .out_data(),
        .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data(), .bus_error()
    );

    mutant_110_steady #(.PART(`PART)) u_steady (
        .clk, .rst, .in_first, .in_data, .first_delay(u_cfr1.first_delay[4:1]), .square_data(u_cfr1.square_data),
        .split_data(u_cfr1.split_data), .partials_i(u_cfr1.u_detector.partials_i),
        .partials_q(u_cfr1.u_detector.partials_q), .square_i(u_cfr1.u_detector.square_i),
        .square_q(u_cfr1.u_detector.square_q), .power(u_cfr1.u_detector.power),
        .power_previous(u_cfr1.u_detector.power_previous), .steady()
    );

endmodule
