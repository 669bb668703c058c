// Update sequencer. An update is a fixed list of passes: the error pass, the error
// transform, then per coefficient a basis load, seven twiddle stages and the gradient
// stage. Each pass runs for a fixed number of cycles and issues one SRAM read a cycle
// with a tag that the datapath delays to time its own steps.
module adapt_sequencer #(
    parameter int MEMORY_TAPS = 2
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       start,
    input  logic       done,
    output logic       busy,

    // capture side issue
    output logic       capture_valid,
    output logic [4:0] capture_kind,
    output logic       capture_zero,
    output logic [7:0] capture_sample,
    output logic       capture_read_enable,
    output logic [7:0] capture_read_address,

    // transform side issue
    output logic       fft_valid,
    output logic [2:0] fft_kind,
    output logic       fft_bottom,
    output logic       fft_from_b,
    output logic [7:0] fft_address,
    output logic [6:0] fft_twiddle,
    output logic       fft_first,
    output logic       fft_last,

    // coefficient in its gradient stage
    output logic [3:0] gradient_index,
    output logic [1:0] gradient_order,
    output logic       gradient_final
);

    // capture kinds
    localparam int ERROR = 0;
    localparam int LOAD1 = 1;
    localparam int LOAD3 = 2;
    localparam int LOAD5_SQUARE = 3;
    localparam int LOAD5_SCALE = 4;

    // transform kinds
    localparam int TWIDDLE = 0;
    localparam int WEIGHT = 1;
    localparam int DOT = 2;

    // passes
    localparam logic [2:0] PASS_IDLE = 3'd0;
    localparam logic [2:0] PASS_ERROR = 3'd1;
    localparam logic [2:0] PASS_STAGE = 3'd2;
    localparam logic [2:0] PASS_WEIGHT = 3'd3;
    localparam logic [2:0] PASS_GRADIENT = 3'd4;
    localparam logic [2:0] PASS_LOAD3 = 3'd5;
    localparam logic [2:0] PASS_LOAD5 = 3'd6;
    localparam logic [2:0] PASS_FINISH = 3'd7;

    localparam logic [1:0] LAST_TAP = 2'(MEMORY_TAPS - 1);

    logic [2:0] pass;
    logic [2:0] stage;
    logic [1:0] order;
    logic [1:0] tap;
    logic [9:0] count;
    logic       coefficients;

    // pass length
    logic [9:0] last_count;
    logic       pass_end;

    always_comb begin
        case (pass)
            PASS_ERROR: last_count = 10'd263;
            PASS_STAGE: last_count = 10'd263;
            PASS_WEIGHT: last_count = 10'd259;
            PASS_GRADIENT: last_count = 10'd260;
            PASS_LOAD3: last_count = 10'd268;
            PASS_LOAD5: last_count = 10'd529;
            default: last_count = 10'd0;
        endcase
    end

    assign pass_end = count == last_count && pass != PASS_IDLE && pass != PASS_FINISH;

    // next coefficient
    logic       final_coefficient;
    logic [1:0] next_tap;
    logic [1:0] next_order;

    assign final_coefficient = order == 2'd2 && tap == LAST_TAP;
    assign next_tap = tap == LAST_TAP ? 2'd0 : tap + 2'd1;
    assign next_order = tap == LAST_TAP ? order + 2'd1 : order;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            pass <= PASS_IDLE;
            stage <= '0;
            order <= '0;
            tap <= '0;
            count <= '0;
            coefficients <= 1'b0;
            gradient_index <= '0;
            gradient_order <= '0;
            gradient_final <= 1'b0;
        end else if (!busy) begin
            if (start) begin
                busy <= 1'b1;
                pass <= PASS_ERROR;
                stage <= '0;
                order <= '0;
                tap <= '0;
                count <= '0;
                coefficients <= 1'b0;
            end
        end else if (done) begin
            busy <= 1'b0;
            pass <= PASS_IDLE;
        end else if (pass_end) begin
            count <= '0;
            case (pass)
                PASS_ERROR: begin
                    pass <= PASS_STAGE;
                    stage <= '0;
                end
                PASS_STAGE: begin
                    if (stage != 3'd6) begin
                        stage <= stage + 3'd1;
                    end else if (!coefficients) begin
                        pass <= PASS_WEIGHT;
                    end else begin
                        pass <= PASS_GRADIENT;
                        gradient_index <= {order, tap};
                        gradient_order <= order;
                        gradient_final <= final_coefficient;
                    end
                end
                PASS_WEIGHT: begin
                    pass <= PASS_STAGE;
                    stage <= '0;
                    coefficients <= 1'b1;
                    order <= '0;
                    tap <= '0;
                end
                PASS_GRADIENT: begin
                    if (final_coefficient) begin
                        pass <= PASS_FINISH;
                    end else begin
                        order <= next_order;
                        tap <= next_tap;
                        stage <= '0;
                        if (next_order == 2'd0) begin
                            pass <= PASS_STAGE;
                        end else if (next_order == 2'd1) begin
                            pass <= PASS_LOAD3;
                        end else begin
                            pass <= PASS_LOAD5;
                        end
                    end
                end
                default: begin
                    pass <= PASS_STAGE;
                    stage <= '0;
                end
            endcase
        end else if (pass != PASS_FINISH) begin
            count <= count + 10'd1;
        end
    end

    // butterfly addressing of a twiddle stage
    logic [6:0] butterfly;
    logic [6:0] low_mask;
    logic [7:0] top_address;
    logic [7:0] span;

    assign butterfly = count[7:1];
    assign low_mask = 7'h7F >> stage;
    assign top_address = {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};
    assign span = {1'b0, low_mask} + 8'd1;

    // basis samples
    logic       in_range;
    logic       load_next;
    logic [1:0] load_tap;
    logic [8:0] odd_sample;
    logic [7:0] load_sample;
    logic       square_issue;
    logic       scale_issue;

    assign in_range = count[9:8] == 2'd0;
    assign load_next = pass == PASS_WEIGHT || (pass == PASS_GRADIENT && order == 2'd0 && tap != LAST_TAP);
    assign load_tap = pass == PASS_WEIGHT ? 2'd0 : pass == PASS_GRADIENT ? tap + 2'd1 : tap;
    assign odd_sample = 9'(count - 10'd11) >> 1;
    assign square_issue = count[9] == 1'b0 && !count[0];
    assign scale_issue = count[0] && count >= 10'd11 && count <= 10'd521;

    always_comb begin
        if (pass == PASS_LOAD5) begin
            load_sample = count[0] ? odd_sample[7:0] : count[8:1];
        end else begin
            load_sample = count[7:0];
        end
    end

    // issue registers
    logic       capture_valid_next;
    logic [4:0] capture_kind_next;
    logic       fft_valid_next;
    logic [2:0] fft_kind_next;

    always_comb begin
        capture_valid_next = 1'b0;
        capture_kind_next = '0;
        fft_valid_next = 1'b0;
        fft_kind_next = '0;
        case (pass)
            PASS_ERROR: begin
                capture_valid_next = in_range;
                capture_kind_next[ERROR] = 1'b1;
            end
            PASS_STAGE: begin
                fft_valid_next = in_range;
                fft_kind_next[TWIDDLE] = 1'b1;
            end
            PASS_WEIGHT: begin
                fft_valid_next = in_range;
                fft_kind_next[WEIGHT] = 1'b1;
                capture_valid_next = in_range;
                capture_kind_next[LOAD1] = 1'b1;
            end
            PASS_GRADIENT: begin
                fft_valid_next = in_range;
                fft_kind_next[DOT] = 1'b1;
                capture_valid_next = in_range && load_next;
                capture_kind_next[LOAD1] = 1'b1;
            end
            PASS_LOAD3: begin
                capture_valid_next = in_range;
                capture_kind_next[LOAD3] = 1'b1;
            end
            PASS_LOAD5: begin
                capture_valid_next = square_issue || scale_issue;
                capture_kind_next[LOAD5_SQUARE] = !count[0];
                capture_kind_next[LOAD5_SCALE] = count[0];
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            capture_read_enable <= 1'b0;
            fft_valid <= 1'b0;
        end else begin
            capture_valid <= capture_valid_next;
            capture_read_enable <= capture_valid_next && load_sample >= 8'(load_tap);
            fft_valid <= fft_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_kind <= '0;
            capture_zero <= 1'b0;
            capture_sample <= '0;
            capture_read_address <= '0;
            fft_kind <= '0;
            fft_bottom <= 1'b0;
            fft_from_b <= 1'b0;
            fft_address <= '0;
            fft_twiddle <= '0;
            fft_first <= 1'b0;
            fft_last <= 1'b0;
        end else begin
            capture_kind <= capture_kind_next;
            capture_zero <= pass != PASS_ERROR && load_sample < 8'(load_tap);
            capture_sample <= load_sample;
            capture_read_address <= load_sample - 8'(load_tap);
            fft_kind <= fft_kind_next;
            fft_bottom <= count[0];
            if (pass == PASS_STAGE) begin
                fft_from_b <= stage[0];
                fft_address <= count[0] ? top_address | span : top_address;
                fft_twiddle <= 7'((butterfly & low_mask) << stage);
            end else begin
                fft_from_b <= 1'b1;
                fft_address <= count[7:0];
                fft_twiddle <= '0;
            end
            fft_first <= count == 10'd0;
            fft_last <= count == 10'd255;
        end
    end

endmodule
