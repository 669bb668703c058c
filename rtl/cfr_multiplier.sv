// First cycle of a two-cycle 17x17 signed product: four registered partial
// products, one per 4-bit slice of b. The user adds them, shifted by 0, 4, 8
// and 12 bits, in the next cycle together with its own operands.
module cfr_multiplier (
    input  logic               clk,
    input  logic               enable,
    input  logic signed [16:0] a,
    input  logic signed [16:0] b,
    output logic [3:0][21:0]   partials
);

    logic signed [21:0] wide_a;

    assign wide_a = 22'(a);

    always_ff @(posedge clk) begin
        if (enable) begin
            partials[0] <= wide_a * 22'($signed({1'b0, b[3:0]}));
            partials[1] <= wide_a * 22'($signed({1'b0, b[7:4]}));
            partials[2] <= wide_a * 22'($signed({1'b0, b[11:8]}));
            partials[3] <= wide_a * 22'($signed(b[16:12]));
        end
    end

endmodule
