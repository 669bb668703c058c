// Kolwezi-DPD top-level testbench, one run per +test=NAME
`timescale 1ns/1ps

module kolwezi_dpd_tb;

    // register map
    localparam logic [11:0] ADDR_ID            = 12'h000;
    localparam logic [11:0] ADDR_CONFIG        = 12'h004;
    localparam logic [11:0] ADDR_CONTROL       = 12'h008;
    localparam logic [11:0] ADDR_COMMAND       = 12'h00C;
    localparam logic [11:0] ADDR_STATUS        = 12'h010;
    localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h014;
    localparam logic [11:0] ADDR_CAPTURE_DELAY = 12'h018;
    localparam logic [11:0] ADDR_LOOP_GAIN     = 12'h01C;
    localparam logic [11:0] ADDR_STEP_SHIFT    = 12'h020;
    localparam logic [11:0] ADDR_ERROR_SHIFT   = 12'h024;
    localparam logic [11:0] ADDR_BASIS_SHIFT   = 12'h028;
    localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h02C;
    localparam logic [11:0] ADDR_CLIP_COUNT    = 12'h030;
    localparam logic [11:0] ADDR_CFR0          = 12'h100;
    localparam logic [11:0] ADDR_CFR1          = 12'h140;
    localparam logic [11:0] ADDR_PULSE         = 12'h200;
    localparam logic [11:0] ADDR_ACTIVE        = 12'h300;
    localparam logic [11:0] ADDR_SHADOW        = 12'h340;
    localparam logic [11:0] ADDR_WEIGHT        = 12'h400;
    localparam logic [11:0] ADDR_CAPTURE_X     = 12'h800;
    localparam logic [11:0] ADDR_CAPTURE_FB    = 12'hC00;

    localparam logic [11:0] CFR_THRESHOLD    = 12'h00;
    localparam logic [11:0] CFR_THRESHOLD_SQ = 12'h04;
    localparam logic [11:0] CFR_PEAK_COUNT   = 12'h08;
    localparam logic [11:0] CFR_SKIP_COUNT   = 12'h0C;

    localparam logic [31:0] ID_VALUE = 32'h4B44_5044;

    // CONTROL, COMMAND and STATUS bits
    localparam logic [31:0] CONTROL_CFR0_BYPASS  = 32'h1;
    localparam logic [31:0] CONTROL_CFR1_BYPASS  = 32'h2;
    localparam logic [31:0] CONTROL_DPD_BYPASS   = 32'h4;
    localparam logic [31:0] CONTROL_ADAPT_ENABLE = 32'h8;
    localparam logic [31:0] COMMAND_CAPTURE = 32'h1;
    localparam logic [31:0] COMMAND_SWAP    = 32'h2;
    localparam logic [31:0] COMMAND_RELOCK  = 32'h4;
    localparam logic [31:0] COMMAND_UPDATE  = 32'h8;
    localparam int STATUS_PHASE_LOCKED     = 0;
    localparam int STATUS_CAPTURE_BUSY     = 1;
    localparam int STATUS_UPDATE_BUSY      = 2;
    localparam int STATUS_SWAP_PENDING     = 3;
    localparam int STATUS_PHASE_ERROR      = 8;
    localparam int STATUS_CAPTURE_DONE     = 9;
    localparam int STATUS_CAPTURE_INVALID  = 10;
    localparam int STATUS_UPDATE_DONE      = 11;
    localparam int STATUS_COMMAND_REJECTED = 12;
    localparam int STATUS_SWAP_DONE        = 13;
    localparam int STATUS_OUTPUT_CLIPPED   = 14;
    localparam logic [31:0] STATUS_STICKY  = 32'h7F00;

    // AHB codes
    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_BUSY   = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ    = 2'b11;
    localparam logic [2:0] HSIZE_WORD    = 3'b010;
    localparam int AHB_OKAY    = 0;
    localparam int AHB_ERROR   = 1;
    localparam int AHB_ABORT   = 2;
    localparam int AHB_TIMEOUT = 3;
    localparam int AHB_WAIT_LIMIT = 64;

    // reset lengths from the specification, in hclk cycles
    localparam int RST_N_MIN_HCLK   = 6;
    localparam int HRESETN_MIN_HCLK = 2;

    // vector memories
    localparam int STIM_MAX   = 16384;
    localparam int EXPECT_MAX = 16384;
    localparam int TABLE_MAX  = 4096;

    // ports
    logic        tx_in_tvalid;
    logic [31:0] tx_in_tdata;
    logic        fb_in_tvalid;
    logic [31:0] fb_in_tdata;
    logic        clk;
    logic        rst_n;
    logic        tx_out_tvalid;
    logic [31:0] tx_out_tdata;
    logic        hclk;
    logic        hresetn;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [3:0]  hprot;
    logic        hmastlock;
    logic        hready;
    logic [31:0] hwdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    kolwezi_dpd dut (
        .tx_in_tvalid  (tx_in_tvalid),
        .tx_in_tdata   (tx_in_tdata),
        .fb_in_tvalid  (fb_in_tvalid),
        .fb_in_tdata   (fb_in_tdata),
        .clk           (clk),
        .rst_n         (rst_n),
        .tx_out_tvalid (tx_out_tvalid),
        .tx_out_tdata  (tx_out_tdata),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hburst        (hburst),
        .hprot         (hprot),
        .hmastlock     (hmastlock),
        .hready        (hready),
        .hwdata        (hwdata),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // single slave on the bus
    assign hready = hreadyout;

    // clocks: hclk starts 1.3 ns late so that no hclk edge meets a clk edge
    real period_ns = 1.0;
    string test_name = "";

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #1.3;
        forever #2.5 hclk = ~hclk;
    end

    longint cycle = 0;
    longint hcycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge hclk) begin
        hcycle <= hcycle + 1;
    end

    // failures
    int errors = 0;
    bit finishing = 1'b0;

    task automatic finish_run();
        finishing = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors in run %s", errors, test_name);
        end
        $finish;
    endtask

    function automatic void fail(string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR at %0.3f ns (clk cycle %0d, hclk cycle %0d): %s", $realtime, cycle, hcycle, message);
        end
    endfunction

    // Stop early once the log is long enough to diagnose.
    always @(negedge clk) begin
        if (errors >= 40 && !finishing) begin
            finish_run();
        end
    end

    // ------------------------------------------------------------------
    // stream driver
    // ------------------------------------------------------------------

    // stimulus word per slot: [73:72] tx phase, [69:68] fb phase,
    // [65] fb valid, [64] tx valid, [63:32] tx data, [31:0] fb data
    logic [79:0] stimulus [0:STIM_MAX-1];
    int          stimulus_count = 0;
    bit          stream_running = 1'b0;
    longint      stream_origin = 0;
    longint      slot_cycle [0:STIM_MAX-1];
    bit          feedback_from_pa = 1'b0;
    logic        pa_fb_valid;
    logic [31:0] pa_fb_data;

    // junk valids: one valid every slot at junk_phase, for inputs that must be ignored
    bit          junk_valids = 1'b0;
    int          junk_phase = 0;
    logic [31:0] junk_state = 32'h1234_5678;

    // looped stimulus with outputs followed at a fixed latency instead of read from a file
    bit          stimulus_loop = 1'b0;
    longint      stop_slot = -1;
    bit          follow_mode = 1'b0;
    int          follow_latency = 0;
    longint      follow_due [$];
    longint      follow_slot [$];

    // follow mode: whether each output equalled its input (1 changed, 2 equal), and the
    // slots that must leave unchanged
    bit          follow_compare = 1'b0;
    logic [1:0]  follow_exact [0:STIM_MAX-1];
    longint      exact_first = -1;
    longint      exact_last = -1;

    // feedback from the amplifier model: due cycle and word
    longint      pa_due [$];
    logic [31:0] pa_word [$];

    function automatic logic [31:0] next_junk(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    always @(negedge clk) begin
        longint offset;
        longint slot;
        int phase;
        logic [79:0] entry;
        logic        tx_valid;
        logic [31:0] tx_data;
        logic        fb_valid;
        logic [31:0] fb_data;

        junk_state = next_junk(junk_state);
        tx_valid = 1'b0;
        fb_valid = 1'b0;
        tx_data = junk_state;
        fb_data = ~junk_state;
        if (stream_running) begin
            offset = cycle - stream_origin;
            if (offset >= 0 && (stimulus_loop || offset < 4 * longint'(stimulus_count))) begin
                slot = offset / 4;
                phase = int'(offset % 4);
                entry = stimulus[int'(slot % longint'(stimulus_count))];
                if (stop_slot >= 0 && slot >= stop_slot) begin
                    entry[65:64] = 2'b00;
                end
                if (entry[64] && phase == int'(entry[73:72])) begin
                    tx_valid = 1'b1;
                    tx_data = entry[63:32];
                    slot_cycle[int'(slot % STIM_MAX)] = cycle;
                    if (follow_mode) begin
                        follow_due.push_back(cycle + longint'(follow_latency));
                        follow_slot.push_back(slot);
                    end
                end
                if (entry[65] && phase == int'(entry[69:68]) && !feedback_from_pa) begin
                    fb_valid = 1'b1;
                    fb_data = entry[31:0];
                end
            end
        end
        if (junk_valids && int'(cycle % 4) == junk_phase) begin
            tx_valid = 1'b1;
            fb_valid = 1'b1;
        end
        if (feedback_from_pa) begin
            fb_valid = 1'b0;
            fb_data = ~junk_state;
            if (pa_due.size() > 0 && pa_due[0] == cycle) begin
                fb_valid = 1'b1;
                fb_data = pa_word[0];
                void'(pa_due.pop_front());
                void'(pa_word.pop_front());
            end
        end
        tx_in_tvalid = tx_valid;
        tx_in_tdata = tx_data;
        fb_in_tvalid = fb_valid;
        fb_in_tdata = fb_data;
    end

    // ------------------------------------------------------------------
    // power amplifier model of the convergence run
    // ------------------------------------------------------------------

    localparam longint PA_C3 = 6554;
    localparam longint PA_C5 = 3277;
    localparam longint PA_GAIN_I = -6554;
    localparam longint PA_GAIN_Q = 11351;

    int     pa_delay_slots = 0;
    real    loop_gain_i = 1.0;
    real    loop_gain_q = 0.0;
    int     measure_left = 0;
    real    measure_error = 0.0;
    real    measure_signal = 0.0;

    function automatic longint clamp16(longint value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    // Memoryless odd-order compression, then 0.8 at 120 degrees; same integer steps as the model.
    function automatic logic [31:0] power_amplifier(logic [31:0] word);
        longint i;
        longint q;
        longint p1;
        longint p2;
        longint gain;
        longint f_i;
        longint f_q;
        longint z_i;
        longint z_q;
        i = longint'($signed(word[15:0]));
        q = longint'($signed(word[31:16]));
        p1 = (i * i + q * q) >>> 15;
        p2 = (p1 * p1) >>> 15;
        gain = 32768 - ((PA_C3 * p1) >>> 15) - ((PA_C5 * p2) >>> 15);
        f_i = (i * gain) >>> 15;
        f_q = (q * gain) >>> 15;
        z_i = clamp16((f_i * PA_GAIN_I - f_q * PA_GAIN_Q) >>> 14);
        z_q = clamp16((f_i * PA_GAIN_Q + f_q * PA_GAIN_I) >>> 14);
        return {z_q[15:0], z_i[15:0]};
    endfunction

    // Feed the amplifier output back in phase 0 of a stream slot, pa_delay_slots later,
    // and add its error against the sample that went in.
    task automatic amplifier_sample(input logic [31:0] word, input longint slot);
        logic [31:0] feedback;
        logic [31:0] source;
        longint align;
        real x_i;
        real x_q;
        real z_i;
        real z_q;
        real e_i;
        real e_q;

        feedback = power_amplifier(word);
        align = (4 - ((cycle - stream_origin) % 4)) % 4;
        pa_due.push_back(cycle + align + 4 * longint'(pa_delay_slots));
        pa_word.push_back(feedback);
        if (measure_left > 0) begin
            measure_left--;
            source = stimulus[int'(slot % longint'(stimulus_count))][63:32];
            x_i = real'($signed(source[15:0]));
            x_q = real'($signed(source[31:16]));
            z_i = real'($signed(feedback[15:0]));
            z_q = real'($signed(feedback[31:16]));
            e_i = loop_gain_i * z_i - loop_gain_q * z_q - x_i;
            e_q = loop_gain_i * z_q + loop_gain_q * z_i - x_q;
            measure_error += e_i * e_i + e_q * e_q;
            measure_signal += x_i * x_i + x_q * x_q;
        end
    endtask

    // ------------------------------------------------------------------
    // output checker: every clk cycle
    // ------------------------------------------------------------------

    // expected word: [131:128] flags, [127:96] output cycle from the stream origin,
    // [95:64] input slot, [63:32] data, [31:0] alternative data
    // flags: 1 data not compared, 2 alternative allowed (switches once, never back)
    logic [131:0] expected [0:EXPECT_MAX-1];
    int           expected_count = 0;
    int           expected_index = 0;
    bit           expected_armed = 1'b0;
    bit           checking = 1'b0;
    bit           switched = 1'b0;
    longint       core_reset_at = -1;
    bit           core_reset_hit = 1'b0;
    int           outputs_seen = 0;
    int           outputs_alt = 0;
    longint       first_output_cycle = -1;
    longint       last_output_cycle = -1;
    longint       latency_min = 0;
    longint       latency_max = 0;
    int           latency_samples = 0;
    int           output_errors = 0;

    // a repeating case: after the last record, go on from record repeat_first one period later
    int           repeat_slots = 0;
    int           repeat_first = 0;
    longint       repeat_cycles = 0;
    longint       repeat_slot_shift = 0;

    function automatic void output_error(string message);
        output_errors++;
        if (output_errors <= 12) begin
            fail(message);
        end else begin
            errors++;
        end
    endfunction

    always @(negedge rst_n) begin
        core_reset_at = cycle;
        core_reset_hit = 1'b1;
        stream_running = 1'b0;
    end

    always @(negedge clk) begin
        logic [131:0] entry;
        bit due;
        longint when;
        longint latency;
        longint slot;
        logic [31:0] source_word;

        if (checking && follow_mode) begin
            due = 1'b0;
            while (follow_due.size() > 0 && follow_due[0] < cycle) begin
                output_error($sformatf("sample of stream slot %0d due at cycle %0d never came", follow_slot[0],
                                       follow_due[0]));
                void'(follow_due.pop_front());
                void'(follow_slot.pop_front());
            end
            if (follow_due.size() > 0 && follow_due[0] == cycle) begin
                due = 1'b1;
                slot = follow_slot[0];
                void'(follow_due.pop_front());
                void'(follow_slot.pop_front());
            end
            if (due) begin
                if (tx_out_tvalid !== 1'b1) begin
                    output_error($sformatf("tx_out_tvalid is %b, expected 1 for stream slot %0d", tx_out_tvalid, slot));
                end else begin
                    outputs_seen++;
                    if (feedback_from_pa) begin
                        amplifier_sample(tx_out_tdata, slot);
                    end
                    if (follow_compare) begin
                        source_word = stimulus[int'(slot % longint'(stimulus_count))][63:32];
                        follow_exact[int'(slot % STIM_MAX)] = (tx_out_tdata === source_word) ? 2'd2 : 2'd1;
                        if (slot >= exact_first && slot <= exact_last && tx_out_tdata !== source_word) begin
                            output_error($sformatf("tx_out_tdata %08h for stream slot %0d, expected it unchanged (%08h)",
                                                   tx_out_tdata, slot, source_word));
                        end
                    end
                end
            end else begin
                if (tx_out_tvalid !== 1'b0) begin
                    output_error($sformatf("tx_out_tvalid is %b where no sample is due", tx_out_tvalid));
                end
                if (tx_out_tdata !== 32'h0) begin
                    output_error($sformatf("tx_out_tdata is %08h while tx_out_tvalid is low", tx_out_tdata));
                end
            end
        end else if (checking) begin
            due = 1'b0;
            while (expected_armed && expected_index < expected_count) begin
                entry = expected[expected_index];
                when = stream_origin + longint'(entry[127:96]) + repeat_cycles;
                slot = longint'(entry[95:64]) + repeat_slot_shift;
                if ((core_reset_hit && when > core_reset_at) || (stop_slot >= 0 && slot >= stop_slot)) begin
                    expected_index = expected_count;
                end else if (when < cycle) begin
                    output_error($sformatf("expected sample %0d (input slot %0d) at cycle %0d never came",
                                           expected_index, entry[95:64], when));
                    expected_index++;
                end else begin
                    due = (when == cycle);
                    break;
                end
            end

            if (due) begin
                entry = expected[expected_index];
                slot = longint'(entry[95:64]) + repeat_slot_shift;
                expected_index++;
                if (expected_index == expected_count && repeat_slots > 0 && stop_slot < 0) begin
                    expected_index = repeat_first;
                    repeat_cycles += 4 * longint'(repeat_slots);
                    repeat_slot_shift += longint'(repeat_slots);
                end
                if (tx_out_tvalid !== 1'b1) begin
                    output_error($sformatf("tx_out_tvalid is %b, expected 1 for input slot %0d (expected %08h)",
                                           tx_out_tvalid, entry[95:64], entry[63:32]));
                end else begin
                    outputs_seen++;
                    if (first_output_cycle < 0) begin
                        first_output_cycle = cycle;
                    end
                    last_output_cycle = cycle;
                    latency = cycle - slot_cycle[int'(slot % STIM_MAX)];
                    if (latency_samples == 0) begin
                        latency_min = latency;
                        latency_max = latency;
                    end
                    if (latency < latency_min) begin
                        latency_min = latency;
                    end
                    if (latency > latency_max) begin
                        latency_max = latency;
                    end
                    latency_samples++;
                    if (!entry[129]) begin
                        switched = 1'b0;
                    end
                    // The CFR looks 16 samples ahead, so the last samples before a stop are not compared.
                    if (!entry[128] && !(stop_slot >= 0 && slot >= stop_slot - 24)) begin
                        if (entry[129]) begin
                            if (!switched && tx_out_tdata === entry[63:32]) begin
                                // still on the old setting
                            end else if (tx_out_tdata === entry[31:0]) begin
                                if (tx_out_tdata !== entry[63:32]) begin
                                    switched = 1'b1;
                                end
                                outputs_alt++;
                            end else begin
                                output_error($sformatf("tx_out_tdata %08h for input slot %0d, expected %08h%s or %08h",
                                                       tx_out_tdata, entry[95:64], entry[63:32],
                                                       switched ? " (already switched)" : "", entry[31:0]));
                            end
                        end else if (tx_out_tdata !== entry[63:32]) begin
                            output_error($sformatf("tx_out_tdata %08h for input slot %0d, expected %08h",
                                                   tx_out_tdata, entry[95:64], entry[63:32]));
                        end
                    end
                end
            end else begin
                if (tx_out_tvalid !== 1'b0) begin
                    output_error($sformatf("tx_out_tvalid is %b where no sample is due", tx_out_tvalid));
                end
                if (tx_out_tdata !== 32'h0) begin
                    output_error($sformatf("tx_out_tdata is %08h while tx_out_tvalid is low", tx_out_tdata));
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // vector files
    // ------------------------------------------------------------------

    logic [31:0] info [0:63];
    logic [47:0] setup_writes [0:1023];
    logic [95:0] final_reads [0:255];
    logic [31:0] table_words [0:TABLE_MAX-1];

    task automatic load_case(string name);
        string base;

        base = {"tests/cases/", name};
        for (int i = 0; i < 64; i++) begin
            info[i] = 32'h0;
        end
        for (int i = 0; i < 1024; i++) begin
            setup_writes[i] = {16'hFFFF, 32'h0};
        end
        for (int i = 0; i < 256; i++) begin
            final_reads[i] = {32'hFFFF_FFFF, 64'h0};
        end
        $readmemh({base, "_info.hex"}, info);
        $readmemh({base, "_stimulus.hex"}, stimulus);
        $readmemh({base, "_expected.hex"}, expected);
        $readmemh({base, "_setup.hex"}, setup_writes);
        $readmemh({base, "_reads.hex"}, final_reads);
        expected_armed = 1'b0;
        stimulus_count = int'(info[0]);
        expected_count = int'(info[1]);
        if (stimulus_count <= 0 || stimulus_count > STIM_MAX || expected_count > EXPECT_MAX) begin
            fail($sformatf("case %s: bad sizes %0d %0d", name, stimulus_count, expected_count));
        end
    endtask

    task automatic load_table(string name);
        for (int i = 0; i < TABLE_MAX; i++) begin
            table_words[i] = 32'h0;
        end
        $readmemh({"tests/cases/", name, "_table.hex"}, table_words);
    endtask

    // Start the loaded stream so that slot 0 begins lead cycles from now.
    task automatic stream_start(int lead);
        @(negedge clk);
        for (int i = 0; i < STIM_MAX; i++) begin
            slot_cycle[i] = 0;
        end
        stream_origin = cycle + longint'(lead);
        stop_slot = -1;
        repeat_slots = int'(info[12]);
        repeat_first = int'(info[13]);
        repeat_cycles = 0;
        repeat_slot_shift = 0;
        stimulus_loop = (repeat_slots > 0);
        expected_index = 0;
        expected_armed = 1'b1;
        outputs_seen = 0;
        outputs_alt = 0;
        latency_samples = 0;
        first_output_cycle = -1;
        last_output_cycle = -1;
        switched = 1'b0;
        core_reset_hit = 1'b0;
        stream_running = 1'b1;
    endtask

    task automatic wait_slot(int slot);
        while (cycle < stream_origin + 4 * longint'(slot)) begin
            @(negedge clk);
        end
    endtask

    // End a repeating stream after the slot now going in, and wait for its last output.
    task automatic stream_stop();
        longint limit;
        stop_slot = (cycle - stream_origin) / 4 + 1;
        limit = cycle + 400;
        while (expected_index < expected_count && cycle < limit) begin
            @(negedge clk);
        end
        if (expected_index < expected_count) begin
            fail("repeating stream: outputs still due after its end");
        end
        stream_running = 1'b0;
        stimulus_loop = 1'b0;
        repeat_slots = 0;
    endtask

    // Wait until every stimulus slot has gone in and every expected output has come out.
    task automatic stream_finish();
        longint limit;
        limit = stream_origin + 4 * longint'(stimulus_count) + 400;
        while ((expected_index < expected_count || cycle < stream_origin + 4 * longint'(stimulus_count)) && cycle < limit) begin
            @(negedge clk);
        end
        if (expected_index < expected_count) begin
            fail($sformatf("stream ended with %0d of %0d expected outputs checked", expected_index, expected_count));
        end
        stream_running = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // AHB-Lite master: drives at the falling hclk edge, samples 1.5 ns
    // before the rising edge
    // ------------------------------------------------------------------

    realtime ahb_done_time = 0.0;
    longint  ahb_address_cycle = 0;
    int      ahb_wait_cycles = 0;
    int      ahb_data_cycles = 0;
    bit      ahb_ignore_reset = 1'b0;
    int      ahb_transfers = 0;

    task automatic ahb_idle();
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hsize = HSIZE_WORD;
        hburst = 3'b000;
        hprot = 4'b0011;
        hmastlock = 1'b0;
    endtask

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] read_data, output int result);
        int waited;

        result = AHB_TIMEOUT;
        read_data = 32'hDEAD_BEEF;
        ahb_wait_cycles = 0;

        // address phase
        @(negedge hclk);
        waited = 0;
        while ((!hresetn && !ahb_ignore_reset) || (hreadyout !== 1'b1)) begin
            if (waited > AHB_WAIT_LIMIT) begin
                fail($sformatf("AHB: bus not ready for a transfer to %03h", address));
                return;
            end
            @(negedge hclk);
            waited++;
        end
        hsel = 1'b1;
        haddr = address;
        htrans = trans;
        hwrite = write;
        hsize = size;
        hwdata = ~write_data;
        ahb_address_cycle = cycle;
        #1.5;
        if (!hresetn && !ahb_ignore_reset) begin
            ahb_idle();
            result = AHB_ABORT;
            return;
        end
        ahb_ignore_reset = 1'b0;

        // data phase
        @(negedge hclk);
        ahb_idle();
        haddr = ~address;
        hwdata = write ? write_data : 32'h5A5A_A5A5;
        waited = 0;
        #1.5;
        while (hresetn && hreadyout !== 1'b1) begin
            if (waited > AHB_WAIT_LIMIT) begin
                fail($sformatf("AHB: no response within %0d hclk cycles to %s %03h", waited,
                               write ? "write" : "read", address));
                return;
            end
            @(negedge hclk);
            #1.5;
            waited++;
        end
        ahb_wait_cycles = waited;
        ahb_data_cycles = waited + 1;
        if (!hresetn) begin
            result = AHB_ABORT;
            return;
        end
        read_data = hrdata;
        result = (hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
        if (hresp !== 1'b0 && hresp !== 1'b1) begin
            fail($sformatf("AHB: hresp is %b", hresp));
        end
        ahb_done_time = $realtime + 1.0;
        ahb_transfers++;
    endtask

    // Back-to-back transfers: each address phase overlaps the previous data phase.
    localparam int SEQUENCE_MAX = 8;
    bit          sequence_write [0:SEQUENCE_MAX-1];
    logic [11:0] sequence_address [0:SEQUENCE_MAX-1];
    logic [31:0] sequence_data [0:SEQUENCE_MAX-1];
    logic [31:0] sequence_read [0:SEQUENCE_MAX-1];
    int          sequence_result [0:SEQUENCE_MAX-1];
    int          sequence_cycles [0:SEQUENCE_MAX-1];
    longint      sequence_start = 0;

    task automatic ahb_sequence(input int count);
        int address_index;
        int data_index;
        int waited;

        for (int i = 0; i < count; i++) begin
            sequence_result[i] = AHB_TIMEOUT;
            sequence_read[i] = 32'hDEAD_BEEF;
        end
        address_index = 0;
        data_index = -1;
        waited = 0;
        @(negedge hclk);
        sequence_start = cycle;
        while (address_index < count || data_index >= 0) begin
            if (address_index < count) begin
                hsel = 1'b1;
                haddr = sequence_address[address_index];
                htrans = HTRANS_NONSEQ;
                hwrite = sequence_write[address_index];
                hsize = HSIZE_WORD;
            end else begin
                ahb_idle();
            end
            if (data_index >= 0) begin
                hwdata = sequence_write[data_index] ? sequence_data[data_index] : 32'h5A5A_A5A5;
            end
            #1.5;
            if (hreadyout === 1'b1) begin
                if (data_index >= 0) begin
                    sequence_read[data_index] = hrdata;
                    sequence_result[data_index] = hresp ? AHB_ERROR : AHB_OKAY;
                    sequence_cycles[data_index] = waited + 1;
                end
                data_index = (address_index < count) ? address_index : -1;
                if (address_index < count) begin
                    address_index++;
                end
                waited = 0;
            end else begin
                waited++;
                if (waited > AHB_WAIT_LIMIT) begin
                    fail("AHB: back-to-back sequence stalled");
                    ahb_idle();
                    return;
                end
            end
            @(negedge hclk);
        end
        ahb_idle();
    endtask

    // Data phase of a transfer passed to the core after an idle cycle: read 6 to 8 hclk cycles,
    // write 7 to 9, one more for an ERROR from the core.
    task automatic check_length(input bit write, input int result, input string what);
        int low;
        int high;
        low = write ? 7 : 6;
        high = low + 2;
        if (result == AHB_ERROR) begin
            low++;
            high++;
        end
        if (ahb_data_cycles < low || ahb_data_cycles > high) begin
            fail($sformatf("%s: data phase of %0d hclk cycles, expected %0d to %0d", what, ahb_data_cycles, low, high));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        int result;
        ahb_access(1'b1, address, data, HSIZE_WORD, HTRANS_NONSEQ, unused, result);
        if (result != AHB_OKAY) begin
            fail($sformatf("write %08h to %03h: response %0d, expected OKAY", data, address, result));
        end else begin
            check_length(1'b1, result, $sformatf("write to %03h", address));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        int result;
        ahb_access(1'b0, address, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, data, result);
        if (result != AHB_OKAY) begin
            fail($sformatf("read of %03h: response %0d, expected OKAY", address, result));
        end else begin
            check_length(1'b0, result, $sformatf("read of %03h", address));
        end
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected_value, input logic [31:0] mask,
                             input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected_value & mask)) begin
            fail($sformatf("%s: read %08h from %03h, expected %08h (mask %08h)", what, data, address,
                           expected_value, mask));
        end
    endtask

    // Expect an ERROR response; a write must then leave no trace.
    task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input string what);
        logic [31:0] unused;
        int result;
        ahb_access(write, address, data, HSIZE_WORD, HTRANS_NONSEQ, unused, result);
        if (result != AHB_ERROR) begin
            fail($sformatf("%s: %s of %03h got response %0d, expected ERROR", what, write ? "write" : "read",
                           address, result));
        end else begin
            check_length(write, result, what);
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(ADDR_STATUS, status);
    endtask

    task automatic clear_status();
        reg_write(ADDR_STATUS, STATUS_STICKY);
    endtask

    // Poll STATUS until one bit has the value wanted.
    task automatic wait_status(input int bit_index, input bit value, input longint limit_cycles, input string what,
                               output logic [31:0] status);
        longint start;
        start = cycle;
        read_status(status);
        while (status[bit_index] !== value) begin
            if (cycle - start > limit_cycles) begin
                fail($sformatf("%s: STATUS[%0d] not %0d after %0d cycles (STATUS %08h)", what, bit_index, value,
                               cycle - start, status));
                return;
            end
            read_status(status);
        end
    endtask

    // ------------------------------------------------------------------
    // AHB protocol monitor
    // ------------------------------------------------------------------

    bit  ahb_monitor_on = 1'b0;
    bit  bus_data_phase = 1'b0;
    bit  bus_error_first = 1'b0;
    int  bus_wait = 0;
    bit  bus_in_reset = 1'b1;

    always @(negedge hclk) begin
        #1.5;
        if (ahb_monitor_on) begin
            if (scan_out !== 16'h0) begin
                fail($sformatf("scan_out is %04h in functional mode", scan_out));
            end
            if (^{hreadyout, hresp, irq} === 1'bx) begin
                fail($sformatf("unknown control output: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
            end
            if (!hresetn) begin
                if (bus_in_reset && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
                    fail($sformatf("in hresetn: hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
                end
                bus_in_reset = 1'b1;
                bus_data_phase = 1'b0;
                bus_error_first = 1'b0;
            end else begin
                bus_in_reset = 1'b0;
                if (bus_error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
                    fail($sformatf("ERROR response not completed in its second cycle: hresp %b hreadyout %b", hresp,
                                   hreadyout));
                end
                if (hresp === 1'b1 && hreadyout === 1'b1 && !bus_error_first) begin
                    fail("ERROR response without its first cycle");
                end
                if (!bus_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
                    fail($sformatf("idle bus: hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
                end
                bus_error_first = (hresp === 1'b1 && hreadyout === 1'b0);
                if (bus_data_phase && hreadyout !== 1'b1) begin
                    bus_wait++;
                end else begin
                    bus_wait = 0;
                    bus_data_phase = 1'b0;
                end
                if (hreadyout === 1'b1 && hsel && htrans[1]) begin
                    bus_data_phase = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------

    // Both resets together, well past their minimum lengths, then wait for the bridge.
    task automatic reset_all();
        ahb_idle();
        haddr = 12'h0;
        hwdata = 32'h0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (10) @(negedge hclk);
        hresetn = 1'b1;
        #0.9;
        rst_n = 1'b1;
        wait_core_ready(40);
    endtask

    // Retry a read of ID until the bridge answers OKAY.
    task automatic wait_core_ready(input int limit);
        logic [31:0] data;
        int result;
        int tries;
        tries = 0;
        forever begin
            ahb_access(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, data, result);
            if (result == AHB_OKAY) begin
                if (data !== ID_VALUE) begin
                    fail($sformatf("ID reads %08h", data));
                end
                break;
            end
            tries++;
            if (tries > limit) begin
                fail($sformatf("core not ready after %0d tries (last response %0d)", tries, result));
                break;
            end
        end
    endtask

    // the case's register writes, in order
    task automatic apply_setup();
        for (int i = 0; i < 1024; i++) begin
            if (setup_writes[i][47:32] == 16'hFFFF) begin
                break;
            end
            reg_write(setup_writes[i][43:32], setup_writes[i][31:0]);
        end
    endtask

    task automatic check_final_reads(input string what);
        for (int i = 0; i < 256; i++) begin
            if (final_reads[i][95:80] == 16'hFFFF) begin
                break;
            end
            reg_check(final_reads[i][91:80], final_reads[i][31:0], final_reads[i][63:32],
                      $sformatf("%s read %0d", what, i));
        end
    endtask

    // ------------------------------------------------------------------
    // reset in each hclk cycle of a bridge transfer
    // ------------------------------------------------------------------

    localparam int DOMAIN_CORE = 0;
    localparam int DOMAIN_AHB  = 1;
    localparam int DOMAIN_BOTH = 2;
    localparam int KIND_REG_WRITE  = 0;
    localparam int KIND_REG_READ   = 1;
    localparam int KIND_SRAM_WRITE = 2;
    localparam int KIND_SRAM_READ  = 3;
    localparam int KIND_CAPTURE    = 4;

    realtime reset_fall_time = 0.0;
    bit      first_access_go = 1'b0;
    bit      trial_transfer_done = 1'b0;
    int      first_access_errors = 0;
    int      trial_outcomes [0:3];
    int      trial_captures = 0;

    function automatic string domain_name(int domain);
        case (domain)
            DOMAIN_CORE: return "rst_n";
            DOMAIN_AHB:  return "hresetn";
            default:     return "rst_n and hresetn";
        endcase
    endfunction

    // Assert the reset(s) of domain 0.9 ns after the falling hclk edge that is offset
    // cycles after the next one, for the minimum length. Just before a core reset ends,
    // first_access_go starts the access that must land in the first cycle after it.
    task automatic reset_pulse(input int domain, input int offset);
        @(negedge hclk);
        repeat (offset) @(negedge hclk);
        #0.9;
        reset_fall_time = $realtime;
        if (domain != DOMAIN_AHB) begin
            rst_n = 1'b0;
        end
        if (domain != DOMAIN_CORE) begin
            hresetn = 1'b0;
        end
        if (domain == DOMAIN_AHB) begin
            #(HRESETN_MIN_HCLK * 5.0 - 1.0);
            first_access_go = 1'b1;
            #1.0;
            hresetn = 1'b1;
        end else begin
            if (domain == DOMAIN_BOTH) begin
                #(HRESETN_MIN_HCLK * 5.0);
                hresetn = 1'b1;
                #((RST_N_MIN_HCLK - HRESETN_MIN_HCLK) * 5.0 - 1.0);
            end else begin
                #(RST_N_MIN_HCLK * 5.0 - 1.0);
            end
            first_access_go = 1'b1;
            #1.0;
            rst_n = 1'b1;
        end
    endtask

    // First access after the reset: write then read back CAPTURE_DELAY. A core reset
    // may still answer ERROR until its flag has passed to hclk; a write with ERROR
    // must not land.
    task automatic access_after_reset(input int domain, input logic [31:0] value, input string what);
        logic [31:0] data;
        int result;
        int tries;

        tries = 0;
        forever begin
            ahb_access(1'b1, ADDR_CAPTURE_DELAY, value + tries, HSIZE_WORD, HTRANS_NONSEQ, data, result);
            if (result == AHB_OKAY) begin
                break;
            end
            if (result != AHB_ERROR || domain == DOMAIN_AHB) begin
                fail($sformatf("%s: first write after the reset got response %0d", what, result));
            end
            tries++;
            if (tries > 2) begin
                fail($sformatf("%s: still ERROR %0d transfers after the reset ended", what, tries));
                break;
            end
        end
        first_access_errors += tries;
        reg_check(ADDR_CAPTURE_DELAY, value + tries, 32'h3FF, {what, ": read back after the reset"});
    endtask

    task automatic reset_trial(input int domain, input int kind, input int offset);
        logic [11:0] address;
        logic [31:0] mask;
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] after;
        logic [31:0] reset_value;
        int result;
        bit write;
        bit sram;
        string what;
        realtime completion;

        sram = (kind == KIND_SRAM_WRITE || kind == KIND_SRAM_READ);
        write = (kind == KIND_REG_WRITE || kind == KIND_SRAM_WRITE || kind == KIND_CAPTURE);
        address = sram ? ADDR_WEIGHT + 12'(4 * ((offset * 37 + kind * 11 + domain * 5) % 256)) : ADDR_LOOP_GAIN;
        mask = sram ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        reset_value = 32'h0000_4000;
        old_value = 32'hC3A5_0F96 ^ {offset[7:0], kind[7:0], domain[7:0], offset[7:0]};
        value = ~old_value;
        if (kind == KIND_CAPTURE) begin
            address = ADDR_COMMAND;
            value = COMMAND_CAPTURE;
        end
        what = $sformatf("%s at offset %0d during %s %03h", domain_name(domain), offset, write ? "write" : "read",
                         address);

        if (kind == KIND_CAPTURE) begin
            wait_status(STATUS_CAPTURE_BUSY, 1'b0, 4000, what, after);
            clear_status();
        end else begin
            reg_write(address, old_value);
        end
        first_access_go = 1'b0;
        trial_transfer_done = 1'b0;
        result = AHB_TIMEOUT;
        completion = 0.0;
        fork
            begin
                ahb_access(write, address, value, HSIZE_WORD, HTRANS_NONSEQ, data, result);
                completion = (result == AHB_OKAY || result == AHB_ERROR) ? ahb_done_time : 0.0;
                trial_transfer_done = 1'b1;
            end
            reset_pulse(domain, offset);
            begin
                // After hresetn, even offsets present the first address phase so that it is
                // sampled on the first edge with hresetn high, odd ones one edge later.
                if (domain != DOMAIN_AHB || offset % 2 == 0) begin
                    wait (first_access_go && trial_transfer_done);
                    ahb_ignore_reset = (domain == DOMAIN_AHB);
                    access_after_reset(domain, 32'h155 + offset, what);
                end
            end
        join
        if (domain == DOMAIN_AHB && offset % 2 == 1) begin
            access_after_reset(domain, 32'h2AA - offset, what);
        end

        // outcome of the interrupted transfer
        if (result == AHB_OKAY || result == AHB_ERROR) begin
            if (completion < reset_fall_time) begin
                trial_outcomes[0]++;
                if (result != AHB_OKAY) begin
                    fail($sformatf("%s: completed before the reset with ERROR", what));
                end
            end else if (domain == DOMAIN_AHB) begin
                fail($sformatf("%s: completed %0.1f ns after hresetn fell", what, completion - reset_fall_time));
            end else if (result == AHB_OKAY) begin
                // The flag needs two hclk flip-flops, so an answer already on its way may still end OKAY.
                trial_outcomes[1]++;
                if (completion - reset_fall_time > 20.0) begin
                    fail($sformatf("%s: OKAY %0.1f ns after rst_n fell, expected ERROR", what,
                                   completion - reset_fall_time));
                end
            end else begin
                trial_outcomes[2]++;
            end
            if (!write && result == AHB_OKAY && (data & mask) !== (old_value & mask)) begin
                fail($sformatf("%s: read %08h, expected %08h", what, data, old_value));
            end
        end else if (result == AHB_ABORT) begin
            trial_outcomes[3]++;
            if (domain == DOMAIN_CORE) begin
                fail($sformatf("%s: transfer aborted", what));
            end
        end else begin
            fail($sformatf("%s: no response", what));
        end

        // A capture command performed twice would find the first capture running and be refused.
        if (kind == KIND_CAPTURE) begin
            wait_status(STATUS_CAPTURE_BUSY, 1'b0, 4000, what, after);
            if (after[STATUS_COMMAND_REJECTED] || after[STATUS_CAPTURE_INVALID]) begin
                fail($sformatf("%s: STATUS %08h, the command was performed twice or the capture lost samples", what,
                               after));
            end
            if (result == AHB_OKAY && !after[STATUS_CAPTURE_DONE]) begin
                fail($sformatf("%s: answered OKAY but no capture was done (STATUS %08h)", what, after));
            end
            trial_captures += after[STATUS_CAPTURE_DONE] ? 1 : 0;
            return;
        end

        // what the target holds now
        reg_read(address, after);
        if (domain != DOMAIN_AHB && !sram) begin
            if (after !== reset_value) begin
                fail($sformatf("%s: %03h holds %08h after the core reset, expected %08h", what, address, after,
                               reset_value));
            end
        end else if (write) begin
            if ((after & mask) !== (old_value & mask) && (after & mask) !== (value & mask)) begin
                fail($sformatf("%s: %03h holds %08h, neither the old %08h nor the new %08h", what, address, after,
                               old_value & mask, value & mask));
            end
        end else if ((after & mask) !== (old_value & mask)) begin
            fail($sformatf("%s: a read changed %03h to %08h", what, address, after));
        end
    endtask

    // Length of a plain read in hclk cycles, address phase to completion.
    task automatic transfer_length(output int length);
        logic [31:0] data;
        int result;
        longint start;
        start = hcycle;
        ahb_access(1'b0, ADDR_LOOP_GAIN, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, data, result);
        length = int'(hcycle - start);
    endtask

    task automatic reset_trials(input int domain);
        int length;

        for (int i = 0; i < 4; i++) begin
            trial_outcomes[i] = 0;
        end
        first_access_errors = 0;
        transfer_length(length);
        $display("bridge read takes %0d hclk cycles; %s trials at offsets 0 to %0d", length, domain_name(domain),
                 length + 4);
        trial_captures = 0;
        for (int kind = 0; kind < (domain == DOMAIN_AHB ? 5 : 4); kind++) begin
            for (int offset = 0; offset <= length + 4; offset++) begin
                reset_trial(domain, kind, offset);
            end
        end
        $display("%s trials: %0d completed before, %0d OKAY and %0d ERROR after the reset, %0d aborted; %0d ERROR answers to first accesses; %0d capture commands performed",
                 domain_name(domain), trial_outcomes[0], trial_outcomes[1], trial_outcomes[2], trial_outcomes[3],
                 first_access_errors, trial_captures);
    endtask

    // ------------------------------------------------------------------
    // runs
    // ------------------------------------------------------------------

    int memory_taps = 0;

    task automatic read_config();
        logic [31:0] data;
        reg_read(ADDR_CONFIG, data);
        memory_taps = int'(data[3:0]);
        if (data[31:4] !== 28'h0 || memory_taps < 2 || memory_taps > 4) begin
            fail($sformatf("CONFIG reads %08h, expected MEMORY_TAPS 2 to 4", data));
        end
    endtask

    // info words every case carries
    localparam int INFO_SLOTS = 0;
    localparam int INFO_EXPECTED = 1;
    localparam int INFO_LATENCY = 2;
    localparam int INFO_TAPS = 3;
    localparam int INFO_LEAD = 4;
    localparam int INFO_ACTION_WINDOW = 5;

    logic [95:0] actions [0:255];

    task automatic load_actions(string name);
        for (int i = 0; i < 256; i++) begin
            actions[i] = {32'h0, 32'hFFFF_FFFF, 32'h0};
        end
        $readmemh({"tests/cases/", name, "_actions.hex"}, actions);
    endtask

    task automatic check_taps(string name);
        if (memory_taps == 0) begin
            read_config();
        end
        if (int'(info[INFO_TAPS]) != memory_taps) begin
            fail($sformatf("case %s was generated for %0d memory taps, CONFIG says %0d", name, info[INFO_TAPS],
                           memory_taps));
        end
    endtask

    // Register writes in mid-stream: each starts when its slot begins at the ports and must
    // have been answered within the window that the model allowed for it.
    task automatic run_actions();
        longint deadline;
        for (int i = 0; i < 256; i++) begin
            if (actions[i][63:32] == 32'hFFFF_FFFF) begin
                break;
            end
            wait_slot(int'(actions[i][95:64]));
            deadline = stream_origin + 4 * longint'(actions[i][95:64]) + longint'(info[INFO_ACTION_WINDOW]);
            reg_write(actions[i][43:32], actions[i][31:0]);
            if (cycle > deadline) begin
                fail($sformatf("action %0d (write %08h to %03h) answered at cycle %0d, after the modelled window",
                               i, actions[i][31:0], actions[i][43:32], cycle - stream_origin));
            end
        end
    endtask

    // A whole stream case: settings, stream with its actions, checks at the end.
    task automatic run_stream_case(string name);
        load_case(name);
        load_actions(name);
        check_taps(name);
        apply_setup();
        stream_start(int'(info[INFO_LEAD]));
        run_actions();
        stream_finish();
        check_final_reads(name);
        $display("%s: %0d outputs checked, latency %0d to %0d cycles, %0d took the changed setting", name,
                 outputs_seen, latency_min, latency_max, outputs_alt);
        if (latency_samples > 0 && latency_min != latency_max) begin
            fail($sformatf("%s: latency varies from %0d to %0d", name, latency_min, latency_max));
        end
    endtask

    task automatic write_window(input logic [11:0] base, input string name);
        logic [31:0] words [0:255];
        for (int i = 0; i < 256; i++) begin
            words[i] = 32'h0;
        end
        $readmemh({"tests/cases/", name, ".hex"}, words);
        for (int i = 0; i < 256; i++) begin
            reg_write(base + 12'(4 * i), words[i]);
        end
    endtask

    // ------------------------------------------------------------------

    task automatic run_reset_core();
        logic [31:0] status;

        read_config();

        // mid-traffic: a stream with every unit active, then rst_n at its minimum length
        load_case("reset_before");
        check_taps("reset_before");
        apply_setup();
        reg_write(ADDR_IRQ_ENABLE, STATUS_STICKY);
        stream_start(int'(info[INFO_LEAD]));
        wait_slot(int'(info[8]));
        read_status(status);
        if (!status[STATUS_PHASE_LOCKED] || irq !== 1'b1) begin
            fail($sformatf("before the core reset: STATUS %08h irq %b, expected locked with phase_error and irq", status, irq));
        end
        @(negedge hclk);
        #0.9;
        rst_n = 1'b0;
        junk_phase = int'((cycle - stream_origin + 2) % 4);
        junk_valids = 1'b1;
        #(RST_N_MIN_HCLK * 5.0);
        junk_valids = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge hclk);
        if (irq !== 1'b0) begin
            fail($sformatf("irq is %b after the core reset", irq));
        end
        access_after_reset(DOMAIN_CORE, 32'h3C5, "rst_n in mid-traffic");
        reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the core reset");
        reg_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the core reset");
        reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the core reset");
        reg_check(ADDR_CLIP_COUNT, 32'h0, 32'hFFFF_FFFF, "CLIP_COUNT after the core reset");
        reg_check(ADDR_CFR0 + CFR_THRESHOLD, 32'h7FFF, 32'hFFFF_FFFF, "CFR0 THRESHOLD after the core reset");
        reg_check(ADDR_CFR1 + CFR_THRESHOLD_SQ, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "CFR1 THRESHOLD_SQ after the core reset");
        reg_check(ADDR_CFR0 + CFR_PEAK_COUNT, 32'h0, 32'hFFFF_FFFF, "CFR0 PEAK_COUNT after the core reset");
        reg_check(ADDR_PULSE + 12'd60, 32'h0, 32'hFFFF_FFFF, "pulse tap 15 after the core reset");
        reg_check(ADDR_ACTIVE, 32'h4000, 32'hFFFF_FFFF, "active a(1,0) after the core reset");
        reg_check(ADDR_ACTIVE + 12'd4, 32'h0, 32'hFFFF_FFFF, "active a(1,1) after the core reset");
        reg_check(ADDR_SHADOW + 12'd16, 32'h0, 32'hFFFF_FFFF, "shadow a(3,0) after the core reset");

        // the settings are gone, so the next stream passes unchanged
        run_stream_case("reset_after");

        reset_trials(DOMAIN_CORE);
    endtask

    task automatic run_reset_ahb();
        read_config();
        load_case("reset_background");
        check_taps("reset_background");
        apply_setup();
        stream_start(int'(info[INFO_LEAD]));
        reset_trials(DOMAIN_AHB);
        stream_stop();
        $display("reset_ahb: %0d outputs of the background stream checked", outputs_seen);
    endtask

    task automatic run_reset_both();
        read_config();
        load_case("reset_before");
        check_taps("reset_before");
        apply_setup();
        stream_start(int'(info[INFO_LEAD]));
        wait_slot(int'(info[8]));
        @(negedge hclk);
        #0.9;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #(HRESETN_MIN_HCLK * 5.0);
        hresetn = 1'b1;
        #((RST_N_MIN_HCLK - HRESETN_MIN_HCLK) * 5.0);
        rst_n = 1'b1;
        access_after_reset(DOMAIN_BOTH, 32'h0A5, "both resets in mid-traffic");
        reg_check(ADDR_CFR1 + CFR_THRESHOLD, 32'h7FFF, 32'hFFFF_FFFF, "CFR1 THRESHOLD after both resets");
        reg_check(ADDR_SHADOW, 32'h4000, 32'hFFFF_FFFF, "shadow a(1,0) after both resets");
        run_stream_case("reset_after");
        reset_trials(DOMAIN_BOTH);
    endtask

    // Read-write registers: write ones, zeros and a pattern, read each back under its mask,
    // then put the reset value back.
    task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
        logic [31:0] patterns [0:2];
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'h0000_0000;
        patterns[2] = 32'hA5C3_5A3C ^ {20'h0, address};
        for (int i = 0; i < 3; i++) begin
            reg_write(address, patterns[i]);
            reg_check(address, patterns[i] & mask, 32'hFFFF_FFFF, $sformatf("read-write %03h pattern %0d", address, i));
        end
        reg_write(address, reset_value);
    endtask

    task automatic run_registers();
        logic [95:0] rw [0:255];
        logic [31:0] data;
        logic [31:0] status;
        int result;

        read_config();
        load_case("registers");
        check_taps("registers");

        // reset values
        for (int i = 0; i < 256; i++) begin
            final_reads[i] = {32'hFFFF_FFFF, 64'h0};
        end
        $readmemh("tests/cases/registers_reset.hex", final_reads);
        check_final_reads("reset value");

        // read-write fields
        for (int i = 0; i < 256; i++) begin
            rw[i] = {32'hFFFF_FFFF, 64'h0};
        end
        $readmemh("tests/cases/registers_rw.hex", rw);
        for (int i = 0; i < 256; i++) begin
            if (rw[i][95:80] == 16'hFFFF) begin
                break;
            end
            check_read_write(rw[i][91:80], rw[i][63:32], rw[i][31:0]);
        end
        if (irq !== 1'b0) begin
            fail($sformatf("irq is %b with every sticky bit clear", irq));
        end

        // read-only registers keep their value
        reg_write(ADDR_ID, 32'h0);
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        reg_write(ADDR_CONFIG, 32'hF);
        reg_check(ADDR_CONFIG, 32'(memory_taps), 32'hFFFF_FFFF, "CONFIG after a write");
        reg_write(ADDR_UPDATE_CYCLES, 32'h1234);
        reg_check(ADDR_UPDATE_CYCLES, 32'h0, 32'hFFFF_FFFF, "UPDATE_CYCLES after a write");
        reg_check(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND reads 0");
        reg_expect_error(1'b1, ADDR_ACTIVE, 32'h1234_5678, "write to the active bank");
        reg_expect_error(1'b1, ADDR_ACTIVE + 12'h014, 32'h1234_5678, "write to the active bank");
        reg_check(ADDR_ACTIVE, 32'h4000, 32'hFFFF_FFFF, "active a(1,0) after a write");

        // addresses inside a range that hold nothing
        for (int i = 0; i < 8; i++) begin
            logic [11:0] hole;
            hole = (i == 0) ? 12'h034 : (i == 1) ? 12'h0FC : (i == 2) ? 12'h110 : (i == 3) ? 12'h17C :
                   (i == 4) ? 12'h27C : (i == 5) ? 12'h330 : (i == 6) ? 12'h3FC : 12'h370;
            reg_write(hole, 32'hFFFF_FFFF);
            reg_check(hole, 32'h0, 32'hFFFF_FFFF, $sformatf("empty address %03h", hole));
        end

        // ranges that are not mapped
        reg_expect_error(1'b0, 12'h180, 32'h0, "unmapped");
        reg_expect_error(1'b1, 12'h1FC, 32'h1, "unmapped");
        reg_expect_error(1'b0, 12'h280, 32'h0, "unmapped");
        reg_expect_error(1'b1, 12'h2FC, 32'h1, "unmapped");
        reg_check(ADDR_LOOP_GAIN, 32'h4000, 32'hFFFF_FFFF, "LOOP_GAIN after unmapped accesses");

        // transfers that the slave answers itself: two-cycle ERROR, or OKAY without wait state
        for (int i = 0; i < 7; i++) begin
            logic [2:0] size;
            logic [1:0] trans;
            logic [11:0] address;
            bit write;
            int cycles;
            size = (i == 0) ? 3'b000 : (i == 1) ? 3'b001 : (i == 2) ? 3'b011 : (i == 3) ? 3'b100 : HSIZE_WORD;
            address = (i == 4) ? ADDR_LOOP_GAIN + 12'd2 : (i == 5) ? ADDR_ID + 12'd1 : ADDR_LOOP_GAIN;
            trans = (i == 6) ? HTRANS_BUSY : HTRANS_NONSEQ;
            write = (i != 2 && i != 5);
            cycles = (i == 6) ? 1 : 2;
            ahb_access(write, address, 32'h1111_1111 * (i + 1), size, trans, data, result);
            if (result != ((i == 6) ? AHB_OKAY : AHB_ERROR) || ahb_data_cycles != cycles) begin
                fail($sformatf("transfer %0d (hsize %0d, htrans %0d, address %03h): response %0d in %0d cycles", i,
                               size, trans, address, result, ahb_data_cycles));
            end
        end
        ahb_access(1'b1, ADDR_LOOP_GAIN, 32'h6666_6666, HSIZE_WORD, HTRANS_IDLE, data, result);
        if (result != AHB_OKAY || ahb_data_cycles != 1) begin
            fail($sformatf("IDLE: response %0d in %0d cycles, expected OKAY at once", result, ahb_data_cycles));
        end
        reg_check(ADDR_LOOP_GAIN, 32'h4000, 32'hFFFF_FFFF, "LOOP_GAIN after refused transfers");

        // a SEQ beat is handled as a single transfer
        ahb_access(1'b1, ADDR_LOOP_GAIN, 32'h4444_4444, HSIZE_WORD, HTRANS_SEQ, data, result);
        if (result != AHB_OKAY) fail($sformatf("SEQ write: response %0d, expected OKAY", result));
        ahb_access(1'b0, ADDR_LOOP_GAIN, 32'h0, HSIZE_WORD, HTRANS_SEQ, data, result);
        if (result != AHB_OKAY || data !== 32'h4444_4444) fail($sformatf("SEQ read: response %0d, data %08h", result, data));
        reg_write(ADDR_LOOP_GAIN, 32'h4000);

        // back-to-back transfers, address phases in wait states
        for (int i = 0; i < 4; i++) begin
            sequence_write[2 * i] = 1'b1;
            sequence_address[2 * i] = ADDR_PULSE + 12'(4 * i);
            sequence_data[2 * i] = 32'h1357_9BDF + 32'(i);
            sequence_write[2 * i + 1] = 1'b0;
            sequence_address[2 * i + 1] = ADDR_PULSE + 12'(4 * i);
            sequence_data[2 * i + 1] = 32'h0;
        end
        sequence_address[7] = ADDR_ID;
        ahb_sequence(8);
        for (int i = 0; i < 8; i++) begin
            int low;
            int high;
            low = sequence_write[i] ? 7 : 6;
            high = low + 2 + (i > 0 ? 3 : 0);
            if (sequence_result[i] != AHB_OKAY) begin
                fail($sformatf("back-to-back transfer %0d: response %0d", i, sequence_result[i]));
            end
            if (sequence_cycles[i] < low || sequence_cycles[i] > high) begin
                fail($sformatf("back-to-back transfer %0d: data phase of %0d hclk cycles, expected %0d to %0d", i,
                               sequence_cycles[i], low, high));
            end
        end
        for (int i = 0; i < 3; i++) begin
            if (sequence_read[2 * i + 1] !== 32'h1357_9BDF + 32'(i)) begin
                fail($sformatf("back-to-back read %0d: %08h", i, sequence_read[2 * i + 1]));
            end
        end
        if (sequence_read[7] !== ID_VALUE) begin
            fail($sformatf("back-to-back read of ID: %08h", sequence_read[7]));
        end
        reg_check(ADDR_PULSE + 12'd12, 32'h1357_9BDF + 32'd3, 32'hFFFF_FFFF, "pulse tap 3 after back-to-back");

        // an error followed at once by a good transfer
        sequence_write[0] = 1'b0;
        sequence_address[0] = 12'h1C0;
        sequence_write[1] = 1'b0;
        sequence_address[1] = ADDR_ID;
        ahb_sequence(2);
        if (sequence_result[0] != AHB_ERROR || sequence_result[1] != AHB_OKAY || sequence_read[1] !== ID_VALUE) begin
            fail($sformatf("ERROR then read of ID: responses %0d %0d, data %08h", sequence_result[0],
                           sequence_result[1], sequence_read[1]));
        end

        // sticky bits and irq, from a short stream with an off-phase valid
        run_stream_case("registers");
        read_status(status);
        if (!status[STATUS_PHASE_ERROR] || irq !== 1'b0) begin
            fail($sformatf("STATUS %08h irq %b: expected phase_error set and irq low", status, irq));
        end
        reg_write(ADDR_IRQ_ENABLE, 32'h0100);
        repeat (4) @(negedge hclk);
        if (irq !== 1'b1) begin
            fail("irq low with phase_error set and enabled");
        end
        reg_write(ADDR_STATUS, 32'h0000_FEFF);
        repeat (4) @(negedge hclk);
        if (irq !== 1'b1) begin
            fail("irq fell on a write that clears no enabled bit");
        end
        reg_write(ADDR_STATUS, 32'h0000_0100);
        repeat (4) @(negedge hclk);
        if (irq !== 1'b0) begin
            fail("irq still high after phase_error was cleared");
        end
        reg_check(ADDR_STATUS, 32'h0, STATUS_STICKY, "sticky bits after clearing");

        // Set every sticky bit: a capture without samples is invalid, the update in the same
        // write is refused, a swap with no update runs at once, and an update runs on whatever
        // the SRAMs hold.
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE | COMMAND_UPDATE);
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 4000, "capture without samples", status);
        reg_write(ADDR_COMMAND, COMMAND_SWAP);
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "update", status);
        if (status[15:8] !== 8'h3E) begin
            fail($sformatf("STATUS %08h, expected every sticky bit but phase_error", status));
        end
        reg_check(ADDR_STATUS, 32'h3E00, 32'hFF0F, "sticky bits 9 to 13 set");
        for (int b = 9; b < 14; b++) begin
            reg_write(ADDR_IRQ_ENABLE, 32'h1 << b);
            repeat (4) @(negedge hclk);
            if (irq !== 1'b1) begin
                fail($sformatf("irq %b with STATUS bit %0d set and enabled", irq, b));
            end
        end
        reg_write(ADDR_IRQ_ENABLE, 32'h3F00);
        for (int b = 9; b < 14; b++) begin
            reg_write(ADDR_STATUS, 32'h1 << b);
            repeat (4) @(negedge hclk);
            if (irq !== (b < 13)) begin
                fail($sformatf("irq %b after clearing STATUS bits 8 to %0d", irq, b));
            end
        end
        reg_check(ADDR_STATUS, 32'h0, STATUS_STICKY, "sticky bits after clearing one by one");
        reg_write(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    // Wait for irq to reach value; returns the time of the sample point that saw it.
    task automatic wait_irq(input bit value, input longint limit_cycles, input string what, output realtime seen);
        longint start;
        start = cycle;
        seen = 0.0;
        forever begin
            @(negedge hclk);
            #1.5;
            if (irq === value) begin
                seen = $realtime;
                break;
            end
            if (cycle - start > limit_cycles) begin
                fail($sformatf("%s: irq not %0d after %0d cycles", what, value, cycle - start));
                break;
            end
        end
    endtask

    task automatic check_bank(input logic [11:0] base, input int first_word, input string what);
        for (int i = 0; i < 12; i++) begin
            reg_check(base + 12'(4 * i), table_words[first_word + i], 32'hFFFF_FFFF, $sformatf("%s index %0d", what, i));
        end
    endtask

    task automatic run_workload();
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] capture_x [0:7];
        logic [31:0] capture_fb [0:7];
        realtime capture_end;
        realtime update_end;
        real update_cycles;
        real throughput;
        int candidates;
        int found;
        int bound;

        read_config();
        load_case("workload");
        check_taps("workload");
        load_table("workload");
        apply_setup();
        stream_start(int'(info[INFO_LEAD]));
        write_window(ADDR_WEIGHT, "workload_weights");
        reg_write(ADDR_IRQ_ENABLE, 32'h0A00);
        clear_status();
        if (cycle > stream_origin + 4 * longint'(info[8])) begin
            fail("workload: setup ran past the capture slot");
        end

        // capture, then the update that it starts
        wait_slot(int'(info[8]));
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
        wait_irq(1'b1, 4000, "capture_done", capture_end);
        read_status(status);
        if (!status[STATUS_CAPTURE_DONE] || status[STATUS_CAPTURE_INVALID] || status[STATUS_UPDATE_DONE]) begin
            fail($sformatf("workload: STATUS %08h after the capture", status));
        end
        reg_write(ADDR_STATUS, 32'h1 << STATUS_CAPTURE_DONE);
        wait_irq(1'b0, 100, "capture_done cleared", update_end);
        wait_irq(1'b1, 60000, "update_done", update_end);
        read_status(status);
        if (!status[STATUS_UPDATE_DONE] || status[STATUS_UPDATE_BUSY] || status[STATUS_CAPTURE_BUSY]) begin
            fail($sformatf("workload: STATUS %08h after the update", status));
        end
        update_cycles = (update_end - capture_end) / period_ns;
        reg_check(ADDR_UPDATE_CYCLES, info[10], 32'hFFFF_FFFF, "UPDATE_CYCLES");
        bound = 18000 + 7000 * (memory_taps - 2);
        if (update_cycles > real'(bound)) begin
            fail($sformatf("update took %0.0f cycles from the end of the capture, bound %0d", update_cycles, bound));
        end

        // which capture the model has to compare against
        for (int i = 0; i < 8; i++) begin
            reg_read(ADDR_CAPTURE_X + 12'(4 * i), capture_x[i]);
            reg_read(ADDR_CAPTURE_FB + 12'(4 * i), capture_fb[i]);
        end
        candidates = int'(table_words[0]);
        found = -1;
        for (int c = 0; c < candidates && found < 0; c++) begin
            found = c;
            for (int i = 0; i < 8; i++) begin
                if (capture_x[i] !== table_words[1 + 28 * c + i] || capture_fb[i] !== table_words[1 + 28 * c + 8 + i]) begin
                    found = -1;
                end
            end
        end
        if (found < 0) begin
            fail($sformatf("workload: capture starting %08h %08h (feedback %08h) is none of the %0d modelled starts",
                           capture_x[0], capture_x[1], capture_fb[0], candidates));
        end else begin
            $display("workload: capture matched modelled start %0d of %0d", found, candidates);
            check_bank(ADDR_SHADOW, 1 + 28 * found + 16, "workload shadow after the update");
        end

        stream_finish();
        check_final_reads("workload");
        throughput = real'(outputs_seen - 1) * 1000.0 / (real'(last_output_cycle - first_output_cycle) * period_ns);
        if (latency_min != latency_max) begin
            fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
        end
        if (throughput < 249.9) begin
            fail($sformatf("throughput %0.2f Msps", throughput));
        end
        $display("workload: %0d outputs checked", outputs_seen);
        $display("FIGURE throughput_msps %0.3f", throughput);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE update_cycles %0.0f", update_cycles);
        $display("FIGURE memory_taps %0d", memory_taps);
    endtask

    // Retry an access until it is no longer refused; returns the number of ERROR answers.
    task automatic access_until_okay(input bit write, input logic [11:0] address, input logic [31:0] value,
                                     input longint limit_cycles, input string what, output logic [31:0] data,
                                     output int refused);
        int result;
        longint start;
        start = cycle;
        refused = 0;
        forever begin
            ahb_access(write, address, value, HSIZE_WORD, HTRANS_NONSEQ, data, result);
            if (result == AHB_OKAY) begin
                break;
            end
            if (result != AHB_ERROR) begin
                fail($sformatf("%s: response %0d", what, result));
                break;
            end
            refused++;
            if (cycle - start > limit_cycles) begin
                fail($sformatf("%s: still refused after %0d cycles", what, cycle - start));
                break;
            end
        end
    endtask

    function automatic logic [31:0] window_pattern(int window, int index);
        logic [31:0] value;
        value = 32'h9E37_79B9 * 32'(index + 1) ^ (32'h5A5A_0000 >> window) ^ 32'(window << 28);
        return (window == 0) ? {16'h0, value[15:0]} : value;
    endfunction

    task automatic run_windows();
        logic [11:0] bases [0:2];
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] x_words [0:255];
        logic [31:0] fb_words [0:255];
        int refused;
        int start;
        int fb_offset;
        int matched;

        read_config();
        bases[0] = ADDR_WEIGHT;
        bases[1] = ADDR_CAPTURE_X;
        bases[2] = ADDR_CAPTURE_FB;

        // every word of every window while its unit is idle; upper weight bits are not stored
        for (int w = 0; w < 3; w++) begin
            for (int i = 0; i < 256; i++) begin
                reg_write(bases[w] + 12'(4 * i), (w == 0) ? (window_pattern(w, i) | 32'hFFFF_0000) : window_pattern(w, i));
            end
        end
        for (int w = 0; w < 3; w++) begin
            for (int j = 0; j < 64; j++) begin
                int i;
                i = (w == 1) ? 4 * j + 3 - (j % 4) : 4 * j + (j % 4);
                reg_check(bases[w] + 12'(4 * i), window_pattern(w, i), 32'hFFFF_FFFF, $sformatf("window %0d word %0d", w, i));
            end
        end

        load_case("windows");
        check_taps("windows");
        apply_setup();
        stream_start(int'(info[INFO_LEAD]));

        // At the reset CAPTURE_DELAY of 0 the first feedback sample is taken in the cycle of the
        // first x_first, two cycles into its feedback slot, so the slot must still hold it there.
        wait_slot(int'(info[10]));
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 6000, "capture at delay 0", status);
        if (status[STATUS_CAPTURE_INVALID]) begin
            fail($sformatf("capture at delay 0: STATUS %08h", status));
        end
        for (int i = 0; i < 8; i++) begin
            reg_read(ADDR_CAPTURE_X + 12'(4 * i), x_words[i]);
            reg_read(ADDR_CAPTURE_FB + 12'(4 * i), fb_words[i]);
        end
        start = -1;
        for (int k = 0; k + 8 <= stimulus_count && start < 0; k++) begin
            if (stimulus[k][63:32] === x_words[0] && stimulus[k + 1][63:32] === x_words[1] && stimulus[k + 2][63:32] === x_words[2]) begin
                start = k;
            end
        end
        fb_offset = int'(info[11]);
        if (start < 0) begin
            fail($sformatf("captured x %08h %08h %08h at delay 0 is not in the stream", x_words[0], x_words[1],
                           x_words[2]));
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (x_words[i] !== stimulus[start + i][63:32]) begin
                    fail($sformatf("x capture word %0d at delay 0 is %08h, stream slot %0d holds %08h", i, x_words[i],
                                   start + i, stimulus[start + i][63:32]));
                end else if (fb_words[i] !== stimulus[start + fb_offset + i][31:0]) begin
                    fail($sformatf("feedback capture word %0d at delay 0 is %08h, stream slot %0d holds %08h", i,
                                   fb_words[i], start + fb_offset + i, stimulus[start + fb_offset + i][31:0]));
                end
            end
            $display("windows: capture at delay 0 from stream slot %0d, feedback from slot %0d", start,
                     start + fb_offset);
        end
        reg_write(ADDR_CAPTURE_DELAY, info[14]);

        // capture: the windows refuse access until it ends, then the first access works
        wait_slot(int'(info[8]));
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
        reg_check(ADDR_WEIGHT + 12'h0F0, window_pattern(0, 60), 32'hFFFF_FFFF, "weight window during a capture");
        access_until_okay(1'b0, ADDR_CAPTURE_X + 12'h40, 32'h0, 6000, "x window during the capture", data, refused);
        read_status(status);
        if (refused == 0 || status[STATUS_CAPTURE_BUSY] || !status[STATUS_CAPTURE_DONE] || status[STATUS_CAPTURE_INVALID]) begin
            fail($sformatf("capture: %0d refused reads, then STATUS %08h", refused, status));
        end
        $display("windows: %0d reads refused during the capture", refused);

        // captured words against the stimulus: x from the predistorter input, feedback delayed
        for (int i = 0; i < 256; i++) begin
            reg_read(ADDR_CAPTURE_X + 12'(4 * i), x_words[i]);
            reg_read(ADDR_CAPTURE_FB + 12'(4 * i), fb_words[i]);
        end
        if (x_words[16] !== data) begin
            fail($sformatf("first read after the capture gave %08h, the window now holds %08h", data, x_words[16]));
        end
        start = -1;
        for (int k = 0; k + 256 <= stimulus_count && start < 0; k++) begin
            if (stimulus[k][63:32] === x_words[0] && stimulus[k + 1][63:32] === x_words[1] && stimulus[k + 2][63:32] === x_words[2]) begin
                start = k;
            end
        end
        fb_offset = int'(info[9]);
        if (start < 0) begin
            fail($sformatf("captured x %08h %08h %08h is not in the stream", x_words[0], x_words[1], x_words[2]));
        end else begin
            matched = 0;
            for (int i = 0; i < 256; i++) begin
                if (x_words[i] !== stimulus[start + i][63:32]) begin
                    fail($sformatf("x capture word %0d is %08h, stream slot %0d holds %08h", i, x_words[i], start + i,
                                   stimulus[start + i][63:32]));
                end else if (fb_words[i] !== stimulus[start + fb_offset + i][31:0]) begin
                    fail($sformatf("feedback capture word %0d is %08h, stream slot %0d holds %08h", i, fb_words[i],
                                   start + fb_offset + i, stimulus[start + fb_offset + i][31:0]));
                end else begin
                    matched++;
                end
            end
            $display("windows: capture from stream slot %0d, feedback from slot %0d, %0d words match", start,
                     start + fb_offset, matched);
        end

        // write both capture windows in the first access after the capture, then read back
        reg_write(ADDR_CAPTURE_FB + 12'h3FC, 32'hC0FF_EE01);
        reg_check(ADDR_CAPTURE_FB + 12'h3FC, 32'hC0FF_EE01, 32'hFFFF_FFFF, "feedback window after the capture");
        reg_write(ADDR_CAPTURE_FB + 12'h3FC, fb_words[255]);

        // an update reads the captures and the weights: both are refused until it ends
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        reg_expect_error(1'b0, ADDR_CAPTURE_X, 32'h0, "x window during the update");
        reg_expect_error(1'b1, ADDR_CAPTURE_FB + 12'h010, 32'h0, "feedback window during the update");
        access_until_okay(1'b1, ADDR_WEIGHT + 12'h01C, 32'h0000_7777, 30000, "weight window during the update", data, refused);
        read_status(status);
        if (refused == 0 || status[STATUS_UPDATE_BUSY] || !status[STATUS_UPDATE_DONE]) begin
            fail($sformatf("update: %0d refused writes, then STATUS %08h", refused, status));
        end
        $display("windows: %0d weight writes refused during the update", refused);
        reg_check(ADDR_WEIGHT + 12'h01C, 32'h0000_7777, 32'hFFFF_FFFF, "weight written in the first access after the update");
        reg_check(ADDR_CAPTURE_FB + 12'h010, fb_words[4], 32'hFFFF_FFFF, "feedback word after a refused write");
        reg_check(ADDR_WEIGHT + 12'h020, window_pattern(0, 8), 32'hFFFF_FFFF, "weight kept through the update");
        stream_finish();
    endtask

    // Bypass of stage 0 switched on and off again by two back-to-back CONTROL writes whose first
    // address phase is driven at a falling hclk edge in cycle start_at.
    task automatic bypass_pulse(input longint start_at, input logic [31:0] base);
        while (cycle + 5 < start_at) begin
            @(negedge hclk);
        end
        if (cycle + 5 != start_at) begin
            fail($sformatf("lock: no falling hclk edge in cycle %0d", start_at));
        end
        sequence_write[0] = 1'b1;
        sequence_address[0] = ADDR_CONTROL;
        sequence_data[0] = base | CONTROL_CFR0_BYPASS;
        sequence_write[1] = 1'b1;
        sequence_address[1] = ADDR_CONTROL;
        sequence_data[1] = base;
        ahb_sequence(2);
        if (sequence_start != start_at || sequence_result[0] != AHB_OKAY || sequence_result[1] != AHB_OKAY) begin
            fail($sformatf("lock: bypass writes started in cycle %0d, responses %0d %0d", sequence_start,
                           sequence_result[0], sequence_result[1]));
        end
    endtask

    // A new lock on phase 1 cuts the slot in progress to one cycle, and the bypass of stage 0 must
    // rise exactly between that empty slot and the sample that locked: bypass is read in cycle 1
    // of each slot and travels with the sample, so the sample must leave unchanged in both parts.
    // The cycle in which the write takes effect is measured first, from four trials whose write
    // starts on each phase of the slot, as the first unchanged sample of a stream that stage 0
    // changes everywhere.
    task automatic run_lock();
        logic [31:0] base;
        logic [79:0] template [0:63];
        longint starts [0:3];
        longint rise_low;
        longint rise_high;
        longint fall_low;
        longint fall_high;
        longint first_trial;
        longint spacing;
        longint at;
        longint lock_cycle;
        longint lock_slot;
        int rise;
        int fall;

        load_case("lock");
        check_taps("lock");
        apply_setup();
        base = CONTROL_CFR1_BYPASS | CONTROL_DPD_BYPASS;
        first_trial = longint'(info[8]);
        spacing = longint'(info[9]);
        follow_latency = int'(info[INFO_LATENCY]);
        follow_due.delete();
        follow_slot.delete();
        for (int i = 0; i < STIM_MAX; i++) begin
            follow_exact[i] = 2'd0;
        end
        exact_first = -1;
        exact_last = -1;
        follow_mode = 1'b1;
        follow_compare = 1'b1;
        stream_start(int'(info[INFO_LEAD]));

        // calibration
        for (int trial = 0; trial < 4; trial++) begin
            wait_slot(int'(first_trial + spacing * trial));
            @(negedge hclk);
            at = cycle + 5;
            while ((at - stream_origin) % 4 != trial) begin
                at += 5;
            end
            starts[trial] = at;
            bypass_pulse(at, base);
        end
        wait_slot(int'(first_trial + 4 * spacing + (follow_latency + 3) / 4 + 2));
        rise_low = -1000;
        rise_high = 1000;
        fall_low = -1000;
        fall_high = 1000;
        for (int trial = 0; trial < 4; trial++) begin
            rise = -1;
            fall = -1;
            for (int slot = int'(first_trial + spacing * trial) - 4; slot < int'(first_trial + spacing * (trial + 1)) - 8; slot++) begin
                if (follow_exact[slot] == 2'd0) begin
                    fail($sformatf("lock: no output for stream slot %0d", slot));
                end else if (rise < 0 && follow_exact[slot] == 2'd2) begin
                    rise = slot;
                end else if (rise >= 0 && fall < 0 && follow_exact[slot] == 2'd1) begin
                    fall = slot;
                end else if (fall >= 0 && follow_exact[slot] == 2'd2) begin
                    fail($sformatf("lock: trial %0d, stream slot %0d unchanged after the bypass ended in slot %0d", trial,
                                   slot, fall));
                end
            end
            if (rise < 0 || fall < 0) begin
                fail($sformatf("lock: trial %0d shows no bypass (slots %0d to %0d)", trial, rise, fall));
            end else begin
                // the write took effect after the read of slot rise - 1 and by that of slot rise
                rise_low = (stream_origin + 4 * longint'(rise - 1) - starts[trial] + 1 > rise_low) ?
                           stream_origin + 4 * longint'(rise - 1) - starts[trial] + 1 : rise_low;
                rise_high = (stream_origin + 4 * longint'(rise) - starts[trial] < rise_high) ?
                            stream_origin + 4 * longint'(rise) - starts[trial] : rise_high;
                fall_low = (stream_origin + 4 * longint'(fall - 1) - starts[trial] + 1 > fall_low) ?
                           stream_origin + 4 * longint'(fall - 1) - starts[trial] + 1 : fall_low;
                fall_high = (stream_origin + 4 * longint'(fall) - starts[trial] < fall_high) ?
                            stream_origin + 4 * longint'(fall) - starts[trial] : fall_high;
            end
        end
        $display("lock: bypass writes take effect %0d to %0d and %0d to %0d cycles after their start", rise_low,
                 rise_high, fall_low, fall_high);
        if (rise_low != rise_high || fall_low != fall_high) begin
            fail("lock: the trials do not agree on one cycle for each write");
        end

        // After 60 empty slots the lock is released. Put the locking sample on phase 1 in the
        // cycle that makes the bypass rise between it and the one-cycle slot before it.
        @(negedge hclk);
        at = cycle + 5;
        while (at + rise_low < stream_origin + 4 * longint'(info[10]) || (at + rise_low - stream_origin) % 4 != 1) begin
            at += 5;
        end
        lock_cycle = at + rise_low;
        lock_slot = (lock_cycle - stream_origin) / 4;
        if (lock_slot < longint'(info[10]) || lock_slot + longint'(info[14]) > longint'(stimulus_count)) begin
            fail($sformatf("lock: no room for the template from stream slot %0d", lock_slot));
        end
        for (int i = 0; i < int'(info[14]); i++) begin
            template[i] = stimulus[int'(info[11]) + i];
            template[i][64] = 1'b1;
        end
        for (int i = int'(info[10]); i < int'(info[11]) + int'(info[14]); i++) begin
            stimulus[i][65:64] = 2'b00;
        end
        for (int i = 0; i < int'(info[14]); i++) begin
            stimulus[int'(lock_slot) + i] = template[i];
        end
        exact_first = lock_slot;
        exact_last = lock_slot + (fall_low - rise_low - 1) / 4;
        $display("lock: sample of stream slot %0d locks on phase 1 in cycle %0d, slots %0d to %0d must leave unchanged",
                 lock_slot, lock_cycle - stream_origin, exact_first, exact_last);
        bypass_pulse(at, base);

        wait_slot(int'(info[11]) + int'(info[14]));
        stream_running = 1'b0;
        while (follow_due.size() > 0) begin
            @(negedge clk);
        end
        if (follow_exact[int'(lock_slot)] != 2'd2) begin
            fail($sformatf("lock: the locking sample of slot %0d left changed or not at all", lock_slot));
        end
        follow_mode = 1'b0;
        follow_compare = 1'b0;
        exact_first = -1;
        exact_last = -1;
        expected_count = 0;
        expected_index = 0;
    endtask

    task automatic run_phase();
        read_config();
        run_stream_case("phase");
        run_lock();
    endtask

    // Words of a unit's range that hold no register: write ones to each, read each back as 0,
    // then every register must still read what the model left in it.
    task automatic check_unlisted(string name);
        logic [31:0] addresses [0:255];
        int count;

        for (int i = 0; i < 256; i++) begin
            addresses[i] = 32'hFFFF_FFFF;
        end
        $readmemh({"tests/cases/", name, "_unlisted.hex"}, addresses);
        count = 0;
        while (count < 256 && addresses[count] != 32'hFFFF_FFFF) begin
            reg_write(addresses[count][11:0], 32'hFFFF_FFFF);
            count++;
        end
        if (count == 0) begin
            fail($sformatf("%s: no unlisted address to check", name));
        end
        for (int i = 0; i < count; i++) begin
            reg_check(addresses[i][11:0], 32'h0, 32'hFFFF_FFFF, "unlisted address");
        end
        check_final_reads({name, " after writes to unlisted addresses"});
        $display("%s: %0d unlisted addresses written and read back", name, count);
    endtask

    task automatic run_peaks();
        read_config();
        run_stream_case("peaks");
        check_unlisted("peaks");
        for (int stage = 0; stage < 2; stage++) begin
            logic [11:0] base;
            base = (stage == 0) ? ADDR_CFR0 : ADDR_CFR1;
            reg_write(base + CFR_PEAK_COUNT, 32'hFFFF_FFFF);
            reg_check(base + CFR_PEAK_COUNT, 32'h0, 32'hFFFF_FFFF, "PEAK_COUNT after a write");
            reg_check(base + CFR_SKIP_COUNT, final_reads[2 * stage + 1][31:0], 32'hFFFF_FFFF, "SKIP_COUNT kept");
            reg_write(base + CFR_SKIP_COUNT, 32'h0);
            reg_check(base + CFR_SKIP_COUNT, 32'h0, 32'hFFFF_FFFF, "SKIP_COUNT after a write");
        end
    endtask

    task automatic run_bypass();
        read_config();
        run_stream_case("bypass");
        run_clip_case("clip");
        clip_reset();
        load_table("clip_exact");
        run_clip_case("clip_exact");
        run_clip_case("clip_saturate");
    endtask

    task automatic run_converge();
        logic [31:0] status;
        real power_db [0:15];
        int rounds;
        longint settle;

        read_config();
        load_case("converge");
        check_taps("converge");
        apply_setup();
        write_window(ADDR_WEIGHT, "converge_weights");
        pa_delay_slots = int'(info[8]);
        rounds = int'(info[9]);
        loop_gain_i = real'($signed(info[10][15:0])) / 16384.0;
        loop_gain_q = real'($signed(info[10][31:16])) / 16384.0;
        follow_latency = int'(info[INFO_LATENCY]);
        settle = 4 * longint'(follow_latency / 4 + pa_delay_slots + 16);
        follow_due.delete();
        follow_slot.delete();
        pa_due.delete();
        pa_word.delete();
        follow_mode = 1'b1;
        feedback_from_pa = 1'b1;
        stream_start(int'(info[INFO_LEAD]));
        stimulus_loop = 1'b1;
        repeat (int'(settle)) @(negedge clk);

        for (int r = 0; r <= rounds; r++) begin
            clear_status();
            measure_error = 0.0;
            measure_signal = 0.0;
            measure_left = int'(info[11]);
            if (r < rounds) begin
                reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
            end
            while (measure_left > 0) begin
                @(negedge clk);
            end
            power_db[r] = 10.0 * $log10(measure_error / measure_signal);
            $display("converge: round %0d, error power %0.2f dB", r, power_db[r]);
            if (r > 0 && !(power_db[r] < power_db[r - 1])) begin
                fail($sformatf("converge: error power rose from %0.2f dB to %0.2f dB in round %0d", power_db[r - 1],
                               power_db[r], r));
            end
            if (r == rounds) begin
                break;
            end
            wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "converge update", status);
            if (!status[STATUS_CAPTURE_DONE] || status[STATUS_CAPTURE_INVALID]) begin
                fail($sformatf("converge: STATUS %08h after the update", status));
            end
            reg_write(ADDR_COMMAND, COMMAND_SWAP);
            wait_status(STATUS_SWAP_DONE, 1'b1, 2000, "converge swap", status);
            repeat (int'(settle)) @(negedge clk);
        end
        if (!(power_db[rounds] < power_db[0] - 3.0)) begin
            fail($sformatf("converge: error power only fell from %0.2f dB to %0.2f dB", power_db[0], power_db[rounds]));
        end

        // let the stream drain before the run ends
        stream_running = 1'b0;
        while (follow_due.size() > 0) begin
            @(negedge clk);
        end
        follow_mode = 1'b0;
        feedback_from_pa = 1'b0;
        stimulus_loop = 1'b0;
        expected_count = 0;
        expected_index = 0;
    endtask

    task automatic run_conflicts();
        logic [31:0] status;
        logic [31:0] data;

        read_config();
        load_case("conflicts");
        check_taps("conflicts");
        load_table("conflicts");
        apply_setup();
        write_window(ADDR_WEIGHT, "conflicts_weights");
        stream_start(int'(info[INFO_LEAD]));
        wait_slot(int'(info[8]));

        // capture and update in one write: the capture starts, the update is refused
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE | COMMAND_UPDATE);
        read_status(status);
        if (!status[STATUS_CAPTURE_BUSY] || status[STATUS_UPDATE_BUSY] || !status[STATUS_COMMAND_REJECTED]) begin
            fail($sformatf("capture and update in one write: STATUS %08h, expected capture_busy and command_rejected", status));
        end

        // capture command during a capture
        reg_write(ADDR_STATUS, 32'h1 << STATUS_COMMAND_REJECTED);
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
        read_status(status);
        if (!status[STATUS_CAPTURE_BUSY] || !status[STATUS_COMMAND_REJECTED] || status[STATUS_CAPTURE_DONE]) begin
            fail($sformatf("second capture command: STATUS %08h, expected capture_busy and command_rejected", status));
        end
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 4000, "capture", status);
        if (status[STATUS_CAPTURE_INVALID] || status[STATUS_UPDATE_BUSY]) begin
            fail($sformatf("capture without adapt_enable: STATUS %08h", status));
        end

        // during an update: capture and update commands rejected, shadow writes refused, swap deferred
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
        read_status(status);
        if (!status[STATUS_UPDATE_BUSY] || !status[STATUS_COMMAND_REJECTED] || status[STATUS_CAPTURE_BUSY]
            || status[STATUS_UPDATE_DONE] || status[STATUS_CAPTURE_DONE]) begin
            fail($sformatf("capture command during the update: STATUS %08h", status));
        end
        reg_check(ADDR_UPDATE_CYCLES, 32'h0, 32'hFFFF_FFFF, "UPDATE_CYCLES during the first update");
        reg_write(ADDR_STATUS, 32'h1 << STATUS_COMMAND_REJECTED);
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        read_status(status);
        if (!status[STATUS_COMMAND_REJECTED]) begin
            fail($sformatf("update command during the update: STATUS %08h, expected command_rejected", status));
        end
        reg_expect_error(1'b1, ADDR_SHADOW + 12'h010, 32'h1111_2222, "shadow write during the update");
        reg_read(ADDR_SHADOW + 12'h010, data);
        reg_write(ADDR_COMMAND, COMMAND_SWAP);
        read_status(status);
        if (!status[STATUS_SWAP_PENDING] || status[STATUS_SWAP_DONE] || !status[STATUS_UPDATE_BUSY]) begin
            fail($sformatf("swap during the update: STATUS %08h, expected swap_pending", status));
        end
        reg_write(ADDR_COMMAND, COMMAND_SWAP);
        reg_check(ADDR_ACTIVE, 32'h4000, 32'hFFFF_FFFF, "active a(1,0) while the swap waits");
        wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "update", status);
        wait_status(STATUS_SWAP_DONE, 1'b1, 2000, "deferred swap", status);
        if (status[STATUS_SWAP_PENDING]) begin
            fail($sformatf("swap_pending still set after swap_done: STATUS %08h", status));
        end
        check_bank(ADDR_SHADOW, 1, "shadow after the update");
        check_bank(ADDR_ACTIVE, 1, "active after the deferred swap");
        reg_check(ADDR_UPDATE_CYCLES, info[10], 32'hFFFF_FFFF, "UPDATE_CYCLES");

        // the shadow bank takes writes again
        reg_write(ADDR_SHADOW + 12'h010, 32'h1111_2222);
        reg_check(ADDR_SHADOW + 12'h010, 32'h1111_2222, 32'hFFFF_FFFF, "shadow write after the update");
        stream_finish();
        check_final_reads("conflicts");

        // a capture that misses samples is invalid and starts no update, even with adapt_enable
        load_case("conflicts_gaps");
        apply_setup();
        stream_start(int'(info[INFO_LEAD]));
        wait_slot(int'(info[8]));
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
        wait_status(STATUS_CAPTURE_DONE, 1'b1, 4000, "capture with gaps", status);
        repeat (100) @(negedge clk);
        read_status(status);
        if (!status[STATUS_CAPTURE_INVALID] || status[STATUS_UPDATE_BUSY] || status[STATUS_UPDATE_DONE]) begin
            fail($sformatf("capture with gaps: STATUS %08h, expected capture_invalid and no update", status));
        end
        stream_finish();
        check_final_reads("conflicts_gaps");
    endtask

    task automatic run_update();
        logic [31:0] status;
        longint start;

        read_config();
        load_case("update");
        check_taps("update");
        load_table("update");
        apply_setup();
        write_window(ADDR_WEIGHT, "update_weights");
        write_window(ADDR_CAPTURE_X, "update_capture_x");
        write_window(ADDR_CAPTURE_FB, "update_capture_fb");

        // first update from the loaded shadow bank
        clear_status();
        start = cycle;
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "update", status);
        $display("update: done within %0d cycles of the command", cycle - start);
        reg_check(ADDR_UPDATE_CYCLES, info[10], 32'hFFFF_FFFF, "UPDATE_CYCLES");
        check_bank(ADDR_SHADOW, 1, "shadow after the first update");
        check_bank(ADDR_ACTIVE, 1 + 12, "active bank untouched by the update");

        // a second update without a swap starts from the shadow bank; UPDATE_CYCLES and
        // update_done keep the first update's values until it ends
        clear_status();
        reg_write(ADDR_UPDATE_CYCLES, 32'h0);
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        read_status(status);
        if (!status[STATUS_UPDATE_BUSY] || status[STATUS_UPDATE_DONE]) begin
            fail($sformatf("second update: STATUS %08h, expected update_busy without update_done", status));
        end
        reg_check(ADDR_UPDATE_CYCLES, info[10], 32'hFFFF_FFFF, "UPDATE_CYCLES while an update runs");
        wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "second update", status);
        check_bank(ADDR_SHADOW, 1 + 24, "shadow after the second update");

        // no step shift on small spectra, then every shift at its largest
        write_window(ADDR_CAPTURE_FB, "update_capture_fb_quiet");
        for (int pass = 0; pass < 2; pass++) begin
            reg_write(ADDR_STEP_SHIFT, info[pass == 0 ? 8 : 12]);
            reg_write(ADDR_ERROR_SHIFT, info[pass == 0 ? 9 : 13]);
            reg_write(ADDR_BASIS_SHIFT, info[pass == 0 ? 11 : 14]);
            clear_status();
            reg_write(ADDR_COMMAND, COMMAND_UPDATE);
            wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "update with extreme shifts", status);
            check_bank(ADDR_SHADOW, 1 + 36 + 12 * pass, $sformatf("shadow after extreme shifts %0d", pass));
        end

        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_SWAP);
        wait_status(STATUS_SWAP_DONE, 1'b1, 2000, "swap", status);
        check_bank(ADDR_ACTIVE, 1 + 48, "active after the swap");
        check_final_reads("update");

        // constant x and feedback: the DC bin of the weighted error lands exactly on 2^17
        // before saturation and must read back as the largest code, not the smallest
        for (int i = 0; i < 256; i++) begin
            reg_write(ADDR_CAPTURE_X + 12'(4 * i), info[16]);
            reg_write(ADDR_CAPTURE_FB + 12'(4 * i), info[17]);
        end
        reg_write(ADDR_WEIGHT, info[18]);
        reg_write(ADDR_LOOP_GAIN, info[19]);
        reg_write(ADDR_STEP_SHIFT, info[20]);
        reg_write(ADDR_ERROR_SHIFT, info[21]);
        reg_write(ADDR_BASIS_SHIFT, info[22]);
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "update at the saturation point", status);
        check_bank(ADDR_SHADOW, 1 + 60, "shadow after the update at the saturation point");

        // full-scale captures and a loop gain near 2 + 2j: error, basis and step saturate both ways
        write_window(ADDR_CAPTURE_X, "update_capture_x_full");
        write_window(ADDR_CAPTURE_FB, "update_capture_fb_full");
        reg_write(ADDR_LOOP_GAIN, info[23]);
        reg_write(ADDR_STEP_SHIFT, info[24]);
        reg_write(ADDR_ERROR_SHIFT, info[25]);
        reg_write(ADDR_BASIS_SHIFT, info[26]);
        clear_status();
        reg_write(ADDR_COMMAND, COMMAND_UPDATE);
        wait_status(STATUS_UPDATE_DONE, 1'b1, 40000, "full-scale update", status);
        check_bank(ADDR_SHADOW, 1 + 72, "shadow after the full-scale update");
    endtask

    // ------------------------------------------------------------------
    // output clip count: steps done in order as the stream goes in
    // ------------------------------------------------------------------

    // step word: [127:96] slot, [95:92] kind, [91:80] delta, [75:64] address, [63:32] value, [31:0] mask
    localparam int STEP_WRITE     = 0;
    localparam int STEP_READ      = 1;
    localparam int STEP_IRQ       = 2;
    localparam int STEP_CALIBRATE = 3;
    localparam int STEP_TRIAL     = 4;
    localparam int STEP_TARGET    = 5;
    localparam int STEP_STOP      = 6;
    localparam int TRIAL_MAX      = 8;

    logic [127:0] steps [0:255];
    longint       trial_start [0:TRIAL_MAX-1];
    logic [31:0]  trial_count [0:TRIAL_MAX-1];
    int           write_offset = -1;

    task automatic load_steps(string name);
        for (int i = 0; i < 256; i++) begin
            steps[i] = {32'hFFFF_FFFF, 96'h0};
        end
        $readmemh({"tests/cases/", name, "_steps.hex"}, steps);
    endtask

    // Write with its address phase on the falling hclk edge of cycle at, which must lie a
    // whole number of hclk cycles after the edge the caller stands on.
    task automatic write_at(input longint at, input logic [11:0] address, input logic [31:0] data, input string what);
        while (cycle + 5 < at) begin
            @(negedge hclk);
        end
        reg_write(address, data);
        if (ahb_address_cycle != at) begin
            fail($sformatf("%s: address phase in cycle %0d, expected %0d", what, ahb_address_cycle - stream_origin,
                           at - stream_origin));
        end
    endtask

    task automatic check_answer_by(input longint deadline, input int index);
        if (cycle > deadline) begin
            fail($sformatf("step %0d answered at cycle %0d, after the modelled window", index, cycle - stream_origin));
        end
    endtask

    // The cycles from a u_ctrl write's address phase to the cycle in which it is performed,
    // from the counts that the calibration trials read: the model's table gives each trial's
    // count for every cycle its bypass write may be performed in, and exactly one offset
    // must fit all trials.
    task automatic find_write_offset();
        int trials;
        int candidates;
        int fitting;
        trials = int'(table_words[0]);
        candidates = int'(table_words[1]);
        fitting = 0;
        for (int offset = 0; offset < 256; offset++) begin
            bit fits;
            fits = 1'b1;
            for (int t = 0; t < trials; t++) begin
                longint k;
                k = trial_start[t] - stream_origin + longint'(offset) - longint'(table_words[2 + t * (candidates + 1)]);
                if (k < 0 || k >= longint'(candidates)) begin
                    fits = 1'b0;
                end else if (table_words[3 + t * (candidates + 1) + int'(k)] !== trial_count[t]) begin
                    fits = 1'b0;
                end
            end
            if (fits) begin
                fitting++;
                write_offset = offset;
            end
        end
        if (fitting != 1) begin
            fail($sformatf("clip trials: %0d write offsets fit the counts, expected exactly one", fitting));
            write_offset = -1;
        end else begin
            $display("clip trials: u_ctrl performs a write %0d cycles after its address phase", write_offset);
        end
    endtask

    // A write of mask to address performed delta cycles from the cycle in which a lone clipped
    // sample is counted, in the first region that an hclk edge allows, then a read of address.
    task automatic target_step(input int index, input logic [127:0] step);
        int first;
        int regions;
        int region;
        int delta;
        longint at;
        longint counted;
        logic [31:0] data;

        if (write_offset < 0) begin
            find_write_offset();
            if (write_offset < 0) begin
                return;
            end
        end
        first = 3 + int'(table_words[0]) * (int'(table_words[1]) + 1);
        regions = int'(table_words[first - 1]);
        delta = int'($signed(step[91:80]));
        @(negedge hclk);
        region = -1;
        for (int r = 0; r < regions && region < 0; r++) begin
            counted = stream_origin + longint'(table_words[first + r]);
            at = counted + longint'(delta) - longint'(write_offset);
            if (at >= cycle + 5 && (at - cycle) % 5 == 0) begin
                region = r;
            end
        end
        if (region < 0) begin
            fail($sformatf("step %0d: no region left for a write %0d cycles from a counted sample", index, delta));
            return;
        end
        write_at(at, step[75:64], step[31:0], $sformatf("step %0d", index));
        reg_read(step[75:64], data);
        if ((data & step[31:0]) !== (step[63:32] & step[31:0])) begin
            fail($sformatf("write to %03h %0d cycles from the counted sample of cycle %0d: read %08h, expected %08h",
                           step[75:64], delta, counted - stream_origin, data & step[31:0], step[63:32] & step[31:0]));
        end
        check_answer_by(counted + longint'(info[8]), index);
        $display("clip: write to %03h %0d cycles from the sample counted in cycle %0d (region %0d) leaves %08h",
                 step[75:64], delta, counted - stream_origin, region, data & step[31:0]);
    endtask

    task automatic run_steps();
        for (int i = 0; i < 256; i++) begin
            logic [127:0] step;
            longint deadline;
            logic [31:0] data;
            longint at;
            int kind;

            step = steps[i];
            if (step[127:96] == 32'hFFFF_FFFF) begin
                break;
            end
            kind = int'(step[95:92]);
            wait_slot(int'(step[127:96]));
            deadline = stream_origin + 4 * longint'(step[127:96]) + longint'(info[INFO_ACTION_WINDOW]);
            case (kind)
                STEP_WRITE: begin
                    reg_write(step[75:64], step[63:32]);
                    check_answer_by(deadline, i);
                end
                STEP_READ: begin
                    reg_check(step[75:64], step[63:32], step[31:0], $sformatf("step %0d", i));
                    check_answer_by(deadline, i);
                end
                STEP_IRQ: begin
                    repeat (4) @(negedge hclk);
                    if (irq !== step[32]) begin
                        fail($sformatf("step %0d: irq %b, expected %b", i, irq, step[32]));
                    end
                end
                STEP_CALIBRATE: begin
                    @(negedge hclk);
                    at = cycle + 5;
                    while ((at - stream_origin) % 4 != longint'(step[31:0])) begin
                        at += 5;
                    end
                    trial_start[int'(step[91:80])] = at;
                    write_at(at, step[75:64], step[63:32], $sformatf("step %0d", i));
                    check_answer_by(deadline, i);
                end
                STEP_TRIAL: begin
                    reg_read(step[75:64], data);
                    trial_count[int'(step[63:32])] = data;
                    check_answer_by(deadline, i);
                end
                STEP_TARGET: begin
                    target_step(i, step);
                end
                STEP_STOP: begin
                    stop_slot = longint'(step[63:32]);
                end
                default: begin
                    fail($sformatf("step %0d: no step kind %0d", i, kind));
                end
            endcase
        end
    endtask

    task automatic run_clip_case(string name);
        longint limit;

        load_case(name);
        load_steps(name);
        check_taps(name);
        apply_setup();
        stream_start(int'(info[INFO_LEAD]));
        run_steps();
        if (stop_slot >= 0) begin
            limit = stream_origin + 4 * stop_slot + 400;
            while (expected_index < expected_count && cycle < limit) begin
                @(negedge clk);
            end
            if (expected_index < expected_count) begin
                fail($sformatf("%s: outputs still due after the stream stopped", name));
            end
            stream_running = 1'b0;
            stimulus_loop = 1'b0;
            repeat_slots = 0;
        end else begin
            stream_finish();
        end
        check_final_reads(name);
        $display("%s: %0d outputs checked, latency %0d to %0d cycles, %0d took the changed setting", name,
                 outputs_seen, latency_min, latency_max, outputs_alt);
        if (latency_samples > 0 && latency_min != latency_max) begin
            fail($sformatf("%s: latency varies from %0d to %0d", name, latency_min, latency_max));
        end
    endtask

    // After the clip stream the count, STATUS[14] and its enable are set, and a core reset
    // clears all three.
    task automatic clip_reset();
        reg_check(ADDR_STATUS, 32'h1 << STATUS_OUTPUT_CLIPPED, STATUS_STICKY, "STATUS before the core reset");
        repeat (4) @(negedge hclk);
        if (irq !== 1'b1) begin
            fail("irq low before the core reset, with output_clipped set and enabled");
        end
        @(negedge hclk);
        #0.9;
        rst_n = 1'b0;
        #(RST_N_MIN_HCLK * 5.0);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge hclk);
        if (irq !== 1'b0) begin
            fail($sformatf("irq is %b after the core reset", irq));
        end
        access_after_reset(DOMAIN_CORE, 32'h2C7, "rst_n after the clip stream");
        reg_check(ADDR_CLIP_COUNT, 32'h0, 32'hFFFF_FFFF, "CLIP_COUNT after the core reset");
        reg_check(ADDR_STATUS, 32'h0, STATUS_STICKY, "STATUS after the core reset");
        reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the core reset");
    endtask

    // ------------------------------------------------------------------
    // run selection
    // ------------------------------------------------------------------

    initial begin
        real limit_us;

        tx_in_tvalid = 1'b0;
        tx_in_tdata = 32'h0;
        fb_in_tvalid = 1'b0;
        fb_in_tdata = 32'h0;
        pa_fb_valid = 1'b0;
        pa_fb_data = 32'h0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'h0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        ahb_idle();
        haddr = 12'h0;
        hwdata = 32'h0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        limit_us = 400.0;
        fork
            begin
                #(limit_us * 1000.0);
                fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
                finish_run();
            end
        join_none

        reset_all();
        ahb_monitor_on = 1'b1;
        checking = 1'b1;
        if (test_name == "workload") run_workload();
        else if (test_name == "reset_core") run_reset_core();
        else if (test_name == "reset_ahb") run_reset_ahb();
        else if (test_name == "reset_both") run_reset_both();
        else if (test_name == "registers") run_registers();
        else if (test_name == "windows") run_windows();
        else if (test_name == "phase") run_phase();
        else if (test_name == "peaks") run_peaks();
        else if (test_name == "bypass") run_bypass();
        else if (test_name == "converge") run_converge();
        else if (test_name == "conflicts") run_conflicts();
        else if (test_name == "update") run_update();
        else fail($sformatf("no run named %s", test_name));
        repeat (50) @(negedge clk);
        finish_run();
    end

endmodule
