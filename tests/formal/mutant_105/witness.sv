// Mutant 105 against the block: two relock commands early in a stream change tx_out
`timescale 1ns/1ps

module mutant_105_witness;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    always #0.5 clk = ~clk;
    always #2.5 hclk = ~hclk;

    logic        tx_in_tvalid = 1'b0;
    logic [31:0] tx_in_tdata = 32'h0;
    logic        hsel = 1'b0;
    logic        hwrite = 1'b0;
    logic [11:0] haddr = 12'h0;
    logic [1:0]  htrans = 2'b00;
    logic [31:0] hwdata = 32'h0;

    logic        tx_out_tvalid [2];
    logic [31:0] tx_out_tdata [2];
    logic [31:0] hrdata [2];
    logic        hreadyout [2];
    logic        hresp [2];
    logic        irq [2];
    logic [15:0] scan_out [2];

    kolwezi_dpd u_block (
        .tx_in_tvalid, .tx_in_tdata, .fb_in_tvalid(1'b0), .fb_in_tdata(32'h0), .clk, .rst_n,
        .tx_out_tvalid(tx_out_tvalid[0]), .tx_out_tdata(tx_out_tdata[0]), .hclk, .hresetn, .hsel, .haddr, .htrans,
        .hwrite, .hsize(3'b010), .hburst(3'b000), .hprot(4'h0), .hmastlock(1'b0), .hready(hreadyout[0]), .hwdata,
        .hrdata(hrdata[0]), .hreadyout(hreadyout[0]), .hresp(hresp[0]), .irq(irq[0]), .scan_en(1'b0),
        .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out[0])
    );

    kolwezi_dpd_witness u_mutant (
        .tx_in_tvalid, .tx_in_tdata, .fb_in_tvalid(1'b0), .fb_in_tdata(32'h0), .clk, .rst_n,
        .tx_out_tvalid(tx_out_tvalid[1]), .tx_out_tdata(tx_out_tdata[1]), .hclk, .hresetn, .hsel, .haddr, .htrans,
        .hwrite, .hsize(3'b010), .hburst(3'b000), .hprot(4'h0), .hmastlock(1'b0), .hready(hreadyout[0]), .hwdata,
        .hrdata(hrdata[1]), .hreadyout(hreadyout[1]), .hresp(hresp[1]), .irq(irq[1]), .scan_en(1'b0),
        .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out[1])
    );

    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr = address;
        @(posedge hclk);
        while (!hreadyout[0]) @(posedge hclk);
        @(negedge hclk);
        hwdata = data;
        hsel = 1'b0;
        htrans = 2'b00;
        @(posedge hclk);
        while (!hreadyout[0]) @(posedge hclk);
    endtask

    // cancellation pulse of the bench's CFR cases
    localparam logic [31:0] TAPS [31] = '{
        32'h00000000, 32'h001efff1, 32'h002bffe7, 32'hffb30036, 32'hff3f00a0, 32'h00000000, 32'h016efe5f,
        32'h011efe80, 32'hfea5022a, 32'hfd6c04f3, 32'h00000000, 32'h0340f630, 32'h022cf720, 32'hfdb50e37,
        32'hfc2b2fd1, 32'h00004000, 32'h03d52fd1, 32'h024b0e37, 32'hfdd4f720, 32'hfcc0f630, 32'h00000000,
        32'h029404f3, 32'h015b022a, 32'hfee2fe80, 32'hfe92fe5f, 32'h00000000, 32'h00c100a0, 32'h004d0036,
        32'hffd5ffe7, 32'hffe2fff1, 32'h00000000
    };
    localparam logic [15:0] THRESHOLD_0 = 16'h2666;    // 0.3
    localparam logic [15:0] THRESHOLD_1 = 16'h199A;    // 0.2

    // Thresholds and pulse, then two COMMAND writes with relock back to back. The two
    // extra hclk cycles put the first relock in phase 3 of the slot under way.
    bit relocking = 1'b0;

    initial begin
        repeat (10) @(negedge hclk);
        hresetn = 1'b1;
        #0.9;
        rst_n = 1'b1;
        repeat (20) @(negedge hclk);
        write(12'h100, 32'(THRESHOLD_0));
        write(12'h104, 32'(THRESHOLD_0) * 32'(THRESHOLD_0));
        write(12'h140, 32'(THRESHOLD_1));
        write(12'h144, 32'(THRESHOLD_1) * 32'(THRESHOLD_1));
        for (int k = 0; k < 31; k++) begin
            write(12'h200 + 12'(4 * k), TAPS[k]);
        end
        repeat (2) @(negedge hclk);
        relocking = 1'b1;
        write(12'h00C, 32'h4);
        write(12'h00C, 32'h4);
        repeat (600) @(negedge hclk);
        finish();
    end

    // Stream. The first valid meets the first relock, which keeps the lock open, so it cuts
    // its empty slot to three cycles. A valid in phase 2 of the next empty slot cuts that
    // one to two cycles and locks. After the second relock the stream skips one slot start
    // and locks with a valid in phase 1, which cuts a third slot to one cycle. Three cuts
    // within 20 slots overfill u_cfr0's delay line, so that u_cfr1 sees a sample in a
    // three-cycle slot after a valid one. The stimulus only watches u_block.relock to find
    // the cycles in which the two relocks land, which the writes alone fix.
    longint      first_relock = -1;
    int          first_phase = -1;
    longint      second_relock = -1;
    longint      third_cut = -1;
    longint      next_valid = -1;
    logic [31:0] state = 32'd3;

    function automatic logic [31:0] next_sample(logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    always @(negedge clk) begin
        tx_in_tvalid = 1'b0;
        tx_in_tdata = 32'h0;
        if (relocking && first_relock < 0 && u_block.relock) begin
            first_relock = cycle;
            first_phase = int'(u_block.u_input.phase);
            next_valid = cycle;
        end else if (first_relock >= 0 && second_relock < 0 && u_block.relock) begin
            second_relock = cycle;
        end
        if (cycle == next_valid) begin
            if (second_relock >= 0 && cycle > second_relock && third_cut < 0) begin
                third_cut = cycle + 1;
                next_valid = cycle + 1;
            end else begin
                state = next_sample(state);
                tx_in_tvalid = 1'b1;
                tx_in_tdata = state;
                next_valid = (cycle == first_relock) ? cycle + 6 : cycle + 4;
            end
        end
    end

    int differences = 0;

    always @(posedge clk) begin
        if (tx_out_tvalid[0] !== tx_out_tvalid[1] || tx_out_tdata[0] !== tx_out_tdata[1]) begin
            if (differences < 4) begin
                $display("cycle %0d: tx_out %b %08h, mutant %b %08h", cycle, tx_out_tvalid[0], tx_out_tdata[0],
                         tx_out_tvalid[1], tx_out_tdata[1]);
            end
            differences++;
        end
    end

    task automatic finish();
        $display("relocks in cycles %0d (phase %0d) and %0d, third cut in cycle %0d", first_relock, first_phase,
                 second_relock, third_cut);
        $display("WITNESS %0d cycles with tx_out different", differences);
        $finish;
    endtask

endmodule
