`timescale 1ns / 1ps

// Unit bench of u_capture and u_adapt against vectors from model/adapt.py
module adapt_tb;

    parameter int TAPS = 2;

    // update case layout, see gen_vectors.py
    localparam int SHADOW_IN = 4;
    localparam int RESULT = 16;
    localparam int SECOND = 52;
    localparam int CYCLES = 88;
    localparam int X = 128;
    localparam int FB = 384;
    localparam int WEIGHTS = 640;
    localparam int ERROR_SPECTRUM = 896;
    localparam int GRADIENTS = 1408;
    localparam int UPDATE_WORDS = 1456;

    // capture case layout
    localparam int STREAM_SLOTS = 1600;
    localparam int CAPTURE_X = 16;
    localparam int CAPTURE_FB = CAPTURE_X + STREAM_SLOTS;
    localparam int CAPTURE_EXPECT_X = CAPTURE_FB + STREAM_SLOTS;
    localparam int CAPTURE_EXPECT_FB = CAPTURE_EXPECT_X + 256;
    localparam int CAPTURE_WORDS = CAPTURE_EXPECT_FB + 256;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    int   failures = 0;
    longint cycle = 0;

    always #0.5 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // capture
    logic        capture_start;
    logic [9:0]  capture_delay = '0;
    logic        capture_busy;
    logic        capture_done;
    logic        capture_valid;
    logic        x_first;
    logic        x_valid;
    logic [31:0] x_data;
    logic        fb_first;
    logic        fb_valid;
    logic [31:0] fb_data;
    logic        capture_read_enable;
    logic [7:0]  capture_read_address;
    logic [31:0] capture_read_x;
    logic [31:0] capture_read_fb;

    // adaptation
    logic        update_start = 1'b0;
    logic        update_busy;
    logic        update_done;
    logic [31:0] loop_gain = 32'h0000_4000;
    logic [4:0]  step_shift = '0;
    logic [4:0]  error_shift = '0;
    logic [14:0] basis_shift = '0;
    logic [3:0]  coef_read_index;
    logic [31:0] coef_read_data;
    logic        coef_write_enable;
    logic [3:0]  coef_write_index;
    logic [31:0] coef_write_data;

    // register bus
    logic        capture_select = 1'b0;
    logic        adapt_select = 1'b0;
    logic        bus_write = 1'b0;
    logic [8:0]  bus_address = '0;
    logic [31:0] bus_write_data = '0;
    logic [31:0] capture_bus_data;
    logic        capture_bus_error;
    logic [31:0] adapt_bus_data;
    logic        adapt_bus_error;

    capture u_capture (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .start          (capture_start),
        .delay          (capture_delay),
        .update_busy    (update_busy),
        .busy           (capture_busy),
        .done           (capture_done),
        .valid          (capture_valid),
        .x_first        (x_first),
        .x_valid        (x_valid),
        .x_data         (x_data),
        .fb_first       (fb_first),
        .fb_valid       (fb_valid),
        .fb_data        (fb_data),
        .read_enable    (capture_read_enable),
        .read_address   (capture_read_address),
        .read_x         (capture_read_x),
        .read_fb        (capture_read_fb),
        .bus_request    (capture_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (capture_bus_data),
        .bus_error      (capture_bus_error)
    );

    adapt #(
        .MEMORY_TAPS (TAPS)
    ) u_adapt (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .start                (update_start),
        .busy                 (update_busy),
        .done                 (update_done),
        .loop_gain            (loop_gain),
        .step_shift           (step_shift),
        .error_shift          (error_shift),
        .basis_shift          (basis_shift),
        .capture_read_enable  (capture_read_enable),
        .capture_read_address (capture_read_address),
        .capture_read_x       (capture_read_x),
        .capture_read_fb      (capture_read_fb),
        .coef_read_index      (coef_read_index),
        .coef_read_data       (coef_read_data),
        .coef_write_enable    (coef_write_enable),
        .coef_write_index     (coef_write_index),
        .coef_write_data      (coef_write_data),
        .bus_request          (adapt_select),
        .bus_write            (bus_write),
        .bus_address          (bus_address[7:0]),
        .bus_write_data       (bus_write_data),
        .bus_read_data        (adapt_bus_data),
        .bus_error            (adapt_bus_error)
    );

    // shadow bank of the predistorter
    logic [31:0] shadow [12];

    always @(posedge clk) begin
        coef_read_data <= coef_read_index < 4'd12 ? shadow[coef_read_index] : 32'd0;
        if (coef_write_enable) begin
            shadow[coef_write_index] <= coef_write_data;
        end
    end

    // slot streams
    logic [35:0] capture_case [CAPTURE_WORDS];
    logic        stream_on = 1'b0;
    int          stream_cycle = 0;
    int          x_phase = 0;
    int          fb_phase = 0;
    int          start_cycle = 0;
    int          x_slot;
    int          fb_slot;

    always @(posedge clk) begin
        stream_cycle <= stream_on ? stream_cycle + 1 : 0;
    end

    assign x_slot = (stream_cycle - x_phase) >>> 2;
    assign fb_slot = (stream_cycle - fb_phase) >>> 2;
    assign x_first = stream_on && stream_cycle >= x_phase && stream_cycle % 4 == x_phase;
    assign fb_first = stream_on && stream_cycle >= fb_phase && stream_cycle % 4 == fb_phase;
    assign x_valid = stream_on && stream_cycle >= x_phase && capture_case[CAPTURE_X + x_slot][32];
    assign x_data = x_valid ? capture_case[CAPTURE_X + x_slot][31:0] : 32'd0;
    assign fb_valid = stream_on && stream_cycle >= fb_phase && capture_case[CAPTURE_FB + fb_slot][32];
    assign fb_data = fb_valid ? capture_case[CAPTURE_FB + fb_slot][31:0] : 32'd0;
    assign capture_start = stream_on && stream_cycle == start_cycle;

    // Every answer must come exactly three cycles after its request, and the outputs are 0
    // in every other cycle because the bus ORs them.
    logic [3:0] capture_asked = '0;
    logic [3:0] adapt_asked = '0;

    always @(posedge clk) begin
        capture_asked <= {capture_asked[2:0], capture_select};
        adapt_asked <= {adapt_asked[2:0], adapt_select};
    end

    always @(negedge clk) begin
        if (!rst && !capture_asked[2] && (capture_bus_data != 0 || capture_bus_error)) begin
            $display("FAIL capture bus answer without a request at cycle %0d", cycle);
            failures++;
        end
        if (!rst && !adapt_asked[2] && (adapt_bus_data != 0 || adapt_bus_error)) begin
            $display("FAIL adapt bus answer without a request at cycle %0d", cycle);
            failures++;
        end
    end

    // One register bus access. Stimulus changes on the falling edge; the request is seen at
    // the next rising edge and the answer is sampled in the middle of cycle t + 3.
    task automatic bus_access(input logic to_capture, input logic write, input logic [8:0] address,
                              input logic [31:0] data, output logic [31:0] read_data, output logic error);
        @(negedge clk);
        capture_select = to_capture;
        adapt_select = !to_capture;
        bus_write = write;
        bus_address = address;
        bus_write_data = data;
        @(negedge clk);
        capture_select = 1'b0;
        adapt_select = 1'b0;
        repeat (2) @(negedge clk);
        read_data = to_capture ? capture_bus_data : adapt_bus_data;
        error = to_capture ? capture_bus_error : adapt_bus_error;
    endtask

    task automatic expect_access(input string what, input logic to_capture, input logic write,
                                 input logic [8:0] address, input logic [31:0] data,
                                 input logic [31:0] expected, input logic expected_error);
        logic [31:0] read_data;
        logic        error;
        bus_access(to_capture, write, address, data, read_data, error);
        if (error !== expected_error || (!write && !error && read_data !== expected)) begin
            $display("FAIL %s: address %0d read %h error %b, expected %h error %b",
                     what, address, read_data, error, expected, expected_error);
            failures++;
        end
    endtask

    // capture from the slot streams, then read both SRAMs back
    task automatic run_capture(input string name);
        logic valid_seen;
        $readmemh({"tests/cases/adapt/", name}, capture_case);
        capture_delay = capture_case[0][9:0];
        x_phase = int'(capture_case[1]);
        fb_phase = int'(capture_case[2]);
        start_cycle = int'(capture_case[3]);
        @(negedge clk);
        stream_on = 1'b1;
        wait (capture_busy);
        @(negedge clk);
        expect_access("capture window while capturing", 1'b1, 1'b0, 9'd3, 32'd0, 32'd0, 1'b1);
        expect_access("weight window while capturing", 1'b0, 1'b1, 9'd3, 32'h1234, 32'd0, 1'b0);
        wait (capture_done);
        valid_seen = capture_valid;
        @(negedge clk);
        stream_on = 1'b0;
        if (valid_seen !== capture_case[4][0]) begin
            $display("FAIL %s: valid %b", name, valid_seen);
            failures++;
        end
        for (int n = 0; n < 256; n++) begin
            expect_access({name, " x"}, 1'b1, 1'b0, 9'(n), 32'd0, capture_case[CAPTURE_EXPECT_X + n][31:0], 1'b0);
            expect_access({name, " fb"}, 1'b1, 1'b0, 9'(256 + n), 32'd0, capture_case[CAPTURE_EXPECT_FB + n][31:0], 1'b0);
        end
        $display("capture %s done", name);
    endtask

    // one update from the SRAM contents, checked against the expected shadow bank
    logic [31:0] case_words [UPDATE_WORDS];

    // The shadow bank keeps only the top of each gradient, so a one-LSB slip deep in the
    // transforms can pass unseen. The bench therefore also checks every exact gradient
    // when the engine finishes it, and the weighted error spectrum after each update.
    logic        check_gradients = 1'b0;
    int          gradients_seen = 0;
    logic [45:0] expected_i;
    logic [45:0] expected_q;
    int          index;

    always @(posedge clk) begin
        if (check_gradients && u_adapt.u_datapath.gradient_ready) begin
            index = int'(u_adapt.gradient_index);
            expected_i = {case_words[GRADIENTS + 4 * index + 1][13:0], case_words[GRADIENTS + 4 * index]};
            expected_q = {case_words[GRADIENTS + 4 * index + 3][13:0], case_words[GRADIENTS + 4 * index + 2]};
            if (u_adapt.u_datapath.gradient_i !== expected_i || u_adapt.u_datapath.gradient_q !== expected_q) begin
                $display("FAIL gradient %0d: %h %h, expected %h %h", index, u_adapt.u_datapath.gradient_i,
                         u_adapt.u_datapath.gradient_q, expected_i, expected_q);
                failures++;
            end
            gradients_seen++;
        end
    end

    task automatic check_error_spectrum(input string name);
        logic [63:0] expected;
        int          wrong;
        wrong = 0;
        for (int p = 0; p < 256; p++) begin
            expected = {case_words[ERROR_SPECTRUM + 2 * p + 1], case_words[ERROR_SPECTRUM + 2 * p]};
            if (u_adapt.u_ram_err.u_macro.memory[p] !== expected) begin
                if (wrong == 0) begin
                    $display("FAIL %s: error spectrum at %0d is %h, expected %h", name, p,
                             u_adapt.u_ram_err.u_macro.memory[p], expected);
                end
                wrong++;
            end
        end
        if (wrong != 0) begin
            $display("FAIL %s: %0d error spectrum words wrong", name, wrong);
            failures++;
        end
    endtask

    task automatic run_update(input string name, input int result);
        longint started;
        longint length;
        logic [31:0] read_data;
        logic        error;
        gradients_seen = 0;
        @(negedge clk);
        update_start = 1'b1;
        started = cycle;
        @(negedge clk);
        update_start = 1'b0;
        if (!update_busy) begin
            $display("FAIL %s: busy not high after start", name);
            failures++;
        end
        repeat (100) @(negedge clk);
        expect_access("capture window during update", 1'b1, 1'b1, 9'd7, 32'hDEAD_BEEF, 32'd0, 1'b1);
        expect_access("weight window during update", 1'b0, 1'b1, 9'd9, 32'hDEAD_BEEF, 32'd0, 1'b1);
        while (!update_done) begin
            @(negedge clk);
        end
        length = cycle - started;
        if (!update_busy) begin
            $display("FAIL %s: busy low in the done cycle", name);
            failures++;
        end

        // a window read in the first cycle after the unit goes idle
        @(negedge clk);
        if (update_busy || update_done) begin
            $display("FAIL %s: busy or done high after the done cycle", name);
            failures++;
        end
        adapt_select = 1'b1;
        bus_write = 1'b0;
        bus_address = 9'd9;
        @(negedge clk);
        adapt_select = 1'b0;
        repeat (2) @(negedge clk);
        if (adapt_bus_error || adapt_bus_data !== {16'd0, case_words[WEIGHTS + 9][15:0]}) begin
            $display("FAIL %s: weight read in the first idle cycle %h %b", name, adapt_bus_data, adapt_bus_error);
            failures++;
        end

        check_error_spectrum(name);
        if (gradients_seen != 3 * TAPS) begin
            $display("FAIL %s: %0d gradients checked, expected %0d", name, gradients_seen, 3 * TAPS);
            failures++;
        end

        $display("FIGURE update_cycles %0d", length);
        if (length != longint'(case_words[CYCLES + TAPS - 2])) begin
            $display("FAIL %s: %0d cycles, expected %0d", name, length, case_words[CYCLES + TAPS - 2]);
            failures++;
        end
        for (int k = 0; k < 12; k++) begin
            if (shadow[k] !== case_words[result + 12 * (TAPS - 2) + k]) begin
                $display("FAIL %s: shadow[%0d] = %h, expected %h", name, k, shadow[k],
                         case_words[result + 12 * (TAPS - 2) + k]);
                failures++;
            end
        end
        $display("update %s done in %0d cycles", name, length);
    endtask

    // A core reset in mid-update must leave the engine idle and ready for a clean update.
    task automatic abort_update(input string name);
        @(negedge clk);
        update_start = 1'b1;
        @(negedge clk);
        update_start = 1'b0;
        repeat (5000) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        if (update_busy !== 1'b0 || update_done !== 1'b0 || coef_write_enable !== 1'b0
            || capture_read_enable !== 1'b0 || adapt_bus_error !== 1'b0) begin
            $display("FAIL %s: engine not idle after a reset in mid-update", name);
            failures++;
        end
        for (int k = 0; k < 12; k++) begin
            shadow[k] = case_words[SHADOW_IN + k];
        end
    endtask

    task automatic update_case(input string name);
        $readmemh({"tests/cases/adapt/", name}, case_words);
        for (int n = 0; n < 256; n++) begin
            expect_access("load x", 1'b1, 1'b1, 9'(n), case_words[X + n], 32'd0, 1'b0);
            expect_access("load fb", 1'b1, 1'b1, 9'(256 + n), case_words[FB + n], 32'd0, 1'b0);
            expect_access("load weight", 1'b0, 1'b1, 9'(n), case_words[WEIGHTS + n], 32'd0, 1'b0);
        end
        for (int n = 0; n < 256; n += 51) begin
            expect_access("weight readback", 1'b0, 1'b0, 9'(n), 32'd0, {16'd0, case_words[WEIGHTS + n][15:0]}, 1'b0);
        end
        for (int k = 0; k < 12; k++) begin
            shadow[k] = case_words[SHADOW_IN + k];
        end
        loop_gain = case_words[0];
        step_shift = case_words[1][4:0];
        error_shift = case_words[2][4:0];
        basis_shift = case_words[3][14:0];
        check_gradients = 1'b1;
        abort_update(name);
        run_update(name, RESULT);
        run_update({name, " again"}, SECOND);
        check_gradients = 1'b0;
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);
        if (capture_busy !== 1'b0 || update_busy !== 1'b0 || coef_write_enable !== 1'b0
            || capture_read_enable !== 1'b0 || capture_done !== 1'b0 || update_done !== 1'b0) begin
            $display("FAIL control outputs after reset");
            failures++;
        end
        run_capture("capture_delay.hex");
        run_capture("capture_invalid.hex");
        run_capture("capture_long.hex");
        update_case("update_loop.hex");
        update_case("update_stress.hex");
        update_case("update_random.hex");
        update_case("update_precision.hex");
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
