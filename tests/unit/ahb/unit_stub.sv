// Register bus stand-in for a unit: a word store that answers three cycles after
// its select. The last word of the range refuses every access with an error, as a
// busy SRAM window or a locked shadow bank would.
module unit_stub #(
    parameter int ADDRESS_WIDTH = 4
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     bus_request,
    input  logic                     bus_write,
    input  logic [ADDRESS_WIDTH-1:0] bus_address,
    input  logic [31:0]              bus_write_data,
    output logic [31:0]              bus_read_data,
    output logic                     bus_error
);

    logic [31:0] memory [0:2**ADDRESS_WIDTH-1];
    logic [31:0] read_stage [0:1];
    logic [1:0]  error_stage;
    logic        refused;

    assign refused = bus_address == '1;

    // store, not reset
    always_ff @(posedge clk) begin
        if (bus_request && bus_write && !refused) begin
            memory[bus_address] <= bus_write_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_stage[0] <= '0;
            read_stage[1] <= '0;
            error_stage <= '0;
            bus_read_data <= '0;
            bus_error <= 1'b0;
        end else begin
            read_stage[0] <= (bus_request && !bus_write && !refused) ? memory[bus_address] : '0;
            read_stage[1] <= read_stage[0];
            bus_read_data <= read_stage[1];
            error_stage <= {error_stage[0], bus_request && refused};
            bus_error <= error_stage[1];
        end
    end

endmodule
