// Mutant 91, stream part: slot markers at u_cfr1's subtractor from the ports
module mutant_91_stream (
    input logic        clk,
    input logic        rst,
    input logic        tx_in_tvalid,
    input logic [31:0] tx_in_tdata,
    input logic        fb_in_tvalid,
    input logic [31:0] fb_in_tdata,
    input logic        relock
);

    logic x0_first;
    logic x1_first;

    input_stage u_input (
        .clk, .rst, .tx_in_tvalid, .tx_in_tdata, .fb_in_tvalid, .fb_in_tdata, .relock,
        .x_first(x0_first), .x_valid(), .x_data(), .fb_valid(), .fb_data(), .phase_locked(),
        .phase_error_event()
    );

    // Only the marker delay of the stages is in the property's cone.
    cfr_stage u_cfr0 (
        .clk, .rst, .bypass(1'b0), .pulse_taps('0), .in_first(x0_first), .in_valid(1'b0), .in_data('0),
        .out_first(x1_first), .out_valid(), .out_data(), .bus_request(1'b0), .bus_write(1'b0),
        .bus_address('0), .bus_write_data('0), .bus_read_data(), .bus_error()
    );

    cfr_stage u_cfr1 (
        .clk, .rst, .bypass(1'b0), .pulse_taps('0), .in_first(x1_first), .in_valid(1'b0), .in_data('0),
        .out_first(), .out_valid(), .out_data(), .bus_request(1'b0), .bus_write(1'b0),
        .bus_address('0), .bus_write_data('0), .bus_read_data(), .bus_error()
    );

    // The bad case also counts slots of the normal four cycles, so it must fail.
`ifdef BAD
    localparam int LONGEST = 4;
`else
    localparam int LONGEST = 3;
`endif

    logic [2*LONGEST+1:1] history = '0;
    logic                 pair;

    always_ff @(posedge clk) begin
        history <= {history[2*LONGEST:1], u_cfr1.first_delay[78]};
    end

    short_slots #(.LONGEST(LONGEST)) u_check (.marks({history, u_cfr1.first_delay[78]}), .pair);

    always_comb assert (!pair);

endmodule
