// Two-flop synchronizer for a level
module sync_bit #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic in,
    output logic out
);

    logic first;
    logic second;

    always_ff @(posedge clk) begin
        if (rst) begin
            first <= RESET_VALUE;
            second <= RESET_VALUE;
        end else begin
            first <= in;
            second <= first;
        end
    end

    assign out = second;

endmodule
