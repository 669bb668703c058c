// Coefficient shadow bank with its register-bus port and the adaptation
// engine port. The active bank sits in the taps and is read here for the bus.
// Bus accesses are decoded on arrival into per-word strobes, performed in the
// next cycle and answered three cycles after bus_request. Engine writes also
// take effect at the end of the cycle after coef_write_enable. The engine
// owns the shadow bank while update_busy is 1, so bus writes to it are
// refused then.
module dpd_coefficients #(
    parameter int MEMORY_TAPS = 2
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          update_busy,
    input  logic [383:0]  active,
    output logic [383:0]  shadow,
    input  logic [3:0]    coef_read_index,
    output logic [31:0]   coef_read_data,
    input  logic          coef_write_enable,
    input  logic [3:0]    coef_write_index,
    input  logic [31:0]   coef_write_data,
    input  logic          bus_request,
    input  logic          bus_write,
    input  logic [5:0]    bus_address,
    input  logic [31:0]   bus_write_data,
    output logic [31:0]   bus_read_data,
    output logic          bus_error
);

    localparam int WORDS = 12;
    localparam logic [31:0] UNITY = 32'h0000_4000;

    logic [3:0]  index;
    logic        in_active;
    logic        in_shadow;
    logic        bus_read;
    logic        bus_store;
    logic        refused_q;
    logic [31:0] write_data_q;
    logic [31:0] engine_data_q;

    logic [WORDS-1:0][31:0] read_parts;
    logic [31:0]            read_word;
    logic [31:0]            answer_data;
    logic                   answer_error;

    // index 4o + m is a coefficient of this build when m < MEMORY_TAPS
    function automatic logic used(input logic [3:0] word_index);
        used = word_index < 4'(WORDS) && 32'(word_index[1:0]) < MEMORY_TAPS;
    endfunction

    // decode: active bank at offsets 0 to 11, shadow at 16 to 27
    assign index = bus_address[3:0];
    assign in_active = bus_address[5:4] == 2'd0 && index < 4'(WORDS);
    assign in_shadow = bus_address[5:4] == 2'd1 && index < 4'(WORDS);
    assign bus_read = bus_request && !bus_write;
    assign bus_store = bus_request && bus_write && in_shadow && !update_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            refused_q <= 1'b0;
        end else begin
            refused_q <= bus_request && bus_write && (in_active || (in_shadow && update_busy));
        end
    end

    always_ff @(posedge clk) begin
        if (bus_request) begin
            write_data_q <= bus_write_data;
        end
        if (coef_write_enable) begin
            engine_data_q <= coef_write_data;
        end
    end

    // Per-word strobes and read selects, one register for each 16-bit half.
    // Each sits in a block of its own with keep, so that synthesis does not
    // merge the halves back into one register with all the load.
    for (genvar word_index = 0; word_index < WORDS; word_index++) begin : g_word
        if (used(4'(word_index))) begin : g_used
            logic [31:0] word;
            logic [1:0]  engine_store;
            logic [1:0]  word_store;
            logic [1:0]  read_active;
            logic [1:0]  read_shadow;

            assign shadow[32*word_index +: 32] = word;

            for (genvar half = 0; half < 2; half++) begin : g_half
                (* keep *)
                always_ff @(posedge clk) begin
                    if (rst) begin
                        engine_store[half] <= 1'b0;
                    end else begin
                        engine_store[half] <= coef_write_enable && coef_write_index == 4'(word_index);
                    end
                end

                (* keep *)
                always_ff @(posedge clk) begin
                    if (rst) begin
                        word_store[half] <= 1'b0;
                    end else begin
                        word_store[half] <= bus_store && index == 4'(word_index);
                    end
                end

                (* keep *)
                always_ff @(posedge clk) begin
                    if (rst) begin
                        read_active[half] <= 1'b0;
                    end else begin
                        read_active[half] <= bus_read && in_active && index == 4'(word_index);
                    end
                end

                (* keep *)
                always_ff @(posedge clk) begin
                    if (rst) begin
                        read_shadow[half] <= 1'b0;
                    end else begin
                        read_shadow[half] <= bus_read && in_shadow && index == 4'(word_index);
                    end
                end

                // the engine wins over the bus on the same word
                always_ff @(posedge clk) begin
                    if (rst) begin
                        word[16*half +: 16] <= (word_index == 0 && half == 0) ? UNITY[15:0] : 16'd0;
                    end else if (engine_store[half]) begin
                        word[16*half +: 16] <= engine_data_q[16*half +: 16];
                    end else if (word_store[half]) begin
                        word[16*half +: 16] <= write_data_q[16*half +: 16];
                    end
                end

                assign read_parts[word_index][16*half +: 16] =
                    ({16{read_active[half]}} & active[32*word_index+16*half +: 16]) |
                    ({16{read_shadow[half]}} & word[16*half +: 16]);
            end
        end else begin : g_unused
            assign shadow[32*word_index +: 32] = 32'd0;
            assign read_parts[word_index] = 32'd0;
        end
    end

    // read, one cycle after arrival
    always_comb begin
        read_word = 32'd0;
        for (int k = 0; k < WORDS; k++) begin
            read_word = read_word | read_parts[k];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            answer_data <= 32'd0;
            answer_error <= 1'b0;
            bus_read_data <= 32'd0;
            bus_error <= 1'b0;
        end else begin
            answer_data <= read_word;
            answer_error <= refused_q;
            bus_read_data <= answer_data;
            bus_error <= answer_error;
        end
    end

    // engine read port, one cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            coef_read_data <= 32'd0;
        end else if (used(coef_read_index)) begin
            coef_read_data <= shadow[32*coef_read_index +: 32];
        end else begin
            coef_read_data <= 32'd0;
        end
    end

endmodule
