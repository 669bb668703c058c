// Capture-side registers of the adaptation engine: the samples read from the capture,
// the x delay line and the basis arithmetic after the real multipliers
// (p2, b3 and b5, each rounded half up and saturated; p1 comes from the complex sums).
module adapt_basis (
    input  logic        clk,

    // capture read data, one cycle after the read
    input  logic        load_sample,
    input  logic        zero_sample,
    input  logic [31:0] read_x,
    input  logic [31:0] read_fb,

    // product strobes
    input  logic        load_power2,
    input  logic        load_basis3,
    input  logic        load_basis5,
    input  logic [49:0] product0,
    input  logic [49:0] product1,
    input  logic [49:0] product2,
    input  logic [49:0] product3,

    output logic [31:0] sample,
    output logic [31:0] feedback,
    output logic [31:0] error_sample,
    output logic [31:0] scale_sample,
    output logic [15:0] power2,
    output logic [31:0] basis
);

    // sample registers
    always_ff @(posedge clk) begin
        if (load_sample) begin
            sample <= zero_sample ? 32'd0 : read_x;
            feedback <= read_fb;
        end
    end

    // x delay line for the error pass (1 cycle) and the order-3 load (5 cycles)
    logic [31:0] delay2;
    logic [31:0] delay3;
    logic [31:0] delay4;

    always_ff @(posedge clk) begin
        error_sample <= sample;
        delay2 <= error_sample;
        delay3 <= delay2;
        delay4 <= delay3;
        scale_sample <= delay4;
    end

    // p2
    logic [33:0] square_rounded;

    assign square_rounded = product2[33:0] + 34'h4000;

    always_ff @(posedge clk) begin
        if (load_power2) begin
            power2 <= square_rounded[33:31] != 3'b000 ? 16'hFFFF : square_rounded[30:15];
        end
    end

    // b3 = x * p1 and b5 = x * p2 per part
    function automatic logic [15:0] scale_part(input logic [49:0] product);
        logic signed [35:0] rounded;
        rounded = $signed(product[35:0]) + 36'sh4000;
        if (rounded[35:30] == '0 || rounded[35:30] == '1) begin
            return rounded[30:15];
        end
        return rounded[35] ? 16'h8000 : 16'h7FFF;
    endfunction

    always_ff @(posedge clk) begin
        if (load_basis3) begin
            basis <= {scale_part(product3), scale_part(product2)};
        end else if (load_basis5) begin
            basis <= {scale_part(product1), scale_part(product0)};
        end
    end

endmodule
