// Four-state reset check: every register starts at X, and no control output may be X after its reset
`timescale 1ns / 1ps

module reset_x_tb;

    // minimum reset lengths
    localparam real CORE_RESET_NS = 30.0;
    localparam int AHB_RESET_CYCLES = 2;

    // cycles watched after each reset, longer than the stream latency
    localparam int WATCH_CYCLES = 400;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        tx_in_tvalid = 1'b0;
    logic [31:0] tx_in_tdata = 32'd0;
    logic        tx_out_tvalid;
    logic [31:0] tx_out_tdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;
    logic [15:0] scan_out;

    kolwezi_dpd dut (
        .tx_in_tvalid  (tx_in_tvalid),
        .tx_in_tdata   (tx_in_tdata),
        .fb_in_tvalid  (tx_in_tvalid),
        .fb_in_tdata   (tx_in_tdata),
        .clk           (clk),
        .rst_n         (rst_n),
        .tx_out_tvalid (tx_out_tvalid),
        .tx_out_tdata  (tx_out_tdata),
        .hclk          (hclk),
        .hresetn       (hresetn),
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // clocks, asynchronous to each other
    always #0.5 clk = !clk;

    initial begin
        #1.3;
        forever #2.5 hclk = !hclk;
    end

    // An output is judged once the reset of its own domain has ended. The
    // hclk outputs also wait for the core reset, since irq comes from clk.
    logic core_done = 1'b0;
    logic ahb_done = 1'b0;
    int   errors = 0;
    int   samples = 0;

    always @(negedge clk) begin
        if (tx_out_tvalid === 1'b1) begin
            samples++;
        end
        if (core_done && ($isunknown(tx_out_tvalid) || $isunknown(tx_out_tdata))) begin
            if (errors < 10) begin
                $display("X at %0.1f ns: tx_out_tvalid %b tx_out_tdata %h", $realtime, tx_out_tvalid, tx_out_tdata);
            end
            errors++;
        end
    end

    always @(negedge hclk) begin
        if (ahb_done && ($isunknown(hreadyout) || $isunknown(hresp))) begin
            if (errors < 10) begin
                $display("X at %0.1f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
            end
            errors++;
        end
        if (ahb_done && core_done && $isunknown(irq)) begin
            if (errors < 10) begin
                $display("X at %0.1f ns: irq %b", $realtime, irq);
            end
            errors++;
        end
    end

    // rst_n is asynchronous, so it is pulsed off the clock edges
    task automatic core_reset();
        #0.37;
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        core_done = 1'b1;
        $display("rst_n low for %0.1f ns, released at %0.1f ns", CORE_RESET_NS, $realtime);
    endtask

    // hresetn is asserted and released just after an hclk edge, as AMBA asks
    task automatic ahb_reset();
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        ahb_done = 1'b1;
        $display("hresetn low for %0d hclk cycles, released at %0.1f ns", AHB_RESET_CYCLES, $realtime);
    endtask

    task automatic watch();
        repeat (WATCH_CYCLES) @(posedge clk);
    endtask

    // Samples in every slot, so the outputs are also judged with the whole
    // stream path busy, not only while it sits idle.
    task automatic stream();
        for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
            @(posedge clk);
            #0.1;
            tx_in_tvalid = cycle % 4 == 0;
            tx_in_tdata = tx_in_tvalid ? {16'(cycle * 977), 16'(-cycle * 1531)} : 32'd0;
        end
        tx_in_tvalid = 1'b0;
        tx_in_tdata = 32'd0;
        watch();
    endtask

    string order;

    initial begin
        if (!$value$plusargs("order=%s", order)) begin
            order = "both";
        end
        // The outputs must start unknown, or the check would prove nothing.
        #20;
        if (!$isunknown(tx_out_tvalid) || !$isunknown(hreadyout)) begin
            $display("RESET_X FAIL %s: outputs are known before any reset", order);
            $finish;
        end

        if (order == "core_first") begin
            core_reset();
            watch();
            ahb_reset();
            stream();
        end else if (order == "ahb_first") begin
            ahb_reset();
            watch();
            core_reset();
            stream();
        end else if (order == "both") begin
            fork
                core_reset();
                ahb_reset();
            join
            stream();
        end else begin
            $display("RESET_X FAIL unknown order %s", order);
            $finish;
        end
        if (errors > 0) begin
            $display("RESET_X FAIL %s: %0d samples with X", order, errors);
        end else begin
            $display("RESET_X PASS %s: %0d output samples, no X", order, samples);
        end
        $finish;
    end

endmodule
