// Mutant 106, loads part: when the pulse generators load the peak error
module mutant_106_loads (
    input logic             clk,
    input logic             rst,
    input logic             tx_in_tvalid,
    input logic [31:0]      tx_in_tdata,
    input logic             fb_in_tvalid,
    input logic [31:0]      fb_in_tdata,
    input logic             relock,
    input logic             bypass,
    input logic [31*32-1:0] pulse_taps,
    input logic             bus_request,
    input logic             bus_write,
    input logic [3:0]       bus_address,
    input logic [31:0]      bus_write_data
);

    logic        x_first;
    logic        x_valid;
    logic [31:0] x_data;

    input_stage u_input (
        .clk, .rst, .tx_in_tvalid, .tx_in_tdata, .fb_in_tvalid, .fb_in_tdata, .relock,
        .x_first, .x_valid, .x_data, .fb_valid(), .fb_data(), .phase_locked(), .phase_error_event()
    );

    cfr_stage u_cfr0 (
        .clk, .rst, .bypass, .pulse_taps, .in_first(x_first), .in_valid(x_valid), .in_data(x_data),
        .out_first(), .out_valid(), .out_data(), .bus_request, .bus_write, .bus_address, .bus_write_data,
        .bus_read_data(), .bus_error()
    );

    logic [10:1] aligned;

    assign aligned = u_cfr0.first_delay[10:1];

    // the slot of the held candidate began j cycles ago, 4 cycles after its own
    logic [3:0] candidate_slot;

    always_comb begin
        for (int j = 1; j <= 4; j++) begin
            candidate_slot[j-1] = aligned[j] && aligned[j+4]
                && (aligned & ((10'd1 << (j + 3)) - (10'd1 << j))) == 10'd0;
        end
    end

    logic [3:0] granted;
    logic [3:0] loads;

    for (genvar k = 0; k < 4; k++) begin : g_generator
        assign granted[k] = u_cfr0.gen_generator[k].u_generator.granted;
        assign loads[k] = u_cfr0.gen_generator[k].u_generator.start_error_low
            || u_cfr0.gen_generator[k].u_generator.start_error_high
            || u_cfr0.gen_generator[k].u_generator.start_operand;
    end

    // The bad case claims the loads one cycle early, so it must fail.
`ifdef BAD
    localparam int LOAD_CYCLE = 9;
`else
    localparam int LOAD_CYCLE = 10;
`endif

    logic timing;

    always_comb begin
        timing = (!x_first || x_data == 32'd0 || x_valid && u_input.phase == 2'd1)
            && (!aligned[1] || u_cfr0.square_data == 32'd0 || x_valid && u_input.phase == 2'd2)
            && (!aligned[2] || u_cfr0.u_detector.partials_i == '0 && u_cfr0.u_detector.partials_q == '0
                || x_valid && u_input.phase == 2'd3)
            && (!aligned[3] || u_cfr0.u_detector.square_i == '0 && u_cfr0.u_detector.square_q == '0
                || x_valid && u_input.phase == 2'd0)
            && (!aligned[4] || u_cfr0.u_detector.power == '0 || x_first && aligned[3:1] == 3'd0)
            && (!u_cfr0.u_detector.candidate || |candidate_slot)
            && (!u_cfr0.peak || aligned[8])
            && (granted == 4'd0 || aligned[9])
            && (loads == 4'd0 || aligned[LOAD_CYCLE]);
    end

    always_comb assert (timing);

endmodule
