// Control and status registers.
// Bus accesses are registered on arrival, performed in the next cycle and
// answered three cycles after the select. COMMAND writes become one-cycle pulses
// to the units, refused while a capture or an update runs, and a swap asked for
// during an update is held until the update has ended. CLIP_COUNT counts the
// transmit-out samples that the predistorter clipped; a write clears it.
module control_regs #(
    parameter int          MEMORY_TAPS       = 2,
    parameter logic [4:0]  STEP_SHIFT_RESET  = 5'd26,
    parameter logic [4:0]  ERROR_SHIFT_RESET = 5'd10,
    parameter logic [14:0] BASIS_SHIFT_RESET = 15'h2905
) (
    input  logic        clk,
    input  logic        rst,
    output logic        cfr0_bypass,
    output logic        cfr1_bypass,
    output logic        dpd_bypass,
    output logic        relock,
    input  logic        phase_locked,
    input  logic        phase_error_event,
    input  logic        output_clipped,
    output logic        capture_start,
    input  logic        capture_busy,
    input  logic        capture_done,
    input  logic        capture_valid,
    output logic        update_start,
    input  logic        update_busy,
    input  logic        update_done,
    output logic        swap,
    output logic [9:0]  capture_delay,
    output logic [31:0] loop_gain,
    output logic [4:0]  step_shift,
    output logic [4:0]  error_shift,
    output logic [14:0] basis_shift,
    output logic        irq,
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [7:2]  bus_address,
    input  logic [31:0] bus_write_data,
    output logic [31:0] bus_read_data,
    output logic        bus_error
);

    // word offsets
    localparam logic [5:0] ID            = 6'h00;
    localparam logic [5:0] CONFIG        = 6'h01;
    localparam logic [5:0] CONTROL       = 6'h02;
    localparam logic [5:0] COMMAND       = 6'h03;
    localparam logic [5:0] STATUS        = 6'h04;
    localparam logic [5:0] IRQ_ENABLE    = 6'h05;
    localparam logic [5:0] CAPTURE_DELAY = 6'h06;
    localparam logic [5:0] LOOP_GAIN     = 6'h07;
    localparam logic [5:0] STEP_SHIFT    = 6'h08;
    localparam logic [5:0] ERROR_SHIFT   = 6'h09;
    localparam logic [5:0] BASIS_SHIFT   = 6'h0A;
    localparam logic [5:0] UPDATE_CYCLES = 6'h0B;
    localparam logic [5:0] CLIP_COUNT    = 6'h0C;

    localparam logic [31:0] IDENTIFIER = 32'h4B44_5044;
    localparam logic [3:0]  TAPS       = 4'(MEMORY_TAPS);

    // sticky status bits, in STATUS[14:8] order
    localparam int PHASE_ERROR      = 0;
    localparam int CAPTURE_DONE     = 1;
    localparam int CAPTURE_INVALID  = 2;
    localparam int UPDATE_DONE      = 3;
    localparam int COMMAND_REJECTED = 4;
    localparam int SWAP_DONE        = 5;
    localparam int OUTPUT_CLIPPED   = 6;

    // bus input stage
    logic        request_q;
    logic        write_q;
    logic [5:0]  address_q;
    logic [31:0] write_data_q;

    // answer stages
    logic [31:0] read_q;

    // registers
    logic        adapt_enable;
    logic [6:0]  irq_enable;
    logic [6:0]  sticky;
    logic [15:0] clip_count;
    logic [23:0] update_cycles;
    logic [23:0] update_count;
    logic        capture_running;
    logic        update_running;
    logic        swap_pending;

    // decoded accesses and events
    logic        register_write;
    logic        command_write;
    logic        status_write;
    logic        clip_count_write;
    logic        capture_command;
    logic        swap_command;
    logic        relock_command;
    logic        update_command;
    logic        capture_engaged;
    logic        update_engaged;
    logic        capture_accept;
    logic        update_accept;
    logic        automatic_update;
    logic        update_launch;
    logic        swap_hold;
    logic        swap_issue;
    logic        rejected;
    logic [6:0]  sticky_set;
    logic [31:0] status_word;
    logic [31:0] read_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= '0;
            write_data_q <= '0;
        end else begin
            request_q <= bus_request;
            if (bus_request) begin
                write_q <= bus_write;
                address_q <= bus_address;
                write_data_q <= bus_write_data;
            end
        end
    end

    assign register_write = request_q && write_q;
    assign command_write = register_write && address_q == COMMAND;
    assign status_write = register_write && address_q == STATUS;
    assign clip_count_write = register_write && address_q == CLIP_COUNT;

    // commands, taken in the order capture, update, swap
    assign capture_command = command_write && write_data_q[0];
    assign swap_command = command_write && write_data_q[1];
    assign relock_command = command_write && write_data_q[2];
    assign update_command = command_write && write_data_q[3];

    assign capture_engaged = capture_busy || capture_running;
    assign update_engaged = update_busy || update_running;
    assign capture_accept = capture_command && !capture_engaged && !update_engaged;
    assign update_accept = update_command && !capture_engaged && !update_engaged && !capture_accept;
    assign automatic_update = capture_done && capture_valid && adapt_enable && !update_engaged;
    assign update_launch = update_accept || automatic_update;
    assign rejected = (capture_command && !capture_accept) || (update_command && !update_accept);
    assign swap_hold = update_engaged || update_launch;
    assign swap_issue = (swap_pending || swap_command) && !swap_hold;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_start <= 1'b0;
            update_start <= 1'b0;
            relock <= 1'b0;
            swap <= 1'b0;
            swap_pending <= 1'b0;
            capture_running <= 1'b0;
            update_running <= 1'b0;
        end else begin
            capture_start <= capture_accept;
            update_start <= update_launch;
            relock <= relock_command;
            swap <= swap_issue;
            swap_pending <= (swap_pending || swap_command) && swap_hold;

            if (capture_accept) begin
                capture_running <= 1'b1;
            end else if (capture_done) begin
                capture_running <= 1'b0;
            end

            if (update_launch) begin
                update_running <= 1'b1;
            end else if (update_done) begin
                update_running <= 1'b0;
            end
        end
    end

    // update time, saturating
    always_ff @(posedge clk) begin
        if (rst) begin
            update_count <= '0;
            update_cycles <= '0;
        end else begin
            if (update_launch) begin
                update_count <= '0;
            end else if (update_running && update_count != '1) begin
                update_count <= update_count + 24'd1;
            end
            if (update_done && update_running) begin
                update_cycles <= update_count;
            end
        end
    end

    // sticky status and interrupt; an event wins over a clear in the same cycle
    always_comb begin
        sticky_set = '0;
        sticky_set[PHASE_ERROR] = phase_error_event;
        sticky_set[CAPTURE_DONE] = capture_done;
        sticky_set[CAPTURE_INVALID] = capture_done && !capture_valid;
        sticky_set[UPDATE_DONE] = update_done;
        sticky_set[COMMAND_REJECTED] = rejected;
        sticky_set[SWAP_DONE] = swap_issue;
        sticky_set[OUTPUT_CLIPPED] = output_clipped;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sticky <= '0;
            irq <= 1'b0;
        end else begin
            if (status_write) begin
                sticky <= (sticky & ~write_data_q[14:8]) | sticky_set;
            end else begin
                sticky <= sticky | sticky_set;
            end
            irq <= |(sticky & irq_enable);
        end
    end

    // clipped samples, saturating; a sample clipped in the cycle of a clearing
    // write is counted after the clear
    always_ff @(posedge clk) begin
        if (rst) begin
            clip_count <= '0;
        end else if (clip_count_write) begin
            clip_count <= {15'd0, output_clipped};
        end else if (output_clipped && clip_count != '1) begin
            clip_count <= clip_count + 16'd1;
        end
    end

    // read-write registers
    always_ff @(posedge clk) begin
        if (rst) begin
            cfr0_bypass <= 1'b0;
            cfr1_bypass <= 1'b0;
            dpd_bypass <= 1'b0;
            adapt_enable <= 1'b0;
            irq_enable <= '0;
            capture_delay <= '0;
            loop_gain <= 32'h0000_4000;
            step_shift <= STEP_SHIFT_RESET;
            error_shift <= ERROR_SHIFT_RESET;
            basis_shift <= BASIS_SHIFT_RESET;
        end else if (register_write) begin
            case (address_q)
                CONTROL: begin
                    cfr0_bypass <= write_data_q[0];
                    cfr1_bypass <= write_data_q[1];
                    dpd_bypass <= write_data_q[2];
                    adapt_enable <= write_data_q[3];
                end
                IRQ_ENABLE: begin
                    irq_enable <= write_data_q[14:8];
                end
                CAPTURE_DELAY: begin
                    capture_delay <= write_data_q[9:0];
                end
                LOOP_GAIN: begin
                    loop_gain <= write_data_q;
                end
                STEP_SHIFT: begin
                    step_shift <= write_data_q[4:0];
                end
                ERROR_SHIFT: begin
                    error_shift <= write_data_q[4:0];
                end
                BASIS_SHIFT: begin
                    basis_shift <= write_data_q[14:0];
                end
                default: begin
                end
            endcase
        end
    end

    // read
    assign status_word = {17'd0, sticky, 4'd0, swap_pending, update_engaged, capture_engaged, phase_locked};

    always_comb begin
        case (address_q)
            ID: read_word = IDENTIFIER;
            CONFIG: read_word = {28'd0, TAPS};
            CONTROL: read_word = {28'd0, adapt_enable, dpd_bypass, cfr1_bypass, cfr0_bypass};
            STATUS: read_word = status_word;
            IRQ_ENABLE: read_word = {17'd0, irq_enable, 8'd0};
            CAPTURE_DELAY: read_word = {22'd0, capture_delay};
            LOOP_GAIN: read_word = loop_gain;
            STEP_SHIFT: read_word = {27'd0, step_shift};
            ERROR_SHIFT: read_word = {27'd0, error_shift};
            BASIS_SHIFT: read_word = {17'd0, basis_shift};
            UPDATE_CYCLES: read_word = {8'd0, update_cycles};
            CLIP_COUNT: read_word = {16'd0, clip_count};
            default: read_word = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q <= '0;
            bus_read_data <= '0;
        end else begin
            read_q <= (request_q && !write_q) ? read_word : '0;
            bus_read_data <= read_q;
        end
    end

    // every offset in the range answers OKAY
    assign bus_error = 1'b0;

endmodule
