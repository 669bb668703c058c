// Register bus window onto the weight SRAM, on the free-running clock
module adapt_window (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_use,

    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [7:0]  bus_address,
    input  logic [31:0] bus_write_data,
    output logic [31:0] bus_read_data,
    output logic        bus_error,

    // SRAM access in the cycle after the request
    output logic        pending,
    output logic        access,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] sram_read_data
);

    logic request_q;
    logic refused_q;
    logic answer_read;
    logic answer_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_q <= 1'b0;
            refused_q <= 1'b0;
            access_write <= 1'b0;
        end else begin
            request_q <= bus_request;
            refused_q <= bus_request && in_use;
            access_write <= bus_request && bus_write && !in_use;
        end
    end

    always_ff @(posedge clk) begin
        if (bus_request) begin
            access_address <= bus_address;
            access_write_data <= {16'd0, bus_write_data[15:0]};
        end
    end

    assign access = request_q && !refused_q;
    assign pending = bus_request || request_q;

    // answer three cycles after the request
    always_ff @(posedge clk) begin
        if (rst) begin
            answer_read <= 1'b0;
            answer_error <= 1'b0;
            bus_read_data <= '0;
            bus_error <= 1'b0;
        end else begin
            answer_read <= access && !access_write;
            answer_error <= refused_q;
            bus_read_data <= answer_read ? {16'd0, sram_read_data[15:0]} : 32'd0;
            bus_error <= answer_error;
        end
    end

endmodule
