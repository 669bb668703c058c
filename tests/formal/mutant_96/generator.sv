// Mutant 96, generator part: a pulse generator beside its mutant, on free inputs
module mutant_96_generator (
    input logic               clk,
    input logic               rst,
    input logic               marker,
    input logic               grant,
    input logic signed [15:0] error_i,
    input logic signed [15:0] error_q,
    input logic [31*32-1:0]   pulse_taps
);

    logic               free;
    logic signed [32:0] part;
    logic               mutant_free;
    logic signed [32:0] mutant_part;

    cfr_pulse_generator u_generator (.clk, .rst, .marker, .grant, .error_i, .error_q, .pulse_taps, .free, .part);

    cfr_pulse_generator_mutant u_mutant_generator (
        .clk, .rst, .marker, .grant, .error_i, .error_q, .pulse_taps, .free(mutant_free), .part(mutant_part)
    );

    `define SAME(name) (u_generator.name == u_mutant_generator.name)

    // The pipeline is all zeros five cycles after active and start_operand fall, and
    // the mutant's shorter drain stops its enable only after that.
    logic pipe_zero;

    assign pipe_zero = u_generator.operand_a == '0 && u_generator.partials == '0 && u_generator.product == '0
        && u_generator.part == '0;

    always_comb begin
        assert (free == mutant_free && part == mutant_part);
        assert (`SAME(phase) && `SAME(active) && `SAME(correct) && `SAME(start_operand) && `SAME(tap)
            && `SAME(held_i) && `SAME(held_q) && `SAME(pointer_low) && `SAME(pointer_high));
        assert (u_mutant_generator.pipe_enable || pipe_zero && `SAME(operand_a) && `SAME(partials)
            && `SAME(product) && `SAME(part));
        assert (!u_mutant_generator.pipe_enable || `SAME(operand_a) && `SAME(partials) && `SAME(product)
            && `SAME(part));
    end

endmodule
