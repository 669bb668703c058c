// Register bus from the bridge to the units.
// A request is decoded into one select per unit and registered together with the
// shared write flag, address and data. Each unit answers three cycles after its
// select and the answers are ORed into the response register, so the bridge sees
// the response five cycles after its request. An address in no unit's range gets
// an error at the same point.
module register_bus (
    input  logic        clk,
    input  logic        rst,
    input  logic        request,
    input  logic        write,
    input  logic [11:2] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        error,
    output logic        ctrl_select,
    output logic        cfr0_select,
    output logic        cfr1_select,
    output logic        pulse_select,
    output logic        dpd_select,
    output logic        adapt_select,
    output logic        capture_select,
    output logic        unit_write,
    output logic [11:2] unit_address,
    output logic [31:0] unit_write_data,
    input  logic [31:0] ctrl_read_data,
    input  logic        ctrl_error,
    input  logic [31:0] cfr0_read_data,
    input  logic        cfr0_error,
    input  logic [31:0] cfr1_read_data,
    input  logic        cfr1_error,
    input  logic [31:0] pulse_read_data,
    input  logic        pulse_error,
    input  logic [31:0] dpd_read_data,
    input  logic        dpd_error,
    input  logic [31:0] adapt_read_data,
    input  logic        adapt_error,
    input  logic [31:0] capture_read_data,
    input  logic        capture_error
);

    logic       ctrl_hit;
    logic       cfr0_hit;
    logic       cfr1_hit;
    logic       pulse_hit;
    logic       dpd_hit;
    logic       adapt_hit;
    logic       capture_hit;
    logic       unmapped;
    logic [3:0] unmapped_delay;

    // address map, on word addresses
    assign ctrl_hit = address[11:8] == 4'h0;
    assign cfr0_hit = address[11:6] == 6'h04;
    assign cfr1_hit = address[11:6] == 6'h05;
    assign pulse_hit = address[11:7] == 5'h04;
    assign dpd_hit = address[11:8] == 4'h3;
    assign adapt_hit = address[11:10] == 2'b01;
    assign capture_hit = address[11];
    assign unmapped = !(ctrl_hit || cfr0_hit || cfr1_hit || pulse_hit || dpd_hit || adapt_hit || capture_hit);

    // request stage
    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_select <= 1'b0;
            cfr0_select <= 1'b0;
            cfr1_select <= 1'b0;
            pulse_select <= 1'b0;
            dpd_select <= 1'b0;
            adapt_select <= 1'b0;
            capture_select <= 1'b0;
            unit_write <= 1'b0;
            unit_address <= '0;
            unit_write_data <= '0;
        end else begin
            ctrl_select <= request && ctrl_hit;
            cfr0_select <= request && cfr0_hit;
            cfr1_select <= request && cfr1_hit;
            pulse_select <= request && pulse_hit;
            dpd_select <= request && dpd_hit;
            adapt_select <= request && adapt_hit;
            capture_select <= request && capture_hit;
            if (request) begin
                unit_write <= write;
                unit_address <= address;
                unit_write_data <= write_data;
            end
        end
    end

    // response stage
    always_ff @(posedge clk) begin
        if (rst) begin
            unmapped_delay <= '0;
            read_data <= '0;
            error <= 1'b0;
        end else begin
            unmapped_delay <= {unmapped_delay[2:0], request && unmapped};
            read_data <= ctrl_read_data | cfr0_read_data | cfr1_read_data | pulse_read_data
                       | dpd_read_data | adapt_read_data | capture_read_data;
            error <= ctrl_error | cfr0_error | cfr1_error | pulse_error
                   | dpd_error | adapt_error | capture_error | unmapped_delay[3];
        end
    end

endmodule
