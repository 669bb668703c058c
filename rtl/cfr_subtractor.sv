// Pulse subtraction: delayed sample minus the sum of the generator parts,
// rounded half up once and saturated, then the output register. The sum runs
// every cycle and is taken for I in cycle 76 and for Q in cycle 78.
module cfr_subtractor (
    input  logic             clk,
    input  logic             rst,
    input  logic             stage_marker,
    input  logic             output_marker,
    input  logic [3:0][32:0] parts,
    input  logic [31:0]      delayed_data,
    input  logic             delayed_valid_low,
    input  logic             delayed_valid_high,
    input  logic             delayed_bypass_low,
    input  logic             delayed_bypass_high,
    output logic             out_valid,
    output logic [31:0]      out_data
);

    // strobes
    logic stage_strobe;
    logic output_strobe_low;
    logic output_strobe_high;

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_strobe <= 1'b0;
            output_strobe_low <= 1'b0;
            output_strobe_high <= 1'b0;
        end else begin
            stage_strobe <= stage_marker;
            output_strobe_low <= output_marker;
            output_strobe_high <= output_marker;
        end
    end

    // correction = round_half_up(-sum, 15), from 2^14 - sum in 36 bits
    logic signed [35:0] sum;
    logic signed [19:0] correction;
    logic signed [19:0] correction_i;

    assign sum = 36'sd16384 - 36'($signed(parts[0])) - 36'($signed(parts[1])) - 36'($signed(parts[2])) - 36'($signed(parts[3]));

    always_ff @(posedge clk) begin
        correction <= sum[34:15];
    end

    always_ff @(posedge clk) begin
        if (stage_strobe) begin
            correction_i <= correction;
        end
    end

    // delayed sample plus correction, saturated to Q1.15
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [20:0] wide_i;
    logic signed [20:0] wide_q;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;

    assign x_i = delayed_data[15:0];
    assign x_q = delayed_data[31:16];
    assign wide_i = 21'(x_i) + (delayed_bypass_low ? 21'sd0 : 21'(correction_i));
    assign wide_q = 21'(x_q) + (delayed_bypass_high ? 21'sd0 : 21'(correction));

    always_comb begin
        if (wide_i > 21'sd32767) begin
            y_i = 16'sh7FFF;
        end else if (wide_i < -21'sd32768) begin
            y_i = 16'sh8000;
        end else begin
            y_i = wide_i[15:0];
        end
        if (wide_q > 21'sd32767) begin
            y_q = 16'sh7FFF;
        end else if (wide_q < -21'sd32768) begin
            y_q = 16'sh8000;
        end else begin
            y_q = wide_q[15:0];
        end
    end

    // output register, 0 in an empty slot
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_data <= '0;
        end else begin
            if (output_strobe_low) begin
                out_valid <= delayed_valid_low;
                out_data[15:0] <= delayed_valid_low ? y_i : 16'd0;
            end
            if (output_strobe_high) begin
                out_data[31:16] <= delayed_valid_high ? y_q : 16'd0;
            end
        end
    end

endmodule
