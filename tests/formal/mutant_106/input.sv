// Mutant 106, input part: the input stage beside its mutant
module mutant_106_input (
    input logic        clk,
    input logic        rst,
    input logic        tx_in_tvalid,
    input logic [31:0] tx_in_tdata,
    input logic        fb_in_tvalid,
    input logic [31:0] fb_in_tdata,
    input logic        relock
);

    logic        x_first;
    logic        x_valid;
    logic [31:0] x_data;
    logic        fb_valid;
    logic [31:0] fb_data;
    logic        phase_locked;
    logic        phase_error_event;

    input_stage u_input (
        .clk, .rst, .tx_in_tvalid, .tx_in_tdata, .fb_in_tvalid, .fb_in_tdata, .relock,
        .x_first, .x_valid, .x_data, .fb_valid, .fb_data, .phase_locked, .phase_error_event
    );

    logic        mutant_first;
    logic        mutant_valid;
    logic [31:0] mutant_data;
    logic        mutant_fb_valid;
    logic [31:0] mutant_fb_data;
    logic        mutant_locked;
    logic        mutant_error;

    input_stage_mutant u_mutant_input (
        .clk, .rst, .tx_in_tvalid, .tx_in_tdata, .fb_in_tvalid, .fb_in_tdata, .relock,
        .x_first(mutant_first), .x_valid(mutant_valid), .x_data(mutant_data), .fb_valid(mutant_fb_valid),
        .fb_data(mutant_fb_data), .phase_locked(mutant_locked), .phase_error_event(mutant_error)
    );

    always_comb begin
        assert ({x_first, x_valid, fb_valid, fb_data, phase_locked, phase_error_event}
            == {mutant_first, mutant_valid, mutant_fb_valid, mutant_fb_data, mutant_locked, mutant_error});
        assert (mutant_data == (x_first ? x_data : 32'd0));
        assert (u_input.phase == u_mutant_input.phase && u_input.empty_slots == u_mutant_input.empty_slots);
    end

endmodule
