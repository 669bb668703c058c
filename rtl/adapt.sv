// Adaptation engine. An update forms the error e = g*fb - x from the captures, transforms
// it and weights each bin, then for every coefficient transforms its basis sequence and
// takes the gradient inside the last FFT stage. The new value a - 2^-s * gradient goes to
// the shadow bank. The unit clock runs only during an update, a reset or a window access.
module adapt #(
    parameter int MEMORY_TAPS = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        start,
    output logic        busy,
    output logic        done,
    input  logic [31:0] loop_gain,
    input  logic [4:0]  step_shift,
    input  logic [4:0]  error_shift,
    input  logic [14:0] basis_shift,

    // capture read port
    output logic        capture_read_enable,
    output logic [7:0]  capture_read_address,
    input  logic [31:0] capture_read_x,
    input  logic [31:0] capture_read_fb,

    // shadow coefficient port
    output logic [3:0]  coef_read_index,
    input  logic [31:0] coef_read_data,
    output logic        coef_write_enable,
    output logic [3:0]  coef_write_index,
    output logic [31:0] coef_write_data,

    // register bus, weight window
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [7:0]  bus_address,
    input  logic [31:0] bus_write_data,
    output logic [31:0] bus_read_data,
    output logic        bus_error
);

    // weight window on the free clock
    logic        window_pending;
    logic        window_access;
    logic        window_write;
    logic [7:0]  window_address;
    logic [31:0] window_write_data;
    logic [31:0] weight_read_data;

    adapt_window u_window (
        .clk               (clk),
        .rst               (rst),
        .in_use            (busy || start),
        .bus_request       (bus_request),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_read_data     (bus_read_data),
        .bus_error         (bus_error),
        .pending           (window_pending),
        .access            (window_access),
        .access_write      (window_write),
        .access_address    (window_address),
        .access_write_data (window_write_data),
        .sram_read_data    (weight_read_data)
    );

    // unit clock
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (rst || busy || start || window_pending),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // settings, held from the start of an update
    logic [31:0] gain;
    logic [4:0]  step;
    logic [4:0]  error_block_shift;
    logic [14:0] basis_block_shift;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            gain <= 32'h0000_4000;
            step <= '0;
            error_block_shift <= '0;
            basis_block_shift <= '0;
        end else if (start && !busy) begin
            gain <= loop_gain;
            step <= step_shift;
            error_block_shift <= error_shift;
            basis_block_shift <= basis_shift;
        end
    end

    // sequencer
    logic       capture_valid;
    logic [4:0] capture_kind;
    logic       capture_zero;
    logic [7:0] capture_sample;
    logic       fft_valid;
    logic [2:0] fft_kind;
    logic       fft_bottom;
    logic       fft_from_b;
    logic [7:0] fft_address;
    logic [6:0] fft_twiddle;
    logic       fft_first;
    logic       fft_last;
    logic [3:0] gradient_index;
    logic [1:0] gradient_order;
    logic       gradient_final;

    adapt_sequencer #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) u_sequencer (
        .clk                  (gated_clk),
        .rst                  (rst),
        .start                (start),
        .done                 (done),
        .busy                 (busy),
        .capture_valid        (capture_valid),
        .capture_kind         (capture_kind),
        .capture_zero         (capture_zero),
        .capture_sample       (capture_sample),
        .capture_read_enable  (capture_read_enable),
        .capture_read_address (capture_read_address),
        .fft_valid            (fft_valid),
        .fft_kind             (fft_kind),
        .fft_bottom           (fft_bottom),
        .fft_from_b           (fft_from_b),
        .fft_address          (fft_address),
        .fft_twiddle          (fft_twiddle),
        .fft_first            (fft_first),
        .fft_last             (fft_last),
        .gradient_index       (gradient_index),
        .gradient_order       (gradient_order),
        .gradient_final       (gradient_final)
    );

    // basis shift of the order in its gradient stage
    logic [4:0] order_shift;

    always_comb begin
        case (gradient_order)
            2'd1: order_shift = basis_block_shift[9:5];
            2'd2: order_shift = basis_block_shift[14:10];
            default: order_shift = basis_block_shift[4:0];
        endcase
    end

    // datapath
    logic [63:0] fft_a_read_data;
    logic [63:0] fft_b_read_data;
    logic        fft_write_a;
    logic        fft_write_b;
    logic [7:0]  fft_write_address;
    logic [63:0] fft_write_data;
    logic        error_write;
    logic [7:0]  error_write_address;
    logic [63:0] error_write_data;
    logic        error_read;
    logic [7:0]  error_read_address;
    logic [63:0] error_read_data;
    logic        weight_read;
    logic [7:0]  weight_read_address;
    logic        gradient_ready;
    logic [52:0] gradient_scaled_i;
    logic [52:0] gradient_scaled_q;

    adapt_fft_datapath u_datapath (
        .clk                 (gated_clk),
        .rst                 (rst),
        .capture_valid       (capture_valid),
        .capture_kind        (capture_kind),
        .capture_zero        (capture_zero),
        .capture_sample      (capture_sample),
        .capture_read_x      (capture_read_x),
        .capture_read_fb     (capture_read_fb),
        .fft_valid           (fft_valid),
        .fft_kind            (fft_kind),
        .fft_bottom          (fft_bottom),
        .fft_from_b          (fft_from_b),
        .fft_address         (fft_address),
        .fft_twiddle         (fft_twiddle),
        .fft_first           (fft_first),
        .fft_last            (fft_last),
        .loop_gain           (gain),
        .error_shift         (error_block_shift),
        .basis_shift         (order_shift),
        .step_shift          (step),
        .fft_a_read_data     (fft_a_read_data),
        .fft_b_read_data     (fft_b_read_data),
        .fft_write_a         (fft_write_a),
        .fft_write_b         (fft_write_b),
        .fft_write_address   (fft_write_address),
        .fft_write_data      (fft_write_data),
        .error_write         (error_write),
        .error_write_address (error_write_address),
        .error_write_data    (error_write_data),
        .error_read          (error_read),
        .error_read_address  (error_read_address),
        .error_read_data     (error_read_data),
        .weight_read         (weight_read),
        .weight_read_address (weight_read_address),
        .weight_read_data    (weight_read_data),
        .gradient_ready      (gradient_ready),
        .gradient_scaled_i   (gradient_scaled_i),
        .gradient_scaled_q   (gradient_scaled_q)
    );

    // shadow update
    adapt_coefficient_update u_update (
        .clk               (gated_clk),
        .rst               (rst),
        .ready             (gradient_ready),
        .scaled_i          (gradient_scaled_i),
        .scaled_q          (gradient_scaled_q),
        .index             (gradient_index),
        .final_coefficient (gradient_final),
        .coef_read_index   (coef_read_index),
        .coef_read_data    (coef_read_data),
        .coef_write_enable (coef_write_enable),
        .coef_write_index  (coef_write_index),
        .coef_write_data   (coef_write_data),
        .done              (done)
    );

    // transform buffers, read by the sequencer and written by the datapath
    logic fft_read_a;
    logic fft_read_b;

    assign fft_read_a = fft_valid && !fft_from_b;
    assign fft_read_b = fft_valid && fft_from_b;

    sram_256x64 u_ram_fft_a (
        .clk         (gated_clk),
        .test_enable (scan_en),
        .enable      (fft_read_a || fft_write_a),
        .write       (fft_write_a),
        .address     (fft_write_a ? fft_write_address : fft_address),
        .write_data  (fft_write_data),
        .read_data   (fft_a_read_data)
    );

    sram_256x64 u_ram_fft_b (
        .clk         (gated_clk),
        .test_enable (scan_en),
        .enable      (fft_read_b || fft_write_b),
        .write       (fft_write_b),
        .address     (fft_write_b ? fft_write_address : fft_address),
        .write_data  (fft_write_data),
        .read_data   (fft_b_read_data)
    );

    sram_256x64 u_ram_err (
        .clk         (gated_clk),
        .test_enable (scan_en),
        .enable      (error_read || error_write),
        .write       (error_write),
        .address     (error_write ? error_write_address : error_read_address),
        .write_data  (error_write_data),
        .read_data   (error_read_data)
    );

    sram_256x32 u_ram_wgt (
        .clk         (gated_clk),
        .test_enable (scan_en),
        .enable      (weight_read || window_access),
        .write       (window_access && window_write),
        .address     (weight_read ? weight_read_address : window_address),
        .write_data  (window_write_data),
        .read_data   (weight_read_data)
    );

endmodule
