// AHB-Lite slave and the hclk side of the register bridge.
// An accepted word transfer is copied into hold registers and passed to the core
// with a four-phase request and acknowledge, while hreadyout stays low. Other
// sizes, misaligned addresses and every transfer seen while the core is in reset
// get a two-cycle ERROR, and a transfer still waiting when the core reset is seen
// ends with one.
module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic        hmastlock,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,
    input  logic        irq_core,
    input  logic        core_reset_flag,
    output logic        bridge_request,
    input  logic        bridge_acknowledge,
    output logic [11:2] bridge_address,
    output logic        bridge_write,
    output logic [31:0] bridge_write_data,
    input  logic [31:0] bridge_read_data,
    input  logic        bridge_error
);

    typedef enum logic [1:0] {
        IDLE,
        WRITE_DATA,
        RAISE,
        WAIT_ACKNOWLEDGE
    } state_t;

    state_t state;
    logic   reset;
    logic   core_in_reset;
    logic   acknowledge;
    logic   transfer;
    logic   supported;
    logic   accept;

    // hresetn is released on an hclk edge, so it is used directly
    assign reset = !hresetn;

    // from the clk domain
    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk (hclk),
        .rst (reset),
        .in  (core_reset_flag),
        .out (core_in_reset)
    );

    // Resets to 1 so that the first request after hresetn waits for a low
    // acknowledge sampled after the reset, not one left from before it.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk (hclk),
        .rst (reset),
        .in  (bridge_acknowledge),
        .out (acknowledge)
    );

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk (hclk),
        .rst (reset),
        .in  (irq_core),
        .out (irq)
    );

    // address phase
    assign transfer = hsel && hready && htrans[1] && state == IDLE && hreadyout;
    assign supported = hsize == 3'b010 && haddr[1:0] == 2'b00;
    assign accept = transfer && supported && !core_in_reset;

    // Hold registers have no reset and hresetn stays out of their enables. A
    // request cut short by hresetn is still taken by the core, which copies
    // these registers within a few clk cycles of the request rising.
    always_ff @(posedge hclk) begin
        if (accept) begin
            bridge_address <= haddr[11:2];
            bridge_write <= hwrite;
        end
        if (state == WRITE_DATA) begin
            bridge_write_data <= hwdata;
        end
    end

    // transfer sequence
    always_ff @(posedge hclk) begin
        if (reset) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= '0;
            bridge_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (!hreadyout) begin
                        hreadyout <= 1'b1;
                    end else if (transfer) begin
                        hreadyout <= 1'b0;
                        hresp <= !accept;
                        if (accept && hwrite) begin
                            state <= WRITE_DATA;
                        end else if (accept) begin
                            state <= RAISE;
                        end
                    end else begin
                        hresp <= 1'b0;
                    end
                end

                WRITE_DATA: begin
                    state <= RAISE;
                end

                RAISE: begin
                    if (core_in_reset) begin
                        hresp <= 1'b1;
                        state <= IDLE;
                    end else if (!acknowledge) begin
                        bridge_request <= 1'b1;
                        state <= WAIT_ACKNOWLEDGE;
                    end
                end

                WAIT_ACKNOWLEDGE: begin
                    if (core_in_reset) begin
                        bridge_request <= 1'b0;
                        hresp <= 1'b1;
                        state <= IDLE;
                    end else if (acknowledge) begin
                        bridge_request <= 1'b0;
                        hresp <= bridge_error;
                        hreadyout <= !bridge_error;
                        state <= IDLE;
                        if (!bridge_write) begin
                            hrdata <= bridge_read_data;
                        end
                    end
                end
            endcase
        end
    end

endmodule
