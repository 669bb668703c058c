// Scan shift through every chain of a stitched netlist: a pattern goes in at scan_in and must
// come out at scan_out exactly one chain length later, inverted by the chain's parity
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PATTERN = 128;
    localparam real PERIOD_NS = 10.0;
    localparam int MAX_CYCLES = 8192;

    // per chain: scan_in bit, scan_out bit, length, inversion parity
    logic [31:0] table_words [0:4*CHAINS-1];
    int          in_bit [CHAINS];
    int          out_bit [CHAINS];
    int          length [CHAINS];
    logic        parity [CHAINS];
    int          longest;

    logic        clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic        tx_out_tvalid;
    logic [31:0] tx_out_tdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;

    // Both clocks come from the tester in phase, test_mode and scan_en are 1,
    // and the resets are held off.
    scan_shift_dut dut (
        .tx_in_tvalid  (1'b0),
        .tx_in_tdata   (32'd0),
        .fb_in_tvalid  (1'b0),
        .fb_in_tdata   (32'd0),
        .clk           (clk),
        .rst_n         (1'b1),
        .tx_out_tvalid (tx_out_tvalid),
        .tx_out_tdata  (tx_out_tdata),
        .hclk          (clk),
        .hresetn       (1'b1),
        .hsel          (1'b0),
        .haddr         (12'd0),
        .htrans        (2'd0),
        .hwrite        (1'b0),
        .hsize         (3'd2),
        .hburst        (3'd0),
        .hprot         (4'd0),
        .hmastlock     (1'b0),
        .hready        (1'b1),
        .hwdata        (32'd0),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .irq           (irq),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(PERIOD_NS / 2) clk = !clk;

    logic pattern [CHAINS][MAX_CYCLES];
    int   errors [CHAINS];
    int   checked [CHAINS];
    int   seed = 7;
    string chains_file;

    initial begin
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("SCAN_SHIFT FAIL no +chains file");
            $finish;
        end
        $readmemh(chains_file, table_words);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            in_bit[chain] = table_words[4 * chain];
            out_bit[chain] = table_words[4 * chain + 1];
            length[chain] = table_words[4 * chain + 2];
            parity[chain] = table_words[4 * chain + 3][0];
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // Each chain gets its own random pattern, long enough to cover its
        // length plus the window that is checked at scan_out.
        if (longest + PATTERN > MAX_CYCLES) begin
            $display("SCAN_SHIFT FAIL a chain of %0d flops is longer than this testbench takes", longest);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
                pattern[chain][cycle] = $random(seed);
            end
        end

        // Inputs change at the falling edge. The output seen at the falling
        // edge after rising edge m is bit m - length of the input, once
        // m reaches the length.
        for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
                    checked[chain]++;
                    if (scan_out[out_bit[chain]] !== (pattern[chain][cycle - length[chain]] ^ parity[chain])) begin
                        if (errors[chain] == 0) begin
                            $display("chain %0d: scan_out[%0d] is %b at shift %0d, expected %b", chain, out_bit[chain],
                                scan_out[out_bit[chain]], cycle, pattern[chain][cycle - length[chain]] ^ parity[chain]);
                        end
                        errors[chain]++;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[in_bit[chain]] = pattern[chain][cycle];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] > 0 || checked[chain] != PATTERN) begin
                $display("SCAN_SHIFT FAIL chain %0d: length %0d, parity %0d, %0d of %0d bits wrong",
                    chain, length[chain], parity[chain], errors[chain], checked[chain]);
            end else begin
                $display("SCAN_SHIFT PASS chain %0d: length %0d, parity %0d, %0d bits through",
                    chain, length[chain], parity[chain], checked[chain]);
            end
        end
        $finish;
    end

endmodule
