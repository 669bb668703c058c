// Signed 17 x 17 multiplier for the basis generator, which also multiplies
// unsigned 16-bit powers (zero-extended here). The operands are registered
// here, b already recoded into radix-4 Booth digits. Stage 1 reduces the
// partial products to a carry-save pair, stage 2 adds the pair and the
// rounding constant 2^14, so that rounded holds the product ready to be
// shifted down by 15 bits.
module dpd_basis_multiplier (
    input  logic        clk,
    input  logic [16:0] a_next,
    input  logic [16:0] b_next,
    output logic [33:0] rounded
);

    // Rows carry an inverted sign bit instead of a sign extension. This
    // constant, minus 2^17 for every row, restores the extensions.
    localparam logic [33:0] SIGN_CONSTANT = 34'h1_5556_0000;
    localparam logic [33:0] HALF = 34'd16384;

    logic [17:0]      b_extended;
    logic [8:0][33:0] rows;
    logic [33:0]      last_row;
    logic [16:0]      a;
    logic [26:0]      digits_next;
    logic [26:0]      digits;
    logic [8:0]       negative;
    logic [5:0][33:0] level_1;
    logic [4:0][33:0] level_2;
    logic [3:0][33:0] level_3;
    logic [2:0][33:0] level_4;
    logic [33:0]      next_sum;
    logic [33:0]      next_carry;
    logic [33:0]      sum;
    logic [33:0]      carry;

    // full adder on whole words: {carry, sum}
    function automatic logic [67:0] add_rows(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        add_rows = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    assign b_extended = {b_next[16], b_next};

    // operands, b as Booth digits {negative, two, one}
    for (genvar j = 0; j < 9; j++) begin : g_encode
        logic high;
        logic middle;
        logic low;

        assign high = b_extended[2*j+1];
        assign middle = b_extended[2*j];
        if (j == 0) begin : g_lowest
            assign low = 1'b0;
        end else begin : g_upper
            assign low = b_extended[2*j-1];
        end

        assign digits_next[3*j] = middle ^ low;
        assign digits_next[3*j+1] = (high && !middle && !low) || (!high && middle && low);
        assign digits_next[3*j+2] = high;
    end

    // Each bit of a is a register of its own, so that equal bits (a sign
    // extension) are not merged into one register with twice the load.
    for (genvar i = 0; i < 17; i++) begin : g_a
        (* keep *)
        always_ff @(posedge clk) begin
            a[i] <= a_next[i];
        end
    end

    always_ff @(posedge clk) begin
        digits <= digits_next;
    end

    // partial products, one per digit
    for (genvar j = 0; j < 9; j++) begin : g_digit
        logic [17:0] magnitude;
        logic [17:0] row;

        assign negative[j] = digits[3*j+2];
        assign magnitude = digits[3*j] ? {a[16], a} : (digits[3*j+1] ? {a, 1'b0} : 18'd0);
        assign row = negative[j] ? ~magnitude : magnitude;
        assign rows[j] = 34'({!row[17], row[16:0]}) << (2 * j);
    end

    // negation carries and the sign constant share the last row
    always_comb begin
        last_row = SIGN_CONSTANT;
        for (int j = 0; j < 9; j++) begin
            last_row[2*j] = negative[j];
        end
    end

    // carry-save tree, 10 rows to 2
    assign {level_1[1], level_1[0]} = add_rows(rows[0], rows[1], rows[2]);
    assign {level_1[3], level_1[2]} = add_rows(rows[3], rows[4], rows[5]);
    assign {level_1[5], level_1[4]} = add_rows(rows[6], rows[7], rows[8]);
    assign {level_2[1], level_2[0]} = add_rows(level_1[0], level_1[1], level_1[2]);
    assign {level_2[3], level_2[2]} = add_rows(level_1[3], level_1[4], level_1[5]);
    assign level_2[4] = last_row;
    assign {level_3[1], level_3[0]} = add_rows(level_2[0], level_2[1], level_2[2]);
    assign level_3[2] = level_2[3];
    assign level_3[3] = level_2[4];
    assign {level_4[1], level_4[0]} = add_rows(level_3[0], level_3[1], level_3[2]);
    assign level_4[2] = level_3[3];
    assign {next_carry, next_sum} = add_rows(level_4[0], level_4[1], level_4[2]);

    // stage 1: carry-save pair
    always_ff @(posedge clk) begin
        sum <= next_sum;
        carry <= next_carry;
    end

    // stage 2: sum with the rounding constant
    always_ff @(posedge clk) begin
        rounded <= sum + carry + HALF;
    end

endmodule
