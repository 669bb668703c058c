// Capture unit. A start pulse arms it, and it writes the next 256 predistorter input slots
// into the x SRAM. The feedback record begins `delay` slots after the feedback slot in
// progress when the x record began and also holds 256 slots. Empty slots are written as 0
// and make the capture invalid. Between captures the adaptation engine reads both SRAMs.
module capture (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        start,
    input  logic [9:0]  delay,
    input  logic        update_busy,
    output logic        busy,
    output logic        done,
    output logic        valid,

    // predistorter input slots
    input  logic        x_first,
    input  logic        x_valid,
    input  logic [31:0] x_data,

    // feedback slots
    input  logic        fb_first,
    input  logic        fb_valid,
    input  logic [31:0] fb_data,

    // read port of the adaptation engine, data one cycle after the read
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_x,
    output logic [31:0] read_fb,

    // register bus, capture windows
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [8:0]  bus_address,
    input  logic [31:0] bus_write_data,
    output logic [31:0] bus_read_data,
    output logic        bus_error
);

    // windows on the free clock
    logic        window_pending;
    logic        window_x;
    logic        window_fb;
    logic        window_write;
    logic [7:0]  window_address;
    logic [31:0] window_write_data;

    capture_window u_window (
        .clk               (clk),
        .rst               (rst),
        .in_use            (busy || start || update_busy),
        .bus_request       (bus_request),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_read_data     (bus_read_data),
        .bus_error         (bus_error),
        .pending           (window_pending),
        .access_x          (window_x),
        .access_fb         (window_fb),
        .access_write      (window_write),
        .access_address    (window_address),
        .access_write_data (window_write_data),
        .x_read_data       (read_x),
        .fb_read_data      (read_fb)
    );

    // unit clock
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (rst || busy || start || read_enable || window_pending),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // capture state
    logic       x_active;
    logic [8:0] x_count;
    logic       x_done;
    logic       fb_waiting;
    logic       fb_active;
    logic [9:0] fb_wait;
    logic [8:0] fb_count;
    logic       fb_done;
    logic       invalid;

    logic x_take;
    logic x_begin;
    logic fb_take;
    logic finish;

    assign x_take = x_active && x_first;
    assign x_begin = x_take && x_count == 9'd0;
    assign fb_take = (x_begin && delay == 10'd0)
        || (fb_waiting && fb_first && fb_wait == 10'd1)
        || (fb_active && fb_first);
    assign finish = busy && x_done && fb_done && !done;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            valid <= 1'b0;
            x_active <= 1'b0;
            x_count <= '0;
            x_done <= 1'b0;
            fb_waiting <= 1'b0;
            fb_active <= 1'b0;
            fb_wait <= '0;
            fb_count <= '0;
            fb_done <= 1'b0;
            invalid <= 1'b0;
        end else begin
            done <= finish;
            if (finish) begin
                valid <= !invalid;
            end

            if (start && !busy) begin
                busy <= 1'b1;
                x_active <= 1'b1;
                x_count <= '0;
                fb_count <= '0;
                invalid <= 1'b0;
            end else if (done) begin
                busy <= 1'b0;
                x_done <= 1'b0;
                fb_done <= 1'b0;
            end

            // predistorter input
            if (x_take) begin
                x_count <= x_count + 9'd1;
                if (x_count == 9'd255) begin
                    x_active <= 1'b0;
                    x_done <= 1'b1;
                end
                if (!x_valid) begin
                    invalid <= 1'b1;
                end
            end

            // feedback: count `delay` slot starts after the one in progress
            if (x_begin && delay != 10'd0) begin
                fb_waiting <= 1'b1;
                fb_wait <= delay;
            end else if (fb_waiting && fb_first) begin
                fb_wait <= fb_wait - 10'd1;
                if (fb_wait == 10'd1) begin
                    fb_waiting <= 1'b0;
                end
            end

            if (fb_take) begin
                fb_count <= fb_count + 9'd1;
                fb_active <= fb_count != 9'd255;
                if (fb_count == 9'd255) begin
                    fb_done <= 1'b1;
                end
                if (!fb_valid) begin
                    invalid <= 1'b1;
                end
            end
        end
    end

    // SRAM writes, one cycle after the slot start
    logic        x_write;
    logic [7:0]  x_write_address;
    logic [31:0] x_write_data;
    logic        fb_write;
    logic [7:0]  fb_write_address;
    logic [31:0] fb_write_data;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            x_write <= 1'b0;
            fb_write <= 1'b0;
        end else begin
            x_write <= x_take;
            fb_write <= fb_take;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (x_take) begin
            x_write_address <= x_count[7:0];
            x_write_data <= x_valid ? x_data : 32'd0;
        end
        if (fb_take) begin
            fb_write_address <= fb_count[7:0];
            fb_write_data <= fb_valid ? fb_data : 32'd0;
        end
    end

    // Capture writes win over the engine's reads; the control unit keeps the two apart.
    sram_256x32 u_ram_x (
        .clk         (gated_clk),
        .test_enable (scan_en),
        .enable      (x_write || read_enable || window_x),
        .write       (x_write || (window_x && window_write)),
        .address     (x_write ? x_write_address : read_enable ? read_address : window_address),
        .write_data  (x_write ? x_write_data : window_write_data),
        .read_data   (read_x)
    );

    sram_256x32 u_ram_fb (
        .clk         (gated_clk),
        .test_enable (scan_en),
        .enable      (fb_write || read_enable || window_fb),
        .write       (fb_write || (window_fb && window_write)),
        .address     (fb_write ? fb_write_address : read_enable ? read_address : window_address),
        .write_data  (fb_write ? fb_write_data : window_write_data),
        .read_data   (read_fb)
    );

endmodule
