// CFR stage registers on the register bus: thresholds and peak counters
module cfr_registers (
    input  logic        clk,
    input  logic        rst,
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [3:0]  bus_address,
    input  logic [31:0] bus_write_data,
    output logic [31:0] bus_read_data,
    output logic        bus_error,
    input  logic        peak_event,
    input  logic        skip_event,
    output logic [15:0] threshold,
    output logic [31:0] threshold_sq
);

    localparam logic [3:0] THRESHOLD_WORD = 4'd0;
    localparam logic [3:0] THRESHOLD_SQ_WORD = 4'd1;
    localparam logic [3:0] PEAK_COUNT_WORD = 4'd2;
    localparam logic [3:0] SKIP_COUNT_WORD = 4'd3;

    // Writes take effect at the end of the request cycle, so the stage sees a
    // write requested in cycle 0 of a slot when it reads its controls in cycle 1.
    logic write_enable;

    assign write_enable = bus_request & bus_write;

    // thresholds
    always_ff @(posedge clk) begin
        if (rst) begin
            threshold <= 16'h7FFF;
            threshold_sq <= 32'hFFFF_FFFF;
        end else if (write_enable) begin
            if (bus_address == THRESHOLD_WORD) begin
                threshold <= bus_write_data[15:0];
            end
            if (bus_address == THRESHOLD_SQ_WORD) begin
                threshold_sq <= bus_write_data;
            end
        end
    end

    // Counters saturate. A write clears, and an event in the same cycle counts
    // after the clear.
    logic [31:0] peak_count;
    logic [31:0] skip_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            peak_count <= '0;
        end else if (write_enable && bus_address == PEAK_COUNT_WORD) begin
            peak_count <= {31'd0, peak_event};
        end else if (peak_event && peak_count != '1) begin
            peak_count <= peak_count + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skip_count <= '0;
        end else if (write_enable && bus_address == SKIP_COUNT_WORD) begin
            skip_count <= {31'd0, skip_event};
        end else if (skip_event && skip_count != '1) begin
            skip_count <= skip_count + 32'd1;
        end
    end

    // reads: registers are read in the cycle after the request and answered
    // three cycles after it
    logic        read_request;
    logic [3:0]  read_address;
    logic [31:0] read_value;
    logic [31:0] read_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_request <= 1'b0;
        end else begin
            read_request <= bus_request & !bus_write;
        end
    end

    always_ff @(posedge clk) begin
        if (bus_request) begin
            read_address <= bus_address;
        end
    end

    always_comb begin
        case (read_address)
            THRESHOLD_WORD: read_value = {16'd0, threshold};
            THRESHOLD_SQ_WORD: read_value = threshold_sq;
            PEAK_COUNT_WORD: read_value = peak_count;
            SKIP_COUNT_WORD: read_value = skip_count;
            default: read_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q <= '0;
            bus_read_data <= '0;
        end else begin
            read_q <= read_request ? read_value : '0;
            bus_read_data <= read_q;
        end
    end

    assign bus_error = 1'b0;

endmodule
