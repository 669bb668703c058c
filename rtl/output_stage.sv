// Stream output registers: one valid cycle per sample, data 0 elsewhere
module output_stage (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_first,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        tx_out_tvalid,
    output logic [31:0] tx_out_tdata
);

    logic send;

    assign send = in_first && in_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            tx_out_tvalid <= 1'b0;
            tx_out_tdata <= 32'd0;
        end else begin
            tx_out_tvalid <= send;
            tx_out_tdata <= send ? in_data : 32'd0;
        end
    end

endmodule
