// Signed 16 x 16 multiplier. The operands are registered here, b already
// recoded into radix-4 Booth digits, and the next stage reduces the partial
// products to a registered carry-save pair. The pair is 36 bits wide, so that
// sums of up to 12 products stay exact when the pairs are added modulo 2^36.
module dpd_multiplier (
    input  logic        clk,
    input  logic [15:0] a_next,
    input  logic [15:0] b_next,
    output logic [35:0] sum,
    output logic [35:0] carry
);

    // Rows carry an inverted sign bit instead of a sign extension. This
    // constant, minus 2^16 for every row, restores the extensions.
    localparam logic [35:0] SIGN_CONSTANT = 36'hF_AAAB_0000;

    logic [7:0][35:0] rows;
    logic [35:0]      last_row;
    logic [15:0]      a;
    logic [23:0]      digits_next;
    logic [23:0]      digits;
    logic [7:0]       negative;
    logic [5:0][35:0] level_1;
    logic [3:0][35:0] level_2;
    logic [2:0][35:0] level_3;
    logic [35:0]      next_sum;
    logic [35:0]      next_carry;

    // full adder on whole words: {carry, sum}
    function automatic logic [71:0] add_rows(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
        add_rows = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    // operands, b as Booth digits {negative, two, one}
    for (genvar j = 0; j < 8; j++) begin : g_encode
        logic high;
        logic middle;
        logic low;

        assign high = b_next[2*j+1];
        assign middle = b_next[2*j];
        if (j == 0) begin : g_lowest
            assign low = 1'b0;
        end else begin : g_upper
            assign low = b_next[2*j-1];
        end

        assign digits_next[3*j] = middle ^ low;
        assign digits_next[3*j+1] = (high && !middle && !low) || (!high && middle && low);
        assign digits_next[3*j+2] = high;
    end

    // Each bit of a is a register of its own, so that equal bits (a sign
    // extension) are not merged into one register with twice the load.
    for (genvar i = 0; i < 16; i++) begin : g_a
        (* keep *)
        always_ff @(posedge clk) begin
            a[i] <= a_next[i];
        end
    end

    always_ff @(posedge clk) begin
        digits <= digits_next;
    end

    // partial products, one per digit
    for (genvar j = 0; j < 8; j++) begin : g_digit
        logic [16:0] magnitude;
        logic [16:0] row;

        assign negative[j] = digits[3*j+2];
        assign magnitude = digits[3*j] ? {a[15], a} : (digits[3*j+1] ? {a, 1'b0} : 17'd0);
        assign row = negative[j] ? ~magnitude : magnitude;
        assign rows[j] = 36'({!row[16], row[15:0]}) << (2 * j);
    end

    // negation carries and the sign constant share the last row
    always_comb begin
        last_row = SIGN_CONSTANT;
        for (int j = 0; j < 8; j++) begin
            last_row[2*j] = negative[j];
        end
    end

    // carry-save tree, 9 rows to 2
    assign {level_1[1], level_1[0]} = add_rows(rows[0], rows[1], rows[2]);
    assign {level_1[3], level_1[2]} = add_rows(rows[3], rows[4], rows[5]);
    assign {level_1[5], level_1[4]} = add_rows(rows[6], rows[7], last_row);
    assign {level_2[1], level_2[0]} = add_rows(level_1[0], level_1[1], level_1[2]);
    assign {level_2[3], level_2[2]} = add_rows(level_1[3], level_1[4], level_1[5]);
    assign {level_3[1], level_3[0]} = add_rows(level_2[0], level_2[1], level_2[2]);
    assign level_3[2] = level_2[3];
    assign {next_carry, next_sum} = add_rows(level_3[0], level_3[1], level_3[2]);

    always_ff @(posedge clk) begin
        sum <= next_sum;
        carry <= next_carry;
    end

endmodule
