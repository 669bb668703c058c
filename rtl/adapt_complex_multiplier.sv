// Four real 32 x 18 multipliers behind their own operand registers. Each one has its own
// one-hot operand select, so they work as one complex multiplier (twiddle, loop gain,
// gradient) or one by one (weights, basis). The complex sums are taken from the carry-save
// rows of the multipliers, so they need no more stages than a single product.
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

    // complex sums, set up one cycle ahead by the caller
    input  logic        combine_load,
    input  logic        negate_i,
    input  logic        negate_q,
    input  logic [49:0] offset_i,
    input  logic [49:0] offset_q,

    // products, three cycles after the operands
    output logic [49:0] product0,
    output logic [49:0] product1,
    output logic [49:0] product2,
    output logic [49:0] product3,

    // complex sums M0 -/+ M1 and M2 +/- M3 plus offset: the low half and the whole sum
    // (next) three cycles after the operands, and the whole sum registered a cycle later
    output logic [24:0] combine_low_i,
    output logic [24:0] combine_low_q,
    output logic [49:0] combine_next_i,
    output logic [49:0] combine_next_q,
    output logic [49:0] combine_i,
    output logic [49:0] combine_q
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
    logic [49:0] sum0;
    logic [49:0] carry0;
    logic [49:0] sum1;
    logic [49:0] carry1;
    logic [49:0] sum2;
    logic [49:0] carry2;
    logic [49:0] sum3;
    logic [49:0] carry3;

    adapt_multiplier u_multiplier0 (
        .clk     (clk),
        .a       (a0),
        .b       (b0),
        .sum_q   (sum0),
        .carry_q (carry0),
        .product (product0)
    );

    adapt_multiplier u_multiplier1 (
        .clk     (clk),
        .a       (a1),
        .b       (b1),
        .sum_q   (sum1),
        .carry_q (carry1),
        .product (product1)
    );

    adapt_multiplier u_multiplier2 (
        .clk     (clk),
        .a       (a2),
        .b       (b2),
        .sum_q   (sum2),
        .carry_q (carry2),
        .product (product2)
    );

    adapt_multiplier u_multiplier3 (
        .clk     (clk),
        .a       (a3),
        .b       (b3),
        .sum_q   (sum3),
        .carry_q (carry3),
        .product (product3)
    );

    // Complex sums. The second product is subtracted as its inverted rows plus 2, which
    // the caller folds into the offset. Every sum fits 50 bits, so modulo 2^50 is exact.
    localparam int WIDTH = 50;
    localparam int LOW = 25;

    function automatic logic [2 * WIDTH - 1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                        input logic [WIDTH-1:0] z);
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    function automatic logic [2 * WIDTH - 1:0] reduce(input logic [WIDTH-1:0] sum_a, input logic [WIDTH-1:0] carry_a,
                                                      input logic [WIDTH-1:0] sum_b, input logic [WIDTH-1:0] carry_b,
                                                      input logic [WIDTH-1:0] offset, input logic negate);
        logic [WIDTH-1:0] first_sum;
        logic [WIDTH-1:0] first_carry;
        logic [WIDTH-1:0] second_sum;
        logic [WIDTH-1:0] second_carry;
        {first_carry, first_sum} = compress(sum_a, carry_a, sum_b ^ {WIDTH{negate}});
        {second_carry, second_sum} = compress(first_sum, first_carry, carry_b ^ {WIDTH{negate}});
        return compress(second_sum, second_carry, offset);
    endfunction

    // stage A: five rows to two
    logic [WIDTH-1:0] rows_sum_i;
    logic [WIDTH-1:0] rows_carry_i;
    logic [WIDTH-1:0] rows_sum_q;
    logic [WIDTH-1:0] rows_carry_q;

    always_ff @(posedge clk) begin
        if (combine_load) begin
            {rows_carry_i, rows_sum_i} <= reduce(sum0, carry0, sum1, carry1, offset_i, negate_i);
            {rows_carry_q, rows_sum_q} <= reduce(sum2, carry2, sum3, carry3, offset_q, negate_q);
        end
    end

    // stage B: low half
    logic [LOW:0]       low_i;
    logic [LOW:0]       low_q;
    logic [WIDTH-1:LOW] high_sum_i;
    logic [WIDTH-1:LOW] high_carry_i;
    logic [WIDTH-1:LOW] high_sum_q;
    logic [WIDTH-1:LOW] high_carry_q;

    always_ff @(posedge clk) begin
        low_i <= {1'b0, rows_sum_i[LOW-1:0]} + {1'b0, rows_carry_i[LOW-1:0]};
        low_q <= {1'b0, rows_sum_q[LOW-1:0]} + {1'b0, rows_carry_q[LOW-1:0]};
        high_sum_i <= rows_sum_i[WIDTH-1:LOW];
        high_carry_i <= rows_carry_i[WIDTH-1:LOW];
        high_sum_q <= rows_sum_q[WIDTH-1:LOW];
        high_carry_q <= rows_carry_q[WIDTH-1:LOW];
    end

    assign combine_low_i = low_i[LOW-1:0];
    assign combine_low_q = low_q[LOW-1:0];

    // stage C: high half
    logic [WIDTH-LOW-1:0] high_i;
    logic [WIDTH-LOW-1:0] high_q;

    assign high_i = high_sum_i + high_carry_i + (WIDTH-LOW)'(low_i[LOW]);
    assign high_q = high_sum_q + high_carry_q + (WIDTH-LOW)'(low_q[LOW]);
    assign combine_next_i = {high_i, low_i[LOW-1:0]};
    assign combine_next_q = {high_q, low_q[LOW-1:0]};

    always_ff @(posedge clk) begin
        combine_i <= combine_next_i;
        combine_q <= combine_next_q;
    end

endmodule
