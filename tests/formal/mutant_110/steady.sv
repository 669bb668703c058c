// Mutant 110: the slot stream that u_cfr0 gives u_cfr1, and what it makes of u_cfr1's
// squares pipeline. PART 1 asserts the reset and sample steps and the partial products,
// PART 2 assumes those and asserts the squares, the power and the held power, and PART 3
// assumes all of them.
module mutant_110_steady #(
    parameter int PART = 1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             in_first,
    input  logic [31:0]      in_data,
    input  logic [4:1]       first_delay,
    input  logic [31:0]      square_data,
    input  logic [31:0]      split_data,
    input  logic [3:0][21:0] partials_i,
    input  logic [3:0][21:0] partials_q,
    input  logic [30:0]      square_i,
    input  logic [30:0]      square_q,
    input  logic [31:0]      power,
    input  logic [31:0]      power_previous,
    output logic             steady
);

    // slots and samples as u_cfr0's output gives them (hold part)
    logic [31:0] data_before = '0;
    logic        reset_before = 1'b0;
    logic [2:0]  settle = '0;

    always_ff @(posedge clk) begin
        data_before <= in_data;
        reset_before <= rst;
        if (rst) begin
            settle <= 3'd0;
        end else if (settle != 3'd5) begin
            settle <= settle + 3'd1;
        end
    end

    assign steady = settle == 3'd5;

    always_comb begin
        assume (reset_before ? in_data == 32'd0 : in_first || in_data == data_before);
        assume (steady || !in_first);
    end

    // the pipeline steps, as the RTL forms them
    function automatic logic [3:0][21:0] partials_of(input logic [15:0] a, input logic [15:0] b);
        logic signed [21:0] wide_a;
        logic signed [16:0] wide_b;
        wide_a = 22'($signed(a));
        wide_b = 17'($signed(b));
        partials_of[0] = wide_a * 22'($signed({1'b0, wide_b[3:0]}));
        partials_of[1] = wide_a * 22'($signed({1'b0, wide_b[7:4]}));
        partials_of[2] = wide_a * 22'($signed({1'b0, wide_b[11:8]}));
        partials_of[3] = wide_a * 22'($signed(wide_b[16:12]));
    endfunction

    function automatic logic [30:0] square_of(input logic [3:0][21:0] partials);
        logic signed [33:0] sum;
        sum = 34'($signed(partials[0])) + (34'($signed(partials[1])) <<< 4) + (34'($signed(partials[2])) <<< 8)
            + (34'($signed(partials[3])) <<< 12);
        return sum[30:0];
    endfunction

    // After a reset the pipeline fills with the sample 0. Later each step keeps its value
    // while its input does, so the power of a cycle without a strobe (first_delay[4]) equals
    // that of the cycle before, and the held power equals the power. The bad case claims the
    // sample held in the cycle in which a new one arrives (PART 1) or the held power equal
    // to the power in a strobe cycle (PART 2), so it must fail.
`ifdef BAD
    localparam bit BAD_CASE = 1'b1;
`else
    localparam bit BAD_CASE = 1'b0;
`endif

    logic [4:1] markers;

    assign markers = {first_delay[3:1], in_first && !(BAD_CASE && PART == 1)};

    logic [5:0] steps;

    always_comb begin
        steps[0] = steady || in_data == 32'd0 && markers == 4'd0 && !first_delay[4] && power_previous == 32'd0;
        steps[1] = steady || settle < 3'd1 || square_data == 32'd0 && split_data == 32'd0;
        steps[2] = steady || settle < 3'd2 || partials_i == '0 && partials_q == '0;
        steps[3] = steady || settle < 3'd3 || square_i == '0 && square_q == '0;
        steps[4] = steady || settle < 3'd4 || power == '0;
        steps[5] = !steady || markers[1] || square_data == in_data && split_data == in_data;
    end

    logic [3:0] products;
    logic       squares;
    logic       sum;
    logic       held;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            products[k] = !steady || markers[2]
                || partials_i[k] == partials_of(square_data[15:0], split_data[15:0])[k]
                && partials_q[k] == partials_of(square_data[31:16], split_data[31:16])[k];
        end
        squares = !steady || markers[3] || square_i == square_of(partials_i) && square_q == square_of(partials_q);
        sum = !steady || markers[4] || power == 32'(square_i) + 32'(square_q);
        held = !steady || first_delay[4] && !(BAD_CASE && PART == 2) || power_previous == power;
    end

    // one property a step or product, which the solvers take one at a time
    for (genvar k = 0; k < 6; k++) begin : g_step
        if (PART == 1) begin : g_prove
            always_comb assert (steps[k]);
        end else begin : g_assume
            always_comb assume (steps[k]);
        end
    end

    always_comb begin
        if (PART == 1) begin
            assert (settle <= 3'd5);
        end else begin
            assume (settle <= 3'd5);
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_product
        if (PART == 1) begin : g_prove
            always_comb assert (products[k]);
        end else begin : g_assume
            always_comb assume (products[k]);
        end
    end

    if (PART == 2) begin : g_prove
        always_comb assert (squares && sum && held);
    end else if (PART == 3) begin : g_assume
        always_comb assume (squares && sum && held);
    end

endmodule
