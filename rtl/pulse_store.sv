// Cancellation pulse store: 31 complex taps h[k], shared by both CFR stages.
// Bus accesses are registered on arrival, performed in the next cycle and
// answered three cycles after bus_request.
module pulse_store (
    input  logic              clk,
    input  logic              rst,
    output logic [31*32-1:0]  taps,
    input  logic              bus_request,
    input  logic              bus_write,
    input  logic [6:2]        bus_address,
    input  logic [31:0]       bus_write_data,
    output logic [31:0]       bus_read_data,
    output logic              bus_error
);

    localparam int TAPS = 31;

    logic        request_q;
    logic        write_q;
    logic [4:0]  address_q;
    logic [31:0] write_data_q;
    logic [31:0] read_word;
    logic [31:0] answer_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_q <= 1'b0;
        end else begin
            request_q <= bus_request;
        end
    end

    always_ff @(posedge clk) begin
        if (bus_request) begin
            write_q <= bus_write;
            address_q <= bus_address;
            write_data_q <= bus_write_data;
        end
    end

    // taps
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic [31:0] word;

        assign taps[32*k +: 32] = word;

        always_ff @(posedge clk) begin
            if (rst) begin
                word <= 32'd0;
            end else if (request_q && write_q && address_q == 5'(k)) begin
                word <= write_data_q;
            end
        end
    end

    // offset 31 reads 0
    assign read_word = (address_q == 5'd31) ? 32'd0 : taps[32*address_q +: 32];

    always_ff @(posedge clk) begin
        if (rst) begin
            answer_data <= 32'd0;
            bus_read_data <= 32'd0;
        end else begin
            answer_data <= (request_q && !write_q) ? read_word : 32'd0;
            bus_read_data <= answer_data;
        end
    end

    // every offset answers OKAY
    assign bus_error = 1'b0;

endmodule
