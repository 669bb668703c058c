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
    logic [6:1]       error_at;
    logic [2:1]       load1_at;
    logic [10:1]      load3_at;
    logic [9:1]       square5_at;
    logic [6:1]       scale5_at;
    logic [6:1]       twiddle_at;
    logic [9:1]       weight_at;
    logic [10:1]      dot_at;
    logic             capture_read_d1;
    logic             capture_zero_d1;
    logic [10:1][7:0] capture_sample_d;
    logic [2:1]       fft_read_d;
    logic [6:1]       fft_bottom_d;
    logic [6:1]       fft_from_b_d;
    logic [9:1][7:0]  fft_address_d;
    logic [10:1]      fft_first_d;
    logic [10:1]      fft_last_d;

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
            error_at <= {error_at[5:1], capture_valid && capture_kind[ERROR]};
            load1_at <= {load1_at[1], capture_valid && capture_kind[LOAD1]};
            load3_at <= {load3_at[9:1], capture_valid && capture_kind[LOAD3]};
            square5_at <= {square5_at[8:1], capture_valid && capture_kind[LOAD5_SQUARE]};
            scale5_at <= {scale5_at[5:1], capture_valid && capture_kind[LOAD5_SCALE]};
            twiddle_at <= {twiddle_at[5:1], fft_valid && fft_kind[TWIDDLE]};
            weight_at <= {weight_at[8:1], fft_valid && fft_kind[WEIGHT]};
            dot_at <= {dot_at[9:1], fft_valid && fft_kind[DOT]};
            capture_read_d1 <= capture_valid;
            fft_read_d <= {fft_read_d[1], fft_valid};
        end
    end

    always_ff @(posedge clk) begin
        capture_sample_d <= {capture_sample_d[9:1], capture_sample};
        capture_zero_d1 <= capture_zero;
        fft_bottom_d <= {fft_bottom_d[5:1], fft_bottom};
        fft_from_b_d <= {fft_from_b_d[5:1], fft_from_b};
        fft_address_d <= {fft_address_d[8:1], fft_address};
        fft_first_d <= {fft_first_d[9:1], fft_first};
        fft_last_d <= {fft_last_d[9:1], fft_last};
    end

    // settings
    logic [15:0] gain_i;
    logic [15:0] gain_q;

    assign gain_i = loop_gain[15:0];
    assign gain_q = loop_gain[31:16];

    // twiddle lookup and quadrant fold
    logic [16:0] rom_cosine;
    logic [16:0] rom_sine;
    logic [16:0] cosine_q;
    logic [16:0] sine_q;
    logic        quadrant_q;
    logic [17:0] twiddle_i;
    logic [17:0] twiddle_q;

    adapt_twiddle_rom u_twiddle_rom (
        .index  (fft_twiddle[5:0]),
        .cosine (rom_cosine),
        .sine   (rom_sine)
    );

    always_ff @(posedge clk) begin
        cosine_q <= rom_cosine;
        sine_q <= rom_sine;
        quadrant_q <= fft_twiddle[6];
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

    // transform read data and butterfly
    logic [63:0] read_q;
    logic [63:0] top_input;
    logic [31:0] sum_half_i;
    logic [31:0] sum_half_q;
    logic [31:0] difference_i;
    logic [31:0] difference_q;
    logic [31:0] difference_half_i;
    logic [31:0] difference_half_q;
    logic [31:0] top_i;
    logic [31:0] top_q;
    logic [31:0] bottom_i;
    logic [31:0] bottom_q;

    always_ff @(posedge clk) begin
        if (fft_read_d[1]) begin
            read_q <= fft_from_b_d[1] ? fft_b_read_data : fft_a_read_data;
        end
        if (fft_read_d[2] && !fft_bottom_d[2]) begin
            top_input <= read_q;
        end
    end

    function automatic logic [31:0] half_sum(input logic [31:0] a, input logic [31:0] b);
        logic [32:0] sum;
        sum = {a[31], a} + {b[31], b} + 33'd1;
        return sum[32:1];
    endfunction

    function automatic logic [31:0] half_difference(input logic [31:0] a, input logic [31:0] b);
        logic [32:0] difference;
        difference = {a[31], a} - {b[31], b} + 33'd1;
        return difference[32:1];
    endfunction

    assign sum_half_i = half_sum(top_input[31:0], read_q[31:0]);
    assign sum_half_q = half_sum(top_input[63:32], read_q[63:32]);
    assign difference_half_i = half_difference(top_input[31:0], read_q[31:0]);
    assign difference_half_q = half_difference(top_input[63:32], read_q[63:32]);
    assign difference_i = top_input[31:0] - read_q[31:0];
    assign difference_q = top_input[63:32] - read_q[63:32];

    always_ff @(posedge clk) begin
        if (fft_read_d[2] && fft_bottom_d[2]) begin
            top_i <= sum_half_i;
            top_q <= sum_half_q;
            bottom_i <= difference_half_i;
            bottom_q <= difference_half_q;
        end
    end

    // bin of the last stage, top output in the first cycle of a pair
    logic [31:0] bin_i;
    logic [31:0] bin_q;

    assign bin_i = fft_bottom_d[4] ? bottom_i : top_i;
    assign bin_q = fft_bottom_d[4] ? bottom_q : top_q;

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
            weight_read <= weight_at[1];
            weight_read_address <= reversed(fft_address_d[1]);
        end
    end

    always_ff @(posedge clk) begin
        if (weight_at[3]) begin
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
            error_read <= dot_at[3];
            error_read_address <= fft_address_d[3];
        end
    end

    always_ff @(posedge clk) begin
        if (dot_at[5]) begin
            error_i <= error_read_data[17:0];
            error_q <= error_read_data[49:32];
        end
    end

    // products
    logic [49:0] product0;
    logic [49:0] product1;
    logic [49:0] product2;
    logic [49:0] product3;

    // block shifts: weighted error bins, basis spectrum and the step of a finished gradient
    logic [45:0] gradient_i;
    logic [45:0] gradient_q;
    logic [52:0] shift_value_i;
    logic [52:0] shift_value_q;
    logic [4:0]  shift_amount;
    logic        shift_load;
    logic [17:0] shifted_i;
    logic [17:0] shifted_q;

    always_comb begin
        if (weight_at[7]) begin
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

    assign shift_load = weight_at[7] || dot_at[4] || gradient_ready;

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
        weight_at[3],
        dot_at[5],
        error_at[1],
        twiddle_at[1] && fft_bottom_d[1]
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
            select2 <= {square5_at[5], load3_at[5], select_next[2:0]};
            select3 <= {load3_at[5], select_next[2:0]};
        end
    end

    // capture-side registers and basis arithmetic
    logic [31:0] sample;
    logic [31:0] feedback;
    logic [31:0] error_delayed;
    logic [31:0] scale_delayed;
    logic [15:0] power1;
    logic [15:0] power2;
    logic [31:0] basis;

    adapt_basis u_basis (
        .clk           (clk),
        .load_sample   (capture_read_d1),
        .zero_sample   (capture_zero_d1),
        .read_x        (capture_read_x),
        .read_fb       (capture_read_fb),
        .load_power1   (load3_at[5] || square5_at[5]),
        .load_power2   (square5_at[9]),
        .load_basis3   (load3_at[9]),
        .load_basis5   (scale5_at[5]),
        .product0      (product0),
        .product1      (product1),
        .product2      (product2),
        .product3      (product3),
        .sample        (sample),
        .feedback      (feedback),
        .error_delayed (error_delayed),
        .scale_delayed (scale_delayed),
        .power1        (power1),
        .power2        (power2),
        .basis         (basis)
    );

    adapt_complex_multiplier u_multiplier (
        .clk          (clk),
        .select0      (select0),
        .select1      (select1),
        .select2      (select2),
        .select3      (select3),
        .difference_i (difference_i),
        .difference_q (difference_q),
        .twiddle_i    (twiddle_i),
        .twiddle_q    (twiddle_q),
        .feedback_i   (feedback[15:0]),
        .feedback_q   (feedback[31:16]),
        .gain_i       (gain_i),
        .gain_q       (gain_q),
        .bin_i        (bin_i),
        .bin_q        (bin_q),
        .weight       (weight_q),
        .basis_i      (shifted_i),
        .basis_q      (shifted_q),
        .error_i      (error_i),
        .error_q      (error_q),
        .sample_i     (sample[15:0]),
        .sample_q     (sample[31:16]),
        .delayed_i    (scale_delayed[15:0]),
        .delayed_q    (scale_delayed[31:16]),
        .power1       (power1),
        .power2       (power2),
        .product0     (product0),
        .product1     (product1),
        .product2     (product2),
        .product3     (product3)
    );

    // combine: twiddle and loop-gain products, gradient terms
    logic        combine_error;
    logic        combine_twiddle;
    logic        combine_dot;
    logic [51:0] term0;
    logic [51:0] term1;
    logic [51:0] term2;
    logic [51:0] term3;
    logic [51:0] offset_i;
    logic [51:0] offset_q;
    logic [51:0] combine_i;
    logic [51:0] combine_q;

    assign combine_error = error_at[5];
    assign combine_twiddle = twiddle_at[5] && fft_bottom_d[5];
    assign combine_dot = dot_at[9];

    assign term0 = {{2{product0[49]}}, product0};
    assign term1 = {{2{product1[49]}}, product1};
    assign term2 = {{2{product2[49]}}, product2};
    assign term3 = {{2{product3[49]}}, product3};

    always_comb begin
        if (combine_error) begin
            offset_i = 52'd1 - {{22{error_delayed[15]}}, error_delayed[15:0], 14'd0};
            offset_q = 52'd1 - {{22{error_delayed[31]}}, error_delayed[31:16], 14'd0};
        end else if (combine_twiddle) begin
            offset_i = 52'h10000;
            offset_q = 52'h10000;
        end else begin
            offset_i = '0;
            offset_q = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (combine_dot) begin
            combine_i <= term0 + term1;
            combine_q <= term2 - term3;
        end else if (combine_error || combine_twiddle) begin
            combine_i <= term0 - term1 + offset_i;
            combine_q <= term2 + term3 + offset_q;
        end
    end

    // gradient accumulators
    always_ff @(posedge clk) begin
        if (dot_at[10]) begin
            gradient_i <= (fft_first_d[10] ? 46'd0 : gradient_i) + combine_i[45:0];
            gradient_q <= (fft_first_d[10] ? 46'd0 : gradient_q) + combine_q[45:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            gradient_ready <= 1'b0;
        end else begin
            gradient_ready <= dot_at[10] && fft_last_d[10];
        end
    end

    // error word: halve, saturate to 30 bits
    function automatic logic [31:0] error_word(input logic [51:0] value);
        if (value[51:30] == '0 || value[51:30] == '1) begin
            return {{3{value[30]}}, value[29:1]};
        end
        return value[51] ? 32'hE000_0000 : 32'h1FFF_FFFF;
    endfunction

    function automatic logic [31:0] basis_word(input logic [15:0] value);
        return {{3{value[15]}}, value, 13'd0};
    endfunction

    // transform buffer writes
    logic        write_top;
    logic        write_bottom;
    logic        write_error_word;
    logic        write_basis;

    assign write_top = twiddle_at[4] && !fft_bottom_d[4];
    assign write_bottom = twiddle_at[6] && fft_bottom_d[6];
    assign write_error_word = error_at[6];
    assign write_basis = load3_at[10] || scale5_at[6];

    always_ff @(posedge clk) begin
        if (rst) begin
            fft_write_a <= 1'b0;
            fft_write_b <= 1'b0;
        end else begin
            fft_write_a <= load1_at[2] || write_error_word || write_basis
                || (write_top && fft_from_b_d[4]) || (write_bottom && fft_from_b_d[6]);
            fft_write_b <= (write_top && !fft_from_b_d[4]) || (write_bottom && !fft_from_b_d[6]);
        end
    end

    always_ff @(posedge clk) begin
        if (load1_at[2]) begin
            fft_write_address <= capture_sample_d[2];
            fft_write_data <= {basis_word(sample[31:16]), basis_word(sample[15:0])};
        end else if (write_error_word) begin
            fft_write_address <= capture_sample_d[6];
            fft_write_data <= {error_word(combine_q), error_word(combine_i)};
        end else if (scale5_at[6]) begin
            fft_write_address <= capture_sample_d[6];
            fft_write_data <= {basis_word(basis[31:16]), basis_word(basis[15:0])};
        end else if (load3_at[10]) begin
            fft_write_address <= capture_sample_d[10];
            fft_write_data <= {basis_word(basis[31:16]), basis_word(basis[15:0])};
        end else if (write_top) begin
            fft_write_address <= fft_address_d[4];
            fft_write_data <= {top_q, top_i};
        end else if (write_bottom) begin
            fft_write_address <= fft_address_d[6];
            fft_write_data <= {combine_q[48:17], combine_i[48:17]};
        end
    end

    // weighted error writes
    always_ff @(posedge clk) begin
        if (rst) begin
            error_write <= 1'b0;
        end else begin
            error_write <= weight_at[9];
        end
    end

    always_ff @(posedge clk) begin
        if (weight_at[9]) begin
            error_write_address <= fft_address_d[9];
            error_write_data <= {{14{shifted_q[17]}}, shifted_q, {14{shifted_i[17]}}, shifted_i};
        end
    end

endmodule
