// Generator allocation: a peak takes the lowest free generator, or is skipped
module cfr_allocator (
    input  logic       clk,
    input  logic       rst,
    input  logic       peak,
    input  logic [3:0] free,
    output logic [3:0] grant,
    output logic       peak_event,
    output logic       skip_event
);

    always_comb begin
        grant = 4'd0;
        if (peak) begin
            if (free[0]) begin
                grant[0] = 1'b1;
            end else if (free[1]) begin
                grant[1] = 1'b1;
            end else if (free[2]) begin
                grant[2] = 1'b1;
            end else if (free[3]) begin
                grant[3] = 1'b1;
            end
        end
    end

    // counter events
    always_ff @(posedge clk) begin
        if (rst) begin
            peak_event <= 1'b0;
            skip_event <= 1'b0;
        end else begin
            peak_event <= peak;
            skip_event <= peak & (free == 4'd0);
        end
    end

endmodule
