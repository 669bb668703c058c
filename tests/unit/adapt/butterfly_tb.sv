`timescale 1ns / 1ps

// Directed bench of the two-stage butterfly in adapt_fft_datapath. Pairs are fed back to
// back as in a twiddle stage, with the low-half carries that random transforms never
// reach (a carry of 2 into the high half of a - b + 1) and the extreme words.
module butterfly_tb;

    logic clk = 1'b0;
    int   failures = 0;
    int   checked = 0;

    always #0.5 clk = !clk;

    logic        fft_valid = 1'b0;
    logic        fft_bottom = 1'b0;
    logic [63:0] read_data = '0;

    adapt_fft_datapath u_datapath (
        .clk                 (clk),
        .rst                 (1'b0),
        .capture_valid       (1'b0),
        .capture_kind        (5'd0),
        .capture_zero        (1'b0),
        .capture_sample      (8'd0),
        .capture_read_x      (32'd0),
        .capture_read_fb     (32'd0),
        .fft_valid           (fft_valid),
        .fft_kind            (3'b001),
        .fft_bottom          (fft_bottom),
        .fft_from_b          (1'b0),
        .fft_address         (8'd0),
        .fft_twiddle         (7'd0),
        .fft_first           (1'b0),
        .fft_last            (1'b0),
        .loop_gain           (32'h0000_4000),
        .error_shift         (5'd0),
        .basis_shift         (5'd0),
        .step_shift          (5'd0),
        .fft_a_read_data     (read_data),
        .fft_b_read_data     (64'd0),
        .fft_write_a         (),
        .fft_write_b         (),
        .fft_write_address   (),
        .fft_write_data      (),
        .error_write         (),
        .error_write_address (),
        .error_write_data    (),
        .error_read          (),
        .error_read_address  (),
        .error_read_data     (64'd0),
        .weight_read         (),
        .weight_read_address (),
        .weight_read_data    (32'd0),
        .gradient_ready      (),
        .gradient_scaled_i   (),
        .gradient_scaled_q   ()
    );

    // pairs, I and Q parts of top and bottom
    localparam int PAIRS = 4000;

    logic [63:0] tops [PAIRS];
    logic [63:0] bottoms [PAIRS];

    function automatic logic [31:0] pick(input int k, input int n);
        logic [31:0] value;
        value = $urandom();
        case ((k + n) % 8)
            0: value[15:0] = 16'hFFFF;
            1: value[15:0] = 16'h0000;
            2: value = 32'h7FFF_FFFF;
            3: value = 32'h8000_0000;
            default: begin
            end
        endcase
        return value;
    endfunction

    // reference results per part
    function automatic logic [31:0] top_half(input logic [31:0] a, input logic [31:0] b);
        logic signed [33:0] sum;
        sum = $signed({a[31], a}) + $signed({b[31], b}) + 34'sd1;
        return sum[32:1];
    endfunction

    function automatic logic [31:0] bottom_half(input logic [31:0] a, input logic [31:0] b);
        logic signed [33:0] difference;
        difference = $signed({a[31], a}) - $signed({b[31], b}) + 34'sd1;
        return difference[32:1];
    endfunction

    // The read data of the pair issued in cycles 2p and 2p + 1 is at the macro output
    // one cycle later; the butterfly ends two cycles after the bottom word is registered.
    // Cycle 0 begins at the first rising edge.
    int cycle = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        int p;
        int bottom_pair;
        fft_valid = cycle < 2 * PAIRS;
        fft_bottom = cycle[0];
        p = (cycle - 1) / 2;
        if (cycle >= 1 && p < PAIRS) begin
            read_data = cycle[0] ? tops[p] : bottoms[p];
        end

        // difference at the operand mux in bottom's cycle 3, outputs in cycle 4
        bottom_pair = (cycle - 4) / 2;
        if (cycle >= 4 && cycle[0] == 1'b0 && bottom_pair < PAIRS) begin
            for (int part = 0; part < 2; part++) begin
                logic [31:0] a;
                logic [31:0] b;
                logic [31:0] difference;
                a = tops[bottom_pair][32 * part +: 32];
                b = bottoms[bottom_pair][32 * part +: 32];
                difference = part == 0 ? u_datapath.difference_i : u_datapath.difference_q;
                if (difference !== a - b) begin
                    $display("FAIL pair %0d part %0d: difference %h, expected %h", bottom_pair, part, difference, a - b);
                    failures++;
                end
            end
        end
        bottom_pair = (cycle - 5) / 2;
        if (cycle >= 5 && cycle[0] == 1'b1 && bottom_pair < PAIRS) begin
            for (int part = 0; part < 2; part++) begin
                logic [31:0] a;
                logic [31:0] b;
                logic [31:0] top;
                logic [31:0] bottom;
                a = tops[bottom_pair][32 * part +: 32];
                b = bottoms[bottom_pair][32 * part +: 32];
                top = part == 0 ? u_datapath.top_i : u_datapath.top_q;
                bottom = part == 0 ? u_datapath.bottom_i : u_datapath.bottom_q;
                if (top !== top_half(a, b) || bottom !== bottom_half(a, b)) begin
                    $display("FAIL pair %0d part %0d: %h %h from %h %h, expected %h %h", bottom_pair, part,
                             top, bottom, a, b, top_half(a, b), bottom_half(a, b));
                    failures++;
                end
                checked++;
            end
        end
    end

    initial begin
        for (int k = 0; k < PAIRS; k++) begin
            tops[k] = {pick(k, 3), pick(k, 0)};
            bottoms[k] = {pick(k / 8, 6), pick(k / 8, 1)};
        end
        repeat (2 * PAIRS + 10) @(posedge clk);
        if (failures == 0 && checked == 2 * PAIRS) begin
            $display("BUTTERFLY PASS %0d parts", checked);
        end else begin
            $display("BUTTERFLY FAIL %0d of %0d parts", failures, checked);
        end
        $finish;
    end

endmodule
