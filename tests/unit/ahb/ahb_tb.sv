// Register access path: AHB slave, bridge, register bus, control registers and stub units
`timescale 1ps / 1ps

module ahb_tb;

    localparam int CLK_HALF = 500;
    // 5.006 ns, so the phase of hclk against clk walks through a whole clk cycle
    localparam int HCLK_HALF = 2503;
    localparam int HCLK_PERIOD = 2 * HCLK_HALF;
    // minimum reset lengths of the specification
    localparam int RST_N_LOW = 30000;
    localparam int HRESETN_CYCLES = 2;
    localparam int MAX_TRANSFERS = 4096;
    localparam int TIMEOUT_CYCLES = 400;
    // inputs change this long after the clock edge
    localparam int DRIVE_DELAY = 100;

    // transfer results
    localparam int PENDING = 0;
    localparam int OKAY = 1;
    localparam int ERROR = 2;
    localparam int ABORTED = 3;

    // expected outcomes
    localparam int EXPECT_DONE = 0;
    localparam int EXPECT_REFUSED = 1;
    localparam int EXPECT_UNIT_ERROR = 2;
    localparam int EXPECT_NOTHING = 3;
    localparam int EXPECT_FREE = 4;
    localparam int EXPECT_UNMAPPED = 5;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;
    localparam logic [2:0] WORD = 3'b010;

    // one word in each stub range, the holes in the map, and the word of each stub that refuses
    localparam logic [11:0] STORE_ADDRESSES [8] = '{12'h104, 12'h148, 12'h210, 12'h344, 12'h5F0, 12'h9A0, 12'hC04, 12'hFF8};
    localparam logic [11:0] UNMAPPED_ADDRESSES [4] = '{12'h180, 12'h1FC, 12'h280, 12'h2FC};
    localparam logic [11:0] REFUSED_ADDRESSES [6] = '{12'h13C, 12'h17C, 12'h27C, 12'h3FC, 12'h7FC, 12'hFFC};

    // clocks and resets
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b1;
    logic hresetn = 1'b1;
    logic rst;

    always #(CLK_HALF) clk = !clk;
    always #(HCLK_HALF) hclk = !hclk;

    // AHB
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = WORD;
    logic [2:0]  hburst = '0;
    logic [3:0]  hprot = '0;
    logic        hmastlock = 1'b0;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;

    // single slave on the bus
    assign hready = hreadyout;

    // bridge and bus
    logic        irq_core;
    logic        core_reset_flag;
    logic        bridge_request;
    logic        bridge_acknowledge;
    logic [11:2] bridge_address;
    logic        bridge_write;
    logic [31:0] bridge_write_data;
    logic [31:0] bridge_read_data;
    logic        bridge_error;
    logic        bus_request;
    logic        bus_write;
    logic [11:2] bus_address;
    logic [31:0] bus_write_data;
    logic [31:0] bus_read_data;
    logic        bus_error;

    logic        ctrl_select;
    logic        cfr0_select;
    logic        cfr1_select;
    logic        pulse_select;
    logic        dpd_select;
    logic        adapt_select;
    logic        capture_select;
    logic        unit_write;
    logic [11:2] unit_address;
    logic [31:0] unit_write_data;
    logic [31:0] ctrl_read_data;
    logic        ctrl_error;
    logic [31:0] cfr0_read_data;
    logic        cfr0_error;
    logic [31:0] cfr1_read_data;
    logic        cfr1_error;
    logic [31:0] pulse_read_data;
    logic        pulse_error;
    logic [31:0] dpd_read_data;
    logic        dpd_error;
    logic [31:0] adapt_read_data;
    logic        adapt_error;
    logic [31:0] capture_read_data;
    logic        capture_error;

    // control outputs and the unit models behind them
    logic        cfr0_bypass;
    logic        cfr1_bypass;
    logic        dpd_bypass;
    logic        relock;
    logic        phase_locked = 1'b0;
    logic        phase_error_event = 1'b0;
    logic        capture_start;
    logic        capture_busy;
    logic        capture_done;
    logic        capture_valid;
    logic        update_start;
    logic        update_busy;
    logic        update_done;
    logic        swap;
    logic [9:0]  capture_delay;
    logic [31:0] loop_gain;
    logic [4:0]  step_shift;
    logic [4:0]  error_shift;
    logic [14:0] basis_shift;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .rst       (rst)
    );

    ahb_slave u_ahb (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hburst             (hburst),
        .hprot              (hprot),
        .hmastlock          (hmastlock),
        .hready             (hready),
        .hwdata             (hwdata),
        .hrdata             (hrdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .irq                (irq),
        .irq_core           (irq_core),
        .core_reset_flag    (core_reset_flag),
        .bridge_request     (bridge_request),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_address     (bridge_address),
        .bridge_write       (bridge_write),
        .bridge_write_data  (bridge_write_data),
        .bridge_read_data   (bridge_read_data),
        .bridge_error       (bridge_error)
    );

    ahb_bridge_core u_bridge (
        .clk                (clk),
        .rst                (rst),
        .core_reset_flag    (core_reset_flag),
        .bridge_request     (bridge_request),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_address     (bridge_address),
        .bridge_write       (bridge_write),
        .bridge_write_data  (bridge_write_data),
        .bridge_read_data   (bridge_read_data),
        .bridge_error       (bridge_error),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_write_data     (bus_write_data),
        .bus_read_data      (bus_read_data),
        .bus_error          (bus_error)
    );

    register_bus u_bus (
        .clk               (clk),
        .rst               (rst),
        .request           (bus_request),
        .write             (bus_write),
        .address           (bus_address),
        .write_data        (bus_write_data),
        .read_data         (bus_read_data),
        .error             (bus_error),
        .ctrl_select       (ctrl_select),
        .cfr0_select       (cfr0_select),
        .cfr1_select       (cfr1_select),
        .pulse_select      (pulse_select),
        .dpd_select        (dpd_select),
        .adapt_select      (adapt_select),
        .capture_select    (capture_select),
        .unit_write        (unit_write),
        .unit_address      (unit_address),
        .unit_write_data   (unit_write_data),
        .ctrl_read_data    (ctrl_read_data),
        .ctrl_error        (ctrl_error),
        .cfr0_read_data    (cfr0_read_data),
        .cfr0_error        (cfr0_error),
        .cfr1_read_data    (cfr1_read_data),
        .cfr1_error        (cfr1_error),
        .pulse_read_data   (pulse_read_data),
        .pulse_error       (pulse_error),
        .dpd_read_data     (dpd_read_data),
        .dpd_error         (dpd_error),
        .adapt_read_data   (adapt_read_data),
        .adapt_error       (adapt_error),
        .capture_read_data (capture_read_data),
        .capture_error     (capture_error)
    );

    control_regs u_ctrl (
        .clk               (clk),
        .rst               (rst),
        .cfr0_bypass       (cfr0_bypass),
        .cfr1_bypass       (cfr1_bypass),
        .dpd_bypass        (dpd_bypass),
        .relock            (relock),
        .phase_locked      (phase_locked),
        .phase_error_event (phase_error_event),
        .output_clipped    (1'b0),
        .capture_start     (capture_start),
        .capture_busy      (capture_busy),
        .capture_done      (capture_done),
        .capture_valid     (capture_valid),
        .update_start      (update_start),
        .update_busy       (update_busy),
        .update_done       (update_done),
        .swap              (swap),
        .capture_delay     (capture_delay),
        .loop_gain         (loop_gain),
        .step_shift        (step_shift),
        .error_shift       (error_shift),
        .basis_shift       (basis_shift),
        .irq               (irq_core),
        .bus_request       (ctrl_select),
        .bus_write         (unit_write),
        .bus_address       (unit_address[7:2]),
        .bus_write_data    (unit_write_data),
        .bus_read_data     (ctrl_read_data),
        .bus_error         (ctrl_error)
    );

    unit_stub #(.ADDRESS_WIDTH(4)) u_cfr0 (
        .clk            (clk),
        .rst            (rst),
        .bus_request    (cfr0_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[5:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (cfr0_read_data),
        .bus_error      (cfr0_error)
    );

    unit_stub #(.ADDRESS_WIDTH(4)) u_cfr1 (
        .clk            (clk),
        .rst            (rst),
        .bus_request    (cfr1_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[5:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (cfr1_read_data),
        .bus_error      (cfr1_error)
    );

    unit_stub #(.ADDRESS_WIDTH(5)) u_pulse (
        .clk            (clk),
        .rst            (rst),
        .bus_request    (pulse_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[6:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (pulse_read_data),
        .bus_error      (pulse_error)
    );

    unit_stub #(.ADDRESS_WIDTH(6)) u_dpd (
        .clk            (clk),
        .rst            (rst),
        .bus_request    (dpd_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[7:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (dpd_read_data),
        .bus_error      (dpd_error)
    );

    unit_stub #(.ADDRESS_WIDTH(8)) u_adapt (
        .clk            (clk),
        .rst            (rst),
        .bus_request    (adapt_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[9:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (adapt_read_data),
        .bus_error      (adapt_error)
    );

    unit_stub #(.ADDRESS_WIDTH(9)) u_capture (
        .clk            (clk),
        .rst            (rst),
        .bus_request    (capture_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[10:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (capture_read_data),
        .bus_error      (capture_error)
    );

    // capture and update units, reduced to their handshakes
    int capture_cycles = 1000;
    int update_cycles = 1500;
    logic next_capture_valid = 1'b1;
    int capture_timer;
    int update_timer;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_busy <= 1'b0;
            capture_done <= 1'b0;
            capture_valid <= 1'b0;
            update_busy <= 1'b0;
            update_done <= 1'b0;
            capture_timer <= 0;
            update_timer <= 0;
        end else begin
            capture_done <= 1'b0;
            update_done <= 1'b0;
            if (capture_start) begin
                capture_busy <= 1'b1;
                capture_timer <= capture_cycles;
            end else if (capture_busy && capture_timer == 0) begin
                capture_busy <= 1'b0;
                capture_done <= 1'b1;
                capture_valid <= next_capture_valid;
            end else if (capture_busy) begin
                capture_timer <= capture_timer - 1;
            end
            if (update_start) begin
                update_busy <= 1'b1;
                update_timer <= update_cycles;
            end else if (update_busy && update_timer == 0) begin
                update_busy <= 1'b0;
                update_done <= 1'b1;
            end else if (update_busy) begin
                update_timer <= update_timer - 1;
            end
        end
    end

    // pulse counts from the control registers
    int capture_starts = 0;
    int update_starts = 0;
    int swaps = 0;
    int relocks = 0;
    longint clk_cycle = 0;
    longint update_start_cycle = 0;
    longint measured_update_cycles = -1;

    always @(posedge clk) begin
        clk_cycle <= clk_cycle + 1;
        if (!rst) begin
            if (capture_start) begin
                capture_starts <= capture_starts + 1;
            end
            if (update_start) begin
                update_starts <= update_starts + 1;
                update_start_cycle <= clk_cycle;
            end
            if (update_done) begin
                measured_update_cycles <= clk_cycle - update_start_cycle;
            end
            if (swap) begin
                swaps <= swaps + 1;
            end
            if (relock) begin
                relocks <= relocks + 1;
            end
        end
    end

    // transfer records
    int          transfer_count = 0;
    logic        t_write [MAX_TRANSFERS];
    logic [11:0] t_address [MAX_TRANSFERS];
    logic [31:0] t_data [MAX_TRANSFERS];
    logic [2:0]  t_size [MAX_TRANSFERS];
    logic [1:0]  t_trans [MAX_TRANSFERS];
    logic        t_unique [MAX_TRANSFERS];
    int          t_expect [MAX_TRANSFERS];
    logic        t_check_read [MAX_TRANSFERS];
    logic [31:0] t_expected_read [MAX_TRANSFERS];
    int          t_result [MAX_TRANSFERS];
    logic [31:0] t_read [MAX_TRANSFERS];
    int          t_performed [MAX_TRANSFERS];
    logic        t_seen_valid [MAX_TRANSFERS];
    logic [31:0] t_seen_data [MAX_TRANSFERS];
    logic        t_model_valid [MAX_TRANSFERS];
    logic [31:0] t_model_data [MAX_TRANSFERS];
    logic        t_request_raised [MAX_TRANSFERS];
    time         t_acknowledge_time [MAX_TRANSFERS];
    time         t_address_time [MAX_TRANSFERS];
    time         t_done_time [MAX_TRANSFERS];
    time         t_performed_time [MAX_TRANSFERS];

    int owner_by_data [logic [31:0]];
    int owner_by_address [logic [11:0]];
    logic [31:0] store_model [logic [11:0]];

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    function automatic logic [31:0] unique_data(input int id);
        return 32'h9E37_79B9 * 32'(id + 1);
    endfunction

    function automatic int new_transfer(input logic write, input logic [11:0] address,
                                        input logic [31:0] data, input logic [2:0] size,
                                        input logic [1:0] trans, input int expect_kind);
        int id;
        id = transfer_count;
        transfer_count++;
        t_write[id] = write;
        t_address[id] = address;
        t_data[id] = data;
        t_size[id] = size;
        t_trans[id] = trans;
        t_unique[id] = 1'b0;
        t_expect[id] = expect_kind;
        t_check_read[id] = 1'b0;
        t_expected_read[id] = '0;
        t_result[id] = PENDING;
        t_read[id] = '0;
        t_performed[id] = 0;
        t_seen_valid[id] = 1'b0;
        t_seen_data[id] = '0;
        t_model_valid[id] = 1'b0;
        t_model_data[id] = '0;
        t_request_raised[id] = 1'b0;
        t_acknowledge_time[id] = 0;
        t_address_time[id] = 0;
        t_done_time[id] = 0;
        t_performed_time[id] = 0;
        return id;
    endfunction

    // a write whose data appears nowhere else
    function automatic int tagged_write(input logic [11:0] address, input int expect_kind);
        int id;
        id = new_transfer(1'b1, address, '0, WORD, NONSEQ, expect_kind);
        t_data[id] = unique_data(id);
        t_unique[id] = 1'b1;
        return id;
    endfunction

    function automatic logic stub_address(input logic [11:0] address);
        return address[11:8] != 4'h0 && address[11:7] != 5'b00011 && address[11:7] != 5'b00101;
    endfunction

    function automatic logic refused_address(input logic [11:0] address);
        logic refused;
        refused = 1'b0;
        if (address[11:6] == 6'h04 && address[5:2] == '1) refused = 1'b1;
        if (address[11:6] == 6'h05 && address[5:2] == '1) refused = 1'b1;
        if (address[11:7] == 5'h04 && address[6:2] == '1) refused = 1'b1;
        if (address[11:8] == 4'h3 && address[7:2] == '1) refused = 1'b1;
        if (address[11:10] == 2'b01 && address[9:2] == '1) refused = 1'b1;
        if (address[11] && address[10:2] == '1) refused = 1'b1;
        return refused;
    endfunction

    // every access that reaches a unit, matched to the transfer it came from
    int read_pipe [4] = '{-1, -1, -1, -1};

    always @(posedge clk) begin
        int id;
        logic [11:0] address;
        logic any_select;

        if (read_pipe[3] >= 0 && !rst) begin
            t_seen_valid[read_pipe[3]] = 1'b1;
            t_seen_data[read_pipe[3]] = bus_read_data;
        end
        read_pipe[3] = read_pipe[2];
        read_pipe[2] = read_pipe[1];
        read_pipe[1] = read_pipe[0];
        read_pipe[0] = -1;

        any_select = ctrl_select || cfr0_select || cfr1_select || pulse_select || dpd_select || adapt_select || capture_select;
        if (any_select && !rst) begin
            address = {unit_address, 2'b00};
            id = -1;
            if (unit_write && owner_by_data.exists(unit_write_data)) begin
                id = owner_by_data[unit_write_data];
            end else if (owner_by_address.exists(address)) begin
                id = owner_by_address[address];
            end
            if (id < 0) begin
                fail($sformatf("access to 0x%03h (write %0d, data 0x%08h) matches no transfer", address, unit_write, unit_write_data));
            end else begin
                t_performed[id]++;
                t_performed_time[id] = $time;
                if (t_performed[id] > 1) begin
                    fail($sformatf("transfer %0d performed %0d times", id, t_performed[id]));
                end
                if (t_address[id] != address || t_write[id] != unit_write) begin
                    fail($sformatf("transfer %0d reached 0x%03h write %0d, issued 0x%03h write %0d", id, address, unit_write, t_address[id], t_write[id]));
                end
                if (unit_write && unit_write_data != t_data[id]) begin
                    fail($sformatf("transfer %0d wrote 0x%08h, issued 0x%08h", id, unit_write_data, t_data[id]));
                end
                if (stub_address(address) && !refused_address(address)) begin
                    if (unit_write) begin
                        store_model[address] = unit_write_data;
                    end else if (store_model.exists(address)) begin
                        t_model_valid[id] = 1'b1;
                        t_model_data[id] = store_model[address];
                    end
                end
                if (!unit_write) begin
                    read_pipe[0] = id;
                end
            end
        end
    end

    // request and acknowledge of each transfer
    int data_phase_id = -1;
    int request_owner = -1;

    always @(posedge bridge_request) begin
        if (data_phase_id < 0) begin
            fail("request raised with no transfer in its data phase");
        end else begin
            t_request_raised[data_phase_id] = 1'b1;
            request_owner = data_phase_id;
        end
    end

    always @(posedge bridge_acknowledge) begin
        if (request_owner >= 0 && t_acknowledge_time[request_owner] == 0) begin
            t_acknowledge_time[request_owner] = $time;
        end
    end

    // AHB response rules
    logic monitor_armed = 1'b0;
    logic previous_reset = 1'b0;
    logic previous_hresp = 1'b0;
    logic previous_hreadyout = 1'b1;

    always @(posedge hclk) begin
        if (monitor_armed && previous_reset) begin
            if (!hreadyout || hresp) begin
                fail("slave not ready with OKAY after an hresetn edge");
            end
        end else if (monitor_armed) begin
            if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) begin
                fail("ERROR without its first cycle");
            end
            if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) begin
                fail("ERROR first cycle not followed by the second");
            end
        end
        monitor_armed <= monitor_armed || !hresetn;
        previous_reset <= !hresetn;
        previous_hresp <= hresp;
        previous_hreadyout <= hreadyout;
    end

    // bus master, pipelined: the next address phase waits on the bus during the data phase
    int sequence_ids [$];

    task automatic drive_address(input int id);
        hsel = 1'b1;
        haddr = t_address[id];
        htrans = t_trans[id];
        hwrite = t_write[id];
        hsize = t_size[id];
        hburst = 3'($urandom);
        hprot = 4'($urandom);
        hmastlock = 1'($urandom);
    endtask

    task automatic drive_idle();
        hsel = 1'($urandom);
        haddr = 12'($urandom);
        htrans = IDLE;
        hwrite = 1'($urandom);
        hsize = 3'($urandom);
    endtask

    task automatic register_owner(input int id);
        if (t_trans[id][1]) begin
            if (t_unique[id]) begin
                owner_by_data[t_data[id]] = id;
            end else begin
                owner_by_address[t_address[id]] = id;
            end
        end
    endtask

    task automatic run_sequence();
        int address_id;
        int cycles;
        logic sampled_reset;
        logic sampled_ready;
        logic sampled_response;
        logic [31:0] sampled_data;
        time sampled_time;
        address_id = -1;
        cycles = 0;
        data_phase_id = -1;
        #(DRIVE_DELAY);
        if (sequence_ids.size() > 0) begin
            address_id = sequence_ids.pop_front();
            drive_address(address_id);
        end
        while (address_id >= 0 || data_phase_id >= 0) begin
            @(posedge hclk);
            cycles++;
            sampled_reset = !hresetn;
            sampled_ready = hready;
            sampled_response = hresp;
            sampled_data = hrdata;
            sampled_time = $time;
            #(DRIVE_DELAY);
            if (sampled_reset) begin
                if (data_phase_id >= 0) begin
                    t_result[data_phase_id] = ABORTED;
                end
                if (address_id >= 0) begin
                    t_result[address_id] = ABORTED;
                end
                while (sequence_ids.size() > 0) begin
                    t_result[sequence_ids.pop_front()] = ABORTED;
                end
                data_phase_id = -1;
                drive_idle();
                break;
            end
            if (sampled_ready) begin
                if (data_phase_id >= 0) begin
                    t_result[data_phase_id] = sampled_response ? ERROR : OKAY;
                    t_read[data_phase_id] = sampled_data;
                    t_done_time[data_phase_id] = sampled_time;
                end
                data_phase_id = address_id;
                if (address_id >= 0) begin
                    t_address_time[address_id] = sampled_time;
                    register_owner(address_id);
                    hwdata = t_write[address_id] ? t_data[address_id] : 32'($urandom);
                end
                address_id = -1;
                if (sequence_ids.size() > 0) begin
                    address_id = sequence_ids.pop_front();
                    drive_address(address_id);
                end else begin
                    drive_idle();
                end
            end
            if (cycles > TIMEOUT_CYCLES) begin
                fail("transfer does not complete");
                $finish;
            end
        end
    endtask

    function automatic int data_phase_cycles(input int id);
        return int'((t_done_time[id] - t_address_time[id]) / time'(HCLK_PERIOD));
    endfunction

    // outcome of one transfer against its expectation
    int read_cycles_min = 1000;
    int read_cycles_max = 0;
    int write_cycles_min = 1000;
    int write_cycles_max = 0;

    logic measuring = 1'b1;

    task automatic check_transfer(input int id);
        string name;
        int cycles;
        name = $sformatf("transfer %0d (%s 0x%03h size %0d trans %0d)", id, t_write[id] ? "write" : "read",
                         t_address[id], t_size[id], t_trans[id]);
        checks++;
        cycles = data_phase_cycles(id);
        if (t_performed[id] > 1) begin
            fail({name, " performed more than once"});
        end
        case (t_expect[id])
            EXPECT_DONE: begin
                if (t_result[id] != OKAY || t_performed[id] != 1) begin
                    fail($sformatf("%s: result %0d performed %0d, expected OKAY once", name, t_result[id], t_performed[id]));
                end
                if (measuring && t_write[id]) begin
                    write_cycles_min = cycles < write_cycles_min ? cycles : write_cycles_min;
                    write_cycles_max = cycles > write_cycles_max ? cycles : write_cycles_max;
                end else if (measuring) begin
                    read_cycles_min = cycles < read_cycles_min ? cycles : read_cycles_min;
                    read_cycles_max = cycles > read_cycles_max ? cycles : read_cycles_max;
                end
            end
            EXPECT_REFUSED: begin
                if (t_result[id] != ERROR || t_performed[id] != 0 || cycles != 2) begin
                    fail($sformatf("%s: result %0d performed %0d in %0d cycles, expected a two-cycle ERROR", name, t_result[id], t_performed[id], cycles));
                end
            end
            EXPECT_UNIT_ERROR: begin
                if (t_result[id] != ERROR || t_performed[id] != 1) begin
                    fail($sformatf("%s: result %0d performed %0d, expected ERROR from the unit", name, t_result[id], t_performed[id]));
                end
            end
            EXPECT_UNMAPPED: begin
                if (t_result[id] != ERROR || t_performed[id] != 0) begin
                    fail($sformatf("%s: result %0d performed %0d, expected ERROR from the bus", name, t_result[id], t_performed[id]));
                end
            end
            EXPECT_NOTHING: begin
                if (t_result[id] != OKAY || t_performed[id] != 0 || cycles != 1) begin
                    fail($sformatf("%s: result %0d performed %0d in %0d cycles, expected a zero-wait OKAY", name, t_result[id], t_performed[id], cycles));
                end
            end
            EXPECT_FREE: begin
                if (t_result[id] == OKAY && t_performed[id] != 1) begin
                    fail($sformatf("%s: OKAY but performed %0d times", name, t_performed[id]));
                end
            end
            default: begin
            end
        endcase
        if (t_result[id] == OKAY && !t_write[id] && t_trans[id][1]) begin
            if (!t_seen_valid[id] || t_read[id] != t_seen_data[id]) begin
                fail($sformatf("%s: read 0x%08h, the bus answered 0x%08h", name, t_read[id], t_seen_data[id]));
            end
            if (t_model_valid[id] && t_read[id] != t_model_data[id]) begin
                fail($sformatf("%s: read 0x%08h, the store holds 0x%08h", name, t_read[id], t_model_data[id]));
            end
            if (t_check_read[id] && t_read[id] != t_expected_read[id]) begin
                fail($sformatf("%s: read 0x%08h, expected 0x%08h", name, t_read[id], t_expected_read[id]));
            end
        end
    endtask

    // one transfer on its own
    task automatic single(input int id);
        sequence_ids.push_back(id);
        run_sequence();
        check_transfer(id);
    endtask

    task automatic write_word(input logic [11:0] address, input logic [31:0] data);
        single(new_transfer(1'b1, address, data, WORD, NONSEQ, EXPECT_DONE));
    endtask

    task automatic read_word(input logic [11:0] address, input logic [31:0] expected);
        int id;
        id = new_transfer(1'b0, address, '0, WORD, NONSEQ, EXPECT_DONE);
        t_check_read[id] = 1'b1;
        t_expected_read[id] = expected;
        single(id);
    endtask

    task automatic read_any(input logic [11:0] address, output logic [31:0] data);
        int id;
        id = new_transfer(1'b0, address, '0, WORD, NONSEQ, EXPECT_DONE);
        single(id);
        data = t_read[id];
    endtask

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
        @(negedge hclk);
    endtask

    // addresses for the reset sweeps, in the two SRAM window stubs
    int sweep_index = 0;

    function automatic logic [11:0] sweep_address();
        logic [11:0] address;
        address = 12'h400 + 12'(4 * (sweep_index % 767));
        if (address >= 12'h7FC) begin
            address = address + 12'h004;
        end
        sweep_index++;
        return address;
    endfunction

    // the first access once the slave sees the core out of reset, then a read back
    task automatic access_after_core_reset();
        int write_id;
        int read_id;
        logic [11:0] address;
        do begin
            @(negedge hclk);
        end while (u_ahb.core_in_reset);
        address = sweep_address();
        write_id = tagged_write(address, EXPECT_DONE);
        read_id = new_transfer(1'b0, address, '0, WORD, NONSEQ, EXPECT_DONE);
        t_check_read[read_id] = 1'b1;
        t_expected_read[read_id] = t_data[write_id];
        sequence_ids.push_back(write_id);
        sequence_ids.push_back(read_id);
        run_sequence();
        check_transfer(write_id);
        check_transfer(read_id);
    endtask

    // rst_n alone, falling in a given hclk cycle of a transfer
    task automatic sweep_core_reset(input logic write, input int cycle, input int offset);
        int id;
        time reset_time;
        time flag_time;
        logic [11:0] address;
        @(posedge hclk);
        address = sweep_address();
        if (write) begin
            id = tagged_write(address, EXPECT_FREE);
        end else begin
            id = new_transfer(1'b0, address, '0, WORD, NONSEQ, EXPECT_FREE);
        end
        sequence_ids.push_back(id);
        reset_time = 0;
        flag_time = 0;
        fork
            run_sequence();
            begin
                #((1 + cycle) * HCLK_PERIOD + offset);
                rst_n = 1'b0;
                reset_time = $time;
                #(RST_N_LOW);
                rst_n = 1'b1;
            end
            begin
                wait (rst_n == 1'b0);
                wait (u_ahb.core_in_reset == 1'b1);
                flag_time = $time;
            end
        join
        check_transfer(id);
        if (t_result[id] != OKAY && t_result[id] != ERROR) begin
            fail($sformatf("transfer %0d did not end (result %0d)", id, t_result[id]));
        end
        if (t_done_time[id] > reset_time && (t_acknowledge_time[id] == 0 || t_acknowledge_time[id] > reset_time)
            && t_result[id] != ERROR) begin
            fail($sformatf("transfer %0d overlapped by rst_n before its acknowledge ended OKAY", id));
        end
        if (t_done_time[id] > reset_time && t_performed[id] != 0 && t_performed_time[id] > reset_time) begin
            fail($sformatf("transfer %0d overlapped by rst_n performed after the reset began", id));
        end
        if (flag_time == 0) begin
            fail("core reset never seen by the slave");
        end
        access_after_core_reset();
    endtask

    // hresetn alone or with rst_n, asserted in a given hclk cycle of a transfer
    task automatic sweep_ahb_reset(input logic write, input int cycle, input logic with_core, input int offset);
        int id;
        int after_id;
        int read_id;
        logic [11:0] address;
        @(posedge hclk);
        address = sweep_address();
        if (write) begin
            id = tagged_write(address, EXPECT_FREE);
        end else begin
            id = new_transfer(1'b0, address, '0, WORD, NONSEQ, EXPECT_FREE);
        end
        sequence_ids.push_back(id);
        after_id = -1;
        read_id = -1;
        fork
            run_sequence();
            begin
                repeat (1 + cycle) @(posedge hclk);
                #(DRIVE_DELAY);
                hresetn = 1'b0;
                if (with_core) begin
                    fork
                        begin
                            #(offset);
                            rst_n = 1'b0;
                            #(RST_N_LOW);
                            rst_n = 1'b1;
                        end
                    join_none
                end
                repeat (HRESETN_CYCLES) @(posedge hclk);
                #(DRIVE_DELAY);
                hresetn = 1'b1;

                // first cycle after hresetn rises
                address = sweep_address();
                after_id = tagged_write(address, with_core ? EXPECT_FREE : EXPECT_DONE);
                read_id = new_transfer(1'b0, address, '0, WORD, NONSEQ, with_core ? EXPECT_FREE : EXPECT_DONE);
                t_check_read[read_id] = 1'b1;
                t_expected_read[read_id] = t_data[after_id];
                sequence_ids.push_back(after_id);
                sequence_ids.push_back(read_id);
                run_sequence();
            end
        join
        wait (rst_n == 1'b1);
        wait_clk(40);
        check_transfer(id);
        check_transfer(after_id);
        if (t_result[read_id] == OKAY && t_result[after_id] != OKAY) begin
            t_check_read[read_id] = 1'b0;
        end
        check_transfer(read_id);
        if (t_result[id] == ABORTED) begin
            if (!with_core && t_performed[id] != (t_request_raised[id] ? 1 : 0)) begin
                fail($sformatf("transfer %0d cut by hresetn: request raised %0d, performed %0d", id, t_request_raised[id], t_performed[id]));
            end
            if (!t_request_raised[id] && t_performed[id] != 0) begin
                fail($sformatf("transfer %0d performed without a request", id));
            end
        end else if (t_result[id] != OKAY && !with_core) begin
            fail($sformatf("transfer %0d ended %0d before hresetn", id, t_result[id]));
        end
        if (with_core) begin
            access_after_core_reset();
        end
    endtask

    // test sequence
    logic [31:0] value;
    int id;
    int first_id;
    int swaps_before;
    int starts_before;
    int updates_before;

    initial begin
        // both resets from a random state, at their minimum lengths
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                #(RST_N_LOW);
                rst_n = 1'b1;
            end
            begin
                repeat (HRESETN_CYCLES) @(posedge hclk);
                #(DRIVE_DELAY);
                hresetn = 1'b1;
            end
        join
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0 || bridge_request !== 1'b0) begin
            fail("AHB outputs not at their reset values");
        end
        @(posedge hclk);
        access_after_core_reset();

        // control and status
        read_word(12'h000, 32'h4B44_5044);
        read_word(12'h004, 32'd2);
        read_word(12'h008, 32'd0);
        read_word(12'h00C, 32'd0);
        read_word(12'h010, 32'd0);
        read_word(12'h01C, 32'h0000_4000);
        read_word(12'h020, 32'd26);
        read_word(12'h02C, 32'd0);
        read_word(12'h0F0, 32'd0);
        write_word(12'h008, 32'hFFFF_FFF5);
        read_word(12'h008, 32'h0000_0005);
        if (!cfr0_bypass || cfr1_bypass || !dpd_bypass) begin
            fail("CONTROL bits not on the outputs");
        end
        write_word(12'h008, 32'h0000_0000);
        write_word(12'h018, 32'hFFFF_FFFF);
        read_word(12'h018, 32'h0000_03FF);
        write_word(12'h01C, 32'h1234_5678);
        read_word(12'h01C, 32'h1234_5678);
        write_word(12'h028, 32'hFFFF_FFFF);
        read_word(12'h028, 32'h0000_7FFF);
        write_word(12'h000, 32'h0000_0000);
        read_word(12'h000, 32'h4B44_5044);
        if (loop_gain != 32'h1234_5678 || capture_delay != 10'h3FF || basis_shift != 15'h7FFF) begin
            fail("register outputs differ from the written values");
        end

        // every stub range, written and read back
        foreach (STORE_ADDRESSES[i]) begin
            id = tagged_write(STORE_ADDRESSES[i], EXPECT_DONE);
            single(id);
            read_word(STORE_ADDRESSES[i], t_data[id]);
            if (i == 0) begin
                first_id = id;
            end
        end

        // refused by the slave: size and alignment
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                single(new_transfer(1'b1, 12'h104, 32'h0BAD_0000, 3'(size), NONSEQ, EXPECT_REFUSED));
                single(new_transfer(1'b0, 12'h104, '0, 3'(size), NONSEQ, EXPECT_REFUSED));
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            single(new_transfer(1'b1, 12'h104 + 12'(offset), 32'h0BAD_0001, WORD, NONSEQ, EXPECT_REFUSED));
            single(new_transfer(1'b0, 12'h104 + 12'(offset), '0, WORD, SEQ, EXPECT_REFUSED));
        end
        read_word(12'h104, t_data[first_id]);

        // unmapped ranges, refused by the bus
        foreach (UNMAPPED_ADDRESSES[i]) begin
            single(new_transfer(1'b1, UNMAPPED_ADDRESSES[i], 32'h0BAD_0002, WORD, NONSEQ, EXPECT_UNMAPPED));
            single(new_transfer(1'b0, UNMAPPED_ADDRESSES[i], '0, WORD, NONSEQ, EXPECT_UNMAPPED));
        end

        // refused by a unit, store left as it was
        foreach (REFUSED_ADDRESSES[i]) begin
            single(new_transfer(1'b1, REFUSED_ADDRESSES[i], 32'h0BAD_0003, WORD, NONSEQ, EXPECT_UNIT_ERROR));
            single(new_transfer(1'b0, REFUSED_ADDRESSES[i], '0, WORD, NONSEQ, EXPECT_UNIT_ERROR));
        end
        if (u_adapt.memory[255] == 32'h0BAD_0003 || u_capture.memory[511] == 32'h0BAD_0003
            || u_dpd.memory[63] == 32'h0BAD_0003) begin
            fail("a refused write reached the store");
        end

        // IDLE and BUSY: zero-wait OKAY
        single(new_transfer(1'b1, 12'h104, 32'h0BAD_0004, WORD, IDLE, EXPECT_NOTHING));
        single(new_transfer(1'b0, 12'h104, '0, WORD, BUSY, EXPECT_NOTHING));
        single(new_transfer(1'b1, 12'h104, '0, 3'd0, BUSY, EXPECT_NOTHING));

        // back to back, with errors and idles in the pipeline
        begin
            int ids [12];
            ids[0] = tagged_write(12'h900, EXPECT_DONE);
            ids[1] = new_transfer(1'b0, 12'h900, '0, WORD, SEQ, EXPECT_DONE);
            ids[2] = new_transfer(1'b1, 12'h902, 32'h0BAD_0005, WORD, SEQ, EXPECT_REFUSED);
            ids[3] = tagged_write(12'h904, EXPECT_DONE);
            ids[4] = new_transfer(1'b0, 12'h904, '0, 3'd1, NONSEQ, EXPECT_REFUSED);
            ids[5] = new_transfer(1'b0, 12'h904, '0, WORD, NONSEQ, EXPECT_DONE);
            ids[6] = new_transfer(1'b0, 12'h904, '0, WORD, BUSY, EXPECT_NOTHING);
            ids[7] = new_transfer(1'b1, 12'hFFC, 32'h0BAD_0006, WORD, SEQ, EXPECT_UNIT_ERROR);
            ids[8] = tagged_write(12'h908, EXPECT_DONE);
            ids[9] = new_transfer(1'b0, 12'h900, '0, WORD, NONSEQ, EXPECT_DONE);
            ids[10] = new_transfer(1'b0, 12'h908, '0, WORD, SEQ, EXPECT_DONE);
            ids[11] = new_transfer(1'b0, 12'h000, '0, WORD, NONSEQ, EXPECT_DONE);
            t_check_read[ids[1]] = 1'b1;
            t_expected_read[ids[1]] = t_data[ids[0]];
            t_check_read[ids[5]] = 1'b1;
            t_expected_read[ids[5]] = t_data[ids[3]];
            t_check_read[ids[9]] = 1'b1;
            t_expected_read[ids[9]] = t_data[ids[0]];
            t_check_read[ids[10]] = 1'b1;
            t_expected_read[ids[10]] = t_data[ids[8]];
            t_check_read[ids[11]] = 1'b1;
            t_expected_read[ids[11]] = 32'h4B44_5044;
            foreach (ids[i]) begin
                sequence_ids.push_back(ids[i]);
            end
            run_sequence();
            foreach (ids[i]) begin
                check_transfer(ids[i]);
            end
        end

        // interrupt
        write_word(12'h014, 32'h0000_3F00);
        read_word(12'h014, 32'h0000_3F00);
        @(posedge clk);
        #(DRIVE_DELAY);
        phase_error_event = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        phase_error_event = 1'b0;
        wait_clk(20);
        if (!irq) begin
            fail("irq not raised by phase_error");
        end
        read_word(12'h010, 32'h0000_0100);
        write_word(12'h010, 32'h0000_0100);
        read_word(12'h010, 32'h0000_0000);
        wait_clk(20);
        if (irq) begin
            fail("irq not cleared");
        end
        phase_locked = 1'b1;
        read_word(12'h010, 32'h0000_0001);

        // commands: capture, capture while busy, update while busy
        starts_before = capture_starts;
        write_word(12'h00C, 32'h0000_0001);
        read_word(12'h010, 32'h0000_0003);
        write_word(12'h00C, 32'h0000_0001);
        write_word(12'h00C, 32'h0000_0008);
        read_word(12'h010, 32'h0000_1003);
        wait_clk(2 * capture_cycles);
        read_word(12'h010, 32'h0000_1201);
        if (capture_starts != starts_before + 1 || update_starts != 0) begin
            fail("capture command not started exactly once");
        end
        write_word(12'h010, 32'h0000_3F00);

        // relock and swap with nothing running
        swaps_before = swaps;
        write_word(12'h00C, 32'h0000_0006);
        wait_clk(4);
        if (relocks != 1 || swaps != swaps_before + 1) begin
            fail("relock or swap not issued once");
        end
        read_word(12'h010, 32'h0000_2001);
        write_word(12'h010, 32'h0000_3F00);

        // invalid capture: no update even with adapt_enable
        write_word(12'h008, 32'h0000_0008);
        next_capture_valid = 1'b0;
        write_word(12'h00C, 32'h0000_0001);
        wait_clk(2 * capture_cycles);
        read_word(12'h010, 32'h0000_0601);
        if (update_starts != 0) begin
            fail("update started on an invalid capture");
        end
        write_word(12'h010, 32'h0000_3F00);

        // valid capture starts an update, a swap waits for its end
        next_capture_valid = 1'b1;
        swaps_before = swaps;
        write_word(12'h00C, 32'h0000_0001);
        wait_clk(capture_cycles + 20);
        read_word(12'h010, 32'h0000_0205);
        write_word(12'h00C, 32'h0000_0002);
        read_word(12'h010, 32'h0000_020D);
        write_word(12'h00C, 32'h0000_0009);
        if (swaps != swaps_before) begin
            fail("swap issued during an update");
        end
        wait_clk(update_cycles + 20);
        read_word(12'h010, 32'h0000_3A01);
        if (swaps != swaps_before + 1 || update_starts != 1) begin
            fail("pending swap not issued once after the update");
        end
        read_word(12'h02C, 32'(measured_update_cycles));
        write_word(12'h010, 32'h0000_3F00);

        // update command, then capture and update together
        updates_before = update_starts;
        write_word(12'h008, 32'h0000_0000);
        write_word(12'h00C, 32'h0000_0008);
        wait_clk(update_cycles + 20);
        read_word(12'h010, 32'h0000_0801);
        write_word(12'h00C, 32'h0000_0009);
        wait_clk(capture_cycles + 20);
        read_word(12'h010, 32'h0000_1A01);
        if (update_starts != updates_before + 1) begin
            fail("update command not started once");
        end
        write_word(12'h010, 32'h0000_3F00);
        write_word(12'h014, 32'h0000_0000);

        // transfers while the core is held in reset
        rst_n = 1'b0;
        wait_clk(30);
        single(new_transfer(1'b0, 12'h000, '0, WORD, NONSEQ, EXPECT_REFUSED));
        single(new_transfer(1'b1, 12'h904, 32'h0BAD_0007, WORD, NONSEQ, EXPECT_REFUSED));
        rst_n = 1'b1;
        access_after_core_reset();
        read_word(12'h01C, 32'h0000_4000);

        // rst_n alone in each cycle of a transfer, at several points of the cycle
        measuring = 1'b0;
        for (int cycle = -1; cycle <= 11; cycle++) begin
            for (int offset = 200; offset < HCLK_PERIOD; offset += 1200) begin
                sweep_core_reset(1'b1, cycle, offset);
                sweep_core_reset(1'b0, cycle, offset);
            end
        end

        // hresetn alone in each cycle of a transfer
        for (int cycle = -1; cycle <= 11; cycle++) begin
            sweep_ahb_reset(1'b1, cycle, 1'b0, 0);
            sweep_ahb_reset(1'b0, cycle, 1'b0, 0);
        end

        // both together
        for (int cycle = -1; cycle <= 11; cycle++) begin
            sweep_ahb_reset(1'b1, cycle, 1'b1, 1700);
            sweep_ahb_reset(1'b0, cycle, 1'b1, 3900);
        end

        wait_clk(50);
        $display("transfers %0d, checked %0d", transfer_count, checks);
        $display("data phase of a read: %0d to %0d hclk cycles, of a write: %0d to %0d",
                 read_cycles_min, read_cycles_max, write_cycles_min, write_cycles_max);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
