// Core side of the register bridge.
// A request that rises after the core reset is copied from the hold registers
// onto the register bus, and the response is captured five cycles later. The
// acknowledge is raised only if the request stayed high all that time, and it
// is dropped when the request falls.
module ahb_bridge_core (
    input  logic        clk,
    input  logic        rst,
    output logic        core_reset_flag,
    input  logic        bridge_request,
    output logic        bridge_acknowledge,
    input  logic [11:2] bridge_address,
    input  logic        bridge_write,
    input  logic [31:0] bridge_write_data,
    output logic [31:0] bridge_read_data,
    output logic        bridge_error,
    output logic        bus_request,
    output logic        bus_write,
    output logic [11:2] bus_address,
    output logic [31:0] bus_write_data,
    input  logic [31:0] bus_read_data,
    input  logic        bus_error
);

    localparam logic [2:0] RESPONSE_CYCLE = 3'd5;

    typedef enum logic [1:0] {
        IDLE,
        BUSY,
        ACKNOWLEDGE
    } state_t;

    state_t     state;
    logic       request;
    logic       armed;
    logic [2:0] count;
    logic       take;
    logic       response;

    // The synchronizer and armed come out of reset as if the request had been
    // high, so a request already high when the reset ends is not taken.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk (clk),
        .rst (rst),
        .in  (bridge_request),
        .out (request)
    );

    assign take = state == IDLE && request && armed;
    assign response = state == BUSY && count == RESPONSE_CYCLE;

    // handshake and bus request
    always_ff @(posedge clk) begin
        if (rst) begin
            core_reset_flag <= 1'b1;
            state <= IDLE;
            armed <= 1'b0;
            count <= '0;
            bridge_acknowledge <= 1'b0;
            bus_request <= 1'b0;
            bus_write <= 1'b0;
            bus_address <= '0;
            bus_write_data <= '0;
        end else begin
            core_reset_flag <= 1'b0;
            bus_request <= take;

            if (take) begin
                armed <= 1'b0;
            end else if (!request) begin
                armed <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (take) begin
                        bus_write <= bridge_write;
                        bus_address <= bridge_address;
                        bus_write_data <= bridge_write_data;
                        count <= '0;
                        state <= BUSY;
                    end
                end

                // A request that fell meanwhile was cut short by hresetn: the
                // transfer is done, but not acknowledged.
                BUSY: begin
                    count <= count + 3'd1;
                    if (response && request && !armed) begin
                        bridge_acknowledge <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end else if (response) begin
                        state <= IDLE;
                    end
                end

                ACKNOWLEDGE: begin
                    if (!request) begin
                        bridge_acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // response hold, no reset so that a core reset cannot change an answer
    // that the slave is about to take
    always_ff @(posedge clk) begin
        if (response) begin
            bridge_read_data <= bus_read_data;
            bridge_error <= bus_error;
        end
    end

endmodule
