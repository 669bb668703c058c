// Four real 32 x 18 multipliers behind their own operand registers. Each one has its own
// one-hot operand select, so they work as one complex multiplier (twiddle, loop gain,
// gradient) or one by one (weights, basis).
module adapt_complex_multiplier (
    input  logic        clk,

    // operand selects, one-hot, registered by the caller
    input  logic [5:0]  select0,
    input  logic [5:0]  select1,
    input  logic [4:0]  select2,
    input  logic [3:0]  select3,

    // butterfly difference and twiddle
    input  logic [31:0] difference_i,
    input  logic [31:0] difference_q,
    input  logic [17:0] twiddle_i,
    input  logic [17:0] twiddle_q,

    // feedback and loop gain
    input  logic [15:0] feedback_i,
    input  logic [15:0] feedback_q,
    input  logic [15:0] gain_i,
    input  logic [15:0] gain_q,

    // error bin and its weight
    input  logic [31:0] bin_i,
    input  logic [31:0] bin_q,
    input  logic [15:0] weight,

    // basis spectrum and weighted error
    input  logic [17:0] basis_i,
    input  logic [17:0] basis_q,
    input  logic [17:0] error_i,
    input  logic [17:0] error_q,

    // basis generation
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic [15:0] delayed_i,
    input  logic [15:0] delayed_q,
    input  logic [15:0] power1,
    input  logic [15:0] power2,

    output logic [49:0] product0,
    output logic [49:0] product1,
    output logic [49:0] product2,
    output logic [49:0] product3
);

    // select bits of M0 and M1
    localparam int TWIDDLE = 0;
    localparam int GAIN = 1;
    localparam int DOT = 2;
    localparam int WEIGHT = 3;
    localparam int SQUARE = 4;
    localparam int SCALE5 = 5;

    // select bits 3 and 4 of M2 and M3
    localparam int SCALE3 = 3;
    localparam int POWER = 4;

    function automatic logic [31:0] wide16(input logic [15:0] value);
        return {{16{value[15]}}, value};
    endfunction

    function automatic logic [31:0] wide18(input logic [17:0] value);
        return {{14{value[17]}}, value};
    endfunction

    function automatic logic [17:0] narrow16(input logic [15:0] value);
        return {{2{value[15]}}, value};
    endfunction

    // operand registers
    logic [31:0] a0;
    logic [17:0] b0;
    logic [31:0] a1;
    logic [17:0] b1;
    logic [31:0] a2;
    logic [17:0] b2;
    logic [31:0] a3;
    logic [17:0] b3;

    always_ff @(posedge clk) begin
        if (select0 != '0) begin
            a0 <= ({32{select0[TWIDDLE]}} & difference_i)
                | ({32{select0[GAIN]}} & wide16(feedback_i))
                | ({32{select0[DOT]}} & wide18(basis_i))
                | ({32{select0[WEIGHT]}} & bin_i)
                | ({32{select0[SQUARE]}} & wide16(sample_i))
                | ({32{select0[SCALE5]}} & wide16(sample_i));
            b0 <= ({18{select0[TWIDDLE]}} & twiddle_i)
                | ({18{select0[GAIN]}} & narrow16(gain_i))
                | ({18{select0[DOT]}} & error_i)
                | ({18{select0[WEIGHT]}} & {2'b00, weight})
                | ({18{select0[SQUARE]}} & narrow16(sample_i))
                | ({18{select0[SCALE5]}} & {2'b00, power2});
        end
    end

    always_ff @(posedge clk) begin
        if (select1 != '0) begin
            a1 <= ({32{select1[TWIDDLE]}} & difference_q)
                | ({32{select1[GAIN]}} & wide16(feedback_q))
                | ({32{select1[DOT]}} & wide18(basis_q))
                | ({32{select1[WEIGHT]}} & bin_q)
                | ({32{select1[SQUARE]}} & wide16(sample_q))
                | ({32{select1[SCALE5]}} & wide16(sample_q));
            b1 <= ({18{select1[TWIDDLE]}} & twiddle_q)
                | ({18{select1[GAIN]}} & narrow16(gain_q))
                | ({18{select1[DOT]}} & error_q)
                | ({18{select1[WEIGHT]}} & {2'b00, weight})
                | ({18{select1[SQUARE]}} & narrow16(sample_q))
                | ({18{select1[SCALE5]}} & {2'b00, power2});
        end
    end

    always_ff @(posedge clk) begin
        if (select2 != '0) begin
            a2 <= ({32{select2[TWIDDLE]}} & difference_i)
                | ({32{select2[GAIN]}} & wide16(feedback_i))
                | ({32{select2[DOT]}} & wide18(basis_i))
                | ({32{select2[SCALE3]}} & wide16(delayed_i))
                | ({32{select2[POWER]}} & {16'd0, power1});
            b2 <= ({18{select2[TWIDDLE]}} & twiddle_q)
                | ({18{select2[GAIN]}} & narrow16(gain_q))
                | ({18{select2[DOT]}} & error_q)
                | ({18{select2[SCALE3]}} & {2'b00, power1})
                | ({18{select2[POWER]}} & {2'b00, power1});
        end
    end

    always_ff @(posedge clk) begin
        if (select3 != '0) begin
            a3 <= ({32{select3[TWIDDLE]}} & difference_q)
                | ({32{select3[GAIN]}} & wide16(feedback_q))
                | ({32{select3[DOT]}} & wide18(basis_q))
                | ({32{select3[SCALE3]}} & wide16(delayed_q));
            b3 <= ({18{select3[TWIDDLE]}} & twiddle_i)
                | ({18{select3[GAIN]}} & narrow16(gain_i))
                | ({18{select3[DOT]}} & error_i)
                | ({18{select3[SCALE3]}} & {2'b00, power1});
        end
    end

    // multipliers
    adapt_multiplier u_multiplier0 (
        .clk     (clk),
        .a       (a0),
        .b       (b0),
        .product (product0)
    );

    adapt_multiplier u_multiplier1 (
        .clk     (clk),
        .a       (a1),
        .b       (b1),
        .product (product1)
    );

    adapt_multiplier u_multiplier2 (
        .clk     (clk),
        .a       (a2),
        .b       (b2),
        .product (product2)
    );

    adapt_multiplier u_multiplier3 (
        .clk     (clk),
        .a       (a3),
        .b       (b3),
        .product (product3)
    );

endmodule
