// Stream input registers and sample phase.
// The phase locks to the first tx_in_tvalid after reset, after 50 empty slots
// or after relock. While locked a sample is accepted only in phase 0, and
// feedback only together with that phase. Every accepted sample appears on
// x_data one cycle after its valid and is held for the four-cycle slot.
module input_stage (
    input  logic        clk,
    input  logic        rst,
    input  logic        tx_in_tvalid,
    input  logic [31:0] tx_in_tdata,
    input  logic        fb_in_tvalid,
    input  logic [31:0] fb_in_tdata,
    input  logic        relock,
    output logic        x_first,
    output logic        x_valid,
    output logic [31:0] x_data,
    output logic        fb_valid,
    output logic [31:0] fb_data,
    output logic        phase_locked,
    output logic        phase_error_event
);

    localparam logic [5:0] LAST_EMPTY = 6'd49;

    logic [1:0] phase;
    logic [5:0] empty_slots;

    logic phase_zero;
    logic slot_busy;
    logic lock_now;
    logic accept_point;
    logic slot_start;
    logic accept_tx;
    logic accept_fb;
    logic drop;
    logic release_lock;

    assign phase_zero = phase == 2'd0;

    // While unlocked, a valid locks unless the slot under way carries a
    // sample, because cutting that slot short would corrupt the sample.
    assign slot_busy = x_valid && !phase_zero;
    assign lock_now = tx_in_tvalid && !phase_locked && !slot_busy;
    assign accept_point = (phase_locked && phase_zero) || lock_now;
    assign slot_start = phase_zero || lock_now;
    assign accept_tx = tx_in_tvalid && accept_point;
    assign accept_fb = fb_in_tvalid && accept_point;
    assign drop = (tx_in_tvalid && !accept_point) || (fb_in_tvalid && phase_locked && !phase_zero);
    assign release_lock = phase_locked && phase_zero && !tx_in_tvalid && empty_slots == LAST_EMPTY;

    // phase and lock
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 2'd0;
            phase_locked <= 1'b0;
            empty_slots <= 6'd0;
            phase_error_event <= 1'b0;
        end else begin
            phase <= slot_start ? 2'd1 : phase + 2'd1;
            phase_error_event <= drop;

            if (relock || release_lock) begin
                phase_locked <= 1'b0;
            end else if (lock_now) begin
                phase_locked <= 1'b1;
            end

            if (!phase_locked) begin
                empty_slots <= 6'd0;
            end else if (phase_zero) begin
                empty_slots <= tx_in_tvalid ? 6'd0 : empty_slots + 6'd1;
            end
        end
    end

    // slot registers
    always_ff @(posedge clk) begin
        if (rst) begin
            x_first <= 1'b0;
            x_valid <= 1'b0;
            x_data <= 32'd0;
            fb_valid <= 1'b0;
            fb_data <= 32'd0;
        end else begin
            x_first <= slot_start;
            if (slot_start) begin
                x_valid <= accept_tx;
                x_data <= accept_tx ? tx_in_tdata : 32'd0;
                fb_valid <= accept_fb;
                fb_data <= accept_fb ? fb_in_tdata : 32'd0;
            end
        end
    end

endmodule
