// Cancellation pulse generator. After a grant it latches one tap of the
// stored pulse per slot, 31 in all, and multiplies its peak error by that tap
// on one real multiplier used four times a slot. The part register carries
// the real part of c*h[k] for one cycle and the imaginary part two cycles
// later, both at full precision (Q3.30).
module cfr_pulse_generator (
    input  logic               clk,
    input  logic               rst,
    input  logic               marker,
    input  logic               grant,
    input  logic signed [15:0] error_i,
    input  logic signed [15:0] error_q,
    input  logic [31*32-1:0]   pulse_taps,
    output logic               free,
    output logic signed [32:0] part
);

    localparam int TAPS = 31;

    // Phase 0 is cycle 1 of the input slot. The grant arrives in phase 3, the
    // next tap is latched in phase 0, and the operand pairs of a tap are
    // loaded at the end of phases 1, 2, 3 and 0:
    // 1 (cI, hI), 2 (~cQ, hQ), 3 (cI, hQ), 0 (cQ, hI)
    logic [1:0] phase;
    logic [1:0] phase_next;
    logic       latch_low;
    logic       latch_high;
    logic       latch_control;
    logic       use_error_q;
    logic       invert_error_q;
    logic       use_tap_q;
    logic       accumulate_low;
    logic       accumulate_high;

    assign phase_next = marker ? 2'd0 : phase + 2'd1;

    // Every generator keeps its own counter and select copies, so synthesis
    // must not merge them across generators or within one.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 2'd0;
            latch_low <= 1'b0;
            latch_high <= 1'b0;
            latch_control <= 1'b0;
            use_error_q <= 1'b0;
            invert_error_q <= 1'b0;
            use_tap_q <= 1'b0;
            accumulate_low <= 1'b0;
            accumulate_high <= 1'b0;
        end else begin
            phase <= phase_next;
            latch_low <= phase_next == 2'd0;
            latch_high <= phase_next == 2'd0;
            latch_control <= phase_next == 2'd0;
            use_error_q <= !phase_next[0];
            invert_error_q <= phase_next == 2'd2;
            use_tap_q <= phase_next[1];
            accumulate_low <= phase_next[0];
            accumulate_high <= phase_next[0];
        end
    end

    // grant, then start one cycle later, one copy per load group
    logic granted;
    logic start_operand;
    logic start_error_low;
    logic start_error_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            granted <= 1'b0;
        end else begin
            granted <= grant;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            start_operand <= 1'b0;
            start_error_low <= 1'b0;
            start_error_high <= 1'b0;
        end else begin
            start_operand <= granted;
            start_error_low <= granted;
            start_error_high <= granted;
        end
    end

    // One-hot tap pointer, one copy per half of the tap mux. Bit 0 is also
    // the idle state.
    logic [TAPS-1:0] pointer_low;
    logic [TAPS-1:0] pointer_high;
    logic            busy_low;
    logic            busy_high;

    assign busy_low = !pointer_low[0];
    assign busy_high = !pointer_high[0];
    assign free = pointer_low[0];

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            pointer_low <= TAPS'(1);
            pointer_high <= TAPS'(1);
        end else if (latch_control) begin
            if (busy_low || granted) begin
                pointer_low <= {pointer_low[TAPS-2:0], pointer_low[TAPS-1]};
            end
            if (busy_high || granted) begin
                pointer_high <= {pointer_high[TAPS-2:0], pointer_high[TAPS-1]};
            end
        end
    end

    // active for the four loads after a latch
    logic active;
    logic correct;

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (latch_control) begin
            active <= busy_low | granted;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            correct <= 1'b0;
        end else begin
            correct <= (phase_next == 2'd0) & active;
        end
    end

    // tap latch
    logic [15:0] tap_low_next;
    logic [15:0] tap_high_next;
    logic [31:0] tap;

    always_comb begin
        tap_low_next = '0;
        tap_high_next = '0;
        for (int k = 0; k < TAPS; k++) begin
            tap_low_next = tap_low_next | (pulse_taps[32*k +: 16] & {16{pointer_low[k]}});
            tap_high_next = tap_high_next | (pulse_taps[32*k+16 +: 16] & {16{pointer_high[k]}});
        end
    end

    always_ff @(posedge clk) begin
        if (latch_low) begin
            tap[15:0] <= tap_low_next;
        end
        if (latch_high) begin
            tap[31:16] <= tap_high_next;
        end
    end

    // peak error
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;

    always_ff @(posedge clk) begin
        if (start_error_low) begin
            held_i <= error_i;
        end
        if (start_error_high) begin
            held_q <= error_q;
        end
    end

    // operands; ~cQ * hQ + hQ stands for -cQ * hQ, which has no overflow at cQ = -1.0
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;

    // Pipeline clock. An idle generator multiplies zero, so its operand,
    // product and part registers would load zeros on every edge. They are
    // loaded only while it is active and for 15 cycles after, which drains
    // the last pulse and the correction term to zero, and for 15 cycles
    // after reset, which clears the registers without a reset.
    logic [3:0] drain;
    logic       pipe_enable;

    always_ff @(posedge clk) begin
        if (rst || active || start_operand) begin
            drain <= 4'd15;
        end else if (drain != 4'd0) begin
            drain <= drain - 4'd1;
        end
    end

    assign pipe_enable = active || start_operand || drain != 4'd0;

    always_ff @(posedge clk) begin
        if (pipe_enable) begin
            if (start_operand) begin
                operand_a <= error_i;
            end else if (!active) begin
                operand_a <= '0;
            end else if (use_error_q) begin
                operand_a <= invert_error_q ? ~held_q : held_q;
            end else begin
                operand_a <= held_i;
            end
            operand_b <= use_tap_q ? tap[31:16] : tap[15:0];
        end
    end

    logic [3:0][21:0] partials;

    cfr_multiplier u_multiplier (
        .clk      (clk),
        .enable   (pipe_enable),
        .a        (17'(operand_a)),
        .b        (17'(operand_b)),
        .partials (partials)
    );

    // second cycle of the product
    logic signed [32:0] product_sum;
    logic signed [31:0] product;

    assign product_sum = 33'($signed(partials[0])) + (33'($signed(partials[1])) <<< 4) + (33'($signed(partials[2])) <<< 8) + (33'($signed(partials[3])) <<< 12);

    always_ff @(posedge clk) begin
        if (pipe_enable) begin
            product <= product_sum[31:0];
        end
    end

    // Pair sums: the first product of a pair (plus hQ for the real part) is
    // loaded, and the second is added to it one cycle later.
    logic signed [15:0] correction;
    logic signed [32:0] pending;

    assign correction = correct ? $signed(tap[31:16]) : 16'sd0;
    assign pending = {accumulate_high ? part[32:16] : 17'd0, accumulate_low ? part[15:0] : 16'd0};

    always_ff @(posedge clk) begin
        if (pipe_enable) begin
            part <= 33'(product) + pending + 33'(correction);
        end
    end

endmodule
