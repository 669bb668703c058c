// 32 x 18 signed multiplier in three stages behind the caller's operand registers. The
// radix-4 Booth digits of b select multiples of a, and a carry-save tree reduces the nine
// rows to two, which are registered and also given out for the complex sums. The last
// two stages add the rows, low half first. Arithmetic is modulo 2^50, which holds every
// product.
module adapt_multiplier (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [17:0] b,
    output logic [49:0] sum_q,
    output logic [49:0] carry_q,
    output logic [49:0] product
);

    localparam int WIDTH = 50;

    // Each row keeps 34 bits with its sign bit inverted; the sign extensions of all nine
    // rows add up to one constant, -(2^33 + 2^35 + ... + 2^49) modulo 2^50.
    localparam logic [WIDTH-1:0] SIGN_CONSTANT = 50'(43691) << 33;

    logic [33:0]      multiplicand;
    logic [WIDTH-1:0] correction;
    logic [18:0]      digits;

    assign multiplicand = {{2{a[31]}}, a};
    assign digits = {b, 1'b0};

    // Booth rows; a negative row is inverted here and completed by its bit in correction
    for (genvar i = 0; i < 9; i++) begin : booth
        logic [2:0]       digit;
        logic [33:0]      multiple;
        logic [WIDTH-1:0] row;

        assign digit = digits[2 * i + 2 -: 3];

        always_comb begin
            case (digit)
                3'b001, 3'b010: multiple = multiplicand;
                3'b011: multiple = multiplicand << 1;
                3'b100: multiple = ~(multiplicand << 1);
                3'b101, 3'b110: multiple = ~multiplicand;
                default: multiple = '0;
            endcase
        end

        assign row = WIDTH'({!multiple[33], multiple[32:0]}) << (2 * i);
        assign correction[2 * i] = digit[2] && !(digit[1] && digit[0]);
        if (i < 8) begin : gap
            assign correction[2 * i + 1] = 1'b0;
        end
    end

    assign correction[WIDTH-1:17] = SIGN_CONSTANT[WIDTH-1:17];

    // carry-save reduction, 10 rows to 2
    function automatic logic [2 * WIDTH - 1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                        input logic [WIDTH-1:0] z);
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    logic [WIDTH-1:0] level1_sum0;
    logic [WIDTH-1:0] level1_carry0;
    logic [WIDTH-1:0] level1_sum1;
    logic [WIDTH-1:0] level1_carry1;
    logic [WIDTH-1:0] level1_sum2;
    logic [WIDTH-1:0] level1_carry2;
    logic [WIDTH-1:0] level2_sum0;
    logic [WIDTH-1:0] level2_carry0;
    logic [WIDTH-1:0] level2_sum1;
    logic [WIDTH-1:0] level2_carry1;
    logic [WIDTH-1:0] level3_sum;
    logic [WIDTH-1:0] level3_carry;
    logic [WIDTH-1:0] level4_sum;
    logic [WIDTH-1:0] level4_carry;
    logic [WIDTH-1:0] level5_sum;
    logic [WIDTH-1:0] level5_carry;

    assign {level1_carry0, level1_sum0} = compress(booth[0].row, booth[1].row, booth[2].row);
    assign {level1_carry1, level1_sum1} = compress(booth[3].row, booth[4].row, booth[5].row);
    assign {level1_carry2, level1_sum2} = compress(booth[6].row, booth[7].row, booth[8].row);
    assign {level2_carry0, level2_sum0} = compress(level1_sum0, level1_carry0, level1_sum1);
    assign {level2_carry1, level2_sum1} = compress(level1_carry1, level1_sum2, level1_carry2);
    assign {level3_carry, level3_sum} = compress(level2_sum0, level2_carry0, level2_sum1);
    assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, level2_carry1);
    assign {level5_carry, level5_sum} = compress(level4_sum, level4_carry, correction);

    // stage 1: two rows
    always_ff @(posedge clk) begin
        sum_q <= level5_sum;
        carry_q <= level5_carry;
    end

    // A 50-bit carry-propagate add does not fit one cycle after mapping, so it is split
    // at bit 25 and the carry is registered between the halves.
    localparam int LOW = 25;

    logic [LOW:0]         low_q;
    logic [WIDTH-1:LOW]   high_sum_q;
    logic [WIDTH-1:LOW]   high_carry_q;
    logic [WIDTH-LOW-1:0] high;

    // stage 2: low half
    always_ff @(posedge clk) begin
        low_q <= {1'b0, sum_q[LOW-1:0]} + {1'b0, carry_q[LOW-1:0]};
        high_sum_q <= sum_q[WIDTH-1:LOW];
        high_carry_q <= carry_q[WIDTH-1:LOW];
    end

    // stage 3: high half
    assign high = high_sum_q + high_carry_q + (WIDTH-LOW)'(low_q[LOW]);

    always_ff @(posedge clk) begin
        product <= {high, low_q[LOW-1:0]};
    end

endmodule
