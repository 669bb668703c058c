// Unit testbench of u_input and u_output in series, against the cycle model
`timescale 1ns/1ps

module tb_stream;

    localparam int DEPTH = 4096;

    logic        clk = 1'b0;
    logic        rst;
    logic        tx_in_tvalid;
    logic [31:0] tx_in_tdata;
    logic        fb_in_tvalid;
    logic [31:0] fb_in_tdata;
    logic        relock;
    logic        x_first;
    logic        x_valid;
    logic [31:0] x_data;
    logic        fb_valid;
    logic [31:0] fb_data;
    logic        phase_locked;
    logic        phase_error_event;
    logic        tx_out_tvalid;
    logic [31:0] tx_out_tdata;

    logic [79:0]  stimulus [DEPTH];
    logic [143:0] expected [DEPTH];

    input_stage u_input (
        .clk               (clk),
        .rst               (rst),
        .tx_in_tvalid      (tx_in_tvalid),
        .tx_in_tdata       (tx_in_tdata),
        .fb_in_tvalid      (fb_in_tvalid),
        .fb_in_tdata       (fb_in_tdata),
        .relock            (relock),
        .x_first           (x_first),
        .x_valid           (x_valid),
        .x_data            (x_data),
        .fb_valid          (fb_valid),
        .fb_data           (fb_data),
        .phase_locked      (phase_locked),
        .phase_error_event (phase_error_event)
    );

    output_stage u_output (
        .clk           (clk),
        .rst           (rst),
        .in_first      (x_first),
        .in_valid      (x_valid),
        .in_data       (x_data),
        .tx_out_tvalid (tx_out_tvalid),
        .tx_out_tdata  (tx_out_tdata)
    );

    always #0.5 clk = !clk;

    int errors = 0;
    int cycles = 0;
    int accepted = 0;
    int dropped = 0;

    initial begin
        $readmemh("tests/cases/dpd/stream_stimulus.hex", stimulus);
        $readmemh("tests/cases/dpd/stream_expected.hex", expected);

        for (int c = 0; c < DEPTH && stimulus[c][79] === 1'b1; c++) begin
            logic [101:0] got;
            @(negedge clk);
            got = {tx_out_tdata, tx_out_tvalid, phase_error_event, phase_locked, fb_data, fb_valid, x_data, x_valid, x_first};
            // the first reset cycle shows the state from before reset
            if (c > 0 && got !== expected[c][101:0]) begin
                errors++;
                if (errors < 10) $display("cycle %0d: got %h, expected %h", c, got, expected[c][101:0]);
            end
            accepted += int'(x_first && x_valid);
            dropped += int'(phase_error_event);

            rst = stimulus[c][0];
            tx_in_tvalid = stimulus[c][1];
            tx_in_tdata = stimulus[c][33:2];
            fb_in_tvalid = stimulus[c][34];
            fb_in_tdata = stimulus[c][66:35];
            relock = stimulus[c][67];
            cycles = c + 1;
        end

        $display("stream: %0d cycles, %0d samples accepted, %0d drop events", cycles, accepted, dropped);
        if (errors == 0 && accepted > 300 && dropped > 10) begin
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
