// One memory tap of the predistorter: the basis set b(n-m), the active
// coefficients a(1,m), a(3,m), a(5,m) and one real multiplier per order. Each
// multiplier takes aI*bI, aQ*bQ, aI*bQ and aQ*bI in the four cycles after the
// slot marker, and the three carry-save products of a cycle are reduced to
// one carry-save pair for the tap. Basis, coefficients (on a pending swap)
// and the bypass flag are all taken on the same clock edge, so every product
// of a sample uses one bank.
module dpd_tap (
    input  logic         clk,
    input  logic         rst,
    input  logic         lead,
    input  logic         marker,
    input  logic         swap,
    input  logic         bypass,
    input  logic [95:0]  basis_in,
    input  logic [95:0]  shadow,
    output logic [95:0]  basis_out,
    output logic [95:0]  active,
    output logic [35:0]  tap_sum,
    output logic [35:0]  tap_carry
);

    localparam logic [31:0] UNITY = 32'h0000_4000;

    logic pending;

    logic [2:0][35:0] product_sum;
    logic [2:0][35:0] product_carry;
    logic [35:0]      level_1_sum;
    logic [35:0]      level_1_carry;
    logic [35:0]      level_2_sum;
    logic [35:0]      level_2_carry;
    logic [35:0]      level_3_sum;
    logic [35:0]      level_3_carry;

    // full adder on whole words: {carry, sum}
    function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
        compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    // swap request, consumed by the next marker
    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end else begin
            pending <= swap || (pending && !marker);
        end
    end

    for (genvar o = 0; o < 3; o++) begin : g_order
        logic [31:0] basis;
        logic [31:0] coefficient;
        logic [15:0] coef_operand;
        logic [15:0] basis_operand;
        logic [35:0] multiplier_sum;
        logic [35:0] multiplier_carry;

        // strobes of cycle t+11 and operand selects of this multiplier
        logic basis_load_i;
        logic basis_load_q;
        logic coef_load_i;
        logic coef_load_q;
        logic restart;
        logic select_q_coef;
        logic select_q_basis;
        logic bypass_held;

        assign basis_out[32*o +: 32] = basis;
        assign active[32*o +: 32] = coefficient;
        assign product_sum[o] = multiplier_sum;
        assign product_carry[o] = multiplier_carry;

        // Each copy is a block of its own with keep, so that synthesis does
        // not merge the copies back into one register with all the load.
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                basis_load_i <= 1'b0;
            end else begin
                basis_load_i <= marker;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                basis_load_q <= 1'b0;
            end else begin
                basis_load_q <= marker;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                coef_load_i <= 1'b0;
            end else begin
                coef_load_i <= marker && pending;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                coef_load_q <= 1'b0;
            end else begin
                coef_load_q <= marker && pending;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                restart <= 1'b0;
            end else begin
                restart <= marker;
            end
        end

        // basis register: b(n-m) of this order
        always_ff @(posedge clk) begin
            if (rst) begin
                basis <= '0;
            end else begin
                if (basis_load_i) begin
                    basis[15:0] <= basis_in[32*o +: 16];
                end
                if (basis_load_q) begin
                    basis[31:16] <= basis_in[32*o+16 +: 16];
                end
            end
        end

        // active coefficient a(k,m)
        always_ff @(posedge clk) begin
            if (rst) begin
                coefficient <= (o == 0 && lead) ? UNITY : 32'd0;
            end else begin
                if (coef_load_i) begin
                    coefficient[15:0] <= shadow[32*o +: 16];
                end
                if (coef_load_q) begin
                    coefficient[31:16] <= shadow[32*o+16 +: 16];
                end
            end
        end

        // Phases 0 to 3 select (aI, bI), (aQ, bQ), (aI, bQ), (aQ, bI).
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst || restart) begin
                select_q_coef <= 1'b0;
            end else begin
                select_q_coef <= !select_q_coef;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst || restart) begin
                select_q_basis <= 1'b0;
            end else begin
                select_q_basis <= select_q_basis ^ !select_q_coef;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                bypass_held <= 1'b0;
            end else if (restart) begin
                bypass_held <= bypass;
            end
        end

        // Bypass replaces the bank by a(1,0) = 1.0 and all others 0.
        always_comb begin
            if (bypass_held) begin
                coef_operand = {1'b0, o == 0 && lead && !select_q_coef, 14'd0};
            end else if (select_q_coef) begin
                coef_operand = coefficient[31:16];
            end else begin
                coef_operand = coefficient[15:0];
            end
        end

        assign basis_operand = select_q_basis ? basis[31:16] : basis[15:0];

        dpd_multiplier u_multiplier (
            .clk    (clk),
            .a_next (coef_operand),
            .b_next (basis_operand),
            .sum    (multiplier_sum),
            .carry  (multiplier_carry)
        );
    end

    // three carry-save products to one pair
    assign {level_1_carry, level_1_sum} = compress(product_sum[0], product_carry[0], product_sum[1]);
    assign {level_2_carry, level_2_sum} = compress(product_carry[1], product_sum[2], product_carry[2]);
    assign {level_3_carry, level_3_sum} = compress(level_1_sum, level_1_carry, level_2_sum);
    assign {tap_carry, tap_sum} = compress(level_3_sum, level_3_carry, level_2_carry);

endmodule
