// Memory-polynomial predistorter, y(n) = sum of a(k,m) * b_k(n-m) for k = 1, 3, 5.
// The basis generator delivers the set of each sample 11 cycles after its
// in_first, the taps multiply it in the next four cycles, one product type a
// cycle, and the four per-cycle sums are combined into real and imaginary
// parts, rounded once and saturated. Products and their sums stay in
// carry-save form, 36 bits wide, until one adder per cycle resolves them.
// The output leaves 21 cycles after in_first.
module dpd #(
    parameter int MEMORY_TAPS = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        bypass,
    input  logic        swap,
    input  logic        update_busy,
    input  logic        in_first,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        out_first,
    output logic        out_valid,
    output logic [31:0] out_data,
    input  logic [3:0]  coef_read_index,
    output logic [31:0] coef_read_data,
    input  logic        coef_write_enable,
    input  logic [3:0]  coef_write_index,
    input  logic [31:0] coef_write_data,
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [7:2]  bus_address,
    input  logic [31:0] bus_write_data,
    output logic [31:0] bus_read_data,
    output logic        bus_error
);

    localparam int LATENCY = 21;
    localparam int VECTORS = 2 * MEMORY_TAPS;

    // slot markers and valids, bit k high in cycle t+k
    logic [LATENCY:1] first_delay;
    logic [LATENCY:1] valid_delay;

    logic [MEMORY_TAPS-1:0] tap_marker;
    logic [3:0]             negate;
    logic                   negated;
    logic                   load_low;
    logic                   load_high;

    logic [95:0]  generated;
    logic [383:0] active_bank;
    logic [383:0] shadow_bank;

    logic [MEMORY_TAPS:0][95:0]    tap_basis;
    logic [VECTORS-1:0][35:0]      vectors;
    logic [35:0]                   total_sum_next;
    logic [35:0]                   total_carry_next;
    logic [35:0]                   total_sum;
    logic [35:0]                   total_carry;
    logic [35:0]                   part;
    logic [35:0]                   part_previous;
    logic [35:0]                   combined;
    logic signed [21:0]            rounded;
    logic [15:0]                   saturated;
    logic [15:0]                   saturated_delay_1;
    logic [15:0]                   saturated_delay_2;

    // full adder on whole words: {carry, sum}
    function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
        compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    // marker and valid pipelines
    always_ff @(posedge clk) begin
        if (rst) begin
            first_delay <= '0;
            valid_delay <= '0;
            negated <= 1'b0;
        end else begin
            first_delay <= {first_delay[LATENCY-1:1], in_first};
            valid_delay <= {valid_delay[LATENCY-1:1], in_valid};
            negated <= negate[0];
        end
    end

    // Strobe copies, one block each with keep, so that synthesis does not
    // merge equal copies back into one register with all the load.
    for (genvar m = 0; m < MEMORY_TAPS; m++) begin : g_marker
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                tap_marker[m] <= 1'b0;
            end else begin
                tap_marker[m] <= first_delay[9];
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_negate
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                negate[k] <= 1'b0;
            end else begin
                negate[k] <= first_delay[14] && !first_delay[13];
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            load_low <= 1'b0;
        end else begin
            load_low <= first_delay[19];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            load_high <= 1'b0;
        end else begin
            load_high <= first_delay[19];
        end
    end

    // basis generator, set ready in t+11
    dpd_basis u_basis (
        .clk      (clk),
        .rst      (rst),
        .in_first (in_first),
        .in_valid (in_valid),
        .in_data  (in_data),
        .b1       (generated[31:0]),
        .b3       (generated[63:32]),
        .b5       (generated[95:64])
    );

    // taps: carry-save products in t+14 to t+17
    assign tap_basis[0] = generated;

    for (genvar m = 0; m < MEMORY_TAPS; m++) begin : g_tap
        localparam logic LEAD = m == 0;

        logic [95:0] tap_active;
        logic [95:0] tap_shadow;
        logic [95:0] basis_next;
        logic [35:0] tap_sum;
        logic [35:0] tap_carry;

        assign tap_shadow = {shadow_bank[32*(8+m) +: 32], shadow_bank[32*(4+m) +: 32], shadow_bank[32*m +: 32]};
        assign tap_basis[m+1] = basis_next;
        assign vectors[2*m] = tap_sum;
        assign vectors[2*m+1] = tap_carry;
        assign active_bank[32*m +: 32] = tap_active[31:0];
        assign active_bank[32*(4+m) +: 32] = tap_active[63:32];
        assign active_bank[32*(8+m) +: 32] = tap_active[95:64];

        dpd_tap u_tap (
            .clk       (clk),
            .rst       (rst),
            .lead      (LEAD),
            .marker    (tap_marker[m]),
            .swap      (swap),
            .bypass    (bypass),
            .basis_in  (tap_basis[m]),
            .shadow    (tap_shadow),
            .basis_out (basis_next),
            .active    (tap_active),
            .tap_sum   (tap_sum),
            .tap_carry (tap_carry)
        );
    end

    for (genvar absent = MEMORY_TAPS; absent < 4; absent++) begin : g_absent
        assign active_bank[32*absent +: 32] = 32'd0;
        assign active_bank[32*(4+absent) +: 32] = 32'd0;
        assign active_bank[32*(8+absent) +: 32] = 32'd0;
    end

    // carry-save pairs of all taps to one pair, registered in t+15 to t+18
    if (MEMORY_TAPS == 2) begin : g_reduce_2
        logic [35:0] level_1_sum;
        logic [35:0] level_1_carry;

        assign {level_1_carry, level_1_sum} = compress(vectors[0], vectors[1], vectors[2]);
        assign {total_carry_next, total_sum_next} = compress(level_1_sum, level_1_carry, vectors[3]);
    end else if (MEMORY_TAPS == 3) begin : g_reduce_3
        logic [35:0] level_1_sum;
        logic [35:0] level_1_carry;
        logic [35:0] level_2_sum;
        logic [35:0] level_2_carry;
        logic [35:0] level_3_sum;
        logic [35:0] level_3_carry;

        assign {level_1_carry, level_1_sum} = compress(vectors[0], vectors[1], vectors[2]);
        assign {level_2_carry, level_2_sum} = compress(vectors[3], vectors[4], vectors[5]);
        assign {level_3_carry, level_3_sum} = compress(level_1_sum, level_1_carry, level_2_sum);
        assign {total_carry_next, total_sum_next} = compress(level_3_sum, level_3_carry, level_2_carry);
    end else begin : g_reduce_4
        logic [35:0] level_1_sum;
        logic [35:0] level_1_carry;
        logic [35:0] level_2_sum;
        logic [35:0] level_2_carry;
        logic [35:0] level_3_sum;
        logic [35:0] level_3_carry;
        logic [35:0] level_4_sum;
        logic [35:0] level_4_carry;
        logic [35:0] level_5_sum;
        logic [35:0] level_5_carry;

        assign {level_1_carry, level_1_sum} = compress(vectors[0], vectors[1], vectors[2]);
        assign {level_2_carry, level_2_sum} = compress(vectors[3], vectors[4], vectors[5]);
        assign {level_3_carry, level_3_sum} = compress(level_1_sum, level_1_carry, level_2_sum);
        assign {level_4_carry, level_4_sum} = compress(level_2_carry, vectors[6], vectors[7]);
        assign {level_5_carry, level_5_sum} = compress(level_3_sum, level_3_carry, level_4_sum);
        assign {total_carry_next, total_sum_next} = compress(level_5_sum, level_5_carry, level_4_carry);
    end

    // The pair of S1 is inverted on its way into the register, and the 2 that
    // completes -(s + c) = ~s + ~c + 2 is added with it in the next cycle.
    // A one-cycle empty slot puts the next sample's S0 where its own S1 would
    // be, and there the inversion is skipped.
    always_ff @(posedge clk) begin
        total_sum[17:0] <= total_sum_next[17:0] ^ {18{negate[0]}};
        total_sum[35:18] <= total_sum_next[35:18] ^ {18{negate[1]}};
        total_carry[17:0] <= total_carry_next[17:0] ^ {18{negate[2]}};
        total_carry[35:18] <= total_carry_next[35:18] ^ {18{negate[3]}};
    end

    // parts S0, -S1, S2, S3 in t+16 to t+19
    always_ff @(posedge clk) begin
        part <= total_sum + total_carry + {34'd0, negated, 1'b0};
        part_previous <= part;
    end

    // real part S0 - S1 in t+18, imaginary part S2 + S3 in t+20, with the
    // rounding constant
    always_ff @(posedge clk) begin
        combined <= part_previous + part + 36'd8192;
    end

    // round by 14 bits and saturate to Q1.15
    assign rounded = combined[35:14];

    always_comb begin
        if (rounded > 22'sd32767) begin
            saturated = 16'h7FFF;
        end else if (rounded < -22'sd32768) begin
            saturated = 16'h8000;
        end else begin
            saturated = rounded[15:0];
        end
    end

    always_ff @(posedge clk) begin
        saturated_delay_1 <= saturated;
        saturated_delay_2 <= saturated_delay_1;
    end

    // output register, loaded in t+20 for the slot from t+21
    always_ff @(posedge clk) begin
        if (rst) begin
            out_data <= 32'd0;
        end else begin
            if (load_low) begin
                out_data[15:0] <= saturated_delay_2;
            end
            if (load_high) begin
                out_data[31:16] <= saturated;
            end
        end
    end

    assign out_first = first_delay[LATENCY];
    assign out_valid = valid_delay[LATENCY];

    // coefficient banks and the bus
    dpd_coefficients #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) u_coefficients (
        .clk               (clk),
        .rst               (rst),
        .update_busy       (update_busy),
        .active            (active_bank),
        .shadow            (shadow_bank),
        .coef_read_index   (coef_read_index),
        .coef_read_data    (coef_read_data),
        .coef_write_enable (coef_write_enable),
        .coef_write_index  (coef_write_index),
        .coef_write_data   (coef_write_data),
        .bus_request       (bus_request),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_read_data     (bus_read_data),
        .bus_error         (bus_error)
    );

endmodule
