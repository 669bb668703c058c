// Kolwezi-DPD top level: two CFR stages, memory-polynomial predistorter,
// capture and adaptation engine, AHB-Lite register access.
module kolwezi_dpd #(
    parameter int MEMORY_TAPS = 2
) (
    // transmit in
    input  logic        tx_in_tvalid,
    input  logic [31:0] tx_in_tdata,

    // observation-receiver feedback
    input  logic        fb_in_tvalid,
    input  logic [31:0] fb_in_tdata,

    // core clock and reset
    input  logic        clk,
    input  logic        rst_n,

    // transmit out
    output logic        tx_out_tvalid,
    output logic [31:0] tx_out_tdata,

    // AHB-Lite slave
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic        hmastlock,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Chains are stitched after placement, so the RTL only reserves the ports.
    assign scan_out = '0;

    // core reset
    logic rst;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    // slot streams
    logic        x0_first;
    logic        x0_valid;
    logic [31:0] x0_data;
    logic        fb_valid;
    logic [31:0] fb_data;
    logic        x1_first;
    logic        x1_valid;
    logic [31:0] x1_data;
    logic        x2_first;
    logic        x2_valid;
    logic [31:0] x2_data;
    logic        y_first;
    logic        y_valid;
    logic [31:0] y_data;

    // control and status
    logic        cfr0_bypass;
    logic        cfr1_bypass;
    logic        dpd_bypass;
    logic        relock;
    logic        phase_locked;
    logic        phase_error_event;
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
    logic        irq_core;

    // pulse taps, 31 words
    logic [31*32-1:0] pulse_taps;

    // capture read port for the adaptation engine
    logic        capture_read_enable;
    logic [7:0]  capture_read_address;
    logic [31:0] capture_read_x;
    logic [31:0] capture_read_fb;

    // shadow coefficient port for the adaptation engine
    logic [3:0]  coef_read_index;
    logic [31:0] coef_read_data;
    logic        coef_write_enable;
    logic [3:0]  coef_write_index;
    logic [31:0] coef_write_data;

    // bridge handshake, hclk to clk
    logic        bridge_request;
    logic        bridge_acknowledge;
    logic [11:2] bridge_address;
    logic        bridge_write;
    logic [31:0] bridge_write_data;
    logic [31:0] bridge_read_data;
    logic        bridge_error;
    logic        core_reset_flag;

    // register bus, bridge to units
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

    // streaming path
    input_stage u_input (
        .clk               (clk),
        .rst               (rst),
        .tx_in_tvalid      (tx_in_tvalid),
        .tx_in_tdata       (tx_in_tdata),
        .fb_in_tvalid      (fb_in_tvalid),
        .fb_in_tdata       (fb_in_tdata),
        .relock            (relock),
        .x_first           (x0_first),
        .x_valid           (x0_valid),
        .x_data            (x0_data),
        .fb_valid          (fb_valid),
        .fb_data           (fb_data),
        .phase_locked      (phase_locked),
        .phase_error_event (phase_error_event)
    );

    cfr_stage u_cfr0 (
        .clk            (clk),
        .rst            (rst),
        .bypass         (cfr0_bypass),
        .pulse_taps     (pulse_taps),
        .in_first       (x0_first),
        .in_valid       (x0_valid),
        .in_data        (x0_data),
        .out_first      (x1_first),
        .out_valid      (x1_valid),
        .out_data       (x1_data),
        .bus_request    (cfr0_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[5:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (cfr0_read_data),
        .bus_error      (cfr0_error)
    );

    pulse_store u_pulse (
        .clk            (clk),
        .rst            (rst),
        .taps           (pulse_taps),
        .bus_request    (pulse_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[6:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (pulse_read_data),
        .bus_error      (pulse_error)
    );

    cfr_stage u_cfr1 (
        .clk            (clk),
        .rst            (rst),
        .bypass         (cfr1_bypass),
        .pulse_taps     (pulse_taps),
        .in_first       (x1_first),
        .in_valid       (x1_valid),
        .in_data        (x1_data),
        .out_first      (x2_first),
        .out_valid      (x2_valid),
        .out_data       (x2_data),
        .bus_request    (cfr1_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[5:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (cfr1_read_data),
        .bus_error      (cfr1_error)
    );

    dpd #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) u_dpd (
        .clk               (clk),
        .rst               (rst),
        .bypass            (dpd_bypass),
        .swap              (swap),
        .update_busy       (update_busy),
        .in_first          (x2_first),
        .in_valid          (x2_valid),
        .in_data           (x2_data),
        .out_first         (y_first),
        .out_valid         (y_valid),
        .out_data          (y_data),
        .coef_read_index   (coef_read_index),
        .coef_read_data    (coef_read_data),
        .coef_write_enable (coef_write_enable),
        .coef_write_index  (coef_write_index),
        .coef_write_data   (coef_write_data),
        .bus_request       (dpd_select),
        .bus_write         (unit_write),
        .bus_address       (unit_address[7:2]),
        .bus_write_data    (unit_write_data),
        .bus_read_data     (dpd_read_data),
        .bus_error         (dpd_error)
    );

    output_stage u_output (
        .clk           (clk),
        .rst           (rst),
        .in_first      (y_first),
        .in_valid      (y_valid),
        .in_data       (y_data),
        .tx_out_tvalid (tx_out_tvalid),
        .tx_out_tdata  (tx_out_tdata)
    );

    // capture and adaptation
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
        .x_first        (x2_first),
        .x_valid        (x2_valid),
        .x_data         (x2_data),
        .fb_first       (x0_first),
        .fb_valid       (fb_valid),
        .fb_data        (fb_data),
        .read_enable    (capture_read_enable),
        .read_address   (capture_read_address),
        .read_x         (capture_read_x),
        .read_fb        (capture_read_fb),
        .bus_request    (capture_select),
        .bus_write      (unit_write),
        .bus_address    (unit_address[10:2]),
        .bus_write_data (unit_write_data),
        .bus_read_data  (capture_read_data),
        .bus_error      (capture_error)
    );

    adapt #(
        .MEMORY_TAPS (MEMORY_TAPS)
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
        .bus_write            (unit_write),
        .bus_address          (unit_address[9:2]),
        .bus_write_data       (unit_write_data),
        .bus_read_data        (adapt_read_data),
        .bus_error            (adapt_error)
    );

    // control and status registers
    control_regs #(
        .MEMORY_TAPS (MEMORY_TAPS)
    ) u_ctrl (
        .clk               (clk),
        .rst               (rst),
        .cfr0_bypass       (cfr0_bypass),
        .cfr1_bypass       (cfr1_bypass),
        .dpd_bypass        (dpd_bypass),
        .relock            (relock),
        .phase_locked      (phase_locked),
        .phase_error_event (phase_error_event),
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

    // register bus
    register_bus u_bus (
        .clk                (clk),
        .rst                (rst),
        .request            (bus_request),
        .write              (bus_write),
        .address            (bus_address),
        .write_data         (bus_write_data),
        .read_data          (bus_read_data),
        .error              (bus_error),
        .ctrl_select        (ctrl_select),
        .cfr0_select        (cfr0_select),
        .cfr1_select        (cfr1_select),
        .pulse_select       (pulse_select),
        .dpd_select         (dpd_select),
        .adapt_select       (adapt_select),
        .capture_select     (capture_select),
        .unit_write         (unit_write),
        .unit_address       (unit_address),
        .unit_write_data    (unit_write_data),
        .ctrl_read_data     (ctrl_read_data),
        .ctrl_error         (ctrl_error),
        .cfr0_read_data     (cfr0_read_data),
        .cfr0_error         (cfr0_error),
        .cfr1_read_data     (cfr1_read_data),
        .cfr1_error         (cfr1_error),
        .pulse_read_data    (pulse_read_data),
        .pulse_error        (pulse_error),
        .dpd_read_data      (dpd_read_data),
        .dpd_error          (dpd_error),
        .adapt_read_data    (adapt_read_data),
        .adapt_error        (adapt_error),
        .capture_read_data  (capture_read_data),
        .capture_error      (capture_error)
    );

    // AHB-Lite slave and bridge
    ahb_slave u_ahb (
        .hclk                   (hclk),
        .hresetn                (hresetn),
        .hsel                   (hsel),
        .haddr                  (haddr),
        .htrans                 (htrans),
        .hwrite                 (hwrite),
        .hsize                  (hsize),
        .hburst                 (hburst),
        .hprot                  (hprot),
        .hmastlock              (hmastlock),
        .hready                 (hready),
        .hwdata                 (hwdata),
        .hrdata                 (hrdata),
        .hreadyout              (hreadyout),
        .hresp                  (hresp),
        .irq                    (irq),
        .irq_core               (irq_core),
        .core_reset_flag        (core_reset_flag),
        .bridge_request         (bridge_request),
        .bridge_acknowledge     (bridge_acknowledge),
        .bridge_address         (bridge_address),
        .bridge_write           (bridge_write),
        .bridge_write_data      (bridge_write_data),
        .bridge_read_data       (bridge_read_data),
        .bridge_error           (bridge_error)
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

endmodule
