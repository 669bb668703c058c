// Register bus window onto the two capture SRAMs, on the free-running clock
module capture_window (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_use,

    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [8:0]  bus_address,
    input  logic [31:0] bus_write_data,
    output logic [31:0] bus_read_data,
    output logic        bus_error,

    // SRAM access in the cycle after the request, address bit 8 selects the feedback SRAM
    output logic        pending,
    output logic        access_x,
    output logic        access_fb,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] x_read_data,
    input  logic [31:0] fb_read_data
);

    logic request_q;
    logic refused_q;
    logic select_fb;
    logic answer_x;
    logic answer_fb;
    logic answer_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_q <= 1'b0;
            refused_q <= 1'b0;
            access_write <= 1'b0;
            select_fb <= 1'b0;
        end else begin
            request_q <= bus_request;
            refused_q <= bus_request && in_use;
            access_write <= bus_request && bus_write && !in_use;
            select_fb <= bus_address[8];
        end
    end

    always_ff @(posedge clk) begin
        if (bus_request) begin
            access_address <= bus_address[7:0];
            access_write_data <= bus_write_data;
        end
    end

    assign access_x = request_q && !refused_q && !select_fb;
    assign access_fb = request_q && !refused_q && select_fb;
    assign pending = bus_request || request_q;

    // answer three cycles after the request
    always_ff @(posedge clk) begin
        if (rst) begin
            answer_x <= 1'b0;
            answer_fb <= 1'b0;
            answer_error <= 1'b0;
            bus_read_data <= '0;
            bus_error <= 1'b0;
        end else begin
            answer_x <= access_x && !access_write;
            answer_fb <= access_fb && !access_write;
            answer_error <= refused_q;
            bus_read_data <= ({32{answer_x}} & x_read_data) | ({32{answer_fb}} & fb_read_data);
            bus_error <= answer_error;
        end
    end

endmodule
