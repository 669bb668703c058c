// Datapath of the adaptation engine. The sequencer issues one capture read and one
// transform read a cycle, each with a tag; the tags run down delay chains here and each
// step of the pipeline acts on the tag that reaches it. The passes are spaced by the
// sequencer so that no register, multiplier or SRAM port is claimed twice in a cycle.
module adapt_fft_datapath (
    input  logic        clk,
    input  logic        rst,

    // capture side issue
    input  logic        capture_valid,
    input  logic [4:0]  capture_kind,
    input  logic        capture_zero,
    input  logic [7:0]  capture_sample,
    input  logic [31:0] capture_read_x,
    input  logic [31:0] capture_read_fb,

    // transform side issue
    input  logic        fft_valid,
    input  logic [2:0]  fft_kind,
    input  logic        fft_bottom,
    input  logic        fft_from_b,
    input  logic [7:0]  fft_address,
    input  logic [6:0]  fft_twiddle,
    input  logic        fft_first,
    input  logic        fft_last,

    // settings, held for the update
    input  logic [31:0] loop_gain,
    input  logic [4:0]  error_shift,
    input  logic [4:0]  basis_shift,
    input  logic [4:0]  step_shift,

    // transform buffers
    input  logic [63:0] fft_a_read_data,
    input  logic [63:0] fft_b_read_data,
    output logic        fft_write_a,
    output logic        fft_write_b,
    output logic [7:0]  fft_write_address,
    output logic [63:0] fft_write_data,

    // weighted error spectrum
    output logic        error_write,
    output logic [7:0]  error_write_address,
    output logic [63:0] error_write_data,
    output logic        error_read,
    output logic [7:0]  error_read_address,
    input  logic [63:0] error_read_data,

    // weights
    output logic        weight_read,
    output logic [7:0]  weight_read_address,
    input  logic [31:0] weight_read_data,

    // gradient of the coefficient in its last stage, then scaled by 2 * 2^-s
    output logic        gradient_ready,
    output logic [52:0] gradient_scaled_i,
    output logic [52:0] gradient_scaled_q
);

    // capture kinds
    localparam int ERROR = 0;
    localparam int LOAD1 = 1;
    localparam int LOAD3 = 2;
    localparam int LOAD5_SQUARE = 3;
    localparam int LOAD5_SCALE = 4;

    // transform kinds
    localparam int TWIDDLE = 0;
    localparam int WEIGHT = 1;
    localparam int DOT = 2;

    // tag delay chains, index = cycles after the issue; kinds travel as step strobes
    logic [7:1]        error_at;
    logic [2:1]        load1_at;
    logic [12:1]       load3_at;
    logic [11:1]       square5_at;
    logic [7:1]        scale5_at;
    logic [7:1]        twiddle_at;
    logic [11:1]       weight_at;
    logic [12:1]       dot_at;
    logic              capture_read_d1;
    logic              capture_zero_d1;
    logic [12:1][7:0]  capture_sample_d;
    logic [3:1]        fft_read_d;
    logic [7:1]        fft_bottom_d;
    logic [7:1]        fft_from_b_d;
    logic [11:1][7:0]  fft_address_d;
    logic [12:1]       fft_first_d;
    logic [12:1]       fft_last_d;

    always_ff @(posedge clk) begin
        if (rst) begin
            error_at <= '0;
            load1_at <= '0;
            load3_at <= '0;
            square5_at <= '0;
            scale5_at <= '0;
            twiddle_at <= '0;
            weight_at <= '0;
            dot_at <= '0;
            capture_read_d1 <= 1'b0;
            fft_read_d <= '0;
        end else begin
            error_at <= {error_at[6:1], capture_valid && capture_kind[ERROR]};
            load1_at <= {load1_at[1], capture_valid && capture_kind[LOAD1]};
            load3_at <= {load3_at[11:1], capture_valid && capture_kind[LOAD3]};
            square5_at <= {square5_at[10:1], capture_valid && capture_kind[LOAD5_SQUARE]};
            scale5_at <= {scale5_at[6:1], capture_valid && capture_kind[LOAD5_SCALE]};
            twiddle_at <= {twiddle_at[6:1], fft_valid && fft_kind[TWIDDLE]};
            weight_at <= {weight_at[10:1], fft_valid && fft_kind[WEIGHT]};
            dot_at <= {dot_at[11:1], fft_valid && fft_kind[DOT]};
            capture_read_d1 <= capture_valid;
            fft_read_d <= {fft_read_d[2:1], fft_valid};
        end
    end

    always_ff @(posedge clk) begin
        capture_sample_d <= {capture_sample_d[11:1], capture_sample};
        capture_zero_d1 <= capture_zero;
        fft_bottom_d <= {fft_bottom_d[6:1], fft_bottom};
        fft_from_b_d <= {fft_from_b_d[6:1], fft_from_b};
        fft_address_d <= {fft_address_d[10:1], fft_address};
        fft_first_d <= {fft_first_d[11:1], fft_first};
        fft_last_d <= {fft_last_d[11:1], fft_last};
    end

    // settings
    logic [15:0] gain_i;
    logic [15:0] gain_q;

    assign gain_i = loop_gain[15:0];
    assign gain_q = loop_gain[31:16];

    // twiddle lookup and quadrant fold, ready with the second butterfly stage
    logic [6:0]  twiddle_index;
    logic [16:0] rom_cosine;
    logic [16:0] rom_sine;
    logic [16:0] cosine_q;
    logic [16:0] sine_q;
    logic        quadrant_q;
    logic [17:0] twiddle_i;
    logic [17:0] twiddle_q;

    always_ff @(posedge clk) begin
        twiddle_index <= fft_twiddle;
    end

    adapt_twiddle_rom u_twiddle_rom (
        .index  (twiddle_index[5:0]),
        .cosine (rom_cosine),
        .sine   (rom_sine)
    );

    always_ff @(posedge clk) begin
        cosine_q <= rom_cosine;
        sine_q <= rom_sine;
        quadrant_q <= twiddle_index[6];
    end

    always_ff @(posedge clk) begin
        if (quadrant_q) begin
            twiddle_i <= -{1'b0, sine_q};
            twiddle_q <= -{1'b0, cosine_q};
        end else begin
            twiddle_i <= {1'b0, cosine_q};
            twiddle_q <= -{1'b0, sine_q};
        end
    end

    // transform read data
    logic [63:0] read_q;
    logic [63:0] top_input;

    always_ff @(posedge clk) begin
        if (fft_read_d[1]) begin
            read_q <= fft_from_b_d[1] ? fft_b_read_data : fft_a_read_data;
        end
        if (fft_read_d[2] && !fft_bottom_d[2]) begin
            top_input <= read_q;
        end
    end

    // Butterfly in two stages split at bit 16, because a 33-bit add does not fit one
    // cycle after mapping. With a = top and b = bottom, the first stage adds the low
    // halves of a + b + 1, a - b and a - b + 1; the last can carry 2 into the high half.
    logic        butterfly_low;
    logic        butterfly_high;
    logic [16:0] sum_low_i;
    logic [16:0] sum_low_q;
    logic [16:0] difference_low_i;
    logic [16:0] difference_low_q;
    logic [17:0] round_low_i;
    logic [17:0] round_low_q;
    logic [31:0] top_high;
    logic [31:0] bottom_high;

    assign butterfly_low = fft_read_d[2] && fft_bottom_d[2];
    assign butterfly_high = fft_read_d[3] && fft_bottom_d[3];

    always_ff @(posedge clk) begin
        if (butterfly_low) begin
            sum_low_i <= {1'b0, top_input[15:0]} + {1'b0, read_q[15:0]} + 17'd1;
            sum_low_q <= {1'b0, top_input[47:32]} + {1'b0, read_q[47:32]} + 17'd1;
            difference_low_i <= {1'b0, top_input[15:0]} + {1'b0, ~read_q[15:0]} + 17'd1;
            difference_low_q <= {1'b0, top_input[47:32]} + {1'b0, ~read_q[47:32]} + 17'd1;
            round_low_i <= {2'b00, top_input[15:0]} + {2'b00, ~read_q[15:0]} + 18'd2;
            round_low_q <= {2'b00, top_input[47:32]} + {2'b00, ~read_q[47:32]} + 18'd2;
            top_high <= {top_input[63:48], top_input[31:16]};
            bottom_high <= {read_q[63:48], read_q[31:16]};
        end
    end

    // second stage: high halves, sign-extended to 17 bits
    function automatic logic [16:0] wide(input logic [15:0] value);
        return {value[15], value};
    endfunction

    logic [16:0] sum_high_i;
    logic [16:0] sum_high_q;
    logic [15:0] difference_high_i;
    logic [15:0] difference_high_q;
    logic [16:0] round_high_i;
    logic [16:0] round_high_q;
    logic [31:0] difference_i;
    logic [31:0] difference_q;
    logic [31:0] top_i;
    logic [31:0] top_q;
    logic [31:0] bottom_i;
    logic [31:0] bottom_q;

    assign sum_high_i = wide(top_high[15:0]) + wide(bottom_high[15:0]) + 17'(sum_low_i[16]);
    assign sum_high_q = wide(top_high[31:16]) + wide(bottom_high[31:16]) + 17'(sum_low_q[16]);
    assign difference_high_i = top_high[15:0] + ~bottom_high[15:0] + 16'(difference_low_i[16]);
    assign difference_high_q = top_high[31:16] + ~bottom_high[31:16] + 16'(difference_low_q[16]);
    assign round_high_i = wide(top_high[15:0]) + ~wide(bottom_high[15:0]) + 17'(round_low_i[17:16]);
    assign round_high_q = wide(top_high[31:16]) + ~wide(bottom_high[31:16]) + 17'(round_low_q[17:16]);
    assign difference_i = {difference_high_i, difference_low_i[15:0]};
    assign difference_q = {difference_high_q, difference_low_q[15:0]};

    always_ff @(posedge clk) begin
        if (butterfly_high) begin
            top_i <= {sum_high_i, sum_low_i[15:1]};
            top_q <= {sum_high_q, sum_low_q[15:1]};
            bottom_i <= {round_high_i, round_low_i[15:1]};
            bottom_q <= {round_high_q, round_low_q[15:1]};
        end
    end

    // bin of the last stage, top output in the first cycle of a pair
    logic [31:0] bin_i;
    logic [31:0] bin_q;

    assign bin_i = fft_bottom_d[5] ? bottom_i : top_i;
    assign bin_q = fft_bottom_d[5] ? bottom_q : top_q;

    // weights, read at the bit-reversed bin
    logic [15:0] weight_q;

    function automatic logic [7:0] reversed(input logic [7:0] value);
        for (int k = 0; k < 8; k++) begin
            reversed[k] = value[7 - k];
        end
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            weight_read <= 1'b0;
            weight_read_address <= '0;
        end else begin
            weight_read <= weight_at[2];
            weight_read_address <= reversed(fft_address_d[2]);
        end
    end

    always_ff @(posedge clk) begin
        if (weight_at[4]) begin
            weight_q <= weight_read_data[15:0];
        end
    end

    // weighted error, read back in the gradient stage
    logic [17:0] error_i;
    logic [17:0] error_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            error_read <= 1'b0;
            error_read_address <= '0;
        end else begin
            error_read <= dot_at[4];
            error_read_address <= fft_address_d[4];
        end
    end

    always_ff @(posedge clk) begin
        if (dot_at[6]) begin
            error_i <= error_read_data[17:0];
            error_q <= error_read_data[49:32];
        end
    end

    // products and complex sums
    logic [49:0] product0;
    logic [49:0] product1;
    logic [49:0] product2;
    logic [49:0] product3;
    logic [24:0] combine_low_i;
    logic [24:0] combine_low_q;
    logic [49:0] combine_next_i;
    logic [49:0] combine_next_q;
    logic [49:0] combine_i;
    logic [49:0] combine_q;

    // block shifts: weighted error bins, basis spectrum and the step of a finished gradient
    logic [24:0] gradient_low_i;
    logic [24:0] gradient_low_q;
    logic [20:0] gradient_high_i;
    logic [20:0] gradient_high_q;
    logic [45:0] gradient_i;
    logic [45:0] gradient_q;
    logic [52:0] shift_value_i;
    logic [52:0] shift_value_q;
    logic [4:0]  shift_amount;
    logic        shift_load;
    logic [17:0] shifted_i;
    logic [17:0] shifted_q;

    assign gradient_i = {gradient_high_i, gradient_low_i};
    assign gradient_q = {gradient_high_q, gradient_low_q};

    always_comb begin
        if (weight_at[9]) begin
            shift_value_i = {product0, 3'b000};
            shift_value_q = {product1, 3'b000};
            shift_amount = error_shift;
        end else if (gradient_ready) begin
            shift_value_i = {{6{gradient_i[45]}}, gradient_i, 1'b0};
            shift_value_q = {{6{gradient_q[45]}}, gradient_q, 1'b0};
            shift_amount = ~step_shift;
        end else begin
            shift_value_i = {{3{bin_i[31]}}, bin_i, 18'd0};
            shift_value_q = {{3{bin_q[31]}}, bin_q, 18'd0};
            shift_amount = basis_shift;
        end
    end

    assign shift_load = weight_at[9] || dot_at[5] || gradient_ready;

    adapt_block_shift u_shift_i (
        .clk     (clk),
        .load    (shift_load),
        .value   (shift_value_i),
        .shift   (shift_amount),
        .guarded (gradient_scaled_i),
        .result  (shifted_i)
    );

    adapt_block_shift u_shift_q (
        .clk     (clk),
        .load    (shift_load),
        .value   (shift_value_q),
        .shift   (shift_amount),
        .guarded (gradient_scaled_q),
        .result  (shifted_q)
    );

    // operand selects, one register set per multiplier
    (* keep *) logic [5:0] select0;
    (* keep *) logic [5:0] select1;
    (* keep *) logic [4:0] select2;
    (* keep *) logic [3:0] select3;
    logic [5:0] select_next;

    assign select_next = {
        scale5_at[1],
        load3_at[1] || square5_at[1],
        weight_at[4],
        dot_at[6],
        error_at[1],
        twiddle_at[2] && fft_bottom_d[2]
    };

    always_ff @(posedge clk) begin
        if (rst) begin
            select0 <= '0;
            select1 <= '0;
            select2 <= '0;
            select3 <= '0;
        end else begin
            select0 <= select_next;
            select1 <= select_next;
            select2 <= {square5_at[6], load3_at[6], select_next[2:0]};
            select3 <= {load3_at[6], select_next[2:0]};
        end
    end

    // capture-side registers and basis arithmetic
    logic [31:0] sample;
    logic [31:0] feedback;
    logic [31:0] error_sample;
    logic [31:0] scale_sample;
    logic [15:0] power1;
    logic [15:0] power2;
    logic [31:0] basis;

    adapt_basis u_basis (
        .clk          (clk),
        .load_sample  (capture_read_d1),
        .zero_sample  (capture_zero_d1),
        .read_x       (capture_read_x),
        .read_fb      (capture_read_fb),
        .load_power2  (square5_at[11]),
        .load_basis3  (load3_at[11]),
        .load_basis5  (scale5_at[6]),
        .product0     (product0),
        .product1     (product1),
        .product2     (product2),
        .product3     (product3),
        .sample       (sample),
        .feedback     (feedback),
        .error_sample (error_sample),
        .scale_sample (scale_sample),
        .power2       (power2),
        .basis        (basis)
    );

    // p1 of the order-3 and order-5 loads is the complex sum I*I + Q*Q + 2^14, taken
    // straight from its register in the one cycle the operands need it
    assign power1 = combine_i[32:31] != 2'b00 ? 16'hFFFF : combine_i[30:15];

    // Complex sum setup, one cycle before the rows reach it. A subtracted product needs
    // 2 in the offset. The error offset holds -x * 2^14 and the rounding bit.
    logic        combine_load;
    logic        negate_i;
    logic        negate_q;
    logic [49:0] offset_i;
    logic [49:0] offset_q;
    logic        combine_error;
    logic        combine_twiddle;
    logic        combine_dot;
    logic        combine_power;
    logic [16:0] negative_x_i;
    logic [16:0] negative_x_q;

    assign combine_error = error_at[3];
    assign combine_twiddle = twiddle_at[4] && fft_bottom_d[4];
    assign combine_dot = dot_at[8];
    assign combine_power = load3_at[3] || square5_at[3];
    assign negative_x_i = -{error_sample[15], error_sample[15:0]};
    assign negative_x_q = -{error_sample[31], error_sample[31:16]};

    always_ff @(posedge clk) begin
        if (rst) begin
            combine_load <= 1'b0;
            negate_i <= 1'b0;
            negate_q <= 1'b0;
        end else begin
            combine_load <= combine_error || combine_twiddle || combine_dot || combine_power;
            negate_i <= combine_error || combine_twiddle;
            negate_q <= combine_dot;
        end
    end

    always_ff @(posedge clk) begin
        if (combine_error) begin
            offset_i <= {{19{negative_x_i[16]}}, negative_x_i, 14'd3};
            offset_q <= {{19{negative_x_q[16]}}, negative_x_q, 14'd1};
        end else if (combine_twiddle) begin
            offset_i <= 50'h10002;
            offset_q <= 50'h10000;
        end else if (combine_dot) begin
            offset_i <= '0;
            offset_q <= 50'd2;
        end else begin
            offset_i <= 50'h4000;
            offset_q <= '0;
        end
    end

    adapt_complex_multiplier u_multiplier (
        .clk            (clk),
        .select0        (select0),
        .select1        (select1),
        .select2        (select2),
        .select3        (select3),
        .difference_i   (difference_i),
        .difference_q   (difference_q),
        .twiddle_i      (twiddle_i),
        .twiddle_q      (twiddle_q),
        .feedback_i     (feedback[15:0]),
        .feedback_q     (feedback[31:16]),
        .gain_i         (gain_i),
        .gain_q         (gain_q),
        .bin_i          (bin_i),
        .bin_q          (bin_q),
        .weight         (weight_q),
        .basis_i        (shifted_i),
        .basis_q        (shifted_q),
        .error_i        (error_i),
        .error_q        (error_q),
        .sample_i       (sample[15:0]),
        .sample_q       (sample[31:16]),
        .delayed_i      (scale_sample[15:0]),
        .delayed_q      (scale_sample[31:16]),
        .power1         (power1),
        .power2         (power2),
        .combine_load   (combine_load),
        .negate_i       (negate_i),
        .negate_q       (negate_q),
        .offset_i       (offset_i),
        .offset_q       (offset_q),
        .product0       (product0),
        .product1       (product1),
        .product2       (product2),
        .product3       (product3),
        .combine_low_i  (combine_low_i),
        .combine_low_q  (combine_low_q),
        .combine_next_i (combine_next_i),
        .combine_next_q (combine_next_q),
        .combine_i      (combine_i),
        .combine_q      (combine_q)
    );

    // Gradient accumulators, split like the complex sums: the low half takes the low sum
    // and keeps its carry for the high half, which follows one cycle later.
    logic [25:0] low_sum_i;
    logic [25:0] low_sum_q;
    logic        carry_i;
    logic        carry_q;

    assign low_sum_i = {1'b0, fft_first_d[11] ? 25'd0 : gradient_low_i} + {1'b0, combine_low_i};
    assign low_sum_q = {1'b0, fft_first_d[11] ? 25'd0 : gradient_low_q} + {1'b0, combine_low_q};

    always_ff @(posedge clk) begin
        if (dot_at[11]) begin
            gradient_low_i <= low_sum_i[24:0];
            gradient_low_q <= low_sum_q[24:0];
            carry_i <= low_sum_i[25];
            carry_q <= low_sum_q[25];
        end
        if (dot_at[12]) begin
            gradient_high_i <= (fft_first_d[12] ? 21'd0 : gradient_high_i) + combine_i[45:25] + 21'(carry_i);
            gradient_high_q <= (fft_first_d[12] ? 21'd0 : gradient_high_q) + combine_q[45:25] + 21'(carry_q);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            gradient_ready <= 1'b0;
        end else begin
            gradient_ready <= dot_at[12] && fft_last_d[12];
        end
    end

    // error word: halve, saturate to 30 bits
    function automatic logic [31:0] error_word(input logic [49:0] value);
        if (value[49:30] == '0 || value[49:30] == '1) begin
            return {{3{value[30]}}, value[29:1]};
        end
        return value[49] ? 32'hE000_0000 : 32'h1FFF_FFFF;
    endfunction

    function automatic logic [31:0] basis_word(input logic [15:0] value);
        return {{3{value[15]}}, value, 13'd0};
    endfunction

    // transform buffer writes
    logic        write_top;
    logic        write_bottom;
    logic        write_error_word;
    logic        write_basis;

    assign write_top = twiddle_at[5] && !fft_bottom_d[5];
    assign write_bottom = twiddle_at[7] && fft_bottom_d[7];
    assign write_error_word = error_at[7];
    assign write_basis = load3_at[12] || scale5_at[7];

    always_ff @(posedge clk) begin
        if (rst) begin
            fft_write_a <= 1'b0;
            fft_write_b <= 1'b0;
        end else begin
            fft_write_a <= load1_at[2] || write_error_word || write_basis
                || (write_top && fft_from_b_d[5]) || (write_bottom && fft_from_b_d[7]);
            fft_write_b <= (write_top && !fft_from_b_d[5]) || (write_bottom && !fft_from_b_d[7]);
        end
    end

    // The bottom output comes straight from the last adder of the complex sum, so it is
    // first in the write select.
    always_ff @(posedge clk) begin
        if (write_bottom) begin
            fft_write_address <= fft_address_d[7];
            fft_write_data <= {combine_next_q[48:17], combine_next_i[48:17]};
        end else if (write_top) begin
            fft_write_address <= fft_address_d[5];
            fft_write_data <= {top_q, top_i};
        end else if (load1_at[2]) begin
            fft_write_address <= capture_sample_d[2];
            fft_write_data <= {basis_word(sample[31:16]), basis_word(sample[15:0])};
        end else if (write_error_word) begin
            fft_write_address <= capture_sample_d[7];
            fft_write_data <= {error_word(combine_q), error_word(combine_i)};
        end else if (scale5_at[7]) begin
            fft_write_address <= capture_sample_d[7];
            fft_write_data <= {basis_word(basis[31:16]), basis_word(basis[15:0])};
        end else if (load3_at[12]) begin
            fft_write_address <= capture_sample_d[12];
            fft_write_data <= {basis_word(basis[31:16]), basis_word(basis[15:0])};
        end
    end

    // weighted error writes
    always_ff @(posedge clk) begin
        if (rst) begin
            error_write <= 1'b0;
        end else begin
            error_write <= weight_at[11];
        end
    end

    always_ff @(posedge clk) begin
        if (weight_at[11]) begin
            error_write_address <= fft_address_d[11];
            error_write_data <= {{14{shifted_q[17]}}, shifted_q, {14{shifted_i[17]}}, shifted_i};
        end
    end

endmodule
