// Peak detector. It forms p = I*I + Q*Q of every sample and marks a candidate
// when p is above THRESHOLD_SQ and above the previous sample's p. The candidate
// becomes a peak when the next sample's p is not above it. That is decided in
// cycle 4 of the next sample, so peak is valid only in that cycle.
module cfr_peak_detector (
    input  logic        clk,
    input  logic        rst,
    input  logic        data_load,
    input  logic        in_first,
    input  logic        marker,
    input  logic [31:0] square_data,
    input  logic [31:0] split_data,
    input  logic        slot_bypass,
    input  logic [31:0] threshold_sq,
    output logic [31:0] power,
    output logic        power_load,
    output logic        peak
);

    // cycle 1: partial products of the squares
    logic [3:0][21:0] partials_i;
    logic [3:0][21:0] partials_q;

    cfr_multiplier u_square_i (
        .clk      (clk),
        .enable   (data_load),
        .a        (17'($signed(square_data[15:0]))),
        .b        (17'($signed(split_data[15:0]))),
        .partials (partials_i)
    );

    cfr_multiplier u_square_q (
        .clk      (clk),
        .enable   (data_load),
        .a        (17'($signed(square_data[31:16]))),
        .b        (17'($signed(split_data[31:16]))),
        .partials (partials_q)
    );

    // cycle 2: the squares
    logic signed [33:0] square_sum_i;
    logic signed [33:0] square_sum_q;
    logic [30:0]        square_i;
    logic [30:0]        square_q;

    assign square_sum_i = 34'($signed(partials_i[0])) + (34'($signed(partials_i[1])) <<< 4) + (34'($signed(partials_i[2])) <<< 8) + (34'($signed(partials_i[3])) <<< 12);
    assign square_sum_q = 34'($signed(partials_q[0])) + (34'($signed(partials_q[1])) <<< 4) + (34'($signed(partials_q[2])) <<< 8) + (34'($signed(partials_q[3])) <<< 12);

    logic square_load;

    always_ff @(posedge clk) begin
        square_load <= rst || data_load;
    end

    always_ff @(posedge clk) begin
        if (square_load) begin
            square_i <= square_sum_i[30:0];
            square_q <= square_sum_q[30:0];
        end
    end

    // cycle 3: power, UQ2.30
    always_ff @(posedge clk) begin
        power_load <= rst || square_load;
    end

    always_ff @(posedge clk) begin
        if (power_load) begin
            power <= 32'(square_i) + 32'(square_q);
        end
    end

    // strobes: THRESHOLD_SQ in cycle 1, decision in cycle 4
    logic threshold_strobe_low;
    logic threshold_strobe_high;
    logic strobe_low;
    logic strobe_high;
    logic strobe_decide;

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            threshold_strobe_low <= 1'b0;
            threshold_strobe_high <= 1'b0;
            strobe_low <= 1'b0;
            strobe_high <= 1'b0;
            strobe_decide <= 1'b0;
        end else begin
            threshold_strobe_low <= in_first;
            threshold_strobe_high <= in_first;
            strobe_low <= marker;
            strobe_high <= marker;
            strobe_decide <= marker;
        end
    end

    // threshold for this sample
    logic [31:0] threshold_held;

    always_ff @(posedge clk) begin
        if (threshold_strobe_low) begin
            threshold_held[15:0] <= threshold_sq[15:0];
        end
        if (threshold_strobe_high) begin
            threshold_held[31:16] <= threshold_sq[31:16];
        end
    end

    // peak rule
    logic [31:0] power_previous;
    logic        above;
    logic        rising;
    logic        candidate;

    assign above = power > threshold_held;
    assign rising = power > power_previous;

    always_ff @(posedge clk) begin
        if (rst) begin
            power_previous <= '0;
        end else begin
            if (strobe_low) begin
                power_previous[15:0] <= power[15:0];
            end
            if (strobe_high) begin
                power_previous[31:16] <= power[31:16];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate <= 1'b0;
        end else if (strobe_high) begin
            candidate <= above & rising & !slot_bypass;
        end
    end

    assign peak = strobe_decide & candidate & !rising;

endmodule
