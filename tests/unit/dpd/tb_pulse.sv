// Unit testbench of u_pulse: bus answers and tap words against the model
`timescale 1ns/1ps

module tb_pulse;

    localparam int DEPTH = 1024;

    logic             clk = 1'b0;
    logic             rst;
    logic [31*32-1:0] taps;
    logic             bus_request;
    logic             bus_write;
    logic [6:2]       bus_address;
    logic [31:0]      bus_write_data;
    logic [31:0]      bus_read_data;
    logic             bus_error;

    logic [47:0] stimulus [DEPTH];
    logic [71:0] expected [DEPTH];

    pulse_store u_pulse (
        .clk            (clk),
        .rst            (rst),
        .taps           (taps),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data),
        .bus_error      (bus_error)
    );

    always #0.5 clk = !clk;

    int errors = 0;
    int cycles = 0;

    initial begin
        $readmemh("tests/cases/dpd/pulse_stimulus.hex", stimulus);
        $readmemh("tests/cases/dpd/pulse_expected.hex", expected);

        for (int c = 0; c < DEPTH && stimulus[c][47] === 1'b1; c++) begin
            int tap;
            @(negedge clk);
            tap = int'(expected[c][36:32]);
            if (c > 0 && (bus_read_data !== expected[c][31:0] || bus_error !== 1'b0
                          || taps[32*tap +: 32] !== expected[c][68:37])) begin
                errors++;
                if (errors < 10) $display("cycle %0d: read %08x tap %0d %08x, expected %08x %08x", c,
                                          bus_read_data, tap, taps[32*tap +: 32], expected[c][31:0], expected[c][68:37]);
            end
            rst = stimulus[c][0];
            bus_request = stimulus[c][1];
            bus_write = stimulus[c][2];
            bus_address = stimulus[c][7:3];
            bus_write_data = stimulus[c][39:8];
            cycles = c + 1;
        end

        $display("pulse: %0d cycles", cycles);
        if (errors == 0) begin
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
