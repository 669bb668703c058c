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
    // a - round(gradient / 2^s) = floor((2a - g) / 2). The subtraction is registered before
    // the saturation because the two do not fit one cycle after mapping.
    logic subtract;
    logic finish;

    always_ff @(posedge clk) begin
        if (rst) begin
            subtract <= 1'b0;
            finish <= 1'b0;
        end else begin
            subtract <= ready;
            finish <= subtract;
        end
    end

    // A scaled gradient beyond 20 bits saturates the result whatever the coefficient, so the
    // subtraction only needs 21 bits.
    function automatic logic [20:0] twice_difference(input logic [15:0] current, input logic [52:0] scaled);
        return {{4{current[15]}}, current, 1'b0} - {scaled[19], scaled[19:0]};
    endfunction

    function automatic logic out_of_range(input logic [52:0] scaled);
        return scaled[52:19] != '0 && scaled[52:19] != '1;
    endfunction

    function automatic logic [15:0] saturated(input logic [20:0] difference, input logic overflow,
                                              input logic negative);
        if (overflow) begin
            return negative ? 16'h7FFF : 16'h8000;
        end
        if (difference[20:16] == '0 || difference[20:16] == '1) begin
            return difference[16:1];
        end
        return difference[20] ? 16'h8000 : 16'h7FFF;
    endfunction

    logic [20:0] difference_i;
    logic [20:0] difference_q;
    logic        overflow_i;
    logic        overflow_q;
    logic        negative_i;
    logic        negative_q;

    always_ff @(posedge clk) begin
        if (subtract) begin
            difference_i <= twice_difference(coef_read_data[15:0], scaled_i);
            difference_q <= twice_difference(coef_read_data[31:16], scaled_q);
            overflow_i <= out_of_range(scaled_i);
            overflow_q <= out_of_range(scaled_q);
            negative_i <= scaled_i[52];
            negative_q <= scaled_q[52];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            coef_write_enable <= 1'b0;
            coef_write_index <= '0;
            coef_write_data <= '0;
            done <= 1'b0;
        end else begin
            coef_write_enable <= finish;
            done <= finish && final_coefficient;
            if (finish) begin
                coef_write_index <= index;
                coef_write_data <= {saturated(difference_q, overflow_q, negative_q),
                                    saturated(difference_i, overflow_i, negative_i)};
            end
        end
    end

endmodule
