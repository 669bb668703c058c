// One crest-factor reduction stage. The peak detector and scaler work on every
// sample as it enters, a peak takes the lowest free of four pulse generators,
// and the generators' pulses are subtracted from the samples as they leave the
// look-ahead delay line. Every sample leaves exactly 79 cycles after it enters.
module cfr_stage (
    input  logic             clk,
    input  logic             rst,
    input  logic             bypass,
    input  logic [31*32-1:0] pulse_taps,
    input  logic             in_first,
    input  logic             in_valid,
    input  logic [31:0]      in_data,
    output logic             out_first,
    output logic             out_valid,
    output logic [31:0]      out_data,
    input  logic             bus_request,
    input  logic             bus_write,
    input  logic [3:0]       bus_address,
    input  logic [31:0]      bus_write_data,
    output logic [31:0]      bus_read_data,
    output logic             bus_error
);

    localparam int LATENCY = 79;
    localparam int GENERATORS = 4;

    // slot marker, delayed by 1 to LATENCY cycles
    logic [LATENCY:1] first_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_delay <= '0;
        end else begin
            first_delay <= {first_delay[LATENCY-1:1], in_first};
        end
    end

    assign out_first = first_delay[LATENCY];

    // Input registers, one copy per operand group of the squarers. The copies
    // of a register are kept apart from each other in synthesis for fanout.
    logic [31:0] square_data;
    logic [31:0] split_data;
    logic        slot_strobe_high;
    logic        valid_in;

    (* keep *)
    always_ff @(posedge clk) begin
        square_data <= in_data;
        split_data <= in_data;
        if (rst) begin
            slot_strobe_high <= 1'b0;
        end else begin
            slot_strobe_high <= in_first;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_in <= 1'b0;
        end else begin
            valid_in <= in_valid;
        end
    end

    // The detector and scaler pipelines hold a sample for a whole slot, so
    // each of their registers loads only in the cycle after one of its
    // inputs may have changed. A register that is not loaded then holds the
    // very value that it would load. Every stage loads on each cycle of a
    // reset and the one after it, so that no stale value survives a reset.
    logic data_load;

    always_ff @(posedge clk) begin
        data_load <= rst || in_data != square_data;
    end

    // Slot registers hold the sample from cycle 2 until cycle 1 of the next
    // slot, so a shortened slot never mixes two samples. Bypass is read in
    // cycle 1, as are the thresholds and the pulse taps.
    logic [31:0] slot_data;
    logic        slot_valid;
    logic        slot_bypass;

    always_ff @(posedge clk) begin
        if (first_delay[1]) begin
            slot_data[15:0] <= square_data[15:0];
            slot_bypass <= bypass;
        end
        if (slot_strobe_high) begin
            slot_data[31:16] <= square_data[31:16];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
        end else if (first_delay[1]) begin
            slot_valid <= valid_in;
        end
    end

    // registers
    logic [15:0] threshold;
    logic [31:0] threshold_sq;
    logic        peak_event;
    logic        skip_event;

    cfr_registers u_registers (
        .clk            (clk),
        .rst            (rst),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data),
        .bus_error      (bus_error),
        .peak_event     (peak_event),
        .skip_event     (skip_event),
        .threshold      (threshold),
        .threshold_sq   (threshold_sq)
    );

    // peak detection
    logic [31:0] power;
    logic        peak;

    logic power_load;

    cfr_peak_detector u_detector (
        .clk          (clk),
        .rst          (rst),
        .data_load    (data_load),
        .in_first     (in_first),
        .marker       (first_delay[3]),
        .square_data  (square_data),
        .split_data   (split_data),
        .slot_bypass  (slot_bypass),
        .threshold_sq (threshold_sq),
        .power        (power),
        .power_load   (power_load),
        .peak         (peak)
    );

    // peak error
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;

    cfr_peak_scaler u_scaler (
        .clk         (clk),
        .rst         (rst),
        .power_load  (power_load),
        .in_first    (in_first),
        .data_marker (first_delay[4]),
        .power       (power),
        .threshold   (threshold),
        .slot_data   (slot_data),
        .error_i     (error_i),
        .error_q     (error_q)
    );

    // generator allocation
    logic [GENERATORS-1:0] free;
    logic [GENERATORS-1:0] grant;

    cfr_allocator u_allocator (
        .clk        (clk),
        .rst        (rst),
        .peak       (peak),
        .free       (free),
        .grant      (grant),
        .peak_event (peak_event),
        .skip_event (skip_event)
    );

    // pulse generators
    logic [GENERATORS-1:0][32:0] parts;

    for (genvar index = 0; index < GENERATORS; index++) begin : gen_generator
        cfr_pulse_generator u_generator (
            .clk        (clk),
            .rst        (rst),
            .marker     (first_delay[4]),
            .grant      (grant[index]),
            .error_i    (error_i),
            .error_q    (error_q),
            .pulse_taps (pulse_taps),
            .free       (free[index]),
            .part       (parts[index])
        );
    end

    // look-ahead delay
    logic [31:0] delayed_data;
    logic        delayed_valid_low;
    logic        delayed_valid_high;
    logic        delayed_bypass_low;
    logic        delayed_bypass_high;

    cfr_delay_line u_delay (
        .clk              (clk),
        .rst              (rst),
        .write_marker     (first_delay[1]),
        .read_marker      (first_delay[76]),
        .write_data       (slot_data),
        .write_valid      (slot_valid),
        .write_bypass     (slot_bypass),
        .read_data        (delayed_data),
        .read_valid_low   (delayed_valid_low),
        .read_valid_high  (delayed_valid_high),
        .read_bypass_low  (delayed_bypass_low),
        .read_bypass_high (delayed_bypass_high)
    );

    // pulse subtraction and output register
    cfr_subtractor u_subtractor (
        .clk                 (clk),
        .rst                 (rst),
        .stage_marker        (first_delay[75]),
        .output_marker       (first_delay[77]),
        .parts               (parts),
        .delayed_data        (delayed_data),
        .delayed_valid_low   (delayed_valid_low),
        .delayed_valid_high  (delayed_valid_high),
        .delayed_bypass_low  (delayed_bypass_low),
        .delayed_bypass_high (delayed_bypass_high),
        .out_valid           (out_valid),
        .out_data            (out_data)
    );

endmodule
