`timescale 1ns / 1ps

// CFR stage unit testbench: drives one case from tests/cases/cfr and checks
// every output slot, the output slot timing and every register answer.
module cfr_stage_tb;

    localparam int LATENCY = 79;
    localparam int MAX_SLOTS = 4096;
    localparam int MAX_BUS = 256;
    localparam int MAX_PULSE = 512;
    localparam int MAX_CYCLES = 4 * MAX_SLOTS + 200;
    localparam int REPORT_LIMIT = 20;

    logic             clk;
    logic             rst;
    logic             bypass;
    logic [31*32-1:0] pulse_taps;
    logic             in_first;
    logic             in_valid;
    logic [31:0]      in_data;
    logic             out_first;
    logic             out_valid;
    logic [31:0]      out_data;
    logic             bus_request;
    logic             bus_write;
    logic [3:0]       bus_address;
    logic [31:0]      bus_write_data;
    logic [31:0]      bus_read_data;
    logic             bus_error;

    cfr_stage dut (
        .clk            (clk),
        .rst            (rst),
        .bypass         (bypass),
        .pulse_taps     (pulse_taps),
        .in_first       (in_first),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .out_first      (out_first),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data),
        .bus_error      (bus_error)
    );

    initial begin
        clk = 1'b0;
        forever #0.5 clk = !clk;
    end

    // vectors, word 0 holds the count
    logic [79:0] slot_words [0:MAX_SLOTS];
    logic [87:0] bus_words [0:MAX_BUS];
    logic [55:0] pulse_words [0:MAX_PULSE];
    int          slot_count;
    int          bus_count;
    int          pulse_count;
    string       case_dir;

    // checker state
    int          errors;
    int          cycle;
    int          out_slot;
    int          checked_slots;
    int          first_in_cycle;
    int          first_out_cycle;
    logic        first_history [0:LATENCY];
    logic [31:0] read_expected [0:MAX_CYCLES+8];
    logic        read_due [0:MAX_CYCLES+8];
    logic        running;

    task automatic fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("cycle %0d: %s", cycle, message);
        end
    endtask

    // stimulus, driven on the falling edge
    initial begin
        int bus_index;
        int pulse_index;
        logic [79:0] word;
        logic [87:0] access;
        int length;

        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/cfr/traffic";
        end
        $readmemh({case_dir, "/slots.hex"}, slot_words);
        $readmemh({case_dir, "/bus.hex"}, bus_words);
        $readmemh({case_dir, "/pulse.hex"}, pulse_words);
        slot_count = int'(slot_words[0]);
        bus_count = int'(bus_words[0]);
        pulse_count = int'(pulse_words[0]);
        if (slot_count < 1 || slot_count > MAX_SLOTS || bus_count > MAX_BUS || pulse_count > MAX_PULSE) begin
            $display("BENCH FAIL: cannot use vectors in %s", case_dir);
            $finish;
        end

        rst = 1'b1;
        running = 1'b0;
        bypass = 1'b0;
        pulse_taps = '0;
        in_first = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        bus_request = 1'b0;
        bus_write = 1'b0;
        bus_address = '0;
        bus_write_data = '0;
        for (int index = 0; index <= MAX_CYCLES + 8; index++) begin
            read_due[index] = 1'b0;
            read_expected[index] = '0;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        running = 1'b1;
        repeat (3) @(negedge clk);

        bus_index = 1;
        pulse_index = 1;
        for (int slot = 0; slot < slot_count; slot++) begin
            word = slot_words[slot + 1];
            length = int'(word[3:0]);
            for (int phase = 0; phase < length; phase++) begin
                in_first = phase == 0;
                in_valid = word[79:76] != 4'd0;
                in_data = word[75:44];
                bypass = word[43:40] != 4'd0;
                bus_request = 1'b0;
                if (phase == 0) begin
                    while (pulse_index <= pulse_count && int'(pulse_words[pulse_index][55:40]) == slot) begin
                        pulse_taps[32*int'(pulse_words[pulse_index][39:32]) +: 32] = pulse_words[pulse_index][31:0];
                        pulse_index++;
                    end
                    if (bus_index <= bus_count && int'(bus_words[bus_index][87:72]) == slot) begin
                        access = bus_words[bus_index];
                        bus_request = 1'b1;
                        bus_write = access[71:68] == 4'd1;
                        bus_address = access[67:64];
                        bus_write_data = access[63:32];
                        read_due[cycle + 4] = 1'b1;
                        read_expected[cycle + 4] = access[71:68] == 4'd2 ? access[31:0] : 32'd0;
                        bus_index++;
                    end
                end
                @(negedge clk);
            end
        end
        in_first = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        bus_request = 1'b0;
        repeat (LATENCY + 8) @(negedge clk);

        if (bus_index <= bus_count || pulse_index <= pulse_count) begin
            fail("bus or pulse events left over");
        end
        if (checked_slots != slot_count) begin
            fail($sformatf("checked %0d of %0d output slots", checked_slots, slot_count));
        end
        if (first_out_cycle - first_in_cycle != LATENCY) begin
            fail($sformatf("latency %0d cycles", first_out_cycle - first_in_cycle));
        end
        $display("case %s: %0d slots, latency %0d cycles, %0d errors", case_dir, slot_count,
                 first_out_cycle - first_in_cycle, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // checker, sampled on the rising edge
    initial begin
        errors = 0;
        cycle = 0;
        out_slot = -1;
        checked_slots = 0;
        first_in_cycle = -1;
        first_out_cycle = -1;
        for (int index = 0; index <= LATENCY; index++) begin
            first_history[index] = 1'b0;
        end
    end

    always @(posedge clk) begin
        logic [79:0] word;

        if (running) begin
            cycle++;
            if (cycle > MAX_CYCLES) begin
                $display("BENCH FAIL: watchdog");
                $finish;
            end

            // input history
            for (int index = LATENCY; index > 0; index--) begin
                first_history[index] = first_history[index - 1];
            end
            first_history[0] = in_first;
            if (in_first && in_valid && first_in_cycle < 0) begin
                first_in_cycle = cycle;
            end

            // output slot timing
            if (out_first !== first_history[LATENCY]) begin
                fail($sformatf("out_first %b, expected %b", out_first, first_history[LATENCY]));
            end
            if (out_first === 1'b1) begin
                out_slot++;
                if (out_slot < slot_count) begin
                    checked_slots++;
                end
            end
            if (out_first === 1'b1 && out_valid === 1'b1 && first_out_cycle < 0) begin
                first_out_cycle = cycle;
            end

            // output slot contents, in every cycle of the slot
            if (out_slot < 0) begin
                if (out_valid !== 1'b0 || out_data !== 32'd0) begin
                    fail($sformatf("output %b %h before the first slot", out_valid, out_data));
                end
            end else if (out_slot < slot_count) begin
                word = slot_words[out_slot + 1];
                if (out_valid !== (word[39:36] != 4'd0) || out_data !== word[35:4]) begin
                    fail($sformatf("slot %0d: output %b %h, expected %b %h", out_slot, out_valid, out_data,
                                   word[39:36] != 4'd0, word[35:4]));
                end
            end

            // register answers
            if (bus_error !== 1'b0) begin
                fail("bus_error raised");
            end
            if (read_due[cycle]) begin
                if (bus_read_data !== read_expected[cycle]) begin
                    fail($sformatf("read data %h, expected %h", bus_read_data, read_expected[cycle]));
                end
            end else if (bus_read_data !== 32'd0) begin
                fail($sformatf("read data %h outside an answer", bus_read_data));
            end
        end
    end

endmodule
