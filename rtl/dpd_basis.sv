// Basis generator of the predistorter.
// Forms b1 = x, b3 = x*p1 and b5 = x*p2 (p1 = |x|^2, p2 = |x|^4) on three
// time-shared multipliers: I*I and Q*Q on the first, p1*p1, Q*p1 and I*p1 on
// the second, I*p2 and Q*p2 on the third. Every step is started by a delayed
// copy of in_first, so the set of the sample whose in_first is in cycle t is
// ready in cycle t+11. A slot cut short by a new phase lock is always empty.
// Its set is forced to zero by the valid pipeline, and on each multiplier the
// first step of a sample has priority over the later steps of the one before,
// so the next sample is not disturbed.
module dpd_basis (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_first,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic [31:0] b1,
    output logic [31:0] b3,
    output logic [31:0] b5
);

    // in_first and in_valid delayed, bit k high in cycle t+k
    logic [9:1]  first_delay;
    logic [10:1] valid_delay;

    // strobes, each copy drives one 16- or 17-bit group
    logic first_a;
    logic first_b;
    logic hold_2_i;
    logic hold_2_q;
    logic power_new_a;
    logic power_new_b;
    logic power_q;
    logic p1_load;
    logic fifth_new_a;
    logic fifth_new_b;
    logic p2_load;
    logic hold_3_i;
    logic hold_3_q;
    logic b3_load_i;
    logic b3_load_q;
    logic b5_load;
    logic [5:0] valid_copy;

    logic square_q_a;
    logic square_q_b;

    // data
    logic [31:0]        x_hold_1;
    logic [31:0]        x_hold_2;
    logic [31:0]        x_hold_3;
    logic [15:0]        square_a;
    logic [15:0]        square_b;
    logic [35:0]        square_sum;
    logic [35:0]        square_carry;
    logic [31:0]        square_sum_previous;
    logic [31:0]        square_carry_previous;
    logic [31:0]        power_rounded;
    logic [15:0]        p1_next;
    logic [15:0]        p1_held;
    logic [16:0]        power_a;
    logic [16:0]        power_b;
    logic [33:0]        power_rounded_product;
    logic [15:0]        p2_next;
    logic [15:0]        p2_held;
    logic [16:0]        fifth_a;
    logic [16:0]        fifth_b;
    logic [33:0]        fifth_rounded_product;
    logic [15:0]        b3_i;
    logic [15:0]        b3_q;
    logic [15:0]        b5_i;
    logic [15:0]        b5_q;

    // Drop 15 bits of a value that already holds the rounding constant 2^14,
    // and saturate to Q1.15.
    function automatic logic [15:0] narrow_15(input logic [33:0] rounded);
        logic signed [18:0] shifted;
        shifted = rounded[33:15];
        if (shifted > 19'sd32767) begin
            narrow_15 = 16'h7FFF;
        end else if (shifted < -19'sd32768) begin
            narrow_15 = 16'h8000;
        end else begin
            narrow_15 = shifted[15:0];
        end
    endfunction

    // The same for a non-negative value below 2^32, saturating to UQ1.15.
    function automatic logic [15:0] narrow_15_unsigned(input logic [31:0] rounded);
        if (rounded[31]) begin
            narrow_15_unsigned = 16'hFFFF;
        end else begin
            narrow_15_unsigned = rounded[30:15];
        end
    endfunction

    // schedule
    always_ff @(posedge clk) begin
        if (rst) begin
            first_delay <= '0;
            valid_delay <= '0;
        end else begin
            first_delay <= {first_delay[8:1], in_first};
            valid_delay <= {valid_delay[9:1], in_valid};
        end
    end

    // Strobe copies, one block each with keep, so that synthesis does not
    // merge equal copies back into one register with all the load.

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            first_a <= 1'b0;
        end else begin
            first_a <= in_first;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            first_b <= 1'b0;
        end else begin
            first_b <= in_first;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_2_i <= 1'b0;
        end else begin
            hold_2_i <= first_delay[3];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_2_q <= 1'b0;
        end else begin
            hold_2_q <= first_delay[3];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            power_new_a <= 1'b0;
        end else begin
            power_new_a <= first_delay[3];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            power_new_b <= 1'b0;
        end else begin
            power_new_b <= first_delay[3];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            p1_load <= 1'b0;
        end else begin
            p1_load <= first_delay[3];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            power_q <= 1'b0;
        end else begin
            power_q <= first_delay[4];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            fifth_new_a <= 1'b0;
        end else begin
            fifth_new_a <= first_delay[6];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            fifth_new_b <= 1'b0;
        end else begin
            fifth_new_b <= first_delay[6];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            p2_load <= 1'b0;
        end else begin
            p2_load <= first_delay[6];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_3_i <= 1'b0;
        end else begin
            hold_3_i <= first_delay[7];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_3_q <= 1'b0;
        end else begin
            hold_3_q <= first_delay[7];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            b3_load_q <= 1'b0;
        end else begin
            b3_load_q <= first_delay[7];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            b3_load_i <= 1'b0;
        end else begin
            b3_load_i <= first_delay[8];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            b5_load <= 1'b0;
        end else begin
            b5_load <= first_delay[9];
        end
    end

    for (genvar k = 0; k < 6; k++) begin : g_valid_copy
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                valid_copy[k] <= 1'b0;
            end else begin
                valid_copy[k] <= valid_delay[10];
            end
        end
    end

    // Sample hold: x_hold_1 takes in_data in t+1, the second cycle of the
    // slot, x_hold_2 in t+4 and x_hold_3 in t+8.
    always_ff @(posedge clk) begin
        if (first_a) begin
            x_hold_1[15:0] <= in_data[15:0];
        end
        if (first_b) begin
            x_hold_1[31:16] <= in_data[31:16];
        end
        if (hold_2_i) begin
            x_hold_2[15:0] <= x_hold_1[15:0];
        end
        if (hold_2_q) begin
            x_hold_2[31:16] <= x_hold_1[31:16];
        end
        if (hold_3_i) begin
            x_hold_3[15:0] <= x_hold_2[15:0];
        end
        if (hold_3_q) begin
            x_hold_3[31:16] <= x_hold_2[31:16];
        end
    end

    // Squares: I in t+1, Q in t+2. A new in_first right after another one
    // restarts with I, because only an empty slot is that short.
    assign square_q_a = first_a && !in_first;
    assign square_q_b = first_b && !in_first;

    assign square_a = square_q_a ? in_data[31:16] : in_data[15:0];
    assign square_b = square_q_b ? in_data[31:16] : in_data[15:0];

    dpd_multiplier u_square (
        .clk    (clk),
        .a_next (square_a),
        .b_next (square_b),
        .sum    (square_sum),
        .carry  (square_carry)
    );

    // |x|^2 + 2^14 in t+4 from the carry-save squares of t+2 (I) and t+3 (Q).
    // The sum is below 2^32, so 32-bit arithmetic is exact.
    always_ff @(posedge clk) begin
        square_sum_previous <= square_sum[31:0];
        square_carry_previous <= square_carry[31:0];
        power_rounded <= square_sum_previous + square_carry_previous + square_sum[31:0] + square_carry[31:0] + 32'd16384;
    end

    assign p1_next = narrow_15_unsigned(power_rounded);

    always_ff @(posedge clk) begin
        if (p1_load) begin
            p1_held <= p1_next;
        end
    end

    // p1*p1 in t+5, Q*p1 in t+6, I*p1 in t+7
    always_comb begin
        if (power_new_a) begin
            power_a = {1'b0, p1_next};
        end else if (power_q) begin
            power_a = {x_hold_2[31], x_hold_2[31:16]};
        end else begin
            power_a = {x_hold_2[15], x_hold_2[15:0]};
        end
    end

    assign power_b = power_new_b ? {1'b0, p1_next} : {1'b0, p1_held};

    dpd_basis_multiplier u_power (
        .clk     (clk),
        .a_next  (power_a),
        .b_next  (power_b),
        .rounded (power_rounded_product)
    );

    // p2 in t+7, b3 in t+8 (Q) and t+9 (I)
    assign p2_next = narrow_15_unsigned(power_rounded_product[31:0]);

    always_ff @(posedge clk) begin
        if (p2_load) begin
            p2_held <= p2_next;
        end
        if (b3_load_i) begin
            b3_i <= narrow_15(power_rounded_product);
        end
        if (b3_load_q) begin
            b3_q <= narrow_15(power_rounded_product);
        end
    end

    // I*p2 in t+8, Q*p2 in t+9
    assign fifth_a = fifth_new_a ? {x_hold_2[15], x_hold_2[15:0]} : {x_hold_2[31], x_hold_2[31:16]};
    assign fifth_b = fifth_new_b ? {1'b0, p2_next} : {1'b0, p2_held};

    dpd_basis_multiplier u_fifth (
        .clk     (clk),
        .a_next  (fifth_a),
        .b_next  (fifth_b),
        .rounded (fifth_rounded_product)
    );

    // b5 in t+10 and t+11
    always_ff @(posedge clk) begin
        if (b5_load) begin
            b5_i <= narrow_15(fifth_rounded_product);
        end
    end

    assign b5_q = narrow_15(fifth_rounded_product);

    // set of cycle t+11, zero for an empty slot
    assign b1[15:0] = valid_copy[0] ? x_hold_3[15:0] : 16'd0;
    assign b1[31:16] = valid_copy[1] ? x_hold_3[31:16] : 16'd0;
    assign b3[15:0] = valid_copy[2] ? b3_i : 16'd0;
    assign b3[31:16] = valid_copy[3] ? b3_q : 16'd0;
    assign b5[15:0] = valid_copy[4] ? b5_i : 16'd0;
    assign b5[31:16] = valid_copy[5] ? b5_q : 16'd0;

endmodule
