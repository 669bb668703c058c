// Unit testbench of u_dpd: every cycle against vectors from the slot model
`timescale 1ns/1ps

module tb_dpd;

    parameter int MEMORY_TAPS = 2;

    localparam int DEPTH = 8192;
    localparam int LATENCY = 21;

    logic         clk = 1'b0;
    logic         rst;
    logic         bypass;
    logic         swap;
    logic         update_busy;
    logic         in_first;
    logic         in_valid;
    logic [31:0]  in_data;
    logic         out_first;
    logic         out_valid;
    logic [31:0]  out_data;
    logic         out_clipped;
    logic [3:0]   coef_read_index;
    logic [31:0]  coef_read_data;
    logic         coef_write_enable;
    logic [3:0]   coef_write_index;
    logic [31:0]  coef_write_data;
    logic         bus_request;
    logic         bus_write;
    logic [7:2]   bus_address;
    logic [31:0]  bus_write_data;
    logic [31:0]  bus_read_data;
    logic         bus_error;

    logic [127:0] stimulus [DEPTH];
    logic [127:0] expected [DEPTH];

    dpd #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .bypass            (bypass),
        .swap              (swap),
        .update_busy       (update_busy),
        .in_first          (in_first),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .out_first         (out_first),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_clipped       (out_clipped),
        .coef_read_index   (coef_read_index),
        .coef_read_data    (coef_read_data),
        .coef_write_enable (coef_write_enable),
        .coef_write_index  (coef_write_index),
        .coef_write_data   (coef_write_data),
        .bus_request       (bus_request),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_read_data     (bus_read_data),
        .bus_error         (bus_error)
    );

    always #0.5 clk = !clk;

    task automatic apply(input logic [127:0] word);
        rst = word[0];
        in_first = word[1];
        in_valid = word[2];
        in_data = word[34:3];
        bypass = word[35];
        swap = word[36];
        update_busy = word[37];
        coef_read_index = word[41:38];
        coef_write_enable = word[42];
        coef_write_index = word[46:43];
        coef_write_data = word[78:47];
        bus_request = word[79];
        bus_write = word[80];
        bus_address = word[86:81];
        bus_write_data = word[118:87];
    endtask

    int errors = 0;
    int checked_samples = 0;
    int clipped_samples = 0;
    int cycles = 0;
    int latency_errors = 0;
    int sample_starts [$];

    initial begin
        string base;
        base = $sformatf("tests/cases/dpd/dpd_m%0d", MEMORY_TAPS);
        $readmemh({base, "_stimulus.hex"}, stimulus);
        $readmemh({base, "_expected.hex"}, expected);

        for (int c = 0; c < DEPTH && stimulus[c][127] === 1'b1; c++) begin
            logic [127:0] want;
            @(negedge clk);
            want = expected[c];
            if (!stimulus[c][0]) begin
                if (out_first !== want[0] || out_valid !== want[1]) begin
                    errors++;
                    if (errors < 10) $display("cycle %0d: out_first/valid %b%b, expected %b%b", c, out_first, out_valid, want[0], want[1]);
                end
                if (want[34] && out_data !== want[33:2]) begin
                    errors++;
                    if (errors < 10) $display("cycle %0d: out_data %08x, expected %08x", c, out_data, want[33:2]);
                end
                if (want[34] && out_clipped !== want[100]) begin
                    errors++;
                    if (errors < 10) $display("cycle %0d: out_clipped %b, expected %b", c, out_clipped, want[100]);
                end
                if (coef_read_data !== want[66:35]) begin
                    errors++;
                    if (errors < 10) $display("cycle %0d: coef_read_data %08x, expected %08x", c, coef_read_data, want[66:35]);
                end
                if (bus_read_data !== want[98:67] || bus_error !== want[99]) begin
                    errors++;
                    if (errors < 10) $display("cycle %0d: bus answer %08x/%b, expected %08x/%b", c, bus_read_data, bus_error, want[98:67], want[99]);
                end
                if (out_first && out_valid && want[34]) begin
                    checked_samples++;
                    clipped_samples += int'(want[100]);
                end
            end

            // latency of every valid sample, in_first to out_first
            if (stimulus[c][0]) begin
                sample_starts.delete();
            end else begin
                if (out_first && out_valid) begin
                    if (sample_starts.size() == 0 || c - sample_starts[0] != LATENCY) begin
                        latency_errors++;
                    end
                    if (sample_starts.size() != 0) begin
                        void'(sample_starts.pop_front());
                    end
                end
                if (stimulus[c][1] && stimulus[c][2]) begin
                    sample_starts.push_back(c);
                end
            end

            apply(stimulus[c]);
            cycles = c + 1;
        end

        $display("dpd MEMORY_TAPS=%0d: %0d cycles, %0d valid samples checked (%0d clipped), latency %0d cycles, %0d latency errors",
                 MEMORY_TAPS, cycles, checked_samples, clipped_samples, LATENCY, latency_errors);
        if (errors == 0 && latency_errors == 0 && checked_samples > 100 && clipped_samples > 4) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
