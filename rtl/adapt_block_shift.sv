// Block shift to 18 bits in two stages: scale by 2^shift, round half up, saturate
module adapt_block_shift (
    input  logic        clk,
    input  logic        load,
    input  logic [52:0] value,
    input  logic [4:0]  shift,
    output logic [52:0] guarded,
    output logic [17:0] result
);

    // The caller places the rounding point 31 bits up, so value >>> (31 - shift) keeps one
    // guard bit below the 18-bit result. The coefficient update also borrows this stage.
    always_ff @(posedge clk) begin
        if (load) begin
            guarded <= $signed(value) >>> (5'd31 - shift);
        end
    end

    // result = (guarded + 1) >>> 1 fits when -2^18 - 1 <= guarded <= 2^18 - 2
    logic upper_zero;
    logic upper_ones;
    logic low_ones;
    logic too_high;
    logic too_low;
    logic [18:0] rounded;

    assign upper_zero = guarded[51:18] == '0;
    assign upper_ones = guarded[51:19] == '1;
    assign low_ones = guarded[17:0] == '1;
    assign too_high = !guarded[52] && (!upper_zero || low_ones);
    assign too_low = guarded[52] && !(upper_ones && (guarded[18] || low_ones));
    assign rounded = guarded[18:0] + 19'd1;

    always_ff @(posedge clk) begin
        if (too_high) begin
            result <= 18'h1FFFF;
        end else if (too_low) begin
            result <= 18'h20000;
        end else begin
            result <= rounded[18:1];
        end
    end

endmodule
