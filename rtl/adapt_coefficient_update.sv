// Shadow coefficient update: a - 2^-s * gradient, rounded half up, saturated to Q2.14
module adapt_coefficient_update (
    input  logic        clk,
    input  logic        rst,
    input  logic        ready,
    input  logic [52:0] scaled_i,
    input  logic [52:0] scaled_q,
    input  logic [3:0]  index,
    input  logic        final_coefficient,

    // shadow bank port of the predistorter
    output logic [3:0]  coef_read_index,
    input  logic [31:0] coef_read_data,
    output logic        coef_write_enable,
    output logic [3:0]  coef_write_index,
    output logic [31:0] coef_write_data,

    output logic        done
);

    // The read index follows the coefficient from the start of its gradient stage, so the
    // shadow word has long settled when the gradient is ready.
    assign coef_read_index = index;

    // One cycle after ready the block shifter holds g = floor(2 * gradient / 2^s), and
    // a - round(gradient / 2^s) = floor((2a - g) / 2).
    logic subtract;

    always_ff @(posedge clk) begin
        if (rst) begin
            subtract <= 1'b0;
        end else begin
            subtract <= ready;
        end
    end

    // A scaled gradient beyond 20 bits saturates the result whatever the coefficient, so the
    // subtraction only needs 21 bits.
    function automatic logic [15:0] step(input logic [15:0] current, input logic [52:0] scaled);
        logic [20:0] difference;
        if (scaled[52:19] != '0 && scaled[52:19] != '1) begin
            return scaled[52] ? 16'h7FFF : 16'h8000;
        end
        difference = {{4{current[15]}}, current, 1'b0} - {scaled[19], scaled[19:0]};
        if (difference[20:16] == '0 || difference[20:16] == '1) begin
            return difference[16:1];
        end
        return difference[20] ? 16'h8000 : 16'h7FFF;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            coef_write_enable <= 1'b0;
            coef_write_index <= '0;
            coef_write_data <= '0;
            done <= 1'b0;
        end else begin
            coef_write_enable <= subtract;
            done <= subtract && final_coefficient;
            if (subtract) begin
                coef_write_index <= index;
                coef_write_data <= {step(coef_read_data[31:16], scaled_q), step(coef_read_data[15:0], scaled_i)};
            end
        end
    end

endmodule
